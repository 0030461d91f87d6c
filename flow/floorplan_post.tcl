# After the floorplan: scan flops

source $::env(FLOW_DIR)/scan_swap.tcl

# ABC's buffer chains stay. Removing them, every one or only the arithmetic units' trees
# of up to 600 loads, left the resizer in one net's parasitics for over 20 minutes at
# 200,000 of 230,000 nets, in both runs. The weight unit's reciprocal, whose chain of
# twenty buffers cost 900 ps once placed, needs copies of its register in the RTL instead.
