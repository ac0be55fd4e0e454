# -----------------------------------------------------------------------------
# brotli_verifier.toml : sign-off configuration, base revision at 870 MHz
# -----------------------------------------------------------------------------
include = "signoff/brotli_verifier.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
# The kit's model ORs a write into the old row. The project's model writes the
# row and drives unknown read data in cycles without an access.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
