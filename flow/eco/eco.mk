# Late change: the patches in eco/ on a copy of the sources, the ECO scripts on
# the frozen lane database, and the top's GDS and views with the changed lane

.PHONY: eco eco-src eco-lane eco-lane-views eco-top eco-top-views clean-eco

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_LANE := $(ECO)/lane
ECO_TOP := $(ECO)/top
# The late change's own two patches, named, so that no other patch enters its sources
ECO_PATCHES := eco/lane_nonfinite_rtl.patch eco/lane_nonfinite_tests.patch
ECO_COPIED := rtl sim tb model tests
ECO_LANE_RTL := $(LANE_RTL:%=$(ECO_SRC)/%)

eco: eco-lane eco-top
# The prerequisites are checked before the first stage of each part
$(ECO)/src.key $(ECO_LANE)/0_margin.txt $(ECO_LANE)/1_logic.odb: | prerequisites
eco-src: $(ECO_SRC)/patched
eco-lane: $(ECO_LANE)/0_margin.txt $(ECO_LANE)/synth.v $(ECO_LANE)/final.gds eco-lane-views
eco-top: $(ECO_TOP)/final.gds eco-top-views

$(ECO)/%: THREADS := 6
$(ECO)/%: PNR_THREADS := 6
$(ECO)/%: export PNR_HOOKS := tools/pnr_hooks.tcl

# Sources of the changed design, with the case files made again by the patched generator
$(ECO)/src.key: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null | grep -v '\.hex$$') FORCE
	$(content_key)

$(ECO_SRC)/patched: $(ECO)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO)/gen_cases.log
	python3 -m pytest -q $(ECO_SRC)/model > $(ECO)/model_tests.log
	touch $@

# Synthesis of the changed RTL, which the equivalence check compares the layout with
$(ECO_LANE)/synth.v: $(ECO_SRC)/patched constraints/gce_lane_func.sdc constraints/grades.tcl tools/synth.tcl
	$(call synthesize,gce_lane,$(ECO_LANE_RTL),constraints/gce_lane_func.sdc,$(LANE_LIBS),$(ECO_LANE)/synth)
	cp $(ECO_LANE)/synth/synth.v $@

# ECO stages on the frozen lane, after the slack that the frozen lane leaves them
ECO_LANE_ENV := BUILD_DIR=$(ECO_LANE) ECO_START=$(LANE)/final.odb
$(ECO_LANE)/0_margin.txt: $(LANE)/final.odb $(LANE)/views/gce_lane_ss.spef flow/eco/0_margin.tcl $(FLOW_COMMON) \
        flow/lane/open_corners.tcl $(LANE_SDC)
	@mkdir -p $(@D)
	$(call pnr,flow/eco/0_margin.tcl,$(ECO_LANE)/0_margin.log,$(ECO_LANE_ENV) ECO_SPEF=$(LANE)/views/gce_lane_ss.spef)

$(ECO_LANE)/1_logic.odb: $(LANE)/final.odb flow/eco/1_logic.tcl $(FLOW_COMMON) flow/lane/open_corners.tcl
	@mkdir -p $(@D)
	$(call pnr,flow/eco/1_logic.tcl,$(ECO_LANE)/1_logic.log,$(ECO_LANE_ENV))

$(ECO_LANE)/final.odb $(ECO_LANE)/final.def $(ECO_LANE)/final.v &: $(ECO_LANE)/1_logic.odb flow/eco/2_route.tcl \
        $(FLOW_COMMON) flow/lane/open_corners.tcl $(LANE_SDC)
	$(call pnr,flow/eco/2_route.tcl,$(ECO_LANE)/2_route.log,$(ECO_LANE_ENV))

$(ECO_LANE)/final.gds: $(ECO_LANE)/final.def flow/lane/stream_gds.py
	klayout -zz -rd def=$< -rd out=$@ -rd top=gce_lane -r flow/lane/stream_gds.py > $(ECO_LANE)/stream_gds.log 2>&1 \
	    || (tail $(ECO_LANE)/stream_gds.log; exit 1)

# Hand-off views of the changed lane, one session a corner
eco-lane-views: $(ECO_LANE)/views/gce_lane.lef $(ECO_LANE)/views/gce_lane_shift.sdc $(ECO_LANE)/views/gce_lane.v \
        $(LANE_CORNERS:%=$(ECO_LANE)/views/gce_lane_%.lib) $(LANE_CORNERS:%=$(ECO_LANE)/views/gce_lane_%.spef)
$(ECO_LANE)/views/gce_lane.lef $(ECO_LANE)/views/gce_lane.sdc $(ECO_LANE)/views/gce_lane_fast.sdc $(ECO_LANE)/views/gce_lane_shift.sdc &: \
        $(ECO_LANE)/final.odb flow/lane/views.tcl $(LANE_SDC)
	$(call pnr,flow/lane/views.tcl,$(ECO_LANE)/views_lef.log,BUILD_DIR=$(ECO_LANE) VIEW=lef)
$(ECO_LANE)/views/gce_lane_%.lib $(ECO_LANE)/views/gce_lane_%.spef: $(ECO_LANE)/final.odb flow/lane/views.tcl \
        flow/lane/open_corners.tcl $(LANE_SDC)
	$(call pnr,flow/lane/views.tcl,$(ECO_LANE)/views_$*.log,BUILD_DIR=$(ECO_LANE) VIEW=liberty CORNER=$*)
$(ECO_LANE)/views/gce_lane.v: $(ECO_LANE)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The top's layout does not change: its database is the frozen one, and its
# GDS and timing views take the changed lane
$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v &: $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v
	@mkdir -p $(@D)
	cp $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(ECO_TOP)/

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/top/stream_gds.py $(ECO_LANE)/final.gds $(ECO_LANE)/views/gce_lane.lef
	klayout -zz -rd def=$< -rd lane_gds=$(ECO_LANE)/final.gds -rd lane_lef=$(ECO_LANE)/views/gce_lane.lef -rd out=$@ \
	    -rd top=gce_top -r flow/top/stream_gds.py > $(ECO_TOP)/stream_gds.log 2>&1 || (tail $(ECO_TOP)/stream_gds.log; exit 1)

ECO_TOP_ENV := PNR_THREADS=6 BUILD_DIR=$(ECO_TOP) LANE_VIEWS=$(ECO_LANE)/views PNR_HOOKS=tools/pnr_hooks.tcl
eco-top-views: $(TOP_CORNERS:%=$(ECO_TOP)/views/gce_top_%.lib) $(TOP_CORNERS:%=$(ECO_TOP)/views/gce_top_%.spef)
$(ECO_TOP)/views/gce_top_%.lib $(ECO_TOP)/views/gce_top_%.spef: $(ECO_TOP)/final.odb flow/top/views.tcl \
        flow/top/open_corners.tcl $(TOP_SDC) $(ECO_LANE)/views/gce_lane_%.lib
	$(call pnr,flow/top/views.tcl,$(ECO_TOP)/views_$*.log,$(ECO_TOP_ENV) VIEW=liberty CORNER=$*)

clean-eco:
	rm -rf $(ECO)

# The change's record in runs/, written from the ECO's own lists
.PHONY: eco-record
eco-record: $(ECO_LANE)/final.def
	{ echo "# Generated by 'make eco-record' from $(ECO_LANE)/2_route_instances.txt and 1_logic_instances.txt"; \
	  echo "# Cells added to gce_lane by the late change: name, master, x and y in um"; \
	  cat $(ECO_LANE)/2_route_instances.txt; \
	  echo; \
	  echo "# Inputs that the change connects: a frozen register's D, or a scan input with its driver and net"; \
	  grep '^changed ' $(ECO_LANE)/1_logic_instances.txt | sed 's/^changed //'; } > runs/lane_eco_instances.txt
