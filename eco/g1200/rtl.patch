--- a/rtl/top/osb_plc.sv
+++ b/rtl/top/osb_plc.sv
@@ -38,7 +38,8 @@
   logic [4:0]  msg_chan;
   logic        msg_drop;
   logic [3:0]  msg_words;
-  logic [4:0]  msg_chan_next;
+  logic [3:0]  held_words_next;
+  logic [3:0]  header_words_next;
   logic [3:0]  words_next [PORTS][CHANNELS];
   logic [2:0]  msg_write_ptr;
   logic        msg_full;
@@ -115,21 +116,31 @@
 
   // message ingress
   // msg_words is the fill of the message's region, loaded from the next state so that
-  // plc_ready comes from registers through a few gates
-  assign msg_chan_next = (accept && expect_header) ? plc_data[4:0] : msg_chan;
+  // plc_ready comes from registers through a few gates. The fills of the channel held
+  // and of the channel that a header on the pins names are both looked up ahead of
+  // the handshake, so that plc_valid and plc_ready only choose between the two.
+  always_comb begin
+    held_words_next = '0;
+    header_words_next = '0;
+    for (int p = 0; p < PORTS; p++) begin
+      for (int c = 0; c < CHANNELS; c++) begin
+        if (msg_chan == {p[1:0], c[2:0]}) begin
+          held_words_next = words_next[p][c];
+        end
+        if (plc_data[4:0] == {p[1:0], c[2:0]}) begin
+          header_words_next = words_next[p][c];
+        end
+      end
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       msg_words <= '0;
+    end else if (accept && expect_header) begin
+      msg_words <= header_words_next;
     end else begin
-      msg_words <= '0;
-      for (int p = 0; p < PORTS; p++) begin
-        for (int c = 0; c < CHANNELS; c++) begin
-          if (msg_chan_next == {p[1:0], c[2:0]}) begin
-            msg_words <= words_next[p][c];
-          end
-        end
-      end
+      msg_words <= held_words_next;
     end
   end
 
