# Setup and hold slack of every timing end of the routed layout, read as one of the flow's stages reads it

proc fail {message} {
  puts "timing slack: FAIL: $message"
  exit 1
}

set flow_dir [file join [file dirname [info script]] .. flow]
if {[catch {
  source [file join $flow_dir settings.tcl]
  source [file join $flow_dir route_settings.tcl]
} message]} { fail "the flow settings can't be read: $message" }

foreach name {LAYOUT SDC SESSION REPORT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database [file join $::env(LAYOUT) final.odb]
set spef [file join $::env(LAYOUT) final.spef]
foreach file [list $database $spef $::env(SDC)] {
  if {![file readable $file]} { fail "$file is missing" }
}
set session $::env(SESSION)

# sessions
# Each one loads the corners, constraints and wires in the order of the stage that it stands for.
read_db $database
switch $session {
  eco {
    # the ECO stages' final reading, both corners on the extracted wires
    read_corners
    read_constraints $::env(SDC) 1
    source $platform_dir/setRC.tcl
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set checks {setup slow hold fast}
  }
  hold {
    # make hold-slack, the fast corner alone
    read_corner fast
    read_constraints $::env(SDC) 1
    source $platform_dir/setRC.tcl
    extract_for_timing $platform_dir/rcx_patterns.rules
    set checks {hold ""}
  }
  slow {
    # the slow corner alone on extracted wires
    read_corner slow
    read_constraints $::env(SDC) 1
    source $platform_dir/setRC.tcl
    extract_for_timing $platform_dir/rcx_patterns.rules
    set checks {setup ""}
  }
  tree {
    # repair after the tree, both corners on estimated wires
    read_corners
    read_constraints $::env(SDC) 1
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set checks {setup slow hold fast}
  }
  place {
    # repair after placement, the slow corner with ideal clocks on estimated wires
    foreach lib $slow_libs { read_liberty $lib }
    read_constraints $::env(SDC) 0
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set checks {setup ""}
  }
  default { fail "SESSION is '$session', none of eco, hold, slow, tree, place" }
}

# ends
# One line an end and side: the worst path's slack in ps, at the slow corner for setup and the fast one for hold.
set report [open $::env(REPORT) w]
puts $report "# setup (slow) and hold (fast) slack in ps of every end of $database, session $session, constraints $::env(SDC), written by scripts/timing_slack.tcl"
set count 0
foreach {check scene} $checks {
  set side [dict get {setup max hold min} $check]
  set options [list -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {$scene ne ""} { lappend options -scenes $scene }
  foreach path_end [find_timing_paths {*}$options] {
    set slack [get_property $path_end slack]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} { continue }
    set end [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
    puts $report [format "%s\t%s\t%.3f" $check $end $slack]
    incr count
  }
}
close $report
if {!$count} { fail "no end has a slack" }
puts "timing slack: $count ends of session $session in $::env(REPORT)"
