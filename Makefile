# bannu-gce implementation flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all lane lane-final ci-lane lane-checks lane-equivalence lane-reports lane-views lane-picture \
        lane-routed-picture check-floorplan-bad check-stage-bad clean-lane FORCE

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD ?= openroad

# Plain make builds the lane, whatever the includes below define first
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/proofs.mk

all: lane

# Speed grade of the layout: each level is closed against the fast grade's periods, and the same
# database is signed off at both grades (constraints/grades.tcl holds the periods)
export GCE_GRADE := fast

# Libraries for synthesis and equivalence, SS corner, macros last. Synthesis maps to LVT and RVT;
# SLVT is loaded so that netlists that repair has touched read and compare.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LANE_LIBS := $(foreach vt,LVT RVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
        $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
        $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeregfile_128x64.lib

# Content keys
# A stage depends on the key of its inputs, and the key file is rewritten only when their content
# changes, so a build folder brought back from elsewhere restarts at the first stage whose inputs differ.
define content_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------- lane

LANE := build/lane
LANE_RTL := rtl/gce_pkg.sv $(sort $(filter-out rtl/gce_pkg.sv rtl/gce_top% rtl/gce_reset_sync.sv,$(wildcard rtl/*.sv)))
LANE_SDC := constraints/gce_lane_func.sdc constraints/gce_lane_shift.sdc constraints/grades.tcl
FLOW_COMMON := flow/common/platform.tcl flow/common/open.tcl flow/lane/settings.tcl tools/tools.mk
LANE_STAGES := 1_floorplan 2_scan_swap 3_taps 4_power_grid 5_global_place 6_scan_stitch 7_spare_cells 8_detail_place \
        9_clock_tree 10_global_route 11_detail_route

lane: $(LANE)/8_detail_place.odb lane-checks lane-reports lane-picture $(LANE)/REPORT.txt
lane-final: lane $(LANE)/final.gds lane-views lane-routed-picture

# Six threads for every step of the lane, and the router's own options for the scripts that need them
$(LANE)/%: THREADS := 6
$(LANE)/%: PNR_THREADS := 6
$(LANE)/%: export PNR_HOOKS := tools/pnr_hooks.tcl

# Synthesis
$(LANE)/synth.key: $(LANE_RTL) constraints/gce_lane_func.sdc constraints/grades.tcl tools/synth.tcl tools/tools.mk FORCE
	$(content_key)

$(LANE)/synth.v: $(LANE)/synth.key
	$(call synthesize,gce_lane,$(LANE_RTL),constraints/gce_lane_func.sdc,$(LANE_LIBS),$(LANE)/synth)
	cp $(LANE)/synth/synth.v $@
	cp $(LANE)/synth/summary.txt $(LANE)/REPORT.txt

# Layout stages, each from the one before
$(LANE)/1_floorplan.key: $(LANE)/synth.v
$(LANE)/2_scan_swap.key: $(LANE)/1_floorplan.odb
$(LANE)/3_taps.key: $(LANE)/2_scan_swap.odb
$(LANE)/4_power_grid.key: $(LANE)/3_taps.odb
$(LANE)/5_global_place.key: $(LANE)/4_power_grid.odb
$(LANE)/6_scan_stitch.key: $(LANE)/5_global_place.odb
$(LANE)/7_spare_cells.key: $(LANE)/6_scan_stitch.odb
$(LANE)/8_detail_place.key: $(LANE)/7_spare_cells.odb
$(LANE)/9_clock_tree.key: $(LANE)/8_detail_place.odb flow/lane/open_corners.tcl tools/pnr_hooks.tcl
$(LANE)/10_global_route.key: $(LANE)/9_clock_tree.odb flow/lane/open_corners.tcl
$(LANE)/11_detail_route.key: $(LANE)/10_global_route.odb flow/lane/open_corners.tcl
$(LANE)/12_final.key: $(LANE)/11_detail_route.odb

$(LANE_STAGES:%=$(LANE)/%.key) $(LANE)/12_final.key: $(LANE)/%.key: flow/lane/%.tcl $(FLOW_COMMON) $(LANE_SDC) FORCE
	$(content_key)

$(LANE)/%.odb $(LANE)/%.def: $(LANE)/%.key
	$(call pnr,flow/lane/$*.tcl,$(LANE)/$*.log)

# The last stage writes the names that sign-off and the top read
$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v &: $(LANE)/12_final.key
	$(call pnr,flow/lane/12_final.tcl,$(LANE)/12_final.log)

# GDS with the kit's cell layouts
$(LANE)/final.gds: $(LANE)/final.def flow/lane/stream_gds.py
	klayout -zz -rd def=$< -rd out=$@ -rd top=gce_lane -r flow/lane/stream_gds.py > $(LANE)/stream_gds.log 2>&1 \
	    || (tail $(LANE)/stream_gds.log; exit 1)

# Checks
lane-checks: $(LANE)/checks.pass
$(LANE)/checks.key: $(LANE)/8_detail_place.odb flow/lane/check_stage.tcl $(FLOW_COMMON) $(LANE_SDC) \
        scripts/check_floorplan.py doc/interface.rst FORCE
	$(content_key)

$(LANE)/checks.pass: $(LANE)/checks.key
	$(call pnr,flow/lane/check_stage.tcl,$(LANE)/checks_func.log,STAGE_DB=$(LANE)/8_detail_place.odb STAGE_SDC=constraints/gce_lane_func.sdc)
	$(call pnr,flow/lane/check_stage.tcl,$(LANE)/checks_shift.log,STAGE_DB=$(LANE)/8_detail_place.odb STAGE_SDC=constraints/gce_lane_shift.sdc)
	scripts/check_floorplan.py --settings flow/lane/settings.tcl --interface doc/interface.rst \
	    --floorplan $(LANE)/1_floorplan.def --placed $(LANE)/8_detail_place.def
	scripts/cell_mix.py $(LANE)/8_detail_place.def
	touch $@

# Equivalence of the stitched netlist with the RTL
lane-equivalence: $(LANE)/equivalence.pass
$(LANE)/equivalence.key: $(LANE)/6_scan_stitch.odb $(LANE_RTL) tools/equivalence.sh tools/drop_output.py FORCE
	$(content_key)

$(LANE)/equivalence.pass: $(LANE)/equivalence.key
	$(call equivalence,gce_lane,$(LANE_RTL),$(LANE)/6_scan_stitch.v,$(LANE_LIBS),$(LANE)/equivalence)
	touch $@

# Timing of the placed lane in both modes, setup and hold at SS and hold at FF
LANE_TIMING := func_ss func_ff shift_ss shift_ff
lane-reports: $(LANE_TIMING:%=$(LANE)/reports/%.summary)
$(LANE)/reports/%.summary: $(LANE)/8_detail_place.odb flow/lane/report.tcl $(LANE_SDC)
	@mkdir -p $(@D)
	$(call pnr,flow/lane/report.tcl,$(LANE)/reports/$*.log,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

lane-reports: $(LANE)/reports/cell_mix.txt
$(LANE)/reports/cell_mix.txt: $(LANE)/8_detail_place.def scripts/cell_mix.py
	@mkdir -p $(@D)
	scripts/cell_mix.py $< > $@

# Summary of the lane's figures
$(LANE)/REPORT.txt: $(LANE)/synth.v $(LANE)/1_floorplan.odb $(LANE_TIMING:%=$(LANE)/reports/%.summary) \
        $(LANE)/reports/cell_mix.txt
	{ cat $(LANE)/synth/summary.txt; grep "^floorplan:" $(LANE)/1_floorplan.log; \
	  for report in $(LANE_TIMING); do tr '\n' ' ' < $(LANE)/reports/$$report.summary; echo; done; \
	  tr '\n' ' ' < $(LANE)/reports/cell_mix.txt; echo; } > $@

# Hand-off views of the final lane, Liberty and SPEF one session a corner
LANE_CORNERS := ss tt ff
lane-views: $(LANE)/views/gce_lane.lef $(LANE)/views/gce_lane.sdc $(LANE)/views/gce_lane_fast.sdc $(LANE)/views/gce_lane_shift.sdc $(LANE)/views/gce_lane.v \
        $(LANE_CORNERS:%=$(LANE)/views/gce_lane_%.lib) $(LANE_CORNERS:%=$(LANE)/views/gce_lane_%.spef)
$(LANE)/views/gce_lane.lef $(LANE)/views/gce_lane.sdc $(LANE)/views/gce_lane_fast.sdc $(LANE)/views/gce_lane_shift.sdc &: $(LANE)/final.odb \
        flow/lane/views.tcl $(LANE_SDC)
	$(call pnr,flow/lane/views.tcl,$(LANE)/views_lef.log,VIEW=lef)
$(LANE)/views/gce_lane_%.lib $(LANE)/views/gce_lane_%.spef: $(LANE)/final.odb flow/lane/views.tcl \
        flow/lane/open_corners.tcl $(LANE_SDC)
	$(call pnr,flow/lane/views.tcl,$(LANE)/views_$*.log,VIEW=liberty CORNER=$*)
$(LANE)/views/gce_lane.v: $(LANE)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Picture
# ImageMagick writes the time of conversion into every PNG. Those chunks are left out, so that
# the same layout gives the same bytes and a rebuild leaves the pictures in runs/ unchanged.
PNG_OPTIONS := -define png:exclude-chunks=date,time
lane-picture: runs/gce_lane_placed.png
runs/gce_lane_placed.png: $(LANE)/8_detail_place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(LANE)/placed_full.png \
	    $(OPENROAD) -exit flow/common/picture.tcl > $(LANE)/picture.log 2>&1 || (tail $(LANE)/picture.log; exit 1)
	magick $(LANE)/placed_full.png -colors 32 $(PNG_OPTIONS) PNG8:$@

lane-routed-picture: runs/gce_lane_routed.png
runs/gce_lane_routed.png: $(LANE)/final.def flow/lane/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(LANE)/routed_full.png \
	    $(OPENROAD) -exit flow/lane/picture.tcl > $(LANE)/routed_picture.log 2>&1 || (tail $(LANE)/routed_picture.log; exit 1)
	magick $(LANE)/routed_full.png -colors 64 $(PNG_OPTIONS) PNG8:$@

# CI: synthesis through placement, the checks, then equivalence
ci-lane: lane-checks lane-equivalence

# Checks seen to fail on bad inputs
check-floorplan-bad:
	! scripts/check_floorplan.py --settings tests/cases/floorplan_bad_settings.tcl --interface doc/interface.rst \
	    --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def

check-stage-bad: $(LANE)/8_detail_place.odb
	! $(call pnr_run,flow/lane/check_stage.tcl,$(LANE)/checks_bad.log,STAGE_DB=$(LANE)/8_detail_place.odb STAGE_SDC=tests/cases/unmatched.sdc)
	grep -E "^(constraints|macro|placement|supply)" $(LANE)/checks_bad.log
	$(call pnr,tests/cases/break_layout.tcl,$(LANE)/checks_broken.log)
	! $(call pnr_run,flow/lane/check_stage.tcl,$(LANE)/checks_bad.log,STAGE_DB=$(LANE)/checks/broken_layout.odb STAGE_SDC=constraints/gce_lane_func.sdc)
	grep -E "^(constraints|macro|placement|supply)" $(LANE)/checks_bad.log

# A pytest.py that fails to import, put first on PYTHONPATH, stands for a Python without pytest
.PHONY: prerequisites-bad
prerequisites-bad:
	@mkdir -p build/prerequisites_bad
	echo 'raise ImportError("left out by make prerequisites-bad")' > build/prerequisites_bad/pytest.py
	! PYTHONPATH=build/prerequisites_bad scripts/prerequisites.sh $(TOOL_COMMANDS) > build/prerequisites_bad/run.log
	cat build/prerequisites_bad/run.log
	grep -q "^Python module pytest: not found" build/prerequisites_bad/run.log
	@echo "prerequisites: failed on its bad input, as it must"

clean-lane:
	rm -rf $(LANE)

# ---------------------------------------------------------------- top
# The top's flow and the late change are included at the end

# ---------------------------------------------------------------- own checks and CI
include scripts/checks/checks.mk

.PHONY: ci signoff prerequisites
ci:
	python3 scripts/ci.py

# Programs and Python modules of the release run, the hand-off and our own checks
prerequisites:
	scripts/prerequisites.sh $(TOOL_COMMANDS)

# Release: every level to GDS, the late change on it, the sign-off command on the
# lane and then the top, before and after the change, at both speed grades, then
# our own checks. The release bars fail a run on any open item, and on figures more
# than 2% away from runs/signoff.csv, which whole runs with --record write beforehand.
# Each top names its lane run, so a lane runs ahead of its tops.
SIGNOFF_CORES := 10
SIGNOFF_RUN := signoff run --release -j $(SIGNOFF_CORES)
# Each run is a target of its own, so that 'make -k signoff' gives every verdict.
SIGNOFF_CONFIGS := gce_lane gce_lane_fast gce_top gce_top_fast gce_lane_eco gce_lane_fast_eco gce_top_eco gce_top_fast_eco \
        gce_lane_metal gce_lane_fast_metal gce_top_metal gce_top_fast_metal
.PHONY: $(SIGNOFF_CONFIGS:%=signoff-%)
signoff: prerequisites $(SIGNOFF_CONFIGS:%=signoff-%)
	$(MAKE) check-all
$(SIGNOFF_CONFIGS:%=signoff-%): signoff-%: prerequisites lane-final top-final eco metal
	$(SIGNOFF_RUN) signoff/$*.toml
include flow/top/top.mk
include flow/eco/eco.mk
include flow/metal/metal.mk
include flow/handoff.mk

FORCE:
