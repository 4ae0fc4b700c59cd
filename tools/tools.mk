SYNTH       := gatesyn
SYNTH_CMD    = $(SYNTH) tools/synth.tcl
PNR         := laypnr
PNR_CMD      = $(PNR) -exit
SIM         := poppy
SIM_CMD      = $(SIM) sim
EQUIV       := eqcheck
EQUIV_CMD    = $(EQUIV) --config
# Writes the reference and the job file, then runs the checker (the reference comes from synthesis).
EQUIV_RUN    = python3 tools/equiv.py --synth $(SYNTH) --checker $(EQUIV)

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version
