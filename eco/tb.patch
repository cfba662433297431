diff -ruN a/tb/cqi_engine_tb.sv b/tb/cqi_engine_tb.sv
--- a/tb/cqi_engine_tb.sv
+++ b/tb/cqi_engine_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [11:0] ADDR_LANES       = 12'h20C;
   localparam logic [11:0] ADDR_PERF_RETIRE = 12'h210;
 
-  localparam logic [31:0] ID_VALUE     = 32'h43510001;
+  localparam logic [31:0] ID_VALUE     = 32'h43510002;
   localparam logic [31:0] ABORT_STATUS = 32'hF0000002;
   localparam logic [31:0] FLAG_FRAME   = 32'h1;
   localparam logic [31:0] FLAG_DROP    = 32'h4;
@@ -202,6 +202,41 @@
     return case_expect[case_words - 1];
   endfunction
 
+  // CQI CAP
+  // A capped report is expected to hold the case's own words with every CQI
+  // field lowered to the cap, all other bits left as they are.
+  int case_capped_words = 0;   // expected words that the cap changes
+
+  function automatic logic [3:0] capped_cqi(input logic [3:0] cqi, input int cap);
+    return (cap != 0 && int'(cqi) > cap) ? 4'(cap) : cqi;
+  endfunction
+
+  function automatic logic [31:0] capped_word(input logic [31:0] word, input int cap);
+    logic [31:0] result;
+    result = word;
+    if (word[31:28] == 4'h2) begin
+      for (int j = 0; j < 6; j++) begin
+        result[4 * j +: 4] = capped_cqi(word[4 * j +: 4], cap);
+      end
+    end else if (word[31:28] == 4'h1) begin
+      result[23:20] = capped_cqi(word[23:20], cap);
+    end
+    return result;
+  endfunction
+
+  task automatic load_capped(input string name, input int cap);
+    logic [31:0] word;
+    load_case(name);
+    case_config[0][19:16] = 4'(cap);
+    case_capped_words = 0;
+    for (int i = 0; i < case_words; i++) begin
+      word = capped_word(case_expect[i], cap);
+      if (word !== case_expect[i]) case_capped_words++;
+      case_expect[i] = word;
+    end
+    case_name = $sformatf("%s cap %0d", name, cap);
+  endtask
+
   function automatic int lane_draws(input int draws, input int lane);
     if (lane >= lanes) begin
       return 0;
@@ -430,6 +465,28 @@
     end
   end
 
+  // First sample of a report
+  // Within a report tready falls only between samples, so the first sample's
+  // beats, offered back to back, are taken on four consecutive cycles.
+  bit     first_sample_check = 0;
+  longint first_beat_cycle = 0;
+  int     first_sample_beats = 4;
+
+  always @(posedge clk) begin
+    if (checks_armed && s_chan_tvalid && s_chan_tready === 1'b1) begin
+      if (s_chan_tuser) begin
+        first_beat_cycle = cycle;
+        first_sample_beats = 1;
+      end else if (first_sample_beats < 4) begin
+        if (first_sample_check && cycle != first_beat_cycle + longint'(first_sample_beats)) begin
+          fail($sformatf("first sample's beat %0d taken %0d cycles after its first beat, expected %0d",
+                         first_sample_beats, cycle - first_beat_cycle, first_sample_beats));
+        end
+        first_sample_beats++;
+      end
+    end
+  end
+
   // Beats the design may take
   task automatic chan_open_window(input int close_after, input int extra);
     chan_close_count = chan_taken + close_after;
@@ -1848,6 +1905,207 @@
     run_simple("after test mode", READY_HIGH, 0);
   endtask
 
+  // RUN: CAP
+  // One report at each cap that the mask selects, after an uncapped one that
+  // gives the word timing every capped report must keep.
+  task automatic cap_sweep(input string name, input logic [15:0] caps);
+    longint first_to_sb;
+    longint first_to_end;
+    string  label;
+    string  changed;
+    changed = "";
+    for (int cap = 0; cap < 16; cap++) begin
+      if (cap != 0 && !caps[cap]) continue;
+      load_capped(name, cap);
+      label = case_name;
+      run_simple(label, READY_HIGH, 0);
+      if (cap == 0) begin
+        first_to_sb = report_last_sb - report_first;
+        first_to_end = report_end - report_first;
+      end else begin
+        if (report_last_sb - report_first != first_to_sb || report_end - report_first != first_to_end) begin
+          fail($sformatf("%s: last subband and status words %0d and %0d cycles after the first, uncapped %0d and %0d",
+                         label, report_last_sb - report_first, report_end - report_first, first_to_sb,
+                         first_to_end));
+        end
+        changed = {changed, $sformatf(" %0d:%0d", cap, case_capped_words)};
+      end
+    end
+    note("cap", $sformatf("%s: capped reports match, words changed by each cap:%s", name, changed));
+  endtask
+
+  // Five thresholds on each hypothesis's wideband MI, from two below to two
+  // above it, the groups turned by the rotation. Every hypothesis of the case
+  // is one subband, whose CQI is then the same count of thresholds passed as
+  // the wideband CQI.
+  task automatic threshold_edges(input string name, input int rotation);
+    int mi [8];
+    int hyp;
+    int threshold;
+    int count;
+    string counts;
+    load_case(name);
+    if (case_nrb > case_sb) begin
+      fail($sformatf("%s: %0d RBs in subbands of %0d, expected one subband a hypothesis", name, case_nrb, case_sb));
+      return;
+    end
+    for (int i = 0; i < case_words - 1; i++) begin
+      if (case_expect[i][31:28] == 4'h1) mi[case_expect[i][27:24]] = int'(case_expect[i][15:0]);
+    end
+    for (int k = 0; k < 15; k++) begin
+      threshold = mi[(k / 5 + rotation) % case_nhyp] - 2 + k % 5;
+      if (threshold < 0) threshold = 0;
+      if (threshold > 65535) threshold = 65535;
+      case_config[2 + k] = 32'(threshold);
+    end
+
+    counts = "";
+    for (int i = 0; i < case_words - 1; i++) begin
+      hyp = int'(case_expect[i][27:24]);
+      count = 0;
+      for (int k = 0; k < 15; k++) begin
+        if (mi[hyp] >= int'(case_config[2 + k])) count++;
+      end
+      if (case_expect[i][31:28] == 4'h2) begin
+        case_expect[i][3:0] = 4'(count);
+      end else begin
+        case_expect[i][23:20] = 4'(count);
+        counts = {counts, $sformatf(" %0d:%0d", hyp, count)};
+      end
+    end
+    case_name = $sformatf("%s thresholds, rotation %0d", name, rotation);
+    run_simple(case_name, READY_HIGH, 0);
+    note("cap", $sformatf("%s: CQI counted against thresholds at the MI, hypothesis:CQI%s", case_name, counts));
+  endtask
+
+  task automatic test_cap();
+    logic [31:0] value;
+
+    // ID and its revision
+    apb_expect(ADDR_ID, ID_VALUE, "ID");
+    apb_read(ADDR_ID, value);
+    if (value[15:0] !== 16'd2) begin
+      fail($sformatf("ID revision is %0d, expected 2", value[15:0]));
+    end
+
+    // CQI_CAP reads back at [19:16], and bits [31:20] read 0
+    for (int position = 16; position < 32; position++) begin
+      value = 32'h0000_0006 | (32'h1 << position);
+      apb_write(ADDR_CONFIG, value);
+      apb_expect(ADDR_CONFIG, position < 20 ? value : 32'h0000_0006, $sformatf("CONFIG with bit %0d", position));
+    end
+    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
+    apb_expect(ADDR_CONFIG, 32'h000F_FFFF, "CONFIG written with ones");
+    apb_write(ADDR_CONFIG, 32'hFFF5_A111);
+    apb_expect(ADDR_CONFIG, 32'h0005_A111, "CONFIG with CQI_CAP 5");
+    apb_write(ADDR_CONFIG, 32'h000A_5111);
+    apb_expect(ADDR_CONFIG, 32'h000A_5111, "CONFIG with CQI_CAP 10");
+    apb_write(ADDR_CONFIG, 32'h0000_0006);
+    apb_expect(ADDR_CONFIG, 32'h0000_0006, "CONFIG with CQI_CAP 0");
+    note("cap", "ID revision 2, CQI_CAP reads back at [19:16], [31:20] read 0");
+
+    // The cases run in this order because they share one noise table, so
+    // each loads only the words that the last one did not need.
+
+    first_sample_check = 1;
+
+    // small: subbands 9 and 1, wideband 6
+    cap_sweep("small", 16'b0000_0110_1110_0010);
+
+    // narrow: CQI 0 in most words, 15 and 3 in the others
+    cap_sweep("narrow", 16'b0000_0000_0001_1110);
+
+    // order: subbands 0, 1 and 15, wideband 8
+    cap_sweep("order", 16'b1100_0011_1000_0110);
+
+    // qpsk: subbands 6, 9, 10, 11, 13, 14 and 15, wideband 12 and 13
+    cap_sweep("qpsk", 16'b0011_0100_0100_0000);
+
+    // single: one subband a hypothesis, MI of 0xA6AC, 0xC451 and 0x9973
+    threshold_edges("single", 0);
+    threshold_edges("single", 1);
+  endtask
+
+  // RUN: CAP_CONFIG
+  task automatic test_cap_config();
+    logic [31:0] config_word;
+
+    // CONFIG write while BUSY: refused, and the running report keeps its cap
+    load_capped("small2", 5);
+    program_tables(0);
+    program_registers();
+    rpt_ready_mode = READY_HIGH;
+    chan_push_range(0, case_beats / 2);
+    chan_open_window(case_beats, 0);
+    start_report(case_name);
+    wait_cycles(400);
+    apb_expect(ADDR_STATUS, 32'h1, "STATUS while the capped report runs");
+    config_word = case_config[0];
+    config_word[19:16] = 4'h0;
+    apb_refused(1, ADDR_CONFIG, config_word, "CONFIG with CQI_CAP 0 while BUSY");
+    config_word[19:16] = 4'hA;
+    apb_refused(1, ADDR_CONFIG, config_word, "CONFIG with CQI_CAP 10 while BUSY");
+    apb_expect(ADDR_CONFIG, case_config[0], "CONFIG after refused writes");
+    chan_push_range(case_beats / 2, case_beats - case_beats / 2);
+    receive_report(case_name, 32'h0);
+    wait_idle(case_name);
+    check_counters(case_name, case_status());
+    note("cap_config", "CONFIG refused while BUSY, the report kept CQI_CAP 5");
+
+    // The next START takes the value written after
+    load_capped("small2", 2);
+    run_simple(case_name, READY_HIGH, 0);
+    note("cap_config", "next report capped by the CQI_CAP written after it");
+
+    // presetn in a capped report: CONFIG clears, the report keeps its cap
+    load_capped("small2", 3);
+    program_registers();
+    chan_push_range(0, case_beats / 2);
+    chan_open_window(case_beats, 0);
+    start_report(case_name);
+    while (chan_taken < case_beats / 4) @(posedge clk);
+    wait_cycles(3);
+    #1.3;
+    pulse_apb_reset(RESET_MIN_NS);
+    wait_cycles(100);
+    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG after presetn in a capped report");
+    apb_expect(ADDR_STATUS, 32'h1, "STATUS after presetn, capped report running");
+    chan_push_range(case_beats / 2, case_beats - case_beats / 2);
+    receive_report(case_name, 32'h0);
+    wait_idle(case_name);
+    check_counters(case_name, case_status());
+    note("cap_config", "presetn in a report: CONFIG reads 0, the report kept CQI_CAP 3");
+
+    // presetn alone between the CONFIG write and START
+    load_capped("small", 15);
+    program_tables(0);
+    program_registers();
+    apb_expect(ADDR_CONFIG, case_config[0], "CONFIG with CQI_CAP 15");
+    wait_cycles(20);
+    pulse_apb_reset(RESET_MIN_NS);
+    wait_cycles(100);
+    apb_expect(ADDR_CONFIG, 32'h0, "CONFIG after presetn");
+    chan_window_open = 0;
+    apb_refused(1, ADDR_CTRL, 32'h1, "START after presetn with CONFIG unwritten");
+    wait_cycles(100);
+    apb_expect(ADDR_STATUS, 32'h0, "STATUS after the refused START");
+    load_capped("small", 0);
+    run_simple(case_name, READY_HIGH, 0);
+    note("cap_config", "presetn cleared CONFIG with its CQI_CAP, START refused until CONFIG was written");
+
+    // rst_n alone between the CONFIG write and START
+    load_capped("small", 5);
+    program_registers();
+    wait_cycles(20);
+    #0.2;
+    pulse_core_reset(RESET_MIN_NS);
+    wait_status(32'h2, 32'h0, 50, "rst_n before START");
+    wait_abort_word("rst_n before START");
+    apb_expect(ADDR_CONFIG, case_config[0], "CONFIG after rst_n");
+    run_simple(case_name, READY_HIGH, 0);
+    note("cap_config", "rst_n kept CONFIG, the report after START capped by CQI_CAP 5");
+  endtask
+
   // RUN DISPATCH
   // Each run sits in an initial block of its own, which keeps every
   // generated function small enough to compile quickly.
@@ -1864,7 +2122,7 @@
     @(test_begin);
     case (test_name)
       "workload", "full", "modes", "backpressure", "apb", "framing", "reset_core", "reset_apb", "reset_sweep",
-      "reset_both": ;
+      "reset_both", "cap", "cap_config": ;
       default: begin
         fail($sformatf("unknown run %s", test_name));
         end_test();
@@ -1951,6 +2209,22 @@
       end_test();
     end
   end
+
+  initial begin
+    @(test_begin);
+    if (test_name == "cap") begin
+      test_cap();
+      end_test();
+    end
+  end
+
+  initial begin
+    @(test_begin);
+    if (test_name == "cap_config") begin
+      test_cap_config();
+      end_test();
+    end
+  end
 
   // MAIN
   initial begin
