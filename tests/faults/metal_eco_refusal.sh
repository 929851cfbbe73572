#!/usr/bin/env bash
# Change files that the metal-only ECO stage must refuse, each with its reason, on the routed layout
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
flow_out=$build/cinclodes_tsdf
input=$flow_out/final.odb
out=$build/metal_eco_refusal
failed=0
refused=0

# pairs of change file and the reason with its line; other pairs can be given as arguments
cases=(
  eco/refusal/add_cell.eco "keyword add is not one of spare, use, disconnect and connect (line 4)"
  eco/refusal/use_design_cell.eco 'u_dispatch.u_probe.hit$_DFFE_PP_ is not a free spare (line 2)'
  eco/refusal/dff_clock_tied.eco "flip-flop late keeps its clock tied low (line 2)"
  eco/refusal/dff_scan_input.eco "late/SI is stitched into a scan chain by the stage, not by the change file (line 4)"
  eco/refusal/dff_clock_on_data.eco "the clock of flip-flop late, net _N_, comes from no clock port (line 3)"
  eco/refusal/dff_clock_sram_leaf.eco "the clock net of flip-flop late holds no register clock pin (line 3)"
  eco/refusal/dff_clock_gate_output.eco "the clock net of flip-flop late holds no register clock pin (line 3)"
)
if [ $# -gt 0 ]; then
  cases=("$@")
fi
if [ $((${#cases[@]} % 2)) -ne 0 ]; then
  echo "FAIL  the arguments are not pairs of change file and reason"
  exit 1
fi

if [ ! -f "$flow_out/eco.done" ] || [ ! -f "$input" ]; then
  echo "FAIL  no routed layout in $flow_out, make eco first"
  exit 1
fi
mkdir -p "$out"

# $1 change file, $2 reason
refusal() {
  local file=$1 reason=$2
  local name=refusal_$(basename "$file" .eco)
  local log=$flow_out/metal_eco/$name.log
  local before after status first

  if [ ! -f "$file" ]; then
    echo "FAIL  $file is not a file"
    failed=$((failed + 1))
    return
  fi
  before=$(sha256sum < "$input")

  # The stage runs on the layout as it stands: -o keeps make from rebuilding the flow in front of it.
  timeout 1800 make -s BUILD="$build" -o "$flow_out/eco.done" metal-eco ECO_FILE="$file" ECO_NAME="$name" \
    > "$out/$name.log" 2>&1
  status=$?
  after=$(sha256sum < "$input")

  # A data net is named by synthesis, and its number changes with the netlist, so it is compared as _N_.
  first=$(grep -m 1 '^metal eco: REFUSED' "$log" 2>/dev/null | sed -E 's/, net _[0-9]+_,/, net _N_,/')
  if [ "$status" -eq 0 ]; then
    echo "FAIL  $file was accepted, see $log"
    failed=$((failed + 1))
  elif [ "$first" != "metal eco: REFUSED, $reason" ]; then
    echo "FAIL  $file did not give the expected refusal, see $log"
    echo "      expected: metal eco: REFUSED, $reason"
    echo "      got:      ${first:-(no REFUSED line, exit status $status)}"
    failed=$((failed + 1))
  elif [ "$before" != "$after" ]; then
    echo "FAIL  $file was refused but $input changed"
    failed=$((failed + 1))
  elif [ -e "$flow_out/metal_eco/$name.odb" ] || [ -e "$flow_out/metal_eco/$name.failed.odb" ]; then
    echo "FAIL  $file was refused but a database of $name was written"
    failed=$((failed + 1))
  else
    echo "PASS  $file refused: $reason"
    refused=$((refused + 1))
  fi
}

for ((index = 0; index < ${#cases[@]}; index += 2)); do
  refusal "${cases[index]}" "${cases[index + 1]}"
done

echo "metal eco refusals: $refused refused, $failed failed"
[ "$failed" -eq 0 ]
