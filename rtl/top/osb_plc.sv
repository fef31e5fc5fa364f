module osb_plc
  import osb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               plc_valid,
  output logic               plc_ready,
  input  logic [31:0]        plc_data,
  input  logic               plc_last,
  output logic               drop,

  input  logic [4:0]         free_chan,
  output logic [3:0]         free_count,

  input  logic [PORTS-1:0]   req_valid,
  input  logic [3*PORTS-1:0] req_chan,
  output logic [PORTS-1:0]   cell_valid,
  output logic [2:0]         cell_chan,
  output logic [31:0]        cell_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    ENCODE,
    SEND
  } state_t;

  logic [3:0]  words [PORTS][CHANNELS];
  logic [2:0]  write_ptr [PORTS][CHANNELS];
  logic [2:0]  read_ptr [PORTS][CHANNELS];
  logic        upper_half [PORTS][CHANNELS];

  logic        accept;
  logic        expect_header;
  logic [4:0]  msg_chan;
  logic        msg_drop;
  logic [3:0]  msg_words;
  logic [4:0]  msg_chan_next;
  logic [3:0]  words_next [PORTS][CHANNELS];
  logic [2:0]  msg_write_ptr;
  logic        msg_full;
  logic        stage_valid;
  logic [31:0] stage_data;
  logic        write_fire;

  logic [PORTS-1:0] req_channel_valid;
  logic [2:0]       req_channel_ctx [PORTS];
  logic [PORTS-1:0] req_arrival_avail;
  logic [PORTS-1:0] waiting;
  logic [PORTS-1:0] pop;
  logic [3:0]       head [PORTS];

  state_t      state;
  logic [1:0]  last_grant;
  logic [1:0]  grant;
  logic [1:0]  candidate;
  logic        grant_valid;
  logic [1:0]  cur_port;
  logic [2:0]  cur_ctx;
  logic        cur_avail;
  logic [3:0]  cur_words;
  logic [2:0]  cur_read_ptr;
  logic        cur_upper;
  logic        take;
  logic        read_fire;
  logic        fill;
  logic        read_upper;
  logic [15:0] payload;
  logic [31:0] coded;
  logic [31:0] block;
  logic [1:0]  beat;

  logic [PORTS-1:0] cell_source_valid;
  logic [2:0]       cell_source_chan;
  logic [31:0]      cell_source_data;

  logic [3:0]  free_lookup;
  logic [7:0]  sram_addr;
  logic [63:0] sram_rdata;

  // lookups by channel
  always_comb begin
    msg_write_ptr = '0;
    cur_words = '0;
    cur_read_ptr = '0;
    cur_upper = 1'b0;
    free_lookup = '0;
    req_arrival_avail = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (msg_chan == {p[1:0], c[2:0]}) begin
          msg_write_ptr = write_ptr[p][c];
        end
        if (cur_port == p[1:0] && cur_ctx == c[2:0]) begin
          cur_words = words[p][c];
          cur_read_ptr = read_ptr[p][c];
          cur_upper = upper_half[p][c];
        end
        if (free_chan == {p[1:0], c[2:0]}) begin
          free_lookup = 4'd8 - words[p][c];
        end
        if (req_channel_ctx[p] == c[2:0]) begin
          req_arrival_avail[p] = (words[p][c] != '0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    free_count <= free_lookup;
  end

  // message ingress
  // msg_words is the fill of the message's region, loaded from the next state so that
  // plc_ready comes from registers through a few gates
  assign msg_chan_next = (accept && expect_header) ? plc_data[4:0] : msg_chan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_words <= '0;
    end else begin
      msg_words <= '0;
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (msg_chan_next == {p[1:0], c[2:0]}) begin
            msg_words <= words_next[p][c];
          end
        end
      end
    end
  end

  assign msg_drop = (int'(msg_chan[2:0]) >= CHANNELS);
  assign msg_full = msg_words[3] | ((msg_words == 4'd7) & stage_valid);
  assign plc_ready = rst_n & (expect_header | msg_drop | ~msg_full);
  assign accept = plc_valid & plc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      stage_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      if (accept) begin
        expect_header <= plc_last;
      end
      stage_valid <= accept & ~expect_header;
      drop <= accept & expect_header & (int'(plc_data[2:0]) >= CHANNELS);
    end
  end

  always_ff @(posedge clk) begin
    if (accept && expect_header) begin
      msg_chan <= plc_data[4:0];
    end
    if (accept) begin
      stage_data <= plc_data;
    end
  end

  assign write_fire = stage_valid & ~msg_drop;

  // queue state
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        words_next[p][c] = words[p][c]
                           + {3'd0, write_fire && msg_chan == {p[1:0], c[2:0]}}
                           - {3'd0, read_fire && cur_port == p[1:0] && cur_ctx == c[2:0] && upper_half[p][c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!rst_n) begin
          words[p][c] <= '0;
          write_ptr[p][c] <= '0;
          read_ptr[p][c] <= '0;
          upper_half[p][c] <= 1'b0;
        end else begin
          if (write_fire && msg_chan == {p[1:0], c[2:0]}) begin
            write_ptr[p][c] <= write_ptr[p][c] + 1'b1;
          end
          if (read_fire && cur_port == p[1:0] && cur_ctx == c[2:0]) begin
            upper_half[p][c] <= ~upper_half[p][c];
            if (upper_half[p][c]) begin
              read_ptr[p][c] <= read_ptr[p][c] + 1'b1;
            end
          end
          words[p][c] <= words_next[p][c];
        end
      end
    end
  end

  // the write wins the single port, so a read never meets it
  assign sram_addr = stage_valid ? {msg_chan, msg_write_ptr} : {cur_port, cur_ctx, cur_read_ptr};

  osb_sram_256x64 u_sram (
    .clk    (clk),
    .enable (write_fire | read_fire),
    .write  (write_fire),
    .addr   (sram_addr),
    .wdata  ({32'd0, stage_data}),
    .rdata  (sram_rdata)
  );

  // block requests, registered in the channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_channel_valid <= '0;
    end else begin
      req_channel_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      req_channel_ctx[p] <= req_chan[3*p +: 3];
    end
  end

  // the payload is judged present when the request arrives, as the block
  // must not take words that come after the symbol started
  for (genvar p = 0; p < PORTS; p++) begin : g_request
    osb_fifo #(
      .WIDTH (4),
      .DEPTH (2)
    ) u_requests (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (req_channel_valid[p]),
      .push_data ({req_channel_ctx[p], req_arrival_avail[p]}),
      .pop       (pop[p]),
      .not_empty (waiting[p]),
      .head      (head[p])
    );
  end

  // round robin, starting after the port served last
  always_comb begin
    grant = last_grant;
    grant_valid = 1'b0;
    for (int i = PORTS; i >= 1; i--) begin
      candidate = last_grant + i[1:0];
      if (waiting[candidate]) begin
        grant = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  always_comb begin
    pop = '0;
    if (state == IDLE && grant_valid) begin
      pop[grant] = 1'b1;
    end
  end

  // block sequencing
  assign take = cur_avail & (cur_words != '0);
  assign read_fire = (state == READ) & take & ~stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      last_grant <= '0;
      cell_source_valid <= '0;
    end else begin
      cell_source_valid <= '0;
      case (state)
        IDLE: begin
          if (grant_valid) begin
            last_grant <= grant;
            state <= READ;
          end
        end
        READ: begin
          if (!take) begin
            state <= ENCODE;
          end else if (read_fire) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          state <= ENCODE;
        end
        ENCODE: begin
          state <= SEND;
        end
        default: begin
          cell_source_valid[cur_port] <= 1'b1;
          if (beat == 2'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  osb_bch_encoder u_encoder (
    .payload (payload),
    .block   (coded)
  );

  always_ff @(posedge clk) begin
    if (state == IDLE && grant_valid) begin
      cur_port <= grant;
      cur_ctx <= head[grant][3:1];
      cur_avail <= head[grant][0];
    end
    if (state == READ) begin
      fill <= ~take;
      read_upper <= cur_upper;
    end
    if (state == WAIT) begin
      payload <= read_upper ? sram_rdata[31:16] : sram_rdata[15:0];
    end
    if (state == ENCODE) begin
      block <= fill ? '0 : coded;
      beat <= '0;
    end
    if (state == SEND) begin
      block <= block >> 8;
      beat <= beat + 1'b1;
      cell_source_chan <= cur_ctx;
      cell_source_data <= {4'h4, 8'h00, block[7:4], 4'h4, 8'h00, block[3:0]};
    end
  end

  // cell bus, registered in the channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= '0;
    end else begin
      cell_valid <= cell_source_valid;
    end
  end

  always_ff @(posedge clk) begin
    cell_chan <= cell_source_chan;
    cell_data <= cell_source_data;
  end

endmodule
