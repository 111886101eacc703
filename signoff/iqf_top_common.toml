include = "signoff/iqf_top.limits.toml"

# Sign-off times the standard cells with the kit's Liberty, the revision that synthesis, layout and the
# partition's views read, in place of the flow platform's older copy, whose input capacitances are lower.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["flow/sdc/iqf_top_func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/iqf_top_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/iqf_top_shift.sdc"]

# the routed partition's views, whose clock pin carries the latency of its tree
[[macro]]
name = "iqf_link"
lef = "$build/iqf_link/routed/iqf_link.lef"
gds = "$build/iqf_link/final.gds"
lib = { slow = "$build/iqf_link/routed/iqf_link_slow.lib", typical = "$build/iqf_link/routed/iqf_link_typ.lib", fast = "$build/iqf_link/routed/iqf_link_fast.lib" }
# the partition's own whole run, which make signoff puts here
report = "$build/signoff/iqf_link/report.json"

# Shift ports: each group's drive and strobe after the clk_test edge at the port, less the slow corner's mean
# arrival of 19.3 ns, 0.3 ns inside the tester's 2 ns window
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
        "scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]"]
modes = ["shift"]
input_ns = [10.0, 11.4]

[[timing.port]]
name = ["scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]"]
modes = ["shift"]
input_ns = [26.0, 27.4]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["shift"]
output_ns = [28.6, 30.0]

[[timing.port]]
name = ["scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
modes = ["shift"]
output_ns = [23.6, 25.0]

[[timing.port]]
name = ["scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]"]
modes = ["shift"]
output_ns = [14.6, 16.0]

[[timing.port]]
name = ["scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"]
modes = ["shift"]
output_ns = [10.6, 12.0]

[[timing.port]]
name = ["bb_*", "link*", "reg_*"]
modes = ["shift"]
input_ns = [8.5, 22.0]
output_ns = [13.0, 26.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the synchronizers and the tester holds the resets steady around every clock"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_flag", "u_reg_port.ack_flag"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_reg_reset_sync.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset, seen by the other through a synchronizer that passes assertion and release; the core reset also clears a second pair of the register side's stages at once, and its release passes them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.answer_data", "u_reg_port.answer_err"]
reason = "held while the request or acknowledge that loads them passes its synchronizer; none has a reset, so a core reset leaves the answer as it is while the register side takes it, and an answer taken after the core reset asserted goes out as reg_err"
