module cdu_age_compare #(
  parameter int ID_WIDTH = 7
) (
  input  logic [31:0]         a_ts,
  input  logic [ID_WIDTH-1:0] a_id,
  input  logic [31:0]         b_ts,
  input  logic [ID_WIDTH-1:0] b_id,
  output logic                a_older,
  output logic                b_far_behind
);

  logic [31:30] difference;
  logic        tie;

  assign difference = 2'((a_ts - b_ts) >> 30);

  // Equal stamps and a distance of exactly 2^31 both fall back to the id.
  // Both show as equal low bits, which need not wait for the subtraction.
  assign tie = a_ts[30:0] == b_ts[30:0];
  assign a_older = tie ? (a_id < b_id) : difference[31];

  assign b_far_behind = !difference[31] && difference[30];

endmodule
