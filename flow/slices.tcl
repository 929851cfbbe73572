# Register slices: each lane's SRAM interface and pipeline registers in fixed, bit-ordered columns

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_db $out/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice settings
set slice_buses {rd_out wd_in addr_in we_in ce_in}
# The SRAM buses pass select gates (brick buffer A or B, fuse or fill, the depth word's pixel), so a
# register joins a pin's column when it is the nearest one within two gates. Buffers and inverters
# are not counted.
set slice_gates 2
# Pipeline registers placed behind the interface columns, in the mean row of the mapped registers
# they meet nearest. The z-test's cleared flag selects the whole model read column. Left to the placer,
# it was put across the SRAM column from them in some runs and missed setup.
set slice_pipeline {half_line[0] u_ztest.word_cleared}
# Room between neighbouring columns, so that a flop can be resized and a select gate fits between.
set slice_gap 0.432

# netlist tracing
proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return "" }
  return $net
}
proc keep_nearest {found_name name gates} {
  upvar $found_name found
  if {![dict exists $found $name] || [dict get $found $name] > $gates} { dict set found $name $gates }
}

# registers whose D the net reaches, with the gates passed on the way
proc capture_registers {net gates limit found_name} {
  upvar $found_name found
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    if {[$inst isBlock]} { continue }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { keep_nearest found [$inst getName] $gates }
      continue
    }
    set next [expr {[is_repeater $inst] ? $gates : $gates + 1}]
    if {$next > $limit} { continue }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [set output_net [signal_net $output]] ne ""} {
        capture_registers $output_net $next $limit found
      }
    }
  }
}

# registers that drive the net, with the gates passed on the way
proc launch_registers {net gates limit found_name} {
  upvar $found_name found
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} { continue }
    set inst [$iterm getInst]
    if {[$inst isBlock]} { continue }
    if {[is_register $inst]} {
      keep_nearest found [$inst getName] $gates
      continue
    }
    set next [expr {[is_repeater $inst] ? $gates : $gates + 1}]
    if {$next > $limit} { continue }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [set input_net [signal_net $input]] ne ""} {
        launch_registers $input_net $next $limit found
      }
    }
  }
}

# the nearest registers of a pin or a register, as a list
proc nearest_registers {found} {
  if {![dict size $found]} { return {} }
  set least [tcl::mathfunc::min {*}[dict values $found]]
  set names {}
  dict for {name gates} $found {
    if {$gates == $least} { lappend names $name }
  }
  return [lsort $names]
}

# names
# Database names escape the brackets. Groups and the map use the plain name, and each register
# splits into its bus (the name without the last index) and its bit.
proc plain {name} { string map {\\ ""} $name }
proc bus_of {name} {
  set name [regsub {\$[^$]*$} [plain $name] ""]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { return [list $bus $bit] }
  return [list $name 0]
}
proc lane_name {name lane} { string map [list {g_lane\[0\].} "g_lane\\\[$lane\\\]."] $name }

# lanes and pitch
proc sram_of {lane name} {
  set inst [[ord::get_db_block] findInst "g_lane\\\[$lane\\\].u_lane.$name.u_ram"]
  if {$inst eq "NULL"} { error "SRAM $name of lane $lane is not in the design" }
  return $inst
}
set lanes 0
while {[$block findInst "g_lane\\\[$lanes\\\].u_lane.[lindex $lane_srams 0].u_ram"] ne "NULL"} { incr lanes }
if {$lanes < 1} { error "no lanes in the design" }

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set lane_pitch 0
for {set lane 1} {$lane < $lanes} {incr lane} {
  foreach name $lane_srams {
    set first [[sram_of 0 $name] getLocation]
    set other [[sram_of $lane $name] getLocation]
    set shift [expr {[lindex $other 0] - [lindex $first 0]}]
    if {[lindex $other 1] != [lindex $first 1]} { error "lane $lane's $name is not level with lane 0's" }
    if {$lane == 1 && $name eq [lindex $lane_srams 0]} { set lane_pitch $shift }
    if {$shift != $lane * $lane_pitch} { error "lane $lane's $name is not lane 0's moved by the lane pitch" }
  }
}
if {$lane_pitch % $site_width} { error "lane pitch [expr {$lane_pitch / double($dbu)}] um is not a whole number of sites" }

# rows
# Each row keeps its segments and the placed cells (taps and end caps) that stand in it.
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set row_x0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 0 }]]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $row_base) / $row_pitch}]
  dict lappend row_segments $index [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_cells [dict create]
set keepouts {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  if {[$inst isBlock]} {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_pitch} {
    dict lappend row_cells [expr {($y - $row_base) / $row_pitch}] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_of {y} { expr {int(floor(($y - $::row_base) / double($::row_pitch)))} }
proc row_orient {row x} {
  foreach segment [dict get $::row_segments $row] {
    lassign $segment left right orient
    if {$x >= $left && $x < $right} { return $orient }
  }
  return ""
}
proc spot_is_free {x row width} {
  if {![dict exists $::row_segments $row]} { return 0 }
  set inside 0
  foreach segment [dict get $::row_segments $row] {
    lassign $segment left right
    if {$x >= $left && $x + $width <= $right} { set inside 1 }
  }
  if {!$inside} { return 0 }
  if {[dict exists $::row_cells $row]} {
    foreach cell [dict get $::row_cells $row] {
      lassign $cell left right
      if {$x < $right && $x + $width > $left} { return 0 }
    }
  }
  set bottom [expr {$::row_base + $row * $::row_pitch}]
  foreach box $::keepouts {
    lassign $box left low right high
    if {$x < $right && $x + $width > $left && $bottom < $high && $bottom + $::row_pitch > $low} { return 0 }
  }
  return 1
}

# interface registers
# For each bus pin of each SRAM of a lane, the registers within reach are traced, and the nearest
# ones join the map. A register goes to the mean row of all the pins it reaches, so the same bit of
# both brick buffers lands between them and a control flop beside its SRAM's control pins.
# Registers outside the lane are left to the placer.
proc trace_lane {lane} {
  set pins [dict create]
  foreach name $::lane_srams {
    set sram [sram_of $lane $name]
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^([a-z_]+)(\[\d+\])?$} $pin -> bus] || $bus ni $::slice_buses} { continue }
      set net [signal_net $iterm]
      if {$net eq ""} { continue }
      set found [dict create]
      if {[$iterm getIoType] eq "OUTPUT"} {
        capture_registers $net 0 $::slice_gates found
      } else {
        launch_registers $net 0 $::slice_gates found
      }
      set box [$iterm getBBox]
      set nearest [nearest_registers $found]
      dict for {register gates} $found {
        dict lappend pins $register [list [expr {([$box yMin] + [$box yMax]) / 2.0}] "$name $bus" \
          [expr {$register in $nearest}]]
      }
    }
  }
  return $pins
}

proc nearest_of {pins} {
  dict keys [dict filter $pins script {register reached} { expr {[lsearch -index 2 $reached 1] >= 0} }]
}

set pin_rows [dict create]
set register_label [dict create]
set outside {}
set traced [trace_lane 0]
foreach register [nearest_of $traced] {
  set pins [dict get $traced $register]
  if {[string first {g_lane\[0\].} $register] != 0} {
    lappend outside [plain $register]
    continue
  }
  dict set pin_rows $register [lmap pin $pins { lindex $pin 0 }]
  dict set register_label $register [lmap pin $pins { if {![lindex $pin 2]} { continue } ; lindex $pin 1 }]
}

# other lanes
# Every lane places lane 0's registers under its own names, so each lane's own trace must find exactly
# those. Synthesis builds the lane once for all lanes, and a lane that traces otherwise stops the flow.
set differing 0
for {set lane 1} {$lane < $lanes} {incr lane} {
  foreach register [dict keys $pin_rows] {
    if {[$block findInst [lane_name $register $lane]] eq "NULL"} {
      error "lane $lane has no register [plain [lane_name $register $lane]]"
    }
  }
  set own [lmap register [nearest_of [trace_lane $lane]] { plain $register }]
  set expected [concat [lmap register [dict keys $pin_rows] { plain [lane_name $register $lane] }] $outside]
  set extra [lsort [lmap name $own { if {$name in $expected} { continue } ; set name }]]
  set missing [lsort -unique [lmap name $expected { if {$name in $own} { continue } ; set name }]]
  if {[llength $extra] || [llength $missing]} {
    puts "slices: lane $lane traces to other registers than lane 0, extra: $extra, missing: $missing"
    incr differing
  }
}
if {$differing} { error "$differing of $lanes lanes trace to other registers than lane 0" }

# column slots
# Slot 0 stands against the pin-side halo and further slots stand west of it. A bus takes the
# first slot in which all of its rows are free, so each bus is one straight column in pin order.
set taken [dict create]
set slot_of [dict create]
set row_in_map [dict create]
set groups {}

proc group_registers {registers} {
  set buses [dict create]
  foreach register $registers {
    lassign [bus_of $register] bus bit
    dict lappend buses $bus [list $bit $register]
  }
  return $buses
}
# A bus whose members want more rows near one place than five can give does not fit any slot that
# way, so in a slot that is still empty it spreads as far as it needs.
proc allocate {bus label members} {
  set reach [expr {max(2, [llength $members])}]
  set wide 0
  for {set step 1} {$step <= $reach} {incr step} { lappend wide $step -$step }
  set slot 0
  while 1 {
    set empty [expr {![llength [dict keys $::taken "$slot,*"]]}]
    set rows {}
    set fits 1
    foreach member $members {
      lassign $member register wanted
      set placed ""
      foreach step [expr {$empty ? $wide : {0 1 -1 2 -2}}] {
        set row [expr {$wanted + $step}]
        if {![dict exists $::taken "$slot,$row"] && $row ni $rows} {
          set placed $row
          break
        }
      }
      if {$placed eq ""} {
        set fits 0
        break
      }
      lappend rows $placed
    }
    if {$fits} { break }
    incr slot
  }
  foreach member $members row $rows {
    set register [lindex $member 0]
    dict set ::taken "$slot,$row" $register
    dict set ::slot_of $register $slot
    dict set ::row_in_map $register $row
  }
  lappend ::groups [list $bus $label $slot [llength $members] [tcl::mathfunc::min {*}$rows] [tcl::mathfunc::max {*}$rows]]
}

# Wide buses claim slots first, so the data columns lie nearest the pins.
set interface [group_registers [dict keys $pin_rows]]
set order [lsort -command {apply {{a b} {
  set size [expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}]
  expr {$size ? $size : [string compare [lindex $a 0] [lindex $b 0]]}
}}} [lmap {bus members} $interface { list $bus $members }]]
foreach entry $order {
  lassign $entry bus members
  set wanted {}
  set srams {}
  set pins {}
  foreach member [lsort -integer -index 0 $members] {
    set register [lindex $member 1]
    set ys [dict get $pin_rows $register]
    lappend wanted [list $register [row_of [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]]]
    foreach source [dict get $register_label $register] {
      lappend srams [lindex $source 0]
      lappend pins [lindex $source 1]
    }
  }
  allocate $bus "[join [lsort -unique $srams] /] [join [lsort -unique $pins] /]" $wanted
}

# pipeline registers of lane 0
set plain_names [dict create]
foreach inst [$block getInsts] {
  if {[string first {g_lane\[0\].} [$inst getName]] == 0 && [is_register $inst]} {
    dict lappend plain_names [lindex [bus_of [$inst getName]] 0] [$inst getName]
  }
}
foreach name $slice_pipeline {
  set bus "g_lane\[0\].u_lane.$name"
  if {![dict exists $plain_names $bus]} { error "pipeline register $bus is not in the design" }
  set wanted {}
  set behind {}
  foreach register [lsort -command {apply {{a b} {
    expr {[lindex [bus_of $a] 1] - [lindex [bus_of $b] 1]}
  }}} [dict get $plain_names $bus]] {
    set found [dict create]
    set inst [$block findInst $register]
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net eq ""} { continue }
      if {[$iterm getIoType] eq "OUTPUT"} { capture_registers $net 0 $slice_gates found }
      if {[[$iterm getMTerm] getName] eq "D"} { launch_registers $net 0 $slice_gates found }
    }
    set mapped [dict filter $found script {name gates} { dict exists $row_in_map $name }]
    set neighbours [nearest_registers $mapped]
    if {![llength $neighbours]} { error "pipeline register [plain $register] meets no mapped register within reach" }
    set rows [lmap neighbour $neighbours { dict get $row_in_map $neighbour }]
    lappend wanted [list $register [expr {int(round([::tcl::mathop::+ {*}$rows] / double([llength $rows])))}]]
    lappend behind {*}[lmap neighbour $neighbours { lindex [bus_of $neighbour] 0 }]
  }
  set behind [lsort -unique [lmap bus_name $behind { string range $bus_name [string length "g_lane\[0\].u_lane."] end }]]
  if {[llength $behind] > 2} { set behind [list [lindex $behind 0] "[expr {[llength $behind] - 1}] more"] }
  allocate $bus "behind [join $behind /]" $wanted
}

# slot positions
# Slot 0 ends at the halo's west edge, so the soft part of the pin-side halo stays free for the hold
# buffers of the SRAM inputs. A slot steps west by whole sites until its cells are legal in every lane.
set first_sram [sram_of 0 [lindex $lane_srams 0]]
set halo_edge [expr {[lindex [$first_sram getLocation] 0] - [[$first_sram getHalo] xMin]}]
set slots [expr {[tcl::mathfunc::max {*}[dict values $slot_of]] + 1}]
set slot_x {}
set right $halo_edge
for {set slot 0} {$slot < $slots} {incr slot} {
  set members [dict keys [dict filter $slot_of value $slot]]
  set width [tcl::mathfunc::max {*}[lmap register $members { [[$block findInst $register] getMaster] getWidth }]]
  set x [expr {$row_x0 + (($right - $width - $row_x0) / $site_width) * $site_width}]
  while 1 {
    set legal 1
    foreach register $members {
      set inst [$block findInst $register]
      set cell_width [[$inst getMaster] getWidth]
      for {set lane 0} {$lane < $lanes && $legal} {incr lane} {
        if {![spot_is_free [expr {$x + $lane * $lane_pitch}] [dict get $row_in_map $register] $cell_width]} { set legal 0 }
      }
      if {!$legal} { break }
    }
    if {$legal} { break }
    set x [expr {$x - $site_width}]
    if {$x < $row_x0} { error "no legal place for slot $slot" }
  }
  lappend slot_x $x
  set right [expr {$x - round($slice_gap * $dbu)}]
}

# placement of every lane
set def_orient {R0 N MX FS MY FN R180 S}
set map [open $out/slices.map w]
puts $map "# register slices of $::env(DESIGN): instance, lower left x and y in um, orientation"
puts $map [format "# %d lanes, lane pitch %.3f um, %d registers a lane" $lanes [expr {$lane_pitch / double($dbu)}] [dict size $slot_of]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 [lmap {register slot} $slot_of {
    list $register $slot [dict get $row_in_map $register]
  }]]] {
    lassign $entry register slot row
    set inst [$block findInst [lane_name $register $lane]]
    set x [expr {[lindex $slot_x $slot] + $lane * $lane_pitch}]
    set y [expr {$row_base + $row * $row_pitch}]
    set orient [row_orient $row $x]
    $inst setOrient $orient
    $inst setLocation $x $y
    # FIRM is the database's name for the DEF status FIXED.
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} { error "[plain [$inst getName]] did not land at $x $y" }
    puts $map [format "%s %.3f %.3f %s" [plain [$inst getName]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [dict get $def_orient $orient]]
  }
}
close $map

# record
set prefix_length [string length "g_lane\[0\].u_lane."]
puts [format "%-26s %-34s %9s %4s %8s %19s" bus pins registers slot x rows]
foreach group [lsort -integer -index 2 [lsort -real -decreasing -index 5 $groups]] {
  lassign $group bus label slot count low high
  puts [format "%-26s %-34s %9d %4d %8.3f %9.3f-%-9.3f" [string range $bus $prefix_length end] $label $count $slot \
    [expr {[lindex $slot_x $slot] / double($dbu)}] [expr {($row_base + $low * $row_pitch) / double($dbu)}] \
    [expr {($row_base + ($high + 1) * $row_pitch) / double($dbu)}]]
}
if {[llength $outside]} { puts "slices: left to the placer, outside the lane: [lsort -unique $outside]" }
puts [format "slices: %d registers a lane in %d columns, %d lanes, lane pitch %.3f um" \
  [dict size $slot_of] $slots $lanes [expr {$lane_pitch / double($dbu)}]]
write_db $out/slices.odb
