include = ["signoff/cinclodes_tsdf.limits.toml", "signoff/cinclodes_tsdf.block.toml", "signoff/cinclodes_tsdf.grade.toml",
  "signoff/cinclodes_tsdf.goals.toml", "signoff/cinclodes_tsdf.faults.toml"]

[vars]
build = "build/cinclodes_tsdf"
# options of the target check: a grade that keeps the grade of record's outline is held to it
target_options = ""
grade = "1p35ghz"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
