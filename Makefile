# firefinch-dfa build

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
FLOW_CORES ?= 6

PARTITION_WORK ?= $(CURDIR)/build/flow
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/lookup_partition/base
PARTITION_REPORTS = $(PARTITION_WORK)/reports/asap7/lookup_partition/base
CELL_LIST = $(PARTITION_WORK)/cell_list

PARTITION_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/lookup_partition/config.mk \
  WORK_HOME=$(PARTITION_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(shell grep _ASAP7_ $(CELL_LIST)/dont_use_cells.txt)"

.PHONY: cell-list synth-lookup_partition floorplan-lookup_partition place-lookup_partition \
  check-floorplan-lookup_partition picture-lookup_partition clean-lookup_partition

# cell list
cell-list:
	$(PYTHON) scripts/cell_list.py $(CELL_LIST) --vt LVT RVT SLVT

# partition synthesis
synth-lookup_partition: cell-list
	$(PARTITION_FLOW) synth
	grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ cells$$" $(PARTITION_REPORTS)/synth_stat.txt

# partition floorplan, rebuilt with every new outline
$(PARTITION_WORK)/floorplan.tcl: $(PARTITION_RESULTS)/1_synth.odb flow/lookup_partition/config.mk \
  scripts/floorplan.py scripts/scan_insert.tcl $(wildcard flow/lookup_partition/*.tcl flow/common/*.tcl)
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

clean-lookup_partition:
	rm -rf $(PARTITION_WORK)/results $(PARTITION_WORK)/logs $(PARTITION_WORK)/reports $(PARTITION_WORK)/objects

# top level
-include flow/firefinch_dfa/top.mk

# functional checks
.PHONY: model-test bench xcheck ci early-lookup_partition early-firefinch_dfa signoff

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	signoff run signoff/firefinch_dfa.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci-bench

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
ci: model-test bench xcheck check-floorplan-lookup_partition early-lookup_partition early-firefinch_dfa
	@echo "ci: all checks passed"
