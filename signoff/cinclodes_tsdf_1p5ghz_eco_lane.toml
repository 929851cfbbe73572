# Sign-off of the 1.5 GHz grade's lane trial of the metal-only ECO stage, run in a scratch copy of the checkout that holds the
# trial's RTL and, in its build folder, the base layout, the ECO's result and the base synthesis with the change
# file applied (GRADE=1p5ghz scripts/trial_eco.sh lane)
include = ["signoff/cinclodes_tsdf_1p5ghz.limits.toml", "signoff/cinclodes_tsdf.block.toml", "signoff/cinclodes_tsdf_1p5ghz.grade.toml",
  "signoff/cinclodes_tsdf.goals.toml"]
name = "cinclodes_tsdf_1p5ghz-eco-lane"

[files]
synth = "build/cinclodes_tsdf_1p5ghz/synth_eco.v"
def = "build/cinclodes_tsdf_1p5ghz/metal_eco/trial_lane.def"
gds = "build/cinclodes_tsdf_1p5ghz/metal_eco/trial_lane.gds"

[frozen]
start = "build/cinclodes_tsdf_1p5ghz/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "A metal-only ECO keeps every cell and fill cell in place and the pins and outline as they were. The lane trial clocks a spare flip-flop from a leaf of the tree in each lane, so the clock tree gains four sinks and is not kept."
