# PROTOCOL MODELS
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_NAMES   := pipeline pipeline_two_pairs pipeline_one_set pipeline_two_lines \
                 messages messages_blocking_home

PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9 10
MESSAGES_FAULTS := 1 3 4 5 6 7

.PHONY: model model-clean

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass) \
       $(PIPELINE_FAULTS:%=$(MODEL_BUILD)/pipeline_fault%.caught) \
       $(MESSAGES_FAULTS:%=$(MODEL_BUILD)/messages_fault%.caught)

model-clean:
	rm -rf $(MODEL_BUILD)

# VERIFIER BUILD
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Fault variants differ from the model only in the FAULT constant
$(MODEL_BUILD)/pipeline_fault%.m: model/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

$(MODEL_BUILD)/messages_fault%.m: model/messages.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

# Smaller sizes with the progress proof, and three requests over both pairs
# with two lines in set 0, since three lines there run past five minutes.
# Their covers are dropped because the full size checks them, and some cannot
# be reached with fewer sets or lines or in another layout.
PIPELINE_PROGRESS := -e 's/^  PROGRESS : false;/  PROGRESS : true;/' -e '/^ *cover "/d'
PIPELINE_PAIRS := -e 's/^  SETS     : 3;/  SETS     : 2;/' -e 's/^  OTHER_PAIR : false;/  OTHER_PAIR : true;/'

$(MODEL_BUILD)/pipeline_two_pairs.m: model/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(PIPELINE_PAIRS) -e '/^ *cover "/d' -e 's/^  REQUESTS : 2;/  REQUESTS : 3;/' \
	    -e 's/^  SLOTS    : 4;/  SLOTS    : 6;/' -e 's/^  TAGS     : 3;/  TAGS     : 2;/' $< > $@
	grep -q '^  OTHER_PAIR : true;' $@
	grep -q '^  REQUESTS : 3;' $@
	grep -q '^  SLOTS    : 6;' $@
	grep -q '^  TAGS     : 2;' $@

# Two requests never append in two cycles beside a walk, so the walk's skip is
# seeded at the size of three requests
$(MODEL_BUILD)/pipeline_fault10.m: model/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(PIPELINE_PAIRS) -e 's/^  FAULT : 0;/  FAULT : 10;/' -e 's/^  REQUESTS : 2;/  REQUESTS : 3;/' \
	    -e 's/^  SLOTS    : 4;/  SLOTS    : 6;/' -e 's/^  TAGS     : 3;/  TAGS     : 2;/' $< > $@
	grep -q '^  FAULT : 10;' $@
	grep -q '^  REQUESTS : 3;' $@

$(MODEL_BUILD)/pipeline_one_set.m: model/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(PIPELINE_PROGRESS) -e 's/^  SETS     : 3;/  SETS     : 1;/' $< > $@
	grep -q '^  SETS     : 1;' $@
	grep -q '^  PROGRESS : true;' $@

$(MODEL_BUILD)/pipeline_two_lines.m: model/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(PIPELINE_PROGRESS) $(PIPELINE_PAIRS) -e 's/^  TAGS     : 3;/  TAGS     : 1;/' $< > $@
	grep -q '^  OTHER_PAIR : true;' $@
	grep -q '^  TAGS     : 1;' $@
	grep -q '^  PROGRESS : true;' $@

# The interface's rule for the remote side: no read of a line is answered with
# older data while its invalidation is unacknowledged, and the oldest waiter of
# a marked claim gets the returned state
$(MODEL_BUILD)/messages_blocking_home.m: model/messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  HOME_EARLY : true;/  HOME_EARLY : false;/' \
	    -e 's/^  HEAD_USE_ONCE : true;/  HEAD_USE_ONCE : false;/' $< > $@
	grep -q '^  HOME_EARLY : false;' $@
	grep -q '^  HEAD_USE_ONCE : false;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

# CHECK RUNS
# The verifier exits 0 only when every invariant, assertion, cover and
# liveness property holds.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $*: FAILED (see $(MODEL_BUILD)/$*.log)"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log > $@
	@echo "model $*: passed, `cat $@`"

# A fault variant must stop with an error trace, not a time-out
$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "model $*: exit $$status, fault not caught"; exit 1; fi
	grep -q 'error trace for the error' $(MODEL_BUILD)/$*.log
	grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -n 1 > $@
	@echo "model $*: caught by `cat $@`"
