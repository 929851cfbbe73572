#!/usr/bin/env bash
# The metal-only ECO stage's record must tell, for each claimed flip-flop, whether its clock runs while its
# domain's reset is asserted
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
flow_out=$build/cinclodes_tsdf
out=$build/spare_reset_path
failed=0

# pairs of change file and the answer that its record must give for every claimed flip-flop (yes, no or ungated);
# other pairs can be given as arguments
cases=(
  eco/scan_pclk.eco yes
  eco/reset_closed_gate.eco no
)
if [ $# -gt 0 ]; then
  cases=("$@")
fi
if [ $((${#cases[@]} % 2)) -ne 0 ]; then
  echo "FAIL  the arguments are not pairs of change file and answer"
  exit 1
fi
if [ ! -f "$flow_out/eco.done" ]; then
  echo "FAIL  no routed layout in $flow_out, make eco first"
  exit 1
fi
mkdir -p "$out"

for ((index = 0; index < ${#cases[@]}; index += 2)); do
  file=${cases[index]}
  expected=${cases[index + 1]}
  name=$(basename "$file" .eco)
  record=$flow_out/metal_eco/$name.txt

  # The stage runs on the layout as it stands, and not again if its results are up to date.
  if ! timeout 1800 make -s BUILD="$build" -o "$flow_out/eco.done" metal-eco ECO_FILE="$file" > "$out/$name.log" 2>&1; then
    echo "FAIL  $file: the stage did not accept it, see $out/$name.log"
    failed=$((failed + 1))
    continue
  fi
  answers=$(grep -E '^metal eco: \S+ \((clk|pclk)\) is (behind clock gate .*|on an ungated leaf): (yes|no|ungated)$' "$record")
  if [ -z "$answers" ]; then
    echo "FAIL  $file: $record names the reset path of no flip-flop"
    failed=$((failed + 1))
  elif grep -v -q -E ": $expected\$" <<< "$answers"; then
    echo "FAIL  $file: expected '$expected' for every flip-flop, the record says"
    sed 's/^/      /' <<< "$answers"
    failed=$((failed + 1))
  else
    echo "PASS  $file: ${answers//$'\n'/; }"
  fi
done
[ "$failed" -eq 0 ]
