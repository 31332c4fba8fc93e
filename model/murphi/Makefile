OUT ?= ../../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off --set-capacity 1000000000

# design configurations, each must pass
POSITIVE = messages pipeline_e2_r1 pipeline_e1_r2 pipeline_e2_r2 lane_field lane_field_live

# one design rule or assumption removed, each must fail
NEGATIVE = messages_COMPARE_BEFORE_REQUEST messages_REQUEST_WAITS_FOR_DATA \
	messages_STORE_WAITS_FOR_REQUEST messages_RELEASE_WAITS_FOR_LOADS \
	messages_L1_READS_AT_ACCEPT pipeline_LOAD_READ_PRIORITY \
	pipeline_COMPARE_LIVE_ONLY pipeline_RELEASE_SEES_MATCH lane_field_ANSWER_AFTER_REPORT \
	lane_field_FLIP_SEES_RESET lane_field_PENDING_DIFFERS lane_field_PRIMED_REPORT

.PHONY: model model-negative clean
.SECONDARY:

model: $(POSITIVE:%=$(OUT)/%.pass)

model-negative: $(NEGATIVE:%=$(OUT)/%.fail)

$(OUT):
	mkdir -p $@

$(OUT)/messages.m: stq_messages.m | $(OUT)
	cp $< $@

$(OUT)/pipeline_e2_r1.m: stq_pipeline.m | $(OUT)
	sed -e 's/^  NLQ   : 2;/  NLQ   : 1;/' $< > $@
	grep -q '^  NLQ   : 1;' $@

$(OUT)/pipeline_e1_r2.m: stq_pipeline.m | $(OUT)
	sed -e 's/^  NSQ   : 2;/  NSQ   : 1;/' $< > $@
	grep -q '^  NSQ   : 1;' $@

$(OUT)/messages_%.m: stq_messages.m | $(OUT)
	sed -e 's/^  $* *: 1;/  $* : 0;/' $< > $@
	grep -q '^  $* : 0;' $@

# two entries and two rows: prompt issue control and L1 return, data kept for element 1 only
$(OUT)/pipeline_e2_r2.m: stq_pipeline.m | $(OUT)
	sed -e 's/^  PROMPT_ISSUE  : 0;/  PROMPT_ISSUE  : 1;/' -e 's/^  PROMPT_RETURN : 0;/  PROMPT_RETURN : 1;/' \
	    -e 's/^ruleset k : elem_t do$$/ruleset k : 1..1 do/' $< > $@
	grep -q '^  PROMPT_RETURN : 1;' $@
	grep -q '^ruleset k : 1..1 do' $@

# the read port priority only shows at two entries and two rows
$(OUT)/pipeline_LOAD_READ_PRIORITY.m: $(OUT)/pipeline_e2_r2.m
	sed -e 's/^  LOAD_READ_PRIORITY : 1;/  LOAD_READ_PRIORITY : 0;/' $< > $@
	grep -q '^  LOAD_READ_PRIORITY : 0;' $@

$(OUT)/pipeline_%.m: $(OUT)/pipeline_e2_r1.m
	sed -e 's/^  $* *: 1;/  $* : 0;/' $< > $@
	grep -q '^  $* : 0;' $@

$(OUT)/lane_field.m: lane_field.m | $(OUT)
	cp $< $@

# liveness without the reset-assertion mixes, which make it too slow
$(OUT)/lane_field_live.m: lane_field.m | $(OUT)
	sed -e 's/^  RESET_ASSERT_MIX : 1;/  RESET_ASSERT_MIX : 0;/' -e 's/^  CHECK_LIVENESS : 0;/  CHECK_LIVENESS : 1;/' $< > $@
	grep -q '^  RESET_ASSERT_MIX : 0;' $@
	grep -q '^  CHECK_LIVENESS : 1;' $@

$(OUT)/lane_field_%.m: lane_field.m | $(OUT)
	sed -e 's/^  $* *: 1;/  $* : 0;/' $< > $@
	grep -q '^  $* : 0;' $@

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(OUT)/%.pass: $(OUT)/%.bin
	$< > $(OUT)/$*.log; status=$$?; grep -E 'states, .* rules fired|No error found|error' $(OUT)/$*.log | tail -3; test $$status -eq 0
	grep -q 'No error found' $(OUT)/$*.log
	touch $@

# a negative run must report an error trace
$(OUT)/%.fail: $(OUT)/%.bin
	$< > $(OUT)/$*.log || true
	grep -A2 'error trace for the error' $(OUT)/$*.log | tail -1
	grep -q 'error trace for the error' $(OUT)/$*.log
	touch $@

clean:
	rm -rf $(OUT)
