Descending and signed columns in the digit extraction

--- a/rtl/rse_digit_extract.v
+++ b/rtl/rse_digit_extract.v
@@ -1,23 +1,28 @@
-// Digit selection at the head of the in-flight buffer
+// Digit selection at the head of the in-flight buffer. A descending column
+// inverts the digit, and a signed column inverts the top bit of the column's
+// most significant digit, so that the ascending unsigned sort of the digits
+// gives the column's order.
 module rse_digit_extract (
     input  wire [31:0] key,
     input  wire [1:0]  digit_index,
-    // Kept as ports, unread for now, because the descending and signed
-    // change inverts the digit here using the flags and the digit count.
-    /* verilator lint_off UNUSEDSIGNAL */
     input  wire [1:0]  digit_count,
     input  wire [1:0]  flags,
-    /* verilator lint_on UNUSEDSIGNAL */
-    output reg  [7:0]  digit
+    output wire [7:0]  digit
 );
 
+    reg  [7:0] selected;
+    wire       descending = flags[0];
+    wire       signed_top = flags[1] & (digit_index == digit_count);
+
     always @(*) begin
         case (digit_index)
-            2'd0: digit = key[7:0];
-            2'd1: digit = key[15:8];
-            2'd2: digit = key[23:16];
-            default: digit = key[31:24];
+            2'd0: selected = key[7:0];
+            2'd1: selected = key[15:8];
+            2'd2: selected = key[23:16];
+            default: selected = key[31:24];
         endcase
     end
 
+    assign digit = selected ^ {descending ^ signed_top, {7{descending}}};
+
 endmodule
