# firefinch_dfa flow settings

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/firefinch_dfa
export PROJECT_ROOT := $(TOP_ROOT)
export TOP_FLOW

export DESIGN_NAME = firefinch_dfa
export DESIGN_NICKNAME = firefinch_dfa
export PLATFORM = asap7
export NUM_CORES = 6

# Synthesis, with the partition as a black box. Its body is left out and replaced by a
# declaration of its ports that top.mk cuts from the RTL, so that none of its units is read.
TOP_RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(TOP_ROOT)/,$(filter-out rtl/lookup_partition.sv,$(TOP_RTL_FILES))) \
                        $(WORK_HOME)/lookup_partition_blackbox.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = lookup_partition
export SDC_FILE ?= $(TOP_ROOT)/constraints/firefinch_dfa_flow.sdc
export TOP_SDC := $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0

# Scan chain counts come from the package
export TOP_PACKAGE ?= $(TOP_ROOT)/rtl/firefinch_pkg.sv

# SRAM macros
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Partition abstract. Yosys runs without it, since the partition is a black box there,
# and every later step needs it.
export PARTITION_ABSTRACT ?= $(WORK_HOME)/abstract
ifneq ($(TOP_WITHOUT_ABSTRACT),1)
export ADDITIONAL_LEFS += $(PARTITION_ABSTRACT)/lookup_partition.lef
export ADDITIONAL_LIBS += $(PARTITION_ABSTRACT)/lookup_partition_slow.lib
endif

# floorplan
-include $(WORK_HOME)/floorplan.mk
export FLOORPLAN_TCL = $(WORK_HOME)/floorplan.tcl
export TOP_PIN_ORDER = $(TOP_FLOW)/pin_order.txt
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl

# placement
export PLACE_DENSITY ?= 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl
# Repair puts buffers on long nets along the straight line, also over a partition, up
# to about 80 um from the nearest row. Let the legaliser move them that far.
export DETAIL_PLACEMENT_ARGS = -max_displacement 100

# routing: the partitions own M1 to M6 over their area, and the top crosses them on M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
