module cdu_mshr #(
  parameter int ENTRIES = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [6:0]       core_id,

  // core requests, cycle k+1
  input  logic [1:0]       req_valid,
  input  logic [1:0][39:0] req_addr,
  input  logic [1:0]       req_thread,
  input  logic [1:0]       req_store,
  input  logic [1:0]       req_tx,
  input  logic [1:0]       req_miss,
  output logic [1:0]       refuse_valid,
  output logic [1:0]       refuse_thread,
  output logic [1:0]       refuse_store,
  output logic [1:0]       refuse_tx,
  output logic [1:0][39:0] refuse_addr,
  output logic [1:0]       local_hit,

  // snoops, cycle c+1
  input  logic [1:0]       snp_valid,
  input  logic [1:0][39:0] snp_addr,
  output logic [1:0][1:0]  snp_conflict_load,
  output logic [1:0][1:0]  snp_conflict_store,

  // thread state
  input  logic [1:0]       thread_active,
  input  logic [1:0][31:0] thread_ts,
  input  logic [1:0]       thread_leave,

  // nack events
  output logic             nack_valid,
  output logic [31:0]      nack_ts,
  output logic [6:0]       nack_core,
  output logic [1:0]       nack_threads,

  // L2 side of the interface unit
  output logic             l2_req_valid,
  input  logic             l2_req_ready,
  output logic [95:0]      l2_req_data,
  input  logic             l2_fill_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0]      l2_fill_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic             l2_fill_ready,

  // fill notes
  output logic             fill_valid,
  output logic [39:0]      fill_addr,
  output logic [1:0]       fill_threads,
  output logic             fill_exclusive,
  input  logic             fill_ready,

  // registers and events
  input  logic             backoff_enable,
  input  logic [3:0]       backoff_init,
  input  logic [3:0]       backoff_max,
  output logic             ev_l2_nack,
  output logic [1:0]       ev_refuse,
  output logic [6:0]       used_count
);

  localparam int WAKE_BITS = 15;
  // six notes hold the four fills that can be in flight behind a ready plus one at the head
  localparam int NOTE_DEPTH = 6;
  localparam int NOTE_BITS = 43;
  localparam int RESERVED = 4;
  localparam logic [1:0] KIND_SHARED = 2'd0;
  localparam logic [1:0] KIND_EXCLUSIVE = 2'd1;
  localparam logic [1:0] KIND_NACK = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // entry array
  logic [ENTRIES-1:0]            ent_valid;
  logic [ENTRIES-1:0]            ent_ready;
  logic [ENTRIES-1:0]            ent_owner;
  logic [ENTRIES-1:0]            ent_valid_stay;
  logic [1:0][ENTRIES-1:0]       ent_store;
  logic [1:0][ENTRIES-1:0]       ent_tx;
  logic [1:0][ENTRIES-1:0]       ent_waiter_stay;
  logic [1:0][ENTRIES-1:0]       ent_store_stay;
  logic [1:0][ENTRIES-1:0]       ent_tx_stay;
  logic [1:0][ENTRIES-1:0]       ent_snp_match;
  logic [1:0][ENTRIES-1:0]       ent_req_match;
  logic [ENTRIES-1:0][39:0]      ent_line;
  logic [ENTRIES-1:0][3:0]       ent_retry;

  logic [1:0][ENTRIES-1:0]       alloc_vec;
  logic [1:0][ENTRIES-1:0]       join_vec;
  logic [ENTRIES-1:0]            free_vec;
  logic [ENTRIES-1:0]            issue_vec;
  logic [1:0][1:0]               ahead_waiter;
  logic [1:0][1:0]               ahead_store;
  logic [1:0][1:0]               ahead_tx;
  logic [1:0]                    ahead_fill;
  logic [1:0]                    alloc_gone;

  logic [1:0]                    left_q;
  logic [WAKE_BITS-1:0]          now_q;
  logic [15:0]                   lfsr_q;

  // request pipeline, per bank
  logic [1:0]                    q1_valid;
  logic [1:0][ENTRIES-1:0]       m1_d;
  logic [1:0]                    q2_same_d;
  logic [1:0]                    q2_hit_d;
  logic [1:0]                    q2_hit_fill_d;
  logic [1:0]                    q2_join_fill_d;

  logic [1:0]                    q2_valid;
  logic [1:0][39:0]              q2_addr;
  logic [1:0]                    q2_thread;
  logic [1:0]                    q2_store;
  logic [1:0]                    q2_tx;
  logic [1:0][ENTRIES-1:0]       q2_match;
  logic [1:0]                    q2_same;
  logic [1:0]                    q2_hit;
  logic [1:0]                    q2_hit_fill;
  logic [1:0]                    q2_join_fill;
  logic [1:0]                    q2_kept;

  logic [1:0][ENTRIES-1:0]       m2_next;
  logic [1:0]                    hit_next;
  logic [1:0]                    alloc_d;
  logic [1:0]                    refuse_d;
  logic [1:0]                    join_d;
  logic [1:0][1:0]               local_d;

  logic [1:0][39:0]              x_addr;
  logic [1:0]                    x_thread;
  logic [1:0]                    x_store;
  logic [1:0]                    x_tx;
  logic [1:0][ENTRIES-1:0]       x_match;
  logic [1:0]                    x_join;
  logic [1:0]                    x_alloc;
  logic [1:0]                    x_refuse;
  logic [1:0][1:0]               x_local;
  logic [1:0]                    x_tx_flag;

  // allocation state
  logic [6:0]                    used_q;
  logic [6:0]                    used_next;
  logic [1:0][6:0]               own_q;
  logic [1:0][6:0]               own_next;
  logic [1:0]                    own_added;
  logic [1:0]                    own_freed;
  logic [1:0]                    used_added;
  logic [3:0]                    used_one_by_delta;
  logic [3:0]                    used_two_by_delta;
  logic [1:0][3:0]               own_one_by_delta;
  logic [1:0][3:0]               own_two_by_delta;
  logic [1:0][3:0]               under_by_delta;
  logic                          used_room_one;
  logic                          used_room_two;
  logic [1:0]                    room_one;
  logic [1:0]                    room_two;
  logic [1:0]                    under_reserve;
  logic                          second_ok;
  logic [ENTRIES-1:0]            cand0_q;
  logic [ENTRIES-1:0]            cand1_q;
  logic [ENTRIES-1:0]            pool;
  logic [ENTRIES-1:0]            pool_below;
  logic [ENTRIES-1:0]            pool_above;
  logic [ENTRIES-1:0]            cand0_d;
  logic [ENTRIES-1:0]            cand1_d;

  // fill pipeline
  logic [ENTRIES-1:0]            f2_hot_d;
  logic                          f2_any;
  logic [ENTRIES-1:0]            f2_hot;
  logic [5:0]                    f2_index;
  logic [1:0]                    f2_kind;
  logic [31:0]                   f2_ts;
  logic [6:0]                    f2_core;
  logic [3:0]                    f2_retry;
  logic [4:0]                    exponent_sum;
  logic [3:0]                    exponent;
  logic [WAKE_BITS-1:0]          delay_mask;
  logic [WAKE_BITS-1:0]          delay_d;
  logic                          f2_on_cand0;
  logic                          f2_on_cand1;
  logic [1:0]                    fx_alloc_d;
  logic [1:0]                    fx_join_d;
  logic [1:0]                    fx_join_tx_d;

  logic                          fx_any;
  logic [ENTRIES-1:0]            fx_hot;
  logic [1:0]                    fx_alloc;
  logic [5:0]                    fx_index;
  logic [1:0]                    fx_kind;
  logic [31:0]                   fx_ts;
  logic [6:0]                    fx_core;
  logic                          fx_valid;
  logic                          fx_owner;
  logic [1:0]                    fx_waiter;
  logic [1:0]                    fx_store;
  logic [1:0]                    fx_join;
  logic                          fx_nack;
  logic [1:0]                    fx_nack_tx;
  logic [1:0]                    fx_nack_join_tx;
  logic [WAKE_BITS-1:0]          fx_delay;
  logic                          fx_wait;

  logic [1:0]                    fill_waiter;
  logic [1:0]                    fill_store;
  logic [1:0]                    fill_done;
  logic                          fill_keep_any;
  logic                          fill_free;
  logic                          fill_keep;
  logic                          fill_nack;
  logic [WAKE_BITS-1:0]          fill_wake;
  logic                          note_push;
  logic [1:0]                    note_threads;
  logic [39:0]                   entry_addr;
  logic [39:0]                   note_addr;
  logic [3:0]                    note_count;
  logic                          fill_ready_q;
  logic [3:0]                    fills_in_flight;

  // snoop pipeline, per bank
  logic [1:0][ENTRIES-1:0]       s3_match_d;
  logic [1:0]                    s3_same_x_d;
  logic [1:0]                    s3_same_q_d;
  logic [1:0]                    s3_valid;
  logic [1:0][ENTRIES-1:0]       s3_match;
  logic [1:0]                    s3_same_x;
  logic [1:0]                    s3_same_q;
  logic [1:0][1:0]               s4_tx_d;
  logic [1:0][1:0]               s4_store_d;
  logic [1:0][1:0]               s4_req_tx_d;
  logic [1:0][1:0]               s4_load_d;
  logic [1:0][1:0]               s4_req_load_d;
  logic [1:0][1:0]               s4_store_line_d;
  logic [1:0][1:0]               s4_req_store_d;
  logic [1:0][1:0]               s4_load;
  logic [1:0][1:0]               s4_req_load;
  logic [1:0][1:0]               s4_store;
  logic [1:0][1:0]               s4_req_store;

  // issue
  logic                          pick_enable;
  logic [ENTRIES-1:0]            grant;
  logic [5:0]                    grant_index;
  logic                          i2_valid;
  logic [ENTRIES-1:0]            i2_hot;
  logic [5:0]                    i2_index;
  logic                          i2_live;
  logic [39:0]                   issue_line;
  logic                          issue_store;
  logic [1:0]                    issue_tx;
  logic [31:0]                   ts_difference;
  logic                          thread1_older;
  logic [31:0]                   issue_ts;

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [1:0] join_sel;
    logic [1:0] store;
    logic [1:0] tx;
    logic [1:0] waiter_stay;
    logic [1:0] store_stay;
    logic [1:0] tx_stay;
    logic [1:0] snp_match;
    logic [1:0] req_match;

    assign join_sel[0] = join_vec[0][e];
    assign join_sel[1] = join_vec[1][e];

    cdu_mshr_entry #(
      .WAKE_BITS (WAKE_BITS)
    ) u_entry (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .snp_addr     (snp_addr),
      .req_addr     (req_addr),
      .snp_match    (snp_match),
      .req_match    (req_match),
      .alloc_sel    ({alloc_vec[1][e], alloc_vec[0][e]}),
      .alloc_line   (x_addr),
      .alloc_thread (x_thread),
      .alloc_store  (x_store),
      .alloc_tx     (x_tx_flag),
      .join_sel     (join_sel),
      .join_thread  (x_thread),
      .join_store   (x_store),
      .join_tx      (x_tx_flag),
      .left         (left_q),
      .fill_sel     (fx_hot[e]),
      .fill_free    (fill_free),
      .fill_keep    (fill_keep),
      .fill_nack    (fill_nack),
      .fill_wait    (fx_wait),
      .fill_wake    (fill_wake),
      .issue        (issue_vec[e]),
      .now          (now_q),
      .valid        (ent_valid[e]),
      .line         (ent_line[e]),
      .store        (store),
      .tx           (tx),
      .owner        (ent_owner[e]),
      .ready        (ent_ready[e]),
      .retry        (ent_retry[e]),
      .valid_stay   (ent_valid_stay[e]),
      .waiter_stay  (waiter_stay),
      .store_stay   (store_stay),
      .tx_stay      (tx_stay)
    );

    assign ent_store[0][e] = store[0];
    assign ent_store[1][e] = store[1];
    assign ent_tx[0][e] = tx[0];
    assign ent_tx[1][e] = tx[1];
    assign ent_waiter_stay[0][e] = waiter_stay[0];
    assign ent_waiter_stay[1][e] = waiter_stay[1];
    assign ent_store_stay[0][e] = store_stay[0];
    assign ent_store_stay[1][e] = store_stay[1];
    assign ent_tx_stay[0][e] = tx_stay[0];
    assign ent_tx_stay[1][e] = tx_stay[1];
    assign ent_snp_match[0][e] = snp_match[0];
    assign ent_snp_match[1][e] = snp_match[1];
    assign ent_req_match[0][e] = req_match[0];
    assign ent_req_match[1][e] = req_match[1];
  end

  // thread leave, applied to the tx flags one cycle later and masked until then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_q <= '0;
    end else begin
      left_q <= thread_leave;
    end
  end

  // request stage Q1: compare with the entries
  assign q1_valid = req_valid & req_miss;

  for (genvar b = 0; b < 2; b++) begin : g_q1
    assign m1_d[b] = {ENTRIES{q1_valid[b]}} & ((ent_req_match[b] & ~free_vec) | (alloc_vec[b] & {ENTRIES{(req_addr[b] == x_addr[b]) && !alloc_gone[b]}}));
    assign q2_same_d[b] = q1_valid[b] && (req_addr[b] == q2_addr[b]);
    assign q2_hit_d[b] = |m1_d[b];
    assign q2_hit_fill_d[b] = |(m1_d[b] & f2_hot);
    assign q2_join_fill_d[b] = |(m1_d[b] & f2_hot_d);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q2_valid <= '0;
      q2_addr <= '0;
      q2_thread <= '0;
      q2_store <= '0;
      q2_tx <= '0;
      q2_match <= '0;
      q2_same <= '0;
      q2_hit <= '0;
      q2_hit_fill <= '0;
      q2_join_fill <= '0;
    end else begin
      q2_valid <= q1_valid;
      q2_addr <= req_addr;
      q2_thread <= req_thread;
      q2_store <= req_store;
      q2_tx <= req_tx;
      q2_match <= m1_d;
      q2_same <= q2_same_d;
      q2_hit <= q2_hit_d;
      q2_hit_fill <= q2_hit_fill_d;
      q2_join_fill <= q2_join_fill_d;
    end
  end

  // request stage Q2: decide join, allocation or refusal for X
  for (genvar b = 0; b < 2; b++) begin : g_q2
    logic local_any;

    // the matched entry survives unless this X frees it; the request ahead may allocate the line
    assign m2_next[b] = (q2_match[b] & ~free_vec) | (alloc_vec[b] & {ENTRIES{q2_same[b]}});
    assign q2_kept[b] = !(q2_hit_fill[b] && fill_free);
    assign hit_next[b] = (q2_hit[b] && q2_kept[b]) || (q2_same[b] && x_alloc[b] && !alloc_gone[b]);
    assign join_d[b] = q2_valid[b] && hit_next[b];
    assign local_any = (|(q2_match[b] & ~free_vec & ent_tx_stay[!q2_thread[b]] & (ent_store_stay[!q2_thread[b]] | {ENTRIES{q2_store[b]}}))) || (q2_same[b] && ahead_tx[b][!q2_thread[b]] && (ahead_store[b][!q2_thread[b]] || q2_store[b]));
    assign local_d[b][0] = local_any && q2_thread[b];
    assign local_d[b][1] = local_any && !q2_thread[b];
  end

  // counts at the start of the next X
  assign used_added = {1'b0, x_alloc[0]} + {1'b0, x_alloc[1]};
  assign used_next = used_q + {5'd0, used_added} - {6'd0, fill_free};

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      own_added[t] = (x_alloc[0] && (x_thread[0] == 1'(t))) || (x_alloc[1] && (x_thread[1] == 1'(t)));
      own_freed[t] = fill_free && (fx_owner == 1'(t));
      own_next[t] = own_q[t] + {6'd0, x_alloc[0] && (x_thread[0] == 1'(t))} + {6'd0, x_alloc[1] && (x_thread[1] == 1'(t))} - {6'd0, own_freed[t]};
    end
  end

  // t may allocate k entries while own_t + max(own_u, 4) <= ENTRIES - k, that is while
  // used <= ENTRIES - k and own_t <= ENTRIES - 4 - k. Every compare is made from the registers
  // for each change of -1 to +2 that this X can bring, and the late free picks among them.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      used_one_by_delta[d] = (int'(used_q) + d - 1 <= ENTRIES - 1);
      used_two_by_delta[d] = (int'(used_q) + d - 1 <= ENTRIES - 2);
      for (int t = 0; t < 2; t++) begin
        own_one_by_delta[t][d] = (int'(own_q[t]) + d - 1 <= ENTRIES - RESERVED - 1);
        own_two_by_delta[t][d] = (int'(own_q[t]) + d - 1 <= ENTRIES - RESERVED - 2);
        under_by_delta[t][d] = (int'(own_q[t]) + d - 1 < RESERVED);
      end
    end
  end

  assign used_room_one = fill_free ? used_one_by_delta[used_added] : used_one_by_delta[used_added + 2'd1];
  assign used_room_two = fill_free ? used_two_by_delta[used_added] : used_two_by_delta[used_added + 2'd1];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [1:0] base;
      base = {1'b0, own_added[t]} + {1'b0, x_alloc[0] && x_alloc[1] && (x_thread[0] == 1'(t)) && (x_thread[1] == 1'(t))};
      if (own_freed[t]) begin
        room_one[t] = used_room_one && own_one_by_delta[t][base];
        room_two[t] = used_room_two && own_two_by_delta[t][base];
        under_reserve[t] = under_by_delta[t][base];
      end else begin
        room_one[t] = used_room_one && own_one_by_delta[t][base + 2'd1];
        room_two[t] = used_room_two && own_two_by_delta[t][base + 2'd1];
        under_reserve[t] = under_by_delta[t][base + 2'd1];
      end
    end
  end

  // bank 0 allocates first; bank 1 then needs a second entry of room
  assign alloc_d[0] = q2_valid[0] && !hit_next[0] && room_one[q2_thread[0]];
  assign second_ok = (alloc_d[0] && ((q2_thread[1] == q2_thread[0]) || !under_reserve[q2_thread[0]])) ? room_two[q2_thread[1]] : room_one[q2_thread[1]];
  assign alloc_d[1] = q2_valid[1] && !hit_next[1] && second_ok;
  assign refuse_d = q2_valid & ~hit_next & ~alloc_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_addr <= '0;
      x_thread <= '0;
      x_store <= '0;
      x_tx <= '0;
      x_match <= '0;
      x_join <= '0;
      x_alloc <= '0;
      x_refuse <= '0;
      x_local <= '0;
    end else begin
      x_addr <= q2_addr;
      x_thread <= q2_thread;
      x_store <= q2_store;
      x_tx <= q2_tx;
      x_match <= m2_next;
      x_join <= join_d;
      x_alloc <= alloc_d;
      x_refuse <= refuse_d;
      x_local <= local_d;
    end
  end

  // request stage X
  assign x_tx_flag[0] = x_tx[0] && thread_active[x_thread[0]];
  assign x_tx_flag[1] = x_tx[1] && thread_active[x_thread[1]];

  // entry contents written by the allocations of this X, unless a fill of this X frees the entry
  assign alloc_gone = fx_alloc & {2{fill_free}};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < 2; t++) begin
        ahead_waiter[b][t] = x_alloc[b] && !alloc_gone[b] && (x_thread[b] == 1'(t));
        ahead_store[b][t] = ahead_waiter[b][t] && x_store[b];
        ahead_tx[b][t] = ahead_waiter[b][t] && x_tx_flag[b];
      end
    end
  end

  assign alloc_vec[0] = {ENTRIES{x_alloc[0]}} & cand0_q;
  assign alloc_vec[1] = {ENTRIES{x_alloc[1]}} & (x_alloc[0] ? cand1_q : cand0_q);
  assign join_vec[0] = {ENTRIES{x_join[0]}} & x_match[0];
  assign join_vec[1] = {ENTRIES{x_join[1]}} & x_match[1];

  assign refuse_valid = x_refuse;
  assign refuse_thread = x_thread;
  assign refuse_store = x_store;
  assign refuse_tx = x_tx;
  assign refuse_addr = x_addr;
  assign ev_refuse = x_refuse;
  assign local_hit[0] = |(x_local[0] & ~left_q);
  assign local_hit[1] = |(x_local[1] & ~left_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      own_q <= '0;
    end else begin
      used_q <= used_next;
      own_q <= own_next;
    end
  end

  assign used_count = used_q;

  // free entries for the next X: lowest for bank 0, highest for bank 1
  assign pool = (~ent_valid & ~alloc_vec[0] & ~alloc_vec[1]) | free_vec;
  assign cand0_d = pool & ~pool_below;
  assign cand1_d = pool & ~pool_above;

  always_comb begin
    pool_below = pool << 1;
    pool_above = pool >> 1;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      pool_below = pool_below | (pool_below << span);
      pool_above = pool_above | (pool_above >> span);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand0_q <= '0;
      cand1_q <= '0;
    end else begin
      cand0_q <= cand0_d;
      cand1_q <= cand1_d;
    end
  end

  // snoop stage S2: compare with the entries
  for (genvar b = 0; b < 2; b++) begin : g_s2
    assign s3_match_d[b] = {ENTRIES{snp_valid[b]}} & ((ent_snp_match[b] & ~free_vec) | (alloc_vec[b] & {ENTRIES{snp_addr[b] == x_addr[b]}}));
    assign s3_same_x_d[b] = (snp_addr[b] == q2_addr[b]);
    assign s3_same_q_d[b] = (snp_addr[b] == req_addr[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= '0;
      s3_match <= '0;
      s3_same_x <= '0;
      s3_same_q <= '0;
    end else begin
      s3_valid <= snp_valid;
      s3_match <= s3_match_d;
      s3_same_x <= s3_same_x_d;
      s3_same_q <= s3_same_q_d;
    end
  end

  // snoop stage S3: reduce to flags per thread, as they will stand after the requests of S4
  for (genvar b = 0; b < 2; b++) begin : g_s3
    for (genvar t = 0; t < 2; t++) begin : g_thread
      logic request_here;
      assign request_here = s3_valid[b] && s3_same_q[b] && q2_valid[b] && !refuse_d[b] && (q2_thread[b] == 1'(t));
      assign s4_tx_d[b][t] = (|(s3_match[b] & ~free_vec & ent_tx_stay[t])) || (s3_same_x[b] && ahead_tx[b][t]);
      assign s4_req_tx_d[b][t] = request_here && q2_tx[b];
      assign s4_store_d[b][t] = (|(s3_match[b] & ~free_vec & ent_store_stay[t])) || (s3_same_x[b] && ahead_store[b][t]) || (request_here && q2_store[b]);
      assign s4_load_d[b][t] = s3_valid[b] && s4_tx_d[b][t] && !s4_store_d[b][t];
      assign s4_store_line_d[b][t] = s3_valid[b] && s4_tx_d[b][t] && s4_store_d[b][t];
      assign s4_req_load_d[b][t] = s4_req_tx_d[b][t] && !s4_store_d[b][t];
      assign s4_req_store_d[b][t] = s4_req_tx_d[b][t] && s4_store_d[b][t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_load <= '0;
      s4_store <= '0;
      s4_req_load <= '0;
      s4_req_store <= '0;
    end else begin
      s4_load <= s4_load_d;
      s4_store <= s4_store_line_d;
      s4_req_load <= s4_req_load_d;
      s4_req_store <= s4_req_store_d;
    end
  end

  // snoop stage S4: drop threads that left in the last X, add the request of this X if its thread is active
  for (genvar b = 0; b < 2; b++) begin : g_s4
    for (genvar t = 0; t < 2; t++) begin : g_thread
      assign snp_conflict_load[b][t] = (s4_load[b][t] && !left_q[t]) || (s4_req_load[b][t] && thread_active[t]);
      assign snp_conflict_store[b][t] = (s4_store[b][t] && !left_q[t]) || (s4_req_store[b][t] && thread_active[t]);
    end
  end

  // fill stage F1: decode the entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_f1
    assign f2_hot_d[e] = l2_fill_valid && (l2_fill_data[7:6] != KIND_RESERVED) && (l2_fill_data[5:0] == 6'(e));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_any <= 1'b0;
      f2_hot <= '0;
      f2_index <= '0;
      f2_kind <= '0;
      f2_ts <= '0;
      f2_core <= '0;
    end else begin
      f2_any <= l2_fill_valid;
      f2_hot <= f2_hot_d;
      f2_index <= l2_fill_data[5:0];
      f2_kind <= l2_fill_data[7:6];
      f2_ts <= l2_fill_data[39:8];
      f2_core <= l2_fill_data[46:40];
    end
  end

  // fill stage F2: draw the backoff and read the entry as it will stand in X
  // a free entry still holds the count of its last use, so the count is read only from one that stays in use
  always_comb begin
    f2_retry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      f2_retry = f2_retry | (ent_retry[e] & {4{f2_hot[e] && ent_valid_stay[e]}});
    end
  end

  // the r-th nack waits below 2^min(init + r - 1, max); a saturated count still reaches max
  assign exponent_sum = {1'b0, backoff_init} + {1'b0, f2_retry};
  assign exponent = (exponent_sum > {1'b0, backoff_max}) ? backoff_max : exponent_sum[3:0];

  always_comb begin
    for (int i = 0; i < WAKE_BITS; i++) begin
      delay_mask[i] = (4'(i) < exponent);
    end
  end

  assign delay_d = backoff_enable ? (lfsr_q[WAKE_BITS-1:0] & delay_mask) : '0;
  assign ahead_fill[0] = (|(alloc_vec[0] & f2_hot)) && !alloc_gone[0];
  assign ahead_fill[1] = (|(alloc_vec[1] & f2_hot)) && !alloc_gone[1];

  // the fill names the entry that a request of its own X allocates
  assign f2_on_cand0 = |(f2_hot & cand0_d);
  assign f2_on_cand1 = |(f2_hot & cand1_d);
  assign fx_alloc_d[0] = alloc_d[0] && f2_on_cand0;
  assign fx_alloc_d[1] = alloc_d[1] && (alloc_d[0] ? f2_on_cand1 : f2_on_cand0);

  // requests of this X that join or allocate the fill's entry
  assign fx_join_d[0] = (q2_join_fill[0] && q2_kept[0]) || (q2_same[0] && ahead_fill[0]) || fx_alloc_d[0];
  assign fx_join_d[1] = (q2_join_fill[1] && q2_kept[1]) || (q2_same[1] && ahead_fill[1]) || fx_alloc_d[1];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      fx_join_tx_d[t] = (fx_join_d[0] && q2_tx[0] && (q2_thread[0] == 1'(t))) || (fx_join_d[1] && q2_tx[1] && (q2_thread[1] == 1'(t)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fx_any <= 1'b0;
      fx_hot <= '0;
      fx_alloc <= '0;
      fx_index <= '0;
      fx_kind <= '0;
      fx_ts <= '0;
      fx_core <= '0;
      fx_valid <= 1'b0;
      fx_owner <= 1'b0;
      fx_waiter <= '0;
      fx_store <= '0;
      fx_join <= '0;
      fx_nack <= 1'b0;
      fx_nack_tx <= '0;
      fx_nack_join_tx <= '0;
      fx_delay <= '0;
      fx_wait <= 1'b0;
    end else begin
      fx_any <= f2_any;
      fx_hot <= f2_hot;
      fx_alloc <= fx_alloc_d;
      fx_index <= f2_index;
      fx_kind <= f2_kind;
      fx_ts <= f2_ts;
      fx_core <= f2_core;
      fx_valid <= (|(f2_hot & ent_valid_stay)) || (|ahead_fill) || (|fx_alloc_d);
      fx_owner <= (|(f2_hot & ent_valid_stay & ent_owner)) || (ahead_fill[0] && x_thread[0]) || (ahead_fill[1] && x_thread[1]) || (fx_alloc_d[0] && q2_thread[0]) || (fx_alloc_d[1] && q2_thread[1]);
      fx_waiter[0] <= (|(f2_hot & ent_waiter_stay[0])) || (|(ahead_fill & {ahead_waiter[1][0], ahead_waiter[0][0]}));
      fx_waiter[1] <= (|(f2_hot & ent_waiter_stay[1])) || (|(ahead_fill & {ahead_waiter[1][1], ahead_waiter[0][1]}));
      fx_store[0] <= (|(f2_hot & ent_store_stay[0])) || (|(ahead_fill & {ahead_store[1][0], ahead_store[0][0]}));
      fx_store[1] <= (|(f2_hot & ent_store_stay[1])) || (|(ahead_fill & {ahead_store[1][1], ahead_store[0][1]}));
      fx_join <= fx_join_d;
      fx_nack <= ((|(f2_hot & ent_valid_stay)) || (|ahead_fill) || (|fx_alloc_d)) && (f2_kind == KIND_NACK);
      fx_nack_tx[0] <= ((|(f2_hot & ent_tx_stay[0])) || (|(ahead_fill & {ahead_tx[1][0], ahead_tx[0][0]}))) && (f2_kind == KIND_NACK);
      fx_nack_tx[1] <= ((|(f2_hot & ent_tx_stay[1])) || (|(ahead_fill & {ahead_tx[1][1], ahead_tx[0][1]}))) && (f2_kind == KIND_NACK);
      fx_nack_join_tx <= fx_join_tx_d & {2{f2_kind == KIND_NACK}};
      fx_delay <= delay_d;
      fx_wait <= |delay_d;
    end
  end

  // fill stage X: after the joins of this X
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      fill_waiter[t] = fx_waiter[t];
      fill_store[t] = fx_store[t];
      for (int b = 0; b < 2; b++) begin
        if (fx_join[b] && (x_thread[b] == 1'(t))) begin
          fill_waiter[t] = 1'b1;
          fill_store[t] = fill_store[t] || x_store[b];
        end
      end
    end
  end

  assign fill_done = fill_waiter & ~fill_store;
  assign fill_keep_any = |(fill_waiter & fill_store);
  assign fill_free = fx_valid && ((fx_kind == KIND_EXCLUSIVE) || ((fx_kind == KIND_SHARED) && !fill_keep_any));
  assign fill_keep = fx_valid && (fx_kind == KIND_SHARED) && fill_keep_any;
  assign fill_nack = fx_nack;
  assign fill_wake = now_q + fx_delay;
  assign free_vec = fx_hot & {ENTRIES{fill_free}};

  // nack events: tx waiters after the joins of this X, less threads that left in the last X
  assign nack_valid = fx_nack;
  assign nack_ts = fx_ts;
  assign nack_core = fx_core;
  assign nack_threads = (fx_nack_tx & ~left_q) | (fx_nack_join_tx & thread_active);
  assign ev_l2_nack = fx_nack;

  // fill notes
  assign note_push = fx_valid && ((fx_kind == KIND_EXCLUSIVE) || ((fx_kind == KIND_SHARED) && (|fill_done)));
  assign note_threads = (fx_kind == KIND_EXCLUSIVE) ? fill_waiter : fill_done;

  always_comb begin
    entry_addr = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_addr = entry_addr | (ent_line[e] & {40{fx_hot[e]}});
    end
  end

  // an entry allocated in this X gets its line only at the end of it
  assign note_addr = fx_alloc[0] ? x_addr[0] : (fx_alloc[1] ? x_addr[1] : entry_addr);

  cdu_mshr_note_queue #(
    .DEPTH (NOTE_DEPTH),
    .WIDTH (NOTE_BITS)
  ) u_notes (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (note_push),
    .push_data ({fx_kind == KIND_EXCLUSIVE, note_threads, note_addr}),
    .pop       (fill_ready),
    .valid     (fill_valid),
    .data      ({fill_exclusive, fill_threads, fill_addr}),
    .count     (note_count)
  );

  // a fill accepted at the pins reaches the queue three cycles later, so ready counts every fill in flight
  assign fills_in_flight = {3'd0, l2_fill_valid} + {3'd0, f2_any} + {3'd0, fx_any} + {3'd0, fill_ready_q};
  assign l2_fill_ready = (note_count + fills_in_flight) < 4'(NOTE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= l2_fill_ready;
    end
  end

  // backoff time base and random source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
      lfsr_q <= 16'hace1;
    end else begin
      now_q <= now_q + 1'b1;
      lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
    end
  end

  // issue stage I1: pick a ready entry other than the one waiting in I2
  assign pick_enable = !i2_valid || l2_req_ready;

  cdu_mshr_arbiter #(
    .N (ENTRIES)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pick_enable),
    .request     (ent_ready & ~i2_hot),
    .grant       (grant),
    .grant_index (grant_index)
  );


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
      i2_hot <= '0;
      i2_index <= '0;
    end else if (pick_enable) begin
      i2_valid <= |grant;
      i2_hot <= grant;
      i2_index <= grant_index;
    end
  end

  // issue stage I2: fields read at hand-over
  always_comb begin
    issue_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      issue_line = issue_line | (ent_line[e] & {40{i2_hot[e]}});
    end
  end

  assign issue_store = |(i2_hot & (ent_store[0] | ent_store[1]));
  assign issue_tx[0] = (|(i2_hot & ent_tx[0])) && thread_active[0];
  assign issue_tx[1] = (|(i2_hot & ent_tx[1])) && thread_active[1];

  // thread 1 is older only on a negative difference other than -2^31
  assign ts_difference = thread_ts[1] - thread_ts[0];
  assign thread1_older = ts_difference[31] && (ts_difference[30:0] != '0);

  always_comb begin
    if (issue_tx[0] && issue_tx[1]) begin
      issue_ts = thread1_older ? thread_ts[1] : thread_ts[0];
    end else if (issue_tx[1]) begin
      issue_ts = thread_ts[1];
    end else if (issue_tx[0]) begin
      issue_ts = thread_ts[0];
    end else begin
      issue_ts = '0;
    end
  end

  // a fill that resolves on the entry in I2 frees it, backs it off or reissues it, so the request is dropped
  assign i2_live = i2_valid && (|(i2_hot & ent_valid)) && !(fx_valid && (fx_index == i2_index));
  assign issue_vec = i2_hot & {ENTRIES{i2_valid && l2_req_ready}};
  assign l2_req_valid = i2_live;
  assign l2_req_data = {9'd0, core_id, issue_ts, |issue_tx, issue_store, i2_index, issue_line};

endmodule
