package osb_tb_pkg;

  localparam int SUBCARRIERS = 4096;

  localparam bit [1:0] CLASS_DATA = 2'd0;
  localparam bit [1:0] CLASS_EXCLUDED = 2'd1;
  localparam bit [1:0] CLASS_PILOT = 2'd2;
  localparam bit [1:0] CLASS_PLC = 2'd3;

  localparam bit [15:0] CELL_SCATTERED = 16'hd002;

  // one channel context
  class channel_setup;

    int port;
    int ctx;
    bit active;
    bit [1:0] pointer_code;
    bit [1:0] class_map[SUBCARRIERS];
    bit [15:0] zone[4][8];

    // lengths from the fixed list, or random with random_share percent
    int fixed_lengths[$];
    int random_share;
    int length_min;
    int length_max;
    int planned_lengths[$];
    bit [3:0] profile_mask;

    bit [63:0] pending[$];
    int codewords;

    // codewords sent, for the framing check
    int sent_length[$];
    int sent_profile[$];
    int next_start;
    int carry;

    function new(int port, int ctx);
      this.port = port;
      this.ctx = ctx;
      active = 1'b0;
      pointer_code = 2'd3;
      random_share = 100;
      length_min = 64;
      length_max = 16383;
      profile_mask = 4'hf;
      codewords = 0;
      next_start = 0;
      carry = 0;
      foreach (class_map[k]) class_map[k] = CLASS_DATA;
      for (int p = 0; p < 4; p++) uniform_profile(p, 12);
    endfunction

    function void mark(int first, int last, bit [1:0] code);
      for (int k = first; k <= last; k++) class_map[k] = code;
    endfunction

    function void pilots(int first, int last, int step);
      for (int k = first; k <= last; k += step) class_map[k] = CLASS_PILOT;
    endfunction

    function void uniform_profile(int profile, int load);
      for (int z = 0; z < 8; z++) zone[profile][z] = {4'(load), 12'd0};
    endfunction

    // zone 0 is given a nonzero start on purpose, since the block must read it as 0
    function void random_profile(int profile, int load_min, int load_max);
      int used = $urandom_range(8, 1);
      int start = 0;
      for (int z = 0; z < 8; z++) begin
        if (z < used) begin
          if (z == 0) begin
            zone[profile][z] = {4'($urandom_range(load_max, load_min)), 12'($urandom_range(4095, 1))};
          end else begin
            start = start + $urandom_range(4000 / used, 1);
            zone[profile][z] = {4'($urandom_range(load_max, load_min)), 12'(start)};
          end
        end else begin
          zone[profile][z] = zone[profile][z - 1];
        end
      end
    endfunction

    function int count_class(bit [1:0] code);
      int n = 0;
      foreach (class_map[k]) if (class_map[k] == code) n++;
      return n;
    endfunction

    function bit [127:0] class_word(int w);
      bit [127:0] word;
      for (int j = 0; j < 64; j++) word[2*j +: 2] = class_map[64*w + j];
      return word;
    endfunction

    function bit [63:0] zone_word(int profile, int h);
      return {zone[profile][4*h + 3], zone[profile][4*h + 2], zone[profile][4*h + 1], zone[profile][4*h]};
    endfunction

    function int pick_length();
      if (planned_lengths.size() > 0) return planned_lengths.pop_front();
      if (fixed_lengths.size() > 0 && $urandom_range(99) >= random_share) begin
        return fixed_lengths[$urandom_range(fixed_lengths.size() - 1)];
      end
      return $urandom_range(length_max, length_min);
    endfunction

    // reserved descriptor bits and the tail of the last word are random, since the block ignores them
    function void new_codeword();
      int length = pick_length();
      bit [1:0] profile;
      bit [63:0] descriptor = {$urandom, $urandom};
      do profile = 2'($urandom_range(3)); while (!profile_mask[profile]);
      descriptor[13:0] = 14'(length);
      descriptor[17:16] = profile;
      pending.push_back(descriptor);
      sent_length.push_back(length);
      sent_profile.push_back(int'(profile));
      for (int i = 0; i < (length + 63) / 64; i++) pending.push_back({$urandom, $urandom});
      codewords++;
    endfunction

    function bit [63:0] take_word();
      if (pending.size() == 0) new_codeword();
      return pending.pop_front();
    endfunction

    // the queue loses the rest of the codeword at a core reset
    function void restart();
      pending.delete();
      sent_length.delete();
      sent_profile.delete();
      next_start = 0;
      carry = 0;
    endfunction

  endclass

  // pointer list decoded from a symbol's cells
  class symbol_view;

    int data_sc[$];
    int rank_of[SUBCARRIERS];
    int entries;
    int lowest_pointer;
    int highest_pointer;
    int closing_sc;
    int closing_bit;
    bit has_pad;
    bit pilot_inside;
    bit skipped_below;
    int start_sc[$];
    int start_bit[$];
    int start_profile[$];
    string problem;

    function void decode(bit [15:0] cells[SUBCARRIERS], bit [1:0] class_map[SUBCARRIERS], bit [1:0] pointer_code);
      int lp = 2 * (int'(pointer_code) + 1);
      int per_entry = 48 / lp;
      int d;
      bit done = 1'b0;

      data_sc.delete();
      start_sc.delete();
      start_bit.delete();
      start_profile.delete();
      entries = 0;
      problem = "";
      has_pad = 1'b0;
      pilot_inside = 1'b0;
      skipped_below = 1'b0;

      for (int k = 0; k < SUBCARRIERS; k++) begin
        rank_of[k] = data_sc.size();
        if (class_map[k] == CLASS_DATA && cells[k] != CELL_SCATTERED) data_sc.push_back(k);
      end
      d = data_sc.size();
      highest_pointer = d > 0 ? data_sc[d - 1] : 0;

      while (!done) begin
        bit [47:0] coded;
        bit [23:0] info;
        if ((entries + 1) * per_entry > d) begin
          problem = "pointer list has no closing entry";
          return;
        end
        for (int t = 0; t < per_entry; t++) begin
          int k = data_sc[d - 1 - (entries * per_entry + t)];
          if (cells[k][15:12] != 4'(lp) || (cells[k][11:0] >> lp) != 0) begin
            problem = $sformatf("pointer cell at subcarrier %0d reads %04h", k, cells[k]);
          end
          for (int b = 0; b < lp; b++) coded[t*lp + b] = cells[k][b];
        end
        info = coded[23:0];
        for (int j = 0; j < 24; j++) begin
          if (coded[24 + j] != (info[j] ^ info[(j + 22) % 24] ^ info[(j + 17) % 24] ^ info[(j + 11) % 24])) begin
            problem = $sformatf("pointer entry %0d fails its parity", entries);
          end
        end
        lowest_pointer = data_sc[d - 1 - (entries * per_entry + per_entry - 1)];
        entries++;
        if (info[18]) begin
          closing_sc = int'(info[11:0]);
          closing_bit = int'(info[15:12]);
          done = 1'b1;
        end else begin
          start_sc.push_back(int'(info[11:0]));
          start_bit.push_back(int'(info[15:12]));
          start_profile.push_back(int'(info[17:16]));
        end
      end

      has_pad = !(closing_sc == lowest_pointer && closing_bit == 0);
      for (int k = lowest_pointer + 1; k < highest_pointer; k++) begin
        if (cells[k] == CELL_SCATTERED) pilot_inside = 1'b1;
      end
      if (lowest_pointer > 0) begin
        skipped_below = class_map[lowest_pointer - 1] != CLASS_DATA || cells[lowest_pointer - 1] == CELL_SCATTERED;
      end
    endfunction

    // last bit of the codeword before entry e
    function bit end_position(int e, bit [15:0] cells[SUBCARRIERS], output int load, output int parity, output int bit_index);
      int k = start_sc[e];
      if (start_bit[e] > 0) begin
        load = int'(cells[k][15:12]);
        parity = k % 2;
        bit_index = start_bit[e] - 1;
        return 1'b1;
      end
      foreach (data_sc[r]) begin
        if (data_sc[r] == k) begin
          if (r == 0) return 1'b0;
          k = data_sc[r - 1];
          load = int'(cells[k][15:12]);
          parity = k % 2;
          bit_index = load - 1;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // codeword bits between two positions
    function int bits_between(bit [15:0] cells[SUBCARRIERS], int from_sc, int from_bit, int to_sc, int to_bit);
      int bits = to_bit - from_bit;
      for (int r = rank_of[from_sc]; r < rank_of[to_sc]; r++) bits += int'(cells[data_sc[r]][15:12]);
      return bits;
    endfunction

    // pointer entries against the codewords sent
    function string check_framing(bit [15:0] cells[SUBCARRIERS], channel_setup s, bit commit);
      int n = start_sc.size();
      int carry = s.carry;
      int index = s.next_start;
      int bits;
      if (problem != "") return problem;
      if (n > 0) begin
        bits = bits_between(cells, data_sc[0], 0, start_sc[0], start_bit[0]);
        if (carry == 0 && bits != 0) return $sformatf("first codeword starts at %0d.%0d, not at rank 0", start_sc[0], start_bit[0]);
        if (carry > 0 && bits != carry) return $sformatf("codeword from the previous symbol takes %0d bits, %0d were left", bits, carry);
        carry = 0;
      end else begin
        bits = bits_between(cells, data_sc[0], 0, closing_sc, closing_bit);
        if (bits > carry || (has_pad && bits != carry)) return $sformatf("codeword from the previous symbol takes %0d bits, %0d were left", bits, carry);
        carry -= bits;
      end
      for (int e = 0; e < n; e++) begin
        int length;
        if (index + e >= s.sent_length.size()) return $sformatf("entry %0d has no codeword sent for it", e);
        length = s.sent_length[index + e];
        if (start_profile[e] != s.sent_profile[index + e]) begin
          return $sformatf("entry %0d at %0d.%0d has profile %0d, codeword %0d was sent with %0d",
                           e, start_sc[e], start_bit[e], start_profile[e], index + e, s.sent_profile[index + e]);
        end
        if (e + 1 < n) bits = bits_between(cells, start_sc[e], start_bit[e], start_sc[e + 1], start_bit[e + 1]);
        else bits = bits_between(cells, start_sc[e], start_bit[e], closing_sc, closing_bit);
        if ((e + 1 < n || has_pad) ? bits != length : bits > length) begin
          return $sformatf("codeword %0d of %0d bits, starting at %0d.%0d, takes %0d bits", index + e, length, start_sc[e], start_bit[e], bits);
        end
        if (e + 1 == n) carry = length - bits;
      end
      if (commit) begin
        s.carry = carry;
        s.next_start = index + n;
      end
      return "";
    endfunction

  endclass

endpackage
