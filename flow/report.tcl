# Timing report of the placed design at the slow corner, in the mode that MODE names

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set mode $::env(MODE)
set report $out/timing_$mode.rpt

read_db $out/place.odb
foreach lib $slow_libs { read_liberty $lib }
time_inputs_apart
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Ideal clocks until the tree is built, so the worst paths show logic and wires alone.
set channel [open $report w]
puts $channel "mode $mode, slow corner, placed, ideal clocks, wires estimated from placement"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
check_setup -verbose >> $report
