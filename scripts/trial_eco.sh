#!/usr/bin/env bash
# Trial of the metal-only ECO stage: the trial's RTL patch in a scratch copy of the checkout, its synthesis,
# the change file applied to the block's routed layout, the spare report, clock check and scan simulation of
# the result, and with --signoff the sign-off of the trial's configuration over the logic, timing, layout and decks
# groups. GRADE=1p5ghz takes the 1.5 GHz grade's layout and its own trial configurations.
set -euo pipefail
cd "$(dirname "$0")/.."

trial=${1:?usage: scripts/trial_eco.sh TRIAL [--signoff]}
run_signoff=${2:-}
grade=${GRADE:-1p35ghz}
case $grade in
  1p35ghz) name=cinclodes_tsdf ;;
  1p5ghz) name=cinclodes_tsdf_1p5ghz ;;
  *) echo "trial $trial: GRADE '$grade' is none of 1p35ghz 1p5ghz"; exit 1 ;;
esac
case_dir=tests/cases/eco_trial_$trial
base=build/$name
copy=build/trials/$trial$([ "$grade" = 1p35ghz ] || echo "_$grade")
out=$copy/build/$name

config=signoff/${name}_eco_$trial.toml
for file in "$case_dir/trial.patch" "$case_dir/change.eco" "$config" \
  "$base/eco.done" "$base/final.odb" "$base/final.def" "$base/final.spef" "$base/final.spef.references" "$base/slices.map"; do
  test -f "$file" || { echo "trial $trial: $file is missing"; exit 1; }
done

# scratch copy with the trial's RTL
rm -rf "$copy"
mkdir -p "$copy"
git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C "$copy"
patch -s -p1 -d "$copy" < "$case_dir/trial.patch"
echo "trial $trial: $(grep -c '^+++ ' "$case_dir/trial.patch") RTL files patched in $copy"

# the base layout, which the copy's make takes as built, and the base synthesis beside the trial's own
mkdir -p "$out"
for file in final.odb final.def final.spef final.spef.references slices.map eco.done synth.v; do
  cp "$base/$file" "$out/$file"
done
mv "$out/synth.v" "$out/synth_base.v"

# synthesis of the trial's RTL and the ECO on the base layout
# The trial's own synthesis remaps far more than the change, and sign-off's equivalence check left two multiplier
# registers undecided against it (run r49). The reference of that check is therefore the base synthesis with the
# change file applied, and the rtl check holds the layout to the trial's RTL.
make -C "$copy" -s GRADE=$grade synth
make -C "$copy" -s GRADE=$grade -o "build/$name/eco.done" metal-eco ECO_FILE="$case_dir/change.eco" ECO_NAME="trial_$trial"
python3 scripts/patch_netlist.py --netlist "$out/synth_base.v" --change "$case_dir/change.eco" --settings flow/settings.tcl \
  --out "$out/synth_eco.v"
make -C "$copy" -s GRADE=$grade -o "build/$name/eco.done" spare-report SPARE_DEF="build/$name/metal_eco/trial_$trial.def" \
  SPARE_OPTIONS=--allow-used
make -C "$copy" -s GRADE=$grade -o "build/$name/eco.done" clock-check CLOCK_DB="build/$name/metal_eco/trial_$trial.odb" \
  | grep -v '^    '
test "${PIPESTATUS[0]}" -eq 0
make -C "$copy" -s GRADE=$grade -o "build/$name/eco.done" scan-sim-eco ECO_NAME="trial_$trial" \
  | grep -v -E '^(chain|capture chain) '
test "${PIPESTATUS[0]}" -eq 0

# The logic, timing, layout and decks groups without power and ir, which run the locked bench's workload on the
# netlist, and that bench judges the unpatched design.
checks=equiv,rtl,structure,crossings,frozen,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
checks=$checks,placement,size,macros,grid,routing,antenna,drc,lvs
# The report goes to the checkout's own build folder, so that the next copy of the trial does not remove it.
if [ "$run_signoff" = "--signoff" ]; then
  report=$(pwd)/build/signoff/eco_$trial$([ "$grade" = 1p35ghz ] || echo "_$grade")
  cd "$copy"
  signoff run "$config" --only "$checks" -j 8 --out "$report"
fi
