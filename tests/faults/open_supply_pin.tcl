# One register loses its VDD pin connection in the routed database
set database $::env(FLOW_OUT)/final.odb
read_db $database
set block [ord::get_db_block]
set victim [$block findInst {u_dispatch.u_probe.hit$_DFFE_PP_}]
if {$victim eq "NULL"} { error "u_dispatch.u_probe.hit is not in the layout" }
set pin [$victim findITerm VDD]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "u_dispatch.u_probe.hit has no connected VDD pin" }
$pin disconnect
write_db $database
puts "fault: VDD of [$victim getName] disconnected"
