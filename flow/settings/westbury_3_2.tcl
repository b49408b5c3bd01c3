# Top settings, release 3.2.1

source [file dirname [info script]]/westbury_3_1.tcl

# Timing ECO
# Setup is repaired to the control paths' reserve at the router's timing, which reads below sign-off's, so that
# a spare cell can still mend a control path of the top in metal.
set eco_setup_margin 45.0
