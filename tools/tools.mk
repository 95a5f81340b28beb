SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= high
PNR_THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
PLACE_HOOK = tools/hooks/bus_layers.tcl
CTS_HOOK = tools/hooks/clock_tree.tcl
SIM = poppy sim
EQCHECK = eqcheck
