# Global and detailed routing, with fill and the final checks

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set out $::env(FLOW_OUT)

read_db $out/cts.odb
read_corners
source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_constraints $::env(SDC_FUNC) 1
use_extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
# Signals stop at M7, so M8 and M9 carry the grid alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
# Repairs may otherwise replace a port's buffer by a larger gate, and every port must keep its own.
keep_port_buffers
price_area

proc report_slack {title} {
  puts "$title"
  foreach {corner side} {slow max slow min fast max fast min} {
    puts [format "  %s %s: worst %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] [worst_slack $corner $side]]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# global route
# A route that ends with overflow stops here, with the congestion report written.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "after global route"
report_check_types -max_slew -max_capacitance -violators -digits 1
flow_summary route "global route without overflow"

# repair on the global routes
# Setup misses are repaired here, and the routes are then updated. Hold is left to the ECO stage, which repairs it
# on extracted wires: repaired here, it took 1,177 buffers of which all but a few were not needed (run r39).
set setup_worst [expr {min([worst_slack slow max], [worst_slack fast max])}]
if {$setup_worst < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_slack "after repair on global routes"
  flow_summary route "repaired on the global routes"
}

# antennas on the global routes
# The ASAP7 technology LEF has no antenna rules, so both checks find nothing. The steps stay for a kit that has them.
set antennas [check_antennas]
if {$antennas} {
  repair_antennas
  detailed_placement
  check_antennas
}

# fill
# Filler and decap cells go in before detailed routing, since decap cells placed later can break spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# antennas on the wires
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "antenna violations after detailed routing: $antennas"
if {$antennas} {
  repair_antennas
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $out/antenna.rpt]
  puts "antenna violations after repair: $antennas"
}

reroute_loops $out/route_drc.rpt

# final checks
# The router's check writes one entry for each violation.
check_placement -verbose
check_routes $out/route_drc.rpt
set channel [open $out/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations: $violations"
set faults [wiring_faults]
puts "wiring faults: $faults"

# results
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out/route.odb
write_def $out/route.def

# Extraction refuses a layout with shorts or opens, so the stage stops here on any fault.
if {$violations || $antennas || $faults} {
  error "the route ends with $violations router violations, $antennas antenna violations and $faults wiring faults"
}

# timing on extracted wires
# The ECO stage starts from this SPEF.
extract_layout $out/route.def $out/route.spef
read_parasitics $out/route.spef
report_design_area
report_slack "routed, extracted"
flow_summary route [format "routed with %d router violations, %d antenna violations, extracted" $violations $antennas]
foreach corner {slow fast} {
  puts "clock tree at the $corner corner"
  report_clock_latency -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
