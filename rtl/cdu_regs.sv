module cdu_regs #(
  parameter int MSHR_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  // access from the crossing
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] acc_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] acc_rdata,
  output logic        acc_error,

  // controls
  output logic        nack_enable,
  output logic        backoff_enable,
  output logic        parity_inject,
  output logic [3:0]  backoff_init,
  output logic [3:0]  backoff_max,
  input  logic        parity_injected,

  // events
  input  logic [1:0]  ev_snoop_nack,
  input  logic        ev_l2_nack,
  input  logic [1:0]  ev_abort,
  input  logic [1:0]  ev_commit,
  input  logic [1:0]  ev_refuse,
  input  logic [1:0]  ev_parity_error,

  // status
  input  logic [1:0]  thread_active,
  input  logic [1:0]  pcycle,
  input  logic [6:0]  mshr_used,
  input  logic [6:0]  core_id
);

  localparam int COUNTERS = 8;
  localparam int FIRST_COUNTER = 4;

  logic [3:0]  word;
  logic        write_hit;
  logic [31:0] words [16];
  logic [15:0] count [COUNTERS];
  logic [1:0]  increment [COUNTERS];
  logic [16:0] sum [COUNTERS];
  logic [1:0]  snoop_nack_event;
  logic        l2_nack_event;
  logic [1:0]  abort_event;
  logic [1:0]  commit_event;
  logic [1:0]  refuse_event;
  logic [1:0]  parity_event;
  logic [1:0]  active_status;
  logic [1:0]  pcycle_status;
  logic [6:0]  used_status;

  // decode
  assign word = acc_addr[5:2];
  assign acc_error = (acc_addr[11:6] != 6'd0) | (acc_addr[1:0] != 2'd0) | (word == 4'd3) | (word > 4'd12) | (acc_write & ((word == 4'd0) | (word == 4'd12)));
  assign write_hit = acc_valid & acc_write & ~acc_error;

  // CTRL and BACKOFF
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_enable <= 1'b1;
      backoff_enable <= 1'b1;
      parity_inject <= 1'b0;
    end else if (write_hit & (word == 4'd1)) begin
      nack_enable <= acc_wdata[0];
      backoff_enable <= acc_wdata[1];
      parity_inject <= acc_wdata[2];
    end else if (parity_injected) begin
      parity_inject <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backoff_init <= 4'd2;
      backoff_max <= 4'd10;
    end else if (write_hit & (word == 4'd2)) begin
      backoff_init <= acc_wdata[3:0];
      backoff_max <= acc_wdata[11:8];
    end
  end

  // Events and status are registered here first, because their sources sit
  // mid-strip and the registers at the west end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_nack_event <= '0;
      l2_nack_event <= 1'b0;
      abort_event <= '0;
      commit_event <= '0;
      refuse_event <= '0;
      parity_event <= '0;
      active_status <= '0;
      pcycle_status <= '0;
      used_status <= '0;
    end else begin
      snoop_nack_event <= ev_snoop_nack;
      l2_nack_event <= ev_l2_nack;
      abort_event <= ev_abort;
      commit_event <= ev_commit;
      refuse_event <= ev_refuse;
      parity_event <= ev_parity_error;
      active_status <= thread_active;
      pcycle_status <= pcycle;
      used_status <= mshr_used;
    end
  end

  // counters
  assign increment[0] = {1'b0, snoop_nack_event[0]} + {1'b0, snoop_nack_event[1]};
  assign increment[1] = {1'b0, l2_nack_event};
  assign increment[2] = {1'b0, abort_event[0]};
  assign increment[3] = {1'b0, abort_event[1]};
  assign increment[4] = {1'b0, commit_event[0]};
  assign increment[5] = {1'b0, commit_event[1]};
  assign increment[6] = {1'b0, refuse_event[0]} + {1'b0, refuse_event[1]};
  assign increment[7] = {1'b0, parity_event[0]} + {1'b0, parity_event[1]};

  // A write clears a counter, and the events of the same cycle are counted
  // from zero, so none is lost.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign sum[i] = {1'b0, count[i]} + {15'd0, increment[i]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (write_hit & (word == 4'(FIRST_COUNTER + i))) begin
        count[i] <= {14'd0, increment[i]};
      end else begin
        count[i] <= sum[i][15:0] | {16{sum[i][16]}};
      end
    end
  end

  // read data
  assign words[0] = {8'hCD, 8'h01, 8'(MSHR_ENTRIES), 1'b0, core_id};
  assign words[1] = {29'd0, parity_inject, backoff_enable, nack_enable};
  assign words[2] = {20'd0, backoff_max, 4'd0, backoff_init};
  assign words[3] = '0;
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter_word
    assign words[FIRST_COUNTER + i] = {16'd0, count[i]};
  end
  assign words[12] = {17'd0, used_status, 4'd0, pcycle_status, active_status};
  assign words[13] = '0;
  assign words[14] = '0;
  assign words[15] = '0;

  assign acc_rdata = words[word];

endmodule
