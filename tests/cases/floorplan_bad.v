module cdu (clk_mesh, scan_en, scan_in, scan_out, core_note_valid);
  input clk_mesh;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output core_note_valid;
  wire stage;
  fakeregfile_32x46 \u_bank0.g_way[0].u_way.u_macro  ();
  fakeregfile_32x46 \u_bank0.g_way[1].u_way.u_macro  ();
  SDFHx1_ASAP7_75t_R \u_sync.stage_q  (.CLK(clk_mesh), .D(stage), .SE(scan_en), .SI(scan_in[0]), .QN(stage));
  SDFHx1_ASAP7_75t_R \u_regs.value_q  (.CLK(clk_mesh), .D(scan_out[0]), .SE(scan_en), .SI(stage), .QN(scan_out[0]));
endmodule
