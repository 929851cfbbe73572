# The ECO stage's last reading of a pass, in a session of its own on the pass's output
# The port budgets count from the registers that the sign-off's timer picks on the output's extracted wires
# (flow/route_settings.tcl, read_timing). They can differ from those of the wires that the ECO session started
# from, and the timer can't move a budget to another reference register once it has one, so the stage reads its
# output afresh. Writes every end's slack (REPORT) and the worst slacks and cell count (SUMMARY).

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
foreach name {DATABASE SPEF SDC_FUNC REPORT SUMMARY TITLE} {
  if {![info exists ::env($name)]} { error "final reading: $name is not set" }
}

read_db $::env(DATABASE)
read_corners
source $platform_dir/setRC.tcl
read_timing $::env(SDC_FUNC) $::env(SPEF)
set figures {}
foreach corner {slow fast} {
  foreach side {max min} { lappend figures [worst_slack $corner $side] }
}
lappend figures [logic_cells]
write_end_slacks $::env(REPORT) $::env(TITLE)
set channel [open $::env(SUMMARY) w]
puts $channel "# worst setup and hold at slow, then at fast (ps), and logic cells, of $::env(DATABASE) on $::env(SPEF)"
puts $channel $figures
close $channel
puts "final reading: [join $figures { }]"
