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
  output logic [127:0] mem_rdata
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
  logic         mem_granted_zone;
  logic         mem_granted_side;
  logic         mem_granted_write;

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
    .wdata  (mem_wdata[63:0]),
    .rdata  (zone_rdata)
  );

  // writes to the maps of the context being built wait until it ends
  assign mem_context = mem_zone ? mem_addr[5:3] : mem_addr[8:6];
  assign mem_allowed = mem_pending && !(mem_write && busy && mem_context == ctx_id);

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
      class_enable[s] = up_grant_side[s] || down_grant_side[s] || count_grant[s] || mem_class_grant[s];
      class_write[s] = mem_class_grant[s] && mem_write;
      if (up_grant_side[s]) begin
        class_addr[s] = {ctx_id, up_word[5:1]};
      end else if (down_grant_side[s]) begin
        class_addr[s] = {ctx_id, down_word[5:1]};
      end else if (count_grant[s]) begin
        class_addr[s] = {ctx_id, count_word[5:1]};
      end else begin
        class_addr[s] = mem_addr[8:1];
      end
    end
  end

  assign up_grant = |up_grant_side;
  assign down_grant = |down_grant_side;

  assign zone_grant = zone_read_index < 4'd8;
  assign mem_zone_grant = mem_allowed && mem_zone && !zone_grant;
  assign zone_enable = zone_grant || mem_zone_grant;
  assign zone_write_enable = mem_zone_grant && mem_write;
  assign zone_addr = zone_grant ? {2'b00, ctx_id, zone_read_index[2:0]} : {2'b00, mem_addr[5:0]};

  // read data returns one cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_data_valid <= 1'b0;
      down_data_valid <= 1'b0;
      count_returned <= 1'b0;
      zone_returned <= 1'b0;
      mem_granted <= 1'b0;
    end else begin
      up_data_valid <= up_grant;
      down_data_valid <= down_grant;
      count_returned <= |count_grant;
      zone_returned <= zone_grant;
      mem_granted <= |mem_class_grant || mem_zone_grant;
    end
  end

  always_ff @(posedge clk) begin
    up_side <= up_grant_side[1];
    down_side <= down_grant_side[1];
    count_returned_side <= count_grant[1];
    zone_returned_index <= zone_read_index[2:0];
    mem_granted_zone <= mem_zone_grant;
    mem_granted_side <= mem_class_grant[1];
    mem_granted_write <= mem_write;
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

  // configuration access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_pending <= 1'b0;
      mem_ack <= 1'b0;
    end else begin
      if (mem_req) begin
        mem_pending <= 1'b1;
      end else if (|mem_class_grant || mem_zone_grant) begin
        mem_pending <= 1'b0;
      end
      mem_ack <= mem_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_granted) begin
      if (mem_granted_write) begin
        mem_rdata <= '0;
      end else if (mem_granted_zone) begin
        mem_rdata <= {64'b0, zone_rdata};
      end else begin
        mem_rdata <= class_rdata[mem_granted_side];
      end
    end
  end

endmodule
