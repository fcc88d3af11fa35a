# nemours_rbn 1024-pixel derivative: the lower-power revision's function at
# 115 MHz with a 10-bit pixel number and 1024x64 pixel tables, in the base's
# outline
include = ["signoff/nemours_rbn.limits.toml", "signoff/nemours_rbn.power.toml"]
design = "$px/design.json"
patience = 3

[vars]
px = "build/px1024"
results = "build/px1024/flow/results/ihp-sg13g2/nemours_rbn/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; functional mode holds both test inputs at 0"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "shift mode bypasses both reset synchronizers by their pins, which are held inactive while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass through two-flop synchronizers on clk"

# Specification, power at 115 MHz: at most 23.9 mW on the workload run
[[goal]]
figure = "power_mw"
max = 23.9

# The committed hand-off views are the ones that make handoff-px1024 writes
[[rebuilt]]
committed = "views/px1024/*.lef"
built = "build/px1024/flow/views/base/*.lef"

[[rebuilt]]
committed = "views/px1024/*.lib"
built = "build/px1024/flow/views/base/*.lib"
