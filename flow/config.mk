# ==========================================================================
# config.mk : layout settings of fcvt for the asap7 platform
# ==========================================================================

FCVT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FCVT_FLOW  = $(FCVT_ROOT)/flow

# ==========================================================================
# Design
# ==========================================================================

export DESIGN_NAME     = fcvt
export DESIGN_NICKNAME = fcvt
export PLATFORM        = asap7

# Synthesis runs outside the flow, so its netlist is taken as it stands.
export SYNTH_NETLIST_FILES ?= $(FCVT_ROOT)/build/synth/fcvt.v
export SDC_FILE            ?= $(FCVT_ROOT)/constraints/fcvt.sdc
export TIMING_MODE          = convert

# Repair loads the SDC in every mode, after the stock steps have dropped
# SDC_FILE. The first mode is the one that the stock steps time.
export FCVT_SDC        = $(SDC_FILE)
export FCVT_MODES      = convert bypass shift bist
export FCVT_MAX_FANOUT = 32

# ==========================================================================
# Libraries and corners
# ==========================================================================

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast typ

FCVT_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x256

export ADDITIONAL_LEFS = $(foreach macro,$(FCVT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FCVT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, for the IR analysis as sign-off runs it, and for hold
# repair, since sign-off times hold at the typical corner too (2 scan
# paths missed by 6 ps there with both other corners met)
export FCVT_TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES      = $(FCVT_TYP_LIB_FILES)

# The platform assigns its own list after this file is read, so the list
# is held by override. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# The fake macros have no layout.
export GDS_ALLOW_EMPTY = fake.*

# ==========================================================================
# Floorplan
# ==========================================================================

# Outline from the synthesized area (standard cells plus macros) at 54%
#
#   macros      5 x fakeregfile_64x64    8.36 x 28.0    1,170.4 um2
#               4 x fakeregfile_128x64   8.36 x 33.6    1,123.6 um2
#               2 x fakeram7_64x256     33.25 x 46.8    3,112.2 um2
#               1 x fakeram7_256x256    33.25 x 84.0    2,793.0 um2
#                                                       8,199.2 um2
#   cells       104,645 cells and 12 macros at LANES = 3
#   contents    synthesis area with the macros         23,519.4 um2
#   core        23,519.4 / 0.54                        43,554   um2
#   outline     rows of 0.27 um, sites of 0.054 um and 1.08 um around the
#               core; a 2:1 die then takes 10 N + 40 sites to N rows.
#               N = 545 gives a core of 5490 sites by 545 rows,
#               296.46 x 147.15 um (43,624 um2)
#   die         298.62 x 149.31 um
#   utilization 23,519.4 / 43,624 = 53.9%
export DIE_AREA  = 0 0 298.62 149.31
export CORE_AREA = 1.08 1.08 297.54 148.23


# Switched region (DR-13): the west AO column keeps its width, the east one
# moves from the planned 48 um to the nearest gap between two pad columns
# of the bump grid (DR-14), and the corridor is sized from the contents. A
# row of pads must fit in the corridor and in each column.
export FCVT_SWITCHED_UNITS = u_crc68 u_flitbuf u_unpack u_hdrq* u_dataq u_pack
export FCVT_WEST_COLUMN    = 22.0
export FCVT_EAST_COLUMN    = 48.0
export FCVT_CORRIDOR_MIN   = 20.0
export FCVT_BUMP_PITCH     = 45.0
export FCVT_BUMP_PAD       = 16.0

# Clamps and the switched domain's clock gate stay as the RTL has them.
export FCVT_KEEP_CELLS = u_iso.g_clamp*.u_clamp.u_and u_scan_clamp*.u_clamp.u_and \
                         u_sw_clock_gate.u_icg

# Port registers of the west and east edges stand in strips at least this
# wide along the die's edge.
export FCVT_IO_STRIP       = 5.0

# The router's gcell is 0.57 um on this kit; the pending image's pin edge
# is set against it.
export FCVT_GCELL          = 0.57

# The supply straps (5.4 um) and the M5 tracks (0.048 um) repeat together
# every 10.8 um; the data queue pairs keep one place on that lattice.
export FCVT_STRAP_LATTICE  = 10.8

# Place of the first data queue pair on that lattice, from the core's west
# edge: the place at which both pairs first routed clean
export FCVT_DATA_PAIR_PHASE = 0.274

export MACRO_PLACEMENT_TCL = $(FCVT_FLOW)/floorplan.tcl

# Band kept free of cells by global placement in front of the macros' pins,
# and the band beyond it in front of the pending image held to a density
export FCVT_PIN_FRONT      = 4.0
export FCVT_IMAGE_FRONT    = 12.0
export FCVT_IMAGE_DENSITY  = 50
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 1.08
export IO_CONSTRAINTS      = $(FCVT_FLOW)/pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

export TAPCELL_TCL  = $(FCVT_FLOW)/taps.tcl
export PDN_TCL      = $(FCVT_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FCVT_FLOW)/pdn_join.tcl

# Dense straps of flow/pdn.tcl kept north of the band's edge only
# (flow/pdn_trim.tcl): layer, pair pitch and offset from the core's
# corner as pdn.tcl draws them, every n-th pair kept south of the edge,
# the edge (um) and the width of the straps trimmed. Trimmed straps end at
# the phase below of the M8 pitch: in a gap of the M6 and M8 straps and in
# the middle of a row.
export FCVT_PDN_TRIM       = M7 1.8 0.6   3 80.0  0.608 \
                             M6 1.8 0.513 3 90.0  0.288 \
                             M5 2.7 0.3   2 110.0 0.216
export FCVT_PDN_TRIM_SLAB  = 5.4
export FCVT_PDN_TRIM_PHASE = 3.375

# ==========================================================================
# Scan
# ==========================================================================

export POST_FLOORPLAN_TCL            = $(FCVT_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FCVT_FLOW)/scan_stitch.tcl

# The isolation register holds its value through scan (DR-16), and no
# chain may end on a synchronizer's first stage.
# ('?' stands for the '$' of the register names.)
export FCVT_SCAN_EXCLUDE = u_power.iso?_* u_power.pd_req?_*
export FCVT_SCAN_NO_END  = *_sync.meta?_*

# Each chain ends on a flop that its domain's reset sets, since the last
# flop drives scan_out in function too: the reset register of each domain
# and clock.
export FCVT_SCAN_END_RESET = sw,clk  u_power.sw_rst?_* \
                             ao,clk  u_rst_sync.stable?_* \
                             ao,pclk u_prst_sync.stable?_*

# The switched chains end on the data inputs of the always-on clamps
# u_scan_clamp[0..3] in front of scan_out[3:0].
export FCVT_SCAN_CLAMPED_CHAINS = 0 1 2 3

# ==========================================================================
# Routing layers
# ==========================================================================

# Signals on M1 to M7, with M8 and M9 left to the supply mesh
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_RESIZE_TCL        = $(FCVT_FLOW)/enable_trees.tcl
export PRE_DETAIL_PLACE_TCL  = $(FCVT_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FCVT_FLOW)/place_report.tcl

# Trees of scan_en and of the isolation enable, at most 24 loads a buffer
export FCVT_ISO_REGISTER   = u_power.iso?_*
export FCVT_TREE_FANOUT    = 24
export FCVT_TREE_LEAF      = BUFx4f_ASAP7_75t_L
export FCVT_TREE_BRANCH    = BUFx12f_ASAP7_75t_L
export FCVT_TREE_INVERTER  = INVx4_ASAP7_75t_L

# Inputs held by case analysis in the first mode get their port buffer by
# hand
export FCVT_HELD_INPUTS    = test_mode
export FCVT_PORT_BUFFER    = BUFx2_ASAP7_75t_L
# output ports driven by a kept (dont_touch) cell: scan_out[3:0] behind their clamps
export FCVT_KEPT_OUTPUTS   = 4

# ==========================================================================
# Repair
# ==========================================================================

# ps, as the Liberty files count time. Near the margin, sign-off's
# extracted hold at the fast corner came out at most 7.5 ps below the
# flow's global-route figure on register inputs and 10.7 ps below on macro
# inputs, so repair keeps 10 ps in hand, and 10 ps more at the macros
# through their clock pins' hold uncertainty (8 ps in the constraints).
export HOLD_SLACK_MARGIN           = 10
export FCVT_MACRO_HOLD_UNCERTAINTY = 18

# The ECO on the routed layout times extracted wires, so it keeps only a
# little in hand, and only where hold is missed.
export FCVT_ECO_HOLD_MARGIN        = 3

# Slew and capacitance kept 5% inside the Liberty limits on the estimated
# wires: in the layout s4 one pin came out at 323 ps against the 320 ps
# limit at SS on the extracted wires.
export SLEW_MARGIN                 = 5
export CAP_MARGIN                  = 5

# ==========================================================================
# Clock trees
# ==========================================================================

# The macros' clock pins go onto the register tree after the trees are
# built. Repair waits until the constraints have been read again with the
# trees in place.
export PRE_CTS_TCL            = $(FCVT_FLOW)/clock_trees.tcl
export POST_CTS_TCL           = $(FCVT_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FCVT_MACRO_CLOCK_PINS  = clk wclk rclk
export FCVT_MACRO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export FCVT_MACROS_PER_NET     = 3

# ==========================================================================
# Routing
# ==========================================================================

export PRE_GLOBAL_ROUTE_TCL    = $(FCVT_FLOW)/grt_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FCVT_FLOW)/route_repair.tcl

# ==========================================================================
# Final report
# ==========================================================================

export PRE_FINAL_REPORT_TCL = $(FCVT_FLOW)/final_prepare.tcl

# ==========================================================================
# Run
# ==========================================================================

export NUM_CORES = 8
