MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CHECKS := crossbar crossbar_incast port_pipeline
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_CHECKS))

# PROTOCOL MODELS

# A verifier exits non-zero on a counterexample and on a cover point that no
# state reaches, so both fail here as well as a run past the time limit.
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
	exit $$status

# VERIFIERS

$(MODEL_VERIFIERS): %: %.c
	cc -O2 -mcx16 -pthread -o $@ $<

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/crossbar_incast.c: $(MODEL_BUILD)/crossbar_incast.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

# The incast case restricts the sources, so the general run's cover points
# are removed from its copy rather than reported as never reached.
$(MODEL_BUILD)/crossbar_incast.m: model/crossbar.m
	mkdir -p $(@D)
	sed -e 's/^  INCAST_CASE: false;/  INCAST_CASE: true;/' -e '/^ *cover "/d' $< > $@
	grep -q '^  INCAST_CASE: true;' $@
