# Setup repair with placement parasitics, then the placement checks
#
# The stock flow first repairs timing after the clock tree. We repair here as well, so
# that the placed figures show what the RTL leaves after sizing and buffering, and the
# tree starts from a placement whose long paths are already buffered.

# Chains by location, before any repair sees the scan nets
source $::env(FLOW_DIR)/scan_stitch.tcl

if {$::env(PLACE_REPAIR_TIMING)} {
  estimate_parasitics -placement
  # Synthesis buffer chains on failing paths go first, and the design repair buffers
  # their nets again from the placed loads (flow/synth_buffers.tcl).
  source $::env(FLOW_DIR)/synth_buffers.tcl
  report_worst_slack -max -digits 1
  set removed [synth_remove [synth_chains_on_failing_paths 100000 $::env(SYNTH_CHAIN_STAGES) \
    $::env(SYNTH_CHAIN_MAX_SINKS) $::env(SYNTH_CHAIN_SLACK_PS)]]
  puts "Synthesis chains: $removed buffers removed"
  if {$removed} {
    repair_design_helper
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    report_tns -digits 1
  }
  # A full repair of every endpoint took over 20 minutes at this size and stalled on
  # paths that only the RTL can shorten, so it works on the worst tenth and stops.
  set ::env(TNS_END_PERCENT) 10
  repair_timing_helper -setup -max_iterations 1500
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

source $::env(FLOW_DIR)/place_checks.tcl
