# Tool commands for synthesis, equivalence and simulation

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
PNR := laypnr
export AFC_ROUTER_OPTIONS := tools/router.tcl
export AFC_VIEW_OPTIONS := tools/views.tcl
export AFC_LIBERTY := $(LIBERTY_SLOW)
export AFC_SRAM_LIBERTY := $(LIBERTY_SRAM)

.PHONY: synth-slice synth-top eq-slice eq-top eq-slice-placed sim tools-check

# Synthesize one level. $(1) top, $(2) folder, $(3) constraints, $(4) black boxes
# or -, $(5) sources. Cell counts go to cells.txt.
define synthesis
@mkdir -p $(2)
@$(call skip_if_fresh,$(2)/stamp,tools/synth.tcl $(3) $(5),$(SYNTH_VERSION) $(4) $(LIBERTY_SLOW) $(LIBERTY_SRAM)); \
echo "$@: synthesizing $(1)"; \
rm -f $(2)/stamp; \
gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; echo "$@: synthesis failed"; exit 1; }; \
grep -E 'FLOW-040|PROOF-001|^synth: ' $(2)/synth.log; \
echo "$$h" > $(2)/stamp
endef

synth-slice:
	$(call synthesis,afc_slice,$(SLICE_DIR)/synth,constraints/afc_slice.sdc,-,$(SLICE_RTL))

synth-top:
	$(call synthesis,afc,$(TOP_DIR)/synth,constraints/afc.sdc,afc_slice,$(TOP_RTL))

# Prove a netlist equal to the RTL, with the level's synthesis stages as hints.
# $(1) top, $(2) netlist, $(3) folder, $(4) clocks, $(5) black boxes, $(6) sources.
define equivalence
@$(call skip_if_fresh,$(3)/stamp,tools/equiv.sh $(2) $(6),$(EQUIV_VERSION) $(4) $(5)); \
tools/equiv.sh $(1) $(2) $(3) $(BUILD)/$(1)/synth/stages $(4) '$(5)' $(6) && echo "$$h" > $(3)/stamp
endef

eq-slice: synth-slice
	$(call equivalence,afc_slice,$(SLICE_DIR)/synth/afc_slice.v,$(SLICE_DIR)/eq,clk,,$(SLICE_RTL))

eq-top: synth-top
	$(call equivalence,afc,$(TOP_DIR)/synth/afc.v,$(TOP_DIR)/eq,clk$(comma)tck,afc_slice,$(TOP_RTL))

# The netlist that the flow placed, which the flow names in SLICE_PLACED_NETLIST
eq-slice-placed: place-slice
	@test -n "$(SLICE_PLACED_NETLIST)" || { echo "$@: the flow names no SLICE_PLACED_NETLIST"; exit 1; }
	$(call equivalence,afc_slice,$(SLICE_PLACED_NETLIST),$(SLICE_DIR)/eq_placed,clk,,$(SLICE_RTL))

# Run the top's bench in the simulator, every run or those in SIM_RUNS.
# Registers start at 0: started at x, the simulator carries x through the ID
# pool's reservation logic and its assertions fire in every run, where the
# sign-off's bench, which starts registers at random values, passes.
SIM_RUNS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/afc.json"))["bench"]["plusargs"]))')
sim:
	@mkdir -p $(TOP_DIR)/sim
	@python3 -c 'import json; d = json.load(open("designs/afc.json")); \
	  print("\n".join(d["files"] + [f for f in d["bench"]["files"] if f not in d["files"]]))' > $(TOP_DIR)/sim/files.f
	@ls tb/models/*.v >> $(TOP_DIR)/sim/files.f
	@for args in $(SIM_RUNS); do \
	  echo "sim: $$args"; \
	  poppy sim -f $(TOP_DIR)/sim/files.f --top afc_tb --timescale 1ns/1ps --threads 2 --x-initial 0 $$args \
	    > $(TOP_DIR)/sim/run.log 2>&1 || { tail -20 $(TOP_DIR)/sim/run.log; echo "sim: $$args failed"; exit 1; }; \
	  grep -E 'BENCH (PASS|FAIL)|FIGURE' $(TOP_DIR)/sim/run.log; \
	done

# Check that every tool named here is installed
tools-check:
	@status=0; \
	for tool in gatesyn eqcheck poppy laypnr; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; status=1; }; \
	done; \
	exit $$status

# Prove the rtl check's undecided registers one by one against the RTL, from the
# synthesized netlists, register records and sign-off points under EQ_POINTS_BUILD
EQ_POINTS_BUILD ?= $(BUILD)
.PHONY: eq-points-slice eq-points-top
eq-points-slice eq-points-top: eq-points-%:
	tools/eq_points.sh $* $(EQ_POINTS_BUILD) $(BUILD)/eq_points/$*
