# ==========================================================================
# Makefile : runs the protocol models with Rumur
# ==========================================================================

BUILD    := ../build/model
THREADS  := 4
SECONDS  := 600
RUMUR    := rumur
CC       := cc
CFLAGS   := -O2 -mcx16

MODELS   := link pipeline

.PHONY: all check cases clean $(MODELS:%=check-%)

all: check cases

$(BUILD):
	mkdir -p $@

# --------------------------------------------------------------------------
# Models as specified, which must pass
# --------------------------------------------------------------------------

check: $(MODELS:%=check-%)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS:%=check-%): check-%: $(BUILD)/%.bin
	timeout $(SECONDS) $< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; echo; echo "$*: FAILED"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@echo "$*: passed, `tail -1 $(BUILD)/$*.log | sed 's/^[[:space:]]*//'`"

# --------------------------------------------------------------------------
# Cases: a model with one of its rules undone, or with one fault more,
# must fail with the message given
# --------------------------------------------------------------------------

# name, model, settings (CONSTANT=value ...), expected failure
setting  = $(word $(2),$(subst =, ,$(1)))
define case
cases: case-$(1)
.PHONY: case-$(1)
case-$(1): $(2).m | $(BUILD)
	sed $(foreach s,$(3),-e 's/^\(  $(call setting,$(s),1) *:\)[^;]*;/\1 $(call setting,$(s),2);/') $(2).m > $(BUILD)/case-$(1).m
	$(foreach s,$(3),grep -q '^  $(call setting,$(s),1) *: $(call setting,$(s),2);' $(BUILD)/case-$(1).m &&) true
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/case-$(1).c $(BUILD)/case-$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/case-$(1).bin $(BUILD)/case-$(1).c -lpthread
	timeout $(SECONDS) $(BUILD)/case-$(1).bin > $(BUILD)/case-$(1).log 2>&1; test $$$$? -eq 1
	grep -qF "$(4)" $(BUILD)/case-$(1).log
	@echo "case-$(1): failed as expected ($(4))"
endef

$(eval $(call case,replay-after-ack,link,REPLAY_SKIPS_FREED=false,replay of a flit already freed))
$(eval $(call case,start-while-running,link,START_SETS_COUNT_ALWAYS=false,incoming count differs from the device's count))
$(eval $(call case,link-failure,link,FAULTS=5,link failed with the faults bounded))
$(eval $(call case,row-select,pipeline,ROW_BY_PREVIOUS_TAKE=false,message sent without a credit))
$(eval $(call case,pop-shift,pipeline,POP_OFF_HD_COUNT=false,header queue pop beyond its entries))
$(eval $(call case,local-in-bypass,pipeline,LOCAL_LOADS_IN_BYPASS=false LOW_LIMIT=2,local credit copy above its limit))
$(eval $(call case,idle-clamp,pipeline,IDLE_WHILE_ISOLATED=false,mode change held back while its conditions hold))
$(eval $(call case,bypass-with-queued,pipeline,BYPASS_WAITS_FOR_QUEUES=false,messages left in the conversion path in bypass mode))
$(eval $(call case,load-drops-in-use,pipeline,LOAD_MOVES_BY_CHANGE=false,credit lost or created))
$(eval $(call case,copy-loads-at-load,pipeline,COPY_ZERO_AT_LOAD=false,local credit copy above the record))
$(eval $(call case,load-in-reset,pipeline,LATE_LOAD_IN_RESET=false,local credit copy differs from the record))
$(eval $(call case,count-wraps,pipeline,COUNT_HAS_SIGN=false,fabric credit overrun))
$(eval $(call case,least-count,pipeline,LEAST=0,counter of record below its least value))

clean:
	rm -rf $(BUILD)
