include = "signoff/jabbah_irc_c8.limits.toml"
design = "designs/jabbah_irc_c8.json"

# the eight-channel layout, from its own flow under build/jabbah_irc_c8
[files]
synth = "build/jabbah_irc_c8/flow/synth/jabbah_irc_c8.v"
def = "build/jabbah_irc_c8/flow/final/jabbah_irc_c8.def"
gds = "build/jabbah_irc_c8/flow/final/jabbah_irc_c8.gds"

# Early starts of every channel below the 416-cycle spacing; interferers with a null at the last data tones of both
# lanes, whose covariance peak must come from all the tones of a pass; and a training backlog after a decoder stall,
# behind which a data symbol is dropped but numbered, and a new LTF1 leaves its channel untrained; and DISCARDS read in
# every hclk cycle after resets of hresetn alone, none renewed before the 12th cycle. The design file's bench holds
# twelve runs.
[[extra_bench]]
top = "jabbah_irc_c8_tb"
files = ["tb/jabbah_irc_c8_tb.sv"]
inc = ["tb"]
plusargs = ["+test=spacing", "+test=peak", "+test=backlog_data", "+test=backlog_retrain", "+test=hresetn_wait"]

# The platform's single-port views give A_DOUT a capacitance limit of 6.4e-14 pF, as for the 1024-word SRAM; the kit's
# own views give 0.064.
# Outline fixed at RTL freeze: 2701.44 x 1931.58 um, 1.4:1 at 62% from the first synthesis (specification,
# Eight-channel configuration)
[[goal]]
figure = "die_area_um2"
max = 5218048

# AHB-Lite releases HRESETn synchronously to HCLK, and the first address phase after it is taken (interface, Resets),
# so hresetn gets the budget of the other AHB-Lite inputs, which the limits do not list for it.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
from = ["rst_n"]
modes = ["func"]
reason = "outside reset, asserted at any time and released through irc_reset_sync"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the scan chain that holds the hclk flops enters and leaves them, open while the launching clock is low (specification, Test)"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "every register access completes with zero wait states and an OKAY response (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are words at word addresses, so the byte lanes of haddr are not decoded; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; no writable register holds more than 8 bits, so hwdata[31:8] is not stored (interface, Registers)"
