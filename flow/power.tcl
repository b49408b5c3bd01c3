# Power grid

source [file dirname [info script]]/common.tcl
open_stage 1_floorplan

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level_kind eq "tile"} {
    # Rails, M5 and M6 straps, pins on M6
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 {*}$m5_strap
    add_pdn_stripe -grid core -layer M6 {*}$m6_strap
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
} else {
    # Rails, M5 and M6 straps in the strip, a mesh on M7 to M9 over the whole die, pins on M9
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 {*}$m5_strap
    add_pdn_stripe -grid core -layer M6 {*}$m6_strap
    add_pdn_stripe -grid core -layer M7 {*}$m7_strap
    add_pdn_stripe -grid core -layer M8 {*}$m8_strap
    add_pdn_stripe -grid core -layer M9 {*}$m9_strap
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # Space the V6 cuts to the deck's 45 nm, which pdngen's default arrays break
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M7 M8}
    # Space the V8 cuts likewise
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # Tiles join the mesh from their M6 pins through the M7 straps
    define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo {0 0 0 0}
    add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

    # SRAMs join the M5 straps from their M4 pins
    define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $coef_ram_master $out_ram_master] \
        -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid srams -layers {M4 M5}
}

pdngen
save_stage 2_power
