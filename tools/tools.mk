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

# layout scripts run in batch, one database in and one out, on PNR_THREADS
# threads or on the number given to PNR_RUN_ON
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_RUN_ON = PNR_THREADS=$(1) $(PNR) -no_init -no_splash -exit -threads $(1)

# the project's own checks time and weigh the final netlists in the layout tool,
# whose power engine reads the flops' clock-pin power as the Liberty states it
TIMING_RUN = $(PNR) -no_init -no_splash -exit -threads 4

# versions that a stamp of a stage includes
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1) $(shell $(PNR) -version 2>/dev/null | head -1)

# equivalence: synthesis writes the reference, then the checker runs a job file
# of tools/eq in its working folder
# $(call EQ_REFERENCE,top,libraries,ports taken off,output,sources)
EQ_JOBS = tools/eq
EQ_REFERENCE = $(SYNTH) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach port,$(3),--remove-port $(port)) \
  $(foreach folder,$(sort $(dir $(5))),-I $(folder)) -o $(4) --findings $(4).findings $(5)
EQ_RUN = $(EQCHECK) --config

# open tools: KLayout merges the GDS, runs the kit's antenna deck and, as a
# Python module, draws the routed picture; OpenROAD's GUI draws the placement
# and congestion pictures and OpenRCX extracts the routed layouts; Yosys writes
# the cells' simulation models from the Liberty for the traced runs
LAYOUT_EDIT_RUN = klayout -zz -r
LAYOUT_DECK_RUN = klayout -b -r
LAYOUT_EDIT_VERSION = $$(klayout -v)
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
IMAGE_GUI_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit
# The extraction's version goes into the stamps of the stages that extract.
EXTRACT_RUN = openroad -no_init -no_splash -exit -threads 1
EXTRACT_VERSION := $(shell openroad -version 2>/dev/null | head -1)
CELL_MODELS ?= $(TOOL_HOOKS)/cell_models.sh
export CELL_MODELS EXTRACT_RUN
