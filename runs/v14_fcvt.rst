.. ==========================================================================
.. v14_fcvt.rst : chain-end rule, layout v14 and run s10
.. ==========================================================================

=====================================
fcvt chain-end rule (v14)
=====================================

1 Fault
=======

The requirements ask for a four-state simulation with the switched domain
forced unknown under isolation that shows no unknown at any always-on
flop or output. The project's ``gl-iso`` check is that simulation. On
layout v13 it failed (run record v13_fcvt, section 6)::

    GL FAIL: after the power-up 1 always-on flops or clamp outputs
    unknown, outputs scan_out[3] (clk cycle 2834, 2516592)

The flow's stitching by location (``flow/scan_stitch.tcl``) had ended
switched chain 3 on ``u_hdrq2.tail[9][53]``, a header-queue data register
with no reset. The last flop of a switched chain drives the always-on
clamp ``u_scan_clamp[3]`` in front of ``scan_out[3]``, and the clamp
passes it once isolation falls, so ``scan_out[3]`` stayed unknown in
convert mode through every cycle watched after the power-up. The
stitching walked each band of flops in rows and kept the walk's last flop
at the end, moving only a synchronizer's first stage away from it, so
any placement could end any chain on a register without reset. The
floorplan and scan check of section 3 shows that v13's chains 4, 5 and 7
also ended on such registers; ``gl-iso`` did not see them because the
always-on domain had run with traffic long before the check watched it.

2 Mend
======

``flow/scan_stitch.tcl`` finds the flops that their domain's reset sets
and ends each chain on one of them. The reset register of each domain and
clock is named in ``flow/config.mk`` (``FCVT_SCAN_END_RESET``):
``u_power.sw_rst`` for the switched flops, ``u_rst_sync.stable`` (the
synchronized ``rst_n``) for the always-on flops on ``clk`` and
``u_prst_sync.stable`` (the synchronized ``prst_n``) for those on
``pclk``. Their values in reset are worked out, not assumed: with
``rst_n`` and ``prst_n`` held low at the ports, the two synchronizers'
set pins are active, so their QN outputs are 0; with that value on the
``clk`` synchronizer, the D pin of ``u_power.sw_rst`` is 1, so its QN is
0 while ``sw_rst`` is held. A flop counts as set by its reset when its D
pin is a constant while the reset register's output holds that value, by
the timer's constant propagation through the Liberty functions, with the
mode's case analysis of ``scan_en`` and ``test_mode`` lifted first so that
no flop counts only because of the mode. The design has one clock gate,
the switched domain's, which every switched flop sits behind.

On v13's global placement 2,126 of 12,880 switched flops, 1,149 of 9,102
always-on ``clk`` flops and 42 of 77 ``pclk`` flops qualify. Each chain
ends on the qualifying flop nearest the end of its walk that is no
synchronizer's first stage, and ``flow/scan_reorder.tcl`` already keeps a
chain's last flop when it reorders by clock-tree leaf.

3 Check
=======

The floorplan and scan check (``flow/check_floorplan.tcl``, ``make
check``) holds the rule. At the placement stage it reads the slow
Liberty files, finds the three reset registers by their RTL names, works
out their reset values by its own code in the same way, and misses each
chain whose last flop its reset does not set. It runs in ``make ci`` and,
from this commit on, among the own checks of ``make signoff``.

``make check-cases`` runs the check on its bad inputs, each of which must
fail: the saved bad floorplan, and the placed design edited in memory by
``tests/cases/scan_end_unreset.tcl``, which swaps chain 3's last flop with
a header queue's tail entry on the same chain. On v14's placement the
edited design failed with::

    MISS  chain 3 ends on u_hdrq3.tail\[13\]\[29\]$_DFFE_PP_, which its
    reset u_power.sw_rst does not set

A first version of the edit picked a register by its synthesized name
(``$_DFFE_PP_``, an enable and no reset) and chose ``u_crc68.state[1]``,
whose D pin is nonetheless constant under ``sw_rst``; the check passed it
rightly, and the edit now takes a tail entry. On v13's placed database the
check fails with four misses, for chains 3, 4, 5 and 7 (chain 3 on
``u_hdrq2.tail[9][53]``).

4 Layout v14
============

The patched netlist is laid out by a whole run of the flow with the new
stitching in flow variant v14 (``make layout``, 22 min 46 s on 8
threads). The other scripts are those of v13. Table 1 gives the flow's
own figures against v13's, worst over the slow and fast corners.

.. list-table:: Table 1. Runs of the flow
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - v14
     - v13
   * - placement, after repair (setup)
     - +26.1 ps
     - +27.0 ps
   * - behind the clock trees, after repair (setup, hold)
     - +27.1 ps, +10.0 ps
     - +20.8 ps, +10.0 ps
   * - global routes after repair (setup)
     - +15.2 ps, 28 tracks over on 27 gcell edges
     - +4.6 ps, 31 tracks over on 31 gcell edges
   * - extracted routes, before the ECO stage (setup, hold)
     - +23.8 ps, +8.3 ps
     - +30.2 ps, +5.1 ps
   * - detailed-route violations
     - 0
     - 0
   * - ECO stage
     - nothing to change
     - nothing to change
   * - design area
     - 26,531 um2
     - 26,576 um2

The chains of v14 end as Table 2 gives, traced in the final netlist by
``gl-scan``. Before the whole sign-off, ``gl-iso`` and ``gl-scan`` ran on
v14's final netlist and passed (3,079 cycles after the power-up, none
with an unknown; 200 of 200 bits through each chain).

.. list-table:: Table 2. Chain ends of v14
   :header-rows: 1
   :widths: 10 45 45

   * - Chain
     - Last flop
     - Set by
   * - 0
     - ``u_hdrq0.macro_rd[5]``
     - ``sw_rst``, to 0
   * - 1
     - ``u_hdrq2.macro_rd[5]``
     - ``sw_rst``, to 0
   * - 2
     - ``u_hdrq4.macro_wr[5]``
     - ``sw_rst``, to 0
   * - 3
     - ``u_hdrq2.macro_cnt[1]``
     - ``sw_rst``, to 0
   * - 4
     - ``u_bypass.expected[3]``
     - synchronized ``rst_n``, to 0
   * - 5
     - ``u_egress.stage_data[195]``
     - synchronized ``rst_n``, to 0
   * - 6
     - ``u_egress.write_data[228]``
     - synchronized ``rst_n``, to 0
   * - 7
     - ``u_apb.apb_prdata[19]``
     - synchronized ``prst_n``, to 0

5 Whole sign-off s10
====================

The whole sign-off run s10 ran ``make handoff SIGNOFF_ARGS="--record -j
4"`` on commit 7398fed with layout v14, from 21:53 UTC on 2026-12-26 to
00:34 UTC on 2026-12-27 (161 minutes with the own checks and the
hand-off views), and the sign-off command ended::

    SIGNOFF PASS fcvt: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``--record`` renewed the ``fcvt`` rows of ``runs/signoff.csv``. Table 3
gives its figures against those of s9 (layout v13).

.. list-table:: Table 3. Figures of s10 and of s9
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - s10 (v14)
     - s9 (v13)
   * - setup slack, worst of every mode and corner
     - +35.5 ps (SS)
     - +38.9 ps
   * - hold slack, worst of every mode and corner
     - +4.9 ps (FF, shift); +8.7 ps in convert, bypass and bist
     - +8.4 ps
   * - power at the workload
     - 176.8 mW
     - 176.1 mW
   * - IR drop VDD, VDD_SW, VSS
     - 1.26%, 2.22%, 2.32%
     - 1.24%, 2.23%, 2.33%
   * - synthesized cells
     - 105,290
     - 105,290
   * - cell area, wire length
     - 18,162.9 um2, 1.236 m
     - 18,208.7 um2, 1.236 m
   * - timed endpoints
     - 205,912
     - 205,912
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - rtl compare points left to random cycles
     - 554 of 68,754
     - 340 of 68,727
   * - coverage, lines and branches
     - 99.5% (1,741 of 1,750), 98.6% (750 of 761)
     - 11 points not reached (run record v13_fcvt, section 5)
   * - bench latency and rates
     - convert 16, bypass 8, flit 2.0, dense 4.99 cycles
     - the same

The netlist is the same synthesis as s9's; the layouts differ in the
chain order and everything placed after it. The least hold slack is now a
scan hop in shift mode at FF (+4.9 ps), and the functional modes keep
+8.7 ps. The mutant check's survivors are again at release 1.0's sites 6,
29 and 95 (``fcvt_hdrq.v`` line 104, ``fcvt_mbist.v`` line 140 and
``fcvt_bypass.v`` line 536). The rtl check left more compare points to
random cycles than in s9 (554 against 340) on the same synthesis; the
project's own proof ``equiv-rtl`` covers them (section 6).

6 Own checks
============

The project's own checks ran after the sign-off command in the same make,
on the final netlist and layout of v14 and the patched copy, and all
passed:

- ``gl-iso``: the switched domain forced unknown under isolation, 2,000
  cycles after the power-down with no unknown, then the power-up in
  convert mode (power-good, 16 cycles of ``sw_rst``, isolation released)
  and 3,079 cycles with no unknown control output and no other unknown;
  again with ``test_mode`` high. The line of v13's failure is gone::

      GL: 3079 cycles after the power-up, 0 with an unknown control
      output, 0 with another unknown
      GL PASS iso

- ``gl-scan`` (eight chains, 22,059 scan flops, 200 of 200 bits through
  each), ``gl-reset``, ``gl-bist`` and ``bist-stuck``.
- The floorplan and scan check on v14's placement, with the chain ends of
  Table 2, each "set to 0" by its reset.
- ``check_slvt`` (8,483 of 121,573 standard cells SLVT, 7.0%),
  ``check_regions`` (PD_SW 61.0%, always-on 60.4%), ``check_clocks``
  (``clk`` insertion 278.2 to 298.8 ps and skew 20.6 ps at SS, 17.0 ps at
  FF and 17.1 ps at TT, against 355 ps and 30 ps; ``pclk`` skew up to 0.9
  ps).
- ``equiv-rtl``: EQUIVALENT, the final netlist against the patched RTL.
- The patched copy's tests: ``eco-units`` 16 of 16, ``eco-bench`` 13 of
  13, ``eco-mend-cases``, ``eco-owed-case``, ``eco-pready-case``,
  ``eco-load-reset-case``, ``eco-repeat-prst-case``,
  ``eco-mode-drain-probe`` (52 grants, none with a word queued) and
  ``eco-mode-drain-case``.

7 Hand-off views
================

``make flow-handoff`` then wrote the views of v14 and ran their three
checks, all of which passed: the view check (735 pins, 732 signal pins
related to ``VDD`` in each of the three models), the LEF against the GDS
(735 pins with equal layers and shapes), and each model against flat
timing at the slow, fast and typical corners (2,833 figures each within
1 ps or 1% of the writer's flat timing, none optimistic against the
sign-off's flat timing). The models stand up to 5.6 ps on the safe side
of the sign-off timer (``tx_ready`` hold at SS). ``make handoff`` ended
with exit status 0.

A clean clone of commit d81ccf1 (these records) passed ``.ci/run`` with
an empty HOME in 30 min 2 s; its floorplan and scan check passed on the
clone's own placement, and ``make check-cases`` saw both bad inputs fail.

8 Not run
=========

The always-on rail's drop in the full-rate bypass workload was not
measured on v14 (1.30% on release 1.0's layout s5). No release run under
the release bars was made of this design. ``make formal`` was not run on
the patched copy.
