module entry_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0][39:0] snp_addr,
  input  logic [1:0][39:0] req_addr,
  input  logic [1:0]       alloc_sel,
  input  logic [1:0][39:0] alloc_line,
  input  logic [1:0]       alloc_thread,
  input  logic [1:0]       alloc_store,
  input  logic [1:0]       alloc_tx,
  input  logic [1:0]       join_sel,
  input  logic [1:0]       join_thread,
  input  logic [1:0]       join_store,
  input  logic [1:0]       join_tx,
  input  logic [1:0]       left,
  input  logic             fill_sel,
  input  logic             fill_free,
  input  logic             fill_keep,
  input  logic             fill_nack,
  input  logic             fill_wait,
  input  logic [14:0]      fill_wake,
  input  logic             issue,
  input  logic [14:0]      now
);

  localparam int OUTPUTS = 62;

  logic [OUTPUTS-1:0] design_out;
  logic [OUTPUTS-1:0] mutant_out;

  cdu_mshr_entry #(
    .WAKE_BITS (15)
  ) u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .snp_addr     (snp_addr),
    .req_addr     (req_addr),
    .snp_match    (design_out[1:0]),
    .req_match    (design_out[3:2]),
    .alloc_sel    (alloc_sel),
    .alloc_line   (alloc_line),
    .alloc_thread (alloc_thread),
    .alloc_store  (alloc_store),
    .alloc_tx     (alloc_tx),
    .join_sel     (join_sel),
    .join_thread  (join_thread),
    .join_store   (join_store),
    .join_tx      (join_tx),
    .left         (left),
    .fill_sel     (fill_sel),
    .fill_free    (fill_free),
    .fill_keep    (fill_keep),
    .fill_nack    (fill_nack),
    .fill_wait    (fill_wait),
    .fill_wake    (fill_wake),
    .issue        (issue),
    .now          (now),
    .valid        (design_out[4]),
    .line         (design_out[44:5]),
    .store        (design_out[46:45]),
    .tx           (design_out[48:47]),
    .owner        (design_out[49]),
    .ready        (design_out[50]),
    .retry        (design_out[54:51]),
    .valid_stay   (design_out[55]),
    .waiter_stay  (design_out[57:56]),
    .store_stay   (design_out[59:58]),
    .tx_stay      (design_out[61:60])
  );

  cdu_mshr_entry_mutant #(
    .WAKE_BITS (15)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .snp_addr     (snp_addr),
    .req_addr     (req_addr),
    .snp_match    (mutant_out[1:0]),
    .req_match    (mutant_out[3:2]),
    .alloc_sel    (alloc_sel),
    .alloc_line   (alloc_line),
    .alloc_thread (alloc_thread),
    .alloc_store  (alloc_store),
    .alloc_tx     (alloc_tx),
    .join_sel     (join_sel),
    .join_thread  (join_thread),
    .join_store   (join_store),
    .join_tx      (join_tx),
    .left         (left),
    .fill_sel     (fill_sel),
    .fill_free    (fill_free),
    .fill_keep    (fill_keep),
    .fill_nack    (fill_nack),
    .fill_wait    (fill_wait),
    .fill_wake    (fill_wake),
    .issue        (issue),
    .now          (now),
    .valid        (mutant_out[4]),
    .line         (mutant_out[44:5]),
    .store        (mutant_out[46:45]),
    .tx           (mutant_out[48:47]),
    .owner        (mutant_out[49]),
    .ready        (mutant_out[50]),
    .retry        (mutant_out[54:51]),
    .valid_stay   (mutant_out[55]),
    .waiter_stay  (mutant_out[57:56]),
    .store_stay   (mutant_out[59:58]),
    .tx_stay      (mutant_out[61:60])
  );

  // the MSHR proof shows that a fill for an entry neither in use nor being allocated has no effect
  always_comb begin
    if (fill_sel && !design_out[4] && !(|alloc_sel))
      assume (!fill_free && !fill_keep && !fill_nack);
    assert (mutant_out == design_out);
  end

endmodule
