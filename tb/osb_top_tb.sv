module osb_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import osb_pkg::*;
  import osb_tb_pkg::*;
  import osb_model_pkg::osb_model;

  localparam int LANES = 4 * CHANNELS;
  localparam int SCAN_WIDTH = 4 * PORT_SCAN + TOP_SCAN;
  localparam int BEATS = 2048;
  localparam int SYMBOL_GOAL = 23554;
  localparam int WORKLOAD_CHANNELS = 6;
  localparam int AXI_TIMEOUT = 4000;
  localparam int ACCESS_BOUND = 2000;
  localparam int OVERRUN_HOLD = 5500;
  localparam int OVERRUN_LATE = 9000;
  localparam int OVERRUN_SEARCH = 64;
  localparam int OVERRUN_WINDOW = 16384;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] NO_RESPONSE = 2'b11;

  // register map
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONFIG = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_CREDIT_START = 16'h0010;
  localparam bit [15:0] ADDR_PLC_FREE = 16'h0100;
  localparam int R_STAGE = 'h10;
  localparam int R_CMAP_WRITE = 'h14;
  localparam int R_CMAP_READ = 'h15;
  localparam int R_ZONE_WRITE = 'h16;
  localparam int R_ZONE_READ = 'h17;
  localparam int R_STATUS = 'h18;
  localparam int R_SYMBOL_COUNT = 'h19;

  // ports of the block
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic cw_valid = 1'b0;
  logic [4:0] cw_chan = '0;
  logic [63:0] cw_data = '0;
  logic [LANES-1:0] cw_credit;

  logic [3:0] tx_valid;
  logic [3:0] tx_ready = '0;
  logic [3:0][31:0] tx_data;
  logic [3:0][2:0] tx_chan;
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

  // clocks
  real period_ns = 0.888889;
  real high_ns;
  real low_ns;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // bench state
  osb_model model;
  channel_setup setup[4][CHANNELS];
  symbol_view view;
  string test_name = "";
  int seed = 1;
  longint cycle = 0;
  int errors = 0;
  int lines_printed = 0;

  // codeword source
  bit source_on = 1'b0;
  int credits_in[LANES];
  int words_out[LANES];
  int budget[LANES];
  bit started[LANES];
  bit credit_unknown[LANES];
  bit lane_fill[LANES];
  bit core_up_driver = 1'b0;
  bit inject_armed = 1'b0;
  int inject_lane = 0;
  longint inject_cycle = 0;
  typedef struct {
    bit [4:0] chan;
    bit [63:0] data;
  } stray_word_t;
  stray_word_t stray_words[$];

  // port streams
  int ready_share[4];
  int burst_left[4];
  int stall_cycles[4];
  int beat[4];
  int symbols_expected[4];
  int symbols_done[4];
  int symbol_ctx[4];
  int symbol_errors[4];
  int port_reports[4];
  bit [15:0] expected[4][SUBCARRIERS];
  bit [15:0] received[4][SUBCARRIERS];
  bit lost[4];
  bit [15:0] model_cells[SUBCARRIERS];
  bit stalled[4];
  bit [31:0] held_data[4];
  bit [2:0] held_chan[4];
  bit held_last[4];
  longint last_beat_cycle[4];
  longint strobe_cycle = 0;
  int quiet_cycles = 0;
  int stall_limit = 40000;

  // a symbol that may take either of two contents, and the old class map for its decode
  bit either[4];
  bit either_class[4];
  bit [15:0] alternative[4][SUBCARRIERS];
  int alternative_errors[4];
  bit [1:0] either_map[4][SUBCARRIERS];

  // STATUS answers by cycle after the first strobe
  bit status_answered[OVERRUN_WINDOW];

  // PLC source
  bit [32:0] plc_queue[$];
  bit [32:0] plc_entry;
  longint plc_first_cycle = 0;

  // resets
  int reset_age = 0;
  bit reset_window = 1'b0;
  bit core_up = 1'b0;
  longint core_up_cycle = 0;

  // AXI master
  int axi_outstanding = 0;
  longint write_taken_cycle = 0;
  bit axi_ar_taken = 1'b0;
  bit [31:0] stage_shadow[4][4];
  bit stage_valid[4][4];

  // coverage of the directed content cases
  bit phase_hit[13][24];
  int meet_hit[8];
  int pad_symbols = 0;
  int pilot_inside_symbols = 0;
  int skipped_below_symbols = 0;
  int top_excluded_symbols = 0;

  // planned ends of the data region
  localparam int EDGE_CASES = 7;
  localparam int EDGE_FILL_TO_PAIR = 0;
  localparam int EDGE_END_AT_SPLIT = 1;
  localparam int EDGE_END_IN_SPLIT = 2;
  localparam int EDGE_START_BEFORE_SPLIT = 3;
  localparam int EDGE_PAD_OVER_GAP = 4;
  localparam int EDGE_START_IN_SPLIT = 5;
  localparam int EDGE_START_AT_SPLIT = 6;
  typedef struct {
    int port;
    int ctx;
    int symbol;
    int kind;
    int starts;
    int second_sc;
    int second_bit;
    int closing_sc;
    int closing_bit;
  } edge_plan_t;
  edge_plan_t edge_plans[$];
  bit edge_seen[4][EDGE_CASES];
  int context_symbols[4][CHANNELS];

  function automatic int lane_of(int port, int ctx);
    return CHANNELS * port + ctx;
  endfunction

  function automatic bit [4:0] chan_of(int port, int ctx);
    return {2'(port), 3'(ctx)};
  endfunction

  function automatic bit [15:0] part_addr(int port, int index);
    return 16'h1000 + 16'(port * 'h400) + 16'(index * 4);
  endfunction

  function automatic bit decoded(bit [15:0] addr);
    bit [15:0] a = addr & 16'hfffc;
    if (a == ADDR_ID || a == ADDR_CONFIG || a == ADDR_STATUS || a == ADDR_CREDIT_START) return 1'b1;
    if (a >= 16'h0100 && a < 16'h0180) return 1'b1;
    if (a >= 16'h1000 && a < 16'h2000) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (lines_printed < 60) begin
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
      lines_printed++;
    end
  endfunction

  function automatic void report_state();
    for (int p = 0; p < 4; p++) begin
      $display("  port %0d: symbols %0d of %0d, beat %0d, valid %b ready %b, stalls %0d",
               p, symbols_done[p], symbols_expected[p], beat[p], tx_valid[p], tx_ready[p], stall_cycles[p]);
    end
    for (int l = 0; l < LANES; l++) begin
      if (started[l]) begin
        $display("  lane %0d: credits %0d, words %0d, budget %0d", l, credits_in[l], words_out[l], budget[l]);
      end
    end
  endfunction

  function automatic void abort_run(string why);
    fail(why);
    report_state();
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic bit symbols_outstanding();
    for (int p = 0; p < 4; p++) if (symbols_done[p] < symbols_expected[p]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int active_contexts(int port);
    int n = 0;
    for (int c = 0; c < CHANNELS; c++) if (setup[port][c].active) n++;
    return n;
  endfunction

  function automatic void note_coverage(int p, int ctx);
    int load;
    int parity;
    int bit_index;
    string problem;
    view.decode(expected[p], setup[p][ctx].class_map, setup[p][ctx].pointer_code);
    problem = view.check_framing(expected[p], setup[p][ctx], 1'b1);
    if (problem != "") begin
      fail($sformatf("model symbol of port %0d context %0d disagrees with the codewords sent: %s", p, ctx, problem));
      return;
    end
    meet_hit[view.lowest_pointer % 8]++;
    if (view.has_pad) pad_symbols++;
    if (view.pilot_inside) pilot_inside_symbols++;
    if (view.skipped_below) skipped_below_symbols++;
    if (setup[p][ctx].class_map[SUBCARRIERS - 1] == CLASS_EXCLUDED && setup[p][ctx].class_map[0] == CLASS_EXCLUDED) begin
      top_excluded_symbols++;
    end
    for (int e = 1; e < view.start_sc.size(); e++) begin
      if (view.start_profile[e] != view.start_profile[e - 1] && view.end_position(e, expected[p], load, parity, bit_index)) begin
        if (load >= 1 && load <= 12) phase_hit[load][parity * load + bit_index] = 1'b1;
      end
    end
    foreach (edge_plans[i]) begin
      if (edge_plans[i].port == p && edge_plans[i].ctx == ctx && edge_plans[i].symbol == context_symbols[p][ctx]) check_edge(edge_plans[i]);
    end
    context_symbols[p][ctx]++;
  endfunction

  function automatic string edge_name(int edge_case);
    case (edge_case)
      EDGE_FILL_TO_PAIR: return "codeword filling the data region up to a pair boundary";
      EDGE_END_AT_SPLIT: return "codeword ending with the first cell of a split pair";
      EDGE_END_IN_SPLIT: return "codeword ending inside the first cell of a split pair";
      EDGE_START_BEFORE_SPLIT: return "codeword ending just below a split pair";
      EDGE_PAD_OVER_GAP: return "pad over a pair without data";
      EDGE_START_IN_SPLIT: return "codeword starting inside the first cell of a split pair";
      default: return "codeword starting at the first cell of a split pair";
    endcase
  endfunction

  // the model's pointer list must show the planned case
  function automatic void check_edge(edge_plan_t plan);
    bit match = view.start_sc.size() == plan.starts && view.start_bit[0] == 0 && view.start_sc[0] == view.data_sc[0]
                && view.closing_sc == plan.closing_sc && view.closing_bit == plan.closing_bit;
    if (match && plan.starts == 2) match = view.start_sc[1] == plan.second_sc && view.start_bit[1] == plan.second_bit;
    if (match) begin
      edge_seen[plan.port][plan.kind] = 1'b1;
    end else begin
      fail($sformatf("port %0d context %0d symbol %0d was planned as a %s, but has %0d entries closing at %0d.%0d",
                     plan.port, plan.ctx, plan.symbol, edge_name(plan.kind), view.start_sc.size(), view.closing_sc, view.closing_bit));
    end
  endfunction

  // expected and received pointer lists
  function automatic void explain_mismatch(int p, int ctx);
    symbol_view got = new();
    int first = -1;
    if (port_reports[p] > 20) return;
    port_reports[p]++;
    view.decode(expected[p], setup[p][ctx].class_map, setup[p][ctx].pointer_code);
    got.decode(received[p], setup[p][ctx].class_map, setup[p][ctx].pointer_code);
    $display("  expected: %0d data subcarriers, %0d entries, lowest pointer cell %0d, closing %0d.%0d",
             view.data_sc.size(), view.entries, view.lowest_pointer, view.closing_sc, view.closing_bit);
    $display("  received: %0d data subcarriers, %0d entries, lowest pointer cell %0d, closing %0d.%0d %s",
             got.data_sc.size(), got.entries, got.lowest_pointer, got.closing_sc, got.closing_bit, got.problem);
    for (int e = 0; e < view.start_sc.size() && e < got.start_sc.size(); e++) begin
      if (view.start_sc[e] != got.start_sc[e] || view.start_bit[e] != got.start_bit[e] || view.start_profile[e] != got.start_profile[e]) begin
        first = e;
        break;
      end
    end
    if (first >= 0) begin
      $display("  first differing entry %0d: expected %0d.%0d profile %0d, received %0d.%0d profile %0d", first,
               view.start_sc[first], view.start_bit[first], view.start_profile[first],
               got.start_sc[first], got.start_bit[first], got.start_profile[first]);
    end
    $display("  received against the codewords sent: %s", got.check_framing(received[p], setup[p][ctx], 1'b0));
  endfunction

  // the symbol that a map write met, against the old and the new content; 1 for the old
  function automatic bit settle_either(int p);
    int ctx = symbol_ctx[p];
    if (symbol_errors[p] == 0) begin
      $display("port %0d context %0d symbol %0d: built with the new map word", p, ctx, symbols_done[p]);
      model.has_alternative[p] = 1'b0;
      return 1'b0;
    end
    if (alternative_errors[p] == 0) begin
      $display("port %0d context %0d symbol %0d: built with the old map word", p, ctx, symbols_done[p]);
      model.take_alternative(p);
      expected[p] = alternative[p];
      symbol_errors[p] = 0;
      return 1'b1;
    end
    fail($sformatf("port %0d context %0d symbol %0d: %0d cells differ from the symbol of the new map word and %0d from that of the old",
                   p, ctx, symbols_done[p], symbol_errors[p], alternative_errors[p]));
    return 1'b0;
  endfunction

  // the class map before the write, for the decode of a symbol of the old content
  function automatic void swap_map(int p);
    bit [1:0] written[SUBCARRIERS];
    if (!either_class[p]) return;
    written = setup[p][symbol_ctx[p]].class_map;
    setup[p][symbol_ctx[p]].class_map = either_map[p];
    either_map[p] = written;
  endfunction

  // sampling at the rising edge
  function automatic void accept_beat(int p);
    int ctx;
    int b = beat[p];
    bit old_content = 1'b0;
    if (b == 0) begin
      if (symbols_done[p] >= symbols_expected[p]) begin
        fail($sformatf("port %0d starts a symbol (context %0d) that no strobe asked for", p, tx_chan[p]));
      end
      if (!lost[p] && !model.try_next_symbol(p, ctx, model_cells)) begin
        fail($sformatf("port %0d sends symbol %0d (context %0d) before the codeword words it needs were sent; port no longer compared",
                       p, symbols_done[p], tx_chan[p]));
        lost[p] = 1'b1;
      end
      if (lost[p]) ctx = int'(tx_chan[p]);
      expected[p] = model_cells;
      symbol_ctx[p] = ctx;
      symbol_errors[p] = 0;
      either[p] = !lost[p] && model.has_alternative[p];
      if (either[p]) alternative[p] = model.alternative_cells[p];
      alternative_errors[p] = 0;
      if (int'(tx_chan[p]) != ctx) begin
        fail($sformatf("port %0d symbol %0d: txN_chan %0d, model expects context %0d", p, symbols_done[p], tx_chan[p], ctx));
      end
    end else if (int'(tx_chan[p]) != symbol_ctx[p]) begin
      fail($sformatf("port %0d beat %0d: txN_chan changed to %0d inside a symbol", p, b, tx_chan[p]));
    end
    if (tx_last[p] !== (b == BEATS - 1)) begin
      fail($sformatf("port %0d beat %0d: txN_last is %b", p, b, tx_last[p]));
    end
    for (int h = 0; h < 2; h++) begin
      int k = 2 * b + h;
      bit [15:0] got = tx_data[p][16*h +: 16];
      received[p][k] = got;
      if (lost[p]) continue;
      if (either[p] && got !== alternative[p][k]) alternative_errors[p]++;
      if (got !== expected[p][k]) begin
        symbol_errors[p]++;
        if (!either[p] && symbol_errors[p] <= 4 && port_reports[p] < 16) begin
          port_reports[p]++;
          fail($sformatf("port %0d context %0d symbol %0d subcarrier %0d: got %04h, expected %04h",
                         p, symbol_ctx[p], symbols_done[p], k, got, expected[p][k]));
        end
      end
    end
    beat[p]++;
    if (beat[p] == BEATS) begin
      beat[p] = 0;
      if (either[p]) old_content = settle_either(p);
      if (symbol_errors[p] > 0) begin
        fail($sformatf("port %0d context %0d symbol %0d: %0d of 4096 cells differ from the model",
                       p, symbol_ctx[p], symbols_done[p], symbol_errors[p]));
        explain_mismatch(p, symbol_ctx[p]);
      end
      symbols_done[p]++;
      last_beat_cycle[p] = cycle;
      if (!lost[p]) begin
        if (old_content) swap_map(p);
        note_coverage(p, symbol_ctx[p]);
        if (old_content) swap_map(p);
      end
      either[p] = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // reset tracking
    if (!rst_n) begin
      reset_age++;
      if (reset_age > 16) reset_window = 1'b1;
      core_up = 1'b0;
    end else begin
      reset_age = 0;
      if (!core_up && plc_ready === 1'b1) begin
        core_up = 1'b1;
        core_up_cycle = cycle;
        reset_window = 1'b0;
      end
    end
    if (reset_window && !core_up) begin
      if (cw_credit !== '0) fail($sformatf("cw_credit is %h during core reset", cw_credit));
      if (tx_valid !== 4'b0) fail($sformatf("txN_valid is %b during core reset", tx_valid));
      if (plc_ready !== 1'b0) fail("plc_ready is high during core reset");
    end

    // credits
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        credits_in[l] = 0;
      end else if (core_up && cw_credit[l] === 1'b1) begin
        if (!started[l]) fail($sformatf("credit on lane %0d before its CREDIT_START bit was written", l));
        credits_in[l]++;
        if (credits_in[l] - words_out[l] > 32) fail($sformatf("lane %0d holds more than 32 credits", l));
      end else if (core_up && cw_credit[l] !== 1'b0 && !credit_unknown[l]) begin
        fail($sformatf("cw_credit[%0d] is unknown", l));
        credit_unknown[l] = 1'b1;
      end
    end

    // port streams
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        beat[p] = 0;
        stalled[p] = 1'b0;
        continue;
      end
      if (!core_up) continue;
      if ($isunknown(tx_valid[p])) abort_run($sformatf("tx%0d_valid is unknown", p));
      if (stalled[p] && (tx_valid[p] !== 1'b1 || tx_data[p] !== held_data[p] || tx_chan[p] !== held_chan[p] || tx_last[p] !== held_last[p])) begin
        fail($sformatf("port %0d changed a beat that was not yet taken (beat %0d)", p, beat[p]));
      end
      if (tx_valid[p] === 1'b1 && tx_ready[p]) begin
        accept_beat(p);
        quiet_cycles = 0;
      end
      stalled[p] = tx_valid[p] === 1'b1 && !tx_ready[p];
      if (stalled[p]) stall_cycles[p]++;
      held_data[p] = tx_data[p];
      held_chan[p] = tx_chan[p];
      held_last[p] = tx_last[p];
    end

    // PLC stream
    if (rst_n && plc_valid && plc_ready === 1'b1) begin
      plc_entry = plc_queue.pop_front();
      model.plc_word(plc_entry[31:0], plc_entry[32]);
      if (plc_first_cycle == 0) plc_first_cycle = cycle;
    end

    // progress watchdog
    if (symbols_outstanding()) begin
      quiet_cycles++;
      if (quiet_cycles > stall_limit) abort_run($sformatf("no beat for %0d cycles while symbols are due", stall_limit));
    end else begin
      quiet_cycles = 0;
    end
  end

  always @(posedge axi_clk) begin
    if (reset_window && plc_ready !== 1'b1) begin
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)) begin
        fail("the AXI4-Lite slave accepted a transfer during core reset");
      end
    end
    if (axi_rst_n && axi_outstanding == 0 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
      fail("AXI4-Lite response with no transfer outstanding");
    end
  end

  // driving at the falling edge
  function automatic bit lane_ready(int l);
    int p = l / CHANNELS;
    int c = l % CHANNELS;
    if (!(setup[p][c].active || lane_fill[l])) return 1'b0;
    if (budget[l] == 0) return 1'b0;
    return credits_in[l] - words_out[l] > 0;
  endfunction

  function automatic void send_word(int l);
    int p = l / CHANNELS;
    int c = l % CHANNELS;
    bit [63:0] word = setup[p][c].take_word();
    cw_valid = 1'b1;
    cw_chan = chan_of(p, c);
    cw_data = word;
    words_out[l]++;
    if (budget[l] > 0) budget[l]--;
    model.cw_word(cw_chan, word);
  endfunction

  function automatic void drive_codeword();
    int candidates[LANES];
    int n = 0;
    cw_valid = 1'b0;
    cw_chan = 5'($urandom);
    cw_data = {$urandom, $urandom};
    if (!rst_n) begin
      core_up_driver = 1'b0;
      for (int l = 0; l < LANES; l++) words_out[l] = 0;
      return;
    end

    // the upstream borrows a credit for a word in the first cycle after a core reset
    if (!core_up_driver && plc_ready === 1'b1) begin
      core_up_driver = 1'b1;
      if (inject_armed) begin
        inject_armed = 1'b0;
        inject_cycle = cycle + 1;
        send_word(inject_lane);
        return;
      end
    end
    if (!core_up_driver) return;

    // words the block must drop
    if (stray_words.size() > 0) begin
      stray_word_t w = stray_words.pop_front();
      cw_valid = 1'b1;
      cw_chan = w.chan;
      cw_data = w.data;
      return;
    end

    if (!source_on) return;
    for (int l = 0; l < LANES; l++) begin
      if (lane_ready(l)) begin
        candidates[n] = l;
        n++;
      end
    end
    if (n > 0) send_word(candidates[$urandom_range(n - 1)]);
  endfunction

  // random readiness with bursts
  function automatic bit next_ready(int p);
    if (ready_share[p] >= 100) return 1'b1;
    if (burst_left[p] > 0) begin
      burst_left[p]--;
      return 1'b0;
    end
    if ($urandom_range(999) == 0) burst_left[p] = $urandom_range(600, 150);
    return $urandom_range(99) < ready_share[p];
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) tx_ready[p] = next_ready(p);
    drive_codeword();
    plc_valid = plc_queue.size() > 0;
    if (plc_valid) begin
      {plc_last, plc_data} = plc_queue[0];
    end else begin
      plc_last = 1'($urandom);
      plc_data = $urandom;
    end
  end

  // AXI4-Lite master
  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, output bit [1:0] resp,
                           input bit [3:0] strb = 4'hf, input int order = 0);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int waited = 0;
    resp = NO_RESPONSE;
    @(negedge clk);
    axi_outstanding++;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;
    s_axi_bready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (aw_done && w_done && s_axi_bvalid === 1'b1) begin
        resp = s_axi_bresp;
        break;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
      if (aw_done && w_done && write_taken_cycle == 0) write_taken_cycle = cycle;
      @(negedge clk);
      if (!axi_rst_n) break;
      if (aw_done) s_axi_awvalid = 1'b0;
      else if (order == 2 && w_done) s_axi_awvalid = 1'b1;
      if (w_done) s_axi_wvalid = 1'b0;
      else if (order == 1 && aw_done) s_axi_wvalid = 1'b1;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %04h got no response", addr));
        break;
      end
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_outstanding--;
    if (resp == OKAY) model.reg_write(addr, data);
  endtask

  // A master that does not wait for a response: each write's address and data
  // are presented as soon as the beat before them on their channel is taken,
  // so the next beats wait at the slave while the write before them is served.
  task automatic axi_write_pipelined(input bit [15:0] addr[], input bit [31:0] data[],
                                     output bit [1:0] resp[]);
    int aw_taken = 0;
    int w_taken = 0;
    int answered = 0;
    int waited = 0;
    int count = addr.size();
    resp = new[count];
    foreach (resp[i]) resp[i] = NO_RESPONSE;
    @(negedge clk);
    axi_outstanding += count;
    s_axi_awaddr = addr[0];
    s_axi_wdata = data[0];
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (answered < count) begin
      @(posedge axi_clk);
      if (s_axi_bvalid === 1'b1) begin
        if (answered >= aw_taken || answered >= w_taken) begin
          fail("AXI4-Lite write response before its address and data were taken");
        end
        resp[answered] = s_axi_bresp;
        answered++;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        if (aw_taken > answered) fail($sformatf("write address %0d taken before write %0d was answered", aw_taken, answered));
        aw_taken++;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        if (w_taken > answered) fail($sformatf("write data %0d taken before write %0d was answered", w_taken, answered));
        w_taken++;
      end
      @(negedge clk);
      if (!axi_rst_n) break;
      s_axi_awvalid = aw_taken < count;
      if (aw_taken < count) s_axi_awaddr = addr[aw_taken];
      s_axi_wvalid = w_taken < count;
      if (w_taken < count) s_axi_wdata = data[w_taken];
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("pipelined AXI writes: %0d of %0d answered", answered, count));
        break;
      end
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_outstanding -= count;
    foreach (resp[i]) if (resp[i] == OKAY) model.reg_write(addr[i], data[i]);
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp);
    int waited = 0;
    resp = NO_RESPONSE;
    data = '0;
    axi_ar_taken = 1'b0;
    @(negedge clk);
    axi_outstanding++;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (axi_ar_taken && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        break;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) axi_ar_taken = 1'b1;
      @(negedge clk);
      if (!axi_rst_n) break;
      if (axi_ar_taken) s_axi_arvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %04h got no response", addr));
        break;
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_outstanding--;
  endtask

  task automatic write_reg(input bit [15:0] addr, input bit [31:0] data);
    bit [1:0] resp;
    axi_write(addr, data, resp);
    if (resp != OKAY) fail($sformatf("write of %08h to %04h answered %0d", data, addr, resp));
  endtask

  // read checked against the model
  task automatic read_reg(input bit [15:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit exact;
    bit [31:0] want;
    axi_read(addr, data, resp);
    want = model.reg_read_expect(addr, exact);
    if (resp != (decoded(addr) ? OKAY : SLVERR)) begin
      fail($sformatf("read of %04h answered %0d", addr, resp));
    end else if (exact && data !== want) begin
      fail($sformatf("read of %04h gave %08h, model expects %08h", addr, data, want));
    end
  endtask

  task automatic expect_reg(input bit [15:0] addr, input bit [31:0] want, input bit [31:0] mask = '1);
    bit [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("read of %04h gave %08h, expected %08h under mask %08h", addr, data, want, mask));
    end
  endtask

  // configuration
  task automatic set_stage(int port, bit [127:0] value, int words);
    for (int i = 0; i < words; i++) begin
      if (!stage_valid[port][i] || stage_shadow[port][i] != value[32*i +: 32]) begin
        write_reg(part_addr(port, R_STAGE + i), value[32*i +: 32]);
        stage_shadow[port][i] = value[32*i +: 32];
        stage_valid[port][i] = 1'b1;
      end
    end
  endtask

  // words of equal value share one staging write
  task automatic configure_port(int port);
    bit [127:0] values[$];
    int index[$];
    bit written[$];

    for (int c = 0; c < CHANNELS; c++) begin
      if (!setup[port][c].active) continue;
      for (int w = 0; w < 64; w++) begin
        values.push_back(setup[port][c].class_word(w));
        index.push_back(64 * c + w);
        written.push_back(1'b0);
      end
    end
    for (int i = 0; i < values.size(); i++) begin
      if (written[i]) continue;
      set_stage(port, values[i], 4);
      for (int j = i; j < values.size(); j++) begin
        if (!written[j] && values[j] == values[i]) begin
          write_reg(part_addr(port, R_CMAP_WRITE), 32'(index[j]));
          written[j] = 1'b1;
        end
      end
    end

    values.delete();
    index.delete();
    written.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!setup[port][c].active) continue;
      for (int p = 0; p < 4; p++) begin
        for (int h = 0; h < 2; h++) begin
          values.push_back({64'd0, setup[port][c].zone_word(p, h)});
          index.push_back(8 * c + 2 * p + h);
          written.push_back(1'b0);
        end
      end
    end
    for (int i = 0; i < values.size(); i++) begin
      if (written[i]) continue;
      set_stage(port, values[i], 2);
      for (int j = i; j < values.size(); j++) begin
        if (!written[j] && values[j] == values[i]) begin
          write_reg(part_addr(port, R_ZONE_WRITE), 32'(index[j]));
          written[j] = 1'b1;
        end
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      write_reg(part_addr(port, c), {29'd0, setup[port][c].pointer_code, setup[port][c].active});
    end
  endtask

  task automatic configure_all();
    for (int p = 0; p < 4; p++) configure_port(p);
  endtask

  task automatic start_credits(bit [LANES-1:0] mask);
    for (int l = 0; l < LANES; l++) if (mask[l]) started[l] = 1'b1;
    write_reg(ADDR_CREDIT_START, 32'(mask));
  endtask

  function automatic bit [LANES-1:0] used_lanes();
    bit [LANES-1:0] mask = '0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) mask[lane_of(p, c)] = setup[p][c].active || lane_fill[lane_of(p, c)];
    end
    return mask;
  endfunction

  // PLC messages
  task automatic plc_message(int port, int ctx, int words);
    plc_queue.push_back({1'b0, 27'($urandom), chan_of(port, ctx)});
    for (int i = 0; i < words; i++) plc_queue.push_back({i == words - 1, $urandom});
  endtask

  task automatic wait_plc_sent(int limit);
    int waited = 0;
    while (plc_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("PLC stream stuck with %0d words left", plc_queue.size()));
        return;
      end
    end
  endtask

  // resets and symbols
  task automatic clear_bench_state();
    for (int l = 0; l < LANES; l++) started[l] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      symbols_expected[p] = 0;
      symbols_done[p] = 0;
      lost[p] = 1'b0;
      for (int i = 0; i < 4; i++) stage_valid[p][i] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) setup[p][c].restart();
    end
    plc_queue.delete();
    plc_first_cycle = 0;
    stray_words.delete();
  endtask

  task automatic core_reset_begin();
    #(0.37 * period_ns);
    rst_n = 1'b0;
    model.core_reset();
    clear_bench_state();
  endtask

  task automatic core_reset_end();
    int waited = 0;
    #(0.61 * period_ns);
    rst_n = 1'b1;
    while (!core_up) begin
      @(negedge clk);
      waited++;
      if (waited > 200) abort_run("plc_ready never rose after the core reset");
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    model.core_reset();
    clear_bench_state();
    repeat (24) @(negedge clk);
    #(0.3 * period_ns);
    axi_rst_n = 1'b1;
    core_reset_end();
    repeat (4) @(negedge clk);
  endtask

  task automatic strobe(bit [3:0] acting = 4'hf);
    @(negedge clk);
    sym_strobe = 1'b1;
    strobe_cycle = cycle + 1;
    for (int p = 0; p < 4; p++) if (acting[p]) symbols_expected[p] += active_contexts(p);
    @(negedge clk);
    sym_strobe = 1'b0;
  endtask

  task automatic wait_ports(bit [3:0] ports, int limit);
    int waited = 0;
    forever begin
      bit done = 1'b1;
      for (int p = 0; p < 4; p++) if (ports[p] && symbols_done[p] < symbols_expected[p]) done = 1'b0;
      if (done) return;
      @(negedge clk);
      waited++;
      if (waited > limit) abort_run($sformatf("symbols of ports %b not done after %0d cycles", ports, limit));
    end
  endtask

  task automatic wait_done(int limit);
    wait_ports(4'hf, limit);
  endtask

  task automatic run_symbols(int count, int limit);
    for (int s = 0; s < count; s++) begin
      strobe();
      wait_done(limit);
    end
  endtask

  // port stalled on a spent budget
  task automatic wait_stalled(int l, int limit);
    int p = l / CHANNELS;
    int waited = 0;
    int still = 0;
    int last_beat = -1;
    while (still < 600) begin
      @(negedge clk);
      if (budget[l] == 0 && beat[p] == last_beat && !tx_valid[p]) still++;
      else still = 0;
      last_beat = beat[p];
      waited++;
      if (waited > limit) abort_run($sformatf("lane %0d never stalled its port", l));
    end
  endtask

  task automatic trickle(int l, int words);
    for (int i = 0; i < words; i++) begin
      budget[l] = budget[l] < 0 ? 1 : budget[l] + 1;
      repeat ($urandom_range(8, 1)) @(negedge clk);
    end
    budget[l] = -1;
  endtask

  // channel contexts
  function automatic channel_setup broadband(int port, int ctx);
    channel_setup s = new(port, ctx);
    s.mark(0, 147, CLASS_EXCLUDED);
    s.mark(3948, 4095, CLASS_EXCLUDED);
    s.pilots(150 + 7 * ctx, 3940, 61);
    s.mark(2040, 2047, CLASS_PLC);
    s.pointer_code = 2'(ctx);
    s.fixed_lengths = '{16200, 5940, 1120};
    s.random_share = 25;
    s.active = 1'b1;
    return s;
  endfunction

  // every subcarrier but the PLC block and the scattered pilots carries data
  function automatic channel_setup peak_load(int port, int ctx);
    channel_setup s = new(port, ctx);
    s.mark(2040, 2047, CLASS_PLC);
    s.pointer_code = 2'(ctx);
    s.length_min = 14000;
    s.active = 1'b1;
    return s;
  endfunction

  function automatic void two_loadings(channel_setup s, int first, int second);
    s.uniform_profile(0, first);
    s.uniform_profile(2, first);
    s.uniform_profile(1, second);
    s.uniform_profile(3, second);
  endfunction

  function automatic void random_loadings(channel_setup s, int load_min, int load_max);
    for (int p = 0; p < 4; p++) s.random_profile(p, load_min, load_max);
  endfunction

  // data subcarriers of a context in the symbol of count n
  function automatic bit data_cell(channel_setup s, int count, int k);
    return s.class_map[k] == CLASS_DATA && k % 128 != 8 * (count % 16);
  endfunction

  function automatic void data_layout(channel_setup s, int count, ref int data_sc[$]);
    data_sc.delete();
    for (int k = 0; k < SUBCARRIERS; k++) if (data_cell(s, count, k)) data_sc.push_back(k);
  endfunction

  // a data cell opening a pair whose second cell is data too
  function automatic bit split_at(int data_sc[$], int r);
    return data_sc[r] % 2 == 0 && data_sc[r + 1] == data_sc[r] + 1;
  endfunction

  function automatic bit gap_between(channel_setup s, int count, int low, int high);
    for (int k = low + 1; k + 1 < high; k++) begin
      if (k % 2 == 0 && !data_cell(s, count, k) && !data_cell(s, count, k + 1)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit edge_fits(channel_setup s, int count, int kind);
    int per_entry = 48 / (2 * (int'(s.pointer_code) + 1));
    int data_sc[$];
    int bound;
    data_layout(s, count, data_sc);
    bound = data_sc.size() - 2 * per_entry;
    case (kind)
      EDGE_FILL_TO_PAIR: return !split_at(data_sc, bound - 1);
      EDGE_PAD_OVER_GAP: return gap_between(s, count, data_sc[bound - per_entry], data_sc[bound - 1]);
      EDGE_START_IN_SPLIT, EDGE_START_AT_SPLIT: return split_at(data_sc, bound - per_entry - 1);
      default: return split_at(data_sc, bound - 1);
    endcase
  endfunction

  // Codeword lengths at a uniform loading of 4 that end the data region of the context's first
  // symbols in the given ways, one a symbol. The upper band edge is lowered until every case fits.
  // Only a start may leave a codeword in progress, so it can only come last.
  function automatic void plan_edges(channel_setup s, int first_count, int kinds[$]);
    int per_entry = 48 / (2 * (int'(s.pointer_code) + 1));
    int top = SUBCARRIERS - 64;
    bit fits = 1'b0;
    for (int p = 0; p < 4; p++) s.uniform_profile(p, 4);
    while (!fits && top > SUBCARRIERS - 80) begin
      s.mark(top, SUBCARRIERS - 1, CLASS_EXCLUDED);
      fits = 1'b1;
      foreach (kinds[i]) fits &= edge_fits(s, first_count + i, kinds[i]);
      top--;
    end
    if (!fits) return;

    foreach (kinds[i]) begin
      int data_sc[$];
      int bound;
      int start_bound;
      int length;
      edge_plan_t plan;
      data_layout(s, first_count + i, data_sc);
      bound = data_sc.size() - 2 * per_entry;
      start_bound = bound - per_entry;
      plan = '{port: s.port, ctx: s.ctx, symbol: i, kind: kinds[i], starts: 1, second_sc: 0, second_bit: 0,
               closing_sc: data_sc[bound], closing_bit: 0};
      case (kinds[i])
        EDGE_FILL_TO_PAIR, EDGE_END_AT_SPLIT: length = bound * 4;
        EDGE_END_IN_SPLIT: begin
          length = (bound - 1) * 4 + 1;
          plan.closing_sc = data_sc[bound - 1];
          plan.closing_bit = 1;
        end
        EDGE_START_BEFORE_SPLIT: begin
          length = (bound - 1) * 4;
          plan.closing_sc = data_sc[bound - 1];
        end
        EDGE_PAD_OVER_GAP: begin
          length = start_bound * 4 + 1;
          plan.closing_sc = data_sc[start_bound];
          plan.closing_bit = 1;
        end
        default: begin
          length = (start_bound - 1) * 4 + (kinds[i] == EDGE_START_IN_SPLIT ? 1 : 0);
          plan.starts = 2;
          plan.second_sc = data_sc[start_bound - 1];
          plan.second_bit = kinds[i] == EDGE_START_IN_SPLIT ? 1 : 0;
          plan.closing_sc = data_sc[start_bound];
        end
      endcase
      s.planned_lengths.push_back(length);
      edge_plans.push_back(plan);
    end
  endfunction

  // end of a run
  task automatic check_credits();
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int l = lane_of(p, c);
        int released = model.words_released(p, c);
        if (started[l] && credits_in[l] != 32 + released) begin
          fail($sformatf("port %0d context %0d: %0d credits returned, expected 32 + %0d released", p, c, credits_in[l], released));
        end
        if (!started[l] && credits_in[l] != 0) fail($sformatf("lane %0d returned credits without CREDIT_START", l));
      end
    end
  endtask

  // free PLC entries of every channel number, with no symbol in progress
  task automatic check_plc_free();
    for (int n = 0; n < 32; n++) expect_reg(ADDR_PLC_FREE + 16'(4 * n), model.plc_free(n / 8, n % 8));
  endtask

  task automatic finish_run();
    bit [31:0] status;
    source_on = 1'b0;
    repeat (300) @(negedge clk);
    if (symbols_outstanding()) fail("symbols still outstanding at the end");
    check_credits();
    read_reg(ADDR_STATUS, status);
    if (status[11:8] != 4'h0) fail($sformatf("STATUS.cw_overflow is %b at the end", status[11:8]));
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d symbols checked, %0d stalled cycles", p, symbols_done[p], stall_cycles[p]);
    end
    $display("%0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // six channels a port at 12 bits
  task automatic test_workload();
    int symbols = 4;
    int worst = 0;
    string load = "broadband";
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("load=%s", load));
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        setup[p][c] = load == "peak" ? peak_load(p, c) : broadband(p, c);
        if (c % 2 == 1) random_loadings(setup[p][c], 12, 12);
        setup[p][c].active = c < WORKLOAD_CHANNELS;
      end
    end
    power_up();
    configure_all();
    for (int p = 0; p < 4; p++) begin
      plc_message(p, 0, 2);
      plc_message(p, 3, 1);
    end
    wait_plc_sent(200);
    source_on = 1'b1;
    start_credits(used_lanes());
    for (int s = 0; s < symbols; s++) begin
      strobe();
      wait_done(60000);
      for (int p = 0; p < 4; p++) begin
        int span = int'(last_beat_cycle[p] - strobe_cycle);
        $display("symbol %0d port %0d: %0d cycles from the strobe to the last beat", s, p, span);
        if (s > 0 && span > worst) worst = span;
      end
    end
    $display("FIGURE symbol_cycles %0d", worst);
    if (worst > SYMBOL_GOAL) $display("symbol_cycles %0d exceeds the goal of %0d", worst, SYMBOL_GOAL);
    finish_run();
  endtask

  // back-pressure on port 1
  task automatic test_backpressure();
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        setup[p][c] = broadband(p, c);
        random_loadings(setup[p][c], 1, 12);
        setup[p][c].active = c < (p == 1 ? 4 : 2);
      end
    end
    ready_share[0] = 80;
    ready_share[1] = 45;
    ready_share[2] = 70;
    ready_share[3] = 90;
    power_up();
    configure_all();
    source_on = 1'b1;
    start_credits(used_lanes());
    run_symbols(3, 60000);
    for (int p = 0; p < 4; p++) begin
      if (stall_cycles[p] < 200) fail($sformatf("port %0d stalled only %0d cycles", p, stall_cycles[p]));
    end
    finish_run();
  endtask

  // core reset in traffic and when idle
  task automatic test_core_reset();
    bit [31:0] data;
    bit [1:0] resp;
    bit [LANES-1:0] late;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        setup[p][c] = broadband(p, c);
        random_loadings(setup[p][c], 4, 12);
        setup[p][c].active = c < (p == 3 ? 1 : 2);
      end
    end
    lane_fill[lane_of(1, 5)] = 1'b1;
    power_up();
    configure_all();
    budget[lane_of(3, 0)] = 0;
    source_on = 1'b1;
    start_credits(used_lanes());
    strobe();
    wait_ports(4'b0111, 40000);
    strobe();
    while (beat[0] < 700) @(negedge clk);

    // read in progress at the reset
    axi_ar_taken = 1'b0;
    fork
      axi_read(part_addr(1, R_SYMBOL_COUNT), data, resp);
      begin
        while (!axi_ar_taken) @(posedge axi_clk);
        core_reset_begin();
      end
    join
    if (resp == SLVERR && data == 0) $display("read in progress at the core reset: SLVERR");
    else if (resp == OKAY) $display("read in progress at the core reset: completed before it, %08h", data);
    else fail($sformatf("read in progress at the core reset answered %0d with %08h", resp, data));
    repeat (30) @(negedge clk);

    // transfers for the first cycle
    inject_lane = lane_of(0, 0);
    inject_armed = 1'b1;
    plc_message(1, 0, 2);
    budget[lane_of(3, 0)] = -1;
    late = used_lanes();
    for (int c = 0; c < CHANNELS; c++) late[lane_of(3, c)] = 1'b0;
    write_taken_cycle = 0;
    fork
      start_credits(late);
      core_reset_end();
    join
    wait_plc_sent(100);
    $display("core out of reset, first cycle %0d: codeword word at %0d, PLC header at %0d, AXI write at %0d",
             core_up_cycle, inject_cycle, plc_first_cycle, write_taken_cycle);
    if (inject_cycle != core_up_cycle) fail("the codeword word was not sent in the first cycle after the reset");
    if (plc_first_cycle != core_up_cycle) fail("the PLC header was not taken in the first cycle after the reset");

    // the first axi_clk edge after the reset is at most one clk cycle later
    if (write_taken_cycle < core_up_cycle || write_taken_cycle > core_up_cycle + 1) begin
      fail("the AXI4-Lite write waiting at the end of the reset was not taken in the first cycle");
    end
    repeat (500) @(negedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      if (credits_in[lane_of(3, c)] != 0) fail("port 3 got credits before its CREDIT_START bits");
    end
    start_credits(used_lanes() & ~late);
    configure_all();
    run_symbols(2, 40000);

    // every region full
    begin
      int waited = 0;
      bit full = 1'b0;
      bit [LANES-1:0] used = used_lanes();
      while (!full) begin
        full = 1'b1;
        for (int l = 0; l < LANES; l++) if (used[l] && credits_in[l] - words_out[l] != 0) full = 1'b0;
        @(negedge clk);
        waited++;
        if (waited > 5000) abort_run("regions never filled");
      end
    end
    repeat (50) @(negedge clk);

    // write and read waiting together at the reset, the read behind the write
    begin
      bit [1:0] write_resp;
      axi_ar_taken = 1'b0;
      fork
        axi_write(part_addr(1, 'h1f), 32'h1, write_resp);
        axi_read(part_addr(2, R_SYMBOL_COUNT), data, resp);
        begin
          while (!axi_ar_taken) @(posedge axi_clk);
          core_reset_begin();
        end
      join
      $display("write and read in progress at the core reset: answered %0d and %0d", write_resp, resp);
      if (write_resp == NO_RESPONSE) fail("the write in progress at the core reset got no response");
      if (resp == NO_RESPONSE || (resp == SLVERR && data != 0)) begin
        fail($sformatf("the read waiting at the core reset answered %0d with %08h", resp, data));
      end
    end
    repeat (30) @(negedge clk);
    core_reset_end();
    expect_reg(ADDR_CREDIT_START, 0);
    start_credits(used_lanes());
    configure_all();
    run_symbols(2, 40000);
    finish_run();
  endtask

  // AXI reset
  task automatic test_axi_reset();
    bit [31:0] data;
    bit [1:0] resp;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        setup[p][c] = broadband(p, c);
        random_loadings(setup[p][c], 2, 12);
        setup[p][c].active = c < 2;
      end
    end
    power_up();
    configure_all();
    source_on = 1'b1;
    start_credits(used_lanes());
    strobe();
    repeat (1500) @(negedge clk);

    for (int round = 0; round < 2; round++) begin
      axi_ar_taken = 1'b0;
      fork
        axi_read(part_addr(2, R_SYMBOL_COUNT), data, resp);
        begin
          while (!axi_ar_taken) @(posedge axi_clk);
          #(0.2 * period_ns);
          axi_rst_n = 1'b0;
        end
      join
      if (resp != NO_RESPONSE) $display("read completed before the AXI reset took effect");
      repeat (7) @(negedge clk);
      axi_rst_n = 1'b1;
      write_reg(part_addr(3, R_STAGE + round), 32'h5a00_0000 + round);
      expect_reg(part_addr(3, R_STAGE + round), 32'h5a00_0000 + round);
      expect_reg(ADDR_ID, 32'h4f53_4201);
      if (round == 0) wait_done(40000);
    end
    stage_valid[3][0] = 1'b0;
    stage_valid[3][1] = 1'b0;

    // idle AXI reset
    #(0.3 * period_ns);
    axi_rst_n = 1'b0;
    repeat (5) @(negedge clk);
    axi_rst_n = 1'b1;
    read_reg(part_addr(2, R_SYMBOL_COUNT), data);
    run_symbols(2, 40000);
    finish_run();
  endtask

  // directed symbol content
  task automatic test_content();
    int symbols = 3;
    int pair_loads[4] = '{12, 11, 8, 2};
    void'($value$plusargs("symbols=%d", symbols));

    // port 0: pair phases of codeword ends
    for (int c = 0; c < CHANNELS; c++) begin
      channel_setup s = new(0, c);
      s.mark(0, 39, CLASS_EXCLUDED);
      s.mark(4056, 4095, CLASS_EXCLUDED);
      s.pilots(300 + c, 3900, 97);
      s.mark(1000, 1007, CLASS_PLC);
      s.length_min = 64;
      s.length_max = 400;
      s.fixed_lengths = '{16200, 5940};
      s.random_share = 97;
      s.pointer_code = 2'(3 - c % 4);
      s.active = 1'b1;
      setup[0][c] = s;
    end
    two_loadings(setup[0][0], 12, 11);
    two_loadings(setup[0][1], 8, 2);
    two_loadings(setup[0][2], 11, 12);
    two_loadings(setup[0][3], 2, 8);
    two_loadings(setup[0][4], 12, 8);
    two_loadings(setup[0][5], 11, 2);

    // port 1: pointer region and excluded bands
    for (int c = 0; c < CHANNELS; c++) begin
      channel_setup s = new(1, c);
      random_loadings(s, 1, 12);
      s.length_min = 64;
      s.length_max = 3000;
      s.fixed_lengths = '{16200, 1120};
      s.random_share = 70;
      s.pointer_code = 2'(c % 4);
      s.active = 1'b1;
      setup[1][c] = s;
    end
    setup[1][0].mark(0, 199, CLASS_EXCLUDED);
    setup[1][0].mark(3968, 4095, CLASS_EXCLUDED);
    setup[1][0].mark(2000, 2007, CLASS_PLC);
    setup[1][1].mark(0, 3, CLASS_EXCLUDED);
    setup[1][1].mark(4000, 4095, CLASS_EXCLUDED);
    setup[1][1].pilots(3000, 3999, 3);
    setup[1][1].mark(500, 507, CLASS_PLC);
    setup[1][2].mark(3900, 4095, CLASS_EXCLUDED);
    setup[1][2].mark(1200, 1263, CLASS_EXCLUDED);
    setup[1][2].pilots(2500, 3899, 2);
    setup[1][3].mark(0, 63, CLASS_EXCLUDED);
    setup[1][3].mark(1500, 1700, CLASS_EXCLUDED);
    setup[1][3].mark(4032, 4095, CLASS_EXCLUDED);
    setup[1][4].pilots(1, 4095, 5);
    setup[1][4].mark(3000, 3007, CLASS_PLC);
    setup[1][5].mark(0, 99, CLASS_EXCLUDED);
    setup[1][5].mark(3996, 4095, CLASS_EXCLUDED);
    setup[1][5].pilots(3400, 3995, 2);
    setup[1][5].mark(3100, 3107, CLASS_PLC);
    setup[1][0].pointer_code = 2'd0;
    setup[1][5].pointer_code = 2'd0;

    // port 2: pair phases, pad, wrapping count
    for (int c = 0; c < CHANNELS; c++) begin
      channel_setup s = new(2, c);
      s.mark(0, 19 + 3 * c, CLASS_EXCLUDED);
      s.mark(4070 - 5 * c, 4095, CLASS_EXCLUDED);
      s.pilots(100 + c, 4000, 37 + 2 * c);
      s.mark(1500 + 100 * c, 1507 + 100 * c, CLASS_PLC);
      s.length_min = 64;
      s.length_max = 600;
      s.pointer_code = c % 2 == 0 ? 2'd0 : 2'($urandom_range(3));
      s.active = 1'b1;
      setup[2][c] = s;
    end
    two_loadings(setup[2][0], 12, 11);
    two_loadings(setup[2][1], 8, 2);
    two_loadings(setup[2][2], 11, 12);
    two_loadings(setup[2][3], 2, 8);
    two_loadings(setup[2][4], 12, 2);
    two_loadings(setup[2][5], 11, 8);

    // port 3: mixed lengths and zones
    for (int c = 0; c < CHANNELS; c++) begin
      channel_setup s = broadband(3, c);
      random_loadings(s, 1 + c, 12);
      if (c == 2) s.mark(2040, 2047, CLASS_DATA);
      setup[3][c] = s;
    end

    // ends of the data region on the last two contexts of ports 2 and 0, below a narrow band edge
    begin
      int data_sc[$];
      int gap;
      setup[2][CHANNELS - 2].pointer_code = 2'd3;
      setup[2][CHANNELS - 1].pointer_code = 2'd1;
      setup[0][CHANNELS - 2].pointer_code = 2'd2;
      setup[0][CHANNELS - 1].pointer_code = 2'd0;
      setup[0][CHANNELS - 1].mark(SUBCARRIERS - 64, SUBCARRIERS - 1, CLASS_EXCLUDED);
      data_layout(setup[0][CHANNELS - 1], 0, data_sc);
      gap = data_sc[data_sc.size() - 66] & ~1;
      setup[0][CHANNELS - 1].mark(gap, gap + 1, CLASS_EXCLUDED);
      plan_edges(setup[2][CHANNELS - 2], 14, '{EDGE_FILL_TO_PAIR});
      plan_edges(setup[2][CHANNELS - 1], 14, '{EDGE_END_AT_SPLIT, EDGE_END_IN_SPLIT, EDGE_START_IN_SPLIT});
      plan_edges(setup[0][CHANNELS - 2], 0, '{EDGE_START_BEFORE_SPLIT, EDGE_START_AT_SPLIT});
      plan_edges(setup[0][CHANNELS - 1], 0, '{EDGE_PAD_OVER_GAP});
    end

    power_up();
    configure_all();
    write_reg(part_addr(2, R_SYMBOL_COUNT), 14);
    write_reg(part_addr(3, R_SYMBOL_COUNT), 32'hfffe);
    for (int c = 0; c < CHANNELS; c++) plc_message(3, c, 1 + c % 3);
    wait_plc_sent(200);
    source_on = 1'b1;
    start_credits(used_lanes());
    run_symbols(symbols, 60000);

    foreach (pair_loads[i]) begin
      int load = pair_loads[i];
      string missing = "";
      for (int phase = 0; phase < 2 * load; phase++) begin
        if (!phase_hit[load][phase]) missing = {missing, $sformatf(" %0d", phase)};
      end
      if (missing != "") fail($sformatf("no codeword end with a profile change at loading %0d, pair bits%s", load, missing));
    end
    for (int m = 0; m < 8; m++) begin
      if (meet_hit[m] == 0) fail($sformatf("the meeting point never fell at cell %0d of a buffer word", m));
    end
    $display("meeting point by cell of word: %0d %0d %0d %0d %0d %0d %0d %0d",
             meet_hit[0], meet_hit[1], meet_hit[2], meet_hit[3], meet_hit[4], meet_hit[5], meet_hit[6], meet_hit[7]);
    $display("symbols with pad %0d, scattered pilot among pointers %0d, skipped subcarrier below pointers %0d, excluded at both ends %0d",
             pad_symbols, pilot_inside_symbols, skipped_below_symbols, top_excluded_symbols);
    if (pad_symbols == 0) fail("no codeword had to wait for lack of pointer room");
    if (pilot_inside_symbols == 0) fail("no scattered pilot inside a pointer region");
    if (skipped_below_symbols == 0) fail("no skipped subcarrier just below a pointer region");
    if (top_excluded_symbols == 0) fail("no symbol with excluded bands at both ends");
    for (int e = 0; e < EDGE_CASES; e++) begin
      if (!edge_seen[0][e] && !edge_seen[2][e]) fail($sformatf("no symbol with a %s", edge_name(e)));
    end
    if (!edge_seen[2][EDGE_FILL_TO_PAIR]) fail($sformatf("no symbol of port 2 with a %s", edge_name(EDGE_FILL_TO_PAIR)));
    finish_run();
  endtask

  // context switches and a dry queue
  task automatic test_flow();
    int dry = lane_of(2, 1);
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        setup[p][c] = broadband(p, c);
        if (p == 2) random_loadings(setup[p][c], 6, 12);
        setup[p][c].active = c < (p < 2 ? 4 : p == 2 ? 3 : 2);
      end
    end
    power_up();
    configure_all();
    source_on = 1'b1;
    start_credits(used_lanes());
    run_symbols(1, 60000);

    budget[dry] = 100;
    strobe();
    wait_stalled(dry, 30000);
    expect_reg(part_addr(2, R_STATUS), 32'h5, 32'h5);
    expect_reg(ADDR_STATUS, 32'h4, 32'h4);
    wait_ports(4'b1011, 40000);
    repeat (2000) @(negedge clk);
    if (beat[2] != 0 || symbols_done[2] != symbols_expected[2] - 2) begin
      fail($sformatf("port 2 moved while its queue was dry (symbols %0d, beat %0d)", symbols_done[2], beat[2]));
    end
    trickle(dry, 300);
    wait_done(60000);
    run_symbols(2, 60000);

    // every port dry at its second context
    for (int p = 0; p < 4; p++) budget[lane_of(p, 1)] = 40 + 20 * p;
    strobe();
    for (int p = 0; p < 4; p++) wait_stalled(lane_of(p, 1), 30000);
    for (int p = 0; p < 4; p++) expect_reg(part_addr(p, R_STATUS), 32'h5, 32'h7);
    expect_reg(ADDR_STATUS, 32'h0f, 32'hff);
    fork
      trickle(lane_of(0, 1), 200);
      trickle(lane_of(1, 1), 200);
      trickle(lane_of(2, 1), 200);
      trickle(lane_of(3, 1), 200);
    join
    wait_done(60000);
    repeat (500) @(negedge clk);
    for (int p = 0; p < 4; p++) expect_reg(part_addr(p, R_STATUS), 32'h0, 32'h7);
    expect_reg(ADDR_STATUS, 32'h0, 32'hff);
    finish_run();
  endtask

  // PLC bands and regions
  task automatic test_plc();
    bit [31:0] data;
    int stuck = lane_of(1, 0);
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        setup[p][c] = broadband(p, c);
        random_loadings(setup[p][c], 2, 12);
        setup[p][c].mark(2040, 2047, CLASS_DATA);
        setup[p][c].mark(2600 + 16 * c, 2607 + 16 * c, CLASS_PLC);
        setup[p][c].active = c < 2;
      end
    end
    power_up();
    configure_all();
    budget[stuck] = 0;
    source_on = 1'b1;
    start_credits(used_lanes());

    // one full region among free ones
    plc_message(2, 1, 8);
    wait_plc_sent(100);
    expect_reg(ADDR_PLC_FREE + 16'(4 * 17), 0);
    plc_message(0, 0, 3);
    plc_message(3, 1, 2);
    plc_message(1, 0, 1);
    plc_message(1, 1, 4);
    wait_plc_sent(100);
    expect_reg(ADDR_PLC_FREE + 16'(4 * 0), 5);
    expect_reg(ADDR_PLC_FREE + 16'(4 * 25), 6);
    expect_reg(ADDR_PLC_FREE + 16'(4 * 8), 7);
    expect_reg(ADDR_PLC_FREE + 16'(4 * 9), 4);
    expect_reg(ADDR_PLC_FREE + 16'(4 * 17), 0);

    // payload for the full region
    plc_message(2, 1, 1);
    repeat (60) @(negedge clk);
    if (plc_queue.size() != 1 || plc_ready !== 1'b0) fail("a payload word for a full PLC region was taken or plc_ready stayed high");

    strobe();
    wait_ports(4'b1101, 40000);
    if (symbols_done[1] != 0 || beat[1] != 0) fail("port 1 sent data with an empty codeword queue");
    budget[stuck] = -1;
    wait_done(40000);
    run_symbols(2, 40000);
    wait_plc_sent(100);
    for (int c = 0; c < 32; c++) begin
      read_reg(ADDR_PLC_FREE + 16'(4 * c), data);
      if (data > 8) fail($sformatf("PLC_FREE[%0d] reads %0d", c, data));
    end

    // Payload for the second contexts is staged while the first contexts' blocks are read, from
    // a later cycle each time. Their own blocks are asked for only once the first contexts are built.
    for (int delay = 0; delay < 4; delay++) begin
      for (int p = 0; p < 4; p++) if (model.plc_free(p, 0) > 1) plc_message(p, 0, 1);
      wait_plc_sent(100);
      fork
        strobe();
        begin
          repeat (4 * delay) @(negedge clk);
          for (int p = 0; p < 4; p++) begin
            int room = model.plc_free(p, 1) - 1;
            if (room > 0) plc_message(p, 1, room > 3 ? 3 : room);
          end
        end
      join
      wait_done(40000);
    end
    wait_plc_sent(100);
    check_plc_free();
    finish_run();
  endtask

  // strobes during a stalled symbol
  task automatic test_overrun();
    int stuck = lane_of(2, 1);
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        setup[p][c] = broadband(p, c);
        random_loadings(setup[p][c], 2, 10);
        setup[p][c].active = c < 2;
      end
    end
    power_up();
    configure_all();
    source_on = 1'b1;
    start_credits(used_lanes());
    run_symbols(1, 40000);

    budget[stuck] = 60;
    strobe();
    wait_ports(4'b1011, 40000);
    wait_stalled(stuck, 30000);
    expect_reg(ADDR_STATUS, 32'h4, 32'hff);
    strobe(4'b1111);
    wait_ports(4'b1011, 40000);
    expect_reg(ADDR_STATUS, 32'h44, 32'hff);
    expect_reg(part_addr(2, R_STATUS), 32'h7, 32'h7);
    strobe(4'b1011);
    wait_ports(4'b1011, 40000);
    write_reg(part_addr(2, R_STATUS), 32'h0);
    expect_reg(part_addr(2, R_STATUS), 32'h2, 32'h2);
    budget[stuck] = -1;
    wait_done(40000);
    repeat (3000) @(negedge clk);
    expect_reg(ADDR_STATUS, 32'h40, 32'hff);
    write_reg(part_addr(2, R_STATUS), 32'h2);
    expect_reg(part_addr(2, R_STATUS), 32'h0, 32'h3);
    expect_reg(ADDR_STATUS, 32'h0, 32'hff);
    run_symbols(1, 40000);
    finish_run();
  endtask

  // every context of every port as a channel
  task automatic test_contexts();
    bit [31:0] data;
    int high = CHANNELS - 1;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        channel_setup s = broadband(p, c);
        random_loadings(s, 1 + (c + p) % 8, 12);
        s.mark(2040, 2047, CLASS_DATA);
        s.mark(400 + 432 * c, 407 + 432 * c, CLASS_PLC);
        s.pointer_code = 2'(c + p);
        s.length_max = 5000;
        s.fixed_lengths = '{16200, 1120};
        s.random_share = 60;
        setup[p][c] = s;
      end
    end
    power_up();
    configure_all();
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 8; c++) read_reg(part_addr(p, c), data);
    end

    // two PLC words for each channel, so that every region holds more than its first entry
    for (int p = 0; p < 4; p++) for (int c = 0; c < CHANNELS; c++) plc_message(p, c, 2 + (c == high));
    wait_plc_sent(400);
    check_plc_free();

    source_on = 1'b1;
    start_credits(used_lanes());
    expect_reg(ADDR_CREDIT_START, 32'(used_lanes()));
    run_symbols(2, 80000);
    check_plc_free();

    // odd contexts alone, then the highest alone
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        setup[p][c].active = c % 2 == 1;
        write_reg(part_addr(p, c), {29'd0, setup[p][c].pointer_code, setup[p][c].active});
      end
    end
    run_symbols(2, 60000);
    check_plc_free();
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        setup[p][c].active = c == high;
        write_reg(part_addr(p, c), {29'd0, setup[p][c].pointer_code, setup[p][c].active});
      end
    end
    run_symbols(2, 40000);
    check_plc_free();
    finish_run();
  endtask

  // register behaviour
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] value;
    bit [1:0] resp;
    bit [15:0] bad[8] = '{16'h000c, 16'h0014, 16'h00fc, 16'h0180, 16'h0ffc, 16'h2000, 16'h8000, 16'hfffc};
    int indices[10] = '{0, 1, 5, 7, 'h08, 'h0f, 'h13, 'h18, 'h19, 'hff};
    int high = CHANNELS - 1;
    bit [LANES-1:0] full_lanes = (LANES'(1) << lane_of(0, 3)) | (LANES'(1) << lane_of(1, high)) | (LANES'(1) << lane_of(2, high));
    bit [LANES-1:0] second_start = (LANES'(1) << lane_of(1, high)) | (LANES'(1) << lane_of(2, high)) | (LANES'(1) << (LANES - 1));

    for (int p = 0; p < 4; p++) for (int c = 0; c < CHANNELS; c++) setup[p][c] = broadband(p, c);
    for (int p = 0; p < 4; p++) for (int c = 0; c < CHANNELS; c++) setup[p][c].active = 1'b0;
    power_up();

    // reset values
    expect_reg(ADDR_ID, 32'h4f53_4201);
    expect_reg(ADDR_CONFIG, {24'd0, 4'd4, 4'(CHANNELS)});
    expect_reg(ADDR_STATUS, 0);
    expect_reg(ADDR_CREDIT_START, 0);
    for (int c = 0; c < 32; c++) expect_reg(ADDR_PLC_FREE + 16'(4 * c), (c % 8) < CHANNELS ? 8 : 0);
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 8; r++) expect_reg(part_addr(p, r), 0);
      for (int r = 'h10; r < 'h18; r++) read_reg(part_addr(p, r), data);
      expect_reg(part_addr(p, R_STATUS), 0);
      expect_reg(part_addr(p, R_SYMBOL_COUNT), 0);
      for (int r = 'h1a; r < 'h100; r += 'h1b) expect_reg(part_addr(p, r), 0);
    end

    // read-back in every AW and W order
    for (int p = 0; p < 4; p++) begin
      foreach (indices[i]) begin
        value = $urandom;
        axi_write(part_addr(p, indices[i]), value, resp, 4'hf, i % 3);
        if (resp != OKAY) fail($sformatf("write to partition %0d index %0h answered %0d", p, indices[i], resp));
        read_reg(part_addr(p, indices[i]), data);
      end
      for (int i = 0; i < 4; i++) begin
        value = $urandom;
        write_reg(part_addr(p, R_STAGE + i), value);
        expect_reg(part_addr(p, R_STAGE + i), value);
      end
      write_reg(part_addr(p, R_SYMBOL_COUNT), 32'h1234_0000 | 32'(p));
      expect_reg(part_addr(p, R_SYMBOL_COUNT), 32'(p), 32'hffff);
    end
    expect_reg(ADDR_ID | 16'h3, 32'h4f53_4201);
    write_reg(part_addr(1, 2) | 16'h2, 32'h5);
    expect_reg(part_addr(1, 2), 32'h5, 32'h7);

    // CTX_CFG of all eight contexts, each with its own value
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 8; c++) write_reg(part_addr(p, c), 32'hffff_fff8 | 32'((c + p) % 8));
      for (int c = 0; c < 8; c++) expect_reg(part_addr(p, c), c < CHANNELS ? 32'((c + p) % 8) : 0);
      for (int c = 0; c < 8; c++) write_reg(part_addr(p, c), 0);
    end

    // partial strobes
    axi_write(part_addr(0, R_STAGE), 32'hdead_beef, resp, 4'b0111);
    if (resp != SLVERR) fail("partial wstrb was not answered SLVERR");
    axi_write(part_addr(0, R_STAGE), 32'hdead_beef, resp, 4'b0000);
    if (resp != SLVERR) fail("empty wstrb was not answered SLVERR");
    read_reg(part_addr(0, R_STAGE), data);
    if (data == 32'hdead_beef) fail("a write with a partial strobe changed STAGE[0]");

    // undecoded addresses
    foreach (bad[i]) begin
      axi_read(bad[i], data, resp);
      if (resp != SLVERR || data != 0) fail($sformatf("read of undecoded %04h answered %0d with %08h", bad[i], resp, data));
      axi_write(bad[i], 32'hffff_ffff, resp);
      if (resp != SLVERR) fail($sformatf("write to undecoded %04h answered %0d", bad[i], resp));
    end

    // write and read together
    begin
      bit [31:0] read_data;
      bit [1:0] read_resp;
      value = $urandom;
      fork
        axi_write(part_addr(1, R_STAGE + 2), value, resp);
        axi_read(part_addr(1, R_STAGE + 2), read_data, read_resp);
      join
      if (resp != OKAY || read_resp != OKAY || read_data != value) begin
        fail($sformatf("write and read together: read %08h after writing %08h", read_data, value));
      end
    end

    // writes issued without waiting for responses: each write's address and
    // data wait at the slave while the write before them is served, and every
    // STAGE word must hold its own write's data
    for (int p = 0; p < 4; p++) begin
      bit [15:0] addrs[] = new[4];
      bit [31:0] values[] = new[4];
      bit [1:0] resps[];
      for (int i = 0; i < 4; i++) begin
        addrs[i] = part_addr(p, R_STAGE + i);
        values[i] = ($urandom & 32'hffff_fffc) | 32'(i);
      end
      axi_write_pipelined(addrs, values, resps);
      foreach (resps[i]) begin
        if (resps[i] != OKAY) fail($sformatf("pipelined write %0d to partition %0d answered %0d", i, p, resps[i]));
      end
      for (int i = 0; i < 4; i++) expect_reg(addrs[i], values[i]);
      for (int i = 0; i < 4; i++) stage_valid[p][i] = 1'b0;
    end

    // class-map and zone round trips, which reach all eight contexts whatever CHANNELS is
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 8; c++) begin
        bit [127:0] word = {$urandom, $urandom, $urandom, $urandom};
        int cmap_index = 64 * c + $urandom_range(63);
        int zone_index = 8 * c + $urandom_range(7);
        for (int i = 0; i < 4; i++) write_reg(part_addr(p, R_STAGE + i), word[32*i +: 32]);
        write_reg(part_addr(p, R_CMAP_WRITE), cmap_index);
        for (int i = 0; i < 4; i++) write_reg(part_addr(p, R_STAGE + i), ~word[32*i +: 32]);
        write_reg(part_addr(p, R_ZONE_WRITE), zone_index);
        for (int i = 0; i < 4; i++) write_reg(part_addr(p, R_STAGE + i), 0);
        write_reg(part_addr(p, R_CMAP_READ), cmap_index);
        for (int i = 0; i < 4; i++) expect_reg(part_addr(p, R_STAGE + i), word[32*i +: 32]);
        write_reg(part_addr(p, R_ZONE_READ), zone_index);
        expect_reg(part_addr(p, R_STAGE), ~word[31:0], zone_index % 2 == 0 ? 32'hffff_f000 : 32'hffff_ffff);
        expect_reg(part_addr(p, R_STAGE + 1), ~word[63:32]);
      end
      for (int i = 0; i < 4; i++) stage_valid[p][i] = 1'b0;
    end

    // CREDIT_START as W1S
    start_credits(LANES'(1) << 3);
    expect_reg(ADDR_CREDIT_START, 32'(1) << 3);
    start_credits(second_start);
    write_reg(ADDR_CREDIT_START, 0);
    expect_reg(ADDR_CREDIT_START, (32'(1) << 3) | 32'(second_start));
    repeat (100) @(negedge clk);
    foreach (credits_in[l]) begin
      bit wanted = l == 3 || second_start[l];
      if (credits_in[l] != (wanted ? 32 : 0)) fail($sformatf("lane %0d got %0d initial credits", l, credits_in[l]));
    end

    // cw_overflow from contexts beyond CHANNELS, where there are any
    if (CHANNELS < 8) begin
      stray_words.push_back('{chan: chan_of(2, CHANNELS), data: 64'h0});
      stray_words.push_back('{chan: chan_of(1, 7), data: 64'h0});
      repeat (40) @(negedge clk);
      expect_reg(ADDR_STATUS, 32'h600, 32'h1f00);
      write_reg(ADDR_STATUS, 32'h600);
      expect_reg(ADDR_STATUS, 32'h0, 32'h1f00);
    end

    // cw_overflow from full regions, the highest context among them
    for (int l = 0; l < LANES; l++) if (full_lanes[l]) lane_fill[l] = 1'b1;
    source_on = 1'b1;
    for (int l = 0; l < LANES; l++) while (full_lanes[l] && words_out[l] < 32) @(negedge clk);
    repeat (50) @(negedge clk);
    expect_reg(ADDR_STATUS, 32'h0, 32'h1f00);
    stray_words.push_back('{chan: chan_of(2, high), data: 64'h0});
    stray_words.push_back('{chan: chan_of(1, high), data: 64'hffff_ffff_ffff_ffff});
    repeat (40) @(negedge clk);
    expect_reg(ADDR_STATUS, 32'h600, 32'h1f00);
    expect_reg(ADDR_STATUS, 32'h600, 32'h1f00);
    write_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_STATUS, 32'h600, 32'h1f00);
    write_reg(ADDR_STATUS, 32'h400);
    expect_reg(ADDR_STATUS, 32'h200, 32'h1f00);
    write_reg(ADDR_STATUS, 32'h200);
    expect_reg(ADDR_STATUS, 32'h0, 32'h1f00);
    stray_words.push_back('{chan: chan_of(0, 3), data: 64'hffff_ffff_ffff_ffff});
    repeat (40) @(negedge clk);
    expect_reg(ADDR_STATUS, 32'h100, 32'h1f00);
    write_reg(ADDR_STATUS, 32'h100);
    expect_reg(ADDR_STATUS, 32'h0, 32'h1f00);

    // PLC for the highest context is kept, and beyond CHANNELS dropped
    plc_message(1, high, 2);
    wait_plc_sent(100);
    repeat (20) @(negedge clk);
    expect_reg(ADDR_PLC_FREE + 16'(4 * (8 + high)), 6);
    expect_reg(ADDR_STATUS, 32'h0, 32'h1f00);
    if (CHANNELS < 8) begin
      plc_message(1, 7, 2);
      wait_plc_sent(100);
      repeat (20) @(negedge clk);
      expect_reg(ADDR_PLC_FREE + 16'(4 * 15), 0);
      expect_reg(ADDR_STATUS, 32'h1000, 32'h1f00);
      write_reg(ADDR_STATUS, 32'h1000);
      expect_reg(ADDR_STATUS, 32'h0, 32'h1f00);
    end

    // dropped words absent from the symbols
    for (int l = 0; l < LANES; l++) begin
      int p = l / CHANNELS;
      int c = l % CHANNELS;
      if (!full_lanes[l]) continue;
      lane_fill[l] = 1'b0;
      setup[p][c].active = 1'b1;
      random_loadings(setup[p][c], 3, 12);
      configure_port(p);
    end
    read_reg(part_addr(0, R_SYMBOL_COUNT), data);
    run_symbols(2, 40000);
    expect_reg(part_addr(0, R_SYMBOL_COUNT), (data + 2) & 32'hffff, 32'hffff);
    finish_run();
  endtask

  // map writes during a build
  // A map word written while its context's symbol may be in build gives that one symbol
  // either content, so the model builds both and the bench keeps the one that was sent.
  function automatic void arm_class_word(int port, int ctx, int w, bit [127:0] value);
    either_class[port] = 1'b1;
    either_map[port] = setup[port][ctx].class_map;
    for (int j = 0; j < 64; j++) setup[port][ctx].class_map[64 * w + j] = value[2 * j +: 2];
    model.allow_either(port, ctx, 1'b0, w, value);
  endfunction

  function automatic void arm_zone_word(int port, int ctx, int profile, int h, bit [63:0] value);
    either_class[port] = 1'b0;
    for (int z = 0; z < 4; z++) setup[port][ctx].zone[profile][4 * h + z] = value[16 * z +: 16];
    model.allow_either(port, ctx, 1'b1, 2 * profile + h, {64'd0, value});
  endfunction

  // A map write and a second access, each to be answered within ACCESS_BOUND cycles. A
  // read is offered just after the write, and a write once the first has been answered.
  // Past the bound the held lane or port is let go, so that a held access can still end,
  // and with nothing to let go the run stops.
  function automatic bit overdue(longint offered, int taken);
    return offered >= 0 && taken < 0 && cycle - offered > ACCESS_BOUND;
  endfunction

  task automatic bounded_pair(input string what, input bit [15:0] write_addr, input bit [31:0] write_data,
                              input bit second_write, input bit [15:0] second_addr, input bit [31:0] second_data,
                              input int release_lane, input int release_port);
    longint offered[2] = '{cycle, -1};
    int taken[2] = '{-1, -1};
    bit [1:0] resp;
    bit [1:0] second_resp = OKAY;
    bit [31:0] data;
    fork
      begin
        axi_write(write_addr, write_data, resp);
        taken[0] = int'(cycle - offered[0]);
      end
      begin
        if (second_write) while (taken[0] < 0) @(negedge clk);
        else repeat (4) @(negedge clk);
        offered[1] = cycle;
        if (second_write) axi_write(second_addr, second_data, second_resp);
        else read_reg(second_addr, data);
        taken[1] = int'(cycle - offered[1]);
      end
      begin
        while ((taken[0] < 0 || taken[1] < 0) && !overdue(offered[0], taken[0]) && !overdue(offered[1], taken[1])) @(negedge clk);
        if (taken[0] < 0 || taken[1] < 0) begin
          string held = taken[0] < 0 ? "map write" : "access after the map write";
          if (release_lane < 0 && release_port < 0) begin
            abort_run($sformatf("%s: %0s not answered within %0d cycles", what, held, ACCESS_BOUND));
          end else begin
            $display("%s: %0s not answered within %0d cycles, traffic let go", what, held, ACCESS_BOUND);
            if (release_lane >= 0) budget[release_lane] = -1;
            if (release_port >= 0) ready_share[release_port] = 100;
          end
        end
      end
    join
    $display("%s: map write answered after %0d cycles, the access after it after %0d", what, taken[0], taken[1]);
    if (taken[0] > ACCESS_BOUND) fail($sformatf("%s: map write answered after %0d cycles, above %0d", what, taken[0], ACCESS_BOUND));
    if (taken[1] > ACCESS_BOUND) fail($sformatf("%s: access after the map write answered after %0d cycles, above %0d", what, taken[1], ACCESS_BOUND));
    if (resp != OKAY) fail($sformatf("%s: map write answered %0d", what, resp));
    if (second_resp != OKAY) fail($sformatf("%s: write after the map write answered %0d", what, second_resp));
  endtask

  // the written word read back through STAGE
  task automatic expect_map_word(int port, int command, int index, bit [127:0] value, int words);
    write_reg(part_addr(port, command), index);
    for (int i = 0; i < 4; i++) stage_valid[port][i] = 1'b0;
    for (int i = 0; i < words; i++) expect_reg(part_addr(port, R_STAGE + i), value[32*i +: 32]);
  endtask

  task automatic finish_case();
    source_on = 1'b0;
    repeat (300) @(negedge clk);
    if (symbols_outstanding()) fail("symbols still outstanding at the end of the case");
    check_credits();
  endtask

  // port 1 context 2 waits for words, first for a class-map word and then for a zone word
  task automatic map_write_waiting();
    int l = lane_of(1, 2);
    bit [127:0] word = {{32{2'd2}}, {32{2'd1}}};
    bit [63:0] zones = {4'd6, 12'd3000, 4'd12, 12'd0, 4'd12, 12'd0, 4'd12, 12'd0};
    for (int p = 0; p < 4; p++) for (int c = 0; c < CHANNELS; c++) setup[p][c] = new(p, c);
    setup[1][2].pointer_code = 2'd0;
    setup[1][2].profile_mask = 4'h1;
    setup[1][2].active = 1'b1;
    power_up();
    configure_port(1);

    // the upstream stops after its 32 credits
    budget[l] = 32;
    source_on = 1'b1;
    start_credits(LANES'(1) << l);
    while (words_out[l] < 32) @(negedge clk);
    strobe();
    while (cycle < strobe_cycle + 3000) @(negedge clk);
    expect_reg(part_addr(1, R_STATUS), 32'h5, 32'h5);
    set_stage(1, word, 4);
    arm_class_word(1, 2, 63, word);
    bounded_pair("class-map word of port 1 context 2 waiting for words", part_addr(1, R_CMAP_WRITE), 64 * 2 + 63,
                 1'b0, ADDR_ID, 0, l, -1);
    expect_map_word(1, R_CMAP_READ, 64 * 2 + 63, word, 4);
    if (budget[l] == 0) expect_reg(part_addr(1, R_STATUS), 32'h5, 32'h5);
    budget[l] = -1;
    wait_done(40000);

    // a zone word that lowers the loading above subcarrier 3000, for profile 0 which every codeword takes
    budget[l] = 0;
    strobe();
    while (cycle < strobe_cycle + 1500) @(negedge clk);
    expect_reg(part_addr(1, R_STATUS), 32'h5, 32'h5);
    set_stage(1, {64'd0, zones}, 2);
    arm_zone_word(1, 2, 0, 1, zones);
    bounded_pair("zone word of port 1 context 2 waiting for words", part_addr(1, R_ZONE_WRITE), 8 * 2 + 1,
                 1'b0, ADDR_ID, 0, l, -1);
    expect_map_word(1, R_ZONE_READ, 8 * 2 + 1, {64'd0, zones}, 2);
    if (budget[l] == 0) expect_reg(part_addr(1, R_STATUS), 32'h5, 32'h5);
    budget[l] = -1;
    wait_done(40000);
    run_symbols(2, 40000);
    finish_case();
  endtask

  // port 3 held by its receiver with both buffers full and context 2 waiting for one
  task automatic map_write_held_port();
    bit [127:0] word;
    int credits = 0;
    int still = 0;
    int waited = 0;
    for (int p = 0; p < 4; p++) for (int c = 0; c < CHANNELS; c++) setup[p][c] = new(p, c);
    for (int c = 0; c < 3; c++) begin
      setup[3][c] = broadband(3, c);
      random_loadings(setup[3][c], 4, 12);
    end
    ready_share[3] = 0;
    power_up();
    configure_port(3);
    source_on = 1'b1;
    start_credits(used_lanes());
    strobe();

    // no credit on the port's lanes for 1,000 cycles
    while (still < 1000) begin
      int sum = 0;
      for (int c = 0; c < CHANNELS; c++) sum += credits_in[lane_of(3, c)];
      if (sum == credits && tx_valid[3] === 1'b1) still++;
      else still = 0;
      credits = sum;
      @(negedge clk);
      waited++;
      if (waited > 30000) abort_run("port 3 never filled both buffers");
    end
    expect_reg(part_addr(3, R_STATUS), 32'h1, 32'h5);

    word = setup[3][2].class_word(40);
    for (int j = 0; j < 8; j++) word[2*j +: 2] = CLASS_PILOT;
    set_stage(3, word, 4);
    arm_class_word(3, 2, 40, word);
    bounded_pair("class-map word of port 3 context 2 waiting for a buffer", part_addr(3, R_CMAP_WRITE), 64 * 2 + 40,
                 1'b0, part_addr(0, R_STATUS), 0, -1, 3);
    expect_map_word(3, R_CMAP_READ, 64 * 2 + 40, word, 4);
    if (ready_share[3] == 0 && symbols_done[3] != 0) fail("port 3 sent a symbol while its receiver held it");
    ready_share[3] = 100;
    wait_done(40000);
    run_symbols(1, 40000);
    finish_case();
  endtask

  // port 2 context 1 made active before its channel is started
  task automatic map_write_unstarted();
    int l = lane_of(2, 1);
    int waited = 0;
    bit [127:0] word;
    for (int p = 0; p < 4; p++) for (int c = 0; c < CHANNELS; c++) setup[p][c] = new(p, c);
    for (int c = 0; c < 2; c++) begin
      setup[2][c] = broadband(2, c);
      random_loadings(setup[2][c], 4, 12);
    end
    power_up();
    configure_port(2);
    setup[2][1].active = 1'b0;
    write_reg(part_addr(2, 1), {29'd0, setup[2][1].pointer_code, 1'b0});
    source_on = 1'b1;
    start_credits(LANES'(1) << lane_of(2, 0));
    run_symbols(1, 40000);

    setup[2][1].active = 1'b1;
    write_reg(part_addr(2, 1), {29'd0, setup[2][1].pointer_code, 1'b1});
    strobe();
    while (symbols_done[2] < symbols_expected[2] - 1) begin
      @(negedge clk);
      waited++;
      if (waited > 30000) abort_run("port 2 never sent the symbol of context 0");
    end
    repeat (500) @(negedge clk);
    expect_reg(part_addr(2, R_STATUS), 32'h5, 32'h5);

    word = setup[2][1].class_word(10);
    for (int j = 16; j < 48; j++) word[2*j +: 2] = CLASS_EXCLUDED;
    set_stage(2, word, 4);
    arm_class_word(2, 1, 10, word);
    started[l] = 1'b1;
    bounded_pair("class-map word of port 2 context 1 before its CREDIT_START", part_addr(2, R_CMAP_WRITE), 64 + 10,
                 1'b1, ADDR_CREDIT_START, 32'(LANES'(1) << l), -1, -1);
    wait_done(40000);
    run_symbols(1, 40000);
    finish_case();
  endtask

  // every symbol of the last strobe has begun on the port
  task automatic wait_last_started(int port, int limit);
    int waited = 0;
    while (symbols_done[port] + (beat[port] > 0 ? 1 : 0) < symbols_expected[port]) begin
      @(negedge clk);
      waited++;
      if (waited > limit) abort_run($sformatf("port %0d did not begin the symbols of its last strobe", port));
    end
  endtask

  // a class-map word of port 2 context 0, some of its data subcarriers excluded
  function automatic bit [127:0] excluded_word(int w, int first);
    bit [127:0] word = setup[2][0].class_word(w);
    for (int j = first; j < first + 16; j++) if (word[2*j +: 2] == CLASS_DATA) word[2*j +: 2] = CLASS_EXCLUDED;
    return word;
  endfunction

  // a class-map write of port 2 context 0, issued a given number of cycles from a strobe
  task automatic map_write_round(string what, int w, int delay);
    bit [127:0] word = excluded_word(w, 16);
    longint at;
    set_stage(2, word, 4);
    at = cycle + 20;
    at -= at % 2;
    fork
      strobe_at(at, 4'h4);
      begin
        while (cycle < at + delay) @(negedge clk);
        arm_class_word(2, 0, w, word);
        bounded_pair(what, part_addr(2, R_CMAP_WRITE), w, 1'b0, part_addr(2, R_STAGE + 3), 0, -1, -1);
      end
    join
    wait_last_started(2, 40000);
  endtask

  // Port 2 with contexts 0 and 1, and a class-map word of context 0 written while its
  // symbol waits for words. Its build then ends while port 2 registers are read back to
  // back, and context 1 waits for the map to be written back.
  task automatic map_write_back();
    int l = lane_of(2, 0);
    int first_beat;
    longint first_strobe;
    int longest = 0;
    int reads = 0;
    bit [127:0] word;
    bit [31:0] data;
    for (int p = 0; p < 4; p++) for (int c = 0; c < CHANNELS; c++) setup[p][c] = new(p, c);
    for (int c = 0; c < 2; c++) begin
      setup[2][c] = broadband(2, c);
      random_loadings(setup[2][c], 4, 12);
    end
    word = excluded_word(20, 24);
    power_up();
    configure_port(2);

    // context 0 stops after its 32 credits
    budget[l] = 32;
    source_on = 1'b1;
    start_credits(LANES'(3) << l);
    while (words_out[l] < 32) @(negedge clk);
    strobe(4'h4);
    while (cycle < strobe_cycle + 3000) @(negedge clk);
    expect_reg(part_addr(2, R_STATUS), 32'h5, 32'h5);
    set_stage(2, word, 4);
    arm_class_word(2, 0, 20, word);
    bounded_pair("class-map word of port 2 context 0 waiting for words", part_addr(2, R_CMAP_WRITE), 20,
                 1'b0, ADDR_ID, 0, l, -1);
    expect_map_word(2, R_CMAP_READ, 20, word, 4);

    // STATUS and STAGE read back to back from the words' release on
    budget[l] = -1;
    while (symbols_done[2] == 0 && beat[2] < 600) begin
      longint offered = cycle;
      bit [15:0] addr = reads % 2 == 0 ? part_addr(2, R_STATUS) : part_addr(2, R_STAGE + reads / 2 % 4);
      read_reg(addr, data);
      if (cycle - offered > longest) longest = int'(cycle - offered);
      if (cycle - offered > ACCESS_BOUND) fail($sformatf("read of %04h answered after %0d cycles, above %0d", addr, cycle - offered, ACCESS_BOUND));
      if (reads % 2 == 0 && data[0] !== 1'b1) fail("STATUS of port 2 shows it not building while context 1 waits");
      reads++;
    end
    $display("%0d reads of port 2 while context 0 ended, the longest answered after %0d cycles", reads, longest);
    wait_done(40000);
    expect_map_word(2, R_CMAP_READ, 20, word, 4);

    // the first beat of context 0 after the strobe, with the port idle
    strobe(4'h4);
    while (beat[2] == 0) @(negedge clk);
    first_beat = int'(cycle - strobe_cycle);
    $display("context 0 begins %0d cycles after the strobe", first_beat);
    wait_last_started(2, 40000);

    // writes that arrive as the build of context 0 ends, while its map is being copied
    for (int r = 0; r < 4; r++) begin
      map_write_round($sformatf("class-map word of port 2 context 0 %0d cycles before its first beat", 70 + 50 * r),
                      24 + r, first_beat - 70 - 50 * r);
    end

    // writes that arrive as the build of context 0 starts, while its zones are loaded
    for (int r = 0; r < 4; r++) begin
      map_write_round($sformatf("class-map word of port 2 context 0 %0d cycles before the strobe", 6 - 2 * r), 28 + r, 2 * r - 6);
    end
    wait_done(40000);
    for (int w = 24; w < 32; w++) expect_map_word(2, R_CMAP_READ, w, excluded_word(w, 16), 4);

    // Context 0 alone, with a strobe remembered during the build that the write meets. The
    // next symbol prepares during the write-back unless it waits, and then counts the old word.
    setup[2][1].active = 1'b0;
    write_reg(part_addr(2, 1), {29'd0, setup[2][1].pointer_code, 1'b0});
    word = excluded_word(60, 16);
    set_stage(2, word, 4);
    strobe(4'h4);
    first_strobe = strobe_cycle;
    while (cycle < first_strobe + 300) @(negedge clk);
    arm_class_word(2, 0, 60, word);
    bounded_pair("class-map word of port 2 context 0 alone", part_addr(2, R_CMAP_WRITE), 60,
                 1'b0, part_addr(2, R_STAGE), 0, -1, -1);
    while (cycle < first_strobe + 1200) @(negedge clk);
    strobe(4'h4);
    expect_reg(part_addr(2, R_STATUS), 32'h3, 32'h3);
    write_reg(part_addr(2, R_STATUS), 32'h2);
    wait_done(40000);
    expect_reg(part_addr(2, R_STATUS), 32'h0, 32'h3);
    expect_map_word(2, R_CMAP_READ, 60, word, 4);
    run_symbols(1, 40000);
    finish_case();
  endtask

  task automatic test_map_write();
    map_write_waiting();
    map_write_held_port();
    map_write_unstarted();
    map_write_back();
    finish_case();
  endtask

  // pointer loading rewritten while its context's symbol is built
  task automatic test_pointer_loading();
    bit [1:0] first_codes[2] = '{2'd1, 2'd2};
    for (int p = 0; p < 4; p++) for (int c = 0; c < CHANNELS; c++) setup[p][c] = new(p, c);
    setup[0][0].length_max = 400;
    setup[0][0].active = 1'b1;
    power_up();
    configure_port(0);
    source_on = 1'b1;
    start_credits(LANES'(1) << lane_of(0, 0));
    run_symbols(1, 40000);

    foreach (first_codes[i]) begin
      setup[0][0].pointer_code = first_codes[i];
      write_reg(part_addr(0, 0), {29'd0, first_codes[i], 1'b1});
      strobe();
      while (cycle < strobe_cycle + 1200) @(negedge clk);
      model.hold_pointer_code(0, 0);
      write_reg(part_addr(0, 0), {29'd0, 2'd3, 1'b1});
      if (beat[0] != 0 || symbols_done[0] == symbols_expected[0]) fail("port 0 sent its symbol before CTX_CFG was written");
      wait_done(40000);
      setup[0][0].pointer_code = 2'd3;
      run_symbols(1, 40000);
    end
    finish_case();
  endtask

  // strobe at a given cycle, from a falling edge
  task automatic strobe_at(longint at, bit [3:0] acting);
    while (cycle < at - 2) @(negedge clk);
    strobe(acting);
    if (strobe_cycle != at) fail($sformatf("strobe planned for cycle %0d came at %0d", at, strobe_cycle));
  endtask

  // One port with contexts 0 and 7, its receiver held after S1. S2 is remembered and its
  // overrun cleared, then S3 comes the given number of cycles after S1. Top STATUS is read
  // back to back from S2 on, starting a given number of cycles later, for the building bit.
  // The round ends once S2's symbols are built, when SYMBOL_COUNT shows whether S3 started.
  task automatic overrun_round(input int spacing, input int shift, output bit remembered, output int last_credit);
    longint first;
    bit [31:0] data;
    bit [1:0] resp;
    int waited = 0;

    core_reset_begin();
    repeat (4) @(negedge clk);
    core_reset_end();
    configure_port(0);
    start_credits(used_lanes());
    while (words_out[lane_of(0, 0)] < 32 || words_out[lane_of(0, CHANNELS - 1)] < 32) @(negedge clk);
    repeat (100) @(negedge clk);
    ready_share[0] = 0;
    @(posedge axi_clk);
    if (shift % 2 == 1) @(negedge clk);
    strobe();
    first = strobe_cycle;
    fork
      begin
        strobe_at(first + 1100, 4'h1);
        strobe_at(first + spacing, 4'h1);
      end
      begin
        int credits = 0;
        while (cycle < first + OVERRUN_HOLD) begin
          int sum = credits_in[lane_of(0, 0)] + credits_in[lane_of(0, CHANNELS - 1)];
          if (sum != credits) last_credit = int'(cycle - first);
          credits = sum;
          @(negedge clk);
        end
        ready_share[0] = 100;
      end
      begin
        while (cycle < first + 1150) @(negedge clk);
        write_reg(part_addr(0, R_STATUS), 32'h2);
        repeat (shift) @(negedge clk);
        while (cycle < first + spacing + 60) begin
          axi_read(ADDR_STATUS, data, resp);
          if (cycle - first < OVERRUN_WINDOW) status_answered[cycle - first] = 1'b1;
          if (resp != OKAY || data[0] !== 1'b1) begin
            fail($sformatf("STATUS read %0d cycles after S1 shows port 0 not building, with S2 or S3 remembered", cycle - first));
          end
        end
        axi_read(part_addr(0, R_STATUS), data, resp);
        if (data[1] !== 1'b1) fail($sformatf("S3 %0d cycles after S1 left STATUS.overrun clear", spacing));
      end
    join

    while (symbols_done[0] < 3 || (symbols_done[0] == 3 && beat[0] < 100)) begin
      @(negedge clk);
      waited++;
      if (waited > 40000) abort_run("the symbols of S1 and S2 were not sent");
    end
    axi_read(part_addr(0, R_SYMBOL_COUNT), data, resp);
    remembered = data == 3;
    if (data != 2 && data != 3) fail($sformatf("SYMBOL_COUNT reads %0d after S1, S2 and S3", data));
    if (!remembered) symbols_expected[0] -= 2;
  endtask

  // strobes around the cycle in which a remembered strobe starts
  task automatic test_overrun_edge();
    int dropped_at;
    int remembered_at;
    int last_credit;
    bit remembered;
    int missing = 1;
    int rounds = 0;
    for (int p = 0; p < 4; p++) for (int c = 0; c < CHANNELS; c++) setup[p][c] = new(p, c);
    foreach (status_answered[i]) status_answered[i] = 1'b0;

    // fixed lengths and one profile, so that every round runs alike from its core reset
    for (int c = 0; c < CHANNELS; c += CHANNELS - 1) begin
      setup[0][c].active = 1'b1;
      setup[0][c].fixed_lengths = '{1000};
      setup[0][c].random_share = 0;
      setup[0][c].profile_mask = 4'h1;
    end
    power_up();
    source_on = 1'b1;

    // S2 starts soon after the last credit before the receiver lets go
    overrun_round(OVERRUN_LATE, 0, remembered, last_credit);
    if (!remembered) abort_run($sformatf("S3 %0d cycles after S1 was dropped", OVERRUN_LATE));
    $display("the last credit before the receiver let go came %0d cycles after S1", last_credit);
    dropped_at = last_credit - OVERRUN_SEARCH;
    remembered_at = last_credit + OVERRUN_SEARCH;
    while (remembered_at - dropped_at > 1) begin
      int spacing = (dropped_at + remembered_at) / 2;
      overrun_round(spacing, 0, remembered, last_credit);
      if (remembered) remembered_at = spacing;
      else dropped_at = spacing;
    end
    $display("S3 is remembered from %0d cycles after S1 on", remembered_at);
    if (remembered_at == last_credit + OVERRUN_SEARCH || dropped_at == last_credit - OVERRUN_SEARCH) begin
      abort_run("the first spacing at which S3 is remembered lies outside the search");
    end

    // Spacings around it, each with its own phase of the STATUS reads, until the reads
    // have been answered in every cycle around the start of S2.
    while (missing > 0) begin
      int spacing = remembered_at - 5 + rounds % 10;
      overrun_round(spacing, rounds, remembered, last_credit);
      if (remembered != (spacing >= remembered_at)) fail($sformatf("S3 %0d cycles after S1 was %s", spacing, remembered ? "remembered" : "dropped"));
      rounds++;
      missing = 0;
      for (int t = remembered_at - 16; t <= remembered_at + 24; t++) if (!status_answered[t]) missing++;
      if (missing > 0 && rounds == 16) abort_run($sformatf("%0d cycles around the start of S2 not sampled by a STATUS read", missing));
    end
    $display("%0d rounds around it, the last ending at cycle %0d", rounds, cycle);
    wait_ports(4'h1, 20000);
    finish_case();
  endtask

  // read and write held in the slave across a short core reset
  task automatic test_held_transfers();
    bit [15:0] read_addr = part_addr(3, R_STAGE + 2);
    bit [15:0] write_addr = part_addr(1, R_STAGE + 1);
    for (int p = 0; p < 4; p++) for (int c = 0; c < CHANNELS; c++) setup[p][c] = new(p, c);
    power_up();
    for (int order = 0; order < 2; order++) begin
      for (int phase = 0; phase < 2; phase++) begin
        string name = $sformatf("%0s first, reset %0s an axi_clk edge", order == 0 ? "read" : "write", phase == 0 ? "at" : "after");
        bit [31:0] value = 32'h5a00_0000 | 32'(2 * order + phase);
        bit [31:0] data = '1;
        bit [1:0] read_resp;
        bit [1:0] write_resp;
        longint fall = 0;
        longint read_end = 0;
        longint write_end = 0;
        write_reg(read_addr, 32'hc300_0000 | 32'(2 * order + phase));
        @(posedge axi_clk);
        if (phase == 1) @(negedge clk);
        fork
          begin
            @(negedge clk);
            rst_n = 1'b0;
            fall = cycle + 1;
            model.core_reset();
            clear_bench_state();
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
          end
          begin
            if (order == 1) repeat (2) @(negedge clk);
            axi_read(read_addr, data, read_resp);
            read_end = cycle;
          end
          begin
            if (order == 0) repeat (2) @(negedge clk);
            axi_write(write_addr, value, write_resp);
            write_end = cycle;
          end
        join
        while (!core_up) @(negedge clk);
        $display("%s: read answered %0d with %08h at F+%0d, write answered %0d at F+%0d", name,
                 read_resp, data, read_end - fall, write_resp, write_end - fall);
        if (read_resp != SLVERR || data != 0) fail($sformatf("%s: read answered %0d with %08h", name, read_resp, data));
        if (write_resp != SLVERR) fail($sformatf("%s: write answered %0d", name, write_resp));
        expect_reg(write_addr, 0);
      end
    end
    finish_case();
  endtask

  // test list, one plusargs entry each
  //   workload      throughput figure with six channels a port, every cell compared
  //   backpressure  random and bursty txN_ready, port 1 the slowest: stable beats, txN_last, content
  //   core_reset    core reset mid-traffic (stalled port, full region, write and read waiting) and idle (all full), first-cycle transfers, late CREDIT_START
  //   axi_reset     AXI reset during an outstanding partition read and while idle, traffic unaffected
  //   content       pair phases of codeword ends, pointer region and meeting point, pad, planned ends of the data region, covered and compared
  //   flow          context switches with words in flight, one dry queue and then one per port, refilled by a trickle
  //   plc           one port stalled at its first context while the others pass their PLC bands, full PLC regions, payload staged during block reads
  //   overrun       strobes during a stalled symbol, one remembered
  //   registers     reset values, read-back, W1C, W1S, SLVERR, ordering, writes issued without waiting for responses, dropped codeword words, any CHANNELS
  //   contexts      every context of every port as a channel, then odd contexts and the highest alone
  //   races         in turn, each from a reset:
  //                 read and write held in the slave across a short core reset, both orders: SLVERR, read 0, nothing written;
  //                 pointer loading rewritten during its context's symbol (4 to 8 and 6 to 8 bits), the symbol keeps its start's loading;
  //                 class-map and zone writes to a context waiting for words, for a buffer and for CREDIT_START, answered in bounded time, either content;
  //                 class-map writes to the context being built, near its start and end, with reads and the next context waiting for the write-back;
  //                 S3 at every cycle around the start of a remembered S2: overrun set, building read 1 throughout
  initial begin
    int max_cycles;
    string name;
    max_cycles = 400000;
    // the races run holds four cases of up to 270,000 cycles together
    if ($value$plusargs("test=%s", name) && name == "races") max_cycles = 800000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    #(max_cycles * period_ns);
    abort_run($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    view = new();
    // every variable is set here, since a gate-level run starts the bench from random values
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) setup[p][c] = new(p, c);
      ready_share[p] = 100;
      burst_left[p] = 0;
      stall_cycles[p] = 0;
      port_reports[p] = 0;
      last_beat_cycle[p] = 0;
      either[p] = 1'b0;
      either_class[p] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      budget[l] = -1;
      lane_fill[l] = 1'b0;
      credit_unknown[l] = 1'b0;
      credits_in[l] = 0;
      words_out[l] = 0;
    end
    foreach (phase_hit[load, phase]) phase_hit[load][phase] = 1'b0;
    foreach (meet_hit[m]) meet_hit[m] = 0;
    foreach (edge_seen[p, e]) edge_seen[p][e] = 1'b0;
    foreach (context_symbols[p, c]) context_symbols[p][c] = 0;

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "content": test_content();
      "flow": test_flow();
      "plc": test_plc();
      "overrun": test_overrun();
      "registers": test_registers();
      "contexts": test_contexts();
      "races": begin
        test_held_transfers();
        test_pointer_loading();
        test_map_write();
        test_overrun_edge();
        finish_run();
      end
      default: abort_run($sformatf("unknown test '%s'", test_name));
    endcase
  end

endmodule
