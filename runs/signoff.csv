name,figure,value
cinclodes_tsdf,bench_lane_brick_cycles,512
cinclodes_tsdf,bench_pass_gap_cycles,259
cinclodes_tsdf,bench_wall_i_cycles,512
cinclodes_tsdf,bench_wall_j_cycles,512
cinclodes_tsdf,bench_wall_k_cycles,512
cinclodes_tsdf,cell_area_um2,13920.6
cinclodes_tsdf,core_area_um2,46262.9
cinclodes_tsdf,die_area_um2,48164.2
cinclodes_tsdf,excepted_endpoints,2652
cinclodes_tsdf,exceptions,10
cinclodes_tsdf,hold_slack_ns,0.004934
cinclodes_tsdf,max_delays_ns,15.7407
cinclodes_tsdf,period_ns,0.7407
cinclodes_tsdf,power_mw,92.9098
cinclodes_tsdf,setup_slack_ns,0.009599
cinclodes_tsdf,synth_cells,69023
cinclodes_tsdf,timed_endpoints,79916
cinclodes_tsdf,wire_length_um,672180
cinclodes_tsdf_1p5ghz,bench_lane_brick_cycles,512
cinclodes_tsdf_1p5ghz,bench_pass_gap_cycles,259
cinclodes_tsdf_1p5ghz,bench_wall_i_cycles,512
cinclodes_tsdf_1p5ghz,bench_wall_j_cycles,512
cinclodes_tsdf_1p5ghz,bench_wall_k_cycles,512
cinclodes_tsdf_1p5ghz,cell_area_um2,14357.7
cinclodes_tsdf_1p5ghz,core_area_um2,46262.9
cinclodes_tsdf_1p5ghz,die_area_um2,48164.2
cinclodes_tsdf_1p5ghz,excepted_endpoints,2652
cinclodes_tsdf_1p5ghz,exceptions,10
cinclodes_tsdf_1p5ghz,hold_slack_ns,0.003379
cinclodes_tsdf_1p5ghz,max_delays_ns,15.6666
cinclodes_tsdf_1p5ghz,period_ns,0.6666
cinclodes_tsdf_1p5ghz,power_mw,100.559
cinclodes_tsdf_1p5ghz,setup_slack_ns,0.002735
cinclodes_tsdf_1p5ghz,synth_cells,74479
cinclodes_tsdf_1p5ghz,timed_endpoints,79916
cinclodes_tsdf_1p5ghz,wire_length_um,675369
