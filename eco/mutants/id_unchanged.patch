--- a/rtl/top/lira_settings.sv
+++ b/rtl/top/lira_settings.sv
@@ -81,7 +81,7 @@
   localparam logic [8:0]  PAGE_WINDOW      = 9'h003;     // 0x018 to 0x01F
   localparam logic [9:0]  PAGE_CENTROID    = 10'h009;    // 0x024 to 0x027
   localparam logic [1:0]  PAGE_COEF        = 2'b10;      // 0x800 to 0xBFF
-  localparam logic [31:0] ID_VALUE         = 32'h4C524132;
+  localparam logic [31:0] ID_VALUE         = 32'h4C524131;
 
   // Read selects, one for each register or page of the map
   localparam int READ_ID          = 0;
