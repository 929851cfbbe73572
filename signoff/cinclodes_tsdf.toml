include = ["signoff/cinclodes_tsdf.limits.toml", "signoff/cinclodes_tsdf.block.toml", "signoff/cinclodes_tsdf.grade.toml",
  "signoff/cinclodes_tsdf.goals.toml", "signoff/cinclodes_tsdf.faults.toml"]

[vars]
build = "build/cinclodes_tsdf"
grade = "1p35ghz"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
