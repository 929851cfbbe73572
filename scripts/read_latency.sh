#!/usr/bin/env bash
# Workload bench at fixed fabric read latencies. Each argument N is the setting of the fabric copy's read latency:
# the read's first beat is accepted max(1, N - 1) cycles after the clock edge that accepts its request, so N = 4 is
# a read latency of 3 cycles in the specification's count, and N = 1 and N = 2 are both the bench's own fabric (1
# cycle). This builds a copy of the testbench in which +read_latency=N sets it, so that the latency the lanes hide
# can be read off. Outside CI.
#   scripts/read_latency.sh 1 64 256 ...
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  echo "usage: read_latency.sh CYCLES..." >&2
  exit 2
fi

BUILD=${BUILD:-build}
dir=$BUILD/read_latency
mkdir -p "$dir"
make -s "$BUILD/bench/models/fakeram_256x64.v" "$BUILD/bench/models/fakeram7_2048x39.v" || exit 1

# fabric copy with the latency taken from a plusarg
sed 's/^    latency = 1;$/    latency = 1;\n    void'"'"'($value$plusargs("read_latency=%d", latency));/' \
  tb/tsdf_tb_fabric.sv > "$dir/tsdf_tb_fabric.sv"
grep -q 'read_latency=%d' "$dir/tsdf_tb_fabric.sv" || { echo "read_latency.sh: latency line not found in the fabric" >&2; exit 1; }

rtl="rtl/tsdf_pkg.sv $(ls rtl/*.sv | grep -v tsdf_pkg.sv | sort)"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --Mdir "$dir/obj" --top-module cinclodes_tsdf_tb \
  -o cinclodes_tsdf_tb $rtl "$BUILD/bench/models/fakeram_256x64.v" "$BUILD/bench/models/fakeram7_2048x39.v" \
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/tsdf_tb_stream_check.sv "$dir/tsdf_tb_fabric.sv" \
  tb/cinclodes_tsdf_tb.sv > "$dir/verilate.log" 2>&1 || { tail -n 20 "$dir/verilate.log"; exit 1; }

status=0
for latency in "$@"; do
  log=$dir/workload_$latency.log
  "$dir/obj/cinclodes_tsdf_tb" +test=workload +period_ns=0.7407 +read_latency="$latency" > "$log" 2>&1
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if grep -q 'BENCH FAIL' "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "latency $latency: FAIL $figures$(grep -m 1 'BENCH FAIL' "$log")"
    status=1
  else
    echo "latency $latency: pass $figures"
  fi
done
exit $status
