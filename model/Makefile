# Murphi models of the partition ordering protocol (rumur)

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= gcc
THREADS ?= 2
LIMIT ?= 300

MODELS := pbuf_messages pbuf_pipeline

# Each variant undoes one fix, or lets the sender break the row reuse rule, and
# must still fail with the message given (spaces written as +).
VARIANTS := \
  pbuf_messages:CANCEL_RULE:0:correction+overwrites+a+different+cell \
  pbuf_messages:STALL_FOR_CORRECT:false:cmd_stage+and+cmd_correct+share+wr_data \
  pbuf_messages:DROP_RESCAN:false:read+result+dropped+by+cmd_hold \
  pbuf_pipeline:CANCEL_RULE:0:correction+of+a+row+that+holds+no+error \
  pbuf_pipeline:CANCEL_RULE:1:correction+of+a+row+that+holds+no+error \
  pbuf_pipeline:STALL_FOR_CORRECT:false:cmd_stage+and+cmd_correct+share+wr_data \
  pbuf_pipeline:HOLD_OLDER_ONLY:false:read+issued+too+late+for+the+latency+bound \
  pbuf_pipeline:REUSE_RULE:false:read+returns+a+cell+written+after+it

.PHONY: all check variants clean

all: check variants

check: $(MODELS:%=$(BUILD)/%.pass)

variants: $(foreach v,$(VARIANTS),$(BUILD)/$(word 1,$(subst :, ,$(v)))-$(word 2,$(subst :, ,$(v)))-$(word 3,$(subst :, ,$(v))).fail)

$(BUILD):
	mkdir -p $@

# full models: every property must hold within the time limit
$(BUILD)/%.pass: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off $< -o $(BUILD)/$*.c
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "FAIL $*"; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log || { echo "FAIL $*: no result line"; exit 1; }
	grep "states," $(BUILD)/$*.log | tee $@

# variants: the model with one constant changed must report the expected error
define variant_rule
$(BUILD)/$(1)-$(2)-$(3).fail: $(1).m | $(BUILD)
	sed 's/^\(  $(2) : \).*;/\1$(3);/' $$< > $(BUILD)/$(1)-$(2)-$(3).m
	grep -q '^  $(2) : $(3);' $(BUILD)/$(1)-$(2)-$(3).m
	$(RUMUR) --quiet --threads $(THREADS) $(BUILD)/$(1)-$(2)-$(3).m -o $(BUILD)/$(1)-$(2)-$(3).c
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1)-$(2)-$(3) $(BUILD)/$(1)-$(2)-$(3).c -lpthread
	timeout $(LIMIT) $(BUILD)/$(1)-$(2)-$(3) > $(BUILD)/$(1)-$(2)-$(3).log 2>&1; test $$$$? -ne 124
	grep -q "$(subst +, ,$(4))" $(BUILD)/$(1)-$(2)-$(3).log || { echo "FAIL $(1) $(2)=$(3): expected '$(subst +, ,$(4))'"; exit 1; }
	grep "failed" $(BUILD)/$(1)-$(2)-$(3).log | head -1 | tee $$@
endef

$(foreach v,$(VARIANTS),$(eval $(call variant_rule,$(word 1,$(subst :, ,$(v))),$(word 2,$(subst :, ,$(v))),$(word 3,$(subst :, ,$(v))),$(word 4,$(subst :, ,$(v))))))

clean:
	rm -rf $(BUILD)
