# ============================================================================
# dpd.toml  Sign-off configuration of the dpd block
# ============================================================================

include = "signoff/dpd.limits.toml"
design  = "design.json"

[files]
synth = "build/dpd/1_synth.v"
odb   = "build/dpd/6_final.odb"
gds   = "build/dpd/6_final.gds"

# ----------------------------------------------------------------------------
# Macros with own simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift mode
# ----------------------------------------------------------------------------

# The locked budgets hold in func only. Shift mode keeps the same port delays
# so that every output stays constrained, and each needs an entry here, or
# the sdc check finds delays that no entry gives. Scan ports carry 0 ns in
# func and 2 ns in shift.

[[timing.port]]
name      = "tx_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "tx_out_*"
modes     = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "orx_*"
modes     = ["shift"]
input_ns  = [0.0, 1.6]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 0.0]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.0]
