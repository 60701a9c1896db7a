module rce_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  // ahb-lite slave
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // transfers to the clk domain
  output logic        bus_start,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_read_data,

  // frame done, overrun, format error, parameter error
  input  logic [3:0]  bus_events
);

  logic       take;
  logic       accepted;
  logic       word_access;
  logic       mapped;
  logic       interrupt_access;
  logic       waiting;
  logic       interrupt_write;
  logic       enable_selected;
  logic       interrupt_clear;
  logic       enable_write;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;
  logic [3:0] interrupt_read_data;
  logic       unused_htrans;

  // address phase decode
  assign take = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign mapped = (haddr[15:8] == 8'h00) | (haddr[15:7] == 9'h002) | (haddr[15:9] == 7'h08) | (haddr[15:10] == 6'h08);
  assign interrupt_access = haddr[15:3] == 13'h0001;
  assign unused_htrans = htrans[0];

  // response
  // The outcome is decoded from the address phase without hready, which only
  // selects it.
  assign accepted = word_access & mapped;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
      bus_start <= 1'b0;
      interrupt_write <= 1'b0;
    end else begin
      bus_start <= 1'b0;
      interrupt_write <= 1'b0;
      if (waiting) begin
        hreadyout <= bus_done & ~bus_error;
        hresp <= bus_done & bus_error;
        waiting <= ~bus_done;
      end else if (!hreadyout) begin
        hreadyout <= 1'b1;
      end else if (take) begin
        hreadyout <= accepted & interrupt_access;
        hresp <= ~accepted;
        waiting <= accepted & ~interrupt_access;
        bus_start <= accepted & ~interrupt_access;
        interrupt_write <= accepted & interrupt_access & hwrite;
      end else begin
        hresp <= 1'b0;
      end
    end
  end

  // Read data is loaded in every cycle without a wait state, which keeps
  // hready out of its path. The master samples it before the next load.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (bus_done) begin
      hrdata <= bus_read_data;
    end else if (hreadyout) begin
      hrdata <= {28'd0, interrupt_read_data};
    end
  end

  // transfer held for the bridge until bus_done
  always_ff @(posedge hclk) begin
    if (take && !waiting) begin
      bus_write <= hwrite;
      bus_address <= haddr;
      enable_selected <= haddr[2];
    end
  end

  // the master keeps hwdata stable through the wait states
  assign bus_write_data = hwdata;

  // interrupt status and enable
  assign interrupt_clear = interrupt_write & ~enable_selected;
  assign enable_write = interrupt_write & enable_selected;
  assign irq_status_next = (irq_status & ~({4{interrupt_clear}} & hwdata[3:0])) | bus_events;
  assign irq_enable_next = enable_write ? hwdata[3:0] : irq_enable;

  // a read whose address phase meets the data phase of a write returns the new value
  assign interrupt_read_data = haddr[2] ? irq_enable_next : irq_status_next;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
