# Tile settings, release 3.0

source [file dirname [info script]]/westbury_tile.tcl

# Libraries and timing
# SLVT joins for the cones that miss 800 ps. It shares footprints with RVT and LVT, so a swap costs no area.
set vt_list {RVT LVT SLVT}

# Placement
# Threshold swaps go first, then sizing and the rest of the repair.
set setup_repair_steps {vt_swap full}

# Clock tree
# The five stage clock gates of each FMA hang on one tree net, so that a stage's launch and capture clocks
# share the trunk above it.
set shared_trunk_gates {u_divide.u_fma.gate*u_icg u_attribute.two_pipes.u_first.gate*u_icg
                        u_attribute.two_pipes.u_second.gate*u_icg}

# Timing ECO
# After closure, SLVT cells whose every path keeps this much setup slack at SS go back to LVT.
set recovery_slack 40
set recovery_floor 10

# Fill
# SLVT rows need fill of their own implant.
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
