# Becard-AFC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
SLICE_DIR := $(BUILD)/afc_slice
TOP_DIR := $(BUILD)/afc

# Source lists, read from the design descriptions
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
SLICE_RTL := $(call design_field,designs/afc_slice.json,files)
TOP_RTL := $(call design_field,designs/afc.json,files)

# Slow-corner Liberty in three thresholds, and the SRAM's typical view last
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SLOW := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
LIBERTY_SRAM := $(ASAP7_LIB)/fakeram_256x128.lib

# Skip a stage whose inputs hash as at its last good run. $(1) is the stamp, $(2)
# the input files, $(3) further text (settings, tool versions). Leaves the hash in h.
define skip_if_fresh
h=$$( { echo '$(2) $(3)'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
if [ -f $(1) ] && [ "$$(cat $(1))" = "$$h" ]; then echo "$@: inputs unchanged, skipped"; exit 0; fi
endef

comma := ,

# Synthesis and equivalence rules
include tools/tools.mk

# Physical flow, when present
-include flow/flow.mk

# Bench patches, and spares and hold repair on the routed layouts
-include flow/eco.mk

# Own checks: scan shift through every chain, four-state reset
-include scripts/checks.mk

# Own check: flat timing of the top with every slice
-include scripts/flat_timing.mk

# Own check: the top's hand-off views against its layout
-include scripts/check_views.mk

# Own check: spare cell coverage of the final layouts
-include scripts/spares.mk

# Costs of the routed layouts
-include scripts/measure.mk

# Cells of the synthesized netlists by unit
-include scripts/count_units.mk

.PHONY: help sim bench model early ci signoff check-floorplan check-slvt

help:
	@echo "targets: sim bench model synth-slice synth-top eq-slice eq-top early ci signoff"
	@echo "modes of the constraints: AFC_MODE=func, shift, bist, or flow (default)"

# Sign-off bench, coverage and mutant checks on the RTL of both levels
BENCH_CHECKS := lock,design,bench,coverage,mutants
bench:
	@status=0; \
	signoff run signoff/afc_slice.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/afc_slice.bench || status=1; \
	signoff run signoff/afc.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/afc.bench || status=1; \
	exit $$status

# Protocol models, outside CI
model:
	$(MAKE) -C murphi

# Hand-applied probes of the top's surviving mutants and of the bench's beat
# count check, outside CI: each probe builds the bench once (about 12 minutes
# on two cores), PROBE_JOBS at a time.
PROBE_JOBS ?= 4
.PHONY: mutant-probes
mutant-probes:
	tests/cases/mutants/probes.py $(BUILD)/mutant_probes --jobs $(PROBE_JOBS)

# Constraints and taps before routing. The slice is judged on its placed design
# once the flow provides one, the top on its synthesized netlist.
SLICE_EARLY ?= $(SLICE_DIR)/synth/afc_slice.v
early: synth-slice synth-top
	signoff run signoff/afc_slice.toml --early $(SLICE_EARLY) --out $(BUILD)/signoff/afc_slice.early
	signoff run signoff/afc.toml --early $(TOP_DIR)/synth/afc.v --out $(BUILD)/signoff/afc.early

# Floorplan and scan targets of the placed slice
check-floorplan: scripts/check_floorplan
	scripts/check_floorplan

# SLVT share of each level's final netlist, as the sign-off run wrote it. With
# every level within the limit, the block is too.
check-slvt:
	scripts/check_slvt.tcl $(BUILD)/signoff/afc_slice/layout/final.v $(BUILD)/signoff/afc/layout/final.v

# Landing checks, in three lanes side by side, each with 5 of the machine's 15
# cores. A lane runs its steps in turn, and those joined by + side by side.
# Every step runs, and the target fails if any step failed or is not provided
# yet. Each step's log is printed when it ends. The top's bench is the locked
# bench with the bench patches: the patched copy is made before the lanes
# start, and only lane 3 synthesizes, so that no two lanes build one target at
# once. Lane 3 also runs the locked bench, unpatched, on the RTL.
CI_LANE_1 := mutants-top
CI_LANE_2 := bench-top bench-slice
CI_LANE_3 := synth-slice synth-top early-top place-slice eq-slice-placed early-slice check-floorplan+scan-shift-slice \
  reset-xcheck+flat-timing-selftest checks-selftest mutants-slice bench-eco-locked
CI_STEPS := $(subst +, ,$(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3))
CI_LOGS ?= $(BUILD)/ci

# Cores of each sign-off run in CI. A run builds each bench model on up to 4
# cores, and starts another build while one of its cores is free, so at 5
# cores the bench and coverage models build together.
CI_CORES_MUTANTS_TOP ?= 5
CI_CORES_BENCH_TOP ?= 5
CI_CORES_MUTANTS_SLICE ?= 5
CI_CORES_BENCH_SLICE ?= 5
CI_CORES_EARLY ?= 5

.PHONY: bench-slice bench-top bench-eco-locked mutants-slice mutants-top early-slice early-top
bench-slice:
	signoff run signoff/afc_slice.toml --only lock,design,bench,coverage -j $(CI_CORES_BENCH_SLICE) \
	  --out $(BUILD)/signoff/afc_slice.bench

bench-top: eco-src
	signoff run signoff/eco/afc.toml --only lock,design,bench,coverage -j $(CI_CORES_BENCH_TOP) \
	  --out $(BUILD)/signoff/afc.bench

# The released bench and reference model, as locked, on the patched RTL
bench-eco-locked: eco-src
	signoff run signoff/eco/afc.toml -D design=afc_eco_locked_bench --only lock,design,bench \
	  -j $(CI_CORES_BENCH_TOP) --out $(BUILD)/signoff/afc.bench_locked

mutants-slice:
	signoff run signoff/afc_slice.toml --only mutants -j $(CI_CORES_MUTANTS_SLICE) --out $(BUILD)/signoff/afc_slice.mutants

mutants-top: eco-src
	signoff run signoff/eco/afc.toml --only mutants -j $(CI_CORES_MUTANTS_TOP) --out $(BUILD)/signoff/afc.mutants

early-slice: synth-slice place-slice
	signoff run signoff/afc_slice.toml --early $(SLICE_EARLY) -j $(CI_CORES_EARLY) --out $(BUILD)/signoff/afc_slice.early

early-top: synth-top
	signoff run signoff/eco/afc.toml --early $(TOP_DIR)/synth/afc.v -j $(CI_CORES_EARLY) --out $(BUILD)/signoff/afc.early

ci: eco-src
	@MAKE="$(MAKE)" scripts/ci_lanes $(CI_LOGS) "$(CI_LANE_1)" "$(CI_LANE_2)" "$(CI_LANE_3)"

# Both levels built from the RTL, each routed layout given spares and hold
# repair on the sign-off's parasitics, the whole sign-off of both final levels,
# slice first, and the project's own checks on them. The placed layouts, which
# the spares stage keeps, hold the floorplan's targets. Every step runs, and
# the target fails if one failed.
SIGNOFF_STEPS := signoff-eco-slice signoff-eco-top check-slvt check-floorplan check-floorplan-top \
  check-spares-slice check-spares-top scan-shift-eco reset-xcheck-eco reset-xcheck-eco-final \
  flat-timing-eco
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "=== signoff: FAIL:$$failed"; exit 1; fi; \
	echo "=== signoff: PASS"

# The block's GDS drawn up to M3, the picture at the head of the README
picture-block: gds-top
	@mkdir -p $(TOP_LAYOUT)/logs
	klayout -zz -r flow/lib/gds_picture.py -rd gds=$(TOP_LAYOUT)/afc.gds -rd out=$(TOP_LAYOUT)/block.png \
	  -rd width=2400 -rd height=360 -rd top_layer=40 > $(TOP_LAYOUT)/logs/block_picture.log 2>&1 \
	  || { tail -20 $(TOP_LAYOUT)/logs/block_picture.log; echo "$@: drawing failed"; exit 1; }
	convert $(TOP_LAYOUT)/block.png -resize 1600x -colors 32 runs/afc_block.png

# The same picture of the final block, after its spares and hold repair
.PHONY: picture-eco-block
picture-eco-block: gds-eco-top
	@mkdir -p $(ECO_TOP_PNR)/logs
	klayout -zz -r flow/lib/gds_picture.py -rd gds=$(ECO_TOP_LAYOUT)/afc.gds -rd out=$(ECO_TOP_LAYOUT)/block.png \
	  -rd width=2400 -rd height=360 -rd top_layer=40 > $(ECO_TOP_PNR)/logs/block_picture.log 2>&1 \
	  || { tail -20 $(ECO_TOP_PNR)/logs/block_picture.log; echo "$@: drawing failed"; exit 1; }
	convert $(ECO_TOP_LAYOUT)/block.png -resize 1600x -colors 32 runs/afc_block.png

.PHONY: picture-block signoff-slice signoff-top scan-shift-final reset-xcheck-final signoff-eco-slice \
  signoff-eco-top scan-shift-eco reset-xcheck-eco reset-xcheck-eco-final flat-timing-eco measure-eco
# Options of the whole runs, for the release SIGNOFF_FLAGS="--release -j 10"
SIGNOFF_FLAGS ?=
signoff-slice: gds-slice views-slice
	signoff run signoff/afc_slice.toml $(SIGNOFF_FLAGS)

signoff-top: handoff-top
	signoff run signoff/afc.toml $(SIGNOFF_FLAGS)

signoff-eco-slice: gds-eco-slice views-eco-slice
	signoff run signoff/eco/afc_slice.toml $(SIGNOFF_FLAGS)

signoff-eco-top: handoff-eco-top eco-src
	signoff run signoff/eco/afc.toml $(SIGNOFF_FLAGS)

# Scan shift, four-state reset and flat timing of the ECO'd levels
scan-shift-eco: handoff-eco-top
	scripts/scan_shift afc_slice $(CHECKS_DIR)/eco_slice_scan $(ECO_SLICE_LAYOUT)/afc_slice.v
	scripts/scan_shift --design designs/afc_eco.json afc $(CHECKS_DIR)/eco_scan $(ECO_TOP_LAYOUT)/afc.v \
	  $(ECO_SLICE_LAYOUT)/afc_slice.v

reset-xcheck-eco: synth-top synth-slice
	scripts/reset_xcheck $(CHECKS_DIR)/eco_reset --design designs/afc_eco.json \
	  --netlist $(TOP_DIR)/synth/afc.v $(SLICE_DIR)/synth/afc_slice.v

reset-xcheck-eco-final: handoff-eco-top
	scripts/reset_xcheck $(CHECKS_DIR)/eco_reset_final --design designs/afc_eco.json \
	  --netlist $(ECO_TOP_LAYOUT)/afc.v $(ECO_SLICE_LAYOUT)/afc_slice.v

flat-timing-eco: handoff-eco-top
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_timing_eco \
	  FLAT_SUMMARY=$(BUILD)/checks/flat_timing_eco/summary.txt \
	  FLAT_TOP_NETLIST=$(ECO_TOP_LAYOUT)/afc.v FLAT_TOP_SPEF=$(ECO_TOP_LAYOUT)/afc.spef \
	  FLAT_SLICE_NETLIST=$(ECO_SLICE_LAYOUT)/afc_slice.v FLAT_SLICE_SPEF=$(ECO_SLICE_LAYOUT)/afc_slice.spef

# Costs of the ECO'd layouts, after their whole sign-off runs
measure-eco:
	$(MAKE) --no-print-directory measure MEASURE_TOP_LAYOUT=$(ECO_TOP_LAYOUT) MEASURE_SLICE_LAYOUT=$(ECO_SLICE_LAYOUT) \
	  MEASURE_DIR=$(BUILD)/measure_eco

# Scan shift through the final netlists of both levels
scan-shift-final: handoff-top
	$(MAKE) --no-print-directory scan-shift SCAN_SLICE_NETLIST=$(SLICE_LAYOUT)/afc_slice.v SCAN_TOP_NETLIST=$(TOP_LAYOUT)/afc.v

# Four-state reset of the final netlists of both levels, with their clock
# trees, hold buffers and scan chains
reset-xcheck-final: handoff-top
	scripts/reset_xcheck $(CHECKS_DIR)/afc_reset_final --netlist $(TOP_LAYOUT)/afc.v $(SLICE_LAYOUT)/afc_slice.v
