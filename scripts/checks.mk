# Scan shift and four-state reset checks

CHECKS_DIR ?= $(BUILD)/checks

# The latest netlist that the physical flow wrote at each level
SCAN_SLICE_NETLIST ?= $(SLICE_PLACED_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_DIR)/pnr/2_place.v

.PHONY: scan-shift scan-shift-slice scan-shift-top reset-xcheck

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: place-slice
	@test -n "$(SCAN_SLICE_NETLIST)" || { echo "$@: the flow names no slice netlist"; exit 1; }
	scripts/scan_shift afc_slice $(CHECKS_DIR)/afc_slice_scan $(SCAN_SLICE_NETLIST)

# The top's chains are traced and shifted through its slices' netlists
scan-shift-top: place-top place-slice
	@test -n "$(SCAN_SLICE_NETLIST)" || { echo "$@: the flow names no slice netlist"; exit 1; }
	scripts/scan_shift afc $(CHECKS_DIR)/afc_scan $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

reset-xcheck: synth-top synth-slice
	scripts/reset_xcheck $(CHECKS_DIR)/afc_reset --netlist $(TOP_DIR)/synth/afc.v $(SLICE_DIR)/synth/afc_slice.v
