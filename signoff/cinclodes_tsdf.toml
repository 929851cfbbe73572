include = ["signoff/cinclodes_tsdf.limits.toml", "signoff/cinclodes_tsdf.block.toml", "signoff/cinclodes_tsdf.goals.toml"]

[files]
synth = "build/cinclodes_tsdf/synth.v"
def = "build/cinclodes_tsdf/final.def"
gds = "build/cinclodes_tsdf/final.gds"

# faults of the project's own layout checks, each planted in the copy's build
# A copy of a build over 3 GB holds a large file only where a fault needs it or the run reads it.
[[fault]]
name = "sram_off_column"
build = "python3 tests/faults/move_component.py build/cinclodes_tsdf/place.def 'g_lane[1].u_lane.u_buf_a.u_ram' 0 2.16"
command = "python3 scripts/check_targets.py --floorplan build/cinclodes_tsdf/floorplan.def --placed build/cinclodes_tsdf/place.def --settings flow/settings.tcl --lane-cells build/lane_size/lane_cells.txt"
needs = ["build/cinclodes_tsdf/floorplan.def", "build/cinclodes_tsdf/place.def", "build/lane_size/lane_cells.txt"]
says = "lane 1 u_buf_a is not lane 0's moved by the pitch"

# The make targets name scan.done as old, so that only the slices stage runs again in the copy.
[[fault]]
name = "slice_trace_differs"
build = "make -s fault-layout FAULT_SCRIPT=tests/faults/slice_trace_differs.tcl"
command = "make -s -o build/cinclodes_tsdf/scan.done slices"
needs = ["build/cinclodes_tsdf/scan.odb"]
says = "lanes trace to other registers than lane 0"

[[fault]]
name = "slice_register_moved"
build = "python3 tests/faults/move_component.py build/cinclodes_tsdf/final.def 'g_lane[0].u_lane.u_ztest.compare_word[0]$_DFFE_PP_' 0 0.81"
command = "python3 scripts/check_slices.py --map build/cinclodes_tsdf/slices.map --def build/cinclodes_tsdf/final.def"
says = "slices: FAIL, out of reach 1"

# The make targets name eco.done as old, so that no flow stage is remade in the copy.
[[fault]]
name = "slow_lane_clock_tap"
build = "make -s fault-layout FAULT_SCRIPT=tests/faults/weak_clock_tap.tcl"
command = "make -s -o build/cinclodes_tsdf/eco.done clock-check"
needs = ["build/cinclodes_tsdf/final.odb"]
says = "ps of skew, over 60.0"

[[fault]]
name = "spare_clock_on_data"
build = "make -s fault-layout FAULT_SCRIPT=tests/faults/spare_clock_on_data.tcl"
command = "make -s -o build/cinclodes_tsdf/eco.done clock-check"
needs = ["build/cinclodes_tsdf/final.odb"]
says = "FAIL: slow: pclk has"

[[fault]]
name = "probe_out_of_channel"
build = "python3 tests/faults/move_component.py build/cinclodes_tsdf/final.def 'u_dispatch.u_probe.hit$_DFFE_PP_' -40 0"
command = "python3 scripts/check_hash_channel.py --def build/cinclodes_tsdf/final.def"
says = "1 outside"

[[fault]]
name = "open_supply_pin"
build = "make -s fault-layout FAULT_SCRIPT=tests/faults/open_supply_pin.tcl"
command = "make -s -o build/cinclodes_tsdf/eco.done supply-check"
needs = ["build/cinclodes_tsdf/final.odb"]
says = "supply check: 1 unconnected supply pins"

[[fault]]
name = "router_violations"
build = "python3 tests/faults/route_violations.py build/cinclodes_tsdf/eco.log"
command = "python3 scripts/check_route.py --log build/cinclodes_tsdf/eco.log"
says = "not listed in signoff/pending: 12 router violations"

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/slvt_everywhere.py build/cinclodes_tsdf/final.def"
command = "python3 scripts/count_slvt.py build/cinclodes_tsdf/final.def"
says = "SLVT share 100.0% FAIL"

[[fault]]
name = "abstract_layer_open"
build = "python3 tests/faults/drop_obstruction.py build/cinclodes_tsdf/handoff/cinclodes_tsdf.lef M6"
command = "make -s -o build/cinclodes_tsdf/views.done view-check"
needs = ["build/cinclodes_tsdf/final.odb", "build/cinclodes_tsdf/handoff/cinclodes_tsdf.spef", "build/cinclodes_tsdf/handoff/cinclodes_tsdf.lef", "build/cinclodes_tsdf/handoff/cinclodes_tsdf_ss.lib", "build/cinclodes_tsdf/handoff/cinclodes_tsdf_ff.lib"]
says = "view check: FAIL: slow: 1 obstruction problems"

[[fault]]
name = "spare_missing"
build = "python3 tests/faults/drop_component.py build/cinclodes_tsdf/final.def 'spare_lane2_03_xor2_0'"
command = "python3 scripts/spare_report.py --def build/cinclodes_tsdf/final.def --settings flow/settings.tcl --slices build/cinclodes_tsdf/slices.map"
says = "spare_lane2_03 lacks xor2_0"

[[fault]]
name = "spare_moved"
build = "python3 tests/faults/move_component.py build/cinclodes_tsdf/final.def 'spare_lane2_03_xor2_0' 1.08 0"
command = "python3 scripts/spare_report.py --def build/cinclodes_tsdf/final.def --settings flow/settings.tcl --slices build/cinclodes_tsdf/slices.map"
says = "spare_lane2_03_xor2_0 is not lane 0's cell moved by 2 lane pitches"
