module cdu_l2_agent (
  input  logic        clk_mesh,
  input  logic        rst_mesh_n,
  input  logic        l2_req_valid,
  output logic        l2_req_ready,
  input  logic [95:0] l2_req_data,
  output logic        l2_fill_valid,
  input  logic        l2_fill_ready,
  output logic [95:0] l2_fill_data
);

  import cdu_ref_pkg::*;

  typedef struct {
    bit [5:0]  entry;
    bit [39:0] line;
    bit        store;
    bit        tx;
    bit [31:0] ts;
    longint    due;
  } outstanding_t;

  outstanding_t outstanding[$];
  bit [95:0]    fill_queue[$];

  // reply policy
  bit           auto_reply = 1'b1;
  int           ready_percent = 100;
  int           latency_min = 4;
  int           latency_max = 30;
  int           nack_percent = 20;
  int           shared_percent = 40;
  int           ignored_percent = 0;
  int           entries = 64;

  longint       cycle = -1;
  int           peak = 0;
  longint       requests = 0;
  longint       fills = 0;
  longint       nacks = 0;
  longint       fill_cycle = -1;

  initial begin
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_data = '0;
  end

  function bit [95:0] fill_data(bit [5:0] entry, int kind, bit [31:0] ts, bit [6:0] core);
    bit [95:0] data;
    data = {$urandom, $urandom, $urandom};
    data[5:0] = entry;
    data[7:6] = kind[1:0];
    data[39:8] = ts;
    data[46:40] = core;
    return data;
  endfunction

  function int find(bit [39:0] line);
    foreach (outstanding[i])
      if (outstanding[i].line == line)
        return i;
    return -1;
  endfunction

  function int entry_of(bit [39:0] line);
    int i;
    i = find(line);
    return (i < 0) ? -1 : int'(outstanding[i].entry);
  endfunction

  // reply to the outstanding request of a line; returns 0 when there is none
  function bit reply(bit [39:0] line, int kind, bit [31:0] ts = 0, bit [6:0] core = 0);
    int i;
    i = find(line);
    if (i < 0)
      return 1'b0;
    fill_queue.push_back(fill_data(outstanding[i].entry, kind, ts, core));
    outstanding.delete(i);
    if (kind == FILL_NACK)
      nacks++;
    return 1'b1;
  endfunction

  // the slice has no timestamp of the core that nacked, so a nack carries the request's own less one
  function bit nack(bit [39:0] line, bit [6:0] core);
    int i;
    i = find(line);
    if (i < 0)
      return 1'b0;
    return reply(line, FILL_NACK, outstanding[i].ts - 32'd1, core);
  endfunction

  function void reply_all(int kind);
    while (outstanding.size() > 0) begin
      fill_queue.push_back(fill_data(outstanding[0].entry, kind, (kind == FILL_NACK) ? outstanding[0].ts - 32'd1 : 0, 0));
      outstanding.delete(0);
      if (kind == FILL_NACK)
        nacks++;
    end
  endfunction

  function void push_raw(bit [5:0] entry, int kind);
    fill_queue.push_back(fill_data(entry, kind, $urandom, 7'($urandom)));
  endfunction

  function void auto_fill(outstanding_t o);
    int roll;
    int kind;
    bit [31:0] ts;
    bit [6:0] core;
    roll = $urandom_range(99);
    core = 7'($urandom);
    ts = o.ts;
    if (roll < nack_percent) begin
      kind = FILL_NACK;
      ts = o.ts - 32'd1;
      nacks++;
    end else if (!o.store && $urandom_range(99) < shared_percent) begin
      kind = FILL_SHARED;
    end else begin
      kind = FILL_EXCLUSIVE;
    end
    fill_queue.push_back(fill_data(o.entry, kind, ts, core));
    // stray fills go only to entry numbers that the design does not have
    if (entries < 64 && $urandom_range(99) < ignored_percent)
      fill_queue.push_back(fill_data(6'(entries + $urandom_range(63 - entries)), $urandom_range(3), $urandom, 7'($urandom)));
  endfunction

  function void clear();
    outstanding.delete();
    fill_queue.delete();
  endfunction

  always @(posedge clk_mesh) begin
    #0.05;
    l2_req_ready = ($urandom_range(99) < ready_percent);
    l2_fill_valid = fill_queue.size() > 0;
    if (fill_queue.size() > 0)
      l2_fill_data = fill_queue[0];
  end

  always @(negedge clk_mesh) begin
    cycle++;
    // the mesh reset also clears this core's requests at the slice
    if (rst_mesh_n !== 1'b1) begin
      clear();
    end else begin
      if (l2_req_valid === 1'b1 && l2_req_ready) begin
        outstanding_t o;
        o.entry = l2_req_data[45:40];
        o.line = l2_req_data[39:0];
        o.store = l2_req_data[46];
        o.tx = l2_req_data[47];
        o.ts = l2_req_data[79:48];
        o.due = cycle + $urandom_range(latency_max, latency_min);
        outstanding.push_back(o);
        requests++;
      end
      if (l2_fill_valid && l2_fill_ready === 1'b1) begin
        void'(fill_queue.pop_front());
        fills++;
        fill_cycle = cycle;
      end
      if (auto_reply) begin
        for (int i = 0; i < outstanding.size(); i++) begin
          if (outstanding[i].due <= cycle) begin
            auto_fill(outstanding[i]);
            outstanding.delete(i);
            break;
          end
        end
      end
    end
    if (outstanding.size() + fill_queue.size() > peak)
      peak = outstanding.size() + fill_queue.size();
  end

endmodule
