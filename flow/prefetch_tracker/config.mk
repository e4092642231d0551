export DESIGN_NAME = prefetch_tracker
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_RTL = tracker_%.sv prefetch_tracker.sv regfile_64x64.sv clock_gate.sv

# macros
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export MACRO_FAST_LIBS = $(MACRO_SLOW_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export TARGET_UTILIZATION = 0.48
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# placement
# the entry table and snoop match overflowed the horizontal layers at 0.58, so
# cells are spread over the whole core
export PLACE_DENSITY = 0.50

# routing
export MAX_ROUTING_LAYER = M6

# repair after routing
# the register files' clock pins (25 fF each) share leaves with registers
export ECO_BLOCK_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export BLOCK_STRAP_PITCH = 1.08
