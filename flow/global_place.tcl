# Global placement

source [file dirname [info script]]/common.tcl
open_stage 3_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density -skip_io
save_stage 4_global_place
