#!/usr/bin/env bash
# A spare flip-flop claimed in pclk must lengthen chain 16 by one flop, flip its parity, leave the other chains
# alone, and shift and capture in the scan simulation of the ECO's netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
flow_out=$build/cinclodes_tsdf
file=${1:-eco/scan_pclk.eco}
name=$(basename "$file" .eco)
record=$flow_out/metal_eco/$name.txt
out=$build/scan_pclk
mkdir -p "$out"

if [ ! -f "$flow_out/eco.done" ]; then
  echo "FAIL  no routed layout in $flow_out, make eco first"
  exit 1
fi
if ! timeout 1800 make -s BUILD="$build" -o "$flow_out/eco.done" metal-eco ECO_FILE="$file" > "$out/$name.log" 2>&1; then
  echo "FAIL  $file: the stage did not accept it, see $out/$name.log"
  exit 1
fi

# chain lengths and parities before and after, from the record
chains=$(sed -n -E 's/^metal eco: scan chain ([0-9]+) \((clk|pclk)\): ([0-9]+) flops, parity ([01]), before ([0-9]+) flops, parity ([01])$/\1 \3 \4 \5 \6/p' "$record")
if [ "$(wc -l <<< "$chains")" -ne 17 ]; then
  echo "FAIL  $record gives $(grep -c . <<< "$chains") chains, expected 17"
  exit 1
fi
failed=0
while read -r chain length parity length_before parity_before; do
  if [ "$chain" -eq 16 ]; then
    if [ "$length" -ne $((length_before + 1)) ] || [ "$parity" -ne $((parity_before ^ 1)) ]; then
      echo "FAIL  chain 16: $length flops, parity $parity, before $length_before flops, parity $parity_before"
      failed=1
    else
      echo "PASS  chain 16: $length flops, parity $parity, before $length_before flops, parity $parity_before"
    fi
  elif [ "$length" -ne "$length_before" ] || [ "$parity" -ne "$parity_before" ]; then
    echo "FAIL  chain $chain changed: $length flops, parity $parity, before $length_before flops, parity $parity_before"
    failed=1
  fi
done <<< "$chains"
[ "$failed" -eq 0 ] || exit 1

if timeout 1800 make -s BUILD="$build" scan-sim-eco ECO_NAME="$name" > "$out/${name}_scan.log" 2>&1; then
  echo "PASS  scan simulation: $(grep -m 1 '^capture chain 16' "$out/${name}_scan.log")"
else
  echo "FAIL  scan simulation of $name, see $out/${name}_scan.log"
  exit 1
fi
