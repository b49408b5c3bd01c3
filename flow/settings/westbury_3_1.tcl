# Top settings, release 3.1

source [file dirname [info script]]/westbury_3_0.tcl

# Spares
# The columns of groups are anchored on the gap between the output SRAMs. The register port gets two flops
# of its own on cfg_clk, which scan chain 20 takes.
set spare_gates {INVx1 INVx1 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1}
set spare_flop SDFHx1
set spare_grid {0 3}
set spare_pitch 23.0
set spare_search_radius 9.0
set spare_port_flops {cfg_clk 20 6.0 8.0}

