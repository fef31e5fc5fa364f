# spare cells
# a cluster holds the gates below, a tie-low cell that ties every input and
# a tie-high cell for new constants, and some clusters also hold a flop
export SPARE_PREFIX = spare
export SPARE_GATES = INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 BUFx2 1
export SPARE_FLOPS = DFFHQNx1 1
export SPARE_CLUSTER_PITCH = 6
export SPARE_DENSE_WEIGHT = 3
export SPARE_CLOCK = clk
