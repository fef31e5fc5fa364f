diff --git a/rtl/common/osb_pkg.sv b/rtl/common/osb_pkg.sv
index ee4ca2a..f62f324 100644
--- a/rtl/common/osb_pkg.sv
+++ b/rtl/common/osb_pkg.sv
@@ -7,6 +7,6 @@ package osb_pkg;
   localparam int PORT_SCAN = 12;
   localparam int TOP_SCAN = 8;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4F53_4201;
+  localparam logic [31:0] BLOCK_ID = 32'h4F53_4202;
 
 endpackage
diff --git a/rtl/port/osb_bit_extractor.sv b/rtl/port/osb_bit_extractor.sv
index e45be3c..baebca9 100644
--- a/rtl/port/osb_bit_extractor.sv
+++ b/rtl/port/osb_bit_extractor.sv
@@ -13,6 +13,8 @@ module osb_bit_extractor (
   input  logic        ctx_begin,
   input  logic [11:0] data_count,
   input  logic [4:0]  entry_cells,
+  input  logic [15:0] dry_wait,
+  output logic        filler_event,
   input  logic        word_valid,
   input  logic [63:0] word_data,
   output logic        word_pop,
@@ -31,7 +33,7 @@ module osb_bit_extractor (
   output logic [31:0] up_cells,
   output logic        up_two,
   output logic        entry_push,
-  output logic [18:0] entry_data,
+  output logic [19:0] entry_data,
   input  logic [2:0]  entry_count,
   output logic [1:0]  release_add,
   output logic        up_done
@@ -183,6 +185,19 @@ module osb_bit_extractor (
   logic [2:0]         up_count;
   logic               up_pop;
 
+  // filler
+  logic               starving;
+  logic [15:0]        dry_count;
+  logic               dry_enter;
+  logic               filling;
+  logic               filler_carry;
+  logic               filler_pending;
+  logic               filler_push;
+  logic [11:0]        filler_subcarrier;
+  logic [22:0]        prbs;
+  logic [46:0]        prbs_ahead;
+  logic [4:0]         prbs_take;
+
   // release accounting
   logic [13:0]        offset;
   logic [13:0]        length;
@@ -194,6 +209,13 @@ module osb_bit_extractor (
     word_count = {1'b0, bits[13:6]} + 9'(bits[5:0] != 6'd0);
   endfunction
 
+  function automatic logic [46:0] prbs_extend(input logic [22:0] state);
+    prbs_extend[22:0] = state;
+    for (int b = 23; b < 47; b++) begin
+      prbs_extend[b] = prbs_extend[b - 18] ^ prbs_extend[b - 23];
+    end
+  endfunction
+
   function automatic logic [11:0] low_mask(input logic [3:0] width);
     for (int b = 0; b < 12; b++) begin
       low_mask[b] = 4'(b) < width;
@@ -456,6 +478,7 @@ module osb_bit_extractor (
         end
       end
       MODE_PAD: begin
+        carry_next = filler_carry;
         if (!has_first) begin
           mode_next = MODE_PAD;
         end else if (!open_first) begin
@@ -464,6 +487,12 @@ module osb_bit_extractor (
         end else if (has_second && !open_second) begin
           stop_second = 1'b1;
           mode_next = MODE_STOP;
+          if (filling) begin
+            take_first = load_current_first;
+          end
+        end else if (filling) begin
+          take_first = load_current_first;
+          take_second = load_current_second;
         end
       end
       default: begin
@@ -537,6 +566,8 @@ module osb_bit_extractor (
       profile <= restore_profile;
     end else if (undo_pending) begin
       remaining <= remaining + 14'(undo_bits);
+    end else if (dry_enter) begin
+      mode <= MODE_PAD;
     end else if (advance) begin
       mode <= mode_next;
       remaining <= remaining_next;
@@ -579,6 +610,68 @@ module osb_bit_extractor (
     buffer <= advance ? merged >> consumed : merged;
   end
 
+  // dry wait
+  // Only a pair that waits for codeword bits or a descriptor counts, and every word taken
+  // into the window starts the count again. A full up queue or entry queue holds the pair
+  // with its data present, and those cycles do not count.
+  assign starving = running && pair_valid && has_first && (mode == MODE_IN || mode == MODE_START)
+                    && !undo_pending && up_count <= 3'd2 && entry_count <= 3'd2 && !advance;
+  assign dry_enter = starving && !word_pop && dry_wait != 16'd0 && dry_count >= dry_wait;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || ctx_begin || advance || word_pop) begin
+      dry_count <= '0;
+    end else if (starving && dry_count < dry_wait) begin
+      dry_count <= dry_count + 16'd1;
+    end
+  end
+
+  // filler, entered with the waiting pair still at the head
+  always_ff @(posedge clk) begin
+    if (!rst_n || ctx_begin) begin
+      filling <= 1'b0;
+      filler_carry <= 1'b0;
+      filler_pending <= 1'b0;
+      filler_event <= 1'b0;
+    end else begin
+      filler_event <= dry_enter;
+      if (dry_enter) begin
+        filling <= 1'b1;
+        filler_carry <= mode == MODE_IN;
+        filler_pending <= 1'b1;
+      end else if (filler_push) begin
+        filler_pending <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (dry_enter) begin
+      filler_subcarrier <= first_subcarrier;
+    end
+  end
+
+  // prbs x^23 + x^18 + 1, restarted from all ones at every filler
+  assign prbs_ahead = prbs_extend(prbs);
+
+  always_comb begin
+    if (!has_first || !open_first) begin
+      prbs_take = 5'd0;
+    end else if (has_second && !open_second) begin
+      prbs_take = {1'b0, load_current_first};
+    end else begin
+      prbs_take = sum_current;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (dry_enter) begin
+      prbs <= '1;
+    end else if (advance && filling) begin
+      prbs <= 23'(prbs_ahead >> prbs_take);
+    end
+  end
+
   // output stage
   always_ff @(posedge clk) begin
     if (!rst_n || ctx_begin) begin
@@ -596,7 +689,7 @@ module osb_bit_extractor (
       out_data_odd <= pair_data_odd;
       out_fixed_even <= pair_fixed_even;
       out_fixed_odd <= pair_fixed_odd;
-      out_head <= buffer[23:0];
+      out_head <= filling ? prbs_ahead[23:0] : buffer[23:0];
       out_take_first <= take_first;
       out_take_second <= take_second;
       out_load_first <= load_first;
@@ -661,17 +754,23 @@ module osb_bit_extractor (
     end
   end
 
+  // the filler entry takes the place of the closing entry
+  assign filler_push = filler_pending && !(out_valid && out_start) && entry_count != 3'd4;
+
   always_comb begin
     entry_push = 1'b0;
-    entry_data = out_start_entry;
+    entry_data = {1'b0, out_start_entry};
     if (out_valid && out_start) begin
       entry_push = 1'b1;
     end else if (out_valid && out_close && entry_count != 3'd4) begin
       entry_push = 1'b1;
-      entry_data = {1'b1, 2'b00, out_close_position};
+      entry_data = {2'b01, 2'b00, out_close_position};
     end else if (closing_pending && entry_count != 3'd4) begin
       entry_push = 1'b1;
-      entry_data = {1'b1, 2'b00, closing_position};
+      entry_data = {2'b01, 2'b00, closing_position};
+    end else if (filler_push) begin
+      entry_push = 1'b1;
+      entry_data = {2'b11, 2'b00, 4'd0, filler_subcarrier};
     end
   end
 
@@ -705,7 +804,7 @@ module osb_bit_extractor (
     end
   end
 
-  assign up_done = stopped && !out_valid && !up_valid && !closing_pending && !undo_pending;
+  assign up_done = stopped && !out_valid && !up_valid && !closing_pending && !undo_pending && !filler_pending;
 
   assign save_carry = carry;
   assign save_remaining = remaining;
diff --git a/rtl/port/osb_builder.sv b/rtl/port/osb_builder.sv
index 48914f7..06dc94a 100644
--- a/rtl/port/osb_builder.sv
+++ b/rtl/port/osb_builder.sv
@@ -14,6 +14,8 @@ module osb_builder
   output logic         building,
   output logic         overrun,
   output logic         waiting,
+  input  logic [15:0]  dry_wait,
+  output logic         filler_event,
   input  logic         mem_req,
   input  logic         mem_write,
   input  logic         mem_zone,
@@ -120,7 +122,7 @@ module osb_builder
 
   // pointers
   logic         entry_push;
-  logic [18:0]  entry_data;
+  logic [19:0]  entry_data;
   logic [2:0]   entry_count;
   logic         pointer_valid;
   logic [15:0]  pointer_cell;
@@ -317,6 +319,8 @@ module osb_builder
     .ctx_begin         (ctx_begin),
     .data_count        (data_count),
     .entry_cells       (entry_cells),
+    .dry_wait          (dry_wait),
+    .filler_event      (filler_event),
     .word_valid        (word_valid),
     .word_data         (word_data),
     .word_pop          (word_pop),
diff --git a/rtl/port/osb_cfg_regs.sv b/rtl/port/osb_cfg_regs.sv
index c2162f4..55b8490 100644
--- a/rtl/port/osb_cfg_regs.sv
+++ b/rtl/port/osb_cfg_regs.sv
@@ -23,6 +23,8 @@ module osb_cfg_regs
   input  logic         building,
   input  logic         overrun,
   input  logic         waiting,
+  output logic [15:0]  dry_wait,
+  input  logic         filler_event,
   output logic         mem_req,
   output logic         mem_write,
   output logic         mem_zone,
@@ -37,6 +39,8 @@ module osb_cfg_regs
 
   localparam logic [7:0] STATUS_INDEX = 8'h18;
   localparam logic [7:0] SYMBOL_COUNT_INDEX = 8'h19;
+  localparam logic [7:0] DRY_WAIT_INDEX = 8'h1A;
+  localparam logic [15:0] DRY_WAIT_RESET = 16'd1024;
 
   logic [2:0]   ctx_cfg [CHANNELS];
   logic [127:0] stage;
@@ -46,6 +50,9 @@ module osb_cfg_regs
   logic         command_hit;
   logic         status_hit;
   logic         symbol_count_hit;
+  logic         dry_wait_hit;
+  logic         filler;
+  logic         filler_clear;
   logic         cfg_waiting;
   logic         cfg_take;
   logic         write_access;
@@ -58,6 +65,7 @@ module osb_cfg_regs
   assign command_hit = cfg_addr[7:2] == 6'h05;
   assign status_hit = cfg_addr == STATUS_INDEX;
   assign symbol_count_hit = cfg_addr == SYMBOL_COUNT_INDEX;
+  assign dry_wait_hit = cfg_addr == DRY_WAIT_INDEX;
 
   // An access that arrives while a map copy uses the staging word waits for it. The top holds
   // address and data until the answer, so only the request is kept.
@@ -146,6 +154,26 @@ module osb_cfg_regs
 
   assign cfg_status = {waiting, overrun, building};
 
+  // dry wait and filler flag
+  // A filler in the cycle of a clear leaves the flag set, so that none goes unseen.
+  assign filler_clear = write_access & status_hit & cfg_wdata[3];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      dry_wait <= DRY_WAIT_RESET;
+      filler <= 1'b0;
+    end else begin
+      if (write_access && dry_wait_hit) begin
+        dry_wait <= cfg_wdata[15:0];
+      end
+      if (filler_event) begin
+        filler <= 1'b1;
+      end else if (filler_clear) begin
+        filler <= 1'b0;
+      end
+    end
+  end
+
   // answers, registered at the outputs of the partition
   assign cfg_ack = (cfg_take & ~command) | mem_ack;
 
@@ -161,7 +189,10 @@ module osb_cfg_regs
         cfg_rdata = stage[32*cfg_addr[1:0] +: 32];
       end
       if (status_hit) begin
-        cfg_rdata[2:0] = cfg_status;
+        cfg_rdata[3:0] = {filler, cfg_status};
+      end
+      if (dry_wait_hit) begin
+        cfg_rdata[15:0] = dry_wait;
       end
       if (symbol_count_hit) begin
         cfg_rdata[15:0] = sym_count;
diff --git a/rtl/port/osb_context_store.sv b/rtl/port/osb_context_store.sv
index 08a4eca..fbe18eb 100644
--- a/rtl/port/osb_context_store.sv
+++ b/rtl/port/osb_context_store.sv
@@ -34,20 +34,20 @@ module osb_context_store
       .gated_clk   (gated_clk)
     );
 
+    // the state is cleared too, so that a context that goes dry before its first codeword
+    // fills at the loading of profile 0
     always_ff @(posedge gated_clk) begin
       if (!rst_n) begin
         carry_bank <= 1'b0;
         release_bank <= '0;
+        state_bank <= '0;
       end else begin
         carry_bank <= save_carry;
         release_bank <= save_release_addr;
+        state_bank <= save_state;
       end
     end
 
-    always_ff @(posedge gated_clk) begin
-      state_bank <= save_state;
-    end
-
     assign carry[c] = carry_bank;
     assign release_addr[c] = release_bank;
     assign state[c] = state_bank;
diff --git a/rtl/port/osb_pointer_encoder.sv b/rtl/port/osb_pointer_encoder.sv
index 62983bb..26ce778 100644
--- a/rtl/port/osb_pointer_encoder.sv
+++ b/rtl/port/osb_pointer_encoder.sv
@@ -5,7 +5,7 @@ module osb_pointer_encoder (
   input  logic [1:0]  pointer_code,
   input  logic [4:0]  entry_cells,
   input  logic        entry_push,
-  input  logic [18:0] entry_data,
+  input  logic [19:0] entry_data,
   output logic [2:0]  entry_count,
   output logic        pointer_valid,
   output logic [15:0] pointer_cell,
@@ -14,7 +14,7 @@ module osb_pointer_encoder (
 );
 
   logic        head_valid;
-  logic [18:0] head_entry;
+  logic [19:0] head_entry;
   logic        pop;
   logic [47:0] coded;
   logic [47:0] current;
@@ -25,7 +25,7 @@ module osb_pointer_encoder (
   logic [7:0]  cell_mask;
 
   osb_queue #(
-    .WIDTH (19),
+    .WIDTH (20),
     .DEPTH (4)
   ) u_entries (
     .clk        (clk),
@@ -42,7 +42,7 @@ module osb_pointer_encoder (
   // (48,24) code, parity circulant 24'h002085
   always_comb begin
     logic [23:0] info;
-    info = {5'b0, head_entry};
+    info = {4'b0, head_entry};
     coded[23:0] = info;
     for (int j = 0; j < 24; j++) begin
       coded[24 + j] = info[j] ^ info[(j + 22) % 24] ^ info[(j + 17) % 24] ^ info[(j + 11) % 24];
diff --git a/rtl/port/osb_port.sv b/rtl/port/osb_port.sv
index d441457..85ed4d4 100644
--- a/rtl/port/osb_port.sv
+++ b/rtl/port/osb_port.sv
@@ -93,6 +93,8 @@ module osb_port
   logic         building;
   logic         overrun;
   logic         waiting;
+  logic [15:0]  dry_wait;
+  logic         filler_event;
   logic         mem_req;
   logic         mem_write;
   logic         mem_zone;
@@ -148,6 +150,8 @@ module osb_port
     .building         (building),
     .overrun          (overrun),
     .waiting          (waiting),
+    .dry_wait         (dry_wait),
+    .filler_event     (filler_event),
     .mem_req          (mem_req),
     .mem_write        (mem_write),
     .mem_zone         (mem_zone),
@@ -244,6 +248,8 @@ module osb_port
     .building         (building),
     .overrun          (overrun),
     .waiting          (waiting),
+    .dry_wait         (dry_wait),
+    .filler_event     (filler_event),
     .mem_req          (mem_req),
     .mem_write        (mem_write),
     .mem_zone         (mem_zone),
