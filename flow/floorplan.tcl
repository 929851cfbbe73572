# Floorplan: outline, macro columns, halos, taps and pins

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

# design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $out/synth.v
link_design $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# areas
# Only registers keep their module's name after synthesis, so the dispatcher's share of the cell area is
# taken as its share of the named cells' area.
set cell_area 0.0
set macro_area 0.0
set named_area 0.0
set dispatch_named 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^_\d+_$} [$inst getName]]} { continue }
  set named_area [expr {$named_area + $area}]
  foreach prefix $dispatch_modules {
    if {[string first $prefix [$inst getName]] == 0} { set dispatch_named [expr {$dispatch_named + $area}] }
  }
}
set dispatch_area [expr {$named_area > 0 ? $cell_area * $dispatch_named / $named_area : 0.0}]

# macros by name
proc find_macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} { error "macro $name is not in the netlist" }
  return $inst
}
set lanes 0
while {[[ord::get_db_block] findInst "g_lane\\\[$lanes\\\].u_lane.[lindex $lane_srams 0].u_ram"] ne "NULL"} { incr lanes }
if {$lanes < 2} { error "found $lanes lanes in the netlist" }
set lane_master [[find_macro "g_lane\\\[0\\\].u_lane.[lindex $lane_srams 0].u_ram"] getMaster]
set hash_master [[find_macro "u_dispatch.[lindex $hash_srams 0].u_ram"] getMaster]
set sram_w [expr {[$lane_master getWidth] / double($dbu)}]
set sram_h [expr {[$lane_master getHeight] / double($dbu)}]
set hash_w [expr {[$hash_master getWidth] / double($dbu)}]
set hash_h [expr {[$hash_master getHeight] / double($dbu)}]

# outline
# The east strip holds the two hash SRAMs with the dispatcher between their pin edges, and the lanes share the
# rest in equal stripes. The core outline is frozen, so the east strip takes what the lane stripes leave.
set core_w [lindex $core_outline 0]
set core_h [lindex $core_outline 1]
set column_h [expr {4 * $sram_h + 6 * $macro_keepout_y}]
if {$core_h < max($column_h, $hash_h)} { error "the core is $core_h um high, and a column of SRAMs needs $column_h um" }
set dispatch_channel [snap_up [expr {2 * ($macro_keepout_x + $pin_halo) + $dispatch_area / ($dispatch_density * $core_h)}] $x_step]
set east_min [snap_up [expr {$back_channel + 2 * $hash_w + $dispatch_channel}] $x_step]
set lane_pitch [snap_down [expr {($core_w - $east_min) / $lanes}] $x_step]
set east_w [expr {$core_w - $lanes * $lane_pitch}]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_w}]
set y1 [expr {$y0 + $core_h}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# lane columns
# Each lane's four SRAMs stand at the east side of its stripe, pins west, from north to south, flush with
# the core at the top and bottom and evenly spaced between. Every lane is lane 0 moved by the pitch.
set column_x [expr {$x0 + $lane_pitch - $sram_w}]
set column_top [snap_down [expr {$y1 - $sram_h}] $y_step]
set column_bottom [snap_up $y0 $y_step]
set column_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend column_y [snap_down [expr {$column_top - ($column_top - $column_bottom) * $row / 3.0}] $y_step]
}
set column_gap [expr {[lindex $column_y 0] - [lindex $column_y 1] - $sram_h}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach name $lane_srams y $column_y {
    set inst [find_macro "g_lane\\\[$lane\\\].u_lane.$name.u_ram"]
    place_macro -macro_name [$inst getName] -exact -orientation R0 \
      -location [list [expr {$column_x + $lane * $lane_pitch}] $y]
    $inst setHalo [expr {round(($macro_keepout_x + $pin_halo) * $dbu)}] [expr {round($macro_keepout_y * $dbu)}] \
      [expr {round($macro_keepout_x * $dbu)}] [expr {round($macro_keepout_y * $dbu)}] 1
  }
}

# hash SRAMs
# Way 0 is mirrored so that both pin edges face the dispatcher channel between them.
set hash_y [snap_down [expr {$y0 + ($core_h - $hash_h) / 2}] $y_step]
set hash0_x [expr {$x0 + $lanes * $lane_pitch + $back_channel}]
set hash1_x [expr {$x1 - $hash_w}]
set dispatch_channel [expr {$hash1_x - $hash0_x - $hash_w}]
set way0 [find_macro "u_dispatch.[lindex $hash_srams 0].u_ram"]
set way1 [find_macro "u_dispatch.[lindex $hash_srams 1].u_ram"]
place_macro -macro_name [$way0 getName] -exact -orientation MY -location [list $hash0_x $hash_y]
place_macro -macro_name [$way1 getName] -exact -orientation R0 -location [list $hash1_x $hash_y]
$way0 setHalo [expr {round($macro_keepout_x * $dbu)}] [expr {round($macro_keepout_y * $dbu)}] \
  [expr {round(($macro_keepout_x + $pin_halo) * $dbu)}] [expr {round($macro_keepout_y * $dbu)}] 1
$way1 setHalo [expr {round(($macro_keepout_x + $pin_halo) * $dbu)}] [expr {round($macro_keepout_y * $dbu)}] \
  [expr {round($macro_keepout_x * $dbu)}] [expr {round($macro_keepout_y * $dbu)}] 1

# channels between macro backs
# Logic in a narrow channel would only crowd its mouths, so the global placer keeps out of it.
for {set lane 0} {$lane < $lanes && $column_gap < $narrow_channel} {incr lane} {
  set left [expr {$column_x + $lane * $lane_pitch}]
  for {set row 0} {$row < 3} {incr row} {
    set top [lindex $column_y $row]
    set bottom [expr {[lindex $column_y [expr {$row + 1}]] + $sram_h}]
    create_blockage -soft -region [list $left $bottom [expr {$left + $sram_w}] $top]
  }
}

# back channel
# Rows level with the hash SRAMs are cut at the channel behind the last column before the taps go in, so
# that every cut end gets its end cap. The global placer ignores soft blockages and had put the last lane's
# logic there, east of the SRAM pins that it reads.
set channel_left [expr {round(($x0 + $lanes * $lane_pitch) * $dbu)}]
set channel_right [expr {round($hash0_x * $dbu)}]
set channel_bottom [expr {round(($hash_y - $macro_keepout_y) * $dbu)}]
set channel_top [expr {round(($hash_y + $hash_h + $macro_keepout_y) * $dbu)}]
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $channel_left || [$box xMin] >= $channel_right} { continue }
  if {[$box yMax] <= $channel_bottom || [$box yMin] >= $channel_top} { continue }
  set site_master [$row getSite]
  set site_w [$site_master getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set row_right [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($channel_left - $origin_x) / $site_w}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site_master $origin_x $origin_y $orient $direction $west_sites $spacing
  }
  set east_x [expr {$origin_x + (($channel_right - $origin_x + $site_w - 1) / $site_w) * $site_w}]
  set east_sites [expr {($row_right - $east_x) / $site_w}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site_master $east_x $origin_y $orient $direction $east_sites $spacing
  }
  incr channel_rows
}
if {$channel_rows == 0} { error "no row found in the back channel" }

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout_x -halo_width_y $macro_keepout_y

# pins
# Brick streams stand above their own lane and requests above the dispatcher. Depth and model come in on
# the west, the visible-brick list and APB on the south, and the test ports on the east.
proc bits {port width {from 0}} {
  set names {}
  for {set bit $from} {$bit < $from + $width} {incr bit} { lappend names "$port\[$bit\]" }
  return $names
}
set mid [expr {($y0 + $y1) / 2}]
# The clock pin stands on the M4 track next below mid-height, where the router reaches it cleanly, and the
# reset stays at least ten tracks below it.
set m4_pitch 0.048
set m4_offset 0.012
set clk_y [expr {$m4_offset + floor(($mid - $m4_offset) / $m4_pitch) * $m4_pitch}]
place_pin -pin_name clk -layer $pin_hor_layer -location [list 0 $clk_y] -force_to_die_boundary
set_io_pin_constraint -region left:[expr {$mid - 2}]-[expr {$clk_y - 10 * $m4_pitch}] -pin_names rst_n
set_io_pin_constraint -region left:[expr {$mid + 3}]-$y1 \
  -pin_names [concat s_depth_tvalid s_depth_tready [bits s_depth_tdata 64] s_depth_tlast [bits s_depth_tuser 32]]
set_io_pin_constraint -region left:$y0-[expr {$mid - 3}] \
  -pin_names [concat m_model_tvalid m_model_tready [bits m_model_tdata 64] m_model_tlast]

# brick pins
# Each lane's 274 brick pins stand two M5 tracks apart over the west part of its stripe, above the lane's
# logic, in one fixed order, so that every lane's pins are lane 0's moved by the lane pitch.
set track_pitch 0.048
set track_offset 0.012
set brick_start [expr {$track_offset + ceil(($x0 + $brick_pin_inset - $track_offset) / $track_pitch - 1e-9) * $track_pitch}]
set die_top [expr {$y1 + $core_margin}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [concat [bits s_brick_tvalid 1 $lane] [bits s_brick_tready 1 $lane] [bits s_brick_tlast 1 $lane] \
    [bits m_brick_tvalid 1 $lane] [bits m_brick_tready 1 $lane] [bits m_brick_tlast 1 $lane] \
    [bits m_brick_tuser 12 [expr {12 * $lane}]]]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names "s_brick_tdata\[[expr {128 * $lane + $bit}]\]" "m_brick_tdata\[[expr {128 * $lane + $bit}]\]"
  }
  set x [expr {$brick_start + $lane * $lane_pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_ver_layer -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x + $brick_pin_step * $track_pitch}]
  }
}
# The other pins go where the placer puts them by the netlist, or where a pin plan has them: release 2.4's for
# the grade of record, so that a new netlist moves no pin, and the grade of record's for the 1.5 GHz grade, so
# that both grades share one footprint.
if {$pins_from eq ""} {
  set_io_pin_constraint -region top:[expr {$x0 + $lanes * $lane_pitch}]-$x1 \
    -pin_names [concat m_breq_valid m_breq_ready [bits m_breq_lane 2] [bits m_breq_index 12] m_breq_flush]
  set_io_pin_constraint -region bottom:[expr {$x0 + $lanes * $lane_pitch}]-$x1 \
    -pin_names [concat s_vis_tvalid s_vis_tready [bits s_vis_tdata 64] s_vis_tlast]
  set_io_pin_constraint -region bottom:$x0-[expr {$x0 + $lanes * $lane_pitch}] \
    -pin_names [concat pclk presetn apb_psel apb_penable apb_pwrite [bits apb_paddr 12] [bits apb_pwdata 32] \
      [bits apb_prdata 32] apb_pready apb_pslverr apb_irq]
  set_io_pin_constraint -region right:* -pin_names [concat scan_en test_mode [bits scan_in 17] [bits scan_out 17]]
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_avoidance
} else {
  set channel [open $pins_from]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} { error "no PINS section in $pins_from" }
  regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu
  set copied 0
  foreach {-> name layer left bottom right top x y} [regexp -all -inline -- \
    {- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $pins] {
    if {[$block findBTerm $name] eq "NULL"} { error "pin $name of $pins_from is not a port" }
    set centre [list [expr {($x + ($left + $right) / 2.0) / $def_dbu}] [expr {($y + ($bottom + $top) / 2.0) / $def_dbu}]]
    place_pin -pin_name $name -layer $layer -location $centre -force_to_die_boundary
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} {
    error "$pins_from places $copied pins, not the [llength [$block getBTerms]] ports"
  }
  puts "floorplan: $copied pins as in $pins_from"
}

# record
puts [format "floorplan: %d lanes, cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.4f" \
  $lanes $cell_area $macro_area $core_w $core_h [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]]
puts [format "floorplan: lane pitch %.3f um, dispatcher channel %.3f um for %.1f um2, column gap %.3f um" \
  $lane_pitch $dispatch_channel $dispatch_area $column_gap]
puts "floorplan: $channel_rows rows cut at the back channel"
write_db $out/floorplan.odb
write_def $out/floorplan.def
