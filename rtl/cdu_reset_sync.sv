module cdu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // The pin is sampled as data, because the scan flops of the kit have no asynchronous reset.
  logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_in_n;
    rst_out_n <= stage;
  end

endmodule
