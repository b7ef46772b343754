# THREADS
# Pinned, so that runs repeat and the team's machine is shared fairly.
THREADS := 8

# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
# The constraints source the sign-off helper from here.
SYNTH_SDC_DIRS := /opt/signoff

# LAYOUT
# Takes OpenROAD's commands and Tcl.
LAYOUT := laypnr
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit
# Settings that only this tool takes, sourced by the stages that optimize
LAYOUT_HOOKS := tools/layout.tcl
# Checks of a layout run as a stage does
LAYOUT_CHECK_RUN = $(LAYOUT_RUN)

# SIMULATION
SIM := poppy
# Four-state run of a file list: $(1) list, $(2) top, $(3) seed; exits 1 on an error or a failed assertion
SIM_FOUR_STATE = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)
# A gate netlist starts from X and runs with the kit's cell models, without their timing
SIM_FOUR_STATE_NETLIST = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) -nospecify

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_THREADS = $(THREADS)
# Wall time of one proof, in seconds. The placed partition and the synthesized top were each proved in under
# half a minute. A cell changed by hand in the partition took 11 minutes to find, and a netlist older than
# the RTL at the top 29.
EQUIV_BUDGET_S := 2400

# The last netlist of the flow against the RTL that synthesis read, with that run's inner stages as hints.
# Scan is compared in functional mode: the scan enable is held low, and the chains' outputs, which the RTL
# ties low, leave the reference and a copy of the netlist. Where the reference holds an x, either value
# passes. The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder of build/LEVEL/equiv with its inputs one folder below. Only exit 0 passes.
define equiv_level
$(1)_EQUIV = $$(or $$(realpath $$($(1)_BUILD)),$$(error no folder $$($(1)_BUILD)))/equiv
$(1)_SCAN_ENABLE := $$(call flow_setting,$(1),SCAN_ENABLE)
$(1)_SCAN_OUTPUT_PORTS := $$(sort $$(foreach port,$$(call flow_setting,$(1),SCAN_OUTPUTS),$$(firstword $$(subst [, ,$$(port)))))

.PHONY: equiv-$(1)
equiv-$(1): $($(1)_LAST_STAGE)-$(1)
	@rm -rf $$($(1)_EQUIV)
	@mkdir -p $$($(1)_EQUIV)/inputs
	@test -f $$($(1)_BUILD)/stages/ladder.txt || { echo "equiv-$(1): no stages in $$($(1)_BUILD)/stages"; exit 1; }
	@cp -r $$($(1)_BUILD)/stages $$($(1)_EQUIV)/inputs/stages
	@echo "equiv-$(1): reference and netlist of $($(1)_LAST_DB), logs in $$($(1)_EQUIV)"
	@$$(SYNTH) ref --top $$($(1)_TOP) $$(addprefix --lib ,$$($(1)_LIBS_SLOW)) \
	  $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) $$(addprefix --remove-port ,$$($(1)_SCAN_OUTPUT_PORTS)) \
	  --findings $$($(1)_EQUIV)/inputs/findings.txt -o $$($(1)_EQUIV)/inputs/reference.v $$($(1)_SOURCES) \
	  > $$($(1)_EQUIV)/reference.log 2>&1 || { tail -n 20 $$($(1)_EQUIV)/reference.log; exit 1; }
	@env $$($(1)_LAYOUT_ENV) FLOW_STAGE=$($(1)_LAST_DB) FLOW_EQUIV_INPUTS=$$($(1)_EQUIV)/inputs \
	  FLOW_REMOVE_PORTS='$$($(1)_SCAN_OUTPUT_PORTS)' $$(LAYOUT_CHECK_RUN) flow/equiv_inputs.tcl \
	  > $$($(1)_EQUIV)/netlist.log 2>&1 || { tail -n 20 $$($(1)_EQUIV)/netlist.log; exit 1; }
	@cd $$($(1)_EQUIV) && { \
	  echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$$($(1)_TOP)'"; \
	  echo "liberty_files: [$$$$(printf "'%s', " $$($(1)_LIBS_SLOW) | sed 's/, $$$$//')]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$$$(sed "s/.*/'&'/" inputs/clocks.txt | paste -sd, - | sed 's/,/, /g')]"; \
	  if [ $$$$(wc -l < inputs/clocks.txt) -gt 1 ]; then echo "control_rule: off"; fi; \
	  echo "constants: {$$($(1)_SCAN_ENABLE): 0}"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' inputs/findings.txt; then \
	    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $$(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $$(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	} > job.yaml
	@cd $$($(1)_EQUIV) && start=$$$$(date +%s); \
	  $$(EQUIV) --config job.yaml > check.log 2>&1; status=$$$$?; \
	  grep -h "Verdict" check.log | tail -n 1 | sed 's/^.*\] //'; \
	  echo "equiv-$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s, log in $$($(1)_EQUIV)/check.log"; \
	  exit $$$$status
endef

# LAYOUT PICTURES
# OpenROAD draws the DEF offscreen.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# VERSIONS
# Part of every stage key, so a new tool build runs the stages again.
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(LAYOUT) --version 2>&1 | head -1)
