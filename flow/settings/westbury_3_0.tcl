# Top settings, release 3.0

source [file dirname [info script]]/westbury_2_0.tcl

# Timing ECO
# Hold is repaired at SS and FF together with setup, each corner's port budgets counted from its own reference,
# so the single-corner ECO of release 2.0 goes.
unset eco_corner eco_mode
