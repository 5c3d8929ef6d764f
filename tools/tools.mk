# ==========================================================================
# tools.mk : tool commands and options of the fcvt build
# ==========================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# ==========================================================================
# Synthesis: gatesyn
# ==========================================================================

# $(SYNTH) OUT_DIR LANES SDC RTL_FILES..  (LANES - keeps the RTL's default)
SYNTH = gatesyn tools/synth.tcl

# $(LINT) RTL_FILES..  with the macro models trusted and the kit cells as
# black boxes declared by their ports
LINT = gatesyn lint --top fcvt --no-latches --rising-only --no-three-state \
       --empty-blackboxes

# ==========================================================================
# Simulation: poppy
# ==========================================================================

# $(SIM) FILES.. +PLUSARGS..  compiles and runs one bench run
SIM = poppy sim --top fcvt_tb --seed 1 --threads 4

# $(UNIT_SIM) TOP FILES..  compiles and runs one unit testbench
UNIT_SIM = poppy sim --seed 1 --threads 2 --top

# $(TEST_SIM) TOP FILES..  compiles and runs one standalone test
TEST_SIM = poppy sim --seed 1 --threads 4 --top

# ==========================================================================
# Equivalence: eqcheck
# ==========================================================================

# $(EQUIV) NETLIST WORDS WORK  (WORDS: words.v of the synthesis run)
EQUIV = tools/eqcheck.sh

# the same on a placed netlist, with taps and fill left out
EQUIV_PLACED = EQCHECK_IGNORED="$(FLOW_IGNORED_CELLS)" tools/eqcheck.sh

# $(EQUIV_RTL) NETLIST STAGES WORK RTL_FILES..  the final netlist against
# gatesyn ref's reading of the RTL, guided by the synthesis stages
EQUIV_RTL = EQCHECK_IGNORED="$(FLOW_IGNORED_CELLS)" tools/eqcheck_rtl.sh

# the tools that the build needs, present on the machine
TOOLS_CHECK = tools/check_tools.sh

# ==========================================================================
# Place and route: laypnr, also as the flow's OpenROAD
# ==========================================================================

OPENROAD_EXE := $(shell command -v laypnr)
export OPENROAD_EXE

# $(TIMER) SCRIPT  runs an OpenROAD script and exits
TIMER = $(OPENROAD_EXE) -exit

# the layout flow's targets and variables
-include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

# tools/eco.mk, the functional ECO of release 1.1 on the routed database
# of release 1.0, runs at commit c055254 and is not read here

# ==========================================================================
# Gate-level checks: poppy
# ==========================================================================

# $(GL_SIM) TOP FILES.. +PLUSARGS..  four-state run of a netlist bench from
# unknown, with the kit's cell models and their specify blocks off
GL_SIM        = poppy sim --seed 1 --threads 4 --build-threads 4 -nospecify --top

# the same with every flop starting from a random value. One thread: with
# four, the run with 82,000 forced nets hit "a turn of policy did not end"
# and restarted alone, and took 162 s against 92 s.
GL_SIM_SEEDED = poppy sim --seed 1 --threads 1 --build-threads 4 -nospecify -initreg random:7 --top
