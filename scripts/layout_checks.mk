# LAYOUT CHECKS
# Misses that signoff/pending lists under check/LEVEL/NAME are printed and pass.
LAYOUT_CHECK_STAGE ?= final
LAYOUT_CHECK_PENDING := signoff/pending

define layout_check
$(1)_CHECK_CORNERS := $(if $($(1)_BLACKBOXES),SS TT FF,SS)

.PHONY: check-layout-$(1)
check-layout-$(1):
	@mkdir -p $$($(1)_BUILD)/reports
	@status=0; for corner in $$($(1)_CHECK_CORNERS); do \
	  env $$($(1)_LAYOUT_ENV) CHECK_DB=$$(or $$(CHECK_DB),$$($(1)_BUILD)/$$(LAYOUT_CHECK_STAGE).odb) \
	    CHECK_CORNER=$$$$corner CHECK_PENDING=$$(LAYOUT_CHECK_PENDING) $$(LAYOUT_CHECK_RUN) scripts/check_layout.tcl \
	    || status=1; \
	done > $$($(1)_BUILD)/reports/layout_check.txt 2>&1; \
	grep -v '^\[INFO' $$($(1)_BUILD)/reports/layout_check.txt; exit $$$$status
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call layout_check,$(level))))

# BAND BUDGET
# A placed database gives the nets by their pins, and the global route's guides also give each layer's use.
BUDGET_DB ?= $(voq_group_BUILD)/groute.odb
BUDGET_REPORT ?= $(voq_group_BUILD)/reports/band_budget.txt

.PHONY: band-budget
band-budget:
	@mkdir -p $(dir $(BUDGET_REPORT)) $(voq_group_BUILD)/logs
	@env $(voq_group_LAYOUT_ENV) BUDGET_DB=$(BUDGET_DB) BUDGET_REPORT=$(BUDGET_REPORT) $(LAYOUT_CHECK_RUN) \
	  scripts/band_budget.tcl > $(voq_group_BUILD)/logs/band_budget.log 2>&1 || \
	  { tail -n 20 $(voq_group_BUILD)/logs/band_budget.log; exit 1; }
	@echo "band-budget: $(BUDGET_REPORT) from $(BUDGET_DB)"
