# ---------------------------------------------------------------
# tools.mk: command lines of the synthesis, layout and proof tools
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIS_SCRIPTS := tools/synth.tcl

# Environment: the top, sources, include folders, SDC and output folder
SYNTHESIZE = SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
             SYNTH_SDC=$(FUNC_SDC) SYNTH_OUT=$(SYNTH_DIR) THREADS=$(THREADS) \
             gatesyn tools/synth.tcl

# The ECO's logic cone, from the folder in CONE_DIR
CONE_SYNTHESIZE = gatesyn tools/eco_cone.tcl

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------

ROUTER_VERSION := $(shell laypnr -version 2>/dev/null)

# A stage script runs in a fresh session and exits; a Tcl error fails it.
ROUTER = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) laypnr -exit -no_init -no_splash -threads $(THREADS)

# ---------------------------------------------------------------
# Netlist simulation
# ---------------------------------------------------------------

# Four-state, from X, with the kit's cell models and no specify paths.
# The caller fills in {files} (a file list) and {top}.
NETLIST_SIMULATE = poppy sim -nospecify --threads 1 --build-threads $(THREADS) --timescale 1ns/1ps \
                   -f {files} --top {top}

# ---------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------

# Arguments: netlist, synthesis stages folder, work folder, RTL files
PROVE = TOP=$(TOP) THREADS=$(THREADS) tools/eqcheck.sh

# The router's overflow lines after global routing, the text of the last
# one when nothing overflows, and its text when every edge over the
# adjusted capacity still has free tracks
ROUTER_OVERFLOW_LINE = GRT-9010|GRT-9038
ROUTER_NO_OVERFLOW   = Overflow: 0 tracks
ROUTER_FREE_TRACKS   = all have free tracks

# The router's warning when a constraint names no object
ROUTER_SDC_WARNING = \[WARNING STA-
