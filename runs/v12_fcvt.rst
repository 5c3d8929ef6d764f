.. ==========================================================================
.. v12_fcvt.rst : CRD_LOAD and APB reset mends, layout v12 and run s7
.. ==========================================================================

=====================================
fcvt mends after release 1.1 (v12)
=====================================

1 Faults
========

Release 1.1 (commit c055254) had two faults with legal input, both in the
always-on domain.

- CRD_LOAD loaded each counter of record with CRD_LIMIT, which dropped the
  credits in use and that cycle's take and return. With every limit at 32
  and one S2M NDR message picked while the CTRL write crossed to ``clk``,
  CRD_COUNT0 read 33 once the message's credit came back, and
  STATUS.CRD_AT_LIMIT stayed 0, so the block could send 33 messages into
  32 fabric buffers and no mode change could start.
- ``fcvt_apb`` read ``rst_pclk``, which asserts without a clock, as data.
  ``apb_pready = ready && !rst_pclk`` withdrew a ready that a master with
  1.5 ns of path had already sampled at the closing edge, and the P_AGAIN
  repeat of the access then ended the master's next write, whose address
  and data were never captured (FILL_TIMER read 0x5A, 0x33 expected). The
  same data use in P_REQ could clear ``request`` while ``p_state`` stayed
  in P_REQ, which hangs the port until ``prst_n``.

2 Mends
=======

Both are patches on release 1.0's locked RTL, applied after ECO 1.1's
(specification, section 16).

``eco/03_credit_load.patch``. ``fcvt_credit`` keeps the limit in force per
class and on a load moves each counter by the change of its limit, on top
of that cycle's take and return. The packer's local copy holds no credit
in the cycle of ``cr_load`` and loads from the record in the next, so it
never stands above a record that the load lowers. The first form cleared
the copy's late load while ``sw_rst`` was high, so a load in the last
cycle of a power-up's reset left the copy at zero while the record stood
at its limit; the protocol model found it (case ``load-in-reset``) and so
did the review (MR-6), and the late load now follows ``cr_load`` in every
cycle.

``eco/04_apb_reset.patch``. ``rst_pclk`` reaches the ``pclk`` side's
decisions only through an ``fcvt_sync``, and ``apb_pready`` is the ready
register. The mend took five forms, each judged by the unit bench of
``fcvt_apb`` whose master samples ``apb_pready`` through 1.5 ns and by the
bench's resets run. Table 1 gives them.

.. list-table:: Table 1. Forms of the APB mend
   :header-rows: 1
   :widths: 30 50 20

   * - Form
     - Failing case
     - Review
   * - synchronizer and ready register alone
     - an access carried out before the reset, its request still high
       when ``clk`` left reset, was carried out again after it
     - MR-3
   * - the ``clk`` side takes a request only after seeing it low since
       its reset (``armed``), and a waiting request is withdrawn and made
       again
     - a request raised after ``clk`` left reset but withdrawn by the
       late synchronizer was carried out twice
     - MR-4
   * - a request made again carries ``access_again``, and the ``clk`` side
       answers it without a second access once it has served it since its
       reset (``answered``); an access ended on an acknowledgement from
       before the reset is repeated without a transfer, judged over two
       edges
     - a write ending on a ready that was high when ``rst_n`` fell was
       lost to the reset (resets run, offsets 28 to 33)
     - MR-5
   * - the repeat's window over three edges from a transfer's end
     - a second ``rst_n`` just after a repeat was complete made a third
       access
     - MR-8
   * - a repeat's window starts one edge later than a transfer's
       (commit 4a687ac)
     - none in the tests of Table 2
     -

The review also found that a limit lowered below the credits in use wraps
the counter (MR-7, a rule on software now), and that ``prst_n`` during a
repeat keeps the access when the ``clk`` side had taken the repeat's
request (MR-9, the specification's outcome).

3 Tests
=======

The tests were written from the specification by an engineer who did not
write the mends. Table 2 gives them with their result on the patched copy
and on a copy without ``eco/03`` and ``eco/04`` (``make eco-mend-cases``),
or on a bad copy of their own, at commit 5ac9299.

.. list-table:: Table 2. Tests of the mends
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Without the mends, or bad copy
     - Patched copy
   * - ``+test=credits``: CRD_LOAD with a message at each clk edge from
       -3 to 41 of the write
     - fails: "register 030 reads 00000021, 00000020 expected"
     - passes
   * - ``+test=credits``: limits raised and lowered to the credits in use
     - fails: "class 0 sent 51 messages on a limit of 48"
     - passes
   * - ``+test=credits``: a load in each cycle of ``sw_rst`` in 24
       power-ups
     - the first form of ``eco/03`` fails: "sent 0 messages"
     - passes
   * - ``+test=credits``: CRD_LOAD in bypass mode
     - a copy that takes it fails: "register 030 reads 00000014,
       00000020 expected"
     - passes
   * - ``+test=resets``: two back-to-back writes with ``rst_n`` in each
       clk cycle
     - fails: the second write's register reads its reset value
     - passes
   * - ``fcvt_apb_reset_tb``
     - fails: "FILL_TIMER reads 0x5a after the write that followed the
       reset, 0x33 expected"
     - passes
   * - ``fcvt_apb_reset_twice_tb``
     - fails: the second write is carried out 0 times after the reset
     - passes
   * - ``fcvt_apb_repeat_prst_tb``
     - a copy whose repeat outlives a reset of ``pclk`` fails
     - passes
   * - window of ``apb_pready`` (``make eco-pready-case``)
     - a copy whose ``apb_pready`` stays high fails in the unit bench and
       the resets run
     - passes

The unit benches of release 1.0 that checked the old rules run as adapted
copies (``tests/eco_credit_tb.sed``, ``tests/eco_apb_tb.sed``). The
six targets took 13 s together. ``make model`` at commit b09a5a1 passed
with its eleven cases failing as they must (specification, section 14.2).

4 Layout v12
============

The design is laid out by a whole run of the flow scripts of release 1.0
on the patched netlist, in flow variant v12, with one change to the
scripts: a cell with an input on a port's net never joins PD_SW, so the
port buffers of ``scan_in[3:0]`` stand on ``VDD`` as ECO 1.1's did. Each
run took about 16 minutes from synthesis to the final layout on 8
threads. Table 3 gives the runs, each on the RTL of the mends as it stood
then. Slack is the flow's, worst over the slow and fast corners on its
extraction of the routed layout, before its repair stage.

.. list-table:: Table 3. Runs of the flow, variant v12
   :header-rows: 1
   :widths: 26 14 14 46

   * - RTL
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - first forms of both mends
     - +35.7
     - +9.2
     - repair found nothing to change; 1 gcell over 100% of its tracks
   * - ``eco/03`` of b09a5a1, fourth form of ``eco/04``
     - +45.8
     - +8.7
     - repair found nothing to change
   * - commit 4a687ac (the layout signed off)
     - +68.6
     - +2.2
     - repair resized or moved 1 cell and routed 2 nets again for hold;
       global routing left 10 tracks over on 10 gcell edges, detailed
       routing 0 violations

The first placement of the last run read -481.6 ps once the always-on
cells left the fence, on three endpoints, which the next repair took to
+40.9 ps; the first run read -76.5 ps at that step and the second
+63.9 ps.

5 Whole sign-off s7
===================

The whole sign-off run s7 (``make handoff SIGNOFF_ARGS="--record -j 4"``
on commit f1a14fb, layout v12 of Table 3) was stopped after its drc check,
58 minutes in, since the bench had failed. Every layout check that ran
passed: size, placement, structure, design, equiv, crossings, lvs,
grid, power, parasitics, ir, electrical, slack (84 of 84), corners,
macros and drc. bench, coverage, mutants and gatesim failed on one line of
the credits run, in Verilator, on the RTL and on both netlists::

    fail run/test=credits: BENCH FAIL cycle 12439: CRD_LOAD sweep: no
    message at cycle -2 of the write

The sweep aimed the device's first beat from ``longint'($realtime *
1000.0)``, which Verilator 5.046 reads in whole nanoseconds inside the
cast, 247 ps short, so the count of clk edges was off by one at some
phases; Poppy, with which the cases were written, reads it exactly. The
bench patch of commit b7855f1 aims from the clk edges seen and retries a
missed offset with the aim moved by one edge; an offset still missed fails
the run as before. The sign-off command's bench check then passed 16 of
16 in 165 s on its own.

6 Whole sign-off s8
===================

The whole sign-off run s8 ran ``make handoff SIGNOFF_ARGS="--record -j
4"`` on commit b7855f1 with layout v12 of Table 3, from 12:57 to 14:34
UTC on 2026-12-26 for the sign-off command, and ended::

    SIGNOFF PASS fcvt: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The record is not compared in a run that writes it, and ``--record``
renewed the 24 ``fcvt`` rows of ``runs/signoff.csv``. Table 4 gives its
figures against release 1.1's run r3.

.. list-table:: Table 4. Figures of s8 and of r3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - s8 (v12)
     - r3 (1.1)
   * - setup slack, worst of every mode and corner
     - +76.5 ps
     - +42.2 ps
   * - hold slack, worst of every mode and corner
     - +8.1 ps
     - +6.8 ps
   * - power at the workload
     - 176.5 mW
     - 176.2 mW
   * - IR drop VDD, VDD_SW, VSS
     - 1.34%, 2.21%, 2.31%
     - 1.31%, 2.22%, 2.31%
   * - synthesized cells
     - 105,470
     - 105,184
   * - cell area, wire length
     - 18,187.5 um2, 1.250 m
     - 18,032.9 um2, 1.246 m
   * - timed endpoints
     - 205,822
     - 205,381
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - bench latency and rates
     - convert 16, bypass 8, flit 2.0, dense 4.99 cycles
     - the same

The mutant check's survivors are at the sites of release 1.0's survivors
7, 29 and 95 (``fcvt_hdrq.v`` line 104, one line lower after
``eco/01``, ``fcvt_mbist.v`` line 140 and ``fcvt_bypass.v`` line 536).
The proofs of ``make formal`` that they reach no output ran on release
1.0's units and were not run again on the patched copy, whose header queue
has the ``occupied`` output of ECO 1.1. The rtl check left 342 of 68,697
compare points to 20,000 random cycles. Coverage passed its three items
with 11 points not reached, among them the start of a repeat from the APB
side's idle state (``fcvt_apb.v`` line 120), which the unit benches reach
and the top-level bench does not.

The project's own checks ran after the sign-off command in the same make,
on the final netlist of v12 and the patched copy, and passed: ``gl-scan``,
``gl-iso``, ``gl-reset`` and ``gl-bist``, ``bist-stuck`` (BIST fails with
the stuck bit, and the test fails with the good model), ``check_slvt``
(8,686 of 122,859 standard cells SLVT, 7.1%), ``check_regions`` (PD_SW
60.9%, always-on 60.8%), ``check_clocks`` (``clk`` insertion 301.8 to
331.4 ps and skew 29.6 ps at SS, 21.6 ps at FF, 23.8 ps at TT, against
355 ps and 30 ps; ``pclk`` skew 1.4 ps), ``equiv-rtl`` (EQUIVALENT, the
final netlist against the patched RTL), and the patched copy's tests
(``eco-units``, ``eco-bench``, ``eco-mend-cases``, ``eco-pready-case``,
``eco-load-reset-case``, ``eco-repeat-prst-case``, ``eco-mode-drain-probe``
with no class without a hit and 52 grants, none with a word queued, and
``eco-mode-drain-case``). The ``clk`` skew of 29.6 ps at SS leaves 0.4 ps
of the project's 30 ps limit, against 23.7 ps in release 1.1; the
sign-off's own clocks check passed its 32 items.

The hand-off step of the same make wrote the views of v12 and ran their
three checks. The LEF against the GDS passed (735 pins with equal layers
and shapes). The view check failed::

    FAIL check_handoff: DEF supply connections in NETS, not in
    SPECIALNETS (3346 pins of 1673 cells): scan_en_tree_ao_0_0/VDD ...

The ECO stage of release 1.1 marked every supply pin special before its
final DEF; the flow's own final stage does not, and the view DEF was a
copy of ``6_final.def``. ``flow/handoff_layout.tcl`` now writes the view
DEF from the final database after ``flow/special_supplies.tcl`` (3,346 of
554,774 supply pins marked), and ``make flow-handoff`` on the same layout
then passed the view check, with all 732 signal pins related to ``VDD`` in
the three models. The check of each model against flat timing fails at
the fast and typical corners on one figure::

    FAIL check_handoff_timing: fast: rst_n setup against clk: 1 of 1
    model figures differ from the writer's flat timing by more than 1 ps
    or 1% (worst rst_n rise: model -141.19 ps, flat -143.35 ps)

and -168.01 against -169.94 ps at the typical corner, both on the safe
side of the sign-off timer (by 1.9 ps at the typical corner). The slow
corner's 2,833 figures pass. The cause was not traced.

A clean clone of commit b7855f1 passed ``.ci/run`` with an empty HOME in
24 min 55 s, alongside the own checks of s8.

7 Not run
=========

The always-on rail's drop in the full-rate bypass workload was not
measured on v12 (1.30% on release 1.0's layout s5). No release run under
the release bars was made of this design. ``make formal`` was not run on
the patched copy.
