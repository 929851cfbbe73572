# Power grid: M1 and M2 rails, M5 and M6 mesh, M7, M8 and M9 straps, M5 straps over the SRAMs

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_db $out/floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$mesh_m5
add_pdn_stripe -grid core -layer M6 {*}$mesh_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_stripe -grid core -layer M8 {*}$strap_m8
add_pdn_stripe -grid core -layer M9 {*}$strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Each layer joins the next one only, so no via stack is drawn where two straps of one direction overlap.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grid
# M5 straps across each SRAM join its M4 supply pins to the M6 mesh.
define_pdn_grid -name sram -macro -cells [list $lane_sram $hash_sram] -voltage_domains CORE \
  -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 {*}$sram_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
write_db $out/pdn.odb
