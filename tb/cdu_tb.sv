`timescale 1ns / 1ps

module cdu_tb;

  import cdu_ref_pkg::*;

  localparam bit [6:0] OLDER_CORE = 7'd10;
  localparam bit [6:0] YOUNGER_CORE = 7'd90;
  localparam real FABRIC_PERIOD = 4.0;
  localparam int MESH_RESET_CYCLES = 30;
  localparam int FABRIC_RESET_CYCLES = 8;

  // static strap, set per run before the first clock edge
  logic [6:0] core_strap = 7'd37;

  // clocks and resets
  real mesh_period = 1.0714;
  logic clk_mesh = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_mesh_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", mesh_period));
    #0.2;
    forever #(mesh_period / 2.0) clk_mesh = ~clk_mesh;
  end

  initial begin
    #0.7;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // pins
  logic        snp0_valid, snp0_ready, snp0_rsp_valid, snp0_rsp_nack;
  logic [39:0] snp0_addr;
  logic [1:0]  snp0_type;
  logic [6:0]  snp0_core_id;
  logic [31:0] snp0_ts;
  logic        snp1_valid, snp1_ready, snp1_rsp_valid, snp1_rsp_nack;
  logic [39:0] snp1_addr;
  logic [1:0]  snp1_type;
  logic [6:0]  snp1_core_id;
  logic [31:0] snp1_ts;
  logic        core_req0_valid, core_req0_ready, core_req0_thread, core_req0_store, core_req0_tx;
  logic        core_req0_miss, core_req0_new;
  logic [39:0] core_req0_addr;
  logic [2:0]  core_req0_way;
  logic        core_refuse0_valid, core_refuse0_thread, core_refuse0_store, core_refuse0_tx;
  logic [39:0] core_refuse0_addr;
  logic        core_req1_valid, core_req1_ready, core_req1_thread, core_req1_store, core_req1_tx;
  logic        core_req1_miss, core_req1_new;
  logic [39:0] core_req1_addr;
  logic [2:0]  core_req1_way;
  logic        core_refuse1_valid, core_refuse1_thread, core_refuse1_store, core_refuse1_tx;
  logic [39:0] core_refuse1_addr;
  logic        core_cmd_valid, core_cmd_ready, core_cmd_thread;
  logic [1:0]  core_cmd_op;
  logic [31:0] core_cmd_ts;
  logic        core_note_valid, core_note_ready, core_note_thread, core_note_end, core_note_committed;
  logic [2:0]  core_note_cause;
  logic [3:0]  core_note_txn;
  logic        core_fill_valid, core_fill_ready, core_fill_exclusive;
  logic [39:0] core_fill_addr;
  logic [1:0]  core_fill_threads;
  logic        l2_req_valid, l2_req_ready, l2_fill_valid, l2_fill_ready;
  logic [95:0] l2_req_data, l2_fill_data;
  logic        ahb_hsel, ahb_hwrite, ahb_hready, ahb_hreadyout, ahb_hresp;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata, ahb_hrdata;
  logic [15:0] scan_out;

  cdu dut (
    .clk_mesh            (clk_mesh),
    .clk_fabric          (clk_fabric),
    .rst_mesh_n          (rst_mesh_n),
    .rst_fabric_n        (rst_fabric_n),
    .scan_en             (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out),
    .strap_core_id       (core_strap),
    .snp0_valid          (snp0_valid),
    .snp0_ready          (snp0_ready),
    .snp0_addr           (snp0_addr),
    .snp0_type           (snp0_type),
    .snp0_core_id        (snp0_core_id),
    .snp0_ts             (snp0_ts),
    .snp0_rsp_valid      (snp0_rsp_valid),
    .snp0_rsp_nack       (snp0_rsp_nack),
    .snp1_valid          (snp1_valid),
    .snp1_ready          (snp1_ready),
    .snp1_addr           (snp1_addr),
    .snp1_type           (snp1_type),
    .snp1_core_id        (snp1_core_id),
    .snp1_ts             (snp1_ts),
    .snp1_rsp_valid      (snp1_rsp_valid),
    .snp1_rsp_nack       (snp1_rsp_nack),
    .core_req0_valid     (core_req0_valid),
    .core_req0_ready     (core_req0_ready),
    .core_req0_addr      (core_req0_addr),
    .core_req0_thread    (core_req0_thread),
    .core_req0_store     (core_req0_store),
    .core_req0_tx        (core_req0_tx),
    .core_req0_miss      (core_req0_miss),
    .core_req0_way       (core_req0_way),
    .core_req0_new       (core_req0_new),
    .core_refuse0_valid  (core_refuse0_valid),
    .core_refuse0_thread (core_refuse0_thread),
    .core_refuse0_store  (core_refuse0_store),
    .core_refuse0_tx     (core_refuse0_tx),
    .core_refuse0_addr   (core_refuse0_addr),
    .core_req1_valid     (core_req1_valid),
    .core_req1_ready     (core_req1_ready),
    .core_req1_addr      (core_req1_addr),
    .core_req1_thread    (core_req1_thread),
    .core_req1_store     (core_req1_store),
    .core_req1_tx        (core_req1_tx),
    .core_req1_miss      (core_req1_miss),
    .core_req1_way       (core_req1_way),
    .core_req1_new       (core_req1_new),
    .core_refuse1_valid  (core_refuse1_valid),
    .core_refuse1_thread (core_refuse1_thread),
    .core_refuse1_store  (core_refuse1_store),
    .core_refuse1_tx     (core_refuse1_tx),
    .core_refuse1_addr   (core_refuse1_addr),
    .core_cmd_valid      (core_cmd_valid),
    .core_cmd_ready      (core_cmd_ready),
    .core_cmd_op         (core_cmd_op),
    .core_cmd_thread     (core_cmd_thread),
    .core_cmd_ts         (core_cmd_ts),
    .core_note_valid     (core_note_valid),
    .core_note_ready     (core_note_ready),
    .core_note_thread    (core_note_thread),
    .core_note_end       (core_note_end),
    .core_note_committed (core_note_committed),
    .core_note_cause     (core_note_cause),
    .core_note_txn       (core_note_txn),
    .core_fill_valid     (core_fill_valid),
    .core_fill_ready     (core_fill_ready),
    .core_fill_addr      (core_fill_addr),
    .core_fill_threads   (core_fill_threads),
    .core_fill_exclusive (core_fill_exclusive),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (l2_req_ready),
    .l2_req_data         (l2_req_data),
    .l2_fill_valid       (l2_fill_valid),
    .l2_fill_ready       (l2_fill_ready),
    .l2_fill_data        (l2_fill_data),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata)
  );

  cdu_driver u_drv (
    .clk_mesh         (clk_mesh),
    .snp0_valid       (snp0_valid),
    .snp0_ready       (snp0_ready),
    .snp0_addr        (snp0_addr),
    .snp0_type        (snp0_type),
    .snp0_core_id     (snp0_core_id),
    .snp0_ts          (snp0_ts),
    .snp1_valid       (snp1_valid),
    .snp1_ready       (snp1_ready),
    .snp1_addr        (snp1_addr),
    .snp1_type        (snp1_type),
    .snp1_core_id     (snp1_core_id),
    .snp1_ts          (snp1_ts),
    .core_req0_valid  (core_req0_valid),
    .core_req0_ready  (core_req0_ready),
    .core_req0_addr   (core_req0_addr),
    .core_req0_thread (core_req0_thread),
    .core_req0_store  (core_req0_store),
    .core_req0_tx     (core_req0_tx),
    .core_req0_miss   (core_req0_miss),
    .core_req0_way    (core_req0_way),
    .core_req0_new    (core_req0_new),
    .core_req1_valid  (core_req1_valid),
    .core_req1_ready  (core_req1_ready),
    .core_req1_addr   (core_req1_addr),
    .core_req1_thread (core_req1_thread),
    .core_req1_store  (core_req1_store),
    .core_req1_tx     (core_req1_tx),
    .core_req1_miss   (core_req1_miss),
    .core_req1_way    (core_req1_way),
    .core_req1_new    (core_req1_new),
    .core_cmd_valid   (core_cmd_valid),
    .core_cmd_ready   (core_cmd_ready),
    .core_cmd_op      (core_cmd_op),
    .core_cmd_thread  (core_cmd_thread),
    .core_cmd_ts      (core_cmd_ts),
    .core_note_ready  (core_note_ready),
    .core_fill_ready  (core_fill_ready)
  );

  cdu_l2_agent u_l2 (
    .clk_mesh      (clk_mesh),
    .rst_mesh_n    (rst_mesh_n),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data)
  );

  cdu_ahb_master u_ahb (
    .clk_fabric    (clk_fabric),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  cdu_checker u_chk (
    .clk_mesh            (clk_mesh),
    .rst_mesh_n          (rst_mesh_n),
    .strap_core_id       (core_strap),
    .snp0_valid          (snp0_valid),
    .snp0_ready          (snp0_ready),
    .snp0_addr           (snp0_addr),
    .snp0_type           (snp0_type),
    .snp0_core_id        (snp0_core_id),
    .snp0_ts             (snp0_ts),
    .snp0_rsp_valid      (snp0_rsp_valid),
    .snp0_rsp_nack       (snp0_rsp_nack),
    .snp1_valid          (snp1_valid),
    .snp1_ready          (snp1_ready),
    .snp1_addr           (snp1_addr),
    .snp1_type           (snp1_type),
    .snp1_core_id        (snp1_core_id),
    .snp1_ts             (snp1_ts),
    .snp1_rsp_valid      (snp1_rsp_valid),
    .snp1_rsp_nack       (snp1_rsp_nack),
    .core_req0_valid     (core_req0_valid),
    .core_req0_ready     (core_req0_ready),
    .core_req0_addr      (core_req0_addr),
    .core_req0_thread    (core_req0_thread),
    .core_req0_store     (core_req0_store),
    .core_req0_tx        (core_req0_tx),
    .core_req0_miss      (core_req0_miss),
    .core_req0_way       (core_req0_way),
    .core_req0_new       (core_req0_new),
    .core_refuse0_valid  (core_refuse0_valid),
    .core_refuse0_thread (core_refuse0_thread),
    .core_refuse0_store  (core_refuse0_store),
    .core_refuse0_tx     (core_refuse0_tx),
    .core_refuse0_addr   (core_refuse0_addr),
    .core_req1_valid     (core_req1_valid),
    .core_req1_ready     (core_req1_ready),
    .core_req1_addr      (core_req1_addr),
    .core_req1_thread    (core_req1_thread),
    .core_req1_store     (core_req1_store),
    .core_req1_tx        (core_req1_tx),
    .core_req1_miss      (core_req1_miss),
    .core_req1_way       (core_req1_way),
    .core_req1_new       (core_req1_new),
    .core_refuse1_valid  (core_refuse1_valid),
    .core_refuse1_thread (core_refuse1_thread),
    .core_refuse1_store  (core_refuse1_store),
    .core_refuse1_tx     (core_refuse1_tx),
    .core_refuse1_addr   (core_refuse1_addr),
    .core_cmd_valid      (core_cmd_valid),
    .core_cmd_ready      (core_cmd_ready),
    .core_cmd_op         (core_cmd_op),
    .core_cmd_thread     (core_cmd_thread),
    .core_cmd_ts         (core_cmd_ts),
    .core_note_valid     (core_note_valid),
    .core_note_ready     (core_note_ready),
    .core_note_thread    (core_note_thread),
    .core_note_end       (core_note_end),
    .core_note_committed (core_note_committed),
    .core_note_cause     (core_note_cause),
    .core_note_txn       (core_note_txn),
    .core_fill_valid     (core_fill_valid),
    .core_fill_ready     (core_fill_ready),
    .core_fill_addr      (core_fill_addr),
    .core_fill_threads   (core_fill_threads),
    .core_fill_exclusive (core_fill_exclusive),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (l2_req_ready),
    .l2_req_data         (l2_req_data),
    .l2_fill_valid       (l2_fill_valid),
    .l2_fill_ready       (l2_fill_ready),
    .l2_fill_data        (l2_fill_data)
  );

  // run state
  string test_name = "directed";
  bit    test_known = 1'b0;
  bit    started = 1'b0;
  int    seed = 1;
  bit    entries_known = 1'b0;
  longint way_used[2][32][6];
  bit [31:0] ts_clock = 32'd1000;
  longint miss_serial = 0;

  // finish
  task automatic finish_run();
    u_chk.summary();
    if (u_chk.total_errors == 0 && u_chk.failed_cases == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d cases failed, %0d mismatches", u_chk.failed_cases, u_chk.total_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // every run ends within its time budget
  initial begin
    longint limit_cycles;
    limit_cycles = 400000;
    #(limit_cycles * 1.0714);
    $display("ERROR watchdog: run did not finish within %0d mesh cycles", limit_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  // cycle steps: the test decides in the second half of each cycle
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk_mesh);
      #0.05;
    end
  endtask

  function automatic bit [39:0] line_of(int bank, int set, bit [33:0] tag);
    return {tag, set[4:0], bank[0]};
  endfunction

  // an odd multiplier spreads the serial over every tag bit and keeps the lines distinct
  function automatic bit [39:0] fresh_line(int bank);
    miss_serial++;
    return line_of(bank, int'(miss_serial % 32), {1'b1, 33'(miss_serial * 64'h1_9E37_79B9)});
  endfunction

  // stimulus helpers
  task automatic command(int op, bit thread, bit [31:0] ts = 0);
    int guard;
    u_drv.push_command(op, thread, ts);
    guard = 0;
    step();
    while (u_drv.command_queue.size() > 0 && guard < 200) begin
      step();
      guard++;
    end
    if (guard >= 200)
      u_chk.fail("command not accepted within 200 cycles");
  endtask

  task automatic mark(bit thread, bit [39:0] line, int way, bit store, bit new_line);
    u_drv.push_request(line, thread, store, 1'b1, 1'b0, 3'(way), new_line);
    step();
  endtask

  task automatic miss(bit thread, bit [39:0] line, int way, bit store, bit tx, bit new_line);
    u_drv.push_request(line, thread, store, tx, 1'b1, 3'(way), new_line);
    step();
  endtask

  task automatic plain(bit thread, bit [39:0] line, int way, bit store);
    u_drv.push_request(line, thread, store, 1'b0, 1'b0, 3'(way), 1'b0);
    step();
  endtask

  task automatic snoop(bit [39:0] line, bit [1:0] kind, bit [6:0] core, bit [31:0] ts);
    u_drv.push_snoop(line, kind, core, ts);
    step();
  endtask

  // wait until every predicted output has left
  task automatic settle(int limit = 400);
    int guard;
    guard = 0;
    step(6);
    while ((u_chk.outputs_pending() || !u_drv.idle() || u_l2.fill_queue.size() > 0) && guard < limit) begin
      step();
      guard++;
    end
    if (guard >= limit)
      u_chk.fail("outputs still pending after settling");
  endtask

  task automatic wait_issue(bit [39:0] line, output int entry, input int limit = 200);
    int guard;
    guard = 0;
    entry = u_l2.entry_of(line);
    while (entry < 0 && guard < limit) begin
      step();
      guard++;
      entry = u_l2.entry_of(line);
    end
    if (entry < 0)
      u_chk.fail($sformatf("no l2 request for line %h within %0d cycles", line, limit));
  endtask

  task automatic l2_reply(bit [39:0] line, int kind, bit [31:0] ts = 0, bit [6:0] core = 0);
    int entry;
    wait_issue(line, entry);
    if (entry >= 0)
      void'(u_l2.reply(line, kind, ts, core));
    step();
  endtask

  // scenario checks on the model, which guard the intent of a case
  int unsigned nacks_at_start = 0;
  int unsigned refusals_at_start = 0;

  function automatic void mark_start();
    nacks_at_start = u_chk.model.stat_nacks;
    refusals_at_start = u_chk.model.stat_refusals;
  endfunction

  function automatic int unsigned case_nacks();
    return u_chk.model.stat_nacks - nacks_at_start;
  endfunction

  function automatic void expect_thread(bit thread, thread_state_e state, int cause = -1);
    if (u_chk.model.state[thread] != state ||
        (cause >= 0 && state == THREAD_DOOMED && u_chk.model.doom_cause[thread] != cause))
      u_chk.fail($sformatf("scenario: thread %0d in state %0d cause %0d, case expects state %0d cause %0d",
                           thread, u_chk.model.state[thread], u_chk.model.doom_cause[thread], state, cause));
  endfunction

  // resets
  task automatic mesh_reset(int cycles = MESH_RESET_CYCLES);
    @(posedge clk_mesh);
    #0.05;
    rst_mesh_n = 1'b0;
    repeat (cycles) @(posedge clk_mesh);
    #0.05;
    rst_mesh_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    @(posedge clk_fabric);
    #0.05;
    rst_fabric_n = 1'b0;
    repeat (cycles) @(posedge clk_fabric);
    #0.05;
    rst_fabric_n = 1'b1;
  endtask

  task automatic wait_ready(int limit = 20);
    int guard;
    guard = 0;
    step();
    while ((u_chk.in_reset || u_chk.reset_pending) && guard < limit) begin
      step();
      guard++;
    end
  endtask

  task automatic reset_all();
    u_drv.flush();
    u_drv.note_ready_percent = 100;
    u_drv.fill_ready_percent = 100;
    u_l2.auto_reply = 1'b0;
    u_l2.ready_percent = 100;
    fork
      mesh_reset(MESH_RESET_CYCLES + 2);
      fabric_reset(FABRIC_RESET_CYCLES);
    join
    wait_ready();
    settle();
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 32; s++)
        for (int w = 0; w < 6; w++)
          way_used[b][s][w] = -100;
    if (!entries_known)
      learn_entries();
    mark_start();
  endtask

  // register access
  task automatic reg_access(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] rdata,
                            input bit [2:0] size = 3'd2, input bit check = 1'b1);
    longint from_cycle;
    int response;
    bit expect_error;
    int waits;
    from_cycle = u_chk.cycle;
    u_ahb.transfer(write, addr, data, size, 2'b10, rdata, response);
    waits = u_ahb.wait_cycles;
    // back on the mesh decision point, so that the next stimulus keeps its cycle
    step();
    if (u_ahb.protocol_error != "")
      u_chk.fail($sformatf("AHB %s at %03h: %s", write ? "write" : "read", addr, u_ahb.protocol_error));
    if (!check)
      return;
    expect_error = u_chk.model.reg_error(addr, write, size);
    if (response != (expect_error ? 1 : 0)) begin
      u_chk.fail($sformatf("AHB %s at %03h size %0d: response %0d, expected %s", write ? "write" : "read",
                           addr, size, response, expect_error ? "ERROR" : "OKAY"));
    end else if (expect_error && waits != 1) begin
      u_chk.fail($sformatf("AHB %s at %03h size %0d: ERROR after %0d wait states, the address phase check gives 1",
                           write ? "write" : "read", addr, size, waits));
    end else if (!expect_error && (waits < (write ? 4 : 3) || waits > (write ? 5 : 4))) begin
      u_chk.fail($sformatf("AHB %s at %03h: OKAY after %0d wait states, expected %s", write ? "write" : "read",
                           addr, waits, write ? "4 or 5" : "3 or 4"));
    end
    if (response == (expect_error ? 1 : 0) && !expect_error) begin
      if (write)
        u_chk.model.reg_write(addr, data);
      else
        u_chk.check_read(addr, rdata, from_cycle, u_chk.cycle);
    end
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    reg_access(1'b0, addr, 32'd0, value);
  endtask

  task automatic reg_check(bit [11:0] addr);
    bit [31:0] value;
    reg_access(1'b0, addr, 32'd0, value);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] value;
    reg_access(1'b1, addr, data, value);
  endtask

  task automatic learn_entries();
    bit [31:0] id;
    int response;
    u_ahb.transfer(1'b0, REG_ID, 32'd0, 3'd2, 2'b10, id, response);
    step();
    if (response == 0 && id[31:16] == 16'hCD01 && id[15:8] >= 32 && id[15:8] <= 64) begin
      u_chk.set_entries(int'(id[15:8]));
      u_l2.entries = int'(id[15:8]);
      entries_known = 1'b1;
    end else begin
      u_chk.fail($sformatf("ID register read %08h, response %0d: no entry count", id, response));
    end
  endtask

  // random core traffic that keeps the core's promises: a way's tag is the line it holds
  function automatic bit way_free(int b, int s, int w);
    return u_chk.cycle - way_used[b][s][w] >= 6;
  endfunction

  function automatic bit tag_is(int b, int s, int w, bit [39:0] line);
    return u_chk.model.tag_known[b][s][w] && u_chk.model.tag[b][s][w] == line[39:6];
  endfunction

  function automatic bit [39:0] pool_line(int b, int sets, int tags, int set_base = 0);
    int s;
    s = set_base + $urandom_range(sets - 1);
    return line_of(b, s % 32, 34'h1000 + 34'($urandom_range(tags - 1)));
  endfunction

  function automatic void random_request(int b, int sets, int tags, int miss_percent, int tx_percent,
                                         int plain_percent);
    int s, w, guard;
    bit thread, store, tx, is_miss, new_line;
    bit [39:0] line;
    thread = $urandom_range(1);
    store = $urandom_range(99) < 35;
    guard = 0;
    do begin
      s = $urandom_range(sets - 1);
      w = $urandom_range(5);
      guard++;
    end while (!way_free(b, s, w) && guard < 20);
    if (!way_free(b, s, w))
      return;
    way_used[b][s][w] = u_chk.cycle;
    is_miss = $urandom_range(99) < miss_percent;
    tx = $urandom_range(99) < tx_percent;
    if (!is_miss && !tx && $urandom_range(99) >= plain_percent)
      tx = 1'b1;
    if (is_miss) begin
      if ($urandom_range(99) < 50)
        line = line_of(b, s, 34'h1000 + 34'($urandom_range(tags - 1)));
      else
        line = fresh_line(b);
      line[5:1] = 5'(s);
    end else if (u_chk.model.tag_known[b][s][w] && (!tx || $urandom_range(99) < 70)) begin
      line = {u_chk.model.tag[b][s][w], 5'(s), 1'(b)};
    end else if (!tx && u_chk.model.entry_live(b, s, w)) begin
      return;
    end else begin
      line = line_of(b, s, 34'h1000 + 34'($urandom_range(tags - 1)));
    end
    // a plain miss into a live way that holds another line comes with new set, which keeps it from being
    // checked against that line's bits
    new_line = !tag_is(b, s, w, line) && (tx || (is_miss && u_chk.model.entry_live(b, s, w)));
    u_drv.push_request(line, thread, store, tx, is_miss, 3'(w), new_line);
  endfunction

  function automatic bit [31:0] snoop_ts(int far_percent);
    bit [31:0] base;
    // between the two threads, so that one holds while the other yields
    if ($urandom_range(99) < 25)
      return u_chk.model.ts[0] + 32'($signed(u_chk.model.ts[1] - u_chk.model.ts[0]) / 2);
    base = u_chk.model.ts[$urandom_range(1)];
    if ($urandom_range(99) < far_percent)
      return base + 32'h4000_0000 + $urandom_range(255);
    if ($urandom_range(99) < 3)
      return base ^ 32'h8000_0000;
    return base + $urandom_range(60) - 30;
  endfunction

  function automatic void random_snoop(int b, int sets, int tags, int plain_percent, int far_percent,
                                       int write_percent = 50);
    bit [39:0] line;
    bit [1:0] kind;
    bit [6:0] core;
    int roll;
    roll = $urandom_range(99);
    if (roll < 70) begin
      line = pool_line(b, sets, tags);
    end else if (roll < 85) begin
      int s, w;
      s = $urandom_range(sets - 1);
      w = $urandom_range(5);
      line = u_chk.model.tag_known[b][s][w] ? {u_chk.model.tag[b][s][w], 5'(s), 1'(b)} : pool_line(b, sets, tags);
    end else begin
      line = {$urandom, 8'($urandom)};
      line[0] = b[0];
    end
    kind[0] = $urandom_range(99) < write_percent;
    kind[1] = $urandom_range(99) < plain_percent;
    do core = 7'($urandom); while (core == core_strap);
    u_drv.push_snoop(line, kind, core, snoop_ts(far_percent));
  endfunction

  // the core answers an abort with an end command and then begins again
  function automatic void random_command(int percent);
    bit thread;
    int roll;
    if (u_drv.command_queue.size() > 0 || u_chk.model.pending_commands.size() > 0)
      return;
    thread = $urandom_range(1);
    roll = $urandom_range(99);
    case (u_chk.model.state[thread])
      THREAD_DOOMED: begin
        if (roll < 50)
          u_drv.push_command(roll < 35 ? OP_COMMIT : OP_ABORT, thread, 0);
      end
      THREAD_IDLE: begin
        if (roll < 30)
          u_drv.push_command(OP_BEGIN, thread, next_ts());
        else if (roll < 31)
          u_drv.push_command(roll % 2 ? OP_COMMIT : OP_ABORT, thread, 0);
      end
      default: begin
        if ($urandom_range(999) < percent * 10) begin
          if (roll < 75)
            u_drv.push_command(OP_COMMIT, thread, 0);
          else if (roll < 87)
            u_drv.push_command(OP_ABORT, thread, 0);
          else if (roll < 95)
            u_drv.push_command(OP_BEGIN, thread, next_ts());
          else
            u_drv.push_command(OP_RESERVED, thread, $urandom);
        end
      end
    endcase
  endfunction

  function automatic bit [31:0] next_ts();
    ts_clock = ts_clock + $urandom_range(25);
    if ($urandom_range(999) < 5)
      ts_clock = ts_clock + 32'h4000_0000;
    return ts_clock;
  endfunction

  // register reads in the background of traffic, checked over the access window
  bit traffic_done = 1'b0;

  task automatic background_reads();
    bit [11:0] regs[12];
    bit [31:0] value;
    regs = '{REG_ID, REG_CTRL, REG_BACKOFF, REG_SNOOP_NACKS, REG_L2_NACKS, REG_ABORTS_T0, REG_ABORTS_T1,
             REG_COMMITS_T0, REG_COMMITS_T1, REG_REFUSALS, REG_PARITY_ERRORS, REG_STATUS};
    while (!traffic_done) begin
      bit [11:0] addr;
      longint from_cycle;
      repeat ($urandom_range(40, 10)) @(posedge clk_fabric);
      if (traffic_done || u_chk.in_reset || u_chk.reset_pending || rst_mesh_n !== 1'b1)
        continue;
      addr = regs[$urandom_range(11)];
      from_cycle = u_chk.cycle;
      reg_access(1'b0, addr, 32'd0, value, 3'd2, 1'b0);
      // an access that a mesh reset overlapped may end either way
      if (u_chk.last_reset_edge < from_cycle && !u_chk.reset_pending && !u_chk.in_reset)
        u_chk.check_read(addr, value, from_cycle, u_chk.cycle);
    end
  endtask

  // cases: MSHR and L2
  task automatic case_r1_merged_miss();
    bit [39:0] x, y;
    int entry;
    u_chk.begin_case("r1_merged_miss");
    reset_all();
    x = line_of(0, 3, 34'h100);
    y = line_of(1, 4, 34'h200);
    command(OP_BEGIN, 0, 32'd1);
    command(OP_BEGIN, 1, 32'd5);
    mark(0, y, 0, 1'b1, 1'b1);
    miss(1, x, 1, 1'b0, 1'b1, 1'b1);
    wait_issue(x, entry);
    miss(0, x, 2, 1'b0, 1'b1, 1'b1);
    step(4);
    // the slice holding X for an older remote transaction nacks the request, which carried ts 5
    l2_reply(x, FILL_NACK, 32'd3, OLDER_CORE);
    step(4);
    expect_thread(0, THREAD_ACTIVE);
    expect_thread(1, THREAD_ACTIVE);
    // the reissue carries thread 0's ts 1
    wait_issue(x, entry, 300);
    snoop(y, SNOOP_TX_WRITE, OLDER_CORE, 32'd3);
    step(6);
    expect_thread(0, THREAD_ACTIVE);
    l2_reply(x, FILL_EXCLUSIVE);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    settle();
    if (case_nacks() == 0)
      u_chk.fail("scenario: the snoop to Y was not nacked");
    u_chk.end_case();
  endtask

  bit [39:0] filled[$];

  task automatic fill_mshr(bit thread, int count, int first_way = 0, bit tx = 1'b1);
    filled.delete();
    for (int i = 0; i < count; i++) begin
      int way;
      filled.push_back(fresh_line(i % 2));
      way = (first_way + i) % 6;
      miss(thread, filled[i], way, 1'b0, tx, tx && !tag_is(i % 2, filled[i][5:1], way, filled[i]));
    end
  endtask

  task automatic case_r2_full_mshr(string name = "r2_full_mshr");
    bit [39:0] z;
    u_chk.begin_case(name);
    reset_all();
    command(OP_BEGIN, 0, 32'd30);
    command(OP_BEGIN, 1, 32'd10);
    // thread 0 takes all it may, and its next misses are refused
    fill_mshr(0, u_chk.entries - 4 + 2);
    step(8);
    // nacks from an older requester start the backoff of every entry
    for (int i = 0; i < 6; i++) begin
      if (u_l2.outstanding.size() > 0)
        void'(u_l2.reply(u_l2.outstanding[0].line, FILL_NACK, 32'd5, OLDER_CORE));
      step();
    end
    // the older thread misses into its reserve, then past it, and marks
    z = line_of(0, 9, 34'h300);
    fill_mshr(1, 5, 3);
    u_drv.push_request(fresh_line(1), 0, 1'b0, 1'b1, 1'b1, 3'd1, 1'b1);
    u_drv.push_request(z, 1, 1'b1, 1'b1, 1'b0, 3'd5, 1'b1);
    step();
    step(6);
    snoop(z, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd20);
    step(6);
    expect_thread(1, THREAD_ACTIVE);
    snoop(z, SNOOP_TX_WRITE, OLDER_CORE, 32'd5);
    step(6);
    expect_thread(1, THREAD_DOOMED, CAUSE_CONFLICT);
    if (u_chk.model.stat_refusals - refusals_at_start < 3)
      u_chk.fail("scenario: fewer refusals than the case intends");
    command(OP_ABORT, 0);
    command(OP_COMMIT, 1);
    u_l2.reply_all(FILL_EXCLUSIVE);
    settle(2000);
    u_chk.end_case();
  endtask

  task automatic case_r5_read_sharing();
    bit [39:0] x, y;
    int entry;
    u_chk.begin_case("r5_read_sharing");
    reset_all();
    x = line_of(1, 7, 34'h400);
    y = line_of(0, 7, 34'h401);
    command(OP_BEGIN, 0, 32'd100);
    miss(0, x, 0, 1'b0, 1'b1, 1'b1);
    mark(0, y, 1, 1'b0, 1'b1);
    wait_issue(x, entry);
    snoop(x, SNOOP_TX_READ, YOUNGER_CORE, 32'd200);
    snoop(x, SNOOP_TX_READ, OLDER_CORE, 32'd50);
    snoop(y, SNOOP_TX_READ, OLDER_CORE, 32'd50);
    snoop(y, SNOOP_TX_READ, YOUNGER_CORE, 32'd200);
    step(6);
    expect_thread(0, THREAD_ACTIVE);
    if (case_nacks() != 0)
      u_chk.fail("scenario: read sharing gave a nack");
    // a write to the line of the load miss does conflict
    snoop(x, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd200);
    step(6);
    expect_thread(0, THREAD_ACTIVE);
    l2_reply(x, FILL_SHARED);
    command(OP_COMMIT, 0);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_c2_store_joins_load();
    bit [39:0] x;
    int entry;
    u_chk.begin_case("c2_store_joins_load");
    reset_all();
    x = line_of(0, 12, 34'h500);
    command(OP_BEGIN, 0, 32'd100);
    command(OP_BEGIN, 1, 32'd90);
    miss(0, x, 0, 1'b0, 1'b1, 1'b1);
    wait_issue(x, entry);
    // the store joins the issued load
    miss(1, x, 1, 1'b1, 1'b1, 1'b1);
    step(5);
    l2_reply(x, FILL_SHARED);
    step(6);
    if (u_chk.model.find_entry(x) < 0)
      u_chk.fail("scenario: the entry left with a store waiting");
    // reissued as a store with thread 1's ts
    wait_issue(x, entry);
    l2_reply(x, FILL_EXCLUSIVE);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_c4_refusal_burst(string name = "c4_refusal_burst");
    u_chk.begin_case(name);
    reset_all();
    command(OP_BEGIN, 0, 32'd100);
    command(OP_BEGIN, 1, 32'd200);
    fill_mshr(0, u_chk.entries - 4);
    fill_mshr(1, 4);
    step(8);
    // the core stops taking notes while both banks miss every cycle
    u_drv.note_ready_percent = 0;
    u_drv.fill_ready_percent = 0;
    for (int i = 0; i < 24; i++) begin
      u_drv.push_request(fresh_line(0), i % 2, i % 3 == 0, i % 4 != 0, 1'b1, 3'(i % 6), i % 4 != 0);
      u_drv.push_request(fresh_line(1), (i + 1) % 2, 1'b0, 1'b1, 1'b1, 3'(i % 6), 1'b1);
      step();
    end
    u_drv.push_command(OP_ABORT, 0, 0);
    step(20);
    u_drv.note_ready_percent = 100;
    u_drv.fill_ready_percent = 100;
    step(4);
    reg_check(REG_REFUSALS);
    u_l2.reply_all(FILL_EXCLUSIVE);
    command(OP_COMMIT, 1);
    settle(2000);
    reg_check(REG_REFUSALS);
    u_chk.end_case();
  endtask

  // cases: ordering
  task automatic case_r3_commit_vs_snoop(int offset, string name = "r3_commit_vs_snoop");
    bit [39:0] x;
    u_chk.begin_case(name);
    reset_all();
    x = line_of(1, 5, 34'h600);
    command(OP_BEGIN, 0, 32'd100);
    mark(0, x, 2, 1'b1, 1'b1);
    step(4);
    sequence_at(offset, x, SNOOP_TX_WRITE, OLDER_CORE, 32'd50, OP_COMMIT, 0, 32'd0);
    step(8);
    settle();
    u_chk.end_case();
  endtask

  // a snoop in cycle c and a command in cycle c + offset
  task automatic sequence_at(int offset, bit [39:0] line, bit [1:0] kind, bit [6:0] core, bit [31:0] ts,
                             int op, bit thread, bit [31:0] cmd_ts);
    if (offset < 0) begin
      u_drv.push_command(op, thread, cmd_ts);
      step(-offset);
      u_drv.push_snoop(line, kind, core, ts);
      step();
    end else begin
      u_drv.push_snoop(line, kind, core, ts);
      if (offset == 0)
        u_drv.push_command(op, thread, cmd_ts);
      step();
      if (offset > 0) begin
        step(offset - 1);
        u_drv.push_command(op, thread, cmd_ts);
        step();
      end
    end
    if (u_drv.command_cycle - u_drv.snoop_cycle[line[0]] != offset)
      u_chk.fail($sformatf("scenario: command %0d cycles after the snoop, case asks %0d",
                           u_drv.command_cycle - u_drv.snoop_cycle[line[0]], offset));
  endtask

  task automatic case_r4_begin_vs_snoop(int offset, string name = "r4_begin_vs_snoop");
    bit [39:0] x;
    u_chk.begin_case(name);
    reset_all();
    x = line_of(0, 6, 34'h700);
    command(OP_BEGIN, 0, 32'd1000);
    mark(0, x, 3, 1'b1, 1'b1);
    command(OP_COMMIT, 0);
    step(4);
    // the new transaction marks X right after its begin, while snoops to X are in flight
    if (offset <= 0) begin
      u_drv.push_command(OP_BEGIN, 0, 32'd2000);
      step();
      u_drv.push_request(x, 0, 1'b1, 1'b1, 1'b0, 3'd3, 1'b0);
      if (-offset - 1 > 0)
        step(-offset - 1);
      u_drv.push_snoop(x, SNOOP_TX_WRITE, OLDER_CORE, 32'd1500);
      step();
      u_drv.push_snoop(x, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd2500);
      step();
    end else begin
      u_drv.push_snoop(x, SNOOP_TX_WRITE, OLDER_CORE, 32'd1500);
      step(offset);
      u_drv.push_command(OP_BEGIN, 0, 32'd2000);
      u_drv.push_snoop(x, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd2500);
      step();
      u_drv.push_request(x, 0, 1'b1, 1'b1, 1'b0, 3'd3, 1'b0);
      step();
    end
    step(8);
    command(OP_COMMIT, 0);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_abort_vs_snoop(int offset, string name);
    bit [39:0] x;
    u_chk.begin_case(name);
    reset_all();
    x = line_of(1, 8, 34'h800);
    command(OP_BEGIN, 1, 32'd300);
    command(OP_BEGIN, 0, 32'd100);
    mark(1, x, 4, 1'b0, 1'b1);
    mark(0, x, 4, 1'b1, 1'b0);
    step(4);
    sequence_at(offset, x, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd200, OP_ABORT, 0, 32'd0);
    step(8);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  // a mark in cycle c + offset against a conflicting snoop in cycle c
  task automatic case_mark_vs_snoop(int offset, string name);
    bit [39:0] x;
    u_chk.begin_case(name);
    reset_all();
    x = line_of(0, 10, 34'h900);
    command(OP_BEGIN, 0, 32'd100);
    command(OP_BEGIN, 1, 32'd150);
    mark(0, line_of(0, 10, 34'h901), 1, 1'b0, 1'b1);
    step(4);
    if (offset < 0) begin
      u_drv.push_request(x, 1, 1'b1, 1'b1, 1'b0, 3'd5, 1'b1);
      step(-offset);
      u_drv.push_snoop(x, SNOOP_TX_READ, YOUNGER_CORE, 32'd400);
      step();
    end else begin
      u_drv.push_snoop(x, SNOOP_TX_READ, YOUNGER_CORE, 32'd400);
      if (offset == 0)
        u_drv.push_request(x, 1, 1'b1, 1'b1, 1'b0, 3'd5, 1'b1);
      step();
      if (offset > 0) begin
        step(offset - 1);
        u_drv.push_request(x, 1, 1'b1, 1'b1, 1'b0, 3'd5, 1'b1);
        step();
      end
    end
    step(8);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  // replacing mark on way 2 in cycle c + offset, snoop to the old line in cycle c
  task automatic case_r6_replacing_mark(int offset, string name = "r6_replacing_mark");
    bit [39:0] y, z;
    u_chk.begin_case(name);
    reset_all();
    y = line_of(1, 11, 34'hA00);
    z = line_of(1, 11, 34'hA01);
    command(OP_BEGIN, 0, 32'd100);
    mark(0, y, 2, 1'b0, !tag_is(1, 11, 2, y));
    command(OP_COMMIT, 0);
    command(OP_BEGIN, 1, 32'd100);
    command(OP_BEGIN, 0, 32'd90);
    mark(0, line_of(1, 11, 34'hA02), 3, 1'b1, 1'b1);
    step(4);
    if (offset < 0) begin
      u_drv.push_request(z, 1, 1'b1, 1'b1, 1'b0, 3'd2, 1'b1);
      step(-offset);
      u_drv.push_snoop(y, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd400);
      step();
    end else begin
      u_drv.push_snoop(y, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd400);
      if (offset == 0)
        u_drv.push_request(z, 1, 1'b1, 1'b1, 1'b0, 3'd2, 1'b1);
      step();
      if (offset > 0) begin
        step(offset - 1);
        u_drv.push_request(z, 1, 1'b1, 1'b1, 1'b0, 3'd2, 1'b1);
        step();
      end
    end
    step(8);
    expect_thread(1, THREAD_ACTIVE);
    if (case_nacks() != 0)
      u_chk.fail("scenario: the snoop to the replaced line was nacked");
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  // cases: resets
  task automatic case_r7_first_snoop_after_reset();
    bit [39:0] x;
    u_chk.begin_case("r7_first_snoop_after_reset");
    reset_all();
    x = line_of(0, 2, 34'hB00);
    command(OP_BEGIN, 0, 32'd100);
    mark(0, x, 0, 1'b1, !tag_is(0, 2, 0, x));
    step(4);
    fork
      mesh_reset();
      begin
        step(3);
        // queued while the readies are low, so they go in the first cycle with the readies high
        u_drv.push_snoop(x, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd200);
        u_drv.push_snoop(line_of(1, 2, 34'hB01), SNOOP_TX_READ, OLDER_CORE, 32'd50);
        u_drv.push_request(line_of(0, 2, 34'hB02), 0, 1'b0, 1'b0, 1'b1, 3'd1, 1'b0);
        u_drv.push_request(line_of(1, 2, 34'hB03), 1, 1'b1, 1'b0, 1'b0, 3'd1, 1'b0);
        u_drv.push_command(OP_BEGIN, 1, 32'd300);
      end
    join
    wait_ready();
    step(2);
    if (u_drv.snoop_cycle[0] != u_chk.ready_cycle || u_drv.snoop_cycle[1] != u_chk.ready_cycle ||
        u_drv.request_cycle[0] != u_chk.ready_cycle || u_drv.request_cycle[1] != u_chk.ready_cycle)
      u_chk.fail($sformatf("scenario: snoops and requests accepted in cycles %0d %0d %0d %0d, readies rose in %0d",
                           u_drv.snoop_cycle[0], u_drv.snoop_cycle[1], u_drv.request_cycle[0],
                           u_drv.request_cycle[1], u_chk.ready_cycle));
    settle();
    u_l2.reply_all(FILL_EXCLUSIVE);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_r8_reset_with_misses(string name = "r8_reset_with_misses");
    bit [31:0] value;
    u_chk.begin_case(name);
    reset_all();
    command(OP_BEGIN, 0, 32'd100);
    command(OP_BEGIN, 1, 32'd200);
    fill_mshr(0, u_chk.entries / 2, 0, 1'b1);
    fill_mshr(1, u_chk.entries / 2, 3, 1'b0);
    step(20);
    if (u_l2.outstanding.size() != u_chk.entries)
      u_chk.fail($sformatf("scenario: %0d misses outstanding, case wants %0d", u_l2.outstanding.size(), u_chk.entries));
    mesh_reset();
    wait_ready();
    settle();
    reg_check(REG_STATUS);
    // the core replays its misses after the reset notes
    command(OP_BEGIN, 0, 32'd300);
    fill_mshr(0, 4, 0, 1'b1);
    fill_mshr(1, 4, 0, 1'b0);
    step(20);
    u_l2.reply_all(FILL_EXCLUSIVE);
    command(OP_COMMIT, 0);
    settle();
    reg_check(REG_STATUS);
    u_chk.end_case();
  endtask

  task automatic case_c5_reset_resend();
    bit [39:0] x, y;
    u_chk.begin_case("c5_reset_resend");
    reset_all();
    x = line_of(1, 14, 34'hC00);
    y = line_of(0, 14, 34'hC01);
    command(OP_BEGIN, 0, 32'd100);
    mark(0, x, 1, 1'b1, !tag_is(1, 14, 1, x));
    miss(1, y, 0, 1'b0, 1'b0, 1'b0);
    step(10);
    // snoop in cycle 0, reset asserted in cycle 1: no response
    u_drv.push_snoop(x, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd300);
    step();
    mesh_reset();
    wait_ready();
    // the mesh stop resends, the core replays its plain load miss
    u_drv.push_snoop(x, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd300);
    miss(1, y, 0, 1'b0, 1'b0, 1'b0);
    step(10);
    l2_reply(y, FILL_SHARED);
    settle();
    u_chk.end_case();
  endtask

  // cases: age compare
  task automatic age_probe(bit [31:0] local_ts, bit [31:0] remote_ts, bit [6:0] core, bit [39:0] line, int way);
    command(OP_BEGIN, 0, local_ts);
    mark(0, line, way, 1'b1, !tag_is(line[0], line[5:1], way, line));
    step(4);
    snoop(line, SNOOP_TX_WRITE, core, remote_ts);
    step(6);
    command(OP_COMMIT, 0);
    step(4);
  endtask

  task automatic case_r9_wraparound();
    bit [39:0] x, y;
    int entry;
    u_chk.begin_case("r9_wraparound");
    reset_all();
    x = line_of(0, 20, 34'hD00);
    // across the wrap: younger, then older
    age_probe(32'hFFFF_FFF0, 32'h0000_0010, YOUNGER_CORE, x, 0);
    age_probe(32'hFFFF_FFF0, 32'hFFFF_FFE0, YOUNGER_CORE, x, 0);
    age_probe(32'h0000_0010, 32'hFFFF_FFF0, YOUNGER_CORE, x, 0);
    // 2^30 ahead aborts with cause age, one less does not
    age_probe(32'h1000_0000, 32'h5000_0000, YOUNGER_CORE, x, 0);
    age_probe(32'h1000_0000, 32'h4FFF_FFFF, YOUNGER_CORE, x, 0);
    age_probe(32'hF000_0000, 32'h3000_0000, YOUNGER_CORE, x, 0);
    // 2^31 apart and equal: the core id decides
    age_probe(32'h0000_0000, 32'h8000_0000, OLDER_CORE, x, 0);
    age_probe(32'h0000_0000, 32'h8000_0000, YOUNGER_CORE, x, 0);
    age_probe(32'h8000_0000, 32'h0000_0000, OLDER_CORE, x, 0);
    age_probe(32'h1234_5678, 32'h1234_5678, OLDER_CORE, x, 0);
    age_probe(32'h1234_5678, 32'h1234_5678, YOUNGER_CORE, x, 0);
    // an age abort needs no conflict
    command(OP_BEGIN, 1, 32'h2000_0000);
    snoop(line_of(1, 21, 34'hD01), SNOOP_TX_READ, YOUNGER_CORE, 32'h6000_0001);
    step(6);
    expect_thread(1, THREAD_DOOMED, CAUSE_AGE);
    command(OP_COMMIT, 1);
    // local threads: equal ts, thread 0 is older
    command(OP_BEGIN, 0, 32'd500);
    command(OP_BEGIN, 1, 32'd500);
    mark(0, x, 0, 1'b1, 1'b0);
    mark(1, x, 0, 1'b0, 1'b0);
    step(6);
    expect_thread(1, THREAD_DOOMED, CAUSE_LOCAL);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    // a nacker 2^30 ahead
    y = line_of(1, 22, 34'hD02);
    command(OP_BEGIN, 0, 32'h0100_0000);
    miss(0, y, 0, 1'b0, 1'b1, 1'b1);
    l2_reply(y, FILL_NACK, 32'h4100_0000, YOUNGER_CORE);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_AGE);
    wait_issue(y, entry, 300);
    l2_reply(y, FILL_EXCLUSIVE);
    command(OP_COMMIT, 0);
    settle();
    u_chk.end_case();
  endtask

  // cases: conflicts on the mark path
  task automatic case_c1_passed_snoop();
    bit [39:0] x;
    u_chk.begin_case("c1_passed_snoop");
    reset_all();
    x = line_of(1, 15, 34'hE00);
    command(OP_BEGIN, 1, 32'd100);
    mark(1, line_of(1, 15, 34'hE01), 1, 1'b0, 1'b1);
    // the write snoop passes X while it is unmarked, then a load hits X within eight cycles
    for (int gap = 1; gap <= 10; gap++) begin
      command(OP_BEGIN, 0, 32'd200 + gap);
      mark(0, line_of(1, 15, 34'hE02), 2, 1'b0, !tag_is(1, 15, 2, line_of(1, 15, 34'hE02)));
      step(4);
      u_drv.push_snoop(x, (gap % 2) ? SNOOP_TX_WRITE : SNOOP_TX_READ, OLDER_CORE, 32'd50);
      step(gap);
      u_drv.push_request(x, 0, (gap % 4) == 0, 1'b1, 1'b0, 3'd0, !tag_is(1, 15, 0, x));
      step(8);
      command(OP_COMMIT, 0);
    end
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_c3_plain_access();
    bit [39:0] x, y, z;
    int entry;
    u_chk.begin_case("c3_plain_access");
    reset_all();
    x = line_of(0, 16, 34'hF00);
    y = line_of(1, 16, 34'hF01);
    z = line_of(0, 17, 34'hF02);
    // a plain store of thread 1 into thread 0's read set
    command(OP_BEGIN, 0, 32'd100);
    mark(0, x, 0, 1'b0, !tag_is(0, 16, 0, x));
    plain(1, x, 0, 1'b1);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_LOCAL);
    command(OP_COMMIT, 0);
    // a plain load of an idle thread 1 into thread 0's write set
    command(OP_BEGIN, 0, 32'd110);
    mark(0, x, 0, 1'b1, 1'b0);
    plain(1, x, 0, 1'b0);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_LOCAL);
    command(OP_COMMIT, 0);
    // a plain remote snoop aborts whatever its ts
    command(OP_BEGIN, 0, 32'd120);
    mark(0, y, 1, 1'b0, !tag_is(1, 16, 1, y));
    snoop(y, SNOOP_PLAIN_WRITE, YOUNGER_CORE, 32'h7000_0000);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_CONFLICT);
    command(OP_COMMIT, 0);
    command(OP_BEGIN, 0, 32'd130);
    mark(0, y, 1, 1'b1, 1'b0);
    snoop(y, SNOOP_PLAIN_READ, OLDER_CORE, 32'd0);
    snoop(line_of(1, 18, 34'hF05), SNOOP_PLAIN_READ, OLDER_CORE, 32'hC000_0000);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_CONFLICT);
    command(OP_COMMIT, 0);
    // a plain store miss meets thread 0's transactional load miss
    command(OP_BEGIN, 0, 32'd140);
    miss(0, z, 2, 1'b0, 1'b1, 1'b1);
    wait_issue(z, entry);
    miss(1, z, 3, 1'b1, 1'b0, 1'b0);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_LOCAL);
    l2_reply(z, FILL_SHARED);
    wait_issue(z, entry);
    l2_reply(z, FILL_EXCLUSIVE);
    command(OP_ABORT, 0);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_capacity_abort();
    bit [39:0] a, b, c;
    u_chk.begin_case("capacity_abort");
    reset_all();
    a = line_of(1, 19, 34'h1100);
    b = line_of(1, 19, 34'h1101);
    c = line_of(1, 19, 34'h1102);
    command(OP_BEGIN, 0, 32'd100);
    command(OP_BEGIN, 1, 32'd200);
    mark(0, a, 4, 1'b0, !tag_is(1, 19, 4, a));
    step(2);
    // thread 1 places B over A
    mark(1, b, 4, 1'b1, 1'b1);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_CAPACITY);
    expect_thread(1, THREAD_ACTIVE);
    snoop(a, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd300);
    snoop(b, SNOOP_TX_READ, YOUNGER_CORE, 32'd300);
    step(6);
    // thread 1 places C over its own B
    mark(1, c, 4, 1'b0, 1'b1);
    step(6);
    expect_thread(1, THREAD_DOOMED, CAUSE_CAPACITY);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  // a new line placed by a thread outside a transaction still replaces the way
  task automatic case_tag_write_any_state();
    bit [39:0] a, b, c;
    u_chk.begin_case("tag_write_any_state");
    reset_all();
    a = line_of(0, 13, 34'h1D00);
    b = line_of(0, 13, 34'h1D01);
    c = line_of(0, 13, 34'h1D02);
    // thread 0 is doomed by the reset, thread 1 marks A with its first mark
    command(OP_BEGIN, 1, 32'd100);
    mark(0, a, 3, 1'b0, !tag_is(0, 13, 3, a));
    step(4);
    mark(1, a, 3, 1'b0, 1'b0);
    step(4);
    // the doomed thread places B over A: thread 1 loses A to capacity
    mark(0, b, 3, 1'b1, 1'b1);
    step(6);
    expect_thread(1, THREAD_DOOMED, CAUSE_CAPACITY);
    command(OP_COMMIT, 1);
    // thread 1 marks B with new 0, so a write snoop to B finds it
    command(OP_BEGIN, 1, 32'd200);
    mark(1, b, 3, 1'b0, 1'b0);
    step(4);
    snoop(b, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd300);
    step(6);
    if (case_nacks() != 1)
      u_chk.fail("scenario: the snoop to B was not nacked");
    // an idle thread places C the same way
    command(OP_COMMIT, 1);
    command(OP_COMMIT, 0);
    mark(0, c, 3, 1'b0, 1'b1);
    command(OP_BEGIN, 1, 32'd400);
    mark(1, c, 3, 1'b1, 1'b0);
    step(4);
    snoop(c, SNOOP_TX_READ, YOUNGER_CORE, 32'd500);
    step(6);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  // the Murphi counterexamples, with the core sending the plain access that hits a line in the other
  // thread's transaction
  task automatic case_mc_plain_waiter();
    bit [39:0] x;
    u_chk.begin_case("mc_plain_waiter");
    reset_all();
    x = line_of(1, 3, 34'h1E00);
    command(OP_BEGIN, 0, 32'd1);
    miss(1, x, 0, 1'b0, 1'b0, 1'b0);
    miss(0, x, 1, 1'b1, 1'b1, !tag_is(1, 3, 1, x));
    l2_reply(x, FILL_EXCLUSIVE);
    step(6);
    // thread 1's load now reads the line that thread 0 writes
    plain(1, x, 1, 1'b0);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_LOCAL);
    command(OP_COMMIT, 0);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_mc_upgrade_miss();
    bit [39:0] x;
    int entry;
    u_chk.begin_case("mc_upgrade_miss");
    reset_all();
    x = line_of(0, 4, 34'h1E10);
    command(OP_BEGIN, 1, 32'd0);
    miss(1, x, 2, 1'b0, 1'b1, !tag_is(0, 4, 2, x));
    l2_reply(x, FILL_SHARED);
    step(6);
    // thread 0 stores to the shared line: the plain access, then the upgrade miss
    plain(0, x, 2, 1'b1);
    miss(0, x, 2, 1'b1, 1'b0, 1'b0);
    step(6);
    expect_thread(1, THREAD_DOOMED, CAUSE_LOCAL);
    wait_issue(x, entry);
    l2_reply(x, FILL_EXCLUSIVE);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_mc_plain_store_pending();
    bit [39:0] x;
    int entry;
    u_chk.begin_case("mc_plain_store_pending");
    reset_all();
    x = line_of(1, 5, 34'h1E20);
    command(OP_BEGIN, 1, 32'd0);
    miss(0, x, 3, 1'b0, 1'b0, 1'b0);
    l2_reply(x, FILL_SHARED);
    step(6);
    // the store upgrade is pending while thread 1 starts reading the line
    miss(0, x, 3, 1'b1, 1'b0, 1'b0);
    mark(1, x, 3, 1'b0, !tag_is(1, 5, 3, x));
    wait_issue(x, entry);
    l2_reply(x, FILL_EXCLUSIVE);
    step(6);
    expect_thread(1, THREAD_ACTIVE);
    // the store performs: a plain access to a line of thread 1's read set
    plain(0, x, 3, 1'b1);
    step(6);
    expect_thread(1, THREAD_DOOMED, CAUSE_LOCAL);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  // thread 0 stores to X, which thread 1 read in its transaction, with only the upgrade miss (new 0) and
  // no separate plain access; variant 0 is a plain store, 1 a younger and 2 an older transactional one
  task automatic case_mc_p2_upgrade_store();
    bit [39:0] x;
    int entry;
    u_chk.begin_case("mc_p2_upgrade_store");
    reset_all();
    for (int bank = 0; bank < 2; bank++) begin
      for (int variant = 0; variant < 3; variant++) begin
        x = line_of(bank, 9, 34'h1F40 + 34'(bank * 4 + variant));
        command(OP_BEGIN, 1, 32'd100);
        if (variant != 0)
          command(OP_BEGIN, 0, (variant == 1) ? 32'd200 : 32'd50);
        mark(1, x, 2, 1'b0, !tag_is(bank, 9, 2, x));
        step(4);
        miss(0, x, 2, 1'b1, variant != 0, 1'b0);
        step(6);
        if (variant == 1) begin
          expect_thread(0, THREAD_DOOMED, CAUSE_LOCAL);
          expect_thread(1, THREAD_ACTIVE);
        end else begin
          expect_thread(1, THREAD_DOOMED, CAUSE_LOCAL);
          if (variant == 2)
            expect_thread(0, THREAD_ACTIVE);
        end
        wait_issue(x, entry);
        l2_reply(x, FILL_EXCLUSIVE);
        command(OP_COMMIT, 1);
        if (variant != 0)
          command(OP_COMMIT, 0);
        settle();
      end
    end
    u_chk.end_case();
  endtask

  // thread 1's first transaction reads X at cycle 1 and ends in the snoop's lookup window; the snoop of
  // cycle 5 must not charge its bits or MSHR flag to the transaction begun in cycle begin_at
  typedef enum int {ENDS_BY_BEGIN, ENDS_BY_COMMIT, ENDS_BY_ABORT, ENDS_BY_LOCAL} first_end_e;

  task automatic case_mc_q1_begin_in_window(string name, first_end_e ending, int bank, bit first_miss,
                                            int end_at = 3, int begin_at = 4, bit younger = 1'b0);
    localparam int SNOOP_AT = 5;
    bit [39:0] x;
    longint start;
    int entry;
    u_chk.begin_case(name);
    reset_all();
    x = line_of(bank, 7, 34'h1F80 + 34'(miss_serial));
    miss_serial++;
    start = -1;
    for (int cycle = 0; cycle <= SNOOP_AT + 1; cycle++) begin
      if (cycle == 0)
        u_drv.push_command(OP_BEGIN, 1, 32'd100);
      if (cycle == 1)
        u_drv.push_request(x, 1, 1'b0, 1'b1, first_miss, 3'd0, !tag_is(bank, 7, 0, x));
      if (cycle == end_at && ending == ENDS_BY_COMMIT)
        u_drv.push_command(OP_COMMIT, 1, 32'd0);
      if (cycle == end_at && ending == ENDS_BY_ABORT)
        u_drv.push_command(OP_ABORT, 1, 32'd0);
      if (cycle == end_at && ending == ENDS_BY_LOCAL)
        u_drv.push_request(x, 0, 1'b1, 1'b0, 1'b0, 3'd0, 1'b0);
      if (cycle == begin_at)
        u_drv.push_command(OP_BEGIN, 1, 32'd100);
      if (cycle == SNOOP_AT)
        u_drv.push_snoop(x, SNOOP_TX_WRITE, younger ? YOUNGER_CORE : OLDER_CORE, younger ? 32'd150 : 32'd50);
      step();
      if (cycle == 0)
        start = u_drv.command_cycle;
    end
    if (start != u_drv.cycle - SNOOP_AT - 1 || u_drv.command_cycle - start != begin_at ||
        u_drv.snoop_cycle[bank] - start != SNOOP_AT ||
        u_drv.request_cycle[bank] - start != ((ending == ENDS_BY_LOCAL) ? end_at : 1))
      u_chk.fail($sformatf("scenario: begin at %0d, last command %0d, request %0d and snoop %0d cycles later",
                           start, u_drv.command_cycle - start, u_drv.request_cycle[bank] - start,
                           u_drv.snoop_cycle[bank] - start));
    step(8);
    expect_thread(1, THREAD_ACTIVE);
    if (case_nacks() != 0)
      u_chk.fail("scenario: the snoop was nacked");
    command(OP_COMMIT, 1);
    if (first_miss) begin
      wait_issue(x, entry);
      l2_reply(x, FILL_SHARED);
    end
    settle();
    u_chk.end_case();
  endtask

  task automatic cases_mc_q1_variants();
    string endings[4] = '{"begin", "commit", "abort", "local"};
    string accesses[2] = '{"hit", "miss"};
    for (int ending = 0; ending < 4; ending++)
      for (int bank = 0; bank < 2; bank++)
        for (int first_miss = 0; first_miss < 2; first_miss++)
          if (ending != 0 || bank != 0 || first_miss != 0)
            case_mc_q1_begin_in_window($sformatf("mc_q1_%s_b%0d_%s", endings[ending], bank, accesses[first_miss]),
                                       first_end_e'(ending), bank, first_miss[0]);
    // the second begin before, inside and after the lookup window
    for (int begin_at = 2; begin_at <= 6; begin_at++)
      if (begin_at != 4)
        case_mc_q1_begin_in_window($sformatf("mc_q1_begin_at%0d", begin_at), ENDS_BY_BEGIN, 0, 1'b0, 3, begin_at);
    case_mc_q1_begin_in_window("mc_q1_local_with_begin", ENDS_BY_LOCAL, 0, 1'b0, 4, 4);
    // a younger requester would be nacked by stale bits
    for (int ending = 0; ending < 4; ending++)
      case_mc_q1_begin_in_window($sformatf("mc_q1_younger_%s", endings[ending]), first_end_e'(ending), 1, 1'b1,
                                 3, 4, 1'b1);
  endtask

  task automatic case_parity_abort();
    bit [39:0] a, other;
    bit [31:0] value;
    u_chk.begin_case("parity_abort");
    reset_all();
    a = line_of(0, 23, 34'h1200);
    other = line_of(0, 23, 34'h1299);
    reg_write(REG_CTRL, 32'h7);
    reg_check(REG_CTRL);
    command(OP_BEGIN, 0, 32'd100);
    mark(0, a, 5, 1'b0, 1'b1);
    step(6);
    reg_check(REG_CTRL);
    // any line of the set hits the bad way: a younger writer is nacked, an older one aborts
    snoop(other, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd200);
    step(6);
    expect_thread(0, THREAD_ACTIVE);
    snoop(other, SNOOP_TX_READ, YOUNGER_CORE, 32'd200);
    snoop(other, SNOOP_TX_WRITE, OLDER_CORE, 32'd50);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_CONFLICT);
    command(OP_COMMIT, 0);
    settle();
    reg_check(REG_PARITY_ERRORS);
    // not live: no count, no conflict
    snoop(other, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd200);
    settle();
    reg_check(REG_PARITY_ERRORS);
    reg_check(REG_SNOOP_NACKS);
    // a good tag written over the bad one
    command(OP_BEGIN, 0, 32'd300);
    mark(0, a, 5, 1'b0, 1'b1);
    snoop(other, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd400);
    step(6);
    expect_thread(0, THREAD_ACTIVE);
    command(OP_COMMIT, 0);
    settle();
    reg_check(REG_PARITY_ERRORS);
    // only the next tag write takes the inverted parity, not one in the following cycle
    command(OP_BEGIN, 1, 32'd500);
    reg_write(REG_CTRL, 32'h7);
    u_drv.push_request(line_of(0, 27, 34'h1210), 1, 1'b0, 1'b1, 1'b0, 3'd2, !tag_is(0, 27, 2, line_of(0, 27, 34'h1210)));
    step();
    u_drv.push_request(line_of(1, 27, 34'h1211), 1, 1'b0, 1'b1, 1'b0, 3'd2, !tag_is(1, 27, 2, line_of(1, 27, 34'h1211)));
    step(6);
    u_drv.push_snoop(line_of(0, 27, 34'h12AA), SNOOP_TX_WRITE, YOUNGER_CORE, 32'd900);
    u_drv.push_snoop(line_of(1, 27, 34'h12AB), SNOOP_TX_WRITE, YOUNGER_CORE, 32'd900);
    step(8);
    if (case_nacks() != 2)
      u_chk.fail("scenario: the first tag write after arming did not read as bad parity");
    reg_check(REG_CTRL);
    reg_check(REG_PARITY_ERRORS);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_local_conflict();
    bit [39:0] x, y;
    int entry;
    u_chk.begin_case("local_conflict");
    reset_all();
    x = line_of(0, 24, 34'h1300);
    y = line_of(1, 24, 34'h1301);
    // store then load, the loader younger
    command(OP_BEGIN, 0, 32'd100);
    command(OP_BEGIN, 1, 32'd200);
    mark(0, x, 1, 1'b1, !tag_is(0, 24, 1, x));
    mark(1, x, 1, 1'b0, 1'b0);
    step(6);
    expect_thread(1, THREAD_DOOMED, CAUSE_LOCAL);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    // the loader older: the storer aborts
    command(OP_BEGIN, 0, 32'd300);
    command(OP_BEGIN, 1, 32'd250);
    mark(0, x, 1, 1'b1, 1'b0);
    mark(1, x, 1, 1'b0, 1'b0);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_LOCAL);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    // loads share, and a store after them conflicts
    command(OP_BEGIN, 0, 32'd400);
    command(OP_BEGIN, 1, 32'd410);
    mark(0, x, 1, 1'b0, 1'b0);
    mark(1, x, 1, 1'b0, 1'b0);
    mark(1, x, 1, 1'b1, 1'b0);
    step(6);
    expect_thread(1, THREAD_DOOMED, CAUSE_LOCAL);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    // in the MSHR: a transactional store miss, then a younger load miss joins
    command(OP_BEGIN, 0, 32'd500);
    command(OP_BEGIN, 1, 32'd510);
    miss(0, y, 2, 1'b1, 1'b1, !tag_is(1, 24, 2, y));
    miss(1, y, 3, 1'b0, 1'b1, !tag_is(1, 24, 3, y));
    step(6);
    expect_thread(1, THREAD_DOOMED, CAUSE_LOCAL);
    wait_issue(y, entry);
    l2_reply(y, FILL_EXCLUSIVE);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_cmd_states();
    u_chk.begin_case("cmd_states");
    reset_all();
    // doomed by the reset
    command(OP_COMMIT, 0);
    command(OP_ABORT, 1);
    // idle
    command(OP_COMMIT, 0);
    command(OP_ABORT, 0);
    command(OP_RESERVED, 0, 32'h1234);
    // active
    command(OP_BEGIN, 0, 32'd10);
    command(OP_RESERVED, 0, 32'h5678);
    command(OP_COMMIT, 0);
    command(OP_BEGIN, 1, 32'd20);
    command(OP_ABORT, 1);
    // begin over an open transaction, and the transaction number wraps
    for (int i = 0; i < 18; i++)
      command(OP_BEGIN, i % 2, 32'd30 + i);
    // doomed by a conflict
    mark(0, line_of(0, 25, 34'h1400), 0, 1'b1, !tag_is(0, 25, 0, line_of(0, 25, 34'h1400)));
    snoop(line_of(0, 25, 34'h1400), SNOOP_PLAIN_READ, YOUNGER_CORE, 32'd0);
    step(6);
    command(OP_BEGIN, 0, 32'd100);
    command(OP_COMMIT, 0);
    mark(1, line_of(0, 25, 34'h1400), 0, 1'b1, 1'b0);
    snoop(line_of(0, 25, 34'h1400), SNOOP_PLAIN_READ, YOUNGER_CORE, 32'd0);
    step(6);
    command(OP_ABORT, 1);
    command(OP_COMMIT, 1);
    // a commit in the same cycle as a mark of its thread comes after it
    command(OP_BEGIN, 0, 32'd200);
    u_drv.push_request(line_of(1, 25, 34'h1401), 0, 1'b0, 1'b1, 1'b0, 3'd1, !tag_is(1, 25, 1, line_of(1, 25, 34'h1401)));
    u_drv.push_command(OP_COMMIT, 0, 0);
    step(2);
    // notes held back by the core
    u_drv.note_ready_percent = 0;
    for (int i = 0; i < 6; i++)
      u_drv.push_command(i % 2 ? OP_COMMIT : OP_BEGIN, i % 3 == 0, 32'd300 + i);
    step(30);
    u_drv.note_ready_percent = 100;
    settle();
    reg_check(REG_ABORTS_T0);
    reg_check(REG_ABORTS_T1);
    reg_check(REG_COMMITS_T0);
    reg_check(REG_COMMITS_T1);
    u_chk.end_case();
  endtask

  // cases: MSHR run
  task automatic case_reservation();
    u_chk.begin_case("mshr_reservation");
    reset_all();
    command(OP_BEGIN, 0, 32'd100);
    fill_mshr(1, 2, 0, 1'b0);
    fill_mshr(0, u_chk.entries, 1, 1'b1);
    begin
      bit [39:0] first_lines[2];
      first_lines[0] = filled[0];
      first_lines[1] = filled[1];
      fill_mshr(1, 4, 2, 1'b0);
      step(8);
      reg_check(REG_STATUS);
      reg_check(REG_REFUSALS);
      // freeing two of thread 0 leaves two for thread 0, whose reserve is gone
      for (int i = 0; i < 2; i++)
        l2_reply(first_lines[i], FILL_EXCLUSIVE);
    end
    step(10);
    fill_mshr(0, 3, 0, 1'b1);
    step(8);
    reg_check(REG_STATUS);
    u_l2.reply_all(FILL_SHARED);
    command(OP_COMMIT, 0);
    settle(2000);
    u_chk.end_case();
  endtask

  task automatic case_merges();
    bit [39:0] lines[4];
    int entry;
    u_chk.begin_case("mshr_merges");
    reset_all();
    command(OP_BEGIN, 0, 32'd700);
    command(OP_BEGIN, 1, 32'd600);
    for (int i = 0; i < 4; i++)
      lines[i] = line_of(i % 2, 26 + i, 34'h1500 + 34'(i));
    // load plus load, load plus store, store plus load, plain plus transactional
    miss(0, lines[0], 0, 1'b0, 1'b1, 1'b1);
    miss(1, lines[0], 1, 1'b0, 1'b1, 1'b1);
    miss(1, lines[1], 0, 1'b0, 1'b0, 1'b0);
    miss(0, lines[1], 1, 1'b1, 1'b1, 1'b1);
    miss(1, lines[2], 0, 1'b1, 1'b1, 1'b1);
    miss(0, lines[2], 2, 1'b0, 1'b0, 1'b0);
    miss(0, lines[3], 0, 1'b0, 1'b0, 1'b0);
    miss(1, lines[3], 3, 1'b0, 1'b1, 1'b1);
    step(6);
    // nacks show the merged fields on the reissue
    for (int i = 0; i < 4; i++) begin
      wait_issue(lines[i], entry);
      l2_reply(lines[i], FILL_NACK, 32'd900, YOUNGER_CORE);
    end
    for (int i = 0; i < 4; i++) begin
      wait_issue(lines[i], entry, 300);
      l2_reply(lines[i], (i == 1) ? FILL_SHARED : FILL_EXCLUSIVE);
    end
    wait_issue(lines[1], entry, 300);
    l2_reply(lines[1], FILL_EXCLUSIVE);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_backoff_limits();
    bit [39:0] x;
    int entry;
    u_chk.begin_case("backoff_limits");
    reset_all();
    u_chk.model.backoff_log.delete();
    x = line_of(0, 28, 34'h1600);
    // small limits, then the reset values, then backoff off
    for (int setting = 0; setting < 3; setting++) begin
      if (setting == 0)
        reg_write(REG_BACKOFF, 32'h0000_0301);
      else if (setting == 1)
        reg_write(REG_BACKOFF, 32'h0000_0A02);
      else
        reg_write(REG_CTRL, 32'h1);
      miss(setting % 2, x, 0, 1'b0, 1'b0, 1'b0);
      for (int r = 0; r < 7; r++) begin
        wait_issue(x, entry, 3000);
        l2_reply(x, FILL_NACK, 32'd5, OLDER_CORE);
        step();
      end
      wait_issue(x, entry, 3000);
      l2_reply(x, FILL_EXCLUSIVE);
      settle();
    end
    reg_check(REG_L2_NACKS);
    foreach (u_chk.model.backoff_log[i])
      $display("backoff: %s", u_chk.model.backoff_log[i]);
    u_chk.end_case();
  endtask

  task automatic case_pcycle_nack();
    bit [39:0] x, y, z;
    int entry;
    u_chk.begin_case("pcycle_nack");
    reset_all();
    x = line_of(1, 29, 34'h1700);
    y = line_of(0, 29, 34'h1701);
    z = line_of(0, 30, 34'h1702);
    // thread 1 holds, thread 0 yields and sets its flag
    command(OP_BEGIN, 0, 32'd100);
    command(OP_BEGIN, 1, 32'd10);
    mark(1, x, 0, 1'b0, !tag_is(1, 29, 0, x));
    mark(0, x, 0, 1'b0, 1'b0);
    step(4);
    snoop(x, SNOOP_TX_WRITE, OLDER_CORE, 32'd50);
    step(6);
    expect_thread(0, THREAD_ACTIVE);
    if (!u_chk.model.pcycle[0])
      u_chk.fail("scenario: thread 0 has no possible-cycle flag");
    reg_check(REG_STATUS);
    // an older nacker while the flag is set aborts with cause cycle; a younger one does not
    miss(0, y, 1, 1'b0, 1'b1, 1'b1);
    l2_reply(y, FILL_NACK, 32'd150, YOUNGER_CORE);
    step(6);
    expect_thread(0, THREAD_ACTIVE);
    wait_issue(y, entry, 300);
    l2_reply(y, FILL_NACK, 32'd60, OLDER_CORE);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_CYCLE);
    // without the flag an older nacker only backs the miss off
    command(OP_BEGIN, 1, 32'd20);
    miss(1, z, 1, 1'b1, 1'b1, 1'b1);
    l2_reply(z, FILL_NACK, 32'd5, OLDER_CORE);
    step(6);
    expect_thread(1, THREAD_ACTIVE);
    // nack enable off: the holder does not nack, both abort
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    settle();
    reg_write(REG_CTRL, 32'h2);
    command(OP_BEGIN, 0, 32'd100);
    command(OP_BEGIN, 1, 32'd10);
    mark(1, x, 0, 1'b0, 1'b0);
    mark(0, x, 0, 1'b0, 1'b0);
    step(4);
    snoop(x, SNOOP_TX_WRITE, OLDER_CORE, 32'd50);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_CONFLICT);
    expect_thread(1, THREAD_DOOMED, CAUSE_CONFLICT);
    u_l2.reply_all(FILL_EXCLUSIVE);
    step(40);
    u_l2.reply_all(FILL_EXCLUSIVE);
    step(40);
    u_l2.reply_all(FILL_EXCLUSIVE);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    settle(3000);
    reg_check(REG_STATUS);
    u_chk.end_case();
  endtask

  task automatic case_ignored_fills();
    bit [39:0] x;
    int entry;
    u_chk.begin_case("ignored_fills");
    reset_all();
    x = line_of(1, 31, 34'h1800);
    miss(0, x, 0, 1'b0, 1'b0, 1'b0);
    wait_issue(x, entry);
    // reserved kind to the live entry, and every kind to entries never in use
    u_l2.push_raw(6'(entry), FILL_RESERVED);
    for (int e = u_chk.entries; e < 64; e += 5)
      u_l2.push_raw(6'(e), e % 3);
    step(20);
    l2_reply(x, FILL_EXCLUSIVE);
    settle();
    u_chk.end_case();
  endtask

  // both banks miss for one thread in one resolve cycle, at and one past the edge of the other thread's
  // reserve, with the resolve cycle before freeing one of the thread's entries, changing nothing, or
  // allocating one or two more
  task automatic case_reservation_edges();
    u_chk.begin_case("mshr_reservation_edges");
    reset_all();
    for (int t = 0; t < 2; t++) begin
      for (int prior = 0; prior < 4; prior++) begin
        for (int extra = 0; extra < 2; extra++) begin
          int owned;
          owned = u_chk.entries - 6 + extra;
          fill_mshr(!t, 2 * t, 0, 1'b0);
          fill_mshr(t, owned + (prior == 0 ? 1 : 0) - (prior >= 2 ? prior - 1 : 0), 1, 1'b0);
          step(12);
          if (prior == 0) begin
            void'(u_l2.reply(filled[0], FILL_EXCLUSIVE));
          end else if (prior >= 2) begin
            u_drv.push_request(fresh_line(0), t, 1'b0, 1'b0, 1'b1, 3'd4, 1'b0);
            if (prior == 3)
              u_drv.push_request(fresh_line(1), t, 1'b0, 1'b0, 1'b1, 3'd4, 1'b0);
          end
          step();
          u_drv.push_request(fresh_line(0), t, 1'b0, 1'b0, 1'b1, 3'd2, 1'b0);
          u_drv.push_request(fresh_line(1), t, 1'b1, 1'b0, 1'b1, 3'd3, 1'b0);
          step(8);
          if (u_chk.model.stat_refusals - refusals_at_start != extra)
            u_chk.fail($sformatf("scenario: %0d refusals at the reserve edge, case wants %0d",
                                 u_chk.model.stat_refusals - refusals_at_start, extra));
          reg_check(REG_STATUS);
          reg_check(REG_REFUSALS);
          step(10);
          u_l2.reply_all(FILL_EXCLUSIVE);
          settle(2000);
          mark_start();
        end
      end
    end
    reg_check(REG_STATUS);
    u_chk.end_case();
  endtask

  // a transactional snoop 2^30 ahead of a conflicting thread, on each bank and for each thread: the thread
  // aborts with cause age and takes no part in the decision, so the snoop is acked
  task automatic case_far_behind_each_side();
    u_chk.begin_case("far_behind_each_side");
    reset_all();
    for (int i = 0; i < 8; i++) begin
      int b, t;
      bit [39:0] x;
      b = i % 2;
      t = (i / 2) % 2;
      x = line_of(b, 7, 34'h1F40 + 34'(i % 4));
      command(OP_BEGIN, t, 32'h1000_0000);
      command(OP_BEGIN, !t, 32'h1000_0000);
      mark(t, x, 5, i >= 4, !tag_is(b, 7, 5, x));
      step(4);
      snoop(x, i >= 4 ? SNOOP_TX_READ : SNOOP_TX_WRITE, YOUNGER_CORE, 32'h5000_0000 + 32'(i));
      step(6);
      expect_thread(t, THREAD_DOOMED, CAUSE_AGE);
      command(OP_COMMIT, 0);
      command(OP_COMMIT, 1);
    end
    settle();
    if (case_nacks() != 0)
      u_chk.fail("scenario: a snoop was nacked");
    u_chk.end_case();
  endtask

  // the nacker's core id decides between equal timestamps, and between timestamps 2^31 apart
  task automatic case_nack_core_tie();
    bit [39:0] x, y;
    bit [6:0] below, above;
    int entry;
    u_chk.begin_case("nack_core_tie");
    reset_all();
    below = core_strap - 7'd1;
    above = core_strap + 7'd1;
    for (int t = 0; t < 2; t++) begin
      bit [31:0] own_ts;
      own_ts = 32'd100 + 32'(t);
      x = line_of(1, 29, 34'h1710 + 34'(t));
      y = fresh_line(t);
      // thread t yields to an older snoop while the other thread holds, which sets t's flag
      command(OP_BEGIN, t, own_ts);
      command(OP_BEGIN, !t, 32'd10);
      mark(!t, x, 1, 1'b0, !tag_is(1, 29, 1, x));
      mark(t, x, 1, 1'b0, 1'b0);
      step(4);
      snoop(x, SNOOP_TX_WRITE, OLDER_CORE, 32'd50);
      step(6);
      if (!u_chk.model.pcycle[t])
        u_chk.fail($sformatf("scenario: thread %0d has no possible-cycle flag", t));
      miss(t, y, 2, 1'b0, 1'b1, !tag_is(t, y[5:1], 2, y));
      l2_reply(y, FILL_NACK, own_ts, above);
      step(6);
      expect_thread(t, THREAD_ACTIVE);
      wait_issue(y, entry, 300);
      l2_reply(y, FILL_NACK, own_ts + 32'h8000_0000, above);
      step(6);
      expect_thread(t, THREAD_ACTIVE);
      wait_issue(y, entry, 300);
      l2_reply(y, FILL_NACK, t ? own_ts + 32'h8000_0000 : own_ts, below);
      step(6);
      expect_thread(t, THREAD_DOOMED, CAUSE_CYCLE);
      wait_issue(y, entry, 300);
      l2_reply(y, FILL_EXCLUSIVE);
      command(OP_COMMIT, 0);
      command(OP_COMMIT, 1);
      settle();
    end
    u_chk.end_case();
  endtask

  // a grant that names the last free entry, accepted with the miss that allocates it or one cycle later, so
  // that it resolves in the allocation's resolve cycle or the next
  task automatic case_grant_on_allocation(int lag, string name);
    bit [39:0] z;
    bit named[64];
    int free_entry;
    u_chk.begin_case(name);
    reset_all();
    fill_mshr(1, 4, 0, 1'b0);
    fill_mshr(0, u_chk.entries - 5, 2, 1'b0);
    step(12);
    if (u_l2.outstanding.size() != u_chk.entries - 1)
      u_chk.fail($sformatf("scenario: %0d misses outstanding, case wants %0d", u_l2.outstanding.size(),
                           u_chk.entries - 1));
    foreach (named[e])
      named[e] = 1'b0;
    foreach (u_l2.outstanding[i])
      named[u_l2.outstanding[i].entry] = 1'b1;
    free_entry = -1;
    for (int e = 0; e < u_chk.entries; e++)
      if (!named[e])
        free_entry = e;
    z = fresh_line(0);
    u_drv.push_request(z, 0, 1'b0, 1'b0, 1'b1, 3'd4, 1'b0);
    if (lag > 0)
      step(lag);
    u_l2.push_raw(6'(free_entry), FILL_EXCLUSIVE);
    step();
    if (u_l2.fill_cycle - u_drv.request_cycle[0] != lag)
      u_chk.fail($sformatf("scenario: miss accepted in cycle %0d, grant in cycle %0d", u_drv.request_cycle[0],
                           u_l2.fill_cycle));
    step(20);
    reg_check(REG_STATUS);
    u_l2.reply_all(FILL_EXCLUSIVE);
    settle(2000);
    reg_check(REG_STATUS);
    u_chk.end_case();
  endtask

  // with INIT 0 the r-th nack of an entry waits below 2^(r-1): the delays must grow with the count, and the
  // count restarts when a shared grant leaves a store waiting
  task automatic case_backoff_growth();
    localparam int LINES = 8;
    localparam int NACKS = 10;
    bit [39:0] lines[LINES];
    bit [39:0] z;
    int entry;
    longint longest[LINES];
    u_chk.begin_case("backoff_growth");
    reset_all();
    reg_write(REG_BACKOFF, 32'h0000_0F00);
    u_chk.model.backoff_seen.delete();
    for (int i = 0; i < LINES; i++) begin
      lines[i] = fresh_line(i % 2);
      miss(i % 2, lines[i], i % 6, 1'b0, 1'b0, 1'b0);
    end
    for (int r = 0; r < NACKS; r++)
      for (int i = 0; i < LINES; i++) begin
        wait_issue(lines[i], entry, 2000);
        void'(u_l2.reply(lines[i], FILL_NACK, 32'd5, OLDER_CORE));
      end
    for (int i = 0; i < LINES; i++) begin
      wait_issue(lines[i], entry, 2000);
      void'(u_l2.reply(lines[i], FILL_EXCLUSIVE));
    end
    settle(3000);
    // the draws below bounds of 32 and more, less the issue latency and a few cycles of other lines' requests
    for (int i = 0; i < LINES; i++) begin
      longest[i] = 0;
      foreach (u_chk.model.backoff_seen[k])
        if (u_chk.model.backoff_seen[k].line == lines[i] && u_chk.model.backoff_seen[k].bound >= 32 &&
            u_chk.model.backoff_seen[k].delay - u_chk.model.stat_issue_latency > longest[i])
          longest[i] = u_chk.model.backoff_seen[k].delay - u_chk.model.stat_issue_latency;
      if (longest[i] < 12)
        u_chk.fail($sformatf("line %h: longest backoff %0d cycles over nacks with bounds of 32 to %0d",
                             lines[i], longest[i], 1 << (NACKS - 1)));
    end

    // a load and a store wait on z, and after the shared grant the store reissues with the count at 0
    z = fresh_line(1);
    miss(0, z, 1, 1'b0, 1'b0, 1'b0);
    wait_issue(z, entry);
    miss(1, z, 2, 1'b1, 1'b0, 1'b0);
    step(6);
    for (int r = 0; r < 6; r++) begin
      l2_reply(z, FILL_NACK, 32'd5, OLDER_CORE);
      wait_issue(z, entry, 2000);
    end
    l2_reply(z, FILL_SHARED);
    for (int r = 0; r < 4; r++) begin
      wait_issue(z, entry, 2000);
      l2_reply(z, FILL_NACK, 32'd5, OLDER_CORE);
    end
    wait_issue(z, entry, 2000);
    l2_reply(z, FILL_EXCLUSIVE);
    settle();
    reg_check(REG_L2_NACKS);
    reg_write(REG_BACKOFF, 32'h0000_0A02);
    u_chk.end_case();
  endtask

  // one entry nacked on an idle bus reissues exactly the drawn delay and the issue latency after each nack's
  // resolve cycle, and twenty nacks take its retry count into saturation
  task automatic case_backoff_draws();
    localparam int NACKS = 20;
    bit [39:0] x;
    int entry;
    u_chk.begin_case("backoff_draws");
    reset_all();
    for (int setting = 0; setting < 3; setting++) begin
      int first, nacks, drawn, highest;
      if (setting == 0)
        reg_write(REG_BACKOFF, 32'h0000_0400);
      else if (setting == 1)
        reg_write(REG_BACKOFF, 32'h0000_0803);
      else
        reg_write(REG_CTRL, 32'h1);
      first = u_chk.model.backoff_seen.size();
      x = fresh_line(setting % 2);
      miss(setting % 2, x, 0, 1'b0, 1'b0, 1'b0);
      for (int r = 0; r < NACKS; r++) begin
        wait_issue(x, entry, 1000);
        l2_reply(x, FILL_NACK, 32'd5, OLDER_CORE);
      end
      wait_issue(x, entry, 1000);
      l2_reply(x, FILL_EXCLUSIVE);
      settle();

      nacks = 0;
      drawn = 0;
      highest = 0;
      for (int k = first; k < u_chk.model.backoff_seen.size(); k++) begin
        backoff_t seen;
        seen = u_chk.model.backoff_seen[k];
        if (seen.line != x)
          continue;
        nacks++;
        if (seen.draw > 0)
          drawn++;
        if (seen.retry > highest)
          highest = seen.retry;
        if (seen.delay != seen.draw + ISSUE_LATENCY)
          u_chk.fail($sformatf("line %h nack %0d: reissue %0d cycles after the nack, expected the draw %0d and %0d",
                               x, seen.retry, seen.delay, seen.draw, ISSUE_LATENCY));
      end
      if (nacks != NACKS || (setting < 2 && drawn < NACKS / 2) || (setting == 0 && highest != 15))
        u_chk.fail($sformatf("scenario: setting %0d gave %0d reissues, %0d nonzero draws, retry count up to %0d",
                             setting, nacks, drawn, highest));
    end
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_BACKOFF, 32'h0000_0A02);
    u_chk.end_case();
  endtask

  // a fill for entry 0 accepted with the miss that allocates it while every other entry is in use, so that the
  // fill resolves on the new entry whatever the allocation order
  task automatic case_fill_on_allocation(int bank, int kind, bit store, string name);
    bit [39:0] z, held;
    bit thread;
    int slot;
    u_chk.begin_case(name);
    reset_all();
    fill_mshr(1, 4, 0, 1'b0);
    fill_mshr(0, u_chk.entries - 4, 2, 1'b0);
    step(12);
    if (u_l2.outstanding.size() != u_chk.entries)
      u_chk.fail($sformatf("scenario: %0d misses outstanding, case wants %0d", u_l2.outstanding.size(), u_chk.entries));
    held = '0;
    foreach (u_l2.outstanding[i])
      if (u_l2.outstanding[i].entry == 6'd0)
        held = u_l2.outstanding[i].line;
    slot = u_chk.model.find_entry(held);
    if (slot < 0)
      u_chk.fail("scenario: no request names entry 0");
    thread = (slot >= 0) ? u_chk.model.m_owner[slot] : 1'b0;
    void'(u_l2.reply(held, FILL_EXCLUSIVE));
    settle();

    // a nack backs off only on a nonzero draw, taken in the cycle before its resolve cycle (INIT 2)
    if (kind == FILL_NACK)
      while ((u_chk.model.lfsr_at(u_chk.cycle + RESOLVE_DELAY) & 16'h3) == 16'h0)
        step();
    z = fresh_line(bank);
    u_drv.push_request(z, thread, store, 1'b0, 1'b1, 3'd4, 1'b0);
    u_l2.push_raw(6'd0, kind);
    step();
    if (u_l2.fill_cycle != u_drv.request_cycle[bank])
      u_chk.fail($sformatf("scenario: miss accepted in cycle %0d, fill in cycle %0d", u_drv.request_cycle[bank],
                           u_l2.fill_cycle));
    step(20);
    if (kind == FILL_NACK) begin
      bit backed_off;
      backed_off = 1'b0;
      foreach (u_chk.model.backoff_seen[k])
        if (u_chk.model.backoff_seen[k].line == z && u_chk.model.backoff_seen[k].draw > 0)
          backed_off = 1'b1;
      if (!backed_off)
        u_chk.fail("scenario: the nack on the new entry drew no delay");
    end
    reg_check(REG_STATUS);
    u_l2.reply_all(FILL_EXCLUSIVE);
    settle(2000);
    reg_check(REG_STATUS);
    u_chk.end_case();
  endtask

  // with backoff off, a nack accepted in cycle f readies its entry in f+4 and puts the reissue into the last
  // issue stage in f+5. A grant accepted one to three cycles after the nack resolves before, in or after that
  // cycle, and no request may leave for an entry that the grant has freed.
  task automatic case_grant_on_reissue();
    bit [39:0] x;
    int entry;
    u_chk.begin_case("grant_on_reissue");
    reset_all();
    reg_write(REG_CTRL, 32'h1);
    for (int gap = 1; gap <= 3; gap++) begin
      longint nack_cycle;
      x = fresh_line(gap % 2);
      miss(0, x, 0, 1'b0, 1'b0, 1'b0);
      wait_issue(x, entry);
      void'(u_l2.reply(x, FILL_NACK, 32'd5, OLDER_CORE));
      step(gap);
      nack_cycle = u_l2.fill_cycle;
      u_l2.push_raw(6'(entry), FILL_EXCLUSIVE);
      step();
      if (u_l2.fill_cycle - nack_cycle != gap)
        u_chk.fail($sformatf("scenario: grant accepted %0d cycles after the nack, case wants %0d",
                             u_l2.fill_cycle - nack_cycle, gap));
      settle();
      // the slice still holds a reissue that left before the grant resolved
      u_l2.clear();
    end
    reg_write(REG_CTRL, 32'h3);
    u_chk.end_case();
  endtask

  // every entry takes one nack with a nonzero draw while all others wait for their fills, so that each entry
  // writes its own wake time and reissues exactly the draw and the issue latency after the nack
  task automatic case_backoff_every_entry();
    int first, count;
    u_chk.begin_case("backoff_every_entry");
    reset_all();
    fill_mshr(1, 4, 0, 1'b0);
    fill_mshr(0, u_chk.entries - 4, 2, 1'b0);
    step(12);
    if (u_l2.outstanding.size() != u_chk.entries)
      u_chk.fail($sformatf("scenario: %0d misses outstanding, case wants %0d", u_l2.outstanding.size(), u_chk.entries));
    first = u_chk.model.backoff_seen.size();
    for (int e = 0; e < u_chk.entries; e++) begin
      bit [39:0] line;
      int entry;
      line = '0;
      foreach (u_l2.outstanding[i])
        if (u_l2.outstanding[i].entry == 6'(e))
          line = u_l2.outstanding[i].line;
      if (line == '0) begin
        u_chk.fail($sformatf("scenario: no request names entry %0d", e));
        continue;
      end
      while ((u_chk.model.lfsr_at(u_chk.cycle + RESOLVE_DELAY) & 16'h3) == 16'h0)
        step();
      void'(u_l2.reply(line, FILL_NACK, 32'd5, OLDER_CORE));
      step();
      wait_issue(line, entry, 100);
    end

    count = 0;
    for (int k = first; k < u_chk.model.backoff_seen.size(); k++) begin
      backoff_t seen;
      seen = u_chk.model.backoff_seen[k];
      count++;
      if (seen.draw == 0)
        u_chk.fail($sformatf("scenario: line %h drew no delay", seen.line));
      if (seen.delay != seen.draw + ISSUE_LATENCY)
        u_chk.fail($sformatf("line %h: reissue %0d cycles after the nack, expected the draw %0d and %0d",
                             seen.line, seen.delay, seen.draw, ISSUE_LATENCY));
    end
    if (count != u_chk.entries)
      u_chk.fail($sformatf("scenario: %0d reissues after nacks, case wants %0d", count, u_chk.entries));
    u_l2.reply_all(FILL_EXCLUSIVE);
    settle(2000);
    u_chk.end_case();
  endtask

  // This case is a known miss and stays out of the sign-off runs. With INIT 0 and MAX 15 the interface bounds
  // every nack after the count saturates by 2^14, and the design draws below 2^15. The sixteenth nack waits for
  // a state with bit 14 set, so that the difference shows on its reissue.
  task automatic case_backoff_saturated_max();
    bit [39:0] x;
    int entry;
    u_chk.begin_case("backoff_saturated_max");
    reset_all();
    reg_write(REG_BACKOFF, 32'h0000_0F00);
    u_chk.model.backoff_seen.delete();
    x = fresh_line(0);
    miss(0, x, 0, 1'b0, 1'b0, 1'b0);
    for (int r = 1; r <= 16; r++) begin
      wait_issue(x, entry, 40000);
      if (r == 16) begin
        bit [15:0] state;
        state = u_chk.model.lfsr_at(u_chk.cycle + RESOLVE_DELAY);
        while (!state[14]) begin
          step();
          state = u_chk.model.lfsr_at(u_chk.cycle + RESOLVE_DELAY);
        end
      end
      l2_reply(x, FILL_NACK, 32'd5, OLDER_CORE);
    end
    wait_issue(x, entry, 70000);
    l2_reply(x, FILL_EXCLUSIVE);
    settle();
    foreach (u_chk.model.backoff_seen[k])
      if (u_chk.model.backoff_seen[k].delay != u_chk.model.backoff_seen[k].draw + ISSUE_LATENCY)
        u_chk.fail($sformatf("nack %0d: reissue %0d cycles after the nack, expected the draw %0d and %0d",
                             k + 1, u_chk.model.backoff_seen[k].delay,
                             u_chk.model.backoff_seen[k].draw, ISSUE_LATENCY));
    reg_write(REG_BACKOFF, 32'h0000_0A02);
    u_chk.end_case();
  endtask

  // the first mark on a word written with bad parity, and a snoop of its set in the same resolve cycle or
  // just after: the lookup counts the parity error and the bad way holds the snooped line
  task automatic case_parity_first_mark();
    u_chk.begin_case("parity_first_mark");
    reset_all();
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    for (int i = 0; i < 16; i++) begin
      int b, t, writer, gap, s, w;
      bit [39:0] line, other;
      b = i % 2;
      t = (i / 2) % 2;
      gap = (i < 8) ? 0 : i / 4 - 1;
      writer = (i / 4 == 1) ? !t : t;
      s = 1 + i;
      w = i % 6;
      line = line_of(b, s, 34'h1F00 + 34'(i));
      other = line_of(b, s, 34'h1F80 + 34'(i));
      reg_write(REG_CTRL, 32'h7);
      // placed outside a transaction, so the bad word holds no bit yet
      mark(writer, line, w, 1'b0, 1'b1);
      step(4);
      command(OP_BEGIN, t, 32'd1000 + 32'(i));
      u_drv.push_request(line, t, 1'b0, 1'b1, 1'b0, 3'(w), 1'b0);
      if (gap > 0)
        step(gap);
      u_drv.push_snoop(other, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd5000);
      step(8);
      if (case_nacks() != i + 1)
        u_chk.fail($sformatf("scenario: %0d nacks after %0d snoops", case_nacks(), i + 1));
      reg_check(REG_PARITY_ERRORS);
      command(OP_COMMIT, t);
    end
    settle();
    reg_check(REG_PARITY_ERRORS);
    reg_check(REG_SNOOP_NACKS);
    u_chk.end_case();
  endtask

  // cases: registers
  task automatic case_reg_reset_values();
    bit [11:0] regs[12];
    regs = '{REG_ID, REG_CTRL, REG_BACKOFF, REG_SNOOP_NACKS, REG_L2_NACKS, REG_ABORTS_T0, REG_ABORTS_T1,
             REG_COMMITS_T0, REG_COMMITS_T1, REG_REFUSALS, REG_PARITY_ERRORS, REG_STATUS};
    u_chk.begin_case("reg_reset_values");
    reset_all();
    foreach (regs[i])
      reg_check(regs[i]);
    u_chk.end_case();
  endtask

  task automatic case_reg_access();
    bit [31:0] value;
    int response;
    u_chk.begin_case("reg_access");
    reset_all();
    reg_write(REG_CTRL, 32'hFFFF_FFF8);
    reg_check(REG_CTRL);
    reg_write(REG_CTRL, 32'h0000_0001);
    reg_check(REG_CTRL);
    reg_write(REG_BACKOFF, 32'hFFFF_FFFF);
    reg_check(REG_BACKOFF);
    reg_write(REG_BACKOFF, 32'h0000_0A02);
    reg_check(REG_BACKOFF);
    reg_write(REG_CTRL, 32'h0000_0003);
    // errors: read-only, unmapped, misaligned, not a word
    reg_access(1'b1, REG_ID, 32'hFFFF_FFFF, value);
    reg_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, value);
    reg_access(1'b0, 12'h00C, 0, value);
    reg_access(1'b1, 12'h00C, 32'h1, value);
    reg_access(1'b0, 12'h034, 0, value);
    reg_access(1'b1, 12'h034, 32'h1, value);
    reg_access(1'b0, 12'hFFC, 0, value);
    reg_access(1'b0, 12'h006, 0, value);
    reg_access(1'b1, 12'h005, 32'h0, value);
    reg_access(1'b0, REG_CTRL, 0, value, 3'd0);
    reg_access(1'b1, REG_CTRL, 32'h0, value, 3'd1);
    reg_access(1'b1, REG_BACKOFF, 32'h0, value, 3'd3);
    reg_check(REG_ID);
    reg_check(REG_CTRL);
    reg_check(REG_BACKOFF);
    // idle and busy transfers take no wait state
    for (int trans = 0; trans < 2; trans++) begin
      u_ahb.transfer(1'b0, REG_ID, 0, 3'd2, 2'(trans), value, response);
      if (response != 0 || u_ahb.wait_cycles != 0 || u_ahb.protocol_error != "")
        u_chk.fail($sformatf("htrans %0d: response %0d after %0d wait cycles", trans, response, u_ahb.wait_cycles));
    end
    // no transfer starts while hready is low
    u_ahb.address_only(REG_CTRL, 32'h0, 3);
    repeat (2) @(posedge clk_fabric);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      u_chk.fail("slave busy after an address phase with hready low");
    step();
    reg_check(REG_CTRL);
    u_chk.end_case();
  endtask

  task automatic case_reg_counters();
    bit [39:0] x;
    bit [11:0] counters[8];
    counters = '{REG_SNOOP_NACKS, REG_L2_NACKS, REG_ABORTS_T0, REG_ABORTS_T1, REG_COMMITS_T0, REG_COMMITS_T1,
                 REG_REFUSALS, REG_PARITY_ERRORS};
    u_chk.begin_case("reg_counters");
    reset_all();
    x = line_of(0, 1, 34'h1900);
    // one of each event
    command(OP_BEGIN, 0, 32'd100);
    command(OP_BEGIN, 1, 32'd200);
    mark(0, x, 0, 1'b1, !tag_is(0, 1, 0, x));
    snoop(x, SNOOP_TX_WRITE, YOUNGER_CORE, 32'd300);
    command(OP_COMMIT, 0);
    command(OP_ABORT, 1);
    command(OP_BEGIN, 1, 32'd210);
    miss(1, line_of(1, 1, 34'h1901), 0, 1'b0, 1'b1, 1'b1);
    l2_reply(line_of(1, 1, 34'h1901), FILL_NACK, 32'd5, OLDER_CORE);
    command(OP_BEGIN, 0, 32'd220);
    snoop(line_of(1, 3, 34'h1903), SNOOP_TX_READ, YOUNGER_CORE, 32'h5000_0000);
    step(6);
    command(OP_COMMIT, 1);
    command(OP_COMMIT, 0);
    settle(3000);
    foreach (counters[i])
      reg_check(counters[i]);
    // any write clears
    foreach (counters[i]) begin
      reg_write(counters[i], i[0] ? 32'hFFFF_FFFF : 32'h0);
      reg_check(counters[i]);
    end
    u_l2.reply_all(FILL_EXCLUSIVE);
    settle();
    u_chk.end_case();
  endtask

  // 2^16 events on three counters at two per cycle
  task automatic case_reg_saturation();
    bit [39:0] a;
    int cycles;
    u_chk.begin_case("reg_saturation");
    reset_all();
    command(OP_BEGIN, 0, 32'd100);
    command(OP_BEGIN, 1, 32'd100);
    fill_mshr(0, u_chk.entries - 4);
    fill_mshr(1, 4);
    reg_write(REG_CTRL, 32'h7);
    a = line_of(0, 0, 34'h1A00);
    mark(0, a, 0, 1'b1, 1'b1);
    mark(0, line_of(1, 0, 34'h1A01), 0, 1'b1, 1'b1);
    step(8);
    cycles = 32768 + 40;
    for (int i = 0; i < cycles; i++) begin
      // new lines for way 0, which holds a marked line of thread 0
      u_drv.push_request(line_of(0, 5, 34'h1B00 + 34'(i % 4)), 1, 1'b0, 1'b0, 1'b1, 3'd0, 1'b1);
      u_drv.push_request(line_of(1, 5, 34'h1B00 + 34'(i % 4)), 1, 1'b0, 1'b0, 1'b1, 3'd0, 1'b1);
      u_drv.push_snoop(line_of(0, 0, 34'h1C00 + 34'(i % 8)), SNOOP_TX_WRITE, YOUNGER_CORE, 32'd500);
      u_drv.push_snoop(line_of(1, 0, 34'h1C00 + 34'(i % 8)), SNOOP_TX_READ, YOUNGER_CORE, 32'd500);
      step();
      if (i == 16000) begin
        reg_check(REG_REFUSALS);
        reg_check(REG_SNOOP_NACKS);
      end
    end
    settle();
    reg_check(REG_REFUSALS);
    reg_check(REG_SNOOP_NACKS);
    reg_check(REG_PARITY_ERRORS);
    reg_write(REG_REFUSALS, 32'h0);
    reg_check(REG_REFUSALS);
    reg_check(REG_SNOOP_NACKS);
    u_l2.reply_all(FILL_EXCLUSIVE);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    settle(2000);
    u_chk.end_case();
  endtask

  // cases: reset runs
  task automatic busy_traffic(int cycles, int sets, int tags, bit both_snoops = 1'b1);
    for (int i = 0; i < cycles; i++) begin
      for (int b = 0; b < 2; b++) begin
        if (u_drv.request_queue[b].size() == 0)
          random_request(b, sets, tags, 30, 80, 20);
        if (u_drv.snoop_queue[b].size() == 0 && (both_snoops || $urandom_range(1)))
          random_snoop(b, sets, tags, 10, 1);
      end
      random_command(2);
      step();
    end
  endtask

  task automatic case_reset_mesh_traffic();
    u_chk.begin_case("reset_mesh_traffic");
    reset_all();
    u_l2.auto_reply = 1'b0;
    command(OP_BEGIN, 0, 32'd1000);
    command(OP_BEGIN, 1, 32'd1010);
    ts_clock = 32'd1020;
    fill_mshr(0, u_chk.entries / 2, 0, 1'b1);
    fill_mshr(1, u_chk.entries / 2, 0, 1'b1);
    busy_traffic(60, 8, 6);
    step(8);
    for (int t = 0; t < 2; t++)
      if (u_chk.model.state[t] != THREAD_ACTIVE)
        u_drv.push_command(OP_BEGIN, t, next_ts());
    step(8);
    if (u_l2.outstanding.size() < u_chk.entries)
      u_chk.fail($sformatf("scenario: %0d misses outstanding at the reset", u_l2.outstanding.size()));
    if (u_chk.model.state[0] != THREAD_ACTIVE || u_chk.model.state[1] != THREAD_ACTIVE)
      u_chk.fail("scenario: a thread is not in a transaction at the reset");
    // the reset lands in the middle of traffic and of a stream of fills, and traffic keeps queueing
    // for the first ready cycle
    u_l2.reply_all(FILL_EXCLUSIVE);
    step(3);
    fork
      mesh_reset();
      busy_traffic(12, 8, 6);
    join
    wait_ready();
    u_l2.auto_reply = 1'b1;
    busy_traffic(300, 8, 6);
    u_l2.auto_reply = 1'b1;
    settle(3000);
    reg_check(REG_STATUS);
    reg_check(REG_CTRL);
    u_chk.end_case();
  endtask

  task automatic case_reset_mesh_ahb();
    bit [31:0] value;
    int response;
    u_chk.begin_case("reset_mesh_ahb_error");
    reset_all();
    reg_write(REG_BACKOFF, 32'h0000_0305);
    fork
      mesh_reset(MESH_RESET_CYCLES + 60);
      begin
        repeat (4) @(posedge clk_fabric);
        for (int i = 0; i < 3; i++) begin
          u_ahb.transfer(i == 1, i == 1 ? REG_BACKOFF : REG_ID, 32'h0000_0F0F, 3'd2, 2'b10, value, response);
          if (response != 1 || u_ahb.protocol_error != "")
            u_chk.fail($sformatf("access %0d during mesh reset: response %0d %s", i, response, u_ahb.protocol_error));
        end
      end
    join
    wait_ready();
    settle();
    reg_check(REG_BACKOFF);
    reg_check(REG_ID);
    u_chk.end_case();
  endtask

  // an access whose transfer is cut at a given fabric cycle by one or both resets
  task automatic cut_access(int offset, bit cut_mesh, bit cut_fabric, bit write);
    bit [31:0] value;
    bit [31:0] written;
    int response;
    written = 32'h0000_0100 | 32'(offset % 8);
    fork
      begin
        u_ahb.transfer(write, REG_BACKOFF, written, 3'd2, 2'b10, value, response);
        if (u_ahb.protocol_error != "" && !cut_fabric)
          u_chk.fail($sformatf("cut at %0d: %s", offset, u_ahb.protocol_error));
      end
      begin
        // the mesh reset steps through the transfer by mesh cycles, the fabric reset alone by fabric cycles
        if (cut_mesh)
          repeat (offset) @(posedge clk_mesh);
        else
          repeat (offset) @(posedge clk_fabric);
        fork
          if (cut_mesh) mesh_reset();
          if (cut_fabric) fabric_reset();
        join
      end
    join
    wait_ready();
    settle();
    repeat (4) @(posedge clk_fabric);
    // the mesh registers either took the write or not; with the mesh reset they hold reset values
    u_ahb.transfer(1'b0, REG_BACKOFF, 0, 3'd2, 2'b10, value, response);
    if (response != 0 || u_ahb.protocol_error != "") begin
      u_chk.fail($sformatf("first access after the reset cut at %0d: response %0d %s", offset, response,
                           u_ahb.protocol_error));
    end else begin
      bit [31:0] mesh_value;
      mesh_value = u_chk.model.read_value(REG_BACKOFF);
      if (value != mesh_value && !(write && !cut_mesh && value == (written & 32'h0F0F)))
        u_chk.fail($sformatf("BACKOFF %08h after the reset cut at %0d, expected %08h", value, offset, mesh_value));
      else if (value != mesh_value)
        u_chk.model.reg_write(REG_BACKOFF, value);
    end
    reg_write(REG_BACKOFF, 32'h0000_0A02);
    step();
  endtask

  task automatic case_reset_fabric();
    u_chk.begin_case("reset_fabric_mid_access");
    reset_all();
    u_l2.auto_reply = 1'b1;
    // BACKOFF changes at cycles the model learns only later, so the slice does not nack here
    u_l2.nack_percent = 0;
    reg_write(REG_BACKOFF, 32'h0000_0203);
    for (int offset = 0; offset < 10; offset++) begin
      fork
        cut_access(offset, 1'b0, 1'b1, offset % 2);
        busy_traffic(40, 8, 6);
      join
    end
    settle(3000);
    u_chk.end_case();
    u_chk.begin_case("reset_fabric_first_access");
    reg_check(REG_SNOOP_NACKS);
    reg_check(REG_STATUS);
    // a write while the fabric side is in reset is ignored
    fork
      fabric_reset();
      begin
        bit [31:0] value;
        int response;
        repeat (4) @(posedge clk_fabric);
        u_ahb.transfer(1'b1, REG_CTRL, 32'h0, 3'd2, 2'b10, value, response);
        if (response != 0 || u_ahb.wait_cycles != 0)
          u_chk.fail($sformatf("access during fabric reset: response %0d after %0d wait cycles", response,
                               u_ahb.wait_cycles));
      end
    join
    // the first access whose address phase is sampled at the fourth edge after the release works
    repeat (2) @(posedge clk_fabric);
    reg_write(REG_CTRL, 32'h1);
    reg_check(REG_CTRL);
    reg_write(REG_CTRL, 32'h3);
    u_chk.end_case();
  endtask

  task automatic case_reset_both();
    string names[3];
    names = '{"reset_both_mesh_alone", "reset_both_fabric_alone", "reset_both_together"};
    for (int kind = 0; kind < 3; kind++) begin
      u_chk.begin_case(names[kind]);
      reset_all();
      for (int offset = 0; offset < (kind == 1 ? 12 : 26); offset++)
        cut_access(offset, kind != 1, kind != 0, offset % 2 == 0);
      u_chk.end_case();
    end
  endtask

  // nack source: the slice sends the request's timestamp R less one
  function automatic bit [31:0] request_ts(bit [39:0] line);
    int i;
    i = u_l2.find(line);
    return (i < 0) ? 32'd0 : u_l2.outstanding[i].ts;
  endfunction

  task automatic expect_request_ts(bit [39:0] line, bit [31:0] ts);
    int entry;
    wait_issue(line, entry, 300);
    if (entry >= 0 && request_ts(line) != ts)
      u_chk.fail($sformatf("scenario: l2 request for line %h carries ts %h, case wants %h", line, request_ts(line), ts));
  endtask

  task automatic l2_nack_at_source(bit [39:0] line, bit [6:0] core);
    int entry;
    wait_issue(line, entry, 300);
    if (entry >= 0)
      void'(u_l2.nack(line, core));
    step();
  endtask

  // thread t yields to an older snoop of x while the other thread holds it, which sets t's flag
  task automatic flag_thread(bit t, bit [31:0] own_ts, bit [31:0] holder_ts, bit [31:0] snoop_ts, bit [39:0] x);
    command(OP_BEGIN, t, own_ts);
    command(OP_BEGIN, !t, holder_ts);
    mark(!t, x, 3, 1'b0, !tag_is(1, x[5:1], 3, x));
    mark(t, x, 3, 1'b0, 1'b0);
    step(4);
    snoop(x, SNOOP_TX_WRITE, OLDER_CORE, snoop_ts);
    step(6);
    expect_thread(t, THREAD_ACTIVE);
    if (!u_chk.model.pcycle[t])
      u_chk.fail($sformatf("scenario: thread %0d has no possible-cycle flag", t));
  endtask

  // a flagged waiter that R represents aborts with cause cycle, once alone with R = 0 so that the nack
  // carries ffffffff, and once as a younger waiter of the other thread's miss
  task automatic case_nack_source_waiter();
    u_chk.begin_case("nack_source_waiter");
    reset_all();
    for (int v = 0; v < 2; v++) begin
      bit [39:0] x, y;
      x = line_of(1, 20 + v, 34'h1E00 + 34'(v));
      y = fresh_line(0);
      if (v == 0)
        flag_thread(0, 32'd0, 32'hFFFF_FFF0, 32'hFFFF_FFF8, x);
      else
        flag_thread(0, 32'd100, 32'd10, 32'd50, x);
      if (v == 1)
        miss(1, y, 2, 1'b0, 1'b1, !tag_is(0, y[5:1], 2, y));
      miss(0, y, 2, 1'b0, 1'b1, v == 0 && !tag_is(0, y[5:1], 2, y));
      expect_request_ts(y, (v == 0) ? 32'd0 : 32'd10);
      l2_nack_at_source(y, YOUNGER_CORE);
      step(6);
      expect_thread(0, THREAD_DOOMED, CAUSE_CYCLE);
      expect_thread(1, THREAD_ACTIVE);
      l2_reply(y, FILL_EXCLUSIVE);
      command(OP_COMMIT, 0);
      command(OP_COMMIT, 1);
      settle();
    end
    u_chk.end_case();
  endtask

  // a flagged thread that joins after the issue and is older than R outlives the nack at R - 1, and aborts
  // when the reissue carries its own timestamp and is nacked
  task automatic case_nack_source_late_joiner();
    bit [39:0] x, y;
    u_chk.begin_case("nack_source_late_joiner");
    reset_all();
    x = line_of(1, 22, 34'h1E10);
    y = fresh_line(0);
    flag_thread(0, 32'd100, 32'd10, 32'd50, x);
    command(OP_COMMIT, 1);
    command(OP_BEGIN, 1, 32'd200);
    miss(1, y, 2, 1'b0, 1'b1, !tag_is(0, y[5:1], 2, y));
    expect_request_ts(y, 32'd200);
    miss(0, y, 2, 1'b0, 1'b1, 1'b0);
    step(4);
    l2_nack_at_source(y, OLDER_CORE);
    step(6);
    expect_thread(0, THREAD_ACTIVE);
    expect_thread(1, THREAD_ACTIVE);
    if (!u_chk.model.pcycle[0])
      u_chk.fail("scenario: thread 0 lost its possible-cycle flag");
    expect_request_ts(y, 32'd100);
    l2_nack_at_source(y, OLDER_CORE);
    step(6);
    expect_thread(0, THREAD_DOOMED, CAUSE_CYCLE);
    expect_thread(1, THREAD_ACTIVE);
    l2_reply(y, FILL_EXCLUSIVE);
    command(OP_COMMIT, 0);
    command(OP_COMMIT, 1);
    settle();
    u_chk.end_case();
  endtask

  task automatic case_nack_source();
    case_nack_source_waiter();
    case_nack_source_late_joiner();
  endtask

  // runs
  task automatic run_directed();
    case_r1_merged_miss();
    case_r2_full_mshr();
    case_r3_commit_vs_snoop(0);
    case_r4_begin_vs_snoop(-1);
    case_r5_read_sharing();
    case_r6_replacing_mark(0);
    case_r7_first_snoop_after_reset();
    case_r8_reset_with_misses();
    case_r9_wraparound();
    case_c1_passed_snoop();
    case_c2_store_joins_load();
    case_c3_plain_access();
    case_c4_refusal_burst();
    case_c5_reset_resend();
    case_capacity_abort();
    case_tag_write_any_state();
    case_parity_abort();
    case_local_conflict();
    case_cmd_states();
    case_mc_plain_waiter();
    case_mc_upgrade_miss();
    case_mc_plain_store_pending();
    case_mc_p2_upgrade_store();
    case_mc_q1_begin_in_window("mc_q1_begin_in_window", ENDS_BY_BEGIN, 0, 1'b0);
    case_parity_first_mark();
    case_nack_core_tie();
    case_far_behind_each_side();
  endtask

  task automatic run_ordering();
    for (int offset = -3; offset <= 3; offset++)
      case_r3_commit_vs_snoop(offset, $sformatf("order_commit_%s%0d", offset < 0 ? "m" : "p", offset < 0 ? -offset : offset));
    for (int offset = -3; offset <= 3; offset++)
      case_r4_begin_vs_snoop(offset, $sformatf("order_begin_%s%0d", offset < 0 ? "m" : "p", offset < 0 ? -offset : offset));
    for (int offset = -3; offset <= 3; offset++)
      case_abort_vs_snoop(offset, $sformatf("order_abort_%s%0d", offset < 0 ? "m" : "p", offset < 0 ? -offset : offset));
    for (int offset = -3; offset <= 3; offset++)
      case_mark_vs_snoop(offset, $sformatf("order_mark_%s%0d", offset < 0 ? "m" : "p", offset < 0 ? -offset : offset));
    for (int offset = -3; offset <= 3; offset++)
      case_r6_replacing_mark(offset, $sformatf("order_replacing_mark_%s%0d", offset < 0 ? "m" : "p", offset < 0 ? -offset : offset));
    cases_mc_q1_variants();
  endtask

  task automatic run_mshr();
    case_r2_full_mshr("full_mshr_older_thread");
    case_reservation();
    case_c4_refusal_burst("refusal_burst_notes_held");
    case_merges();
    case_c2_store_joins_load();
    case_backoff_limits();
    case_pcycle_nack();
    case_ignored_fills();
    case_reservation_edges();
    case_nack_core_tie();
    case_nack_source();
    case_grant_on_allocation(1, "grant_after_allocation");
    case_backoff_growth();
    case_grant_on_allocation(0, "grant_in_allocation_cycle");
    case_backoff_draws();
    case_fill_on_allocation(0, FILL_EXCLUSIVE, 1'b0, "fill_on_allocation_exclusive");
    case_fill_on_allocation(1, FILL_EXCLUSIVE, 1'b0, "fill_on_allocation_bank1");
    case_fill_on_allocation(0, FILL_SHARED, 1'b1, "fill_on_allocation_shared_store");
    case_fill_on_allocation(1, FILL_NACK, 1'b0, "fill_on_allocation_nack");
    case_grant_on_reissue();
    case_backoff_every_entry();
  endtask

  task automatic run_regs();
    case_reg_reset_values();
    case_reg_access();
    case_reg_counters();
    case_reg_saturation();
  endtask

  task automatic run_reset_mesh();
    case_reset_mesh_traffic();
    case_r7_first_snoop_after_reset();
    case_reset_mesh_ahb();
  endtask

  task automatic run_random();
    int cycles;
    u_chk.begin_case($sformatf("random_seed%0d", seed));
    reset_all();
    cycles = 3000;
    ts_clock = (seed % 2 == 0) ? 32'hFFFF_F000 : 32'd1000;
    if (seed % 2 == 0)
      reg_write(REG_BACKOFF, 32'h0000_0401);
    u_drv.note_ready_percent = 85;
    u_drv.fill_ready_percent = 85;
    u_l2.auto_reply = 1'b1;
    u_l2.ready_percent = 80;
    u_l2.latency_min = 3;
    u_l2.latency_max = 60;
    u_l2.nack_percent = 25;
    u_l2.ignored_percent = 5;
    traffic_done = 1'b0;
    fork
      begin
        for (int i = 0; i < cycles; i++) begin
          for (int b = 0; b < 2; b++) begin
            if (u_drv.request_queue[b].size() == 0 && $urandom_range(99) < 70)
              random_request(b, 6, 6, 25, 70, 40);
            if (u_drv.snoop_queue[b].size() == 0 && $urandom_range(99) < 60)
              random_snoop(b, 6, 6, 15, 1);
          end
          random_command(4);
          // a slow slice fills the MSHR for a while
          if (i == cycles / 4) begin
            u_l2.latency_min = 150;
            u_l2.latency_max = 300;
          end
          if (i == cycles / 4 + 400) begin
            u_l2.latency_min = 3;
            u_l2.latency_max = 60;
          end
          if (i == cycles / 2)
            fork
              mesh_reset();
            join_none
          step();
        end
        traffic_done = 1'b1;
      end
      background_reads();
    join
    u_drv.note_ready_percent = 100;
    u_drv.fill_ready_percent = 100;
    u_l2.ready_percent = 100;
    u_l2.latency_max = 10;
    u_l2.nack_percent = 0;
    for (int t = 0; t < 2; t++)
      command(OP_ABORT, t);
    settle(6000);
    $display("random: %0d marks, %0d joins, %0d refusals, %0d nacks, %0d l2 nacks, aborts by cause %p",
             u_chk.model.stat_marks, u_chk.model.stat_joins, u_chk.model.stat_refusals, u_chk.model.stat_nacks,
             u_l2.nacks, u_chk.model.stat_aborts);
    u_chk.end_case();
  endtask

  task automatic run_workload();
    int cycles;
    real window;
    cycles = 4000;
    u_chk.begin_case("workload");
    reset_all();
    u_drv.note_ready_percent = 100;
    u_drv.fill_ready_percent = 100;
    u_l2.auto_reply = 1'b1;
    u_l2.ready_percent = 100;
    u_l2.latency_min = 150;
    u_l2.latency_max = 300;
    u_l2.nack_percent = 10;
    u_l2.ignored_percent = 0;
    u_l2.peak = 0;
    command(OP_BEGIN, 0, next_ts());
    command(OP_BEGIN, 1, next_ts());
    u_chk.clear_stats();
    for (int i = 0; i < cycles; i++) begin
      for (int b = 0; b < 2; b++) begin
        // every request marks; one in four also misses
        if (u_drv.request_queue[b].size() == 0)
          random_request(b, 32, 8, 25, 100, 0);
        if (u_drv.snoop_queue[b].size() == 0)
          random_snoop(b, 32, 8, 5, 0, 20);
      end
      random_command(1);
      step();
    end
    // the checker counts the handshakes of every cycle from stat_from to the current one
    window = real'(u_chk.cycle - u_chk.stat_from + 1);
    $display("FIGURE snoop_lookups_per_cycle %.3f", real'(u_chk.stat_snoops) / window);
    $display("FIGURE marks_per_cycle %.3f", real'(u_chk.stat_marks) / window);
    $display("FIGURE outstanding_misses_peak %0d", u_l2.peak);
    $display("FIGURE snoop_latency_max_cycles %0d", u_chk.latency_max);
    $display("FIGURE cycles %0d", cycles);
    $display("workload: %0d marks, %0d joins, %0d refusals, %0d nacks, aborts by cause %p",
             u_chk.model.stat_marks, u_chk.model.stat_joins, u_chk.model.stat_refusals, u_chk.model.stat_nacks,
             u_chk.model.stat_aborts);
    u_l2.latency_min = 2;
    u_l2.latency_max = 10;
    u_l2.nack_percent = 0;
    for (int t = 0; t < 2; t++)
      command(OP_ABORT, t);
    settle(6000);
    u_chk.end_case();
  endtask

  initial begin
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 32; s++)
        for (int w = 0; w < 6; w++)
          way_used[b][s][w] = -100;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    // some runs take an even strap, so that both values of its low bits reach the id fields
    if (test_name inside {"mshr", "regs"} || (test_name == "random" && seed % 2 == 0))
      core_strap = 7'd38;
    $display("cdu_tb: test %s seed %0d mesh period %.4f ns core id %0d", test_name, seed, mesh_period, core_strap);

    test_known = test_name inside {"workload", "directed", "ordering", "mshr", "regs", "reset_mesh",
                                   "reset_fabric", "reset_both", "random", "known_misses"};
    if (!test_known) begin
      $display("ERROR unknown test %s", test_name);
      u_chk.total_errors++;
      finish_run();
    end
    started = 1'b1;
  end

  // one process for each run keeps the generated code of each small
  initial begin wait (started); if (test_name == "workload") begin run_workload(); finish_run(); end end
  initial begin wait (started); if (test_name == "directed") begin run_directed(); finish_run(); end end
  initial begin wait (started); if (test_name == "ordering") begin run_ordering(); finish_run(); end end
  initial begin wait (started); if (test_name == "mshr") begin run_mshr(); finish_run(); end end
  initial begin wait (started); if (test_name == "regs") begin run_regs(); finish_run(); end end
  initial begin wait (started); if (test_name == "reset_mesh") begin run_reset_mesh(); finish_run(); end end
  initial begin wait (started); if (test_name == "reset_fabric") begin case_reset_fabric(); finish_run(); end end
  initial begin wait (started); if (test_name == "reset_both") begin case_reset_both(); finish_run(); end end
  initial begin wait (started); if (test_name == "random") begin run_random(); finish_run(); end end
  initial begin wait (started); if (test_name == "known_misses") begin case_backoff_saturated_max(); finish_run(); end end

endmodule
