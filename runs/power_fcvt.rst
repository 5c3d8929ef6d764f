.. ==========================================================================
.. power_fcvt.rst : sign-off power and IR drop runs of fcvt
.. ==========================================================================

==============================
fcvt power and IR runs
==============================

1 Supplies and sources
======================

The block has three supply nets: ``VDD`` (always-on), ``VDD_SW`` (the
switched domain, inside the PD_SW fence) and a shared ``VSS``. The bumps
stand on the chip's 45 um grid with 16 um pads. ``flow/bumps.tcl`` places
the grid on the floorplan so that each pad lies in one region and assigns
the pads to the nets, and ``make -f tools/flow.mk flow-sources`` writes
``flow/power_sources.toml`` from it. That file holds, for each net, source
points every 2 um on the M9 straps of the net under each of its pads, and
``signoff/fcvt.toml`` includes it, so that sign-off's ir check feeds each
net at its bumps and not over all of its top straps.

The power check simulates a bench run on the final netlist and takes the
activity of a window of it. ``signoff/fcvt.toml`` chooses the run, the
timing mode and the window through four entries of ``[vars]``, whose
defaults give the full-rate DRS workload in convert mode. The second
workload of plan section 13.2, full-rate bypass for the always-on rail, is
run with ``-D`` and a folder of its own:

.. code-block:: text

   signoff run signoff/fcvt.toml --only power,ir --out build/pd_s2/power_convert
   signoff run signoff/fcvt.toml --only power,ir --out build/pd_s2/power_bypass \
       -D workload=test=bypass -D power_mode=bypass \
       -D power_from=bypass_power_from_ns -D power_to=bypass_power_to_ns

The windows are printed by the bench (``FIGURE power_from_ns`` and
``power_to_ns`` in ``+test=workload``, ``FIGURE bypass_power_from_ns`` and
``bypass_power_to_ns`` around the full-rate section of ``+test=bypass``).

2 Runs
======

Table 1 lists the runs. The first two ran on the routed layout of the
06:09 netlist (the whole run of 07:11 was on the same layout) with a copy
of the configuration that differs only in its name, and a source file
written from that layout's floorplan.

==============================  ===========  ===========  ========  =========  =========  =========
Run (--out)                     Layout       Workload     Power     VDD        VDD_SW     VSS
==============================  ===========  ===========  ========  =========  =========  =========
build/pd_s2/power_base          06:09        convert      173.0 mW  1.24%      4.78%      3.52%
build/pd_s2/power_base_bypass   06:09        bypass       --        --         --         --
build/pd_s2/power_convert       base 07:30   convert      [1]_      running    running    running
build/pd_s2/power_bypass        base 07:30   bypass       [1]_      running    running    running
==============================  ===========  ===========  ========  =========  =========  =========

.. [1] The power check passed its four items in both runs (the fifth fail
   is only the pending row ``fcvt:power``, under which nothing fails now).
   The instances alone draw 135.3 mW (convert, 255.7 to 1320.9 ns) and
   124.5 mW (bypass, 580.7 to 1640.6 ns) by Liberty; sign-off adds the
   specification's macro figures on top.

The bypass run on the 06:09 layout stopped before power, because that
netlist predates the bypass fixes of the frozen RTL (``BENCH FAIL cycle
6956: acknowledgement 81, 0 expected``). The two runs on the base layout
were started at 10:20; their ir checks had not ended when this record
was written, and their reports are in the folders of Table 1.

3 Findings
==========

The convert workload draws 173.0 mW at the typical corner over 255.7 to
1320.9 ns of its run. Table 2 gives its parts; the clock tree is part of
the standard cells.

==========================  ==========
Part                        Power
==========================  ==========
macros (Liberty)            65.4 mW
macros (specification)      41.0 mW
standard cells              66.6 mW
clock tree                  12.8 mW
all cells and macros        173.0 mW
==========================  ==========

The macros' share, 106.4 mW, is their Liberty power plus the
specification's per-macro figures, which sign-off adds on top. The plan's
estimate (plan section 13.2, Table 17) was 63 mW in convert mode, so the
grid carries 2.7 times the current it was sized for. ``VDD`` meets the
limit of 2.4% with 1.24%. ``VDD_SW`` reaches 4.78% (33.5 mV) at the
header queue macro in the fence's north-west corner, the point farthest
from the switched pads, and ``VSS`` 3.52% at the next macro of that row.
At the macro's own supply node the drop is 15 mV larger than at the cells
beside it, so the fix needs both more switched pads or mesh near the
queue row and more M5 straps across the macros' M4 rails. Neither was
tried.

The two runs on the base layout ended later: convert 5.33% on
``VDD_SW``, 4.25% on ``VSS`` and 2.25% on ``VDD`` (the whole run s2c gave
the same), and bypass 5.27%, 4.19% and 2.20%, with the worst ``VDD``
node in the east column beside the replay buffer.

4 Grid for the IR limit
=======================

The s2c layout was analysed again with OpenROAD's grid solver, with each
instance's power taken from the s2c power check and a source under each
pad as in ``flow/power_sources.toml``. The grid was drawn again by
``flow/pdn.tcl`` with changed straps, on a copy of the routed layout with
its signal wires removed. This analysis read 5.37% on ``VDD_SW`` with the
s2c grid, against sign-off's 5.33%, and 4.41% on ``VSS`` against 4.25%,
so the variants of Table 3 are comparable. The scripts stay outside the
project, and only ``VDD_SW`` was read in each variant.

The drop splits in two. At each queue macro the node is about 15 mV
below the cells beside it, since one or two M5 straps of a net cross the
macro's M4 rails. The cells of the north rows then lie 20 to 23 mV down,
because the macros' current climbs 10 to 40 um north of the pad row
through M5, M7 and M9, the vertical layers. M9 cannot widen much, since
straps wider than 1 um need 1 um of spacing on M8 and M9 (a 2 um strap
read 5.13% but breaks that rule). Denser M5 straps in the switched grid
took the macro node most of the way, and wider M7 straps the rest.

.. list-table:: Table 3. VDD_SW drop of grid variants on the s2c layout
   :header-rows: 1
   :widths: 44 14 14 14

   * - Straps changed from the s2c grid
     - Macro node
     - Worst cell
     - Drop
   * - none (s2c grid, drawn again)
     - 37.6 mV
     - 22.8 mV
     - 5.37%
   * - M7 0.544 um at 5.4 um (from 10.8)
     - 37.8 mV
     - 21.1 mV
     - 5.39%
   * - switched M5 0.696 um at 5.4 um
     - 35.2 mV
     - 21.6 mV
     - 5.03%
   * - switched M5 0.408 um at 2.7 um
     - 26.5 mV
     - 20.5 mV
     - 3.78%
   * - switched M5 at 2.7 um, M6 at 2.7 um, M7 1.056 um at 5.4 um
     - 17.5 mV
     - 15.8 mV
     - 2.50%
   * - the same with switched M5 at 1.8 um
     - 16.4 mV
     - 13.6 mV
     - 2.34%
   * - switched M5 at 2.7 um, M6 at 2.7 um, M7 1.568 um at 5.4 um
     - 15.2 mV
     - 13.3 mV
     - 2.17%
   * - the same with M6 at 1.8 um
     - 14.2 mV
     - 12.8 mV
     - 2.03%
   * - switched M5 0.216 um at 2.7 um, M6 at 2.7 um, M7 1.568 um
     - 15.6 mV
     - 14.1 mV
     - 2.22%
   * - the same with M6 at 1.8 um (chosen)
     - 14.5 mV
     - 13.5 mV
     - 2.07%

Two of these grids were also built into whole layouts of the frozen
netlist, outside the project's build. With 0.408 um switched M5 straps at
2.7 um, M6 at 2.7 um and 1.568 um M7 straps, global routing overflowed
583 times, 513 of them on M3, whose tracks the M5 straps' via stacks to
the M2 rails close. Detailed routing was clean, and ``signoff run
signoff/fcvt.toml --only power,ir`` passed power (176.9 mW) and ir with
1.29% on ``VDD``, 2.12% on ``VDD_SW`` and 2.31% on ``VSS``, the worst at
the queue macros u_hdrq3 and u_hdrq2. With 0.216 um M5 straps the
overflow fell to 21. The chosen grid adds M6 at 1.8 um to that, for
margin on ``VSS``. Built in the whole run s3 (runs/signoff_fcvt.rst,
section 3) it passed ir with 1.24% on ``VDD``, 2.03% on ``VDD_SW`` and
2.28% on ``VSS``, but its 1.568 um M7 straps broke the deck's M7 width
rule (640 nm). With M7 as 0.608 um straps at 1.8 um (commit 2d1b08e), the
partial run s4 passed power (177 mW) and ir with 1.21% on ``VDD``, 2.14%
on ``VDD_SW`` and 2.23% on ``VSS``, the limit being 2.4%. The bypass
workload on the same layout (``--only power,ir`` with the ``-D`` settings
of section 1, folder build/signoff_s4_bypass) passed power (166.2 mW) and
ir with 1.20% on ``VDD``, 2.09% on ``VDD_SW`` and 2.18% on ``VSS``.

A macro grid with its own M5 straps over the macros was tried too, and
pdngen left it empty over every switched macro (PDN-0232), so the denser
straps belong to the switched grid. The limit is 16.8 mV (2.4%).

5 Grid trimmed south of the north band
======================================

The dense straps of section 4 cost the signals most of M7 and, through
the M5 straps' via stacks, part of M3 (runs/route_fcvt.rst, sections 9
and 10). ``flow/pdn_trim.tcl`` thins them out south of each layer's edge.
Each trim was read with the same solver on sign-off's s4 layout
database (``build/signoff_s4/layout/final.odb``), this time with the grid
kept as drawn and the trim applied to it, so that ``VSS`` and ``VDD`` read
too. With no trim this analysis gave 2.21% on ``VDD_SW``, 2.30% on
``VSS`` and 1.18% on ``VDD``, against sign-off's 2.14%, 2.23% and 1.21% on
the same layout. The scripts stay outside the project. Table 4 gives the
variants (edges in um; every third M6 and M7 pair and every second
switched M5 pair kept south of them).

.. list-table:: Table 4. Drop with the trimmed grid (analysis on the s4 layout)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Trim
     - VDD_SW
     - VSS
     - VDD
   * - none
     - 2.21%
     - 2.30%
     - 1.18%
   * - M7 at 90, straps over the east macros trimmed too
     - 2.28%
     - 2.37%
     - 1.52%
   * - M7 at 105, the same
     - 2.36%
     - 2.47%
     - 1.53%
   * - M7 at 90, straps over macros kept
     - 2.28%
     - 2.37%
     - 1.20%
   * - the same and M6 at 90 (layout v2)
     - 2.30%
     - 2.38%
     - 1.23%
   * - the same and switched M5 at 112.5
     - 2.34%
     - 2.42%
     - 1.23%
   * - M7 at 80, M6 at 90, M5 at 112.5 (layout v3, chosen)
     - 2.30%
     - 2.39%
     - --
   * - v3 and the switched M5 straps between the north macros
     - 2.48%
     - 2.55%
     - --

The ``VDD`` figure rose to 1.52% when the M7 straps over the replay
buffer went, so straps over a macro that reaches south of the edge stay
whole. The last variant trimmed the M5 straps in the channels between the
north macros as well: the cells there then lay furthest from a strap and
became the worst nodes, so those straps stay. Sign-off's power and ir on
the whole layout of v2 (``signoff run signoff/fcvt.toml --only power,ir
-j 2``) gave 176.3 mW and ``VDD`` 1.29%, ``VDD_SW`` 2.23%, ``VSS`` 2.30%,
0.07 to 0.08 points under the analysis, as on s4. The whole run of the
chosen grid is in runs/signoff_fcvt.rst, section 5.

6 Not done or unchecked
=======================

- Current density is not judged by sign-off and was not checked.
- The early IR analysis of the flow (``flow-ir``) takes the SRAM
  estimates alone for the macros, where sign-off adds them to the
  macros' Liberty power, so it reads about a third of sign-off's drop.
  It was not changed.
- ``VSS`` and ``VDD`` were not read in the variants of Table 3, where
  the grid was drawn again (the ``VSS`` analysis of a redrawn grid gave
  no usable figure and was not looked into).
