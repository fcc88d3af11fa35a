# nemours_rbn 133 MHz grade: the ECO revision's function in a layout of its
# own at 7.5 ns
include = ["signoff/nemours_rbn_133.limits.toml", "signoff/nemours_rbn.power.toml"]
design = "build/grade/design.json"
patience = 3

[vars]
results = "build/grade/flow/results/ihp-sg13g2/nemours_rbn/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The grade's periods and phase budget are read ahead of the constraints that
# all revisions share
[[mode]]
name = "func"
sdc = ["constraints/grade_133.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_133.sdc", "constraints/shift.sdc"]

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

# The committed hand-off views are the ones that make handoff-grade writes
[[rebuilt]]
committed = "views/grade_133/*.lef"
built = "build/grade/flow/views/base/*.lef"

[[rebuilt]]
committed = "views/grade_133/*.lib"
built = "build/grade/flow/views/base/*.lib"
