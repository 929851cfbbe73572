#!/usr/bin/env bash
# On a layout whose spare flip-flops have no scan input, as in releases 2.2 and 2.3, the metal-only ECO stage
# must accept the lane trial's change file and list its four flip-flops as unscanned
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/faults/older_spares.sh LAYOUT_FOLDER (with final.odb, final.spef, final.spef.references and final.def)"
layout=${1:?$usage}
build=${BUILD:-build}
flow_out=$build/cinclodes_tsdf
copy=$build/older_spares
name=older_spares_lane
record=$flow_out/metal_eco/$name.txt

for file in "$layout/final.odb" "$layout/final.spef" "$layout/final.spef.references" "$layout/final.def" "$flow_out/eco.done"; do
  test -f "$file" || { echo "FAIL  $file is missing"; exit 1; }
done

# The stage reads a copy, so that the layout folder is never written.
rm -rf "$copy"
mkdir -p "$copy"
cp "$layout/final.odb" "$layout/final.spef" "$layout/final.spef.references" "$layout/final.def" "$copy/"
if ! timeout 1800 make -s BUILD="$build" -o "$flow_out/eco.done" metal-eco ECO_FILE=tests/cases/eco_trial_lane/change.eco \
  ECO_NAME=$name METAL_ECO_INPUT="$copy/final.odb" > "$copy/$name.log" 2>&1; then
  echo "FAIL  the stage did not accept the lane trial on $layout, see $copy/$name.log"
  grep -m 1 '^metal eco: \(REFUSED\|FAILED\)' "$copy/$name.log" | sed 's/^/      /'
  exit 1
fi

failed=0
expected="metal eco: unscanned registers: late0 late1 late2 late3"
if ! grep -q -x -F "$expected" "$record"; then
  echo "FAIL  $record has no line '$expected'"
  failed=1
fi
for handle in late0 late1 late2 late3; do
  if ! grep -q -E "^metal eco: $handle \(spare_lane[0-3]_[0-9]{2}_dff_[0-9]+, DFFHQNx1_ASAP7_75t_L\) .*: unscanned$" "$record"; then
    echo "FAIL  $record does not name $handle as an unscanned DFFHQNx1"
    failed=1
  fi
done
if grep -q ' stitched into scan chain ' "$record"; then
  echo "FAIL  $record stitches a flip-flop into a chain"
  failed=1
fi
changed=$(sed -n -E 's/^metal eco: scan chain ([0-9]+) .*: ([0-9]+) flops, parity ([01]), before ([0-9]+) flops, parity ([01])$/\1 \2 \3 \4 \5/p' "$record" \
  | awk '$2 != $4 || $3 != $5 { printf "%s ", $1 }')
if [ -n "$changed" ]; then
  echo "FAIL  chains changed: ${changed% }"
  failed=1
fi
[ "$failed" -eq 0 ] && echo "PASS  lane trial on $layout accepted: ${expected#metal eco: }"
exit $failed
