module osb_port_slice #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-2:0] entry [2];
  logic [1:0]       entry_last;
  logic             write_index;
  logic             read_index;
  logic [1:0]       fill;
  logic             push;
  logic             pop;

  // two entries behind a read pointer rather than a skid register, so the
  // ready pin reaches only the pointer and the fill count
  assign in_ready = ~fill[1];
  assign out_valid = (fill != 2'd0);
  assign out_data = {entry_last[read_index], entry[read_index]};

  assign push = in_valid & ~fill[1];
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= in_data[WIDTH-2:0];
    end
  end

  // the top bit is the stream's last flag, which must be defined on the pin from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_last <= 2'b00;
    end else if (push) begin
      entry_last[write_index] <= in_data[WIDTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      fill <= '0;
    end else begin
      if (push) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
      end
      fill <= fill + {1'b0, push} - {1'b0, pop};
    end
  end

endmodule
