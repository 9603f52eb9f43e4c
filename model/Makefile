BUILD := ../build/model
RUMUR := rumur
THREADS := 4
TIMEOUT := 300
CFLAGS := -O2 -mcx16

all: $(BUILD)/rc_messages.log $(BUILD)/ctx_pipeline.log
all: $(BUILD)/ctx_pipeline_no_r_w.fail $(BUILD)/ctx_pipeline_no_r_w2.fail
all: $(BUILD)/ctx_pipeline_no_c_w.fail $(BUILD)/ctx_pipeline_w2_first.fail
all: $(BUILD)/rc_messages_lost_rnr.fail $(BUILD)/rc_messages_copied_request.fail

# a variant is a copy of a model with the named constants inverted
invert = mkdir -p $(BUILD) && \
	$(foreach c,$(1),grep -q '^  $(c): ' $< &&) \
	sed $(foreach c,$(1),-e '/^  $(c): /{s/true/false/;t;s/false/true/;}') $< > $@

$(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/ctx_pipeline_no_r_w.m: ctx_pipeline.m
	$(call invert,FORWARD_R_FROM_W)
$(BUILD)/ctx_pipeline_no_r_w2.m: ctx_pipeline.m
	$(call invert,FORWARD_R_FROM_W2)
$(BUILD)/ctx_pipeline_no_c_w.m: ctx_pipeline.m
	$(call invert,FORWARD_C_FROM_W)
$(BUILD)/ctx_pipeline_w2_first.m: ctx_pipeline.m
	$(call invert,W_BEFORE_W2)
$(BUILD)/rc_messages_lost_rnr.m: rc_messages.m
	$(call invert,EXCUSE_LOST_RNR)
$(BUILD)/rc_messages_copied_request.m: rc_messages.m
	$(call invert,EXCUSE_COPIED_REQUEST)

$(BUILD)/ctx_pipeline_no_r_w.fail: EXPECT = slot sees the sequential context
$(BUILD)/ctx_pipeline_no_r_w2.fail: EXPECT = slot sees undefined macro data
$(BUILD)/ctx_pipeline_no_c_w.fail: EXPECT = slot sees the sequential context
$(BUILD)/ctx_pipeline_w2_first.fail: EXPECT = slot sees the sequential context
$(BUILD)/rc_messages_lost_rnr.fail: EXPECT = RNR_RETRY before the requester's retry limit
$(BUILD)/rc_messages_copied_request.fail: EXPECT = chk_event:RTX_BAD

# verifier
$(BUILD)/%.c: $(BUILD)/%.m
	command -v $(RUMUR) >/dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --quiet --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# runs that must pass
$(BUILD)/%.log: $(BUILD)/%.bin
	timeout $(TIMEOUT) $< > $@.raw 2>&1
	grep -v 'states explored' $@.raw > $@.tmp
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@

# runs that must stop on the expected error, not on a time-out or a crash
$(BUILD)/%.fail: $(BUILD)/%.bin
	timeout $(TIMEOUT) $< > $@.raw 2>&1; test $$? -eq 1
	grep -v 'states explored' $@.raw > $@.tmp
	grep -q '1 error(s) found' $@.tmp
	grep -qF "$(EXPECT)" $@.tmp
	mv $@.tmp $@

.SECONDARY:
.PHONY: all
