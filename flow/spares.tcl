# Spare cells after global placement, sourced by place.tcl

# Each group holds the spare mix in two rows, with a tie cell that holds every input low. Groups go to the
# centres of each unit's logic, as many as the unit's share of the cells asks, and each lane's groups are lane
# 0's moved by the lane pitch. Gates and tie cells are dont_touch, so that no repair uses or removes them. The
# flip-flops are left free, because a dont_touch flop stops the tree builder. They are scan cells with clock,
# D, SE and SI tied low, so none joins a tree or a chain until the metal-only ECO stage stitches one in.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(FLOW_OUT)

proc um {value} { expr {$value / double($::dbu)} }

# units by the names of their registers and gates, first match wins
set unit_patterns {
  lane0 {^g_lane\\?\[0\\?\]\.}
  lane1 {^g_lane\\?\[1\\?\]\.}
  lane2 {^g_lane\\?\[2\\?\]\.}
  lane3 {^g_lane\\?\[3\\?\]\.}
  dispatch {^u_dispatch\.}
  transform {^u_transform\.}
  merge {^u_merge\.}
  apb {^(u_apb\.|u_apb_reset\.|u_commit_ack_sync\.|u_status_req_sync\.)}
  frame {^(u_frame\.|u_depth_in\.|u_core_reset\.|u_commit_req_sync\.|u_status_ack_sync\.)}
}
proc unit_by_name {name} {
  foreach {unit pattern} $::unit_patterns {
    if {[regexp $pattern $name]} { return $unit }
  }
  return ""
}

# logic cells
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
  lappend logic $inst
}

# units of unnamed gates
# A gate takes the unit of the nearest named cell, counted in nets, over signal nets of up to 32 pins.
array set spare_unit_of {}
set frontier {}
foreach inst $logic {
  set unit [unit_by_name [$inst getName]]
  if {$unit ne ""} {
    set spare_unit_of([$inst getName]) $unit
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set unit $spare_unit_of([$inst getName])
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 32} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {[info exists spare_unit_of($name)] || [[$neighbour getMaster] getType] ne "CORE"} { continue }
        set spare_unit_of($name) $unit
        lappend next $neighbour
      }
    }
  }
  set frontier $next
}

# cells and centres by unit
array set unit_points {}
array set unit_cells {}
foreach {unit pattern} $unit_patterns {
  set unit_points($unit) {}
  set unit_cells($unit) 0
}
set unassigned 0
foreach inst $logic {
  set name [$inst getName]
  if {![info exists spare_unit_of($name)]} {
    incr unassigned
    continue
  }
  set box [$inst getBBox]
  lappend unit_points($spare_unit_of($name)) [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  incr unit_cells($spare_unit_of($name))
}

# spare mix
set group_masters {}
foreach {type cell number} $spare_mix {
  for {set index 0} {$index < $number} {incr index} { lappend group_masters [list $type $index ${cell}_ASAP7_75t_L] }
}
set group_cells [expr {[llength $group_masters] + 1}]

# groups of each unit
# Lanes share lane 0's count and places.
array set unit_groups {}
foreach {unit pattern} $unit_patterns {
  if {[dict exists $spare_groups $unit]} {
    set unit_groups($unit) [dict get $spare_groups $unit]
  } else {
    set unit_groups($unit) [expr {max(1, round($spare_share * $unit_cells($unit) / $group_cells))}]
  }
}
foreach unit {lane1 lane2 lane3} { set unit_groups($unit) $unit_groups(lane0) }

# group rows
# The wider cells go first, each to the row with less width so far.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_cells {{} {}}
set row_width {0 0}
foreach entry [lsort -decreasing -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster [lindex $a 2]] getWidth] - [[[ord::get_db] findMaster [lindex $b 2]] getWidth]}
}}} [concat $group_masters [list [list TIE 0 ${spare_tie}_ASAP7_75t_L]]]] {
  set row [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
  lset row_cells $row [concat [lindex $row_cells $row] [list $entry]]
  lset row_width $row [expr {[lindex $row_width $row] + [[$db findMaster [lindex $entry 2]] getWidth]}]
}
set group_width [expr {max([lindex $row_width 0], [lindex $row_width 1])}]

# rows by height
array set row_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_at([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [array names row_at]]

# places that take no spare: fixed cells, slice columns and the hash channel
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set columns [dict create]
set map [open $out/slices.map]
foreach line [split [read $map] "\n"] {
  if {[string match "#*" $line] || [llength $line] < 4} { continue }
  lassign $line name x y
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "spares: slice register $name is not in the database" }
  set width [[$inst getMaster] getWidth]
  set left [expr {round($x * $dbu)}]
  set bottom [expr {round($y * $dbu)}]
  if {[dict exists $columns $left]} {
    lassign [dict get $columns $left] low high right
    dict set columns $left [list [expr {min($low, $bottom)}] [expr {max($high, $bottom + $row_height)}] [expr {max($right, $left + $width)}]]
  } else {
    dict set columns $left [list $bottom [expr {$bottom + $row_height}] [expr {$left + $width}]]
  }
}
close $map
set slice_boxes {}
dict for {left column} $columns {
  lassign $column low high right
  lappend slice_boxes [list [expr {$left - $site_width}] $low [expr {$right + $site_width}] $high]
}
lappend blocked {*}$slice_boxes
set way0 [[$block findInst "u_dispatch.[lindex $hash_srams 0].u_ram"] getBBox]
set way1 [[$block findInst "u_dispatch.[lindex $hash_srams 1].u_ram"] getBBox]
set channel [list [expr {min([$way0 xMax], [$way1 xMax])}] [expr {min([$way0 yMin], [$way1 yMin])}] \
  [expr {max([$way0 xMin], [$way1 xMin])}] [expr {max([$way0 yMax], [$way1 yMax])}]]
lappend blocked $channel

proc overlaps {box left bottom right top} {
  lassign $box x0 y0 x1 y1
  expr {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom}
}

# is a group free with its lower left corner at x on the row at y
proc group_free {x y} {
  set top_y [expr {$y + $::row_height}]
  if {![info exists ::row_at($y)] || ![info exists ::row_at($top_y)]} { return 0 }
  set right [expr {$x + $::group_width}]
  foreach row_y [list $y $top_y] {
    set inside 0
    foreach segment $::row_at($row_y) {
      lassign $segment left end
      if {$x >= $left && $right <= $end} { set inside 1 }
    }
    if {!$inside} { return 0 }
  }
  foreach row_y [list $y $top_y] {
    if {![info exists ::blocked_in($row_y)]} { continue }
    foreach box $::blocked_in($row_y) {
      if {[overlaps $box $x $y $right [expr {$y + 2 * $::row_height}]]} { return 0 }
    }
  }
  return 1
}

# blocked boxes by the rows they reach
proc block_box {box} {
  lassign $box x0 y0 x1 y1
  set base [lindex $::row_ys 0]
  set first [expr {max(0, int(floor(double($y0 - $base) / $::row_height)))}]
  for {set row_y [expr {$base + $first * $::row_height}]} {$row_y < $y1} {incr row_y $::row_height} {
    if {$row_y + $::row_height > $y0} { lappend ::blocked_in($row_y) $box }
  }
}

array set blocked_in {}
foreach box $blocked { block_box $box }

# nearest free place to a point, rows outwards and sites outwards along each
proc free_place {x_um y_um} {
  set target_x [expr {round($x_um * $::dbu - $::group_width / 2.0)}]
  set target_y [expr {round($y_um * $::dbu - $::row_height)}]
  set best {}
  set best_distance 1e30
  set order [lsort -real -index 0 [lmap row_y $::row_ys { list [expr {abs($row_y - $target_y)}] $row_y }]]
  foreach entry $order {
    set row_y [lindex $entry 1]
    set dy [expr {abs($row_y - $target_y)}]
    if {$dy >= $best_distance} { break }
    foreach segment $::row_at($row_y) {
      lassign $segment left end
      set start [expr {$left + round(double($target_x - $left) / $::site_width) * $::site_width}]
      for {set step 0} {$step < 400} {incr step} {
        set dx [expr {$step * $::site_width}]
        if {hypot($dx, $dy) >= $best_distance} { break }
        foreach x [list [expr {$start - $dx}] [expr {$start + $dx}]] {
          if {$x < [lindex $::bounds 0] || $x + $::group_width > [lindex $::bounds 1]} { continue }
          set free 1
          foreach offset $::copies {
            if {![group_free [expr {$x + $offset}] $row_y]} { set free 0 }
          }
          if {$free} {
            set distance [expr {hypot($x - $target_x, $dy)}]
            if {$distance < $best_distance} {
              set best [list $x $row_y]
              set best_distance $distance
            }
          }
        }
      }
    }
  }
  if {![llength $best]} { error "spares: no free place within reach of $x_um $y_um um" }
  return $best
}

# centres of a unit's logic, by k-means from bands of equal count
proc centres {points k} {
  set sorted [lsort -real -index 1 $points]
  set size [llength $sorted]
  set centres {}
  for {set index 0} {$index < $k} {incr index} {
    set band [lrange $sorted [expr {$index * $size / $k}] [expr {($index + 1) * $size / $k - 1}]]
    lappend centres [list [tcl::mathop::/ [tcl::mathop::+ 0.0 {*}[lmap point $band { lindex $point 0 }]] [llength $band]] \
      [tcl::mathop::/ [tcl::mathop::+ 0.0 {*}[lmap point $band { lindex $point 1 }]] [llength $band]]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $k {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set nearest 0
      set nearest_distance 1e30
      for {set index 0} {$index < $k} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      lassign [lindex $sums $nearest] sx sy n
      lset sums $nearest [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set index 0} {$index < $k} {incr index} {
      lassign [lindex $sums $index] sx sy n
      if {$n} { lset centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]] }
    }
  }
  return $centres
}

# group of spares at a place
proc make_group {unit index x y} {
  set prefix [format "spare_%s_%02d" $unit $index]
  set tie_net [odb::dbNet_create $::block ${prefix}_low]
  set cells {}
  foreach row {0 1} {
    set row_y [expr {$y + $row * $::row_height}]
    set orient [lindex [lindex $::row_at($row_y) 0] 2]
    set left $x
    foreach entry [lindex $::row_cells $row] {
      lassign $entry type number master_name
      set name [expr {$type eq "TIE" ? "${prefix}_tie" : "${prefix}_[string tolower $type]_$number"}]
      set master [$::db findMaster $master_name]
      set inst [odb::dbInst_create $::block $master $name]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      set left [expr {$left + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        if {$type eq "TIE" && [$iterm isOutputSignal]} { $iterm connect $tie_net }
        if {$type ne "TIE" && [$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      if {$type ne "DFF"} { $inst setDoNotTouch 1 }
      lappend cells $inst
    }
  }
  $tie_net setDoNotTouch 1
  block_box [list $x $y [expr {$x + $::group_width}] [expr {$y + 2 * $::row_height}]]
  lappend ::group_centres [list [um [expr {$x + $::group_width / 2.0}]] [um [expr {$y + $::row_height}]]]
  return $cells
}

# lane pitch from the SRAM columns
set lane_pitch [expr {[[[$block findInst "g_lane\\\[1\\\].u_lane.[lindex $lane_srams 0].u_ram"] getBBox] xMin] \
  - [[[$block findInst "g_lane\\\[0\\\].u_lane.[lindex $lane_srams 0].u_ram"] getBBox] xMin]}]

set core_left [[$block getCoreArea] xMin]

# placement
set spares 0
set group_centres {}
foreach {unit pattern} $unit_patterns {
  if {$unit in {lane1 lane2 lane3}} { continue }
  set index 0
  # Lane 0's groups stay in its own stripe, so that the other lanes' copies lie in theirs.
  set bounds [list -1e30 1e30]
  set copies {0}
  if {$unit eq "lane0"} {
    set bounds [list $core_left [expr {$core_left + $lane_pitch}]]
    set copies [lmap lane {0 1 2 3} { expr {$lane * $lane_pitch} }]
  }
  set points [lmap point $unit_points($unit) {
    if {[lindex $point 0] * $dbu < [lindex $bounds 0] || [lindex $point 0] * $dbu > [lindex $bounds 1]} { continue }
    set point
  }]
  foreach centre [centres $points $unit_groups($unit)] {
    lassign [free_place {*}$centre] x y
    if {$unit eq "lane0"} {
      foreach lane {1 2 3} {
        if {![group_free [expr {$x + $lane * $lane_pitch}] $y]} {
          error [format "spares: lane 0 group %d at %.3f %.3f um is not free in lane %d" $index [um $x] [um $y] $lane]
        }
      }
      foreach lane {0 1 2 3} {
        incr spares [llength [make_group lane$lane $index [expr {$x + $lane * $lane_pitch}] $y]]
      }
    } else {
      incr spares [llength [make_group $unit $index $x $y]]
    }
    incr index
  }
  set next_group($unit) $index
}

# reach
# Shared logic at the die's edges can lie far from every centre of its unit. Each 20 um square that holds at
# least 40 shared cells and whose centroid is further than the reach from every group gets a group of the
# unit with most cells there, the fullest square first.
set bounds [list -1e30 1e30]
set copies {0}
array set square {}
foreach {unit pattern} $unit_patterns {
  if {[string match lane* $unit]} { continue }
  foreach point $unit_points($unit) {
    lassign $point x y
    lappend square([expr {int($x / 20)}],[expr {int($y / 20)}]) [list $x $y $unit]
  }
}
set squares [lsort -integer -decreasing -index 1 [lmap key [array names square] { list $key [llength $square($key)] }]]
set reach_groups 0
foreach entry $squares {
  lassign $entry key cells
  if {$cells < 40 || [dict size $spare_groups]} { break }
  set sum_x 0.0
  set sum_y 0.0
  set units [dict create]
  foreach point $square($key) {
    lassign $point x y unit
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr units $unit
  }
  set x [expr {$sum_x / $cells}]
  set y [expr {$sum_y / $cells}]
  set nearest 1e30
  foreach centre $group_centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$nearest <= $spare_reach} { continue }
  set unit [lindex [lsort -integer -decreasing -stride 2 -index 1 $units] 0]
  lassign [free_place $x $y] place_x place_y
  incr spares [llength [make_group $unit $next_group($unit) $place_x $place_y]]
  incr next_group($unit)
  incr unit_groups($unit)
  incr reach_groups
}
puts "spares: $reach_groups groups added for reach"

set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
foreach {unit pattern} $unit_patterns {
  puts [format "spares: %-9s %6d cells, %2d groups" $unit $unit_cells($unit) $unit_groups($unit)]
}
puts [format "spares: %d cells in groups of %d, %.1f um2, %d logic cells of %d without a unit" \
  $spares $group_cells $area $unassigned [llength $logic]]
