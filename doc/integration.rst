.. ==========================================================================
.. integration.rst : integration notes for fcvt
.. ==========================================================================

======================
fcvt integration notes
======================

fcvt is the reverse-direction flit converter of one CXL switch downstream
port. The switch places one copy for each of its 32 downstream ports. Each
copy is a hard block of 298.62 by 149.31 um in ASAP7 at 1.125 GHz, with 12
SRAM macros, an always-on supply ``VDD``, a switched supply ``VDD_SW``
whose switch stands outside the block, a shared ``VSS`` and 21 bumps on
the chip's 45 um grid. The device link enters at the west edge, the switch
fabric leaves at the east edge, and APB, power control, test, clocks and
resets sit on the south edge.

These notes give what the chip needs to place the block, feed it, control
its power, clock it, time it and test it. Ports, formats and registers are
those of fcvt ports, formats and registers, and the behaviour is that of
fcvt specification and plan. The block is the design of fcvt
specification and plan, section 16: release 1.0's RTL with the patches of
ECO 1.1 and the mends of CRD_LOAD and of the APB port at a reset of
``clk``, laid out by a whole run of the flow (layout v14) with the
outline, pins, pin order, floorplan, grid and scripts of release 1.0. Its
whole sign-off run s10 of commit 7398fed is called s10 below
(runs/v14_fcvt.rst, section 5). Its hand-off views passed the view check,
the LEF check and the check of the models against flat timing at all
three corners (runs/v14_fcvt.rst, section 7).

Release 1.0's layout is that of the whole sign-off run s5 of commit
5fc2e11, called s5 below (runs/signoff_fcvt.rst, section 5), and release
1.1 is s5 with one functional ECO (runs/eco_fcvt.rst). Figures named s5,
E1, r3 or s8 (layout v12) were measured on those layouts. They are kept
where layout v14 was not measured in the same way, and hold for it only
as far as they follow from the outline, the pins, the grid and the
scripts, which v14 shares; a figure from s10 or from v14's views is named
so. Where a
figure was worked out for these notes from a view, the view is named.

1 Views
=======

1.1 Files
---------

``make flow-handoff`` writes the views from the final results of layout
v14 into ``build/handoff`` with ``flow/handoff_layout.tcl``,
``flow/handoff_timing.tcl`` and ``flow/handoff_upf.tcl``, adds the related
supplies to the timing models with ``flow/handoff_supplies.py``, and checks
the views with ``flow/check_handoff.py`` (runs/handoff_fcvt.rst, sections
1 and 7). ``make handoff`` rebuilds from a clean checkout,
runs the whole sign-off and then makes the same views. Table 1 lists the
views and the step of a top-level flow that reads each.

.. list-table:: Table 1. Hand-off views
   :header-rows: 1
   :widths: 22 38 40

   * - File
     - Contents
     - Read by
   * - ``fcvt.gds``
     - layout, the flow's ``6_final.gds``, in which the 12 macros stand
       as empty cells named after their masters
     - the chip's GDS merge, chip DRC and LVS
   * - ``fcvt.lef``
     - abstract: outline, 732 signal pins, the supply pins on M9 and the
       obstructions of every layer (section 2)
     - floorplan, placement, global and detailed routing of the top
   * - ``fcvt_slow.lib``, ``fcvt_typ.lib``, ``fcvt_fast.lib``
     - timing models, one cell ``fcvt`` with late and early arcs, the
       supply pins and the related supply of every signal pin (sections
       1.2 and 1.3)
     - top synthesis, placement and timing repair, clock tree
       synthesis (insertion delay of the clock pins), top timing at each
       corner
   * - ``fcvt.v``
     - final netlist, flat, the path of each cell in its name (the 121,291
       placed cells of 1.1, 121,211 in s5, and the 12 macros, no fill)
     - flat timing of the top with ``fcvt.spef``, gate-level simulation,
       LVS of the top, equivalence
   * - ``fcvt.def``
     - routed layout, the flow's ``6_final.def``, with the supply
       connection of every cell
     - flat views of the top, power analysis of the chip
   * - ``fcvt.spef``
     - parasitics of the flow's final extraction, one file for all corners
       (section 1.2)
     - flat timing and power of the top with ``fcvt.v``
   * - ``fcvt_convert.sdc``, ``fcvt_bypass.sdc``, ``fcvt_shift.sdc``,
       ``fcvt_bist.sdc``
     - the constraints of each mode as signed off, written at the slow
       corner with the trees built and the input drivers in
     - timing of the block in the top's context, and the top's own budgets
       at the block's ports (section 6)
   * - ``fcvt.upf``
     - power intent of the flat netlist ``fcvt.v`` (section 1.3)
     - the chip's power intent, power-aware simulation, isolation checks
   * - ``fcvt.pins``
     - pin order: port, direction, side, layer and centre in um
     - pin planning of the top, bus order toward the PHY and the fabric

1.2 Corners and modes of the models
-----------------------------------

Each timing model was written in a session of its own from the routed
database, that corner's libraries, the flow's parasitics and
``constraints/fcvt.sdc`` in convert mode with the trees built and without
input drivers (``PORT_DRIVERS=0``). The arcs carry the constraints' derates
(0.95 early, 1.05 late, 0.90 and 1.10 on the macros), and the macros'
views are typical at every corner. Table 2 gives the corner of each model,
from the libraries that ``flow/config.mk`` names and the nominal values in
each model.

=================  ==========  ============  =======  ===========  ========
Model              Library     Kit corner    Voltage  Temperature  Mode
=================  ==========  ============  =======  ===========  ========
``fcvt_slow.lib``  fcvt_slow   WC (SS)       0.63 V   100 C        convert
``fcvt_typ.lib``   fcvt_typ    TC (TT)       0.70 V   25 C         convert
``fcvt_fast.lib``  fcvt_fast   BC (FF)       0.77 V   0 C          convert
=================  ==========  ============  =======  ===========  ========

No model of its own is written for bypass, shift or bist. The bist
constraints are those of convert mode, and in bypass mode the switched
outputs are held at their clamp value, so the convert model holds for both.
Shift runs both clocks at 10 ns with 3.0 ns budgets, and its timing stands
in ``fcvt_shift.sdc`` only. A model leaves out exceptions given with
``-to`` or ``-through``, so the 888 ps bounds to ``pd_req`` and
``scan_out[7:0]`` are not in the models.

The platform's extraction rules hold one model, so ``fcvt.spef`` serves
all three corners. It is the flow's extraction, which counts 248.8 pF of
wire capacitance against the 227.7 pF of sign-off's own, 9.3% more
(runs/handoff_fcvt.rst, section 4). The figures of sign-off stand on sign-off's
extraction.

1.3 Power intent and supply pins
--------------------------------

``fcvt.upf`` gives the power intent of the flat netlist in that netlist's
instance names. It is generated by ``flow/handoff_upf.tcl`` from the final
database, which puts each cell in the domain of the net on its ``VDD``
pin. In 1.1 PD_SW holds the 83,838 instances on ``VDD_SW``, the switched
units with their 11 macros, and PD_AO holds the top scope with the ports
and the 37,465 instances on ``VDD``, among them the replay macro, the
clamps, the isolation register and the four new port buffers (83,762 and
37,461 in s5, runs/handoff_fcvt.rst, Table 6). Fill, decap
and tap cells are not in the netlist and are left out.

The supply ports are ``VDD``, ``VDD_SW`` and ``VSS``, and ``VDD_SW`` is
either on or off. No switch stands inside the block. Every output of PD_SW
is clamped to 0 by the 344 kept AND cells of ``u_iso`` and
``u_scan_clamp``, which the intent names with ``-instance`` as its
isolation cells, each with the data pin that the switched signal reaches.
They are always-on cells on ``VDD``. Their enable is ``u_power._010_``,
the inverted output of the isolation register ``u_power.iso$_DFFE_PP_``,
so isolation is on while that net is low. Both domains run at one voltage,
so there is no level shifter. The port states are written at 0.70 V only.

Each Liberty model declares the supply pins ``VDD``, ``VDD_SW`` (both
``primary_power``) and ``VSS`` (``primary_ground``) and gives every one of
its 732 signal pins a ``related_power_pin`` and a ``related_ground_pin``.
``flow/handoff_supplies.py`` takes them from the UPF domain of the cells
at each port. In 1.1 all 732 pins relate to ``VDD`` and to ``VSS``
(section 4.4). In 1.0 the four ``scan_in[3:0]`` related to ``VDD_SW``.

The hand-off check compares the domains with the supply of each cell in
``fcvt.def``, the isolation with the netlist's connectivity, and the
models' related supplies with the cells at each port, and it loads every
model in the router's timer and in OpenSTA. It also requires every supply
connection of ``fcvt.def`` to stand in SPECIALNETS. Two more checks
compare the LEF with the GDS (outline, pin names, layers and shapes) and
each model with flat timing of the routed block at its corner. All three
passed on the views of 1.1 (runs/handoff_fcvt.rst, section 10).

2 Outline and pins
==================

2.1 Outline and regions
-----------------------

The die is 298.62 by 149.31 um (44,586.95 um2), with the core 1.08 um
inside each edge (``flow/config.mk``). The abstract is ``CLASS BLOCK`` with
its origin at the south-west corner and states no symmetry. The views were
made and checked in the R0 orientation only. Table 3 gives the regions of
the layout of record, from the regions of ``fcvt.def``.

====================  ==================================  ====================
Region                Extent (um)                         Supply
====================  ==================================  ====================
switched region       x 23.058 to 249.588,                ``VDD_SW``, ``VSS``
(fence PD_SW)         y 21.465 to 148.230
west column           x 0 to 23.058, full height          ``VDD``, ``VSS``
corridor              x 23.058 to 249.588,                ``VDD``, ``VSS``
                      y 0 to 21.465
east column           x 249.588 to 298.62, full height    ``VDD``, ``VSS``
====================  ==================================  ====================

The replay macro stands flush with the core's north-east corner, and the
port registers of the west and east edges stand in strips along those
edges (IO_WEST, x 1.08 to 6.102 um, and IO_EAST, x 289.98 to 297.54 um
below y 63.144 um).

2.2 Pins
--------

Every signal pin is a 0.024 by 0.084 um rectangle on the die edge. The pin
order in ``fcvt.pins`` runs by side (west, east, south) and then from south
to north or from west to east. Table 4 counts the pins of each side, from
``fcvt.pins``.

=====  ======  =======  =====  ====================  ===========  =====================
Side   Inputs  Outputs  Layer  Span (um)             Least pitch  Ports
=====  ======  =======  =====  ====================  ===========  =====================
west   274     47       M4     y 8.268 to 65.964     0.096 um     ``rx_*``
east   48      258      M4     y 8.556 to 62.892     0.096 um     ``tx_*``, ``crd_*``
south  62      43       M5     x 0.780 to 297.804    0.096 um     APB, power, test,
                                                                  clocks and resets
north  0       0        none
=====  ======  =======  =====  ====================  ===========  =====================

The east pins stand below the replay macro (``flow/pins.tcl``). On the
south edge ``clk`` is at x 150.636 um and ``pclk`` at x 260.556 um, and
the APB, power and reset pins gather between x 250 and 271 um. The 14 APB
inputs that the block does not read (``apb_paddr[1:0]`` and
``apb_pwdata[31:20]``) stand at the two south corners and connect to no
cell. They must still be driven or tied at the top.

2.3 Layers over the block
-------------------------

The block routes signals on M2 to M7, and M8 and M9 carry only its supply
mesh (``flow/config.mk``, ``signoff/fcvt.limits.toml``). The abstract
blocks each layer only where the block has metal, with its shapes grown by
a factor of 6, so that gaps between straps stay open. Table 5 gives the
share of each layer that the obstructions cover (runs/handoff_fcvt.rst,
section 2).

=========  ====  ====  ====  ====  ====  ====  ====  ====  ====
Layer      M1    M2    M3    M4    M5    M6    M7    M8    M9
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====
Blocked    95%   96%   90%   92%   75%   84%   83%   59%   59%
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====

The M8 and M9 straps are 1.6 um wide at a 5.4 um pitch, with gaps of 1.1
um between them (``flow/pdn.tcl``, ``fcvt.lef``). The 1 um spacing that wide
wires need on those layers (fcvt specification and plan, section 13.1)
leaves no room for a top wire in such a gap, so the top should route no
signal on M8 or M9 over the block, and its own supply mesh must stop at
the block's edges. Over-the-block routes of the top on M5 to M7 were not
tried, and the abstract was not compared with the GDS
(runs/handoff_fcvt.rst, section 8).

2.4 Neighbours
--------------

The block carries no halo. Its metal reaches the die edge on M4 and M5 at
the pins, and Table 6 gives how close the obstructions of each layer come
to each edge, worked out from ``fcvt.lef``.

=========  ========  ========  ========  ========
Layer      West      East      South     North
=========  ========  ========  ========  ========
M1         1.080 um  1.080 um  1.071 um  1.071 um
M2         0.031 um  0.049 um  0.036 um  0.954 um
M3         0.036 um  0.054 um  0.031 um  0.673 um
M4         0 (pins)  0 (pins)  0.048 um  0.678 um
M5         0.048 um  0.036 um  0 (pins)  0.338 um
M6         0.037 um  0.025 um  0.064 um  0.350 um
M7         1.376 um  1.436 um  0.053 um  0.339 um
M8         1.180 um  1.436 um  1.180 um  0.730 um
M9         1.180 um  1.540 um  1.071 um  0.730 um
=========  ========  ========  ========  ========

A neighbour must leave the top room to reach the pins on the west, east
and south edges. The north edge has no pin. Abutment was not checked
against the kit's spacing rules.

The bumps fix the pitch of the copies. A copy's origin must stand on the
45 um bump grid less the block's bump offset (section 3.2), so copies step
by multiples of 45 um. Since the die is 298.62 by 149.31 um, the least
pitch of two copies in R0 is 315 um east-west and 180 um north-south,
which leaves 16.38 um and 30.69 um between them (worked out from the
outline). The routing demand of the port buses in those gaps was not
studied.

3 Supplies
==========

3.1 Supply pins and bumps
-------------------------

``VDD``, ``VDD_SW`` and ``VSS`` are pins on their M9 straps, which run
north-south over the die (``fcvt.lef``). ``VDD`` has straps over the west
and east columns and, south of y 20.465 um, across the corridor.
``VDD_SW`` has straps only over the switched region, from y 21.465 um up.
``VSS`` runs over the whole die and is joined in metal across the boundary
of the switched region. ``VDD`` and ``VDD_SW`` are separate nets and must
not be joined at the top.

The block has 21 bumps of 16 um pads on the chip's 45 um grid, in seven
columns at x 14.0 + 45 i um and three rows at y 12.4 + 45 j um from its
south-west corner (``flow/bumps.tcl``, ``flow/power_sources.toml``). Each
pad lies wholly inside one region. Sign-off feeds each net at source
points every 2 um on the M9 straps of the net under each of its pads
(``flow/power_sources.toml``, included by ``signoff/fcvt.toml``), so the
chip's bump must land on exactly those straps. Table 7 gives the net of
each bump, from ``flow/power_sources.toml``.

=====  ============  ===========  ===========  ===========  ===========  ===========  ============
Row    x 14.0 (W)    x 59.0       x 104.0      x 149.0      x 194.0      x 239.0      x 284.0 (E)
=====  ============  ===========  ===========  ===========  ===========  ===========  ============
y 102  ``VSS``       ``VDD_SW``   ``VSS``      ``VDD_SW``   ``VSS``      ``VDD_SW``   ``VSS``
y 57   ``VDD``       ``VSS``      ``VDD_SW``   ``VSS``      ``VDD_SW``   ``VSS``      ``VDD``
y 12   ``VSS``       ``VDD``      ``VSS``      ``VDD``      ``VSS``      ``VDD``      ``VSS``
=====  ============  ===========  ===========  ===========  ===========  ===========  ============

The rows are at y 12.4, 57.4 and 102.4 um. The first and last columns
stand in the west and east columns, five pads of the bottom row in the
corridor, and the other ten over the switched region. Five bumps carry
``VDD``, five ``VDD_SW`` and eleven ``VSS``, and pads alternate between
supply and ground.

3.2 Bump grid and origin
------------------------

In R0 the block's origin must stand 14.0 um west and 12.4 um south of a
point of the chip's bump grid. Its first bump then falls on that point and
the other twenty on the grid beyond it. The offset centres the pads on the outline and keeps a whole pad
over each always-on region (fcvt specification and plan, section 13.1). In
a mirrored copy the offset changes with the mirror, which was not checked
(section 2.1).

3.3 Switched supply
-------------------

The switch of ``VDD_SW`` stands outside the block, on request by
``pd_req`` (section 4). The block holds no switch cell and no isolation
supply of its own, since its clamps are always-on cells. The chip feeds
``VDD_SW`` to the five ``VDD_SW`` bumps of Table 7 through its switch.
Table 8 gives the power of each net in the full-rate DRS workload in
convert mode at the typical corner, from sign-off's ir analysis of s10 (its
log for each net), with the currents at 0.70 V worked out from it.

==========  ========  =========  =====  ============  ======================
Net         Power     Current    Bumps  Current a     At 1.25 times the
                                        bump (mean)   power, a bump
==========  ========  =========  =====  ============  ======================
``VDD``     41.5 mW   59.3 mA    5      11.9 mA       14.8 mA
``VDD_SW``  135 mW    193 mA     5      38.6 mA       48.2 mA
``VSS``     177 mW    253 mA     11     23.0 mA       28.7 mA
==========  ========  =========  =====  ============  ======================

The block draws 176.8 mW in that workload (s10 power), and drew 176.2 mW
in s5, of which the macros took 106.5 mW, and 165.4 mW in the full-rate
bypass workload on that layout (s5 power, runs/signoff_fcvt.rst, section
5). The macros' power is what their
Liberty files and the specification's per-macro figures give, so these are
estimates. The switch must carry the ``VDD_SW`` current of Table 8. Its on
resistance, the inrush at power-up and the ramp time of ``VDD_SW`` were
not measured.

3.4 IR drop
-----------

The specification's IR limit is 3% per rail at 1.25 times the power of
the full-rate DRS workload, which sign-off holds as 2.4% at the workload's
power (``signoff/fcvt.limits.toml``), 16.8 mV at 0.70 V. Sign-off's ir
check takes the supplies as ideal at the bump source points. The drop of
the chip's bumps, package, grid and switch adds to the block's, so only
the rest of the limit is left for them. Table 9 gives the block's drop in
s10 (runs/v14_fcvt.rst, section 5), with the bypass workload's from s5, and
the share of the limit that it uses, worked out from those figures.

==========  ==============  ==============  =============  ===================
Net         Drop, DRS       Drop, bypass    Share of the   Left for the chip
            workload        workload        2.4% limit     (DRS workload)
==========  ==============  ==============  =============  ===================
``VDD``     1.26%, 8.8 mV   1.30% (s5)      52%            1.14 points, 8.0 mV
``VDD_SW``  2.22%, 15.6 mV  2.17% (s5)      93%            0.18 points, 1.2 mV
``VSS``     2.32%, 16.3 mV  2.27% (s5)      97%            0.08 points, 0.5 mV
==========  ==============  ==============  =============  ===================

In s10 the worst ``VDD_SW`` node was the macro of ``u_hdrq3`` (99.3, 134.1 um) and
the worst ``VSS`` node the macro of ``u_hdrq2`` (67.4, 134.1 um), in the
queue row at the north edge, and the worst ``VDD`` node a cell of the
egress in the east column (251.7, 101.3 um). With the whole limit held end to end,
the ``VDD_SW`` path through the chip's switch and the ``VSS`` path through
its bumps have almost nothing left. The chip must therefore either keep
its own drop on those nets below about 1 mV or agree a new split of the
limit. Current density is not judged by sign-off and was not checked
(runs/power_fcvt.rst, section 6).

4 Power control
===============

4.1 Sequence
------------

The power sequencer in ``u_power`` raises ``pd_req`` to ask for
``VDD_SW`` and waits for ``pd_pgood``, which comes from the chip's power
controller at any time and passes a two-flop synchronizer on ``clk`` that
has no reset. Request and power-good form a four-phase handshake. A
power-up starts when CTRL.POWER_REQ is 1 and the domain is off. A
power-down starts when POWER_REQ is 0, the domain is on and the block is
in bypass mode (fcvt ports, formats and registers, section 8). Table 10
gives each state of the sequencer (STATUS bits [11:8]) with what the
controller sees and what the block's ports do. The isolation, clock and
reset columns come from ``rtl/fcvt_power.v``.

.. list-table:: Table 10. Power states
   :header-rows: 1
   :widths: 14 9 13 10 11 11 32

   * - State
     - ``pd_req``
     - ``pd_pgood`` awaited
     - Isolation
     - Switched clock
     - ``sw_rst``
     - Ports
   * - 0 WAIT_OFF
     - low
     - low
     - set
     - stopped
     - held
     - device link ignored in convert mode, ``scan_out[3:0]`` at 0
   * - 1 OFF
     - low
     - none
     - set
     - stopped
     - held
     - as WAIT_OFF
   * - 2 WAIT_ON
     - high
     - high
     - set
     - stopped
     - held
     - as WAIT_OFF
   * - 3 RESET
     - high
     - none
     - set
     - running
     - held, 16 cycles
     - as WAIT_OFF
   * - 4 RELEASE
     - high
     - none
     - set
     - running
     - released
     - as WAIT_OFF
   * - 5 ON
     - high
     - none
     - released
     - running
     - released
     - convert path in use, link credits granted when convert mode and ON
       begin together, ``scan_out[3:0]`` showing the switched chains'
       last flops, which ``sw_rst`` sets (section 7.1)
   * - 6 ISOLATE
     - high
     - none
     - set
     - running
     - released
     - reached in bypass mode only, ``scan_out[3:0]`` at 0
   * - 7 WAIT_DOWN
     - low
     - low
     - set
     - stopped
     - held
     - reached in bypass mode only, ``scan_out[3:0]`` at 0

Every port is driven or received by always-on cells in 1.1 (section 4.4),
and every output comes from a register, so no port floats or goes unknown
while ``VDD_SW`` is off. The gate-level check ``gl-iso`` found no unknown
at an always-on flop or output under isolation, with ``test_mode`` low
and high, nor in the 3,079 cycles after a power-up in convert mode
(v14's final netlist in s10's make, runs/v14_fcvt.rst, section 6). In bypass mode the
device link, the egress and the credits run in the always-on domain in
every state.

By reading the RTL, the switched clock starts three ``clk`` edges after
``pd_pgood`` rises (two in the synchronizer and one to leave WAIT_ON), and
isolation is released about 20 ``clk`` cycles after the rise. The bench
checks that STATUS.POWER_ON never shows before ``pd_pgood`` has been high
for 18 cycles. In a power-down, isolation is set at the entry to ISOLATE,
and one cycle later ``pd_req`` falls together with the stop of the
switched clock and the assertion of ``sw_rst``.

4.2 What the controller must guarantee
--------------------------------------

The sequencer trusts ``pd_pgood`` once it has risen. The controller must
meet these rules, which follow from the sequencer in
``rtl/fcvt_power.v``:

- ``pd_pgood`` rises only after ``pd_req`` has risen and once ``VDD_SW``
  is within its operating range at every bump, since the switched clock
  runs three edges later.
- ``pd_pgood`` stays high, and ``VDD_SW`` stays on, as long as ``pd_req``
  is high.
- After ``pd_req`` falls, the controller cuts ``VDD_SW`` and then lowers
  ``pd_pgood``. The block counts the domain off only when it sees
  ``pd_pgood`` low.
- A fall of ``pd_req`` can come in any state, since a reset of ``clk``
  drops it (section 5.4), and must be answered in the same way, even in
  the middle of a power-up.
- Each level of ``pd_pgood`` is held for at least two ``clk`` cycles, so
  that the synchronizer sees it.
- ``pd_req`` leaves the block within 888 ps of a ``clk`` edge and has no
  hold relation to the controller's clock, so the controller synchronizes
  it. ``pd_pgood`` may change at any time and reaches the synchronizer
  within 888 ps (``constraints/fcvt.sdc``).
- While ``test_mode`` is high the ``pd_req`` register holds its value, and
  the controller keeps ``VDD_SW`` as it stands.

4.3 Late and glitching power-good
---------------------------------

The bench runs a power controller that lags ``pd_req`` by up to 60 cycles
on the way up and 90 on the way down, with a quick off and on, and
POWER_REQ changed during a power-up (``+test=modes``, passed in the s5
bench). A late power-good only holds the sequencer in WAIT_ON or
WAIT_DOWN. Neither state has a time-out, and a change of POWER_REQ is
taken only once the sequence has reached ON or OFF, so a power-good that
never comes holds the block in that state until ``rst_n``.

No test drives a glitch on ``pd_pgood`` outside test mode. By reading the
RTL:

- A pulse shorter than a ``clk`` cycle may be missed or taken by the
  synchronizer.
- A high pulse that is taken in WAIT_ON starts the power-up, and the
  sequencer does not look at ``pd_pgood`` again before WAIT_DOWN.
- A fall in ON is not watched, so the block goes on using the domain.
  STATUS.PGOOD shows the synchronized pin.
- A low pulse that is taken in WAIT_DOWN or WAIT_OFF ends the power-down
  there.
- A rise in OFF is ignored until the next POWER_REQ, which then finds
  power-good already high and starts the reset at once.

4.4 Related supply of the ports
-------------------------------

Table 11 gives the supply of the cells that drive or receive each port in
``fcvt.def``, which is also the ``related_power_pin`` of the port in every
model. ``VSS`` is the ground of every port.

.. list-table:: Table 11. Related supply by interface
   :header-rows: 1
   :widths: 16 46 12 26

   * - Interface
     - Ports
     - Supply
     - Cells at the port
   * - device link (west)
     - ``rx_valid``, ``rx_sof``, ``rx_data[271:0]``, ``rx_ack_*``,
       ``rx_retry_*``, ``rx_crd_*``
     - ``VDD``
     - port buffers and registers in the west column
   * - fabric (east)
     - ``tx_valid``, ``tx_sof``, ``tx_data[255:0]``, ``tx_ready``,
       ``tx_ack_*``, ``tx_replay_*``, ``crd_valid[4:0]``,
       ``crd_count[19:0]``
     - ``VDD``
     - port buffers and registers in the east column
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``VDD``
     - port buffers at the south edge, none for ``apb_paddr[1:0]`` and
       ``apb_pwdata[31:20]``, which connect to no cell
   * - power
     - ``pd_req``, ``pd_pgood``
     - ``VDD``
     - port buffers at the south edge
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[7:4]``, ``scan_out[7:0]``
     - ``VDD``
     - port buffers, with ``scan_out[3:0]`` behind the always-on clamps
   * - test, switched chains
     - ``scan_in[3:0]``
     - ``VDD``
     - port buffers ``eco_port_scan_in_0`` to ``_3`` in the always-on
       corridor under the pins, driving the switched buffers of release
       1.0 (``hold28902``, ``hold29835``, ``input945``, ``input946``)
   * - clocks and resets
     - ``clk``, ``pclk``, ``rst_n``, ``prst_n``
     - ``VDD``
     - clock root buffers and port buffers at the south edge

In 1.1 no port enters an unpowered cell while ``VDD_SW`` is off, so the
top need not hold any input while the domain is off. Each port buffer of
``scan_in[3:0]`` drives a cell in PD_SW, as the always-on registers that
feed the switched units do, without a clamp, since a driver in the
powered domain into an unpowered one needs none. In 1.0 the
``scan_in[3:0]`` pins entered switched cells directly, and the top had to
hold them low while the domain was off.

5 Clocks and resets
===================

5.1 Clocks
----------

``clk`` and ``pclk`` are asynchronous to each other. Every crossing
between them goes through a synchronizer or a held bus, and each is
bounded to one ``clk`` period (fcvt specification and plan, section 11.1).
Table 12 gives the clocks of each mode (``constraints/fcvt.sdc``).

========  ===================  ======================  =======================
Clock     convert, bypass,     shift                   Use
          bist
========  ===================  ======================  =======================
``clk``   0.888 ns             10 ns                   datapaths, registers,
          (1.125 GHz)                                  BIST, chains 0 to 6
``pclk``  5.0 ns (200 MHz)     10 ns                   APB side, chain 7
========  ===================  ======================  =======================

The tree of ``clk`` starts at its pin on the south edge and feeds the
always-on registers and one clock gate (``u_sw_clock_gate.u_icg``), behind
which the switched tree is built. The macros' clock pins are taken from
the tree ahead of the registers around them. The constraints set 27 ps of
setup and 8 ps of hold uncertainty on both clocks.

5.2 Insertion delay
-------------------

The top must clock the block's ``clk`` pin early by the block's insertion,
so that its registers facing the block are clocked together with the
block's own registers. The port budgets of section 6 are referred to the
mean arrival inside the block. Table 13 gives the arrival at the
registers' clock pins in sign-off's timing of s5 (the sinks of its
convert-mode reports at each corner, 21,934 registers on ``clk`` and 74 on
``pclk``), worked out as the earliest, mean and latest arrival and the
spread between the first and the last.

=====  ======  =========  ========  =========  ========
Clock  Corner  Earliest   Mean      Latest     Spread
=====  ======  =========  ========  =========  ========
clk    SS      318.3 ps   325.8 ps  343.9 ps   25.6 ps
clk    TT      240.6 ps   246.9 ps  263.2 ps   22.6 ps
clk    FF      194.7 ps   202.1 ps  217.2 ps   22.5 ps
pclk   SS      64.9 ps    65.4 ps   65.8 ps    0.9 ps
pclk   TT      46.9 ps    47.5 ps   48.0 ps    1.1 ps
pclk   FF      36.7 ps    37.4 ps   38.0 ps    1.3 ps
=====  ======  =========  ========  =========  ========

The project's clock check of the s5 layout, on the flow's extraction,
reads 321.0 to 344.6 ps of insertion on ``clk`` at SS with 23.7 ps of
spread, 22.9 ps of spread at TT and at FF, and 1.1 to 1.4 ps on ``pclk``
(flow-check-final on s5, runs/signoff_fcvt.rst, section 5). Its limits are
355 ps of insertion and 30 ps of spread at SS.

The models carry the insertion as their minimum and maximum clock-tree
path. Table 14 gives them at 20 ps of input slew, worked out from the
three models with the larger of rise and fall taken for the maximum and
the smaller for the minimum. The models' range is wider than Table 13.
It carries the derates of 0.95 and 1.05, and the rest of the difference
was not traced.

=====  =============  =============  =============
Clock  slow           typ            fast
=====  =============  =============  =============
clk    306.9 to       231.4 to       187.4 to
       390.1 ps       296.8 ps       244.4 ps
pclk   46.7 to        35.9 to        29.4 to
       53.7 ps        41.0 ps        33.7 ps
=====  =============  =============  =============

5.3 Clock pins
--------------

Table 15 gives the load and the limits of the clock pins, from the models.

=======================  ==========  ==========  ==========
Figure                   slow        typ         fast
=======================  ==========  ==========  ==========
``clk`` capacitance      1.31 fF     1.40 fF     1.54 fF
``pclk`` capacitance     4.85 fF     5.03 fF     5.30 fF
``clk`` least period     860.3 ps    636.3 ps    583.0 ps
``pclk`` least period    558.8 ps    396.6 ps    307.4 ps
=======================  ==========  ==========  ==========

At the slow corner the least pulse width on ``clk`` is 106 ps high and 110
ps low, and on ``pclk`` 50 ps and 49 ps, at 20 ps of slew. The models are
tabled for input slews up to about 320 ps. Sign-off's constraints drive
every input, clocks included, from a BUFx2_ASAP7_75t_L and load every
output with 4 fF. They set no limit on the clock-pin slew inside the
block, which reads at most 35.7 ps (flow-check-final on s5).

5.4 Resets
----------

``rst_n`` resets everything on ``clk`` and ``prst_n`` everything on
``pclk``. Each passes a reset synchronizer that asserts at once and
releases after two edges, and the registers behind it reset
synchronously, so the clock must run during the reset. Table 16 gives the
minimum length of each reset and what it does when asserted alone (fcvt
specification and plan, section 5).

.. list-table:: Table 16. Resets
   :header-rows: 1
   :widths: 12 16 72

   * - Reset
     - Minimum
     - Asserted alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Resets the always-on datapaths, the registers, the credit counters
       (to CRD_LIMIT) and the egress pointers, and puts the sequencer in
       WAIT_OFF, with ``pd_req`` low, isolation set, the switched clock
       stopped and ``sw_rst`` held. The switched domain is reset in full
       by the next power-up. The block then starts in convert mode with no
       link credits granted. ``apb_pready`` can still rise at the first
       two ``pclk`` edges after the fall of ``rst_n`` and then stays low
       until the ``clk`` side has left reset. An access whose transfer
       ends after the fall takes effect after the reset, once. The
       ``pd_pgood`` synchronizer and the macro contents are kept.
   * - ``prst_n``
     - 4 ``pclk`` cycles
     - Resets the ``pclk`` side of APB only. An access in flight gets no
       completion. Traffic on ``clk`` goes on.

After ``rst_n`` the sequencer keeps isolation set and ``pd_req`` low until
it sees ``pd_pgood`` low, whatever the pin showed before. The egress's
sequence numbers start again (``rtl/fcvt_egress.v``), so the fabric port's
link state must be reset with it. ``rst_n`` and ``prst_n`` stay high
through scan shift and capture (``signoff/fcvt.toml``), and the
synchronizers have no test bypass (``rtl/fcvt_reset_sync.v``). The
isolation and ``pd_req`` registers are not reset while ``test_mode`` is
high. Recovery of ``rst_n`` at the synchronizer has +775 ps of slack at SS
in every mode (s5 slack).

6 Port timing
=============

6.1 Budgets
-----------

The block was closed to the specification's port budgets
(``signoff/fcvt.limits.toml``, ``constraints/fcvt.sdc``). Each budget is
the external share of the period, given as the maximum input or output
delay against the mean clock arrival at the block's registers (the
``-reference_pin`` of the hand-off constraints, the clock pin of
``u_hdrq3.tail[3][8]$_DFFE_PP_`` for ``clk`` and of
``u_apb.apb_prdata[12]$_SDFFE_PP0P_`` for ``pclk``). The minimum delay is 0.
Table 17 gives the budgets and the logic left inside the block (fcvt
specification and plan, section 11.3).

=====================================  ======  ===========  ============
Ports                                  Clock   External     Inside
=====================================  ======  ===========  ============
``rx_valid``, ``rx_sof``, ``rx_data``  clk     400 ps       418 ps
``rx_ack_*``, ``rx_retry_*``,          clk     400 ps       361 ps
``rx_crd_*``
``tx_ready``, ``tx_ack_*``,            clk     445 ps       375 ps
``tx_replay_*``, ``crd_*``
``tx_valid``, ``tx_sof``, ``tx_data``  clk     445 ps       318 ps
``apb_*`` inputs                       pclk    2.0 ns
``apb_*`` outputs                      pclk    2.0 ns       2.75 ns
every timed port, shift                both    3.0 ns
``pd_pgood``, ``pd_req``, ``rst_n``,   clk     888 ps
``prst_n``, ``scan_*`` outside shift           bound
=====================================  ======  ===========  ============

``tx_ready`` drives the enables of the output register and its skid
buffer, about 770 loads behind a buffer tree. In s10 every mode met setup
with +35.5 ps (SS) and hold with +4.9 ps (FF, in shift; +8.7 ps in the
functional modes), the worst of the corners (s10 slack;
s5: +42.2 ps at SS, +6.8 ps at FF). In s5 the worst hold path started
at ``apb_paddr[2]``, so the APB inputs may not change before the block's
``pclk`` arrival, and the output with the least setup slack was
``tx_data[253]``, with +196.3 ps at SS; the paths of s10 were not read out
for these notes.

6.2 Model figures
-----------------

Table 18 gives the setup and hold of the inputs and Table 19 the
clock-to-output delays of the outputs, both against the clock pin of the
block, so that they include the insertion of section 5.2. They were worked
out from the three models at 20 ps of clock slew, 20 ps of data slew and a
4 fF load, as the largest setup and hold and the largest late and
smallest early delay over the bits of each group and over rise and fall.
For the egress outputs they equal the figures of the hand-off check
(runs/handoff_fcvt.rst, Table 4). They are the models of 1.0. Those of
1.1 agree with them within 1 ps in every port group but the setup of
``scan_in[3:0]``, which the port buffers move by up to 82.5 ps at SS
under the shift constraints' exception (flow/check_handoff_timing.py on
the 1.0 models against the ECO layout's flat timing). A negative setup means that the data may
arrive after the edge at the pin.

.. list-table:: Table 18. Inputs, setup and hold at the pin
   :header-rows: 1
   :widths: 28 8 16 16 16 16

   * - Ports
     - Clock
     - Setup, slow
     - Hold, slow
     - Setup / hold, typ
     - Setup / hold, fast
   * - ``rx_valid``, ``rx_sof``, ``rx_data``
     - clk
     - -69.5 ps
     - 253.2 ps
     - -64.8 / 197.4 ps
     - -59.5 / 165.2 ps
   * - ``tx_ready``
     - clk
     - 19.8 ps
     - 247.5 ps
     - 3.1 / 192.7 ps
     - -4.0 / 160.2 ps
   * - ``tx_ack_*``, ``tx_replay_*``, ``crd_*``
     - clk
     - -60.2 ps
     - 229.3 ps
     - -61.3 / 183.9 ps
     - -63.0 / 155.5 ps
   * - ``apb_*`` inputs
     - pclk
     - 371.2 ps
     - 12.9 ps
     - 258.5 / 11.0 ps
     - 196.4 / 12.8 ps
   * - ``pd_pgood``
     - clk
     - -231.6 ps
     - none
     - -180.5 ps
     - -149.9 ps
   * - ``rst_n`` (recovery)
     - clk
     - -187.5 ps
     - none
     - -146.1 ps
     - -120.6 ps
   * - ``rst_n`` (recovery)
     - pclk
     - -31.4 ps
     - none
     - -21.3 ps
     - -17.2 ps
   * - ``prst_n`` (recovery)
     - pclk
     - -22.7 ps
     - none
     - -15.4 ps
     - -13.6 ps
   * - ``scan_in[6:0]``
     - clk
     - -93.3 ps
     - none
     - -82.5 ps
     - -76.6 ps
   * - ``scan_in[7]``
     - pclk
     - 44.8 ps
     - none
     - 30.1 ps
     - 21.8 ps

.. list-table:: Table 19. Outputs, clock-to-output at the pin
   :header-rows: 1
   :widths: 28 8 16 16 16 16

   * - Ports
     - Clock
     - Late, slow
     - Early, slow
     - Late / early, typ
     - Late / early, fast
   * - ``rx_ack_*``, ``rx_retry_*``, ``rx_crd_*``
     - clk
     - 479.3 ps
     - 433.5 ps
     - 351.9 / 323.5 ps
     - 277.9 / 258.5 ps
   * - ``tx_valid``, ``tx_sof``, ``tx_data``
     - clk
     - 530.7 ps
     - 429.3 ps
     - 388.1 / 321.4 ps
     - 305.1 / 257.8 ps
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - pclk
     - 259.5 ps
     - 180.6 ps
     - 177.1 / 130.2 ps
     - 131.6 / 100.1 ps
   * - ``pd_req``
     - clk
     - 494.0 ps
     - 463.8 ps
     - 361.1 / 345.5 ps
     - 285.9 / 276.1 ps
   * - ``scan_out[6:0]``
     - clk
     - 719.6 ps
     - 421.7 ps
     - 542.1 / 312.4 ps
     - 438.3 / 249.2 ps
   * - ``scan_out[7]``
     - pclk
     - 205.6 ps
     - 192.9 ps
     - 143.9 / 136.8 ps
     - 108.1 / 104.1 ps

The hold of the device-link and fabric inputs, up to 253 ps at the slow
corner, is the insertion less the short path to the port registers. A top
register clocked at the same time as the block's pin would need that much
delay on every such path, which is why the block's pin must be clocked
early (section 5.2). The outputs accept at most 23.04 fF in the models
(92.16 fF on 12 of them), and the inputs accept slews of up to 315 to
320 ps.

7 Test
======

7.1 Scan chains
---------------

The block has eight scan chains, stitched in the layout
(``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl``,
``flow/scan_reorder.tcl``). No chain crosses a domain or a clock. Each
chain ends on a register that its domain's reset sets: ``sw_rst`` for
chains 0 to 3, the synchronized ``rst_n`` for chains 4 to 6 and the
synchronized ``prst_n`` for chain 7. The last flop drives ``scan_out`` in
function too, so every ``scan_out`` is known from its domain's reset on,
and ``scan_out[3:0]`` from the power-up on (Table 10). Table 20 gives
each chain of layout v14, traced from ``scan_in`` to ``scan_out`` in the
final netlist by the gate-level scan check, with the pin positions from
its DEF. The 22,059 scan flops are every register but the isolation and
``pd_req`` registers and the six flops of the three reset synchronizers.

.. list-table:: Table 20. Scan chains of layout v14
   :header-rows: 1
   :widths: 7 11 11 11 18 8 34

   * - Chain
     - ``scan_in`` x
     - ``scan_out`` x
     - Domain
     - Clock
     - Flops
     - Last flop, set by
   * - 0
     - 35.340 um
     - 271.020 um
     - switched
     - ``clk`` behind the switched clock gate
     - 3,220
     - ``u_hdrq0.macro_rd[5]``, ``sw_rst``
   * - 1
     - 72.012 um
     - 271.116 um
     - switched
     - as chain 0
     - 3,220
     - ``u_hdrq2.macro_rd[5]``, ``sw_rst``
   * - 2
     - 135.084 um
     - 271.212 um
     - switched
     - as chain 0
     - 3,220
     - ``u_hdrq4.macro_wr[5]``, ``sw_rst``
   * - 3
     - 219.276 um
     - 270.924 um
     - switched
     - as chain 0
     - 3,220
     - ``u_hdrq2.macro_cnt[1]``, ``sw_rst``
   * - 4
     - 41.388 um
     - 11.916 um
     - always-on
     - ``clk``
     - 3,034
     - ``u_bypass.expected[3]``, ``rst_n``
   * - 5
     - 82.572 um
     - 219.468 um
     - always-on
     - ``clk``
     - 3,034
     - ``u_egress.stage_data[195]``, ``rst_n``
   * - 6
     - 226.188 um
     - 259.788 um
     - always-on
     - ``clk``
     - 3,034
     - ``u_egress.write_data[228]``, ``rst_n``
   * - 7
     - 275.436 um
     - 277.164 um
     - always-on
     - ``pclk``
     - 77
     - ``u_apb.apb_prdata[19]``, ``prst_n``

Each flop feeds the next one's scan input from its inverted output (QN),
and no hop inverts, so the data is inverted at every flop. The switched
chains end on the always-on clamps ``u_scan_clamp[0..3]``, which hold
``scan_out[3:0]`` at 0 while isolation is set. The hand-off carries no
scan-chain view (the DEF has no SCANCHAINS section), so the order must be
traced from ``fcvt.v``. A load of the longest chain takes 3,220 shift
cycles, 32.2 us at 10 ns.

7.2 Test pins
-------------

``scan_en`` selects the scan inputs of every flop and forces the switched
clock gate on through its test enable, so the switched chains shift
whatever the functional enable holds. ``test_mode`` reaches only the power
unit, where it holds the isolation and ``pd_req`` registers
(``rtl/fcvt_power.v``). Both pins are static outside a test
(``signoff/fcvt.toml``). A test runs as follows:

1. Bring the switched domain up by the normal sequence (POWER_REQ, then
   ``pd_req`` and ``pd_pgood``) until STATUS shows ON, since isolation is
   released only there.
2. Hold ``rst_n`` and ``prst_n`` high, raise ``test_mode``, then
   ``scan_en`` to shift.
3. Shift at up to 100 MHz on both ``clk`` and ``pclk`` (shift mode, 3.0 ns
   budgets on every timed port), since chain 7 shifts on ``pclk``.

Shift has +259.6 ps of setup slack at SS and +4.9 ps of hold at FF (s10
slack). Capture with ``scan_en`` low and ``test_mode`` high has the paths
of convert mode with the two power registers held, and no mode of its own
times it. The gate-level scan check (``gl-scan``) shifted through every
chain of v14's final netlist in s10's make (runs/v14_fcvt.rst, section
6). The
equivalence of the final netlist and the RTL was checked with ``scan_en``
at 0 only.

7.3 Memory BIST
---------------

Twelve engines, one a macro, run March C- at speed on ``clk``. Software
starts all of them by a write of CTRL with BIST_START (bit 8) set, keeping
MODE_REQ and POWER_REQ as they stand in the same write, and then polls
STATUS until BIST_BUSY (bit 5) is low and BIST_DONE (bit 6) high.
BIST_FAIL (bit 7) and BIST_RESULT (0x060, bits [11:0], one bit a macro in
the order of fcvt ports, formats and registers, Table 10) give the
result. BIST owns the macros while it runs, so it is run only with the
link idle. A switched macro whose domain is off when BIST starts is
reported as failing, since it was not tested.

Each engine takes ten operations a word at one a cycle, so 640 cycles for
the 64-word macros, 1,280 for the data queue's 128-word macros and 2,560
for the replay buffer's 256 words, which sets the run time at 2,560
``clk`` cycles (2.3 us) and a few cycles more for the start and the read
pipeline (``rtl/fcvt_mbist.v``, ``rtl/fcvt_mbist_ctl.v``). No bench
measures the run time. ``+test=bist`` runs BIST with the domain on, with it
off (0x7FF reported) and in bypass mode with it on, and requires each run
to finish within 8,000 cycles. It passed in the s5 bench, ``gl-bist``
passed on the s5 netlist with all 12 macros, and ``bist-stuck`` shows a
stuck bit in the replay buffer failing it (BIST_RESULT 0x800).

8 Not checked and known weaknesses
==================================

8.1 Open items of the project
-----------------------------

The project's open items (README, section 4) stand as follows:

- Global routing of s5 leaves 9 gcell edges one track over the adjusted
  capacity, against no overflow. Detailed routing ends with no violation.
  A variant with 1 edge (run s6 of commit d19f8b1) spread ``clk`` over
  30.0 ps against the project's 30 ps and was not adopted.
- ``VSS`` drops 2.31% against 2.4% in s5, the least margin of the
  sign-off figures after hold (+6.8 ps at FF), which leaves the chip
  0.6 mV (section 3.4).
- The planned size is the frozen RTL's 104,645 cells, about twice the
  first estimate of 50,000, mostly from the header queues' head and tail
  FIFOs, the bypass east buffer and the selects of the multi-word
  datapaths (fcvt specification and plan, section 12.1). The sign-off
  limits still give 100,000 as the planned figure, which the netlist
  exceeds by 4.6%, within the 1.5 times that the size check allows.
- The bench measures a conversion latency of 16 cycles, within the limit
  of 17, where data chunks owed to earlier headers hold a message for the
  next flit. The path itself is 12 cycles (fcvt specification and plan,
  section 9.1).
- Three of the five mutants that survived the s5 mutant check are caught
  by no test (``rtl/fcvt_hdrq.v`` line 103, ``rtl/fcvt_mbist.v`` line 140,
  ``rtl/fcvt_bypass.v`` line 536). By reading the RTL no input reaches
  them, which is not proved (runs/mutants_fcvt.rst). The one at line 140
  also survives the BIST reads that ``+test=resets`` makes first after
  each reset (runs/mutants_fcvt.rst, section 3).
- Sign-off's equivalence of RTL and netlist rests on 20,000 random cycles
  for 343 of 68,550 compare points, and compares with ``scan_en`` at 0
  only.
- The macros' timing views are typical only, their power is what Liberty
  and the specification's figures state, and the drc deck ran on 90 of the
  die's 450 windows.
- The flow's UPF (``flow/fcvt.upf``) names the RTL's hierarchy. The
  hand-off UPF (section 1.3) is generated for the flat netlist's instances
  and checked against the netlist and the DEF, but no UPF tool has read it
  (runs/handoff_fcvt.rst, section 8).
- Current density is not judged by sign-off and was not checked. The
  flow's early IR analysis reads about a third of sign-off's drop.
- In 1.0 the mode controller's idle condition reads the header queues'
  head counts and the data queue's lines, not the tail FIFOs or the
  header macros, and a head that is empty over a loaded macro is held off
  only by the picked words' credits and the packer's open flit. 1.1 reads
  every queue's whole occupancy (fcvt specification and plan, sections
  6.2 and 15). With the credit condition and the packer's terms taken out
  of a copy of 1.1's RTL no grant finds a word in a queue, but 8 words in
  the packer's own open flit are lost at one grant, since that copy takes
  out the term that holds them (``make eco-mode-drain-case``). The change
  is reached with a loaded tail or macro in every class, for the data
  classes at the data queue only (``make eco-mode-drain-probe``).

8.2 Integration
---------------

These points bear on the chip and were not checked:

- No top read the views. The abstract and the models were not tried in a
  top's placement, routing or timing (runs/handoff_fcvt.rst, section 8).
- No top-level flow or power-aware simulation read ``fcvt.upf`` or the
  models' supply pins. The UPF was read by the hand-off check's own parser
  alone, since OpenROAD's ``read_upf`` takes no ``-include_scope``, supply
  ports or ``-instance``. How a tool takes the clamp and pin pairs of
  ``-instance``, the escaped names written without their backslash and
  the ``find_objects`` patterns is not known. The models were loaded
  only by the check's two readers and by OpenROAD's ``read_liberty``
  (runs/handoff_fcvt.rst, sections 7.3 and 8).
- The UPF gives the port states at 0.70 V only, while the models stand
  at 0.63, 0.70 and 0.77 V.
- In 1.0, ``scan_in[3:0]`` are received by switched cells and relate to
  ``VDD_SW`` in the models, and the supply connections of 1,669 cells that
  flow scripts made stand in the NETS section of ``fcvt.def``. Both are
  mended in 1.1 (sections 1.3 and 4.4).
- The models are written by the router's timer, which adds a term for
  inputs that switch together to AND-OR arcs. Against the sign-off's
  flat timing the models of v14 ask at SS for up to 5.6 ps more hold at
  ``tx_ready``, 5.1 ps more hold at ``apb_penable`` and ``apb_psel``,
  4.4 ps more setup at ``rx_valid`` and 2.6 ps more setup at
  ``tx_ready``, on the safe side; a top timed with the models sees these
  margins, a flat one does not (runs/v14_fcvt.rst, section 7).
- The isolation was checked by connectivity only. The timing of the
  clamp enable against the switched supply and the clamps' library cell
  (an ordinary AND, not marked as an isolation cell) were not judged.
- The models cover convert mode only and leave out the bounds to
  ``pd_req`` and ``scan_out``. The hand-off check does not compare the
  typical model with the others.
- ``fcvt.spef`` is the flow's extraction, one file for three corners, with
  9.3% more wire capacitance than sign-off's.
- The GDS holds the macros as empty cells.
- The sequencer does not watch ``pd_pgood`` in ON and has no time-out in
  WAIT_ON or WAIT_DOWN, and no test drives a glitch on it (section 4.3).
- The BIST run time was not measured (section 7.3).
- No scan-chain view is delivered (section 7.1), and capture is not timed
  in a mode of its own.
- Mirrored or rotated copies, abutment with a neighbour and the top's
  routing over the block were not checked (sections 2.1 to 2.4).
- The switch's resistance, the inrush and the ramp of ``VDD_SW`` were not
  measured (section 3.3).
