# MURPHI MODELS

# Runs from the repository root, outside CI. Needs the Debian package rumur.

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := table pipeline
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model

model: $(MODEL_VERIFIERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -e 'cover' -e 'No error' -e 'states,' $(MODEL_BUILD)/$$name.log; \
	  else \
	    tail -60 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name failed or ran past $(MODEL_SECONDS) s, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_VERIFIERS:=.c): $(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
