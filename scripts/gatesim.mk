GATESIM := build/gatesim
GATESIM_TOP_NETLIST := build/voq_group/final.v
GATESIM_PORT_NETLIST := build/uplink_port/final.v
GATESIM_SEED := 1
GATESIM_THREADS := 3
GATESIM_TIME_LIMIT := 1200
# Folder of a run's logs under each test, so that runs on other inputs keep their own
GATESIM_LABEL := final
GATESIM_MACRO_MODELS := $(wildcard rtl/macros/*.v)
GATESIM_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: scan-shift bist-netlist gatesim-netlists
scan-shift bist-netlist gatesim-netlists: THREADS = $(GATESIM_THREADS)

# CELL MODELS
# The kit models only its RVT cells; the LVT and SLVT models are copied under their names at run time.
$(GATESIM)/cells.f: $(GATESIM_CELL_MODELS)
	@mkdir -p $(GATESIM)/cells
	@for vt in L SL; do for model in $(GATESIM_CELL_MODELS); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(GATESIM)/cells/$${vt}_$$(basename $$model); \
	done; done
	@ls $(GATESIM_CELL_MODELS) $(GATESIM)/cells/*.v > $@

# NETLISTS OF A DATABASE
# For a stage that keeps no netlist, such as placement. The tests then run on them with
# GATESIM_TOP_NETLIST=build/gatesim/place/voq_group.v GATESIM_PORT_NETLIST=build/gatesim/place/uplink_port.v
GATESIM_DATABASE_STAGE := place

gatesim-netlists:
	@mkdir -p $(GATESIM)/$(GATESIM_DATABASE_STAGE)
	@for level in $(FLOW_LEVELS); do \
	  env GATESIM_DATABASE=build/$$level/$(GATESIM_DATABASE_STAGE).odb \
	    GATESIM_NETLIST=$(GATESIM)/$(GATESIM_DATABASE_STAGE)/$$level.v $(LAYOUT_CHECK_RUN) \
	    tests/scan_shift/write_netlist.tcl > $(GATESIM)/$(GATESIM_DATABASE_STAGE)/$$level.log 2>&1 || \
	    { tail -n 20 $(GATESIM)/$(GATESIM_DATABASE_STAGE)/$$level.log; exit 1; }; \
	  echo "gatesim-netlists: $(GATESIM)/$(GATESIM_DATABASE_STAGE)/$$level.v from build/$$level/$(GATESIM_DATABASE_STAGE).odb"; \
	done

# $(1) test
define gatesim_inputs
	@for netlist in $(GATESIM_PORT_NETLIST) $(GATESIM_TOP_NETLIST); do \
	  test -s $$netlist || { echo "$(1): no netlist $$netlist"; exit 1; }; \
	done
	@mkdir -p $(GATESIM)/$(1)/$(GATESIM_LABEL)
endef

# $(1) test, $(2) bench top, $(3) sources after the cells, $(4) lines of the bench's own output, $(5) its verdict
define gatesim_run
	@{ cat $(GATESIM)/cells.f; printf '%s\n' $(3); } > $(GATESIM)/$(1)/$(GATESIM_LABEL)/files.f
	@log=$(GATESIM)/$(1)/$(GATESIM_LABEL)/run.log; start=$$(date +%s); \
	  timeout $(GATESIM_TIME_LIMIT) $(call SIM_FOUR_STATE_NETLIST,$(GATESIM)/$(1)/$(GATESIM_LABEL)/files.f,$(2),$(GATESIM_SEED)) \
	    > $$log 2>&1; status=$$?; \
	  grep -E '$(strip $(4))' $$log; \
	  if [ $$status -eq 124 ]; then echo "$(1): ran past $(GATESIM_TIME_LIMIT) s"; fi; \
	  if ! grep -qE '$(strip $(5))' $$log; then tail -n 20 $$log; [ $$status -ne 0 ] || status=1; fi; \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s on $(GATESIM_TOP_NETLIST) and $(GATESIM_PORT_NETLIST), log in $$log"; \
	  exit $$status
endef

# SCAN SHIFT
# Every flop of both netlists must lie on a chain, so their count goes to the bench.
SCAN_SHIFT_LINES := ^(chain|group|flops|shift cycles|scan shift passed)|scan shift failed
SCAN_SHIFT_VERDICT := scan shift (passed|failed)

scan-shift: $(GATESIM)/cells.f
	$(call gatesim_inputs,scan_shift)
	@partitions=$$(grep -cE '^ *uplink_port ' $(GATESIM_TOP_NETLIST)); \
	  port_flops=$$(grep -cE '^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7' $(GATESIM_PORT_NETLIST)); \
	  top_flops=$$(grep -cE '^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7' $(GATESIM_TOP_NETLIST)); \
	  echo "+netlist_flops=$$(( partitions * port_flops + top_flops ))" > $(GATESIM)/scan_shift/$(GATESIM_LABEL)/flops.f
	$(call gatesim_run,scan_shift,scan_shift_tb,$(GATESIM_MACRO_MODELS) $(GATESIM_PORT_NETLIST) \
	  $(GATESIM_TOP_NETLIST) tests/scan_shift/scan_shift_tb.sv -f $(GATESIM)/scan_shift/$(GATESIM_LABEL)/flops.f, \
	  $(SCAN_SHIFT_LINES),$(SCAN_SHIFT_VERDICT))

# MEMORY BIST
# A named instance gets a copy of its model with one bit stuck, so that the run must fail.
BIST_FAULT_INSTANCE :=
BIST_FAULT_MODEL := fakeram_256x128
BIST_FAULT_BIT := 37
BIST_FAULT_VALUE := 1
BIST_LINES := ^(stuck-at|partitions|BIST started|downlink|calendar|partition|memory BIST passed)|memory BIST failed
BIST_VERDICT := memory BIST (passed|failed)
BIST_FAULT_COPY := $(GATESIM)/bist_netlist/$(GATESIM_LABEL)/$(BIST_FAULT_MODEL).sv
BIST_MACRO_MODELS = $(if $(BIST_FAULT_INSTANCE),$(filter-out %/$(BIST_FAULT_MODEL).v,$(GATESIM_MACRO_MODELS)) \
  $(BIST_FAULT_COPY),$(GATESIM_MACRO_MODELS))

bist-netlist: $(GATESIM)/cells.f
	$(call gatesim_inputs,bist_netlist)
	@rm -f $(BIST_FAULT_COPY)
	$(if $(BIST_FAULT_INSTANCE),@tclsh tests/bist_netlist/faulty_macro.tcl rtl/macros/$(BIST_FAULT_MODEL).v \
	  $(BIST_FAULT_COPY) '$(BIST_FAULT_INSTANCE)' $(BIST_FAULT_BIT) $(BIST_FAULT_VALUE))
	$(call gatesim_run,bist_netlist,bist_netlist_tb,$(BIST_MACRO_MODELS) $(GATESIM_PORT_NETLIST) \
	  $(GATESIM_TOP_NETLIST) tb/axi_lite_master.sv tests/bist_netlist/bist_netlist_tb.sv,$(BIST_LINES),$(BIST_VERDICT))
	$(if $(BIST_FAULT_INSTANCE),@grep -q '^stuck-at fault in ' $(GATESIM)/bist_netlist/$(GATESIM_LABEL)/run.log || \
	  { echo "bist-netlist: no macro instance ends in $(BIST_FAULT_INSTANCE)"; exit 1; })
