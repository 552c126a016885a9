module cdu_checker (
  input  logic        clk_mesh,
  input  logic        rst_mesh_n,
  input  logic [6:0]  strap_core_id,

  input  logic        snp0_valid,
  input  logic        snp0_ready,
  input  logic [39:0] snp0_addr,
  input  logic [1:0]  snp0_type,
  input  logic [6:0]  snp0_core_id,
  input  logic [31:0] snp0_ts,
  input  logic        snp0_rsp_valid,
  input  logic        snp0_rsp_nack,
  input  logic        snp1_valid,
  input  logic        snp1_ready,
  input  logic [39:0] snp1_addr,
  input  logic [1:0]  snp1_type,
  input  logic [6:0]  snp1_core_id,
  input  logic [31:0] snp1_ts,
  input  logic        snp1_rsp_valid,
  input  logic        snp1_rsp_nack,

  input  logic        core_req0_valid,
  input  logic        core_req0_ready,
  input  logic [39:0] core_req0_addr,
  input  logic        core_req0_thread,
  input  logic        core_req0_store,
  input  logic        core_req0_tx,
  input  logic        core_req0_miss,
  input  logic [2:0]  core_req0_way,
  input  logic        core_req0_new,
  input  logic        core_refuse0_valid,
  input  logic        core_refuse0_thread,
  input  logic        core_refuse0_store,
  input  logic        core_refuse0_tx,
  input  logic [39:0] core_refuse0_addr,
  input  logic        core_req1_valid,
  input  logic        core_req1_ready,
  input  logic [39:0] core_req1_addr,
  input  logic        core_req1_thread,
  input  logic        core_req1_store,
  input  logic        core_req1_tx,
  input  logic        core_req1_miss,
  input  logic [2:0]  core_req1_way,
  input  logic        core_req1_new,
  input  logic        core_refuse1_valid,
  input  logic        core_refuse1_thread,
  input  logic        core_refuse1_store,
  input  logic        core_refuse1_tx,
  input  logic [39:0] core_refuse1_addr,

  input  logic        core_cmd_valid,
  input  logic        core_cmd_ready,
  input  logic [1:0]  core_cmd_op,
  input  logic        core_cmd_thread,
  input  logic [31:0] core_cmd_ts,
  input  logic        core_note_valid,
  input  logic        core_note_ready,
  input  logic        core_note_thread,
  input  logic        core_note_end,
  input  logic        core_note_committed,
  input  logic [2:0]  core_note_cause,
  input  logic [3:0]  core_note_txn,
  input  logic        core_fill_valid,
  input  logic        core_fill_ready,
  input  logic [39:0] core_fill_addr,
  input  logic [1:0]  core_fill_threads,
  input  logic        core_fill_exclusive,

  input  logic        l2_req_valid,
  input  logic        l2_req_ready,
  input  logic [95:0] l2_req_data,
  input  logic        l2_fill_valid,
  input  logic        l2_fill_ready,
  input  logic [95:0] l2_fill_data
);

  import cdu_ref_pkg::*;

  localparam int NOTE_WAIT_LIMIT = 64;
  localparam int READY_RISE_LIMIT = 4;
  localparam int MESSAGES_PER_CASE = 6;

  cdu_ref_model model;

  longint      cycle = -1;
  bit          enabled = 1'b0;
  bit          rst_prev = 1'b1;
  bit          reset_pending = 1'b0;
  bit          in_reset = 1'b0;
  bit          readies_seen = 1'b0;
  longint      reset_edge = 0;
  longint      rise_cycle = -1;
  longint      last_reset_edge = -1000;
  longint      ready_cycle = -1;
  int          entries = 48;

  // results
  string       case_name = "";
  int          case_errors = 0;
  int          total_errors = 0;
  int          failed_cases = 0;
  int          passed_cases = 0;

  // figures
  longint      stat_from = 0;
  longint      stat_snoops = 0;
  longint      stat_marks = 0;
  longint      stat_requests = 0;
  int          latency_max = 0;
  longint      snoop_accepted[2][$];

  // comparisons made
  longint      seen_responses = 0;
  longint      seen_nacks = 0;
  longint      seen_refusals = 0;
  longint      seen_notes = 0;
  longint      seen_fills = 0;
  longint      seen_issues = 0;
  longint      seen_reads = 0;

  // handshake history
  bit          note_wait_ready = 1'b0;
  int          note_wait = 0;
  int          fill_wait = 0;
  bit          l2_prev_valid = 1'b0;
  bit          l2_prev_ready = 1'b0;
  logic [95:0] l2_prev_data = '0;
  bit          note_prev_stall = 1'b0;
  logic [10:0] note_prev = '0;
  bit          fill_prev_stall = 1'b0;
  logic [43:0] fill_prev = '0;

  function void fail(string message);
    case_errors++;
    total_errors++;
    if (case_errors <= MESSAGES_PER_CASE)
      $display("ERROR cycle %0d (%s): %s", cycle, case_name, message);
    else if (case_errors == MESSAGES_PER_CASE + 1)
      $display("ERROR cycle %0d (%s): further errors of this case not shown", cycle, case_name);
  endfunction

  function void begin_case(string name);
    case_name = name;
    case_errors = 0;
  endfunction

  function void end_case();
    if (case_errors == 0) begin
      passed_cases++;
      $display("CASE %s PASS", case_name);
    end else begin
      failed_cases++;
      $display("CASE %s FAIL (%0d mismatches)", case_name, case_errors);
    end
  endfunction

  function void summary();
    $display("checked: %0d snoop responses (%0d nacks), %0d refusals, %0d notes, %0d fill notes, %0d l2 requests, %0d register reads",
             seen_responses, seen_nacks, seen_refusals, seen_notes, seen_fills, seen_issues, seen_reads);
  endfunction

  function void set_entries(int count);
    entries = count;
    model.entries = count;
  endfunction

  function void clear_stats();
    stat_from = cycle + 1;
    stat_snoops = 0;
    stat_marks = 0;
    stat_requests = 0;
    latency_max = 0;
  endfunction

  function bit notes_pending();
    return model.reset_notes.size() + model.notes[0].size() + model.notes[1].size() +
           model.fill_notes.size() > 0;
  endfunction

  function bit outputs_pending();
    return notes_pending() || model.responses[0].size() + model.responses[1].size() +
           model.refusals[0].size() + model.refusals[1].size() > 0 ||
           model.pending_requests.size() + model.pending_snoops.size() +
           model.pending_commands.size() + model.pending_fills.size() > 0;
  endfunction

  // register read against the model history over the window of the access
  function void check_read(bit [11:0] addr, bit [31:0] value, longint from_cycle, longint to_cycle);
    bit [31:0] nearest;
    seen_reads++;
    if (!model.reg_match(addr, value, from_cycle - 3, to_cycle + 3, nearest))
      fail($sformatf("register %03h read %08h, expected %08h", addr, value, nearest));
  endfunction

  function bit all_readies();
    return snp0_ready === 1'b1 && snp1_ready === 1'b1 && core_req0_ready === 1'b1 && core_req1_ready === 1'b1;
  endfunction

  function bit any_valid_output();
    return snp0_rsp_valid !== 1'b0 || snp1_rsp_valid !== 1'b0 || core_refuse0_valid !== 1'b0 ||
           core_refuse1_valid !== 1'b0 || core_note_valid !== 1'b0 || core_fill_valid !== 1'b0 ||
           l2_req_valid !== 1'b0;
  endfunction

  function bit any_ready_output();
    return snp0_ready !== 1'b0 || snp1_ready !== 1'b0 || core_req0_ready !== 1'b0 ||
           core_req1_ready !== 1'b0 || core_cmd_ready !== 1'b0 || l2_fill_ready !== 1'b0;
  endfunction

  // snoop responses, exactly five cycles after acceptance
  function void check_response(int b, logic valid, logic nack);
    bit expect_valid;
    response_t r;
    expect_valid = 1'b0;
    if (model.responses[b].size() > 0 && model.responses[b][0].cycle == cycle) begin
      expect_valid = 1'b1;
      r = model.responses[b].pop_front();
    end
    if (valid !== expect_valid) begin
      fail($sformatf("snp%0d_rsp_valid %b, expected %b", b, valid, expect_valid));
    end else if (expect_valid && nack !== r.nack) begin
      fail($sformatf("snp%0d_rsp_nack %b, expected %b (snoop accepted in cycle %0d)", b, nack, r.nack, cycle - 5));
    end
    if (expect_valid) begin
      seen_responses++;
      if (r.nack)
        seen_nacks++;
    end
    if (valid === 1'b1 && snoop_accepted[b].size() > 0) begin
      int latency;
      latency = int'(cycle - snoop_accepted[b].pop_front());
      if (latency > latency_max)
        latency_max = latency;
    end
  endfunction

  function void check_refusal(int b, logic valid, logic thread, logic store, logic tx, logic [39:0] addr);
    bit expect_valid;
    refusal_t r;
    expect_valid = 1'b0;
    if (model.refusals[b].size() > 0 && model.refusals[b][0].cycle == cycle) begin
      expect_valid = 1'b1;
      r = model.refusals[b].pop_front();
    end
    if (expect_valid)
      seen_refusals++;
    if (valid !== expect_valid) begin
      if (expect_valid)
        fail($sformatf("core_refuse%0d_valid 0, expected a refusal of line %h thread %0d (request in cycle %0d)",
                       b, r.addr, r.thread, cycle - 4));
      else
        fail($sformatf("core_refuse%0d_valid %b, expected 0 (line %h thread %0d)", b, valid, addr, thread));
    end else if (expect_valid && {thread, store, tx, addr} !== {r.thread, r.store, r.tx, r.addr}) begin
      fail($sformatf("core_refuse%0d thread %0d store %0d tx %0d addr %h, expected %0d %0d %0d %h",
                     b, thread, store, tx, addr, r.thread, r.store, r.tx, r.addr));
    end
  endfunction

  function void check_note();
    note_t seen, expect_note;
    bit have;
    if (core_note_valid === 1'bx || core_note_valid === 1'bz)
      fail("core_note_valid unknown");
    if (note_prev_stall && (core_note_valid !== 1'b1 ||
        {core_note_thread, core_note_end, core_note_committed, core_note_cause, core_note_txn} !== note_prev))
      fail("core_note changed while waiting for ready");
    note_prev_stall = core_note_valid === 1'b1 && core_note_ready !== 1'b1;
    note_prev = {core_note_thread, core_note_end, core_note_committed, core_note_cause, core_note_txn};

    if (core_note_valid === 1'b1 && core_note_ready === 1'b1) begin
      note_wait = 0;
      seen_notes++;
      seen.thread = core_note_thread;
      seen.is_end = core_note_end;
      seen.committed = core_note_committed;
      seen.cause = core_note_cause;
      seen.txn = core_note_txn;
      have = 1'b0;
      if (model.reset_notes.size() > 0) begin
        expect_note = model.reset_notes.pop_front();
        have = 1'b1;
      end else if (model.notes[seen.thread].size() > 0) begin
        expect_note = model.notes[seen.thread].pop_front();
        have = 1'b1;
      end
      if (!have)
        fail($sformatf("unexpected note: %s", note_text(seen)));
      else if ({seen.thread, seen.is_end, seen.committed, seen.cause, seen.txn} !==
               {expect_note.thread, expect_note.is_end, expect_note.committed, expect_note.cause, expect_note.txn})
        fail($sformatf("note %s, expected %s (event in cycle %0d)", note_text(seen), note_text(expect_note),
                       expect_note.cycle));
    end else if (core_note_ready === 1'b1 && notes_waiting()) begin
      note_wait++;
      if (note_wait == NOTE_WAIT_LIMIT)
        fail($sformatf("no note for %0d cycles with ready high, expected %s", note_wait, note_text(first_note())));
    end
  endfunction

  function bit notes_waiting();
    return model.reset_notes.size() + model.notes[0].size() + model.notes[1].size() > 0;
  endfunction

  function note_t first_note();
    if (model.reset_notes.size() > 0)
      return model.reset_notes[0];
    if (model.notes[0].size() > 0)
      return model.notes[0][0];
    return model.notes[1][0];
  endfunction

  function void check_fill_note();
    fill_note_t f;
    if (core_fill_valid === 1'bx || core_fill_valid === 1'bz)
      fail("core_fill_valid unknown");
    if (fill_prev_stall && (core_fill_valid !== 1'b1 ||
        {core_fill_addr, core_fill_threads, core_fill_exclusive} !== fill_prev[42:0]))
      fail("core_fill changed while waiting for ready");
    fill_prev_stall = core_fill_valid === 1'b1 && core_fill_ready !== 1'b1;
    fill_prev = {1'b0, core_fill_addr, core_fill_threads, core_fill_exclusive};

    if (core_fill_valid === 1'b1 && core_fill_ready === 1'b1) begin
      fill_wait = 0;
      seen_fills++;
      if (model.fill_notes.size() == 0) begin
        fail($sformatf("unexpected fill note: line %h threads %b exclusive %0d",
                       core_fill_addr, core_fill_threads, core_fill_exclusive));
      end else begin
        f = model.fill_notes.pop_front();
        if ({core_fill_addr, core_fill_threads, core_fill_exclusive} !== {f.addr, f.threads, f.exclusive})
          fail($sformatf("fill note line %h threads %b exclusive %0d, expected line %h threads %b exclusive %0d",
                         core_fill_addr, core_fill_threads, core_fill_exclusive, f.addr, f.threads, f.exclusive));
      end
    end else if (core_fill_ready === 1'b1 && model.fill_notes.size() > 0) begin
      fill_wait++;
      if (fill_wait == NOTE_WAIT_LIMIT)
        fail($sformatf("no fill note for %0d cycles with ready high, expected line %h",
                       fill_wait, model.fill_notes[0].addr));
    end
  endfunction

  function void check_l2_request();
    string message;
    if (l2_req_valid === 1'bx || l2_req_valid === 1'bz)
      fail("l2_req_valid unknown");
    if (l2_req_valid === 1'b1) begin
      if (l2_prev_valid && !l2_prev_ready) begin
        if (l2_req_data !== l2_prev_data)
          fail($sformatf("l2_req_data changed from %h to %h while waiting for ready", l2_prev_data, l2_req_data));
      end else begin
        seen_issues++;
        message = model.check_issue(cycle, l2_req_data);
        if (message != "")
          fail(message);
      end
    end else if (l2_prev_valid && !l2_prev_ready) begin
      fail("l2_req_valid fell before the request was accepted");
    end
    l2_prev_valid = l2_req_valid === 1'b1;
    l2_prev_ready = l2_req_ready === 1'b1;
    l2_prev_data = l2_req_data;
    message = model.tick_bus(cycle, l2_req_valid === 1'b1);
    if (message != "")
      fail(message);
  endfunction

  function void forget_handshakes();
    note_prev_stall = 1'b0;
    fill_prev_stall = 1'b0;
    l2_prev_valid = 1'b0;
    l2_prev_ready = 1'b0;
    note_wait = 0;
    fill_wait = 0;
    snoop_accepted[0].delete();
    snoop_accepted[1].delete();
  endfunction

  function void feed_inputs();
    if (snp0_valid === 1'b1 && snp0_ready === 1'b1) begin
      model.accept_snoop(cycle, 0, snp0_addr, snp0_type, snp0_core_id, snp0_ts);
      snoop_accepted[0].push_back(cycle);
      stat_snoops++;
    end
    if (snp1_valid === 1'b1 && snp1_ready === 1'b1) begin
      model.accept_snoop(cycle, 1, snp1_addr, snp1_type, snp1_core_id, snp1_ts);
      snoop_accepted[1].push_back(cycle);
      stat_snoops++;
    end
    if (core_req0_valid === 1'b1 && core_req0_ready === 1'b1) begin
      model.accept_request(cycle, 0, core_req0_addr, core_req0_thread, core_req0_store, core_req0_tx,
                           core_req0_miss, core_req0_way, core_req0_new);
      stat_requests++;
      if (core_req0_tx)
        stat_marks++;
    end
    if (core_req1_valid === 1'b1 && core_req1_ready === 1'b1) begin
      model.accept_request(cycle, 1, core_req1_addr, core_req1_thread, core_req1_store, core_req1_tx,
                           core_req1_miss, core_req1_way, core_req1_new);
      stat_requests++;
      if (core_req1_tx)
        stat_marks++;
    end
    if (core_cmd_valid === 1'b1 && core_cmd_ready === 1'b1)
      model.accept_command(cycle, core_cmd_op, core_cmd_thread, core_cmd_ts);
    if (l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1)
      model.accept_fill(cycle, l2_fill_data);
  endfunction

  initial begin
    model = new(48, 7'd0);
    void'($value$plusargs("trace_from=%d", model.trace_from));
    model.trace_to = model.trace_from + 40;
    void'($value$plusargs("trace_to=%d", model.trace_to));
  end

  always @(negedge clk_mesh) begin
    cycle++;
    model.core_id = strap_core_id;

    // the pin fell in this cycle: the third edge after it resets the logic
    if (rst_mesh_n !== 1'b1 && rst_prev) begin
      reset_pending = 1'b1;
      reset_edge = cycle + 2;
    end
    rst_prev = rst_mesh_n === 1'b1;

    if (in_reset) begin
      // the pin rises just after an edge, and the synchronizer releases the logic two edges later
      if (rst_mesh_n === 1'b1 && rise_cycle < 0) begin
        rise_cycle = cycle;
        model.seed_lfsr(cycle + 2);
      end
      if (rise_cycle < 0 && any_ready_output())
        fail("a ready output is not low during mesh reset");
      if (!readies_seen && any_valid_output())
        fail("a valid output is not low before the readies rise after mesh reset");
      if (rst_mesh_n !== 1'b1)
        rise_cycle = -1;
      if (rise_cycle >= 0 && all_readies()) begin
        readies_seen = 1'b1;
        ready_cycle = cycle;
        in_reset = 1'b0;
      end else if (rise_cycle >= 0 && cycle > rise_cycle + READY_RISE_LIMIT) begin
        fail($sformatf("readies still low %0d cycles after rst_mesh_n rose in cycle %0d", cycle - rise_cycle, rise_cycle));
        rise_cycle = cycle;
      end
    end

    if (enabled && !in_reset) begin
      if (!all_readies())
        fail($sformatf("ready low outside mesh reset: snp %b%b req %b%b",
                       snp0_ready, snp1_ready, core_req0_ready, core_req1_ready));
      if (core_cmd_ready === 1'bx || l2_fill_ready === 1'bx)
        fail("core_cmd_ready or l2_fill_ready unknown");
      check_response(0, snp0_rsp_valid, snp0_rsp_nack);
      check_response(1, snp1_rsp_valid, snp1_rsp_nack);
      check_refusal(0, core_refuse0_valid, core_refuse0_thread, core_refuse0_store, core_refuse0_tx, core_refuse0_addr);
      check_refusal(1, core_refuse1_valid, core_refuse1_thread, core_refuse1_store, core_refuse1_tx, core_refuse1_addr);
      check_note();
      check_fill_note();
      check_l2_request();
    end

    if (reset_pending && cycle == reset_edge) begin
      model.reset();
      forget_handshakes();
      reset_pending = 1'b0;
      in_reset = 1'b1;
      readies_seen = 1'b0;
      rise_cycle = -1;
      enabled = 1'b1;
      last_reset_edge = cycle;
    end else if (enabled) begin
      feed_inputs();
      model.resolve(cycle);
      if (model.bench_fault != "") begin
        fail({"bench: ", model.bench_fault});
        model.bench_fault = "";
      end
    end
  end

endmodule
