MODEL_BUILD := build/model
MODEL_THREADS := 8
MODEL_TIME_LIMIT := 300
MODEL_CHECKS := crossbar crossbar_incast crossbar_light_load port_pipeline
MODEL_COUNTEREXAMPLES := crossbar_incast_no_aging crossbar_light_load_no_aging
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_CHECKS) $(MODEL_COUNTEREXAMPLES))

# PROTOCOL MODELS

# A verifier exits non-zero on a counterexample and on a cover point that no
# state reaches, so both fail here as well as a run past the time limit. The
# runs without aging keep the reference's rule alone. They must fail on the
# wait bound, because they show the starvation that aging removes.
.PHONY: model
model: $(MODEL_VERIFIERS)
	@status=0; \
	for check in $(MODEL_CHECKS); do \
	  log=$(MODEL_BUILD)/$$check.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$check > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$check: FAIL, ran past $(MODEL_TIME_LIMIT) s"; \
	    status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model $$check: FAIL, see $$log"; \
	    status=1; \
	  else \
	    echo "model $$check: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)"; \
	  fi; \
	done; \
	for check in $(MODEL_COUNTEREXAMPLES); do \
	  log=$(MODEL_BUILD)/$$check.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$check > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -q "queue waited past the bound" $$log; then \
	    echo "model $$check: counterexample as expected, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)"; \
	  else \
	    echo "model $$check: FAIL, expected a wait past the bound, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# VERIFIERS

$(MODEL_VERIFIERS): %: %.c
	cc -O2 -mcx16 -pthread -o $@ $<

$(MODEL_BUILD)/%.c: model/%.m model/model.mk
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# CROSSBAR CASES

# Each case is a copy of the crossbar model with some constants changed. Its
# restricted sources do not reach all of the general run's cover points, so
# those are removed from the copy rather than reported as never reached.
CROSSBAR_CASES := crossbar_incast crossbar_light_load $(MODEL_COUNTEREXAMPLES)
CROSSBAR_CASE_MODELS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(CROSSBAR_CASES)))

$(MODEL_BUILD)/crossbar_incast.m: CASE_SETTINGS := SOURCES=INCAST
$(MODEL_BUILD)/crossbar_light_load.m: CASE_SETTINGS := SOURCES=LIGHT_LOAD
$(MODEL_BUILD)/crossbar_incast_no_aging.m: CASE_SETTINGS := SOURCES=INCAST AGING=false
$(MODEL_BUILD)/crossbar_light_load_no_aging.m: CASE_SETTINGS := SOURCES=LIGHT_LOAD AGING=false

$(CROSSBAR_CASE_MODELS): model/crossbar.m
	mkdir -p $(@D)
	sed -e '/^ *cover "/d' $< > $@
	for setting in $(CASE_SETTINGS); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@; \
	  grep -q "^  $$name: $$value;" $@ || exit 1; \
	done

$(CROSSBAR_CASE_MODELS:.m=.c): %.c: %.m model/model.mk
	rumur --threads $(MODEL_THREADS) --output $@ $<
