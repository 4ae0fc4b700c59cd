SYNTH       := gatesyn
SYNTH_CMD    = $(SYNTH) tools/synth.tcl
PNR         := laypnr
PNR_CMD      = $(PNR) -exit
SIM         := poppy
SIM_CMD      = $(SIM) sim
EQUIV       := eqcheck
EQUIV_CMD    = $(EQUIV) --config

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version
