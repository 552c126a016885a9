module cdu_read_count;

  longint snoops[2];
  longint reads[2][6];
  longint window_reads[2][6];

  initial begin
    foreach (reads[b, w]) begin
      reads[b][w] = 0;
      window_reads[b][w] = 0;
    end
    snoops[0] = 0;
    snoops[1] = 0;
  end

  function automatic void count(int bank, int way);
    reads[bank][way]++;
    if (cdu_tb.read_window)
      window_reads[bank][way]++;
  endfunction

  // read clock edges
  always @(posedge cdu_tb.dut.u_bank0.u_way0.u_macro.rclk) count(0, 0);
  always @(posedge cdu_tb.dut.u_bank0.u_way1.u_macro.rclk) count(0, 1);
  always @(posedge cdu_tb.dut.u_bank0.u_way2.u_macro.rclk) count(0, 2);
  always @(posedge cdu_tb.dut.u_bank0.u_way3.u_macro.rclk) count(0, 3);
  always @(posedge cdu_tb.dut.u_bank0.u_way4.u_macro.rclk) count(0, 4);
  always @(posedge cdu_tb.dut.u_bank0.u_way5.u_macro.rclk) count(0, 5);
  always @(posedge cdu_tb.dut.u_bank1.u_way0.u_macro.rclk) count(1, 0);
  always @(posedge cdu_tb.dut.u_bank1.u_way1.u_macro.rclk) count(1, 1);
  always @(posedge cdu_tb.dut.u_bank1.u_way2.u_macro.rclk) count(1, 2);
  always @(posedge cdu_tb.dut.u_bank1.u_way3.u_macro.rclk) count(1, 3);
  always @(posedge cdu_tb.dut.u_bank1.u_way4.u_macro.rclk) count(1, 4);
  always @(posedge cdu_tb.dut.u_bank1.u_way5.u_macro.rclk) count(1, 5);

  // snoops in S2, sampled in the middle of the cycle
  always @(negedge cdu_tb.clk_mesh) begin
    if (cdu_tb.dut.u_bank0.s1_valid === 1'b1)
      snoops[0]++;
    if (cdu_tb.dut.u_bank1.s1_valid === 1'b1)
      snoops[1]++;
  end

  // case window
  always @(posedge cdu_tb.read_window) begin
    foreach (window_reads[b, w])
      window_reads[b][w] = 0;
  end

  always @(negedge cdu_tb.read_window) begin
    int differences;
    differences = 0;
    foreach (window_reads[b, w]) begin
      if (window_reads[b][w] != cdu_tb.read_expected[b][w]) begin
        $display("ERROR read count: bank %0d way %0d: %0d read clock edges, expected %0d", b, w,
                 window_reads[b][w], cdu_tb.read_expected[b][w]);
        differences++;
      end
    end
    if (differences > 0) begin
      cdu_tb.u_chk.fail($sformatf("read count: %0d of 12 macros differ from the expected edges", differences));
      $error("read count: %0d of 12 macros differ from the expected edges", differences);
    end else begin
      $display("read count: all 12 macros match the expected read clock edges");
    end
  end

  // totals of the run
  always @(cdu_tb.run_end) begin
    for (int b = 0; b < 2; b++) begin
      longint total;
      total = 0;
      for (int w = 0; w < 6; w++)
        total += reads[b][w];
      $display("read share: bank %0d: %0d snoops in S2, %0d way reads, %.1f%% of 6 x snoops, %.1f%% removed", b,
               snoops[b], total, share(total, 6 * snoops[b]), 100.0 - share(total, 6 * snoops[b]));
      for (int w = 0; w < 6; w++)
        $display("read share: bank %0d way %0d: %0d reads, %.1f%% of snoops", b, w, reads[b][w],
                 share(reads[b][w], snoops[b]));
    end
  end

  function automatic real share(longint part, longint whole);
    return whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

endmodule

bind cdu_tb cdu_read_count u_read_count ();
