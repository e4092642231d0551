export DESIGN_NAME = iotlb_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LEVEL_RTL = bank_%.sv iotlb_bank.sv sram_256x128.sv clock_gate.sv

# macros
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export MACRO_FAST_LIBS = $(MACRO_SLOW_LIBS)

# floorplan
export TARGET_UTILIZATION = $(BANK_UTILIZATION)
# share of the logic width between the halos that goes to the west column,
# between the data arrays; the east column takes the rest, and an even split
# filled both to about 52% in bank-6
export BANK_WEST_COLUMN = 0.5
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
# the east column beside the tag SRAM dropped 3.8 mV on VDD (0.54%) with M5
# straps every 5.4 um (bank-eco-2)
export PDN_M5_PITCH = 2.7
# width of the M1 to M3 routing blockage round each SRAM
export MACRO_ROUTING_RING = 0.2

# placement
export PLACE_DENSITY = 0.62

# routing
export MAX_ROUTING_LAYER = M6
