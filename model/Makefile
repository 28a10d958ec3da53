RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
MODEL_TIMEOUT ?= 600
BUILD ?= ../build/model

# The restart model runs in five fault configurations: core resets in all, of node 0, of node 1,
# and link losses
RESTART_CONFIGS := restart_node0_twice restart_node1_twice restart_each_once restart_node0_loss restart_node1_loss
restart_node0_twice := 2 2 0 0
restart_node1_twice := 2 0 2 0
restart_each_once   := 2 1 1 0
restart_node0_loss  := 1 1 0 1
restart_node1_loss  := 1 0 1 1

MODELS := messages pipeline $(RESTART_CONFIGS) credit credit_share count rxpath

.PHONY: all restart $(MODELS)

# keep the generated configurations and verifiers for inspection
.SECONDARY:

all: $(MODELS)

restart: $(RESTART_CONFIGS)

# The restart, credit, count and receive path models must each finish within five minutes.
$(RESTART_CONFIGS) credit credit_share count rxpath: MODEL_TIMEOUT = 300

$(BUILD):
	mkdir -p $@

# Each configuration is restart.m with its four fault constants set; a constant that is not found
# stops the build.
$(addprefix $(BUILD)/,$(addsuffix .m,$(RESTART_CONFIGS))): $(BUILD)/%.m: restart.m | $(BUILD)
	@set -- $($*); \
	sed -e "s/^  RESETS: [0-9]*;/  RESETS: $$1;/" -e "s/^  NODE0_RESETS: [0-9]*;/  NODE0_RESETS: $$2;/" \
	    -e "s/^  NODE1_RESETS: [0-9]*;/  NODE1_RESETS: $$3;/" -e "s/^  LOSSES: [0-9]*;/  LOSSES: $$4;/" $< > $@; \
	for c in "RESETS: $$1" "NODE0_RESETS: $$2" "NODE1_RESETS: $$3" "LOSSES: $$4"; do \
	  grep -q "^  $$c;" $@ || { echo "$*: constant $$c not set"; rm -f $@; exit 1; }; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits 0 and reports no error. A
# time-out, a crash or a missing summary fails it.
$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@start=$$(date +%s); timeout $(MODEL_TIMEOUT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -v -e 'states explored in' -e 'further liveness constraints' $(BUILD)/$@.log \
	  | sed -n '/^Status:/,$$p'; \
	echo "model $@: $$(( $$(date +%s) - start )) s wall"; \
	if [ $$status -ne 0 ]; then echo "model $@ FAILED (exit $$status), see $(BUILD)/$@.log"; exit 1; fi; \
	if ! grep -q 'No error found' $(BUILD)/$@.log; then echo "model $@ FAILED, see $(BUILD)/$@.log"; exit 1; fi
