module cdu #(
  parameter int MSHR_ENTRIES = 48
) (
  // clocks, resets, scan, strap
  input  logic        clk_mesh,
  input  logic        clk_fabric,
  input  logic        rst_mesh_n,
  input  logic        rst_fabric_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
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

endmodule
