# Clock insertion delay and skew of the routed block at the slow and fast corners, from extracted wires

proc fail {message} {
  puts "clock check: FAIL: $message"
  exit 1
}

set flow_dir [file join [file dirname [info script]] .. flow]
if {[catch {
  source [file join $flow_dir settings.tcl]
  source [file join $flow_dir route_settings.tcl]
} message]} { fail "the flow settings can't be read: $message" }

foreach name {FLOW_OUT SDC} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : [file join $::env(FLOW_OUT) final.odb]}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : [file join $::env(FLOW_OUT) clock_report.txt]}]
# limits (ps), which MAX_INSERTION and MAX_SKEW replace
set max_insertion [expr {[info exists ::env(MAX_INSERTION)] ? $::env(MAX_INSERTION) : 380.0}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 60.0}]
set clocks {clk pclk}
set corners {slow fast}
foreach limit [list $max_insertion $max_skew] {
  if {![string is double -strict $limit] || $limit <= 0} { fail "limit '$limit' is not a positive number of ps" }
}
set spef [file rootname $database].spef
foreach file [list $database $spef $::env(SDC)] {
  if {![file readable $file]} { fail "$file is missing" }
}

# design and parasitics
read_db $database
read_corners
read_timing $::env(SDC) $spef
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
if {!$wired} { fail "$database is not routed" }

# sinks
# Every register clock pin, and the clock pin of every SRAM
set sinks [all_registers -clock_pins]
set known [lmap pin $sinks { get_full_name $pin }]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [$inst getName]]/clk"]
  if {![llength $pin]} { fail "SRAM [$inst getName] has no clock pin" }
  lappend macro_pins [get_full_name $pin]
  if {[get_full_name $pin] ni $known} { lappend sinks $pin }
}

# Free spare flip-flops have their clock tied low until an ECO uses them, so they are counted apart. A spare
# whose clock pin is on any other net is a sink like every other register.
set tied_spares 0
set sinks [lmap pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {[string match spare_* [get_full_name $pin]] && $net ne "NULL" && [regexp {^spare_\w+_\d+_low$} [$net getName]]} {
    incr tied_spares
    continue
  }
  set pin
}]

# The latency of a sink is the arrival of the rising clock edge, midway between its early and late values, so
# that the derates cancel. A sink that no clock reaches counts as a failure.
proc latencies {corner sinks} {
  set found {}
  set unclocked {}
  foreach pin $sinks {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set clocked 0
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
        dict set found $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]
        set clocked 1
      }
    }
    if {!$clocked} { lappend unclocked [get_full_name $pin] }
  }
  list $found $unclocked
}

set channel [open $report_file w]
proc say {text} {
  puts $text
  puts $::channel $text
}
say "clock insertion delay and skew, routed and extracted, limits $max_insertion ps and $max_skew ps"
say "$tied_spares free spare flip-flops with their clock tied low are not sinks"
say [format "%-6s %-5s %6s %7s %7s %7s %7s %15s" corner clock sinks min mean max skew "SRAMs min-max"]
set failures {}
set worst_lists {}
foreach corner $corners {
  lassign [latencies $corner $sinks] found unclocked
  if {[llength $unclocked]} {
    lappend failures "$corner: [llength $unclocked] sinks have no clock, such as [lindex $unclocked 0]"
  }
  foreach clock $clocks {
    if {![dict exists $found $clock]} {
      lappend failures "$corner: $clock reaches no sink"
      continue
    }
    set pins [dict get $found $clock]
    set times [dict values $pins]
    set min [tcl::mathfunc::min {*}$times]
    set max [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$max - $min}]
    set macros {}
    dict for {pin time} $pins {
      if {$pin in $::macro_pins} { lappend macros $time }
    }
    set macro_range [expr {[llength $macros] ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]] : "none"}]
    say [format "%-6s %-5s %6d %7.1f %7.1f %7.1f %7.1f %15s" $corner $clock [dict size $pins] $min $mean $max $skew $macro_range]
    if {$max > $max_insertion} { lappend failures [format "%s: %s reaches a sink at %.1f ps, over %s" $corner $clock $max $max_insertion] }
    if {$skew > $max_skew} { lappend failures [format "%s: %s has %.1f ps of skew, over %s" $corner $clock $skew $max_skew] }
    set ranked [lsort -real -decreasing -index 0 [lmap {pin time} $pins { list [expr {abs($time - $mean)}] $time [expr {$time - $mean}] $pin }]]
    lappend worst_lists $corner $clock [lrange $ranked 0 9]
  }
}

# the ten sinks furthest from their clock's mean
foreach {corner clock ranked} $worst_lists {
  say ""
  say "$corner $clock: the ten sinks furthest from the mean (latency and offset, ps)"
  foreach entry $ranked {
    lassign $entry distance time offset pin
    say [format "  %7.1f %+7.1f  %s" $time $offset $pin]
  }
}
close $channel

if {[llength $failures]} {
  foreach failure $failures { puts "clock check: FAIL: $failure" }
  exit 1
}
puts "clock check: PASS"
exit 0
