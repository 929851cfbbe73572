# Hold buffers of the routed block by the endpoint they protect, with chain lengths and clock arrivals

proc fail {message} {
  puts "hold buffers: FAIL: $message"
  exit 1
}

set flow_dir [file join [file dirname [info script]] .. flow]
if {[catch {
  source [file join $flow_dir settings.tcl]
  source [file join $flow_dir route_settings.tcl]
} message]} { fail "the flow settings can't be read: $message" }
if {![info exists ::env(FLOW_OUT)]} { fail "FLOW_OUT is not set" }
set out $::env(FLOW_OUT)

# names left by the clock tree stage
# The router cannot hold two databases, so a first run lists the hold buffers of cts.odb and the second run,
# on final.odb, reads that list to tell the two repairs apart.
if {[info exists ::env(LIST_CTS)]} {
  if {![file readable $out/cts.odb]} { fail "$out/cts.odb is missing" }
  read_db $out/cts.odb
  set channel [open $::env(LIST_CTS) w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      puts $channel [$inst getName]
      incr count
    }
  }
  close $channel
  puts "hold buffers: $count in $out/cts.odb"
  exit 0
}

foreach name {SDC REPORT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [list $out/final.odb $::env(SDC)] {
  if {![file readable $file]} { fail "$file is missing" }
}
set cts_names {}
if {[info exists ::env(CTS_NAMES)]} {
  if {![file readable $::env(CTS_NAMES)]} { fail "$::env(CTS_NAMES) is missing" }
  set channel [open $::env(CTS_NAMES)]
  foreach name [split [string trim [read $channel]] \n] { dict set cts_names $name 1 }
  close $channel
}

# design and parasitics
if {![file readable $out/final.spef]} { fail "$out/final.spef is missing" }
read_db $out/final.odb
read_corners
read_timing $::env(SDC) $out/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold buffers
set holds {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { fail "[$inst getName] is a [[$inst getMaster] getName], not a buffer" }
  dict set holds [$inst getName] $inst
}
if {![dict size $holds]} { fail "no hold buffers in $out/final.odb" }

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_hold {inst} {
  dict exists $::holds [$inst getName]
}

proc output_net {inst} {
  [$inst getFirstOutput] getNet
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc sta_pin {iterm} {
  get_pins -quiet "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# chain ends
# From each hold buffer the loads are followed through further buffers to the first pin that is not a buffer
# input, or to an output port. A chain end is such a pin behind at least one hold buffer.
set ends {}
set buffer_ends {}
dict for {name inst} $holds {
  set nets [list [output_net $inst]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      set key "port [$bterm getName]"
      dict set ends $key [list port $bterm]
      dict lappend buffer_ends $name $key
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend nets [output_net $load]
        continue
      }
      set key "pin [$load getName]/[[$iterm getMTerm] getName]"
      dict set ends $key [list pin $iterm]
      dict lappend buffer_ends $name $key
    }
  }
  if {![dict exists $buffer_ends $name]} { fail "hold buffer $name reaches no load" }
}

# Hold buffers in series from a chain end up to the first gate, flop or port that is not a buffer
proc chain_of {iterm_or_bterm} {
  set net [$iterm_or_bterm getNet]
  set count 0
  set names {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} break
    if {[is_hold $driver]} {
      incr count
      lappend names [$driver getName]
    }
    set net [[input_iterm $driver] getNet]
  }
  list $count $names
}

# early clock arrival at a register or SRAM clock pin at the fast corner (ps)
set arrivals {}
proc early_arrival {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::arrivals $name]} {
    with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
    set value ""
    foreach line [split $text \n] {
      regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock value late
    }
    dict set ::arrivals $name $value
  }
  dict get $::arrivals $name
}

# the clock pin of a register or SRAM instance of the timer
proc clock_pin {sta_inst} {
  set name [string map {[ \\[ ] \\]} [get_full_name $sta_inst]]
  foreach pin {CLK clk} {
    set found [get_pins -quiet $name/$pin]
    if {[llength $found]} { return $found }
  }
  return ""
}

# leaf net and the clock gate or port above a register, through the tree's buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm clk] }
  if {$iterm eq "NULL"} { return [list "" ""] }
  set leaf [[$iterm getNet] getName]
  set net [$iterm getNet]
  while {1} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "NULL"} { return [list $leaf "port [[lindex [$net getBTerms] 0] getName]"] }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return [list $leaf [$driver getName]] }
    set net [[input_iterm $driver] getNet]
  }
}

# class of each end
# The worst hold path through the end gives its start, its slack and the delay of the hold buffers on it.
# A path from an input port counts as a port path whatever it ends on. The skew is the one that the hold
# check sees: the late capture arrival with the common path pessimism taken off, less the early launch
# arrival (for a port, the input delay).
set records {}
dict for {key entry} $ends {
  lassign $entry kind object
  if {$kind eq "port"} {
    set target [get_ports [$object getName]]
    set paths [find_timing_paths -path_delay min -to $target]
  } else {
    set target [sta_pin $object]
    if {![llength $target]} { fail "$key is unknown to the timer" }
    set paths [find_timing_paths -path_delay min -through $target]
  }
  lassign [chain_of $object] length chain
  if {![llength $paths]} {
    dict set records $key [dict create class unconstrained length $length chain $chain]
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set record [dict create length $length chain $chain slack [get_property $path slack] \
    start [get_full_name $start] end [get_full_name $end]]

  if {[get_property $start is_port]} {
    set class "input port"
  } elseif {[get_property $end is_port]} {
    set class "output port"
  } else {
    set end_cell [[sta::sta_to_db_inst [get_property $end instance]] getMaster]
    set end_pin [lindex [split [get_full_name $end] /] end]
    if {[$end_cell isBlock]} {
      set class "SRAM input"
    } elseif {$end_pin eq "SI"} {
      set class "scan shift"
    } elseif {([string match SDFH* [$end_cell getName]] && $end_pin eq "D") || ([string match ICG* [$end_cell getName]] && $end_pin eq "ENA")} {
      set class "functional"
    } else {
      set class "other"
    }
  }
  dict set record class $class

  # delay of the hold buffers on the path
  set points [get_property $path points]
  set buffer_delay 0.0
  set entered {}
  foreach point $points {
    if {![regexp {^(hold\d+)/} [get_full_name [get_property $point pin]] -> inst]} continue
    if {![dict exists $holds $inst]} continue
    set time [get_property $point arrival]
    if {[dict exists $entered $inst]} {
      set buffer_delay [expr {$buffer_delay + $time - [dict get $entered $inst]}]
    } else {
      dict set entered $inst $time
    }
  }
  dict set record buffer_delay $buffer_delay

  # launch and capture clocks, places and sources
  if {[get_property $start is_port]} {
    set launch_arrival [get_property [lindex $points 0] arrival]
  } else {
    set launch_inst [sta::sta_to_db_inst [get_property $start instance]]
    set launch [clock_pin [get_property $start instance]]
    set launch_arrival [expr {[llength $launch] ? [early_arrival $launch] : ""}]
    dict set record launch_place [center $launch_inst]
    lassign [clock_source $launch_inst] leaf gate
    dict set record launch_leaf $leaf
    dict set record launch_gate $gate
  }
  if {![get_property $end is_port]} {
    set capture_inst [sta::sta_to_db_inst [get_property $end instance]]
    dict set record capture_place [center $capture_inst]
    lassign [clock_source $capture_inst] leaf gate
    dict set record capture_leaf $leaf
    dict set record capture_gate $gate
    set capture [expr {[sta::PathEnd_target_clk_arrival $path] * 1e12}]
    set pessimism [expr {[sta::PathEnd_crpr $path] * 1e12}]
    dict set record capture_arrival $capture
    dict set record pessimism $pessimism
    if {$launch_arrival ne ""} {
      dict set record launch_arrival $launch_arrival
      dict set record skew [expr {$capture + $pessimism - $launch_arrival}]
    }
  }
  dict set records $key $record
}

# class of each buffer: that of its ends, or shared when they differ
set buffer_class {}
dict for {name keys} $buffer_ends {
  set classes [lsort -unique [lmap key $keys { dict get $records $key class }]]
  dict set buffer_class $name [expr {[llength $classes] == 1 ? [lindex $classes 0] : "shared"}]
}

proc median {values} {
  if {![llength $values]} { return "" }
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# report
set channel [open $::env(REPORT) w]
proc say {text} {
  puts $text
  puts $::channel $text
}

proc show {value format} {
  expr {$value eq "" ? "-" : [format $format $value]}
}

# figures of a set of ends: count, chain median and longest, and medians of the other fields
proc summary {keys} {
  set lengths {}
  foreach field {slack buffer_delay skew} { set values($field) {} }
  set distances {}
  foreach key $keys {
    set record [dict get $::records $key]
    lappend lengths [dict get $record length]
    foreach field {slack buffer_delay skew} {
      if {[dict exists $record $field]} { lappend values($field) [dict get $record $field] }
    }
    if {[dict exists $record launch_place] && [dict exists $record capture_place]} {
      lassign [dict get $record launch_place] x_a y_a
      lassign [dict get $record capture_place] x_b y_b
      lappend distances [expr {abs($x_a - $x_b) + abs($y_a - $y_b)}]
    }
  }
  set without {}
  set met 0
  foreach key $keys {
    set record [dict get $::records $key]
    if {![dict exists $record slack]} continue
    lappend without [expr {[dict get $record slack] - [dict get $record buffer_delay]}]
    incr met [expr {[lindex $without end] >= 0}]
  }
  list [llength $keys] $met [median $lengths] [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : ""}] \
    [median $values(slack)] [median $values(buffer_delay)] [median $without] [median $values(skew)] [median $distances]
}

set cells {}
set stages {}
dict for {name inst} $holds {
  dict incr cells [[$inst getMaster] getName]
  if {[dict size $cts_names]} {
    dict incr stages [expr {[dict exists $cts_names $name] ? "clock tree" : "the ECO stage"}]
  }
}
say "Hold buffers of $out/final.odb, constraints $::env(SDC), fast corner, extracted"
say "[dict size $holds] hold buffers: [join [lmap {cell count} $cells { string cat "$count $cell" }] {, }]"
if {[dict size $stages]} {
  say "inserted by the repair after: [join [lmap {stage count} $stages { string cat "$count $stage" }] {, }]"
}

set keys_of {}
dict for {key record} $records { dict lappend keys_of [dict get $record class] $key }
set order {}
foreach class [lsort -unique [dict values $buffer_class]] {
  lappend order [list [llength [lmap {name value} $buffer_class { if {$value ne $class} continue; set name }]] $class]
}
set order [lsort -integer -decreasing -index 0 $order]
say ""
say [format "%-12s %7s %6s %5s %5s %6s %7s %7s %7s %8s %6s %8s" class buffers share ends met chain longest slack delay without skew distance]
foreach entry $order {
  lassign $entry count class
  set keys [expr {[dict exists $keys_of $class] ? [dict get $keys_of $class] : {}}]
  lassign [summary $keys] end_count met length longest slack delay without skew distance
  say [format "%-12s %7d %5.1f%% %5d %5d %6s %7s %7s %7s %8s %6s %8s" $class $count [expr {100.0 * $count / [dict size $holds]}] $end_count $met \
    [show $length %d] [show $longest %d] [show $slack %.1f] [show $delay %.1f] [show $without %.1f] [show $skew %.1f] [show $distance %.1f]]
}
say ""
say "Medians over the ends of each class. chain: hold buffers in series before the end. slack: hold slack"
say "of the worst path through the end (ps). delay: delay of the hold buffers on that path. without: slack"
say "less that delay. met: ends whose slack without the buffers is not negative, which keep their buffers for"
say "the repair margin alone (the loads of the removed buffers are not redone). skew: capture clock arrival"
say "less the pessimism removed, less the launch arrival (ps). distance: launching to capturing register (um)."
say "A shared buffer feeds ends of two classes."
if {[dict size $stages]} {
  say ""
  say "buffers by class and repair"
  foreach entry $order {
    set class [lindex $entry 1]
    set split {}
    dict for {name value} $buffer_class {
      if {$value eq $class} { dict incr split [expr {[dict exists $cts_names $name] ? "clock tree" : "the ECO stage"}] }
    }
    say [format "  %-12s %s" $class [join [lmap {stage count} $split { string cat "$count after $stage" }] {, }]]
  }
}

# chains of the largest class
set largest [lindex $order 0 1]
set histogram {}
foreach key [dict get $keys_of $largest] { dict incr histogram [dict get $records $key length] }
say ""
say "$largest: ends by chain length"
foreach length [lsort -integer [dict keys $histogram]] {
  say [format "  %2d buffers: %5d ends" $length [dict get $histogram $length]]
}

# clock sources of the largest class
set groups {}
foreach key [dict get $keys_of $largest] {
  set record [dict get $records $key]
  if {![dict exists $record launch_leaf] || ![dict exists $record capture_leaf]} {
    set group "from a port"
  } elseif {[dict get $record launch_leaf] eq [dict get $record capture_leaf]} {
    set group "same leaf"
  } elseif {[dict get $record launch_gate] eq [dict get $record capture_gate]} {
    set group "same gate"
  } else {
    set group "other gate"
  }
  dict lappend groups $group $key
}
say ""
say "$largest: by the clock sources of the two registers (leaf net, or clock gate above it)"
say [format "  %-11s %5s %5s %6s %7s %7s %7s %8s %6s %8s" group ends met chain longest slack delay without skew distance]
foreach group {"same leaf" "same gate" "other gate" "from a port"} {
  if {![dict exists $groups $group]} continue
  lassign [summary [dict get $groups $group]] end_count met length longest slack delay without skew distance
  say [format "  %-11s %5d %5d %6s %7s %7s %7s %8s %6s %8s" $group $end_count $met [show $length %d] [show $longest %d] \
    [show $slack %.1f] [show $delay %.1f] [show $without %.1f] [show $skew %.1f] [show $distance %.1f]]
}

# ends by the port they start from
if {[dict exists $keys_of "input port"]} {
  set ports {}
  foreach key [dict get $keys_of "input port"] {
    regsub {\[\d+\]$} [dict get $records $key start] {} port
    dict lappend ports $port $key
  }
  say ""
  say "input port: ends by the port they start from"
  say [format "  %-16s %5s %5s %6s %7s %7s %7s %8s" port ends met chain longest slack delay without]
  foreach port [lsort [dict keys $ports]] {
    lassign [summary [dict get $ports $port]] end_count met length longest slack delay without
    say [format "  %-16s %5d %5d %6s %7s %7s %7s %8s" $port $end_count $met [show $length %d] [show $longest %d] \
      [show $slack %.1f] [show $delay %.1f] [show $without %.1f]]
  }
}

# examples at the median chain length and the longest
set examples [lsort -integer -index 0 [lmap key [dict get $keys_of $largest] {
  if {![dict exists $records $key skew]} continue
  list [dict get $records $key length] $key
}]]
set picked {}
set count [llength $examples]
foreach index [list [expr {$count / 2}] [expr {$count / 2 + 1}] [expr {$count * 9 / 10}] [expr {$count - 2}] [expr {$count - 1}]] {
  if {$index >= 0 && $index < $count && [lindex $examples $index 1] ni $picked} { lappend picked [lindex $examples $index 1] }
}
say ""
say "$largest: examples (places in um, clock arrivals at the fast corner in ps)"
foreach key $picked {
  set record [dict get $records $key]
  say "  [dict get $record start] -> [dict get $record end]"
  say [format "    %d hold buffers of %.1f ps, slack %.1f ps" [dict get $record length] [dict get $record buffer_delay] [dict get $record slack]]
  if {![dict exists $record launch_place]} {
    if {[dict exists $record capture_place]} {
      say [format "    from a port, capture at (%.2f, %.2f) %.1f late" {*}[dict get $record capture_place] [dict get $record capture_arrival]]
    }
    continue
  }
  say [format "    launch at (%.2f, %.2f) %.1f early, capture at (%.2f, %.2f) %.1f late, %.1f pessimism removed, skew %.1f" \
    {*}[dict get $record launch_place] [dict get $record launch_arrival] {*}[dict get $record capture_place] \
    [dict get $record capture_arrival] [dict get $record pessimism] [dict get $record skew]]
  say "    leaves [dict get $record launch_leaf] ([dict get $record launch_gate]), [dict get $record capture_leaf] ([dict get $record capture_gate])"
}
close $channel
puts "hold buffers: [dict size $holds] buffers, [dict size $ends] ends, largest class $largest"

# goal
# Release 2.1 keeps at most half of release 2.0's 5,187 hold buffers. A miss stands only while signoff/pending lists
# hold_buffers, and the row must go once the goal is met.
set goal [expr {[info exists ::env(MAX_HOLD_BUFFERS)] ? $::env(MAX_HOLD_BUFFERS) : 2600}]
if {![string is integer -strict $goal] || $goal < 0} { fail "goal '$goal' is not a count" }
set pending_file [file join [file dirname [info script]] .. signoff pending]
set listed 0
if {[file exists $pending_file]} {
  set pending_channel [open $pending_file]
  foreach line [split [read $pending_channel] \n] {
    if {[lindex [string trim $line] 0] eq "hold_buffers"} { set listed 1 }
  }
  close $pending_channel
}
set count [dict size $holds]
if {$count <= $goal} {
  if {$listed} { fail "$count hold buffers meet the goal of $goal, but signoff/pending still lists hold_buffers" }
  puts "hold buffers: $count against at most $goal: PASS"
} elseif {$listed} {
  puts "hold buffers: $count against at most $goal: UNMET, listed miss (hold_buffers in signoff/pending)"
} else {
  fail "$count hold buffers, over the goal of $goal, and signoff/pending does not list hold_buffers"
}
exit 0
