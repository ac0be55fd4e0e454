# -----------------------------------------------------------------------------
# brotli_verifier.toml : sign-off configuration, base revision at 870 MHz
# -----------------------------------------------------------------------------
include = "signoff/brotli_verifier.limits.toml"
design  = "design.json"
patience = 3

# The flow's build folder; make passes its own with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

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

# =============================================================================
# Scan
# =============================================================================
# The scan ports stand in the RTL with their outputs tied low. The flow
# stitches the chains after placement, so the RTL is compared in functional
# mode with both test inputs low.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# =============================================================================
# Ports beyond the specification's budgets
# =============================================================================
# Scan ports are timed in both modes at half the period of their chain's
# clock. Shift mode keeps the functional budgets of the other ports.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["desc_*", "verdict_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["buf_req_*", "buf_rsp_*", "csr_*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Every port is driven by a four-fold buffer and loaded with 4 fF.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4
