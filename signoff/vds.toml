include = "signoff/vds.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vds/synth/vds_synth.v"
odb = "build/vds/final/vds_final.odb"
gds = "build/vds/final/vds_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
