FLAT_TIMING := build/flat_timing
FLAT_THREADS := 2
FLAT_CORNERS := SS TT FF
FLAT_CONFIG := signoff/voq_group.toml

# NETLISTS
FLAT_TOP_NETLIST := $(voq_group_BUILD)/final.v
FLAT_PARTITION_NETLIST := $(uplink_port_BUILD)/final.v
FLAT_PARTITION_INSTANCES := u_port0 u_port1 u_port2 u_port3

# PARASITICS
# ASAP7 has one set of extraction rules, so a level's single extraction serves every corner. Without the
# flow's extraction, that of the level's last whole sign-off run is taken.
FLAT_SIGNOFF_voq_group := build/signoff/voq_group
FLAT_SIGNOFF_uplink_port := build/signoff/uplink_port
flat_spef = $(firstword $(wildcard $($(1)_BUILD)/final_$(2).spef $($(1)_BUILD)/final.spef) \
  $(FLAT_SIGNOFF_$(1))/parasitics/$(2).spef)
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_TOP_SPEF_$(corner) := $(call flat_spef,voq_group,$(corner))))
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_PARTITION_SPEF_$(corner) := $(call flat_spef,uplink_port,$(corner))))

# Placed netlists have no tree; FLAT_CLOCKS = ideal times them, and fails the clocks item.
FLAT_CLOCKS := propagated

# LIBERTY
# The kit's cells at each corner, and the macros' typical views, which take the specification's derate for a
# typical-only view.
FLAT_TYPICAL_MACROS := $(voq_group_MACROS) $(uplink_port_MACROS)
FLAT_TYPICAL_DERATE := 0.10
flat_kit_libs = $(subst _SS_,_$(1)_,$(KIT_LIBS_SLOW))
flat_sequential = $(foreach lib,$(call flat_kit_libs,$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
flat_libs = $(filter-out $(call flat_sequential,$(1)),$(call flat_kit_libs,$(1))) \
  $(addprefix $(FLAT_TIMING)/liberty/,$(notdir $(call flat_sequential,$(1)))) \
  $(foreach macro,$(FLAT_TYPICAL_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# A clock gate held open passes no rising edge in the timer, because the condition of its falling-only
# arc disables the default arc. The copies drop that condition, as the sign-off command's do.
$(FLAT_TIMING)/liberty/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# MODES
# Each mode's constraints as the sign-off configuration lists them, as MODE=FILE,FILE.
FLAT_MODE_SDCS = $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(m["name"] + "=" + ",".join(m["sdc"]) for m in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' \
  $(FLAT_CONFIG))

# TIMING
# One session for each mode and corner, so that no clock's latency mixes corners. Every mode runs, and
# the corner fails if any of them fails.
define flat_corner
.PHONY: flat-timing-$(1)
flat-timing-$(1): THREADS := $(FLAT_THREADS)
flat-timing-$(1): $$(filter $(FLAT_TIMING)/%,$$(call flat_libs,$(1)))
	@mkdir -p $(FLAT_TIMING)/$(1)
	@modes='$$(FLAT_MODE_SDCS)'; test -n "$$$$modes" || { echo "flat-timing-$(1): no modes in $(FLAT_CONFIG)"; exit 1; }; \
	status=0; \
	for pair in $$$$modes; do \
	  mode=$$$${pair%%=*}; \
	  start=$$$$(date +%s); \
	  rm -f $(FLAT_TIMING)/$(1)/$$$$mode.txt $(FLAT_TIMING)/$(1)/$$$$mode.rpt; \
	  env FLAT_MODE=$$$$mode FLAT_CORNER=$(1) FLAT_SDC="$$$$(echo $$$${pair#*=} | tr , ' ')" \
	    FLAT_TOP=$$(voq_group_TOP) FLAT_PARTITION=$$(uplink_port_TOP) FLAT_PARTITION_INSTANCES='$(FLAT_PARTITION_INSTANCES)' \
	    FLAT_TOP_NETLIST=$$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$$(FLAT_PARTITION_NETLIST) \
	    FLAT_TOP_SPEF=$$(FLAT_TOP_SPEF_$(1)) FLAT_PARTITION_SPEF=$$(FLAT_PARTITION_SPEF_$(1)) \
	    FLAT_LIBS='$$(call flat_libs,$(1))' FLAT_CLOCKS=$$(FLAT_CLOCKS) \
	    FLAT_TYPICAL_MACROS='$$(FLAT_TYPICAL_MACROS)' FLAT_TYPICAL_DERATE=$$(FLAT_TYPICAL_DERATE) \
	    FLAT_SUMMARY=$(FLAT_TIMING)/$(1)/$$$$mode.txt FLAT_REPORT=$(FLAT_TIMING)/$(1)/$$$$mode.rpt \
	    $$(LAYOUT_CHECK_RUN) scripts/flat_timing.tcl > $(FLAT_TIMING)/$(1)/$$$$mode.log 2>&1 || status=1; \
	  cat $(FLAT_TIMING)/$(1)/$$$$mode.txt 2>/dev/null; \
	  if ! grep -q "^all items passed\|items failed$$$$" $(FLAT_TIMING)/$(1)/$$$$mode.txt 2>/dev/null; then \
	    echo "flat-timing-$(1) $$$$mode: stopped before its last item"; tail -n 20 $(FLAT_TIMING)/$(1)/$$$$mode.log; status=1; \
	  fi; \
	  echo "flat-timing-$(1) $$$$mode: $$$$(( $$$$(date +%s) - start )) s, log in $(FLAT_TIMING)/$(1)/$$$$mode.log"; \
	done; \
	exit $$$$status
endef

$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_corner,$(corner))))

.PHONY: flat-timing
flat-timing:
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-$$corner || status=1; \
	done; \
	exit $$status
