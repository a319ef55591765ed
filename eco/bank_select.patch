--- a/rtl/rtu_bank_select.sv
+++ b/rtl/rtu_bank_select.sv
@@ -9,6 +9,10 @@
   output logic [$clog2(BANKS)-1:0] bank
 );
 
-  assign bank = line[$clog2(BANKS)-1:0];
+  localparam int BANK_W = $clog2(BANKS);
+
+  // The low index bits are folded in, so that lines four apart fall in different banks.
+  // Bank and index still give back the whole line, since the index keeps those bits.
+  assign bank = line[BANK_W-1:0] ^ line[2*BANK_W-1:BANK_W];
 
 endmodule
