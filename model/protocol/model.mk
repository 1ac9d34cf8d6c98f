PROTOCOL_MODELS := link rob
PROTOCOL_RUNS := $(PROTOCOL_MODELS:%=model-%)
MODEL_DIR := build/protocol
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

.PHONY: model $(PROTOCOL_RUNS)

model: $(PROTOCOL_RUNS)

# a verifier exits 1 on a failed property, a deadlock or a cover never hit, and 124 when cut off
$(PROTOCOL_RUNS): model-%: model/protocol/%.m
	mkdir -p $(MODEL_DIR)
	rumur --version
	rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 \
	  || { status=$$?; grep -v '^	 ' $(MODEL_DIR)/$*.log | tail -n 60; echo "model $* failed with status $$status"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -E 'states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log
