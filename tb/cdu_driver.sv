module cdu_driver (
  input  logic        clk_mesh,

  output logic        snp0_valid,
  input  logic        snp0_ready,
  output logic [39:0] snp0_addr,
  output logic [1:0]  snp0_type,
  output logic [6:0]  snp0_core_id,
  output logic [31:0] snp0_ts,
  output logic        snp1_valid,
  input  logic        snp1_ready,
  output logic [39:0] snp1_addr,
  output logic [1:0]  snp1_type,
  output logic [6:0]  snp1_core_id,
  output logic [31:0] snp1_ts,

  output logic        core_req0_valid,
  input  logic        core_req0_ready,
  output logic [39:0] core_req0_addr,
  output logic        core_req0_thread,
  output logic        core_req0_store,
  output logic        core_req0_tx,
  output logic        core_req0_miss,
  output logic [2:0]  core_req0_way,
  output logic        core_req0_new,
  output logic        core_req1_valid,
  input  logic        core_req1_ready,
  output logic [39:0] core_req1_addr,
  output logic        core_req1_thread,
  output logic        core_req1_store,
  output logic        core_req1_tx,
  output logic        core_req1_miss,
  output logic [2:0]  core_req1_way,
  output logic        core_req1_new,

  output logic        core_cmd_valid,
  input  logic        core_cmd_ready,
  output logic [1:0]  core_cmd_op,
  output logic        core_cmd_thread,
  output logic [31:0] core_cmd_ts,
  output logic        core_note_ready,
  output logic        core_fill_ready
);

  import cdu_ref_pkg::*;

  snoop_t   snoop_queue[2][$];
  request_t request_queue[2][$];
  command_t command_queue[$];

  // ready policy of the core for notes and fills
  int       note_ready_percent = 100;
  int       fill_ready_percent = 100;

  // acceptance record
  longint   cycle = -1;
  longint   snoop_cycle[2];
  longint   request_cycle[2];
  longint   command_cycle = -1;

  initial begin
    snoop_cycle[0] = -1;
    snoop_cycle[1] = -1;
    request_cycle[0] = -1;
    request_cycle[1] = -1;
    snp0_valid = 1'b0;
    snp1_valid = 1'b0;
    core_req0_valid = 1'b0;
    core_req1_valid = 1'b0;
    core_cmd_valid = 1'b0;
    core_note_ready = 1'b1;
    core_fill_ready = 1'b1;
    {snp0_addr, snp0_type, snp0_core_id, snp0_ts} = '0;
    {snp1_addr, snp1_type, snp1_core_id, snp1_ts} = '0;
    {core_req0_addr, core_req0_thread, core_req0_store, core_req0_tx, core_req0_miss, core_req0_way, core_req0_new} = '0;
    {core_req1_addr, core_req1_thread, core_req1_store, core_req1_tx, core_req1_miss, core_req1_way, core_req1_new} = '0;
    {core_cmd_op, core_cmd_thread, core_cmd_ts} = '0;
  end

  function void push_snoop(bit [39:0] addr, bit [1:0] kind, bit [6:0] core, bit [31:0] ts);
    snoop_t s;
    s.x = 0;
    s.bank = addr[0];
    s.addr = addr;
    s.kind = kind;
    s.core = core;
    s.ts = ts;
    snoop_queue[addr[0]].push_back(s);
  endfunction

  function void push_request(bit [39:0] addr, bit thread, bit store, bit tx, bit miss, bit [2:0] way, bit new_line);
    request_t r;
    r.x = 0;
    r.bank = addr[0];
    r.addr = addr;
    r.thread = thread;
    r.store = store;
    r.tx = tx;
    r.miss = miss;
    r.way = way;
    r.new_line = new_line;
    request_queue[addr[0]].push_back(r);
  endfunction

  function void push_command(int op, bit thread, bit [31:0] ts);
    command_t c;
    c.x = 0;
    c.op = op[1:0];
    c.thread = thread;
    c.ts = ts;
    command_queue.push_back(c);
  endfunction

  function void flush();
    snoop_queue[0].delete();
    snoop_queue[1].delete();
    request_queue[0].delete();
    request_queue[1].delete();
    command_queue.delete();
  endfunction

  function bit idle();
    return snoop_queue[0].size() + snoop_queue[1].size() + request_queue[0].size() +
           request_queue[1].size() + command_queue.size() == 0;
  endfunction

  // drive just after the edge
  always @(posedge clk_mesh) begin
    #0.05;
    snp0_valid = snoop_queue[0].size() > 0;
    if (snoop_queue[0].size() > 0)
      {snp0_addr, snp0_type, snp0_core_id, snp0_ts} =
        {snoop_queue[0][0].addr, snoop_queue[0][0].kind, snoop_queue[0][0].core, snoop_queue[0][0].ts};
    snp1_valid = snoop_queue[1].size() > 0;
    if (snoop_queue[1].size() > 0)
      {snp1_addr, snp1_type, snp1_core_id, snp1_ts} =
        {snoop_queue[1][0].addr, snoop_queue[1][0].kind, snoop_queue[1][0].core, snoop_queue[1][0].ts};

    core_req0_valid = request_queue[0].size() > 0;
    if (request_queue[0].size() > 0)
      {core_req0_addr, core_req0_thread, core_req0_store, core_req0_tx, core_req0_miss, core_req0_way, core_req0_new} =
        {request_queue[0][0].addr, request_queue[0][0].thread, request_queue[0][0].store, request_queue[0][0].tx,
         request_queue[0][0].miss, request_queue[0][0].way, request_queue[0][0].new_line};
    core_req1_valid = request_queue[1].size() > 0;
    if (request_queue[1].size() > 0)
      {core_req1_addr, core_req1_thread, core_req1_store, core_req1_tx, core_req1_miss, core_req1_way, core_req1_new} =
        {request_queue[1][0].addr, request_queue[1][0].thread, request_queue[1][0].store, request_queue[1][0].tx,
         request_queue[1][0].miss, request_queue[1][0].way, request_queue[1][0].new_line};

    core_cmd_valid = command_queue.size() > 0;
    if (command_queue.size() > 0)
      {core_cmd_op, core_cmd_thread, core_cmd_ts} = {command_queue[0].op, command_queue[0].thread, command_queue[0].ts};

    core_note_ready = ($urandom_range(99) < note_ready_percent);
    core_fill_ready = ($urandom_range(99) < fill_ready_percent);
  end

  // acceptance in the middle of the cycle
  always @(negedge clk_mesh) begin
    cycle++;
    if (snp0_valid && snp0_ready === 1'b1) begin
      void'(snoop_queue[0].pop_front());
      snoop_cycle[0] = cycle;
    end
    if (snp1_valid && snp1_ready === 1'b1) begin
      void'(snoop_queue[1].pop_front());
      snoop_cycle[1] = cycle;
    end
    if (core_req0_valid && core_req0_ready === 1'b1) begin
      void'(request_queue[0].pop_front());
      request_cycle[0] = cycle;
    end
    if (core_req1_valid && core_req1_ready === 1'b1) begin
      void'(request_queue[1].pop_front());
      request_cycle[1] = cycle;
    end
    if (core_cmd_valid && core_cmd_ready === 1'b1) begin
      void'(command_queue.pop_front());
      command_cycle = cycle;
    end
  end

endmodule
