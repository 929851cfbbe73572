#!/usr/bin/env bash
# The footprint check on the 1.35 GHz grade's own views: it passes against itself and fails once a pin of a copy
# of the abstract moves by one track.
set -uo pipefail
cd "$(dirname "$0")/../.."
build=build/cinclodes_tsdf
dir=build/footprint_fault
for file in $build/handoff/cinclodes_tsdf.lef $build/final.def; do
  test -s "$file" || { echo "footprint fault: $file is missing"; exit 1; }
done
rm -rf "$dir"
mkdir -p "$dir"
check() {
  python3 scripts/compare_footprint.py --lef "$1" --reference-lef $build/handoff/cinclodes_tsdf.lef \
    --def $build/final.def --reference-def $build/final.def > "$2" 2>&1
}
check $build/handoff/cinclodes_tsdf.lef "$dir/same.log" || { cat "$dir/same.log"; echo "footprint fault: the views fail against themselves"; exit 1; }
cp $build/handoff/cinclodes_tsdf.lef "$dir/moved.lef"
python3 tests/faults/move_lef_pin.py "$dir/moved.lef" apb_irq 0.048 || exit 1
if check "$dir/moved.lef" "$dir/moved.log"; then
  cat "$dir/moved.log"
  echo "footprint fault: a moved pin passed"
  exit 1
fi
grep -q "footprint: 1 pins different: apb_irq" "$dir/moved.log" || { cat "$dir/moved.log"; echo "footprint fault: the moved pin was not named"; exit 1; }
echo "footprint fault: the same views pass, and a pin moved by one track fails"
