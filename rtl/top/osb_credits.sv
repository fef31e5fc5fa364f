module osb_credits
  import osb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [PORTS*CHANNELS-1:0]    credit_release,
  input  logic [PORTS*CHANNELS-1:0]    credit_start,
  output logic [PORTS*CHANNELS-1:0]    cw_credit
);

  // a region holds 32 words, so no more than 32 credits are ever owed to a
  // legal upstream, and six bits leave room for an initial batch and the
  // releases that fall due with it
  logic [5:0] pending [PORTS*CHANNELS];

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < PORTS*CHANNELS; ch++) begin
      if (!rst_n) begin
        pending[ch] <= '0;
        cw_credit[ch] <= 1'b0;
      end else begin
        pending[ch] <= pending[ch]
                       + {credit_start[ch], 4'd0, credit_release[ch]}
                       - {5'd0, pending[ch] != '0};
        cw_credit[ch] <= (pending[ch] != '0);
      end
    end
  end

endmodule
