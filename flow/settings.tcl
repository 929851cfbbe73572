# Layout settings of cinclodes_tsdf, by stage (lengths in um)

# the router's own commands, which the layout scripts call by the names that this file gives them
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_2048x39.lef]
set site asap7sc7p5t
set row_height 0.27

# libraries of the slow corner
# The RVT file is read for the clock gate cell alone. The SRAM views come last, as their units differ.
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_2048x39.lib

# cells that no step may add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan: outline
# The core outline is the one that 63% starting utilization at 1.4:1 gave the netlist of the release 2.0 RTL
# freeze, and it stays fixed from then on (um, width and height).
set core_outline {252.72 183.06}
# targets of the starting utilization and the aspect ratio, which the target check holds the outline to
set core_utilization 0.63
set core_aspect 1.4
set core_margin 2.16

# floorplan: grid
# Lane stripes are whole steps of both the site and the M5 track, and macros sit on the M4 tracks of their pins.
set x_step 0.432
set y_step 0.048

# floorplan: macros
set lane_sram fakeram_256x64
set hash_sram fakeram7_2048x39
set lane_srams {u_buf_a u_buf_b u_depth u_model}
set hash_srams {u_way0 u_way1}
# Rows stop this far from every macro edge.
set macro_keepout_x 1.08
set macro_keepout_y 0.54
# Room beside the SRAM pins, outside the keep-out, for the hold buffers (about four an input).
set pin_halo 4.32
# Gap between the backs of the last lane's SRAMs and the first hash SRAM.
set back_channel 4.32
# Channels between macro backs up to this wide are kept free of logic.
set narrow_channel 10.0
# The dispatcher sits between the two hash SRAMs at this cell density.
set dispatch_density 0.5
set dispatch_modules {u_dispatch.}

# floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# floorplan: pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_corner_avoidance 4.32
# DEF whose pins this floorplan takes (PIN_PLAN, from flow/grade.mk), else the placer places them
set pins_from [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : ""}]
# Brick pins start this far into their stripe and stand this many M5 tracks apart.
set brick_pin_inset 2.16
set brick_pin_step 2

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_width 0.018
set mesh_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
set mesh_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.576 -pitch 21.6 -offset 8.0}
set strap_m8 {-width 1.6 -spacing 4.184 -pitch 21.6 -offset 5.257}
set strap_m9 {-width 1.6 -spacing 1.2 -pitch 21.6 -offset 2.72}
set sram_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5}
set sram_grid_halo 0.27
# Via arrays between the upper layers at the pitches the rule deck accepts. The default arrays put V6 and
# V7 cuts 34 nm apart against 45 nm.
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m7_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# placement
set place_density 0.70
# Cell density that sizes each lane's placement region
set region_density 0.65
set place_seed 1

set port_buffer BUFx2_ASAP7_75t_L

# spares
# The mix is one of each type and the rest by the types' shares in the control logic of the lanes, the
# dispatcher, the merge, the transform and the APB block (make spare-mix). A unit gets a group for every
# 1.4% of its cells it holds, about 1,100 spare cells over the block. The flip-flops are scan cells, so that the
# metal-only ECO stage can stitch one that a fix takes into a chain of its clock.
set spare_mix {INV INVx2 2 BUF BUFx2 1 NAND2 NAND2x1 1 NOR2 NOR2x1 1 AOI21 AOI21x1 2 OAI21 OAI21x1 2 XOR2 XOR2x1 1 DFF SDFHx1 2}
set spare_tie TIELOx1
set spare_share 0.014
# Shared logic gets further groups until none of it lies further than this from a group (um).
set spare_reach 45
# Where a unit's count is given here (lane0 for every lane), it takes that many groups and the reach rule adds none.
set spare_groups {}

# speed grade
# The grade's own settings (GRADE_SETTINGS, from flow/grade.mk) replace those above. The 1.35 GHz grade has none.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }
