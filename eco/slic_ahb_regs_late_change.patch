--- a/rtl/slic_ahb_regs.sv
+++ b/rtl/slic_ahb_regs.sv
@@ -1,7 +1,7 @@
 module slic_ahb_regs
   import slic_pkg::*;
 #(
-  parameter int CHIP_RATE_MULTIPLE = 31
+  parameter int CHIP_RATE_MULTIPLE = 32
 ) (
   input  logic        clk,
   input  logic        rst_n,
