# Flat timing of the top with every slice

FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_SUMMARY ?= $(BUILD)/checks/flat_timing/summary.txt
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow typical fast
FLAT_UNANNOTATED_MAX ?= 5

# The final netlists and parasitics of both levels
FLAT_TOP_NETLIST ?= $(TOP_DIR)/layout/afc.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/layout/afc.spef
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/layout/afc_slice.v
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/layout/afc_slice.spef
FLAT_DESIGN = AFC_FLAT_TOP=afc AFC_FLAT_BLOCK=afc_slice AFC_FLAT_BLOCKS=8 \
  AFC_FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) AFC_FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  AFC_FLAT_BLOCK_NETLIST=$(FLAT_SLICE_NETLIST) AFC_FLAT_BLOCK_SPEF=$(FLAT_SLICE_SPEF) \
  AFC_FLAT_SDC=constraints/afc.sdc AFC_FLAT_BLOCK_SDC=constraints/afc_slice.sdc \
  AFC_FLAT_BUS="dsp_* ret_* rcr_* req_* dcr_*" AFC_FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX)

.PHONY: flat-timing flat-timing-selftest

# Time every mode and corner, each in a session of its own: the slice alone
# first, whose hold slacks the flat run compares with, then the top with every
# slice. Every run goes ahead, and the target fails if one failed.
flat-timing:
	@rm -rf $(FLAT_DIR)/runs
	@mkdir -p $(dir $(FLAT_SUMMARY))
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    run=$(FLAT_DIR)/runs/$$mode/$$corner; \
	    mkdir -p $$run/alone $$run/flat; \
	    echo "$@: $$mode $$corner, slice alone"; \
	    AFC_FLAT_ROLE=alone AFC_MODE=$$mode AFC_CORNER=$$corner AFC_FLAT_OUT=$$run/alone $(FLAT_DESIGN) \
	      $(PNR) -exit scripts/flat_timing.tcl > $$run/alone/run.log 2>&1 || status=1; \
	    grep -E '^flat: (FAIL|pass|fail)' $$run/alone/run.log || tail -5 $$run/alone/run.log; \
	    echo "$@: $$mode $$corner, flat"; \
	    AFC_FLAT_ROLE=flat AFC_MODE=$$mode AFC_CORNER=$$corner AFC_FLAT_OUT=$$run/flat \
	      AFC_FLAT_ALONE=$$run/alone/endpoints_min.txt $(FLAT_DESIGN) \
	      $(PNR) -exit scripts/flat_timing.tcl > $$run/flat/run.log 2>&1 || status=1; \
	    grep -E '^flat: (FAIL|pass|fail|setup|worst)' $$run/flat/run.log || tail -5 $$run/flat/run.log; \
	  done; \
	done; \
	AFC_FLAT_ROLE=summary AFC_FLAT_OUT=$(FLAT_DIR)/runs AFC_FLAT_SUMMARY=$(FLAT_SUMMARY) \
	  AFC_FLAT_INPUTS="$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)" \
	  AFC_FLAT_RUNS="$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode) $(corner)))" \
	  tclsh scripts/flat_timing.tcl || status=1; \
	exit $$status

# The check on a small two-level design, with good and bad inputs
flat-timing-selftest:
	PNR="$(PNR)" tests/cases/flat_timing/run_selftest.sh $(FLAT_DIR)/selftest
