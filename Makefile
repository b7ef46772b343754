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

.PHONY: ci flow-ci early-ci checks-ci $(addprefix signoff-ci-,$(SIGNOFF_LEVELS)) $(addprefix early-ci-,$(SIGNOFF_LEVELS)) signoff own-checks handoff \
  $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix handoff-,$(FLOW_LEVELS))

# CONTINUOUS INTEGRATION
# The two sign-off runs and the flow run side by side. The flow goes through detailed routing at both levels.
# The partition goes on through its ECO to the final views that the top is laid out on, and its gate reads
# the final database; the top stops at detailed routing, where its gate and the equivalence check read the
# routed database, and its ECO runs in make signoff. Each level's early run starts once it is placed.

ci:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target $(addprefix signoff-ci-,$(SIGNOFF_LEVELS)) flow-ci
	@echo "ci: $(words $(SIGNOFF_LEVELS) flow) passed, 0 failed"

$(addprefix signoff-ci-,$(SIGNOFF_LEVELS)): signoff-ci-%:
	@start=$$(date +%s); \
	signoff run signoff/$*.toml --only $(CI_SIGNOFF_ONLY) -j $(CI_SIGNOFF_CORES) --out build/signoff/ci-$* || exit 1; \
	echo "$@: done in $$(( $$(date +%s) - start )) s"

flow-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 voq_group_LAST_STAGE=droute voq_group_LAST_DB=route \
	  $(addprefix early-ci-,$(SIGNOFF_LEVELS)) gate-ci equiv-ci checks-ci || exit 1; \
	echo "$@: done in $$(( $$(date +%s) - start )) s"

early-ci: $(addprefix early-ci-,$(SIGNOFF_LEVELS))

$(addprefix early-ci-,$(SIGNOFF_LEVELS)): early-ci-%: place-%
	@start=$$(date +%s); \
	signoff run signoff/$*.toml --early build/$*/place.def -j $(CI_SIGNOFF_CORES) --out build/signoff/early-$* || exit 1; \
	echo "$@: done in $$(( $$(date +%s) - start )) s"

checks-ci: $(addprefix place-,$(SIGNOFF_LEVELS))
	@$(MAKE) --no-print-directory $(addprefix check-floorplan-,$(SIGNOFF_LEVELS)) reset-check-rtl

# SIGN-OFF
# The top's layout is built beside the partition's sign-off run, and the top's sign-off run then runs alone,
# to stay within the machine's memory (Sign-off 6).
SIGNOFF_CORES := 4

signoff:
	@$(MAKE) --no-print-directory -j 2 signoff-uplink_port gds-voq_group
	@$(MAKE) --no-print-directory -j 1 signoff-voq_group own-checks

signoff-uplink_port: gds-uplink_port
	signoff run signoff/uplink_port.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/uplink_port

signoff-voq_group: gds-voq_group abstract-uplink_port
	signoff run signoff/voq_group.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/voq_group

own-checks: check-floorplan-uplink_port check-floorplan-voq_group check-layout-uplink_port check-layout-voq_group \
  flat-timing scan-shift bist-netlist reset-check ir-uplink_port ir-voq_group

# HAND-OFF
# A partition hands over the abstract and timing models that the level above was laid out with. The top's
# models are written here from its constraints without the port drivers.
HANDOFF := build/handoff
HANDOFF_THREADS := 2
HANDOFF_MODES := func shift capture
HANDOFF_PARTITIONS := $(sort $(foreach level,$(FLOW_LEVELS),$($(level)_BLACKBOXES)))

# $(1) level, $(2) log name, $(3) settings
handoff_session = env $($(1)_LAYOUT_ENV) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_CORNERS='$(VIEW_CORNERS)' $(3) $(LAYOUT_CHECK_RUN) flow/handoff_views.tcl \
  > $(HANDOFF)/$(1)/logs/$(2).log 2>&1 || { tail -n 20 $(HANDOFF)/$(1)/logs/$(2).log; exit 1; }

define handoff_level
handoff-$(1): gds-$(1) $(if $(filter $(1),$(HANDOFF_PARTITIONS)),abstract-$(1))
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)/logs $(HANDOFF)/$(1)/constraints
	cp $$($(1)_BUILD)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $$($(1)_BUILD)/final.v $(HANDOFF)/$(1)/$(1).v
	cp constraints/$(1)/*.sdc $(HANDOFF)/$(1)/constraints/
$(if $(filter $(1),$(HANDOFF_PARTITIONS)),	cp $$($(1)_BUILD)/views/$(1).lef $$(foreach corner,$(VIEW_CORNERS),$$($(1)_BUILD)/views/$(1)_$$(corner).lib) $(HANDOFF)/$(1)/)
	@for corner in $(VIEW_CORNERS); do \
	  echo "handoff-$(1): $$$$corner"; \
	  $$(call handoff_session,$(1),$$$$corner,FLOW_CORNER=$$$$corner HANDOFF_MODEL=$(if $(filter $(1),$(HANDOFF_PARTITIONS)),0,1)); \
	done
	@for mode in $(HANDOFF_MODES); do \
	  $$(call handoff_session,$(1),$$$$mode,HANDOFF_MODE=$$$$mode); \
	done
	@echo "handoff-$(1): views in $(HANDOFF)/$(1)"; ls $(HANDOFF)/$(1)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(level))))

# PIN ORDERS
PIN_ORDER_DIR := $(HANDOFF)/pins
PIN_ORDER_TABLE := $(PIN_ORDER_DIR)/pin_order.txt

.PHONY: handoff-pins doc-pin-order
handoff-pins: gds-voq_group
	@rm -rf $(PIN_ORDER_DIR)
	@mkdir -p $(PIN_ORDER_DIR)
	@env $(voq_group_LAYOUT_ENV) PIN_ORDER_DB=$(voq_group_BUILD)/final.odb PIN_ORDER_OUT=$(PIN_ORDER_DIR) \
	  $(LAYOUT_CHECK_RUN) scripts/pin_order.tcl > $(PIN_ORDER_DIR)/pin_order.log 2>&1 || \
	  { tail -n 20 $(PIN_ORDER_DIR)/pin_order.log; exit 1; }
	@tclsh scripts/pin_order_check.tcl $(PIN_ORDER_TABLE)

doc-pin-order: handoff-pins
	cp $(PIN_ORDER_TABLE) doc/pin_order_voq_group.txt

# IR PICTURES
.PHONY: ir-pictures
ir-pictures:
	@for level in $(FLOW_LEVELS); do for mode in func shift; do \
	  map=$(IR_BUILD)/$$level/map_$$mode.png; \
	  test -f $$map || { echo "ir-pictures: no $$map, run make ir-$$level"; exit 1; }; \
	  cp $$map doc/images/ir_$${level}_$$mode.png; echo "ir-pictures: doc/images/ir_$${level}_$$mode.png"; \
	done; done

handoff: $(addprefix handoff-,$(FLOW_LEVELS)) handoff-pins

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module voq_group $(RTL_SOURCES) $(MACRO_MODELS)

# BENCH ON THE RTL
# A run passes only with exit status 0 and BENCH PASS as its verdict.
BENCH := build/bench
BENCH_TESTS := workload line_rate ready_random incast slot_close truncation admission reset_core reset_axi \
  registers bist held_first line_rate_queues slot_after_drop
BENCH_SEEDS := 1 2
BENCH_THREADS := 2

.PHONY: bench-rtl
bench-rtl: THREADS = $(BENCH_THREADS)
bench-rtl:
	@mkdir -p $(BENCH)
	@printf '%s\n' $(RTL_SOURCES) $(MACRO_MODELS) $(wildcard tb/*.sv) > $(BENCH)/rtl.f
	@runs=0; failed=0; for seed in $(BENCH_SEEDS); do for test in $(BENCH_TESTS); do \
	  log=$(BENCH)/$$test.$$seed.log; runs=$$((runs + 1)); \
	  $(call SIM_FOUR_STATE,$(BENCH)/rtl.f,voq_group_tb,$$seed) +test=$$test +seed=$$seed > $$log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "bench-rtl: $$test seed $$seed exit $$status, $${verdict:-no verdict}"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; done; \
	echo "bench-rtl: $$failed of $$runs runs failed, logs in $(BENCH)"; \
	[ $$failed -eq 0 ]

# PROJECT CHECKS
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
