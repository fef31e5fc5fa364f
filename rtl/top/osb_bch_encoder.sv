module osb_bch_encoder (
  input  logic [15:0] payload,
  output logic [31:0] block
);

  // x^11+x^10+x^9+x^8+x^7+x^5+x^3+x^2+x+1, the terms of g(x) below x^15
  localparam logic [14:0] GENERATOR = 15'h0FAF;

  logic [14:0] remainder;

  // division of payload(x) * x^15 by g(x), highest term first
  always_comb begin
    remainder = '0;
    for (int i = 15; i >= 0; i--) begin
      if (payload[i] ^ remainder[14]) begin
        remainder = {remainder[13:0], 1'b0} ^ GENERATOR;
      end else begin
        remainder = {remainder[13:0], 1'b0};
      end
    end
  end

  assign block[30:0] = {payload, remainder};
  assign block[31] = ^{payload, remainder};

endmodule
