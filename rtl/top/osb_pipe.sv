module osb_pipe #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH = 8,
  parameter int STAGES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [VALID_WIDTH-1:0] in_valid,
  input  logic [DATA_WIDTH-1:0]  in_data,
  output logic [VALID_WIDTH-1:0] out_valid,
  output logic [DATA_WIDTH-1:0]  out_data
);

  logic [VALID_WIDTH-1:0] valid_stage [STAGES];
  logic [DATA_WIDTH-1:0]  data_stage [STAGES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (!rst_n) begin
        valid_stage[s] <= '0;
      end else if (s == 0) begin
        valid_stage[s] <= in_valid;
      end else begin
        valid_stage[s] <= valid_stage[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (s == 0) begin
        data_stage[s] <= in_data;
      end else begin
        data_stage[s] <= data_stage[s-1];
      end
    end
  end

  assign out_valid = valid_stage[STAGES-1];
  assign out_data = data_stage[STAGES-1];

endmodule
