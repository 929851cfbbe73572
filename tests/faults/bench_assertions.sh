#!/usr/bin/env bash
# Planted RTL faults, one for each assertion of tb/tsdf_tb_assertions.sv, which must fail first
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/bench_assertions
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
failed=0
caught=0

# $1 assertion, $2 RTL file, $3 bench run, $4 sed expression
fault() {
  local name=$1 file=$2 run=$3 expression=$4
  local dir=$out/$name
  local log=$dir/$run.log
  local start=$SECONDS
  local first

  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  sed -i -e "$expression" "$dir/rtl/$file"

  # exactly one line changed
  if [ "$(diff "rtl/$file" "$dir/rtl/$file" | grep -c '^>')" != 1 ]; then
    echo "FAIL  $name: the fault does not change exactly one line of $file"
    failed=$((failed + 1))
    return
  fi

  local rtl_files="$dir/rtl/tsdf_pkg.sv $(ls "$dir"/rtl/*.sv | grep -v '/tsdf_pkg\.sv$' | sort | tr '\n' ' ')"
  if ! make -s bench-build BENCH_DIR="$dir/bench" BENCH_RTL="$rtl_files" > "$dir/build.log" 2>&1; then
    echo "FAIL  $name: the bench did not build, see $dir/build.log"
    failed=$((failed + 1))
    return
  fi

  timeout 300 "$dir/bench/obj/cinclodes_tsdf_tb" +test="$run" +period_ns="$period_ns" > "$log" 2>&1
  judge "$name" "$run in Verilator" "$log" || return

  # the same run in the four-state simulator, which goes on after a failed assertion
  timeout 300 make -s bench-xsim BENCH_DIR="$dir/bench" BENCH_RTL="$rtl_files" BENCH_RUNS="$run" \
    > "$dir/xsim.log" 2>&1
  judge "$name" "$run in four states" "$dir/bench/xsim/$run.log" || return

  echo "PASS  $name caught in run $run by both simulators ($((SECONDS - start)) s)"
  caught=$((caught + 1))
  rm -rf "$dir/bench/obj"
}

# $1 assertion, $2 run and simulator, $3 log
judge() {
  local first
  first=$(grep -m 1 -e 'Assertion failed' -e 'BENCH FAIL' -e '%Error' -e '^ERROR' "$3" 2>/dev/null)
  if [[ "$first" == *"$1:"* ]]; then
    return 0
  elif [ -z "$first" ]; then
    echo "FAIL  $1: run $2 did not fail, see $3"
  else
    echo "FAIL  $1: run $2 failed first on another check, see $3"
    echo "      $first"
  fi
  failed=$((failed + 1))
  return 1
}

# out-of-range reads
fault lane_queue_index tsdf_lane.sv workload \
  "s/assign_read_ptr <= (assign_read_ptr == 2'd2)/assign_read_ptr <= (assign_read_ptr == 2'd3)/"
fault ztest_bank0_index tsdf_lane_ztest.sv workload \
  "s/read_row0 <= next_row(read_row0);/read_row0 <= read_row0 + 1'b1;/"
fault ztest_bank1_index tsdf_lane_ztest.sv workload \
  "s/read_row1 <= next_row(read_row1);/read_row1 <= read_row1 + 1'b1;/"
fault apb_cfg_index tsdf_apb_regs.sv apb_reset \
  "s/assign cfg_index = 5'(word - WORD_CFG_FIRST);/assign cfg_index = 5'(word - WORD_CFG_FIRST) - 5'(!apb_pwrite);/"

# couplings
fault ztest_exit_delay tsdf_lane.sv workload \
  "s/update_in_valid <= pixel_valid;/update_in_valid <= depth_valid;/"
fault merge_read_order tsdf_merge.sv workload \
  "s/mrg_addr <= issue_count;/mrg_addr <= ~issue_count;/"
fault origin_frame_valid tsdf_frame_ctrl.sv apb_reset \
  "s/ & ~pass_active & merge_idle & window == WINDOW_EMPTY//"
fault lane_frame_steady tsdf_transform.sv workload \
  "s/cfg_load <= state == PUBLISH;/cfg_load <= (state == PUBLISH) | (|asg_valid);/"
fault lane_frame_loaded tsdf_lane.sv idle_reset \
  "s/assign head_valid = assign_count != 3'd0;/assign head_valid = 1'b1;/"

echo "bench assertions: $caught caught, $failed failed"
[ "$failed" -eq 0 ]
