# The register that the sign-off's timer takes as each clock's port-budget reference at one corner
# The constraints count the port budgets from the register nearest the mean clock arrival, which the sign-off's
# SDC helper picks in the sign-off's timer (OpenROAD's) from path arrivals and in the router's timer from its
# arrival reports. Several of the layout's registers lie within hundredths of a picosecond of the mean while
# their late arrivals spread over picoseconds, so the two timers picked registers up to 5.7 ps apart and the
# flow read the setup of input-port ends that far from the sign-off (runs r94 and r99). This session reads the
# routed DEF, its SPEF, one corner's libraries and the functional constraints, and writes the registers that the
# helper picked, one line a clock: CORNER CLOCK PIN. The sign-off's runs of the shift mode take the same registers
# as those of the functional mode (run r105). The flow's readings on extracted wires take them from there
# (flow/route_settings.tcl, write_references and read_timing).

source [file join [file dirname [info script]] settings.tcl]
foreach name {DEF SPEF SDC CORNER OUT} {
  if {![info exists ::env($name)]} { error "references: $name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} { error "references: CORNER is '$corner', neither slow nor fast" }

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)
foreach lib $slow_libs {
  if {$corner eq "fast" && ![string match *fakeram* [file tail $lib]]} { set lib [string map {_SS_ _FF_} $lib] }
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

if {![array exists ::clock_arrival::chosen]} { error "references: the constraints took no reference register" }
set lines {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  lappend lines [list $corner $clock [get_full_name $::clock_arrival::chosen($key)]]
}
set channel [open $::env(OUT) w]
foreach line $lines { puts $channel [join $line \t] }
close $channel
puts "references: [llength $lines] clocks at $corner in $::env(OUT)"
