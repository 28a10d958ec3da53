RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
MODEL_TIMEOUT ?= 600
BUILD ?= ../build/model

MODELS := messages pipeline restart credit credit_share

.PHONY: all $(MODELS)

all: $(MODELS)

# The restart and credit models must each finish within five minutes.
restart credit: MODEL_TIMEOUT = 300
credit_share: MODEL_TIMEOUT = 300

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits 0 and reports no error. A
# time-out, a crash or a missing summary fails it.
$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@timeout $(MODEL_TIMEOUT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -v -e 'states explored in' -e 'further liveness constraints' $(BUILD)/$@.log \
	  | sed -n '/^Status:/,$$p'; \
	if [ $$status -ne 0 ]; then echo "model $@ FAILED (exit $$status), see $(BUILD)/$@.log"; exit 1; fi; \
	if ! grep -q 'No error found' $(BUILD)/$@.log; then echo "model $@ FAILED, see $(BUILD)/$@.log"; exit 1; fi
