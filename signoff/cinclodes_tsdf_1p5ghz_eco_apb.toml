# Sign-off of the 1.5 GHz grade's apb trial of the metal-only ECO stage, run in a scratch copy of the checkout that holds the
# trial's RTL and, in its build folder, the base layout, the ECO's result and the base synthesis with the change
# file applied (GRADE=1p5ghz scripts/trial_eco.sh apb)
include = ["signoff/cinclodes_tsdf_1p5ghz.limits.toml", "signoff/cinclodes_tsdf.block.toml", "signoff/cinclodes_tsdf_1p5ghz.grade.toml",
  "signoff/cinclodes_tsdf.goals.toml"]
name = "cinclodes_tsdf_1p5ghz-eco-apb"

[files]
synth = "build/cinclodes_tsdf_1p5ghz/synth_eco.v"
def = "build/cinclodes_tsdf_1p5ghz/metal_eco/trial_apb.def"
gds = "build/cinclodes_tsdf_1p5ghz/metal_eco/trial_apb.gds"

[frozen]
start = "build/cinclodes_tsdf_1p5ghz/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "A metal-only ECO keeps every cell and fill cell in place and the pins and outline as they were. The APB trial uses gates only, so the clock tree keeps its cells, places and sinks."
