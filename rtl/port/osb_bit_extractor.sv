module osb_bit_extractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prep_start,
  input  logic        restore_carry,
  input  logic [13:0] restore_remaining,
  input  logic [13:0] restore_length,
  input  logic [1:0]  restore_profile,
  output logic        save_carry,
  output logic [13:0] save_remaining,
  output logic [13:0] save_length,
  output logic [1:0]  save_profile,
  input  logic        ctx_begin,
  input  logic [11:0] data_count,
  input  logic [4:0]  entry_cells,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_pop,
  input  logic        pair_valid,
  input  logic [10:0] pair_index,
  input  logic        pair_data_even,
  input  logic        pair_data_odd,
  input  logic [15:0] pair_fixed_even,
  input  logic [15:0] pair_fixed_odd,
  input  logic [15:0] pair_first_load,
  input  logic [15:0] pair_second_load,
  input  logic [19:0] pair_load_sum,
  output logic        pair_take,
  output logic        up_valid,
  input  logic        up_ready,
  output logic [31:0] up_cells,
  output logic        up_two,
  output logic        entry_push,
  output logic [18:0] entry_data,
  input  logic [2:0]  entry_count,
  output logic [1:0]  release_add,
  output logic        up_done
);

  typedef enum logic [1:0] {
    MODE_IN,
    MODE_START,
    MODE_PAD,
    MODE_STOP
  } mode_t;

  typedef enum logic [2:0] {
    REMAIN_KEEP,
    REMAIN_CURRENT,
    REMAIN_ACROSS_SECOND,
    REMAIN_ACROSS_FIRST,
    REMAIN_FRESH_SECOND,
    REMAIN_FRESH_BOTH
  } remain_t;

  typedef enum logic [2:0] {
    CONSUME_NONE,
    CONSUME_REMAINING,
    CONSUME_CURRENT_FIRST,
    CONSUME_NEXT_FIRST,
    CONSUME_CURRENT_BOTH,
    CONSUME_CURRENT_NEXT,
    CONSUME_NEXT_BOTH
  } consume_t;

  // codeword state
  mode_t              mode;
  logic [13:0]        remaining;
  logic               remaining_small;
  logic [1:0]         profile;
  logic signed [12:0] data_room;
  logic signed [12:0] start_room;
  logic               running;
  logic               carry;
  logic               undo_pending;
  logic [3:0]         undo_bits;
  logic               slow_ready;
  logic               start_early;

  // descriptors of codewords not yet started
  logic [13:0]        next_length [2];
  logic [1:0]         next_profile [2];
  logic [1:0]         descriptor_count;
  logic               descriptor_push;
  logic               descriptor_slot;
  logic               start_codeword_commit;

  // loader
  logic               expect_descriptor;
  logic [8:0]         words_left;
  logic [5:0]         last_bits;
  logic [5:0]         skip_bits;
  logic [6:0]         skip_rotate;
  logic               load_word;
  logic [6:0]         word_bits;
  logic [6:0]         append_bits;
  logic [6:0]         rotate_amount;
  logic [127:0]       rotated;
  logic [127:0]       below_fill;
  logic [127:0]       below_end;
  logic [127:0]       merged;

  // bit buffer, next codeword bit in bit 0
  logic [127:0]       buffer;
  logic [7:0]         fill;

  // pair decision
  logic [3:0]         load_current_first;
  logic [3:0]         load_current_second;
  logic [3:0]         load_next_first;
  logic [3:0]         load_next_second;
  logic [4:0]         sum_current;
  logic [4:0]         remaining_low;
  logic               has_first;
  logic               has_second;
  logic               open_first;
  logic               open_second;
  logic               start_ok_first;
  logic               start_ok_second;
  logic               end_first;
  logic               exact_first;
  logic               end_second;
  logic               exact_second;
  logic               stop_first;
  logic               stop_second;
  logic               start_codeword;
  logic               start_second;
  logic [3:0]         start_bit;
  logic               close_list;
  logic               close_second;
  logic [3:0]         close_bit;
  logic [3:0]         take_first;
  logic [3:0]         take_second;
  logic [3:0]         load_first;
  logic [3:0]         load_second;
  mode_t              mode_next;
  remain_t            remain_choice;
  consume_t           consume_choice;
  logic [3:0]         undo_next;
  logic               carry_next;
  logic [4:0]         taken_current;
  logic               ended_current;
  logic [4:0]         taken_next;
  logic [4:0]         consumed;
  logic [13:0]        remaining_next;
  logic               advance;
  logic [1:0]         pair_data_cells;
  logic [11:0]        first_subcarrier;
  logic [11:0]        second_subcarrier;

  // output stage
  logic               out_valid;
  logic               out_emit_even;
  logic               out_emit_odd;
  logic               out_data_even;
  logic               out_data_odd;
  logic [15:0]        out_fixed_even;
  logic [15:0]        out_fixed_odd;
  logic [23:0]        out_head;
  logic [3:0]         out_take_first;
  logic [3:0]         out_take_second;
  logic [3:0]         out_load_first;
  logic [3:0]         out_load_second;
  logic               out_start;
  logic [18:0]        out_start_entry;
  logic               out_close;
  logic [15:0]        out_close_position;
  logic [4:0]         out_taken_current;
  logic               out_ended_current;
  logic [4:0]         out_taken_next;
  logic [13:0]        out_next_length;
  logic               out_stop;
  logic               closing_pending;
  logic [15:0]        closing_position;
  logic               stopped;
  logic [11:0]        first_bits;
  logic [11:0]        second_source;
  logic [11:0]        second_bits;
  logic [15:0]        first_cell;
  logic [15:0]        second_cell;
  logic [15:0]        cell_even;
  logic [15:0]        cell_odd;
  logic [2:0]         up_count;
  logic               up_pop;

  // release accounting
  logic [13:0]        offset;
  logic [13:0]        length;
  logic [13:0]        offset_sum;
  logic [8:0]         words_total;
  logic [13:0]        restore_offset;

  function automatic logic [8:0] word_count(input logic [13:0] bits);
    word_count = {1'b0, bits[13:6]} + 9'(bits[5:0] != 6'd0);
  endfunction

  function automatic logic [11:0] low_mask(input logic [3:0] width);
    for (int b = 0; b < 12; b++) begin
      low_mask[b] = 4'(b) < width;
    end
  endfunction

  // loader
  assign restore_offset = restore_length - restore_remaining;
  assign descriptor_push = word_valid && expect_descriptor && descriptor_count != 2'd2;
  assign load_word = word_valid && !expect_descriptor && fill <= 8'd64;
  assign word_pop = descriptor_push || load_word;
  assign word_bits = (words_left == 9'd1 && last_bits != 6'd0) ? {1'b0, last_bits} : 7'd64;
  assign append_bits = word_bits - {1'b0, skip_bits};

  always_ff @(posedge clk) begin
    if (prep_start) begin
      expect_descriptor <= !restore_carry;
      words_left <= word_count(restore_length) - {1'b0, restore_offset[13:6]};
      last_bits <= restore_length[5:0];
      skip_bits <= restore_carry ? restore_offset[5:0] : 6'd0;
      skip_rotate <= restore_carry ? 7'd0 - {1'b0, restore_offset[5:0]} : 7'd0;
    end else if (descriptor_push) begin
      expect_descriptor <= 1'b0;
      words_left <= word_count(word_data[13:0]);
      last_bits <= word_data[5:0];
    end else if (load_word) begin
      words_left <= words_left - 9'd1;
      skip_bits <= '0;
      skip_rotate <= '0;
      if (words_left == 9'd1) begin
        expect_descriptor <= 1'b1;
      end
    end
  end

  // the skipped head of a resumed word wraps to the top and is masked off. The buffer
  // is empty whenever bits are skipped, so the rotation needs no subtraction.
  assign rotate_amount = fill[6:0] | skip_rotate;
  assign rotated = ({64'b0, word_data} << rotate_amount) | ({64'b0, word_data} >> (8'd128 - {1'b0, rotate_amount}));

  always_comb begin
    for (int b = 0; b < 128; b++) begin
      below_fill[b] = 8'(b) < fill;
      below_end[b] = 8'(b) < fill + {1'b0, append_bits};
    end
  end

  assign merged = (buffer & below_fill) | (load_word ? (rotated & below_end & ~below_fill) : 128'b0);

  // descriptor queue
  assign start_codeword_commit = advance && start_codeword;
  assign descriptor_slot = descriptor_count[0] && !start_codeword_commit;

  always_ff @(posedge clk) begin
    if (prep_start) begin
      descriptor_count <= '0;
    end else begin
      descriptor_count <= descriptor_count + 2'(descriptor_push) - 2'(start_codeword_commit);
    end
  end

  always_ff @(posedge clk) begin
    if (start_codeword_commit) begin
      next_length[0] <= next_length[1];
      next_profile[0] <= next_profile[1];
    end
    if (descriptor_push) begin
      next_length[descriptor_slot] <= word_data[13:0];
      next_profile[descriptor_slot] <= word_data[17:16];
    end
  end

  // pair decision
  assign load_current_first = pair_first_load[4*profile +: 4];
  assign load_current_second = pair_second_load[4*profile +: 4];
  assign load_next_first = pair_first_load[4*next_profile[0] +: 4];
  assign load_next_second = pair_second_load[4*next_profile[0] +: 4];
  assign sum_current = pair_load_sum[5*profile +: 5];
  assign remaining_low = remaining[4:0];

  assign has_first = pair_data_even || pair_data_odd;
  assign has_second = pair_data_even && pair_data_odd;
  assign open_first = !data_room[12] && data_room != 13'sd0;
  assign open_second = !data_room[12] && data_room[11:1] != 11'd0;
  assign start_ok_first = !start_room[12] && start_room != 13'sd0;
  assign start_ok_second = !start_room[12] && start_room[11:1] != 11'd0;

  // the end tests look at the low five bits only once fewer than 32 bits remain
  assign end_first = remaining_small && remaining_low <= {1'b0, load_current_first};
  assign exact_first = remaining_small && remaining_low == {1'b0, load_current_first};
  assign end_second = remaining_small && remaining_low <= sum_current;
  assign exact_second = remaining_small && remaining_low == sum_current;

  always_comb begin
    stop_first = 1'b0;
    stop_second = 1'b0;
    start_codeword = 1'b0;
    start_second = 1'b0;
    start_bit = 4'd0;
    close_list = 1'b0;
    close_second = 1'b0;
    close_bit = 4'd0;
    take_first = 4'd0;
    take_second = 4'd0;
    load_first = load_current_first;
    load_second = load_current_second;
    mode_next = mode;
    remain_choice = REMAIN_KEEP;
    consume_choice = CONSUME_NONE;
    undo_next = 4'd0;
    carry_next = 1'b0;
    taken_current = 5'd0;
    ended_current = 1'b0;
    taken_next = 5'd0;
    case (mode)
      MODE_IN: begin
        if (!has_first) begin
          mode_next = MODE_IN;
        end else if (!open_first) begin
          stop_first = 1'b1;
          close_list = 1'b1;
          mode_next = MODE_STOP;
          carry_next = 1'b1;
        end else if (!end_first) begin
          take_first = load_current_first;
          taken_current = {1'b0, load_current_first};
          remain_choice = REMAIN_CURRENT;
          consume_choice = CONSUME_CURRENT_BOTH;
          if (has_second && !open_second) begin
            stop_second = 1'b1;
            close_list = 1'b1;
            close_second = 1'b1;
            mode_next = MODE_STOP;
            carry_next = 1'b1;
            undo_next = load_current_second;
            consume_choice = CONSUME_CURRENT_FIRST;
          end else if (has_second && !end_second) begin
            take_second = load_current_second;
            taken_current = sum_current;
          end else if (has_second && exact_second) begin
            take_second = load_current_second;
            taken_current = sum_current;
            ended_current = 1'b1;
            mode_next = MODE_START;
          end else if (has_second) begin
            taken_current = remaining_low;
            ended_current = 1'b1;
            if (start_ok_second) begin
              start_codeword = 1'b1;
              start_second = 1'b1;
              start_bit = 4'(remaining_low - {1'b0, load_current_first});
              take_second = load_current_second;
              taken_next = sum_current - remaining_low;
              remain_choice = REMAIN_ACROSS_SECOND;
            end else begin
              take_second = 4'(remaining_low - {1'b0, load_current_first});
              consume_choice = CONSUME_REMAINING;
              close_list = 1'b1;
              close_second = 1'b1;
              close_bit = 4'(remaining_low - {1'b0, load_current_first});
              mode_next = MODE_PAD;
            end
          end
        end else if (exact_first) begin
          take_first = load_current_first;
          consume_choice = CONSUME_CURRENT_FIRST;
          taken_current = {1'b0, load_current_first};
          ended_current = 1'b1;
          mode_next = MODE_START;
          if (has_second && !open_second) begin
            stop_second = 1'b1;
            close_list = 1'b1;
            close_second = 1'b1;
            mode_next = MODE_STOP;
          end else if (has_second && start_ok_second) begin
            start_codeword = 1'b1;
            start_second = 1'b1;
            load_second = load_next_second;
            take_second = load_next_second;
            consume_choice = CONSUME_CURRENT_NEXT;
            taken_next = {1'b0, load_next_second};
            remain_choice = REMAIN_FRESH_SECOND;
            mode_next = MODE_IN;
          end else if (has_second) begin
            close_list = 1'b1;
            close_second = 1'b1;
            mode_next = MODE_PAD;
          end
        end else begin
          taken_current = remaining_low;
          ended_current = 1'b1;
          if (start_ok_first) begin
            start_codeword = 1'b1;
            start_bit = remaining_low[3:0];
            take_first = load_current_first;
            consume_choice = CONSUME_CURRENT_NEXT;
            taken_next = {1'b0, load_current_first} - remaining_low;
            remain_choice = REMAIN_ACROSS_FIRST;
            if (has_second && !start_ok_second) begin
              stop_second = 1'b1;
              close_list = 1'b1;
              close_second = 1'b1;
              mode_next = MODE_STOP;
              carry_next = 1'b1;
              undo_next = load_next_second;
              consume_choice = CONSUME_CURRENT_FIRST;
            end else if (has_second) begin
              load_second = load_next_second;
              take_second = load_next_second;
              taken_next = {1'b0, load_current_first} - remaining_low + {1'b0, load_next_second};
            end
          end else begin
            take_first = remaining_low[3:0];
            consume_choice = CONSUME_REMAINING;
            close_list = 1'b1;
            close_bit = remaining_low[3:0];
            mode_next = MODE_PAD;
            if (has_second && !open_second) begin
              stop_second = 1'b1;
              mode_next = MODE_STOP;
            end
          end
        end
      end
      MODE_START: begin
        if (!has_first) begin
          mode_next = MODE_START;
        end else if (!open_first) begin
          stop_first = 1'b1;
          close_list = 1'b1;
          mode_next = MODE_STOP;
        end else if (start_ok_first) begin
          start_codeword = 1'b1;
          load_first = load_next_first;
          take_first = load_next_first;
          consume_choice = CONSUME_NEXT_BOTH;
          taken_next = {1'b0, load_next_first};
          remain_choice = REMAIN_FRESH_BOTH;
          mode_next = MODE_IN;
          if (has_second && !start_ok_second) begin
            stop_second = 1'b1;
            close_list = 1'b1;
            close_second = 1'b1;
            mode_next = MODE_STOP;
            carry_next = 1'b1;
            undo_next = load_next_second;
            consume_choice = CONSUME_NEXT_FIRST;
          end else if (has_second) begin
            load_second = load_next_second;
            take_second = load_next_second;
            taken_next = {1'b0, load_next_first} + {1'b0, load_next_second};
          end
        end else begin
          close_list = 1'b1;
          mode_next = MODE_PAD;
          if (has_second && !open_second) begin
            stop_second = 1'b1;
            mode_next = MODE_STOP;
          end
        end
      end
      MODE_PAD: begin
        if (!has_first) begin
          mode_next = MODE_PAD;
        end else if (!open_first) begin
          stop_first = 1'b1;
          mode_next = MODE_STOP;
        end else if (has_second && !open_second) begin
          stop_second = 1'b1;
          mode_next = MODE_STOP;
        end
      end
      default: begin
        mode_next = MODE_STOP;
      end
    endcase
  end

  // candidate remainders, computed side by side and picked by the end test
  always_comb begin
    case (remain_choice)
      REMAIN_ACROSS_SECOND: remaining_next = next_length[0] + 14'(remaining_low) - 14'(sum_current);
      REMAIN_ACROSS_FIRST: remaining_next = next_length[0] + 14'(remaining_low) - 14'(load_current_first) - 14'(load_next_second);
      REMAIN_FRESH_SECOND: remaining_next = next_length[0] - 14'(load_next_second);
      REMAIN_FRESH_BOTH: remaining_next = next_length[0] - 14'(load_next_first) - 14'(load_next_second);
      REMAIN_CURRENT: remaining_next = remaining - 14'(sum_current);
      default: remaining_next = remaining;
    endcase
  end

  // the bit count is picked from sums formed beside the decision, not added after it
  always_comb begin
    case (consume_choice)
      CONSUME_REMAINING: consumed = remaining_low;
      CONSUME_CURRENT_FIRST: consumed = {1'b0, load_current_first};
      CONSUME_NEXT_FIRST: consumed = {1'b0, load_next_first};
      CONSUME_CURRENT_BOTH: consumed = sum_current;
      CONSUME_CURRENT_NEXT: consumed = {1'b0, load_current_first} + {1'b0, load_next_second};
      CONSUME_NEXT_BOTH: consumed = {1'b0, load_next_first} + {1'b0, load_next_second};
      default: consumed = 5'd0;
    endcase
  end
  assign pair_data_cells = 2'(pair_data_even) + 2'(pair_data_odd);
  assign first_subcarrier = {pair_index, !pair_data_even};
  assign second_subcarrier = {pair_index, 1'b1};

  // a short buffer costs one cycle to check the exact need instead of stalling the loop on it.
  // A start is never checked before its descriptor is queued, because the consumed count then
  // rests on a stale or unwritten profile slot.
  assign start_early = start_codeword && descriptor_count == 2'd0;
  assign advance = running && pair_valid && mode != MODE_STOP && !undo_pending
                   && (fill >= 8'd24 || slow_ready || !has_first || mode == MODE_PAD)
                   && up_count <= 3'd2 && entry_count <= 3'd2;
  assign pair_take = advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slow_ready <= 1'b0;
      undo_pending <= 1'b0;
    end else if (ctx_begin) begin
      running <= 1'b1;
      slow_ready <= 1'b0;
      undo_pending <= 1'b0;
    end else begin
      slow_ready <= running && pair_valid && !advance && fill >= {3'b0, consumed} && !start_early;
      if (advance && (stop_first || stop_second)) begin
        running <= 1'b0;
        undo_pending <= stop_second && undo_next != 4'd0;
      end else begin
        undo_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep_start) begin
      mode <= restore_carry ? MODE_IN : MODE_START;
      remaining <= restore_remaining;
      remaining_small <= restore_remaining < 14'd32;
      profile <= restore_profile;
    end else if (undo_pending) begin
      remaining <= remaining + 14'(undo_bits);
    end else if (advance) begin
      mode <= mode_next;
      remaining <= remaining_next;
      remaining_small <= remaining_next < 14'd32;
      if (start_codeword) begin
        profile <= next_profile[0];
      end
      if (stop_first || stop_second) begin
        carry <= carry_next;
        undo_bits <= undo_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_begin) begin
      data_room <= $signed({1'b0, data_count}) - $signed({8'b0, entry_cells});
      start_room <= $signed({1'b0, data_count}) - $signed({7'b0, entry_cells, 1'b0});
    end else if (advance) begin
      if (start_codeword) begin
        data_room <= data_room - $signed({11'b0, pair_data_cells}) - $signed({8'b0, entry_cells});
        start_room <= start_room - $signed({11'b0, pair_data_cells}) - $signed({8'b0, entry_cells});
      end else begin
        data_room <= data_room - $signed({11'b0, pair_data_cells});
        start_room <= start_room - $signed({11'b0, pair_data_cells});
      end
    end
  end

  // buffer and fill
  always_ff @(posedge clk) begin
    if (prep_start) begin
      fill <= '0;
    end else begin
      fill <= fill + (load_word ? {1'b0, append_bits} : 8'd0) - (advance ? {3'b0, consumed} : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    buffer <= advance ? merged >> consumed : merged;
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n || ctx_begin) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_emit_even <= !(stop_first && pair_data_even);
      out_emit_odd <= !stop_first && !stop_second;
      out_data_even <= pair_data_even;
      out_data_odd <= pair_data_odd;
      out_fixed_even <= pair_fixed_even;
      out_fixed_odd <= pair_fixed_odd;
      out_head <= buffer[23:0];
      out_take_first <= take_first;
      out_take_second <= take_second;
      out_load_first <= load_first;
      out_load_second <= load_second;
      out_start <= start_codeword;
      out_start_entry <= {1'b0, next_profile[0], start_bit, start_second ? second_subcarrier : first_subcarrier};
      out_close <= close_list;
      out_close_position <= {close_bit, close_second ? second_subcarrier : first_subcarrier};
      out_taken_current <= taken_current;
      out_ended_current <= ended_current;
      out_taken_next <= taken_next;
      out_next_length <= next_length[0];
      out_stop <= stop_first || stop_second;
    end
  end

  assign first_bits = out_head[11:0] & low_mask(out_take_first);
  assign second_source = 12'(out_head >> out_take_first);
  assign second_bits = second_source[11:0] & low_mask(out_take_second);
  assign first_cell = {out_load_first, first_bits};
  assign second_cell = {out_load_second, second_bits};
  assign cell_even = out_data_even ? first_cell : out_fixed_even;
  assign cell_odd = out_data_odd ? (out_data_even ? second_cell : first_cell) : out_fixed_odd;

  assign up_pop = up_valid && up_ready;

  osb_queue #(
    .WIDTH (33),
    .DEPTH (4)
  ) u_up_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (ctx_begin),
    .push       (out_valid && out_emit_even),
    .push_data  ({out_emit_odd, cell_odd, cell_even}),
    .pop        (up_pop),
    .head_valid (up_valid),
    .head_data  ({up_two, up_cells}),
    .count      (up_count)
  );

  // a start entry and the closing entry can fall in one pair, so the closing waits a cycle
  always_ff @(posedge clk) begin
    if (!rst_n || ctx_begin) begin
      closing_pending <= 1'b0;
      stopped <= 1'b0;
    end else begin
      if (out_valid && out_close && (out_start || entry_count == 3'd4)) begin
        closing_pending <= 1'b1;
      end else if (closing_pending && entry_count != 3'd4) begin
        closing_pending <= 1'b0;
      end
      if (out_valid && out_stop) begin
        stopped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && out_close) begin
      closing_position <= out_close_position;
    end
  end

  always_comb begin
    entry_push = 1'b0;
    entry_data = out_start_entry;
    if (out_valid && out_start) begin
      entry_push = 1'b1;
    end else if (out_valid && out_close && entry_count != 3'd4) begin
      entry_push = 1'b1;
      entry_data = {1'b1, 2'b00, out_close_position};
    end else if (closing_pending && entry_count != 3'd4) begin
      entry_push = 1'b1;
      entry_data = {1'b1, 2'b00, closing_position};
    end
  end

  // releases
  assign offset_sum = offset + 14'(out_taken_current);
  assign words_total = word_count(length);

  always_comb begin
    release_add = 2'd0;
    if (out_valid) begin
      if (out_ended_current) begin
        release_add = 2'(words_total - {1'b0, offset[13:6]});
      end else begin
        release_add = 2'(offset_sum[13:6] != offset[13:6]);
      end
      release_add = release_add + 2'(out_start);
    end
  end

  always_ff @(posedge clk) begin
    if (prep_start) begin
      offset <= restore_carry ? restore_offset : 14'd0;
      length <= restore_carry ? restore_length : 14'd0;
    end else if (out_valid) begin
      if (out_start) begin
        offset <= 14'(out_taken_next);
        length <= out_next_length;
      end else begin
        offset <= offset_sum;
      end
    end
  end

  assign up_done = stopped && !out_valid && !up_valid && !closing_pending && !undo_pending;

  assign save_carry = carry;
  assign save_remaining = remaining;
  assign save_length = length;
  assign save_profile = profile;

endmodule
