module cdu #(
  parameter int MSHR_ENTRIES = 52
) (
  // clocks, resets, scan, strap
  input  logic        clk_mesh,
  input  logic        clk_fabric,
  input  logic        rst_mesh_n,
  input  logic        rst_fabric_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,
  input  logic [6:0]  strap_core_id,

  // snoop channel 0 (bank 0)
  input  logic        snp0_valid,
  output logic        snp0_ready,
  input  logic [39:0] snp0_addr,
  input  logic [1:0]  snp0_type,
  input  logic [6:0]  snp0_core_id,
  input  logic [31:0] snp0_ts,
  output logic        snp0_rsp_valid,
  output logic        snp0_rsp_nack,

  // snoop channel 1 (bank 1)
  input  logic        snp1_valid,
  output logic        snp1_ready,
  input  logic [39:0] snp1_addr,
  input  logic [1:0]  snp1_type,
  input  logic [6:0]  snp1_core_id,
  input  logic [31:0] snp1_ts,
  output logic        snp1_rsp_valid,
  output logic        snp1_rsp_nack,

  // core request channel 0 (bank 0)
  input  logic        core_req0_valid,
  output logic        core_req0_ready,
  input  logic [39:0] core_req0_addr,
  input  logic        core_req0_thread,
  input  logic        core_req0_store,
  input  logic        core_req0_tx,
  input  logic        core_req0_miss,
  input  logic [2:0]  core_req0_way,
  input  logic        core_req0_new,
  output logic        core_refuse0_valid,
  output logic        core_refuse0_thread,
  output logic        core_refuse0_store,
  output logic        core_refuse0_tx,
  output logic [39:0] core_refuse0_addr,

  // core request channel 1 (bank 1)
  input  logic        core_req1_valid,
  output logic        core_req1_ready,
  input  logic [39:0] core_req1_addr,
  input  logic        core_req1_thread,
  input  logic        core_req1_store,
  input  logic        core_req1_tx,
  input  logic        core_req1_miss,
  input  logic [2:0]  core_req1_way,
  input  logic        core_req1_new,
  output logic        core_refuse1_valid,
  output logic        core_refuse1_thread,
  output logic        core_refuse1_store,
  output logic        core_refuse1_tx,
  output logic [39:0] core_refuse1_addr,

  // transaction commands
  input  logic        core_cmd_valid,
  output logic        core_cmd_ready,
  input  logic [1:0]  core_cmd_op,
  input  logic        core_cmd_thread,
  input  logic [31:0] core_cmd_ts,

  // transaction notifications
  output logic        core_note_valid,
  input  logic        core_note_ready,
  output logic        core_note_thread,
  output logic        core_note_end,
  output logic        core_note_committed,
  output logic [2:0]  core_note_cause,
  output logic [3:0]  core_note_txn,

  // fill notifications
  output logic        core_fill_valid,
  input  logic        core_fill_ready,
  output logic [39:0] core_fill_addr,
  output logic [1:0]  core_fill_threads,
  output logic        core_fill_exclusive,

  // L2 miss requests and fills
  output logic        l2_req_valid,
  input  logic        l2_req_ready,
  output logic [95:0] l2_req_data,
  input  logic        l2_fill_valid,
  output logic        l2_fill_ready,
  input  logic [95:0] l2_fill_data,

  // AHB-Lite slave, fabric clock
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic mesh_rst_n;
  logic fabric_rst_n;

  cdu_reset_sync u_rst_mesh (
    .clk       (clk_mesh),
    .rst_in_n  (rst_mesh_n),
    .rst_out_n (mesh_rst_n)
  );

  cdu_reset_sync u_rst_fabric (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .rst_out_n (fabric_rst_n)
  );

  // core id strap, registered at the edge like every other mesh input
  logic [6:0] core_id;

  always_ff @(posedge clk_mesh) begin
    core_id <= strap_core_id;
  end

  // snoop channels
  logic [1:0]       s1_valid;
  logic [1:0][39:0] s1_addr;
  logic [1:0][1:0]  s1_type;
  logic [1:0][6:0]  s1_core_id;
  logic [1:0][31:0] s1_ts;
  logic [1:0][39:0] s1_mshr_addr;
  logic [1:0]       rsp_valid;
  logic [1:0]       rsp_nack;

  cdu_snoop_if u_snoop_if (
    .clk           (clk_mesh),
    .rst_n         (mesh_rst_n),
    .snp_valid     ({snp1_valid, snp0_valid}),
    .snp_ready     ({snp1_ready, snp0_ready}),
    .snp_addr      ({snp1_addr, snp0_addr}),
    .snp_type      ({snp1_type, snp0_type}),
    .snp_core_id   ({snp1_core_id, snp0_core_id}),
    .snp_ts        ({snp1_ts, snp0_ts}),
    .snp_rsp_valid ({snp1_rsp_valid, snp0_rsp_valid}),
    .snp_rsp_nack  ({snp1_rsp_nack, snp0_rsp_nack}),
    .s1_valid      (s1_valid),
    .s1_addr       (s1_addr),
    .s1_type       (s1_type),
    .s1_core_id    (s1_core_id),
    .s1_ts         (s1_ts),
    .s1_mshr_addr  (s1_mshr_addr),
    .rsp_valid     (rsp_valid),
    .rsp_nack      (rsp_nack)
  );

  // core port
  logic [1:0]       req_valid;
  logic [1:0][39:0] req_addr;
  logic [1:0][39:0] req_mshr_addr;
  logic [1:0]       req_thread;
  logic [1:0]       req_store;
  logic [1:0]       req_tx;
  logic [1:0]       req_miss;
  logic [1:0][2:0]  req_way;
  logic [1:0]       req_new;
  logic [1:0]       refuse_valid;
  logic [1:0]       refuse_thread;
  logic [1:0]       refuse_store;
  logic [1:0]       refuse_tx;
  logic [1:0][39:0] refuse_addr;
  logic             cmd_valid;
  logic [1:0]       cmd_op;
  logic             cmd_thread;
  logic [31:0]      cmd_ts;
  logic             cmd_open;
  logic             note_valid;
  logic             note_ready;
  logic             note_thread;
  logic             note_end;
  logic             note_committed;
  logic [2:0]       note_cause;
  logic [3:0]       note_txn;
  logic             fill_valid;
  logic             fill_ready;
  logic [39:0]      fill_addr;
  logic [1:0]       fill_threads;
  logic             fill_exclusive;

  cdu_core_if u_core_if (
    .clk                 (clk_mesh),
    .rst_n               (mesh_rst_n),
    .core_req_valid      ({core_req1_valid, core_req0_valid}),
    .core_req_ready      ({core_req1_ready, core_req0_ready}),
    .core_req_addr       ({core_req1_addr, core_req0_addr}),
    .core_req_thread     ({core_req1_thread, core_req0_thread}),
    .core_req_store      ({core_req1_store, core_req0_store}),
    .core_req_tx         ({core_req1_tx, core_req0_tx}),
    .core_req_miss       ({core_req1_miss, core_req0_miss}),
    .core_req_way        ({core_req1_way, core_req0_way}),
    .core_req_new        ({core_req1_new, core_req0_new}),
    .core_refuse_valid   ({core_refuse1_valid, core_refuse0_valid}),
    .core_refuse_thread  ({core_refuse1_thread, core_refuse0_thread}),
    .core_refuse_store   ({core_refuse1_store, core_refuse0_store}),
    .core_refuse_tx      ({core_refuse1_tx, core_refuse0_tx}),
    .core_refuse_addr    ({core_refuse1_addr, core_refuse0_addr}),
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
    .req_valid           (req_valid),
    .req_addr            (req_addr),
    .req_mshr_addr       (req_mshr_addr),
    .req_thread          (req_thread),
    .req_store           (req_store),
    .req_tx              (req_tx),
    .req_miss            (req_miss),
    .req_way             (req_way),
    .req_new             (req_new),
    .refuse_valid        (refuse_valid),
    .refuse_thread       (refuse_thread),
    .refuse_store        (refuse_store),
    .refuse_tx           (refuse_tx),
    .refuse_addr         (refuse_addr),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_thread          (cmd_thread),
    .cmd_ts              (cmd_ts),
    .cmd_open            (cmd_open),
    .note_valid          (note_valid),
    .note_ready          (note_ready),
    .note_thread         (note_thread),
    .note_end            (note_end),
    .note_committed      (note_committed),
    .note_cause          (note_cause),
    .note_txn            (note_txn),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_addr           (fill_addr),
    .fill_threads        (fill_threads),
    .fill_exclusive      (fill_exclusive)
  );

  // thread state and resolve cycle
  logic [1:0]       thread_active;
  logic [1:0][31:0] thread_ts;
  logic [1:0]       thread_pcycle;
  logic [1:0]       thread_leave;
  logic [1:0]       mark_write;
  logic [1:0]       snoop_acked;
  logic             parity_injected;

  // register controls
  logic       nack_enable;
  logic       backoff_enable;
  logic       parity_inject;
  logic [3:0] backoff_init;
  logic [3:0] backoff_max;

  // directory banks
  logic [1:0]      x_valid;
  logic [1:0]      x_thread;
  logic [1:0]      x_tx;
  logic [1:0]      x_miss;
  logic [1:0]      x_new;
  logic [1:0]      x_way_valid;
  logic [1:0][1:0] x_holders;
  logic [1:0]      x_local;
  logic [1:0]      x_passed;
  logic [1:0]      s4_valid;
  logic [1:0]      s4_write;
  logic [1:0][1:0] s4_conflict;
  logic [1:0][1:0] s4_parity;
  logic [1:0][1:0] s4_inject_conflict;
  logic [1:0][1:0] s4_inject_parity;
  logic [1:0]      tag_inject;

  cdu_dir_bank u_bank0 (
    .clk                (clk_mesh),
    .rst_n              (mesh_rst_n),
    .scan_en            (scan_en),
    .s1_valid           (s1_valid[0]),
    .s1_line            (s1_addr[0][39:1]),
    .s1_write           (s1_type[0][0]),
    .req_valid          (req_valid[0]),
    .req_line           (req_addr[0][39:1]),
    .req_thread         (req_thread[0]),
    .req_store          (req_store[0]),
    .req_tx             (req_tx[0]),
    .req_miss           (req_miss[0]),
    .req_way            (req_way[0]),
    .req_new            (req_new[0]),
    .thread_active      (thread_active),
    .thread_leave       (thread_leave),
    .mark_write         (mark_write[0]),
    .snoop_acked        (snoop_acked[0]),
    .parity_inject      (tag_inject[0]),
    .x_valid            (x_valid[0]),
    .x_thread           (x_thread[0]),
    .x_tx               (x_tx[0]),
    .x_miss             (x_miss[0]),
    .x_new              (x_new[0]),
    .x_way_valid        (x_way_valid[0]),
    .x_holders          (x_holders[0]),
    .x_local            (x_local[0]),
    .x_passed           (x_passed[0]),
    .s4_valid           (s4_valid[0]),
    .s4_write           (s4_write[0]),
    .s4_conflict        (s4_conflict[0]),
    .s4_parity          (s4_parity[0]),
    .s4_inject_conflict (s4_inject_conflict[0]),
    .s4_inject_parity   (s4_inject_parity[0])
  );

  cdu_dir_bank u_bank1 (
    .clk                (clk_mesh),
    .rst_n              (mesh_rst_n),
    .scan_en            (scan_en),
    .s1_valid           (s1_valid[1]),
    .s1_line            (s1_addr[1][39:1]),
    .s1_write           (s1_type[1][0]),
    .req_valid          (req_valid[1]),
    .req_line           (req_addr[1][39:1]),
    .req_thread         (req_thread[1]),
    .req_store          (req_store[1]),
    .req_tx             (req_tx[1]),
    .req_miss           (req_miss[1]),
    .req_way            (req_way[1]),
    .req_new            (req_new[1]),
    .thread_active      (thread_active),
    .thread_leave       (thread_leave),
    .mark_write         (mark_write[1]),
    .snoop_acked        (snoop_acked[1]),
    .parity_inject      (tag_inject[1]),
    .x_valid            (x_valid[1]),
    .x_thread           (x_thread[1]),
    .x_tx               (x_tx[1]),
    .x_miss             (x_miss[1]),
    .x_new              (x_new[1]),
    .x_way_valid        (x_way_valid[1]),
    .x_holders          (x_holders[1]),
    .x_local            (x_local[1]),
    .x_passed           (x_passed[1]),
    .s4_valid           (s4_valid[1]),
    .s4_write           (s4_write[1]),
    .s4_conflict        (s4_conflict[1]),
    .s4_parity          (s4_parity[1]),
    .s4_inject_conflict (s4_inject_conflict[1]),
    .s4_inject_parity   (s4_inject_parity[1])
  );

  // miss status holding registers and the L2 bus
  logic [1:0]      mshr_local_hit;
  logic [1:0][1:0] mshr_conflict_load;
  logic [1:0][1:0] mshr_conflict_store;
  logic            nack_valid;
  logic [31:0]     nack_ts;
  logic [6:0]      nack_core;
  logic [1:0]      nack_threads;
  logic            mshr_req_valid;
  logic            mshr_req_ready;
  logic [95:0]     mshr_req_data;
  logic            mshr_fill_valid;
  logic            mshr_fill_ready;
  logic [95:0]     mshr_fill_data;
  logic            ev_l2_nack;
  logic [1:0]      ev_refuse;
  logic [6:0]      mshr_used;

  cdu_mshr #(
    .ENTRIES (MSHR_ENTRIES)
  ) u_mshr (
    .clk                 (clk_mesh),
    .rst_n               (mesh_rst_n),
    .scan_en             (scan_en),
    .core_id             (core_id),
    .req_valid           (req_valid),
    .req_addr            (req_mshr_addr),
    .req_thread          (req_thread),
    .req_store           (req_store),
    .req_tx              (req_tx),
    .req_miss            (req_miss),
    .refuse_valid        (refuse_valid),
    .refuse_thread       (refuse_thread),
    .refuse_store        (refuse_store),
    .refuse_tx           (refuse_tx),
    .refuse_addr         (refuse_addr),
    .local_hit           (mshr_local_hit),
    .snp_valid           (s1_valid),
    .snp_addr            (s1_mshr_addr),
    .snp_conflict_load   (mshr_conflict_load),
    .snp_conflict_store  (mshr_conflict_store),
    .thread_active       (thread_active),
    .thread_ts           (thread_ts),
    .thread_leave        (thread_leave),
    .nack_valid          (nack_valid),
    .nack_ts             (nack_ts),
    .nack_core           (nack_core),
    .nack_threads        (nack_threads),
    .l2_req_valid        (mshr_req_valid),
    .l2_req_ready        (mshr_req_ready),
    .l2_req_data         (mshr_req_data),
    .l2_fill_valid       (mshr_fill_valid),
    .l2_fill_data        (mshr_fill_data),
    .l2_fill_ready       (mshr_fill_ready),
    .fill_valid          (fill_valid),
    .fill_addr           (fill_addr),
    .fill_threads        (fill_threads),
    .fill_exclusive      (fill_exclusive),
    .fill_ready          (fill_ready),
    .backoff_enable      (backoff_enable),
    .backoff_init        (backoff_init),
    .backoff_max         (backoff_max),
    .ev_l2_nack          (ev_l2_nack),
    .ev_refuse           (ev_refuse),
    .used_count          (mshr_used)
  );

  cdu_l2_if u_l2_if (
    .clk           (clk_mesh),
    .rst_n         (mesh_rst_n),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .req_valid     (mshr_req_valid),
    .req_ready     (mshr_req_ready),
    .req_data      (mshr_req_data),
    .fill_valid    (mshr_fill_valid),
    .fill_data     (mshr_fill_data),
    .fill_ready    (mshr_fill_ready)
  );

  // conflict resolver
  logic [1:0] ev_snoop_nack;
  logic [1:0] ev_abort;
  logic [1:0] ev_commit;
  logic [1:0] ev_parity_error;

  cdu_resolver u_resolver (
    .clk                 (clk_mesh),
    .rst_n               (mesh_rst_n),
    .core_id             (core_id),
    .nack_enable         (nack_enable),
    .parity_inject       (parity_inject),
    .s1_type             (s1_type),
    .s1_core_id          (s1_core_id),
    .s1_ts               (s1_ts),
    .s4_valid            (s4_valid),
    .snp_write           (s4_write),
    .snp_dir_conflict    (s4_conflict),
    .snp_dir_parity      (s4_parity),
    .snp_inject_conflict (s4_inject_conflict),
    .snp_inject_parity   (s4_inject_parity),
    .req_valid           (x_valid),
    .req_thread          (x_thread),
    .req_tx              (x_tx),
    .req_miss            (x_miss),
    .req_new             (x_new),
    .req_way_valid       (x_way_valid),
    .req_holders         (x_holders),
    .req_local           (x_local),
    .req_passed          (x_passed),
    .mshr_local_hit      (mshr_local_hit),
    .mshr_conflict_load  (mshr_conflict_load),
    .mshr_conflict_store (mshr_conflict_store),
    .nack_valid          (nack_valid),
    .nack_ts             (nack_ts),
    .nack_core           (nack_core),
    .nack_threads        (nack_threads),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_thread          (cmd_thread),
    .cmd_ts              (cmd_ts),
    .cmd_open            (cmd_open),
    .note_valid          (note_valid),
    .note_ready          (note_ready),
    .note_thread         (note_thread),
    .note_end            (note_end),
    .note_committed      (note_committed),
    .note_cause          (note_cause),
    .note_txn            (note_txn),
    .thread_active       (thread_active),
    .thread_ts           (thread_ts),
    .thread_pcycle       (thread_pcycle),
    .thread_leave        (thread_leave),
    .mark_write          (mark_write),
    .snoop_acked         (snoop_acked),
    .tag_inject          (tag_inject),
    .parity_injected     (parity_injected),
    .rsp_valid           (rsp_valid),
    .rsp_nack            (rsp_nack),
    .ev_snoop_nack       (ev_snoop_nack),
    .ev_abort            (ev_abort),
    .ev_commit           (ev_commit),
    .ev_parity_error     (ev_parity_error)
  );

  // registers and the crossing to the fabric clock
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_error;

  cdu_regs #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_regs (
    .clk             (clk_mesh),
    .rst_n           (mesh_rst_n),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .acc_error       (acc_error),
    .nack_enable     (nack_enable),
    .backoff_enable  (backoff_enable),
    .parity_inject   (parity_inject),
    .backoff_init    (backoff_init),
    .backoff_max     (backoff_max),
    .parity_injected (parity_injected),
    .ev_snoop_nack   (ev_snoop_nack),
    .ev_l2_nack      (ev_l2_nack),
    .ev_abort        (ev_abort),
    .ev_commit       (ev_commit),
    .ev_refuse       (ev_refuse),
    .ev_parity_error (ev_parity_error),
    .thread_active   (thread_active),
    .pcycle          (thread_pcycle),
    .mshr_used       (mshr_used),
    .core_id         (core_id)
  );

  logic        bus_start;
  logic [11:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_error;
  logic        mesh_in_reset;

  cdu_cdc_handshake u_cdc (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (fabric_rst_n),
    .start         (bus_start),
    .addr          (bus_addr),
    .write         (bus_write),
    .wdata         (bus_wdata),
    .done          (bus_done),
    .rdata         (bus_rdata),
    .error         (bus_error),
    .mesh_in_reset (mesh_in_reset),
    .clk_mesh      (clk_mesh),
    .rst_mesh_n    (mesh_rst_n),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error)
  );

  cdu_ahb_slave u_ahb (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .start         (bus_start),
    .addr          (bus_addr),
    .write         (bus_write),
    .wdata         (bus_wdata),
    .done          (bus_done),
    .rdata         (bus_rdata),
    .error         (bus_error),
    .mesh_in_reset (mesh_in_reset)
  );

endmodule
