include = "signoff/mtf.limits.toml"
design = "power/design.json"

# Release 1.4 has release 1.3's function, resynthesized; the final database,
# after the spare stage, is a variable so that the frozen keys can be compared
# with release 1.3's too
[vars]
final = "build/flow/results/ihp-sg13g2/mtf/power-spare"

[files]
synth = "build/flow/results/ihp-sg13g2/mtf/power/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# A drop-in for release 1.3: release 1.0's flow up to pin placement, which
# releases 1.1 to 1.3 kept, gives the ports, pins and outline.
[frozen]
start = "build/flow/results/ihp-sg13g2/mtf/start/3_2_place_iop.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is an all-layer revision of release 1.3 with less power; the SoC places it in release 1.3's place, so its ports, pin shapes, pin order and outline stay those of release 1.0's floorplan"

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
build = "make power-sources"
fails = "bench:run/test=bist"

# the input clock enable without the accepted beat stops the tile buffers' clock in the
# cycle that writes a lone beat, which the framing run sends ahead of its framing errors
[[fault]]
patch = "tests/faults/lone_beat_unmended.patch"
build = "make power-sources"
fails = "bench:run/test=framing,seed=1"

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
