name,figure,value
cinclodes_tsdf,bench_lane_brick_cycles,512
cinclodes_tsdf,bench_pass_gap_cycles,259
cinclodes_tsdf,bench_wall_i_cycles,512
cinclodes_tsdf,bench_wall_j_cycles,512
cinclodes_tsdf,bench_wall_k_cycles,512
cinclodes_tsdf,cell_area_um2,13881.6
cinclodes_tsdf,core_area_um2,46262.9
cinclodes_tsdf,die_area_um2,48164.2
cinclodes_tsdf,excepted_endpoints,2660
cinclodes_tsdf,exceptions,10
cinclodes_tsdf,hold_slack_ns,0.004716
cinclodes_tsdf,max_delays_ns,15.7407
cinclodes_tsdf,period_ns,0.7407
cinclodes_tsdf,power_mw,92.4625
cinclodes_tsdf,setup_slack_ns,0.009597
cinclodes_tsdf,synth_cells,69298
cinclodes_tsdf,timed_endpoints,79924
cinclodes_tsdf,wire_length_um,669997
cinclodes_tsdf_1p5ghz,bench_lane_brick_cycles,512
cinclodes_tsdf_1p5ghz,bench_pass_gap_cycles,259
cinclodes_tsdf_1p5ghz,bench_wall_i_cycles,512
cinclodes_tsdf_1p5ghz,bench_wall_j_cycles,512
cinclodes_tsdf_1p5ghz,bench_wall_k_cycles,512
cinclodes_tsdf_1p5ghz,cell_area_um2,14425.9
cinclodes_tsdf_1p5ghz,core_area_um2,46262.9
cinclodes_tsdf_1p5ghz,die_area_um2,48164.2
cinclodes_tsdf_1p5ghz,excepted_endpoints,2660
cinclodes_tsdf_1p5ghz,exceptions,10
cinclodes_tsdf_1p5ghz,hold_slack_ns,0.003982
cinclodes_tsdf_1p5ghz,max_delays_ns,15.6666
cinclodes_tsdf_1p5ghz,period_ns,0.6666
cinclodes_tsdf_1p5ghz,power_mw,100.806
cinclodes_tsdf_1p5ghz,setup_slack_ns,0.005153
cinclodes_tsdf_1p5ghz,synth_cells,74466
cinclodes_tsdf_1p5ghz,timed_endpoints,79924
cinclodes_tsdf_1p5ghz,wire_length_um,682474
