# Flatworm-VOQ build. The tools' commands are in tools/tools.mk.

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include scripts/layout_checks.mk
include scripts/flat_timing.mk
include scripts/gatesim.mk
include scripts/ir.mk
include scripts/routing_budget.mk

.DEFAULT_GOAL := ci

RTL_SOURCES := rtl/common/voq_pkg.sv $(filter-out rtl/common/voq_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/port/*.sv rtl/top/*.sv)
MACRO_MODELS := $(wildcard rtl/macros/*.v)
SIGNOFF_LEVELS := uplink_port voq_group

# SIGN-OFF GROUPS USED BY CI
# Mutants run since the first landing whose bench passed; coverage joined at RTL freeze.
CI_SIGNOFF_ONLY := lock,design,bench,coverage,mutants
CI_SIGNOFF_CORES := 4
# SIGNOFF_FLAGS=--record writes a whole run's figures to runs/signoff.csv, for the record check.
SIGNOFF_FLAGS :=

.PHONY: ci flow-ci early-ci checks-ci $(addprefix signoff-ci-,$(SIGNOFF_LEVELS)) signoff own-checks handoff \
  $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix handoff-,$(SIGNOFF_LEVELS))

# CONTINUOUS INTEGRATION
# The sign-off command on the sources at each level, beside the flow at full size through detailed routing
# and fill at both levels, the flow gate, equivalence of the routed netlists, the early constraint check on
# each placed level, and the floorplan and reset checks. The three parts run side by side.
ci:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target $(addprefix signoff-ci-,$(SIGNOFF_LEVELS)) flow-ci
	@echo "ci: $(words $(SIGNOFF_LEVELS) flow) passed, 0 failed"

$(addprefix signoff-ci-,$(SIGNOFF_LEVELS)): signoff-ci-%:
	signoff run signoff/$*.toml --only $(CI_SIGNOFF_ONLY) -j $(CI_SIGNOFF_CORES) --out build/signoff/ci-$*

flow-ci:
	@$(MAKE) --no-print-directory -j 1 finish-uplink_port finish-voq_group gate-ci equiv-ci early-ci checks-ci

early-ci:
	@for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/place.def -j $(CI_SIGNOFF_CORES) \
	    --out build/signoff/early-$$level || exit 1; \
	done

checks-ci: check-floorplan-uplink_port check-floorplan-voq_group reset-check-rtl

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each in full, one at a time, then the
# project's own checks. A level's run waits for the levels below it, whose views it reads.
SIGNOFF_CORES := 4

signoff:
	@$(MAKE) --no-print-directory -j 1 signoff-uplink_port signoff-voq_group own-checks

signoff-uplink_port: gds-uplink_port
	signoff run signoff/uplink_port.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/uplink_port

signoff-voq_group: gds-voq_group abstract-uplink_port
	signoff run signoff/voq_group.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/voq_group

own-checks: check-floorplan-uplink_port check-floorplan-voq_group check-layout-uplink_port check-layout-voq_group \
  flat-timing scan-shift bist-netlist reset-check ir-uplink_port ir-voq_group

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints of every mode, for chip integration.
define handoff_level
handoff-$(1): gds-$(1) abstract-$(1)
	@rm -rf build/handoff/$(1)
	@mkdir -p build/handoff/$(1)
	cp $$($(1)_BUILD)/final.gds $$($(1)_BUILD)/final.v $$($(1)_BUILD)/final.spef build/handoff/$(1)/
	cp $$($(1)_BUILD)/views/$(1).lef $$($(1)_BUILD)/views/$(1)_*.lib build/handoff/$(1)/
	cp constraints/$(1)/*.sdc build/handoff/$(1)/
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: $(addprefix handoff-,$(SIGNOFF_LEVELS))

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module voq_group $(RTL_SOURCES) $(MACRO_MODELS)

# OWN CHECKS
define floorplan_check
.PHONY: check-floorplan-$(1)
check-floorplan-$(1):
	@mkdir -p $$($(1)_BUILD)/reports
	@env $$($(1)_LAYOUT_ENV) CHECK_DEF=$$(or $$(CHECK_DEF),$$($(1)_BUILD)/place.def) $$(LAYOUT_CHECK_RUN) \
	  scripts/check_floorplan.tcl > $$($(1)_BUILD)/reports/floorplan_check.txt 2>&1; \
	  status=$$$$?; grep -v '^\[INFO' $$($(1)_BUILD)/reports/floorplan_check.txt; exit $$$$status
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call floorplan_check,$(level))))

RESET_CHECK := build/reset_check
RESET_CHECK_BENCH := tests/reset_check/reset_check_tb.sv
RESET_CHECK_SEED := 1
RESET_CHECK_NETLISTS := synth final
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: reset-check reset-check-rtl $(addprefix reset-check-,$(RESET_CHECK_NETLISTS))
reset-check: reset-check-rtl $(addprefix reset-check-,$(RESET_CHECK_NETLISTS))

reset-check-rtl:
	@mkdir -p $(RESET_CHECK)
	@printf '%s\n' $(RTL_SOURCES) $(MACRO_MODELS) $(RESET_CHECK_BENCH) > $(RESET_CHECK)/rtl.f
	@$(call SIM_FOUR_STATE,$(RESET_CHECK)/rtl.f,reset_check_tb,$(RESET_CHECK_SEED)) > $(RESET_CHECK)/rtl.log 2>&1; \
	  status=$$?; tail -n 20 $(RESET_CHECK)/rtl.log; exit $$status

# The kit models only its RVT cells; the LVT and SLVT models are copied under their names at run time.
$(RESET_CHECK)/cells.f: $(CELL_MODELS)
	@mkdir -p $(RESET_CHECK)/cells
	@for vt in L SL; do for model in $(CELL_MODELS); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(RESET_CHECK)/cells/$${vt}_$$(basename $$model); \
	done; done
	@ls $(CELL_MODELS) $(RESET_CHECK)/cells/*.v > $@

$(addprefix reset-check-,$(RESET_CHECK_NETLISTS)): reset-check-%: $(RESET_CHECK)/cells.f
	@cat $< > $(RESET_CHECK)/$*.f
	@printf '%s\n' $(MACRO_MODELS) build/uplink_port/$*.v build/voq_group/$*.v $(RESET_CHECK_BENCH) >> $(RESET_CHECK)/$*.f
	@$(call SIM_FOUR_STATE_NETLIST,$(RESET_CHECK)/$*.f,reset_check_tb,$(RESET_CHECK_SEED)) > $(RESET_CHECK)/$*.log 2>&1; \
	  status=$$?; tail -n 20 $(RESET_CHECK)/$*.log; exit $$status
