module free_entry_fill #(
  parameter int ENTRIES = 52
) (
  input logic               clk,
  input logic               rst_n,
  input logic [ENTRIES-1:0] fill_sel,
  input logic [ENTRIES-1:0] valid,
  input logic [ENTRIES-1:0] alloc_bank0,
  input logic [ENTRIES-1:0] alloc_bank1,
  input logic               fill_free,
  input logic               fill_keep,
  input logic               fill_nack
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // a fill that names an entry neither in use nor allocated in its resolve cycle changes nothing
  always_comb begin
    if (!started)
      assume (!rst_n);
    for (int e = 0; e < ENTRIES; e++)
      if (started && fill_sel[e] && !valid[e] && !alloc_bank0[e] && !alloc_bank1[e])
        assert (!fill_free && !fill_keep && !fill_nack);
  end

endmodule

bind cdu_mshr free_entry_fill #(.ENTRIES (ENTRIES)) u_free_entry_fill (
  .clk         (clk),
  .rst_n       (rst_n),
  .fill_sel    (fx_hot),
  .valid       (ent_valid),
  .alloc_bank0 (alloc_vec[0]),
  .alloc_bank1 (alloc_vec[1]),
  .fill_free   (fill_free),
  .fill_keep   (fill_keep),
  .fill_nack   (fill_nack)
);
