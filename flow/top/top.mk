# Top flow: synthesis with the lanes as black boxes, then floorplan through detailed placement

.PHONY: top top-synth top-pictures clean-top

TOP := build/top
LANE_VIEWS ?= $(LANE)/views
TOP_LANE_VIEWS := $(LANE_VIEWS)/gce_lane.lef $(LANE_VIEWS)/gce_lane_ss.lib
TOP_RTL := rtl/gce_pkg.sv rtl/gce_clock_gate.sv rtl/gce_reset_sync.sv $(sort $(wildcard rtl/gce_top*.sv))
TOP_SDC := constraints/gce_top_func.sdc constraints/gce_top_shift.sdc
TOP_COMMON := flow/common/platform.tcl flow/common/open.tcl flow/top/settings.tcl tools/tools.mk
TOP_STAGES := 1_floorplan 2_scan_swap 3_taps 4_power_grid 5_global_place 6_scan_stitch 7_detail_place
TOP_LIBS := $(filter-out %/fakeram_256x64.lib %/fakeregfile_128x64.lib,$(LANE_LIBS)) $(LANE_VIEWS)/gce_lane_ss.lib

top: $(TOP)/7_detail_place.odb top-pictures

# Four threads for every step of the top
$(TOP)/%: THREADS := 4
TOP_ENV := PNR_THREADS=4 BUILD_DIR=$(TOP) LANE_VIEWS=$(LANE_VIEWS)

# Synthesis
top-synth: $(TOP)/synth.v
$(TOP)/synth.key: $(TOP_RTL) $(TOP_LANE_VIEWS) constraints/gce_top_func.sdc tools/synth.tcl tools/tools.mk FORCE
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

$(TOP_STAGES:%=$(TOP)/%.key): $(TOP)/%.key: flow/top/%.tcl $(TOP_COMMON) $(TOP_SDC) FORCE
	$(content_key)

.PRECIOUS: $(TOP)/%.odb $(TOP)/%.def
$(TOP)/%.odb $(TOP)/%.def: $(TOP)/%.key
	$(call pnr,flow/top/$*.tcl,$(TOP)/$*.log,$(TOP_ENV))

# Pictures, one a stage; the grid's is drawn with its straps
top-pictures: $(TOP_STAGES:%=$(TOP)/%.png) runs/gce_top_placed.png
$(TOP)/%.png: $(TOP)/%.def flow/top/picture.tcl $(TOP_LANE_VIEWS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ LANE_VIEWS=$(LANE_VIEWS) \
	    PICTURE_POWER=$(if $(filter 4_power_grid,$*),1,0) \
	    $(OPENROAD) -exit flow/top/picture.tcl > $(TOP)/$*_picture.log 2>&1 || (tail $(TOP)/$*_picture.log; exit 1)

runs/gce_top_placed.png: $(TOP)/7_detail_place.png
	magick $< -colors 32 PNG8:$@

clean-top:
	rm -rf $(TOP)/synth $(TOP)/synth.* $(TOP)/[1-7]_*
