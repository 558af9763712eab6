include = "signoff/tag_slice.limits.toml"
design = "designs/tag_slice.json"

[files]
synth = "build/tag_slice/synth.v"
odb = "build/tag_slice/final.odb"
gds = "build/tag_slice/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
