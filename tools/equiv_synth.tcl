# Synthesis with stages for the equivalence check

# Add the stages folder to the flow's own synthesis call, so that the netlist stays the same
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}

source [file dirname [info script]]/synth.tcl

write_hints $::env(EQUIV_HINTS)
