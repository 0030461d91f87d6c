# Cuts a proof scope out of emporia_eq: the kept instances and the glue between them. Every
# signal that the scope reads from a removed instance becomes an input, and every signal
# that a removed instance or a block port read from the scope becomes an output.
# Environment: SOURCES (files), SCOPE (instance names), NAME (module name) and OUT (RTLIL
# file).

yosys read_slang {*}$::env(SOURCES) --top emporia_eq --keep-hierarchy --threads 1
yosys hierarchy -check -top emporia_eq
yosys cd emporia_eq

# Kept and removed instances
set kept {}
foreach instance $::env(SCOPE) {
  if {[yosys tee -q -s result.string select -count c:$instance] == 0} {
    puts "cut_scope: no instance $instance in emporia_eq"
    exit 1
  }
  lappend kept c:$instance
}
yosys select -set scope {*}$kept
yosys select -set dropped c:* c:$* %d @scope %d

# Outputs before the cut, then the cut itself
yosys select -set outputs @scope %co1 w:* %i @dropped %ci1 w:* %i o:* %u %i
yosys expose @outputs
yosys delete @dropped
yosys delete -port w:* @outputs %d
yosys opt_clean
yosys setundef -undriven -expose

yosys cd
yosys flatten

# Every register becomes an output as well, since the proofs compare them. Arrays are
# mapped to registers first, or their words would stay hidden.
yosys memory_map
yosys opt_clean
yosys expose -dff emporia_eq/w:*

yosys hierarchy -top emporia_eq
yosys opt_clean
yosys rename emporia_eq $::env(NAME)
yosys write_rtlil $::env(OUT)
