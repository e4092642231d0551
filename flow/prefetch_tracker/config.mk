export DESIGN_NAME = prefetch_tracker
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_RTL = tracker_%.sv prefetch_tracker.sv regfile_64x64.sv clock_gate.sv

# macros
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export MACRO_FAST_LIBS = $(MACRO_SLOW_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export TARGET_UTILIZATION = $(TRACKER_UTILIZATION)
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
# The rows east of the register files start 5 um short of the first M5 strap
# at 5.4 um, and the two clock buffers at that row end dropped 0.53% on their
# rails (tracker-eco-9). At 2.7 um the first strap is 2.2 um in.
export PDN_M5_PITCH = 2.7
# the register files' M4 rails take an M5 strap of each net every 1.08 um
export BLOCK_STRAP_PITCH = 1.08

# placement
# the entry table and snoop match overflowed the horizontal layers at 0.58, so
# cells are spread over the whole core
export PLACE_DENSITY = 0.50

# repair
# buffering aims 20% under the slew limit, because the routed wires left 45
# pins of tracker-route-5 up to 10% over it
export SLEW_MARGIN = 20

# routing
export MAX_ROUTING_LAYER = M6

# eco
# new and resized cells keep a site from untouched ones, which keeps the
# untouched pins' access points
export ECO_CELL_PADDING = 1
# After the ECO's changes around it, this flop's D pin had no access point in
# the middle of routing on tracker-eco-5 to -7 (DRT-1231), with or without
# padding and with every pin's access worked out again, so the flop is
# mirrored in place and routed with another access pattern.
export ECO_MIRROR_CELLS = u_entry_table.g_group\[4\].u_group/g_entry\[3\].g_column\[40\].g_bit.older_bit$$_SDFFCE_PN0P_
