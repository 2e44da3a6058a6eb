# hand-off views of the final database for the integrating level, and their own check

HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_REPORT := $(BUILD)/signoff_full/report.json
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/doris_ido_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/doris_ido_$(corner).lib) \
  $(addprefix $(HANDOFF_OUT)/,doris_ido.lef doris_ido.v doris_ido.spef doris_ido.gds macros.json memory_list.py)
HANDOFF_STAGE = PROJECT=$(ROOT) FLOW_OUT=$(abspath $(FLOW_OUT)) HANDOFF_OUT=$(abspath $(HANDOFF_OUT))

.PHONY: handoff handoff-check

handoff: $(HANDOFF_VIEWS)

# constraints with every value resolved, from one session that holds all three corners
$(HANDOFF_OUT)/doris_ido_%.sdc: constraints/%.sdc scripts/handoff_sdc.tcl $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef
	@mkdir -p $(HANDOFF_OUT)
	$(call run_stage,handoff_sdc_$*,HANDOFF_MODE=$* $(HANDOFF_STAGE) \
	  openroad -no_init -exit -threads $(FLOW_THREADS) scripts/handoff_sdc.tcl)

# a timing model per corner, each in a session of its own; the slow session also writes the
# abstract and the netlist
$(HANDOFF_OUT)/doris_ido_%.lib: $(HANDOFF_OUT)/doris_ido_func.sdc flow/handoff.tcl $(FLOW_OUT)/final.spef
	$(call run_stage,handoff_$*,HANDOFF_CORNER=$* $(HANDOFF_STAGE) $(call OPENROAD_STAGE,handoff))
$(HANDOFF_OUT)/doris_ido.lef $(HANDOFF_OUT)/doris_ido.v: $(HANDOFF_OUT)/doris_ido_ss.lib
	@test -s $@ || { echo "$@ is missing: remove $< to write it again"; exit 1; }

# the extraction rules have one corner, so one file of parasitics serves all three
$(HANDOFF_OUT)/doris_ido.spef: $(FLOW_OUT)/final.spef
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@
$(HANDOFF_OUT)/doris_ido.gds: $(FLOW_OUT)/final.gds
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@
$(HANDOFF_OUT)/macros.json: $(FLOW_OUT)/macros.mk
	@mkdir -p $(HANDOFF_OUT)
	cp $(FLOW_OUT)/macros.json $@
$(HANDOFF_OUT)/memory_list.py: scripts/memory_list.py
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@

# the 256x256 check on the delivered netlist and GDS, then the views against each other and
# against the block's own timing in plain STA sessions
handoff-check:
	python3 scripts/check_no_256x256.py --kit-list $(HANDOFF_OUT)/macros.json $(HANDOFF_OUT)/doris_ido.v \
	  $(HANDOFF_OUT)/doris_ido.gds
	@mkdir -p $(HANDOFF_OUT)/check
	set -o pipefail; $(PYTHON_EXE) scripts/handoff_check.py --views $(HANDOFF_OUT) --signoff-report $(HANDOFF_REPORT) \
	  --out $(HANDOFF_OUT)/check 2>&1 | tee $(HANDOFF_OUT)/check/handoff_check.log
