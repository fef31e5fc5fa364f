module osb_cw_queue
  import osb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                write_valid,
  input  logic [2:0]          write_ctx,
  input  logic [63:0]         write_data,
  input  logic                req_valid,
  input  logic [2:0]          req_ctx,
  input  logic [4:0]          req_addr,
  input  logic                rel_valid,
  input  logic [2:0]          rel_ctx,
  output logic                rsp_valid,
  output logic [2:0]          rsp_ctx,
  output logic                rsp_dry,
  output logic [63:0]         rsp_data,
  output logic [CHANNELS-1:0] credit_release,
  output logic                overflow
);

  logic [4:0] write_ptr [CHANNELS];
  logic [4:0] release_ptr [CHANNELS];
  logic [5:0] present [CHANNELS];

  logic       write_full;
  logic [4:0] write_slot;
  logic       rel_empty;
  logic       write_fire;
  logic       rel_fire;

  logic       head_valid;
  logic [7:0] head;
  logic [2:0] head_ctx;
  logic [4:0] head_addr;
  logic [4:0] head_release;
  logic [5:0] head_present;
  logic [4:0] head_offset;
  logic       head_dry;
  logic       read_fire;

  logic       read_valid;
  logic [2:0] read_ctx;
  logic       read_dry;

  logic        sram_enable;
  logic [7:0]  sram_addr;
  logic [63:0] sram_rdata;

  // region lookup
  always_comb begin
    write_full = 1'b1;
    write_slot = '0;
    rel_empty = 1'b1;
    head_release = '0;
    head_present = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (write_ctx == c[2:0]) begin
        write_full = present[c][5];
        write_slot = write_ptr[c];
      end
      if (rel_ctx == c[2:0]) begin
        rel_empty = (present[c] == '0);
      end
      if (head_ctx == c[2:0]) begin
        head_release = release_ptr[c];
        head_present = present[c];
      end
    end
  end

  // contexts of CHANNELS and above look full and empty
  assign write_fire = write_valid & ~write_full;
  assign rel_fire = rel_valid & ~rel_empty;

  // region state
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        write_ptr[c] <= '0;
        release_ptr[c] <= '0;
        present[c] <= '0;
      end else begin
        if (write_fire && write_ctx == c[2:0]) begin
          write_ptr[c] <= write_ptr[c] + 1'b1;
        end
        if (rel_fire && rel_ctx == c[2:0]) begin
          release_ptr[c] <= release_ptr[c] + 1'b1;
        end
        present[c] <= present[c]
                      + {5'd0, write_fire && write_ctx == c[2:0]}
                      - {5'd0, rel_fire && rel_ctx == c[2:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      credit_release <= '0;
    end else begin
      overflow <= write_valid & ~write_fire;
      for (int c = 0; c < CHANNELS; c++) begin
        credit_release[c] <= rel_fire && rel_ctx == c[2:0];
      end
    end
  end

  // request queue
  osb_fifo #(
    .WIDTH (8),
    .DEPTH (8)
  ) u_requests (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (req_valid),
    .push_data ({req_ctx, req_addr}),
    .pop       (read_fire),
    .not_empty (head_valid),
    .head      (head)
  );

  assign head_ctx = head[7:5];
  assign head_addr = head[4:0];

  // the ingress owns every cycle in which it offers a word to this port,
  // even one it then drops, to keep the write decision off the read path
  assign read_fire = head_valid & ~write_valid;

  assign head_offset = head_addr - head_release;
  assign head_dry = ({1'b0, head_offset} >= head_present);

  // queue memory
  assign sram_enable = write_fire | read_fire;
  assign sram_addr = write_valid ? {write_ctx, write_slot} : head;

  osb_sram_256x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_fire),
    .addr   (sram_addr),
    .wdata  (write_data),
    .rdata  (sram_rdata)
  );

  // read and capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      read_valid <= read_fire;
      rsp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_ctx <= head_ctx;
      read_dry <= head_dry;
    end
    rsp_ctx <= read_ctx;
    rsp_dry <= read_dry;
    rsp_data <= sram_rdata;
  end

endmodule
