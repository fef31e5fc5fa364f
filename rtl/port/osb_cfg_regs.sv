module osb_cfg_regs
  import osb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // configuration bus, from the input registers
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic [2:0]   cfg_status,

  // builder
  output logic [7:0]   ctx_active,
  output logic [15:0]  ctx_ptr_code,
  output logic         sym_count_write,
  output logic [15:0]  sym_count_wdata,
  input  logic [15:0]  sym_count,
  output logic         overrun_clear,
  input  logic         building,
  input  logic         overrun,
  input  logic         waiting,
  output logic         mem_req,
  output logic         mem_write,
  output logic         mem_zone,
  output logic [8:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic         mem_ack,
  input  logic [127:0] mem_rdata,
  input  logic         stage_load_low,
  input  logic         stage_load_high,
  input  logic         cfg_block
);

  localparam logic [7:0] STATUS_INDEX = 8'h18;
  localparam logic [7:0] SYMBOL_COUNT_INDEX = 8'h19;

  logic [2:0]   ctx_cfg [CHANNELS];
  logic [127:0] stage;

  logic         ctx_hit;
  logic         stage_hit;
  logic         command_hit;
  logic         status_hit;
  logic         symbol_count_hit;
  logic         cfg_waiting;
  logic         cfg_take;
  logic         write_access;
  logic         read_access;
  logic         command;

  // decode
  assign ctx_hit = cfg_addr[7:3] == 5'd0;
  assign stage_hit = cfg_addr[7:2] == 6'h04;
  assign command_hit = cfg_addr[7:2] == 6'h05;
  assign status_hit = cfg_addr == STATUS_INDEX;
  assign symbol_count_hit = cfg_addr == SYMBOL_COUNT_INDEX;

  // An access that arrives while a map copy uses the staging word waits for it. The top holds
  // address and data until the answer, so only the request is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_waiting <= 1'b0;
    end else if (cfg_valid && cfg_block) begin
      cfg_waiting <= 1'b1;
    end else if (!cfg_block) begin
      cfg_waiting <= 1'b0;
    end
  end

  assign cfg_take = (cfg_valid || cfg_waiting) && !cfg_block;
  assign write_access = cfg_take & cfg_write;
  assign read_access = cfg_take & ~cfg_write;
  assign command = write_access & command_hit;

  // context configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        ctx_cfg[c] <= 3'd0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_access && ctx_hit && cfg_addr[2:0] == 3'(c)) begin
          ctx_cfg[c] <= cfg_wdata[2:0];
        end
      end
    end
  end

  always_comb begin
    ctx_active = 8'd0;
    ctx_ptr_code = 16'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      ctx_active[c] = ctx_cfg[c][0];
      ctx_ptr_code[2*c +: 2] = ctx_cfg[c][2:1];
    end
  end

  // staging word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (write_access && stage_hit) begin
      for (int word = 0; word < 4; word++) begin
        if (cfg_addr[1:0] == word[1:0]) begin
          stage[32*word +: 32] <= cfg_wdata;
        end
      end
    end else begin
      if (stage_load_low) begin
        stage[63:0] <= mem_rdata[63:0];
      end
      if (stage_load_high) begin
        stage[127:64] <= mem_rdata[127:64];
      end
    end
  end

  assign mem_wdata = stage;

  // memory commands; the bus is answered once the builder has done the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
    end else begin
      mem_req <= command;
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      mem_write <= ~cfg_addr[0];
      mem_zone <= cfg_addr[1];
      mem_addr <= cfg_addr[1] ? {3'd0, cfg_wdata[5:0]} : cfg_wdata[8:0];
    end
  end

  // status and symbol count
  assign overrun_clear = write_access & status_hit & cfg_wdata[1];
  assign sym_count_write = write_access & symbol_count_hit;
  assign sym_count_wdata = cfg_wdata[15:0];

  assign cfg_status = {waiting, overrun, building};

  // answers, registered at the outputs of the partition
  assign cfg_ack = (cfg_take & ~command) | mem_ack;

  always_comb begin
    cfg_rdata = 32'd0;
    if (read_access) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (ctx_hit && cfg_addr[2:0] == 3'(c)) begin
          cfg_rdata[2:0] = ctx_cfg[c];
        end
      end
      if (stage_hit) begin
        cfg_rdata = stage[32*cfg_addr[1:0] +: 32];
      end
      if (status_hit) begin
        cfg_rdata[2:0] = cfg_status;
      end
      if (symbol_count_hit) begin
        cfg_rdata[15:0] = sym_count;
      end
    end
  end

endmodule
