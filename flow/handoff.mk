# Hand-off to chip integration: the views of both levels, before and after the late change and
# after the metal-only change

.PHONY: handoff handoff-frozen handoff-eco handoff-metal clean-handoff handoff-bad

HANDOFF := build/handoff
LANE_SET := $(HANDOFF)/lane
TOP_SET := $(HANDOFF)/top
ECO_LANE_SET := $(HANDOFF)/lane_eco
ECO_TOP_SET := $(HANDOFF)/top_eco
METAL_LANE_SET := $(HANDOFF)/lane_metal
METAL_TOP_SET := $(HANDOFF)/top_metal

handoff: $(HANDOFF)/MANIFEST.txt
handoff-frozen: $(LANE_SET)/MANIFEST.txt $(TOP_SET)/MANIFEST.txt
handoff-eco: $(ECO_LANE_SET)/MANIFEST.txt $(ECO_TOP_SET)/MANIFEST.txt
handoff-metal: $(METAL_LANE_SET)/MANIFEST.txt $(METAL_TOP_SET)/MANIFEST.txt

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

define pin_order
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< > $@
endef

# Flat timing reports
# The flat timing check writes its reports outside make, so they are found by mode and corner.
# A mode or corner without a report, or a report older than the netlists it timed, stops the hand-off.
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
flat_patterns = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(1)/$(mode)_$(corner)*.rpt))

# $(call gather_flat_reports,report folder,destination folder,check target,netlists)
define gather_flat_reports
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    ls $(1)/$${mode}_$${corner}*.rpt > /dev/null 2>&1 || \
	        { echo "handoff: no $$mode $$corner report in $(1), run make $(3)"; exit 1; }; \
	done; done
	@stale=$$(find $(1) -maxdepth 1 -name '*.rpt' \( $(foreach netlist,$(4),! -newer $(netlist) -o) -false \)); \
	if [ -n "$$stale" ]; then echo "handoff: reports in $(1) are older than $(4), run make $(3)"; exit 1; fi
	rm -rf $(2)
	mkdir -p $(2)
	cp $(call flat_patterns,$(1)) $(2)/
endef

# Lane
LANE_VIEW_NAMES := gce_lane.lef gce_lane.v gce_lane_shift.sdc $(LANE_CORNERS:%=gce_lane_%.lib) \
    $(LANE_CORNERS:%=gce_lane_%.spef)
LANE_SET_FILES := $(LANE_VIEW_NAMES:%=$(LANE_SET)/%) $(LANE_SET)/gce_lane.gds $(LANE_SET)/gce_lane_func.sdc \
    $(LANE_SET)/gce_lane_func_fast.sdc $(LANE_SET)/gce_lane_pins.csv $(LANE_SET)/gce_lane.def $(LANE_SET)/gce_lane.odb

$(LANE_VIEW_NAMES:%=$(LANE_SET)/%): $(LANE_SET)/%: $(LANE)/views/%
	$(copy_view)
$(LANE_SET)/gce_lane.gds: $(LANE)/final.gds
	$(copy_view)
$(LANE_SET)/gce_lane.def: $(LANE)/final.def
	$(copy_view)
$(LANE_SET)/gce_lane.odb: $(LANE)/final.odb
	$(copy_view)
$(LANE_SET)/gce_lane_func.sdc: $(LANE)/views/gce_lane.sdc
	$(copy_view)
$(LANE_SET)/gce_lane_func_fast.sdc: $(LANE)/views/gce_lane_fast.sdc
	$(copy_view)
$(LANE_SET)/gce_lane_pins.csv: $(LANE)/final.def scripts/pin_order.py
	$(pin_order)

$(LANE_SET)/MANIFEST.txt: $(LANE_SET_FILES) scripts/manifest.py
	python3 scripts/manifest.py $@ $(LANE_SET_FILES)

# Top, with the flat timing of the top and its eight lanes
TOP_VIEW_NAMES := gce_top.lef gce_top.v gce_top_shift.sdc $(TOP_CORNERS:%=gce_top_%.lib) \
    $(TOP_CORNERS:%=gce_top_%.spef)
TOP_SET_FILES := $(TOP_VIEW_NAMES:%=$(TOP_SET)/%) $(TOP_SET)/gce_top.gds $(TOP_SET)/gce_top_func.sdc \
    $(TOP_SET)/gce_top_func_fast.sdc $(TOP_SET)/gce_top_pins.csv $(TOP_SET)/gce_top.def $(TOP_SET)/gce_top.odb

$(TOP_VIEW_NAMES:%=$(TOP_SET)/%): $(TOP_SET)/%: $(TOP)/views/%
	$(copy_view)
$(TOP_SET)/gce_top.gds: $(TOP)/final.gds
	$(copy_view)
$(TOP_SET)/gce_top.def: $(TOP)/final.def
	$(copy_view)
$(TOP_SET)/gce_top.odb: $(TOP)/final.odb
	$(copy_view)
$(TOP_SET)/gce_top_func.sdc: $(TOP)/views/gce_top.sdc
	$(copy_view)
$(TOP_SET)/gce_top_func_fast.sdc: $(TOP)/views/gce_top_fast.sdc
	$(copy_view)
$(TOP_SET)/gce_top_pins.csv: $(TOP)/final.def scripts/pin_order.py
	$(pin_order)

$(TOP_SET)/MANIFEST.txt: $(TOP_SET_FILES) $(TOP)/final.v $(LANE)/final.v $(wildcard $(CHECKS)/flat_standard/*.rpt) \
        $(wildcard $(CHECKS)/flat_fast/*.rpt) scripts/manifest.py
	$(call gather_flat_reports,$(CHECKS)/flat_standard,$(TOP_SET)/timing/standard,check-flat-timing-standard,$(TOP)/final.v $(LANE)/final.v)
	$(call gather_flat_reports,$(CHECKS)/flat_fast,$(TOP_SET)/timing/fast,check-flat-timing-fast,$(TOP)/final.v $(LANE)/final.v)
	python3 scripts/manifest.py $@ $(TOP_SET_FILES) $(TOP_SET)/timing/*/*.rpt

# Lane after the change
ECO_LANE_SET_FILES := $(LANE_VIEW_NAMES:%=$(ECO_LANE_SET)/%) $(ECO_LANE_SET)/gce_lane.gds \
    $(ECO_LANE_SET)/gce_lane_func.sdc $(ECO_LANE_SET)/gce_lane_func_fast.sdc $(ECO_LANE_SET)/gce_lane_pins.csv $(ECO_LANE_SET)/gce_lane.def \
    $(ECO_LANE_SET)/gce_lane.odb

$(LANE_VIEW_NAMES:%=$(ECO_LANE_SET)/%): $(ECO_LANE_SET)/%: $(ECO_LANE)/views/%
	$(copy_view)
$(ECO_LANE_SET)/gce_lane.gds: $(ECO_LANE)/final.gds
	$(copy_view)
$(ECO_LANE_SET)/gce_lane.def: $(ECO_LANE)/final.def
	$(copy_view)
$(ECO_LANE_SET)/gce_lane.odb: $(ECO_LANE)/final.odb
	$(copy_view)
$(ECO_LANE_SET)/gce_lane_func.sdc: $(ECO_LANE)/views/gce_lane.sdc
	$(copy_view)
$(ECO_LANE_SET)/gce_lane_func_fast.sdc: $(ECO_LANE)/views/gce_lane_fast.sdc
	$(copy_view)
$(ECO_LANE_SET)/gce_lane_pins.csv: $(ECO_LANE)/final.def scripts/pin_order.py
	$(pin_order)

$(ECO_LANE_SET)/MANIFEST.txt: $(ECO_LANE_SET_FILES) scripts/manifest.py
	python3 scripts/manifest.py $@ $(ECO_LANE_SET_FILES)

# Top after the change
# Its layout is the frozen one, so the LEF and both SDCs are the frozen top's, and the
# netlist is the copy that the late change's flow takes of it.
ECO_TOP_TIMED_NAMES := $(TOP_CORNERS:%=gce_top_%.lib) $(TOP_CORNERS:%=gce_top_%.spef)
ECO_TOP_FROZEN_NAMES := gce_top.lef gce_top_shift.sdc
ECO_TOP_SET_FILES := $(ECO_TOP_TIMED_NAMES:%=$(ECO_TOP_SET)/%) $(ECO_TOP_FROZEN_NAMES:%=$(ECO_TOP_SET)/%) \
    $(ECO_TOP_SET)/gce_top.v $(ECO_TOP_SET)/gce_top.gds $(ECO_TOP_SET)/gce_top_func.sdc $(ECO_TOP_SET)/gce_top_func_fast.sdc \
    $(ECO_TOP_SET)/gce_top_pins.csv \
    $(ECO_TOP_SET)/gce_top.def $(ECO_TOP_SET)/gce_top.odb

$(ECO_TOP_TIMED_NAMES:%=$(ECO_TOP_SET)/%): $(ECO_TOP_SET)/%: $(ECO_TOP)/views/%
	$(copy_view)
$(ECO_TOP_FROZEN_NAMES:%=$(ECO_TOP_SET)/%): $(ECO_TOP_SET)/%: $(TOP)/views/%
	$(copy_view)
$(ECO_TOP_SET)/gce_top_func.sdc: $(TOP)/views/gce_top.sdc
	$(copy_view)
$(ECO_TOP_SET)/gce_top_func_fast.sdc: $(TOP)/views/gce_top_fast.sdc
	$(copy_view)
$(ECO_TOP_SET)/gce_top.v: $(ECO_TOP)/final.v
	$(copy_view)
$(ECO_TOP_SET)/gce_top.gds: $(ECO_TOP)/final.gds
	$(copy_view)
$(ECO_TOP_SET)/gce_top.def: $(ECO_TOP)/final.def
	$(copy_view)
$(ECO_TOP_SET)/gce_top.odb: $(ECO_TOP)/final.odb
	$(copy_view)
$(ECO_TOP_SET)/gce_top_pins.csv: $(ECO_TOP)/final.def scripts/pin_order.py
	$(pin_order)

$(ECO_TOP_SET)/MANIFEST.txt: $(ECO_TOP_SET_FILES) $(ECO_TOP)/final.v $(ECO_LANE)/final.v \
        $(wildcard $(CHECKS)/flat_eco_standard/*.rpt) $(wildcard $(CHECKS)/flat_eco_fast/*.rpt) scripts/manifest.py
	$(call gather_flat_reports,$(CHECKS)/flat_eco_standard,$(ECO_TOP_SET)/timing/standard,check-flat-timing-eco-standard,$(ECO_TOP)/final.v $(ECO_LANE)/final.v)
	$(call gather_flat_reports,$(CHECKS)/flat_eco_fast,$(ECO_TOP_SET)/timing/fast,check-flat-timing-eco-fast,$(ECO_TOP)/final.v $(ECO_LANE)/final.v)
	python3 scripts/manifest.py $@ $(ECO_TOP_SET_FILES) $(ECO_TOP_SET)/timing/*/*.rpt

# Lane after the metal-only change
METAL_LANE_SET_FILES := $(LANE_VIEW_NAMES:%=$(METAL_LANE_SET)/%) $(METAL_LANE_SET)/gce_lane.gds \
    $(METAL_LANE_SET)/gce_lane_func.sdc $(METAL_LANE_SET)/gce_lane_func_fast.sdc $(METAL_LANE_SET)/gce_lane_pins.csv $(METAL_LANE_SET)/gce_lane.def \
    $(METAL_LANE_SET)/gce_lane.odb

$(LANE_VIEW_NAMES:%=$(METAL_LANE_SET)/%): $(METAL_LANE_SET)/%: $(METAL_LANE)/views/%
	$(copy_view)
$(METAL_LANE_SET)/gce_lane.gds: $(METAL_LANE)/final.gds
	$(copy_view)
$(METAL_LANE_SET)/gce_lane.def: $(METAL_LANE)/final.def
	$(copy_view)
$(METAL_LANE_SET)/gce_lane.odb: $(METAL_LANE)/final.odb
	$(copy_view)
$(METAL_LANE_SET)/gce_lane_func.sdc: $(METAL_LANE)/views/gce_lane.sdc
	$(copy_view)
$(METAL_LANE_SET)/gce_lane_func_fast.sdc: $(METAL_LANE)/views/gce_lane_fast.sdc
	$(copy_view)
$(METAL_LANE_SET)/gce_lane_pins.csv: $(METAL_LANE)/final.def scripts/pin_order.py
	$(pin_order)

$(METAL_LANE_SET)/MANIFEST.txt: $(METAL_LANE_SET_FILES) scripts/manifest.py
	python3 scripts/manifest.py $@ $(METAL_LANE_SET_FILES)

# Top after the metal-only change
# Its layout is the frozen one, so the LEF and both SDCs are the frozen top's, and the
# netlist is the copy that the metal-only change's flow takes of it.
METAL_TOP_TIMED_NAMES := $(TOP_CORNERS:%=gce_top_%.lib) $(TOP_CORNERS:%=gce_top_%.spef)
METAL_TOP_FROZEN_NAMES := gce_top.lef gce_top_shift.sdc
METAL_TOP_SET_FILES := $(METAL_TOP_TIMED_NAMES:%=$(METAL_TOP_SET)/%) $(METAL_TOP_FROZEN_NAMES:%=$(METAL_TOP_SET)/%) \
    $(METAL_TOP_SET)/gce_top.v $(METAL_TOP_SET)/gce_top.gds $(METAL_TOP_SET)/gce_top_func.sdc $(METAL_TOP_SET)/gce_top_func_fast.sdc \
    $(METAL_TOP_SET)/gce_top_pins.csv \
    $(METAL_TOP_SET)/gce_top.def $(METAL_TOP_SET)/gce_top.odb

$(METAL_TOP_TIMED_NAMES:%=$(METAL_TOP_SET)/%): $(METAL_TOP_SET)/%: $(METAL_TOP)/views/%
	$(copy_view)
$(METAL_TOP_FROZEN_NAMES:%=$(METAL_TOP_SET)/%): $(METAL_TOP_SET)/%: $(TOP)/views/%
	$(copy_view)
$(METAL_TOP_SET)/gce_top_func.sdc: $(TOP)/views/gce_top.sdc
	$(copy_view)
$(METAL_TOP_SET)/gce_top_func_fast.sdc: $(TOP)/views/gce_top_fast.sdc
	$(copy_view)
$(METAL_TOP_SET)/gce_top.v: $(METAL_TOP)/final.v
	$(copy_view)
$(METAL_TOP_SET)/gce_top.gds: $(METAL_TOP)/final.gds
	$(copy_view)
$(METAL_TOP_SET)/gce_top.def: $(METAL_TOP)/final.def
	$(copy_view)
$(METAL_TOP_SET)/gce_top.odb: $(METAL_TOP)/final.odb
	$(copy_view)
$(METAL_TOP_SET)/gce_top_pins.csv: $(METAL_TOP)/final.def scripts/pin_order.py
	$(pin_order)

$(METAL_TOP_SET)/MANIFEST.txt: $(METAL_TOP_SET_FILES) $(METAL_TOP)/final.v $(METAL_LANE)/final.v \
        $(wildcard $(CHECKS)/flat_metal_standard/*.rpt) $(wildcard $(CHECKS)/flat_metal_fast/*.rpt) scripts/manifest.py
	$(call gather_flat_reports,$(CHECKS)/flat_metal_standard,$(METAL_TOP_SET)/timing/standard,check-flat-timing-metal-standard,$(METAL_TOP)/final.v $(METAL_LANE)/final.v)
	$(call gather_flat_reports,$(CHECKS)/flat_metal_fast,$(METAL_TOP_SET)/timing/fast,check-flat-timing-metal-fast,$(METAL_TOP)/final.v $(METAL_LANE)/final.v)
	python3 scripts/manifest.py $@ $(METAL_TOP_SET_FILES) $(METAL_TOP_SET)/timing/*/*.rpt

# Every file of the six sets, their own manifests included
$(HANDOFF)/MANIFEST.txt: $(LANE_SET)/MANIFEST.txt $(TOP_SET)/MANIFEST.txt $(ECO_LANE_SET)/MANIFEST.txt \
        $(ECO_TOP_SET)/MANIFEST.txt $(METAL_LANE_SET)/MANIFEST.txt $(METAL_TOP_SET)/MANIFEST.txt
	python3 scripts/manifest.py $@ $(LANE_SET_FILES) $(TOP_SET_FILES) $(TOP_SET)/timing/*/*.rpt $(ECO_LANE_SET_FILES) \
	    $(ECO_TOP_SET_FILES) $(ECO_TOP_SET)/timing/*/*.rpt $(METAL_LANE_SET_FILES) $(METAL_TOP_SET_FILES) \
	    $(METAL_TOP_SET)/timing/*/*.rpt $^

clean-handoff:
	rm -rf $(HANDOFF)

# The pin list stops on a DEF line that it does not understand
.PHONY: handoff-bad
handoff-bad:
	@mkdir -p $(dir $(HANDOFF))
	! python3 scripts/pin_order.py tests/cases/pin_order_bad.def > /dev/null 2> $(HANDOFF)-bad.log
	grep -q "line not understood" $(HANDOFF)-bad.log
	@echo "pin order: failed on its bad input, as it must"
