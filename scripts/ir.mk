# STATIC IR DROP
# The levels' drops add, so the specification's 3% per rail is shared out between them.
IR_BUILD := build/ir
IR_DB := final.odb
IR_LOAD_SCALE := 1.25
IR_SHIFT_WINDOW_NS := 1.0
IR_LIMIT_PCT_uplink_port := 1.0
IR_LIMIT_PCT_voq_group := 2.0
IR_THREADS := 2
IR_SCRIPTS := scripts/ir/ir_drop.tcl scripts/ir/activity.py

# WORKLOAD ACTIVITY
# The run is short, so the C++ is built unoptimized, which takes a tenth of the time.
IR_ACTIVITY := $(IR_BUILD)/activity
IR_BENCH_TOP := voq_group_tb
IR_BENCH_SCOPE := voq_group_tb/dut
IR_BENCH_TEST := workload
IR_BENCH_SOURCES := rtl/common/voq_pkg.sv $(filter-out rtl/common/voq_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/macros/*.v rtl/port/*.sv rtl/top/*.sv tb/*.sv) scripts/ir/access_count.sv \
  scripts/ir/activity_window.sv
IR_SAIF := $(IR_ACTIVITY)/workload.saif
IR_ACCESS_LOG := $(IR_ACTIVITY)/workload.log

$(IR_ACTIVITY)/sim: $(IR_BENCH_SOURCES)
	@mkdir -p $(IR_ACTIVITY)
	@echo "ir: building the bench with activity dump, log in $(IR_ACTIVITY)/build.log"
	@verilator --binary --timing --trace-saif --trace-max-array 4096 --trace-max-width 4096 \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(IR_THREADS) --build-jobs $(IR_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(IR_ACTIVITY)/obj --top $(IR_BENCH_TOP) \
	  -o sim $(IR_BENCH_SOURCES) > $(IR_ACTIVITY)/build.log 2>&1 || { tail -n 20 $(IR_ACTIVITY)/build.log; exit 1; }
	@cp $(IR_ACTIVITY)/obj/sim $@

$(IR_ACTIVITY)/window.log: $(IR_ACTIVITY)/sim
	@$< +test=$(IR_BENCH_TEST) > $@.part 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $@.part; then \
	    tail -n 20 $@.part; echo "ir: the $(IR_BENCH_TEST) run failed, log in $@.part"; exit 1; fi
	@mv $@.part $@

$(IR_SAIF): $(IR_ACTIVITY)/window.log
	@start=$$(sed -n 's/^FIGURE workload_start_ns //p' $<); end=$$(sed -n 's/^FIGURE workload_end_ns //p' $<); \
	  if [ -z "$$start" ] || [ -z "$$end" ]; then echo "ir: no workload window in $<"; exit 1; fi; \
	  rm -f $@ $(IR_ACCESS_LOG); \
	  $(IR_ACTIVITY)/sim +test=$(IR_BENCH_TEST) +activity_start_ns=$$start +activity_end_ns=$$end \
	    +activity_saif=$@.part > $(IR_ACCESS_LOG) 2>&1; \
	  if ! grep -q '^ACTIVITY end' $(IR_ACCESS_LOG); then \
	    tail -n 20 $(IR_ACCESS_LOG); echo "ir: the dump did not reach the window's end"; exit 1; fi; \
	  echo "ir: activity of $$start to $$end ns in $@"
	@mv $@.part $@

# Each level's database: final.odb, or the stage that IR_DB names
$(foreach level,$(FLOW_LEVELS),$(eval IR_DB_$(level) = $$($(level)_BUILD)/$$(IR_DB)))

# PARTITION SOURCES
# A partition is fed where the top's stacks land on its straps. The stacks stand in the top's grid from its
# power grid stage on, so they are read from that database.
define ir_partition
IR_FEED_DB_$(2) = $$($(1)_BUILD)/pdn.odb
IR_SOURCES_$(2) = $(IR_BUILD)/$(2)/feeds.txt
IR_SOURCE_SIZE_$(2) :=

$(IR_BUILD)/$(2)/feeds.txt: THREADS = $(IR_THREADS)
$(IR_BUILD)/$(2)/feeds.txt: $$(IR_FEED_DB_$(2)) scripts/ir/partition_feeds.tcl
	@mkdir -p $(IR_BUILD)/$(2)
	@env $$($(1)_LAYOUT_ENV) IR_FEED_DB=$$(IR_FEED_DB_$(2)) IR_FEEDS=$$@ $$(LAYOUT_CHECK_RUN) \
	  scripts/ir/partition_feeds.tcl > $(IR_BUILD)/$(2)/feeds.log 2>&1 || { tail -n 20 $(IR_BUILD)/$(2)/feeds.log; exit 1; }

# The partition's power in each mode, for the top's maps
$(IR_BUILD)/$(2)/powers/shift_power.txt: THREADS = $(IR_THREADS)
$(IR_BUILD)/$(2)/powers/shift_power.txt: $$(IR_DB_$(2)) $(IR_SAIF) $(IR_BUILD)/$(2)/feeds.txt $(IR_SCRIPTS)
	@mkdir -p $(IR_BUILD)/$(2)/powers
	@for mode in func shift; do \
	  env $$($(2)_LAYOUT_ENV) $$(call ir_environment,$(2),$$$$mode,$(IR_BUILD)/$(2)/powers) IR_ANALYZE=0 \
	    $$(LAYOUT_CHECK_RUN) scripts/ir/ir_drop.tcl > $(IR_BUILD)/$(2)/powers/$$$$mode.log 2>&1 || \
	    { tail -n 20 $(IR_BUILD)/$(2)/powers/$$$$mode.log; exit 1; }; \
	done

IR_PARTITION_FILES_$(1) += $(IR_BUILD)/$(2)/powers/shift_power.txt
IR_PARTITION_POWERS_$(1) += $(IR_BUILD)/$(2)/powers
endef

# TOP SOURCES
# Bumps on the pitch of the level's settings, each on the M9 strap of its net nearest its site, as the
# power grid stage lists them. A bump is taken as a square of one strap's width.
IR_SOURCES_voq_group = $(voq_group_BUILD)/reports/bumps.txt
IR_SOURCE_SIZE_voq_group := $(call flow_setting,voq_group,PDN_MESH_WIDTH)

# $(1) level, $(2) mode, $(3) output folder
ir_environment = IR_MODE=$(2) IR_OUT=$(3) IR_DB=$(IR_DB_$(1)) IR_LIMIT_PCT=$(IR_LIMIT_PCT_$(1)) \
  IR_SOURCES=$(IR_SOURCES_$(1)) IR_SOURCE_SIZE=$(IR_SOURCE_SIZE_$(1)) IR_SAIF=$(IR_SAIF) \
  IR_ACCESS_LOG=$(IR_ACCESS_LOG) IR_BENCH_SCOPE=$(IR_BENCH_SCOPE) IR_LOAD_SCALE=$(IR_LOAD_SCALE) \
  IR_SHIFT_WINDOW_NS=$(IR_SHIFT_WINDOW_NS) IR_PARTITION_POWERS='$(IR_PARTITION_POWERS_$(1))'

# LEVELS
# Each mode runs in a session of its own and prints one line per map and rail, and its rails are drawn in
# one picture (map_MODE.png). The target fails on a miss and on a session that could not finish.
define ir_level
.PHONY: ir-$(1)
ir-$(1): THREADS = $(IR_THREADS)
ir-$(1): $$(IR_DB_$(1)) $(IR_SAIF) $$(IR_SOURCES_$(1)) $$(IR_PARTITION_FILES_$(1)) $(IR_SCRIPTS)
	@mkdir -p $(IR_BUILD)/$(1)
	@status=0; for mode in func shift; do \
	  env $$($(1)_LAYOUT_ENV) $$(call ir_environment,$(1),$$$$mode,$(IR_BUILD)/$(1)) IR_ANALYZE=1 \
	    $$(LAYOUT_CHECK_RUN) scripts/ir/ir_drop.tcl > $(IR_BUILD)/$(1)/$$$$mode.log 2>&1; code=$$$$?; \
	  grep -E '^$(1) |^Error' $(IR_BUILD)/$(1)/$$$$mode.log; \
	  if [ $$$$code -ne 0 ]; then status=1; echo "ir-$(1): $$$$mode exit $$$$code, log in $(IR_BUILD)/$(1)/$$$$mode.log"; fi; \
	  python3 scripts/ir/ir_map.py --folder $(IR_BUILD)/$(1) --mode $$$$mode --level $(1) \
	    --limit-pct $(IR_LIMIT_PCT_$(1)) --load-scale $(IR_LOAD_SCALE) --out $(IR_BUILD)/$(1)/map_$$$$mode.png || status=1; \
	done; exit $$$$status
endef

$(foreach level,$(FLOW_LEVELS),$(foreach block,$($(level)_BLACKBOXES),$(eval $(call ir_partition,$(level),$(block)))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call ir_level,$(level))))
