#!/usr/bin/env bash
# The scan simulation of a metal-only ECO's routed netlist must fail on a broken chain link, on a chain that
# captures its scan inputs, and with the base layout's chain list in place of the ECO's
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/faults/scan_faults.sh ECO_FOLDER ECO_NAME [BASE_CHAINS]"
eco_dir=${1:?$usage}
eco=${2:?$usage}
base_chains=${3:-build/cinclodes_tsdf/scan_chains.txt}
for file in "$eco_dir/$eco.v" "$eco_dir/${eco}_chains.txt" "$base_chains"; do
  test -f "$file" || { echo "FAIL  $file is missing, run the ECO first"; exit 1; }
done
failed=0

# $1 fault, then the lines that the simulation's output must hold
fault() {
  local kind=$1
  shift
  local name=${eco}_fault_$kind
  local log=$eco_dir/${name}_scan.log
  local status line

  if [ "$kind" = base_list ]; then
    cp "$eco_dir/$eco.v" "$eco_dir/$name.v"
    cp "$base_chains" "$eco_dir/${name}_chains.txt"
  else
    python3 tests/faults/plant_scan_fault.py --fault "$kind" --netlist "$eco_dir/$eco.v" \
      --chains "$eco_dir/${eco}_chains.txt" --out "$eco_dir/$name.v" || { echo "FAIL  $kind: nothing planted"; failed=1; return; }
  fi
  timeout 1800 make -s scan-sim-eco SCAN_ECO_DIR="$eco_dir" ECO_NAME="$name" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "FAIL  $kind: the scan simulation passed, see $log"
    failed=1
    return
  fi
  for line in "$@"; do
    if ! grep -q -F "$line" "$log"; then
      echo "FAIL  $kind: no line with '$line', see $log"
      failed=1
      return
    fi
  done
  echo "PASS  $kind: $(grep -m 1 -F "$1" "$log")"
}

fault link "scan structure: FAIL" "SCAN FAIL: chain" "scan simulation: FAIL"
fault enable "SE off scan_en" "SCAN FAIL: capture" "scan simulation: FAIL"
fault base_list "scan structure: FAIL" "SCAN FAIL: chain" "scan simulation: FAIL"
exit $failed
