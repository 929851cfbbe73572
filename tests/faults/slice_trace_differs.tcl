# Lane 1's model SRAM takes its write enable from a stepper register, in the database before the slices
set database $::env(FLOW_OUT)/scan.odb
read_db $database
set block [ord::get_db_block]
set sram [$block findInst {g_lane\[1\].u_lane.u_model.u_ram}]
if {$sram eq "NULL"} { error "lane 1's model SRAM is not in the netlist" }
set pin [$sram findITerm we_in]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "lane 1's model SRAM has no connected we_in" }

# first stepper register of lane 1 by name, and the net of its output
set names {}
foreach inst [$block getInsts] {
  if {[string first {g_lane\[1\].u_lane.u_stepper.} [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} { error "lane 1 has no stepper register" }
set source [$block findInst [lindex [lsort $names] 0]]
set net ""
foreach iterm [$source getITerms] {
  if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
}
if {$net eq ""} { error "[$source getName] drives no net" }

$pin disconnect
$pin connect $net
write_db $database
puts [string map {\\ ""} "fault: we_in of [$sram getName] now on [$net getName], the output of [$source getName]"]
