module osb_cw_ingress
  import osb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cw_valid,
  input  logic [4:0]       cw_chan,
  input  logic [63:0]      cw_data,
  output logic [PORTS-1:0] write_valid,
  output logic [2:0]       write_ctx,
  output logic [63:0]      write_data
);

  logic       pin_valid;
  logic [4:0] pin_chan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cw_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_chan <= cw_chan;
    write_data <= cw_data;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      write_valid[p] = pin_valid & (pin_chan[4:3] == p[1:0]);
    end
  end

  assign write_ctx = pin_chan[2:0];

endmodule
