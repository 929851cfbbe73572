# Hold slack of every timing endpoint at the fast corner, as the flow sees it on the routed, extracted layout

proc fail {message} {
  puts "hold slack: FAIL: $message"
  exit 1
}

set flow_dir [file join [file dirname [info script]] .. flow]
if {[catch {
  source [file join $flow_dir settings.tcl]
  source [file join $flow_dir route_settings.tcl]
} message]} { fail "the flow settings can't be read: $message" }

foreach name {FLOW_OUT SDC REPORT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database [file join $::env(FLOW_OUT) final.odb]
foreach file [list $database $::env(SDC)] {
  if {![file readable $file]} { fail "$file is missing" }
}

# fast corner alone, as the sign-off times it
read_db $database
read_corner fast
read_constraints $::env(SDC) 1
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules

# endpoints
set report [open $::env(REPORT) w]
puts $report "# hold slack (ps) at the fast corner of each endpoint of $database, written by scripts/hold_slack.tcl"
set count 0
foreach pin [concat [all_registers -data_pins] [all_registers -edge_triggered -data_pins]] {
  set name [get_full_name $pin]
  if {[info exists seen($name)]} continue
  set seen($name) 1
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
  puts $report [format "%s\t%.2f" [string map {\\ {}} $name] $slack]
  incr count
}
foreach inst [get_cells -hierarchical *u_ram] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
    puts $report [format "%s\t%.2f" [string map {\\ {}} [get_full_name $pin]] $slack]
    incr count
  }
}
foreach port [all_outputs] {
  set slack [get_property [get_ports $port] slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
  puts $report [format "%s\t%.2f" [get_full_name $port] $slack]
  incr count
}
close $report
if {!$count} { fail "no endpoint has a hold slack" }
puts "hold slack: $count endpoints in $::env(REPORT)"
