# The bench patches applied to a copy of the locked testbench and reference
# model, and the spares and hold repair stage on the routed layouts of both
# levels

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/read_errors_bench.patch eco/release_1_4_bench.patch

.PHONY: eco-src

# Copy the testbench and reference model, and apply the bench patches in turn
eco-src:
	@$(call skip_if_fresh,$(ECO_SRC)/stamp,$(ECO_PATCHES) $(wildcard tb/*.sv tb/*.f tb/models/*.v) model/afc_model_pkg.sv,); \
	echo "$@: patching a copy of tb and model"; \
	rm -rf $(ECO_SRC); \
	mkdir -p $(ECO_SRC); \
	cp -r tb model $(ECO_SRC)/; \
	for patch in $(ECO_PATCHES); do \
	  echo "$@: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "$@: $$patch does not apply"; exit 1; }; \
	done; \
	echo "$$h" > $(ECO_SRC)/stamp

# The spares and hold repair stage of both levels, each in its own build folder
ECO_SLICE_DIR := $(ECO_DIR)/afc_slice
ECO_SLICE_PNR := $(ECO_SLICE_DIR)/pnr
ECO_SLICE_LAYOUT := $(ECO_SLICE_DIR)/layout
ECO_TOP_DIR := $(ECO_DIR)/afc
ECO_TOP_PNR := $(ECO_TOP_DIR)/pnr
ECO_TOP_LAYOUT := $(ECO_TOP_DIR)/layout
ECO_FLOW := flow/eco/setup.tcl flow/eco/spares.tcl $(LIB_FLOW) $(AFC_ROUTER_OPTIONS) $(AFC_VIEW_OPTIONS)
ECO_SLICE_FLOW := $(ECO_FLOW) flow/afc_slice/setup.tcl flow/afc_slice/route_setup.tcl constraints/afc_slice.sdc
ECO_TOP_FLOW := $(ECO_FLOW) flow/afc/setup.tcl flow/afc/route_setup.tcl flow/afc/corners.tcl flow/afc/ports.tcl \
  constraints/afc.sdc
ECO_SLICE_VIEWS := AFC_SLICE_LEF=$(ECO_SLICE_LAYOUT)/afc_slice.lef AFC_SLICE_LIB=$(ECO_SLICE_LAYOUT)/afc_slice_slow.lib \
  AFC_SLICE_VIEWS=$(ECO_SLICE_LAYOUT)

# Run one ECO stage when the hash of its inputs differs from its stamp. $(1)
# results folder, $(2) layout folder, $(3) stage, $(4) script, $(5) input
# files, $(6) file that the stage leaves, $(7) further settings, $(8) the
# level's scripts and constraints.
define eco_stage
@mkdir -p $(1)/logs
@h=$$( { echo '$(4) $(5) $(7) $(PNR_VERSION) $(AFC_LIBERTY)'; cat $(4) $(5) $(8); } | sha256sum | cut -d' ' -f1 ); \
if [ -f $(1)/$(3).stamp ] && [ "$$(cat $(1)/$(3).stamp)" = "$$h" ] && [ -f $(6) ]; then \
  echo "$@: $(3) inputs unchanged, skipped"; exit 0; fi; \
echo "$@: running $(4)"; \
rm -f $(1)/$(3).stamp; \
start=$$(date +%s); \
AFC_RESULTS=$(1) AFC_LAYOUT=$(2) $(7) $(PNR) -exit $(4) > $(1)/logs/$(3).log 2>&1 \
  || { tail -30 $(1)/logs/$(3).log; echo "$@: $(4) failed"; exit 1; }; \
grep -E '^(stage|eco|final|views):' $(1)/logs/$(3).log | grep -v wrote || true; \
echo "$@: $(3) took $$(( $$(date +%s) - start )) s"; \
echo "$$h" > $(1)/$(3).stamp
endef

# The sign-off's own parasitics of a released layout. $(1) configuration, $(2)
# folder, $(3) the layout's DEF.
define base_parasitics
@h=$$( { echo '$(1) $(3)'; cat $(1) $(3); } | sha256sum | cut -d' ' -f1 ); \
if [ -f $(2)/stamp ] && [ "$$(cat $(2)/stamp)" = "$$h" ] && [ -f $(2)/parasitics/SS.spef ]; then \
  echo "$@: inputs unchanged, skipped"; exit 0; fi; \
signoff run $(1) --only parasitics --out $(2) || exit 1; \
echo "$$h" > $(2)/stamp
endef

# Stream a GDS with the kit's layer map and the cells' layouts merged. $(1)
# folder of the stamps and logs, $(2) DEF, $(3) GDS, $(4) top, $(5) LEFs, $(6)
# GDS of the cells, $(7) further stamps.
define eco_stream
@h=$$( { echo '$(5) $(6)'; cat flow/lib/stream_gds.py $(2) $(7); } | sha256sum | cut -d' ' -f1 ); \
if [ -f $(1)/gds.stamp ] && [ "$$(cat $(1)/gds.stamp)" = "$$h" ] && [ -f $(3) ]; then \
  echo "$@: inputs unchanged, skipped"; exit 0; fi; \
echo "$@: streaming $(3)"; \
rm -f $(1)/gds.stamp $(3); \
klayout -zz -r flow/lib/stream_gds.py -rd design=$(2) -rd out=$(3) -rd top=$(4) -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt \
  -rd lefs="$(5)" -rd cells="$(6)" -rd empty=fakeram_256x128 > $(1)/logs/gds.log 2>&1 && test -s $(3) \
  || { tail -20 $(1)/logs/gds.log; echo "$@: streaming failed"; exit 1; }; \
grep '^gds:' $(1)/logs/gds.log; \
echo "$$h" > $(1)/gds.stamp
endef

.PHONY: base-parasitics-slice base-parasitics-top base-slews-top eco-slice gds-eco-slice views-eco-slice eco-top \
  gds-eco-top views-eco-top handoff-eco-top

base-parasitics-slice: final-slice
	$(call base_parasitics,signoff/afc_slice.toml,$(ECO_SLICE_DIR)/base_signoff,$(SLICE_LAYOUT)/afc_slice.def)

base-parasitics-top: final-top views-slice gds-slice
	$(call base_parasitics,signoff/afc.toml,$(ECO_TOP_DIR)/base_signoff,$(TOP_LAYOUT)/afc.def)

# The sign-off's slew check of the routed top, whose misses the top's stage
# buffers. The check may fail; it must have run, in every mode and corner.
base-slews-top: final-top views-slice gds-slice
	@h=$$( { echo 'signoff/afc.toml'; cat signoff/afc.toml $(TOP_LAYOUT)/afc.def; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(ECO_TOP_DIR)/base_slews/stamp ] && [ "$$(cat $(ECO_TOP_DIR)/base_slews/stamp)" = "$$h" ]; then \
	  echo "$@: inputs unchanged, skipped"; exit 0; fi; \
	signoff run signoff/afc.toml --only electrical -j 6 --out $(ECO_TOP_DIR)/base_slews; \
	flow/eco/slew_pins.py $(ECO_TOP_DIR)/base_slews $(ECO_TOP_DIR)/base_slews/slew_pins.txt || exit 1; \
	echo "$$h" > $(ECO_TOP_DIR)/base_slews/stamp

# Slice: spares and hold repair, then the final files from the ECO'd database
eco-slice: final-slice base-parasitics-slice
	$(call eco_stage,$(ECO_SLICE_PNR),$(ECO_SLICE_LAYOUT),7_eco,flow/eco/afc_slice.tcl,$(SLICE_PNR)/6_final.stamp \
	  $(ECO_SLICE_DIR)/base_signoff/stamp,$(ECO_SLICE_PNR)/6_1_fill.odb,AFC_BASE=$(SLICE_LAYOUT) \
	  AFC_BASE_SPEF=$(ECO_SLICE_DIR)/base_signoff/parasitics/SS.spef,$(ECO_SLICE_FLOW))
	$(call eco_stage,$(ECO_SLICE_PNR),$(ECO_SLICE_LAYOUT),6_final,flow/afc_slice/final.tcl,$(ECO_SLICE_PNR)/7_eco.stamp,\
	  $(ECO_SLICE_LAYOUT)/afc_slice.def,,$(ECO_SLICE_FLOW))

gds-eco-slice: eco-slice
	$(call eco_stream,$(ECO_SLICE_PNR),$(ECO_SLICE_LAYOUT)/afc_slice.def,$(ECO_SLICE_LAYOUT)/afc_slice.gds,afc_slice,\
	  $(SLICE_LEFS),$(SLICE_CELL_GDS),$(ECO_SLICE_PNR)/6_final.stamp)

views-eco-slice: eco-slice
	$(call eco_stage,$(ECO_SLICE_PNR),$(ECO_SLICE_LAYOUT),edges,flow/afc_slice/edges.tcl,$(ECO_SLICE_PNR)/6_final.stamp,$(ECO_SLICE_LAYOUT)/afc_slice.lef,,$(ECO_SLICE_FLOW))
	$(call ECO_SLICE_VIEW,slow)
	$(call ECO_SLICE_VIEW,typical)
	$(call ECO_SLICE_VIEW,fast)

ECO_SLICE_VIEW = $(call eco_stage,$(ECO_SLICE_PNR),$(ECO_SLICE_LAYOUT),view_$(1),flow/afc_slice/timing_view.tcl,$(ECO_SLICE_PNR)/6_final.stamp,$(ECO_SLICE_LAYOUT)/afc_slice_$(1).lib,AFC_CORNER=$(1),$(ECO_SLICE_FLOW))

# Top: spares and hold repair with the slice's views after its own stage, then
# the final files
eco-top: views-eco-slice gds-eco-slice base-parasitics-top base-slews-top
	$(call eco_stage,$(ECO_TOP_PNR),$(ECO_TOP_LAYOUT),7_eco,flow/eco/afc_top.tcl,$(TOP_PNR)/6_final.stamp \
	  $(ECO_TOP_DIR)/base_signoff/stamp $(ECO_TOP_DIR)/base_slews/slew_pins.txt $(ECO_SLICE_LAYOUT)/afc_slice.lef \
	  $(foreach corner,slow typical fast,$(ECO_SLICE_LAYOUT)/afc_slice_$(corner).lib),$(ECO_TOP_PNR)/6_1_fill.odb,\
	  $(ECO_SLICE_VIEWS) AFC_BASE=$(TOP_LAYOUT) AFC_BASE_SPEF=$(ECO_TOP_DIR)/base_signoff/parasitics/SS.spef \
	  AFC_SLEW_PINS=$(ECO_TOP_DIR)/base_slews/slew_pins.txt,$(ECO_TOP_FLOW))
	$(call eco_stage,$(ECO_TOP_PNR),$(ECO_TOP_LAYOUT),6_final,flow/afc/final.tcl,$(ECO_TOP_PNR)/7_eco.stamp,\
	  $(ECO_TOP_LAYOUT)/afc.def,$(ECO_SLICE_VIEWS),$(ECO_TOP_FLOW))

ECO_TOP_LEFS := $(SLICE_LEFS) $(abspath $(ECO_SLICE_LAYOUT)/afc_slice.lef)
ECO_TOP_CELL_GDS := $(SLICE_CELL_GDS) $(abspath $(ECO_SLICE_LAYOUT)/afc_slice.gds)

gds-eco-top: eco-top gds-eco-slice
	$(call eco_stream,$(ECO_TOP_PNR),$(ECO_TOP_LAYOUT)/afc.def,$(ECO_TOP_LAYOUT)/afc.gds,afc,$(ECO_TOP_LEFS),\
	  $(ECO_TOP_CELL_GDS),$(ECO_TOP_PNR)/6_final.stamp $(ECO_SLICE_PNR)/gds.stamp)

# Abstract, pin order, constraints per mode and one view per mode and corner,
# each in a session of its own, as for the released top
ECO_TOP_SDC = $(call eco_stage,$(ECO_TOP_PNR),$(ECO_TOP_LAYOUT),sdc_$(1),flow/afc/mode_sdc.tcl,$(ECO_TOP_PNR)/6_final.stamp,$(ECO_TOP_LAYOUT)/afc_$(1).sdc,$(ECO_SLICE_VIEWS) AFC_MODE=$(1),$(ECO_TOP_FLOW))
ECO_TOP_VIEW = $(call eco_stage,$(ECO_TOP_PNR),$(ECO_TOP_LAYOUT),view_$(1)_$(2),flow/afc/timing_view.tcl,$(ECO_TOP_PNR)/6_final.stamp $(AFC_VIEW_OPTIONS),$(ECO_TOP_LAYOUT)/afc_$(1)_$(2).lib,$(ECO_SLICE_VIEWS) AFC_MODE=$(1) AFC_CORNER=$(2),$(ECO_TOP_FLOW))

views-eco-top: eco-top
	$(call eco_stage,$(ECO_TOP_PNR),$(ECO_TOP_LAYOUT),edges,flow/afc/edges.tcl,$(ECO_TOP_PNR)/6_final.stamp,$(ECO_TOP_LAYOUT)/afc.lef,$(ECO_SLICE_VIEWS),$(ECO_TOP_FLOW))
	$(call ECO_TOP_SDC,func)
	$(call ECO_TOP_SDC,shift)
	$(call ECO_TOP_SDC,bist)
	$(call ECO_TOP_VIEW,func,slow)
	$(call ECO_TOP_VIEW,func,typical)
	$(call ECO_TOP_VIEW,func,fast)
	$(call ECO_TOP_VIEW,shift,slow)
	$(call ECO_TOP_VIEW,shift,typical)
	$(call ECO_TOP_VIEW,shift,fast)
	$(call ECO_TOP_VIEW,bist,slow)
	$(call ECO_TOP_VIEW,bist,typical)
	$(call ECO_TOP_VIEW,bist,fast)

handoff-eco-top: gds-eco-top views-eco-top
