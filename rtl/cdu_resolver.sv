module cdu_resolver (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [6:0]        core_id,
  input  logic              nack_enable,
  input  logic              parity_inject,

  // snoops, one cycle after the pins
  input  logic [1:0][1:0]   s1_type,
  input  logic [1:0][6:0]   s1_core_id,
  input  logic [1:0][31:0]  s1_ts,

  // directory banks in the resolve cycle, indexed by bank
  input  logic [1:0]        s4_valid,
  input  logic [1:0]        snp_write,
  input  logic [1:0][1:0]   snp_dir_conflict,
  input  logic [1:0][1:0]   snp_dir_parity,
  input  logic [1:0][1:0]   snp_inject_conflict,
  input  logic [1:0][1:0]   snp_inject_parity,
  input  logic [1:0]        req_valid,
  input  logic [1:0]        req_thread,
  input  logic [1:0]        req_tx,
  input  logic [1:0]        req_miss,
  input  logic [1:0]        req_new,
  input  logic [1:0]        req_way_valid,
  input  logic [1:0][1:0]   req_holders,
  input  logic [1:0]        req_local,
  input  logic [1:0]        req_passed,

  // miss registers in the resolve cycle
  input  logic [1:0]        mshr_local_hit,
  input  logic [1:0][1:0]   mshr_conflict_load,
  input  logic [1:0][1:0]   mshr_conflict_store,
  input  logic              nack_valid,
  input  logic [31:0]       nack_ts,
  input  logic [6:0]        nack_core,
  input  logic [1:0]        nack_threads,

  // commands, one cycle after the pins
  input  logic              cmd_valid,
  input  logic [1:0]        cmd_op,
  input  logic              cmd_thread,
  input  logic [31:0]       cmd_ts,
  output logic              cmd_open,

  // notifications
  output logic              note_valid,
  input  logic              note_ready,
  output logic              note_thread,
  output logic              note_end,
  output logic              note_committed,
  output logic [2:0]        note_cause,
  output logic [3:0]        note_txn,

  // thread state
  output logic [1:0]        thread_active,
  output logic [1:0][31:0]  thread_ts,
  output logic [1:0]        thread_pcycle,
  output logic [1:0]        thread_leave,

  // outcome of the resolve cycle
  output logic [1:0]        mark_write,
  output logic [1:0]        snoop_acked,
  output logic [1:0]        tag_inject,
  output logic              parity_injected,
  output logic [1:0]        rsp_valid,
  output logic [1:0]        rsp_nack,

  // counter events
  output logic [1:0]        ev_snoop_nack,
  output logic [1:0]        ev_abort,
  output logic [1:0]        ev_commit,
  output logic [1:0]        ev_parity_error
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] DOOMED = 2'd2;

  localparam logic [1:0] OP_BEGIN = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_ABORT = 2'd2;

  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_CONFLICT = 3'd1;
  localparam logic [2:0] CAUSE_CAPACITY = 3'd2;
  localparam logic [2:0] CAUSE_CYCLE = 3'd3;
  localparam logic [2:0] CAUSE_AGE = 3'd4;
  localparam logic [2:0] CAUSE_LOCAL = 3'd5;
  localparam logic [2:0] CAUSE_RESET = 3'd6;
  localparam logic [2:0] CAUSE_EXPLICIT = 3'd7;

  localparam int NOTE_DEPTH = 16;
  localparam int NOTE_BITS = 9;
  localparam int NOTE_LIMIT = 5;

  // thread registers
  logic [1:0][1:0]  state;
  logic [1:0][2:0]  doom_cause;
  logic [1:0][31:0] ts;
  logic [1:0][3:0]  txn;
  logic [1:0]       pcycle;
  logic             thread0_older;

  logic [1:0]       active;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      active[t] = state[t] == ACTIVE;
    end
  end

  assign thread_active = active;
  assign thread_ts = ts;
  assign thread_pcycle = pcycle;

  // command stages
  logic        cmd_early_valid;
  logic [1:0]  cmd_early_op;
  logic        cmd_early_thread;
  logic [31:0] cmd_early_ts;
  logic        cmd_x_valid;
  logic [1:0]  cmd_x_op;
  logic        cmd_x_thread;
  logic [31:0] cmd_x_ts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_early_valid <= 1'b0;
      cmd_x_valid <= 1'b0;
    end else begin
      cmd_early_valid <= cmd_valid;
      cmd_x_valid <= cmd_early_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_early_op <= cmd_op;
    cmd_early_thread <= cmd_thread;
    cmd_early_ts <= cmd_ts;
    cmd_x_op <= cmd_early_op;
    cmd_x_thread <= cmd_early_thread;
    cmd_x_ts <= cmd_early_ts;
  end

  // timestamps at the start of the next cycle, with a begin of this cycle
  logic [1:0][31:0] ts_next;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      ts_next[t] = ts[t];
      if (cmd_x_valid && cmd_x_op == OP_BEGIN && cmd_x_thread == 1'(t)) begin
        ts_next[t] = cmd_x_ts;
      end
    end
  end

  logic thread0_older_next;
  logic threads_unused_far;

  cdu_age_compare #(.ID_WIDTH(1)) u_age_threads (
    .a_ts         (ts_next[0]),
    .a_id         (1'b0),
    .b_ts         (ts_next[1]),
    .b_id         (1'b1),
    .a_older      (thread0_older_next),
    .b_far_behind (threads_unused_far)
  );

  // snoop stages: ages in S3 against the stamps that S4 will hold
  logic [1:0][1:0]  s3_type;
  logic [1:0][6:0]  s3_core_id;
  logic [1:0][31:0] s3_ts;
  logic [1:0][1:0]  s3_older;
  logic [1:0][1:0]  s3_far;

  logic [1:0]       s4_plain;
  logic [1:0][1:0]  s4_older;
  logic [1:0][1:0]  s4_far;

  always_ff @(posedge clk) begin
    s3_type <= s1_type;
    s3_core_id <= s1_core_id;
    s3_ts <= s1_ts;
    for (int b = 0; b < 2; b++) begin
      s4_plain[b] <= s3_type[b][1];
    end
    s4_older <= s3_older;
    s4_far <= s3_far;
  end

  for (genvar b = 0; b < 2; b++) begin : gen_snoop_age
    for (genvar t = 0; t < 2; t++) begin : gen_thread
      cdu_age_compare u_age (
        .a_ts         (s3_ts[b]),
        .a_id         (s3_core_id[b]),
        .b_ts         (ts_next[t]),
        .b_id         (core_id),
        .a_older      (s3_older[b][t]),
        .b_far_behind (s3_far[b][t])
      );
    end
  end

  // nacker against each thread
  logic [1:0] nack_older;
  logic [1:0] nack_far;

  for (genvar t = 0; t < 2; t++) begin : gen_nack_age
    cdu_age_compare u_age (
      .a_ts         (nack_ts),
      .a_id         (nack_core),
      .b_ts         (ts[t]),
      .b_id         (core_id),
      .a_older      (nack_older[t]),
      .b_far_behind (nack_far[t])
    );
  end

  // resolve cycle
  logic [1:0]      tx_effective;
  logic [1:0]      tag_write;
  logic [1:0]      abort1_conflict;
  logic [1:0]      abort1_capacity;
  logic [1:0]      abort1_local;
  logic [1:0]      abort1;
  logic [1:0]      active1;
  logic [1:0][1:0] conflict;
  logic [1:0][1:0] remaining;
  logic [1:0]      nack;
  logic [1:0]      abort2_conflict;
  logic [1:0]      abort2_age;
  logic [1:0]      pcycle_set;
  logic [1:0]      abort12;
  logic [1:0][2:0] cause12;
  logic [1:0]      active2;
  logic [1:0]      cmd_here;
  logic [1:0]      cmd_ends;
  logic [1:0]      abort4;
  logic [1:0][2:0] cause4;
  logic [1:0]      leave;
  logic [1:0]      push_a;
  logic [1:0]      push_b;
  logic [1:0][NOTE_BITS-1:0] note_a;
  logic [1:0][NOTE_BITS-1:0] note_b;
  logic [1:0]      abort_event;
  logic [1:0]      commit_event;
  logic [1:0]      parity_event;

  logic [1:0][1:0]  state_next;
  logic [1:0][2:0]  doom_cause_next;
  logic [1:0][31:0] ts_update;
  logic [1:0][3:0]  txn_next;
  logic [1:0]       pcycle_next;

  // step 1: requests of both banks
  always_comb begin
    abort1_conflict = '0;
    abort1_capacity = '0;
    abort1_local = '0;
    for (int b = 0; b < 2; b++) begin
      logic requester;
      logic other;
      logic local_hit;
      logic requester_older;
      requester = req_thread[b];
      other = !req_thread[b];
      tx_effective[b] = req_valid[b] && req_tx[b] && active[requester];
      tag_write[b] = req_valid[b] && req_tx[b] && req_new[b] && req_way_valid[b];
      if (tag_write[b]) begin
        abort1_capacity = abort1_capacity | (req_holders[b] & active);
      end
      local_hit = req_valid[b] && ((req_local[b] && !req_new[b]) || (req_miss[b] && mshr_local_hit[b]));
      requester_older = requester ? !thread0_older : thread0_older;
      if (local_hit) begin
        if (tx_effective[b] && !requester_older) begin
          abort1_local[requester] = 1'b1;
        end else begin
          abort1_local[other] = abort1_local[other] || active[other];
        end
      end
      if (tx_effective[b] && !req_miss[b] && req_passed[b]) begin
        abort1_conflict[requester] = 1'b1;
      end
    end
    abort1 = abort1_conflict | abort1_capacity | abort1_local;
    active1 = active & ~abort1;
    for (int b = 0; b < 2; b++) begin
      mark_write[b] = tx_effective[b] && req_way_valid[b] && active1[req_thread[b]];
    end
  end

  // an armed injection covers every tag write of its cycle
  assign tag_inject = {2{parity_inject}};
  assign parity_injected = parity_inject && tag_write != '0;

  // step 2: snoops of both banks against the same state
  always_comb begin
    abort2_conflict = '0;
    abort2_age = '0;
    pcycle_set = '0;
    parity_event = '0;
    for (int b = 0; b < 2; b++) begin
      logic [1:0] yield;
      logic [1:0] hold;
      logic [1:0] age;
      for (int t = 0; t < 2; t++) begin
        conflict[b][t] = s4_valid[b] && active1[t] && (snp_dir_conflict[b][t] || (tag_inject[b] && snp_inject_conflict[b][t]) || mshr_conflict_store[b][t] || (snp_write[b] && mshr_conflict_load[b][t]));
        age[t] = s4_valid[b] && !s4_plain[b] && active1[t] && s4_far[b][t];
        remaining[b][t] = conflict[b][t] && (s4_plain[b] || !s4_far[b][t]);
        yield[t] = remaining[b][t] && !s4_plain[b] && s4_older[b][t];
        hold[t] = remaining[b][t] && !s4_plain[b] && !s4_older[b][t];
      end
      nack[b] = nack_enable && hold != '0;
      if (nack[b]) begin
        pcycle_set = pcycle_set | yield;
      end else begin
        abort2_conflict = abort2_conflict | remaining[b];
      end
      abort2_age = abort2_age | age;
      parity_event[b] = s4_valid[b] && ((snp_dir_parity[b] | (snp_inject_parity[b] & {2{tag_inject[b]}})) & active1) != '0;
    end
    abort12 = abort1 | abort2_conflict | abort2_age;
    active2 = active1 & ~abort2_conflict & ~abort2_age;
    for (int t = 0; t < 2; t++) begin
      if (abort1_conflict[t]) begin
        cause12[t] = CAUSE_CONFLICT;
      end else if (abort1_capacity[t]) begin
        cause12[t] = CAUSE_CAPACITY;
      end else if (abort1_local[t]) begin
        cause12[t] = CAUSE_LOCAL;
      end else if (abort2_conflict[t]) begin
        cause12[t] = CAUSE_CONFLICT;
      end else begin
        cause12[t] = CAUSE_AGE;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      snoop_acked[b] = s4_valid[b] && !nack[b];
    end
  end

  // steps 3 and 4: the command, then nacks from the L2
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [1:0] state2;
      logic [2:0] cause2;
      state2 = state[t];
      cause2 = doom_cause[t];
      if (abort12[t]) begin
        state2 = DOOMED;
        cause2 = cause12[t];
      end

      cmd_here[t] = cmd_x_valid && cmd_x_thread == 1'(t);
      cmd_ends[t] = cmd_here[t] && (cmd_x_op == OP_BEGIN || cmd_x_op == OP_COMMIT || cmd_x_op == OP_ABORT);

      abort4[t] = nack_valid && nack_threads[t] && active2[t] && !cmd_ends[t] && (nack_far[t] || (nack_older[t] && (pcycle[t] || pcycle_set[t])));
      cause4[t] = nack_far[t] ? CAUSE_AGE : CAUSE_CYCLE;

      leave[t] = active[t] && (abort12[t] || cmd_ends[t] || abort4[t]);

      push_a[t] = abort12[t] || abort4[t];
      note_a[t] = {1'b0, 1'b0, abort12[t] ? cause12[t] : cause4[t], txn[t]};

      push_b[t] = 1'b0;
      note_b[t] = {1'b1, 1'b0, CAUSE_EXPLICIT, txn[t]};
      abort_event[t] = abort12[t] || abort4[t];
      commit_event[t] = 1'b0;

      state_next[t] = state2;
      doom_cause_next[t] = cause2;
      ts_update[t] = ts[t];
      txn_next[t] = txn[t];
      pcycle_next[t] = (pcycle[t] || pcycle_set[t]) && active2[t];

      if (cmd_ends[t]) begin
        push_b[t] = cmd_x_op != OP_BEGIN || active2[t];
        pcycle_next[t] = 1'b0;
        state_next[t] = IDLE;
        if (cmd_x_op == OP_BEGIN) begin
          note_b[t] = {1'b0, 1'b0, CAUSE_EXPLICIT, txn[t]};
          abort_event[t] = abort_event[t] || active2[t];
          state_next[t] = ACTIVE;
          ts_update[t] = cmd_x_ts;
          txn_next[t] = txn[t] + 4'd1;
        end else if (active2[t]) begin
          if (cmd_x_op == OP_COMMIT) begin
            note_b[t] = {1'b1, 1'b1, CAUSE_NONE, txn[t]};
            commit_event[t] = 1'b1;
          end else begin
            abort_event[t] = 1'b1;
          end
        end else if (state2 == DOOMED) begin
          note_b[t] = {1'b1, 1'b0, cause2, txn[t]};
        end
      end else if (abort4[t]) begin
        state_next[t] = DOOMED;
        doom_cause_next[t] = cause4[t];
        pcycle_next[t] = 1'b0;
      end
    end
  end

  assign thread_leave = leave;

  // thread registers
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {DOOMED, DOOMED};
      doom_cause <= {CAUSE_RESET, CAUSE_RESET};
      txn <= '0;
      pcycle <= '0;
      thread0_older <= 1'b1;
      started <= 1'b0;
    end else begin
      state <= state_next;
      doom_cause <= doom_cause_next;
      txn <= txn_next;
      pcycle <= pcycle_next;
      thread0_older <= thread0_older_next;
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts <= '0;
    end else begin
      ts <= ts_update;
    end
  end

  // responses and counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rsp_nack <= '0;
      ev_snoop_nack <= '0;
      ev_abort <= '0;
      ev_commit <= '0;
      ev_parity_error <= '0;
    end else begin
      rsp_valid <= s4_valid;
      rsp_nack <= s4_valid & nack;
      ev_snoop_nack <= s4_valid & nack;
      ev_abort <= abort_event;
      ev_commit <= commit_event;
      ev_parity_error <= parity_event;
    end
  end

  // Notifications wait in one queue per thread, so each thread keeps its
  // order. A resolve cycle can add two for one thread (an abort, then the
  // answer to its command). Commands are held off while either queue is
  // past the limit, which leaves room for every command still in flight.
  logic [1:0][3:0]           read_pointer;
  logic [1:0][3:0]           write_pointer;
  logic [1:0][4:0]           note_count;
  logic [1:0][NOTE_BITS-1:0] note_head;
  logic [1:0]                queue_push_a;
  logic [1:0]                queue_push_b;
  logic [1:0][NOTE_BITS-1:0] queue_note_a;
  logic [1:0][NOTE_BITS-1:0] queue_note_b;
  logic [1:0]                queue_pop;
  logic [1:0]                queue_ready;
  logic                      last_thread;
  logic                      pick;

  always_comb begin
    queue_push_a = push_a;
    queue_push_b = push_b;
    queue_note_a = note_a;
    queue_note_b = note_b;
    if (!started) begin
      queue_push_a = '1;
      queue_push_b = '0;
      queue_note_a = {2{1'b0, 1'b0, CAUSE_RESET, 4'd0}};
    end
  end

  for (genvar t = 0; t < 2; t++) begin : gen_queue
    logic [NOTE_BITS-1:0] slots [NOTE_DEPTH];
    logic [3:0]           second_slot;

    assign second_slot = write_pointer[t] + {3'b0, queue_push_a[t]};
    assign queue_ready[t] = note_count[t] != '0;
    assign note_head[t] = slots[read_pointer[t]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[t] <= '0;
        write_pointer[t] <= '0;
        note_count[t] <= '0;
      end else begin
        read_pointer[t] <= read_pointer[t] + {3'b0, queue_pop[t]};
        write_pointer[t] <= second_slot + {3'b0, queue_push_b[t]};
        note_count[t] <= note_count[t] + {4'b0, queue_push_a[t]} + {4'b0, queue_push_b[t]} - {4'b0, queue_pop[t]};
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push_a[t]) begin
        slots[write_pointer[t]] <= queue_note_a[t];
      end
      if (queue_push_b[t]) begin
        slots[second_slot] <= queue_note_b[t];
      end
    end
  end

  // thread 0 goes first after reset, then the threads take turns
  always_comb begin
    pick = !queue_ready[0];
    if (queue_ready == 2'b11) begin
      pick = !last_thread;
    end
  end

  assign note_valid = queue_ready != '0;
  assign note_thread = pick;
  assign {note_end, note_committed, note_cause, note_txn} = note_head[pick];

  always_comb begin
    queue_pop = '0;
    queue_pop[pick] = note_valid && note_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_thread <= 1'b1;
    end else if (note_valid && note_ready) begin
      last_thread <= pick;
    end
  end

  assign cmd_open = started && note_count[0] <= 5'(NOTE_LIMIT) && note_count[1] <= 5'(NOTE_LIMIT);

endmodule
