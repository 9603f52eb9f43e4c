BUILD := ../build/model
RUMUR ?= rumur
CFLAGS := -O2 -mcx16

all: $(BUILD)/rc_messages.log

$(BUILD)/%.log: %.m
	command -v $(RUMUR) >/dev/null || apt-get install -y rumur
	mkdir -p $(BUILD)
	$(RUMUR) --quiet --output $(BUILD)/$*.c $<
	cc $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout 300 $(BUILD)/$* --threads 4 > $@.tmp 2>&1
	mv $@.tmp $@

.PHONY: all
