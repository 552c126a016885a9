module cdu_ahb_slave (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // crossing
  output logic        start,
  output logic [11:0] addr,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        done,
  input  logic [31:0] rdata,
  input  logic        error,
  input  logic        mesh_in_reset
);

  logic [3:0]  word;
  logic        mapped;
  logic        read_only;
  logic        refused;
  logic        accept;
  logic        write_data;
  logic [11:0] write_addr;

  // address phase decode
  assign word = ahb_haddr[5:2];
  assign mapped = (ahb_haddr[11:6] == 6'd0) & (word != 4'd3) & (word <= 4'd12);
  assign read_only = (word == 4'd0) | (word == 4'd12);
  assign refused = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~mapped | (ahb_hwrite & read_only) | mesh_in_reset;

  // NONSEQ and SEQ alike; IDLE and BUSY fall through with OKAY
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];

  // reads start in the address phase, writes once hwdata is on the bus
  assign start = (ahb_hreadyout & accept & ~refused & ~ahb_hwrite) | write_data;
  assign addr = write_data ? write_addr : ahb_haddr;
  assign write = write_data;
  assign wdata = ahb_hwdata;

  // response state: ready, first error cycle, write data cycle, waiting
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      write_data <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hreadyout <= ~accept;
      ahb_hresp <= accept & refused;
      write_data <= accept & ~refused & ahb_hwrite;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (write_data) begin
      write_data <= 1'b0;
    end else if (done) begin
      ahb_hreadyout <= ~error;
      ahb_hresp <= error;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      write_addr <= '0;
    end else if (ahb_hreadyout & accept) begin
      write_addr <= ahb_haddr;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ahb_hrdata <= '0;
    end else if (done) begin
      ahb_hrdata <= rdata;
    end
  end

endmodule
