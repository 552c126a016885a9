module cdu_mshr_entry #(
  parameter int WAKE_BITS = 15
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // compare ports
  input  logic [1:0][39:0]     snp_addr,
  input  logic [1:0][39:0]     req_addr,
  output logic [1:0]           snp_match,
  output logic [1:0]           req_match,

  // allocation, per bank
  input  logic [1:0]           alloc_sel,
  input  logic [1:0][39:0]     alloc_line,
  input  logic [1:0]           alloc_thread,
  input  logic [1:0]           alloc_store,
  input  logic [1:0]           alloc_tx,

  // joins, per bank
  input  logic [1:0]           join_sel,
  input  logic [1:0]           join_thread,
  input  logic [1:0]           join_store,
  input  logic [1:0]           join_tx,

  input  logic [1:0]           left,

  // fill outcome
  input  logic                 fill_sel,
  input  logic                 fill_free,
  input  logic                 fill_keep,
  input  logic                 fill_nack,
  input  logic                 fill_wait,
  input  logic [WAKE_BITS-1:0] fill_wake,

  // issue and backoff
  input  logic                 issue,
  input  logic [WAKE_BITS-1:0] now,

  output logic                 valid,
  output logic [39:0]          line,
  output logic [1:0]           store,
  output logic [1:0]           tx,
  output logic                 owner,
  output logic                 ready,
  output logic [3:0]           retry,

  // next state unless the entry is allocated in this cycle
  output logic                 valid_stay,
  output logic [1:0]           waiter_stay,
  output logic [1:0]           store_stay,
  output logic [1:0]           tx_stay
);

  localparam logic [1:0] READY = 2'd0;
  localparam logic [1:0] ISSUED = 2'd1;
  localparam logic [1:0] BACKOFF = 2'd2;

  logic                 valid_q;
  logic                 owner_q;
  logic [1:0]           waiter_q;
  logic [1:0]           store_q;
  logic [1:0]           tx_q;
  logic [1:0]           state_q;
  logic [3:0]           retry_q;
  logic [39:0]          line_q;
  logic [WAKE_BITS-1:0] wake_q;

  logic [1:0]           state_stay;
  logic [3:0]           retry_stay;

  // compares
  assign snp_match[0] = valid_q && (line_q == snp_addr[0]);
  assign snp_match[1] = valid_q && (line_q == snp_addr[1]);
  assign req_match[0] = valid_q && (line_q == req_addr[0]);
  assign req_match[1] = valid_q && (line_q == req_addr[1]);

  // allocating request
  logic       alloc;
  logic       alloc_bank;
  logic       alloc_owner;
  logic [1:0] alloc_mask;
  logic [1:0] alloc_store_mask;
  logic [1:0] alloc_tx_mask;
  logic [39:0] alloc_line_sel;

  assign alloc = |alloc_sel;
  assign alloc_bank = alloc_sel[1];
  assign alloc_owner = alloc_thread[alloc_bank];
  assign alloc_mask = alloc_owner ? 2'b10 : 2'b01;
  assign alloc_store_mask = alloc_mask & {2{alloc_store[alloc_bank]}};
  assign alloc_tx_mask = alloc_mask & {2{alloc_tx[alloc_bank]}};
  assign alloc_line_sel = alloc_line[alloc_bank];

  // state after the joins of this cycle
  logic [1:0] join_waiter;
  logic [1:0] join_stores;
  logic [1:0] join_txs;
  logic [1:0] waiter_all;
  logic [1:0] store_all;
  logic [1:0] tx_all;
  logic [1:0] kept;

  assign join_waiter[0] = |(join_sel & ~join_thread);
  assign join_waiter[1] = |(join_sel & join_thread);
  assign join_stores[0] = |(join_sel & ~join_thread & join_store);
  assign join_stores[1] = |(join_sel & join_thread & join_store);
  assign join_txs[0] = |(join_sel & ~join_thread & join_tx);
  assign join_txs[1] = |(join_sel & join_thread & join_tx);

  assign waiter_all = waiter_q | join_waiter;
  assign store_all = store_q | join_stores;
  assign tx_all = (tx_q & ~left) | join_txs;
  assign kept = waiter_all & store_all;

  // fill and backoff events
  logic fill_hit;
  logic wake_due;

  // a fill may resolve in the cycle that allocates the entry
  assign fill_hit = fill_sel && (valid_q || alloc);
  assign wake_due = valid_q && (state_q == BACKOFF) && (wake_q == now);

  always_comb begin
    valid_stay = valid_q;
    waiter_stay = waiter_all;
    store_stay = store_all;
    tx_stay = tx_all;
    state_stay = state_q;
    retry_stay = retry_q;
    if (fill_hit && fill_free) begin
      valid_stay = 1'b0;
      waiter_stay = '0;
      store_stay = '0;
      tx_stay = '0;
    end else if (fill_hit && fill_keep) begin
      waiter_stay = kept;
      store_stay = kept;
      tx_stay = tx_all & kept;
      state_stay = READY;
      retry_stay = '0;
    end else if (fill_hit && fill_nack) begin
      state_stay = fill_wait ? BACKOFF : READY;
      if (retry_q != 4'hf) begin
        retry_stay = retry_q + 4'd1;
      end
    end else if (issue) begin
      state_stay = ISSUED;
    end else if (wake_due) begin
      state_stay = READY;
    end
  end

  // clock gates
  logic control_enable;
  logic line_enable;
  logic wake_enable;
  logic control_clk;
  logic line_clk;
  logic wake_clk;

  assign control_enable = !rst_n || alloc || (|join_sel) || fill_hit || issue || wake_due || (|(tx_q & left));
  assign line_enable = alloc;
  assign wake_enable = fill_hit && fill_nack && fill_wait;

  cdu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  cdu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  cdu_clock_gate u_wake_gate (
    .clk         (clk),
    .enable      (wake_enable),
    .test_enable (scan_en),
    .gated_clk   (wake_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      owner_q <= 1'b0;
      waiter_q <= '0;
      store_q <= '0;
      tx_q <= '0;
      state_q <= READY;
      retry_q <= '0;
    end else if (alloc && !(fill_hit && fill_free)) begin
      // a shared grant that keeps a new entry finds only its store waiter, so the entry stays as allocated
      valid_q <= 1'b1;
      owner_q <= alloc_owner;
      waiter_q <= alloc_mask;
      store_q <= alloc_store_mask;
      tx_q <= alloc_tx_mask;
      state_q <= (fill_hit && fill_nack && fill_wait) ? BACKOFF : READY;
      retry_q <= {3'd0, fill_hit && fill_nack};
    end else begin
      valid_q <= valid_stay;
      waiter_q <= waiter_stay;
      store_q <= store_stay;
      tx_q <= tx_stay;
      state_q <= state_stay;
      retry_q <= retry_stay;
    end
  end

  // line and wake time are read only while the entry is in use
  always_ff @(posedge line_clk) begin
    line_q <= alloc_line_sel;
  end

  always_ff @(posedge wake_clk) begin
    wake_q <= fill_wake;
  end

  assign valid = valid_q;
  assign line = line_q;
  assign store = store_q;
  assign tx = tx_q & ~left;
  assign owner = owner_q;
  assign ready = valid_q && (state_q == READY);
  assign retry = retry_q;

endmodule
