package osb_model_pkg;

  localparam int CHANNELS    = osb_pkg::CHANNELS;
  localparam int PORTS       = 4;
  localparam int SUBCARRIERS = 4096;

  localparam bit [31:0] ID_VALUE        = 32'h4F53_4201;
  localparam bit [15:0] CELL_EXCLUDED   = 16'h0000;
  localparam bit [15:0] CELL_CONTINUOUS = 16'hD001;
  localparam bit [15:0] CELL_SCATTERED  = 16'hD002;
  localparam bit [15:0] CELL_PLC_FILL   = 16'h4000;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // partition register indices
  localparam int REG_CTX_CFG      = 'h00;
  localparam int REG_STAGE        = 'h10;
  localparam int REG_CMAP_WRITE   = 'h14;
  localparam int REG_CMAP_READ    = 'h15;
  localparam int REG_ZONE_WRITE   = 'h16;
  localparam int REG_ZONE_READ    = 'h17;
  localparam int REG_STATUS       = 'h18;
  localparam int REG_SYMBOL_COUNT = 'h19;

  // pointer entry code
  function automatic bit [47:0] entry_encode(bit [23:0] info);
    bit [23:0] parity;
    for (int j = 0; j < 24; j++)
      parity[j] = info[j] ^ info[(j + 22) % 24] ^ info[(j + 17) % 24] ^ info[(j + 11) % 24];
    return {parity, info};
  endfunction

  function automatic bit [23:0] entry_info(int subcarrier, int bit_index, bit [1:0] profile, bit last);
    bit [23:0] info;
    info = '0;
    info[11:0]  = 12'(subcarrier);
    info[15:12] = 4'(bit_index);
    info[17:16] = profile;
    info[18]    = last;
    return info;
  endfunction

  // plc block code
  function automatic bit [31:0] plc_encode(bit [15:0] payload);
    localparam bit [15:0] GENERATOR = 16'h8FAF;
    bit [14:0] remainder;
    bit [31:0] coded;
    bit feedback;
    remainder = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback  = payload[i] ^ remainder[14];
      remainder = {remainder[13:0], 1'b0};
      if (feedback) remainder ^= GENERATOR[14:0];
    end
    coded = {1'b0, payload, remainder};
    coded[31] = ^coded[30:0];
    return coded;
  endfunction

  class osb_model;

    // registers
    bit [2:0]  ctx_cfg[PORTS][8];
    bit [31:0] stage[PORTS][4];
    bit [31:0] stage_care[PORTS][4];
    bit [15:0] symbol_count[PORTS];
    bit [31:0] credit_start;
    bit [3:0]  cw_overflow;
    bit        plc_drop;

    // class maps and zones
    bit [1:0]  class_map[PORTS][8][SUBCARRIERS];
    bit        class_known[PORTS][8][64];
    bit [63:0] zone[PORTS][8][8];
    bit        zone_known[PORTS][8][8];
    bit [3:0]  load_table[PORTS][8][4][SUBCARRIERS];
    bit        load_valid[PORTS][8][4];

    // codeword streams
    bit [63:0] cw_queue[PORTS][8][$];
    int        cw_left[PORTS][8];
    int        cw_bit[PORTS][8];
    bit [1:0]  cw_profile[PORTS][8];
    int        released[PORTS][8];
    int        arrival_left[PORTS][8];

    // plc streams
    bit [15:0] plc_queue[PORTS][8][$];
    bit        plc_in_message;
    bit        plc_discard;
    int        plc_port;
    int        plc_ctx;

    // strobes
    int        strobe_contexts[PORTS][$];
    bit [15:0] strobe_count[PORTS];

    // A class-map or zone word written while its context is built gives that one symbol
    // either content. The other content's symbol and state wait here until the bench has
    // seen which one was sent, and words that arrive meanwhile join both states.
    bit         either_armed[PORTS][8];
    bit         either_zone[PORTS][8];
    int         either_index[PORTS][8];
    bit [127:0] either_old[PORTS][8];
    bit [127:0] either_new[PORTS][8];
    bit         has_alternative[PORTS];
    bit [15:0]  alternative_cells[PORTS][SUBCARRIERS];
    protected int        alternative_ctx[PORTS];
    protected bit [63:0] alternative_queue[PORTS][$];
    protected bit [15:0] alternative_plc[PORTS][$];
    protected int        alternative_released[PORTS];
    protected int        alternative_left[PORTS];
    protected int        alternative_bit[PORTS];
    protected bit [1:0]  alternative_profile[PORTS];

    // pointer loading of a symbol in progress, kept from its start
    bit        pointer_held[PORTS][8];
    bit [1:0]  pointer_code_held[PORTS][8];

    // last symbol built
    int        last_data_count;
    int        last_entries;
    int        last_pad_cells;

    // build scratch
    protected int        rank_subcarrier[SUBCARRIERS];
    protected bit [15:0] cell_buffer[SUBCARRIERS];
    protected bit        written[SUBCARRIERS];

    function new();
      core_reset();
    endfunction

    // reset

    function void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 4; i++) begin
          stage[p][i] = '0;
          stage_care[p][i] = '1;
        end
        symbol_count[p] = '0;
        has_alternative[p] = 0;
        strobe_count[p] = '0;
        strobe_contexts[p].delete();
        for (int c = 0; c < 8; c++) begin
          ctx_cfg[p][c] = '0;
          cw_queue[p][c].delete();
          cw_left[p][c] = 0;
          cw_bit[p][c] = 0;
          cw_profile[p][c] = '0;
          released[p][c] = 0;
          arrival_left[p][c] = 0;
          plc_queue[p][c].delete();
          either_armed[p][c] = 0;
          pointer_held[p][c] = 0;
          for (int prof = 0; prof < 4; prof++) load_valid[p][c][prof] = 0;

          // the maps count as unknown until written again, because a core reset may or may not clear them
          for (int w = 0; w < 64; w++) class_known[p][c][w] = 0;
          for (int h = 0; h < 8; h++) zone_known[p][c][h] = 0;
        end
      end
      credit_start = '0;
      cw_overflow = '0;
      plc_drop = 0;
      plc_in_message = 0;
      plc_discard = 0;
      last_data_count = 0;
      last_entries = 0;
      last_pad_cells = 0;
    endfunction

    // register access

    function bit [1:0] resp_expect(bit [15:0] addr, bit write, bit [3:0] wstrb);
      if (write && wstrb != 4'hF) return RESP_SLVERR;
      return decoded(addr) ? RESP_OKAY : RESP_SLVERR;
    endfunction

    protected function bit decoded(bit [15:0] addr);
      int word_addr;
      word_addr = int'(addr) & 'hFFFC;
      if (word_addr >= 'h1000 && word_addr < 'h2000) return 1;
      if (word_addr >= 'h0100 && word_addr < 'h0180) return 1;
      return word_addr == 'h0000 || word_addr == 'h0004 || word_addr == 'h0008 || word_addr == 'h0010;
    endfunction

    protected function bit [31:0] channel_mask();
      return (32'd1 << (4 * CHANNELS)) - 1;
    endfunction

    function void reg_write(bit [15:0] addr, bit [31:0] data);
      int word_addr;
      word_addr = int'(addr) & 'hFFFC;
      if (word_addr >= 'h1000 && word_addr < 'h2000) begin
        partition_write((word_addr - 'h1000) >> 10, (word_addr >> 2) & 'hFF, data);
        return;
      end
      case (word_addr)
        'h0008: begin
          cw_overflow &= ~data[11:8];
          if (data[12]) plc_drop = 0;
        end
        'h0010: credit_start |= data & channel_mask();
        default: ;
      endcase
    endfunction

    protected function void partition_write(int port, int index, bit [31:0] data);
      int context_index;
      bit [127:0] word;
      case (index)
        REG_STAGE, REG_STAGE + 1, REG_STAGE + 2, REG_STAGE + 3: begin
          stage[port][index - REG_STAGE] = data;
          stage_care[port][index - REG_STAGE] = '1;
        end

        // the memory commands reach all eight contexts, whatever CHANNELS is
        REG_CMAP_WRITE: begin
          context_index = int'(data[8:6]);
          word = {stage[port][3], stage[port][2], stage[port][1], stage[port][0]};
          for (int j = 0; j < 64; j++)
            class_map[port][context_index][64 * data[5:0] + j] = word[2 * j +: 2];
          class_known[port][context_index][data[5:0]] =
            &{stage_care[port][3], stage_care[port][2], stage_care[port][1], stage_care[port][0]};
        end

        REG_CMAP_READ: begin
          context_index = int'(data[8:6]);
          for (int j = 0; j < 64; j++)
            word[2 * j +: 2] = class_map[port][context_index][64 * data[5:0] + j];
          for (int i = 0; i < 4; i++) begin
            stage[port][i] = word[32 * i +: 32];
            stage_care[port][i] = class_known[port][context_index][data[5:0]] ? '1 : '0;
          end
        end

        REG_ZONE_WRITE: begin
          context_index = int'(data[5:3]);
          zone[port][context_index][data[2:0]] = {stage[port][1], stage[port][0]};
          zone_known[port][context_index][data[2:0]] = &{stage_care[port][1], stage_care[port][0]};
          load_valid[port][context_index][data[2:1]] = 0;
        end

        REG_ZONE_READ: begin
          context_index = int'(data[5:3]);
          if (zone_known[port][context_index][data[2:0]]) begin
            {stage[port][1], stage[port][0]} = zone[port][context_index][data[2:0]];
            stage_care[port][0] = '1;
            stage_care[port][1] = '1;

            // start_0 may read back as written or as 0
            if (!data[0]) stage_care[port][0][11:0] = '0;
          end else begin
            stage[port][0] = '0;
            stage[port][1] = '0;
            stage_care[port][0] = '0;
            stage_care[port][1] = '0;
          end
        end

        REG_SYMBOL_COUNT: symbol_count[port] = data[15:0];

        default:
          if (index < 8 && index < CHANNELS) ctx_cfg[port][index] = data[2:0];
      endcase
    endfunction

    function bit [31:0] reg_read_care(bit [15:0] addr);
      bit [31:0] care;
      void'(read_value(addr, care));
      return care;
    endfunction

    function bit [31:0] reg_read_expect(bit [15:0] addr, output bit exact);
      bit [31:0] care;
      bit [31:0] value;
      value = read_value(addr, care);
      exact = &care;
      return value;
    endfunction

    protected function bit [31:0] read_value(bit [15:0] addr, output bit [31:0] care);
      int word_addr;
      int port;
      int index;
      int channel;
      word_addr = int'(addr) & 'hFFFC;
      care = '1;

      if (word_addr >= 'h1000 && word_addr < 'h2000) begin
        port  = (word_addr - 'h1000) >> 10;
        index = (word_addr >> 2) & 'hFF;
        if (index < REG_CTX_CFG + 8) return index < CHANNELS ? 32'(ctx_cfg[port][index]) : '0;
        if (index >= REG_STAGE && index < REG_STAGE + 4) begin
          care = stage_care[port][index - REG_STAGE];
          return stage[port][index - REG_STAGE] & care;
        end
        if ((index >= REG_CMAP_WRITE && index <= REG_ZONE_READ) || index == REG_STATUS) begin
          care = '0;
          return '0;
        end
        if (index == REG_SYMBOL_COUNT) return 32'(symbol_count[port]);
        return '0;
      end

      if (word_addr >= 'h0100 && word_addr < 'h0180) begin
        channel = (word_addr - 'h0100) >> 2;
        if (channel % 8 >= CHANNELS) return '0;
        care = '0;
        return 32'(plc_free(channel / 8, channel % 8));
      end

      case (word_addr)
        'h0000: return ID_VALUE;
        'h0004: return {24'h0, 4'd4, 4'(CHANNELS)};
        'h0008: begin
          care = 32'h0000_1F00;
          return {19'h0, plc_drop, cw_overflow, 8'h00};
        end
        'h0010: return credit_start;
        default: return '0;
      endcase
    endfunction

    // codeword stream

    function void cw_word(bit [4:0] chan, bit [63:0] data);
      int port;
      int context_index;
      port = int'(chan[4:3]);
      context_index = int'(chan[2:0]);
      if (context_index >= CHANNELS) begin
        cw_overflow[port] = 1;
        return;
      end

      if (arrival_left[port][context_index] == 0) begin
        if (data[13:0] < 64)
          $error("osb_model: codeword of %0d bits on channel %0d, below 64", data[13:0], chan);
        arrival_left[port][context_index] = (int'(data[13:0]) + 63) / 64;
      end else begin
        arrival_left[port][context_index]--;
      end
      cw_queue[port][context_index].push_back(data);
      if (has_alternative[port] && alternative_ctx[port] == context_index) alternative_queue[port].push_back(data);
    endfunction

    function int words_released(int port, int ctx);
      return released[port][ctx];
    endfunction

    function int words_queued(int port, int ctx);
      return cw_queue[port][ctx].size();
    endfunction

    // plc stream

    function void plc_word(bit [31:0] data, bit last);
      if (!plc_in_message) begin
        plc_port = int'(data[4:3]);
        plc_ctx = int'(data[2:0]);
        plc_discard = plc_ctx >= CHANNELS;
        if (plc_discard) plc_drop = 1;
        plc_in_message = !last;
        return;
      end

      if (!plc_discard) begin
        plc_queue[plc_port][plc_ctx].push_back(data[15:0]);
        plc_queue[plc_port][plc_ctx].push_back(data[31:16]);
        if (has_alternative[plc_port] && alternative_ctx[plc_port] == plc_ctx) begin
          alternative_plc[plc_port].push_back(data[15:0]);
          alternative_plc[plc_port].push_back(data[31:16]);
        end
      end
      if (last) plc_in_message = 0;
    endfunction

    function int plc_free(int port, int ctx);
      if (ctx >= CHANNELS) return 0;
      return 8 - (plc_queue[port][ctx].size() + 1) / 2;
    endfunction

    // symbols

    // the next symbol of the context may be built from the word as it is or as given
    function void allow_either(int port, int ctx, bit zone_word, int index, bit [127:0] value);
      either_armed[port][ctx] = 1;
      either_zone[port][ctx] = zone_word;
      either_index[port][ctx] = index;
      either_old[port][ctx] = map_word(port, ctx, zone_word, index);
      either_new[port][ctx] = value;
    endfunction

    // the context's symbol in progress keeps the pointer loading of its start
    function void hold_pointer_code(int port, int ctx);
      pointer_held[port][ctx] = 1;
      pointer_code_held[port][ctx] = ctx_cfg[port][ctx][2:1];
    endfunction

    // the symbol sent was the one of the old content
    function void take_alternative(int port);
      int ctx = alternative_ctx[port];
      if (!has_alternative[port]) begin
        $error("osb_model: port %0d has no alternative symbol to take", port);
        return;
      end
      cw_queue[port][ctx] = alternative_queue[port];
      plc_queue[port][ctx] = alternative_plc[port];
      released[port][ctx] = alternative_released[port];
      cw_left[port][ctx] = alternative_left[port];
      cw_bit[port][ctx] = alternative_bit[port];
      cw_profile[port][ctx] = alternative_profile[port];
      has_alternative[port] = 0;
    endfunction

    protected function bit [127:0] map_word(int port, int ctx, bit zone_word, int index);
      bit [127:0] word = '0;
      if (zone_word) return {64'h0, zone[port][ctx][index]};
      for (int j = 0; j < 64; j++) word[2 * j +: 2] = class_map[port][ctx][64 * index + j];
      return word;
    endfunction

    protected function void set_map_word(int port, int ctx, bit zone_word, int index, bit [127:0] word);
      if (zone_word) begin
        zone[port][ctx][index] = word[63:0];
        load_valid[port][ctx][index / 2] = 0;
        return;
      end
      for (int j = 0; j < 64; j++) class_map[port][ctx][64 * index + j] = word[2 * j +: 2];
    endfunction

    // builds the old content's symbol as the alternative and the new one as the symbol
    protected function bit build_either(int port, int ctx, bit [15:0] count);
      bit zone_word = either_zone[port][ctx];
      int index = either_index[port][ctx];
      bit [63:0] queue[$];
      bit [15:0] plc[$];
      int released_before;
      int left_before;
      int bit_before;
      bit [1:0] profile_before;
      bit old_built;

      queue = cw_queue[port][ctx];
      plc = plc_queue[port][ctx];
      released_before = released[port][ctx];
      left_before = cw_left[port][ctx];
      bit_before = cw_bit[port][ctx];
      profile_before = cw_profile[port][ctx];

      set_map_word(port, ctx, zone_word, index, either_old[port][ctx]);
      old_built = build(port, ctx, count);
      if (old_built) begin
        alternative_cells[port] = cell_buffer;
        alternative_ctx[port] = ctx;
        alternative_queue[port] = cw_queue[port][ctx];
        alternative_plc[port] = plc_queue[port][ctx];
        alternative_released[port] = released[port][ctx];
        alternative_left[port] = cw_left[port][ctx];
        alternative_bit[port] = cw_bit[port][ctx];
        alternative_profile[port] = cw_profile[port][ctx];
        cw_queue[port][ctx] = queue;
        plc_queue[port][ctx] = plc;
        released[port][ctx] = released_before;
        cw_left[port][ctx] = left_before;
        cw_bit[port][ctx] = bit_before;
        cw_profile[port][ctx] = profile_before;
      end

      set_map_word(port, ctx, zone_word, index, either_new[port][ctx]);
      if (build(port, ctx, count)) begin
        has_alternative[port] = old_built;
        return 1;
      end
      if (!old_built) return 0;

      // only the old content fits the words sent so far
      has_alternative[port] = 1;
      cell_buffer = alternative_cells[port];
      take_alternative(port);
      return 1;
    endfunction

    function void next_symbol(int port, output int ctx, output bit [15:0] cells[SUBCARRIERS]);
      if (!try_next_symbol(port, ctx, cells))
        $error("osb_model: port %0d context %0d needs codeword data that has not arrived", port, ctx);
    endfunction

    // returns 0 and changes no state when the channel's stream is too short for the symbol
    function bit try_next_symbol(int port, output int ctx, output bit [15:0] cells[SUBCARRIERS]);
      int contexts[$];
      bit [15:0] count;
      bit fresh;

      fresh = strobe_contexts[port].size() == 0;
      if (fresh) begin
        for (int c = 0; c < CHANNELS; c++)
          if (ctx_cfg[port][c][0]) contexts.push_back(c);
        count = symbol_count[port];
      end else begin
        contexts = strobe_contexts[port];
        count = strobe_count[port];
      end

      if (contexts.size() == 0) begin
        $error("osb_model: port %0d has no active context", port);
        ctx = -1;
        for (int k = 0; k < SUBCARRIERS; k++) cells[k] = '0;
        return 0;
      end

      ctx = contexts[0];
      has_alternative[port] = 0;
      if (either_armed[port][ctx] ? !build_either(port, ctx, count) : !build(port, ctx, count)) begin
        cells = cell_buffer;
        return 0;
      end
      cells = cell_buffer;
      either_armed[port][ctx] = 0;
      pointer_held[port][ctx] = 0;

      void'(contexts.pop_front());
      strobe_contexts[port] = contexts;
      if (fresh) begin
        strobe_count[port] = count;
        symbol_count[port] = count + 16'd1;
      end
      return 1;
    endfunction

    protected function void put(int subcarrier, bit [15:0] value);
      if (written[subcarrier])
        $error("osb_model: subcarrier %0d written twice", subcarrier);
      written[subcarrier] = 1;
      cell_buffer[subcarrier] = value;
    endfunction

    protected function void fill_load_table(int port, int ctx, int profile);
      bit [63:0] words[2];
      bit [11:0] starts[8];
      bit [3:0]  loads[8];

      if (!zone_known[port][ctx][2 * profile] || !zone_known[port][ctx][2 * profile + 1])
        $error("osb_model: zones of port %0d context %0d profile %0d used before they were written",
               port, ctx, profile);
      words[0] = zone[port][ctx][2 * profile];
      words[1] = zone[port][ctx][2 * profile + 1];
      for (int z = 0; z < 8; z++) begin
        starts[z] = words[z / 4][16 * (z % 4) +: 12];
        loads[z]  = words[z / 4][16 * (z % 4) + 12 +: 4];
        if (loads[z] == 0 || loads[z] > 12)
          $error("osb_model: port %0d context %0d profile %0d zone %0d has loading %0d",
                 port, ctx, profile, z, loads[z]);
      end
      starts[0] = '0;

      for (int k = 0; k < SUBCARRIERS; k++)
        for (int z = 7; z >= 0; z--)
          if (int'(starts[z]) <= k) begin
            load_table[port][ctx][profile][k] = loads[z];
            break;
          end
      load_valid[port][ctx][profile] = 1;
    endfunction

    protected function int loading(int port, int ctx, bit [1:0] profile, int subcarrier);
      if (!load_valid[port][ctx][profile]) fill_load_table(port, ctx, int'(profile));
      return int'(load_table[port][ctx][profile][subcarrier]);
    endfunction

    protected function bit build(int port, int ctx, bit [15:0] count);
      int pilot_offset;
      int data_count;
      int plc_subcarriers[$];
      int pointer_load;
      int entry_cells;
      bit [23:0] entries[$];
      bit [23:0] closing;
      bit [47:0] coded;
      bit [31:0] plc_block;
      bit plc_taken;

      int pos;
      int left;
      int bit_pos;
      bit [1:0] profile;
      bit [1:0] ended_profile;
      int rank;
      int bound;
      int load;
      int used;
      int take;
      bit [63:0] bits;
      bit [63:0] word;
      bit padded;
      int pad_cells;

      for (int w = 0; w < 64; w++)
        if (!class_known[port][ctx][w]) begin
          $error("osb_model: class map word %0d of port %0d context %0d used before it was written",
                 w, port, ctx);
          break;
        end

      // fixed cells and data ranks
      for (int k = 0; k < SUBCARRIERS; k++) written[k] = 0;
      pilot_offset = 8 * int'(count[3:0]);
      data_count = 0;
      for (int k = 0; k < SUBCARRIERS; k++)
        case (class_map[port][ctx][k])
          2'd0:
            if (k % 128 == pilot_offset) put(k, CELL_SCATTERED);
            else begin
              rank_subcarrier[data_count] = k;
              data_count++;
            end
          2'd1: put(k, CELL_EXCLUDED);
          2'd2: put(k, CELL_CONTINUOUS);
          default: plc_subcarriers.push_back(k);
        endcase

      // plc block
      plc_taken = plc_queue[port][ctx].size() > 0;
      plc_block = plc_taken ? plc_encode(plc_queue[port][ctx][0]) : '0;
      if (plc_subcarriers.size() != 0 && plc_subcarriers.size() != 8)
        $error("osb_model: port %0d context %0d has %0d PLC subcarriers", port, ctx,
               plc_subcarriers.size());
      foreach (plc_subcarriers[t])
        put(plc_subcarriers[t], {4'h4, 8'h00, 4'((plc_block >> (4 * t)) & 32'hF)});

      pointer_load = 2 * (int'(pointer_held[port][ctx] ? pointer_code_held[port][ctx] : ctx_cfg[port][ctx][2:1]) + 1);
      entry_cells = 48 / pointer_load;
      if (data_count < 64) begin
        $error("osb_model: port %0d context %0d has %0d data subcarriers in symbol %0d",
               port, ctx, data_count, count);
        for (int r = 0; r < data_count; r++) put(rank_subcarrier[r], '0);
        return 1;
      end

      // data region
      pos = 0;
      left = cw_left[port][ctx];
      bit_pos = cw_bit[port][ctx];
      profile = cw_profile[port][ctx];
      ended_profile = profile;
      rank = 0;
      padded = 0;
      pad_cells = 0;
      while (1) begin
        bound = data_count - (entries.size() + 1) * entry_cells;
        if (rank >= bound) begin
          closing = entry_info(rank_subcarrier[bound], 0, 2'd0, 1);
          break;
        end

        if (left == 0) begin
          if (rank >= bound - entry_cells) begin
            closing = entry_info(rank_subcarrier[rank], 0, 2'd0, 1);
            padded = 1;
          end else begin
            if (pos >= cw_queue[port][ctx].size()) return 0;
            word = cw_queue[port][ctx][pos];
            pos++;
            left = int'(word[13:0]);
            profile = word[17:16];
            bit_pos = 0;
            entries.push_back(entry_info(rank_subcarrier[rank], 0, profile, 0));
          end
        end

        if (!padded) begin
          load = loading(port, ctx, profile, rank_subcarrier[rank]);
          used = 0;
          bits = '0;
          while (used < load) begin
            if (left == 0) begin
              // the codeword ended inside this cell
              if (rank >= data_count - (entries.size() + 2) * entry_cells) begin
                closing = entry_info(rank_subcarrier[rank], used, 2'd0, 1);
                padded = 1;
                break;
              end
              if (pos >= cw_queue[port][ctx].size()) return 0;
              word = cw_queue[port][ctx][pos];
              pos++;
              left = int'(word[13:0]);
              profile = word[17:16];
              bit_pos = 0;
              entries.push_back(entry_info(rank_subcarrier[rank], used, profile, 0));
            end

            if (pos >= cw_queue[port][ctx].size()) return 0;
            word = cw_queue[port][ctx][pos];
            take = load - used;
            if (left < take) take = left;
            if (64 - bit_pos < take) take = 64 - bit_pos;
            bits |= ((word >> bit_pos) & ((64'd1 << take) - 1)) << used;
            used += take;
            left -= take;
            bit_pos += take;
            if (left == 0) ended_profile = profile;
            if (bit_pos == 64 || left == 0) begin
              pos++;
              bit_pos = 0;
            end
          end
          put(rank_subcarrier[rank], {4'(load), bits[11:0]});
          rank++;
        end

        if (padded) begin
          bound = data_count - (entries.size() + 1) * entry_cells;
          while (rank < bound) begin
            load = loading(port, ctx, ended_profile, rank_subcarrier[rank]);
            put(rank_subcarrier[rank], {4'(load), 12'h000});
            pad_cells++;
            rank++;
          end
          break;
        end
      end

      // pointer region
      entries.push_back(closing);
      foreach (entries[e]) begin
        coded = entry_encode(entries[e]);
        for (int t = 0; t < entry_cells; t++)
          put(rank_subcarrier[data_count - 1 - (e * entry_cells + t)],
              {4'(pointer_load), 4'h0, 8'((coded >> (t * pointer_load)) & ((48'd1 << pointer_load) - 1))});
      end

      for (int k = 0; k < SUBCARRIERS; k++)
        if (!written[k]) $error("osb_model: subcarrier %0d not written", k);

      // commit
      for (int i = 0; i < pos; i++) void'(cw_queue[port][ctx].pop_front());
      released[port][ctx] += pos;
      cw_left[port][ctx] = left;
      cw_bit[port][ctx] = bit_pos;
      cw_profile[port][ctx] = profile;
      if (plc_taken) void'(plc_queue[port][ctx].pop_front());
      last_data_count = data_count;
      last_entries = entries.size() - 1;
      last_pad_cells = pad_cells;
      return 1;
    endfunction

  endclass

endpackage
