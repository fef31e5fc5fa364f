module osb_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // only the first stage clears asynchronously; it is kept out of scan,
  // and the second stage is an ordinary scan flop
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= data_in;
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
