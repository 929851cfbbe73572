# Functional mode of cinclodes_tsdf (times in ps, loads in fF)

# clocks
set clk_period 740.7
set pclk_period 5000.0
set clk_setup_uncertainty 22.2
set pclk_setup_uncertainty 150.0
set hold_uncertainty 8.0

# test inputs
set scan_shift 0

source [file join [file dirname [info script]] common.sdc]
