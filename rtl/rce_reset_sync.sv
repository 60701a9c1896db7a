module rce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic synced_rst_n,
  output logic clocked_rst_n
);

  logic stage1;
  logic stage2;
  logic clocked_stage1;
  logic clocked_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan drives the raw reset straight through
  assign synced_rst_n = scan_mode ? rst_n : stage2;

  // The memory port registers must never clear between two clk edges, since the
  // parameter and window memories keep their words through a core reset. They
  // take this reset synchronously: it falls two edges after rst_n and rises two
  // edges after synced_rst_n, each time from one register.
  always_ff @(posedge clk) begin
    clocked_stage1 <= stage2;
    clocked_stage2 <= clocked_stage1;
  end

  assign clocked_rst_n = clocked_stage2;

endmodule
