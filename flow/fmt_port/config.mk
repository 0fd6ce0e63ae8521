export DESIGN_NAME = fmt_port
export DESIGN_NICKNAME = fmt_port
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/fmt_port
COMMON_DIR := $(PROJECT_DIR)/flow/common

# sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  squilla_pkg.sv clock_gate.sv reset_sync.sv sync_bit.sv root_gate_ctrl.sv \
  sym_table.sv link_rx.sv vec_fifo.sv port_cfg.sv port_ctrl.sv os_insert.sv \
  encoder.sv deskew.sv fmt_port.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/fmt_port.sdc

# symbol tables
TABLE = RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(TABLE).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(TABLE).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(TABLE)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(TABLE)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(TABLE)_typ_1p20V_25C.lib
export CORNERS = slow fast

# parasitics
# Estimates and the flow's extraction are read at each corner as sign-off
# reads its own (flow/common/corner_parasitics.tcl).
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_report.tcl

# floorplan
# Synthesis gives 367,140 um2 of cells with the flops as scan flops, and the
# tables take 201,957 um2. The cells grew by 7.7% to the routed layout of
# run P3, not the 18% of the specification's rule, and 362 rows read 50.2%
# there, at the edge of the band. The core is 1813 sites by 352 rows
# (870.24 x 1330.56 um, 1.158 mm2), which reads (1.077 x 367,140 + 201,957)
# / 1.158 mm2 = 51.6% at that growth and 54.8% by the rule. Its width comes
# from the die at about 2:1: the turned tables and their pin channels take
# about 490 um of it. The margins are those of the earlier outline.
export DIE_AREA = 0 0 879.84 1338.12
export CORE_AREA = 4.8 3.78 875.04 1334.34
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export TIE_SEPARATION = 5

# placement
# Grown by 18%, the cells take about 44% of the rows outside the tables, so
# 0.53 spreads them with room for the tree. At 0.56 the timing-driven
# placement packed each lane's 128b/130b scrambler cone, and the repairs that
# followed took one 50 um window to 80.6% (limit 80%) once the
# encoder's block registers stood behind their own gate.
export PLACE_DENSITY = 0.53
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Repairs keep a fifth of each slew and load limit in hand, because the
# flow's wire estimates read lower than sign-off's extraction (a 2.61 ns
# slew against 2.51 at the top's slow corner, on a net that the flow had
# passed).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
# The constraints are read again after the tree (LEVEL_SDC, since the flow
# drops SDC_FILE by then), and timing is repaired once against them. The
# hold margin covers the step from the flow's estimate to sign-off's
# extraction at the fast corner.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# the same margins for the repair on the routed layout, under names that
# the flow keeps through routing
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# routing
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
