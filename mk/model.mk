# Murphi models of the ordering protocol, checked with rumur (outside CI)

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16
RUMUR_FLAGS := --colour off --pack-state off --deadlock-detection stuck

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur >/dev/null 2>&1 || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }
	@command -v gcc >/dev/null 2>&1 || apt-get install -y gcc libc6-dev
	@mkdir -p $(MODEL_DIR)

# $(1) model source, $(2) output name, $(3) verifier threads
define model-build
	rumur $(RUMUR_FLAGS) --threads $(3) $(1) --output $(MODEL_DIR)/$(2).c
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
endef

# a run that fails, times out or leaves a cover unreached fails the target
define model-pass
	$(call model-build,model/$(1).m,$(1),$(MODEL_THREADS))
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log
	grep -q 'No error found' $(MODEL_DIR)/$(1).log
	grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_DIR)/$(1).log
endef

model: model-tools
	$(call model-pass,messages)
	$(call model-pass,pipeline)

# each variant turns one design switch off and must stop on its own error
# table assertions are off so that the trace ends at the fabric, and one
# thread keeps the search breadth-first, so the trace is a shortest one
# $(1) model, $(2) switch, $(3) expected error
define model-fault
	sed -e 's/^  $(2) : true;/  $(2) : false;/' -e 's/^  TABLE_CHECKS : true;/  TABLE_CHECKS : false;/' model/$(1).m > $(MODEL_DIR)/$(1)-$(2).m
	grep -q '^  $(2) : false;' $(MODEL_DIR)/$(1)-$(2).m
	$(call model-build,$(MODEL_DIR)/$(1)-$(2).m,$(1)-$(2),1)
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1)-$(2) > $(MODEL_DIR)/$(1)-$(2).log
	grep -q '$(3)' $(MODEL_DIR)/$(1)-$(2).log
	@echo '$(1) with $(2) off: $(3)'
endef

model-faults: model-tools
	$(call model-fault,pipeline,TAG_BYPASS,same-stream writes visible out of allocation order)
	$(call model-fault,pipeline,ALIAS_FLAGS,same-stream writes visible out of allocation order)
	$(call model-fault,pipeline,RETIRE_CLEAR,IDO-clear write visible before an older write)
	$(call model-fault,pipeline,MIXED_PASID,write visible before an older write of its requester)
	$(call model-fault,pipeline,AHEAD_ANY,same-stream writes visible out of allocation order)
	$(call model-fault,pipeline,RETIRE_MASK,response matches no issued write)
	$(call model-fault,messages,RETIRE_CLEAR,IDO-clear write visible before an older write)
	$(call model-fault,messages,MIXED_PASID,write visible before an older write of its requester)
