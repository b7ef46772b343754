FLOW_LEVELS := uplink_port voq_group

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

KIT_VTS := RVT LVT SLVT
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LIBS_SLOW := $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# GDS
# KLayout's Python streams the DEF with the kit's layer map and each cell's layout.
GDS_PYTHON := python3
GDS_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LAYOUTS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# LEVEL SETTINGS
# Read from the level's settings.tcl, so that make and the stages share one copy.
flow_setting = $(shell printf 'source flow/%s/settings.tcl; puts [join $$%s]\n' $(1) $(2) | tclsh)

# STAGE KEYS
# A stage runs again only when the content of its inputs changes: files, settings, its command line, tool
# versions and the key of the stage before it. Dates play no part, nor do other rules of the make files.
stage_key = { printf '%s\n' '$(TOOL_VERSIONS)' 'threads $(THREADS)' 'kit $(PLATFORM_DIR)' "$(2)"; \
  sha256sum $(1); } | sha256sum | cut -c1-64

# $(1) stage prefix, $(2) input files, $(3) outputs, $(4) command, $(5) settings outside the files
define run_stage
	@mkdir -p $(dir $(1))logs
	@key=$$($(call stage_key,$(2),$(4) $(5))); \
	name=$(notdir $(1)); \
	if [ -f $(1).key ] && [ "$$(cat $(1).key)" = "$$key" ] && ls $(3) > /dev/null 2>&1; then \
	  echo "$$name: unchanged"; \
	else \
	  rm -f $(1).key; \
	  echo "$$name: running, log in $(dir $(1))logs/$$name.log"; \
	  start=$$(date +%s); \
	  if $(4) > $(dir $(1))logs/$$name.log 2>&1; then \
	    echo $$key > $(1).key; \
	    echo "$$name: done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(dir $(1))logs/$$name.log; \
	    echo "$$name: failed after $$(( $$(date +%s) - start )) s"; \
	    exit 1; \
	  fi; \
	fi
endef

# LEVELS
define flow_level
$(1)_BUILD := build/$(1)
$(1)_TOP := $$(call flow_setting,$(1),DESIGN_NAME)
$(1)_SOURCES := $$(call flow_setting,$(1),VERILOG_FILES)
$(1)_SDC := $$(call flow_setting,$(1),SDC_FILE)
$(1)_MACROS := $$(call flow_setting,$(1),MACRO_MASTERS)
$(1)_BLACKBOXES := $$(call flow_setting,$(1),SYNTH_BLACKBOXES)
$(1)_DONT_USE := $$(call flow_setting,$(1),SYNTH_DONT_USE_CELLS)
$(1)_EFFORT := $$(call flow_setting,$(1),SYNTH_EFFORT)
$(1)_KEEP_MODULES := $$(call flow_setting,$(1),SYNTH_KEEP_MODULES)
$(1)_LIBS_SLOW := $$(KIT_LIBS_SLOW) $$(foreach macro,$$($(1)_MACROS),$$(KIT_LIB_DIR)/$$(macro).lib)
$(1)_LEFS := $$(KIT_LEFS) $$(foreach macro,$$($(1)_MACROS),$$(PLATFORM_DIR)/lef/$$(macro).lef)

$(1)_SYNTH_ENV := SYNTH_TOP='$$($(1)_TOP)' SYNTH_SOURCES='$$($(1)_SOURCES)' SYNTH_SDC='$$($(1)_SDC)' \
  SYNTH_SDC_DIRS='$$(SYNTH_SDC_DIRS)' \
  SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' SYNTH_DONT_USE='$$($(1)_DONT_USE)' SYNTH_EFFORT=$$($(1)_EFFORT) \
  SYNTH_KEEP_MODULES='$$($(1)_KEEP_MODULES)' \
  SYNTH_LIBERTY='$$($(1)_LIBS_SLOW)' SYNTH_LEF='$$($(1)_LEFS)' SYNTH_THREADS=$(THREADS) \
  SYNTH_NETLIST=$$($(1)_BUILD)/synth.v SYNTH_REPORTS=$$($(1)_BUILD)/reports \
  SYNTH_STAGES=$$($(1)_BUILD)/stages

$(1)_LAYOUT_ENV := FLOW_LEVEL=$(1) FLOW_RESULTS=$$($(1)_BUILD) FLOW_HOOKS='$$(LAYOUT_HOOKS)' \
  FLOW_LEFS='$$($(1)_LEFS)' FLOW_LIBS_SLOW='$$($(1)_LIBS_SLOW)'

$(1)_SETTINGS := flow/$(1)/settings.tcl

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) tree-$(1) cts-$(1) groute-$(1) droute-$(1) \
  eco-$(1) finish-$(1) gds-$(1)

synth-$(1):
	$$(call run_stage,$$($(1)_BUILD)/synth,$$(SYNTH_SCRIPT) $$($(1)_SOURCES) \
	  $$($(1)_SDC) $$($(1)_LIBS_SLOW) $$($(1)_LEFS),$$($(1)_BUILD)/synth.v,env $$($(1)_SYNTH_ENV) $$(SYNTH_RUN), \
	  $$($(1)_SYNTH_ENV))

floorplan-$(1): synth-$(1)
	$$(call run_stage,$$($(1)_BUILD)/floorplan,$$($(1)_SETTINGS) flow/floorplan.tcl $$($(1)_BUILD)/synth.key, \
	  $$($(1)_BUILD)/floorplan.odb,env $$($(1)_LAYOUT_ENV) $$(LAYOUT_RUN) flow/floorplan.tcl)

pdn-$(1): floorplan-$(1)
	$$(call run_stage,$$($(1)_BUILD)/pdn,$$($(1)_SETTINGS) flow/pdn.tcl $$($(1)_BUILD)/floorplan.key, \
	  $$($(1)_BUILD)/pdn.odb,env $$($(1)_LAYOUT_ENV) $$(LAYOUT_RUN) flow/pdn.tcl)

scan-$(1): pdn-$(1)
	$$(call run_stage,$$($(1)_BUILD)/scan,$$($(1)_SETTINGS) flow/scan.tcl $$($(1)_BUILD)/pdn.key, \
	  $$($(1)_BUILD)/scan.odb,env $$($(1)_LAYOUT_ENV) $$(LAYOUT_RUN) flow/scan.tcl)

place-$(1): scan-$(1)
	$$(call run_stage,$$($(1)_BUILD)/place,$$($(1)_SETTINGS) flow/timing.tcl flow/place.tcl $$(LAYOUT_HOOKS) \
	  $$(wildcard constraints/$(1)/*.sdc) $$($(1)_BUILD)/scan.key, \
	  $$($(1)_BUILD)/place.odb,env $$($(1)_LAYOUT_ENV) $$(LAYOUT_RUN) flow/place.tcl)

tree-$(1): place-$(1)
	$$(call run_stage,$$($(1)_BUILD)/tree,$$($(1)_SETTINGS) $$($(1)_LATE) flow/timing.tcl flow/tree.tcl flow/chains.tcl $$(LAYOUT_HOOKS) \
	  $$(wildcard constraints/$(1)/*.sdc) $$($(1)_BUILD)/place.key,$$($(1)_BUILD)/tree.odb, \
	  env $$($(1)_LAYOUT_ENV) $$(LAYOUT_RUN) flow/tree.tcl)

cts-$(1): tree-$(1)
	$$(call run_stage,$$($(1)_BUILD)/cts,$$($(1)_SETTINGS) $$($(1)_LATE) flow/timing.tcl flow/cts.tcl $$(LAYOUT_HOOKS) \
	  $$(wildcard constraints/$(1)/*.sdc) $$($(1)_BUILD)/tree.key,$$($(1)_BUILD)/cts.odb, \
	  env $$($(1)_LAYOUT_ENV) $$(LAYOUT_RUN) flow/cts.tcl)

groute-$(1): cts-$(1)
	$$(call run_stage,$$($(1)_BUILD)/groute,$$($(1)_SETTINGS) $$($(1)_LATE) flow/timing.tcl flow/groute.tcl $$(LAYOUT_HOOKS) \
	  $$(wildcard constraints/$(1)/*.sdc) $$($(1)_BUILD)/cts.key,$$($(1)_BUILD)/groute.odb, \
	  env $$($(1)_LAYOUT_ENV) $$(LAYOUT_RUN) flow/groute.tcl)

droute-$(1): groute-$(1)
	$$(call run_stage,$$($(1)_BUILD)/droute,$$($(1)_SETTINGS) $$($(1)_LATE) flow/timing.tcl flow/droute.tcl $$(LAYOUT_HOOKS) \
	  $$(wildcard constraints/$(1)/*.sdc) $$($(1)_BUILD)/groute.key,$$($(1)_BUILD)/route.odb, \
	  env $$($(1)_LAYOUT_ENV) $$(LAYOUT_RUN) flow/droute.tcl)

eco-$(1): droute-$(1)
	$$(call run_stage,$$($(1)_BUILD)/eco,$$($(1)_SETTINGS) $$($(1)_LATE) flow/timing.tcl flow/eco.tcl $$(LAYOUT_HOOKS) \
	  $$(wildcard constraints/$(1)/*.sdc) $$($(1)_BUILD)/droute.key,$$($(1)_BUILD)/eco.odb, \
	  env $$($(1)_LAYOUT_ENV) $$(LAYOUT_RUN) flow/eco.tcl)

finish-$(1): eco-$(1)
	$$(call run_stage,$$($(1)_BUILD)/finish,$$($(1)_SETTINGS) $$($(1)_LATE) flow/timing.tcl flow/finish.tcl $$(LAYOUT_HOOKS) \
	  $$(wildcard constraints/$(1)/*.sdc) $$($(1)_BUILD)/eco.key,$$($(1)_BUILD)/final.odb \
	  $$($(1)_BUILD)/final.def $$($(1)_BUILD)/final.v,env $$($(1)_LAYOUT_ENV) $$(LAYOUT_RUN) flow/finish.tcl)

gds-$(1): finish-$(1)
	$$(call run_stage,$$($(1)_BUILD)/gds,flow/gds.py $$(GDS_LAYOUTS) $$($(1)_GDS_LAYOUTS) $$($(1)_BUILD)/finish.key, \
	  $$($(1)_BUILD)/final.gds,$$(GDS_PYTHON) flow/gds.py $$(GDS_TECHNOLOGY) $$($(1)_BUILD)/final.def \
	  $$($(1)_BUILD)/final.gds --top $$($(1)_TOP) --lef $$(abspath $$($(1)_LEFS) $$($(1)_VIEW_LEFS)) \
	  --layout $$(abspath $$(GDS_LAYOUTS) $$($(1)_GDS_LAYOUTS)))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# VIEWS
# One session a corner. VIEW_SOURCE=cts lets the level above start from the tree.
VIEW_CORNERS := SS TT FF
VIEW_SOURCE ?= final
VIEW_STAGE = $(if $(filter final,$(VIEW_SOURCE)),finish,$(VIEW_SOURCE))

define level_view
.PHONY: abstract-$(1) abstract-$(1)-$(2)
abstract-$(1): abstract-$(1)-$(2)
abstract-$(1)-$(2): $(VIEW_STAGE)-$(1)
	$$(call run_stage,$$($(1)_BUILD)/abstract_$(2),$$($(1)_SETTINGS) flow/abstract.tcl \
	  $$($(1)_BUILD)/$(VIEW_STAGE).key,$$($(1)_BUILD)/views/$$($(1)_TOP)_$(2).lib \
	  $$($(1)_BUILD)/views/$$($(1)_TOP).lef,env $$($(1)_LAYOUT_ENV) FLOW_CORNER=$(2) \
	  FLOW_VIEW_CORNERS='$(VIEW_CORNERS)' FLOW_VIEW_SOURCE=$(VIEW_SOURCE) $$(LAYOUT_RUN) flow/abstract.tcl)
endef

$(foreach level,$(FLOW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call level_view,$(level),$(corner)))))

# No empty stand-in is made before the finished level's GDS exists, so the level above stops at its GDS stage
# without it.
define level_layout_view
.PHONY: layout-view-$(1)
abstract-$(1): layout-view-$(1)
layout-view-$(1): $(if $(filter final,$(VIEW_SOURCE)),gds-$(1))
	@mkdir -p $$($(1)_BUILD)/views
	@if [ -f $$($(1)_BUILD)/final.gds ]; then cp $$($(1)_BUILD)/final.gds $$($(1)_BUILD)/views/$(1).gds; \
	  echo "layout-view-$(1): views/$(1).gds from final.gds"; fi
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_layout_view,$(level))))

# PARTITION VIEWS
# The lists are given again at the end of the environment, so that they win.
define partition_user
$(1)_VIEW_FILES := $$(foreach block,$$($(1)_BLACKBOXES),$$($$(block)_BUILD)/views/$$(block).lef \
  $$($$(block)_BUILD)/views/$$(block)_SS.lib)
$(1)_SETTINGS += $$($(1)_VIEW_FILES)
$(1)_VIEW_LEFS := $$(filter %.lef,$$($(1)_VIEW_FILES))
$(1)_GDS_LAYOUTS := $$(foreach block,$$($(1)_BLACKBOXES),$$($$(block)_BUILD)/views/$$(block).gds)
$(1)_LAYOUT_ENV += FLOW_LEFS='$$($(1)_LEFS) $$(filter %.lef,$$($(1)_VIEW_FILES))' \
  FLOW_LIBS_SLOW='$$($(1)_LIBS_SLOW) $$(filter %.lib,$$($(1)_VIEW_FILES))'
floorplan-$(1): $$(if $$(VIEWS_AS_THEY_ARE),,$$(addprefix abstract-,$$($(1)_BLACKBOXES)))
endef

# VIEWS_AS_THEY_ARE=1 takes the views of the levels below as they stand, without building them, to try a
# level above while a level below is being rebuilt. A change of the views still runs the level's stages.

$(foreach level,$(FLOW_LEVELS),$(if $($(level)_BLACKBOXES),$(eval $(call partition_user,$(level)))))

# A level's own stage scripts count with its settings; its late settings and the scripts of the stages from
# the clock tree on count from the tree on.
LATE_LEVEL_SCRIPTS := late.tcl pretree.tcl posttree.tcl preroute.tcl
$(foreach level,$(FLOW_LEVELS),$(eval $(level)_SETTINGS += $(filter-out %/settings.tcl \
  $(addprefix %/,$(LATE_LEVEL_SCRIPTS)),$(wildcard flow/$(level)/*.tcl))))
$(foreach level,$(FLOW_LEVELS),$(eval $(level)_LATE := $(wildcard $(addprefix flow/$(level)/,$(LATE_LEVEL_SCRIPTS)))))

# LAST STAGE
# The gate, the picture and the equivalence check read a level's last stage. LEVEL_LAST_STAGE and
# LEVEL_LAST_DB on make's command line name an earlier one (CI's top stops at detailed route).
FLOW_LAST_STAGE := finish
FLOW_LAST_DB := final
$(foreach level,$(FLOW_LEVELS),$(eval $(level)_LAST_STAGE ?= $(FLOW_LAST_STAGE)))
$(foreach level,$(FLOW_LEVELS),$(eval $(level)_LAST_DB ?= $(FLOW_LAST_DB)))

# REPORT AND GATE
# The gate fails on a failing item that signoff/pending does not list, and on a report that it can't read.
define level_report
.PHONY: report-$(1) gate-$(1) picture-$(1)

report-$(1): $($(1)_LAST_STAGE)-$(1)
	$$(call run_stage,$$($(1)_BUILD)/report,$$($(1)_SETTINGS) flow/report.tcl $$(wildcard constraints/$(1)/*.sdc) \
	  $$($(1)_BUILD)/$($(1)_LAST_STAGE).key,$$($(1)_BUILD)/reports/gate.txt, \
	  env $$($(1)_LAYOUT_ENV) FLOW_STAGE=$($(1)_LAST_DB) $$(LAYOUT_CHECK_RUN) flow/report.tcl,stage $($(1)_LAST_DB))

gate-$(1): report-$(1)
	@tclsh scripts/flow_gate.tcl $(1) $$($(1)_BUILD)/reports/gate.txt signoff/pending

# PICTURE
picture-$(1): $($(1)_LAST_STAGE)-$(1)
	@mkdir -p doc/images
	@env $$($(1)_LAYOUT_ENV) FLOW_STAGE=$($(1)_LAST_DB) FLOW_PICTURE=doc/images/$(1).png $$(PICTURE_RUN) \
	  flow/picture.tcl > $$($(1)_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $$($(1)_BUILD)/logs/picture.log; exit 1; }
	@echo "picture-$(1): doc/images/$(1).png from $$($(1)_BUILD)/$($(1)_LAST_DB).def"
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_report,$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call equiv_level,$(level))))

.PHONY: gate-ci equiv-ci pictures
gate-ci: gate-uplink_port gate-voq_group
equiv-ci: equiv-uplink_port equiv-voq_group
pictures: picture-uplink_port picture-voq_group
