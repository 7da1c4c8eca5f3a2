# Tool commands of the flow. The Makefile names steps, this file names the tools that run them.

THREADS := 8
export PNR_THREADS := $(THREADS)
export TMPDIR := /tmp

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# Synthesis: $(call synthesize,top,rtl files,sdc,libs,output folder)
# DFFHQx4 has no scan twin, flops stay LVT, and scan flops and clock gates come in later or by instance.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *DFFHQN*_R *_ASAP7_75t_SL
define synthesize
	mkdir -p $(5)
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_LIBS="$(4)" \
	SYNTH_OUT=$(5) SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(5)/synth.log 2>&1 || (tail -20 $(5)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(5)/synth.log
	python3 tools/synth_summary.py $(5) > $(5)/summary.txt
endef

# Place and route: $(call pnr,script,log,environment); pnr_run leaves the failure to the caller
pnr_run = $(3) $(PNR_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1
define pnr
	$(call pnr_run,$(1),$(2),$(3)) || (tail -20 $(2); exit 1)
endef

# Equivalence of a netlist with the RTL: $(call equivalence,top,rtl files,netlist,libs,folder)
define equivalence
	tools/equivalence.sh $(1) "$(2)" $(3) "$(4)" $(5)
endef

# Commands that the prerequisites check looks for; the simulator's is set in sim.mk
TOOL_COMMANDS = $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) eqcheck
