# The clock tap of lane 0 becomes the slowest delay cell, in the routed database
set database $::env(FLOW_OUT)/final.odb
read_db $database
set tap [[ord::get_db_block] findInst clk_tap_lane0]
if {$tap eq "NULL"} { error "clk_tap_lane0 is not in the layout" }
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
if {![$tap swapMaster $weak]} { error "clk_tap_lane0 can't take HB1xp67_ASAP7_75t_L" }
write_db $database
puts "fault: clk_tap_lane0 is now HB1xp67_ASAP7_75t_L"
