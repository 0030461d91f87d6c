# After the floorplan: scan flops

source $::env(FLOW_DIR)/scan_swap.tcl

# ABC's buffer chains stay here. Removing them at the floorplan, every one or only the
# arithmetic units' trees of up to 600 loads, left the resizer in one net's parasitics for
# over 20 minutes at 200,000 of 230,000 nets, in both runs that tried it. Removing the
# trees of at most 128 loads (run eighth-route) took the design repair 30 minutes, the
# global placement diverged, and setup after the tree's repair stalled at -81.3 ps at SS
# (seventh-route: -35.8 ps). Chains on failing paths are removed after the placement
# instead (flow/place_repair.tcl).
