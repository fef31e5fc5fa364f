module osb_context_store
  import osb_pkg::*;
#(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             save,
  input  logic [2:0]       ctx_id,
  input  logic             save_carry,
  input  logic [4:0]       save_release_addr,
  input  logic [WIDTH-7:0] save_state,
  output logic             restore_carry,
  output logic [4:0]       restore_release_addr,
  output logic [WIDTH-7:0] restore_state
);

  logic             carry [CHANNELS];
  logic [4:0]       release_addr [CHANNELS];
  logic [WIDTH-7:0] state [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_context
    logic             gated_clk;
    logic             carry_bank;
    logic [4:0]       release_bank;
    logic [WIDTH-7:0] state_bank;

    // the gate also opens during reset so that the synchronous clear takes effect
    osb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((save && ctx_id == 3'(c)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        carry_bank <= 1'b0;
        release_bank <= '0;
      end else begin
        carry_bank <= save_carry;
        release_bank <= save_release_addr;
      end
    end

    always_ff @(posedge gated_clk) begin
      state_bank <= save_state;
    end

    assign carry[c] = carry_bank;
    assign release_addr[c] = release_bank;
    assign state[c] = state_bank;
  end

  always_comb begin
    restore_carry = 1'b0;
    restore_release_addr = '0;
    restore_state = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (ctx_id == 3'(c)) begin
        restore_carry = carry[c];
        restore_release_addr = release_addr[c];
        restore_state = state[c];
      end
    end
  end

endmodule
