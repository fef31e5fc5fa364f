module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int REPORTED_MISMATCHES = 4;

  logic clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  scan_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // per-chain streams from a 16-bit LFSR seeded with the chain's port, so a
  // chain that arrives early, late or at another output reads wrong values
  bit stream [CHAINS][SHIFT_CYCLES];

  function automatic void fill_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state = 16'hACE1 ^ 16'(CHAIN_PORT[chain] * 16'h9E37 + 1);
      if (state == '0) state = 16'h0001;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        stream[chain][cycle] = state[0];
        state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
      end
    end
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];

  int failed_chains = 0;

  initial begin
    fill_streams();

    // scan_out is sampled and scan_in driven while the clock is low, so the
    // value read before rising edge t left scan_in before edge t - length
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int port = CHAIN_PORT[chain];
        if (cycle >= CHAIN_LENGTH[chain]) begin
          automatic logic expected = stream[chain][cycle - CHAIN_LENGTH[chain]] ^ 1'(CHAIN_INVERTS[chain]);
          checked[chain]++;
          if (scan_out[port] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES) begin
              $error("chain %0d: scan_out[%0d] is %b before clock %0d, expected %b", chain, port,
                     scan_out[port], cycle, expected);
            end
          end
        end
        if (cycle < SHIFT_CYCLES) begin
          scan_in[port] = stream[chain][cycle];
        end
      end
      #(PERIOD_NS / 4.0);
      clock = 1'b1;
      #(PERIOD_NS / 2.0);
      clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: port %0d, %0d flops, %s, %0d bits checked, %0d mismatches", chain, CHAIN_PORT[chain],
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
