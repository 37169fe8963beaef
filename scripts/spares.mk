# Spare cell coverage of the ECO'd layouts

ECO_SLICE_LAYOUT ?= $(BUILD)/eco/afc_slice/layout
ECO_TOP_LAYOUT ?= $(BUILD)/eco/afc/layout
SLICE_LAYOUT ?= $(BUILD)/afc_slice/layout
SPARES_SELFTEST_DIR ?= $(BUILD)/checks/selftest/spares

SPARES_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARES_KIT_LEFS := $(SPARES_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(SPARES_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SPARES_LEF_DIR)/fakeram_256x128.lef

.PHONY: check-spares-slice check-spares-top spares-selftest

# Every register and logic gate must lie within 40 um of a spare cluster
check-spares-slice:
	scripts/check_spares --def $(ECO_SLICE_LAYOUT)/afc_slice.def $(addprefix --lef ,$(SPARES_KIT_LEFS))

check-spares-top:
	scripts/check_spares --def $(ECO_TOP_LAYOUT)/afc.def \
	  $(addprefix --lef ,$(SPARES_KIT_LEFS) $(ECO_SLICE_LAYOUT)/afc_slice.lef)

# The check on copies of the release's slice with spare clusters added, whole
# and with one fault each
spares-selftest:
	tests/cases/checks/run_selftest.sh spares $(SPARES_SELFTEST_DIR) $(SLICE_LAYOUT)/afc_slice.def
