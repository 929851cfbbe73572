# Synthesis of cinclodes_tsdf at the slow corner
# Words: OUT_DIR SDC RTL_FILES.. (the top comes from TOP in the environment, else cinclodes_tsdf)

lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set top [expr {[info exists ::env(TOP)] && $::env(TOP) ne "" ? $::env(TOP) : "cinclodes_tsdf"}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count 4

# libraries
# LVT comes first and sets the flops, and SLVT twins are there for the paths that need them. The RVT library
# is read only for the clock gate cell that the RTL instantiates.
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_2048x39.lib

# Cells kept out of the netlist:
# - the platform's weak sizes, the scan cells, which come later, and every clock gate but the one that
#   synthesis infers for register enables
# - every RVT cell
# - flops without an SDFH scan twin, so that each plain flop can be swapped for one
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL
  *_ASAP7_75t_R
  DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*
}
read_liberty -dont_use $dont_use {*}$libs
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_2048x39.lef
flow_source $platform/setRC.tcl

# design
# The sizing runs set LANES (2 to 4); the block is built at the RTL's default.
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  read_rtl -top $top -parameter LANES=$::env(LANES) {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

# The lane's count by module (LANE_MODULES=1) keeps every module.
# The block builds the lane once for all lanes, so that the register slices trace to the same registers in
# each lane. Built flat, each copy of the lane was mapped on its own and traced to other registers.
if {[info exists ::env(LANE_MODULES)] && $::env(LANE_MODULES)} {
  set_keep_hierarchy -all
} elseif {$top ne "tsdf_lane"} {
  set_keep_hierarchy -ports tsdf_lane
}

# Registers keep their names and values, so that sign-off's register checks and the equivalence check can
# pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT counts far larger than its LVT twin, so it is taken only where the slow corner needs it.
set_layout_estimate -figures {leak_price 0.6}

read_sdc -read_dir /opt/signoff $sdc

# clock gates
# The gates are instantiated, and one whose enable is constant would otherwise be removed.
set_dont_touch [get_cells -hierarchical *u_icg]

# inferred clock gates
# Register enables become clock gates, which saves the enable multiplexer of every bit behind a gate. Their
# test enable is tied low here and joined to test_mode in layout, with the scan cells.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# inner stages
# The stages guide the equivalence check and leave the netlist as it is. Old ones go first, so that a check
# never reads the stages of another run.
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
file delete -force $out_dir/hints
write_hints $out_dir/hints

report_results
report_cell_usage -flat > $out_dir/synth_stat.txt
report_cell_usage > $out_dir/synth_modules.txt
report_estimate > $out_dir/synth_estimate.txt
# The layout reads one flat module, so the kept lane is written flattened as well.
write_netlist -flat $out_dir/synth.v
