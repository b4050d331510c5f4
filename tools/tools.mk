# commands of the tools that run the flow's steps; see tools/README.rst

# synthesis
GATESYN ?= gatesyn
SYNTHESIZE = $(GATESYN) tools/synth.tcl
SYNTHESIZE_UNITS = $(GATESYN) tools/units.tcl

# placement and routing: OpenROAD's commands, one script a stage
LAYPNR ?= laypnr
PLACE_AND_ROUTE = $(LAYPNR) -exit

# equivalence of the flow's last netlist with the RTL
EQUIVALENCE_CHECK = tools/eqcheck.sh

# pictures and the GDS merge run on the open tools
OPENROAD ?= openroad
KLAYOUT ?= klayout

# four-state simulation of the routed netlist through reset
RESET_SIMULATION = tools/reset_sim.sh
