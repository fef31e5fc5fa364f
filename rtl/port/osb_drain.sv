module osb_drain (
  input  logic         clk,
  input  logic         rst_n,

  // finished buffers
  input  logic         drain_ready,
  input  logic [2:0]   drain_ctx,
  output logic         drain_take,
  output logic         drain_done,

  // buffer reads
  output logic         read_enable,
  output logic [8:0]   read_addr,
  input  logic [127:0] read_data,

  // beats to the output buffer
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [31:0]  beat_data,
  output logic [2:0]   beat_chan,
  output logic         beat_last
);

  logic         active;
  logic [9:0]   read_count;
  logic         in_flight;
  logic         held;
  logic [127:0] word;
  logic         word_valid;
  logic [10:0]  beat_count;
  logic         beat_fire;
  logic         word_free;

  assign drain_take = ~active & drain_ready;

  // one read at a time; the macro wrapper holds its word until the next read
  assign read_enable = active & ~read_count[9] & ~in_flight & ~held;
  assign read_addr = read_count[8:0];

  assign beat_fire = word_valid & beat_ready;
  assign word_free = ~word_valid | (beat_fire & (beat_count[1:0] == 2'd3));

  assign beat_valid = word_valid;
  assign beat_last = beat_count == 11'd2047;
  assign drain_done = beat_fire & beat_last;

  assign beat_data = word[32*beat_count[1:0] +: 32];

  // reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_count <= 10'd0;
      in_flight <= 1'b0;
      held <= 1'b0;
    end else begin
      if (drain_take) begin
        active <= 1'b1;
        read_count <= 10'd0;
      end
      if (drain_done) begin
        active <= 1'b0;
      end
      if (read_enable) begin
        read_count <= read_count + 10'd1;
      end
      in_flight <= read_enable;
      if (in_flight) begin
        held <= 1'b1;
      end else if (word_free) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      beat_chan <= drain_ctx;
    end
  end

  // beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      beat_count <= 11'd0;
    end else begin
      if (word_free) begin
        word_valid <= held;
      end
      if (beat_fire) begin
        beat_count <= beat_count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held && word_free) begin
      word <= read_data;
    end
  end

endmodule
