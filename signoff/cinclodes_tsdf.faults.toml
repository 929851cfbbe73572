# Faults of the project's own layout checks, each planted in a copy of the grade's build ($build) and checked
# by the grade's make targets ($grade), for both grades' sign-off
# A copy of a build over 3 GB holds a large file only where a fault needs it or the run reads it.
[[fault]]
name = "sram_off_column"
build = "python3 tests/faults/move_component.py $build/place.def 'g_lane[1].u_lane.u_buf_a.u_ram' 0 2.16"
command = "python3 scripts/check_targets.py --floorplan $build/floorplan.def --placed $build/place.def --settings flow/settings.tcl --lane-cells build/lane_size/lane_cells.txt $target_options"
needs = ["$build/floorplan.def", "$build/place.def", "build/lane_size/lane_cells.txt", "build/cinclodes_tsdf/floorplan.def"]
says = "lane 1 u_buf_a is not lane 0's moved by the pitch"

# The make targets name scan.done as old, so that only the slices stage runs again in the copy.
[[fault]]
name = "slice_trace_differs"
build = "make -s GRADE=$grade fault-layout FAULT_SCRIPT=tests/faults/slice_trace_differs.tcl"
command = "make -s GRADE=$grade -o $build/scan.done slices"
needs = ["$build/scan.odb"]
says = "lanes trace to other registers than lane 0"

[[fault]]
name = "slice_register_moved"
build = "python3 tests/faults/move_component.py $build/final.def 'g_lane[0].u_lane.u_ztest.compare_word[0]$_DFFE_PP_' 0 0.81"
command = "python3 scripts/check_slices.py --map $build/slices.map --def $build/final.def"
says = "slices: FAIL, out of reach 1"

# The make targets name eco.done as old, so that no flow stage is remade in the copy.
[[fault]]
name = "slow_lane_clock_tap"
build = "make -s GRADE=$grade fault-layout FAULT_SCRIPT=tests/faults/weak_clock_tap.tcl"
command = "make -s GRADE=$grade -o $build/eco.done clock-check"
needs = ["$build/final.odb", "$build/final.spef"]
says = "ps of skew, over 60.0"

[[fault]]
name = "spare_clock_on_data"
build = "make -s GRADE=$grade fault-layout FAULT_SCRIPT=tests/faults/spare_clock_on_data.tcl"
command = "make -s GRADE=$grade -o $build/eco.done clock-check"
needs = ["$build/final.odb", "$build/final.spef"]
says = "FAIL: slow: pclk has"

[[fault]]
name = "probe_out_of_channel"
build = "python3 tests/faults/move_component.py $build/final.def 'u_dispatch.u_probe.hit$_DFFE_PP_' -40 0"
command = "python3 scripts/check_hash_channel.py --def $build/final.def"
says = "1 outside"

[[fault]]
name = "open_supply_pin"
build = "make -s GRADE=$grade fault-layout FAULT_SCRIPT=tests/faults/open_supply_pin.tcl"
command = "make -s GRADE=$grade -o $build/eco.done supply-check"
needs = ["$build/final.odb"]
says = "supply check: 1 unconnected supply pins"

[[fault]]
name = "router_violations"
build = "python3 tests/faults/route_violations.py $build/eco.log"
command = "python3 scripts/check_route.py --log $build/eco.log"
says = "not listed in signoff/pending: 12 router violations"

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/slvt_everywhere.py $build/final.def"
command = "python3 scripts/count_slvt.py $build/final.def"
says = "SLVT share 100.0% FAIL"

[[fault]]
name = "abstract_layer_open"
build = "python3 tests/faults/drop_obstruction.py $build/handoff/cinclodes_tsdf.lef M6"
command = "make -s GRADE=$grade -o $build/views.done view-check"
needs = ["$build/final.odb", "$build/handoff/cinclodes_tsdf.spef", "$build/handoff/cinclodes_tsdf.lef", "$build/handoff/cinclodes_tsdf_ss.lib", "$build/handoff/cinclodes_tsdf_ff.lib"]
says = "view check: FAIL: slow: 1 obstruction problems"

[[fault]]
name = "spare_missing"
build = "python3 tests/faults/drop_component.py $build/final.def 'spare_lane2_03_xor2_0'"
command = "python3 scripts/spare_report.py --def $build/final.def --settings flow/settings.tcl --slices $build/slices.map"
says = "spare_lane2_03 lacks xor2_0"

[[fault]]
name = "spare_moved"
build = "python3 tests/faults/move_component.py $build/final.def 'spare_lane2_03_xor2_0' 1.08 0"
command = "python3 scripts/spare_report.py --def $build/final.def --settings flow/settings.tcl --slices $build/slices.map"
says = "spare_lane2_03_xor2_0 is not lane 0's cell moved by 2 lane pitches"
