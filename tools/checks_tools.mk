# Simulator commands of the layout checks

POPPY ?= poppy

# RTL and gate-level runs; {top}, {files} and {args} are filled in by the check scripts
CHECK_SIM_RTL = $(POPPY) sim --threads 4 --top {top} -f {files} {args}
CHECK_SIM_GATES = $(POPPY) sim --threads 4 -nospecify --top {top} -f {files} {args}
