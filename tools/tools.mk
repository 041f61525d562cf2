# synthesis, layout, simulation and equivalence tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 2
PNR_THREADS ?= 4
TOOL_HOOKS ?= tools/hooks
export SYNTH_THREADS PNR_THREADS TOOL_HOOKS

# synthesis script: top, output folder, constraints, then the sources
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# layout scripts run in batch, one database in and one out
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# versions that a stamp of a stage includes
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1) $(shell $(PNR) -version 2>/dev/null | head -1)
