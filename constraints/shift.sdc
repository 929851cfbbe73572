# Scan shift mode of cinclodes_tsdf (times in ps, loads in fF)

# clocks
set clk_period 10000.0
set pclk_period 10000.0
set clk_setup_uncertainty 300.0
set pclk_setup_uncertainty 300.0
set hold_uncertainty 8.0

# test inputs
set scan_shift 1

source [file join [file dirname [info script]] common.sdc]
