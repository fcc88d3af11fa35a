# nemours_rbn ECO revision: the new arbitration rule, made as an ECO on the
# base revision's routed database
include = ["signoff/nemours_rbn.limits.toml", "signoff/nemours_rbn.power.toml"]
design = "build/eco/design.json"
patience = 3

[vars]
base = "build/flow/results/ihp-sg13g2/nemours_rbn/base"
results = "build/flow/results/ihp-sg13g2/nemours_rbn/eco"

# synth is the ECO's RTL synthesized afresh: the proof of the layout's
# netlist against it covers the patch
[files]
synth = "build/flow/synth_eco/nemours_rbn.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

# The ECO starts from the base's routed layout and keeps its ports, pins,
# outline, clock tree and the places of all its cells
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the new arbitration rule is wired from spare cells beside the arbiter and a spare scan flop"

# Specification, ECO limits: at most 300 instances added or moved
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

# The committed hand-off views are the ones that make handoff-eco writes
[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/flow/views/eco/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/flow/views/eco/*.lib"
