module reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import osb_pkg::*;

  localparam int SCAN_WIDTH = 4 * PORT_SCAN + TOP_SCAN;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic cw_valid = 1'b0;
  logic [4:0] cw_chan = '0;
  logic [63:0] cw_data = '0;
  logic [4*CHANNELS-1:0] cw_credit;

  logic [3:0] tx_valid;
  logic [3:0] tx_ready = '0;
  logic [31:0] tx_data [4];
  logic [2:0] tx_chan [4];
  logic [3:0] tx_last;

  logic plc_valid = 1'b0;
  logic plc_ready;
  logic [31:0] plc_data = '0;
  logic plc_last = 1'b0;
  logic sym_strobe = 1'b0;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  osb_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .cw_valid      (cw_valid),
    .cw_chan       (cw_chan),
    .cw_data       (cw_data),
    .cw_credit     (cw_credit),
    .tx0_valid     (tx_valid[0]),
    .tx0_ready     (tx_ready[0]),
    .tx0_data      (tx_data[0]),
    .tx0_chan      (tx_chan[0]),
    .tx0_last      (tx_last[0]),
    .tx1_valid     (tx_valid[1]),
    .tx1_ready     (tx_ready[1]),
    .tx1_data      (tx_data[1]),
    .tx1_chan      (tx_chan[1]),
    .tx1_last      (tx_last[1]),
    .tx2_valid     (tx_valid[2]),
    .tx2_ready     (tx_ready[2]),
    .tx2_data      (tx_data[2]),
    .tx2_chan      (tx_chan[2]),
    .tx2_last      (tx_last[2]),
    .tx3_valid     (tx_valid[3]),
    .tx3_ready     (tx_ready[3]),
    .tx3_data      (tx_data[3]),
    .tx3_chan      (tx_chan[3]),
    .tx3_last      (tx_last[3]),
    .plc_valid     (plc_valid),
    .plc_ready     (plc_ready),
    .plc_data      (plc_data),
    .plc_last      (plc_last),
    .sym_strobe    (sym_strobe),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, with axi_clk rising on every second rising edge of clk
  real period_ns = 0.888889;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // control outputs
  int samples = 0;
  int unknown_samples = 0;
  bit reported [string];

  task automatic check_known(string name, logic [63:0] value, int cycle);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("%s unknown at %0.3f ns, cycle %0d after reset: %0b", name, $realtime, cycle, value);
      end
    end
  endtask

  task automatic check_controls(int cycle);
    samples++;
    check_known("cw_credit", 64'(cw_credit), cycle);
    for (int port = 0; port < 4; port++) begin
      check_known($sformatf("tx%0d_valid", port), 64'(tx_valid[port]), cycle);
      check_known($sformatf("tx%0d_last", port), 64'(tx_last[port]), cycle);
    end
    check_known("plc_ready", 64'(plc_ready), cycle);
    check_known("s_axi_awready", 64'(s_axi_awready), cycle);
    check_known("s_axi_wready", 64'(s_axi_wready), cycle);
    check_known("s_axi_arready", 64'(s_axi_arready), cycle);
    check_known("s_axi_bvalid", 64'(s_axi_bvalid), cycle);
    check_known("s_axi_rvalid", 64'(s_axi_rvalid), cycle);
    check_known("scan_out", 64'(scan_out), cycle);
  endtask

  // reset from power-up, each reset low for its minimum
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2 * AXI_RESET_CYCLES - CORE_RESET_CYCLES) @(negedge clk);
    axi_rst_n = 1'b1;
    $display("resets released: rst_n at %0.3f ns, axi_rst_n at %0.3f ns",
             CORE_RESET_CYCLES * period_ns, $realtime);

    // every cycle after both are released, sampled between edges
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
    end

    $display("%0d samples over %0d cycles, %0d unknown", samples, IDLE_CYCLES, unknown_samples);
    if (unknown_samples == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
