# emporia_eq scan shift mode (ps, fF)

# clk_scan from the test port
create_clock -name clk_scan -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# clk_ref, reaching only the PLL
create_clock -name clk_ref -period 25000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_ref]
set_clock_uncertainty -hold 10 [get_clocks clk_ref]

# Clock outputs to the FFT block and the decoder carry clk_scan through the clock mux, so
# that the neighbors' chains shift with ours.
create_generated_clock -name fft_clk -source [get_ports scan_clk] -master_clock clk_scan \
  -divide_by 1 [get_ports fft_clk]
create_generated_clock -name dec_clk -source [get_ports scan_clk] -master_clock clk_scan \
  -divide_by 1 [get_ports dec_clk]
set_clock_uncertainty -setup 30 [get_clocks {fft_clk dec_clk}]
set_clock_uncertainty -hold 10 [get_clocks {fft_clk dec_clk}]

# Every pin on a clock path switches within 100 ps.
set_max_transition -clock_path 100 [all_clocks]

# Test controls
# scan_mode high selects scan_clk at the clock mux, opens every clock gate and takes the core
# reset from rst_n. scan_en high selects the scan inputs of every chain flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
set at_clk_scan [at_mean_arrival clk_scan]

# Every data port, test controls included
set data_inputs [get_ports {tone_valid tone_data[*] out_ready rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$at_clk_scan -max 3000 $data_inputs
set_input_delay {*}$at_clk_scan -min 0 $data_inputs
set data_outputs [get_ports {out_valid out_data[*] scan_out[*]}]
set_output_delay {*}$at_clk_scan -max 3000 $data_outputs
set_output_delay {*}$at_clk_scan -min 0 $data_outputs

# Clock outputs, timed at the pin: the forwarded edge arrives within the period.
set clock_outputs [get_ports {fft_clk dec_clk}]
set_output_delay -clock clk_scan -max 0 $clock_outputs
set_output_delay -clock clk_scan -min 0 $clock_outputs

# PLL straps
# The straps are static and the PLL has no arcs on them. The delay only gives the ports
# and their port buffers a clock.
set_input_delay -clock clk_ref -max 3000 [get_ports {pll_enable pll_trim[*]}]
set_input_delay -clock clk_ref -min 0 [get_ports {pll_enable pll_trim[*]}]

# PLL lock
# lock is launched by clk_ref and enters a two-flop synchronizer, clocked by clk_scan in this
# mode. Its wire to the first stage keeps the functional bound of one clk_bb period.
set_max_delay 1041.667 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_scan]
