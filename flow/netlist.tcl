# Verilog netlist of the placed design

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_db $out/place.odb

# Tap cells have no logic pins, so they are left out of the netlist.
write_verilog -remove_cells [list $tap_cell] $out/place.v
