module cdu_core_if (
  input  logic             clk,
  input  logic             rst_n,

  // request pins, indexed by bank
  input  logic [1:0]       core_req_valid,
  output logic [1:0]       core_req_ready,
  input  logic [1:0][39:0] core_req_addr,
  input  logic [1:0]       core_req_thread,
  input  logic [1:0]       core_req_store,
  input  logic [1:0]       core_req_tx,
  input  logic [1:0]       core_req_miss,
  input  logic [1:0][2:0]  core_req_way,
  input  logic [1:0]       core_req_new,
  output logic [1:0]       core_refuse_valid,
  output logic [1:0]       core_refuse_thread,
  output logic [1:0]       core_refuse_store,
  output logic [1:0]       core_refuse_tx,
  output logic [1:0][39:0] core_refuse_addr,

  // command pins
  input  logic             core_cmd_valid,
  output logic             core_cmd_ready,
  input  logic [1:0]       core_cmd_op,
  input  logic             core_cmd_thread,
  input  logic [31:0]      core_cmd_ts,

  // notification pins
  output logic             core_note_valid,
  input  logic             core_note_ready,
  output logic             core_note_thread,
  output logic             core_note_end,
  output logic             core_note_committed,
  output logic [2:0]       core_note_cause,
  output logic [3:0]       core_note_txn,

  // fill pins
  output logic             core_fill_valid,
  input  logic             core_fill_ready,
  output logic [39:0]      core_fill_addr,
  output logic [1:0]       core_fill_threads,
  output logic             core_fill_exclusive,

  // requests, one cycle after the pins
  output logic [1:0]       req_valid,
  output logic [1:0][39:0] req_addr,
  output logic [1:0][39:0] req_mshr_addr,
  output logic [1:0]       req_thread,
  output logic [1:0]       req_store,
  output logic [1:0]       req_tx,
  output logic [1:0]       req_miss,
  output logic [1:0][2:0]  req_way,
  output logic [1:0]       req_new,

  // refusals in the resolve cycle
  input  logic [1:0]       refuse_valid,
  input  logic [1:0]       refuse_thread,
  input  logic [1:0]       refuse_store,
  input  logic [1:0]       refuse_tx,
  input  logic [1:0][39:0] refuse_addr,

  // commands, one cycle after the pins
  output logic             cmd_valid,
  output logic [1:0]       cmd_op,
  output logic             cmd_thread,
  output logic [31:0]      cmd_ts,
  input  logic             cmd_open,

  // notifications from the resolver
  input  logic             note_valid,
  output logic             note_ready,
  input  logic             note_thread,
  input  logic             note_end,
  input  logic             note_committed,
  input  logic [2:0]       note_cause,
  input  logic [3:0]       note_txn,

  // fills from the miss registers
  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [39:0]      fill_addr,
  input  logic [1:0]       fill_threads,
  input  logic             fill_exclusive
);

  localparam int NOTE_BITS = 10;
  localparam int FILL_BITS = 43;

  logic [1:0] req_pin_valid;
  logic [1:0] req_ready_seen;
  logic       cmd_pin_valid;
  logic       cmd_ready_seen;

  // request input registers, the address twice as for snoops
  always_ff @(posedge clk) begin
    req_pin_valid <= core_req_valid;
    req_addr <= core_req_addr;
    req_mshr_addr <= core_req_addr;
    req_thread <= core_req_thread;
    req_store <= core_req_store;
    req_tx <= core_req_tx;
    req_miss <= core_req_miss;
    req_way <= core_req_way;
    req_new <= core_req_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req_ready <= '0;
      req_ready_seen <= '0;
    end else begin
      core_req_ready <= '1;
      req_ready_seen <= core_req_ready;
    end
  end

  assign req_valid = req_pin_valid & req_ready_seen;

  // refusal output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_refuse_valid <= '0;
    end else begin
      core_refuse_valid <= refuse_valid;
    end
  end

  always_ff @(posedge clk) begin
    core_refuse_thread <= refuse_thread;
    core_refuse_store <= refuse_store;
    core_refuse_tx <= refuse_tx;
    core_refuse_addr <= refuse_addr;
  end

  // command input registers
  always_ff @(posedge clk) begin
    cmd_pin_valid <= core_cmd_valid;
    cmd_op <= core_cmd_op;
    cmd_thread <= core_cmd_thread;
    cmd_ts <= core_cmd_ts;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_cmd_ready <= 1'b0;
      cmd_ready_seen <= 1'b0;
    end else begin
      core_cmd_ready <= cmd_open;
      cmd_ready_seen <= core_cmd_ready;
    end
  end

  assign cmd_valid = cmd_pin_valid & cmd_ready_seen;

  // Both outgoing channels hold their word in an output register and one spare.
  // The ready pin steers only these two registers, because a transfer must be
  // known at the edge that ends it.
  logic                 note_out_valid;
  logic [NOTE_BITS-1:0] note_out;
  logic                 note_spare_valid;
  logic [NOTE_BITS-1:0] note_spare;
  logic [NOTE_BITS-1:0] note_in;
  logic                 note_take;
  logic                 note_push;

  assign note_in = {note_thread, note_end, note_committed, note_cause, note_txn};
  assign note_ready = !note_spare_valid;
  assign note_push = note_valid && note_ready;
  assign note_take = note_out_valid && core_note_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_out_valid <= 1'b0;
      note_spare_valid <= 1'b0;
    end else if (note_take) begin
      if (note_spare_valid) begin
        note_spare_valid <= 1'b0;
      end else begin
        note_out_valid <= note_push;
      end
    end else if (!note_out_valid) begin
      note_out_valid <= note_push;
    end else if (note_push) begin
      note_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (note_take && note_spare_valid) begin
      note_out <= note_spare;
    end else if (note_take || !note_out_valid) begin
      note_out <= note_in;
    end
    if (note_push) begin
      note_spare <= note_in;
    end
  end

  assign core_note_valid = note_out_valid;
  assign {core_note_thread, core_note_end, core_note_committed, core_note_cause, core_note_txn} = note_out;

  logic                 fill_out_valid;
  logic [FILL_BITS-1:0] fill_out;
  logic                 fill_spare_valid;
  logic [FILL_BITS-1:0] fill_spare;
  logic [FILL_BITS-1:0] fill_in;
  logic                 fill_take;
  logic                 fill_push;

  assign fill_in = {fill_addr, fill_threads, fill_exclusive};
  assign fill_ready = !fill_spare_valid;
  assign fill_push = fill_valid && fill_ready;
  assign fill_take = fill_out_valid && core_fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_out_valid <= 1'b0;
      fill_spare_valid <= 1'b0;
    end else if (fill_take) begin
      if (fill_spare_valid) begin
        fill_spare_valid <= 1'b0;
      end else begin
        fill_out_valid <= fill_push;
      end
    end else if (!fill_out_valid) begin
      fill_out_valid <= fill_push;
    end else if (fill_push) begin
      fill_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take && fill_spare_valid) begin
      fill_out <= fill_spare;
    end else if (fill_take || !fill_out_valid) begin
      fill_out <= fill_in;
    end
    if (fill_push) begin
      fill_spare <= fill_in;
    end
  end

  assign core_fill_valid = fill_out_valid;
  assign {core_fill_addr, core_fill_threads, core_fill_exclusive} = fill_out;

endmodule
