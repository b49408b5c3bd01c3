# Tile settings, release 3.0

source [file dirname [info script]]/westbury_tile.tcl

# Libraries and timing
# SLVT joins for the cones that miss 800 ps. It shares footprints with RVT and LVT, so a swap costs no area.
set vt_list {RVT LVT SLVT}

# Placement
# Threshold swaps go first, then sizing and the rest of the repair.
set setup_repair_steps {vt_swap full}

# Timing ECO
# After closure, SLVT cells whose every path keeps this much setup slack at SS go back to LVT.
set recovery_slack 40
set recovery_floor 10

# Fill
# SLVT rows need fill of their own implant.
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
