module cdu_mshr_arbiter #(
  parameter int N = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant,
  output logic [5:0]   grant_index
);

  // entries above the last grant go first
  logic [N-1:0] above_q;
  logic [N-1:0] upper;
  logic [N-1:0] candidates;
  logic [N-1:0] below;
  logic [N-1:0] first;

  assign upper = request & above_q;
  assign candidates = (|upper) ? upper : request;

  // below[i]: some candidate under i, built as a log-depth prefix
  always_comb begin
    below = candidates << 1;
    for (int span = 1; span < N; span = span * 2) begin
      below = below | (below << span);
    end
  end

  assign first = candidates & ~below;
  assign grant = enable ? first : '0;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < N; i++) begin
      if (first[i]) begin
        grant_index = grant_index | 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (|grant) begin
      above_q <= below;
    end
  end

endmodule
