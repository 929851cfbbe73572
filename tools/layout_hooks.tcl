# laypnr's own commands and options, under the names that the scripts of flow/ and scripts/ call

# Repairs may otherwise replace a port's buffer by a larger gate, and every port must keep its own.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc route_nets_on {layers nets} {
  set_net_routing -layers $layers $nets
}

# The tree builder spends skew on timing unless a bound is given (ps).
proc build_clock_tree {buffers root skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $skew
}

proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

proc wiring_faults {} {
  check_wiring
}

# nets on which the wiring check finds a loop, one name each
proc loop_nets {} {
  tee -variable text -quiet { check_wiring -verbose }
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^Loop (\S+) } $line -> net] && $net ni $nets} { lappend nets $net }
  }
  return $nets
}

# setup repair's exchange of cell area for period, in percent of area for 1% of the period
proc repair_area_for_period {ratio} {
  set_opt_config -area_per_period $ratio
}

# The sign-off's timer takes each input arc of a gate alone, and inputs on one net by default switch together here,
# which read some ends up to 15 ps worse (run r80).
proc time_inputs_apart {} {
  set_joint_inputs 0
}

# a layout script in a session of its own, with NAME=VALUE words for its environment, at the stage's thread count
proc layout_session {script log environment} {
  if {![info exists ::env(LAYOUT_THREADS)]} { error "layout_session: LAYOUT_THREADS is not set" }
  if {[catch {exec env {*}$environment laypnr -threads $::env(LAYOUT_THREADS) -no_splash -exit $script > $log 2>@1}]} {
    error "the session of $script failed, see $log"
  }
}
