# The kit's extra DRC rules on the chip's GDS, which whole runs of
# signoff/kladno_chip.toml leave out. Run with --only drc.
include = "signoff/kladno_chip.limits.toml"
design = "design.json"
patience = 6

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
