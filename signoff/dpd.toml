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
