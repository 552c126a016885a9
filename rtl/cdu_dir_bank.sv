module cdu_dir_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // snoop, one cycle after the pins
  input  logic        s1_valid,
  input  logic [39:1] s1_line,
  input  logic        s1_write,

  // core request, one cycle after the pins
  input  logic        req_valid,
  input  logic [39:1] req_line,
  input  logic        req_thread,
  input  logic        req_store,
  input  logic        req_tx,
  input  logic        req_miss,
  input  logic [2:0]  req_way,
  input  logic        req_new,

  // resolver
  input  logic [1:0]  thread_active,
  input  logic [1:0]  thread_leave,
  input  logic        mark_write,
  input  logic        snoop_acked,
  input  logic        parity_inject,

  // request in its resolve cycle
  output logic        x_valid,
  output logic        x_thread,
  output logic        x_tx,
  output logic        x_miss,
  output logic        x_new,
  output logic        x_way_valid,
  output logic [1:0]  x_holders,
  output logic        x_local,
  output logic        x_passed,

  // snoop in its resolve cycle
  output logic        s4_valid,
  output logic        s4_write,
  output logic [1:0]  s4_conflict,
  output logic [1:0]  s4_parity,
  output logic [1:0]  s4_inject_conflict,
  output logic [1:0]  s4_inject_parity
);

  localparam int SETS = 32;
  localparam int WAYS = 6;
  localparam int HISTORY = 8;
  localparam int READ = 0;
  localparam int WRITE = 1;

  // read and write bits as [way][thread][kind]
  logic [WAYS-1:0][1:0][1:0] set_bits [SETS];

  // A thread that leaves in one cycle has its bits cleared at the next edge
  // but one. Every read of the bits masks them until then.
  logic [1:0] clear_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else begin
      clear_pending <= thread_leave;
    end
  end

  // request stages
  logic        early_valid;
  logic [39:1] early_line;
  logic        early_thread;
  logic        early_store;
  logic        early_tx;
  logic        early_miss;
  logic [2:0]  early_way;
  logic        early_new;

  logic        x_store;
  logic [39:1] x_line;
  logic [2:0]  x_way;
  logic [1:0][1:0] x_entry;
  logic        x_bypass;
  logic [HISTORY-1:0] x_history_hit;
  logic        x_tag_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      early_valid <= req_valid;
      x_valid <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    early_line <= req_line;
    early_thread <= req_thread;
    early_store <= req_store;
    early_tx <= req_tx;
    early_miss <= req_miss;
    early_way <= req_way;
    early_new <= req_new;
    x_line <= early_line;
    x_thread <= early_thread;
    x_store <= early_store;
    x_tx <= early_tx;
    x_miss <= early_miss;
    x_way <= early_way;
    x_new <= early_new;
  end

  // tag writes do not depend on the thread state, marks do
  assign x_tag_write = x_valid && x_tx && x_new && x_way_valid;

  // mark and tag write of the previous resolve cycle
  logic        last_write;
  logic        last_tag;
  logic [39:1] last_line;
  logic [2:0]  last_way;
  logic        last_thread;
  logic        last_store;
  logic        last_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      last_tag <= 1'b0;
    end else begin
      last_write <= mark_write;
      last_tag <= x_tag_write;
    end
  end

  always_ff @(posedge clk) begin
    last_line <= x_line;
    last_way <= x_way;
    last_thread <= x_thread;
    last_store <= x_store;
    last_bad <= parity_inject;
  end

  // bit array, one gated row per set
  for (genvar s = 0; s < SETS; s++) begin : gen_set
    logic row_enable;
    logic row_clk;
    logic [WAYS-1:0][1:0][1:0] row_bits;
    logic [WAYS-1:0][1:0][1:0] row_next;

    assign row_enable = (mark_write && x_line[5:1] == s) || (clear_pending != '0) || !rst_n;

    cdu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        for (int t = 0; t < 2; t++) begin
          for (int k = 0; k < 2; k++) begin
            row_next[w][t][k] = row_bits[w][t][k] && !clear_pending[t];
            if (mark_write && x_line[5:1] == s && x_way == 3'(w) && x_thread == 1'(t) && x_store == 1'(k)) begin
              row_next[w][t][k] = 1'b1;
            end
          end
        end
      end
    end

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_bits <= '0;
      end else begin
        row_bits <= row_next;
      end
    end

    assign set_bits[s] = row_bits;
  end

  // tag macros
  logic [WAYS-1:0][45:0] way_rdata;
  logic [WAYS-1:0]       way_write;
  logic [45:0]           tag_word;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_write[w] = x_tag_write && x_way == 3'(w);
    end
  end

  assign tag_word = {11'b0, ^x_line[39:6] ^ parity_inject, x_line[39:6]};

  cdu_sram_32x46 u_way0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (s1_valid),
    .read_address  (s1_line[5:1]),
    .read_data     (way_rdata[0]),
    .write_enable  (way_write[0]),
    .write_address (x_line[5:1]),
    .write_data    (tag_word)
  );

  cdu_sram_32x46 u_way1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (s1_valid),
    .read_address  (s1_line[5:1]),
    .read_data     (way_rdata[1]),
    .write_enable  (way_write[1]),
    .write_address (x_line[5:1]),
    .write_data    (tag_word)
  );

  cdu_sram_32x46 u_way2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (s1_valid),
    .read_address  (s1_line[5:1]),
    .read_data     (way_rdata[2]),
    .write_enable  (way_write[2]),
    .write_address (x_line[5:1]),
    .write_data    (tag_word)
  );

  cdu_sram_32x46 u_way3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (s1_valid),
    .read_address  (s1_line[5:1]),
    .read_data     (way_rdata[3]),
    .write_enable  (way_write[3]),
    .write_address (x_line[5:1]),
    .write_data    (tag_word)
  );

  cdu_sram_32x46 u_way4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (s1_valid),
    .read_address  (s1_line[5:1]),
    .read_data     (way_rdata[4]),
    .write_enable  (way_write[4]),
    .write_address (x_line[5:1]),
    .write_data    (tag_word)
  );

  cdu_sram_32x46 u_way5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (s1_valid),
    .read_address  (s1_line[5:1]),
    .read_data     (way_rdata[5]),
    .write_enable  (way_write[5]),
    .write_address (x_line[5:1]),
    .write_data    (tag_word)
  );

  // mark path: entry read one cycle ahead of the resolve cycle
  logic [1:0][1:0] early_entry;
  logic [39:1]     s4_line;
  logic [HISTORY-1:0]       history_acked;
  logic [HISTORY-1:0]       history_write;
  logic [HISTORY-1:0][39:1] history_line;

  always_comb begin
    early_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (early_way == 3'(w)) begin
        early_entry = set_bits[early_line[5:1]][w];
      end
    end
    for (int t = 0; t < 2; t++) begin
      if (clear_pending[t]) begin
        early_entry[t] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    x_entry <= early_entry;
    x_bypass <= early_line[5:1] == x_line[5:1] && early_way == x_way;
    x_history_hit[0] <= early_line[39:1] == s4_line;
    for (int i = 1; i < HISTORY; i++) begin
      x_history_hit[i] <= early_line[39:1] == history_line[i-1];
    end
  end

  // entry at the start of the resolve cycle
  logic [1:0][1:0] x_bits;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 2; k++) begin
        x_bits[t][k] = x_entry[t][k];
        if (x_bypass && last_write && last_thread == 1'(t) && last_store == 1'(k)) begin
          x_bits[t][k] = 1'b1;
        end
        if (clear_pending[t]) begin
          x_bits[t][k] = 1'b0;
        end
      end
    end
  end

  assign x_way_valid = x_way < 3'(WAYS);
  assign x_holders[0] = x_bits[0] != '0;
  assign x_holders[1] = x_bits[1] != '0;
  assign x_local = x_store ? (x_bits[!x_thread] != '0) : x_bits[!x_thread][WRITE];
  assign x_passed = (x_history_hit & history_acked & (history_write | {HISTORY{x_store}})) != '0;

  // snoops acknowledged in the last eight resolve cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_acked <= '0;
    end else begin
      history_acked <= {history_acked[HISTORY-2:0], s4_valid && snoop_acked};
    end
  end

  always_ff @(posedge clk) begin
    history_write <= {history_write[HISTORY-2:0], s4_write};
    history_line <= {history_line[HISTORY-2:0], s4_line};
  end

  // snoop S2: macro read and bit capture at the same edge
  logic                      s3_valid;
  logic [39:1]               s3_line;
  logic                      s3_write;
  logic [WAYS-1:0][1:0][1:0] s3_bits;
  logic [WAYS-1:0][1:0][1:0] s1_bits;

  always_comb begin
    s1_bits = set_bits[s1_line[5:1]];
    for (int w = 0; w < WAYS; w++) begin
      for (int t = 0; t < 2; t++) begin
        if (clear_pending[t]) begin
          s1_bits[w][t] = '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_line <= s1_line;
    s3_write <= s1_write;
    s3_bits <= s1_bits;
  end

  // snoop S3: tag compares, merged with the mark written two cycles
  // before S4, and where the two later marks land
  logic [WAYS-1:0]           s3_tag_equal;
  logic [WAYS-1:0]           s3_bad_parity;
  logic                      s3_last_set_hit;
  logic                      s3_last_tag_hit;
  logic [WAYS-1:0]           s3_match;
  logic [WAYS-1:0]           s3_bad;
  logic [WAYS-1:0][1:0][1:0] s3_merged_bits;

  assign s3_last_set_hit = last_line[5:1] == s3_line[5:1];
  assign s3_last_tag_hit = last_line[39:6] == s3_line[39:6];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      s3_tag_equal[w] = way_rdata[w][33:0] == s3_line[39:6];
      s3_bad_parity[w] = ^way_rdata[w][34:0];
      s3_match[w] = s3_tag_equal[w] || s3_bad_parity[w];
      s3_bad[w] = s3_bad_parity[w];
      if (s3_last_set_hit && last_tag && last_way == 3'(w)) begin
        s3_match[w] = s3_last_tag_hit || last_bad;
        s3_bad[w] = last_bad;
      end
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < 2; k++) begin
          s3_merged_bits[w][t][k] = s3_bits[w][t][k];
          if (s3_last_set_hit && last_write && last_way == 3'(w) && last_thread == 1'(t) && last_store == 1'(k)) begin
            s3_merged_bits[w][t][k] = 1'b1;
          end
        end
      end
    end
  end

  logic [WAYS-1:0]           s4_match;
  logic [WAYS-1:0]           s4_bad;
  logic [WAYS-1:0][1:0][1:0] s4_bits;
  logic [1:0]                s4_stale;
  logic                      s4_x_set_hit;
  logic                      s4_last_set_hit;
  logic                      s4_x_tag_hit;
  logic                      s4_last_tag_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_match <= s3_match;
    s4_bad <= s3_bad;
    s4_line <= s3_line;
    s4_write <= s3_write;
    s4_bits <= s3_merged_bits;
    s4_stale <= clear_pending;
    s4_x_set_hit <= early_line[5:1] == s3_line[5:1];
    s4_last_set_hit <= x_line[5:1] == s3_line[5:1];
    s4_x_tag_hit <= early_line[39:6] == s3_line[39:6];
    s4_last_tag_hit <= x_line[39:6] == s3_line[39:6];
  end

  // snoop S4: set state after the requests of this cycle
  logic [WAYS-1:0]           way_match;
  logic [WAYS-1:0]           way_bad;
  logic [WAYS-1:0][1:0][1:0] way_bits;
  logic [1:0]                base_hit;
  logic [1:0]                base_parity;
  logic                      x_effective;
  logic                      x_match;
  logic                      x_bad;

  // The stale flags drop every bit of a thread that left in the two cycles
  // before S4, the merged mark included.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_match[w] = s4_match[w];
      way_bad[w] = s4_bad[w];
      if (s4_last_set_hit && last_tag && last_way == 3'(w)) begin
        way_match[w] = s4_last_tag_hit || last_bad;
        way_bad[w] = last_bad;
      end
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < 2; k++) begin
          way_bits[w][t][k] = s4_bits[w][t][k] && !s4_stale[t];
          if (s4_last_set_hit && last_write && last_way == 3'(w) && last_thread == 1'(t) && last_store == 1'(k)) begin
            way_bits[w][t][k] = 1'b1;
          end
          if (clear_pending[t]) begin
            way_bits[w][t][k] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    base_hit = '0;
    base_parity = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int t = 0; t < 2; t++) begin
        if (way_match[w] && (way_bits[w][t][WRITE] || (s4_write && way_bits[w][t][READ]))) begin
          base_hit[t] = 1'b1;
        end
        if (way_bad[w] && way_bits[w][t] != '0) begin
          base_parity[t] = 1'b1;
        end
      end
    end
  end

  // A mark of this cycle counts only if its thread survives the request
  // checks, which the resolver applies. A tag write aborts every holder of
  // the old line, with or without a mark, so the old bits need no cancelling
  // here. Whether a replacing mark takes the injected parity is also settled
  // there, so its hit under injection is given apart.
  always_comb begin
    x_match = 1'b0;
    x_bad = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (x_way == 3'(w)) begin
        x_match = way_match[w];
        x_bad = way_bad[w];
      end
    end
    if (x_new) begin
      x_match = s4_x_tag_hit;
      x_bad = 1'b0;
    end
  end

  assign x_effective = x_valid && x_tx && x_way_valid && thread_active[x_thread] && s4_x_set_hit;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      s4_conflict[t] = s4_valid && (base_hit[t] || (x_effective && x_thread == 1'(t) && x_match && (s4_write || x_store)));
      s4_parity[t] = s4_valid && (base_parity[t] || (x_effective && x_thread == 1'(t) && x_bad));
      s4_inject_conflict[t] = s4_valid && x_effective && x_thread == 1'(t) && x_new && (s4_write || x_store);
      s4_inject_parity[t] = s4_valid && x_effective && x_thread == 1'(t) && x_new;
    end
  end

endmodule
