--- a/rtl/slic_ahb_regs.sv
+++ b/rtl/slic_ahb_regs.sv
@@ -1,6 +1,8 @@
 module slic_ahb_regs
   import slic_pkg::*;
-(
+#(
+  parameter int CHIP_RATE_MULTIPLE = 31
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
@@ -34,6 +36,8 @@
   localparam logic [3:0] SOFT_GAIN = 4'd5;
   localparam logic [3:0] AMPLITUDE0 = 4'd6;
   localparam logic [3:0] COMMIT = 4'd10;
+  localparam logic [3:0] VERSION = 4'd11;
+  localparam logic [7:0] METAL_REVISION = 8'd1;
 
   logic        transfer;
   logic [3:0]  index;
@@ -67,7 +71,7 @@
   // address phase decode
   assign transfer = ahb_hsel & ahb_htrans[1];
   assign index = ahb_haddr[5:2];
-  assign refused = (ahb_haddr[11:6] != 6'd0) | (index > COMMIT) | (ahb_haddr[1:0] != 2'd0) | (ahb_hsize != 3'b010);
+  assign refused = (ahb_haddr[11:6] != 6'd0) | (index > VERSION) | (ahb_haddr[1:0] != 2'd0) | (ahb_hsize != 3'b010);
 
   // no reset, so that an address phase taken during reset is completed after it
   always_ff @(posedge clk) begin
@@ -147,6 +151,7 @@
       AMPLITUDE0 + 1: read_value = amplitude[1];
       AMPLITUDE0 + 2: read_value = amplitude[2];
       AMPLITUDE0 + 3: read_value = amplitude[3];
+      VERSION:        read_value = {16'd0, 8'(CHIP_RATE_MULTIPLE), METAL_REVISION};
       default:        read_value = 32'd0;
     endcase
   end
