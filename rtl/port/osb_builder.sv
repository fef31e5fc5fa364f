module osb_builder
  import osb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         sym_strobe,
  input  logic [7:0]   ctx_active,
  input  logic [15:0]  ctx_ptr_code,
  input  logic         sym_count_write,
  input  logic [15:0]  sym_count_wdata,
  output logic [15:0]  sym_count,
  input  logic         overrun_clear,
  output logic         building,
  output logic         overrun,
  output logic         waiting,
  input  logic         mem_req,
  input  logic         mem_write,
  input  logic         mem_zone,
  input  logic [8:0]   mem_addr,
  input  logic [127:0] mem_wdata,
  output logic         mem_ack,
  output logic [127:0] mem_rdata,
  output logic         stage_load_low,
  output logic         stage_load_high,
  output logic         cfg_block,
  output logic         fetch_req_valid,
  output logic [2:0]   fetch_req_chan,
  output logic [4:0]   fetch_req_addr,
  output logic         fetch_rel_valid,
  output logic [2:0]   fetch_rel_chan,
  input  logic         fetch_rsp_valid,
  input  logic [2:0]   fetch_rsp_chan,
  input  logic         fetch_rsp_dry,
  input  logic [63:0]  fetch_rsp_data,
  output logic         plc_req_valid,
  output logic [2:0]   plc_req_chan,
  input  logic         plc_cell_valid,
  input  logic [2:0]   plc_cell_chan,
  input  logic [31:0]  plc_cell_data,
  input  logic         buf_free,
  output logic         ctx_begin,
  output logic [2:0]   ctx_id,
  output logic         up_valid,
  input  logic         up_ready,
  output logic [31:0]  up_cells,
  output logic         up_two,
  output logic         dn_valid,
  input  logic         dn_ready,
  output logic [15:0]  dn_cell,
  output logic         ctx_end
);

  // sequencing
  logic         prep_start;
  logic         prep_done;
  logic         run_done;
  logic         busy;
  logic [3:0]   pilot_phase;
  logic         map_hold;

  // context state
  logic         restore_carry;
  logic [4:0]   restore_release_addr;
  logic [29:0]  restore_state;
  logic         save_carry;
  logic [13:0]  save_remaining;
  logic [13:0]  save_length;
  logic [1:0]   save_profile;
  logic [4:0]   release_addr;

  // pointer loading of the context
  logic [1:0]   pointer_code;
  logic [4:0]   entry_cells;

  // fetch
  logic         word_valid;
  logic [63:0]  word_data;
  logic         word_pop;
  logic [1:0]   release_add;
  logic         releases_idle;

  // class map and zones
  logic         up_request;
  logic [5:0]   up_word;
  logic         up_grant;
  logic         up_data_valid;
  logic [127:0] up_data;
  logic         down_request;
  logic [5:0]   down_word;
  logic         down_grant;
  logic         down_data_valid;
  logic [127:0] down_data;
  logic         count_done;
  logic [11:0]  data_count;
  logic         zone_write;
  logic [2:0]   zone_index;
  logic [63:0]  zone_data;
  logic         zones_done;
  logic [10:0]  zone_pair_index;
  logic [15:0]  even_load;
  logic [15:0]  odd_load;

  // plc
  logic [127:0] plc_cells;
  logic         plc_done;

  // pairs
  logic         pair_valid;
  logic [10:0]  pair_index;
  logic         pair_data_even;
  logic         pair_data_odd;
  logic [15:0]  pair_fixed_even;
  logic [15:0]  pair_fixed_odd;
  logic [15:0]  pair_first_load;
  logic [15:0]  pair_second_load;
  logic [19:0]  pair_load_sum;
  logic         pair_take;
  logic         up_done;

  // pointers
  logic         entry_push;
  logic [18:0]  entry_data;
  logic [2:0]   entry_count;
  logic         pointer_valid;
  logic [15:0]  pointer_cell;
  logic         pointer_final;
  logic         pointer_take;
  logic         down_done;

  assign prep_done = count_done && zones_done && plc_done;
  assign run_done = up_done && down_done && releases_idle;

  osb_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .sym_strobe      (sym_strobe),
    .ctx_active      (ctx_active),
    .sym_count_write (sym_count_write),
    .sym_count_wdata (sym_count_wdata),
    .overrun_clear   (overrun_clear),
    .prep_done       (prep_done),
    .buf_free        (buf_free),
    .run_done        (run_done),
    .map_hold        (map_hold),
    .sym_count       (sym_count),
    .pilot_phase     (pilot_phase),
    .building        (building),
    .overrun         (overrun),
    .busy            (busy),
    .prep_start      (prep_start),
    .ctx_begin       (ctx_begin),
    .ctx_end         (ctx_end),
    .ctx_id          (ctx_id)
  );

  osb_context_store u_context_store (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .save                 (ctx_end),
    .ctx_id               (ctx_id),
    .save_carry           (save_carry),
    .save_release_addr    (release_addr),
    .save_state           ({save_profile, save_length, save_remaining}),
    .restore_carry        (restore_carry),
    .restore_release_addr (restore_release_addr),
    .restore_state        (restore_state)
  );

  // the loading of a symbol is taken when it starts, so a CTX_CFG write applies from the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_code <= 2'd0;
    end else if (prep_start) begin
      pointer_code <= ctx_ptr_code[2*ctx_id +: 2];
    end
  end

  // C = 48 / Lp cells per entry

  always_comb begin
    case (pointer_code)
      2'd0: entry_cells = 5'd24;
      2'd1: entry_cells = 5'd12;
      2'd2: entry_cells = 5'd8;
      default: entry_cells = 5'd6;
    endcase
  end

  // answers are matched by count in request order, so their tag is not needed
  logic unused_rsp_chan;
  assign unused_rsp_chan = ^fetch_rsp_chan;

  osb_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .prep_start           (prep_start),
    .fetch_enable         (busy),
    .ctx_id               (ctx_id),
    .restore_release_addr (restore_release_addr),
    .release_addr         (release_addr),
    .release_add          (release_add),
    .releases_idle        (releases_idle),
    .waiting              (waiting),
    .fetch_req_valid      (fetch_req_valid),
    .fetch_req_chan       (fetch_req_chan),
    .fetch_req_addr       (fetch_req_addr),
    .fetch_rel_valid      (fetch_rel_valid),
    .fetch_rel_chan       (fetch_rel_chan),
    .fetch_rsp_valid      (fetch_rsp_valid),
    .fetch_rsp_dry        (fetch_rsp_dry),
    .fetch_rsp_data       (fetch_rsp_data),
    .word_pop             (word_pop),
    .word_valid           (word_valid),
    .word_data            (word_data)
  );

  osb_class_reader u_class_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .prep_start      (prep_start),
    .busy            (busy),
    .ctx_id          (ctx_id),
    .pilot_phase     (pilot_phase),
    .up_request      (up_request),
    .up_word         (up_word),
    .up_grant        (up_grant),
    .up_data_valid   (up_data_valid),
    .up_data         (up_data),
    .down_request    (down_request),
    .down_word       (down_word),
    .down_grant      (down_grant),
    .down_data_valid (down_data_valid),
    .down_data       (down_data),
    .count_done      (count_done),
    .data_count      (data_count),
    .zone_write      (zone_write),
    .zone_index      (zone_index),
    .zone_data       (zone_data),
    .zones_done      (zones_done),
    .mem_req         (mem_req),
    .mem_write       (mem_write),
    .mem_zone        (mem_zone),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .stage_load_low  (stage_load_low),
    .stage_load_high (stage_load_high),
    .cfg_block       (cfg_block),
    .map_hold        (map_hold)
  );

  osb_zone_tracker u_zone_tracker (
    .clk        (clk),
    .zone_write (zone_write),
    .zone_index (zone_index),
    .zone_data  (zone_data),
    .pair_index (zone_pair_index),
    .even_load  (even_load),
    .odd_load   (odd_load)
  );

  osb_plc_buffer u_plc_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .prep_start     (prep_start),
    .ctx_id         (ctx_id),
    .plc_req_valid  (plc_req_valid),
    .plc_req_chan   (plc_req_chan),
    .plc_cell_valid (plc_cell_valid),
    .plc_cell_chan  (plc_cell_chan),
    .plc_cell_data  (plc_cell_data),
    .plc_cells      (plc_cells),
    .plc_done       (plc_done)
  );

  osb_scanner u_scanner (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctx_begin        (ctx_begin),
    .pilot_phase      (pilot_phase),
    .word_request     (up_request),
    .word_index       (up_word),
    .word_grant       (up_grant),
    .word_valid       (up_data_valid),
    .word_data        (up_data),
    .plc_cells        (plc_cells),
    .zone_pair_index  (zone_pair_index),
    .even_load        (even_load),
    .odd_load         (odd_load),
    .pair_valid       (pair_valid),
    .pair_index       (pair_index),
    .pair_data_even   (pair_data_even),
    .pair_data_odd    (pair_data_odd),
    .pair_fixed_even  (pair_fixed_even),
    .pair_fixed_odd   (pair_fixed_odd),
    .pair_first_load  (pair_first_load),
    .pair_second_load (pair_second_load),
    .pair_load_sum    (pair_load_sum),
    .pair_take        (pair_take)
  );

  osb_bit_extractor u_bit_extractor (
    .clk               (clk),
    .rst_n             (rst_n),
    .prep_start        (prep_start),
    .restore_carry     (restore_carry),
    .restore_remaining (restore_state[13:0]),
    .restore_length    (restore_state[27:14]),
    .restore_profile   (restore_state[29:28]),
    .save_carry        (save_carry),
    .save_remaining    (save_remaining),
    .save_length       (save_length),
    .save_profile      (save_profile),
    .ctx_begin         (ctx_begin),
    .data_count        (data_count),
    .entry_cells       (entry_cells),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_pop          (word_pop),
    .pair_valid        (pair_valid),
    .pair_index        (pair_index),
    .pair_data_even    (pair_data_even),
    .pair_data_odd     (pair_data_odd),
    .pair_fixed_even   (pair_fixed_even),
    .pair_fixed_odd    (pair_fixed_odd),
    .pair_first_load   (pair_first_load),
    .pair_second_load  (pair_second_load),
    .pair_load_sum     (pair_load_sum),
    .pair_take         (pair_take),
    .up_valid          (up_valid),
    .up_ready          (up_ready),
    .up_cells          (up_cells),
    .up_two            (up_two),
    .entry_push        (entry_push),
    .entry_data        (entry_data),
    .entry_count       (entry_count),
    .release_add       (release_add),
    .up_done           (up_done)
  );

  osb_pointer_encoder u_pointer_encoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctx_begin     (ctx_begin),
    .pointer_code  (pointer_code),
    .entry_cells   (entry_cells),
    .entry_push    (entry_push),
    .entry_data    (entry_data),
    .entry_count   (entry_count),
    .pointer_valid (pointer_valid),
    .pointer_cell  (pointer_cell),
    .pointer_final (pointer_final),
    .pointer_take  (pointer_take)
  );

  osb_down_classifier u_down_classifier (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctx_begin     (ctx_begin),
    .pilot_phase   (pilot_phase),
    .word_request  (down_request),
    .word_index    (down_word),
    .word_grant    (down_grant),
    .word_valid    (down_data_valid),
    .word_data     (down_data),
    .plc_cells     (plc_cells),
    .pointer_valid (pointer_valid),
    .pointer_cell  (pointer_cell),
    .pointer_final (pointer_final),
    .pointer_take  (pointer_take),
    .dn_valid      (dn_valid),
    .dn_ready      (dn_ready),
    .dn_cell       (dn_cell),
    .down_done     (down_done)
  );

endmodule
