#!/usr/bin/env bash
# The scan simulation of a metal-only ECO's routed netlist must fail on a broken chain link and on a chain that
# captures its scan inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/faults/scan_faults.sh ECO_FOLDER ECO_NAME"
eco_dir=${1:?$usage}
eco=${2:?$usage}
for file in "$eco_dir/$eco.v" "$eco_dir/${eco}_chains.txt"; do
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

  python3 tests/faults/plant_scan_fault.py --fault "$kind" --netlist "$eco_dir/$eco.v" \
    --chains "$eco_dir/${eco}_chains.txt" --out "$eco_dir/$name.v" || { echo "FAIL  $kind: nothing planted"; failed=1; return; }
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
exit $failed
