FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_SCRIPTS := $(FLOW_DIR)/scripts

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export SDC_FILE = $(CONSTRAINTS_SDC)

# synthesis
# the package must come first; slang elaborates only the level's own top
# a partition reads only its own files, so that an edit elsewhere does not
# send its flow back to synthesis
LEVEL_RTL ?= %.sv
export VERILOG_FILES = $(PROJECT_DIR)/rtl/caladesi_pkg.sv \
                       $(filter $(addprefix $(PROJECT_DIR)/rtl/,$(LEVEL_RTL)), \
                         $(filter-out %/caladesi_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
export SYNTH_HDL_FRONTEND = slang
# every memory is a macro, and an unpacked array driven by assigns would
# otherwise become a memory that yosys cannot map
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# corners
# the kit's SRAM views are typical only, so they serve both corners and the SDC derates them
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
# the typical corner serves only the partition views
MACRO_TYP_LIBS ?= $(MACRO_SLOW_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYP_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)

# outline
# every level derives the same outline from the syntheses of both
# partitions, so each needs the other's utilization and the top's settings
export TOP_ASPECT_RATIO = 1.2
export BANK_UTILIZATION = 0.53
export TRACKER_UTILIZATION = 0.48
export CHANNEL_WIDTH = 10.8
# the band counts from the core, which sits 2.16 um inside the die, and the
# partitions' origins lie on a 2.16 um grid, so 8.64 um is the widest band
# that keeps the tracker within 12 um of the die's south edge
export SOUTH_BAND = 8.64
export SENSOR_KEEPOUT = 5.0
export SENSOR_GAP = 2.16
export SENSOR_OFFSET_LIMIT = 15.0
export SENSOR_LEF = $(PROJECT_DIR)/views/droop_sensor.lef

# floorplan
-include $(WORK_HOME)/floorplan.mk
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
# the macro placer still runs after our placement and must find every fixed macro inside the core
export MACRO_PLACE_HALO = 2.16 2.16
export SLVT_LIMIT = 0.32

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post.tcl
export MAX_SCAN_CHAIN = 400
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the fast buffers take 25 to 31 ps at SS into 20 fF, against 43 ps for BUFx8
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# the registers behind one clock gate lie all over a partition, and leaves of
# 100 um gave 111 ps of clock slew at TT against 60, so leaves are kept small
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 24
export CTS_BUF_DISTANCE = 40
# every clock gate is cloned once for each sink cluster and drives it alone;
# ICGx8DC takes 31 ps at SS into 20 fF, ICGx4 65 ps, and its 5.7 fF clock pin
# allows eight gates on one leaf within the slew limit
export CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_L
export CLOCK_GATE_CLUSTER_SIZE = 8
# SRAM and register file clock pins (25 fF each) get a buffer of their own
# beside the register leaf that they would otherwise share
export BLOCK_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
# clock pin to the tree's root
export CLOCK_ENTRY_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_ENTRY_PITCH = 60
# longest clock wire without a buffer after the tree (repair_clock_nets); at
# 30 um it put a BUFx3 or BUFx4f into most tree nets of 30 to 40 um
export CLOCK_WIRE_LENGTH ?= 60
# 8 ps covers the few picoseconds that flat timing reads worse than the block
# alone; at 15 ps nearly every scan link took a buffer
export HOLD_SLACK_MARGIN = 8
# the routed bank read 57 ps worse in sign-off than the flow's estimate after
# the tree, so repair aims above zero
export SETUP_SLACK_MARGIN = 40

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/vt_limit.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
