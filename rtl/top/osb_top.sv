module osb_top
  import osb_pkg::*;
(
  input  logic                          clk,
  input  logic                          axi_clk,
  input  logic                          rst_n,
  input  logic                          axi_rst_n,

  input  logic                          cw_valid,
  input  logic [4:0]                    cw_chan,
  input  logic [63:0]                   cw_data,
  output logic [4*CHANNELS-1:0]         cw_credit,

  output logic                          tx0_valid,
  input  logic                          tx0_ready,
  output logic [31:0]                   tx0_data,
  output logic [2:0]                    tx0_chan,
  output logic                          tx0_last,

  output logic                          tx1_valid,
  input  logic                          tx1_ready,
  output logic [31:0]                   tx1_data,
  output logic [2:0]                    tx1_chan,
  output logic                          tx1_last,

  output logic                          tx2_valid,
  input  logic                          tx2_ready,
  output logic [31:0]                   tx2_data,
  output logic [2:0]                    tx2_chan,
  output logic                          tx2_last,

  output logic                          tx3_valid,
  input  logic                          tx3_ready,
  output logic [31:0]                   tx3_data,
  output logic [2:0]                    tx3_chan,
  output logic                          tx3_last,

  input  logic                          plc_valid,
  output logic                          plc_ready,
  input  logic [31:0]                   plc_data,
  input  logic                          plc_last,
  input  logic                          sym_strobe,

  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [15:0]                   s_axi_awaddr,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [15:0]                   s_axi_araddr,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [4*PORT_SCAN+TOP_SCAN-1:0] scan_in,
  output logic [4*PORT_SCAN+TOP_SCAN-1:0] scan_out
);

  localparam int FETCH_STAGES = 2;

  // resets and strobe
  logic                          core_rst_n;
  logic                          core_rst_early_n;
  logic [PORTS-1:0]              port_rst_n;
  logic [PORTS-1:0]              port_strobe;
  logic                          axi_side_rst_n;

  // codeword path
  logic [PORTS-1:0]              write_valid;
  logic [2:0]                    write_ctx;
  logic [63:0]                   write_data;
  logic [PORTS*CHANNELS-1:0]     credit_release;
  logic [PORTS*CHANNELS-1:0]     credit_start;
  logic [PORTS-1:0]              cw_overflow_set;

  // partition fetch ports
  logic [PORTS-1:0]              fetch_req_valid;
  logic [2:0]                    fetch_req_chan [PORTS];
  logic [4:0]                    fetch_req_addr [PORTS];
  logic [PORTS-1:0]              fetch_rel_valid;
  logic [2:0]                    fetch_rel_chan [PORTS];
  logic [PORTS-1:0]              fetch_rsp_valid;
  logic [2:0]                    fetch_rsp_chan [PORTS];
  logic [PORTS-1:0]              fetch_rsp_dry;
  logic [63:0]                   fetch_rsp_data [PORTS];

  // partition tx ports
  logic [PORTS-1:0]              tx_valid;
  logic [PORTS-1:0]              tx_ready;
  logic [31:0]                   tx_data [PORTS];
  logic [2:0]                    tx_chan [PORTS];
  logic [PORTS-1:0]              tx_last;

  // registers
  logic                          req;
  logic                          req_write;
  logic [15:2]                   req_addr;
  logic [31:0]                   req_wdata;
  logic                          core_busy;
  logic                          core_ack;
  logic [31:0]                   core_rdata;
  logic                          core_slverr;
  logic [PORTS-1:0]              cfg_valid;
  logic                          cfg_write;
  logic [7:0]                    cfg_addr;
  logic [31:0]                   cfg_wdata;
  logic [PORTS-1:0]              cfg_ack;
  logic [32*PORTS-1:0]           cfg_rdata;
  logic [3*PORTS-1:0]            cfg_status;

  // plc path
  logic                          plc_drop_set;
  logic [4:0]                    plc_free_chan;
  logic [3:0]                    plc_free;
  logic [PORTS-1:0]              plc_req_valid;
  logic [3*PORTS-1:0]            plc_req_chan;
  logic [PORTS-1:0]              plc_cell_valid;
  logic [2:0]                    plc_cell_chan;
  logic [31:0]                   plc_cell_data;

  osb_reset_strobe u_reset_strobe (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .sym_strobe       (sym_strobe),
    .core_rst_n       (core_rst_n),
    .core_rst_early_n (core_rst_early_n),
    .port_rst_n       (port_rst_n),
    .port_strobe      (port_strobe),
    .axi_side_rst_n   (axi_side_rst_n)
  );

  // codeword ingress, queues and credits
  osb_cw_ingress u_cw_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cw_valid    (cw_valid),
    .cw_chan     (cw_chan),
    .cw_data     (cw_data),
    .write_valid (write_valid),
    .write_ctx   (write_ctx),
    .write_data  (write_data)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_fetch
    logic [1:0]  req_valid_top;
    logic [10:0] req_data_top;
    logic        rsp_valid_top;
    logic [2:0]  rsp_ctx_top;
    logic        rsp_dry_top;
    logic [63:0] rsp_data_top;

    osb_pipe #(
      .VALID_WIDTH (2),
      .DATA_WIDTH  (11),
      .STAGES      (FETCH_STAGES)
    ) u_request_pipe (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  ({fetch_rel_valid[p], fetch_req_valid[p]}),
      .in_data   ({fetch_rel_chan[p], fetch_req_chan[p], fetch_req_addr[p]}),
      .out_valid (req_valid_top),
      .out_data  (req_data_top)
    );

    osb_cw_queue u_queue (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .write_valid    (write_valid[p]),
      .write_ctx      (write_ctx),
      .write_data     (write_data),
      .req_valid      (req_valid_top[0]),
      .req_ctx        (req_data_top[7:5]),
      .req_addr       (req_data_top[4:0]),
      .rel_valid      (req_valid_top[1]),
      .rel_ctx        (req_data_top[10:8]),
      .rsp_valid      (rsp_valid_top),
      .rsp_ctx        (rsp_ctx_top),
      .rsp_dry        (rsp_dry_top),
      .rsp_data       (rsp_data_top),
      .credit_release (credit_release[CHANNELS*p +: CHANNELS]),
      .overflow       (cw_overflow_set[p])
    );

    osb_pipe #(
      .VALID_WIDTH (1),
      .DATA_WIDTH  (68),
      .STAGES      (FETCH_STAGES)
    ) u_response_pipe (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (rsp_valid_top),
      .in_data   ({rsp_ctx_top, rsp_dry_top, rsp_data_top}),
      .out_valid (fetch_rsp_valid[p]),
      .out_data  ({fetch_rsp_chan[p], fetch_rsp_dry[p], fetch_rsp_data[p]})
    );
  end

  osb_credits u_credits (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .credit_release (credit_release),
    .credit_start   (credit_start),
    .cw_credit      (cw_credit)
  );

  // register block
  osb_regs_axi u_regs_axi (
    .axi_clk          (axi_clk),
    .rst_n            (axi_side_rst_n),
    .core_rst_early_n (core_rst_early_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .core_busy        (core_busy),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .core_slverr      (core_slverr)
  );

  osb_regs_core u_regs_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .busy            (core_busy),
    .ack             (core_ack),
    .ack_rdata       (core_rdata),
    .ack_slverr      (core_slverr),
    .cw_overflow_set (cw_overflow_set),
    .plc_drop_set    (plc_drop_set),
    .plc_free_chan   (plc_free_chan),
    .plc_free        (plc_free),
    .credit_start    (credit_start),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_status      (cfg_status)
  );

  // plc path
  osb_plc u_plc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .plc_valid  (plc_valid),
    .plc_ready  (plc_ready),
    .plc_data   (plc_data),
    .plc_last   (plc_last),
    .drop       (plc_drop_set),
    .free_chan  (plc_free_chan),
    .free_count (plc_free),
    .req_valid  (plc_req_valid),
    .req_chan   (plc_req_chan),
    .cell_valid (plc_cell_valid),
    .cell_chan  (plc_cell_chan),
    .cell_data  (plc_cell_data)
  );

  // port streams, each through a slice at the east pins
  osb_port_slice #(
    .WIDTH (36)
  ) u_slice0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (tx_valid[0]),
    .in_ready  (tx_ready[0]),
    .in_data   ({tx_last[0], tx_chan[0], tx_data[0]}),
    .out_valid (tx0_valid),
    .out_ready (tx0_ready),
    .out_data  ({tx0_last, tx0_chan, tx0_data})
  );

  osb_port_slice #(
    .WIDTH (36)
  ) u_slice1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (tx_valid[1]),
    .in_ready  (tx_ready[1]),
    .in_data   ({tx_last[1], tx_chan[1], tx_data[1]}),
    .out_valid (tx1_valid),
    .out_ready (tx1_ready),
    .out_data  ({tx1_last, tx1_chan, tx1_data})
  );

  osb_port_slice #(
    .WIDTH (36)
  ) u_slice2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (tx_valid[2]),
    .in_ready  (tx_ready[2]),
    .in_data   ({tx_last[2], tx_chan[2], tx_data[2]}),
    .out_valid (tx2_valid),
    .out_ready (tx2_ready),
    .out_data  ({tx2_last, tx2_chan, tx2_data})
  );

  osb_port_slice #(
    .WIDTH (36)
  ) u_slice3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (tx_valid[3]),
    .in_ready  (tx_ready[3]),
    .in_data   ({tx_last[3], tx_chan[3], tx_data[3]}),
    .out_valid (tx3_valid),
    .out_ready (tx3_ready),
    .out_data  ({tx3_last, tx3_chan, tx3_data})
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[4*PORT_SCAN +: TOP_SCAN] = '0;

  // partitions
  osb_port u_port0 (
    .clk             (clk),
    .rst_n           (port_rst_n[0]),
    .sym_strobe      (port_strobe[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[PORT_SCAN*0 +: PORT_SCAN]),
    .scan_out        (scan_out[PORT_SCAN*0 +: PORT_SCAN]),
    .fetch_req_valid (fetch_req_valid[0]),
    .fetch_req_chan  (fetch_req_chan[0]),
    .fetch_req_addr  (fetch_req_addr[0]),
    .fetch_rel_valid (fetch_rel_valid[0]),
    .fetch_rel_chan  (fetch_rel_chan[0]),
    .fetch_rsp_valid (fetch_rsp_valid[0]),
    .fetch_rsp_chan  (fetch_rsp_chan[0]),
    .fetch_rsp_dry   (fetch_rsp_dry[0]),
    .fetch_rsp_data  (fetch_rsp_data[0]),
    .tx_valid        (tx_valid[0]),
    .tx_ready        (tx_ready[0]),
    .tx_data         (tx_data[0]),
    .tx_chan         (tx_chan[0]),
    .tx_last         (tx_last[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[32*0 +: 32]),
    .cfg_status      (cfg_status[3*0 +: 3]),
    .plc_req_valid   (plc_req_valid[0]),
    .plc_req_chan    (plc_req_chan[3*0 +: 3]),
    .plc_cell_valid  (plc_cell_valid[0]),
    .plc_cell_chan   (plc_cell_chan),
    .plc_cell_data   (plc_cell_data)
  );

  osb_port u_port1 (
    .clk             (clk),
    .rst_n           (port_rst_n[1]),
    .sym_strobe      (port_strobe[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[PORT_SCAN*1 +: PORT_SCAN]),
    .scan_out        (scan_out[PORT_SCAN*1 +: PORT_SCAN]),
    .fetch_req_valid (fetch_req_valid[1]),
    .fetch_req_chan  (fetch_req_chan[1]),
    .fetch_req_addr  (fetch_req_addr[1]),
    .fetch_rel_valid (fetch_rel_valid[1]),
    .fetch_rel_chan  (fetch_rel_chan[1]),
    .fetch_rsp_valid (fetch_rsp_valid[1]),
    .fetch_rsp_chan  (fetch_rsp_chan[1]),
    .fetch_rsp_dry   (fetch_rsp_dry[1]),
    .fetch_rsp_data  (fetch_rsp_data[1]),
    .tx_valid        (tx_valid[1]),
    .tx_ready        (tx_ready[1]),
    .tx_data         (tx_data[1]),
    .tx_chan         (tx_chan[1]),
    .tx_last         (tx_last[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[32*1 +: 32]),
    .cfg_status      (cfg_status[3*1 +: 3]),
    .plc_req_valid   (plc_req_valid[1]),
    .plc_req_chan    (plc_req_chan[3*1 +: 3]),
    .plc_cell_valid  (plc_cell_valid[1]),
    .plc_cell_chan   (plc_cell_chan),
    .plc_cell_data   (plc_cell_data)
  );

  osb_port u_port2 (
    .clk             (clk),
    .rst_n           (port_rst_n[2]),
    .sym_strobe      (port_strobe[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[PORT_SCAN*2 +: PORT_SCAN]),
    .scan_out        (scan_out[PORT_SCAN*2 +: PORT_SCAN]),
    .fetch_req_valid (fetch_req_valid[2]),
    .fetch_req_chan  (fetch_req_chan[2]),
    .fetch_req_addr  (fetch_req_addr[2]),
    .fetch_rel_valid (fetch_rel_valid[2]),
    .fetch_rel_chan  (fetch_rel_chan[2]),
    .fetch_rsp_valid (fetch_rsp_valid[2]),
    .fetch_rsp_chan  (fetch_rsp_chan[2]),
    .fetch_rsp_dry   (fetch_rsp_dry[2]),
    .fetch_rsp_data  (fetch_rsp_data[2]),
    .tx_valid        (tx_valid[2]),
    .tx_ready        (tx_ready[2]),
    .tx_data         (tx_data[2]),
    .tx_chan         (tx_chan[2]),
    .tx_last         (tx_last[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[32*2 +: 32]),
    .cfg_status      (cfg_status[3*2 +: 3]),
    .plc_req_valid   (plc_req_valid[2]),
    .plc_req_chan    (plc_req_chan[3*2 +: 3]),
    .plc_cell_valid  (plc_cell_valid[2]),
    .plc_cell_chan   (plc_cell_chan),
    .plc_cell_data   (plc_cell_data)
  );

  osb_port u_port3 (
    .clk             (clk),
    .rst_n           (port_rst_n[3]),
    .sym_strobe      (port_strobe[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[PORT_SCAN*3 +: PORT_SCAN]),
    .scan_out        (scan_out[PORT_SCAN*3 +: PORT_SCAN]),
    .fetch_req_valid (fetch_req_valid[3]),
    .fetch_req_chan  (fetch_req_chan[3]),
    .fetch_req_addr  (fetch_req_addr[3]),
    .fetch_rel_valid (fetch_rel_valid[3]),
    .fetch_rel_chan  (fetch_rel_chan[3]),
    .fetch_rsp_valid (fetch_rsp_valid[3]),
    .fetch_rsp_chan  (fetch_rsp_chan[3]),
    .fetch_rsp_dry   (fetch_rsp_dry[3]),
    .fetch_rsp_data  (fetch_rsp_data[3]),
    .tx_valid        (tx_valid[3]),
    .tx_ready        (tx_ready[3]),
    .tx_data         (tx_data[3]),
    .tx_chan         (tx_chan[3]),
    .tx_last         (tx_last[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[32*3 +: 32]),
    .cfg_status      (cfg_status[3*3 +: 3]),
    .plc_req_valid   (plc_req_valid[3]),
    .plc_req_chan    (plc_req_chan[3*3 +: 3]),
    .plc_cell_valid  (plc_cell_valid[3]),
    .plc_cell_chan   (plc_cell_chan),
    .plc_cell_data   (plc_cell_data)
  );

endmodule
