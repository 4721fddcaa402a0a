# Protocol models (Murphi, checked with rumur), run outside CI

MODEL_BUILD ?= build/model
MODEL_NAMES := edge_store tracker_pipeline
MODEL_SECONDS := 300
MODEL_MEMORY_KB := 24000000
MODEL_THREADS ?= 8

# each model with a planted fault that its check must find
MODEL_PLANTED := edge_store:FORWARD_POSTED tracker_pipeline:BYPASS_S5 \
  tracker_pipeline:READ_SKIP_TO_S4 tracker_pipeline:WRITE_SKIP_BEHIND

.PHONY: model model-planted
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES)))

$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@rm -f $@
	@ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E 'cover |error|Assertion|states, ' $(MODEL_BUILD)/$*.log | grep -v 'states explored in'; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "model: $* FAILED (exit $$status, log $(MODEL_BUILD)/$*.log)"; exit 1; \
	  fi
	@touch $@
	@echo "model: $* passed"

model-planted:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for pair in $(MODEL_PLANTED); do \
	  name=$${pair%%:*}; constant=$${pair##*:}; planted=$(MODEL_BUILD)/planted_$${name}_$$constant; \
	  echo "model: $$name with $$constant = 0 must fail"; \
	  sed "s/^  $$constant: 1;/  $$constant: 0;/" model/$$name.m > $$planted.m; \
	  grep -q "^  $$constant: 0;" $$planted.m || { echo "model: $$constant not found in $$name"; exit 1; }; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $$planted.c $$planted.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $$planted $$planted.c -lpthread || exit 1; \
	  ( ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $$planted > $$planted.log 2>&1 ); status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace' $$planted.log; then \
	    grep -A2 'error trace for' $$planted.log | tail -n 1; \
	    echo "model: $$name with $$constant = 0 failed as it must"; \
	  else \
	    echo "model: $$name with $$constant = 0 was not caught (exit $$status)"; exit 1; \
	  fi; \
	done
