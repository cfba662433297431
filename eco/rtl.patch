diff -ruN a/rtl/cqi_apb.sv b/rtl/cqi_apb.sv
--- a/rtl/cqi_apb.sv
+++ b/rtl/cqi_apb.sv
@@ -14,7 +14,7 @@
   output logic                  apb_pslverr,
   output logic                  request,
   output logic [1:0]            request_command,
-  output logic [15:0]           reg_config,
+  output logic [19:0]           reg_config,
   output logic [31:0]           reg_seed,
   output logic [239:0]          reg_thr,            // THR[k] in bits [16k+15:16k]
   output logic [8:0]            reg_table_addr,
@@ -31,7 +31,7 @@
   input  logic [20*LANES-1:0]   held_retire
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4351_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4351_0002;
   localparam logic [8:0]  NRB_MAX  = 9'd273;
 
   localparam logic [1:0] COMMAND_START = 2'd0;
@@ -158,7 +158,7 @@
         12'h004: write_legal = 1'b1;
         12'h008: read_value = {30'd0, core_reset_seen, busy};
         12'h00C: begin
-          read_value = {16'd0, reg_config};
+          read_value = {12'd0, reg_config};
           write_legal = 1'b1;
         end
         12'h010: begin
@@ -289,7 +289,7 @@
 
   always_ff @(posedge pclk) begin
     if (held_clear) begin
-      reg_config      <= 16'd0;
+      reg_config      <= 20'd0;
       reg_seed        <= 32'd0;
       reg_thr         <= 240'd0;
       reg_table_addr  <= 9'd0;
@@ -297,7 +297,7 @@
       request_command <= COMMAND_START;
     end else if (rst_n) begin
       if (do_write && paddr_q == 12'h00C) begin
-        reg_config <= pwdata_q[15:0];
+        reg_config <= pwdata_q[19:0];
       end
       if (do_write && paddr_q == 12'h010) begin
         reg_seed <= pwdata_q;
diff -ruN a/rtl/cqi_ctrl.sv b/rtl/cqi_ctrl.sv
--- a/rtl/cqi_ctrl.sv
+++ b/rtl/cqi_ctrl.sv
@@ -6,7 +6,7 @@
   input  logic                  rst_n,
   input  logic                  request,            // pclk domain
   input  logic [1:0]            request_command,    // pclk domain, held while request is high
-  input  logic [15:0]           reg_config,
+  input  logic [19:0]           reg_config,
   input  logic [31:0]           reg_seed,
   input  logic [239:0]          reg_thr,
   input  logic [8:0]            reg_table_addr,
@@ -27,6 +27,7 @@
   output logic [1:0]            cfg_mod,
   output logic [31:0]           cfg_seed,
   output logic [239:0]          cfg_thr,
+  output logic [3:0]            cfg_cap_gap,        // 15 minus the largest CQI reported
   output logic                  rpt_start,
   output logic                  rpt_flush,
   output logic                  abort_status,
@@ -200,15 +201,17 @@
   // CONFIGURATION
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cfg_nrb  <= 9'd0;
-      cfg_nhyp <= 4'd0;
-      cfg_sb   <= 2'd0;
-      cfg_mod  <= 2'd0;
+      cfg_nrb     <= 9'd0;
+      cfg_nhyp    <= 4'd0;
+      cfg_sb      <= 2'd0;
+      cfg_mod     <= 2'd0;
+      cfg_cap_gap <= 4'd0;
     end else if (accept && request_command == COMMAND_START) begin
-      cfg_nrb  <= reg_config[8:0];
-      cfg_nhyp <= {1'b0, reg_config[11:9]} + 4'd1;
-      cfg_sb   <= reg_config[13:12];
-      cfg_mod  <= reg_config[15:14];
+      cfg_nrb     <= reg_config[8:0];
+      cfg_nhyp    <= {1'b0, reg_config[11:9]} + 4'd1;
+      cfg_sb      <= reg_config[13:12];
+      cfg_mod     <= reg_config[15:14];
+      cfg_cap_gap <= (reg_config[19:16] == 4'd0) ? 4'd0 : ~reg_config[19:16];
     end
   end
 
diff -ruN a/rtl/cqi_engine.sv b/rtl/cqi_engine.sv
--- a/rtl/cqi_engine.sv
+++ b/rtl/cqi_engine.sv
@@ -114,7 +114,7 @@
   // APB AND CONTROL
   logic                request;
   logic [1:0]          request_command;
-  logic [15:0]         reg_config;
+  logic [19:0]         reg_config;
   logic [31:0]         reg_seed;
   logic [239:0]        reg_thr;
   logic [8:0]          reg_table_addr;
@@ -136,6 +136,7 @@
   logic [1:0]          cfg_mod;
   logic [31:0]         cfg_seed;
   logic [239:0]        cfg_thr;
+  logic [3:0]          cfg_cap_gap;
   logic                rpt_start;
   logic                rpt_flush;
   logic                abort_status;
@@ -218,6 +219,7 @@
     .cfg_mod          (cfg_mod),
     .cfg_seed         (cfg_seed),
     .cfg_thr          (cfg_thr),
+    .cfg_cap_gap      (cfg_cap_gap),
     .rpt_start        (rpt_start),
     .rpt_flush        (rpt_flush),
     .abort_status     (abort_status),
@@ -547,6 +549,7 @@
     .cfg_sb       (cfg_sb),
     .cfg_mod      (cfg_mod),
     .cfg_thr      (cfg_thr),
+    .cfg_cap_gap  (cfg_cap_gap),
     .llr_valid    (mi_llr_valid),
     .llr_idx      (mi_llr_idx),
     .rpt_room     (rpt_room),
diff -ruN a/rtl/cqi_mi.sv b/rtl/cqi_mi.sv
--- a/rtl/cqi_mi.sv
+++ b/rtl/cqi_mi.sv
@@ -13,6 +13,7 @@
   input  logic [1:0]   cfg_sb,
   input  logic [1:0]   cfg_mod,
   input  logic [239:0] cfg_thr,      // THR[k] in bits [16k+15:16k]
+  input  logic [3:0]   cfg_cap_gap,  // 15 minus the largest CQI reported
   input  logic         llr_valid,
   input  logic [143:0] llr_idx,
   output logic         rpt_room,
@@ -417,6 +418,8 @@
   logic [3:0]  cqi;
   logic [14:0] above;
   logic [3:0]  above_count;
+  logic [3:0]  cqi_limit;
+  logic [3:0]  capped_count;
   logic [8:0]  job_rbs;
   logic [10:0] job_weight;
   logic [10:0] weight;
@@ -457,6 +460,12 @@
     end
   end
 
+  // CQI CAP
+  // The core keeps the cap as its distance below 15, so that a cleared copy
+  // caps nothing and the limit needs no test for a cap of 0.
+  assign cqi_limit    = ~cfg_cap_gap;
+  assign capped_count = (above_count > cqi_limit) ? cqi_limit : above_count;
+
   assign emit_request = state == EMIT_SUBBAND || state == EMIT_WIDE || state == EMIT_STATUS;
   assign fsm_push     = emit_request && !fifo_full;
 
@@ -548,7 +557,7 @@
 
   always_ff @(posedge gclk) begin
     if (state == COUNT) begin
-      cqi <= above_count;
+      cqi <= capped_count;
     end
   end
 
@@ -561,7 +570,7 @@
       slot <= slot + 3'd1;
       for (int j = 0; j < 6; j++) begin
         if (slot == 3'(j)) begin
-          packed_cqi[4*j +: 4] <= above_count;
+          packed_cqi[4*j +: 4] <= capped_count;
         end
       end
     end else if (state == EMIT_SUBBAND && !fifo_full) begin
