module rce_bank
  import rce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // port A writers: lane 0, lane 1, ingest
  input  logic [2:0]          write_select,
  input  logic [ROW_BITS-1:0] source_row [3],
  input  logic [31:0]         source_data [3],

  // port B reads, and zero writes in the mitigation revision
  input  logic                read_enable,
  input  logic                zero_enable,
  input  logic [ROW_BITS-1:0] read_row,
  output logic [31:0]         read_data
);

  logic                write_enable;
  logic [ROW_BITS-1:0] write_row;
  logic [31:0]         write_data;
  logic [31:0]         memory_data;
  logic                read_strobe;
  logic                output_clk;

  // write multiplexer at the pins, the selects are one-hot
  always_comb begin
    write_row = '0;
    write_data = '0;
    for (int s = 0; s < 3; s++) begin
      write_row = write_row | (source_row[s] & {ROW_BITS{write_select[s]}});
      write_data = write_data | (source_data[s] & {32{write_select[s]}});
    end
  end

  assign write_enable = |write_select;

  rce_sram_bank u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .zero_enable  (zero_enable),
    .read_row     (read_row),
    .read_data    (memory_data)
  );

  // output register at the pins, clocked only after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe <= 1'b0;
    end else begin
      read_strobe <= read_enable & ~scan_en;
    end
  end

  rce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= memory_data;
  end

endmodule
