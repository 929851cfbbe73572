include = ["signoff/cinclodes_tsdf_1p5ghz.limits.toml", "signoff/cinclodes_tsdf.block.toml", "signoff/cinclodes_tsdf_1p5ghz.grade.toml",
  "signoff/cinclodes_tsdf.goals.toml", "signoff/cinclodes_tsdf.faults.toml"]

[vars]
build = "build/cinclodes_tsdf_1p5ghz"
# options of the target check: a grade that keeps the grade of record's outline is held to it
target_options = "--outline-of build/cinclodes_tsdf/floorplan.def"
grade = "1p5ghz"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
