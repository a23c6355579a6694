include = "signoff/swd_rev2.limits.toml"
design = "build/swd_rev2/src/design.json"
patience = 3

[files]
synth = "build/swd_rev2/synth/swd.v"
def = "build/swd_rev2/final/swd.def"
gds = "build/swd_rev2/final/swd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/swd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swd_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# CROSSINGS
# The register file and the core exchange two handshakes (configuration and status) and one
# level (cfg_valid). Every request, acknowledge and link level passes a two-flop swd_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_valid", "u_regs.u_config.acknowledge", "u_regs.u_config.alive", "u_regs.u_config.link_down", "u_regs.u_config.request", "u_regs.u_status.acknowledge", "u_regs.u_status.alive", "u_regs.u_status.link_down", "u_regs.u_status.request"]
reason = "handshake levels and the core's configured state, each through a two-flop swd_sync in the destination domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config.transfer"]
to = ["u_regs.u_config.shadow"]
reason = "configuration word held by the register side from load until acknowledge; the core captures it on the synchronized request and commits it only if the request is still high three cycles later"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status.transfer"]
to = ["u_regs.u_status.shadow"]
reason = "status snapshot held by the core from load until acknowledge; the register side captures it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage", "u_core_reset.synced"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop swd_reset_sync on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage", "u_reg_reset.synced"]
modes = ["func"]
reason = "register reset, asserted asynchronously and released through the two-flop swd_reset_sync on clk_reg"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the pins reach every flop directly; the tester holds them inactive while the chains shift"

# PORT BUDGETS BEYOND THE LOCKED ONES
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
