# Tool command lines of the checks
#
# checks/checks.mk names the checks; this file names the programs that run their steps.

# RTL simulation in four states; the check fills in {files}, {top} and {seed}
CHECK_RTL_SIM = poppy sim -f {files} --top {top} --seed {seed} --threads 4 -nospecify

# OpenROAD Tcl of the power check, run by laypnr, whose hook reads a window of the trace
CHECK_LAYOUT = FLOW_HOOKS=tools/hooks laypnr -exit
