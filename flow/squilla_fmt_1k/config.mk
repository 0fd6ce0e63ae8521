# The derivative is squilla_fmt with two banks in each vector memory, so it
# takes the top's settings and scripts and replaces its outline, its macro
# placement and its spare groups.
include $(dir $(lastword $(MAKEFILE_LIST)))../squilla_fmt/config.mk

export DESIGN_NAME = squilla_fmt_1k
export DESIGN_NICKNAME = squilla_fmt_1k
DERIVATIVE_DIR := $(PROJECT_DIR)/flow/squilla_fmt_1k

# floorplan
# Eight 512x64 banks take 1,200,819 um2. The top's own cells took
# 310,054 um2 on the routed trial D3, more than the 254,000 um2 of T11,
# because the taller band adds repeaters, rebuffers and antenna diodes, so
# the core outside the partitions needs (310,054 + 1,200,819) / 0.52 =
# 2.906 mm2. The partition row of T11 (4 x 879.84 + 3 x 20.16 = 3,579.84 um)
# keeps 188 sites (90.24 um) of top rows at each end, a core of 7,834 sites
# (3,760.32 um). 536 rows (2,026.08 um) give a core of 7.619 mm2, of which
# 2.909 mm2 lie outside the four partitions of 1.177 mm2, 51.9% at that
# area. Over the five rows of output buffers and the partitions' 354 rows,
# 177 rows hold 35 rows of contexts and cfg stages, the south banks
# (51 rows), a channel of 20 rows (77.04 um between the pin edges), the
# north banks and 20 rows along the north edge. With the die margins of T11
# the die is 3,769.92 x 2,033.64 um, 1.85:1 and 7.67 mm2.
export DIE_AREA = 0 0 3769.92 2033.64
export CORE_AREA = 4.8 3.78 3765.12 2029.86
export MACRO_PLACEMENT_TCL = $(DERIVATIVE_DIR)/macros.tcl
export POST_GLOBAL_PLACE_TCL = $(DERIVATIVE_DIR)/global_place.tcl

# The grid of the top holds its 1% of static drop on the wider core: a 6 um
# TopMetal2 strap across 3.76 mm has 9.1 ohm, and at about 210 mA over the
# 50 straps of each net it drops 4.2 mA x 9.1 ohm / 8 = 4.8 mV, 0.44% of
# 1.08 V.

# clock tree
# All eight banks are clocked 0.2 ns ahead of the tree, as the four
# memories of squilla_fmt. The read's capture registers stand behind the
# contexts' clock gates as on T11, while the banks and the bank-select
# register run on the ungated core_clk, and the multiplexer takes the
# place of the buffer on the read path.
export VECTOR_MEMORIES = 8

# The divider register is clocked from the core_clk pin's net, beside which
# it stands, and not from the net of its bypass mux. The tree builder hangs
# that mux where the test path balances, which was the root net on D6
# (0.42 ns) but a leaf three levels down and 650 um away on D7 (0.88 ns),
# and all of it adds to the cfg_clk insertion.
export DIVIDER_CLOCK = port

# The port buffers stay on their pins through the repairs (port_buffers.tcl,
# sourced after global placement). The pin nets are let go for the input
# diodes ahead of global route and held again after them, and the buffers
# are released for the chain-port step of squilla_fmt once the routed
# repair is done. Both hooks run squilla_fmt's own scripts.
export PRE_GLOBAL_ROUTE_TCL = $(DERIVATIVE_DIR)/pre_global_route.tcl
export PRE_FILLCELL_TCL = $(DERIVATIVE_DIR)/chain_ports.tcl
