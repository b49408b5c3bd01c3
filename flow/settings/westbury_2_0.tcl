# Compact top of release 2.0

source [file dirname [info script]]/westbury.tcl

# Floorplan
set channel 2.0
set strip_height 49.0
set strip_gap 3.0
set sram_band 3.0
set die_area_limit 70000

# Output SRAMs face each other, with the write register and the read select between them
set out_ram_orient {MY R0}
set out_ram_align {west east}

# Pins
set south_pin_spans {setup {0.02 0.25} quad {0.27 0.42} attr {0.74 0.99}}

# Timing ECO
# Port budgets count from the mean clock arrival. The south ports' first registers now sit near their pins, so
# their hold is repaired at the fast corner alone with the routed parasitics, where sign-off counts the budgets
# from an arrival 10 ps earlier than the two-corner session of the placed tree. Shift mode leaves scan_en free
# and times every hold path of functional mode too.
set eco_corner FF
set eco_mode shift
