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
# the sdc check finds delays that no entry gives. Scan ports carry the TX
# budgets in func and 2 ns in shift.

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
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.445]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Reset release
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_orx_n", "presetn"]
modes  = ["func"]
reason = "asynchronous assert, released by a reset synchronizer in each domain that uses the reset"

# scan_mode = 1 bypasses the reset synchronizers, so in shift the pins drive
# the synchronous resets of every domain directly. This entry is taken on its
# reason and is not verified by structure.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_orx_n", "presetn"]
modes  = ["shift"]
reason = "reset synchronizers bypassed by scan_mode, so the pins reset every domain under tester control"

# Two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["frame_trig", "u_apb.req_toggle_reg", "u_ctrl.apb_ack_toggle_reg",
          "u_ctrl.orx_arm_toggle_reg", "u_ctrl.orx_stop_toggle_reg",
          "u_orx_capture.done_toggle_reg", "u_ctrl.irq_core_reg"]
reason = "frame trigger pin, APB request and acknowledge toggles, ORx arm, stop and done toggles and the interrupt level, each into a two-flop synchronizer"

# Held handshake data
[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr*_reg", "u_apb.req_wdata*_reg", "u_apb.req_write_reg",
          "u_ctrl.apb_ack_rdata*_reg", "u_ctrl.apb_ack_error_reg",
          "u_ctrl.orx_delay_a*_reg", "u_ctrl.orx_delay_b*_reg",
          "u_orx_capture.done_tag_reg", "u_orx_capture.done_tag_error_reg"]
reason = "held until the next toggle and sampled only after the synchronized toggle has changed"

# The ORx register files u_orx_a and u_orx_b are written on clk_orx and read
# on clk_core. That crossing lies inside the macro, which the check does not
# search, so an entry for it would match nothing. The core reads a capture,
# in an update or through CAP_DATA, only after the done toggle is
# synchronized: the clk_orx half gives the done after the last word of a
# full capture, after a tag change and one cycle after a stop, which the core
# sends at every end of an update, and capture reads are refused from the
# arm until that done (orx_busy_q in u_ctrl).

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The flops become scan flops at the floorplan and the chains are stitched
# after placement, so the netlists are compared with scan_en at 0 and the
# chain ports are left out.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset is ignored (Interface, section 2)"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "an access starts on psel in the setup or the access phase and ends only on the core's acknowledge, 5 to 7 pclk later, so penable carries nothing the slave needs"
