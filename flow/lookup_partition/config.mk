# lookup_partition flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_FLOW := $(PROJECT_ROOT)/flow/lookup_partition
export PROJECT_ROOT

export DESIGN_NAME = lookup_partition
export DESIGN_NICKNAME = lookup_partition
export PLATFORM = asap7

# reproducible runs
export NUM_CORES ?= 8

# synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/lookup_partition.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/lookup_partition_flow.sdc
export PARTITION_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
# DONT_USE_CELLS comes from scripts/cell_list.py on make's command line,
# because the platform sets it with = after this file is read.
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0
# Flat synthesis gave 9% fewer cells and 69 ps more placed slack than keeping
# the modules; register names still carry their module path.
export SYNTH_HIERARCHICAL ?= 0

# macros
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# Repair and reports after synthesis see the slow and the fast corner. The macros have
# a typical view only, which serves both; the SDC derates it twice.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export FLOORPLAN_ARGS = --utilisation 0.52 --aspect 2.26 --growth 1.0 --halo 2
-include $(WORK_HOME)/floorplan.mk
export FLOORPLAN_TCL = $(WORK_HOME)/floorplan.tcl
export FOOTPRINT_TCL = $(PARTITION_FLOW)/footprint.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_FLOW)/post_floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_FLOW)/post_pdn.tcl

# placement
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PARTITION_FLOW)/post_detail_place.tcl
export PART_SCAN_CHAIN_LIMIT = 1200
# Extracted wires put 32 pins up to 21 ps over the 320 ps slew limit at SS
# when repair worked to the limit itself.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
# LVT clock buffers, since the approved list gives clock cells no SLVT
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PARTITION_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(PARTITION_FLOW)/post_cts.tcl
# Timing is repaired in POST_CTS_TCL, once the port budgets are read from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The SRAM inputs need 50 ps of hold at every corner, and most scan shift paths pass
# hold at the fast corner by under 20 ps. A margin of 20 put 4,200 of those in repair
# and stopped it at the buffer limit (RSZ-0060) at the default 20% of instances;
# the buffer limit is now 40% (post_cts.tcl). 10 left the release run's partition
# +0.5 ps of hold at FF on its own, and flat timing of the top read hold inside the
# partitions a few ps worse than the partition alone (-0.7 ps at FF), so 5 ps more
# are kept for that.
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PARTITION_FLOW)/post_detail_route.tcl

# final
export POST_FINAL_REPORT_TCL = $(PARTITION_FLOW)/post_final_report.tcl
