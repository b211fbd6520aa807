# Tool commands

# Thread counts and cores
# Every run is held to eight threads on the first eight cores, so runs repeat and leave the rest
# of the machine free.
THREADS := 8
CORES := 0-7
PINNED := taskset -c $(CORES)

# Synthesis
# Arguments: output folder, constraints, sources.
SYNTHESIZE = $(PINNED) gatesyn tools/synthesis.tcl

# Router
# Stages run under --no-guess, so a constraint that matches nothing stops the flow.
# Each stage runs through tools/stage.tcl, which names the checks it ends on.
ROUTE = $(PINNED) laypnr -threads $(THREADS) -no_splash -exit --no-guess
ROUTE_STAGE = tools/stage.tcl
ROUTE_CHECK = $(PINNED) laypnr -threads $(THREADS) -no_splash -exit

# Extraction of the hand-off parasitics
# The OpenROAD extractor with the kit's rules file; it reads the layout's DEF.
EXTRACT = $(PINNED) openroad -threads $(THREADS) -no_splash -exit

# Equivalence
# Arguments: netlist, synthesis stages, work folder, sources.
PROVE = $(PINNED) tools/equivalence.sh

# Simulator
SIMULATE = $(PINNED) poppy sim

# Commands of the own tests
# These tests hold to four threads on the first four cores.
ROUTE_TEST = taskset -c 0-3 laypnr -threads 4 -no_splash -exit

# Equivalence of two layout netlists
# Arguments: golden netlist, candidate netlist, work folder.
PROVE_NETLISTS = taskset -c 0-3 tools/netlist_equivalence.sh

# Simulator with extracted delays
# Arguments: corner, SDF, scope, top module, file list, include folder.
SIMULATE_TIMED = tools/simulate_timed.sh
