module cdu_snoop_if (
  input  logic             clk,
  input  logic             rst_n,

  // pins, indexed by bank
  input  logic [1:0]       snp_valid,
  output logic [1:0]       snp_ready,
  input  logic [1:0][39:0] snp_addr,
  input  logic [1:0][1:0]  snp_type,
  input  logic [1:0][6:0]  snp_core_id,
  input  logic [1:0][31:0] snp_ts,
  output logic [1:0]       snp_rsp_valid,
  output logic [1:0]       snp_rsp_nack,

  // accepted snoops, one cycle after the pins
  output logic [1:0]       s1_valid,
  output logic [1:0][39:0] s1_addr,
  output logic [1:0][1:0]  s1_type,
  output logic [1:0][6:0]  s1_core_id,
  output logic [1:0][31:0] s1_ts,
  output logic [1:0][39:0] s1_mshr_addr,

  // decisions, one cycle before the pins
  input  logic [1:0]       rsp_valid,
  input  logic [1:0]       rsp_nack
);

  logic [1:0] pin_valid;
  logic [1:0] ready_seen;

  // input registers, with a second copy of the address for the miss
  // registers so that neither copy drives every comparator
  always_ff @(posedge clk) begin
    pin_valid <= snp_valid;
    s1_addr <= snp_addr;
    s1_mshr_addr <= snp_addr;
    s1_type <= snp_type;
    s1_core_id <= snp_core_id;
    s1_ts <= snp_ts;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_ready <= '0;
      ready_seen <= '0;
    end else begin
      snp_ready <= '1;
      ready_seen <= snp_ready;
    end
  end

  assign s1_valid = pin_valid & ready_seen;

  // response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_rsp_valid <= '0;
      snp_rsp_nack <= '0;
    end else begin
      snp_rsp_valid <= rsp_valid;
      snp_rsp_nack <= rsp_valid & rsp_nack;
    end
  end

endmodule
