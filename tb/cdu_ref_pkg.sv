package cdu_ref_pkg;

  // note causes
  localparam int CAUSE_NONE     = 0;
  localparam int CAUSE_CONFLICT = 1;
  localparam int CAUSE_CAPACITY = 2;
  localparam int CAUSE_CYCLE    = 3;
  localparam int CAUSE_AGE      = 4;
  localparam int CAUSE_LOCAL    = 5;
  localparam int CAUSE_RESET    = 6;
  localparam int CAUSE_EXPLICIT = 7;

  // command operations and fill kinds
  localparam int OP_BEGIN       = 0;
  localparam int OP_COMMIT      = 1;
  localparam int OP_ABORT       = 2;
  localparam int OP_RESERVED    = 3;
  localparam int FILL_SHARED    = 0;
  localparam int FILL_EXCLUSIVE = 1;
  localparam int FILL_NACK      = 2;
  localparam int FILL_RESERVED  = 3;

  // snoop types
  localparam bit [1:0] SNOOP_TX_READ     = 2'b00;
  localparam bit [1:0] SNOOP_TX_WRITE    = 2'b01;
  localparam bit [1:0] SNOOP_PLAIN_READ  = 2'b10;
  localparam bit [1:0] SNOOP_PLAIN_WRITE = 2'b11;

  // register offsets
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CTRL          = 12'h004;
  localparam bit [11:0] REG_BACKOFF       = 12'h008;
  localparam bit [11:0] REG_SNOOP_NACKS   = 12'h010;
  localparam bit [11:0] REG_L2_NACKS      = 12'h014;
  localparam bit [11:0] REG_ABORTS_T0     = 12'h018;
  localparam bit [11:0] REG_ABORTS_T1     = 12'h01C;
  localparam bit [11:0] REG_COMMITS_T0    = 12'h020;
  localparam bit [11:0] REG_COMMITS_T1    = 12'h024;
  localparam bit [11:0] REG_REFUSALS      = 12'h028;
  localparam bit [11:0] REG_PARITY_ERRORS = 12'h02C;
  localparam bit [11:0] REG_STATUS        = 12'h030;

  localparam int COUNT_SNOOP_NACKS   = 4;
  localparam int COUNT_L2_NACKS      = 5;
  localparam int COUNT_ABORTS        = 6;
  localparam int COUNT_COMMITS       = 8;
  localparam int COUNT_REFUSALS      = 10;
  localparam int COUNT_PARITY_ERRORS = 11;

  // cycles from a request or fill at the pins to its resolve cycle
  localparam int RESOLVE_DELAY = 3;
  // cycles after the resolve cycle within which an acked snoop still aborts a hit
  localparam int PASSED_WINDOW = 8;
  // l2 request slack: cycles from the issue decision to the pins, and idle cycles tolerated
  localparam int ISSUE_SLACK = 8;
  // cycles from ready to issue to the l2 request pins, with the bus idle
  localparam int ISSUE_LATENCY = 3;
  localparam int HISTORY = 1024;
  // backoff source x^16 + x^14 + x^13 + x^11 + 1, seeded in the mesh reset
  localparam bit [15:0] LFSR_SEED = 16'hACE1;

  typedef enum int {THREAD_IDLE, THREAD_ACTIVE, THREAD_DOOMED} thread_state_e;
  typedef enum int {ENTRY_READY, ENTRY_ISSUED} entry_state_e;

  typedef struct {
    longint    x;
    int        bank;
    bit [39:0] addr;
    bit        thread;
    bit        store;
    bit        tx;
    bit        miss;
    bit [2:0]  way;
    bit        new_line;
  } request_t;

  typedef struct {
    longint    x;
    int        bank;
    bit [39:0] addr;
    bit [1:0]  kind;
    bit [6:0]  core;
    bit [31:0] ts;
  } snoop_t;

  typedef struct {
    longint    x;
    bit [1:0]  op;
    bit        thread;
    bit [31:0] ts;
  } command_t;

  typedef struct {
    longint    x;
    bit [5:0]  entry;
    bit [1:0]  kind;
    bit [31:0] ts;
    bit [6:0]  core;
  } fill_t;

  typedef struct {
    longint    cycle;
    bit        nack;
  } response_t;

  typedef struct {
    longint    cycle;
    bit        thread;
    bit        store;
    bit        tx;
    bit [39:0] addr;
  } refusal_t;

  typedef struct {
    longint    cycle;
    bit        thread;
    bit        is_end;
    bit        committed;
    bit [2:0]  cause;
    bit [3:0]  txn;
  } note_t;

  typedef struct {
    longint    cycle;
    bit [39:0] addr;
    bit [1:0]  threads;
    bit        exclusive;
  } fill_note_t;

  typedef struct {
    longint    x;
    int        bank;
    bit [39:0] addr;
    bit        write;
  } passed_t;

  typedef struct {
    longint    cycle;
    bit        store;
    bit        tx;
    bit [31:0] ts;
  } issue_fields_t;

  typedef struct {
    bit [39:0] line;
    int        retry;
    longint    bound;
    longint    delay;
    longint    draw;
  } backoff_t;

  typedef struct {
    longint      cycle;
    int unsigned counter[12];
    bit [31:0]   ctrl;
    bit [31:0]   backoff;
    bit [31:0]   status;
  } snapshot_t;

  // age compare: a older than b
  function automatic bit ts_older(bit [31:0] ts_a, int id_a, bit [31:0] ts_b, int id_b);
    bit [31:0] d;
    d = ts_a - ts_b;
    if (d == 32'd0 || d == 32'h8000_0000)
      return id_a < id_b;
    return d[31];
  endfunction

  // b at least 2^30 behind a
  function automatic bit ts_behind(bit [31:0] ts_b, bit [31:0] ts_a);
    bit [31:0] d;
    d = ts_a - ts_b;
    return d[31:30] == 2'b01;
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_NONE:     return "none";
      CAUSE_CONFLICT: return "conflict";
      CAUSE_CAPACITY: return "capacity";
      CAUSE_CYCLE:    return "cycle";
      CAUSE_AGE:      return "age";
      CAUSE_LOCAL:    return "local";
      CAUSE_RESET:    return "reset";
      default:        return "explicit";
    endcase
  endfunction

  function automatic string note_text(note_t n);
    return $sformatf("thread %0d end %0d committed %0d cause %0d (%s) txn %0d",
                     n.thread, n.is_end, n.committed, n.cause, cause_name(n.cause), n.txn);
  endfunction

  class cdu_ref_model;

    int            entries;
    bit [6:0]      core_id;
    longint        now;

    // registers
    bit            nack_enable;
    bit            backoff_enable;
    bit            parity_inject;
    bit [3:0]      backoff_init;
    bit [3:0]      backoff_max;
    int unsigned   counter[12];

    // backoff source, with its first cycle out of reset and the last state computed
    longint        lfsr_start;
    longint        lfsr_cycle;
    bit [15:0]     lfsr_state;

    // threads
    thread_state_e state[2];
    int            doom_cause[2];
    bit [31:0]     ts[2];
    bit [3:0]      txn[2];
    bit            pcycle[2];

    // directory: bank, set, way
    bit [33:0]     tag[2][32][6];
    bit            tag_known[2][32][6];
    bit            tag_bad[2][32][6];
    bit [1:0]      read_bit[2][32][6];
    bit [1:0]      write_bit[2][32][6];

    // miss status holding registers, in model slots
    bit            m_valid[64];
    bit [39:0]     m_line[64];
    bit [1:0]      m_waiter[64];
    bit [1:0]      m_store[64];
    bit [1:0]      m_tx[64];
    bit            m_owner[64];
    int            m_retry[64];
    entry_state_e  m_state[64];
    longint        m_ready_cycle[64];
    longint        m_bound[64];
    longint        m_idle[64];
    bit            m_late_reported[64];
    longint        m_draw[64];
    int            m_dut_entry[64];
    issue_fields_t m_history[64][$];
    int            dut_to_slot[64];

    // resolve pipeline
    request_t      pending_requests[$];
    snoop_t        pending_snoops[$];
    command_t      pending_commands[$];
    fill_t         pending_fills[$];
    passed_t       passed[$];

    // predicted outputs
    response_t     responses[2][$];
    refusal_t      refusals[2][$];
    note_t         reset_notes[$];
    note_t         notes[2][$];
    fill_note_t    fill_notes[$];

    // register history
    snapshot_t     history[HISTORY];

    // a request of the bench that breaks the core's promise on the way's line
    string         bench_fault = "";

    // event trace for debugging, between two resolve cycles
    longint        trace_from = -1;
    longint        trace_to = -1;

    // per step abort requests
    int            step_cause[2];

    // scenario counters
    int unsigned   stat_aborts[8];
    int unsigned   stat_nacks;
    int unsigned   stat_marks;
    int unsigned   stat_refusals;
    int unsigned   stat_joins;
    int unsigned   stat_shared_store;
    longint        stat_backoff_delay[longint];
    longint        stat_issue_latency;
    string         backoff_log[$];
    backoff_t      backoff_seen[$];

    function new(int entries_in, bit [6:0] core_id_in);
      entries = entries_in;
      core_id = core_id_in;
      now = 0;
      foreach (tag[b, s, w]) begin
        tag[b][s][w] = '0;
        tag_known[b][s][w] = 1'b0;
        tag_bad[b][s][w] = 1'b0;
      end
      for (int i = 0; i < HISTORY; i++)
        history[i].cycle = -1;
      foreach (stat_aborts[i])
        stat_aborts[i] = 0;
      stat_nacks = 0;
      stat_marks = 0;
      stat_refusals = 0;
      stat_joins = 0;
      stat_shared_store = 0;
      stat_issue_latency = 0;
      reset();
    endfunction

    // mesh reset: the macro keeps its tags
    function void reset();
      nack_enable = 1'b1;
      backoff_enable = 1'b1;
      parity_inject = 1'b0;
      backoff_init = 4'd2;
      backoff_max = 4'd10;
      lfsr_start = -1;
      lfsr_cycle = -1;
      lfsr_state = LFSR_SEED;
      foreach (counter[i])
        counter[i] = 0;
      for (int t = 0; t < 2; t++) begin
        state[t] = THREAD_DOOMED;
        doom_cause[t] = CAUSE_RESET;
        ts[t] = '0;
        txn[t] = '0;
        pcycle[t] = 1'b0;
        notes[t].delete();
        responses[t].delete();
        refusals[t].delete();
      end
      foreach (read_bit[b, s, w]) begin
        read_bit[b][s][w] = '0;
        write_bit[b][s][w] = '0;
      end
      for (int i = 0; i < 64; i++) begin
        m_valid[i] = 1'b0;
        m_dut_entry[i] = -1;
        m_history[i].delete();
        dut_to_slot[i] = -1;
      end
      pending_requests.delete();
      pending_snoops.delete();
      pending_commands.delete();
      pending_fills.delete();
      passed.delete();
      fill_notes.delete();
      reset_notes.delete();
      for (int t = 0; t < 2; t++) begin
        note_t n;
        n.cycle = now;
        n.thread = t[0];
        n.is_end = 1'b0;
        n.committed = 1'b0;
        n.cause = CAUSE_RESET;
        n.txn = '0;
        reset_notes.push_back(n);
      end
    endfunction

    // inputs accepted at the pins in cycle n
    function void accept_request(longint n, int bank, bit [39:0] addr, bit thread, bit store,
                                 bit tx, bit miss, bit [2:0] way, bit new_line);
      request_t r;
      r.x = n + RESOLVE_DELAY;
      r.bank = bank;
      r.addr = addr;
      r.thread = thread;
      r.store = store;
      r.tx = tx;
      r.miss = miss;
      r.way = way;
      r.new_line = new_line;
      pending_requests.push_back(r);
    endfunction

    function void accept_snoop(longint n, int bank, bit [39:0] addr, bit [1:0] kind,
                               bit [6:0] core, bit [31:0] snoop_ts);
      snoop_t s;
      s.x = n + RESOLVE_DELAY;
      s.bank = bank;
      s.addr = addr;
      s.kind = kind;
      s.core = core;
      s.ts = snoop_ts;
      pending_snoops.push_back(s);
    endfunction

    function void accept_command(longint n, bit [1:0] op, bit thread, bit [31:0] cmd_ts);
      command_t c;
      c.x = n + RESOLVE_DELAY;
      c.op = op;
      c.thread = thread;
      c.ts = cmd_ts;
      pending_commands.push_back(c);
    endfunction

    function void accept_fill(longint n, bit [95:0] data);
      fill_t f;
      f.x = n + RESOLVE_DELAY;
      f.entry = data[5:0];
      f.kind = data[7:6];
      f.ts = data[39:8];
      f.core = data[46:40];
      pending_fills.push_back(f);
    endfunction

    // helpers
    function int find_entry(bit [39:0] line);
      for (int i = 0; i < entries; i++)
        if (m_valid[i] && m_line[i] == line)
          return i;
      return -1;
    endfunction

    function int used_entries();
      int used;
      used = 0;
      for (int i = 0; i < entries; i++)
        if (m_valid[i])
          used++;
      return used;
    endfunction

    function bit entry_live(int b, int s, int w);
      return (read_bit[b][s][w] | write_bit[b][s][w]) != 2'b00;
    endfunction

    function void count(int index, int amount = 1);
      longint sum;
      sum = longint'(counter[index]) + amount;
      counter[index] = (sum > 65535) ? 65535 : int'(sum);
    endfunction

    function void request_abort(int t, int cause);
      if (state[t] != THREAD_ACTIVE)
        return;
      if (step_cause[t] < 0 || cause < step_cause[t])
        step_cause[t] = cause;
    endfunction

    function void clear_step();
      step_cause[0] = -1;
      step_cause[1] = -1;
    endfunction

    // a thread leaves the directory and its entries
    function void leave(int t);
      foreach (read_bit[b, s, w]) begin
        read_bit[b][s][w][t] = 1'b0;
        write_bit[b][s][w][t] = 1'b0;
      end
      for (int i = 0; i < entries; i++)
        m_tx[i][t] = 1'b0;
    endfunction

    function void push_note(int t, bit is_end, bit committed, int cause);
      note_t n;
      n.cycle = now;
      n.thread = t[0];
      n.is_end = is_end;
      n.committed = committed;
      n.cause = cause[2:0];
      n.txn = txn[t];
      notes[t].push_back(n);
    endfunction

    function bit tracing();
      return trace_from >= 0 && now >= trace_from && now <= trace_to;
    endfunction

    function void abort_thread(int t, int cause);
      if (tracing())
        $display("model %0d: thread %0d aborts, cause %s", now, t, cause_name(cause));
      state[t] = THREAD_DOOMED;
      doom_cause[t] = cause;
      pcycle[t] = 1'b0;
      leave(t);
      push_note(t, 1'b0, 1'b0, cause);
      count(COUNT_ABORTS + t);
      stat_aborts[cause]++;
    endfunction

    function void apply_step();
      for (int t = 0; t < 2; t++)
        if (step_cause[t] >= 0)
          abort_thread(t, step_cause[t]);
      clear_step();
    endfunction

    // local conflict outcome, tx is the effective transactional flag of thread t
    function void local_outcome(int t, bit tx);
      int u;
      u = 1 - t;
      if (tx) begin
        if (ts_older(ts[t], t, ts[u], u))
          request_abort(u, CAUSE_LOCAL);
        else
          request_abort(t, CAUSE_LOCAL);
      end else begin
        request_abort(u, CAUSE_LOCAL);
      end
    endfunction

    function bit may_allocate(int t);
      int free_count;
      int other;
      int reserve;
      free_count = 0;
      other = 0;
      for (int i = 0; i < entries; i++) begin
        if (!m_valid[i])
          free_count++;
        else if (m_owner[i] != t[0])
          other++;
      end
      reserve = (4 - other > 0) ? 4 - other : 0;
      return free_count - reserve >= 1;
    endfunction

    function void make_ready(int i, longint bound, longint draw = 0);
      m_state[i] = ENTRY_READY;
      m_ready_cycle[i] = now;
      m_bound[i] = bound;
      m_draw[i] = draw;
      m_idle[i] = 0;
      m_late_reported[i] = 1'b0;
    endfunction

    // the backoff source steps once a cycle from the seed it holds in its first cycle out of reset
    function void seed_lfsr(longint first_cycle);
      lfsr_start = first_cycle;
      lfsr_cycle = first_cycle;
      lfsr_state = LFSR_SEED;
    endfunction

    function bit [15:0] lfsr_at(longint c);
      if (lfsr_start < 0 || c <= lfsr_start)
        return LFSR_SEED;
      if (c < lfsr_cycle) begin
        lfsr_cycle = lfsr_start;
        lfsr_state = LFSR_SEED;
      end
      while (lfsr_cycle < c) begin
        lfsr_state = {lfsr_state[14:0], lfsr_state[15] ^ lfsr_state[13] ^ lfsr_state[12] ^ lfsr_state[10]};
        lfsr_cycle++;
      end
      return lfsr_state;
    endfunction

    // delay of a nack resolved now, below 2^exponent
    function longint backoff_draw(int exponent);
      bit [15:0] state;
      bit [15:0] mask;
      if (!backoff_enable)
        return 0;
      state = lfsr_at(now - 1);
      mask = (16'd1 << exponent) - 16'd1;
      return longint'(state[14:0] & mask[14:0]);
    endfunction

    function void free_entry(int i);
      m_valid[i] = 1'b0;
      if (m_dut_entry[i] >= 0)
        dut_to_slot[m_dut_entry[i]] = -1;
      m_dut_entry[i] = -1;
      m_history[i].delete();
    endfunction

    // step 1: requests
    function void resolve_requests(request_t list[$]);
      bit eff_tx[2];
      bit active_start[2];
      for (int t = 0; t < 2; t++)
        active_start[t] = state[t] == THREAD_ACTIVE;

      // checks, all against the state at the start of the cycle
      foreach (list[i]) begin
        request_t r;
        int b, s, w, t, u;
        r = list[i];
        b = r.bank;
        s = r.addr[5:1];
        w = r.way;
        t = r.thread;
        u = 1 - t;
        eff_tx[i] = r.tx && active_start[t];
        if (w < 6 && !r.new_line && (eff_tx[i] || entry_live(b, s, w)) &&
            !(tag_known[b][s][w] && tag[b][s][w] == r.addr[39:6]))
          bench_fault = $sformatf("request for line %h on bank %0d set %0d way %0d with new 0, but the way holds %s",
                                  r.addr, b, s, w, tag_known[b][s][w] ? $sformatf("tag %h", tag[b][s][w]) : "no known tag");
        if (tracing())
          $display("model %0d: request bank %0d line %h thread %0d store %0d tx %0d miss %0d way %0d new %0d, bits R %b W %b",
                   now, b, r.addr, t, r.store, r.tx, r.miss, w, r.new_line,
                   (w < 6) ? read_bit[b][s][w] : 2'b00, (w < 6) ? write_bit[b][s][w] : 2'b00);

        // capacity and the tag write do not depend on the requesting thread's state
        if (r.tx && r.new_line && w < 6) begin
          for (int v = 0; v < 2; v++)
            if (read_bit[b][s][w][v] || write_bit[b][s][w][v])
              request_abort(v, CAUSE_CAPACITY);
        end

        // hits and upgrade misses alike: new 0 means the way holds the line
        if (!r.new_line && w < 6) begin
          bit clash;
          clash = r.store ? (read_bit[b][s][w][u] || write_bit[b][s][w][u]) : write_bit[b][s][w][u];
          if (clash && state[u] == THREAD_ACTIVE)
            local_outcome(t, eff_tx[i]);
        end

        if (r.miss) begin
          int e;
          e = find_entry(r.addr);
          if (e >= 0 && m_tx[e][u] && state[u] == THREAD_ACTIVE && (r.store || m_store[e][u]))
            local_outcome(t, eff_tx[i]);
        end

        if (eff_tx[i] && !r.miss) begin
          foreach (passed[p])
            if (passed[p].bank == b && passed[p].addr == r.addr && passed[p].x < now &&
                now <= passed[p].x + PASSED_WINDOW && (passed[p].write || r.store))
              request_abort(t, CAUSE_CONFLICT);
        end
      end
      apply_step();

      // marks, and the tag writes of every new line; an armed injection covers all of this cycle's
      begin
        bit wrote_tag;
        wrote_tag = 1'b0;
        foreach (list[i]) begin
          request_t r;
          int b, s, w, t;
          r = list[i];
          b = r.bank;
          s = r.addr[5:1];
          w = r.way;
          t = r.thread;
          if (w >= 6)
            continue;
          if (r.tx && r.new_line) begin
            tag[b][s][w] = r.addr[39:6];
            tag_known[b][s][w] = 1'b1;
            tag_bad[b][s][w] = parity_inject;
            wrote_tag = 1'b1;
          end
          if (eff_tx[i] && state[t] == THREAD_ACTIVE) begin
            stat_marks++;
            if (r.store)
              write_bit[b][s][w][t] = 1'b1;
            else
              read_bit[b][s][w][t] = 1'b1;
          end
        end
        if (wrote_tag)
          parity_inject = 1'b0;
      end

      // misses, bank 0 first
      for (int b = 0; b < 2; b++) begin
        foreach (list[i]) begin
          request_t r;
          int t, e;
          r = list[i];
          if (r.bank != b || !r.miss)
            continue;
          t = r.thread;
          e = find_entry(r.addr);
          if (e >= 0) begin
            stat_joins++;
            m_waiter[e][t] = 1'b1;
            if (r.store)
              m_store[e][t] = 1'b1;
            if (r.tx && state[t] == THREAD_ACTIVE)
              m_tx[e][t] = 1'b1;
          end else if (may_allocate(t)) begin
            for (int k = 0; k < entries; k++) begin
              if (!m_valid[k]) begin
                e = k;
                break;
              end
            end
            m_valid[e] = 1'b1;
            m_line[e] = r.addr;
            m_waiter[e] = '0;
            m_store[e] = '0;
            m_tx[e] = '0;
            m_waiter[e][t] = 1'b1;
            m_store[e][t] = r.store;
            m_tx[e][t] = r.tx && state[t] == THREAD_ACTIVE;
            m_owner[e] = t[0];
            m_retry[e] = 0;
            m_dut_entry[e] = -1;
            m_history[e].delete();
            make_ready(e, 1);
          end else begin
            refusal_t f;
            f.cycle = now + 1;
            f.thread = r.thread;
            f.store = r.store;
            f.tx = r.tx;
            f.addr = r.addr;
            refusals[b].push_back(f);
            count(COUNT_REFUSALS);
            stat_refusals++;
          end
        end
      end
    endfunction

    // step 2: snoops of both banks against one state
    function void resolve_snoops(snoop_t list[$]);
      bit set_pcycle[2];
      set_pcycle[0] = 1'b0;
      set_pcycle[1] = 1'b0;
      clear_step();
      foreach (list[i]) begin
        snoop_t sn;
        int b, s;
        bit write, plain;
        bit conflict[2];
        bit age_out[2];
        bit holds, nack;
        sn = list[i];
        b = sn.bank;
        s = sn.addr[5:1];
        write = sn.kind[0];
        plain = sn.kind[1];

        // parity count: one per lookup
        begin
          bit bad_seen;
          bad_seen = 1'b0;
          for (int w = 0; w < 6; w++)
            if (entry_live(b, s, w) && tag_bad[b][s][w])
              bad_seen = 1'b1;
          if (bad_seen)
            count(COUNT_PARITY_ERRORS);
        end

        for (int t = 0; t < 2; t++) begin
          conflict[t] = 1'b0;
          age_out[t] = 1'b0;
          if (state[t] != THREAD_ACTIVE)
            continue;
          for (int w = 0; w < 6; w++) begin
            bit match;
            match = tag_bad[b][s][w] ? entry_live(b, s, w)
                                     : (tag_known[b][s][w] && tag[b][s][w] == sn.addr[39:6]);
            if (match && (write ? (read_bit[b][s][w][t] || write_bit[b][s][w][t]) : write_bit[b][s][w][t]))
              conflict[t] = 1'b1;
          end
          begin
            int e;
            e = find_entry(sn.addr);
            if (e >= 0 && m_tx[e][t] && (write || m_store[e][t]))
              conflict[t] = 1'b1;
          end
        end

        nack = 1'b0;
        if (plain) begin
          for (int t = 0; t < 2; t++)
            if (conflict[t])
              request_abort(t, CAUSE_CONFLICT);
        end else begin
          bit yields[2];
          holds = 1'b0;
          for (int t = 0; t < 2; t++) begin
            yields[t] = 1'b0;
            if (state[t] == THREAD_ACTIVE && ts_behind(ts[t], sn.ts)) begin
              age_out[t] = 1'b1;
              request_abort(t, CAUSE_AGE);
            end
          end
          for (int t = 0; t < 2; t++) begin
            if (!conflict[t] || age_out[t])
              continue;
            if (ts_older(sn.ts, sn.core, ts[t], core_id))
              yields[t] = 1'b1;
            else
              holds = 1'b1;
          end
          if (nack_enable && holds) begin
            nack = 1'b1;
            for (int t = 0; t < 2; t++)
              if (yields[t])
                set_pcycle[t] = 1'b1;
          end else begin
            for (int t = 0; t < 2; t++)
              if (conflict[t] && !age_out[t])
                request_abort(t, CAUSE_CONFLICT);
          end
        end

        if (tracing())
          $display("model %0d: snoop bank %0d line %h type %0d core %0d ts %h: conflict %b%b nack %0d",
                   now, b, sn.addr, sn.kind, sn.core, sn.ts, conflict[1], conflict[0], nack);
        begin
          response_t rsp;
          rsp.cycle = now + 2;
          rsp.nack = nack;
          responses[b].push_back(rsp);
        end
        if (nack) begin
          count(COUNT_SNOOP_NACKS);
          stat_nacks++;
        end else begin
          passed_t p;
          p.x = now;
          p.bank = b;
          p.addr = sn.addr;
          p.write = write;
          passed.push_back(p);
        end
      end
      apply_step();
      for (int t = 0; t < 2; t++)
        if (set_pcycle[t] && state[t] == THREAD_ACTIVE)
          pcycle[t] = 1'b1;
    endfunction

    // step 3: commands
    function void resolve_command(command_t c);
      int t;
      t = c.thread;
      if (tracing())
        $display("model %0d: command %0d thread %0d ts %h, state %0d", now, c.op, t, c.ts, state[t]);
      case (c.op)
        OP_BEGIN: begin
          if (state[t] == THREAD_ACTIVE) begin
            push_note(t, 1'b0, 1'b0, CAUSE_EXPLICIT);
            count(COUNT_ABORTS + t);
            stat_aborts[CAUSE_EXPLICIT]++;
            leave(t);
          end
          txn[t] = txn[t] + 4'd1;
          ts[t] = c.ts;
          pcycle[t] = 1'b0;
          state[t] = THREAD_ACTIVE;
        end
        OP_COMMIT, OP_ABORT: begin
          if (state[t] == THREAD_ACTIVE) begin
            if (c.op == OP_COMMIT) begin
              push_note(t, 1'b1, 1'b1, CAUSE_NONE);
              count(COUNT_COMMITS + t);
            end else begin
              push_note(t, 1'b1, 1'b0, CAUSE_EXPLICIT);
              count(COUNT_ABORTS + t);
              stat_aborts[CAUSE_EXPLICIT]++;
            end
            leave(t);
          end else if (state[t] == THREAD_DOOMED) begin
            push_note(t, 1'b1, 1'b0, doom_cause[t]);
          end else begin
            push_note(t, 1'b1, 1'b0, CAUSE_EXPLICIT);
          end
          state[t] = THREAD_IDLE;
          pcycle[t] = 1'b0;
        end
        default: ;
      endcase
    endfunction

    // step 4: fills and nacks
    function void resolve_fill(fill_t f);
      int e;
      if (tracing())
        $display("model %0d: fill entry %0d kind %0d ts %h core %0d", now, f.entry, f.kind, f.ts, f.core);
      if (f.kind == FILL_RESERVED)
        return;
      e = dut_to_slot[f.entry];
      if (e < 0)
        e = only_unnamed(f.entry);
      if (e < 0 || !m_valid[e])
        return;
      case (f.kind)
        FILL_EXCLUSIVE: begin
          push_fill_note(m_line[e], m_waiter[e], 1'b1);
          free_entry(e);
        end
        FILL_SHARED: begin
          bit [1:0] done;
          done = m_waiter[e] & ~m_store[e];
          if (done != 2'b00)
            push_fill_note(m_line[e], done, 1'b0);
          if (m_store[e] != 2'b00) begin
            stat_shared_store++;
            m_waiter[e] = m_store[e];
            m_tx[e] = m_tx[e] & m_store[e];
            m_retry[e] = 0;
            make_ready(e, 1);
          end else begin
            free_entry(e);
          end
        end
        default: begin
          longint bound;
          int exponent;
          count(COUNT_L2_NACKS);
          clear_step();
          for (int t = 0; t < 2; t++) begin
            if (!(m_waiter[e][t] && m_tx[e][t] && state[t] == THREAD_ACTIVE))
              continue;
            if (ts_behind(ts[t], f.ts))
              request_abort(t, CAUSE_AGE);
            else if (ts_older(f.ts, f.core, ts[t], core_id) && pcycle[t])
              request_abort(t, CAUSE_CYCLE);
          end
          // age before cycle when both hold, against the code order
          for (int t = 0; t < 2; t++)
            if (step_cause[t] >= 0)
              abort_thread(t, step_cause[t]);
          clear_step();
          if (m_retry[e] < 15)
            m_retry[e]++;
          exponent = int'(backoff_init) + m_retry[e] - 1;
          if (exponent > int'(backoff_max))
            exponent = backoff_max;
          bound = backoff_enable ? (longint'(1) << exponent) : 1;
          make_ready(e, bound, backoff_draw(exponent));
        end
      endcase
    endfunction

    // a full MSHR has every entry in use, so a fill naming the one entry not yet seen on l2_req is for the
    // one slot that has not issued
    function int only_unnamed(bit [5:0] dut_entry);
      int slot;
      if (int'(dut_entry) >= entries || used_entries() != entries)
        return -1;
      slot = -1;
      for (int i = 0; i < entries; i++) begin
        if (m_valid[i] && m_dut_entry[i] < 0) begin
          if (slot >= 0)
            return -1;
          slot = i;
        end
      end
      if (slot >= 0) begin
        m_dut_entry[slot] = dut_entry;
        dut_to_slot[dut_entry] = slot;
      end
      return slot;
    endfunction

    function void push_fill_note(bit [39:0] line, bit [1:0] threads, bit exclusive);
      fill_note_t n;
      n.cycle = now;
      n.addr = line;
      n.threads = threads;
      n.exclusive = exclusive;
      fill_notes.push_back(n);
    endfunction

    // fields an l2 request of entry i carries when issued now
    function issue_fields_t current_fields(int i);
      issue_fields_t f;
      int oldest;
      f.cycle = now;
      f.store = m_store[i] != 2'b00;
      oldest = -1;
      for (int t = 0; t < 2; t++) begin
        if (!(m_tx[i][t] && state[t] == THREAD_ACTIVE))
          continue;
        if (oldest < 0 || ts_older(ts[t], t, ts[oldest], oldest))
          oldest = t;
      end
      f.tx = oldest >= 0;
      f.ts = (oldest >= 0) ? ts[oldest] : 32'd0;
      return f;
    endfunction

    function void record_fields();
      for (int i = 0; i < entries; i++) begin
        issue_fields_t f, last;
        if (!m_valid[i])
          continue;
        f = current_fields(i);
        if (m_history[i].size() > 0) begin
          last = m_history[i][$];
          if (last.store == f.store && last.tx == f.tx && last.ts == f.ts)
            continue;
        end
        m_history[i].push_back(f);
        if (m_history[i].size() > 16)
          void'(m_history[i].pop_front());
      end
    endfunction

    function void take_snapshot();
      int k;
      k = int'(now % HISTORY);
      history[k].cycle = now;
      history[k].counter = counter;
      history[k].ctrl = read_value(REG_CTRL);
      history[k].backoff = read_value(REG_BACKOFF);
      history[k].status = read_value(REG_STATUS);
    endfunction

    // resolve cycle: every event accepted three cycles earlier
    function void resolve(longint n);
      request_t rl[$];
      snoop_t sl[$];
      now = n;
      while (pending_requests.size() > 0 && pending_requests[0].x <= n)
        rl.push_back(pending_requests.pop_front());
      while (pending_snoops.size() > 0 && pending_snoops[0].x <= n)
        sl.push_back(pending_snoops.pop_front());
      while (passed.size() > 0 && passed[0].x + PASSED_WINDOW < n)
        void'(passed.pop_front());

      clear_step();
      if (rl.size() > 0)
        resolve_requests(rl);
      if (sl.size() > 0)
        resolve_snoops(sl);
      while (pending_commands.size() > 0 && pending_commands[0].x <= n)
        resolve_command(pending_commands.pop_front());
      while (pending_fills.size() > 0 && pending_fills[0].x <= n)
        resolve_fill(pending_fills.pop_front());

      record_fields();
      take_snapshot();
    endfunction

    // l2 request that rose at the pins in cycle q
    function string check_issue(longint q, bit [95:0] data);
      bit [39:0] line;
      int e, dut_entry;
      bit found;
      longint from_cycle;
      line = data[39:0];
      dut_entry = data[45:40];
      e = find_entry(line);
      if (e < 0)
        return $sformatf("l2 request for line %h, entry %0d, which no MSHR entry holds", line, dut_entry);
      if (m_state[e] == ENTRY_ISSUED)
        return $sformatf("l2 request for line %h again before its fill", line);
      if (m_ready_cycle[e] > q - 1)
        return $sformatf("l2 request for line %h at the pins in cycle %0d, ready to issue only from cycle %0d",
                         line, q, m_ready_cycle[e]);
      if (dut_entry >= entries)
        return $sformatf("l2 request for line %h names entry %0d beyond %0d entries", line, dut_entry, entries);
      if (m_dut_entry[e] >= 0 && m_dut_entry[e] != dut_entry)
        return $sformatf("l2 request for line %h names entry %0d, earlier %0d", line, dut_entry, m_dut_entry[e]);
      if (dut_to_slot[dut_entry] >= 0 && dut_to_slot[dut_entry] != e)
        return $sformatf("l2 request for line %h names entry %0d, which holds line %h",
                         line, dut_entry, m_line[dut_to_slot[dut_entry]]);
      if (data[86:80] != core_id)
        return $sformatf("l2 request for line %h carries core id %0d, expected %0d", line, data[86:80], core_id);
      if (data[95:87] != 0)
        return $sformatf("l2 request for line %h has nonzero bits 95:87 (%h)", line, data[95:87]);

      // fields read at any cycle from ISSUE_SLACK before the pins
      found = 1'b0;
      from_cycle = q - ISSUE_SLACK;
      for (int h = 0; h < m_history[e].size(); h++) begin
        issue_fields_t f;
        bit in_window;
        f = m_history[e][h];
        in_window = f.cycle <= q - 1 &&
                    (f.cycle >= from_cycle || h == m_history[e].size() - 1 || m_history[e][h + 1].cycle > from_cycle);
        if (in_window && f.store == data[46] && f.tx == data[47] && f.ts == data[79:48])
          found = 1'b1;
      end
      if (!found) begin
        issue_fields_t f;
        f = current_fields(e);
        return $sformatf("l2 request for line %h: store %0d tx %0d ts %h, expected store %0d tx %0d ts %h",
                         line, data[46], data[47], data[79:48], f.store, f.tx, f.ts);
      end

      // issue latency of new entries, and the longest nack-to-pins delay for each bound
      if (m_retry[e] > 0) begin
        longint delay;
        delay = q - m_ready_cycle[e];
        if (!stat_backoff_delay.exists(m_bound[e]) || stat_backoff_delay[m_bound[e]] < delay)
          stat_backoff_delay[m_bound[e]] = delay;
        backoff_log.push_back($sformatf("line %h nack %0d bound %0d: reissue %0d cycles after the nack, %0d idle",
                                        line, m_retry[e], m_bound[e], delay, m_idle[e]));
        begin
          backoff_t seen;
          seen.line = line;
          seen.retry = m_retry[e];
          seen.bound = m_bound[e];
          seen.delay = delay;
          seen.draw = m_draw[e];
          backoff_seen.push_back(seen);
        end
        if (delay < m_draw[e] + ISSUE_LATENCY)
          return $sformatf("line %h reissued %0d cycles after nack %0d, sooner than its drawn delay of %0d and the issue latency",
                           line, delay, m_retry[e], m_draw[e]);
        // the delay is below the bound; the design's own issue latency and busy bus cycles come on top
        if (stat_issue_latency > 0 && m_idle[e] > stat_issue_latency + m_bound[e] - 2)
          return $sformatf("line %h reissued after %0d idle cycles following nack %0d: bound %0d, issue latency %0d",
                           line, m_idle[e], m_retry[e], m_bound[e], stat_issue_latency);
      end else if (q - m_ready_cycle[e] > stat_issue_latency && m_idle[e] == q - m_ready_cycle[e] - 1) begin
        stat_issue_latency = q - m_ready_cycle[e];
      end
      m_state[e] = ENTRY_ISSUED;
      m_dut_entry[e] = dut_entry;
      dut_to_slot[dut_entry] = e;
      return "";
    endfunction

    // one cycle of the l2 request bus; returns a message for an entry waiting too long
    function string tick_bus(longint n, bit bus_valid);
      string message;
      message = "";
      for (int i = 0; i < entries; i++) begin
        if (!m_valid[i] || m_state[i] != ENTRY_READY || n <= m_ready_cycle[i])
          continue;
        if (!bus_valid)
          m_idle[i]++;
        if (m_idle[i] > m_bound[i] + ISSUE_SLACK && !m_late_reported[i]) begin
          m_late_reported[i] = 1'b1;
          message = $sformatf("line %h ready to issue since cycle %0d (bound %0d cycles) not issued after %0d idle cycles",
                              m_line[i], m_ready_cycle[i], m_bound[i], m_idle[i]);
        end
      end
      return message;
    endfunction

    // registers
    function bit [31:0] read_value(bit [11:0] addr);
      case (addr)
        REG_ID:      return {8'hCD, 8'h01, 8'(entries), 1'b0, core_id};
        REG_CTRL:    return {29'd0, parity_inject, backoff_enable, nack_enable};
        REG_BACKOFF: return {20'd0, backoff_max, 4'd0, backoff_init};
        REG_STATUS: begin
          bit [6:0] used;
          used = 7'(used_entries());
          return {17'd0, used, 4'd0, pcycle[1], pcycle[0],
                  state[1] == THREAD_ACTIVE, state[0] == THREAD_ACTIVE};
        end
        default: begin
          if (addr >= REG_SNOOP_NACKS && addr <= REG_PARITY_ERRORS)
            return {16'd0, counter[addr[5:2]][15:0]};
          return 32'd0;
        end
      endcase
    endfunction

    function bit reg_error(bit [11:0] addr, bit write, bit [2:0] size);
      if (size != 3'd2 || addr[1:0] != 2'b00)
        return 1'b1;
      if (addr == 12'h00C || addr > REG_STATUS)
        return 1'b1;
      if (write && (addr == REG_ID || addr == REG_STATUS))
        return 1'b1;
      return 1'b0;
    endfunction

    // applied once the write has completed, with no traffic in flight
    function void reg_write(bit [11:0] addr, bit [31:0] data);
      case (addr)
        REG_CTRL: begin
          nack_enable = data[0];
          backoff_enable = data[1];
          parity_inject = data[2];
        end
        REG_BACKOFF: begin
          backoff_init = data[3:0];
          backoff_max = data[11:8];
        end
        default: begin
          if (addr >= REG_SNOOP_NACKS && addr <= REG_PARITY_ERRORS)
            counter[addr[5:2]] = 0;
        end
      endcase
      take_snapshot();
    endfunction

    // value of a register at any resolve cycle in the window
    function bit reg_match(bit [11:0] addr, bit [31:0] value, longint from_cycle, longint to_cycle,
                           output bit [31:0] nearest);
      bit seen;
      seen = 1'b0;
      nearest = read_value(addr);
      if (from_cycle < to_cycle - HISTORY + 1)
        from_cycle = to_cycle - HISTORY + 1;
      for (longint c = from_cycle; c <= to_cycle; c++) begin
        snapshot_t h;
        bit [31:0] v;
        h = history[int'(c % HISTORY)];
        if (h.cycle != c)
          continue;
        seen = 1'b1;
        case (addr)
          REG_CTRL:    v = h.ctrl;
          REG_BACKOFF: v = h.backoff;
          REG_STATUS:  v = h.status;
          REG_ID:      v = read_value(REG_ID);
          default:     v = {16'd0, h.counter[addr[5:2]][15:0]};
        endcase
        nearest = v;
        if (v == value)
          return 1'b1;
      end
      if (!seen)
        return read_value(addr) == value;
      return 1'b0;
    endfunction

  endclass

endpackage
