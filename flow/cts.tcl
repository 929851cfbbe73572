# Clock tree: placed trunk, leaf trees under its taps, and repair at both corners

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set out $::env(FLOW_OUT)

read_db $out/place.odb
read_corners
read_constraints $::env(SDC_FUNC) 0
source $platform_dir/setRC.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# Repairs may otherwise replace a port's buffer by a larger gate, and every port must keep its own.
keep_port_buffers
price_area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc find_macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "macro $name is not in the netlist" }
  return $inst
}

# cells that a clock passes through unchanged
proc is_clock_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The instance that drives a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The buffers up a clock net to the gate or port behind them, nearest first, and that gate or NULL
proc clock_path {net} {
  set path {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_clock_repeater $driver]} { return [list $path $driver] }
    lappend path $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

proc report_tree {} {
  foreach corner {slow fast} {
    puts "clock tree at the $corner corner"
    report_clock_latency -scenes $corner -digits 1
  }
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffer that insert_buffer returned, under the name given
proc trunk_buffer {inst name} {
  set buffer [[ord::get_db_block] findInst [get_full_name $inst]]
  $buffer rename $name
  return $buffer
}

proc sta_pin {iterm} {
  get_pins -quiet "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# geometry
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set mid_y [expr {$y0 + floor(($y1 - $y0) / 2 / $row_height) * $row_height}]

set lanes 0
while {[$block findInst "g_lane\\\[$lanes\\\].u_lane.[lindex $lane_srams 0].u_ram"] ne "NULL"} { incr lanes }
set column_x {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend column_x [um [lindex [[find_macro "g_lane\\\[$lane\\\].u_lane.[lindex $lane_srams 0].u_ram"] getLocation] 0]]
}
set lane_pitch [expr {[lindex $column_x 1] - [lindex $column_x 0]}]
set way0_box [[find_macro "u_dispatch.[lindex $hash_srams 0].u_ram"] getBBox]
set way1_box [[find_macro "u_dispatch.[lindex $hash_srams 1].u_ram"] getBBox]
set dispatch_west [expr {$x0 + $lanes * $lane_pitch}]

# clk pin
set clk_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
puts [format "clock tree: clk pin at %.3f %.3f um" [um [$clk_box xMin]] [um [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]]]

# clock gates to the middle of their registers
# Each gate then joins the tap of the stripe that holds most of its registers.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [sinks_of $gated] {
    lassign [iterm_center $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  $inst setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend gates $inst
}

# trunk
# The root stands by the clk pin and drives one M6 wire east to the spine buffer, which stands midway between
# the westmost and eastmost taps, so that the spine's branches to the outer taps are of equal length.
set tap_x {}
set tap_names {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set stripe_west [expr {$x0 + $lane * $lane_pitch}]
  lappend tap_x [expr {($stripe_west + [lindex $column_x $lane] - $pin_halo - $macro_keepout_x) / 2}]
  lappend tap_names lane$lane
}
lappend tap_x [expr {([um [$way0_box xMax]] + [um [$way1_box xMin]]) / 2}]
lappend tap_names dispatch
set spine_x [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}]

set clk_net [[$block findBTerm clk] getNet]
set root [trunk_buffer [insert_buffer -buffer_cell $trunk_cell -net [$clk_net getName] \
  -location [list [expr {$x0 + 2.0}] $mid_y] -buffer_name clk_root -net_name clk_root] clk_root]
set spine [trunk_buffer [insert_buffer -buffer_cell $trunk_cell -net [[[$root findITerm Y] getNet] getName] \
  -location [list $spine_x $mid_y] -buffer_name clk_spine -net_name clk_spine] clk_spine]
set spine_net [[$spine findITerm Y] getNet]

# taps
# Every sink of the spine goes to the tap of the stripe it stands in.
set tap_sinks {}
foreach sink [sinks_of $spine_net] {
  lassign [iterm_center $sink] x y
  set region [expr {$x < $dispatch_west ? int(($x - $x0) / $lane_pitch) : $lanes}]
  set region [expr {max(0, min($lanes, $region))}]
  dict lappend tap_sinks $region $sink
}
set taps {}
foreach region [lsort -integer [dict keys $tap_sinks]] {
  set name [lindex $tap_names $region]
  set pins [lmap sink [dict get $tap_sinks $region] { sta_pin $sink }]
  set tap [trunk_buffer [insert_buffer -buffer_cell $tap_cell -load_pins $pins \
    -location [list [lindex $tap_x $region] $mid_y] -buffer_name clk_tap_$name -net_name clk_tap_$name] clk_tap_$name]
  lappend taps $tap
  puts [format "clock tree: tap %s at x %.2f um, %d sinks" $name [lindex $tap_x $region] [llength $pins]]
}

# Each trunk net is named after the buffer that drives it, by way of a free name, since insert_buffer names
# nets by where it cuts them. A net must not take the buffer's own name, which SPEF would map to both.
foreach pass {1 2} {
  foreach inst [concat $root $spine $taps] {
    set name [string map {clk_ clknet_} [$inst getName]]
    [[$inst findITerm Y] getNet] rename [expr {$pass == 1 ? "${name}_pending" : $name}]
  }
}

# trunk placement and layers
detailed_placement
foreach inst [concat $root $spine $taps] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "clock tree: %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]]]
}
route_nets_on $trunk_layers [lmap inst [list $root $spine] { [[$inst findITerm Y] getNet] getName }]
set_wire_rc -clock -layers $leaf_rc_layers

# leaf trees
# The trunk is kept as placed. The tree builder balances the leaves under the taps against each other and
# across the clock gates, and gives each SRAM clock pin a leaf of its own among the register leaves beside it.
build_clock_tree $clock_buffers $tap_cell $tree_skew

# trunk and SRAM leaves as built
foreach tap $taps {
  lassign [clock_path [[$tap findITerm A] getNet]] path source
  puts "clock tree: [$tap getName] is [llength $path] buffers below the clk pin ([join [lmap inst $path { $inst getName }] {, }])"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [clock_path [[$inst findITerm clk] getNet]] path source
  set leaf [expr {[llength $path] ? "[[lindex $path 0] getName] ([[[lindex $path 0] getMaster] getName])" : "no buffer"}]
  puts [format "clock tree: SRAM %s on leaf %s, %d buffers below %s" [$inst getName] $leaf [llength $path] \
    [expr {$source eq "NULL" ? "the clk pin" : [$source getName]}]]
}

# small clocks
# The tree builder may leave a clock of ten registers or fewer without a tree, so registers and SRAMs on a
# clock root, tap or gate output get a buffer of their own.
proc is_clock_sink {inst} {
  if {[[$inst getMaster] isBlock]} { return 1 }
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

set roots [concat [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]] \
  [lmap tap $taps { [$tap findITerm Y] getNet }] [lmap gate $gates { [$gate findITerm GCLK] getNet }]]
foreach net $roots {
  set direct {}
  foreach sink [sinks_of $net] {
    if {[is_clock_sink [$sink getInst]]} { lappend direct [sta_pin $sink] }
  }
  if {[llength $direct]} {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $direct -buffer_name clk_leaf -net_name clk_leaf
    puts "clock tree: [$net getName] drove [llength $direct] registers directly, which now have a buffer"
  }
}
detailed_placement

# constraints of the built tree
# The wires are estimated first, since the port budgets take their reference from the clock arrivals.
estimate_parasitics -placement
read_constraints $::env(SDC_FUNC) 1
estimate_parasitics -placement
report_tree
flow_summary cts "tree built"

# setup repair at both corners
# Hold is left to the ECO stage, which repairs it once on extracted wires. Repaired here on the estimated tree, it
# took 2,787 buffers where the routed layout needed about 2,100 (run r39).
repair_timing -setup -setup_margin $setup_margin
if {$slvt_flops} { puts "cts: [swap_late_flops $setup_margin] flops of late paths to SLVT" }
detailed_placement
check_placement -verbose

# record
global_connect
estimate_parasitics -placement
report_design_area
report_tree
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
flow_summary cts "tree built and repaired"
write_db $out/cts.odb
