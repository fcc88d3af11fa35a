# nemours_rbn layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = nemours_rbn
export DESIGN_NICKNAME  = nemours_rbn

# Synthesis
SYNTH_DIR ?= $(ROOT_DIR)/build/flow/synth
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/nemours_rbn.v

# Constraints
# A faster grade reads the same constraints after its own periods, from a
# folder that make writes.
export CONSTRAINTS_DIR ?= $(ROOT_DIR)/constraints
export SDC_FILE         = $(CONSTRAINTS_DIR)/func.sdc

# Memories
SRAM_DIR    = /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast

# Outline
# The core is sized so that the synthesized cells and the macros fill 52% of
# it less the 200 um keep-out, at 1.3 times as wide as high, and rounded up to
# whole sites and rows. The die adds 20 sites and 3 rows around it. A faster
# grade takes the base's synthesized area, so that its outline is the base's.
CORE_UTILIZATION_TARGET = 0.52
CORE_WIDTH_RATIO        = 1.3
KEEPOUT_SIZE            = 200
CORE_MARGIN_X           = 9.6
CORE_MARGIN_Y           = 11.34
export SYNTH_AREA      ?= $(SYNTH_DIR)/area.txt

# A derivative in an outline of its own sets its core in microns on the site
# and row grid (CORE_DIMENSIONS), which the sizing rule would round up.
export CORE_DIMENSIONS ?=
# Its floorplan check then holds the utilization planned for it
# (PLANNED_UTILIZATION, percent of the core less the keep-out).
export PLANNED_UTILIZATION ?=
CORE_SIZE := $(if $(CORE_DIMENSIONS),$(CORE_DIMENSIONS),$(shell test -f $(SYNTH_AREA) && awk \
	-v util=$(CORE_UTILIZATION_TARGET) -v ratio=$(CORE_WIDTH_RATIO) -v keepout=$(KEEPOUT_SIZE) \
	'/^cell_area_um2/ { cells = $$2 } /^macro_area_um2/ { macros = $$2 } \
	END { area = (cells + macros) / util + keepout * keepout; height = sqrt(area / ratio); \
	      width = ratio * height; width = int(width / 0.48 + 0.999) * 0.48; \
	      height = int(height / 3.78 + 0.999) * 3.78; printf "%.2f %.2f", width, height }' $(SYNTH_AREA)))
CORE_WIDTH  = $(word 1,$(CORE_SIZE))
CORE_HEIGHT = $(word 2,$(CORE_SIZE))
export CORE_AREA = $(shell awk 'BEGIN { printf "%.2f %.2f %.2f %.2f", $(CORE_MARGIN_X), $(CORE_MARGIN_Y), \
	$(CORE_MARGIN_X) + $(CORE_WIDTH), $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')
export DIE_AREA  = $(shell awk 'BEGIN { printf "0 0 %.2f %.2f", \
	2 * $(CORE_MARGIN_X) + $(CORE_WIDTH), 2 * $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')
export KEEPOUT_SIZE

# Share of the width left between the tables and bank columns that goes to
# the gap between the columns. Global routing of the placed design put most
# of the overflow in the column gap and little at the table corners, so the
# gap beside the tables keeps only its two halos.
export COLUMN_GAP_SHARE ?= 1.0

# Arrangement of the macros
# TABLE_PLACE = corners puts the pixel tables upright in the west corners, as
# the base does. TABLE_PLACE = west turns them by 90 degrees and stands them
# on the west edge, pins east, for a narrower outline; the gap between the
# bank columns is then COLUMN_GAP and the lanes take the width that is left.
# BANK_CHANNEL is the height of the two channels between facing bank rows.
export TABLE_PLACE  ?= corners
export COLUMN_GAP   ?=
export BANK_CHANNEL ?= 180.0

# Floorplan and grid
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
# The macro placer places nothing here, since floorplan.tcl fixes every
# macro and blocks a halo round each, but it adds soft blockages of its own:
# halos and, on a die where macros close a channel against the core edge,
# the whole channel. A derivative whose bank channels meet the east edge
# gives it no halo (MACRO_PLACE_HALO = 0 0).
export MACRO_PLACE_HALO   ?= 20 20

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_PLACES          ?=
# A layout in another outline takes each edge's pin order from an earlier
# layout's pin places (PIN_ORDER) and spreads the pins evenly over the
# edge's region, on the layers that they had there.
export PIN_ORDER           ?=
# A derivative that keeps an earlier layout's pin places but moves a group
# along its edge (PIN_SHIFT, pattern and distance in um) or adds pins, each
# after a named pin (PIN_INSERT), states the moves, which pins.tcl applies.
export PIN_SHIFT           ?=
export PIN_INSERT          ?=

# Placement
# The bank accumulators get their regions before the first placement, chains
# are stitched after it, spares are added after the second, the regions are
# dissolved before repair, and the detailed placer legalizes all.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/spares.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/regions.tcl
# A derivative whose taller tables leave the lanes less height holds the
# lanes' registers between the tables (LANE_REGION).
export LANE_REGION ?=
# Port buffers
# PORT_BUFFER names the cell that placement puts on every port, where the
# smallest buffer's gate would leave a long input wire over the antenna
# limit.
export PORT_BUFFER       ?=
export BUFFER_PORTS_ARGS  = $(if $(PORT_BUFFER),-buffer_cell $(PORT_BUFFER))
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The tree is built from buffers of drive 2 to 8 with clusters of at most 8
# sinks, the library's fanout limit, and the skew is bounded so that the
# tree spends none on timing. The SRAM clock pins are taken off clk before
# the tree and hung on an early branch after it, and timing is repaired once,
# after that branch, against the layout constraints.
# The lower-power revision roots each tree in a buffer of drive 8 and lets
# the builder aim at softer edges (CTS_LOAD_RATIO), which sizes the leaves to
# their loads. Its unit gates sit at the end of long branches, so the slew at
# every sink is bounded (CTS_MAX_SINK_SLEW), with room for the routed wires,
# to keep 0.2 ns at the slow corner.
export CTS_ROOT_BUFFER   ?= sg13g2_buf_16
export CTS_LOAD_RATIO    ?=
export CTS_MAX_SINK_SLEW ?=
# A derivative whose tree feeds a clock gate over a long wire sets the reach
# beyond which post_cts.tcl buffers it half way (CTS_GATE_REACH, um).
export CTS_GATE_REACH    ?=
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2 -root_buf $(CTS_ROOT_BUFFER) \
	-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} $(if $(CTS_LOAD_RATIO),-load_ratio $(CTS_LOAD_RATIO)) \
	$(if $(CTS_MAX_SINK_SLEW),-max_sink_slew $(CTS_MAX_SINK_SLEW))
export SRAM_CLOCK_LEAD ?= 0.5
# A derivative whose pixel tables read more slowly than the banks gives them
# a branch of their own with a longer lead (TABLE_CLOCK_LEAD, ns at the slow
# corner).
export TABLE_CLOCK_LEAD ?=
export PRE_CTS_TCL  = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC   = $(CONSTRAINTS_DIR)/flow.sdc

# Routing layers
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# Global routing
export PRE_GLOBAL_ROUTE_TCL ?= $(FLOW_DIR)/global_route.tcl

# Detailed routing and fill
# Fill cells carry no decap, whose layout breaks the kit's M1.b rule.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
export EXTRACTION_RULES      = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Timing repair
export HOLD_SLACK_MARGIN = 0.1
# A derivative whose routed wires came out longer than placement estimated
# keeps a load margin in the repair of placement and global routing
# (CAP_MARGIN, percent of each pin's limit).
export CAP_MARGIN ?=
