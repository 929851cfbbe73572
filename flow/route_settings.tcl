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
# The flow reads hold within a picosecond of the sign-off at every class of end but the output ports (run r81),
# and rerouting after the repair moves hold by about a picosecond (run r39). Hold is repaired to 5 ps over the
# constraints' uncertainty in both grades, which keeps release 2.3's 3.5 ps at sign-off with a picosecond to spare.
set hold_margin 5.0
# Output ports are read apart by the router's timer, by the figure that flow/timing_residuals.tsv lists for them,
# so their margin is the hold margin moved by that figure.
proc listed_residual {class check} {
  set channel [open [file join [file dirname [file normalize [info script]]] timing_residuals.tsv]]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    set fields [split $line \t]
    if {[lrange $fields 0 1] eq [list $class $check]} { return [lindex $fields 2] }
  }
  error "flow/timing_residuals.tsv lists no $class $check residual"
}
set output_hold_margin [expr {$hold_margin + [listed_residual "output port" hold]}]
# A hold buffer stays where setup keeps this much slack (empty: setup_margin).
set hold_setup_floor ""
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
  time_inputs_apart
}

# one corner alone, for the timing views and readings
proc read_corner {corner} {
  global slow_libs fast_libs
  set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
  foreach lib $libs { read_liberty $lib }
  set ::session_corner $corner
  time_inputs_apart
}

# constraints before and after the tree
# The port budgets count from the mean clock arrival once the tree is built, so the SDC is read again then.
proc read_constraints {sdc tree_built {test_inputs free}} {
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  # The test inputs stay free in the flow's stages, as in placement. A reading keeps the mode's values.
  if {$test_inputs eq "free"} { unset_case_analysis [get_ports {scan_en test_mode}] }
}

# extracted wires
# OpenROAD's extractor (flow/extract.tcl) writes the SPEF from a routed DEF, as the sign-off extracts. The router's
# own extraction read setup up to 18 ps worse than the sign-off's (run r80).
proc extract_layout {def spef} {
  set log [file rootname $spef]_extract.log
  if {[catch {exec env DEF=$def SPEF=$spef openroad -threads $::extract_threads -no_splash -exit \
      [file join $::extract_script_dir extract.tcl] > $log 2>@1} message]} {
    error "extraction of $def failed, see $log"
  }
  write_references $def $spef
}
set extract_script_dir [file dirname [file normalize [info script]]]
set extract_threads 4

# the port budgets' reference registers on extracted wires
# The sign-off's timer picks them (flow/references.tcl), one session a corner side by side, from the functional
# constraints that the stage names in SDC_FUNC. They go into SPEF.references, one line a corner and clock.
proc write_references {def spef} {
  if {![info exists ::env(SDC_FUNC)]} { error "the reference registers of $spef need SDC_FUNC" }
  set sessions {}
  foreach corner {slow fast} {
    set log [file rootname $spef]_references_$corner.log
    set out $spef.references.$corner
    file delete $out
    set channel [open "|env DEF=$def SPEF=$spef SDC=$::env(SDC_FUNC) CORNER=$corner OUT=$out openroad -threads 1 \
      -no_splash -exit [file join $::extract_script_dir references.tcl] > $log 2>@1" w]
    lappend sessions $corner $channel $out $log
  }
  set lines {}
  set failed {}
  foreach {corner channel out log} $sessions {
    if {[catch {close $channel}] || ![file readable $out]} {
      lappend failed $log
      continue
    }
    set file [open $out]
    foreach line [split [string trim [read $file]] \n] {
      if {[llength [split $line \t]] != 3 || [lindex [split $line \t] 0] ne $corner} {
        lappend failed "$out (line '$line')"
      }
      lappend lines $line
    }
    close $file
    file delete $out
  }
  if {[llength $failed]} { error "the reference registers of $spef were not found, see [join $failed {, }]" }
  set channel [open $spef.references w]
  puts $channel "# generated by flow/references.tcl from $def and $spef: corner, clock, reference register's clock pin"
  puts $channel [join $lines \n]
  close $channel
}

# the reference registers of a SPEF, which the constraints read in ::budget_references as {corner {clock pin}}
proc use_references {spef} {
  if {![file readable $spef.references]} { error "$spef.references is missing: extract_layout writes it with the SPEF" }
  set channel [open $spef.references]
  set text [read $channel]
  close $channel
  set references {}
  foreach line [split $text \n] {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set fields [split $line \t]
    if {[llength $fields] != 3} { error "$spef.references: unread line '$line'" }
    dict set references {*}$fields
  }
  foreach corner {slow fast} {
    foreach clock {clk pclk} {
      if {![dict exists $references $corner $clock]} { error "$spef.references names no $clock register at $corner" }
    }
  }
  set ::budget_references $references
}

# one SPEF at every corner of the session
proc read_parasitics {spef} {
  if {[llength [sta::scenes]] > 1} {
    foreach scene [sta::scenes] { read_spef -corner [$scene name] $spef }
  } else {
    read_spef $spef
  }
}

# constraints of the built tree on extracted wires
# The port budgets take as reference the register nearest the mean clock arrival, which only the extracted wires
# tell, so the SPEF is read before the SDC. With the SDC read first, the ECO stage took another register and read
# the hold of ends that input ports start up to 11 ps better than the sign-off (run r80). The registers are the
# ones that the sign-off's timer picks on the same wires (write_references), since the router's timer picked
# others up to 5.7 ps apart in late arrival (runs r94 and r99). The SPEF is read again after the SDC for the
# loads that it sets. The timer can't move a budget to another reference register once it has one, so a session
# reads the constraints on extracted wires once.
proc read_timing {sdc spef {test_inputs free}} {
  use_references $spef
  read_parasitics $spef
  read_constraints $sdc 1 $test_inputs
  read_parasitics $spef
}

# worst slack in ps at one corner, side max for setup and min for hold
proc worst_slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# setup at the slow corner and hold at the fast one of every end, one line each, for make timing-correlation
proc write_end_slacks {file title} {
  set channel [open $file w]
  puts $channel "# setup (slow) and hold (fast) slack in ps of every end, $title"
  set scenes [lmap scene [sta::scenes] { $scene name }]
  foreach {check side corner} {setup max slow hold min fast} {
    set options [list -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    if {[llength $scenes] > 1} {
      lappend options -scenes $corner
    } elseif {$::session_corner ne $corner} {
      continue
    }
    foreach path_end [find_timing_paths {*}$options] {
      set slack [get_property $path_end slack]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} { continue }
      puts $channel [format "%s\t%s\t%.3f" $check [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]] $slack]
    }
  }
  close $channel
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
