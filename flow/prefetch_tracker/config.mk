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
# Each entry group is fenced for global placement by tracker_fences.tcl, and
# tracker_unfence.tcl removes the fences before detailed placement. The placer
# applies its density inside every fence and in the area the fences leave, so
# both must stay below it; at 0.50, with fences at 0.45, the unfenced fifth of
# the cells stood at 70% and global placement did not converge.
export PLACE_DENSITY = 0.60
export GROUP_FENCE_DENSITY = 0.52
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/tracker_unfence.tcl

# routing
export MAX_ROUTING_LAYER = M6
# the centre of the tracker needs more horizontal tracks than M2, M4 and M6
# give it (39,000 of overflow after 15 rounds, and no progress in 100 more),
# so global routing keeps its overflow after two rounds in a step of its own
# (grt_keep_overflow.tcl, called by make), and detailed routing stops after
# two passes (an end iteration of 1; 82,700 violations at 80% of the first);
# the routed database then
# counts the violations that the design change must remove
export GLOBAL_ROUTE_ARGS = -congestion_iterations 2 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 1
