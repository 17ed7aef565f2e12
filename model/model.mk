# MURPHI MODELS

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# The message model runs at two sizes: two destinations with one ack in
# flight, and one destination with two acks in flight and receivers that
# take their credit back, which is where stale acks and credit loss meet.
MODEL_RUNS := mre_messages mre_messages_credit mre_slice_pipe

.PHONY: model model-deps
.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.bin)

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	@for run in $(MODEL_RUNS); do \
	  printf '%-22s ' $$run; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$run.log | tr -d '\t\n'; \
	  printf ', '; tail -n 1 $(MODEL_BUILD)/$$run.log; \
	done

model-deps:
	apt-get update
	apt-get install -y rumur

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/mre_messages.m: $(MODEL_DIR)/mre_messages.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/mre_messages_credit.m: $(MODEL_DIR)/mre_messages.m | $(MODEL_BUILD)
	sed -e 's/^  DESTS: 2;/  DESTS: 1;/' \
	    -e 's/^  ACK_DEPTH: 1;/  ACK_DEPTH: 2;/' \
	    -e 's/^  CREDIT_CLOSES: false;/  CREDIT_CLOSES: true;/' $< > $@

$(MODEL_BUILD)/mre_slice_pipe.m: $(MODEL_DIR)/mre_slice_pipe.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: make model-deps"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --quiet --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, and the log keeps the trace.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@start=$$(date +%s); ./$< > $@.run 2>&1; status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s, $(MODEL_THREADS) threads" >> $@.run; \
	if [ $$status -ne 0 ]; then tail -n 60 $@.run; exit 1; fi
	mv $@.run $@
