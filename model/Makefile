# ==============================================================================
# model/Makefile
# Build and check the Murphi protocol models
# ==============================================================================

MODELS  := dsq_messages dsq_bank_pipeline
OUT     := ../build/model
RUMUR   := rumur --threads 4 --deadlock-detection stuck
CC      := gcc
CFLAGS  := -O2 -mcx16
LIMIT   := 300

.PHONY: all clean
all: $(MODELS:%=$(OUT)/%.pass)

$(OUT):
	mkdir -p $@

$(OUT)/%.c: %.m | $(OUT)
	$(RUMUR) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that errors, times out or ends without the verdict line fails.
$(OUT)/%.pass: $(OUT)/%.bin
	rm -f $@
	timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1; \
	status=$$?; \
	grep -E "states, .* rules fired" $(OUT)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: error, see $(OUT)/$*.log"; exit 1; fi; \
	grep -q "No error found" $(OUT)/$*.log || { echo "$*: no verdict"; exit 1; }
	touch $@

clean:
	rm -f $(MODELS:%=$(OUT)/%.c) $(MODELS:%=$(OUT)/%.bin) \
	      $(MODELS:%=$(OUT)/%.log) $(MODELS:%=$(OUT)/%.pass)
