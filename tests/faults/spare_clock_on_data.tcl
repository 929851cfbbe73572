# A spare flip-flop's clock pin leaves its tie net for a pclk register's output, in the routed database
set database $::env(FLOW_OUT)/final.odb
read_db $database
set block [ord::get_db_block]
set flop [$block findInst spare_lane1_03_dff_0]
if {$flop eq "NULL"} { error "spare_lane1_03_dff_0 is not in the layout" }
set data [[[$block findInst spare_lane1_03_tie] findITerm L] getNet]
set clock [$flop findITerm CLK]
set target [[[$block findInst {u_apb.snap_valid$_DFFE_PP_}] findITerm QN] getNet]
$data setDoNotTouch 0
$clock disconnect
$clock connect $target
write_db $database
puts "fault: spare_lane1_03_dff_0/CLK is now on [$target getName]"
