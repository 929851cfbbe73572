# Hand-off views of the routed block, one session for each VIEW (func, shift, slow or fast)

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set out $::env(FLOW_OUT)
set handoff $::env(HANDOFF)
set view $::env(VIEW)
set name $::env(DESIGN)
set spef $handoff/$name.spef
file mkdir $handoff

read_db $out/final.odb
set block [ord::get_db_block]

# one substitution in a written view, which must match
proc edit_view {path pattern replacement} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regsub -all -line $pattern $text $replacement text]} { error "$path has nothing that matches $pattern" }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ASAP7 has one set of extraction rules, so a single SPEF serves both corners. It is the ECO stage's, from the
# extractor that the sign-off uses, and every view times it.
if {$view eq "func"} {
  read_corners
  file copy -force $out/final.spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  read_spef $spef
  write_sdc $handoff/${name}_func.sdc
  # The driver is written with the slow library's name, which a session of the fast corner alone lacks.
  edit_view $handoff/${name}_func.sdc {^(set_driving_cell) -library \S+} {\1}
  write_abstract_lef $handoff/$name.lef

  # The abstract's own obstructions follow the block's shapes, which leaves gaps on M1 to M7 that a parent's
  # router would take. We rewrite them so that every routing layer up to the top signal layer is covered over the
  # whole die, while the grid layers above keep the obstruction written over their straps. Each pin then gets a
  # cut-out of one track pitch around it on its own layer. The implant layers are left out: they follow each
  # grade's thresholds cell by cell, which would give the two grades different abstracts, and no router reads them.
  set tech [ord::get_db_tech]
  set top_level [tcl::mathfunc::max {*}[lmap range [list $signal_layers $clock_layers] {
    [$tech findLayer [lindex [split $range -] end]] getRoutingLevel
  }]]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set cutouts {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pitch [$layer getPitch]
        dict lappend cutouts [$layer getName] [odb::newSetFromRect \
          [expr {[$box xMin] - [$die xMin] - $pitch}] [expr {[$box yMin] - [$die yMin] - $pitch}] \
          [expr {[$box xMax] - [$die xMin] + $pitch}] [expr {[$box yMax] - [$die yMin] + $pitch}]]
      }
    }
  }

  set channel [open $handoff/$name.lef]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} { error "$handoff/$name.lef has no OBS section" }
  set written {}
  foreach line [split [string range $text [expr {$start + 7}] $end] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
      dict set written $layer_name {}
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend written $layer_name [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    } elseif {[string trim $line] ne ""} {
      error "$handoff/$name.lef has an OBS line that is not understood: $line"
    }
  }

  set obstruction "  OBS\n"
  set shares {}
  set outline [odb::newSetFromRect 0 0 [$die dx] [$die dy]]
  foreach layer [$tech getLayers] {
    set layer_name [$layer getName]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      set cover $outline
    } elseif {[dict exists $written $layer_name] && [$layer getType] ne "IMPLANT"} {
      set cover [odb::orSets [lmap rect [dict get $written $layer_name] { odb::newSetFromRect {*}$rect }]]
    } else {
      continue
    }
    if {[$layer getType] eq "ROUTING" && [dict exists $cutouts $layer_name]} {
      set cover [odb::subtractSet $cover [odb::orSets [dict get $cutouts $layer_name]]]
    }
    set rects [odb::getRectangles $cover]
    if {![llength $rects]} continue
    append obstruction "    LAYER $layer_name ;\n"
    set area 0
    foreach rect $rects {
      append obstruction [format "      RECT  %.3f %.3f %.3f %.3f ;\n" [expr {[$rect xMin] / double($dbu)}] \
        [expr {[$rect yMin] / double($dbu)}] [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
      incr area [expr {[$rect dx] * [$rect dy]}]
    }
    if {[$layer getType] eq "ROUTING"} {
      lappend shares [format "%s %.1f%%" $layer_name [expr {100.0 * $area / ([$die dx] * [$die dy])}]]
    }
  }
  append obstruction "  END"
  set channel [open $handoff/$name.lef w]
  puts -nonewline $channel [string replace $text [expr {$start + 1}] [expr {$end + 5}] $obstruction]
  close $channel
  puts "views: obstruction of the abstract over the die, [join $shares {, }]"

  write_verilog -remove_cells $physical_cells $handoff/$name.v
  puts [format "views: func, setup %.1f ps (slow), hold %.1f ps (fast)" [worst_slack slow max] [worst_slack fast min]]

} elseif {$view eq "shift"} {
  read_corners
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_SHIFT)
  read_spef $spef
  write_sdc $handoff/${name}_shift.sdc
  edit_view $handoff/${name}_shift.sdc {^(set_driving_cell) -library \S+} {\1}
  puts [format "views: shift, setup %.1f ps (slow), hold %.1f ps (fast)" [worst_slack slow max] [worst_slack fast min]]

} elseif {$view in {slow fast}} {
  # Each corner is written in a session of its own: with both loaded, the fast view would take the slow
  # corner's clock to output and hide hold misses at the top.
  read_corner $view
  read_spef $spef

  # The SDC is read without its set_driving_cell lines, since the timing model would count the clock port's
  # driver into every arc.
  set copies $out/views_sdc_$view
  file mkdir $copies
  foreach file [glob [file join [file dirname $::env(SDC_FUNC)] *.sdc]] {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open [file join $copies [file tail $file]] w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
    close $channel
  }
  set ::clock_tree_built 1
  read_sdc [file join $copies [file tail $::env(SDC_FUNC)]]
  read_spef $spef
  set library $handoff/${name}_[dict get {slow ss fast ff} $view].lib
  write_timing_model -library_name ${name}_$view -cell_name $name $library

  # The model's area is the sum of its cells. A parent floorplans the macro by its footprint, so the die's
  # area replaces it.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_area [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]
  edit_view $library {^(\s*area : )[0-9.eE+-]+;} "\\1$die_area;"
  puts [format "views: %s, setup %.1f ps, hold %.1f ps, area %s um2" $view \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $die_area]

} else {
  error "VIEW is $view, not func, shift, slow or fast"
}
