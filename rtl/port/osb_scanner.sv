module osb_scanner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctx_begin,
  input  logic [3:0]   pilot_phase,
  output logic         word_request,
  output logic [5:0]   word_index,
  input  logic         word_grant,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [127:0] plc_cells,
  output logic [10:0]  zone_pair_index,
  input  logic [15:0]  even_load,
  input  logic [15:0]  odd_load,
  output logic         pair_valid,
  output logic [10:0]  pair_index,
  output logic         pair_data_even,
  output logic         pair_data_odd,
  output logic [15:0]  pair_fixed_even,
  output logic [15:0]  pair_fixed_odd,
  output logic [15:0]  pair_first_load,
  output logic [15:0]  pair_second_load,
  output logic [19:0]  pair_load_sum,
  input  logic         pair_take
);

  // class words
  logic [127:0] current_word;
  logic         current_valid;
  logic [127:0] next_word;
  logic         next_valid;
  logic         in_flight;
  logic [6:0]   request_word;

  // walk position and first stage
  logic [10:0]  position;
  logic         walk_done;
  logic [2:0]   plc_count;
  logic         step;
  logic         last_in_word;
  logic         stage_valid;
  logic [10:0]  stage_index;
  logic [1:0]   stage_class_even;
  logic [1:0]   stage_class_odd;
  logic [2:0]   stage_plc_even;
  logic [2:0]   stage_plc_odd;
  logic         stage_take;

  // second stage
  logic         pilot_even;
  logic         data_even;
  logic         data_odd;
  logic [15:0]  fixed_even;
  logic [15:0]  fixed_odd;
  logic [15:0]  first_load;
  logic [15:0]  second_load;
  logic [19:0]  load_sum;

  assign word_request = !next_valid && !in_flight && !request_word[6];
  assign word_index = request_word[5:0];

  assign stage_take = !pair_valid || pair_take;
  assign step = current_valid && !walk_done && (!stage_valid || stage_take);
  assign last_in_word = position[4:0] == 5'd31;

  // idle from reset until the first context, so that no pair is formed from an unwritten map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_word <= 7'h40;
      in_flight <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
      position <= '0;
      walk_done <= 1'b0;
      plc_count <= '0;
    end else if (ctx_begin) begin
      request_word <= '0;
      in_flight <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
      position <= '0;
      walk_done <= 1'b0;
      plc_count <= '0;
    end else begin
      if (word_grant) begin
        in_flight <= 1'b1;
        request_word <= request_word + 7'd1;
      end
      if (word_valid) begin
        in_flight <= 1'b0;
      end
      if (!current_valid || (step && last_in_word)) begin
        current_valid <= next_valid || word_valid;
        next_valid <= 1'b0;
      end else if (word_valid) begin
        next_valid <= 1'b1;
      end
      if (step) begin
        position <= position + 11'd1;
        walk_done <= position == 11'd2047;
        plc_count <= plc_count + 3'(current_word[1:0] == 2'b11) + 3'(current_word[3:2] == 2'b11);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      next_word <= word_data;
    end
    if (!current_valid || (step && last_in_word)) begin
      current_word <= next_valid ? next_word : word_data;
    end else if (step) begin
      current_word <= current_word >> 4;
    end
  end

  // stage 1: classes of the pair
  always_ff @(posedge clk) begin
    if (!rst_n || ctx_begin) begin
      stage_valid <= 1'b0;
    end else if (step) begin
      stage_valid <= 1'b1;
    end else if (stage_take) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      stage_index <= position;
      stage_class_even <= current_word[1:0];
      stage_class_odd <= current_word[3:2];
      stage_plc_even <= plc_count;
      stage_plc_odd <= plc_count + 3'(current_word[1:0] == 2'b11);
    end
  end

  // stage 2: pilots, fixed cells and loadings
  assign zone_pair_index = stage_index;
  assign pilot_even = stage_class_even == 2'b00 && stage_index[5:0] == {pilot_phase, 2'b00};
  assign data_even = stage_class_even == 2'b00 && !pilot_even;
  assign data_odd = stage_class_odd == 2'b00;

  always_comb begin
    case (stage_class_even)
      2'b01: fixed_even = 16'h0000;
      2'b10: fixed_even = 16'hD001;
      2'b11: fixed_even = plc_cells[16*stage_plc_even +: 16];
      default: fixed_even = 16'hD002;
    endcase
    case (stage_class_odd)
      2'b10: fixed_odd = 16'hD001;
      2'b11: fixed_odd = plc_cells[16*stage_plc_odd +: 16];
      default: fixed_odd = 16'h0000;
    endcase
  end

  // first and second data cell of the pair, in subcarrier order
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (data_even) begin
        first_load[4*p +: 4] = even_load[4*p +: 4];
      end else if (data_odd) begin
        first_load[4*p +: 4] = odd_load[4*p +: 4];
      end else begin
        first_load[4*p +: 4] = 4'd0;
      end
      second_load[4*p +: 4] = (data_even && data_odd) ? odd_load[4*p +: 4] : 4'd0;
      load_sum[5*p +: 5] = {1'b0, first_load[4*p +: 4]} + {1'b0, second_load[4*p +: 4]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ctx_begin) begin
      pair_valid <= 1'b0;
    end else if (stage_take) begin
      pair_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_take && stage_valid) begin
      pair_index <= stage_index;
      pair_data_even <= data_even;
      pair_data_odd <= data_odd;
      pair_fixed_even <= fixed_even;
      pair_fixed_odd <= fixed_odd;
      pair_first_load <= first_load;
      pair_second_load <= second_load;
      pair_load_sum <= load_sum;
    end
  end

endmodule
