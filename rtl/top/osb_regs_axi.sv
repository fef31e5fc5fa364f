module osb_regs_axi (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_rst_early_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        core_busy,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_slverr
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        core_up;
  logic        draining;
  logic        accepting;
  logic        core_idle;
  logic        can_issue;

  logic        aw_held;
  logic [15:2] aw_addr;
  logic        w_held;
  logic        w_whole;
  logic        ar_held;
  logic [15:2] ar_addr;
  logic        aw_down;
  logic        w_down;
  logic        ar_down;

  // clk and axi_clk are related, so core state is sampled without a
  // synchronizer, and the core reset is taken one stage early so that this
  // copy changes on the same clk edge as the core's own
  always_ff @(posedge axi_clk) begin
    core_up <= core_rst_early_n;
  end

  assign core_idle = ~core_busy & ~core_ack;
  assign accepting = core_up & ~draining;

  // the missing half of a started write is still taken during a core reset
  assign s_axi_awready = (accepting | w_held) & ~aw_held;
  assign s_axi_wready = (accepting | aw_held) & ~w_held;
  assign s_axi_arready = accepting & ~ar_held;

  // address and data holding
  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_addr <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      req_wdata <= s_axi_wdata;
      w_whole <= (s_axi_wstrb == 4'b1111);
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_addr <= s_axi_araddr[15:2];
    end
  end

  assign req_addr = req_write ? aw_addr : ar_addr;
  assign can_issue = ~req & ~s_axi_bvalid & ~s_axi_rvalid & ~draining & core_idle;

  // transaction sequencing
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      draining <= 1'b1;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      aw_down <= 1'b0;
      w_down <= 1'b0;
      ar_down <= 1'b0;
      req <= 1'b0;
      req_write <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      // an access left over from before an AXI reset completes first
      if (core_idle) begin
        draining <= 1'b0;
      end

      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_held <= 1'b1;
      end
      // a held half whose core went down meanwhile is answered SLVERR
      if (s_axi_awvalid && s_axi_awready) begin
        aw_down <= ~core_up;
      end else if (aw_held && !core_up) begin
        aw_down <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_down <= ~core_up;
      end else if (w_held && !core_up) begin
        w_down <= 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_down <= ~core_up;
      end else if (ar_held && !core_up) begin
        ar_down <= 1'b1;
      end

      if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (req) begin
        if (!core_up || core_ack) begin
          req <= 1'b0;
          if (req_write) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            s_axi_bvalid <= 1'b1;
          end else begin
            ar_held <= 1'b0;
            s_axi_rvalid <= 1'b1;
          end
        end
      end else if (can_issue) begin
        if (aw_held && w_held) begin
          req_write <= 1'b1;
          if (core_up && w_whole && !aw_down && !w_down) begin
            req <= 1'b1;
          end else begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            s_axi_bvalid <= 1'b1;
          end
        end else if (ar_held) begin
          req_write <= 1'b0;
          if (core_up && !ar_down) begin
            req <= 1'b1;
          end else begin
            ar_held <= 1'b0;
            s_axi_rvalid <= 1'b1;
          end
        end
      end
    end
  end

  // responses
  always_ff @(posedge axi_clk) begin
    if (req) begin
      if (!core_up) begin
        s_axi_bresp <= SLVERR;
        s_axi_rresp <= SLVERR;
        s_axi_rdata <= '0;
      end else if (core_ack) begin
        s_axi_bresp <= core_slverr ? SLVERR : OKAY;
        s_axi_rresp <= core_slverr ? SLVERR : OKAY;
        s_axi_rdata <= core_rdata;
      end
    end else if (can_issue) begin
      s_axi_bresp <= SLVERR;
      s_axi_rresp <= SLVERR;
      s_axi_rdata <= '0;
    end
  end

endmodule
