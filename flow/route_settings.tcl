# Settings of the stages from the clock tree on, and their two corners

# clock tree
# The trunk, its taps and the leaf trees are SLVT buffers, which keep the insertion delay short.
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set trunk_layers M6-M7
# The tree builder prices leaf wires by these layers (horizontal and vertical), not by the platform's default.
set leaf_rc_layers {M4 M5}
# skew bound given to the tree builder (ps)
set tree_skew 25.0

# timing repair (ps)
set setup_margin 10.0
# The flow's extraction read hold at most 4.4 ps better than the sign-off at the fast corner, on the endpoints
# within 30 ps of a miss (run r38). On the layout with spares the ECO stage's worst hold of 5.0 ps was 0.2 ps
# at sign-off (run r46), so hold is repaired to 8 ps over the constraints' uncertainty, which keeps release
# 2.1's 2.3 ps at sign-off with a picosecond to spare.
set hold_margin 8.0
# Ends that input ports start, and output ports, are held to these margins where a grade sets them (empty:
# hold_margin).
set input_hold_margin ""
set output_hold_margin ""
# A hold buffer stays where setup keeps this much slack (empty: setup_margin).
set hold_setup_floor ""
# the same floor for the ends that input ports start (empty: as the others)
set input_hold_setup_floor ""
# cells tried in turn where a delay cell takes setup under the floor, as hold buffers too
set hold_fallback_cells {}
# The kit's delay cells, freed for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# repair's price of area for period, where a grade sets one (empty: the router's own)
set area_per_period ""
proc price_area {} {
  if {$::area_per_period ne ""} { repair_area_for_period $::area_per_period }
}

# flops of late paths
# Scan flops are barred from repair, so the flops at both ends of the paths under the setup margin stay LVT. A grade
# that sets slvt_flops gives them their SLVT twin, which has the same footprint and pins.
set slvt_flops 0
proc swap_late_flops {margin} {
  set swapped {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {[sta::Pin_is_top_level_port $pin]} { continue }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {![$master isSequential] || [$inst isDoNotTouch]} { continue }
      if {![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> base]} { continue }
      set twin [[ord::get_db] findMaster ${base}SL]
      if {$twin eq "NULL"} { continue }
      replace_cell [sta::db_inst_to_sta $inst] ${base}SL
      lappend swapped [$inst getName]
    }
  }
  return [llength [lsort -unique $swapped]]
}

# fill
# The filler placer matches each gap's threshold implant, so every flavor in the rows needs its own cells.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# cells without logic, which the netlist leaves out
set physical_cells [concat $fill_cells [lmap vt {L SL R} { string cat TAPCELL_ASAP7_75t_ $vt }]]

# corners
# The fast corner reads the FF twin of every slow file. The SRAMs have one view, which serves both corners.
set fast_libs {}
foreach lib $slow_libs {
  if {[string match *fakeram* [file tail $lib]]} {
    lappend fast_libs $lib
  } else {
    lappend fast_libs [string map {_SS_ _FF_} $lib]
  }
}

proc read_corners {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
}

# one corner alone, for the timing views
proc read_corner {corner} {
  global slow_libs fast_libs
  set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
  foreach lib $libs { read_liberty $lib }
}

# constraints before and after the tree
# The port budgets count from the mean clock arrival once the tree is built, so the SDC is read again then.
proc read_constraints {sdc tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  # The test inputs stay free in the flow, as in placement.
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# worst slack in ps at one corner, side max for setup and min for hold
proc worst_slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# cells with logic, without fill, decap and taps
proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# one line for the flow's summary
proc flow_summary {stage title} {
  puts [format "%s: %s, setup %.1f ps (slow), hold %.1f ps (fast), %d cells" $stage $title \
    [worst_slack slow max] [worst_slack fast min] [logic_cells]]
}

# wire loops
# The router now and then closes a loop on a net (runs r39 and r45), which the wiring check counts as a fault.
# Such a net loses its wires and is routed again from its guides, up to twice.
proc reroute_loops {report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 2} {incr round} {
    set nets [loop_nets]
    if {![llength $nets]} { return }
    puts "wire loops on [llength $nets] nets, routed again: [join $nets {, }]"
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $report -verbose 1
  }
}

# speed grade
# The grade's own settings (GRADE_SETTINGS, from flow/grade.mk) replace those above. The 1.35 GHz grade has none.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }
