package osb_pkg;

  // channel contexts per port; the RTL is correct from 5 to 8
  localparam int CHANNELS = 8;

  localparam int PORTS = 4;
  localparam int PORT_SCAN = 12;
  localparam int TOP_SCAN = 8;

  localparam logic [31:0] BLOCK_ID = 32'h4F53_4201;

endpackage
