# Scan flop swap and spare groups

source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/spares.tcl

# Join the spares' supply pins to the grid
global_connect
save_stage 3_scan_swap
