# Physical flow: floorplan and placement of the slice and the top

SLICE_PNR := $(SLICE_DIR)/pnr
TOP_PNR := $(TOP_DIR)/pnr
LIB_FLOW := $(wildcard flow/lib/*.tcl)
SLICE_FLOW := $(LIB_FLOW) flow/afc_slice/setup.tcl constraints/afc_slice.sdc
TOP_FLOW := $(LIB_FLOW) flow/afc/setup.tcl constraints/afc.sdc

# The netlist and DEF that later steps take from the placed slice
SLICE_PLACED_NETLIST := $(SLICE_PNR)/2_place.v
SLICE_EARLY := $(SLICE_PNR)/2_place.def

.PHONY: floorplan-slice place-slice abstract-slice picture-slice floorplan-top place-top picture-top check-floorplan-top

# Run one stage script. $(1) script, $(2) results folder, $(3) netlist, $(4) log
# name, $(5) further settings.
define pnr_stage
@mkdir -p $(2)/logs
@echo "$@: running $(1)"
@AFC_RESULTS=$(2) AFC_NETLIST=$(3) $(5) $(PNR) -exit $(1) > $(2)/logs/$(4).log 2>&1 \
  || { tail -30 $(2)/logs/$(4).log; echo "$@: $(1) failed"; exit 1; }
@grep '^stage:' $(2)/logs/$(4).log | grep -v wrote || true
endef

# Slice
floorplan-slice: synth-slice
	@$(MAKE) --no-print-directory $(SLICE_PNR)/1_floorplan.odb

place-slice: floorplan-slice
	@$(MAKE) --no-print-directory $(SLICE_PNR)/2_place.def

$(SLICE_PNR)/1_floorplan.odb: $(SLICE_DIR)/synth/afc_slice.v flow/afc_slice/floorplan.tcl \
    flow/afc_slice/macros.tcl flow/afc_slice/pdn.tcl flow/afc_slice/pins.tcl $(SLICE_FLOW)
	$(call pnr_stage,flow/afc_slice/floorplan.tcl,$(SLICE_PNR),$<,1_floorplan)

$(SLICE_PNR)/2_place.def: $(SLICE_PNR)/1_floorplan.odb flow/afc_slice/place.tcl $(SLICE_FLOW)
	$(call pnr_stage,flow/afc_slice/place.tcl,$(SLICE_PNR),-,2_place)

# Slice abstract and slow-corner timing model for the top
abstract-slice: place-slice
	@$(MAKE) --no-print-directory $(SLICE_PNR)/afc_slice.lef

$(SLICE_PNR)/afc_slice.lef: $(SLICE_PNR)/2_place.def flow/afc_slice/abstract.tcl $(SLICE_FLOW)
	$(call pnr_stage,flow/afc_slice/abstract.tcl,$(SLICE_PNR),-,abstract)

# Top, with the slices as placed abstracts
TOP_VIEWS := AFC_SLICE_LEF=$(SLICE_PNR)/afc_slice.lef AFC_SLICE_LIB=$(SLICE_PNR)/afc_slice_slow.lib

floorplan-top: synth-top abstract-slice
	@$(MAKE) --no-print-directory $(TOP_PNR)/1_floorplan.odb

place-top: floorplan-top
	@$(MAKE) --no-print-directory $(TOP_PNR)/2_place.def

$(TOP_PNR)/1_floorplan.odb: $(TOP_DIR)/synth/afc.v $(SLICE_PNR)/afc_slice.lef flow/afc/floorplan.tcl \
    flow/afc/macros.tcl flow/afc/pdn.tcl flow/afc/pins.tcl $(TOP_FLOW)
	$(call pnr_stage,flow/afc/floorplan.tcl,$(TOP_PNR),$<,1_floorplan,$(TOP_VIEWS))

$(TOP_PNR)/2_place.def: $(TOP_PNR)/1_floorplan.odb flow/afc/place.tcl $(TOP_FLOW)
	$(call pnr_stage,flow/afc/place.tcl,$(TOP_PNR),-,2_place,$(TOP_VIEWS))

check-floorplan-top: place-top
	AFC_LEVEL=afc AFC_DEF=$(TOP_PNR)/2_place.def AFC_EXTRA_LEF=$(SLICE_PNR)/afc_slice.lef scripts/check_floorplan

# Pictures, drawn by OpenROAD's viewer from the DEF and reduced to a small
# palette image. $(1) DEF, $(2) picture, $(3) microns per pixel of the drawing
# (cells vanish above about 0.3), $(4) width in pixels, $(5) further LEFs.
define picture
@echo "$@: drawing $(2)"
@AFC_DEF=$(1) AFC_IMAGE=$(dir $(1))picture.png AFC_RESOLUTION=$(3) AFC_EXTRA_LEF="$(5)" \
  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(dir $(1))logs/picture.log 2>&1 \
  || { tail -20 $(dir $(1))logs/picture.log; echo "$@: drawing failed"; exit 1; }
@convert $(dir $(1))picture.png -resize $(4)x -colors 16 $(2)
endef

picture-top: place-top
	$(call picture,$(TOP_PNR)/2_place.def,runs/afc_place.png,0.5,800,$(SLICE_PNR)/afc_slice.lef)

picture-slice: place-slice
	$(call picture,$(SLICE_PNR)/2_place.def,runs/afc_slice_place.png,0.25,400,)
