# Functional mode of cinclodes_tsdf, 1.5 GHz grade (times in ps, loads in fF)
# Only the core clock's period and its 3% setup uncertainty differ from the 1.35 GHz grade.

# clocks
set clk_period 666.6
set pclk_period 5000.0
set clk_setup_uncertainty 20.0
set pclk_setup_uncertainty 150.0
set hold_uncertainty 8.0

# test inputs
set scan_shift 0

source [file join [file dirname [info script]] common.sdc]
