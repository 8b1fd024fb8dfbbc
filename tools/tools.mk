# Tool command lines
#
# The Makefile names steps; this file names the programs that run them.

THREADS ?= 8

# synthesis: gatesyn, driven by tools/synth.tcl
SYNTH = gatesyn tools/synth.tcl

# layout: laypnr, which takes OpenROAD's Tcl, with its own steps in tools/hooks
LAYOUT = FLOW_HOOKS=tools/hooks laypnr -exit

# pictures and the floorplan check: OpenROAD, which can't read laypnr's .odb and takes DEF instead
VIEW = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
SHRINK = convert -resize 900x -colors 16 -strip

# extraction as sign-off runs it, for the timing with fill: OpenROAD's, on the DEF
EXTRACT = openroad -exit -no_init -threads 4

# GDS merge: KLayout, with the platform's technology file
GDS_MERGE = klayout -zz

# simulation, capped at two threads and two build threads so that it can run beside a sign-off run, and equivalence
# of a netlist with the RTL by eqcheck (tools/equiv.sh NETLIST STAGES FOLDER SOURCES..)
SIM = poppy sim --threads 2 --build-threads 2
EQUIV = tools/equiv.sh

# equivalence of the sixteen-channel RTL with a frozen RTL, by synthesis and eqcheck (tools/equiv_freeze.sh FROZEN HEAD WORK)
EQUIV_FREEZE = tools/equiv_freeze.sh

# sequential equivalence of an RTL copy holding one mutant with rtl/, by eqcheck (tools/mutant_proof.sh FOLDER WORK)
MUTANT_PROOF = tools/mutant_proof.sh

# reset runs of tb/jabbah_irc_reset_tb.sv in four states; tb/reset_runs fills in {files} and {top}
RESET_SIM = poppy sim -f {files} --top {top} --seed 1 --threads 4

# random start of every flop and SRAM word of the design's top {design}, drawn from {seed}, added to RESET_SIM
RESET_RANDOM_START = --two-state=random:{seed} --two-state-module {design}
export RESET_SIM RESET_RANDOM_START

# sign-off
SIGNOFF = signoff run

# programs that the flow and the checks call
TOOL_COMMANDS = gatesyn laypnr openroad klayout poppy eqcheck signoff verilator
