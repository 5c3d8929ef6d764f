.. ==========================================================================
.. eco_fcvt.rst : functional ECO of release 1.1 on release 1.0
.. ==========================================================================

==============================
fcvt ECO 1.1 (variant eco)
==============================

1 Change
========

ECO 1.1 changes release 1.0 (commit 35a209c, layout of record s5) in two
ways, both made on its routed database (fcvt specification and plan,
section 15).

- The mode controller's queue condition reads each header queue's whole
  occupancy (head, tail FIFO, macro, macro read on its way) and the data
  queue's (complete and partial lines, claims, reads on their way,
  window), through a new ``occupied`` output of each queue into the
  packer's ``pk_idle`` ahead of its clamp ``u_iso.g_clamp[36]``
  (``eco/01_queue_occupancy.patch``). No register is added.
- Each of ``scan_in[3:0]`` gets a port buffer on ``VDD`` in the always-on
  corridor under its south pin, in front of the switched buffer that
  received it in release 1.0.

The patched RTL synthesizes with the same script to 105,196 cells (release
1.0: 104,645; the rest of the netlist comes out restructured, but only the
cone of the clamp enters the layout). With ideal wires at SS, the worst path
through the clamp grows from 433.2 ps to 513.8 ps. A first version of the
patch that kept the head counts, lines and window in the packer's own idle
terms gave 534.3 ps (design review, ER-2).

2 Stage
=======

``make eco`` (``tools/eco.mk``) runs five steps in flow variant ``eco``,
each with a stamp of its inputs and a saved database, on 8 threads. Table
1 gives the steps and their times in the run of commit 2761884.

.. list-table:: Table 1. Steps of the ECO stage
   :header-rows: 1
   :widths: 22 58 20

   * - Step
     - Work
     - Time
   * - cone (``flow/eco_cone.py``)
     - fan-in cone of the clamp's input in the patched netlist, back to
       registers, macros and ports: 99 gates, 139 register ends
     - 16 s
   * - edits (``flow/eco_patch.tcl``)
     - fill removed, cone built (ends matched by register name and pin
       polarity), clamp moved onto it, dead gates of the old cone swept,
       port buffers inserted, new cells placed near their pins and
       legalized with every other cell locked, new paths repaired with the
       start cells held, global routes of the changed nets
     - 150 to 175 s
   * - routes (``flow/eco_route.tcl``)
     - detailed routing of the changed nets, fill, supplies by domain,
       supply pins marked special
     - 4 s
   * - final
     - the flow's final report, DEF, netlist, SPEF and GDS merge
     - 25 s
   * - report (``flow/eco_report.tcl``)
     - timing by mode on the ECO's extraction, the first cell of every
       port and the domain of every new cell
     - 80 s

The router started with 61 violations and ended with none. Two builds of
the stage from the same inputs gave byte-identical final files. Release
1.0's files stayed as ``runs/release_1.0.sha256`` gives them.

3 Cells and nets
================

Table 2 counts the changes against release 1.0's netlist (the stage's
record ``eco_changes.txt`` and the sign-off's frozen figures agree).

.. list-table:: Table 2. Cells changed by the ECO
   :header-rows: 1
   :widths: 20 10 70

   * - Change
     - Cells
     - Which
   * - added, cone
     - 83
     - ``eco_pk_g*``: 21 INVxp33, 16 AND2x2, 13 AND4x1, 11 AND3x1, 8
       INVx1, 6 AND5x1, 2 INVxp67, 2 OR3x1, one each of OR5x1, OR3x2,
       OR5x2 and INVx2 (99 built, 16 taken out again by repair)
   * - added, repair
     - 10
     - ``remap30354`` to ``remap30364`` (OR5x1, NAND3xp33, NOR5xp2, OR3x1,
       INVx1, SLVT but one) and ``rebuffer30353`` (HB1xp67)
   * - added, port buffers
     - 4
     - ``eco_port_scan_in_0`` to ``_3`` on ``VDD``: BUFx2, of which repair
       made the first two HB1xp67
   * - removed
     - 17
     - the old cone of ``pk_idle``: ``u_pack._11566_``, ``_11625_``,
       ``_11626_``, ``_11648_``, ``_11974_``, ``_12382_``, ``_12385_``,
       ``_12499_``, ``_12500_``, ``_12501_``, ``_13689_``, ``_13859_``,
       ``_13862_``, ``_13900_``, ``_14837_``, ``_14838_``, ``_14839_``
   * - resized in place
     - 5
     - ``u_power._119_`` to ``_123_``, between the clamp and the mode
       controller's registers, LVT to SLVT
   * - moved
     - 0
     - --

The instances go from 121,223 to 121,303 in the final netlist. The clock
trees are not touched and no register is added. The stage rewired 287
nets (``reports/asap7/fcvt/eco/eco_rerouted_nets.txt``); the sign-off
counts 346 nets whose wires changed, since the router also moved
neighbouring wires.

4 Timing
========

Table 3 gives the setup slack at SS of the paths through the ``pk_idle``
clamp, which end at ``u_power.mode_bypass``, as the stage reports them on
the flow's extraction. In bypass mode the path is held by the mode's case
analysis.

.. list-table:: Table 3. SS setup slack through the pk_idle clamp (ps)
   :header-rows: 1

   * - Mode
     - Release 1.0
     - After placement
     - After repair, placement wires
     - ECO, extracted
   * - convert
     - 103.5
     - -80.2
     - 88.1
     - 59.6
   * - bist
     - 103.5
     - -80.2
     - 88.1
     - 59.6
   * - shift
     - 9,215.5
     - 9,031.8
     - 9,200.1
     - 9,171.6

On the placement wires the new cone first missed by 80.2 ps. The
extracted routes of these paths read 32 to 50 ps slower than the
placement wires, so repair aimed at 107 ps of setup uncertainty on the
three registers behind the clamp, with every other start cell and net held,
and resized the five ``u_power`` gates. On the flow's extraction the
block-wide setup slack at SS went from 27.7 to 18.2 ps and hold at FF
from 6.8 to 6.9 ps; section 5 gives the sign-off's figures.

5 Sign-off E1
=============

E1 ran ``make signoff SIGNOFF_ARGS="--record -j 4"`` on commit 4356da3
in the main build folder, from 21:16 to 22:52 UTC: the rebuild check of release 1.0 and the
ECO stage were up to date, the sign-off command took 85 minutes and the
own checks 11. The command ended:

.. code-block:: text

   PASS  design       14 of 14 items passed, 191 s
   PASS  frozen       7 of 7 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  bench        16 of 16 items passed, 1205 s
   PASS  gatesim      24 of 24 items passed, 1832 s
   PASS  mutants      2 of 2 items passed, 2959 s
   PASS  rtl          7 of 7 items passed, 2978 s
   PASS  slack        84 of 84 items passed, 2618 s
   PASS  ir           3 of 3 items passed, 2624 s
   PASS  drc          3 of 3 items passed, 2566 s
   PASS  lvs          7 of 7 items passed, 1110 s
   PASS  routing      6 of 6 items passed, 5047 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcvt-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's items:

.. code-block:: text

   frozen | ports       0 changes
   frozen | pins        0 changes
   frozen | pin_order   0 changes
   frozen | outline     0 changes
   frozen | clock_tree  0 changes
   frozen | placement   0 changes
   frozen | listed      0 frozen.except names that match no change
   note: placement: frozen.except allows 17 changes

A first start of E1 failed two items and was stopped: the design file
listed a thirteenth bench run (``+test=drains``), where the design allows
twelve, and ``except`` named the five resized ``u_power`` gates, which
keep their places and so match no change. The drains run moved to the
ECO's own tests, and ``except`` now names the 17 removed gates alone.

Table 4 compares E1 with release 1.0's release run r2 on the same
limits.

.. list-table:: Table 4. Release 1.0 (r2) and ECO 1.1 (E1)
   :header-rows: 1

   * - Figure
     - r2
     - E1
   * - setup slack, SS
     - +42.2 ps
     - +42.2 ps
   * - hold slack, FF
     - +6.8 ps
     - +6.8 ps
   * - IR drop VDD, VDD_SW, VSS
     - 1.31%, 2.22%, 2.31%
     - 1.31%, 2.22%, 2.31%
   * - power, DRS workload at TT
     - 176.2 mW
     - 176.2 mW
   * - clk skew, mean arrival at SS (sign-off)
     - 25.6 ps, 325.8 ps
     - 25.4 ps, 325.7 ps
   * - synthesized cells, placed cells
     - 104,645, 121,211
     - 105,184, 121,291
   * - coverage, lines and branches
     - 99.6%, 98.7%
     - 99.6%, 98.7%
   * - mutants caught, all and control
     - 93.3%, 95%
     - 93.3%, 95%, the same three survivors (7, 29, 95)
   * - rtl compare points on random cycles
     - 343 of 68,550
     - 341 of 68,550
   * - cells added, removed, moved; nets rerouted
     - --
     - 97, 17, 0; 346

The own checks that followed all passed: ``gl-scan`` through the eight
chains, ``gl-iso``, ``gl-reset`` and ``gl-bist`` on the ECO's netlist,
``bist-stuck`` and the eleven unit benches on the patched RTL (the packer's
bench adapted to its new input), ``check_slvt`` (9,131 of 121,291 cells,
7.5%), ``check_regions``, ``check_clocks`` (clk skew 23.7 ps, insertion
320.9 to 344.5 ps at SS), the proof of the ECO's netlist against the
patched RTL (``EQUIVALENT (exit 0)``), ``eco-mode-drain-probe`` and
``eco-mode-drain-case``.

6 Tests of the change
=====================

The tests were written from the specification, apart from the patch. Table
5 gives them on the patched RTL and its netlists.

.. list-table:: Table 5. Tests of ECO 1.1
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Result
   * - ``eco-bench``
     - the twelve runs and ``+test=drains`` pass on the patched RTL
   * - ``eco-bench-synth``, ``eco-bench-final``
     - the same thirteen runs on the patched netlist and on the ECO's
       final netlist: all thirteen pass on each, without cell delays, from
       seed 1 (the sign-off's gate simulation of E1 ran the twelve runs on
       both netlists from three random starts and all ones)
   * - ``eco-units``
     - eleven unit benches pass on the patched RTL
   * - ``eco-mode-drain-probe``
     - the drains run passes, with change requests pending while a head
       stands empty over a loaded tail or macro in classes 0, 2 and 3 (69,
       15 and 69 cycles) and while the data queue holds a partial line,
       claims or reads with no complete line in classes 1 and 4 (577 and
       595); 52 grants to bypass, none with a word queued
   * - ``eco-mode-drain-case``
     - with the credit condition and the packer's terms taken out of a
       copy of the patched RTL, 5 grants, none with a word in a queue; 8
       words in the packer's open flit are lost at the grant of cycle
       5575, which the copy leaves without the term that holds them. The
       same copy of release 1.0's RTL grants with 40 words in class 0's
       queue and loses 48 (``mode-drain-case``)
   * - ``eco-mode-drain-probe-case``, ``eco-arrival-case``
     - the drains run on the copy of release 1.0 fails for every class,
       and a copy that no longer waits for a quiet link loses words while
       a data class arrives
   * - ``eco-bench-synth-case``
     - a netlist whose macro reads never reach a head fails the modes run

The heads of classes 1 and 4 never fall below three words in any run, since
their words leave at most two a cycle until their data fills the window
while the macro refills one a cycle, so for these classes the case is
reached at the data queue and not at the header queue.

A clean clone of commit c1d431a with an empty build folder then ran
``make release-1.0``, ``make eco-src``, ``make eco-synth``, ``make eco``
and ``make flow-handoff FLOW_VARIANT=eco`` in 29.5 minutes, without the
sign-off. Release 1.0's database matched ``runs/release_1.0.sha256``, the
ECO's ``6_final`` DEF, netlist, database and SPEF came out byte for byte
those of E1 (DEF SHA-256 69a4c48b..., netlist 04373606...), the LEF, the
three models and the UPF equal E1's views, and the three hand-off checks
passed.

7 Not checked
=============

- No bench run sees the new terms while the other holds stand, so a mutant
  that removes them would pass the bench (design review, ER-1); the
  mutant draws of E1 and r3 placed no mutant there.
- The port buffers ``eco_port_scan_in_0`` and ``_1`` came out as HB1xp67
  after repair; shift timing at FF was judged by the sign-off's slack
  (+6.8 ps hold in every mode) and not on its own.
- The repair's 107 ps of setup uncertainty behind the clamp is set from
  the runs of this stage, not derived.
- The congestion picture is still that of s5: the ECO's incremental global
  routing writes no map of its own. The routed picture of the ECO's layout
  is ``runs/route_fcvt_eco.png`` (``make -f tools/flow.mk
  flow-route-picture FLOW_VARIANT=eco
  FLOW_ROUTE_PICTURE=runs/route_fcvt_eco.png``, from the ECO's
  ``6_final.def``).
- The GDS of the ECO is equal to E1's in every record but the dates of
  its library and structures (BGNLIB and BGNSTR, 297 records), which the
  GDS writer stamps at each run; release 1.0's GDS differs from r2's in the
  same way. The hashes that make checks are those of the DEF, netlist,
  database and SPEF.

8 Release run r3 (release 1.1)
==============================

The release run r3 ran on a clean clone of commit c055254, with an empty
build folder, as ``make handoff SIGNOFF_ARGS="--release -j 4"``, from
23:52:51 on 2026-12-25 to 01:58:36 UTC on 2026-12-26 (126 minutes, exit
0). The steps and their times, from the make log and the files' times:

.. list-table:: Table 6. Steps of r3
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time
     - Result
   * - synthesis and the layout flow of release 1.0 (``make release-1.0``)
     - 14 min
     - ``sha256sum -c runs/release_1.0.sha256``: ``6_final`` DEF, netlist,
       SPEF and database OK, so r2's sign-off stands for release 1.0
   * - ``eco-src``, ``eco-synth``, ``make eco``
     - 6 min
     - 105,196 cells synthesized; 97 added, 17 removed, 5 resized, 0
       moved, 287 nets rewired, 0 router violations; ``6_final`` DEF,
       netlist, database and SPEF byte for byte E1's (DEF 69a4c48b...,
       netlist 04373606..., database 5031b64a..., SPEF cdea2f68...)
   * - ``signoff run signoff/fcvt_eco.toml --release -j 4``
     - 83 min
     - **SIGNOFF PASS** fcvt-eco: 30 passed; not applicable: antenna,
       rebuilt, levels, faults. ``not_run`` is empty in its report.json
   * - own checks on the ECO's netlist and the patched RTL
     - 13 min
     - all pass (below)
   * - ``flow-handoff FLOW_VARIANT=eco``
     - 8 min
     - the view check, the LEF-against-GDS check and the model-against-flat
       timing check at each corner pass

The command's report lines:

.. code-block:: text

   signoff 1.6d: fcvt-eco (block, asap7); logs in /var/cache/fcvt-rel3/signoff/fcvt-eco
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 205 s
   PASS  frozen       7 of 7 items passed, 299 s
           note: placement: frozen.except allows 17 changes
   PASS  equiv        6 of 6 items passed, 959 s
   PASS  lvs          7 of 7 items passed, 1340 s
   PASS  bench        16 of 16 items passed, 1551 s
   PASS  coverage     3 of 3 items passed, 1801 s
   PASS  power        4 of 4 items passed, 2002 s
   PASS  ir           3 of 3 items passed, 2306 s
   PASS  slack        84 of 84 items passed, 2373 s
   PASS  gatesim      24 of 24 items passed, 2511 s
   PASS  drc          3 of 3 items passed, 3208 s
   PASS  rtl          7 of 7 items passed, 3438 s
           note: not a full proof: 341 of 68550 compare points rest on 20000 random cycles (u_bypass.bp_ack_valid, u_bypass.bp_crc_error, u_bypass.bp_retry_sent and 338 more)
   PASS  mutants      2 of 2 items passed, 3682 s
   PASS  clocks       32 of 32 items passed, 4662 s
   PASS  routing      6 of 6 items passed, 4985 s
   PASS  goals        9 of 9 items passed, 0 s
           note: nets_rerouted = 346, with no bound
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fcvt-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check's seven items are those of E1 (section 5): ports, pins,
pin order, outline, clock tree and placement 0 changes, and no ``except``
name that matches no change. The goals gave ``cells_added`` 97 (at most
200) and ``cells_moved`` 0 (at most 0). Every figure of the report equals
E1's: setup +42.2 ps at SS and hold +6.8 ps at FF in every mode, IR drop
1.31% on ``VDD`` (9.14 mV), 2.22% on ``VDD_SW`` (15.5 mV) and 2.31% on
``VSS`` (16.2 mV), power 176.2 mW (macros 106.5 mW), clk skew 25.4 ps and
mean arrival 325.7 ps at SS, 105,184 synthesized and 121,291 placed cells,
utilization 60.5%, 1,245,995 um of wire, 0 router violations, 0 DRC
errors outside the rules that stock blocks break, coverage 99.6% of
lines and 98.7% of branches, mutants 93.3% and 95% with the survivors 7,
29 and 95. The command does not write the record in a release run; its
record check compared the 24 figures of ``fcvt-eco`` in
``runs/signoff.csv`` (written by E1) and passed all 26 items.

The own checks, in the same make:

.. code-block:: text

   PASS gl-scan
   PASS gl-iso
   PASS gl-reset
   PASS gl-bist
   bist-stuck: BIST fails with the stuck bit, and the test fails with the good model
   PASS check_slvt: 9131 of 121291 standard cells are SLVT, 7.5% (at most 32%), 12 macros left out
   PASS check_regions: PD_SW 60.8% of 28716 um2, always-on 60.0% of 14908 um2, 0.8 points apart (at most 10)
   PASS check_clocks: slow convert clk, 21934 registers, insertion 320.9 to 344.5 ps (mean 332.2, at most 355), skew 23.7 ps (at most 30), clock-pin slew up to 35.7 ps
   [eqcheck] Verdict: EQUIVALENT (exit 0)
   PASS tests/unit/... (11 unit benches, the packer's adapted to its new input)
   PROBE class 0: 69 hits, 69 at the header queue and 0 at the data queue
   PROBE class 1: 577 hits, 0 at the header queue and 577 at the data queue
   PROBE class 2: 15 hits, 15 at the header queue and 0 at the data queue
   PROBE class 3: 69 hits, 69 at the header queue and 0 at the data queue
   PROBE class 4: 595 hits, 0 at the header queue and 595 at the data queue
   PROBE grants to bypass: 52, 0 of them with words queued
   mode-drain-case: the drain loses words when the mode controller reads the queues alone
   eco-mode-drain-case: no bypass grant with a word in a queue

The drain case on the patched copy lost 8 words of the packer's open flit
at the grant of cycle 5576, as in section 6, and the release 1.0 copy
granted with 40 words queued and lost 48.

The hand-off views, written from the ECO's database:

.. code-block:: text

   check_handoff: UPF PD_SW 83838 instances on VDD_SW (14 patterns, 7811 names)
   check_handoff: UPF PD_AO 37465 instances on VDD (16 patterns, 8195 names, 0 by the scope alone)
   check_handoff: UPF supply ports VDD VDD_SW VSS as the DEF and LEF pins, 0 switches; DEF supply connections 275896 in SPECIALNETS, 0 in NETS, VSS to every cell
   check_handoff: fcvt_slow.lib supply pins VDD VDD_SW VSS, 732 pins related (732 on VDD) as the DEF's cells at each port
   PASS check_handoff: /work/rel3/build/handoff
   check_handoff_abstract: 735 pins with equal layers and shapes, 0 on other layers, 0 with other shapes
   PASS check_handoff_abstract: /work/rel3/build/handoff/fcvt.lef against /work/rel3/build/handoff/fcvt.gds
   PASS check_handoff_timing: slow: 2833 model figures within 1 ps or 1% of the writer's flat timing, none optimistic by more than that against the sign-off flat timing
   PASS check_handoff_timing: fast: 2833 model figures within 1 ps or 1% of the writer's flat timing, none optimistic by more than that against the sign-off flat timing
   PASS check_handoff_timing: typ: 2833 model figures within 1 ps or 1% of the writer's flat timing, none optimistic by more than that against the sign-off flat timing

The three models were written one corner a session, from the constraints
without input drivers. The views equal E1's (``build/handoff_eco``) byte
for byte but the GDS, whose record dates differ (section 7). The
pessimism of the models against the sign-off timer at ``rx_valid`` setup
and ``tx_ready`` stands as in runs/handoff_fcvt.rst, section 10.3.

What r3 did not check. The sign-off's notes stand as in r2
(runs/signoff_fcvt.rst, section 10): the macros' timing views are typical
only and their power is what Liberty and ``power.macro_mw`` state; the
drc deck ran on 90 of the die's 450 windows; lvs traced metal and vias to
the cells' pins with no device extracted; equiv and rtl compare with
``scan_en`` at 0 and leave the scan outputs out; rtl left 341 points to
random cycles, for which the project's proof (``equiv-rtl``, EQUIVALENT
above) stands; crossings does not search the scan paths or the shift
mode; the IR drop is static, with ideal supplies at the bumps; current
density is not judged. No UPF tool read the hand-off UPF, and no
top-level flow read the hand-off views. Release 1.0's own sign-off
(``make signoff-1.0``) was not run again in r3: release 1.0's database
rebuilt byte for byte, so r2 stands for it. The command's time-outs were
not reached. The items of section 7 stay open.
