SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
BUILD ?= build/pfb
PLATFORM_DIR ?= build/platform
THREADS ?= 8
# Detailed route sessions (route, eco_route, eco2_route) hold about 40 GB, which leaves no room for a second run
# beside them, so they take the cores that a second run would have. A route repeats exactly only at the same
# thread count, and on the same machine: run L's stages rebuilt on another machine repeated every figure up to the
# global route, and the router's markers differed from its first iteration (runs/run_l.rst).
ROUTE_THREADS ?= 12
SDC := flow/pfb.sdc
KIT := $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)

export THREADS PLATFORM_DIR SDC
export BUILD_DIR := $(BUILD)
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["$(1)"] or []))')
RTL_FILES = $(call design_field,files)
INCLUDE_DIRS = $(call design_field,inc)

# A stage reruns when the content of its inputs changes: each stamp holds their sha256 and is rewritten only then.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cmp -s - $@ || sha256sum $(filter-out FORCE,$^) > $@
endef

# A SPEF's header holds the date of its extraction, which would change its content, and so every stage's stamp
# after it, at each extraction: the header's date is replaced by a fixed text.
define spef_date
	sed -i '1,10s/^\*DATE .*/*DATE "not recorded"/' $(1)
endef

# one tool run, logged and timed
define run
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

.PHONY: all platform check-platform synth floorplan pdn gpl place cts groute route eco final views check-abstract check-models check-slvt-views commit-views test-views check-grid check-slvt check-gating check-late-select check-slvt-layout power-idle check-power check-floorplan early close ci-flow test-checks test-bench clean FORCE
all: place

# run-time platform without SLVT
PLATFORM_INPUTS = flow/make_platform.tcl $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_[RL]_1x_*.lef) \
  $(wildcard $(KIT)/gds/asap7sc7p5t_28_[RL]_*.gds) $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_[RL]VT_[STF][STF]_nldm_*.lib*) \
  $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lib/NLDM/fakeram7_64x256.lib $(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl
$(PLATFORM_DIR).sha: $(PLATFORM_INPUTS) FORCE
	$(stamp)
$(PLATFORM_DIR)/platform.tcl: $(PLATFORM_DIR).sha
	$(call run,platform,tclsh flow/make_platform.tcl $(PLATFORM_DIR))

# every Liberty, LEF, GDS and cell list of the platform read back for SLVT before any stage uses it
$(PLATFORM_DIR)/slvt_free.ok: $(PLATFORM_DIR)/platform.tcl scripts/check_platform.py
	$(call run,check_platform,$(PYTHON) scripts/check_platform.py $(PLATFORM_DIR))
	touch $@
platform: $(PLATFORM_DIR)/platform.tcl $(PLATFORM_DIR)/slvt_free.ok

check-platform: $(PLATFORM_DIR)/platform.tcl
	$(PYTHON) scripts/check_platform.py $(PLATFORM_DIR)

# synthesis
$(STAMPS)/synth.sha: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(PLATFORM_DIR).sha $(PLATFORM_DIR)/platform.tcl FORCE \
  | $(PLATFORM_DIR)/slvt_free.ok
	$(stamp)
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(call run,synth,TOP=pfb OUTPUT=$@ REPORTS=$(BUILD)/reports RTL_FILES="$(RTL_FILES)" INCLUDE_DIRS="$(INCLUDE_DIRS)" yosys -q -c flow/synth.tcl)
synth: $(BUILD)/1_synth.v

# floorplan, macros, pins, taps and scan flops
$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/check_macros.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run,floorplan,NETLIST=$(BUILD)/1_synth.v $(OPENROAD) flow/floorplan.tcl)
floorplan: $(BUILD)/2_floorplan.odb

# power grid
$(STAMPS)/pdn.sha: $(BUILD)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl flow/check_supply.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)
pdn: $(BUILD)/3_pdn.odb

# global placement and scan stitching
$(STAMPS)/gpl.sha: $(BUILD)/3_pdn.odb flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/4_gpl.odb: $(STAMPS)/gpl.sha
	$(call run,gpl,$(OPENROAD) flow/global_place.tcl)
gpl: $(BUILD)/4_gpl.odb

# detailed placement and setup repair
$(STAMPS)/place.sha: $(BUILD)/4_gpl.odb flow/setup.tcl flow/detail_place.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/5_place.odb: $(STAMPS)/place.sha
	$(call run,place,$(OPENROAD) flow/detail_place.tcl)
place: $(BUILD)/5_place.odb

# clock tree, memory clock lead, aclk matched to clk, hold repair
$(STAMPS)/cts.sha: $(BUILD)/5_place.odb flow/setup.tcl flow/cts.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/6_cts.odb: $(STAMPS)/cts.sha
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
cts: $(BUILD)/6_cts.odb

# global route, kept with its overflow for the congestion map
$(STAMPS)/grt.sha: $(BUILD)/6_cts.odb flow/setup.tcl flow/global_route.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/7_grt.odb: $(STAMPS)/grt.sha
	$(call run,grt,$(OPENROAD) flow/global_route.tcl)
groute: $(BUILD)/7_grt.odb

# detailed route on M2 to M7, with antenna repair
# ROUTE_ITERATIONS, when given, caps the router's iterations and is part of the stage's inputs
ROUTE_ITERATIONS ?=
export ROUTE_ITERATIONS
$(STAMPS)/route.sha: $(BUILD)/7_grt.odb flow/setup.tcl flow/route.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)"; } | cmp -s - $@ \
	  || { sha256sum $(filter-out FORCE,$^); echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)"; } > $@
$(BUILD)/8_route.odb: $(STAMPS)/route.sha
	$(call run,route,THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl)
route: $(BUILD)/8_route.odb

# parasitics of the routed database, in a session of their own since extraction drops the router's patches
$(BUILD)/8_route.spef: $(BUILD)/8_route.odb flow/setup.tcl flow/extract.tcl
	$(call run,extract,STAGE=8_route $(OPENROAD) flow/extract.tcl)
	$(call spef_date,$(BUILD)/8_route.spef)

# engineering change on the routed database: tie cells, setup repair by sizing alone on the routed SPEF
# (ECO_SIZE_FIRST), slow loads split, slew, setup and hold repair, the hand edits of flow/eco_fixes.tcl and the
# incremental global route of the changed nets (9_eco_placed, without signal wires),
# then in a session of its own the detailed route of the whole block on those guides and fill (9_eco), and in a
# third its extraction and report (9_eco.spef)
$(STAMPS)/eco.sha: $(BUILD)/8_route.odb $(BUILD)/8_route.spef flow/setup.tcl flow/eco_common.tcl flow/eco.tcl flow/eco_fixes.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/9_eco_placed.odb: $(STAMPS)/eco.sha
	$(call run,eco,ECO_SIZE_FIRST=1 $(OPENROAD) flow/eco.tcl)
$(STAMPS)/eco_route.sha: $(BUILD)/9_eco_placed.odb flow/setup.tcl flow/eco_common.tcl flow/eco_route.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)"; } | cmp -s - $@ \
	  || { sha256sum $(filter-out FORCE,$^); echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)"; } > $@
$(BUILD)/9_eco.odb: $(STAMPS)/eco_route.sha
	$(call run,eco_route,THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_route.tcl)
# the route's extraction and report, in a session of their own, so that a failure there keeps the routed database
$(BUILD)/9_eco.spef: $(BUILD)/9_eco.odb flow/setup.tcl flow/eco_common.tcl flow/eco_extract.tcl
	$(call run,eco_extract,$(OPENROAD) flow/eco_extract.tcl)
	$(call spef_date,$(BUILD)/9_eco.spef)

# a second round of the same stage on the first round's route and SPEF, for the misses that its new wires left,
# again with the whole block routed (9_eco2_placed, 9_eco2)
$(STAMPS)/eco2.sha: $(BUILD)/9_eco.odb $(BUILD)/9_eco.spef flow/setup.tcl flow/eco_common.tcl flow/eco.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/9_eco2_placed.odb: $(STAMPS)/eco2.sha
	$(call run,eco2,ECO_IN=9_eco ECO_OUT=9_eco2 $(OPENROAD) flow/eco.tcl)
$(STAMPS)/eco2_route.sha: $(BUILD)/9_eco2_placed.odb flow/setup.tcl flow/eco_common.tcl flow/eco_route.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)"; } | cmp -s - $@ \
	  || { sha256sum $(filter-out FORCE,$^); echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)"; } > $@
$(BUILD)/9_eco2.odb: $(STAMPS)/eco2_route.sha
	$(call run,eco2_route,ECO_IN=9_eco ECO_OUT=9_eco2 THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_route.tcl)
$(BUILD)/9_eco2.spef: $(BUILD)/9_eco2.odb flow/setup.tcl flow/eco_common.tcl flow/eco_extract.tcl
	$(call run,eco2_extract,ECO_IN=9_eco ECO_OUT=9_eco2 $(OPENROAD) flow/eco_extract.tcl)
	$(call spef_date,$(BUILD)/9_eco2.spef)

# a third round on the second round's route and SPEF (9_eco3_placed, 9_eco3); a round that changes nothing keeps
# every wire and does not start the router
$(STAMPS)/eco3.sha: $(BUILD)/9_eco2.odb $(BUILD)/9_eco2.spef flow/setup.tcl flow/eco_common.tcl flow/eco.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/9_eco3_placed.odb: $(STAMPS)/eco3.sha
	$(call run,eco3,ECO_IN=9_eco2 ECO_OUT=9_eco3 $(OPENROAD) flow/eco.tcl)
$(STAMPS)/eco3_route.sha: $(BUILD)/9_eco3_placed.odb flow/setup.tcl flow/eco_common.tcl flow/eco_route.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)"; } | cmp -s - $@ \
	  || { sha256sum $(filter-out FORCE,$^); echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)"; } > $@
$(BUILD)/9_eco3.odb: $(STAMPS)/eco3_route.sha
	$(call run,eco3_route,ECO_IN=9_eco2 ECO_OUT=9_eco3 THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_route.tcl)
$(BUILD)/9_eco3.spef: $(BUILD)/9_eco3.odb flow/setup.tcl flow/eco_common.tcl flow/eco_extract.tcl
	$(call run,eco3_extract,ECO_IN=9_eco2 ECO_OUT=9_eco3 $(OPENROAD) flow/eco_extract.tcl)
	$(call spef_date,$(BUILD)/9_eco3.spef)

# the routed round that the closing stages start from (see below): the first, or a later one
CLOSE_IN ?= 9_eco

# a fourth round on the third round's route and SPEF (9_eco4_placed, 9_eco4), which first repairs setup by sizing
# alone on the routed parasitics (ECO_SIZE_FIRST, flow/eco.tcl)
$(STAMPS)/eco4.sha: $(BUILD)/9_eco3.odb $(BUILD)/9_eco3.spef flow/setup.tcl flow/eco_common.tcl flow/eco.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/9_eco4_placed.odb: $(STAMPS)/eco4.sha
	$(call run,eco4,ECO_IN=9_eco3 ECO_OUT=9_eco4 ECO_SIZE_FIRST=1 $(OPENROAD) flow/eco.tcl)
$(STAMPS)/eco4_route.sha: $(BUILD)/9_eco4_placed.odb flow/setup.tcl flow/eco_common.tcl flow/eco_route.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)"; } | cmp -s - $@ \
	  || { sha256sum $(filter-out FORCE,$^); echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)"; } > $@
$(BUILD)/9_eco4.odb: $(STAMPS)/eco4_route.sha
	$(call run,eco4_route,ECO_IN=9_eco3 ECO_OUT=9_eco4 THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_route.tcl)
$(BUILD)/9_eco4.spef: $(BUILD)/9_eco4.odb flow/setup.tcl flow/eco_common.tcl flow/eco_extract.tcl
	$(call run,eco4_extract,ECO_IN=9_eco3 ECO_OUT=9_eco4 $(OPENROAD) flow/eco_extract.tcl)
	$(call spef_date,$(BUILD)/9_eco4.spef)
eco: $(BUILD)/$(CLOSE_IN).odb $(BUILD)/$(CLOSE_IN).spef

# closing on a routed database without a new route of the block: hold misses on the routed parasitics get hold
# buffers, and the signal nets that the router's last markers name or that the buffers change are routed again with
# every other wire kept (flow/eco_metal.tcl, 9_metal), then cells on setup paths at SS
# swap threshold, which moves no cell and changes no wire (flow/eco_vt.tcl, 9_vt); each is read on an extraction of
# its own. CLOSE_IN names the routed round that they start from.
$(STAMPS)/metal.sha: $(BUILD)/$(CLOSE_IN).odb $(BUILD)/$(CLOSE_IN).spef $(BUILD)/reports/$(CLOSE_IN)_drc.rpt flow/setup.tcl flow/eco_common.tcl flow/eco_metal.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/9_metal.odb: $(STAMPS)/metal.sha
	$(call run,eco_metal,ECO_IN=$(CLOSE_IN) ECO_OUT=9_metal METAL_DRC=$(BUILD)/reports/$(CLOSE_IN)_drc.rpt \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_metal.tcl)
$(BUILD)/9_metal.spef: $(BUILD)/9_metal.odb flow/setup.tcl flow/eco_common.tcl flow/eco_extract.tcl
	$(call run,metal_extract,ECO_IN=$(CLOSE_IN) ECO_OUT=9_metal $(OPENROAD) flow/eco_extract.tcl)
	$(call spef_date,$(BUILD)/9_metal.spef)
$(STAMPS)/vt.sha: $(BUILD)/9_metal.odb $(BUILD)/9_metal.spef flow/setup.tcl flow/eco_common.tcl flow/eco_vt.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/9_vt.odb: $(STAMPS)/vt.sha
	$(call run,eco_vt,ECO_IN=9_metal ECO_OUT=9_vt $(OPENROAD) flow/eco_vt.tcl)
$(BUILD)/9_vt.spef: $(BUILD)/9_vt.odb flow/setup.tcl flow/eco_common.tcl flow/eco_extract.tcl
	$(call run,vt_extract,ECO_IN=9_metal ECO_OUT=9_vt $(OPENROAD) flow/eco_extract.tcl)
	$(call spef_date,$(BUILD)/9_vt.spef)
close: $(BUILD)/9_vt.odb $(BUILD)/9_vt.spef

# the threshold swap stage's check, seen to stop on a change that is not a swap: a copy of flow/eco_vt.tcl sizes
# one BUFx2 up to a BUFx3 after its swaps, on a routed round with its SPEF (VT_TEST_IN, 8_route unless given)
.PHONY: test-vt-check
VT_TEST_IN ?= 8_route
VT_TEST := $(BUILD)/tests/vt_check
test-vt-check: $(BUILD)/$(VT_TEST_IN).odb $(BUILD)/$(VT_TEST_IN).spef
	@rm -rf $(VT_TEST) && mkdir -p $(VT_TEST)
	sed '/swaps taken back for hold"$$/a set bad [lindex [get_cells -hierarchical -filter "ref_name == BUFx2_ASAP7_75t_R"] 0]\nputs "bad input: [get_full_name $$bad] BUFx2 to BUFx3"\nreplace_cell $$bad BUFx3_ASAP7_75t_R' \
	  flow/eco_vt.tcl > $(VT_TEST)/eco_vt_bad.tcl
	@grep -q '^replace_cell $$bad BUFx3_ASAP7_75t_R$$' $(VT_TEST)/eco_vt_bad.tcl || { echo "test-vt-check: the bad line was not inserted"; exit 1; }
	@if ECO_IN=$(VT_TEST_IN) ECO_OUT=test_vt_bad $(OPENROAD) $(VT_TEST)/eco_vt_bad.tcl > $(VT_TEST)/eco_vt_bad.log 2>&1; then \
	   echo "FAIL test-vt-check: the stage passed a resized cell"; exit 1; fi
	@grep -q '^bad input: ' $(VT_TEST)/eco_vt_bad.log || { tail -20 $(VT_TEST)/eco_vt_bad.log; echo "FAIL test-vt-check: the stage stopped before the bad change"; exit 1; }
	@grep -q 'changed from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, not a threshold swap' $(VT_TEST)/eco_vt_bad.log \
	  || { tail -20 $(VT_TEST)/eco_vt_bad.log; echo "FAIL test-vt-check: the stage stopped for another reason"; exit 1; }
	@grep -h 'bad input:\|not a threshold swap' $(VT_TEST)/eco_vt_bad.log
	@echo "PASS test-vt-check: the swap check stops on a resized cell"

# filler cells, then the final database, DEF and netlist
$(STAMPS)/final.sha: $(BUILD)/9_vt.odb flow/setup.tcl flow/final.tcl $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(BUILD)/10_final.odb: $(STAMPS)/final.sha
	$(call run,final,$(OPENROAD) flow/final.tcl)

# GDS streamed by the flow's merge script, with a run-time technology file whose LEF paths start at the DEF
# KLayout's DEF reader drops the end extension of a wire whose last segment is short (flow/split_wire_ends.tcl),
# so the stream reads a copy of the DEF with those segments as paths of their own.
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
$(BUILD)/10_final.gds: $(BUILD)/10_final.odb flow/split_wire_ends.tcl
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)
	cp $(KIT)/KLayout/asap7.lyp $(BUILD)/asap7.lyp
	$(call run,split_wire_ends,tclsh flow/split_wire_ends.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(BUILD)/10_final.def $(BUILD)/10_final.stream.def)
	$(call run,stream,env GDS_ALLOW_EMPTY='fakeram7_64x256' klayout -zz -rd design_name=pfb \
	  -rd in_def=$(BUILD)/10_final.stream.def -rd in_files='$(wildcard $(PLATFORM_DIR)/gds/*.gds)' -rd seal_file= \
	  -rd out_file=$(BUILD)/10_final.tmp.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -q '^\[ERROR\]' $(LOGS)/stream.log; then grep '^\[ERROR\]' $(LOGS)/stream.log | head; exit 1; fi
	@if grep -q 'Joining path' $(LOGS)/stream.log; then grep 'Joining path' $(LOGS)/stream.log | head; exit 1; fi
	mv $(BUILD)/10_final.tmp.gds $@
final: $(BUILD)/10_final.gds

# hand-off views of the final database, under build/pfb/views
# Each corner's parasitics and timing model come from a session with that corner alone, and each mode's constraints
# are read against the SS parasitics.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

# the run named in each view's first line; give it when the database was made at another commit
VIEWS_SOURCE ?= build/pfb/10_final.odb of commit $(shell git rev-parse --short HEAD)
export VIEWS_SOURCE

$(STAMPS)/abstract.sha: $(BUILD)/10_final.odb flow/abstract.tcl FORCE
	$(stamp)
$(VIEWS)/pfb.lef: $(STAMPS)/abstract.sha
	$(call run,abstract,$(OPENROAD) flow/abstract.tcl)

$(STAMPS)/timing_view.sha: $(BUILD)/10_final.odb flow/timing_view.tcl $(SDC) $(KIT)/rcx_patterns.rules $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(VIEWS)/pfb_%.lib $(VIEWS)/pfb_%.spef: $(STAMPS)/timing_view.sha
	$(call run,timing_view_$*,CORNER=$* $(OPENROAD) flow/timing_view.tcl)

$(STAMPS)/constraints_view.sha: $(BUILD)/10_final.odb $(VIEWS)/pfb_ss.spef flow/constraints_view.tcl $(SDC) $(PLATFORM_DIR).sha FORCE
	$(stamp)
$(VIEWS)/pfb_%.sdc: $(STAMPS)/constraints_view.sha
	$(call run,constraints_view_$*,SIGNOFF_MODE=$* $(OPENROAD) flow/constraints_view.tcl)

$(VIEWS)/pfb.gds: $(BUILD)/10_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/pfb.v: $(BUILD)/10_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/10_final.v $@

views: $(VIEWS)/pfb.gds $(VIEWS)/pfb.v $(VIEWS)/pfb.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pfb_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/pfb_$(mode).sdc)

# the abstract's pins reached from a top of its own, with the kit's views alone
ABSTRACT ?= $(VIEWS)/pfb.lef
check-abstract: $(ABSTRACT) $(PLATFORM_DIR)/platform.tcl
	ABSTRACT=$(ABSTRACT) WORK=$(BUILD)/check_abstract $(OPENROAD) scripts/check_abstract.tcl

# the models' setup and clock-to-output arcs against the flat setup slack at each port, corner by corner, on the
# sign-off parasitics: once as signed off, and once without the input drivers and derates that the models leave out,
# which must agree with the models. The sign-off table keeps only the worst path of each endpoint, so each corner
# gets sessions of its own.
SIGNOFF_PFB = $(SIGNOFF_OUT)/pfb
upper = $(shell echo $(1) | tr a-z A-Z)
$(VIEWS)/port_slacks_%.tsv: $(BUILD)/10_final.odb scripts/port_slacks.tcl $(SDC)
	$(call run,port_slacks_$*,CORNER=$* SPEF=$(SIGNOFF_PFB)/parasitics/$(call upper,$*).spef OUTPUT=$@ $(OPENROAD) scripts/port_slacks.tcl)
$(VIEWS)/ideal_slacks_%.tsv: $(BUILD)/10_final.odb scripts/port_slacks.tcl $(SDC)
	$(call run,ideal_slacks_$*,DRIVERS=0 DERATES=0 CORNER=$* SPEF=$(SIGNOFF_PFB)/parasitics/$(call upper,$*).spef OUTPUT=$@ \
	  $(OPENROAD) scripts/port_slacks.tcl)

model_corner = $(VIEWS)/pfb_$(1).lib:$(SIGNOFF_PFB)/timing/func/$(call upper,$(1))/sta.tsv:$(VIEWS)/port_slacks_$(1).tsv:$(VIEWS)/ideal_slacks_$(1).tsv
check-models: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pfb_$(corner).lib $(VIEWS)/port_slacks_$(corner).tsv $(VIEWS)/ideal_slacks_$(corner).tsv)
	$(PYTHON) scripts/compare_models.py $(foreach corner,$(VIEW_CORNERS),$(call model_corner,$(corner)))

# no SLVT cell in the netlist and layout views
check-slvt-views: $(VIEWS)/pfb.v $(VIEWS)/pfb.gds
	$(PYTHON) scripts/check_slvt.py $^

# committed copies of the abstract and the models, which signoff/pfb.toml holds equal to the built ones
commit-views: $(VIEWS)/pfb.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pfb_$(corner).lib)
	mkdir -p views
	cp $^ views/

# both view checks seen to fail: the abstract with its pin layers covered whole, as write_abstract_lef writes
# them, and a model with one clock-to-output arc 100 ps late
test-views: $(VIEWS)/pfb.lef $(VIEWS)/pfb_ss.lib $(VIEWS)/port_slacks_ss.tsv $(VIEWS)/ideal_slacks_ss.tsv
	@mkdir -p $(TESTS)
	$(PYTHON) tests/cases/cover_pins.py $(VIEWS)/pfb.lef $(TESTS)/abstract_covered.lef
	$(call expect_failure,abstract_covered,ABSTRACT=$(TESTS)/abstract_covered.lef WORK=$(TESTS)/abstract_covered $(OPENROAD) scripts/check_abstract.tcl,reached through an obstruction)
	$(PYTHON) tests/cases/late_arc.py $(VIEWS)/pfb_ss.lib $(TESTS)/late_arc_ss.lib 'fdi_lp_data[0]' 100
	$(call expect_failure,model_late_arc,$(PYTHON) scripts/compare_models.py $(subst $(VIEWS)/pfb_ss.lib,$(TESTS)/late_arc_ss.lib,$(call model_corner,ss)),output fdi_lp_data\[0\]: model slack)

# full supply connectivity, one net a session; slow, so it can run beside placement
$(STAMPS)/grid.sha: $(BUILD)/3_pdn.odb flow/setup.tcl flow/check_grid.tcl FORCE
	$(stamp)
$(BUILD)/grid_%.ok: $(STAMPS)/grid.sha
	$(call run,grid_$*,NET=$* THREADS=1 $(OPENROAD) flow/check_grid.tcl)
	touch $@
check-grid: $(BUILD)/grid_VDD.ok $(BUILD)/grid_VSS.ok

# own checks
check-slvt: $(BUILD)/1_synth.v $(BUILD)/5_place.odb
	$(PYTHON) scripts/check_slvt.py $(BUILD)/1_synth.v $(BUILD)/5_place.v

check-gating: $(BUILD)/1_synth.v $(BUILD)/5_place.odb
	$(PYTHON) scripts/gated_share.py $(BUILD)/1_synth.v
	$(PYTHON) scripts/gated_share.py $(BUILD)/5_place.v

# each FDI output slice flag loads through one gate on fdi_pl_trdy
check-late-select: $(BUILD)/1_synth.v
	$(PYTHON) scripts/check_late_select.py $(BUILD)/1_synth.v

# the streamed layout, as signoff/pfb.toml names it
GDS ?= $(BUILD)/10_final.gds
check-slvt-layout: $(GDS)
	$(PYTHON) scripts/check_slvt.py $(GDS)

# idle power against full load, standard cells only. The whole sign-off run measures the full-load window;
# the idle window takes a second power run.
SIGNOFF_OUT ?= build/signoff
POWER_FULL ?= $(SIGNOFF_OUT)/pfb/report.json
power-idle:
	signoff run signoff/pfb.toml --only power -D window=idle --out $(SIGNOFF_OUT)/pfb-idle -j $(THREADS)

check-power: power-idle
	$(PYTHON) scripts/power_ratio.py $(POWER_FULL) $(SIGNOFF_OUT)/pfb-idle/report.json

# the placed stage to judge: 5_place by default, 4_gpl in continuous integration
JUDGED ?= 5_place

check-floorplan: $(BUILD)/$(JUDGED).odb
	ODB=$(BUILD)/$(JUDGED).odb $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/$(JUDGED).odb
	signoff run signoff/pfb.toml --early $(BUILD)/$(JUDGED).odb -j $(THREADS)

# continuous integration: the flow through global placement, held to the floorplan rules and the early sign-off
ci-flow:
	$(MAKE) gpl
	$(PYTHON) scripts/check_slvt.py $(BUILD)/1_synth.v
	$(PYTHON) scripts/gated_share.py $(BUILD)/1_synth.v
	$(PYTHON) scripts/check_late_select.py $(BUILD)/1_synth.v
	$(MAKE) check-floorplan early JUDGED=4_gpl

# each own check, and each stop of the flow, seen to fail on a bad input
TESTS := $(BUILD)/tests
define expect_failure
	@mkdir -p $(TESTS)
	@if $(2) > $(TESTS)/$(1).log 2>&1; then echo "FAIL $(1): passed on a bad input"; exit 1; \
	 elif grep -q "$(3)" $(TESTS)/$(1).log; then echo "PASS $(1): refused with '$(3)'"; \
	 else tail -5 $(TESTS)/$(1).log; echo "FAIL $(1): no '$(3)' in $(TESTS)/$(1).log"; exit 1; fi
endef
# a mutation, then the rule that alone must fail when it is not the mutation's name, then a line of its log ('.' for a space)
MUTATIONS := pin_edges clk_pin routing_layers macro_orientation macro_keepout np_overflow scan_chains \
  routed_wire:routing_layers:net.fdi_lp_valid.is.routed.on.M8 routed_via:routing_layers:net.fdi_lp_valid.is.routed.on.M8

test-checks: $(BUILD)/2_floorplan.odb $(BUILD)/3_pdn.odb $(BUILD)/$(JUDGED).odb
	$(PYTHON) tests/cases/slvt_platform.py $(TESTS)/platform
	@$(PYTHON) scripts/check_platform.py $(TESTS)/platform/clean > $(TESTS)/platform_clean.log 2>&1 \
	  || { cat $(TESTS)/platform_clean.log; echo "FAIL platform_clean: refused a set-up without SLVT"; exit 1; }
	$(call expect_failure,platform_slvt_liberty,$(PYTHON) scripts/check_platform.py $(TESTS)/platform/slvt_liberty,SLVT cell BUFx2_ASAP7_75t_SL in .*/cells_RVT_SS.lib)
	$(call expect_failure,platform_slvt_lef,$(PYTHON) scripts/check_platform.py $(TESTS)/platform/slvt_lef,SLVT cell BUFx2_ASAP7_75t_SL in .*/cells_R.lef)
	$(call expect_failure,platform_slvt_gds,$(PYTHON) scripts/check_platform.py $(TESTS)/platform/slvt_gds,SLVT cell BUFx2_ASAP7_75t_SL in .*/cells_R.gds)
	$(call expect_failure,platform_slvt_implant,$(PYTHON) scripts/check_platform.py $(TESTS)/platform/slvt_implant,draws on the SLVT implant layer)
	$(call expect_failure,platform_slvt_library,$(PYTHON) scripts/check_platform.py $(TESTS)/platform/slvt_library,SLVT library cells_SLVT_SS)
	$(call expect_failure,platform_slvt_setting,$(PYTHON) scripts/check_platform.py $(TESTS)/platform/slvt_setting,platform(clock_gate) names the SLVT cell)
	$(call expect_failure,platform_view_missing,$(PYTHON) scripts/check_platform.py $(TESTS)/platform/view_missing,which does not exist)
	$(call expect_failure,slvt_netlist,$(PYTHON) scripts/check_slvt.py tests/cases/slvt_one.v,1 SLVT instances)
	$(PYTHON) tests/cases/slvt_layout.py $(TESTS)/layout
	$(call expect_failure,slvt_layout,$(PYTHON) scripts/check_slvt.py $(TESTS)/layout/slvt_placed.gds,2 SLVT instances)
	$(call expect_failure,slvt_implant,$(PYTHON) scripts/check_slvt.py $(TESTS)/layout/slvt_renamed.gds,SLVT implant layer)
	$(call expect_failure,layout_no_cells,$(PYTHON) scripts/check_slvt.py $(TESTS)/layout/no_cells.gds,no standard cell)
	$(call expect_failure,layout_truncated,$(PYTHON) scripts/check_slvt.py $(TESTS)/layout/truncated.gds,cannot read)
	$(call expect_failure,layout_missing,$(PYTHON) scripts/check_slvt.py $(TESTS)/layout/absent.gds,cannot read)
	$(call expect_failure,ungated_flops,$(PYTHON) scripts/gated_share.py tests/cases/ungated_flops.v,50.0%)
	$(call expect_failure,unparsed_netlist,$(PYTHON) scripts/gated_share.py tests/cases/unparsed_netlist.v,cannot parse)
	$(PYTHON) tests/cases/late_select_mutation.py $(BUILD)/1_synth.v $(TESTS)/late_select_deep.v
	$(call expect_failure,late_select_deep,$(PYTHON) scripts/check_late_select.py $(TESTS)/late_select_deep.v,slice 5 present: D pin driven by .* which has no input on fdi_pl_trdy)
	tclsh flow/split_wire_ends.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef tests/cases/wire_ends.def $(TESTS)/wire_ends.def > $(TESTS)/wire_ends.log
	sed -n '/^NETS/,/END NETS/p' $(TESTS)/wire_ends.def | diff tests/cases/wire_ends.split.txt -
	$(call expect_failure,wire_ends_virtual,tclsh flow/split_wire_ends.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef tests/cases/wire_ends_virtual.def $(TESTS)/wire_ends_virtual.def,path keyword VIRTUAL is not handled)
	$(call expect_failure,late_select_missing,$(PYTHON) scripts/check_late_select.py tests/cases/ungated_flops.v,no cell loads the port fdi_pl_trdy)
	$(call expect_failure,idle_power_high,$(PYTHON) scripts/power_ratio.py tests/cases/power_full.json tests/cases/power_idle_high.json,19.6% of full load)
	$(call expect_failure,idle_power_missing,$(PYTHON) scripts/power_ratio.py tests/cases/power_full.json tests/cases/power_idle_missing.json,pad_power_mw missing)
	$(call expect_failure,power_same_window,$(PYTHON) scripts/power_ratio.py tests/cases/power_full.json tests/cases/power_full.json,both reports cover)
	$(call expect_failure,unmatched_sdc,SDC=tests/cases/unmatched.sdc $(OPENROAD) tests/cases/constraints_case.tcl,match nothing)
	$(call expect_failure,unconstrained_endpoint,SDC=tests/cases/unconstrained.sdc $(OPENROAD) tests/cases/constraints_case.tcl,constraints are incomplete)
	$(call expect_failure,macro_overlap,ODB=$(BUILD)/2_floorplan.odb $(OPENROAD) tests/cases/macro_overlap.tcl,overlap)
	$(call expect_failure,supply_open,ODB=$(BUILD)/3_pdn.odb $(OPENROAD) tests/cases/supply_open.tcl,supply pins are unconnected)
	@rm -rf $(TESTS)/flow_signal_m8 && mkdir -p $(TESTS)/flow_signal_m8 && cp flow/*.tcl $(TESTS)/flow_signal_m8/
	sed -i 's/-signal M2-M7 -clock/-signal M2-M8 -clock/' $(TESTS)/flow_signal_m8/route.tcl
	$(call expect_failure,routing_settings,FLOW_SCRIPTS=$(TESTS)/flow_signal_m8 ODB=$(BUILD)/$(JUDGED).odb $(OPENROAD) scripts/check_floorplan.tcl,route.tcl routes signal nets on M2-M8)
	@for entry in $(MUTATIONS); do \
	  IFS=: read -r mutation rule expected <<< "$$entry"; rule=$${rule:-$$mutation}; log=$(TESTS)/floorplan_$$mutation.log; \
	  ODB=$(BUILD)/$(JUDGED).odb OUTPUT=$(TESTS)/$$mutation.odb MUTATION=$$mutation $(OPENROAD) tests/cases/floorplan_mutation.tcl \
	    > $(TESTS)/mutate_$$mutation.log 2>&1 || { echo "FAIL $$mutation: no mutated copy"; exit 1; }; \
	  if ODB=$(TESTS)/$$mutation.odb $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "FAIL floorplan_$$mutation: passed on a bad input"; exit 1; fi; \
	  grep -q "^FAIL $$rule " $$log || { echo "FAIL floorplan_$$mutation: rule $$rule did not fail"; exit 1; }; \
	  grep -q "^FAIL check_floorplan: 1 rules failed" $$log || { echo "FAIL floorplan_$$mutation: rules other than $$rule failed"; exit 1; }; \
	  if [ -n "$$expected" ]; then \
	    message=$$(grep -m1 "^ *$$expected$$" $$log | sed 's/^ *//'); \
	    [ -n "$$message" ] || { echo "FAIL floorplan_$$mutation: no '$$expected' in $$log"; exit 1; }; \
	    echo "PASS floorplan_$$mutation: refused by $$rule alone with '$$message'"; \
	  else echo "PASS floorplan_$$mutation: refused by $$rule alone"; fi; \
	done

# the bench's start rule, seen to fail on the stimulus that breaks it; this run stays out of design.json
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

test-bench:
	@mkdir -p $(TESTS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module pfb_tb -o bench \
	  --Mdir $(TESTS)/bench -j $(THREADS) tests/cases/clock_gate_cell.sv rtl/sim/fakeram7_64x256.sv $(RTL_FILES) \
	  $(BENCH_FILES) > $(TESTS)/bench_build.log 2>&1 || { tail -20 $(TESTS)/bench_build.log; exit 1; }
	@$(TESTS)/bench/bench +test=malformed > $(TESTS)/bench_malformed.log 2>&1; \
	 if grep -q "^BENCH PASS$$" $(TESTS)/bench_malformed.log && ! grep -q "BENCH FAIL" $(TESTS)/bench_malformed.log; then \
	   echo "PASS bench_malformed: the early ends of the malformed run keep the start rule"; \
	 else tail -5 $(TESTS)/bench_malformed.log; echo "FAIL bench_malformed: no BENCH PASS"; exit 1; fi
	@$(TESTS)/bench/bench +test=start_rule > $(TESTS)/bench_start_rule.log 2>&1; \
	 if grep -q "^BENCH PASS" $(TESTS)/bench_start_rule.log; then echo "FAIL bench_start_rule: passed on a bad input"; exit 1; \
	 elif message=$$(grep -m1 "^BENCH FAIL start rule" $(TESTS)/bench_start_rule.log); then echo "PASS bench_start_rule: refused with '$$message'"; \
	 else tail -5 $(TESTS)/bench_start_rule.log; echo "FAIL bench_start_rule: no 'BENCH FAIL start rule'"; exit 1; fi

clean:
	rm -rf $(BUILD)

# model checking of the ordering and credit rules, outside continuous integration
.PHONY: model model-faults ci picture
model model-faults:
	$(MAKE) -C model $@

# output FIFO of the FDI path on its own, and on a copy without the load of a popped entry
.PHONY: test-fdi-fifo
FDI_FIFO_BENCH = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module fdi_fifo_tb -o bench -j $(THREADS) tests/cases/clock_gate_cell.sv rtl/pfb_clock_gate.sv rtl/pfb_late_select.sv
FDI_FIFO_REVERT = s/assign fifo_load\[i\] = .*;/assign fifo_load[i] = fifo_open[i];/

test-fdi-fifo:
	@mkdir -p $(TESTS)/fdi_fifo_old
	$(FDI_FIFO_BENCH) --Mdir $(TESTS)/fdi_fifo rtl/pfb_fdi_tx.sv tests/cases/fdi_fifo_tb.sv \
	  > $(TESTS)/fdi_fifo_build.log 2>&1 || { tail -20 $(TESTS)/fdi_fifo_build.log; exit 1; }
	@$(TESTS)/fdi_fifo/bench > $(TESTS)/fdi_fifo.log 2>&1; \
	 if grep -q "^FDI FIFO PASS$$" $(TESTS)/fdi_fifo.log && ! grep -q "FAIL\|Error" $(TESTS)/fdi_fifo.log; then \
	   grep "^PASS" $(TESTS)/fdi_fifo.log; \
	 else tail -8 $(TESTS)/fdi_fifo.log; echo "FAIL fdi_fifo: no FDI FIFO PASS"; exit 1; fi
	sed '$(FDI_FIFO_REVERT)' rtl/pfb_fdi_tx.sv > $(TESTS)/fdi_fifo_old/pfb_fdi_tx.sv
	@if cmp -s rtl/pfb_fdi_tx.sv $(TESTS)/fdi_fifo_old/pfb_fdi_tx.sv; then echo "FAIL fdi_fifo_old: the sed changed nothing"; exit 1; fi
	$(FDI_FIFO_BENCH) --Mdir $(TESTS)/fdi_fifo_old/obj $(TESTS)/fdi_fifo_old/pfb_fdi_tx.sv tests/cases/fdi_fifo_tb.sv \
	  > $(TESTS)/fdi_fifo_old_build.log 2>&1 || { tail -20 $(TESTS)/fdi_fifo_old_build.log; exit 1; }
	@$(TESTS)/fdi_fifo_old/obj/bench +verilator+error+limit+100 > $(TESTS)/fdi_fifo_old.log 2>&1; \
	 if grep -q "^FDI FIFO PASS$$" $(TESTS)/fdi_fifo_old.log; then echo "FAIL fdi_fifo_old: passed on a bad input"; exit 1; \
	 elif ! message=$$(grep -m1 "^FDI FIFO FAIL pop_at_7: beat 11 lost" $(TESTS)/fdi_fifo_old.log); then \
	   tail -8 $(TESTS)/fdi_fifo_old.log; echo "FAIL fdi_fifo_old: no lost beat 11"; exit 1; \
	 elif ! grep -q "^FDI FIFO FAIL pop_at_8: beat 22 lost" $(TESTS)/fdi_fifo_old.log; then \
	   tail -8 $(TESTS)/fdi_fifo_old.log; echo "FAIL fdi_fifo_old: no lost beat 22"; exit 1; \
	 elif ! grep -q "fifo_entry_open" $(TESTS)/fdi_fifo_old.log; then echo "FAIL fdi_fifo_old: fifo_entry_open held"; exit 1; \
	 else echo "PASS fdi_fifo_old: refused with '$$message', beat 22 lost and fifo_entry_open failed"; fi

# the flit rule at a TLP boundary, seen to fail on a copy of the packer that never sends a beat of NOPs alone,
# so that the flit of a lone read stops after its first beat
.PHONY: test-flit-wait
FLIT_WAIT := $(TESTS)/flit_wait
FLIT_WAIT_MUTATION = s/(below_total\[0\] || (beat != 2'd0))/below_total[0]/

test-flit-wait:
	@rm -rf $(FLIT_WAIT) && mkdir -p $(FLIT_WAIT)
	sed "$(FLIT_WAIT_MUTATION)" rtl/pfb_packer.sv > $(FLIT_WAIT)/pfb_packer.sv
	@if cmp -s rtl/pfb_packer.sv $(FLIT_WAIT)/pfb_packer.sv; then echo "FAIL flit_wait: the sed changed nothing"; exit 1; fi
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module pfb_tb -o bench \
	  --Mdir $(FLIT_WAIT)/obj -j $(THREADS) tests/cases/clock_gate_cell.sv rtl/sim/fakeram7_64x256.sv \
	  $(patsubst rtl/pfb_packer.sv,$(FLIT_WAIT)/pfb_packer.sv,$(RTL_FILES)) $(BENCH_FILES) \
	  > $(FLIT_WAIT)/build.log 2>&1 || { tail -20 $(FLIT_WAIT)/build.log; exit 1; }
	@$(FLIT_WAIT)/obj/bench +test=latency > $(FLIT_WAIT)/latency.log 2>&1; \
	 if grep -q "^BENCH PASS" $(FLIT_WAIT)/latency.log; then echo "FAIL flit_wait: passed on a bad input"; exit 1; \
	 elif message=$$(grep -m1 "^BENCH FAIL flit rule: fdi_lp_valid low before beat 1 of a flit, at a TLP boundary" $(FLIT_WAIT)/latency.log); then \
	   echo "PASS flit_wait: refused with '$$message'"; \
	 else tail -5 $(FLIT_WAIT)/latency.log; echo "FAIL flit_wait: no 'BENCH FAIL flit rule' at a TLP boundary"; exit 1; fi

# the flush, seen to fail on two copies of the transmit path: one that flushes only when both of its terms hold
# (a change out of Active without the stall acknowledge, and the first cycle at Reset, LinkError or Disabled),
# and one without the second term; the two builds and runs go side by side, two jobs each
.PHONY: test-flush
FLUSH := $(TESTS)/flush
FLUSH_LINE = assign flush_next = left_unacked || (link_loss && !link_down_before);
FLUSH_MUTATION_both = s/$(FLUSH_LINE)/assign flush_next = left_unacked \&\& (link_loss \&\& !link_down_before);/
FLUSH_MUTATION_unacked = s/$(FLUSH_LINE)/assign flush_next = left_unacked;/
FLUSH_EXPECT_both = BENCH FAIL DROP_COUNT in Retrain after leaving Active without the stall acknowledge with 1 beats held
FLUSH_EXPECT_unacked = BENCH FAIL stall acknowledge, then Retrain and state 0: DROP_COUNT at the state

$(FLUSH)/%.ok: FORCE
	@mkdir -p $(FLUSH)/$*
	sed "$(FLUSH_MUTATION_$*)" rtl/pfb_fdi_tx.sv > $(FLUSH)/$*/pfb_fdi_tx.sv
	@if cmp -s rtl/pfb_fdi_tx.sv $(FLUSH)/$*/pfb_fdi_tx.sv; then echo "FAIL flush_$*: the sed changed nothing"; exit 1; fi
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module pfb_tb -o bench \
	  --Mdir $(FLUSH)/$*/obj -j 2 tests/cases/clock_gate_cell.sv rtl/sim/fakeram7_64x256.sv \
	  $(patsubst rtl/pfb_fdi_tx.sv,$(FLUSH)/$*/pfb_fdi_tx.sv,$(RTL_FILES)) $(BENCH_FILES) \
	  > $(FLUSH)/$*/build.log 2>&1 || { tail -20 $(FLUSH)/$*/build.log; exit 1; }
	@$(FLUSH)/$*/obj/bench +test=fdi_link > $(FLUSH)/$*/fdi_link.log 2>&1; \
	 if grep -q "^BENCH PASS" $(FLUSH)/$*/fdi_link.log; then echo "FAIL flush_$*: passed on a bad input"; exit 1; \
	 elif message=$$(grep -m1 -F "$(FLUSH_EXPECT_$*)" $(FLUSH)/$*/fdi_link.log); then \
	   echo "PASS flush_$*: refused with '$${message%% (cycle*}'"; touch $@; \
	 else tail -5 $(FLUSH)/$*/fdi_link.log; echo "FAIL flush_$*: no '$(FLUSH_EXPECT_$*)'"; exit 1; fi

test-flush:
	@rm -rf $(FLUSH) && mkdir -p $(FLUSH)
	@$(MAKE) --no-print-directory -j 2 $(FLUSH)/both.ok $(FLUSH)/unacked.ok

# TLP_OUT_COUNT past the wrap of its low 24 bits, on the design and on a copy whose top byte never counts up,
# as with the increment constant of that byte at 0; the two builds and runs go side by side, one job each
.PHONY: test-count-wrap
COUNT_WRAP := $(TESTS)/count_wrap
COUNT_WRAP_BENCH = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O3 \
  --x-assign fast --x-initial fast -MAKEFLAGS OPT_FAST=-O3 --top-module count_wrap_tb -o bench -j 1 \
  tests/cases/clock_gate_cell.sv rtl/sim/fakeram7_64x256.sv
COUNT_WRAP_MUTATION = s/tlp_out_count <= count_up(tlp_out_count, 8'(count_tlp_out));/tlp_out_count <= {tlp_out_count[31:24], 24'(count_up(tlp_out_count, 8'(count_tlp_out)))};/
COUNT_WRAP_RTL_design = $(RTL_FILES)
COUNT_WRAP_RTL_mutant = $(patsubst rtl/pfb_regs.sv,$(COUNT_WRAP)/pfb_regs.sv,$(RTL_FILES))
COUNT_WRAP_SECONDS ?= 900

# the run's exit status goes into its log, since the mutant's run is meant to fail
$(COUNT_WRAP)/%.log: FORCE
	@start=$$(date +%s); \
	 $(COUNT_WRAP_BENCH) --Mdir $(COUNT_WRAP)/$* $(COUNT_WRAP_RTL_$*) tests/cases/count_wrap_tb.sv \
	   > $(COUNT_WRAP)/$*_build.log 2>&1 || { tail -20 $(COUNT_WRAP)/$*_build.log; echo "FAIL count_wrap_$*: no build"; exit 1; }; \
	 built=$$(date +%s); \
	 timeout $(COUNT_WRAP_SECONDS) $(COUNT_WRAP)/$*/bench > $@.run 2>&1; echo "exit $$?" >> $@.run; \
	 echo "count_wrap_$*: build $$((built - start)) s, run $$(( $$(date +%s) - built )) s" >> $@.run; \
	 mv $@.run $@

test-count-wrap:
	@rm -rf $(COUNT_WRAP) && mkdir -p $(COUNT_WRAP)
	sed "$(COUNT_WRAP_MUTATION)" rtl/pfb_regs.sv > $(COUNT_WRAP)/pfb_regs.sv
	@if cmp -s rtl/pfb_regs.sv $(COUNT_WRAP)/pfb_regs.sv; then echo "FAIL count_wrap_mutant: the sed changed nothing"; exit 1; fi
	@$(MAKE) --no-print-directory -j $(THREADS) $(COUNT_WRAP)/design.log $(COUNT_WRAP)/mutant.log
	@log=$(COUNT_WRAP)/design.log; grep "^count_wrap_" $$log; \
	 if grep -q "^exit 0$$" $$log && grep -q "^COUNT WRAP PASS$$" $$log && ! grep -q "FAIL\|%Error" $$log; then \
	   grep "^PASS\|^TLP_OUT_COUNT\|sent in" $$log; \
	 else tail -12 $$log; echo "FAIL count_wrap: no COUNT WRAP PASS"; exit 1; fi
	@log=$(COUNT_WRAP)/mutant.log; grep "^count_wrap_" $$log; \
	 if grep -q "^COUNT WRAP PASS$$" $$log; then echo "FAIL count_wrap_mutant: passed on a bad input"; exit 1; \
	 elif ! grep -q "^PASS below_wrap$$" $$log; then tail -12 $$log; echo "FAIL count_wrap_mutant: failed below the wrap"; exit 1; \
	 elif ! message=$$(grep -m1 "^COUNT WRAP FAIL TLP_OUT_COUNT reads 00000003, expected 01000003" $$log); then \
	   tail -12 $$log; echo "FAIL count_wrap_mutant: no TLP_OUT_COUNT of 00000003"; exit 1; \
	 elif ! grep -q "^TLP_IN_COUNT reads 01000003 as expected$$" $$log; then \
	   tail -12 $$log; echo "FAIL count_wrap_mutant: TLP_IN_COUNT failed too"; exit 1; \
	 else echo "PASS count_wrap_mutant: refused with '$$message', TLP_IN_COUNT right"; fi

# continuous integration, the README's test command
ci:
	bash scripts/ci.sh

# layout picture of a placed or routed stage, with the global router's overflow where it has one
PICTURE ?= 5_place
# MARKS=REPORT draws a detailed route's markers in place of the global route's overflow
MARKS ?= $(wildcard $(BUILD)/reports/$(PICTURE)_congestion.rpt)
picture: $(BUILD)/$(PICTURE).odb
	ODB=$< BOXES=$(BUILD)/$(PICTURE).boxes $(OPENROAD) scripts/layout_boxes.tcl > /dev/null
	$(PYTHON) scripts/layout_picture.py $(BUILD)/$(PICTURE).boxes $(BUILD)/$(PICTURE).png $(MARKS)

# scan shift simulation of a stitched netlist, and the four-state reset check of the RTL
.PHONY: scan-sim four-state test-four-state test-own
NETLIST ?= $(BUILD)/5_place.v

scan-sim: $(if $(filter $(BUILD)/5_place.v,$(NETLIST)),$(BUILD)/5_place.odb)
	$(PYTHON) scripts/scan_shift.py $(NETLIST) --work $(BUILD)/scan_shift

four-state:
	$(PYTHON) scripts/four_state.py --work $(BUILD)/four_state

# both seen to fail on bad inputs
SCAN_MUTATIONS := cut_link:reaches.nothing enable_open:shift.wrong.data gate_enable_open:shift.wrong.data

test-four-state:
	$(call expect_failure,four_state_unreset,$(PYTHON) scripts/four_state.py tests/cases/unreset_output.sv --work $(TESTS)/four_state_unreset,UNKNOWN fdi_lp_stallack)

test-own: test-four-state $(if $(filter $(BUILD)/5_place.v,$(NETLIST)),$(BUILD)/5_place.odb)
	@for entry in $(SCAN_MUTATIONS); do \
	  mutation=$${entry%%:*}; expected=$${entry#*:}; \
	  $(PYTHON) tests/cases/scan_mutation.py $(NETLIST) $(TESTS)/scan_$$mutation.v $$mutation \
	    > $(TESTS)/mutate_scan_$$mutation.log 2>&1 || { echo "FAIL scan_$$mutation: no mutated copy"; exit 1; }; \
	  if $(PYTHON) scripts/scan_shift.py $(TESTS)/scan_$$mutation.v --work $(TESTS)/scan_$$mutation \
	    > $(TESTS)/scan_$$mutation.log 2>&1; then echo "FAIL scan_$$mutation: passed on a bad input"; exit 1; \
	  elif grep -q "^SCAN SHIFT FAIL: .*$$expected" $(TESTS)/scan_$$mutation.log; then \
	    echo "PASS scan_$$mutation: refused with '$$(tail -1 $(TESTS)/scan_$$mutation.log)'"; \
	  else tail -5 $(TESTS)/scan_$$mutation.log; echo "FAIL scan_$$mutation: no '$$expected' in $(TESTS)/scan_$$mutation.log"; exit 1; fi; \
	done

# cell counts of the synthesized netlist, by kind and unit, and of the placed, clock-tree and final databases
# by kind and origin; each input must exist, since this target builds nothing
.PHONY: cell-count
COUNTED := 5_place 6_cts 10_final
cell-count:
	@mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/cell_count.py $(BUILD)/1_synth.v > $(BUILD)/reports/cell_count.txt
	for stage in $(COUNTED); do ODB=$(BUILD)/$$stage.odb $(OPENROAD) scripts/cell_count.tcl | grep -v '^\[INFO' \
	  >> $(BUILD)/reports/cell_count.txt || { tail -2 $(BUILD)/reports/cell_count.txt; exit 1; }; done
	cat $(BUILD)/reports/cell_count.txt

# densities of the channels and the spine, and the routes across the spine
.PHONY: congestion
congestion: $(BUILD)/7_grt.odb
	ODB=$(BUILD)/5_place.odb $(OPENROAD) scripts/region_density.tcl | tee $(BUILD)/reports/region_density.txt
	ODB=$< $(OPENROAD) scripts/route_usage.tcl | tee $(BUILD)/reports/route_usage.txt

# the whole sign-off: layout to GDS, every check of signoff in both modes, and the own scripts
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
