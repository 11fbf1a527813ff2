# firefinch-dfa build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
FLOW_CORES = 8

PARTITION_WORK ?= $(CURDIR)/build/flow
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/lookup_partition/base
PARTITION_REPORTS = $(PARTITION_WORK)/reports/asap7/lookup_partition/base
CELL_LIST = $(PARTITION_WORK)/cell_list

PARTITION_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/lookup_partition/config.mk \
  WORK_HOME=$(PARTITION_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(shell grep _ASAP7_ $(CELL_LIST)/dont_use_cells.txt)"

.PHONY: cell-list synth-lookup_partition floorplan-lookup_partition place-lookup_partition \
  check-floorplan-lookup_partition picture-lookup_partition cts-lookup_partition route-lookup_partition \
  final-lookup_partition abstract-lookup_partition signoff-lookup_partition picture-routed-lookup_partition \
  eco-lookup_partition clock-eco-lookup_partition \
  clean-lookup_partition

# cell list
cell-list:
	$(PYTHON) scripts/cell_list.py $(CELL_LIST) --vt LVT RVT SLVT

# partition synthesis
synth-lookup_partition: cell-list
	$(PARTITION_FLOW) synth
	grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ cells$$" $(PARTITION_REPORTS)/synth_stat.txt

# partition floorplan, rebuilt with every new outline
PARTITION_PLACE_HOOKS = $(addprefix flow/lookup_partition/,footprint.tcl pdn.tcl post_floorplan.tcl keepouts.tcl \
  post_pdn.tcl post_global_place.tcl post_detail_place.tcl) flow/common/checks.tcl

$(PARTITION_WORK)/floorplan.tcl: $(PARTITION_RESULTS)/1_synth.odb flow/lookup_partition/config.mk \
  scripts/floorplan.py scripts/scan_insert.tcl $(PARTITION_PLACE_HOOKS)
	openroad -python -exit scripts/floorplan.py --db $< \
	  --mk $(PARTITION_WORK)/floorplan.mk --tcl $@ \
	  $$(sed -n 's/^export FLOORPLAN_ARGS = //p' flow/lookup_partition/config.mk)  $(FLOORPLAN_EXTRA)
	rm -f $(PARTITION_RESULTS)/2_* $(PARTITION_RESULTS)/3_*

floorplan-lookup_partition: synth-lookup_partition
	$(MAKE) $(PARTITION_WORK)/floorplan.tcl
	$(PARTITION_FLOW) floorplan

# partition placement
place-lookup_partition: floorplan-lookup_partition
	$(PARTITION_FLOW) place
	grep -h "tns\|wns\|worst slack" $(PARTITION_REPORTS)/3_place_timing.rpt

# floorplan rules on the placed partition
check-floorplan-lookup_partition: place-lookup_partition
	openroad -python -exit scripts/check_floorplan.py --db $(PARTITION_RESULTS)/3_place.odb \
	  --config flow/lookup_partition/config.mk

# layout picture of the placed partition
PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram7_256x32.lef fakeregfile_64x64.lef)

picture-lookup_partition: place-lookup_partition
	PICTURE_DB=$(PARTITION_RESULTS)/3_place.odb PICTURE_DEF=$(PARTITION_WORK)/picture.def \
	  openroad -exit flow/common/picture.tcl
	PICTURE_DEF=$(PARTITION_WORK)/picture.def PICTURE=$(PARTITION_WORK)/lookup_partition_placed.png \
	  PICTURE_LEFS="$(PLATFORM_LEFS)" klayout -b -r flow/common/picture.py

# partition back end
# Each target runs its stage from the saved database of the one before, and builds
# that one only if it is missing: a new RTL time stamp elsewhere rebuilds nothing.
cts-lookup_partition:
	test -f $(PARTITION_RESULTS)/3_place.odb || $(MAKE) place-lookup_partition
	$(PARTITION_FLOW) do-cts
	cat $(PARTITION_REPORTS)/4_cts_slack.rpt

route-lookup_partition:
	test -f $(PARTITION_RESULTS)/4_cts.odb || $(MAKE) cts-lookup_partition
	$(PARTITION_FLOW) do-route
	grep -h "overflow\|violations" $(PARTITION_WORK)/logs/asap7/lookup_partition/base/5_*.log | tail -4

final-lookup_partition:
	test -f $(PARTITION_RESULTS)/5_route.odb || $(MAKE) route-lookup_partition
	$(PARTITION_FLOW) do-finish do-gds
	cat $(PARTITION_REPORTS)/6_final_slack.rpt

# Timing ECO on the routed partition: parasitics in one session, repair and routing
# of the changed nets in the next, written in place of the fill stage
eco-lookup_partition:
	test -f $(PARTITION_RESULTS)/5_2_route.odb || $(MAKE) route-lookup_partition
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_STEP=repair \
	  ECO_CLOCK_REACH=60 ECO_PRE_ROUTE_TCL=$(CURDIR)/flow/lookup_partition/keepouts.tcl
	grep -q "^eco: wrote 5_3_fillcell.odb" $(PARTITION_WORK)/logs/asap7/lookup_partition/base/5_4_eco.log
	$(PARTITION_FLOW) do-5_route do-5_route.sdc
	grep "^eco:" $(PARTITION_WORK)/logs/asap7/lookup_partition/base/5_4_eco.log

# Port register clock ECO on the routed partition (a tried stage, not part of make signoff):
# parasitics in one session, the moves and routing of the changed clock nets in the next
clock-eco-lookup_partition:
	test -f $(PARTITION_RESULTS)/5_2_route.odb || $(MAKE) route-lookup_partition
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock_eco \
	  CLOCK_ECO_LIMIT=45 CLOCK_ECO_REACH=40 CLOCK_ECO_SKIP="scan_in* scan_en test_mode" \
	  CLOCK_ECO_LOG=$(PARTITION_WORK)/logs/asap7/lookup_partition/base/5_4_clock_eco.log \
	  ECO_PRE_ROUTE_TCL=$(CURDIR)/flow/lookup_partition/keepouts.tcl
	grep -q "^clock_eco: wrote 5_3_fillcell.odb" $(PARTITION_WORK)/logs/asap7/lookup_partition/base/5_4_clock_eco.log
	$(PARTITION_FLOW) do-5_route do-5_route.sdc

# partition views for the top, one corner in each session
PARTITION_VIEWS = $(PARTITION_RESULTS)/lookup_partition.lef \
  $(foreach corner,slow fast typical,$(PARTITION_RESULTS)/lookup_partition_$(corner).lib)

# Before routing, PARTITION_ABSTRACT_STAGE=4_cts gives views with estimated wires.
PARTITION_ABSTRACT_STAGE ?= 6_final

abstract-lookup_partition:
	test -f $(PARTITION_RESULTS)/$(PARTITION_ABSTRACT_STAGE).odb || $(MAKE) final-lookup_partition
	rm -f $(PARTITION_VIEWS)
	pids=""; for corner in slow fast typical; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(PARTITION_ABSTRACT_STAGE) ABSTRACT_RESULTS=$(PARTITION_RESULTS) FLOW_HOME=$(FLOW_HOME) \
	    ABSTRACT_SDC=$(CURDIR)/constraints/lookup_partition_func.sdc \
	    openroad -exit -no_init flow/lookup_partition/abstract.tcl > $(PARTITION_RESULTS)/lookup_partition_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in slow fast typical; do grep "^abstract:" $(PARTITION_RESULTS)/lookup_partition_$$corner.log; done; \
	test $$failed = 0 || { echo "abstract: a corner failed, logs in $(PARTITION_RESULTS)"; exit 1; }
	for corner in slow fast typical; do \
	  transitions=$$(sed -n 's/^abstract: clock transitions \(.*\)$$/\1/p' $(PARTITION_RESULTS)/lookup_partition_$$corner.log); \
	  test -n "$$transitions" || { echo "abstract: no clock transitions in the $$corner log"; exit 1; }; \
	  python3 scripts/merge_view_slews.py --source flow/lookup_partition/abstract.tcl --clock-transitions "$$transitions" \
	    --arcs $(PARTITION_RESULTS)/lookup_partition_$${corner}_arcs.lib \
	    --plain $(PARTITION_RESULTS)/lookup_partition_$${corner}_plain.txt --plain-slew 5 \
	    --derated $(PARTITION_RESULTS)/lookup_partition_$${corner}_derated.txt \
	    --output $(PARTITION_RESULTS)/lookup_partition_$$corner.lib || exit 1; \
	done
	ls $(PARTITION_VIEWS)
	echo "Generated by make abstract-lookup_partition from $(PARTITION_ABSTRACT_STAGE).odb: $(PARTITION_VIEWS:$(CURDIR)/%=%)" > runs/lookup_partition_views.txt

# partition sign-off, every check
signoff-lookup_partition:
	test -f $(PARTITION_RESULTS)/6_final.gds || $(MAKE) final-lookup_partition
	signoff run signoff/lookup_partition.toml -j 8 --out build/signoff/lookup_partition

# layout picture of the routed partition
picture-routed-lookup_partition:
	test -f $(PARTITION_RESULTS)/6_final.odb || $(MAKE) final-lookup_partition
	PICTURE_DB=$(PARTITION_RESULTS)/6_final.odb PICTURE_DEF=$(PARTITION_WORK)/picture_routed.def \
	  openroad -exit flow/common/picture.tcl
	PICTURE_DEF=$(PARTITION_WORK)/picture_routed.def PICTURE=$(PARTITION_WORK)/lookup_partition_routed.png \
	  PICTURE_LAYERS="OUTLINE M4 M5 M6" PICTURE_LEFS="$(PLATFORM_LEFS)" klayout -b -r flow/common/picture.py

clean-lookup_partition:
	rm -rf $(PARTITION_WORK)/results $(PARTITION_WORK)/logs $(PARTITION_WORK)/reports $(PARTITION_WORK)/objects

# top level
-include flow/firefinch_dfa/top.mk

# functional checks
.PHONY: model-test bench xcheck ci early-lookup_partition early-firefinch_dfa signoff

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	signoff run signoff/firefinch_dfa.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-bench

xcheck:
	$(PYTHON) scripts/xcheck.py

# early sign-off of each level
early-lookup_partition: place-lookup_partition
	signoff run signoff/lookup_partition.toml --early $(PARTITION_RESULTS)/3_place.odb -j 8 \
	  --out build/signoff/ci-early-lookup_partition

early-firefinch_dfa: synth-firefinch_dfa
	signoff run signoff/firefinch_dfa.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 8 \
	  --out build/signoff/ci-early-firefinch_dfa

# the test command of the README
ci: model-test bench xcheck check-floorplan-lookup_partition scan-shift-lookup_partition early-lookup_partition early-firefinch_dfa
	@echo "ci: all checks passed"

# scan shift simulation
include flow/common/scan.mk
include flow/common/views.mk
include flow/common/eco.mk

# no chain of the top mixes clk and ctrl_clk flops
check-scan-clocks-firefinch_dfa:
	SCAN_CHECK_LIBS="$$($(TOP_FLOW_MAKE) print-LIB_FILES 2>/dev/null | sed -n 's/^LIB_FILES: //p')" \
	  SCAN_CHECK_DB=$(TOP_RESULTS)/6_final.odb SCAN_CHECK_SDC=$(CURDIR)/constraints/firefinch_dfa_func.sdc \
	  SCAN_CHECK_PACKAGE=$(CURDIR)/rtl/firefinch_pkg.sv \
	  openroad -exit -no_init scripts/check_scan_clocks.tcl

# cell list compliance and Vt mix of each level's final layout
cell-report-lookup_partition:
	$(PYTHON) scripts/cell_report.py lookup_partition $(PARTITION_RESULTS)/6_final.odb $(CELL_LIST)/approved_cells.txt

cell-report-firefinch_dfa:
	$(PYTHON) scripts/cell_report.py firefinch_dfa $(TOP_RESULTS)/6_final.odb $(TOP_CELL_LIST)/approved_cells.txt

# hold buffers of each level's final layout, and those on scan shift paths
hold-buffers-lookup_partition:
	HOLD_COUNT_DB=$(PARTITION_RESULTS)/6_final.odb openroad -exit -no_init scripts/hold_buffers.tcl

hold-buffers-firefinch_dfa:
	HOLD_COUNT_DB=$(TOP_RESULTS)/6_final.odb openroad -exit -no_init scripts/hold_buffers.tcl

# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own checks. The builds run in order, and the partition's checks run beside
# the top's build, their output in build/signoff/partition_checks.log; the checks all
# run, and the target fails at the end if a build or any check failed. The top's
# clock edits are made at its global route (flow/firefinch_dfa/grt_clock.tcl); the
# clock ECO stage on the routed layout (eco-firefinch_dfa) is not part of this target.
PARTITION_CHECKS = signoff-lookup_partition check-floorplan-placed-lookup_partition scan-shift-lookup_partition \
  scan-shift-faults-lookup_partition cell-report-lookup_partition hold-buffers-lookup_partition
TOP_CHECKS = signoff-firefinch_dfa xcheck scan-shift-firefinch_dfa check-scan-clocks-firefinch_dfa \
  cell-report-firefinch_dfa flat-timing-firefinch_dfa partition-ports-firefinch_dfa hold-buffers-firefinch_dfa \
  check-views-firefinch_dfa
SIGNOFF_CHECKS = $(PARTITION_CHECKS) $(TOP_CHECKS)

check-floorplan-placed-lookup_partition:
	openroad -python -exit scripts/check_floorplan.py --db $(PARTITION_RESULTS)/3_place.odb \
	  --config flow/lookup_partition/config.mk

signoff:
	$(MAKE) place-lookup_partition
	$(MAKE) final-lookup_partition
	$(MAKE) abstract-lookup_partition
	$(MAKE) abstract-firefinch_dfa
	mkdir -p build/signoff
	rm -f build/signoff/partition_checks.log build/signoff/partition_checks.rc
	( $(MAKE) -k $(PARTITION_CHECKS) > build/signoff/partition_checks.log 2>&1; \
	  echo $$? > build/signoff/partition_checks.rc ) & \
	top=0; { $(MAKE) place-firefinch_dfa && $(MAKE) route-firefinch_dfa && \
	  $(MAKE) final-firefinch_dfa && $(MAKE) handoff-firefinch_dfa; } || top=1; \
	wait; cat build/signoff/partition_checks.log; \
	checks=0; $(MAKE) -k $(TOP_CHECKS) || checks=1; \
	test "$$(cat build/signoff/partition_checks.rc)" = 0 || { echo "signoff: a partition check failed"; checks=1; }; \
	test $$top = 0 || echo "signoff: the top's build failed"; \
	verdicts=0; for level in lookup_partition firefinch_dfa; do \
	  verdict=$$($(PYTHON) -c "import json; print(json.load(open('build/signoff/$$level/report.json'))['verdict'])" 2>/dev/null); \
	  echo "signoff: $$level SIGNOFF $${verdict:-missing}"; test "$$verdict" = PASS || verdicts=1; \
	done; \
	test $$top = 0 && test $$checks = 0 && test $$verdicts = 0
	@echo "signoff: every level built, SIGNOFF PASS at both levels, and every check passed"

# Hand-off views of both levels from their final databases, and their checks
.PHONY: handoff
handoff:
	$(MAKE) handoff-firefinch_dfa
	$(MAKE) check-views-firefinch_dfa

# The top's sign-off runs alone, on twelve cores
signoff-firefinch_dfa:
	signoff run signoff/firefinch_dfa.toml -j 12 --out build/signoff/firefinch_dfa
