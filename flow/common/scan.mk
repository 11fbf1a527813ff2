# Scan shift simulation targets

SCAN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_WORK ?= $(SCAN_HOME)/build/scansim
SCAN_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
SCAN_PARTITION_WORK ?= $(SCAN_HOME)/build/flow
SCAN_TOP_WORK ?= $(SCAN_HOME)/build/topflow
SCAN_SHIFT = FLOW_HOME=$(SCAN_FLOW_HOME) python3 $(SCAN_HOME)/scripts/scan_shift.py

SCAN_PARTITION_ARGS = --results $(SCAN_PARTITION_WORK)/results/asap7/lookup_partition/base \
  --config $(SCAN_HOME)/flow/lookup_partition/config.mk --work-home $(SCAN_PARTITION_WORK)

.PHONY: scan-shift-lookup_partition scan-shift-firefinch_dfa scan-shift-faults-lookup_partition

# Shift through the partition's chains from its latest database
scan-shift-lookup_partition:
	$(SCAN_SHIFT) --level lookup_partition $(SCAN_PARTITION_ARGS) --out $(SCAN_WORK)/lookup_partition

# Shift through the top's chains, which pass through the four partitions. The flow lists its
# liberty files without the partition's abstract, because the partition comes from its netlist.
scan-shift-firefinch_dfa:
	$(SCAN_SHIFT) --level firefinch_dfa --results $(SCAN_TOP_WORK)/results/asap7/firefinch_dfa/base \
	  --config $(SCAN_HOME)/flow/firefinch_dfa/config.mk --work-home $(SCAN_TOP_WORK) \
	  --flow-variable TOP_WITHOUT_ABSTRACT=1 \
	  --partition-results $(SCAN_PARTITION_WORK)/results/asap7/lookup_partition/base \
	  --out $(SCAN_WORK)/firefinch_dfa

# Every damaged copy of the partition's netlist must fail
scan-shift-faults-lookup_partition: scan-shift-lookup_partition
	for kind in open crossed enable; do \
	  sh $(SCAN_HOME)/tests/faults/scan_broken_chain.sh $$kind $(SCAN_WORK)/lookup_partition/lookup_partition.v \
	    $(SCAN_WORK)/faults/$$kind.v || exit 1; \
	  $(SCAN_SHIFT) --level lookup_partition $(SCAN_PARTITION_ARGS) --netlist $(SCAN_WORK)/faults/$$kind.v \
	    --out $(SCAN_WORK)/faults/$$kind > $(SCAN_WORK)/faults/$$kind.log 2>&1; status=$$?; \
	  cat $(SCAN_WORK)/faults/$$kind.log; \
	  if [ $$status -eq 0 ] || ! tail -1 $(SCAN_WORK)/faults/$$kind.log | grep -q "^scan: FAIL"; then \
	    echo "scan faults: the $$kind copy was not caught"; exit 1; \
	  fi; \
	done
	@echo "scan faults: every damaged copy failed"
