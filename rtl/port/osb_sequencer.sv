module osb_sequencer
  import osb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_strobe,
  input  logic [7:0]  ctx_active,
  input  logic        sym_count_write,
  input  logic [15:0] sym_count_wdata,
  input  logic        overrun_clear,
  input  logic        prep_done,
  input  logic        buf_free,
  input  logic        run_done,
  input  logic        map_hold,
  output logic [15:0] sym_count,
  output logic [3:0]  pilot_phase,
  output logic        building,
  output logic        overrun,
  output logic        busy,
  output logic        prep_start,
  output logic        ctx_begin,
  output logic        ctx_end,
  output logic [2:0]  ctx_id
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    PREPARE,
    READY,
    RUN,
    FINISH
  } state_t;

  state_t     state;
  logic [3:0] ctx_index;
  logic       strobe_pending;
  logic       symbol_start;
  logic       strobe_late;

  assign symbol_start = (state == IDLE) && (sym_strobe || strobe_pending);

  // a remembered strobe counts as building until its symbols start
  assign building = (state != IDLE) || strobe_pending;
  assign strobe_late = sym_strobe && building;

  // contexts in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ctx_index <= '0;
      prep_start <= 1'b0;
      ctx_begin <= 1'b0;
      ctx_end <= 1'b0;
    end else begin
      prep_start <= 1'b0;
      ctx_begin <= 1'b0;
      ctx_end <= 1'b0;
      case (state)
        IDLE: begin
          if (symbol_start) begin
            state <= SELECT;
            ctx_index <= '0;
          end
        end
        SELECT: begin
          if (ctx_index == 4'(CHANNELS)) begin
            state <= IDLE;
          end else if (ctx_active[ctx_index[2:0]]) begin
            if (!map_hold) begin
              state <= PREPARE;
              prep_start <= 1'b1;
            end
          end else begin
            ctx_index <= ctx_index + 1'b1;
          end
        end
        PREPARE: begin
          if (prep_done && !prep_start) begin
            state <= READY;
          end
        end
        READY: begin
          if (buf_free) begin
            state <= RUN;
            ctx_begin <= 1'b1;
          end
        end
        RUN: begin
          if (run_done && !ctx_begin) begin
            state <= FINISH;
            ctx_end <= 1'b1;
          end
        end
        FINISH: begin
          state <= SELECT;
          ctx_index <= ctx_index + 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // strobe, overrun and symbol count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_pending <= 1'b0;
      overrun <= 1'b0;
      sym_count <= '0;
      pilot_phase <= '0;
    end else begin
      if (sym_strobe && state != IDLE) begin
        strobe_pending <= 1'b1;
      end else if (symbol_start) begin
        strobe_pending <= sym_strobe && strobe_pending;
      end
      if (strobe_late) begin
        overrun <= 1'b1;
      end else if (overrun_clear) begin
        overrun <= 1'b0;
      end
      if (sym_count_write) begin
        sym_count <= sym_count_wdata;
      end else if (symbol_start) begin
        sym_count <= sym_count + 1'b1;
      end
      if (symbol_start) begin
        pilot_phase <= sym_count[3:0];
      end
    end
  end

  assign busy = (state == PREPARE) || (state == READY) || (state == RUN);
  assign ctx_id = ctx_index[2:0];

endmodule
