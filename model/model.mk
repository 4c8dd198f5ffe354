# =====================================================================
# model.mk: protocol model checks with rumur
# =====================================================================

MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS := 4
MODEL_VARIANT ?= 0
MODEL_CFLAGS  := -O2 -mcx16
MODEL_NAMES   := message pipeline

# Both models run even when the first one fails, so one pass gives both verdicts.
.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -A2 'State Space Explored' $(MODEL_BUILD)/$$name.log | tail -n 1; \
	  else \
	    grep -m 1 -E 'failed|violated|undefined value|deadlock' $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name failed, trace in $(MODEL_BUILD)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The pipeline clock stutters once every request has retired, so its
# deadlock check is the liveness property instead.
$(MODEL_BUILD)/message.c:  MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/pipeline.c: MODEL_DEADLOCK := off

$(MODEL_BUILD)/%.m: model/%.m FORCE_MODEL_VARIANT
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  BAD_VARIANT : .*;/  BAD_VARIANT : $(MODEL_VARIANT);/' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.PHONY: FORCE_MODEL_VARIANT
FORCE_MODEL_VARIANT:

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c
