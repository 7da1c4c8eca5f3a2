# Checks of our own beside sign-off

include tools/sim.mk

CHECKS := build/checks
CHECK_SCRIPTS := scripts/checks
CHECK_CASES := tests/cases/checks
CHECK_JOBS := 3
CHECK_SIM := --simulator '$(SIM_COMMAND)'
CHECK_TIMER := sta -no_splash -exit

# Inputs, newest first where a later stage replaces an earlier one
LANE_NETLISTS := build/lane/final.v build/lane/6_scan_stitch.v
TOP_NETLISTS := build/top/final.v build/top/6_scan_stitch.v
TOP_PLACED := build/top/final.def build/top/7_detail_place.def

# Commands
CHECK_reset-x := python3 $(CHECK_SCRIPTS)/reset_x.py $(CHECK_SIM) --out $(CHECKS)/reset_x

CHECK_scan-shift := python3 $(CHECK_SCRIPTS)/scan_shift.py $(CHECK_SIM) \
    --netlist-option='$(SIM_NETLIST_OPTIONS) $(SIM_SHIFT_OPTIONS)' --level lane --level top \
    $(LANE_NETLISTS:%=--lane-netlist %) $(TOP_NETLISTS:%=--top-netlist %) --out $(CHECKS)/scan_shift

CHECK_slvt-share := python3 $(CHECK_SCRIPTS)/slvt_share.py --level lane=build/lane/final.v --level top=build/top/final.v

CHECK_lane-channels := python3 $(CHECK_SCRIPTS)/lane_channels.py $(TOP_PLACED:%=--layout %) \
    --lef build/lane/views/gce_lane.lef

CHECK_lane-utilization := python3 $(CHECK_SCRIPTS)/lane_utilization.py \
    --floorplan build/lane/1_floorplan.def --summary build/lane/synth/summary.txt

CHECK_histogram-loop := python3 $(CHECK_SCRIPTS)/histogram_loop.py $(CHECK_SIM) --bound 40 \
    --out $(CHECKS)/histogram_loop

# Flat timing at each speed grade: the same layout against each grade's periods
define flat_timing
GCE_GRADE=$(1) python3 $(CHECK_SCRIPTS)/flat_timing.py --name $(2) --timer '$(CHECK_TIMER)' --jobs $(CHECK_JOBS) \
    --top gce_top --top-netlist $(3)/top/final.v --top-spef '$(3)/top/views/gce_top_{corner}.spef' \
    --lane-netlist $(3)/lane/final.v --lane-netlist $(3)/lane/views/gce_lane.v \
    --lane-spef '$(3)/lane/views/gce_lane_{corner}.spef' \
    --mode func=constraints/gce_top_func.sdc --mode shift=constraints/gce_top_shift.sdc --out $(CHECKS)/$(4)
endef
CHECK_flat-timing-fast := $(call flat_timing,fast,flat-timing-fast,build,flat_fast)
CHECK_flat-timing-standard := $(call flat_timing,standard,flat-timing-standard,build,flat_standard)

# The same flat timing after the late change: the changed lane in the frozen top
CHECK_flat-timing-eco-fast := $(call flat_timing,fast,flat-timing-eco-fast,build/eco,flat_eco_fast)
CHECK_flat-timing-eco-standard := $(call flat_timing,standard,flat-timing-eco-standard,build/eco,flat_eco_standard)

# Reset and scan after the late change: the changed RTL, and the changed lane's netlist in the frozen top
CHECK_reset-x-eco := python3 $(CHECK_SCRIPTS)/reset_x.py --name reset-x-eco $(CHECK_SIM) \
    --design designs/gce_top_eco.json --out $(CHECKS)/reset_x_eco

CHECK_scan-shift-eco := python3 $(CHECK_SCRIPTS)/scan_shift.py --name scan-shift-eco $(CHECK_SIM) \
    --netlist-option='$(SIM_NETLIST_OPTIONS) $(SIM_SHIFT_OPTIONS)' --level lane --level top \
    --lane-netlist build/eco/lane/final.v --top-netlist build/eco/top/final.v --out $(CHECKS)/scan_shift_eco

CHECK_slvt-share-eco := python3 $(CHECK_SCRIPTS)/slvt_share.py --name slvt-share-eco \
    --level lane=build/eco/lane/final.v --level top=build/eco/top/final.v

CHECK_histogram-loop-eco := python3 $(CHECK_SCRIPTS)/histogram_loop.py --name histogram-loop-eco $(CHECK_SIM) \
    --design designs/gce_top_eco.json --bound 40 --out $(CHECKS)/histogram_loop_eco

# After the metal-only change: the lane changed in metal in the frozen top. The held-wire
# comparison runs again with sign-off's count of rerouted nets, so it needs the lane's run.
CHECK_flat-timing-metal-fast := $(call flat_timing,fast,flat-timing-metal-fast,build/metal,flat_metal_fast)
CHECK_flat-timing-metal-standard := $(call flat_timing,standard,flat-timing-metal-standard,build/metal,flat_metal_standard)

CHECK_reset-x-metal := python3 $(CHECK_SCRIPTS)/reset_x.py --name reset-x-metal $(CHECK_SIM) \
    --design designs/gce_top_metal.json --out $(CHECKS)/reset_x_metal

CHECK_scan-shift-metal := python3 $(CHECK_SCRIPTS)/scan_shift.py --name scan-shift-metal $(CHECK_SIM) \
    --netlist-option='$(SIM_NETLIST_OPTIONS) $(SIM_SHIFT_OPTIONS)' --level lane --level top \
    --lane-netlist build/metal/lane/final.v --top-netlist build/metal/top/final.v --out $(CHECKS)/scan_shift_metal

CHECK_slvt-share-metal := python3 $(CHECK_SCRIPTS)/slvt_share.py --name slvt-share-metal \
    --level lane=build/metal/lane/final.v --level top=build/metal/top/final.v

CHECK_histogram-loop-metal := python3 $(CHECK_SCRIPTS)/histogram_loop.py --name histogram-loop-metal $(CHECK_SIM) \
    --design designs/gce_top_metal.json --bound 40 --out $(CHECKS)/histogram_loop_metal

CHECK_held-wires-metal := python3 flow/metal/def_nets.py compare --name held-wires-metal --start build/eco/lane/final.def \
    --final build/metal/lane/final.def --nets build/metal/lane/1_logic_nets.txt \
    --expect-rerouted "$$(python3 -c 'import json; print(json.load(open("build/signoff/gce_lane_metal/report.json"))["figures"]["nets_rerouted"])')"

CHECK_NAMES := reset-x scan-shift slvt-share lane-channels lane-utilization histogram-loop flat-timing-fast \
    flat-timing-standard flat-timing-eco-fast flat-timing-eco-standard reset-x-eco scan-shift-eco slvt-share-eco \
    histogram-loop-eco flat-timing-metal-fast flat-timing-metal-standard reset-x-metal scan-shift-metal \
    slvt-share-metal histogram-loop-metal held-wires-metal

# The same commands on bad inputs
BAD_reset-x := python3 $(CHECK_SCRIPTS)/reset_x.py $(CHECK_SIM) \
    --replace rtl/gce_top_control.sv=$(CHECK_CASES)/reset_x_bad.sv --out $(CHECKS)/bad/reset_x

# Netlists are not kept in the repository, so the cut copy is made from the built lane
BAD_scan-shift := python3 $(CHECK_CASES)/scan_shift_cut.py --netlist $(firstword $(wildcard $(LANE_NETLISTS)) \
        $(firstword $(LANE_NETLISTS))) --out $(CHECKS)/bad/scan_shift/gce_lane_cut.v && \
    python3 $(CHECK_SCRIPTS)/scan_shift.py $(CHECK_SIM) \
    --netlist-option='$(SIM_NETLIST_OPTIONS) $(SIM_SHIFT_OPTIONS)' --level lane \
    --lane-netlist $(CHECKS)/bad/scan_shift/gce_lane_cut.v --out $(CHECKS)/bad/scan_shift

BAD_slvt-share := python3 $(CHECK_SCRIPTS)/slvt_share.py --level bad=$(CHECK_CASES)/slvt_share_bad.v

BAD_lane-channels := python3 $(CHECK_SCRIPTS)/lane_channels.py --layout $(CHECK_CASES)/lane_channels_bad.def \
    --lef build/lane/views/gce_lane.lef

BAD_lane-utilization := python3 $(CHECK_SCRIPTS)/lane_utilization.py \
    --floorplan $(CHECK_CASES)/lane_utilization_bad.def --summary build/lane/synth/summary.txt

BAD_histogram-loop := python3 $(CHECK_SCRIPTS)/histogram_loop.py $(CHECK_SIM) --bound 20 \
    --out $(CHECKS)/bad/histogram_loop

# The routed top is not needed here: the lane alone is timed against an SDC with a 300 ps clock
BAD_flat-timing := python3 $(CHECK_SCRIPTS)/flat_timing.py --name flat-timing-bad --timer '$(CHECK_TIMER)' \
    --jobs $(CHECK_JOBS) --top gce_lane --lane-netlist build/lane/final.v \
    --lane-spef 'build/lane/views/gce_lane_{corner}.spef' --mode func=$(CHECK_CASES)/flat_timing_bad.sdc \
    --out $(CHECKS)/bad/flat

# Two more bad inputs of the same checks: a plain flop on no chain, and input ports left without a delay
BAD_scan-shift-unchained := python3 $(CHECK_CASES)/scan_shift_unchained.py \
        --netlist $(firstword $(wildcard $(LANE_NETLISTS)) $(firstword $(LANE_NETLISTS))) \
        --out $(CHECKS)/bad/scan_shift_unchained/gce_lane_unchained.v && \
    python3 $(CHECK_SCRIPTS)/scan_shift.py --name scan-shift-unchained $(CHECK_SIM) \
    --netlist-option='$(SIM_NETLIST_OPTIONS) $(SIM_SHIFT_OPTIONS)' --level lane \
    --lane-netlist $(CHECKS)/bad/scan_shift_unchained/gce_lane_unchained.v --out $(CHECKS)/bad/scan_shift_unchained

BAD_flat-timing-untimed := python3 $(CHECK_SCRIPTS)/flat_timing.py --name flat-timing-untimed \
    --timer '$(CHECK_TIMER)' --jobs $(CHECK_JOBS) --top gce_lane --lane-netlist build/lane/final.v \
    --lane-spef 'build/lane/views/gce_lane_{corner}.spef' --mode func=$(CHECK_CASES)/flat_timing_untimed.sdc \
    --out $(CHECKS)/bad/flat_untimed

# Flat timing of the lane alone with its own constraints, a trial of the flat
# timing script while the routed top does not exist
CHECK_flat-timing-lane := python3 $(CHECK_SCRIPTS)/flat_timing.py --name flat-timing-lane \
    --timer '$(CHECK_TIMER)' --jobs $(CHECK_JOBS) --top gce_lane --lane-netlist build/lane/final.v \
    --lane-spef 'build/lane/views/gce_lane_{corner}.spef' \
    --mode func=constraints/gce_lane_func.sdc --mode shift=constraints/gce_lane_shift.sdc --out $(CHECKS)/flat_lane

# Targets
$(CHECK_NAMES:%=check-%) check-flat-timing-lane: check-%:
	@mkdir -p $(CHECKS)
	$(CHECK_$*)

# A bad-input run passes when its check fails with a figure, which shows that
# the check judged the input rather than stopping short of it.
define bad_run
( { export CHECK_FIGURES=$(CHECKS)/bad/figures.txt; $(BAD_$(1)); } > $(CHECKS)/bad/$(1).log 2>&1; status=$$?; \
  cat $(CHECKS)/bad/$(1).log; \
  if [ $$status -eq 0 ]; then echo "$(1): passed on its bad input"; exit 1; fi; \
  if ! grep -Eq '^CHECK \S+ FAIL -?[0-9]' $(CHECKS)/bad/$(1).log; then \
      echo "$(1): failed on its bad input without a figure"; exit 1; fi; \
  echo "$(1): failed on its bad input, as it must" )
endef

BAD_flat-timing-fast := $(BAD_flat-timing)
BAD_flat-timing-standard := $(BAD_flat-timing)
BAD_flat-timing-eco-fast := $(BAD_flat-timing)
BAD_flat-timing-eco-standard := $(BAD_flat-timing)
BAD_reset-x-eco := $(BAD_reset-x)
BAD_scan-shift-eco := $(BAD_scan-shift)
BAD_slvt-share-eco := $(BAD_slvt-share)
BAD_histogram-loop-eco := $(BAD_histogram-loop)
BAD_flat-timing-metal-fast := $(BAD_flat-timing)
BAD_flat-timing-metal-standard := $(BAD_flat-timing)
BAD_reset-x-metal := $(BAD_reset-x)
BAD_scan-shift-metal := $(BAD_scan-shift)
BAD_slvt-share-metal := $(BAD_slvt-share)
BAD_histogram-loop-metal := $(BAD_histogram-loop)
BAD_held-wires-metal := python3 tests/cases/move_held_wire.py build/metal/lane/final.def build/metal/lane/1_logic_nets.txt \
        $(CHECKS)/bad/held_wires_bad.def && \
    python3 flow/metal/def_nets.py compare --name held-wires-metal --start build/eco/lane/final.def \
    --final $(CHECKS)/bad/held_wires_bad.def \
    --nets build/metal/lane/1_logic_nets.txt

BAD_NAMES := $(CHECK_NAMES) scan-shift-unchained flat-timing-untimed

.PHONY: check-all check-all-bad check-flat-timing-lane $(CHECK_NAMES:%=check-%) $(BAD_NAMES:%=check-%-bad)

$(BAD_NAMES:%=check-%-bad): check-%-bad:
	@mkdir -p $(CHECKS)/bad
	@$(call bad_run,$*)

# Every check, then a count; a failure does not stop the ones after it
check-all:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/figures.txt
	@failed=0; \
	$(foreach check,$(CHECK_NAMES),echo "== $(check)"; $(CHECK_$(check)) || failed=$$((failed + 1));) \
	echo "checks: $$(( $(words $(CHECK_NAMES)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

check-all-bad:
	@mkdir -p $(CHECKS)/bad
	@rm -f $(CHECKS)/bad/figures.txt
	@failed=0; \
	$(foreach check,$(BAD_NAMES),echo "== $(check) on its bad input"; $(call bad_run,$(check)) || failed=$$((failed + 1));) \
	echo "bad inputs: $$(( $(words $(BAD_NAMES)) - failed )) failed as they must, $$failed did not"; \
	test $$failed -eq 0
