# Check of the top's hand-off views against its layout

VIEWS_CHECK_DIR ?= $(BUILD)/checks/views
VIEWS_CHECK_JOBS ?= 2

.PHONY: check-views

# Each timing view is compared with static timing of the routed block in its
# own mode and corner, about three minutes a view
check-views: handoff-top
	scripts/check_views --layout $(TOP_LAYOUT) --slice-views $(SLICE_LAYOUT) --out $(VIEWS_CHECK_DIR) \
	  --jobs $(VIEWS_CHECK_JOBS)

# The same check of release 1.3's ECO'd top
.PHONY: check-views-eco
check-views-eco: handoff-eco-top
	scripts/check_views --layout $(ECO_TOP_LAYOUT) --slice-views $(ECO_SLICE_LAYOUT) --out $(VIEWS_CHECK_DIR)_eco \
	  --jobs $(VIEWS_CHECK_JOBS)
