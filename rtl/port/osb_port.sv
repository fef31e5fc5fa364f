module osb_port
  import osb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sym_strobe,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [PORT_SCAN-1:0] scan_in,
  output logic [PORT_SCAN-1:0] scan_out,

  output logic                 fetch_req_valid,
  output logic [2:0]           fetch_req_chan,
  output logic [4:0]           fetch_req_addr,
  output logic                 fetch_rel_valid,
  output logic [2:0]           fetch_rel_chan,
  input  logic                 fetch_rsp_valid,
  input  logic [2:0]           fetch_rsp_chan,
  input  logic                 fetch_rsp_dry,
  input  logic [63:0]          fetch_rsp_data,

  output logic                 tx_valid,
  input  logic                 tx_ready,
  output logic [31:0]          tx_data,
  output logic [2:0]           tx_chan,
  output logic                 tx_last,

  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  output logic [2:0]           cfg_status,

  output logic                 plc_req_valid,
  output logic [2:0]           plc_req_chan,
  input  logic                 plc_cell_valid,
  input  logic [2:0]           plc_cell_chan,
  input  logic [31:0]          plc_cell_data
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // input registers
  logic        reset_n;
  logic        strobe_in;
  logic        fetch_rsp_valid_in;
  logic [2:0]  fetch_rsp_chan_in;
  logic        fetch_rsp_dry_in;
  logic [63:0] fetch_rsp_data_in;
  logic        cfg_valid_in;
  logic        cfg_write_in;
  logic [7:0]  cfg_addr_in;
  logic [31:0] cfg_wdata_in;
  logic        plc_cell_valid_in;
  logic [2:0]  plc_cell_chan_in;
  logic [31:0] plc_cell_data_in;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    strobe_in <= sym_strobe;
    fetch_rsp_valid_in <= fetch_rsp_valid;
    fetch_rsp_chan_in <= fetch_rsp_chan;
    fetch_rsp_dry_in <= fetch_rsp_dry;
    fetch_rsp_data_in <= fetch_rsp_data;
    cfg_valid_in <= cfg_valid;
    cfg_write_in <= cfg_write;
    cfg_addr_in <= cfg_addr;
    cfg_wdata_in <= cfg_wdata;
    plc_cell_valid_in <= plc_cell_valid;
    plc_cell_chan_in <= plc_cell_chan;
    plc_cell_data_in <= plc_cell_data;
  end

  // builder outputs
  logic        fetch_req_valid_out;
  logic [2:0]  fetch_req_chan_out;
  logic [4:0]  fetch_req_addr_out;
  logic        fetch_rel_valid_out;
  logic [2:0]  fetch_rel_chan_out;
  logic        plc_req_valid_out;
  logic [2:0]  plc_req_chan_out;

  // builder and shell
  logic [7:0]   ctx_active;
  logic [15:0]  ctx_ptr_code;
  logic         sym_count_write;
  logic [15:0]  sym_count_wdata;
  logic [15:0]  sym_count;
  logic         overrun_clear;
  logic         building;
  logic         overrun;
  logic         waiting;
  logic         mem_req;
  logic         mem_write;
  logic         mem_zone;
  logic [8:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic         mem_ack;
  logic [127:0] mem_rdata;
  logic         stage_load_low;
  logic         stage_load_high;
  logic         cfg_block;
  logic         buf_free;
  logic         ctx_begin;
  logic [2:0]   ctx_id;
  logic         up_valid;
  logic         up_ready;
  logic [31:0]  up_cells;
  logic         up_two;
  logic         dn_valid;
  logic         dn_ready;
  logic [15:0]  dn_cell;
  logic         ctx_end;

  // writer and drain
  logic         drain_ready;
  logic [2:0]   drain_ctx;
  logic         drain_take;
  logic         drain_done;
  logic         read_enable;
  logic [8:0]   read_addr;
  logic [127:0] read_data;
  logic         beat_valid;
  logic         beat_ready;
  logic [31:0]  beat_data;
  logic [2:0]   beat_chan;
  logic         beat_last;

  // configuration answers
  logic         cfg_ack_out;
  logic [31:0]  cfg_rdata_out;
  logic [2:0]   cfg_status_out;

  osb_builder u_builder (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .sym_strobe       (strobe_in),
    .ctx_active       (ctx_active),
    .ctx_ptr_code     (ctx_ptr_code),
    .sym_count_write  (sym_count_write),
    .sym_count_wdata  (sym_count_wdata),
    .sym_count        (sym_count),
    .overrun_clear    (overrun_clear),
    .building         (building),
    .overrun          (overrun),
    .waiting          (waiting),
    .mem_req          (mem_req),
    .mem_write        (mem_write),
    .mem_zone         (mem_zone),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata),
    .stage_load_low   (stage_load_low),
    .stage_load_high  (stage_load_high),
    .cfg_block        (cfg_block),
    .fetch_req_valid  (fetch_req_valid_out),
    .fetch_req_chan   (fetch_req_chan_out),
    .fetch_req_addr   (fetch_req_addr_out),
    .fetch_rel_valid  (fetch_rel_valid_out),
    .fetch_rel_chan   (fetch_rel_chan_out),
    .fetch_rsp_valid  (fetch_rsp_valid_in),
    .fetch_rsp_chan   (fetch_rsp_chan_in),
    .fetch_rsp_dry    (fetch_rsp_dry_in),
    .fetch_rsp_data   (fetch_rsp_data_in),
    .plc_req_valid    (plc_req_valid_out),
    .plc_req_chan     (plc_req_chan_out),
    .plc_cell_valid   (plc_cell_valid_in),
    .plc_cell_chan    (plc_cell_chan_in),
    .plc_cell_data    (plc_cell_data_in),
    .buf_free         (buf_free),
    .ctx_begin        (ctx_begin),
    .ctx_id           (ctx_id),
    .up_valid         (up_valid),
    .up_ready         (up_ready),
    .up_cells         (up_cells),
    .up_two           (up_two),
    .dn_valid         (dn_valid),
    .dn_ready         (dn_ready),
    .dn_cell          (dn_cell),
    .ctx_end          (ctx_end)
  );

  osb_placement_writer u_writer (
    .clk          (clk),
    .rst_n        (reset_n),
    .buf_free     (buf_free),
    .ctx_begin    (ctx_begin),
    .ctx_id       (ctx_id),
    .ctx_end      (ctx_end),
    .up_valid     (up_valid),
    .up_ready     (up_ready),
    .up_cells     (up_cells),
    .up_two       (up_two),
    .dn_valid     (dn_valid),
    .dn_ready     (dn_ready),
    .dn_cell      (dn_cell),
    .drain_ready  (drain_ready),
    .drain_ctx    (drain_ctx),
    .drain_take   (drain_take),
    .drain_done   (drain_done),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  osb_drain u_drain (
    .clk          (clk),
    .rst_n        (reset_n),
    .drain_ready  (drain_ready),
    .drain_ctx    (drain_ctx),
    .drain_take   (drain_take),
    .drain_done   (drain_done),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_chan    (beat_chan),
    .beat_last    (beat_last)
  );

  osb_cfg_regs u_cfg_regs (
    .clk              (clk),
    .rst_n            (reset_n),
    .cfg_valid        (cfg_valid_in),
    .cfg_write        (cfg_write_in),
    .cfg_addr         (cfg_addr_in),
    .cfg_wdata        (cfg_wdata_in),
    .cfg_ack          (cfg_ack_out),
    .cfg_rdata        (cfg_rdata_out),
    .cfg_status       (cfg_status_out),
    .ctx_active       (ctx_active),
    .ctx_ptr_code     (ctx_ptr_code),
    .sym_count_write  (sym_count_write),
    .sym_count_wdata  (sym_count_wdata),
    .sym_count        (sym_count),
    .overrun_clear    (overrun_clear),
    .building         (building),
    .overrun          (overrun),
    .waiting          (waiting),
    .mem_req          (mem_req),
    .mem_write        (mem_write),
    .mem_zone         (mem_zone),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata),
    .stage_load_low   (stage_load_low),
    .stage_load_high  (stage_load_high),
    .cfg_block        (cfg_block)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_req_valid <= 1'b0;
      fetch_rel_valid <= 1'b0;
      plc_req_valid <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      fetch_req_valid <= fetch_req_valid_out;
      fetch_rel_valid <= fetch_rel_valid_out;
      plc_req_valid <= plc_req_valid_out;
      cfg_ack <= cfg_ack_out;
    end
  end

  always_ff @(posedge clk) begin
    fetch_req_chan <= fetch_req_chan_out;
    fetch_req_addr <= fetch_req_addr_out;
    fetch_rel_chan <= fetch_rel_chan_out;
    plc_req_chan <= plc_req_chan_out;
    cfg_rdata <= cfg_rdata_out;
    cfg_status <= cfg_status_out;
  end

  // tx skid buffer
  // tx_ready drives the load enables of the output registers directly, because a beat
  // refused in one cycle must still be on the pins in the next; the drain sees beat_ready,
  // which is a register
  logic        tx_load;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [2:0]  skid_chan;
  logic        skid_last;

  assign beat_ready = ~skid_valid;
  assign tx_load = ~tx_valid | tx_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (tx_load) begin
      tx_valid <= skid_valid | beat_valid;
      skid_valid <= 1'b0;
    end else if (beat_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_load) begin
      tx_data <= skid_valid ? skid_data : beat_data;
      tx_chan <= skid_valid ? skid_chan : beat_chan;
      tx_last <= skid_valid ? skid_last : beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_chan <= beat_chan;
      skid_last <= beat_last;
    end
  end

endmodule
