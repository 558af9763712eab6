include = "signoff/sabugal_tag.limits.toml"
design = "designs/sabugal_tag.json"

[files]
synth = "build/sabugal_tag/synth.v"
odb = "build/sabugal_tag/final.odb"
gds = "build/sabugal_tag/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
