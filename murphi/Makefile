# Murphi models of the replay protocol and the replay table pipeline

OUT     := ../build/murphi
RUMUR   := rumur
CC      := gcc
CFLAGS  := -O2 -mcx16
TIMEOUT := 300

MODELS  := replay_messages replay_messages_two_faults replay_messages_header_list scoreboard_pipeline
MESSAGE_PLANTS  := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
HEADER_LIST_PLANTS := 18
PIPELINE_PLANTS := 1 2 3

.PHONY: model planted tools clean

model: tools $(addprefix $(OUT)/,$(addsuffix .result,$(MODELS)))
	@cat $(addprefix $(OUT)/,$(addsuffix .result,$(MODELS)))

planted: tools $(foreach p,$(MESSAGE_PLANTS),$(OUT)/replay_messages_plant$(p).result) \
                $(foreach p,$(HEADER_LIST_PLANTS),$(OUT)/replay_messages_header_list_plant$(p).result) \
                $(foreach p,$(PIPELINE_PLANTS),$(OUT)/scoreboard_pipeline_plant$(p).result)
	@cat $(OUT)/*_plant*.result

tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "error: rumur not found; install it with 'apt-get install rumur'" >&2; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "error: $(CC) not found" >&2; exit 1; }
	@mkdir -p $(OUT)

# Variants are the same source with one constant changed. The grep makes a
# sed that matched nothing fail instead of checking the unchanged model.
$(OUT)/replay_messages.m: replay_messages.m | tools
	cp $< $@

$(OUT)/scoreboard_pipeline.m: scoreboard_pipeline.m | tools
	cp $< $@

$(OUT)/replay_messages_two_faults.m: replay_messages.m | tools
	sed 's/^  FAULTS: 1;/  FAULTS: 2;/' $< > $@
	grep -q '^  FAULTS: 2;' $@

# The header list variant is the read list as built. It also takes traces 13
# and 14, which the earlier read list of slots fails.
$(OUT)/replay_messages_header_list.m: replay_messages.m | tools
	sed -e 's/^  READ_LIST: 0;/  READ_LIST: 1;/' -e 's/^  NTRACE: 13;/  NTRACE: 15;/' $< > $@
	grep -q '^  READ_LIST: 1;' $@
	grep -q '^  NTRACE: 15;' $@

$(OUT)/replay_messages_header_list_plant%.m: $(OUT)/replay_messages_header_list.m | tools
	sed 's/^  PLANT: 0;/  PLANT: $*;/' $< > $@
	grep -q '^  PLANT: $*;' $@

$(OUT)/replay_messages_plant%.m: replay_messages.m | tools
	sed 's/^  PLANT: 0;/  PLANT: $*;/' $< > $@
	grep -q '^  PLANT: $*;' $@

$(OUT)/scoreboard_pipeline_plant%.m: scoreboard_pipeline.m | tools
	sed 's/^  PLANT: 0;/  PLANT: $*;/' $< > $@
	grep -q '^  PLANT: $*;' $@

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --quiet --deadlock-detection stuck --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model passes only with exit status 0, "No error found" and a parsed
# state count. A time-out or any other output fails.
$(OUT)/%.result: $(OUT)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIMEOUT) ./$< > $(OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' $(OUT)/$*.log | tail -1); \
	case "$*" in \
	*_plant*) \
	  if [ $$status -eq 124 ]; then echo "FAIL $*: timed out after $(TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(OUT)/$*.log; then \
	    echo "FAIL $*: planted fault not caught (status $$status)"; exit 1; fi; \
	  reason=$$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;p;q}' $(OUT)/$*.log); \
	  [ -n "$$reason" ] || { echo "FAIL $*: no error reason in the log"; exit 1; }; \
	  echo "caught $*: $$reason, $$states, $$seconds s" > $@ ;; \
	*) \
	  if [ $$status -eq 124 ]; then echo "FAIL $*: timed out after $(TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(OUT)/$*.log || [ -z "$$states" ]; then \
	    echo "FAIL $*: status $$status, see $(OUT)/$*.log"; exit 1; fi; \
	  echo "pass $*: $$states, $$seconds s" > $@ ;; \
	esac

.SECONDARY:

clean:
	rm -rf $(OUT)
