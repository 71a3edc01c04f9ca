# Tools that run each step

THREADS ?= 6
SYNTHESIS_SCRIPT = tools/synth.tcl

# Synthesis: gatesyn, by its Tcl script, with settings from the environment
RUN_SYNTHESIS = SYNTH_DIR=$(RESULTS_DIR)/1_synth gatesyn $(SYNTHESIS_SCRIPT)

# Floorplan, placement and the later layout steps: laypnr, on OpenROAD's Tcl
RUN_LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# laypnr's own commands for the routed repair and the route finish, which the routing stages and the ECO call
ROUTE_HOOKS = tools/route_hooks.tcl
export ROUTE_HOOKS

# Parasitics of the B ECO's layouts: OpenROAD, whose extraction sign-off runs. laypnr's own extraction, with
# the same rules and via resistances, read the top's mapper nets up to 10 ps of slew lower.
RUN_EXTRACTION = openroad -threads 1 -no_splash -exit

# Pictures: OpenROAD without a display
RUN_VIEWER = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# Equivalence of a netlist with the RTL: eqcheck, on a reference that gatesyn writes
RUN_EQUIVALENCE = python3 tools/equivalence.py --threads $(THREADS)

# Simulation: Poppy, in four states from an unknown start; netlists run without their timing blocks
RUN_FOUR_STATE = poppy sim --threads 2
RUN_GATE_SIM = poppy sim -nospecify --threads 2

# Timing sessions of the project's own checks: laypnr, linked from Liberty alone, two threads a session
RUN_TIMING = laypnr -threads 2 -no_splash -exit
