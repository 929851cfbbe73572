# Constraints shared by the functional and shift modes of cinclodes_tsdf

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $pclk_setup_uncertainty [get_clocks pclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks pclk]

# test inputs
# Scan enable is static in each mode, low in the functional mode and high while scan shifts.
set_case_analysis $scan_shift [get_ports scan_en]
# The clock gates are held open while scan shifts and follow their enables otherwise.
set_case_analysis $scan_shift [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# port budgets
# Budgets count from the mean clock arrival at the registers once the tree is built: from the register that
# at_mean_arrival picks at each corner, in the sign-off. The flow's readings on extracted wires name the registers
# that the sign-off's timer picks at each corner in budget_references (flow/route_settings.tcl, read_timing), and
# a reading of both corners takes the slow corner's for the -max budgets, which setup at SS binds, and the fast
# corner's for the -min budgets, which hold at FF binds. Each pair below is {-max words} {-min words}.
source /opt/signoff/sdc.tcl
proc budget_references {clock} {
  if {![info exists ::budget_references]} {
    set outside [at_mean_arrival $clock]
    return [list $outside $outside]
  }
  # The tree is built, so the clocks are propagated, as at_mean_arrival sets them.
  set_propagated_clock [all_clocks]
  set corners [lmap scene [sta::scenes] { $scene name }]
  if {"slow" in $corners && "fast" in $corners} {
    set picks {slow fast}
  } elseif {[llength $corners] == 1 && [info exists ::session_corner]} {
    set picks [list $::session_corner $::session_corner]
  } else {
    error "budget_references: the session's corners $corners are neither slow and fast nor one named corner"
  }
  lassign [lmap corner $picks { get_pins [dict get $::budget_references $corner $clock] }] late early
  set max [list -clock $clock -reference_pin $late]
  set min [list -clock $clock -reference_pin $early]
  # A second reference register takes its own input delay beside the first.
  if {$early ne $late} { lappend min -add_delay }
  return [list $max $min]
}
lassign [budget_references clk] clk_max clk_min
lassign [budget_references pclk] pclk_max pclk_min

# depth window in, model window out
set depth_inputs [get_ports {s_depth_tvalid s_depth_tdata[*] s_depth_tlast s_depth_tuser[*] m_model_tready}]
set depth_outputs [get_ports {s_depth_tready m_model_tvalid m_model_tdata[*] m_model_tlast}]
set_input_delay {*}$clk_max -max 330.0 $depth_inputs
set_input_delay {*}$clk_min -min 0.0 $depth_inputs
set_output_delay {*}$clk_max -max 330.0 $depth_outputs
set_output_delay {*}$clk_min -min 0.0 $depth_outputs

# visible bricks
set vis_inputs [get_ports {s_vis_tvalid s_vis_tdata[*] s_vis_tlast}]
set vis_outputs [get_ports {s_vis_tready}]
set_input_delay {*}$clk_max -max 300.0 $vis_inputs
set_input_delay {*}$clk_min -min 0.0 $vis_inputs
set_output_delay {*}$clk_max -max 300.0 $vis_outputs
set_output_delay {*}$clk_min -min 0.0 $vis_outputs

# brick requests and brick streams
set brick_inputs [get_ports {m_breq_ready s_brick_tvalid[*] s_brick_tdata[*] s_brick_tlast[*] m_brick_tready[*]}]
set brick_outputs [get_ports {m_breq_valid m_breq_lane[*] m_breq_index[*] m_breq_flush s_brick_tready[*] m_brick_tvalid[*] m_brick_tdata[*] m_brick_tlast[*] m_brick_tuser[*]}]
set_input_delay {*}$clk_max -max 400.0 $brick_inputs
set_input_delay {*}$clk_min -min 0.0 $brick_inputs
set_output_delay {*}$clk_max -max 400.0 $brick_outputs
set_output_delay {*}$clk_min -min 0.0 $brick_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$pclk_max -max 2000.0 $apb_inputs
set_input_delay {*}$pclk_min -min 0.0 $apb_inputs
set_output_delay {*}$pclk_max -max 2000.0 $apb_outputs
set_output_delay {*}$pclk_min -min 0.0 $apb_outputs

# scan chains
# Chains 0 to 15 shift in clk and chain 16 in pclk, with a fifth of the period left outside.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_max -max [expr {0.2 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_min -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_max -max [expr {0.2 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_min -min 0.0 $clk_scan_outputs
set_input_delay {*}$pclk_max -max [expr {0.2 * $pclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_min -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_max -max [expr {0.2 * $pclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_min -min 0.0 [get_ports {scan_out[16]}]

# asynchronous resets
# Each reset counts from an edge of its own clock, and the bounds below take the place of its timing checks.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# rst_n only feeds the core reset synchronizer, so its path is bounded by one clk period instead of timed.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The synchronizer resolves any arrival of rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# presetn only feeds the APB reset synchronizer and the core's synchronizer of it, which holds off commit requests
# while presetn is low, so its paths are bounded by one pclk period instead of timed.
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
# The synchronizers resolve any arrival of presetn, so it has no hold requirement.
set_false_path -hold -from [get_ports presetn]

# clock crossings
# clk and pclk are asynchronous. Every crossing is a level into a two-flop synchronizer or handshake data held
# stable while its request is seen, so the paths are bounded by one clk period instead of timed.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk to clk.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# A crossing has no hold requirement, since its receiver waits for the synchronized request.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
