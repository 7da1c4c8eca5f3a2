# Simulator of our own checks, as a command template with {files} (an argument file) and {top}

SIM_TOOL := poppy
SIM_THREADS ?= 3
SIM_COMMAND := $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 -f {files} --top {top}

# Gate-level runs are zero-delay, so the timing checks in the kit's cell models stay off
SIM_NETLIST_OPTIONS := -nospecify

# Random shift data reaches the SRAM models' pins, and their read-write
# collision messages would end the run as an error. The scan check judges the
# chains by its own comparison instead and reports how many messages it saw.
SIM_SHIFT_OPTIONS := --error-exit 0
