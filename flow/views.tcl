# Hand-off views of the routed block, one session for each VIEW (slow, fast or block)

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
set out $::env(FLOW_OUT)
set view $::env(VIEW)
set views $out/views
set name $::env(DESIGN)
file mkdir $views

read_db $out/final.odb

# Each corner is written in a session of its own: with both loaded, the fast view would take the slow corner's
# clock to output and hide hold misses at the top.
if {$view in {slow fast}} {
  read_corner $view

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

  # ASAP7 has one set of extraction rules, so both corners' files hold the same wires.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/${name}_$view.spef
  read_spef $views/${name}_$view.spef
  write_timing_model -library_name ${name}_$view -cell_name $name $views/${name}_$view.lib
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
} elseif {$view eq "block"} {
  read_corner slow
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  write_abstract_lef $views/$name.lef
  write_verilog -remove_cells $physical_cells $views/final.v
  write_sdc $views/$name.sdc
} else {
  error "VIEW is $view, not slow, fast or block"
}
