# Top flow: synthesis with the lanes as black boxes, layout to the filled database, GDS and views

.PHONY: top top-final top-synth top-pictures top-views top-routed-picture clean-top

TOP := build/top
LANE_VIEWS ?= $(LANE)/views
TOP_LANE_VIEWS := $(LANE_VIEWS)/gce_lane.lef $(LANE_VIEWS)/gce_lane_ss.lib
TOP_RTL := rtl/gce_pkg.sv rtl/gce_clock_gate.sv rtl/gce_reset_sync.sv $(sort $(wildcard rtl/gce_top*.sv))
TOP_SDC := constraints/gce_top_func.sdc constraints/gce_top_shift.sdc constraints/grades.tcl
TOP_COMMON := flow/common/platform.tcl flow/common/open.tcl flow/top/settings.tcl tools/tools.mk
TOP_STAGES := 1_floorplan 2_scan_swap 3_taps 4_power_grid 5_global_place 6_scan_stitch 7_detail_place
TOP_ROUTE_STAGES := 8_clock_tree 9_global_route 10_detail_route
TOP_LIBS := $(filter-out %/fakeram_256x64.lib %/fakeregfile_128x64.lib,$(LANE_LIBS)) $(LANE_VIEWS)/gce_lane_ss.lib

top: $(TOP)/7_detail_place.odb top-pictures
top-final: top $(TOP)/final.gds top-views top-routed-picture $(TOP)/ir_estimate.log

# Six threads for every step of the top
$(TOP)/%: THREADS := 6
TOP_ENV := PNR_THREADS=6 BUILD_DIR=$(TOP) LANE_VIEWS=$(LANE_VIEWS) PNR_HOOKS=tools/pnr_hooks.tcl

# Synthesis
top-synth: $(TOP)/synth.v
$(TOP)/synth.key: $(TOP_RTL) $(TOP_LANE_VIEWS) constraints/gce_top_func.sdc constraints/grades.tcl tools/synth.tcl tools/tools.mk FORCE
	$(content_key)

$(TOP)/synth.v: $(TOP)/synth.key
	$(call synthesize,gce_top,$(TOP_RTL),constraints/gce_top_func.sdc,$(TOP_LIBS),$(TOP)/synth)
	cp $(TOP)/synth/synth.v $@

# Layout stages, each from the one before
$(TOP)/1_floorplan.key: $(TOP)/synth.v $(TOP_LANE_VIEWS)
$(TOP)/2_scan_swap.key: $(TOP)/1_floorplan.odb
$(TOP)/3_taps.key: $(TOP)/2_scan_swap.odb
$(TOP)/4_power_grid.key: $(TOP)/3_taps.odb
$(TOP)/5_global_place.key: $(TOP)/4_power_grid.odb $(TOP_LANE_VIEWS)
$(TOP)/6_scan_stitch.key: $(TOP)/5_global_place.odb $(TOP_LANE_VIEWS)
$(TOP)/7_detail_place.key: $(TOP)/6_scan_stitch.odb $(TOP_LANE_VIEWS)

$(TOP)/8_clock_tree.key: $(TOP)/7_detail_place.odb $(TOP_LANE_VIEWS) flow/top/open_corners.tcl tools/pnr_hooks.tcl
$(TOP)/9_global_route.key: $(TOP)/8_clock_tree.odb flow/top/open_corners.tcl
$(TOP)/10_detail_route.key: $(TOP)/9_global_route.odb flow/top/open_corners.tcl
$(TOP)/11_final.key: $(TOP)/10_detail_route.odb

$(TOP_STAGES:%=$(TOP)/%.key) $(TOP_ROUTE_STAGES:%=$(TOP)/%.key) $(TOP)/11_final.key: $(TOP)/%.key: flow/top/%.tcl \
        $(TOP_COMMON) $(TOP_SDC) FORCE
	$(content_key)

.PRECIOUS: $(TOP)/%.odb $(TOP)/%.def
$(TOP)/%.odb $(TOP)/%.def: $(TOP)/%.key
	$(call pnr,flow/top/$*.tcl,$(TOP)/$*.log,$(TOP_ENV))

# The last stage writes the names that sign-off and flat timing read
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/11_final.key
	$(call pnr,flow/top/11_final.tcl,$(TOP)/11_final.log,$(TOP_ENV))

# GDS with the kit's cell layouts and the lanes' own GDS
$(TOP)/final.gds: $(TOP)/final.def flow/top/stream_gds.py $(LANE)/final.gds $(LANE_VIEWS)/gce_lane.lef
	klayout -zz -rd def=$< -rd lane_gds=$(LANE)/final.gds -rd lane_lef=$(LANE_VIEWS)/gce_lane.lef -rd out=$@ \
	    -rd top=gce_top -r flow/top/stream_gds.py > $(TOP)/stream_gds.log 2>&1 || (tail $(TOP)/stream_gds.log; exit 1)

# Hand-off views, Liberty and SPEF one session a corner
TOP_CORNERS := ss tt ff
top-views: $(TOP)/views/gce_top.lef $(TOP)/views/gce_top.sdc $(TOP)/views/gce_top_fast.sdc $(TOP)/views/gce_top_shift.sdc $(TOP)/views/gce_top.v \
        $(TOP_CORNERS:%=$(TOP)/views/gce_top_%.lib) $(TOP_CORNERS:%=$(TOP)/views/gce_top_%.spef)
$(TOP)/views/gce_top.lef $(TOP)/views/gce_top.sdc $(TOP)/views/gce_top_fast.sdc $(TOP)/views/gce_top_shift.sdc &: $(TOP)/final.odb flow/top/views.tcl \
        $(TOP_SDC)
	$(call pnr,flow/top/views.tcl,$(TOP)/views_lef.log,$(TOP_ENV) VIEW=lef)
$(TOP)/views/gce_top_%.lib $(TOP)/views/gce_top_%.spef: $(TOP)/final.odb flow/top/views.tcl flow/top/open_corners.tcl \
        $(TOP_SDC) $(LANE_VIEWS)/gce_lane_%.lib
	$(call pnr,flow/top/views.tcl,$(TOP)/views_$*.log,$(TOP_ENV) VIEW=liberty CORNER=$*)
# Static drop estimate from the feed points that sign-off is given
$(TOP)/feeds_%.csv: $(TOP)/final.def flow/top/feed_points.py
	python3 flow/top/feed_points.py $< --vsrc $* > $@
$(TOP)/ir_estimate.log: $(TOP)/final.odb flow/top/ir_estimate.tcl flow/top/open_corners.tcl $(TOP)/feeds_VDD.csv \
        $(TOP)/feeds_VSS.csv $(LANE_VIEWS)/gce_lane_tt.lib
	$(call pnr,flow/top/ir_estimate.tcl,$@.new,$(TOP_ENV))
	grep -E "^(Net|Worstcase IR drop|Percentage drop)" $@.new
	mv $@.new $@

$(TOP)/views/gce_top.v: $(TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Pictures, one a stage; the grid's is drawn with its straps
top-pictures: $(TOP_STAGES:%=$(TOP)/%.png) runs/gce_top_placed.png
$(TOP)/%.png: $(TOP)/%.def flow/top/picture.tcl $(TOP_LANE_VIEWS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ LANE_VIEWS=$(LANE_VIEWS) \
	    PICTURE_POWER=$(if $(filter 4_power_grid,$*),1,0) \
	    $(OPENROAD) -exit flow/top/picture.tcl > $(TOP)/$*_picture.log 2>&1 || (tail $(TOP)/$*_picture.log; exit 1)

runs/gce_top_placed.png: $(TOP)/7_detail_place.png
	magick $< -colors 32 $(PNG_OPTIONS) PNG8:$@

top-routed-picture: runs/gce_top_routed.png
runs/gce_top_routed.png: $(TOP)/final.def flow/top/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TOP)/routed_full.png LANE_VIEWS=$(LANE_VIEWS) \
	    $(OPENROAD) -exit flow/top/routed_picture.tcl > $(TOP)/routed_picture.log 2>&1 || (tail $(TOP)/routed_picture.log; exit 1)
	magick $(TOP)/routed_full.png -colors 64 $(PNG_OPTIONS) PNG8:$@

clean-top:
	rm -rf $(TOP)/synth $(TOP)/synth.* $(TOP)/[1-9]_* $(TOP)/1[01]_* $(TOP)/final.* $(TOP)/views $(TOP)/feeds_* $(TOP)/ir_*
