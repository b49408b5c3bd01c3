# Synthesis with stages

# Run the flow's synthesis script, with every stage's netlist kept beside the reports.
# The stages guide the equivalence checker from the RTL to this exact netlist.
set stages $::env(SYNTH_REPORTS)/stages
file delete -force $stages
rename synthesize synthesize_plain
proc synthesize {args} { synthesize_plain {*}$args -stages $::stages }
source [file dirname [info script]]/synth.tcl
