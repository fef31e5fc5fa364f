diff --git a/tb/model/osb_model_pkg.sv b/tb/model/osb_model_pkg.sv
index b337a15..a9cfa30 100644
--- a/tb/model/osb_model_pkg.sv
+++ b/tb/model/osb_model_pkg.sv
@@ -4,7 +4,7 @@ package osb_model_pkg;
   localparam int PORTS       = 4;
   localparam int SUBCARRIERS = 4096;
 
-  localparam bit [31:0] ID_VALUE        = 32'h4F53_4201;
+  localparam bit [31:0] ID_VALUE        = 32'h4F53_4202;
   localparam bit [15:0] CELL_EXCLUDED   = 16'h0000;
   localparam bit [15:0] CELL_CONTINUOUS = 16'hD001;
   localparam bit [15:0] CELL_SCATTERED  = 16'hD002;
@@ -22,6 +22,9 @@ package osb_model_pkg;
   localparam int REG_ZONE_READ    = 'h17;
   localparam int REG_STATUS       = 'h18;
   localparam int REG_SYMBOL_COUNT = 'h19;
+  localparam int REG_DRY_WAIT     = 'h1A;
+
+  localparam bit [15:0] DRY_WAIT_RESET = 16'd1024;
 
   // pointer entry code
   function automatic bit [47:0] entry_encode(bit [23:0] info);
@@ -65,6 +68,7 @@ package osb_model_pkg;
     bit [31:0] stage[PORTS][4];
     bit [31:0] stage_care[PORTS][4];
     bit [15:0] symbol_count[PORTS];
+    bit [15:0] dry_wait[PORTS];
     bit [31:0] credit_start;
     bit [3:0]  cw_overflow;
     bit        plc_drop;
@@ -85,6 +89,10 @@ package osb_model_pkg;
     int        released[PORTS][8];
     int        arrival_left[PORTS][8];
 
+    // Set while the upstream holds back a channel's words. A symbol that needs a word beyond
+    // those sent then goes dry and closes with filler, where it would otherwise be an error.
+    bit        cut[PORTS][8];
+
     // plc streams
     bit [15:0] plc_queue[PORTS][8][$];
     bit        plc_in_message;
@@ -122,6 +130,11 @@ package osb_model_pkg;
     int        last_data_count;
     int        last_entries;
     int        last_pad_cells;
+    int        filler_in_progress[PORTS][8];
+    int        filler_after_end[PORTS][8];
+
+    // filler bits p_n = p_(n-18) ^ p_(n-23), with p_0 to p_22 all ones
+    protected bit        prbs[12 * SUBCARRIERS];
 
     // build scratch
     protected int        rank_subcarrier[SUBCARRIERS];
@@ -129,6 +142,7 @@ package osb_model_pkg;
     protected bit        written[SUBCARRIERS];
 
     function new();
+      foreach (prbs[n]) prbs[n] = n < 23 ? 1'b1 : prbs[n - 18] ^ prbs[n - 23];
       core_reset();
     endfunction
 
@@ -141,6 +155,7 @@ package osb_model_pkg;
           stage_care[p][i] = '1;
         end
         symbol_count[p] = '0;
+        dry_wait[p] = DRY_WAIT_RESET;
         has_alternative[p] = 0;
         strobe_count[p] = '0;
         strobe_contexts[p].delete();
@@ -152,6 +167,9 @@ package osb_model_pkg;
           cw_profile[p][c] = '0;
           released[p][c] = 0;
           arrival_left[p][c] = 0;
+          cut[p][c] = 0;
+          filler_in_progress[p][c] = 0;
+          filler_after_end[p][c] = 0;
           plc_queue[p][c].delete();
           either_armed[p][c] = 0;
           pointer_held[p][c] = 0;
@@ -263,6 +281,8 @@ package osb_model_pkg;
 
         REG_SYMBOL_COUNT: symbol_count[port] = data[15:0];
 
+        REG_DRY_WAIT: dry_wait[port] = data[15:0];
+
         default:
           if (index < 8 && index < CHANNELS) ctx_cfg[port][index] = data[2:0];
       endcase
@@ -303,6 +323,7 @@ package osb_model_pkg;
           return '0;
         end
         if (index == REG_SYMBOL_COUNT) return 32'(symbol_count[port]);
+        if (index == REG_DRY_WAIT) return 32'(dry_wait[port]);
         return '0;
       end
 
@@ -598,6 +619,17 @@ package osb_model_pkg;
       bit [63:0] word;
       bit padded;
       int pad_cells;
+      bit dry;
+      int prbs_index;
+
+      // state at the first data cell of the pair in hand
+      int snap_rank;
+      int snap_pos;
+      int snap_left;
+      int snap_bit_pos;
+      bit [1:0] snap_profile;
+      bit [1:0] snap_ended_profile;
+      int snap_entries;
 
       for (int w = 0; w < 64; w++)
         if (!class_known[port][ctx][w]) begin
@@ -650,6 +682,7 @@ package osb_model_pkg;
       rank = 0;
       padded = 0;
       pad_cells = 0;
+      dry = 0;
       while (1) begin
         bound = data_count - (entries.size() + 1) * entry_cells;
         if (rank >= bound) begin
@@ -657,12 +690,25 @@ package osb_model_pkg;
           break;
         end
 
+        // a dry queue takes effect from the first data cell of the pair (2i, 2i+1)
+        if (rank_subcarrier[rank] % 2 == 0 || rank == 0 || rank_subcarrier[rank - 1] != rank_subcarrier[rank] - 1) begin
+          snap_rank = rank;
+          snap_pos = pos;
+          snap_left = left;
+          snap_bit_pos = bit_pos;
+          snap_profile = profile;
+          snap_ended_profile = ended_profile;
+          snap_entries = entries.size();
+        end
+
         if (left == 0) begin
           if (rank >= bound - entry_cells) begin
             closing = entry_info(rank_subcarrier[rank], 0, 2'd0, 1);
             padded = 1;
+          end else if (pos >= cw_queue[port][ctx].size()) begin
+            if (!cut[port][ctx]) return 0;
+            dry = 1;
           end else begin
-            if (pos >= cw_queue[port][ctx].size()) return 0;
             word = cw_queue[port][ctx][pos];
             pos++;
             left = int'(word[13:0]);
@@ -672,7 +718,7 @@ package osb_model_pkg;
           end
         end
 
-        if (!padded) begin
+        if (!padded && !dry) begin
           load = loading(port, ctx, profile, rank_subcarrier[rank]);
           used = 0;
           bits = '0;
@@ -684,7 +730,11 @@ package osb_model_pkg;
                 padded = 1;
                 break;
               end
-              if (pos >= cw_queue[port][ctx].size()) return 0;
+              if (pos >= cw_queue[port][ctx].size()) begin
+                if (!cut[port][ctx]) return 0;
+                dry = 1;
+                break;
+              end
               word = cw_queue[port][ctx][pos];
               pos++;
               left = int'(word[13:0]);
@@ -693,7 +743,11 @@ package osb_model_pkg;
               entries.push_back(entry_info(rank_subcarrier[rank], used, profile, 0));
             end
 
-            if (pos >= cw_queue[port][ctx].size()) return 0;
+            if (pos >= cw_queue[port][ctx].size()) begin
+              if (!cut[port][ctx]) return 0;
+              dry = 1;
+              break;
+            end
             word = cw_queue[port][ctx][pos];
             take = load - used;
             if (left < take) take = left;
@@ -708,8 +762,36 @@ package osb_model_pkg;
               bit_pos = 0;
             end
           end
-          put(rank_subcarrier[rank], {4'(load), bits[11:0]});
-          rank++;
+          if (!dry) begin
+            put(rank_subcarrier[rank], {4'(load), bits[11:0]});
+            rank++;
+          end
+        end
+
+        // filler: the pair goes back to its state before its first data cell, and the
+        // codeword in progress, if any, waits for the next symbol
+        if (dry) begin
+          if (rank != snap_rank) written[rank_subcarrier[snap_rank]] = 0;
+          rank = snap_rank;
+          pos = snap_pos;
+          left = snap_left;
+          bit_pos = snap_bit_pos;
+          profile = snap_profile;
+          ended_profile = snap_ended_profile;
+          while (entries.size() > snap_entries) void'(entries.pop_back());
+          closing = entry_info(rank_subcarrier[rank], 0, 2'd0, 1);
+          closing[19] = 1'b1;
+          bound = data_count - (entries.size() + 1) * entry_cells;
+          prbs_index = 0;
+          while (rank < bound) begin
+            load = loading(port, ctx, profile, rank_subcarrier[rank]);
+            bits = '0;
+            for (int b = 0; b < load; b++) bits[b] = prbs[prbs_index + b];
+            prbs_index += load;
+            put(rank_subcarrier[rank], {4'(load), bits[11:0]});
+            rank++;
+          end
+          break;
         end
 
         if (padded) begin
@@ -746,6 +828,8 @@ package osb_model_pkg;
       last_data_count = data_count;
       last_entries = entries.size() - 1;
       last_pad_cells = pad_cells;
+      if (dry && left > 0) filler_in_progress[port][ctx]++;
+      if (dry && left == 0) filler_after_end[port][ctx]++;
       return 1;
     endfunction
 
diff --git a/tb/osb_tb_pkg.sv b/tb/osb_tb_pkg.sv
index 55211c8..f7bd29e 100644
--- a/tb/osb_tb_pkg.sv
+++ b/tb/osb_tb_pkg.sv
@@ -147,6 +147,7 @@ package osb_tb_pkg;
     int highest_pointer;
     int closing_sc;
     int closing_bit;
+    bit filler;
     bit has_pad;
     bit pilot_inside;
     bit skipped_below;
@@ -168,6 +169,7 @@ package osb_tb_pkg;
       entries = 0;
       problem = "";
       has_pad = 1'b0;
+      filler = 1'b0;
       pilot_inside = 1'b0;
       skipped_below = 1'b0;
 
@@ -203,6 +205,7 @@ package osb_tb_pkg;
         if (info[18]) begin
           closing_sc = int'(info[11:0]);
           closing_bit = int'(info[15:12]);
+          filler = info[19];
           done = 1'b1;
         end else begin
           start_sc.push_back(int'(info[11:0]));
@@ -211,7 +214,7 @@ package osb_tb_pkg;
         end
       end
 
-      has_pad = !(closing_sc == lowest_pointer && closing_bit == 0);
+      has_pad = !filler && !(closing_sc == lowest_pointer && closing_bit == 0);
       for (int k = lowest_pointer + 1; k < highest_pointer; k++) begin
         if (cells[k] == CELL_SCATTERED) pilot_inside = 1'b1;
       end
diff --git a/tb/osb_top_tb.sv b/tb/osb_top_tb.sv
index bdc37f9..dcb6391 100644
--- a/tb/osb_top_tb.sv
+++ b/tb/osb_top_tb.sv
@@ -36,6 +36,9 @@ module osb_top_tb;
   localparam int R_ZONE_READ = 'h17;
   localparam int R_STATUS = 'h18;
   localparam int R_SYMBOL_COUNT = 'h19;
+  localparam int R_DRY_WAIT = 'h1a;
+  localparam bit [31:0] BLOCK_ID = 32'h4f53_4202;
+  localparam int DRY_WAIT_RESET = 1024;
 
   // ports of the block
   logic clk = 1'b0;
@@ -239,6 +242,21 @@ module osb_top_tb;
   bit [31:0] stage_shadow[4][4];
   bit stage_valid[4][4];
 
+  // filler
+  // configure_port writes dry_wait_setting to DRY_WAIT unless it is negative
+  int dry_wait_setting = -1;
+  bit filler_expected = 1'b0;
+  longint last_word_cycle[LANES];
+  longint symbol_strobes[4][$];
+  longint symbol_strobe[4];
+  longint first_beat_cycle[4];
+  int filler_seen[4][CHANNELS];
+  symbol_view seen;
+
+  // a paced lane gets one word of budget for each credit returned after the skipped ones
+  bit paced[LANES];
+  int skipped_credits[LANES];
+
   // coverage of the directed content cases
   bit phase_hit[13][24];
   int meet_hit[8];
@@ -383,6 +401,23 @@ module osb_top_tb;
     end
   endfunction
 
+  // A symbol that closes with filler must have waited the dry wait after its strobe and
+  // after the last word sent for its channel, since either may start the wait.
+  function automatic void note_filler(int p, int ctx);
+    longint since;
+    seen.decode(received[p], setup[p][ctx].class_map, setup[p][ctx].pointer_code);
+    if (seen.problem != "" || !seen.filler) return;
+    filler_seen[p][ctx]++;
+    since = symbol_strobe[p];
+    if (last_word_cycle[lane_of(p, ctx)] > since) since = last_word_cycle[lane_of(p, ctx)];
+    $display("port %0d context %0d symbol %0d: filler from subcarrier %0d, first beat %0d cycles after the strobe or last word",
+             p, ctx, symbols_done[p] - 1, seen.closing_sc, first_beat_cycle[p] - since);
+    if (first_beat_cycle[p] - since < longint'(model.dry_wait[p])) begin
+      fail($sformatf("port %0d context %0d went dry %0d cycles after the strobe or last word, before the wait of %0d",
+                     p, ctx, first_beat_cycle[p] - since, model.dry_wait[p]));
+    end
+  endfunction
+
   // expected and received pointer lists
   function automatic void explain_mismatch(int p, int ctx);
     symbol_view got = new();
@@ -456,6 +491,8 @@ module osb_top_tb;
       expected[p] = model_cells;
       symbol_ctx[p] = ctx;
       symbol_errors[p] = 0;
+      first_beat_cycle[p] = cycle;
+      symbol_strobe[p] = symbol_strobes[p].size() > 0 ? symbol_strobes[p].pop_front() : 0;
       either[p] = !lost[p] && model.has_alternative[p];
       if (either[p]) alternative[p] = model.alternative_cells[p];
       alternative_errors[p] = 0;
@@ -494,6 +531,7 @@ module osb_top_tb;
       end
       symbols_done[p]++;
       last_beat_cycle[p] = cycle;
+      note_filler(p, symbol_ctx[p]);
       if (!lost[p]) begin
         if (old_content) swap_map(p);
         note_coverage(p, symbol_ctx[p]);
@@ -532,6 +570,8 @@ module osb_top_tb;
       end else if (core_up && cw_credit[l] === 1'b1) begin
         if (!started[l]) fail($sformatf("credit on lane %0d before its CREDIT_START bit was written", l));
         credits_in[l]++;
+        if (paced[l] && skipped_credits[l] > 0) skipped_credits[l]--;
+        else if (paced[l]) budget[l]++;
         if (credits_in[l] - words_out[l] > 32) fail($sformatf("lane %0d holds more than 32 credits", l));
       end else if (core_up && cw_credit[l] !== 1'b0 && !credit_unknown[l]) begin
         fail($sformatf("cw_credit[%0d] is unknown", l));
@@ -606,6 +646,7 @@ module osb_top_tb;
     cw_chan = chan_of(p, c);
     cw_data = word;
     words_out[l]++;
+    last_word_cycle[l] = cycle;
     if (budget[l] > 0) budget[l]--;
     model.cw_word(cw_chan, word);
   endfunction
@@ -841,6 +882,7 @@ module osb_top_tb;
       end
     end
 
+    if (dry_wait_setting >= 0) write_reg(part_addr(port, R_DRY_WAIT), 32'(dry_wait_setting));
     for (int c = 0; c < CHANNELS; c++) begin
       write_reg(part_addr(port, c), {29'd0, setup[port][c].pointer_code, setup[port][c].active});
     end
@@ -887,6 +929,7 @@ module osb_top_tb;
     for (int p = 0; p < 4; p++) begin
       symbols_expected[p] = 0;
       symbols_done[p] = 0;
+      symbol_strobes[p].delete();
       lost[p] = 1'b0;
       for (int i = 0; i < 4; i++) stage_valid[p][i] = 1'b0;
       for (int c = 0; c < CHANNELS; c++) setup[p][c].restart();
@@ -930,7 +973,11 @@ module osb_top_tb;
     @(negedge clk);
     sym_strobe = 1'b1;
     strobe_cycle = cycle + 1;
-    for (int p = 0; p < 4; p++) if (acting[p]) symbols_expected[p] += active_contexts(p);
+    for (int p = 0; p < 4; p++) begin
+      if (!acting[p]) continue;
+      symbols_expected[p] += active_contexts(p);
+      repeat (active_contexts(p)) symbol_strobes[p].push_back(strobe_cycle);
+    end
     @(negedge clk);
     sym_strobe = 1'b0;
   endtask
@@ -1123,6 +1170,15 @@ module osb_top_tb;
     end
   endtask
 
+  // no symbol closed with filler, and no partition flagged one
+  task automatic check_no_filler();
+    int symbols = 0;
+    for (int p = 0; p < 4; p++) for (int c = 0; c < CHANNELS; c++) symbols += filler_seen[p][c];
+    $display("symbols with filler: %0d", symbols);
+    if (symbols != 0) fail($sformatf("%0d symbols closed with filler", symbols));
+    for (int p = 0; p < 4; p++) expect_reg(part_addr(p, R_STATUS), 32'h0, 32'h8);
+  endtask
+
   // free PLC entries of every channel number, with no symbol in progress
   task automatic check_plc_free();
     for (int n = 0; n < 32; n++) expect_reg(ADDR_PLC_FREE + 16'(4 * n), model.plc_free(n / 8, n % 8));
@@ -1136,6 +1192,7 @@ module osb_top_tb;
     check_credits();
     read_reg(ADDR_STATUS, status);
     if (status[11:8] != 4'h0) fail($sformatf("STATUS.cw_overflow is %b at the end", status[11:8]));
+    if (!filler_expected) check_no_filler();
     for (int p = 0; p < 4; p++) begin
       $display("port %0d: %0d symbols checked, %0d stalled cycles", p, symbols_done[p], stall_cycles[p]);
     end
@@ -1219,6 +1276,9 @@ module osb_top_tb;
       end
     end
     lane_fill[lane_of(1, 5)] = 1'b1;
+
+    // a wait of 0 keeps the stall of the base revision, which this run checks
+    dry_wait_setting = 0;
     power_up();
     configure_all();
     budget[lane_of(3, 0)] = 0;
@@ -1348,7 +1408,7 @@ module osb_top_tb;
       axi_rst_n = 1'b1;
       write_reg(part_addr(3, R_STAGE + round), 32'h5a00_0000 + round);
       expect_reg(part_addr(3, R_STAGE + round), 32'h5a00_0000 + round);
-      expect_reg(ADDR_ID, 32'h4f53_4201);
+      expect_reg(ADDR_ID, BLOCK_ID);
       if (round == 0) wait_done(40000);
     end
     stage_valid[3][0] = 1'b0;
@@ -1511,6 +1571,9 @@ module osb_top_tb;
   // context switches and a dry queue
   task automatic test_flow();
     int dry = lane_of(2, 1);
+
+    // a wait of 0 keeps the stall of the base revision, which this run checks
+    dry_wait_setting = 0;
     for (int p = 0; p < 4; p++) begin
       for (int c = 0; c < CHANNELS; c++) begin
         setup[p][c] = broadband(p, c);
@@ -1561,6 +1624,9 @@ module osb_top_tb;
   task automatic test_plc();
     bit [31:0] data;
     int stuck = lane_of(1, 0);
+
+    // a wait of 0 keeps the stall of the base revision, which this run checks
+    dry_wait_setting = 0;
     for (int p = 0; p < 4; p++) begin
       for (int c = 0; c < CHANNELS; c++) begin
         setup[p][c] = broadband(p, c);
@@ -1633,6 +1699,9 @@ module osb_top_tb;
   // strobes during a stalled symbol
   task automatic test_overrun();
     int stuck = lane_of(2, 1);
+
+    // a wait of 0 keeps the stall of the base revision, which this run checks
+    dry_wait_setting = 0;
     for (int p = 0; p < 4; p++) begin
       for (int c = 0; c < CHANNELS; c++) begin
         setup[p][c] = broadband(p, c);
@@ -1740,7 +1809,7 @@ module osb_top_tb;
     power_up();
 
     // reset values
-    expect_reg(ADDR_ID, 32'h4f53_4201);
+    expect_reg(ADDR_ID, BLOCK_ID);
     expect_reg(ADDR_CONFIG, {24'd0, 4'd4, 4'(CHANNELS)});
     expect_reg(ADDR_STATUS, 0);
     expect_reg(ADDR_CREDIT_START, 0);
@@ -1750,7 +1819,8 @@ module osb_top_tb;
       for (int r = 'h10; r < 'h18; r++) read_reg(part_addr(p, r), data);
       expect_reg(part_addr(p, R_STATUS), 0);
       expect_reg(part_addr(p, R_SYMBOL_COUNT), 0);
-      for (int r = 'h1a; r < 'h100; r += 'h1b) expect_reg(part_addr(p, r), 0);
+      expect_reg(part_addr(p, R_DRY_WAIT), DRY_WAIT_RESET);
+      for (int r = 'h1b; r < 'h100; r += 'h1b) expect_reg(part_addr(p, r), 0);
     end
 
     // read-back in every AW and W order
@@ -1768,8 +1838,11 @@ module osb_top_tb;
       end
       write_reg(part_addr(p, R_SYMBOL_COUNT), 32'h1234_0000 | 32'(p));
       expect_reg(part_addr(p, R_SYMBOL_COUNT), 32'(p), 32'hffff);
+      write_reg(part_addr(p, R_DRY_WAIT), 32'h5a5a_0000 | 32'(37 * p + 1));
+      expect_reg(part_addr(p, R_DRY_WAIT), 32'(37 * p + 1));
+      write_reg(part_addr(p, R_DRY_WAIT), DRY_WAIT_RESET);
     end
-    expect_reg(ADDR_ID | 16'h3, 32'h4f53_4201);
+    expect_reg(ADDR_ID | 16'h3, BLOCK_ID);
     write_reg(part_addr(1, 2) | 16'h2, 32'h5);
     expect_reg(part_addr(1, 2), 32'h5, 32'h7);
 
@@ -2246,6 +2319,9 @@ module osb_top_tb;
   endtask
 
   task automatic test_map_write();
+
+    // a wait of 0 keeps the stall of the base revision, which this run checks
+    dry_wait_setting = 0;
     map_write_waiting();
     map_write_held_port();
     map_write_unstarted();
@@ -2456,6 +2532,174 @@ module osb_top_tb;
     finish_case();
   endtask
 
+  // dry queues: a context never fed, a codeword cut in its middle and at its end, an
+  // overrun strobe during the wait, and a trickle that stays inside the wait
+  task automatic test_filler();
+    int cut_mid = lane_of(0, 1);
+    int cut_end = lane_of(1, 1);
+    int unfed = lane_of(2, 0);
+    int slow = lane_of(3, 1);
+    int long_wait = 6000;
+    int short_wait = 34;
+    int codeword_words = 127;
+    bit [LANES-1:0] lanes;
+    filler_expected = 1'b1;
+    for (int p = 0; p < 4; p++) begin
+      for (int c = 0; c < CHANNELS; c++) begin
+        setup[p][c] = broadband(p, c);
+        random_loadings(setup[p][c], 2, 12);
+        setup[p][c].active = c < 2;
+      end
+    end
+
+    // codewords of a descriptor and 126 data words, so that a budget ends at a known point
+    // of one, and loadings high enough that a symbol takes more words than are sent
+    setup[0][1].fixed_lengths = '{8064};
+    setup[0][1].random_share = 0;
+    setup[1][1].fixed_lengths = '{8064};
+    setup[1][1].random_share = 0;
+    two_loadings(setup[0][1], 10, 6);
+
+    // short codewords, so that the trickle brings descriptors whose data comes a gap later
+    two_loadings(setup[3][1], 12, 8);
+    setup[3][1].length_max = 640;
+    setup[3][1].random_share = 100;
+
+    // every codeword ends at a cell boundary, and the first data subcarrier is alone in
+    // its pair, so that a carried end of a codeword is placed by itself before the filler
+    two_loadings(setup[1][1], 12, 6);
+    setup[1][1].mark(0, 148, CLASS_EXCLUDED);
+
+    power_up();
+    configure_all();
+    for (int p = 0; p < 4; p++) expect_reg(part_addr(p, R_DRY_WAIT), DRY_WAIT_RESET);
+    source_on = 1'b1;
+    lanes = used_lanes();
+    lanes[unfed] = 1'b0;
+    model.cut[2][0] = 1'b1;
+    start_credits(lanes);
+
+    // a context that never had a word fills its whole data region at profile 0
+    run_symbols(1, 40000);
+    if (filler_seen[2][0] != 1) fail($sformatf("port 2 context 0, never fed, closed %0d symbols with filler", filler_seen[2][0]));
+    expect_reg(part_addr(2, R_STATUS), 32'h8, 32'h8);
+    for (int p = 0; p < 4; p++) if (p != 2) expect_reg(part_addr(p, R_STATUS), 32'h0, 32'h8);
+    write_reg(part_addr(2, R_STATUS), 32'h8);
+    expect_reg(part_addr(2, R_STATUS), 32'h0, 32'h8);
+    model.cut[2][0] = 1'b0;
+    start_credits(LANES'(1) << unfed);
+
+    // cuts in mid-codeword and at a codeword end, with a strobe while both wait
+    write_reg(part_addr(0, R_DRY_WAIT), long_wait);
+    write_reg(part_addr(1, R_DRY_WAIT), long_wait);
+    budget[cut_mid] = (codeword_words + 63 - words_out[cut_mid] % codeword_words) % codeword_words;
+    if (budget[cut_mid] < 40) budget[cut_mid] += codeword_words;
+    budget[cut_end] = (codeword_words - words_out[cut_end] % codeword_words) % codeword_words;
+    if (budget[cut_end] < 40) budget[cut_end] += codeword_words;
+    model.cut[0][1] = 1'b1;
+    model.cut[1][1] = 1'b1;
+    strobe();
+    wait_ports(4'b1100, 40000);
+    wait_stalled(cut_mid, 30000);
+    wait_stalled(cut_end, 30000);
+    expect_reg(part_addr(0, R_STATUS), 32'h5, 32'hd);
+    expect_reg(part_addr(1, R_STATUS), 32'h5, 32'hd);
+    strobe();
+    expect_reg(ADDR_STATUS, 32'h30, 32'hf0);
+    wait_done(2 * long_wait + 40000);
+    if (filler_seen[0][1] != 2 || filler_seen[1][1] != 2) begin
+      fail($sformatf("cut channels closed %0d and %0d symbols with filler, expected 2 each", filler_seen[0][1], filler_seen[1][1]));
+    end
+    if (model.filler_in_progress[0][1] != 2) fail("the cut in mid-codeword did not leave a codeword in progress at both fillers");
+    if (model.filler_after_end[1][1] == 0) fail("no filler came after the end of a codeword on port 1");
+    if (model.filler_after_end[2][0] != 1) fail("the unfed context did not fill with no codeword in progress");
+    $display("fillers with a codeword in progress: port 0 %0d, port 1 %0d; after a codeword end: port 1 %0d, port 2 %0d",
+             model.filler_in_progress[0][1], model.filler_in_progress[1][1], model.filler_after_end[1][1], model.filler_after_end[2][0]);
+    for (int p = 0; p < 2; p++) begin
+      expect_reg(part_addr(p, R_STATUS), 32'ha, 32'hb);
+      write_reg(part_addr(p, R_STATUS), 32'ha);
+      expect_reg(part_addr(p, R_STATUS), 32'h0, 32'hb);
+      write_reg(part_addr(p, R_DRY_WAIT), DRY_WAIT_RESET);
+    end
+    for (int p = 2; p < 4; p++) expect_reg(part_addr(p, R_STATUS), 32'h0, 32'ha);
+
+    // the codewords in progress go on at rank 0 with no entry
+    model.cut[0][1] = 1'b0;
+    model.cut[1][1] = 1'b0;
+    budget[cut_mid] = -1;
+    budget[cut_end] = -1;
+    run_symbols(2, 40000);
+
+    // words that come inside the wait never make a filler
+    budget[slow] = 100;
+    strobe();
+    while (budget[slow] != 0) @(negedge clk);
+    for (int i = 0; i < 24; i++) begin
+      repeat ($urandom_range(DRY_WAIT_RESET - 300, DRY_WAIT_RESET / 2)) @(negedge clk);
+      if (i == 12) expect_reg(part_addr(3, R_STATUS), 32'h5, 32'hd);
+      budget[slow] = 1;
+    end
+    if (symbols_done[3] >= symbols_expected[3]) fail("port 3 finished its symbol before the trickle ended");
+    budget[slow] = -1;
+    wait_done(40000);
+    run_symbols(1, 40000);
+    if (filler_seen[3][1] != 0) fail("the trickled channel closed a symbol with filler");
+    for (int p = 0; p < 4; p++) expect_reg(part_addr(p, R_STATUS), 32'h0, 32'h8);
+
+    // Context 2 of every port gets three codewords of one data word and then no more, so
+    // two of its entries are still queued when it goes dry and the filler entry holds the
+    // filler pairs until pointer cells make room. Context 3 has one one-bit data cell a pair
+    // and gets each word only when the word before it has returned its credit. A wait of 34
+    // cycles lies above that credit loop (17 to 27 cycles in this run) and below the loop
+    // plus the 23 cycles in which the last pairs of each word wait for their bits to be
+    // checked, so it runs out only if a placed pair fails to restart the count.
+    for (int p = 0; p < 4; p++) begin
+      for (int c = 0; c < 2; c++) setup[p][c].active = 1'b0;
+      setup[p][2] = broadband(p, 2);
+      setup[p][2].fixed_lengths = '{64};
+      setup[p][2].random_share = 0;
+      budget[lane_of(p, 2)] = 6;
+      model.cut[p][2] = 1'b1;
+
+      setup[p][3] = broadband(p, 3);
+      for (int k = 149; k < 3948; k += 2) begin
+        if (setup[p][3].class_map[k] == CLASS_DATA) setup[p][3].class_map[k] = CLASS_EXCLUDED;
+      end
+      for (int profile = 0; profile < 4; profile++) setup[p][3].uniform_profile(profile, 1);
+      setup[p][3].fixed_lengths = '{16383};
+      setup[p][3].random_share = 0;
+      budget[lane_of(p, 3)] = 0;
+
+      configure_port(p);
+      write_reg(part_addr(p, R_DRY_WAIT), short_wait);
+    end
+    lanes = '0;
+    for (int p = 0; p < 4; p++) begin
+      lanes[lane_of(p, 2)] = 1'b1;
+      lanes[lane_of(p, 3)] = 1'b1;
+    end
+    start_credits(lanes);
+
+    // the descriptor's credit comes back at the start, before the first data word's
+    for (int p = 0; p < 4; p++) begin
+      int l = lane_of(p, 3);
+      while (credits_in[l] < 32) @(negedge clk);
+      while (words_out[lane_of(p, 2)] < 6) @(negedge clk);
+      skipped_credits[l] = 1;
+      paced[l] = 1'b1;
+      budget[l] = 2;
+    end
+    repeat (40) @(negedge clk);
+    strobe();
+    wait_done(40000);
+    for (int p = 0; p < 4; p++) begin
+      if (filler_seen[p][2] != 1) fail($sformatf("port %0d context 2 closed %0d symbols with filler, expected 1", p, filler_seen[p][2]));
+      if (filler_seen[p][3] != 0) fail($sformatf("port %0d context 3, paced by its credits, closed a symbol with filler", p));
+      expect_reg(part_addr(p, R_STATUS), 32'h8, 32'h8);
+    end
+    finish_run();
+  endtask
+
   // test list, one plusargs entry each
   //   workload      throughput figure with six channels a port, every cell compared
   //   backpressure  random and bursty txN_ready, port 1 the slowest: stable beats, txN_last, content
@@ -2473,6 +2717,8 @@ module osb_top_tb;
   //                 class-map and zone writes to a context waiting for words, for a buffer and for CREDIT_START, answered in bounded time, either content;
   //                 class-map writes to the context being built, near its start and end, with reads and the next context waiting for the write-back;
   //                 S3 at every cycle around the start of a remembered S2: overrun set, building read 1 throughout
+  //   filler        dry queues: never fed, cut in mid-codeword and at its end, overrun during the wait, a trickle inside it,
+  //                 entries queued at the dry pair, and short waits between words paced by their credits
   initial begin
     int max_cycles;
     string name;
@@ -2490,6 +2736,7 @@ module osb_top_tb;
     void'($urandom(seed));
     model = new();
     view = new();
+    seen = new();
     // every variable is set here, since a gate-level run starts the bench from random values
     for (int p = 0; p < 4; p++) begin
       for (int c = 0; c < CHANNELS; c++) setup[p][c] = new(p, c);
@@ -2498,6 +2745,9 @@ module osb_top_tb;
       stall_cycles[p] = 0;
       port_reports[p] = 0;
       last_beat_cycle[p] = 0;
+      first_beat_cycle[p] = 0;
+      symbol_strobe[p] = 0;
+      for (int c = 0; c < CHANNELS; c++) filler_seen[p][c] = 0;
       either[p] = 1'b0;
       either_class[p] = 1'b0;
     end
@@ -2507,6 +2757,9 @@ module osb_top_tb;
       credit_unknown[l] = 1'b0;
       credits_in[l] = 0;
       words_out[l] = 0;
+      last_word_cycle[l] = 0;
+      paced[l] = 1'b0;
+      skipped_credits[l] = 0;
     end
     foreach (phase_hit[load, phase]) phase_hit[load][phase] = 1'b0;
     foreach (meet_hit[m]) meet_hit[m] = 0;
@@ -2531,6 +2784,7 @@ module osb_top_tb;
         test_overrun_edge();
         finish_run();
       end
+      "filler": test_filler();
       default: abort_run($sformatf("unknown test '%s'", test_name));
     endcase
   end
