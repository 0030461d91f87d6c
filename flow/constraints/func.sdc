# emporia_eq functional mode (ps, fF)

set period_bb 1041.667

# clk_bb from the PLL
create_clock -name clk_bb -period $period_bb [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [get_clocks clk_bb]
set_clock_uncertainty -hold 10 [get_clocks clk_bb]

# clk_ref, reaching only the PLL
create_clock -name clk_ref -period 25000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_ref]
set_clock_uncertainty -hold 10 [get_clocks clk_ref]

# Clock outputs to the FFT block (west) and the decoder (east): clk_bb forwarded behind its
# own branch from the clock mux. Neither is balanced to the registers.
create_generated_clock -name fft_clk -source [get_pins u_pll/clk_out] -master_clock clk_bb \
  -divide_by 1 [get_ports fft_clk]
create_generated_clock -name dec_clk -source [get_pins u_pll/clk_out] -master_clock clk_bb \
  -divide_by 1 [get_ports dec_clk]
set_clock_uncertainty -setup 30 [get_clocks {fft_clk dec_clk}]
set_clock_uncertainty -hold 10 [get_clocks {fft_clk dec_clk}]

# Every pin on a clock path switches within 100 ps.
set_max_transition -clock_path 100 [all_clocks]

# Test controls
# Both are low outside test. scan_mode low selects the PLL clock at the clock mux and the
# synchronized core reset, and scan_en low keeps the scan flops on their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
# The flow's own constraints (flow.sdc) leave scan_en free, so that repair sees its net.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Neighbor cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
# The PLL's views carry one figure at every corner, so they count as a typical view too.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */bbpll]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */bbpll]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set at_clk_bb [at_mean_arrival clk_bb]

# Tone link, west edge
set tone_ports [get_ports {tone_valid tone_data[*]}]
set_input_delay {*}$at_clk_bb -max 420 $tone_ports
set_input_delay {*}$at_clk_bb -min 0 $tone_ports

# Decoder link, east edge
set_input_delay {*}$at_clk_bb -max 500 [get_ports out_ready]
set_input_delay {*}$at_clk_bb -min 0 [get_ports out_ready]
set out_ports [get_ports {out_valid out_data[*]}]
set_output_delay {*}$at_clk_bb -max 470 $out_ports
set_output_delay {*}$at_clk_bb -min 0 $out_ports

# Clock outputs, timed at the pin: the forwarded edge arrives within the period.
set clock_outputs [get_ports {fft_clk dec_clk}]
set_output_delay -clock clk_bb -max 0 $clock_outputs
set_output_delay -clock clk_bb -min 0 $clock_outputs

# Scan data, north edge
# The chains only shift in the shift mode, but their end flops are clocked by clk_bb here.
set_input_delay {*}$at_clk_bb -max 420 [get_ports {scan_in[*]}]
set_input_delay {*}$at_clk_bb -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk_bb -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk_bb -min 0 [get_ports {scan_out[*]}]
# scan_clk only reaches the clock mux input that scan_mode blocks here, so it gets no delay.

# Reset, south edge
# rst_n asserts asynchronously and releases through the reset synchronizer. Its path to the
# synchronizer's clear is bounded to one period instead of timed, and has no hold check.
set_input_delay -clock clk_bb 0 [get_ports rst_n]
set_max_delay $period_bb -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PLL straps, south edge
# The straps are static and the PLL has no arcs on them. The delay, as in the shift mode,
# only gives the ports and their port buffers a clock.
set_input_delay -clock clk_ref -max 3000 [get_ports {pll_enable pll_trim[*]}]
set_input_delay -clock clk_ref -min 0 [get_ports {pll_enable pll_trim[*]}]

# PLL lock
# lock is launched by clk_ref and enters a two-flop synchronizer on clk_bb. Its wire to the
# first stage is bounded to one period instead of timed between the unrelated clocks.
# clk_ref reaches nothing else, so the bound between the two clocks covers only this wire.
set_max_delay $period_bb -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_bb]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_bb]
