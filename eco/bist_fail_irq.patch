# ------------------------------------------------------------------
# bist_fail_irq.patch    VERSION 0x02 and the BIST_FAIL interrupt, RTL and benches
# ------------------------------------------------------------------

--- a/rtl/id_version.sv
+++ b/rtl/id_version.sv
@@ -6,14 +6,14 @@
 // can place it beside the ID register's read path and a metal-only
 // change can turn the bit over: the flow puts a tie cell of the other
 // value beside each one (spare_version_N), and a change on Metal1 and
-// Metal2 moves the bit's net from one to the other. VERSION is 0x01.
+// Metal2 moves the bit's net from one to the other. VERSION is 0x02.
 
 module id_version (
   output logic [7:0] version
 );
 
-  sg13g2_tiehi u_bit0 (.L_HI(version[0]));
-  sg13g2_tielo u_bit1 (.L_LO(version[1]));
+  sg13g2_tielo u_bit0 (.L_LO(version[0]));
+  sg13g2_tiehi u_bit1 (.L_HI(version[1]));
   sg13g2_tielo u_bit2 (.L_LO(version[2]));
   sg13g2_tielo u_bit3 (.L_LO(version[3]));
   sg13g2_tielo u_bit4 (.L_LO(version[4]));
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -58,7 +58,7 @@
 
   localparam logic [15:0] ID_CODE    = 16'h4241;
 
-  // VERSION (0x01) comes from tie cells that a metal-only change can
+  // VERSION (0x02) comes from tie cells that a metal-only change can
   // rewire (id_version)
   logic [7:0] id_version_value;
 
@@ -95,8 +95,9 @@
   logic        bist_done_flag;
   logic        bound_error;
   logic        busy_error;
-  logic [4:0]  int_enable;
+  logic [5:0]  int_enable;
   logic [4:0]  event_flags;
+  logic        bist_fail;
   logic [31:0] status_value;
   logic [31:0] int_enable_value;
   logic [31:0] bank_prn_value;
@@ -215,9 +216,9 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      int_enable <= 5'd0;
+      int_enable <= 6'd0;
     end else if (write_int_enable) begin
-      int_enable <= {bus_wdata[9:8], bus_wdata[6:4]};
+      int_enable <= {bus_wdata[12], bus_wdata[9:8], bus_wdata[6:4]};
     end
   end
 
@@ -273,11 +274,15 @@
 
   assign event_flags = {busy_error, bound_error, bist_done_flag, capture_done_flag, search_done_flag};
 
+  // BIST_FAIL is the level of BIST_RESULT, not a flag, so a write 1 to
+  // STATUS[12] leaves it and its interrupt as they are.
+  assign bist_fail = |bist_result;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(event_flags & int_enable);
+      irq <= |(event_flags & int_enable[4:0]) || (bist_fail && int_enable[5]);
     end
   end
 
@@ -285,9 +290,9 @@
   // Read mux
   // ------------------------------------------------------------------
 
-  assign status_value = {19'd0, |bist_result, 2'b00, busy_error, bound_error, 1'b0, bist_done_flag, capture_done_flag, search_done_flag, 1'b0, bist_busy, capture_busy, search_busy};
+  assign status_value = {19'd0, bist_fail, 2'b00, busy_error, bound_error, 1'b0, bist_done_flag, capture_done_flag, search_done_flag, 1'b0, bist_busy, capture_busy, search_busy};
 
-  assign int_enable_value = {22'd0, int_enable[4:3], 1'b0, int_enable[2:0], 4'd0};
+  assign int_enable_value = {19'd0, int_enable[5], 2'b00, int_enable[4:3], 1'b0, int_enable[2:0], 4'd0};
   assign bank_prn_value   = {3'd0, bank_prn[19:15], 3'd0, bank_prn[14:10], 3'd0, bank_prn[9:5], 3'd0, bank_prn[4:0]};
 
   // peak table, power and phase words interleaved
--- a/tb/burnet_acq_tb.sv
+++ b/tb/burnet_acq_tb.sv
@@ -434,7 +434,7 @@
   task automatic identify();
     logic [31:0] id;
     reg_read(REG_ID, id);
-    check_word("ID without its tap count", {id[31:8], 8'h0}, 32'h4241_0100);
+    check_word("ID without its tap count", {id[31:8], 8'h0}, 32'h4241_0200);
     taps = int'(id[7:0]);
     if (taps < 48 || taps > 96) begin
       fail($sformatf("ID reports %0d taps, outside 48 to 96", taps));
@@ -446,7 +446,7 @@
 
   function automatic logic [31:0] reset_value(input int address);
     case (address)
-      'h00:    return {24'h4241_01, 8'(taps)};
+      'h00:    return {24'h4241_02, 8'(taps)};
       'h05:    return 32'h0000_03FF;
       'h08:    return 32'h0000_0101;
       'h0B:    return 32'h0302_0100;
@@ -457,7 +457,7 @@
 
   function automatic logic [31:0] field_mask(input int address);
     case (address)
-      'h04:    return 32'h0000_0370;
+      'h04:    return 32'h0000_1370;
       'h05:    return 32'h0000_03FF;
       'h07:    return 32'h0000_3FFF;
       'h08:    return 32'h0000_0707;
--- a/tests/bist_faults_tb.sv
+++ b/tests/bist_faults_tb.sv
@@ -219,7 +219,7 @@
     #(100.0);
 
     spi_read(REG_ID, id);
-    check(id[31:8] === 24'h4241_01, "id", $sformatf("0x%08h", id));
+    check(id[31:8] === 24'h4241_02, "id", $sformatf("0x%08h", id));
     spi_write(REG_INT_ENABLE, BIST_DONE);
 
     run_bist("bist_clean_first", -1);
