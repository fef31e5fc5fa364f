module osb_placement_writer (
  input  logic         clk,
  input  logic         rst_n,

  // builder side
  output logic         buf_free,
  input  logic         ctx_begin,
  input  logic [2:0]   ctx_id,
  input  logic         ctx_end,
  input  logic         up_valid,
  output logic         up_ready,
  input  logic [31:0]  up_cells,
  input  logic         up_two,
  input  logic         dn_valid,
  output logic         dn_ready,
  input  logic [15:0]  dn_cell,

  // drain side
  output logic         drain_ready,
  output logic [2:0]   drain_ctx,
  input  logic         drain_take,
  input  logic         drain_done,
  input  logic         read_enable,
  input  logic [8:0]   read_addr,
  output logic [127:0] read_data
);

  // buffer states
  logic       fill_buf;
  logic       drain_buf;
  logic       filling;
  logic [1:0] busy;
  logic [1:0] full;
  logic [2:0] buffer_ctx [2];

  // upward collector, cells 0 to 6 (cell 7 only ever arrives in a completing beat)
  logic [15:0]  up_word [7];
  logic [2:0]   up_pos;
  logic [8:0]   up_addr;
  logic         up_fire;
  logic         up_complete;

  // downward collector, cells 1 to 7 (cell 0 only ever arrives in a completing beat)
  logic [15:0]  dn_word [1:7];
  logic [2:0]   dn_pos;
  logic [8:0]   dn_addr;
  logic         dn_fire;
  logic         dn_complete;

  // words waiting for their bank
  logic [1:0]   up_pend_bank;
  logic         up_pend_valid;
  logic [7:0]   up_pend_addr;
  logic [127:0] up_pend_data;
  logic         dn_pend_valid;
  logic [8:0]   dn_pend_addr;
  logic [127:0] dn_pend_data;

  // end of context
  logic         ending;
  logic         merge;
  logic         finish;
  logic [127:0] merged;

  // bank arbitration
  logic         dn_grant;
  logic [1:0]   bank_write;

  // macro inputs, index {buffer, bank}
  logic [127:0] bank_wdata [2];
  logic [3:0]   macro_enable;
  logic [3:0]   macro_write;
  logic [7:0]   macro_addr [4];
  logic [127:0] macro_rdata [4];

  // macro select of the drain's read
  logic [3:0]   read_select [4];

  assign buf_free = ~filling & ~busy[fill_buf];

  assign drain_ready = full[drain_buf];
  assign drain_ctx = buffer_ctx[drain_buf];

  // the upward word wins its bank and the downward word waits at most one cycle,
  // so both pending registers are empty again long before their collectors refill
  assign up_ready = 1'b1;
  assign dn_ready = 1'b1;

  assign up_fire = up_valid;
  assign dn_fire = dn_valid;

  assign up_complete = up_fire & up_two & (up_pos == 3'd6);
  assign dn_complete = dn_fire & (dn_pos == 3'd0);

  // meeting word
  assign merge = ending & (up_pos != 3'd0) & ~up_pend_valid;
  assign finish = ending & (up_pos == 3'd0) & ~up_pend_valid & ~dn_pend_valid;

  always_comb begin
    merged[15:0] = up_word[0];
    for (int i = 1; i < 7; i++) begin
      merged[16*i +: 16] = (3'(i) < up_pos) ? up_word[i] : dn_word[i];
    end
    merged[127:112] = dn_word[7];
  end

  // buffer hand-over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buf <= 1'b0;
      drain_buf <= 1'b0;
      filling <= 1'b0;
      busy <= 2'b00;
      full <= 2'b00;
      ending <= 1'b0;
    end else begin
      if (ctx_begin) begin
        filling <= 1'b1;
        busy[fill_buf] <= 1'b1;
      end
      if (ctx_end) begin
        ending <= 1'b1;
      end
      if (finish) begin
        ending <= 1'b0;
        filling <= 1'b0;
        full[fill_buf] <= 1'b1;
        fill_buf <= ~fill_buf;
      end
      if (drain_take) begin
        full[drain_buf] <= 1'b0;
      end
      if (drain_done) begin
        busy[drain_buf] <= 1'b0;
        drain_buf <= ~drain_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_begin) begin
      buffer_ctx[fill_buf] <= ctx_id;
    end
  end

  // collector positions
  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      up_pos <= 3'd0;
      up_addr <= 9'd0;
      dn_pos <= 3'd7;
      dn_addr <= 9'd511;
    end else begin
      if (up_fire) begin
        up_pos <= up_pos + (up_two ? 3'd2 : 3'd1);
      end
      if (up_complete) begin
        up_addr <= up_addr + 9'd1;
      end
      if (merge) begin
        up_pos <= 3'd0;
      end
      if (dn_fire) begin
        dn_pos <= dn_pos - 3'd1;
      end
      if (dn_complete) begin
        dn_addr <= dn_addr - 9'd1;
      end
    end
  end

  // collector cells
  always_ff @(posedge clk) begin
    if (up_fire) begin
      for (int i = 0; i < 3; i++) begin
        if (up_pos[2:1] == 2'(i)) begin
          up_word[2*i] <= up_cells[15:0];
          up_word[2*i+1] <= up_cells[31:16];
        end
      end
      if (up_pos[2:1] == 2'd3) begin
        up_word[6] <= up_cells[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dn_fire) begin
      for (int i = 1; i < 8; i++) begin
        if (dn_pos == 3'(i)) begin
          dn_word[i] <= dn_cell;
        end
      end
    end
  end

  // pending words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_pend_bank <= 2'b00;
      dn_pend_valid <= 1'b0;
    end else begin
      up_pend_bank[0] <= (up_complete | merge) & ~up_addr[8];
      up_pend_bank[1] <= (up_complete | merge) & up_addr[8];
      dn_pend_valid <= dn_complete | (dn_pend_valid & ~dn_grant);
    end
  end

  assign up_pend_valid = |up_pend_bank;

  // the upward word leaves the cycle after it is loaded, so its register needs no hold
  always_ff @(posedge clk) begin
    up_pend_addr <= up_addr[7:0];
    if (ending) begin
      up_pend_data <= merged;
    end else begin
      up_pend_data <= {up_cells, up_word[5], up_word[4], up_word[3], up_word[2], up_word[1], up_word[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (dn_complete) begin
      dn_pend_addr <= dn_addr;
      dn_pend_data <= {dn_word[7], dn_word[6], dn_word[5], dn_word[4], dn_word[3], dn_word[2], dn_word[1], dn_cell};
    end
  end

  // the upward word always wins its bank; it comes at most every fourth cycle
  assign dn_grant = dn_pend_valid & ~up_pend_bank[dn_pend_addr[8]];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_write[k] = up_pend_bank[k] | (dn_grant & (dn_pend_addr[8] == 1'(k)));
    end
  end

  // macro inputs; the write data loads every cycle to keep an enable off this wide path
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      bank_wdata[k] <= up_pend_bank[k] ? up_pend_data : dn_pend_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (bank_write[j%2] && fill_buf == 1'(j/2)) begin
        macro_enable[j] <= 1'b1;
        macro_write[j] <= 1'b1;
        macro_addr[j] <= up_pend_bank[j%2] ? up_pend_addr : dn_pend_addr[7:0];
      end else begin
        macro_enable[j] <= read_enable & (drain_buf == 1'(j/2)) & (read_addr[8] == 1'(j%2));
        macro_write[j] <= 1'b0;
        macro_addr[j] <= read_addr[7:0];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_macro
    osb_sram_256x128 u_sram (
      .clk    (clk),
      .enable (macro_enable[j]),
      .write  (macro_write[j]),
      .addr   (macro_addr[j]),
      .wdata  (bank_wdata[j%2]),
      .rdata  (macro_rdata[j])
    );
  end

  // the select is decoded with the read and kept one-hot, one copy per 32-bit lane, so the buffer
  // and bank state stay off the read word's path and no select drives more than 32 gates
  always_ff @(posedge clk) begin
    if (read_enable) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int j = 0; j < 4; j++) begin
          read_select[lane][j] <= drain_buf == 1'(j/2) && read_addr[8] == 1'(j%2);
        end
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 4; j++) begin
        if (read_select[lane][j]) begin
          read_data[32*lane +: 32] = read_data[32*lane +: 32] | macro_rdata[j][32*lane +: 32];
        end
      end
    end
  end

endmodule
