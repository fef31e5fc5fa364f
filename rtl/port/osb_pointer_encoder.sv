module osb_pointer_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctx_begin,
  input  logic [1:0]  pointer_code,
  input  logic [4:0]  entry_cells,
  input  logic        entry_push,
  input  logic [18:0] entry_data,
  output logic [2:0]  entry_count,
  output logic        pointer_valid,
  output logic [15:0] pointer_cell,
  output logic        pointer_final,
  input  logic        pointer_take
);

  logic        head_valid;
  logic [18:0] head_entry;
  logic        pop;
  logic [47:0] coded;
  logic [47:0] current;
  logic        current_last;
  logic [4:0]  cell_index;
  logic        last_cell;
  logic [3:0]  pointer_bits;
  logic [7:0]  cell_mask;

  osb_queue #(
    .WIDTH (19),
    .DEPTH (4)
  ) u_entries (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (ctx_begin),
    .push       (entry_push),
    .push_data  (entry_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .count      (entry_count)
  );

  // (48,24) code, parity circulant 24'h002085
  always_comb begin
    logic [23:0] info;
    info = {5'b0, head_entry};
    coded[23:0] = info;
    for (int j = 0; j < 24; j++) begin
      coded[24 + j] = info[j] ^ info[(j + 22) % 24] ^ info[(j + 17) % 24] ^ info[(j + 11) % 24];
    end
  end

  assign pointer_bits = {1'b0, pointer_code, 1'b0} + 4'd2;
  assign last_cell = cell_index == entry_cells - 5'd1;
  assign pop = head_valid && (!pointer_valid || (pointer_take && last_cell));

  always_ff @(posedge clk) begin
    if (!rst_n || ctx_begin) begin
      pointer_valid <= 1'b0;
    end else if (pop) begin
      pointer_valid <= 1'b1;
    end else if (pointer_take && last_cell) begin
      pointer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      current <= coded;
      current_last <= head_entry[18];
      cell_index <= '0;
    end else if (pointer_take) begin
      cell_index <= cell_index + 5'd1;
      case (pointer_code)
        2'd0: current <= current >> 2;
        2'd1: current <= current >> 4;
        2'd2: current <= current >> 6;
        default: current <= current >> 8;
      endcase
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      cell_mask[b] = 4'(b) < pointer_bits;
    end
  end

  assign pointer_cell = {pointer_bits, 4'b0000, current[7:0] & cell_mask};
  assign pointer_final = current_last && last_cell;

endmodule
