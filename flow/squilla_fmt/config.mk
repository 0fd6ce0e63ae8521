export DESIGN_NAME = squilla_fmt
export DESIGN_NICKNAME = squilla_fmt
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/squilla_fmt
COMMON_DIR := $(PROJECT_DIR)/flow/common

# sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  squilla_pkg.sv clock_gate.sv reset_sync.sv sync_bit.sv clock_divider.sv \
  root_gate_ctrl.sv vec_mem.sv axi_slave.sv reg_file.sv stream_loader.sv \
  seq_context.sv cfg_stage.sv fmt_port.sv squilla_fmt.sv)
export SYNTH_BLACKBOXES = fmt_port
export SDC_FILE = $(PROJECT_DIR)/constraints/squilla_fmt.sdc

# port partitions, as abstracts of their own run, and vector memories
PORT_RESULTS ?= $(PROJECT_DIR)/build/fmt_port
MEMORY = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MEMORY).lef $(PORT_RESULTS)/fmt_port.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(MEMORY).gds $(PORT_RESULTS)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(MEMORY)_slow_1p08V_125C.lib $(PORT_RESULTS)/fmt_port_slow.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(MEMORY)_fast_1p32V_m55C.lib $(PORT_RESULTS)/fmt_port_fast.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(MEMORY)_typ_1p20V_25C.lib $(PORT_RESULTS)/fmt_port_typ.lib
export CORNERS = slow fast

# parasitics
# Estimates and the flow's extraction are read at each corner as sign-off
# reads its own (flow/common/corner_parasitics.tcl).
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_report.tcl

# floorplan
# Four partitions of 879.84 x 1338.12 um with 20.16 um between them and
# 9.6 um at the ends give a core 3599.04 um wide. With a register stage on
# each partition's cfg requests, the top's own cells and the memories take
# about 840,000 um2 (53.2% on the outline of run T6), so the core outside the
# partitions needs 840,000 / 0.52 = 1.615 mm2. Five rows under the
# partitions hold the output buffers, and a strip of 106 rows (400.68 um)
# over them gives 465 rows (1757.70 um), 52.0% at that area, and a die of
# 3608.64 x 1765.26 um, 2.04:1.
export DIE_AREA = 0 0 3608.64 1765.26
export CORE_AREA = 4.8 3.78 3603.84 1761.48
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export TIE_SEPARATION = 5

# placement
# Outside the memories the cells take about a fifth of the rows, so a low
# target keeps each unit near its memory and pins instead of spread out.
export PLACE_DENSITY = 0.40
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/release_regions.tcl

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
export PRE_CTS_TCL = $(LEVEL_DIR)/memory_clocks.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Placement estimates read the top's nets over 100 fF 20 to 30% lighter
# than the routed layout's extraction (T5), and those nets carry the long
# paths between the partitions and the register bridge, so setup repair
# keeps 0.5 ns in hand here.
export SETUP_SLACK_MARGIN = 0.5

# the same margins for the repair on the routed layout, under names that
# the flow keeps through routing
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Chain port paths that miss setup once routed get stronger buffers ahead of
# the fill cells, and their hold is checked at the fast corner.
export PRE_FILLCELL_TCL = $(LEVEL_DIR)/chain_ports.tcl
