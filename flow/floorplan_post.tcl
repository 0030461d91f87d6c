# After the floorplan: scan flops, then synthesis buffer chains

source $::env(FLOW_DIR)/scan_swap.tcl

# ABC's chains on nets of up to SYNTH_BUFFER_MAX_SINKS loads go, so that the design
# repair after global placement buffers those nets as trees (flow/synth_buffers.tcl).
# Larger trees stay: removing every chain, or the arithmetic units' trees of up to 600
# loads, left the resizer in one net's parasitics for over 20 minutes at 200,000 of
# 230,000 nets, in both runs that tried it. The weight unit's reciprocal, whose chain of
# twenty buffers cost 900 ps once placed, needs copies of its register in the RTL instead.
source $::env(FLOW_DIR)/synth_buffers.tcl
