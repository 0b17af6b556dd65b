Release 1.2: E_q is the signed maximum of E_u and E_out (Arithmetic,
section 4.3). The bit length made the compare unsigned.

--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -727,7 +727,7 @@
     logic [5:0] length;
     length     = bit_length(bound_total_less);
     q_exponent = 12'(exponent_u);
-    if (bound_any && bound_base + 12'(length) - 12'sd15 > 12'(exponent_u)) begin
+    if (bound_any && signed'(bound_base + 12'(length) - 12'sd15) > 12'(exponent_u)) begin
       q_exponent = bound_base + 12'(length) - 12'sd15;
     end
   end
