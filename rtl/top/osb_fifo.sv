module osb_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int FW = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [FW-1:0]    fill;
  logic [FW-1:0]    push_slot;

  // entries shift toward the head on a pop, so the reader's lookup starts
  // at a flop, and there is no full check because every user keeps at most
  // DEPTH entries outstanding
  assign push_slot = fill - {{(FW-1){1'b0}}, pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && push_slot == i[FW-1:0]) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill + {{(FW-1){1'b0}}, push} - {{(FW-1){1'b0}}, pop};
    end
  end

  assign not_empty = (fill != '0);
  assign head = entry[0];

endmodule
