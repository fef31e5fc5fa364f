module osb_regs_core
  import osb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      req,
  input  logic                      req_write,
  input  logic [15:2]               req_addr,
  input  logic [31:0]               req_wdata,
  output logic                      busy,
  output logic                      ack,
  output logic [31:0]               ack_rdata,
  output logic                      ack_slverr,

  input  logic [PORTS-1:0]          cw_overflow_set,
  input  logic                      plc_drop_set,
  output logic [4:0]                plc_free_chan,
  input  logic [3:0]                plc_free,
  output logic [PORTS*CHANNELS-1:0] credit_start,

  output logic [PORTS-1:0]          cfg_valid,
  output logic                      cfg_write,
  output logic [7:0]                cfg_addr,
  output logic [31:0]               cfg_wdata,
  input  logic [PORTS-1:0]          cfg_ack,
  input  logic [32*PORTS-1:0]       cfg_rdata,
  input  logic [3*PORTS-1:0]        cfg_status
);

  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(PORTS), 4'(CHANNELS)};

  logic [PORTS-1:0]          ack_channel;
  logic [31:0]               rdata_channel [PORTS];
  logic [2:0]                status_channel [PORTS];

  logic [PORTS-1:0]          cw_overflow;
  logic                      plc_drop;
  logic [PORTS*CHANNELS-1:0] started;
  logic [PORTS-1:0]          building;
  logic [PORTS-1:0]          overrun;
  logic [31:0]               status_value;

  logic                      start;
  logic [1:0]                step;
  logic                      cmd_write;
  logic [15:2]               cmd_addr;
  logic [31:0]               cmd_wdata;
  logic                      top_done;
  logic                      is_partition;
  logic [1:0]                target_port;
  logic                      is_id;
  logic                      is_config;
  logic                      is_status;
  logic                      is_credit_start;
  logic                      is_plc_free;
  logic                      top_write;
  logic [31:0]               top_rdata;
  logic                      top_known;
  logic [PORTS-1:0]          overflow_clear;
  logic                      drop_clear;

  // partition returns, registered in the channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_channel <= '0;
    end else begin
      ack_channel <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      rdata_channel[p] <= cfg_rdata[32*p +: 32];
      status_channel[p] <= cfg_status[3*p +: 3];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      building[p] = status_channel[p][0];
      overrun[p] = status_channel[p][1];
    end
  end

  // command capture
  assign start = req & ~busy & ~ack;

  always_ff @(posedge clk) begin
    if (start) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

  // address decode
  assign is_partition = (cmd_addr[15:12] == 4'h1);
  assign target_port = cmd_addr[11:10];
  assign is_id = (cmd_addr == 14'h0000);
  assign is_config = (cmd_addr == 14'h0001);
  assign is_status = (cmd_addr == 14'h0002);
  assign is_credit_start = (cmd_addr == 14'h0004);
  assign is_plc_free = (cmd_addr[15:7] == 9'h002);
  assign top_known = is_id | is_config | is_status | is_credit_start | is_plc_free;

  // the PLC unit registers the free count one cycle after the address
  assign plc_free_chan = cmd_addr[6:2];
  assign top_done = busy & (step == 2'd1) & ~is_partition;
  assign top_write = top_done & cmd_write;

  assign status_value = {19'd0, plc_drop, cw_overflow, overrun, building};

  always_comb begin
    top_rdata = '0;
    if (is_id) begin
      top_rdata = BLOCK_ID;
    end
    if (is_config) begin
      top_rdata = CONFIG_VALUE;
    end
    if (is_status) begin
      top_rdata = status_value;
    end
    if (is_credit_start) begin
      top_rdata[PORTS*CHANNELS-1:0] = started;
    end
    if (is_plc_free) begin
      top_rdata[3:0] = plc_free;
    end
  end

  // top registers
  assign overflow_clear = (top_write & is_status) ? cmd_wdata[11:8] : '0;
  assign drop_clear = top_write & is_status & cmd_wdata[12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_overflow <= '0;
      plc_drop <= 1'b0;
      started <= '0;
      credit_start <= '0;
    end else begin
      cw_overflow <= (cw_overflow & ~overflow_clear) | cw_overflow_set;
      plc_drop <= (plc_drop & ~drop_clear) | plc_drop_set;
      credit_start <= '0;
      if (top_write && is_credit_start) begin
        started <= started | cmd_wdata[PORTS*CHANNELS-1:0];
        credit_start <= cmd_wdata[PORTS*CHANNELS-1:0] & ~started;
      end
    end
  end

  // access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack <= 1'b0;
      step <= '0;
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end
      if (busy && step == 2'd0) begin
        step <= 2'd1;
      end
      if (busy && step == 2'd1) begin
        step <= 2'd2;
        if (is_partition) begin
          cfg_valid[target_port] <= 1'b1;
        end
      end
      if (top_done || (busy && step == 2'd2 && ack_channel[target_port])) begin
        busy <= 1'b0;
        ack <= 1'b1;
      end
      if (ack && !req) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == 2'd1) begin
      cfg_write <= cmd_write;
      cfg_addr <= cmd_addr[9:2];
      cfg_wdata <= cmd_wdata;
    end
    if (top_done) begin
      ack_rdata <= top_rdata;
      ack_slverr <= ~top_known;
    end
    if (busy && step == 2'd2 && ack_channel[target_port]) begin
      ack_rdata <= rdata_channel[target_port];
      ack_slverr <= 1'b0;
    end
  end

endmodule
