include = "signoff/mtf.limits.toml"
design = "metal/design.json"

# the function is release 1.3's: equivalence is proved against the resynthesized
# patched RTL, and the final netlist against the patched RTL
[files]
synth = "build/flow/results/ihp-sg13g2/mtf/metal/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mtf/metal/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mtf/metal/6_final.gds"

# Release 1.3 is a metal-only change on release 1.2's final database: the same
# cells in the same places, filler too, with spare cells rewired. Logic is not
# kept, because the function changes; equiv stands for it.
[frozen]
start = "build/flow/results/ihp-sg13g2/mtf/spare/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_g17_dff0", "spare_g23_dff0", "spare_g23_dff1"]
reason = "release 1.3 changes only the metal layers of release 1.2: spare cells are rewired to build the input-held interrupt and the metal revision, and no cell is added, removed, moved or resized; the three spare flops that the change takes are new sinks of the control registers' clock leaves, so the clock tree is kept except for them"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted and released through two-stage synchronizers without a clear"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# a stuck bit behind a wrapper must fail the BIST run; the patch changes rtl/, so the
# patched copies that the bench reads are made again
[[fault]]
patch = "tests/faults/label_bank_stuck_bit.patch"
build = "make metal-sources"
fails = "bench:run/test=bist"

# full load: the flood of one tile while the next one loads, one steady-state period
# of the workload run; the supply enters at five points a rail on TopMetal1 along the
# long leg, where the chip's TopMetal2 grid taps it (the coordinates follow the outline
# that flow/floorplan.py prints)
[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [["TopMetal1", 350.28, 835.38], ["TopMetal1", 1055.88, 835.38], ["TopMetal1", 1761.48, 835.38], ["TopMetal1", 2467.08, 835.38], ["TopMetal1", 3122.28, 835.38]]
sources.VSS = [["TopMetal1", 325.08, 835.38], ["TopMetal1", 1030.68, 835.38], ["TopMetal1", 1736.28, 835.38], ["TopMetal1", 2441.88, 835.38], ["TopMetal1", 3147.48, 835.38]]

# coverage
[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? reset_in_n : second_stage"]
reason = "the test_mode arm is the scan bypass: every functional run holds test_mode at 0, and the scan shift simulation of the final netlist drives it with test_mode at 1"

# AXI4-Lite bits that no register uses
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp", "s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[19]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[25]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "every access completes with OKAY, and no register has a bit above 15 except the constant ID, whose zero bits read 0 at every address"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the widest writable register, THRESHOLD, has 16 bits (area threshold and box limit), so write data above bit 15 and the strobes of bytes 2 and 3 are ignored as the interface specifies"

# The kit's extra rules took over two hours in two of their six parts on this
# die (run 010), and every part that ended found no marker. Sign-off leaves
# them out at a release over 10,000 cells, and so does every run here.
[decks]
extra_rules = false
