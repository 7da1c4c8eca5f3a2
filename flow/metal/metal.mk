# Metal-only change: the late change's patches and then the change's own patches in eco/metal/
# on a copy of the sources, the metal-only stage on the late change's routed lane database,
# and the top's GDS and views with the changed lane

.PHONY: metal metal-src clean-metal

METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_LANE := $(METAL)/lane
METAL_TOP := $(METAL)/top
# The late change's two patches first, then the change's own, in this order
METAL_PATCHES := $(ECO_PATCHES) eco/metal/lane_metal_rtl.patch eco/metal/lane_metal_tests.patch
METAL_LANE_RTL := $(LANE_RTL:%=$(METAL_SRC)/%)

metal-src: $(METAL_SRC)/patched

$(METAL)/%: THREADS := 6
$(METAL)/%: PNR_THREADS := 6
$(METAL)/%: export PNR_HOOKS := tools/pnr_hooks.tcl

# Sources of the changed design, with the case files made again by the patched generator
$(METAL)/src.key: $(METAL_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null | grep -v '\.hex$$') FORCE
	$(content_key)

$(METAL_SRC)/patched: $(METAL)/src.key
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_COPIED) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -d $(METAL_SRC) -p1 < $$patch || exit 1; done
	python3 $(METAL_SRC)/model/gen_cases.py > $(METAL)/gen_cases.log
	python3 -m pytest -q $(METAL_SRC)/model > $(METAL)/model_tests.log
	touch $@

clean-metal:
	rm -rf $(METAL)

# Synthesis of the changed RTL, which the equivalence check compares the layout with
$(METAL_LANE)/synth.v: $(METAL_SRC)/patched constraints/gce_lane_func.sdc constraints/grades.tcl tools/synth.tcl
	$(call synthesize,gce_lane,$(METAL_LANE_RTL),constraints/gce_lane_func.sdc,$(LANE_LIBS),$(METAL_LANE)/synth)
	cp $(METAL_LANE)/synth/synth.v $@

# Metal-only stages on the late change's routed lane
METAL_LANE_ENV := BUILD_DIR=$(METAL_LANE) METAL_START=$(ECO_LANE)/final.odb
$(METAL_LANE)/1_logic.def $(METAL_LANE)/1_logic_nets.txt $(METAL_LANE)/1_logic_instances.txt &: $(ECO_LANE)/final.odb \
        flow/metal/1_logic.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(call pnr,flow/metal/1_logic.tcl,$(METAL_LANE)/1_logic.log,$(METAL_LANE_ENV))

$(METAL_LANE)/2_route_scratch.def: $(METAL_LANE)/1_logic.def $(METAL_LANE)/1_logic_nets.txt flow/metal/2_route.tcl $(FLOW_COMMON)
	$(call pnr,flow/metal/2_route.tcl,$(METAL_LANE)/2_route.log,$(METAL_LANE_ENV))

# The changed nets' wiring back into the patched DEF, and every other net compared with the start
$(METAL_LANE)/final.def: $(METAL_LANE)/2_route_scratch.def flow/metal/def_nets.py $(ECO_LANE)/final.def
	python3 flow/metal/def_nets.py splice --patched $(METAL_LANE)/1_logic.def --scratch $< \
	    --nets $(METAL_LANE)/1_logic_nets.txt --out $@.new
	python3 flow/metal/def_nets.py compare --start $(ECO_LANE)/final.def --final $@.new --nets $(METAL_LANE)/1_logic_nets.txt
	mv $@.new $@

$(METAL_LANE)/final.odb $(METAL_LANE)/final.v &: $(METAL_LANE)/final.def flow/metal/3_final.tcl $(FLOW_COMMON)
	$(call pnr,flow/metal/3_final.tcl,$(METAL_LANE)/3_final.log,$(METAL_LANE_ENV))

$(METAL_LANE)/final.gds: $(METAL_LANE)/final.def flow/lane/stream_gds.py
	klayout -zz -rd def=$< -rd out=$@ -rd top=gce_lane -r flow/lane/stream_gds.py > $(METAL_LANE)/stream_gds.log 2>&1 \
	    || (tail $(METAL_LANE)/stream_gds.log; exit 1)

# Hand-off views of the changed lane, one session a corner
metal-lane-views: $(METAL_LANE)/views/gce_lane.lef $(METAL_LANE)/views/gce_lane_shift.sdc $(METAL_LANE)/views/gce_lane.v \
        $(LANE_CORNERS:%=$(METAL_LANE)/views/gce_lane_%.lib) $(LANE_CORNERS:%=$(METAL_LANE)/views/gce_lane_%.spef)
$(METAL_LANE)/views/gce_lane.lef $(METAL_LANE)/views/gce_lane.sdc $(METAL_LANE)/views/gce_lane_fast.sdc $(METAL_LANE)/views/gce_lane_shift.sdc &: \
        $(METAL_LANE)/final.odb flow/lane/views.tcl $(LANE_SDC)
	$(call pnr,flow/lane/views.tcl,$(METAL_LANE)/views_lef.log,BUILD_DIR=$(METAL_LANE) VIEW=lef)
$(METAL_LANE)/views/gce_lane_%.lib $(METAL_LANE)/views/gce_lane_%.spef: $(METAL_LANE)/final.odb flow/lane/views.tcl \
        flow/lane/open_corners.tcl $(LANE_SDC)
	$(call pnr,flow/lane/views.tcl,$(METAL_LANE)/views_$*.log,BUILD_DIR=$(METAL_LANE) VIEW=liberty CORNER=$*)
$(METAL_LANE)/views/gce_lane.v: $(METAL_LANE)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Slack at count_bin, the flag registers and the chunk buffer's write data, before and after
# the change, at both grades, at SS and FF. The stage fails on any negative slack after it.
METAL_SLACKS := $(foreach grade,standard fast,$(foreach corner,ss ff,$(grade)_$(corner)))
metal-slack: $(METAL_SLACKS:%=$(METAL_LANE)/slack/before_%.txt) $(METAL_SLACKS:%=$(METAL_LANE)/slack/after_%.txt) \
        $(METAL_LANE)/slack/summary.txt
$(METAL_LANE)/slack/before_%.txt: $(ECO_LANE)/final.odb $(ECO_LANE)/views/gce_lane_ss.spef $(ECO_LANE)/views/gce_lane_ff.spef \
        $(METAL_LANE)/1_logic_nets.txt flow/metal/slack.tcl $(LANE_SDC)
	@mkdir -p $(@D)
	$(call pnr,flow/metal/slack.tcl,$(METAL_LANE)/slack/before_$*.log,SLACK_DB=$(ECO_LANE)/final.odb \
	    SLACK_SPEF=$(ECO_LANE)/views/gce_lane_$(lastword $(subst _, ,$*)).spef CORNER=$(lastword $(subst _, ,$*)) \
	    SLACK_GRADE=$(firstword $(subst _, ,$*)) SLACK_NETS=$(METAL_LANE)/1_logic_nets.txt SLACK_OUT=$@)
$(METAL_LANE)/slack/after_%.txt: $(METAL_LANE)/final.odb $(METAL_LANE)/views/gce_lane_ss.spef $(METAL_LANE)/views/gce_lane_ff.spef \
        $(METAL_LANE)/1_logic_nets.txt flow/metal/slack.tcl $(LANE_SDC)
	@mkdir -p $(@D)
	$(call pnr,flow/metal/slack.tcl,$(METAL_LANE)/slack/after_$*.log,SLACK_DB=$(METAL_LANE)/final.odb \
	    SLACK_SPEF=$(METAL_LANE)/views/gce_lane_$(lastword $(subst _, ,$*)).spef CORNER=$(lastword $(subst _, ,$*)) \
	    SLACK_GRADE=$(firstword $(subst _, ,$*)) SLACK_NETS=$(METAL_LANE)/1_logic_nets.txt SLACK_OUT=$@)
$(METAL_LANE)/slack/summary.txt: $(METAL_SLACKS:%=$(METAL_LANE)/slack/before_%.txt) $(METAL_SLACKS:%=$(METAL_LANE)/slack/after_%.txt) \
        flow/metal/slack_table.py
	python3 flow/metal/slack_table.py --folder $(METAL_LANE)/slack $(METAL_SLACKS:%=--run %) > $@.new
	mv $@.new $@

# The top's layout does not change: its database is the frozen one, and its
# GDS and timing views take the changed lane
$(METAL_TOP)/final.odb $(METAL_TOP)/final.def $(METAL_TOP)/final.v &: $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v
	@mkdir -p $(@D)
	cp $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(METAL_TOP)/

$(METAL_TOP)/final.gds: $(METAL_TOP)/final.def flow/top/stream_gds.py $(METAL_LANE)/final.gds $(METAL_LANE)/views/gce_lane.lef
	klayout -zz -rd def=$< -rd lane_gds=$(METAL_LANE)/final.gds -rd lane_lef=$(METAL_LANE)/views/gce_lane.lef -rd out=$@ \
	    -rd top=gce_top -r flow/top/stream_gds.py > $(METAL_TOP)/stream_gds.log 2>&1 || (tail $(METAL_TOP)/stream_gds.log; exit 1)

METAL_TOP_ENV := PNR_THREADS=6 BUILD_DIR=$(METAL_TOP) LANE_VIEWS=$(METAL_LANE)/views PNR_HOOKS=tools/pnr_hooks.tcl
metal-top-views: $(TOP_CORNERS:%=$(METAL_TOP)/views/gce_top_%.lib) $(TOP_CORNERS:%=$(METAL_TOP)/views/gce_top_%.spef)
$(METAL_TOP)/views/gce_top_%.lib $(METAL_TOP)/views/gce_top_%.spef: $(METAL_TOP)/final.odb flow/top/views.tcl \
        flow/top/open_corners.tcl $(TOP_SDC) $(METAL_LANE)/views/gce_lane_%.lib
	$(call pnr,flow/top/views.tcl,$(METAL_TOP)/views_$*.log,$(METAL_TOP_ENV) VIEW=liberty CORNER=$*)

.PHONY: metal-lane metal-lane-views metal-slack metal-top metal-top-views
metal: metal-lane metal-top
metal-lane: $(METAL_LANE)/synth.v $(METAL_LANE)/final.gds metal-lane-views metal-slack
metal-top: $(METAL_TOP)/final.gds metal-top-views
# The prerequisites are checked before the first stage of each part
$(METAL)/src.key $(METAL_LANE)/1_logic.def: | prerequisites

# The change's record in runs/, written from the stage's own lists
.PHONY: metal-record
metal-record: $(METAL_LANE)/final.def flow/metal/record.py $(METAL_LANE)/slack/summary.txt $(METAL_LANE)/slack/taps.txt
	python3 flow/metal/record.py --instances $(METAL_LANE)/1_logic_instances.txt --nets $(METAL_LANE)/1_logic_nets.txt \
	    --start $(ECO_LANE)/final.def --final $(METAL_LANE)/final.def --out runs/lane_metal_instances.txt
	{ echo "# Copied by 'make metal-record' from build/metal/lane/slack/summary.txt and taps.txt"; echo; \
	  cat $(METAL_LANE)/slack/summary.txt; echo; cat $(METAL_LANE)/slack/taps.txt; } > runs/lane_metal_slack.txt

# The tapped and rewired nets, before and after, for the record
metal-slack: $(METAL_LANE)/slack/taps.txt
$(METAL_LANE)/slack/taps.txt: $(METAL_LANE)/slack/before_fast_ss.txt $(METAL_LANE)/slack/after_fast_ss.txt \
        $(METAL_LANE)/slack/before_fast_ff.txt $(METAL_LANE)/slack/after_fast_ff.txt flow/metal/tap_table.py
	python3 flow/metal/tap_table.py --nets $(METAL_LANE)/1_logic_nets.txt --start-def $(ECO_LANE)/final.def \
	    --final-def $(METAL_LANE)/final.def --start-spef $(ECO_LANE)/views/gce_lane_ss.spef \
	    --final-spef $(METAL_LANE)/views/gce_lane_ss.spef --setup-before $(METAL_LANE)/slack/before_fast_ss.txt \
	    --setup-after $(METAL_LANE)/slack/after_fast_ss.txt --hold-before $(METAL_LANE)/slack/before_fast_ff.txt \
	    --hold-after $(METAL_LANE)/slack/after_fast_ff.txt > $@.new
	mv $@.new $@

# The final stage's check of the clock trunks' spacing, seen to fail on the changed nets as the
# router lays them alone, without the trunks' rule and obstructions
.PHONY: metal-trunk-spacing-bad
METAL_BAD := $(METAL)/lane_plain
metal-trunk-spacing-bad: THREADS := 6
metal-trunk-spacing-bad: PNR_THREADS := 6
metal-trunk-spacing-bad: $(METAL_LANE)/1_logic.def $(METAL_LANE)/1_logic_nets.txt
	@mkdir -p $(METAL_BAD)
	cp $(METAL_LANE)/1_logic.def $(METAL_LANE)/1_logic_nets.txt $(METAL_BAD)/
	$(call pnr,flow/metal/2_route.tcl,$(METAL_BAD)/2_route.log,BUILD_DIR=$(METAL_BAD) METAL_PLAIN_ROUTE=1)
	python3 flow/metal/def_nets.py splice --patched $(METAL_BAD)/1_logic.def --scratch $(METAL_BAD)/2_route_scratch.def \
	    --nets $(METAL_BAD)/1_logic_nets.txt --out $(METAL_BAD)/final.def
	! $(call pnr_run,flow/metal/3_final.tcl,$(METAL_BAD)/3_final.log,BUILD_DIR=$(METAL_BAD))
	grep -E "metal final: [1-9][0-9]* changed-net shapes break" $(METAL_BAD)/3_final.log
	@echo "trunk spacing: failed on its bad input, as it must"

# Picture of the changed lane with only the changed nets' wiring drawn
metal-lane: runs/gce_lane_metal_routed.png
runs/gce_lane_metal_routed.png: $(METAL_LANE)/final.def $(METAL_LANE)/1_logic_nets.txt flow/metal/def_nets.py flow/lane/picture.tcl
	python3 flow/metal/def_nets.py picture --final $< --nets $(METAL_LANE)/1_logic_nets.txt --out $(METAL_LANE)/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_LANE)/picture.def PICTURE_PNG=$(METAL_LANE)/routed_full.png \
	    $(OPENROAD) -exit flow/lane/picture.tcl > $(METAL_LANE)/routed_picture.log 2>&1 || (tail $(METAL_LANE)/routed_picture.log; exit 1)
	magick $(METAL_LANE)/routed_full.png -colors 64 $(PNG_OPTIONS) PNG8:$@
