module osb_class_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         prep_start,
  input  logic         busy,
  input  logic [2:0]   ctx_id,
  input  logic [3:0]   pilot_phase,
  input  logic         up_request,
  input  logic [5:0]   up_word,
  output logic         up_grant,
  output logic         up_data_valid,
  output logic [127:0] up_data,
  input  logic         down_request,
  input  logic [5:0]   down_word,
  output logic         down_grant,
  output logic         down_data_valid,
  output logic [127:0] down_data,
  output logic         count_done,
  output logic [11:0]  data_count,
  output logic         zone_write,
  output logic [2:0]   zone_index,
  output logic [63:0]  zone_data,
  output logic         zones_done,
  input  logic         mem_req,
  input  logic         mem_write,
  input  logic         mem_zone,
  input  logic [8:0]   mem_addr,
  input  logic [127:0] mem_wdata,
  output logic         mem_ack,
  output logic [127:0] mem_rdata,
  output logic         stage_load_low,
  output logic         stage_load_high,
  output logic         cfg_block,
  output logic         map_hold
);

  logic [127:0] class_rdata [2];
  logic [63:0]  zone_rdata;
  logic [1:0]   class_enable;
  logic [1:0]   class_write;
  logic [7:0]   class_addr [2];
  logic         zone_enable;
  logic         zone_write_enable;
  logic [7:0]   zone_addr;

  // count pass state
  logic [6:0]   count_word;
  logic         counting;
  logic [1:0]   count_grant;
  logic         count_returned;
  logic         count_returned_side;
  logic [63:0]  data_flags;
  logic         data_flags_valid;
  logic [3:0]   group_sum [8];
  logic [3:0]   group_ones [8];
  logic         groups_valid;
  logic [6:0]   words_counted;
  logic [6:0]   word_ones;
  logic [6:0]   counted_ones;
  logic         counted_valid;

  // zone load state
  logic [3:0]   zone_read_index;
  logic         zone_grant;
  logic         zone_returned;
  logic [2:0]   zone_returned_index;

  // configuration access state
  logic         mem_pending;
  logic         mem_allowed;
  logic [2:0]   mem_context;
  logic [1:0]   mem_class_grant;
  logic         mem_zone_grant;
  logic         mem_granted;
  logic         answer_class;
  logic         answer_zone_low;
  logic         answer_zone_high;
  logic         answer_side;

  // copy of a class map in the zone memory's upper half
  typedef enum logic [4:0] {
    COPY_IDLE,
    SAVE_LOW,
    SAVE_HIGH,
    IN_READ,
    IN_WAIT,
    IN_LOW,
    IN_HIGH,
    OUT_LOW,
    OUT_HIGH,
    OUT_WAIT,
    OUT_WRITE,
    RESTORE_LOW,
    RESTORE_HIGH,
    RESTORE_WAIT,
    SPARE_WRITE_LOW,
    SPARE_WRITE_HIGH,
    SPARE_READ_LOW,
    SPARE_READ_HIGH,
    SPARE_READ_WAIT
  } copy_state_t;

  copy_state_t  copy_state;
  logic         copy_out;
  logic         copied;
  logic [2:0]   copy_context;
  logic [5:0]   copy_word;
  logic         copy_building;
  logic         copy_hit;
  logic         copy_in_needed;
  logic         copy_out_needed;
  logic         copy_class_request;
  logic [1:0]   copy_class_grant;
  logic         copy_zone_request;
  logic         copy_zone_write;
  logic         copy_zone_high;
  logic [7:0]   copy_zone_addr;
  logic         copy_zone_grant;
  logic         copy_done;

  logic [1:0]   up_hit;
  logic [1:0]   down_hit;
  logic [1:0]   up_grant_side;
  logic [1:0]   down_grant_side;
  logic         up_side;
  logic         down_side;

  for (genvar s = 0; s < 2; s++) begin : g_class
    osb_sram_256x128 u_sram (
      .clk    (clk),
      .enable (class_enable[s]),
      .write  (class_write[s]),
      .addr   (class_addr[s]),
      .wdata  (mem_wdata),
      .rdata  (class_rdata[s])
    );
  end

  osb_sram_256x64 u_zone_sram (
    .clk    (clk),
    .enable (zone_enable),
    .write  (zone_write_enable),
    .addr   (zone_addr),
    .wdata  (copy_zone_high ? mem_wdata[127:64] : mem_wdata[63:0]),
    .rdata  (zone_rdata)
  );

  // A class-map write to the context being built moves that context's map into the upper half
  // of the zone memory, which serves the registers until the build ends and is then copied back,
  // so the builder reads one content throughout. The staging word carries each word across, and
  // is saved beside the copy and restored, while the register interface waits. Zone words need
  // no copy, since the build loads them once at its start.
  assign mem_context = mem_zone ? mem_addr[5:3] : mem_addr[8:6];
  assign copy_building = busy && ctx_id == copy_context;
  assign copy_hit = !mem_zone && copied && mem_context == copy_context;
  assign copy_in_needed = mem_write && !mem_zone && busy && mem_context == ctx_id && !copied;
  assign copy_out_needed = copied && !copy_building;
  assign mem_allowed = mem_pending && copy_state == COPY_IDLE && !copy_out_needed && !copy_hit
                       && !copy_in_needed;
  assign cfg_block = copy_state != COPY_IDLE;
  assign map_hold = copied;

  // even words in macro 0 and odd words in macro 1, served in the order walks, count pass, access
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      up_hit[s] = up_request && up_word[0] == s[0];
      down_hit[s] = down_request && down_word[0] == s[0];
      up_grant_side[s] = up_hit[s];
      down_grant_side[s] = down_hit[s] && !up_hit[s];
      count_grant[s] = counting && count_word[0] == s[0] && !up_hit[s] && !down_hit[s];
      mem_class_grant[s] = mem_allowed && !mem_zone && mem_addr[0] == s[0]
                           && !up_hit[s] && !down_hit[s] && !count_grant[s];
      copy_class_grant[s] = copy_class_request && copy_word[0] == s[0]
                            && !up_hit[s] && !down_hit[s] && !count_grant[s];
      class_enable[s] = up_grant_side[s] || down_grant_side[s] || count_grant[s] || mem_class_grant[s]
                        || copy_class_grant[s];
      class_write[s] = (mem_class_grant[s] && mem_write) || (copy_class_grant[s] && copy_out);
      if (up_grant_side[s]) begin
        class_addr[s] = {ctx_id, up_word[5:1]};
      end else if (down_grant_side[s]) begin
        class_addr[s] = {ctx_id, down_word[5:1]};
      end else if (count_grant[s]) begin
        class_addr[s] = {ctx_id, count_word[5:1]};
      end else if (copy_class_request) begin
        class_addr[s] = {copy_context, copy_word[5:1]};
      end else begin
        class_addr[s] = mem_addr[8:1];
      end
    end
  end

  assign up_grant = |up_grant_side;
  assign down_grant = |down_grant_side;

  assign zone_grant = zone_read_index < 4'd8;
  assign mem_zone_grant = mem_allowed && mem_zone && !zone_grant;
  assign copy_zone_grant = copy_zone_request && !zone_grant;
  assign zone_enable = zone_grant || mem_zone_grant || copy_zone_grant;
  assign zone_write_enable = (mem_zone_grant && mem_write) || (copy_zone_grant && copy_zone_write);

  always_comb begin
    if (zone_grant) begin
      zone_addr = {2'b00, ctx_id, zone_read_index[2:0]};
    end else if (copy_zone_request) begin
      zone_addr = copy_zone_addr;
    end else begin
      zone_addr = {2'b00, mem_addr[5:0]};
    end
  end

  // read data returns one cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_data_valid <= 1'b0;
      down_data_valid <= 1'b0;
      count_returned <= 1'b0;
      zone_returned <= 1'b0;
      mem_granted <= 1'b0;
      answer_class <= 1'b0;
      answer_zone_low <= 1'b0;
      answer_zone_high <= 1'b0;
    end else begin
      up_data_valid <= up_grant;
      down_data_valid <= down_grant;
      count_returned <= |count_grant;
      zone_returned <= zone_grant;
      mem_granted <= |mem_class_grant || mem_zone_grant;
      answer_class <= ((|mem_class_grant && !mem_write) || (|copy_class_grant && !copy_out));
      answer_zone_low <= (mem_zone_grant && !mem_write) || (copy_zone_grant && !copy_zone_write && !copy_zone_high);
      answer_zone_high <= copy_zone_grant && !copy_zone_write && copy_zone_high;
    end
  end

  always_ff @(posedge clk) begin
    up_side <= up_grant_side[1];
    down_side <= down_grant_side[1];
    count_returned_side <= count_grant[1];
    zone_returned_index <= zone_read_index[2:0];
    answer_side <= mem_class_grant[1] || copy_class_grant[1];
  end

  assign up_data = class_rdata[up_side];
  assign down_data = class_rdata[down_side];

  // count pass over the context's map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count_word <= '0;
      zone_read_index <= 4'd8;
    end else if (prep_start) begin
      counting <= 1'b1;
      count_word <= '0;
      zone_read_index <= '0;
    end else begin
      if (|count_grant) begin
        count_word <= count_word + 7'd1;
        if (count_word == 7'd63) begin
          counting <= 1'b0;
        end
      end
      if (zone_grant) begin
        zone_read_index <= zone_read_index + 4'd1;
      end
    end
  end

  // the scattered pilot of a 128-subcarrier period lies in the word of matching parity
  always_ff @(posedge clk) begin
    if (count_returned) begin
      for (int j = 0; j < 64; j++) begin
        data_flags[j] <= class_rdata[count_returned_side][2*j +: 2] == 2'b00
                         && !(count_returned_side == pilot_phase[3] && j[5:0] == {pilot_phase[2:0], 3'b000});
      end
    end
  end

  // the population count takes two stages, groups of eight first
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_sum[g] = '0;
      for (int j = 0; j < 8; j++) begin
        group_sum[g] = group_sum[g] + 4'(data_flags[8*g+j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_ones <= group_sum;
  end

  always_comb begin
    word_ones = '0;
    for (int g = 0; g < 8; g++) begin
      word_ones = word_ones + 7'(group_ones[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_flags_valid <= 1'b0;
      groups_valid <= 1'b0;
      counted_valid <= 1'b0;
      words_counted <= '0;
      data_count <= '0;
    end else if (prep_start) begin
      data_flags_valid <= 1'b0;
      groups_valid <= 1'b0;
      counted_valid <= 1'b0;
      words_counted <= '0;
      data_count <= '0;
    end else begin
      data_flags_valid <= count_returned;
      groups_valid <= data_flags_valid;
      counted_valid <= groups_valid;
      if (counted_valid) begin
        words_counted <= words_counted + 7'd1;
        data_count <= data_count + 12'(counted_ones);
      end
    end
  end

  always_ff @(posedge clk) begin
    counted_ones <= word_ones;
  end

  assign count_done = words_counted == 7'd64;

  // zone words for the trackers
  assign zone_write = zone_returned;
  assign zone_index = zone_returned_index;
  assign zone_data = zone_rdata;
  assign zones_done = zone_read_index == 4'd8 && !zone_returned;

  // read words go straight into the staging word, a zone word into its low half
  assign mem_rdata = answer_class ? class_rdata[answer_side] : {zone_rdata, zone_rdata};
  assign stage_load_low = answer_class || answer_zone_low;
  assign stage_load_high = answer_class || answer_zone_high;

  // copy requests
  always_comb begin
    copy_class_request = 1'b0;
    copy_zone_request = 1'b0;
    copy_zone_write = 1'b0;
    copy_zone_high = 1'b0;
    copy_zone_addr = {1'b1, copy_word, 1'b0};
    case (copy_state)
      SAVE_LOW, SAVE_HIGH, RESTORE_LOW, RESTORE_HIGH: begin
        copy_zone_request = 1'b1;
        copy_zone_write = copy_state == SAVE_LOW || copy_state == SAVE_HIGH;
        copy_zone_high = copy_state == SAVE_HIGH || copy_state == RESTORE_HIGH;
        copy_zone_addr = {7'b0100000, copy_zone_high};
      end
      IN_READ, OUT_WRITE: begin
        copy_class_request = 1'b1;
      end
      IN_LOW, IN_HIGH, OUT_LOW, OUT_HIGH: begin
        copy_zone_request = 1'b1;
        copy_zone_write = copy_state == IN_LOW || copy_state == IN_HIGH;
        copy_zone_high = copy_state == IN_HIGH || copy_state == OUT_HIGH;
        copy_zone_addr = {1'b1, copy_word, copy_zone_high};
      end
      SPARE_WRITE_LOW, SPARE_WRITE_HIGH, SPARE_READ_LOW, SPARE_READ_HIGH: begin
        copy_zone_request = 1'b1;
        copy_zone_write = copy_state == SPARE_WRITE_LOW || copy_state == SPARE_WRITE_HIGH;
        copy_zone_high = copy_state == SPARE_WRITE_HIGH || copy_state == SPARE_READ_HIGH;
        copy_zone_addr = {1'b1, mem_addr[5:0], copy_zone_high};
      end
      default: begin
      end
    endcase
  end

  assign copy_done = (copy_state == SPARE_WRITE_HIGH && copy_zone_grant) || copy_state == SPARE_READ_WAIT;

  // copy sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_state <= COPY_IDLE;
      copy_out <= 1'b0;
      copied <= 1'b0;
      copy_context <= '0;
      copy_word <= '0;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          copy_word <= '0;
          if (copy_out_needed) begin
            copy_out <= 1'b1;
            copy_state <= SAVE_LOW;
          end else if (mem_pending && copy_hit) begin
            copy_state <= mem_write ? SPARE_WRITE_LOW : SPARE_READ_LOW;
          end else if (mem_pending && copy_in_needed) begin
            copy_out <= 1'b0;
            copy_context <= ctx_id;
            copy_state <= SAVE_LOW;
          end
        end
        SAVE_LOW: begin
          if (copy_zone_grant) begin
            copy_state <= SAVE_HIGH;
          end
        end
        SAVE_HIGH: begin
          if (copy_zone_grant) begin
            copy_state <= copy_out ? OUT_LOW : IN_READ;
          end
        end
        IN_READ: begin
          if (!copy_building) begin
            copy_state <= RESTORE_LOW;
          end else if (|copy_class_grant) begin
            copy_state <= IN_WAIT;
          end
        end
        IN_WAIT: begin
          copy_state <= IN_LOW;
        end
        IN_LOW: begin
          if (copy_zone_grant) begin
            copy_state <= IN_HIGH;
          end
        end
        IN_HIGH: begin
          if (copy_zone_grant) begin
            copy_word <= copy_word + 6'd1;
            if (copy_word == 6'd63) begin
              copied <= 1'b1;
              copy_state <= RESTORE_LOW;
            end else begin
              copy_state <= IN_READ;
            end
          end
        end
        OUT_LOW: begin
          if (copy_zone_grant) begin
            copy_state <= OUT_HIGH;
          end
        end
        OUT_HIGH: begin
          if (copy_zone_grant) begin
            copy_state <= OUT_WAIT;
          end
        end
        OUT_WAIT: begin
          copy_state <= OUT_WRITE;
        end
        OUT_WRITE: begin
          if (|copy_class_grant) begin
            copy_word <= copy_word + 6'd1;
            if (copy_word == 6'd63) begin
              copied <= 1'b0;
              copy_state <= RESTORE_LOW;
            end else begin
              copy_state <= OUT_LOW;
            end
          end
        end
        RESTORE_LOW: begin
          if (copy_zone_grant) begin
            copy_state <= RESTORE_HIGH;
          end
        end
        RESTORE_HIGH: begin
          if (copy_zone_grant) begin
            copy_state <= RESTORE_WAIT;
          end
        end
        SPARE_WRITE_LOW: begin
          if (copy_zone_grant) begin
            copy_state <= SPARE_WRITE_HIGH;
          end
        end
        SPARE_READ_LOW: begin
          if (copy_zone_grant) begin
            copy_state <= SPARE_READ_HIGH;
          end
        end
        SPARE_READ_HIGH: begin
          if (copy_zone_grant) begin
            copy_state <= SPARE_READ_WAIT;
          end
        end
        SPARE_WRITE_HIGH: begin
          if (copy_zone_grant) begin
            copy_state <= COPY_IDLE;
          end
        end
        default: begin
          copy_state <= COPY_IDLE;
        end
      endcase
    end
  end

  // configuration access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_pending <= 1'b0;
      mem_ack <= 1'b0;
    end else begin
      if (mem_req) begin
        mem_pending <= 1'b1;
      end else if (|mem_class_grant || mem_zone_grant || copy_done) begin
        mem_pending <= 1'b0;
      end
      mem_ack <= mem_granted || copy_done;
    end
  end

endmodule
