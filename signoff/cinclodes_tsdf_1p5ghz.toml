include = ["signoff/cinclodes_tsdf_1p5ghz.limits.toml", "signoff/cinclodes_tsdf.block.toml", "signoff/cinclodes_tsdf_1p5ghz.grade.toml",
  "signoff/cinclodes_tsdf.goals.toml", "signoff/cinclodes_tsdf.faults.toml"]

[vars]
build = "build/cinclodes_tsdf_1p5ghz"
# options of the target check: a grade that keeps the grade of record's outline is held to it
target_options = "--outline-of build/cinclodes_tsdf/floorplan.def"
# The ECO stage reads this grade's port paths with a measured offset from the sign-off (runs r63 and r72), so the
# route check judges its routing alone and the sign-off its timing.
route_options = "--routing-only"
grade = "1p5ghz"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
