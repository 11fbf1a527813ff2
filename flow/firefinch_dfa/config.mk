# firefinch_dfa flow settings

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/firefinch_dfa
export PROJECT_ROOT := $(TOP_ROOT)
export TOP_FLOW

export DESIGN_NAME = firefinch_dfa
export DESIGN_NICKNAME = firefinch_dfa
export PLATFORM = asap7
export NUM_CORES = 12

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

# corners
# Every stage after synthesis repairs and reports at SS and FF. The SRAMs have a typical
# view only, which serves both and which the SDC derates twice; the partition has one
# model a corner.
TOP_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
ifneq ($(TOP_WITHOUT_ABSTRACT),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(PARTITION_ABSTRACT)/lookup_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(PARTITION_ABSTRACT)/lookup_partition_fast.lib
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

# clock tree
# LVT clock buffers, since the approved list gives clock cells no SLVT
# The tree builder puts the 602 clock gates on a tree of their own, and by default
# clusters them four at a time over up to 461 um. They are clustered as the registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 30 -macro_clustering_max_diameter 50 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Timing is repaired in POST_CTS_TCL, once the port budgets are read from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The SRAM inputs need 50 ps of hold at every corner. 15 ps more covers the difference
# between the flow's estimates and the extracted layout: with 10, the first routed top
# missed hold by 4.0 ps at FF on 17 scan shift endpoints.
export HOLD_SLACK_MARGIN = 15
# Repair works to 65% of the slew limit and 80% of the capacitance limit. Without a
# margin, the first routed top had 128 pins over the 320 ps slew limit at SS once
# extracted; with 20%, the second had 34, whose drivers read 270 to 290 ps at global
# route and up to 400 ps extracted (a factor of 1.4 on the south strip's nets).
export SLEW_MARGIN = 35
export CAP_MARGIN = 20
# Setup is repaired to 50 ps. The second build met setup by 0.1 ps at global route and
# missed it by 2.5 ps once extracted; with 15 ps, the fifth build's four worst endpoints
# read +15.7 to +27.5 ps at global route and -31.1 to -7.2 ps at sign-off. Over its 679
# endpoints within 120 ps at both stages the extracted slack came out 14.4 ps better than
# the global-route estimate at the median, and up to 48.4 ps worse on the tail: the
# match merge's staging registers and the packet buffer's fill pointers, reached over
# high-fanout nets (run record "Closure by class", Setup at SS).
export SETUP_SLACK_MARGIN = 50
export SKIP_REPORT_METRICS = 1

# routing: the partitions own M1 to M6 over their area, and the top crosses them on M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
# Thresholds of grt_clock.tcl on global-route estimates at SS, in ps and um. Once
# extracted, the routed top of e71cc23 (and of e1a11fc, the same layout) had its
# ingress beat clock gate at 90.4 ps of output slew, that gate's worst leaf at
# 121.2 ps against sign-off's 60 ps at TT, u_ingress.ready 81.5 ps after its clock's
# register mean against 55.6 ps, and one partition pin at 321.8 ps against 320 ps; the
# repair's own drivers read up to 1.4 times their estimate once extracted. So a gate over 40 ps
# and a leaf over 60 ps are mended, a port register over 30 ps off the mean moves to a
# leaf within 60 um nearer it, and a partition pin over 200 ps gets a stronger driver.
export GRT_GATE_SLEW = 40
export GRT_LEAF_SLEW = 60
export GRT_PORT_LIMIT = 30
export GRT_PORT_REACH = 60
export GRT_PORT_SKIP = scan_in* scan_en test_mode
export GRT_PARTITION_PIN_SLEW = 200

# final
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/post_final_report.tcl
# Sign-off analyses the drop from the bumps, and the flow's own analysis stops on the
# M8 and M9 straps, which the platform gives no resistance.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# The partition's routed layout goes into the GDS. Until it exists, a GDS for trials is
# streamed with TOP_EMPTY_PARTITION=1, which leaves the partition's cell empty.
ifeq ($(TOP_EMPTY_PARTITION),1)
export GDS_ALLOW_EMPTY = fake.*|lookup_partition
else
export ADDITIONAL_GDS += $(TOP_ROOT)/build/flow/results/asap7/lookup_partition/base/6_final.gds
endif
