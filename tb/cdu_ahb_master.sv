module cdu_ahb_master (
  input  logic        clk_fabric,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_BROKEN = 2;
  localparam int WAIT_LIMIT = 200;

  bit    hold_hready_low = 1'b0;
  int    wait_cycles = 0;
  string protocol_error = "";

  assign ahb_hready = hold_hready_low ? 1'b0 : ahb_hreadyout;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // transfers are made by one server process, so callers stay small
  bit        request = 1'b0;
  bit        done = 1'b0;
  bit        request_write;
  bit [11:0] request_addr;
  bit [31:0] request_wdata;
  bit [2:0]  request_size;
  bit [1:0]  request_trans;
  bit [31:0] result_rdata;
  int        result_response;

  task automatic transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                          input bit [1:0] trans, output bit [31:0] rdata, output int response);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_size = size;
    request_trans = trans;
    request = 1'b1;
    wait (done);
    rdata = result_rdata;
    response = result_response;
    request = 1'b0;
    wait (!done);
  endtask

  initial begin
    forever begin
      wait (request);
      serve(request_write, request_addr, request_wdata, request_size, request_trans, result_rdata, result_response);
      done = 1'b1;
      wait (!request);
      done = 1'b0;
    end
  end

  // one transfer, with idle cycles around it; response is RESP_*
  task automatic serve(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                       input bit [1:0] trans, output bit [31:0] rdata, output int response);
    bit error_first;
    int guard;
    protocol_error = "";
    rdata = '0;
    response = RESP_BROKEN;
    @(posedge clk_fabric);
    #0.05;
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    guard = 0;
    @(negedge clk_fabric);
    while (ahb_hready !== 1'b1 && guard < WAIT_LIMIT) begin
      @(negedge clk_fabric);
      guard++;
    end
    @(posedge clk_fabric);
    #0.05;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;

    // data phase
    error_first = 1'b0;
    wait_cycles = 0;
    forever begin
      @(negedge clk_fabric);
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1) begin
          if (!error_first)
            protocol_error = "ERROR response without its first cycle";
          response = RESP_ERROR;
        end else begin
          if (error_first)
            protocol_error = "first ERROR cycle followed by OKAY";
          response = RESP_OKAY;
          rdata = ahb_hrdata;
        end
        break;
      end
      if (ahb_hreadyout !== 1'b0)
        protocol_error = "ahb_hreadyout unknown";
      if (ahb_hresp === 1'b1) begin
        if (error_first)
          protocol_error = "ERROR first cycle repeated";
        error_first = 1'b1;
      end else if (error_first) begin
        protocol_error = "first ERROR cycle followed by a wait state";
      end
      wait_cycles++;
      if (wait_cycles > WAIT_LIMIT) begin
        protocol_error = "transfer not completed";
        response = RESP_BROKEN;
        break;
      end
    end
    @(posedge clk_fabric);
    #0.05;
    ahb_hwdata = '0;
  endtask

  // an address phase held while hready is low, then withdrawn: no transfer may start
  task automatic address_only(input bit [11:0] addr, input bit [31:0] wdata, input int cycles);
    @(posedge clk_fabric);
    #0.05;
    hold_hready_low = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hwdata = wdata;
    repeat (cycles) @(posedge clk_fabric);
    #0.05;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    hold_hready_low = 1'b0;
  endtask

endmodule
