`timescale 1ns / 1ps

module xprop_tb;

  `include "ports.svh"

  cdu dut (.*);

  localparam realtime MESH_PERIOD = 1.0714;
  localparam realtime FABRIC_PERIOD = 4.0;
  localparam realtime RESET_LENGTH = 32.0;
  localparam int CYCLES_AFTER_RESET = 200;

  always #(MESH_PERIOD / 2) clk_mesh = ~clk_mesh;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  int unknown;
  int checked;

  task automatic check_controls(string when);
    `include "controls.svh"
  endtask

  // Every register starts unknown. Both resets are held for their minimum length, and every control output must be known from the release on.
  initial begin
    unknown = 0;
    scan_en = 1'b0;
    rst_mesh_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(RESET_LENGTH);
    rst_mesh_n = 1'b1;
    rst_fabric_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES_AFTER_RESET; cycle++) begin
      @(negedge clk_mesh);
      check_controls($sformatf("mesh cycle %0d after reset", cycle));
    end

    $display("%0d control outputs checked over %0d cycles after reset, %0d unknown", checked, CYCLES_AFTER_RESET,
             unknown);
    $display("%0d passed, %0d failed", unknown == 0, unknown != 0);
    if (unknown != 0) $fatal(1, "control outputs unknown after reset");
    $finish;
  end

endmodule
