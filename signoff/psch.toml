# Pinyon-PSCH sign-off of the base revision
include = ["signoff/psch.common.toml"]
name = "psch-$variant"

[vars]
variant = "base"
