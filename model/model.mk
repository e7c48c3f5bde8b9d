MODEL_BUILD := $(BUILD)/model
MODEL_LIMIT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --pack-state off --deadlock-detection off
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-pass model-counterexamples

model: model-pass model-counterexamples

# PROTOCOL MODELS
model-pass: $(MODEL_BUILD)/mcdp_messages.pass $(MODEL_BUILD)/mcdp_tracker.pass

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.run
	/usr/bin/time -f '%e s %M kB' timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; tail -n 4 $(MODEL_BUILD)/$*.log; \
	  test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$*.log
	touch $@

# COUNTEREXAMPLES
# Each variant undoes one rule of the specification. The run must stop on the
# property that the rule protects, so a variant that passes fails the target.
MODEL_VARIANTS := messages_noflush messages_ack_any messages_ack_low \
  messages_crossing tracker_release tracker_permit

model-counterexamples: $(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.fail)

$(MODEL_BUILD)/messages_noflush.m: model/mcdp_messages.m
	mkdir -p $(@D)
	sed 's/^  FLUSH_HANDSHAKE: true;/  FLUSH_HANDSHAKE: false;/' $< > $@

$(MODEL_BUILD)/messages_ack_any.m: model/mcdp_messages.m
	mkdir -p $(@D)
	sed 's/^  FLUSH_ACK_RULE: 1;/  FLUSH_ACK_RULE: 0;/' $< > $@

# Liveness is only reported once every cover is hit, so this small run has no covers.
$(MODEL_BUILD)/messages_ack_low.m: model/mcdp_messages.m
	mkdir -p $(@D)
	sed -e 's/^  FLUSH_ACK_RULE: 1;/  FLUSH_ACK_RULE: 2;/' \
	  -e 's/^  REQUESTS: 3;/  REQUESTS: 1;/' -e 's/^  TOGGLES: 1;/  TOGGLES: 0;/' \
	  -e '/^cover /,$$d' $< > $@

$(MODEL_BUILD)/messages_crossing.m: model/mcdp_messages.m
	mkdir -p $(@D)
	sed 's/^  CROSSING_READY: true;/  CROSSING_READY: false;/' $< > $@

$(MODEL_BUILD)/tracker_release.m: model/mcdp_tracker.m
	mkdir -p $(@D)
	sed 's/^  RELEASE_MASK: true;/  RELEASE_MASK: false;/' $< > $@

$(MODEL_BUILD)/tracker_permit.m: model/mcdp_tracker.m
	mkdir -p $(@D)
	sed 's/^  PERMIT_EDGES: 3;/  PERMIT_EDGES: 2;/' $< > $@

$(MODEL_BUILD)/messages_noflush.fail: EXPECT = invariant "every call names a noticed tag" failed
$(MODEL_BUILD)/messages_ack_any.fail: EXPECT = invariant "scheduler holds exactly the noticed tags" failed
$(MODEL_BUILD)/messages_ack_low.fail: EXPECT = liveness property "every request completes" violated
$(MODEL_BUILD)/messages_crossing.fail: EXPECT = Assertion failed: .*request crossing overflow
$(MODEL_BUILD)/tracker_release.fail: EXPECT = invariant "a wait bit names an older entry of the same line" failed
$(MODEL_BUILD)/tracker_permit.fail: EXPECT = Assertion failed: .*return buffer overflow

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.run
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; grep -e '$(EXPECT)' $(MODEL_BUILD)/$*.log; \
	  test $$status -eq 1 && grep -q -e '$(EXPECT)' $(MODEL_BUILD)/$*.log
	touch $@
