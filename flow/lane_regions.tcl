# Lane regions: each lane's cells stay in its own stripe, west of its SRAM column

# Only registers and SRAMs keep their lane's name after synthesis. A gate joins lane N when every
# register or SRAM that it is reached from, or that it reaches, without passing another register, is
# lane N's or shared. Gates between lanes, and the shared units, are placed freely.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lane_of {name} {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} { return $lane }
  return ""
}
proc is_sequential {inst} {
  expr {[$inst isBlock] || [$inst findITerm CLK] ne "NULL"}
}

# lanes met from each gate, walking forward from lane outputs and backward from lane inputs
array set reached {}
array set visited {}
proc walk {inst lane direction} {
  set stack [list $inst]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lreplace $stack end end]
    foreach iterm [$current getITerms] {
      set type [$iterm getIoType]
      if {($direction eq "forward" && $type ne "OUTPUT") || ($direction eq "backward" && $type ne "INPUT")} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      foreach next [$net getITerms] {
        set next_type [$next getIoType]
        if {($direction eq "forward" && $next_type ne "INPUT") || ($direction eq "backward" && $next_type ne "OUTPUT")} { continue }
        set next_inst [$next getInst]
        if {[is_sequential $next_inst]} { continue }
        set key "$direction,$lane,[$next_inst getName]"
        if {[info exists ::visited($key)]} { continue }
        set ::visited($key) 1
        set name [$next_inst getName]
        if {![info exists ::reached($name)] || $lane ni $::reached($name)} { lappend ::reached($name) $lane }
        lappend stack $next_inst
      }
    }
  }
}

set lane_count 0
foreach inst [$block getInsts] {
  set lane [lane_of [$inst getName]]
  if {$lane eq "" || ![is_sequential $inst]} { continue }
  set lane_count [expr {max($lane_count, $lane + 1)}]
  walk $inst $lane forward
  walk $inst $lane backward
}
if {$lane_count < 2} { error "lane regions: found $lane_count lanes" }

# members
set members {}
set member_area [lrepeat $lane_count 0.0]
for {set lane 0} {$lane < $lane_count} {incr lane} { lappend members {} }
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} { continue }
  set name [$inst getName]
  set lane [lane_of $name]
  if {$lane eq ""} {
    if {![info exists reached($name)] || [llength $reached($name)] != 1} { continue }
    set lane [lindex $reached($name) 0]
  }
  lset members $lane [concat [lindex $members $lane] [list $inst]]
  set master [$inst getMaster]
  lset member_area $lane [expr {[lindex $member_area $lane] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# regions and groups
# The placer takes a region as a fence, so each lane gets the east part of its stripe, up to its SRAM
# column, as wide as its cells need at the region density. The west part of each stripe is left to the
# shared units: the depth input at the west edge, and the transform, frame control, merge and APB
# registers between the lanes.
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set sram [$block findInst "g_lane\\\[$lane\\\].u_lane.[lindex $lane_srams 0].u_ram"]
  if {$sram eq "NULL"} { error "lane regions: no SRAM for lane $lane" }
  set right [[$sram getBBox] xMin]
  set width [expr {ceil([lindex $member_area $lane] / ($region_density * $core_height) / $x_step) * $x_step}]
  set left [expr {$right - round($width * $dbu)}]
  set region [odb::dbRegion_create $block "lane$lane"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$core yMin] $right [$core yMax]
  set group [odb::dbGroup_create $region "lane$lane"]
  foreach inst [lindex $members $lane] { $group addInst $inst }
  puts [format "lane regions: lane %d, %d cells of %.1f um2 in x %.3f to %.3f um" $lane [llength [lindex $members $lane]] \
    [lindex $member_area $lane] [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}
