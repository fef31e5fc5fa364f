module osb_zone_tracker (
  input  logic        clk,
  input  logic        zone_write,
  input  logic [2:0]  zone_index,
  input  logic [63:0] zone_data,
  input  logic [10:0] pair_index,
  output logic [15:0] even_load,
  output logic [15:0] odd_load
);

  // zone 0 always starts at subcarrier 0, so its start is not kept
  logic [11:0] zone_start [4][7];
  logic [3:0]  zone_load [4][8];

  always_ff @(posedge clk) begin
    if (zone_write) begin
      for (int z = 0; z < 4; z++) begin
        zone_load[zone_index[2:1]][4*zone_index[0] + z] <= zone_data[16*z+12 +: 4];
        if (zone_index[0]) begin
          zone_start[zone_index[2:1]][3 + z] <= zone_data[16*z +: 12];
        end
      end
      for (int z = 1; z < 4; z++) begin
        if (!zone_index[0]) begin
          zone_start[zone_index[2:1]][z - 1] <= zone_data[16*z +: 12];
        end
      end
    end
  end

  // both subcarriers of the pair compare against start/2, which keeps one comparator per zone
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] even_pick;
      logic [3:0] odd_pick;
      even_pick = zone_load[p][0];
      odd_pick = zone_load[p][0];
      for (int z = 1; z < 8; z++) begin
        logic above;
        logic level;
        above = pair_index > zone_start[p][z-1][11:1];
        level = pair_index == zone_start[p][z-1][11:1];
        if (above || (level && !zone_start[p][z-1][0])) begin
          even_pick = zone_load[p][z];
        end
        if (above || level) begin
          odd_pick = zone_load[p][z];
        end
      end
      even_load[4*p +: 4] = even_pick;
      odd_load[4*p +: 4] = odd_pick;
    end
  end

endmodule
