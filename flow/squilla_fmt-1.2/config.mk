# Release 1.2 keeps the top's layout of release 1.1 and merges its GDS again
# with the changed partition, whose results PORT_RESULTS names.
include $(dir $(lastword $(MAKEFILE_LIST)))../squilla_fmt/config.mk
