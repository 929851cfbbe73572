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
# The stages leave the test inputs free, and a reading of the shift mode takes them as the mode sets them.
set test_inputs [expr {[info exists ::env(TEST_INPUTS)] ? $::env(TEST_INPUTS) : "free"}]

# sessions
# Each one loads the corners, wires and constraints as the stage that it stands for does.
read_db $database
switch $session {
  eco {
    # the ECO stages' final reading, both corners on the extracted wires
    read_corners
    source $platform_dir/setRC.tcl
    read_timing $::env(SDC) $spef $test_inputs
  }
  hold {
    # the fast corner alone on the extracted wires, with the mode's test inputs as the constraints set them
    read_corner fast
    source $platform_dir/setRC.tcl
    read_timing $::env(SDC) $spef mode
  }
  tree {
    # repair after the tree, both corners on estimated wires
    read_corners
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    read_constraints $::env(SDC) 1
    estimate_parasitics -placement
  }
  place {
    # repair after placement, the slow corner with ideal clocks on estimated wires
    foreach lib $slow_libs { read_liberty $lib }
    set session_corner slow
    time_inputs_apart
    read_constraints $::env(SDC) 0
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
  default { fail "SESSION is '$session', none of eco, hold, tree, place" }
}

write_end_slacks $::env(REPORT) "session $session of $database, constraints $::env(SDC), written by scripts/timing_slack.tcl"
set channel [open $::env(REPORT)]
set count [regexp -all -line {^(setup|hold)\t} [read $channel]]
close $channel
if {!$count} { fail "no end has a slack" }
puts "timing slack: $count ends of session $session in $::env(REPORT)"
