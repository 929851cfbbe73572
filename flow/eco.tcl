# Timing and leakage ECO on the routed database, with an incremental route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set out $::env(FLOW_OUT)
# The stage runs twice, from the routed database and then from the first pass's, because rerouting moves hold by
# about a picosecond (run r39) and the second pass repairs the ends that fell under the margin again.
set pass $::env(ECO_PASS)
set input [expr {$pass == 1 ? "route" : "eco1"}]
set output [expr {$pass == 1 ? "eco1" : "final"}]

read_db $out/$input.odb
read_corners
source $platform_dir/setRC.tcl
read_timing $::env(SDC_FUNC) $out/$input.spef
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_port_buffers
price_area
set block [ord::get_db_block]

# worst slack in ps of both sides at both corners
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      lappend slacks "$corner $check" [format %.1f [worst_slack $corner $side]]
    }
  }
  return $slacks
}

proc format_slacks {slacks} {
  join [lmap {name value} $slacks { string cat "$name $value" }] ", "
}

# leakage at the slow corner, in mW
proc leakage {file} {
  report_power -corner slow -format json > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-+0-9.eE]+)} $text -> watts]} {
    error "no total leakage in $file"
  }
  expr {$watts * 1e3}
}

# master, location, orientation and signal nets of every cell but fill
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} { continue }
      set net [$iterm getNet]
      lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# SLVT and LVT twins share the cell name up to the threshold suffix
proc threshold_twin {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master_name -> base]} { return ${base}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> base]} { return ${base}SL }
  return ""
}

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

# worst setup slack in ps through a cell's signal pins
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} { continue }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# endpoints under the hold margin at either corner, by name, with the pin, its shortfall and its kind; output
# ports are held to output_margin
proc hold_ends {margin output_margin} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {max($margin, $output_margin)}] \
    -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set limit $margin
    if {[sta::Pin_is_top_level_port $pin]} {
      set kind output
      set limit $output_margin
    } elseif {[sta::Pin_is_top_level_port [get_property $path_end startpoint]]} {
      set kind input
    } else {
      set kind internal
    }
    set short [expr {$limit - [get_property $path_end slack]}]
    if {$short < 0} { continue }
    if {![dict exists $ends $name] || $short > [lindex [dict get $ends $name] 1]} { dict set ends $name [list $pin $short $kind] }
  }
  return $ends
}

# A cell in front of the end's pin delays every path to the end, the longest ones too. The input pins of the
# end's shortest path (at the corner where its hold is worst) are tried from the end backwards, and the cell stays in
# front of the first pin through which setup keeps the floor, at that pin and at the end, and where the end's hold
# improves. Returns the cell, or "" where no pin serves.
proc branch_hold_buffer {pin cell floor} {
  set hold_before [get_property $pin slack_min]
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} { return "" }
  # The first point is the start: an input port or the launching register's clock pin.
  set loads {}
  foreach point [lrange [get_property $path_end points] 1 end] {
    set load [get_property $point pin]
    if {[sta::Pin_is_top_level_port $load] || [get_property $load direction] ne "input"} continue
    if {[get_full_name $load] eq [get_full_name $pin]} continue
    set loads [linsert $loads 0 $load]
  }
  foreach load $loads {
    if {[get_property $load slack_max] < $floor} continue
    set load_name [get_full_name $load]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name hold -net_name hold_net]
    if {$buffer eq ""} { error "no hold buffer was inserted at $load_name" }
    set load [get_pins $load_name]
    if {[get_property $load slack_max] >= $floor && [get_property $pin slack_max] >= $floor \
        && [get_property $pin slack_min] > $hold_before} {
      puts [format "eco hold branch: %s before %s, hold at %s %.1f to %.1f ps, setup through the pin %.1f ps" $cell \
        $load_name [get_full_name $pin] $hold_before [get_property $pin slack_min] [get_property $load slack_max]]
      return $buffer
    }
    remove_buffers $buffer
  }
  return ""
}

# threshold swaps of {instance slack twin original}, taken back where the slack falls under the margin
proc try_swaps {candidates margin} {
  foreach candidate $candidates {
    replace_cell [sta::db_inst_to_sta [lindex $candidate 0]] [lindex $candidate 2]
  }
  set kept {}
  set under {}
  foreach candidate $candidates {
    if {[cell_slack [lindex $candidate 0]] < $margin} { lappend under $candidate } else { lappend kept $candidate }
  }
  foreach candidate $under {
    replace_cell [sta::db_inst_to_sta [lindex $candidate 0]] [lindex $candidate 3]
  }
  list $kept $under
}

# cells added, removed, resized, swapped to their threshold twin, and with other nets, from one state to another
proc cell_changes {before after} {
  set changes [dict create added {} removed {} resized {} threshold_swaps {} rewired {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} { dict lappend changes added $name }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
      continue
    }
    lassign $state master location orient nets
    lassign [dict get $after $name] new_master new_location new_orient new_nets
    if {$new_master ne $master} {
      dict lappend changes [expr {[threshold_twin $master] eq $new_master ? "threshold_swaps" : "resized"}] $name
    }
    if {$new_nets ne $nets} { dict lappend changes rewired $name }
  }
  return $changes
}

# routed state
set slacks_before [corner_slacks]
set leakage_before [leakage $out/eco${pass}_power_before.json]
puts "eco slack before: [format_slacks $slacks_before] (ps)"
set cells_before [cell_states]

# edit session
remove_fillers
global_route -start_incremental

# timing repair
if {$slvt_flops} { puts "eco: [swap_late_flops $setup_margin] flops of late paths to SLVT" }
set setup_worst [expr {min([worst_slack slow max], [worst_slack fast max])}]
if {$setup_worst < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}

# hold repair
# Each end under the hold margin gets one delay cell in front of it in a round, in up to four rounds, and keeps it
# only where setup stays above its margin, or the floor that a grade sets. The cell is the smallest whose delay at FF with a light load (about 12,
# 19, 26 and 33 ps for HB1 to HB4) covers the end's shortfall, else HB4. repair_timing -hold also pads the ends
# that just meet the margin, which took over 1,500 cells and 8,000 rerouted nets here. Where the cell would take
# setup under that, the cells that a grade lists as fallbacks are tried in turn. Where all of them would, the cell
# goes in front of an input pin of the end's shortest path instead (branch_hold_buffer), where it delays only the
# paths through that pin.
set hold_delays {12.0 19.0 26.0}
set hold_floor [expr {$hold_setup_floor eq "" ? $setup_margin : $hold_setup_floor}]
set refused [dict create]
unset_dont_use [get_lib_cells $hold_cells]
for {set round 0} {$round < 4} {incr round} {
  set ends [hold_ends $hold_margin $output_hold_margin]
  foreach name [dict keys $refused] { dict unset ends $name }
  if {![dict size $ends]} { break }
  dict for {name end} $ends {
    lassign $end pin short kind
    set cell [lindex $hold_cells end]
    foreach candidate [lrange $hold_cells 0 end-1] delay $hold_delays {
      if {$short <= $delay} {
        set cell $candidate
        break
      }
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold -net_name hold_net]
    if {$buffer eq ""} { error "no hold buffer was inserted at $name" }
    if {[get_property $pin slack_max] < $hold_floor} {
      remove_buffers $buffer
      set buffer ""
      foreach fallback $hold_fallback_cells {
        set buffer [insert_buffer -buffer_cell $fallback -load_pins $pin -buffer_name hold -net_name hold_net]
        if {$buffer eq ""} { error "no hold buffer was inserted at $name" }
        if {[get_property $pin slack_max] >= $hold_floor} { break }
        remove_buffers $buffer
        set buffer ""
      }
      if {$buffer eq ""} {
        set buffer [branch_hold_buffer $pin $cell $hold_floor]
      }
      if {$buffer eq ""} {
        dict set refused $name 1
        puts [format "eco hold end refused: %s (%s), %s would leave setup under %.1f ps" $name $kind $cell $hold_floor]
      }
    }
  }
}
set_dont_use [get_lib_cells $hold_cells]
puts "eco hold ends: [llength [dict keys [hold_ends $hold_margin $output_hold_margin]]] under the margin after repair, [dict size $refused] left for setup"
dict for {name end} [hold_ends $hold_margin $output_hold_margin] {
  lassign $end pin short kind
  puts [format "eco hold end under the margin: %s (%s), %.1f ps short, setup %.1f ps" $name $kind $short [get_property $pin slack_max]]
}
puts "eco slack after repair: [format_slacks [corner_slacks]] (ps)"
set repairs [cell_changes $cells_before [cell_states]]

# legalize new and resized cells
# Every other placed cell is locked for the legalizer and placed again after it.
set free [dict create]
foreach name [concat [dict get $repairs added] [dict get $repairs resized]] { dict set free $name 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved {}
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  lassign $state master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
}

# nets whose pins changed or moved
set touched [dict create]
set cells_repaired [cell_states]
foreach name [concat [dict get $repairs added] [dict get $repairs removed] [dict get $repairs resized] \
  [dict get $repairs rewired] $moved] {
  foreach states [list $cells_before $cells_repaired] {
    if {[dict exists $states $name]} {
      foreach {pin net} [lindex [dict get $states $name] 3] {
        if {$net ne ""} { dict set touched $net 1 }
      }
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $out/congestion_eco$pass.rpt

# SLVT to LVT where setup allows
# The swaps come after the edit session, which would otherwise take the wires off every net of a swapped cell.
# Twins have the same pins, so the wires stay. Clock cells keep their threshold, so latency and skew stay as built.
set lvt_twins [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set twin [threshold_twin [$master getName]]
    if {![string match *_L $twin] || ![llength [get_lib_cells -quiet $twin]]} { continue }
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $twin]} { set barred 1 }
    }
    set twin_master [[ord::get_db] findMaster $twin]
    if {!$barred && [pin_shapes $master] eq [pin_shapes $twin_master]} { dict set lvt_twins [$master getName] $twin }
  }
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $lvt_twins [$master getName]] || [$inst isDoNotTouch] || [$master isSequential]} { continue }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
  }
  if {$clocked} { continue }
  set slack [cell_slack $inst]
  if {$slack < 1e30 && $slack >= $setup_margin} {
    lappend candidates [list $inst $slack [dict get $lvt_twins [$master getName]] [$master getName]]
  }
}

# Cells with the most slack go first, a batch at a time. A swap stands only while the slack through the cell stays
# above the margin, which every path through a cell swapped earlier then also keeps. Cells of a batch that fall under
# it are taken back and tried again one by one.
set swap_batch 1000
set swapped {}
set order [lsort -real -decreasing -index 1 $candidates]
for {set first 0} {$first < [llength $order]} {incr first $swap_batch} {
  lassign [try_swaps [lrange $order $first [expr {$first + $swap_batch - 1}]] $setup_margin] kept under
  foreach candidate $under {
    lassign [try_swaps [list $candidate] $setup_margin] single
    lappend kept {*}$single
  }
  foreach candidate $kept { dict set swapped [lindex $candidate 0] [lindex $candidate 3] }
}

# swaps checked again
# A swap changes the load on the cells ahead of it, so any swapped cell under the margin now is taken back.
set taken_back 0
while {1} {
  set under {}
  dict for {inst original} $swapped {
    if {[cell_slack $inst] < $setup_margin} { lappend under $inst }
  }
  if {![llength $under]} { break }
  foreach inst $under {
    replace_cell [sta::db_inst_to_sta $inst] [dict get $swapped $inst]
    dict unset swapped $inst
    incr taken_back
  }
}
puts "eco threshold swaps: [llength $candidates] SLVT cells with slack, [dict size $swapped] swapped to LVT, $taken_back taken back"
puts "eco slack after swaps: [format_slacks [corner_slacks]] (ps)"

set changes [cell_changes $cells_before [cell_states]]
puts [format "eco changes: %d added, %d removed, %d resized, %d threshold swaps, %d moved, %d nets rerouted" \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] [llength [dict get $changes resized]] \
  [llength [dict get $changes threshold_swaps]] [llength $moved] $rerouted]

# fill
# Filler and decap cells go in before detailed routing, as in the route stage, since decap cells placed later can
# break spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $out/eco${pass}_drc.rpt -verbose 1

# antennas on the wires
set antennas [check_antennas -report_file $out/eco${pass}_antenna.rpt]
puts "antenna violations after detailed routing: $antennas"
if {$antennas} {
  repair_antennas
  detailed_route -output_drc $out/eco${pass}_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $out/eco${pass}_antenna.rpt]
  puts "antenna violations after repair: $antennas"
}

reroute_loops $out/eco${pass}_drc.rpt

# final checks
check_placement -verbose
check_routes $out/eco${pass}_drc.rpt
set channel [open $out/eco${pass}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations: $violations"
set faults [wiring_faults]
puts "wiring faults: $faults"

# results
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out/$output.odb
write_def $out/$output.def

# Extraction refuses a layout with shorts or opens, so the stage stops here on any fault.
if {$violations || $antennas || $faults} {
  error "the ECO ends with $violations router violations, $antennas antenna violations and $faults wiring faults"
}

# timing on extracted wires
# The slacks come from a session of its own on the output (flow/final_reading.tcl), since the extracted wires can
# move the port budgets' reference registers. Leakage, area and the electrical checks don't depend on them.
extract_layout $out/$output.def $out/$output.spef
read_parasitics $out/$output.spef
set leakage_after [leakage $out/eco${pass}_power_after.json]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
layout_session [file join [file dirname [info script]] final_reading.tcl] $out/${output}_reading.log \
  [list DATABASE=$out/$output.odb SPEF=$out/$output.spef SDC_FUNC=$::env(SDC_FUNC) REPORT=$out/${output}_slacks.tsv \
    SUMMARY=$out/${output}_reading.txt "TITLE=the ECO stage's final reading (pass $pass)"]
set channel [open $out/${output}_reading.txt]
set figures [lindex [split [string trim [read $channel]] \n] end]
close $channel
if {[llength $figures] != 5} { error "the final reading of $output gave '$figures', see $out/${output}_reading.log" }
lassign $figures slow_setup slow_hold fast_setup fast_hold cells
set slacks_after [list "slow setup" [format %.1f $slow_setup] "slow hold" [format %.1f $slow_hold] \
  "fast setup" [format %.1f $fast_setup] "fast hold" [format %.1f $fast_hold]]
puts "eco slack after: [format_slacks $slacks_after] (ps)"
puts [format "eco leakage: %.3f mW before, %.3f mW after (slow corner)" $leakage_before $leakage_after]
puts [format "eco: routed with %d router violations, %d antenna violations, extracted, setup %.1f ps (slow), hold %.1f ps (fast), %d cells" \
  $violations $antennas $slow_setup $fast_hold $cells]
