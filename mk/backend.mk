# backend: clock tree, routing, fill, ECO, GDS, hand-off views and the full sign-off run

BACKEND_COMMON := flow/backend.tcl $(STAGE_COMMON) $(CONSTRAINTS)

# detailed routing runs alone and takes most of the machine; its result depends on the thread
# count, so the count is fixed here rather than taken from the machine
ROUTE_THREADS := 14
ROUTE_STAGE = $(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(call OPENROAD_STAGE,$(1)))
KIT_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
EXTRACT = EXTRACT_STAGE=$(1) $(call OPENROAD_STAGE,extract)

.PHONY: cts route fill eco final gds layout-image signoff-run signoff-backend

# extraction of a routed database, keyed on its contents and the extraction script like every
# stage: in a fresh checkout of a kept build folder the script is newer than the parasitics,
# and a rule on file dates extracted again, whose new date line changed the next stage's key
define extract_rule
$$(FLOW_OUT)/$(1)_spef.key: $$(FLOW_OUT)/$(1).odb FORCE
	@$$(STAGE_KEY) $$@ $$(FLOW_OUT)/$(1).odb flow/extract.tcl
$$(FLOW_OUT)/$(1).spef: $$(FLOW_OUT)/$(1)_spef.key
	$$(call run_stage,extract_$(1),$$(call EXTRACT,$(1)))
endef

# clock tree, then setup and hold repair on the propagated clocks
cts: $(FLOW_OUT)/cts.odb
$(FLOW_OUT)/cts.key: $(FLOW_OUT)/placed.odb FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/placed.odb flow/cts.tcl $(BACKEND_COMMON)
$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.key
	$(call run_stage,cts,$(call OPENROAD_STAGE,cts))
	$(NO_256X256) $@

# global route and repair on its parasitics, then detailed route
route: $(FLOW_OUT)/routed.odb
$(FLOW_OUT)/global_route.key: $(FLOW_OUT)/cts.odb FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/cts.odb flow/global_route.tcl $(BACKEND_COMMON)
$(FLOW_OUT)/global_route.odb: $(FLOW_OUT)/global_route.key
	$(call run_stage,global_route,$(call OPENROAD_STAGE,global_route))

$(FLOW_OUT)/routed.key: $(FLOW_OUT)/global_route.odb FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/global_route.odb flow/detail_route.tcl flow/backend.tcl $(STAGE_COMMON)
$(FLOW_OUT)/routed.odb: $(FLOW_OUT)/routed.key
	$(call run_stage,detail_route,$(call ROUTE_STAGE,detail_route))
	python3 scripts/route_left.py detail_route $(FLOW_OUT)/reports/route_drc.rpt || \
	  { mv $@ $@.violations; exit 1; }

fill: $(FLOW_OUT)/filled.odb
$(FLOW_OUT)/filled.key: $(FLOW_OUT)/routed.odb FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/routed.odb flow/fill.tcl flow/backend.tcl $(STAGE_COMMON)
$(FLOW_OUT)/filled.odb: $(FLOW_OUT)/filled.key
	$(call run_stage,fill,$(call OPENROAD_STAGE,fill))

# ECO on the extracted routed database, rerouting what it changes; a metal-only ECO of
# threshold-voltage swaps on its extracted parasitics; then two rounds of a last sizing ECO on
# the extracted wires, each rerouting only the nets that it changes; the second writes the
# final database, its DEF and netlist
eco: $(FLOW_OUT)/final.odb
$(eval $(call extract_rule,filled))
$(FLOW_OUT)/eco.key: $(FLOW_OUT)/filled.odb $(FLOW_OUT)/filled.spef FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/filled.odb $(FLOW_OUT)/filled.spef flow/eco.tcl $(BACKEND_COMMON)
$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.key
	$(call run_stage,eco,$(call ROUTE_STAGE,eco))
	python3 scripts/route_left.py eco $(FLOW_OUT)/reports/eco_route_drc.rpt || \
	  { mv $@ $@.violations; exit 1; }
	$(NO_256X256) $@
$(eval $(call extract_rule,eco))
$(FLOW_OUT)/swapped.key: $(FLOW_OUT)/eco.odb $(FLOW_OUT)/eco.spef FORCE
	@$(STAGE_KEY) $@ $(FLOW_OUT)/eco.odb $(FLOW_OUT)/eco.spef flow/vt_swap.tcl $(BACKEND_COMMON)
$(FLOW_OUT)/swapped.odb: $(FLOW_OUT)/swapped.key
	$(call run_stage,vt_swap,$(call OPENROAD_STAGE,vt_swap))
$(eval $(call extract_rule,swapped))

# a round of the last sizing ECO: $(1) is the database that it reads with its parasitics, $(2)
# the round, whose database it writes, and $(3) its script. The first round sizes for setup
# and slew on the swapped database's wires; its rerouted nets leave a few slews that only
# their extracted wires show, which the second round mends by driver sizing alone
define final_eco_round
$$(FLOW_OUT)/$(2)_placed.key: $$(FLOW_OUT)/$(1).odb $$(FLOW_OUT)/$(1).spef FORCE
	@$$(STAGE_KEY) $$@ $$(FLOW_OUT)/$(1).odb $$(FLOW_OUT)/$(1).spef flow/$(3).tcl flow/final_eco_procs.tcl \
	  $$(BACKEND_COMMON)
$$(FLOW_OUT)/$(2)_placed.odb: $$(FLOW_OUT)/$(2)_placed.key
	$$(call run_stage,$(2)_eco,ECO_IN=$(1) ECO_OUT=$(2) $$(call ROUTE_STAGE,$(3)))
$$(FLOW_OUT)/$(2).key: $$(FLOW_OUT)/$(2)_placed.odb FORCE
	@$$(STAGE_KEY) $$@ $$(FLOW_OUT)/$(2)_placed.odb $$(FLOW_OUT)/$(2)_nets.txt \
	  flow/final_eco_route.tcl $$(BACKEND_COMMON)
$$(FLOW_OUT)/$(2).odb: $$(FLOW_OUT)/$(2).key
	$$(call run_stage,$(2)_route,ECO_OUT=$(2) $$(call ROUTE_STAGE,final_eco_route))
	$$(NO_256X256) $$@
endef
$(eval $(call final_eco_round,swapped,sized,final_eco))
$(eval $(call extract_rule,sized))
$(eval $(call final_eco_round,sized,final,final_slew_eco))

# timing, clock and electrical reports on the final extracted layout
final: $(FLOW_OUT)/reports/final.txt
$(eval $(call extract_rule,final))
$(FLOW_OUT)/reports/final.txt: $(FLOW_OUT)/final.spef flow/final.tcl $(BACKEND_COMMON)
	$(call run_stage,final,$(call OPENROAD_STAGE,final))

# GDS through the platform's layer map, cells kept as instances; the fakeram and fakeregfile
# macros ship no layout and stay empty
gds: $(FLOW_OUT)/final.gds
$(FLOW_OUT)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(FLOW_OUT)/macros.mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(KIT_LEFS) --reference-dir $(FLOW_OUT)
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb $(FLOW_OUT)/klayout.lyt
	$(call run_stage,gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(NAME) \
	  -rd in_def=$(FLOW_OUT)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

layout-image: $(BUILD)/doris_ido_layout.png
$(BUILD)/doris_ido_layout.png: $(FLOW_OUT)/final.odb
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_OUT)/final.def $@ $(TECH_LEF) $(KIT_LEFS)

# the full run takes hours: it is started detached, and its log and report stay in the build
SIGNOFF_FULL := $(BUILD)/signoff_full
signoff-run: $(FLOW_OUT)/final.gds
	@mkdir -p $(SIGNOFF_FULL)
	setsid nohup signoff run signoff/$(NAME).toml -j $(FLOW_THREADS) --out $(SIGNOFF_FULL) > $(SIGNOFF_FULL).log 2>&1 < /dev/null & \
	  echo "signoff running as process $$!, log in $(SIGNOFF_FULL).log, report in $(SIGNOFF_FULL)/report.json"

signoff-backend: $(FLOW_OUT)/final.odb
	signoff run signoff/$(NAME).toml -j $(FLOW_THREADS) --only timing,layout --out $(BUILD)/signoff_backend
