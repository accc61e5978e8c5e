# Hand-off views and their read-back

.PHONY: views views-check views-check-cases

VIEWS ?= $(CURDIR)/build/views
# Views of the hold patch build, the database that sign-off reads, unless VIEW_BUILD names another
VIEW_BUILD ?= $(BUILD)/eco/hold
VIEW_ODB = $(VIEW_BUILD)/final.odb
VIEW_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export VIEWS VIEW_ODB VIEW_RCX_RULES

# Run one view session, print its progress lines and stop on its failure
define view_session
	cd $(DESIGN_ROOT) && $(2) $(OPENROAD) -log $(VIEWS)/logs/$(1).log $(FLOW_DIR)/$(3) > $(VIEWS)/logs/$(1).out 2>&1 \
		|| { tail -n 20 $(VIEWS)/logs/$(1).log; exit 1; }
	@grep -E '^(wrote|obstruction)' $(VIEWS)/logs/$(1).out

endef

# Abstract, netlists and SPEF first, then each corner's timing model and each mode's
# constraints, every one in a session of its own
views: $(VIEW_BUILD)/final.gds flow/views.tcl flow/views_layout.tcl flow/views_sdc.tcl flow/common.tcl
	@mkdir -p $(VIEWS)/logs
	$(call view_session,layout,,views_layout.tcl)
	$(foreach corner,slow typ fast,$(call view_session,model_$(corner),VIEW_CORNER=$(corner),views.tcl))
	$(foreach mode,func shift,$(call view_session,sdc_$(mode),VIEW_MODE=$(mode),views_sdc.tcl))
	cp $(VIEW_BUILD)/final.gds $(VIEWS)/$(TOP).gds
	@ls -l $(VIEWS)

# Read every view back, with the port budgets timed on each model
views-check:
	cd $(DESIGN_ROOT) && $(PYTHON) scripts/views_check.py

# Each damaged view set in tests/cases must fail the read-back at the line that its case names
views-check-cases:
	@for case in tests/cases/views_*.py; do \
		name=$$(basename $$case .py); \
		folder=$(VIEWS)/cases/$$name; \
		echo "case $$name"; \
		rm -rf $$folder; mkdir -p $$folder; \
		for view in $(VIEWS)/$(TOP)*; do ln -s $$view $$folder/; done; \
		expected=$$($(PYTHON) $$case $$folder $(TOP)) || exit 1; \
		if VIEWS=$$folder CHECK_OUT=$$folder/check $(PYTHON) scripts/views_check.py > $$folder/check.log 2>&1; then \
			echo "case $$name: the read-back passed a damaged view"; exit 1; \
		fi; \
		grep '^FAIL' $$folder/check.log; \
		grep -q "^$$expected" $$folder/check.log || { echo "case $$name: no $$expected"; tail $$folder/check.log; exit 1; }; \
	done
