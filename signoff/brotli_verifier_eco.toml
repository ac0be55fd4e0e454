# -----------------------------------------------------------------------------
# brotli_verifier_eco.toml : sign-off configuration, ECO revision at 900 MHz
# -----------------------------------------------------------------------------
include = "signoff/brotli_verifier.limits.toml"
design  = "design.json"
patience = 3

# The ECO's build folder and the database that is judged in it. make passes
# its own with -D eco=FOLDER, and -D final=eco_round_N judges one round.
[vars]
eco   = "build/eco"
final = "6_final"

# The synthesized netlist is the frozen base's, copied into the ECO folder.
[files]
synth = "$eco/1_synth.v"
odb   = "$eco/$final.odb"
gds   = "$eco/$final.gds"

# =============================================================================
# ECO target and frozen design
# =============================================================================
# The locked limits give core_clk its 870 MHz period, so the ECO's own target
# is bound here on the period that its functional constraints set.
[[goal]]
figure = "period_core_clk_ns"
max    = 1.111

# The start is the routed base, copied before the first round. Cell moves are
# allowed, so placement is not kept here. Macro places, tap cells, scan
# connections and the touched share are held by scripts/count_touched.py.
# The rounds resize no clock cell, so clock_tree needs no exception. V7 to M9
# carry only the supply mesh.
[frozen]
start  = "$eco/0_base.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# =============================================================================
# Power
# =============================================================================
# The workload runs core_clk at the ECO's period; the bench takes it as
# +period_ns (1.149 ns without it).
[power]
workload = "test=workload,seed=2 +period_ns=1.111"

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["eco/func.sdc"]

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
# Clock-domain crossings
# =============================================================================
# Lane busy, the four-phase handshake of each verdict event and the hold of
# the lane-enable word cross through two-flop synchronizers (sync_cell).
[[crossing]]
scheme = "synchroniser"
from   = ["g_bridge[*].u_event_bridge.busy_held", "g_bridge[*].u_event_bridge.event_ack",
          "g_bridge[*].u_event_bridge.event_request", "u_register_file.enable_hold"]
reason = "handshake levels and the enable word's hold, each into a sync_cell"

# The verdict and position of an event are held until acknowledged and taken
# by the register file only on the synchronized request.
[[crossing]]
scheme = "qualified"
from   = ["g_bridge[*].u_event_bridge.held_verdict", "g_bridge[*].u_event_bridge.held_position"]
to     = ["u_register_file.intake_verdict", "u_register_file.intake_position"]
reason = "event data held stable from request to acknowledge"

# The lane-enable word changes only after its hold has been high for two
# csr_clk cycles, and the core loads it only while the synchronized hold is low.
[[crossing]]
scheme = "qualified"
from   = ["u_register_file.enable_word"]
to     = ["lane_enable_core"]
reason = "enable word held stable while the core loads it"

# Each reset is asserted asynchronously into its own reset_sync.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through two stages"

[[crossing]]
scheme = "reset"
from   = ["csr_rst_n"]
to     = ["u_csr_reset_sync.stage1_n", "u_csr_reset_sync.stage2_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through two stages"

# =============================================================================
# Constant outputs and unread inputs
# =============================================================================
# Request line addresses are 28-bit bases plus offsets within a meta-block,
# so they never reach bit 29 of the 34-bit line field.
[[allow]]
what   = "constant_output"
names  = ["buf_req_data[29]", "buf_req_data[30]", "buf_req_data[31]", "buf_req_data[32]", "buf_req_data[33]"]
reason = "line addresses fit in 29 bits; the upper bits of the field are 0"

[[allow]]
what   = "constant_output"
names  = ["verdict_data[20]", "verdict_data[21]"]
reason = "every reason code is below 16, so the top two bits of the six-bit field are 0"

[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]"]
reason = "word registers; address bits 1:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register has a writable bit above bit 3, and a counter clears on any write"

[[allow]]
what   = "unread_input"
names  = ["desc_data[56]"]
reason = "reserved descriptor bit, which must be 0"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "read only by the constraints' case analysis; the clock gates take their test enable from scan_en"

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
