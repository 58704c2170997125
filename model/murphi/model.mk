# Protocol models

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_NAMES := positions sb_pipeline
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

.PHONY: model
.PRECIOUS: $(MODEL_OUT)/%.c

# Generate each checker with rumur and compile it
$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run every checker; a time-out, a crash or a missing summary fails too
model: $(foreach m,$(MODEL_NAMES),$(MODEL_OUT)/$(m).bin)
	@status=0; \
	for m in $(MODEL_NAMES); do \
	  echo "model $$m: running (limit $(MODEL_TIMEOUT) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$m.bin > $(MODEL_OUT)/$$m.log 2>&1; rc=$$?; \
	  echo "model $$m: $$(( $$(date +%s) - start )) s, exit $$rc"; \
	  grep -E 'states, [0-9]+ rules fired' $(MODEL_OUT)/$$m.log || echo "model $$m: no state count in the log"; \
	  grep -E 'failed|[Dd]eadlock|error\(s\) found' $(MODEL_OUT)/$$m.log; \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$$m.log; then \
	    echo "model $$m: PASS"; \
	  else \
	    echo "model $$m: FAIL, see $(MODEL_OUT)/$$m.log"; status=1; \
	  fi; \
	done; \
	exit $$status
