# The worst setup ends at the slow corner, one path each with its points, and the worst path of each fixed
# loop and port, for scripts/path_classes.py. DB (default FLOW_OUT/place.odb), WIRES (placement, global or
# extracted) and CLOCKS (ideal or propagated) say what is timed.

proc fail {message} {
  puts "path classes: FAIL: $message"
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
set database [expr {[info exists ::env(DB)] && $::env(DB) ne "" ? $::env(DB) : [file join $::env(FLOW_OUT) place.odb]}]
set ends [expr {[info exists ::env(ENDS)] ? $::env(ENDS) : 1000}]
set wires [expr {[info exists ::env(WIRES)] ? $::env(WIRES) : "placement"}]
foreach file [list $database $::env(SDC)] {
  if {![file readable $file]} { fail "$file is missing" }
}

read_db $database
read_corner slow
source $platform_dir/setRC.tcl
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "ideal"}]
if {$clocks ni {ideal propagated}} { fail "CLOCKS is '$clocks', not ideal or propagated" }
# The wires come before the constraints, whose port budgets take their reference from the clock arrivals.
if {$wires eq "placement"} {
  estimate_parasitics -placement
} elseif {$wires eq "global"} {
  estimate_parasitics -global_routing
} elseif {$wires eq "extracted"} {
  set spef [file rootname $database].spef
  if {![file readable $spef]} { fail "$spef is missing" }
  read_parasitics $spef
} else {
  fail "WIRES is '$wires', not placement, global or extracted"
}
read_constraints $::env(SDC) [expr {$clocks eq "propagated"}]
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
if {$wires eq "extracted"} { read_parasitics $spef } else { estimate_parasitics -[dict get {placement placement global global_routing} $wires] }

set report [open $::env(REPORT) w]
puts $report "# worst $ends setup ends of $database at the slow corner, wires by $wires, $clocks clocks, written by scripts/path_classes.tcl"
puts $report "# path\tslack\tstart\tend\tpin\tcell\tarrival (ps)"
proc write_path {report key path_end} {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set cell "port"
    if {![sta::Pin_is_top_level_port $pin]} {
      set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    }
    puts $report [format "%s\t%.2f\t%s\t%s\t%s\t%s\t%.2f" $key $slack $start $end $name $cell \
      [get_property $point arrival]]
  }
}

# Each path group gives its worst ends; the script keeps the worst of them all.
set paths [find_timing_paths -path_delay max -group_path_count $ends -endpoint_path_count 1 -sort_by_slack]
set count 0
foreach path_end $paths {
  incr count
  write_path $report $count $path_end
}

# the two fixed loops and the port paths, each by its worst path
set hash_rams [get_cells {u_dispatch.u_way0.u_ram u_dispatch.u_way1.u_ram}]
set budgets [list \
  hash_compare [list -from $hash_rams -to [get_cells u_dispatch.u_probe.*]] \
  model_read [list -to [get_cells -hierarchical *u_ztest.compare_word*]] \
  model_compare [list -from [get_cells -hierarchical *u_ztest.compare_word*] -to [get_cells -hierarchical *u_ztest.write_word*]] \
  model_forward [list -from [get_cells -hierarchical *u_ztest.write_word*] -to [get_cells -hierarchical *u_ztest.write_word*]]]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [lsort -unique [lmap port [all_inputs] { regsub {\[\d+\]$} [get_full_name $port] {} }]] {
  if {$port in $clock_ports} continue
  lappend budgets "in:$port" [list -from [get_ports -quiet "$port $port\[*\]"]]
}
foreach port [lsort -unique [lmap port [all_outputs] { regsub {\[\d+\]$} [get_full_name $port] {} }]] {
  lappend budgets "out:$port" [list -to [get_ports -quiet "$port $port\[*\]"]]
}
foreach {key options} $budgets {
  set found [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$options]
  if {[llength $found]} {
    write_path $report $key [lindex $found 0]
  } elseif {[string match in:* $key] || [string match out:* $key]} {
    # unread inputs and constant outputs
    puts $report "$key\tnone\t-\t-\t-\t-\t-"
  } else {
    fail "no setup path for $key"
  }
}
close $report
if {!$count} { fail "no setup path was found" }
puts "path classes: $count paths in $::env(REPORT)"
