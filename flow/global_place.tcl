# Global placement

source [file dirname [info script]]/common.tcl
open_stage 3_scan_swap

# Hold the chain registers in bands along the edges that their pins lie on. Their other nets pull them
# toward the logic that they feed, so without the bands they settle up to 35 um inside the tile.
if {[info exists chain_edge_band]} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set width [expr {round($chain_edge_band * $dbu)}]
    set bands [dict create \
        west [list [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]] \
        east [list [expr {[$core xMax] - $width}] [$core yMin] [$core xMax] [$core yMax]]]
    dict for {side box} $bands {
        set region [odb::dbRegion_create $block chain_$side]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region chain_$side]
        set members 0
        foreach inst [$block getInsts] {
            if {![string match ${side}_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
            $group addInst $inst
            incr members
        }
        puts "chain_$side: $members registers in a band of $chain_edge_band um"
    }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density
save_stage 4_global_place
