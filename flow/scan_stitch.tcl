# Scan stitching after global placement, sourced by place.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# chains by clock
# Chains 0 to 15 shift in clk and chain 16 in pclk, in the order of the scan_in and scan_out bits.
set scan_clocks {clk 16 pclk 1}
set sync_first_stage {^u_\w+_(sync|reset)\.stage1}
set scan_buffer $port_buffer

proc scan_master_kind {name} {
  if {[regexp {^SDFH} $name]} { return flop }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^(BUF|HB)} $name]} { return buffer }
  if {[regexp {^(INV|CKINV)} $name]} { return inverter }
  return other
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "the netlist has no port $name" }
  set location [$bterm getFirstPinLocation]
  if {![lindex $location 0]} { error "port $name is not placed" }
  return [lrange $location 1 2]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flops reached from a net through buffers, inverters and clock gates, as a dict from name to instance.
# The last clock gate on the way to each flop goes into scan_gate, empty for an ungated flop.
set scan_gate {}
proc scan_trace {net} {
  set reached {}
  set seen [dict create [$net getName] 1]
  set nets [list [list $net ""]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set next_gate $gate
      switch [scan_master_kind [$master getName]] {
        flop {
          if {$pin ne "CLK"} { error "clock net [$net getName] reaches [$inst getName]/$pin" }
          dict set reached [$inst getName] $inst
          dict set ::scan_gate [$inst getName] $gate
          continue
        }
        gate {
          if {$pin ne "CLK"} { error "clock net [$net getName] reaches [$inst getName]/$pin" }
          set next [[$inst findITerm GCLK] getNet]
          set next_gate [$inst getName]
        }
        buffer -
        inverter { set next [[$inst getFirstOutput] getNet] }
        other {
          if {[$master isBlock]} { continue }
          error "clock net [$net getName] reaches [$inst getName] ([$master getName])"
        }
      }
      if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend nets [list $next $next_gate]
      }
    }
  }
  return $reached
}

# Nets that a port drives through buffers and inverters, each with its polarity (1 for inverted).
# Timing-driven placement may already have buffered a high-fanout net with inverter pairs.
proc scan_polarity {net} {
  set found [dict create [$net getName] 0]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set polarity [dict get $found [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set kind [scan_master_kind [[$inst getMaster] getName]]
      if {$kind ni {buffer inverter}} { continue }
      set next [[$inst getFirstOutput] getNet]
      if {$next ne "NULL" && ![dict exists $found [$next getName]]} {
        dict set found [$next getName] [expr {$polarity ^ ($kind eq "inverter")}]
        lappend nets $next
      }
    }
  }
  return $found
}

# Equal halves across the longer side of the bounding box, until there are as many groups as parts.
proc scan_split {items parts} {
  if {$parts == 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set low_parts [expr {$parts / 2}]
  set cut [expr {([llength $items] * $low_parts + $parts / 2) / $parts}]
  return [concat \
    [scan_split [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [scan_split [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Nearest-neighbour order from a point, with the flops bucketed on a grid of about four flops a cell.
# A ring of cells is searched only while it can hold a flop nearer than the best one found.
proc scan_nearest {items from} {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min + 1}]
  set cell [expr {max(1, int(2.0 * sqrt(double($width) * $height / $count)))}]
  set columns [expr {$width / $cell + 1}]
  set rows [expr {$height / $cell + 1}]
  set buckets [dict create]
  foreach item $items {
    lassign $item name x y
    dict lappend buckets [expr {($x - $x_min) / $cell}],[expr {($y - $y_min) / $cell}] $item
  }

  set order {}
  lassign $from x y
  while {[llength $order] < $count} {
    set column [expr {min(max(($x - $x_min) / $cell, 0), $columns - 1)}]
    set row [expr {min(max(($y - $y_min) / $cell, 0), $rows - 1)}]
    set best {}
    for {set ring 0} {$ring <= max($columns, $rows)} {incr ring} {
      set keys [expr {$ring ? {} : "$column,$row"}]
      for {set step [expr {-$ring}]} {$ring && $step <= $ring} {incr step} {
        lappend keys [expr {$column + $step}],[expr {$row - $ring}] [expr {$column + $step}],[expr {$row + $ring}]
        if {abs($step) < $ring} {
          lappend keys [expr {$column - $ring}],[expr {$row + $step}] [expr {$column + $ring}],[expr {$row + $step}]
        }
      }
      foreach key $keys {
        if {![dict exists $buckets $key]} { continue }
        foreach item [dict get $buckets $key] {
          set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
          if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $key $item] }
        }
      }
      if {[llength $best] && [lindex $best 0] <= $ring * $cell} { break }
    }
    lassign $best distance key item
    set bucket [dict get $buckets $key]
    set index [lsearch -exact $bucket $item]
    if {[llength $bucket] == 1} {
      dict unset buckets $key
    } else {
      dict set buckets $key [lreplace $bucket $index $index]
    }
    lappend order [lindex $item 0]
    lassign [lrange $item 1 2] x y
  }
  return $order
}

proc scan_length {order places} {
  set total 0
  set previous {}
  foreach name $order {
    set place [dict get $places $name]
    if {[llength $previous]} { incr total [scan_distance $previous $place] }
    set previous $place
  }
  return $total
}

# flops and their clocks
set flops {}
set places {}
foreach inst [$block getInsts] {
  if {[scan_master_kind [[$inst getMaster] getName]] eq "flop"} {
    dict set flops [$inst getName] $inst
    dict set places [$inst getName] [scan_center $inst]
  }
}
set domain {}
foreach {clock count} $scan_clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} { error "the netlist has no clock port $clock" }
  dict for {name inst} [scan_trace [$port getNet]] {
    if {[dict exists $domain $name]} { error "$name is clocked by both [dict get $domain $name] and $clock" }
    dict set domain $name $clock
  }
}
set unclocked {}
foreach name [dict keys $flops] {
  if {![dict exists $domain $name]} { lappend unclocked $name }
}
if {[llength $unclocked]} { error "flops on neither clock: [lrange $unclocked 0 9]" }

# scan enable
set enable_nets [scan_polarity [[$block findBTerm scan_en] getNet]]
dict for {name inst} $flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]] || [dict get $enable_nets [$net getName]]} {
    error "$name/SE is not on scan_en"
  }
}

# chain order
set chains {}
foreach {clock count} $scan_clocks {
  set items {}
  dict for {name clock_of} $domain {
    if {$clock_of eq $clock} { lappend items [list $name {*}[dict get $places $name]] }
  }
  set items [lsort -index 0 $items]
  foreach group [scan_split $items $count] {
    set chain [dict size $chains]
    set scan_in [scan_pin $block "scan_in\[$chain\]"]
    set scan_out [scan_pin $block "scan_out\[$chain\]"]

    # The flops of one clock gate follow each other, so that a shift path crosses between gated
    # branches only where the chain moves on to the next gate. Crossing links had twice the skew and
    # carried most of the hold buffers. Within a gate the order runs from the flop nearest to the
    # chain's present end, and the gate with the nearest flop comes next.
    set by_gate {}
    foreach item $group { dict lappend by_gate [dict get $scan_gate [lindex $item 0]] $item }
    set order {}
    set from $scan_in
    while {[dict size $by_gate]} {
      set best {}
      dict for {gate items} $by_gate {
        foreach item $items {
          set distance [scan_distance $from [lrange $item 1 2]]
          if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $gate] }
        }
      }
      set gate [lindex $best 1]
      set part [scan_nearest [dict get $by_gate $gate] $from]
      dict unset by_gate $gate
      lappend order {*}$part
      set from [dict get $places [lindex $part end]]
    }

    # A synchronizer's first stage never drives scan_out, so the last other flop moves to the end.
    if {[regexp $sync_first_stage [lindex $order end]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![regexp $sync_first_stage [lindex $order $index]]} { break }
      }
      if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
      set last [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $last]]
    }
    dict set chains $chain [list $clock $order]
  }
}

# stitching
set core [$block getCoreArea]
set buffer_master [$db findMaster $scan_buffer]
if {$buffer_master eq "NULL"} { error "no master $scan_buffer" }
set stitched 0
dict for {chain entry} $chains {
  lassign $entry clock order

  # scan_in gets a port buffer like every other input.
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  lassign [scan_pin $block "scan_in\[$chain\]"] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set link [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $link

  foreach name $order {
    set inst [dict get $flops $name]
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $link
    }
    incr stitched
  }

  # The buffer that held scan_out low now takes the last flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstDriverInst]
  if {$driver eq "NULL" || [scan_master_kind [[$driver getMaster] getName]] ne "buffer" || [llength [$port_net getITerms]] != 1} {
    error "scan_out\[$chain\] is not driven by a buffer alone"
  }
  set driver_input [$driver getFirstInput]
  $driver_input disconnect
  $driver_input connect $link

  set length [llength $order]
  set wire [expr {[scan_length $order $places] / double([$block getDbUnitsPerMicron])}]
  set crossings 0
  foreach previous [lrange $order 0 end-1] name [lrange $order 1 end] {
    if {[dict get $scan_gate $previous] ne [dict get $scan_gate $name]} { incr crossings }
  }
  puts [format "scan chain %2d: %-4s %5d flops, parity %d, %.0f um between flops, %d links between clock gates" \
    $chain $clock $length [expr {$length % 2}] $wire $crossings]
}
if {$stitched != [dict size $flops]} { error "stitched $stitched of [dict size $flops] flops" }

# chain list for the shift simulation
# Every flop drives QN alone, so a chain of odd length delivers its data inverted at scan_out.
set channel [open $out/scan_chains.txt w]
puts $channel "# chain clock length parity, then the flops from scan_in to scan_out"
dict for {chain entry} $chains {
  lassign $entry clock order
  puts $channel "chain $chain $clock [llength $order] [expr {[llength $order] % 2}]"
  foreach name $order { puts $channel [string map {\\ {}} $name] }
}
close $channel
puts "scan stitch: [dict size $chains] chains, $stitched flops"
