module cdu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // only the last stage resets, so the first stage sees nothing but d
  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= stage;
    end
  end

endmodule
