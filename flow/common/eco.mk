# ECO stage targets

ECO_LOGS = $(PARTITION_WORK)/logs/asap7/lookup_partition/base
ECO_HOLD_BUFFERS ?= 20
ECO_SLACK_TOLERANCE ?= 1.0

.PHONY: eco-route-lookup_partition eco-hold-lookup_partition eco-check-lookup_partition

# Parasitics and the router's own check of the routed partition, once for each routed database
$(PARTITION_RESULTS)/5_2_route_eco.spef: $(PARTITION_RESULTS)/5_2_route.odb
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract
	grep -q "^eco: wrote .*5_2_route_eco.spef" $(ECO_LOGS)/5_4_eco_extract.log

# Route the partition again through the ECO stage, unchanged or with ECO_HOLD_BUFFERS hold buffers
eco-route-lookup_partition eco-hold-lookup_partition: eco-%-lookup_partition: $(PARTITION_RESULTS)/5_2_route_eco.spef
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_STEP=$* \
	  ECO_HOLD_BUFFERS=$(ECO_HOLD_BUFFERS) ECO_PRE_ROUTE_TCL=$(CURDIR)/flow/lookup_partition/keepouts.tcl
	grep -q "^eco: wrote 5_3_fillcell.odb" $(ECO_LOGS)/5_4_eco.log
	$(PARTITION_FLOW) do-5_route do-5_route.sdc
	grep "^eco:" $(ECO_LOGS)/5_4_eco.log

# Unchanged partition through the ECO stage and the final report, against the final report before
eco-check-lookup_partition: $(PARTITION_RESULTS)/5_2_route_eco.spef
	cp $(PARTITION_REPORTS)/6_final_slack.rpt $(PARTITION_REPORTS)/6_final_slack_before_eco.rpt
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_STEP=route \
	  ECO_PRE_ROUTE_TCL=$(CURDIR)/flow/lookup_partition/keepouts.tcl
	grep -q "^eco: wrote 5_3_fillcell.odb" $(ECO_LOGS)/5_4_eco.log
	$(PARTITION_FLOW) do-5_route do-5_route.sdc do-finish
	awk -v tolerance=$(ECO_SLACK_TOLERANCE) '$$1 == "final" && $$4 == "wns" { key = $$2 " " $$3 } \
	  FNR == NR && key != "" { before[key] = $$5; expected++; key = ""; next } \
	  key != "" { found++; shift = $$5 - before[key]; \
	    printf "eco: %s wns %s ps before, %s ps after\n", key, before[key], $$5; \
	    if (!(key in before) || shift > tolerance || -shift > tolerance) failed = 1; key = "" } \
	  END { if (expected == 0 || found != expected) failed = 1; \
	    if (failed) print "eco: final slack moved by more than " tolerance " ps, or a figure is missing"; exit failed }' \
	  $(PARTITION_REPORTS)/6_final_slack_before_eco.rpt $(PARTITION_REPORTS)/6_final_slack.rpt
