# Placement: port buffers, timing-driven global placement, design repair and legalization

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_db $out/slices.odb
foreach lib $slow_libs { read_liberty $lib }
time_inputs_apart
read_sdc $::env(SDC_FUNC)
# The test inputs stay free in the flow, so that their nets get buffer trees like any other. Each sign-off
# mode holds them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
buffer_ports -buffer_cell $port_buffer
source [file join [file dirname [info script]] lane_regions.tcl]

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
source [file join [file dirname [info script]] scan_stitch.tcl]

# The regions go once the lanes are placed. The legalizer keeps cells outside a group out of a region, so
# later clock and repair buffers would be pushed outside it, away from their loads (a leaf of lane 0's
# tree stood 20 um east of its registers and missed the 60 ps clock slew in r11).
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
source [file join [file dirname [info script]] spares.tcl]

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# record
global_connect
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out/place.odb
write_def $out/place.def
