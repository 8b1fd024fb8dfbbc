# Tool command lines
#
# The Makefile names steps; this file names the programs that run them.

THREADS ?= 8

# synthesis: gatesyn, driven by tools/synth.tcl
SYNTH = gatesyn tools/synth.tcl

# layout: laypnr, which takes OpenROAD's Tcl
LAYOUT = laypnr -exit

# pictures and the floorplan check: OpenROAD, which can't read laypnr's .odb and takes DEF instead
VIEW = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
SHRINK = convert -resize 900x -colors 16 -strip

# simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck --config

# sign-off
SIGNOFF = signoff run
