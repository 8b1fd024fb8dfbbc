include = "signoff/jabbah_irc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/jabbah_irc.v"
def = "build/flow/final/jabbah_irc.def"
gds = "build/flow/final/jabbah_irc.gds"

# The platform's single-port views give A_DOUT a capacitance limit of 6.4e-14 pF; the kit's own views give 0.064.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside resets, asserted at any time and released through irc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronisers, so the tester drives both resets as data on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.cfg_ack", "u_regs.stat_req", "u_regs.stat_ack"]
reason = "toggle requests and acknowledges of the two register handshakes, each through its irc_sync (u_regs.u_sync_*)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold_*", "u_regs.stat_hold_*"]
reason = "holding registers that load only while their handshake is idle, captured under the enable that follows the synchronised request"
