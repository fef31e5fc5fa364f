module osb_sram_256x64 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic         read_done;
  logic [63:0] held_rdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // the macro output is only valid in the cycle after an enabled read,
  // so the last read word is held for consumers that sample later
  always_ff @(posedge clk) begin
    read_done <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      held_rdata <= macro_rdata;
    end
  end

  assign rdata = read_done ? macro_rdata : held_rdata;

endmodule
