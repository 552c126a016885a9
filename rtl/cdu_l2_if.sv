module cdu_l2_if (
  input  logic        clk,
  input  logic        rst_n,

  // pins
  output logic        l2_req_valid,
  input  logic        l2_req_ready,
  output logic [95:0] l2_req_data,
  input  logic        l2_fill_valid,
  output logic        l2_fill_ready,
  input  logic [95:0] l2_fill_data,

  // miss status holding registers
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [95:0] req_data,
  output logic        fill_valid,
  output logic [95:0] fill_data,
  input  logic        fill_ready
);

  // request output and skid registers
  logic        out_valid_q;
  logic [95:0] out_data_q;
  logic        skid_valid_q;
  logic [95:0] skid_data_q;
  logic        take;
  logic        advance;

  assign req_ready = !skid_valid_q;
  assign take = req_valid && !skid_valid_q;

  // the sender must see the ready pin in the cycle of the transfer, so it drives the load enables
  assign advance = !out_valid_q || l2_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= skid_valid_q || take;
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data_q <= skid_valid_q ? skid_data_q : req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && take) begin
      skid_data_q <= req_data;
    end
  end

  assign l2_req_valid = out_valid_q;
  assign l2_req_data = out_data_q;

  // fill pin registers load every cycle; the registered ready qualifies the valid after the flop
  logic        fill_seen_q;
  logic [95:0] fill_data_q;
  logic        ready_q;
  logic        ready_seen_q;

  always_ff @(posedge clk) begin
    fill_seen_q <= l2_fill_valid;
    fill_data_q <= l2_fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      ready_q <= fill_ready;
      ready_seen_q <= ready_q;
    end
  end

  assign l2_fill_ready = ready_q;
  assign fill_valid = fill_seen_q && ready_seen_q;
  assign fill_data = fill_data_q;

endmodule
