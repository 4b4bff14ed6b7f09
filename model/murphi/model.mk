# Murphi models of the move sequence and the move step search

MODEL_SOURCE ?= model/murphi
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MURPHI_MODELS := move_messages move_pipeline

# The message model ends once every command is answered, so only a state with no rule at all is
# a deadlock there. The pipeline clock always has a next edge.
RUMUR_DEADLOCK_move_messages := stuck
RUMUR_DEADLOCK_move_pipeline := stuttering

# Time every step of a three-move insert on the RTL under every legal key pattern
PYTHON ?= python3
SEARCH_BUILD ?= build/move_search
SEARCH_THREADS ?= 2

.PHONY: model
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%)
	@for name in $(MURPHI_MODELS); do \
	  echo "model: checking $$name, limit $(MODEL_TIMEOUT) s"; \
	  ( timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name; echo "model exit status $$?" ) 2>&1 \
	    | tee $(MODEL_BUILD)/$$name.log | grep -v 'further liveness constraints'; \
	  if ! grep -q '^model exit status 0$$' $(MODEL_BUILD)/$$name.log || \
	     ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done
	$(PYTHON) model/move_step_search.py --build $(SEARCH_BUILD) --threads $(SEARCH_THREADS)

$(MODEL_BUILD)/%: $(MODEL_SOURCE)/%.m $(MODEL_SOURCE)/model.mk
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $* with rumur"
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(RUMUR_DEADLOCK_$*) --output $@.c $<
	gcc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread
