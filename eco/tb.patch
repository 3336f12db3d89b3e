--- a/tb/slic_tb_pkg.sv
+++ b/tb/slic_tb_pkg.sv
@@ -25,9 +25,13 @@
   localparam logic [11:0] REG_AMPLITUDE2 = 12'h020;
   localparam logic [11:0] REG_AMPLITUDE3 = 12'h024;
   localparam logic [11:0] REG_COMMIT = 12'h028;
+  localparam logic [11:0] REG_VERSION = 12'h02C;
 
   localparam logic [31:0] ID_VALUE = 32'h534C_4943;
 
+  // each revision's bench defines its own multiple, so that neither revision passes with the other's value
+  localparam logic [31:0] VERSION_VALUE = {16'd0, 8'(`CHIP_RATE_MULTIPLE), 8'd1};
+
   localparam int STATUS_OVERRUN = 0;
   localparam int STATUS_MISSING = 1;
   localparam int STATUS_TAP_ERROR = 2;
--- a/tb/nandina_slic_tb.sv
+++ b/tb/nandina_slic_tb.sv
@@ -779,6 +779,18 @@
     player.ahb.expect_read(REG_STATUS, '0, '1, "STATUS after the fabric reset");
     player.ahb.expect_read(REG_SCRAMBLING, '0, '1, "SCRAMBLING after the fabric reset");
     player.ahb.expect_read(REG_AMPLITUDE3, '0, '1, "AMPLITUDE3 after the fabric reset");
+
+    // VERSION in the first transfer after a fabric reset
+    fork
+      fab_reset_pulse_at(0.7);
+      begin
+        wait (!fab_rst_n);
+        @(posedge fab_clk);
+        player.ahb.issue(1'b0, HTRANS_NONSEQ, 1'b0, REG_VERSION, HSIZE_WORD, '0, 0, EXPECT_HELD, 1'b1, VERSION_VALUE,
+                         "VERSION in the first cycle after the fabric reset", id);
+      end
+    join
+    player.ahb.wait_for(id, resp, data, waits);
     player.fw_run = 1'b1;
 
     // both resets together
@@ -831,6 +843,7 @@
     for (logic [11:0] addr = REG_STATUS; addr <= REG_COMMIT; addr += 4) begin
       bus_read(addr, '0, EXPECT_ZERO_WAIT, $sformatf("reset value of %03h", addr));
     end
+    bus_read(REG_VERSION, VERSION_VALUE, EXPECT_ZERO_WAIT, "VERSION");
     bus_flush();
 
     // writable fields
@@ -844,6 +857,8 @@
     bus_read(REG_ID, ID_VALUE, EXPECT_ONE_WAIT, "ID after a write");
     bus_read(REG_STATUS, '0, EXPECT_ZERO_WAIT, "STATUS after a write");
     bus_read(REG_COMMIT, '0, EXPECT_ZERO_WAIT, "COMMIT reads zero");
+    bus_write(REG_VERSION, ~VERSION_VALUE, EXPECT_ZERO_WAIT, "write to VERSION");
+    bus_read(REG_VERSION, VERSION_VALUE, EXPECT_ONE_WAIT, "VERSION after its write");
     bus_flush();
 
     // reads, writes, IDLE and BUSY
@@ -858,6 +873,8 @@
     bus_read(REG_SOFT_GAIN, 32'h0000_FFFF, EXPECT_ONE_WAIT, "read of another register after a write");
     bus_read(REG_SCRAMBLING, 32'h0000_0ABC, EXPECT_ZERO_WAIT, "SCRAMBLING");
     bus_read(REG_MODULATION, 32'h0000_5554, EXPECT_ZERO_WAIT, "MODULATION");
+    bus_write(REG_SCRAMBLING, 32'h0000_0ABC, EXPECT_ZERO_WAIT, "SCRAMBLING again");
+    bus_read(REG_VERSION, VERSION_VALUE, EXPECT_ONE_WAIT, "VERSION after a write to another register");
     bus_write(REG_AMPLITUDE0, 32'h8040_2010, EXPECT_ZERO_WAIT, "write AMPLITUDE0");
     bus_read(REG_AMPLITUDE0, 32'h8040_2010, EXPECT_ONE_WAIT, "read of AMPLITUDE0 after its write");
     bus(1'b0, HTRANS_IDLE, 1'b0, REG_ID, HSIZE_WORD, '0, 0, EXPECT_ZERO_WAIT, 1'b0, '0, "IDLE after a read");
@@ -894,13 +911,17 @@
     bus(1'b0, HTRANS_NONSEQ, 1'b1, 12'h00F, HSIZE_WORD, 32'h0000_0002, 0, EXPECT_ERROR, 1'b0, '0, "write at 00F");
     bus_gap();
     bus_read(REG_MODULATION, 32'h0000_5554, EXPECT_ZERO_WAIT, "MODULATION after a refused write");
-    bus(1'b0, HTRANS_NONSEQ, 1'b0, 12'h02C, HSIZE_WORD, '0, 0, EXPECT_ERROR, 1'b0, '0, "read at 02C");
+    bus(1'b0, HTRANS_NONSEQ, 1'b0, REG_VERSION, 3'b001, '0, 0, EXPECT_ERROR, 1'b0, '0, "halfword read of VERSION");
+    bus(1'b0, HTRANS_NONSEQ, 1'b0, 12'h02D, HSIZE_WORD, '0, 0, EXPECT_ERROR, 1'b0, '0, "read at 02D");
+    bus(1'b0, HTRANS_NONSEQ, 1'b0, 12'h06C, HSIZE_WORD, '0, 0, EXPECT_ERROR, 1'b0, '0, "read at 06C");
+    bus(1'b0, HTRANS_NONSEQ, 1'b0, 12'h030, HSIZE_WORD, '0, 0, EXPECT_ERROR, 1'b0, '0, "read at 030");
     bus(1'b0, HTRANS_NONSEQ, 1'b0, 12'h100, HSIZE_WORD, '0, 0, EXPECT_ERROR, 1'b0, '0, "read at 100");
     bus(1'b0, HTRANS_NONSEQ, 1'b1, 12'h030, HSIZE_WORD, 32'h1, 0, EXPECT_ERROR, 1'b0, '0, "write at 030");
     bus_gap();
     bus(1'b0, HTRANS_NONSEQ, 1'b1, 12'hFFC, HSIZE_WORD, 32'h1, 0, EXPECT_ERROR, 1'b0, '0, "write at FFC");
     bus_gap();
     bus_read(REG_ID, ID_VALUE, EXPECT_ZERO_WAIT, "ID after refused transfers");
+    bus_read(REG_VERSION, VERSION_VALUE, EXPECT_ZERO_WAIT, "VERSION after refused transfers");
     bus_write(REG_COMMIT, 32'h0000_000F, EXPECT_WAIT_ERROR, "commit of slot 15");
     bus_gap();
     bus_read(REG_STATUS, '0, EXPECT_ZERO_WAIT, "STATUS after a refused commit");
