module osb_down_classifier (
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
  input  logic         pointer_valid,
  input  logic [15:0]  pointer_cell,
  input  logic         pointer_final,
  output logic         pointer_take,
  output logic         dn_valid,
  input  logic         dn_ready,
  output logic [15:0]  dn_cell,
  output logic         down_done
);

  logic [127:0] current_word;
  logic         current_valid;
  logic [127:0] next_word;
  logic         next_valid;
  logic         in_flight;
  logic [6:0]   request_word;
  logic [11:0]  position;
  logic         walking;
  logic [2:0]   plc_seen;
  logic [2:0]   plc_index;
  logic [1:0]   class_code;
  logic         pilot;
  logic         data;
  logic         step;
  logic         last_in_word;
  logic [15:0]  cell_value;
  logic [1:0]   queue_count;

  // class words from the top of the map down
  assign word_request = walking && !next_valid && !in_flight && !request_word[6];
  assign word_index = request_word[5:0];

  assign class_code = current_word[127:126];
  assign pilot = class_code == 2'b00 && position[6:0] == {pilot_phase, 3'b000};
  assign data = class_code == 2'b00 && !pilot;
  assign step = walking && current_valid && queue_count <= 2'd1 && (!data || pointer_valid);
  assign last_in_word = position[5:0] == 6'd0;
  assign pointer_take = step && data;

  // plc cells keep their upward index, counted down from the top
  assign plc_index = ~plc_seen;

  always_comb begin
    case (class_code)
      2'b01: cell_value = 16'h0000;
      2'b10: cell_value = 16'hD001;
      2'b11: cell_value = plc_cells[16*plc_index +: 16];
      default: cell_value = pilot ? 16'hD002 : pointer_cell;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      request_word <= 7'h40;
      in_flight <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else if (ctx_begin) begin
      walking <= 1'b1;
      request_word <= 7'd63;
      in_flight <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
      position <= 12'd4095;
      plc_seen <= '0;
    end else begin
      if (word_grant) begin
        in_flight <= 1'b1;
        request_word <= request_word - 7'd1;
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
        position <= position - 12'd1;
        plc_seen <= plc_seen + 3'(class_code == 2'b11);
        if (data && pointer_final) begin
          walking <= 1'b0;
        end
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
      current_word <= current_word << 2;
    end
  end

  osb_queue #(
    .WIDTH (16),
    .DEPTH (2)
  ) u_down_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (ctx_begin),
    .push       (step),
    .push_data  (cell_value),
    .pop        (dn_valid && dn_ready),
    .head_valid (dn_valid),
    .head_data  (dn_cell),
    .count      (queue_count)
  );

  assign down_done = !walking && !dn_valid;

endmodule
