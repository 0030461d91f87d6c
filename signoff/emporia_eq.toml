include = ["signoff/emporia_eq.limits.toml", "signoff/emporia_eq_bumps.toml"]
design = "design.json"
# The flat block holds about 250,000 cells after the clock tree, so every tool gets four
# times its stock time-out.
patience = 4

# The final database is the ECO stage's (flow variant eco); -D variant=base judges the
# routed database before it.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/emporia_eq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/emporia_eq/$variant/6_final.odb"
gds = "build/flow/results/asap7/emporia_eq/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bbpll"
lef = "views/bbpll.lef"
lib = { slow = "views/bbpll_ss.lib", typical = "views/bbpll_tt.lib", fast = "views/bbpll_ff.lib" }
model = ["views/bbpll_model.sv"]

# The grid sees the power of a symbol arriving while the previous one drains, for
# microseconds at a time, so the IR run takes its activity from that case.
# The grid has no block pins. The bumps feed it through the M9 straps under their pads,
# at the points in signoff/emporia_eq_bumps.toml.
[power]
workload = "case=drain_overlap"
mode = "func"
# Bench time in which the first packet's second data symbol arrives while its first drains (distance 20)
from_ns = 6920.0
to_ns = 9039.0

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
reason = "the PLL's lock comes from the clk_ref domain into a two-flop synchronizer on clk_bb"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_first", "u_reset_sync.sync_second"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-flop reset synchronizer"

# Synthesis drops the always-zero bit lanes of term_low_s10 and byte_product_s15 before
# it maps them to flops, so from the first dropped lane on, the netlist's bit numbers name
# other bits of the RTL. It keeps diagonal_log_s14 as one word, so the RTL's [1][k] is the
# netlist's [0][9+k], and it moves det_mantissa_s13[3:0] into the reciprocal table as the
# register recip_value, so recip_s14 is loaded from a register that the RTL does not have.
[[retimed]]
registers = ["u_weight_unit.term_low_s10", "u_weight_unit.byte_product_s15", "u_weight_unit.diagonal_log_s14[1]",
             "u_weight_unit.recip_s14",
             "u_weight_unit.det_mantissa_s13[0]", "u_weight_unit.det_mantissa_s13[1]",
             "u_weight_unit.det_mantissa_s13[2]", "u_weight_unit.det_mantissa_s13[3]"]
reason = "synthesis renumbers the bits of these arrays and moves the low mantissa bits into the reciprocal table's read register"

# Tone words carry a reserved field that ingress ignores (interface, tone word).
[[allow]]
what = "unread_input"
names = ["tone_data[48]", "tone_data[49]", "tone_data[50]", "tone_data[51]", "tone_data[52]",
         "tone_data[53]", "tone_data[54]", "tone_data[55]", "tone_data[56]", "tone_data[57]"]
reason = "tone_data[57:48] is reserved and ignored"

# The scan flops and the scan enable's buffers go in after the floorplan, and the chains
# are stitched after detailed placement, so only the final netlist has them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan is inserted by the floorplan and placement scripts"

# The specification gives the straps no budget, because they are static. They get the
# scan shift mode's budget in the functional mode too, so that their port buffers are timed.
[[timing.port]]
name = ["pll_enable", "pll_trim"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Once stitched, the chains' end flops are clocked by clk_bb in the functional mode too,
# so the scan ports take the functional edges' budgets there (north edge, as the tone
# input and the decoder output).
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.470]
