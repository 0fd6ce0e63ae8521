# Release 1.2 is a metal-only change on the final layout of release 1.1, so
# the stock flow runs only its last steps here (final report, GDS and
# abstract), with every setting of 1.1.
include $(dir $(lastword $(MAKEFILE_LIST)))../fmt_port/config.mk

ECO_DIR := $(PROJECT_DIR)/flow/fmt_port-1.2

# sources of the patched copy, as the design description gives them
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/build/1.2/rtl/, \
  squilla_pkg.sv clock_gate.sv reset_sync.sv sync_bit.sv root_gate_ctrl.sv \
  sym_table.sv link_rx.sv vec_fifo.sv port_cfg.sv port_ctrl.sv os_insert.sv \
  encoder.sv deskew.sv fmt_port.sv)

# metal-only change
# The changed nets are routed in a session of their own, on Metal1 to
# Metal4, around every other wire of the layout held as it is.
export ECO_MAP = $(ECO_DIR)/spare_map.tsv
export ECO_MIN_LAYER = Metal1
export ECO_MAX_LAYER = Metal4
