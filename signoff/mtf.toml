include = "signoff/mtf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/mtf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mtf/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mtf/base/6_final.gds"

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
reason = "asynchronous reset inputs, released through two-stage synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# a stuck bit behind a wrapper must fail the BIST run
[[fault]]
patch = "tests/faults/label_bank_stuck_bit.patch"
fails = "bench:run/test=bist"
