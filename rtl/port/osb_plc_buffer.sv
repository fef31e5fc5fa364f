module osb_plc_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         prep_start,
  input  logic [2:0]   ctx_id,
  output logic         plc_req_valid,
  output logic [2:0]   plc_req_chan,
  input  logic         plc_cell_valid,
  input  logic [2:0]   plc_cell_chan,
  input  logic [31:0]  plc_cell_data,
  output logic [127:0] plc_cells,
  output logic         plc_done
);

  logic [2:0] beats;
  logic       take;

  assign plc_req_valid = prep_start;
  assign plc_req_chan = ctx_id;
  assign take = plc_cell_valid && plc_cell_chan == ctx_id && !beats[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= 3'd4;
    end else if (prep_start) begin
      beats <= '0;
    end else if (take) begin
      beats <= beats + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int beat = 0; beat < 4; beat++) begin
      if (take && beats[1:0] == beat[1:0]) begin
        plc_cells[32*beat +: 32] <= plc_cell_data;
      end
    end
  end

  assign plc_done = beats[2];

endmodule
