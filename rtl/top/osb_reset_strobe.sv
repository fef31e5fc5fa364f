module osb_reset_strobe
  import osb_pkg::*;
(
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             rst_n,
  input  logic             axi_rst_n,
  input  logic             test_mode,
  input  logic             sym_strobe,
  output logic             core_rst_n,
  output logic             core_rst_early_n,
  output logic [PORTS-1:0] port_rst_n,
  output logic [PORTS-1:0] port_strobe,
  output logic             axi_side_rst_n
);

  logic core_sync_n;
  logic core_release_n;
  logic core_stage1_n;
  logic axi_sync_n;
  logic strobe_pin;

  // core reset
  osb_sync u_core_sync (
    .clk      (clk),
    .clear_n  (rst_n),
    .data_in  (1'b1),
    .data_out (core_sync_n)
  );

  assign core_release_n = core_sync_n | test_mode;

  // partitions register rst_n once more inside, so the top's own logic
  // takes its reset from a third stage to leave reset on the same edge
  always_ff @(posedge clk) begin
    core_stage1_n <= core_release_n;
    core_rst_early_n <= core_stage1_n;
    port_rst_n <= {PORTS{core_stage1_n}};
    core_rst_n <= core_rst_early_n;
  end

  // axi reset
  osb_sync u_axi_sync (
    .clk      (axi_clk),
    .clear_n  (axi_rst_n),
    .data_in  (1'b1),
    .data_out (axi_sync_n)
  );

  assign axi_side_rst_n = axi_sync_n | test_mode;

  // symbol strobe, equal latency to every partition
  always_ff @(posedge clk) begin
    strobe_pin <= sym_strobe;
    port_strobe <= {PORTS{strobe_pin}};
  end

endmodule
