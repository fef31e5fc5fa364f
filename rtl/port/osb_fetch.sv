module osb_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prep_start,
  input  logic        fetch_enable,
  input  logic [2:0]  ctx_id,
  input  logic [4:0]  restore_release_addr,
  output logic [4:0]  release_addr,
  input  logic [1:0]  release_add,
  output logic        releases_idle,
  output logic        waiting,
  output logic        fetch_req_valid,
  output logic [2:0]  fetch_req_chan,
  output logic [4:0]  fetch_req_addr,
  output logic        fetch_rel_valid,
  output logic [2:0]  fetch_rel_chan,
  input  logic        fetch_rsp_valid,
  input  logic        fetch_rsp_dry,
  input  logic [63:0] fetch_rsp_data,
  input  logic        word_pop,
  output logic        word_valid,
  output logic [63:0] word_data
);

  logic [3:0] outstanding;
  logic [3:0] discard;
  logic [4:0] request_addr;
  logic [5:0] release_pending;
  logic [3:0] queue_count;
  logic       queue_valid;
  logic [63:0] queue_data;
  logic       queue_pop;
  logic       issue;
  logic       accept;
  logic       dry;
  logic       push;

  // requests, at most eight words in flight or queued
  assign issue = fetch_enable && !prep_start && ({1'b0, outstanding} + {1'b0, queue_count} < 5'd8);
  assign accept = fetch_rsp_valid && fetch_enable && discard == '0;
  assign dry = accept && fetch_rsp_dry;
  assign push = accept && !fetch_rsp_dry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      discard <= '0;
      waiting <= 1'b0;
    end else begin
      outstanding <= outstanding + 4'(issue) - 4'(fetch_rsp_valid);
      if (prep_start) begin
        discard <= outstanding - 4'(fetch_rsp_valid);
      end else if (dry) begin
        discard <= outstanding - 4'd1 + 4'(issue);
      end else if (fetch_rsp_valid && discard != '0) begin
        discard <= discard - 4'd1;
      end
      if (prep_start || !fetch_enable) begin
        waiting <= 1'b0;
      end else if (dry) begin
        waiting <= 1'b1;
      end else if (push) begin
        waiting <= 1'b0;
      end
    end
  end

  // a dry answer is the oldest request in flight, so fetching restarts at its address
  always_ff @(posedge clk) begin
    if (prep_start) begin
      request_addr <= restore_release_addr;
    end else if (dry) begin
      request_addr <= request_addr - 5'(outstanding);
    end else if (issue) begin
      request_addr <= request_addr + 5'd1;
    end
  end

  assign fetch_req_valid = issue;
  assign fetch_req_chan = ctx_id;
  assign fetch_req_addr = request_addr;

  osb_queue #(
    .WIDTH (64),
    .DEPTH (8)
  ) u_words (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (prep_start),
    .push       (push),
    .push_data  (fetch_rsp_data),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .count      (queue_count)
  );

  // the head word is registered, which keeps the queue's read mux out of the loader's path
  assign queue_pop = queue_valid && (!word_valid || word_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || prep_start) begin
      word_valid <= 1'b0;
    end else if (!word_valid || word_pop) begin
      word_valid <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      word_data <= queue_data;
    end
  end

  // releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= '0;
    end else begin
      release_pending <= release_pending + 6'(release_add) - 6'(fetch_rel_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (prep_start) begin
      release_addr <= restore_release_addr;
    end else begin
      release_addr <= release_addr + 5'(release_add);
    end
  end

  assign fetch_rel_valid = release_pending != '0;
  assign fetch_rel_chan = ctx_id;
  assign releases_idle = release_pending == '0;

endmodule
