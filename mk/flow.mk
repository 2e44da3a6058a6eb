# flow: ORFS synthesis, then the project's own stages through detailed placement

FLOW_OUT := $(BUILD)/$(NAME)
FLOW_THREADS := 8
PLACED_ODB := $(FLOW_OUT)/chains.odb
CHECK_ODB ?= $(PLACED_ODB)

# DFFHQx4 has no scan twin, and the platform's own list is repeated because make's command line
# replaces it
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_RESULTS := $(FLOW_OUT)/orfs/results/asap7/$(NAME)/base
ORFS_REPORTS := $(FLOW_OUT)/orfs/reports/asap7/$(NAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk STAGES=$(abspath $(FLOW_OUT)) \
       NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(DONT_USE)"

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
           asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
           $(shell sed -n 's/^MACRO_LEFS := //p' $(FLOW_OUT)/macros.mk 2>/dev/null)
OUTLINE := $(if $(wildcard flow/outline.tcl),flow/outline.tcl,$(FLOW_OUT)/outline.tcl)
STAGE_COMMON := flow/load.tcl flow/settings.tcl $(FLOW_OUT)/macros.mk
CONSTRAINTS := constraints/func.sdc flow/scan_free.sdc

STAGE_KEY = python3 scripts/stage_key.py
NO_256X256 = openroad -python -exit scripts/check_no_256x256.py --kit-list $(FLOW_OUT)/macros.json
define run_stage
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@echo "== $(1)"
	@start=$$(date +%s); set -o pipefail; \
	  $(2) 2>&1 | tee $(FLOW_OUT)/logs/$(1).log; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(FLOW_OUT)/logs/times.txt; \
	  exit $$status
endef
OPENROAD_STAGE = PROJECT=$(ROOT) FLOW_OUT=$(abspath $(FLOW_OUT)) OUTLINE=$(abspath $(OUTLINE)) \
                 openroad -no_init -exit -threads $(FLOW_THREADS) flow/$(1).tcl
PYTHON_STAGE = openroad -python -exit scripts/$(1).py

.PHONY: memory-list synth floorplan scan pdn global-place chains resize place flow-place \
        ci-flow ci-flow-place ci-flow-place-done check-floorplan flow-image flow-early FORCE
FORCE:

memory-list: $(FLOW_OUT)/macros.mk
$(FLOW_OUT)/macros.mk: FORCE
	@mkdir -p $(FLOW_OUT)
	python3 scripts/memory_list.py --design design.json --mk $@ --json $(FLOW_OUT)/macros.json

# synthesis
synth: $(FLOW_OUT)/synth.v
$(FLOW_OUT)/synth.key: $(FLOW_OUT)/macros.mk FORCE
	@$(STAGE_KEY) $@ design.json $(RTL_FILES) flow/config.mk $(FLOW_OUT)/macros.mk --text "$(DONT_USE)"
$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.key
	$(ORFS) clean_synth
	$(call run_stage,synth,$(ORFS) $(abspath $(ORFS_RESULTS))/1_2_yosys.v)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	python3 scripts/check_no_256x256.py --kit-list $(FLOW_OUT)/macros.json $@
	python3 scripts/unit_cells.py $@ $(KIT_LEFS) | tee $(FLOW_OUT)/reports/synth_units.txt
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_OUT)/reports/synth_stat.txt

# outline from the synthesized area, until flow/outline.tcl fixes it
$(FLOW_OUT)/outline.tcl: $(FLOW_OUT)/synth.v scripts/outline.py flow/settings.tcl
	python3 scripts/outline.py flow/settings.tcl $< $(KIT_LEFS) > $@.new
	cmp -s $@.new $@ && { rm $@.new; touch $@; } || mv $@.new $@

# floorplan: outline, macros, pins, taps
floorplan: $(FLOW_OUT)/floorplan.odb
$(FLOW_OUT)/floorplan.key: $(FLOW_OUT)/synth.v $(OUTLINE) FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/synth.v $(OUTLINE) flow/floorplan.tcl flow/pins.tcl $(STAGE_COMMON)
$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.key
	$(call run_stage,floorplan,$(call OPENROAD_STAGE,floorplan))
	$(NO_256X256) $@

# scan flip-flops in place of the functional ones
scan: $(FLOW_OUT)/scan.odb
$(FLOW_OUT)/scan.key: $(FLOW_OUT)/floorplan.odb FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/floorplan.odb $(FLOW_OUT)/synth.v scripts/scan_insert.py scripts/unit_cells.py
$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.key
	$(call run_stage,scan,$(call PYTHON_STAGE,scan_insert) $(FLOW_OUT)/floorplan.odb $(FLOW_OUT)/synth.v $@)
	$(NO_256X256) $@

# power grid
pdn: $(FLOW_OUT)/pdn.odb
$(FLOW_OUT)/pdn.key: $(FLOW_OUT)/scan.odb FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/scan.odb flow/pdn.tcl $(STAGE_COMMON)
$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.key
	$(call run_stage,pdn,$(call OPENROAD_STAGE,pdn))
	$(NO_256X256) $@

# timing-driven global placement
global-place: $(FLOW_OUT)/global_place.odb
$(FLOW_OUT)/global_place.key: $(FLOW_OUT)/pdn.odb FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/pdn.odb flow/global_place.tcl $(STAGE_COMMON) $(CONSTRAINTS)
$(FLOW_OUT)/global_place.odb: $(FLOW_OUT)/global_place.key
	$(call run_stage,global_place,$(call OPENROAD_STAGE,global_place))
	$(NO_256X256) $@

# scan chains stitched by location
SCAN_CHAINS = $(shell sed -n 's/^set \(core\|apb\)_scan_chains //p' flow/settings.tcl)
chains: $(FLOW_OUT)/chains.odb
$(FLOW_OUT)/chains.key: $(FLOW_OUT)/global_place.odb FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/global_place.odb scripts/scan_stitch.py flow/settings.tcl
$(FLOW_OUT)/chains.odb: $(FLOW_OUT)/chains.key
	$(call run_stage,chains,$(call PYTHON_STAGE,scan_stitch) $(FLOW_OUT)/global_place.odb $@ \
	  $(FLOW_OUT)/reports/scan_chains.txt $(SCAN_CHAINS))
	$(NO_256X256) $@

# electrical repair
resize: $(FLOW_OUT)/resized.odb
$(FLOW_OUT)/resized.key: $(FLOW_OUT)/chains.odb FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/chains.odb flow/repair.tcl $(STAGE_COMMON) $(CONSTRAINTS)
$(FLOW_OUT)/resized.odb: $(FLOW_OUT)/resized.key
	$(call run_stage,resized,$(call OPENROAD_STAGE,repair))
	$(NO_256X256) $@

# detailed placement
place: $(FLOW_OUT)/placed.odb
$(FLOW_OUT)/placed.key: $(FLOW_OUT)/resized.odb FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/resized.odb flow/detail_place.tcl $(STAGE_COMMON) $(CONSTRAINTS)
$(FLOW_OUT)/placed.odb: $(FLOW_OUT)/placed.key
	$(call run_stage,placed,$(call OPENROAD_STAGE,detail_place))
	$(NO_256X256) $@

flow-place: place

# ci: synthesis through global placement and the chains, held to its constraints and grid
ci-flow: ci-flow-place
ci-flow-place: $(PLACED_ODB)
	$(call run_stage,check_flow,CHECK_ODB=$(abspath $(PLACED_ODB)) CHECK_MODE=func CHECK_SDC="$(CONSTRAINTS)" \
	  $(call OPENROAD_STAGE,check_flow))
	$(call run_stage,check_shift,CHECK_ODB=$(abspath $(PLACED_ODB)) CHECK_MODE=shift CHECK_SDC=constraints/shift.sdc \
	  $(call OPENROAD_STAGE,check_flow))
ci-flow-place-done: $(PLACED_ODB)

check-floorplan: $(CHECK_ODB)
	PROJECT=$(ROOT) openroad -python -exit scripts/check_floorplan.py $(CHECK_ODB) \
	  $(FLOW_OUT)/synth.v $(KIT_LEFS)

flow-early: $(FLOW_OUT)/placed.odb
	signoff run signoff/$(NAME).toml --early $< --out $(BUILD)/signoff_early

flow-image: $(FLOW_OUT)/placed.odb
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_OUT)/placed.def $(FLOW_OUT)/placed.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KIT_LEFS)
