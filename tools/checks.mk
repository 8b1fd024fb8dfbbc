# Tool command lines of the checks
#
# checks/checks.mk names the checks; this file names the programs that run their steps.

# RTL simulation in four states; the check fills in {files}, {top} and {seed}
# Cap the build threads too, because poppy otherwise compiles on every CPU. Two of each keep a run within four.
CHECK_RTL_SIM = poppy sim -f {files} --top {top} --seed {seed} --threads 2 --build-threads 2 -nospecify

# gate-level simulation of a layout netlist in four states, from X, with the kit's cell models; plusargs follow
CHECK_GATE_SIM = poppy sim -f {files} --top {top} --seed {seed} --threads 2 --build-threads 2 -nospecify

# Verilator-compatible build of the netlist testbench with a VCD trace; the program is {folder}/V{top}
# Pin the build to four CPUs, because the front end of poppy verilate starts a thread for each CPU and takes no
# option that caps them (-j caps only the C++ compiles).
CHECK_GATE_BUILD = taskset -c 0-3 poppy verilate --binary --timing -j 4 --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	-f {files} --top-module {top} --Mdir {folder}

# OpenROAD Tcl of the power check, run by laypnr, whose hook reads a window of the trace
CHECK_LAYOUT = FLOW_HOOKS=tools/hooks laypnr -exit
