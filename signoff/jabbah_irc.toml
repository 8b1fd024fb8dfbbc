include = "signoff/jabbah_irc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/jabbah_irc.v"
def = "build/flow/final/jabbah_irc.def"
gds = "build/flow/final/jabbah_irc.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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
