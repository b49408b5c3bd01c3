# Tile settings, release 3.1

source [file dirname [info script]]/westbury_tile_3_0.tcl

# Spares
set spare_gates {INVx1 INVx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1}
set spare_flop SDFHx1
set spare_grid {3 6}
set spare_search_radius 4.0

# Clock tree
# After closure, cells that keep this much setup slack are sized down until cells and taps fill this share of
# the core, which leaves room for the hold cells of the next stages within the 61% that the tile may reach.
set size_down_slack 60
set size_down_utilization 0.6040

# Timing ECO
# Leakage recovery moves to the release's own pass, which leaves the spares and the control paths alone.
set spare_recovery_slack $recovery_slack
unset recovery_slack
