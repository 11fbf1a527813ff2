# Hand-off view checks

VIEWS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
VIEWS_HOME := $(abspath $(dir $(VIEWS_MAKEFILE))/../..)
VIEWS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
VIEWS_PYTHON ?= python3
VIEWS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CHECK = $(VIEWS_PYTHON) $(VIEWS_HOME)/scripts/check_views.py

# Views and the layout they came from
VIEWS_TOP = firefinch_dfa
VIEWS_PARTITION = lookup_partition
VIEWS_DIR ?= $(VIEWS_HOME)/build/handoff/$(VIEWS_TOP)
VIEWS_TOP_RESULTS ?= $(VIEWS_HOME)/build/topflow/results/asap7/$(VIEWS_TOP)/base
VIEWS_DB ?= $(VIEWS_TOP_RESULTS)/6_final.odb
VIEWS_PARTITION_RESULTS ?= $(VIEWS_HOME)/build/flow/results/asap7/$(VIEWS_PARTITION)/base
VIEWS_PARTITION_DB ?= $(VIEWS_PARTITION_RESULTS)/6_final.odb
VIEWS_CONSTRAINTS ?= $(VIEWS_HOME)/constraints
VIEWS_PIN_ORDER ?= $(VIEWS_HOME)/flow/$(VIEWS_TOP)/pin_order.txt
VIEWS_POWER_SOURCES ?= $(VIEWS_HOME)/flow/$(VIEWS_TOP)/power_sources.toml
VIEWS_LAYER_MAP ?= $(VIEWS_FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEWS_KIT_LIBERTY ?= $(VIEWS_FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_OUT ?= $(VIEWS_HOME)/build/viewcheck

VIEWS_LEF ?= $(VIEWS_DIR)/$(VIEWS_TOP).lef
VIEWS_GDS ?= $(VIEWS_DIR)/$(VIEWS_TOP).gds
VIEWS_NETLIST ?= $(VIEWS_DIR)/$(VIEWS_TOP).v
VIEWS_SPEF ?= $(VIEWS_DIR)/$(VIEWS_TOP).spef
VIEWS_MODEL_SDC ?= $(VIEWS_DIR)/$(VIEWS_TOP)_model.sdc
VIEWS_LIBERTY ?= $(foreach corner,slow fast typical,$(corner):$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).lib)
VIEWS_PARTITION_DIR ?= $(VIEWS_DIR)/$(VIEWS_PARTITION)
VIEWS_PARTITION_LEF ?= $(VIEWS_PARTITION_DIR)/$(VIEWS_PARTITION).lef
VIEWS_PARTITION_NETLIST ?= $(VIEWS_PARTITION_DIR)/$(VIEWS_PARTITION).v
VIEWS_PARTITION_SPEF ?= $(VIEWS_PARTITION_DIR)/$(VIEWS_PARTITION).spef
VIEWS_PARTITION_SDC ?= $(VIEWS_PARTITION_DIR)/$(VIEWS_PARTITION)_func.sdc
VIEWS_PARTITION_LIBERTY ?= $(foreach corner,slow fast typical,$(corner):$(VIEWS_PARTITION_DIR)/$(VIEWS_PARTITION)_$(corner).lib)

# Sampled ports and corners of the timing check
# The check adds, for each clock and level, the inputs with the largest setup and hold
# figures and the output with the latest clock to output.
VIEWS_CORNERS ?= slow fast typical
VIEWS_INPUTS ?= s_axis_tvalid m_axis_tready
VIEWS_OUTPUTS ?= s_axis_tready m_axis_tvalid
VIEWS_PARTITION_INPUTS ?= fill_data[32] done_credit
VIEWS_MACROS = fakeram7_256x256 fakeram_256x64 fakeram7_128x64
VIEWS_PARTITION_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64

VIEWS_CHECKS = files lef gds liberty timing spef sdc

.PHONY: check-views-firefinch_dfa check-views-faults-firefinch_dfa $(addprefix check-views-,$(VIEWS_CHECKS))

# Run a check into its log, then show the log
define views_run
	mkdir -p $(VIEWS_OUT)
	$(1) > $(VIEWS_OUT)/$(2).log 2>&1; status=$$?; cat $(VIEWS_OUT)/$(2).log; exit $$status
endef

check-views-files:
	$(call views_run,$(VIEWS_CHECK) files --dir $(VIEWS_DIR) --top $(VIEWS_TOP) --partition $(VIEWS_PARTITION),files)

# Both levels' LEF against their routed databases
check-views-lef:
	$(call views_run,{ $(VIEWS_CHECK) lef --lef $(VIEWS_LEF) --db $(VIEWS_DB) --pin-order $(VIEWS_PIN_ORDER) \
	    --power-sources $(VIEWS_POWER_SOURCES) --work $(VIEWS_OUT)/lef; top=$$?; \
	  $(VIEWS_CHECK) lef --lef $(VIEWS_PARTITION_LEF) --db $(VIEWS_PARTITION_DB) --work $(VIEWS_OUT)/lef \
	    && test $$top -eq 0; },lef)

check-views-gds:
	$(call views_run,$(VIEWS_KLAYOUT_PYTHON) $(VIEWS_HOME)/scripts/check_views.py gds --gds $(VIEWS_GDS) \
	  --db $(VIEWS_DB) --layer-map $(VIEWS_LAYER_MAP) --partition $(VIEWS_PARTITION) --work $(VIEWS_OUT)/gds,gds)

# Both levels' Liberty against their netlists
check-views-liberty:
	$(call views_run,{ $(VIEWS_CHECK) liberty $(addprefix --liberty ,$(VIEWS_LIBERTY)) --netlist $(VIEWS_NETLIST) \
	    --module $(VIEWS_TOP) --sdc $(VIEWS_MODEL_SDC) --kit-liberty $(VIEWS_KIT_LIBERTY); top=$$?; \
	  $(VIEWS_CHECK) liberty $(addprefix --liberty ,$(VIEWS_PARTITION_LIBERTY)) --netlist $(VIEWS_PARTITION_NETLIST) \
	    --module $(VIEWS_PARTITION) --sdc $(VIEWS_PARTITION_SDC) --kit-liberty $(VIEWS_KIT_LIBERTY) && test $$top -eq 0; },liberty)

# Both levels' Liberty against sta on their netlists and SPEF, one corner a session
check-views-timing:
	$(call views_run,{ $(VIEWS_CHECK) timing $(addprefix --liberty ,$(VIEWS_LIBERTY)) \
	    $(addprefix --partition-liberty ,$(VIEWS_PARTITION_LIBERTY)) --netlist $(VIEWS_NETLIST) --spef $(VIEWS_SPEF) \
	    --module $(VIEWS_TOP) --sdc $(VIEWS_DIR)/$(VIEWS_TOP)_func.sdc --flow-home $(VIEWS_FLOW_HOME) --macros $(VIEWS_MACROS) \
	    --corners $(VIEWS_CORNERS) --inputs $(VIEWS_INPUTS) --outputs $(VIEWS_OUTPUTS) --work $(VIEWS_OUT)/timing; top=$$?; \
	  $(VIEWS_CHECK) timing $(addprefix --liberty ,$(VIEWS_PARTITION_LIBERTY)) --netlist $(VIEWS_PARTITION_NETLIST) \
	    --spef $(VIEWS_PARTITION_SPEF) --module $(VIEWS_PARTITION) --sdc $(VIEWS_PARTITION_SDC) \
	    --flow-home $(VIEWS_FLOW_HOME) --macros $(VIEWS_PARTITION_MACROS) --corners $(VIEWS_CORNERS) \
	    --inputs $(foreach input,$(VIEWS_PARTITION_INPUTS),'$(input)') --work $(VIEWS_OUT)/timing_$(VIEWS_PARTITION) && test $$top -eq 0; },timing)

# Both levels' SPEF against their netlists
check-views-spef:
	$(call views_run,{ $(VIEWS_CHECK) spef --spef $(VIEWS_SPEF) --netlist $(VIEWS_NETLIST) --module $(VIEWS_TOP); top=$$?; \
	  $(VIEWS_CHECK) spef --spef $(VIEWS_PARTITION_SPEF) --netlist $(VIEWS_PARTITION_NETLIST) \
	    --module $(VIEWS_PARTITION) && test $$top -eq 0; },spef)

check-views-sdc:
	$(call views_run,$(VIEWS_CHECK) sdc --dir $(VIEWS_DIR) --constraints $(VIEWS_CONSTRAINTS) --top $(VIEWS_TOP) \
	  --partition $(VIEWS_PARTITION) --netlist $(VIEWS_NETLIST) --partition-netlist $(VIEWS_PARTITION_NETLIST),sdc)

# Every check runs, and the target fails at the end if any failed
check-views-firefinch_dfa:
	mkdir -p $(VIEWS_OUT)
	rm -f $(addprefix $(VIEWS_OUT)/,$(addsuffix .log,$(VIEWS_CHECKS)))
	status=0; for check in $(VIEWS_CHECKS); do \
	  $(MAKE) -f $(VIEWS_MAKEFILE) --no-print-directory check-views-$$check || status=1; \
	done; \
	echo "views: results for $(VIEWS_DIR)"; \
	for check in $(VIEWS_CHECKS); do \
	  grep -h "^views: .*: \(PASS\|FAIL\)" $(VIEWS_OUT)/$$check.log || { echo "views: $$check: FAIL: no result"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "views: every check passed" || { echo "views: FAIL"; exit 1; }

# Every check must fail on a damaged copy of its view
VIEWS_FAULTS = $(VIEWS_OUT)/faults

define views_must_fail
	$(MAKE) -f $(VIEWS_MAKEFILE) --no-print-directory check-views-$(1) $(2) VIEWS_OUT=$(VIEWS_FAULTS)/$(1) \
	  > $(VIEWS_FAULTS)/$(1).log 2>&1; status=$$?; \
	grep "^views: .*\(mismatch\|FAIL\)" $(VIEWS_FAULTS)/$(1).log | head -n 4; \
	if [ $$status -eq 0 ] || ! grep -q "^views: .*FAIL" $(VIEWS_FAULTS)/$(1).log \
	  || ! grep -q "^views: .*$(3)" $(VIEWS_FAULTS)/$(1).log; then \
	  echo "views faults: the damaged $(1) view was not caught"; exit 1; \
	fi; \
	echo "views faults: the damaged $(1) view failed its check"
endef

check-views-faults-firefinch_dfa:
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)
	$(VIEWS_CHECK) damage files --source $(VIEWS_DIR) --out $(VIEWS_FAULTS)/files/views --drop $(VIEWS_TOP)_fast.lib
	$(call views_must_fail,files,VIEWS_DIR=$(VIEWS_FAULTS)/files/views,$(VIEWS_TOP)_fast.lib is missing)
	$(VIEWS_CHECK) damage lef --source $(VIEWS_LEF) --out $(VIEWS_FAULTS)/lef/$(VIEWS_TOP).lef --pin clk
	$(call views_must_fail,lef,VIEWS_LEF=$(VIEWS_FAULTS)/lef/$(VIEWS_TOP).lef,mismatch: clk shapes)
	$(VIEWS_KLAYOUT_PYTHON) $(VIEWS_HOME)/scripts/check_views.py damage gds --source $(VIEWS_GDS) \
	  --out $(VIEWS_FAULTS)/gds/$(VIEWS_TOP).gds --cell $(VIEWS_PARTITION)
	$(call views_must_fail,gds,VIEWS_GDS=$(VIEWS_FAULTS)/gds/$(VIEWS_TOP).gds,mismatch: $(VIEWS_PARTITION) is empty)
	$(VIEWS_CHECK) damage liberty --source $(VIEWS_DIR)/$(VIEWS_TOP)_slow.lib \
	  --out $(VIEWS_FAULTS)/liberty/$(VIEWS_TOP)_slow.lib --pin m_axis_tready
	$(call views_must_fail,liberty,'VIEWS_LIBERTY=slow:$(VIEWS_FAULTS)/liberty/$(VIEWS_TOP)_slow.lib \
	  fast:$(VIEWS_DIR)/$(VIEWS_TOP)_fast.lib typical:$(VIEWS_DIR)/$(VIEWS_TOP)_typical.lib',port m_axis_tready of the netlist)
	$(VIEWS_CHECK) damage timing --source $(VIEWS_DIR)/$(VIEWS_TOP)_slow.lib \
	  --out $(VIEWS_FAULTS)/timing/$(VIEWS_TOP)_slow.lib --pin s_axis_tvalid
	$(call views_must_fail,timing,VIEWS_CORNERS=slow 'VIEWS_LIBERTY=slow:$(VIEWS_FAULTS)/timing/$(VIEWS_TOP)_slow.lib',s_axis_tvalid setup_rising rise at 5 differs)
	$(VIEWS_CHECK) damage timing --source $(VIEWS_PARTITION_DIR)/$(VIEWS_PARTITION)_slow.lib \
	  --out $(VIEWS_FAULTS)/timing_$(VIEWS_PARTITION)/$(VIEWS_PARTITION)_slow.lib --pin 'fill_data[32]'
	$(call views_must_fail,timing,VIEWS_CORNERS=slow 'VIEWS_PARTITION_LIBERTY=slow:$(VIEWS_FAULTS)/timing_$(VIEWS_PARTITION)/$(VIEWS_PARTITION)_slow.lib',fill_data\[32\] setup_rising rise at 5 differs)
	$(VIEWS_CHECK) damage spef --source $(VIEWS_SPEF) --out $(VIEWS_FAULTS)/spef/$(VIEWS_TOP).spef
	$(call views_must_fail,spef,VIEWS_SPEF=$(VIEWS_FAULTS)/spef/$(VIEWS_TOP).spef,has no SPEF net)
	$(VIEWS_CHECK) damage sdc --source $(VIEWS_DIR) --out $(VIEWS_FAULTS)/sdc/views --file $(VIEWS_TOP)_model.sdc
	$(call views_must_fail,sdc,VIEWS_DIR=$(VIEWS_FAULTS)/sdc/views,_model.sdc is not)
	@echo "views faults: every damaged view failed its check"
