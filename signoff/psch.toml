# Pinyon-PSCH sign-off of the base revision
include = ["signoff/psch.common.toml"]
name = "psch-$variant"
design = "design.json"

[files]
synth = "build/synth/psch.v"

[vars]
variant = "base"
