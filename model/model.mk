# Murphi models

MODEL_DIR := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --set-capacity 2000000000 --deadlock-detection stuttering --colour off

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)
	@echo "model: all checks passed"

$(MODEL_DIR):
	mkdir -p $@

# Generate the verifier
$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@echo "model: generating $*"
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

# Compile the verifier
$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	@echo "model: compiling $*"
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run the check; keep the log of a failed run beside the target
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@echo "model: checking $* with $(MODEL_THREADS) threads, limit $(MODEL_TIME_LIMIT) s"
	@start=$$(date +%s); \
	if timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1; then \
	  mv $@.run $@; \
	  echo "model: $* passed in $$(( $$(date +%s) - start )) s, $$(grep -E 'states, .* rules fired' $@ | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "model: $* FAILED after $$(( $$(date +%s) - start )) s, log in $@.run"; \
	  grep -E -A4 'error trace for the error|Status' $@.run | head -20; \
	  exit 1; \
	fi
