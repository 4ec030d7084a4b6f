BUILD ?= build/flow
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# One thread count for every OpenROAD stage, so that a stage repeats its own input exactly. Synthesis runs on
# one thread in two sessions (below), so that its netlist repeats too.
NUM_THREADS := 8
YOSYS ?= yosys
OPENROAD ?= openroad
STA ?= sta
RTL ?= $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
export BUILD PLATFORM NUM_THREADS RTL
export TMPDIR ?= /tmp

.PHONY: synth synth-timing FORCE
FORCE:

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds the hash of those
# inputs and the stage's settings, and is rewritten only when that hash changes. Use it as
#   $(eval $(call stamp,NAME,INPUT FILES,SETTINGS))
#   OUTPUT: $(BUILD)/stamps/NAME
define stamp
$(BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A stage's log goes to $(BUILD)/logs, and its tail is shown when the tool fails.
define run_logged
@mkdir -p $(BUILD)/logs $(BUILD)/reports
$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }
endef

# SYNTHESIS
synth: $(BUILD)/1_synth.v

# Two sessions of one thread each, and the internal nets named in the order of the cells, so that the netlist
# repeats from run to run (see flow/synth.tcl and flow/canonical_nets.py).
SYNTH_RUN = YOSYS_MAX_THREADS=1 $(YOSYS) -c flow/synth.tcl
$(eval $(call stamp,synth,$(RTL) flow/synth.tcl flow/canonical_nets.py,$(PLATFORM) $(SYNTH_RUN)))
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	$(call run_logged,1_synth_read,SYNTH_STEP=read $(SYNTH_RUN))
	$(call run_logged,1_synth,SYNTH_STEP=map $(SYNTH_RUN))
	$(call run_logged,1_synth_names,python3 flow/canonical_nets.py $(BUILD)/objects/1_synth_raw.v $@)
	@grep -A10 '^LOGIC CELLS' $(BUILD)/reports/synth_stat.txt

# SYNTHESIS TIMING
synth-timing: $(BUILD)/reports/synth_timing.txt

$(eval $(call stamp,synth_timing,$(BUILD)/1_synth.v constraints/func.sdc flow/synth_timing.tcl,$(PLATFORM)))
$(BUILD)/reports/synth_timing.txt: $(BUILD)/stamps/synth_timing
	$(call run_logged,1_synth_timing,$(STA) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/synth_timing.tcl)
	@sed -n '1,/^$$/p' $@

# ---------------------------------------------------------------------------------------------------------
# FLOORPLAN, POWER GRID AND PLACEMENT
# Each stage reads the previous checkpoint and reruns when the content of its scripts, the layout settings,
# the constraints or an earlier stage's inputs change.
LAYOUT_SETTINGS := flow/layout_settings.tcl
SCAN_SCRIPT := $(wildcard flow/scan.tcl)
OPENROAD_RUN = $(OPENROAD) -no_init -exit -threads $(NUM_THREADS)

.PHONY: floorplan pdn place

floorplan: $(BUILD)/2_floorplan.odb

$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v constraints/func.sdc flow/floorplan.tcl $(LAYOUT_SETTINGS) $(SCAN_SCRIPT),$(PLATFORM)))
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_logged,2_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)
	@cat $(BUILD)/reports/2_floorplan.txt

pdn: $(BUILD)/3_pdn.odb

$(eval $(call stamp,pdn,$(BUILD)/stamps/floorplan flow/pdn.tcl $(LAYOUT_SETTINGS),$(PLATFORM)))
$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn $(BUILD)/2_floorplan.odb
	$(call run_logged,3_pdn,$(OPENROAD_RUN) flow/pdn.tcl)
	@grep -h 'PSM-0040\|PSM-00[0-9][0-9].*ERROR' $(BUILD)/logs/3_pdn.log

place: $(BUILD)/4_place.odb

# The placement picture is drawn without a display.
$(eval $(call stamp,place,$(BUILD)/stamps/pdn constraints/func.sdc flow/place.tcl $(LAYOUT_SETTINGS) $(SCAN_SCRIPT),$(PLATFORM) $(NUM_THREADS)))
$(BUILD)/4_place.odb: $(BUILD)/stamps/place $(BUILD)/3_pdn.odb
	$(call run_logged,4_place,QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/place.tcl)
	@cat $(BUILD)/reports/4_place.txt

# ---------------------------------------------------------------------------------------------------------
# CLOCK TREE, ROUTING, FINISHING AND HAND-OFF VIEWS
# Same stamps as above. Each stage reads the previous checkpoint and its own and the shared settings.
BACKEND_SETTINGS := flow/backend_settings.tcl
VIEWS ?= build/views
export VIEWS

.PHONY: cts route eco recover finish views

cts: $(BUILD)/5_cts.odb

$(eval $(call stamp,cts,$(BUILD)/stamps/place constraints/func.sdc flow/cts.tcl $(LAYOUT_SETTINGS) $(BACKEND_SETTINGS),$(PLATFORM) $(NUM_THREADS)))
$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts $(BUILD)/4_place.odb
	$(call run_logged,5_cts,$(OPENROAD_RUN) flow/cts.tcl)
	@cat $(BUILD)/reports/5_cts.txt

route: $(BUILD)/6_route.odb

$(eval $(call stamp,route,$(BUILD)/stamps/cts constraints/func.sdc flow/route.tcl $(LAYOUT_SETTINGS) $(BACKEND_SETTINGS),$(PLATFORM) $(NUM_THREADS)))
$(BUILD)/6_route.odb: $(BUILD)/stamps/route $(BUILD)/5_cts.odb
	$(call run_logged,6_route,$(OPENROAD_RUN) flow/route.tcl)
	@cat $(BUILD)/reports/6_global_route.txt $(BUILD)/reports/6_route.txt

eco: $(BUILD)/6_eco3.odb

# Three passes of flow/eco.tcl (see flow/eco_pass.sh): each later one works on the one before's routed result.
$(eval $(call stamp,eco,$(BUILD)/stamps/route constraints/func.sdc flow/eco.tcl flow/eco_pass.sh $(LAYOUT_SETTINGS) $(BACKEND_SETTINGS),$(PLATFORM) $(NUM_THREADS)))
$(BUILD)/6_eco.odb: $(BUILD)/stamps/eco $(BUILD)/6_route.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	OPENROAD_RUN="$(OPENROAD_RUN)" flow/eco_pass.sh 1 6_eco

$(eval $(call stamp,eco2,$(BUILD)/stamps/eco,$(PLATFORM) $(NUM_THREADS)))
$(BUILD)/6_eco2.odb: $(BUILD)/stamps/eco2 $(BUILD)/6_eco.odb
	OPENROAD_RUN="$(OPENROAD_RUN)" flow/eco_pass.sh 2 6_eco2

$(eval $(call stamp,eco3,$(BUILD)/stamps/eco2,$(PLATFORM) $(NUM_THREADS)))
$(BUILD)/6_eco3.odb: $(BUILD)/stamps/eco3 $(BUILD)/6_eco2.odb
	OPENROAD_RUN="$(OPENROAD_RUN)" flow/eco_pass.sh 3 6_eco3

recover: $(BUILD)/6_recover.odb

# Area recovery and latch clocks on the ECO stage's routed result (see flow/recover.sh).
$(eval $(call stamp,recover,$(BUILD)/stamps/eco3 constraints/func.sdc flow/recover.tcl flow/recover.sh $(LAYOUT_SETTINGS) $(BACKEND_SETTINGS),$(PLATFORM) $(NUM_THREADS)))
$(BUILD)/6_recover.odb: $(BUILD)/stamps/recover $(BUILD)/6_eco3.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	OPENROAD_RUN="$(OPENROAD_RUN)" flow/recover.sh

finish: $(BUILD)/6_final.gds

# The layout picture is drawn without a display.
$(eval $(call stamp,finish,$(BUILD)/stamps/recover flow/finish.tcl flow/stream_gds.py $(LAYOUT_SETTINGS) $(BACKEND_SETTINGS),$(PLATFORM)))
$(BUILD)/6_final.gds: $(BUILD)/stamps/finish $(BUILD)/6_recover.odb
	$(call run_logged,6_finish,QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/finish.tcl)
	@cat $(BUILD)/reports/6_final.txt $(BUILD)/reports/6_final_timing.txt

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.gds

views: $(VIEWS)/gunwale_hsr_shift_ff.sdc

# Each timing session loads one corner, as sign-off does. With both loaded the fast model takes the slow
# delays, and the port budgets count from another register. All read the finishing stage's parasitics.
$(eval $(call stamp,views,$(BUILD)/stamps/finish constraints/func.sdc constraints/shift.sdc flow/views.tcl flow/views_pins.tcl $(LAYOUT_SETTINGS) $(BACKEND_SETTINGS),$(PLATFORM)))
$(VIEWS)/gunwale_hsr_shift_ff.sdc: $(BUILD)/stamps/views $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	rm -f $(VIEWS)/gunwale_hsr*
	cp $(BUILD)/6_final.gds $(VIEWS)/gunwale_hsr.gds
	$(call run_logged,7_views_pins,$(OPENROAD_RUN) flow/views_pins.tcl)
	$(call run_logged,7_views_model_slow,VIEW=model CORNER=slow $(OPENROAD_RUN) flow/views.tcl)
	$(call run_logged,7_views_model_fast,VIEW=model CORNER=fast $(OPENROAD_RUN) flow/views.tcl)
	$(call run_logged,7_views_func_slow,VIEW=func CORNER=slow $(OPENROAD_RUN) flow/views.tcl)
	$(call run_logged,7_views_func_fast,VIEW=func CORNER=fast $(OPENROAD_RUN) flow/views.tcl)
	$(call run_logged,7_views_shift_slow,VIEW=shift CORNER=slow $(OPENROAD_RUN) flow/views.tcl)
	$(call run_logged,7_views_shift_fast,VIEW=shift CORNER=fast $(OPENROAD_RUN) flow/views.tcl)
	@cat $(BUILD)/reports/7_interface_slack_func_ss.txt $(BUILD)/reports/7_interface_slack_func_ff.txt
	@ls -l $(VIEWS)
