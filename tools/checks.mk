# Simulator command lines of the project's own checks
#
# Included by scripts/checks.mk. Each line is a template that the check
# fills in: {files} a file list, {top} the bench's top module, {args} its
# plusargs and {out} the run folder. The simulator starts every register
# unknown, in four states.

POPPY ?= poppy

CHECK_SIM_RTL ?= $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) -f {files} --top {top} {args}

# Cell models of a netlist carry no timing, so specify blocks stay off.
CHECK_SIM_NETLIST ?= $(POPPY) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) -f {files} --top {top} {args}
