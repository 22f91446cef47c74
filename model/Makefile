RUMUR ?= rumur
BUILD ?= ../build/model
LIMIT ?= 300

MODELS := messages pipeline

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a run that errors, ends without a verdict or passes the time limit fails
$(MODELS): %: $(BUILD)/%
	@echo "running $* (limit $(LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
		tail -n 60 $(BUILD)/$*.log; \
		echo "$*: FAILED (exit $$status after $$((end - start)) s, log in $(BUILD)/$*.log)"; \
		exit 1; \
	fi; \
	grep -E "states, [0-9]+ rules fired" $(BUILD)/$*.log; \
	echo "$*: passed in $$((end - start)) s"

clean:
	rm -rf $(BUILD)
