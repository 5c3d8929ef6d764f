.. ==========================================================================
.. v13_fcvt.rst : owed-credit mend, layout v13 and run s9
.. ==========================================================================

=====================================
fcvt owed-credit mend (v13)
=====================================

1 Fault
=======

After the CRD_LOAD mend of layout v12 (``eco/03_credit_load.patch``), a
load moved each counter of record by the change of its limit, which kept
the credits in use counted when a limit was raised or lowered to no less
than the credits in use. A lower limit took the counter below zero, and
the 8-bit counter without a sign wrapped. With every CRD_LIMITn at 32 and
every credit back, a write of CRD_LIMIT0 = 2 and CTRL.CRD_LOAD while six
S2M NDR messages were picked left the record at 2 - 32 + 26 = -4, held as
252. The packer's copy loaded the wrapped value, so six later messages of
the class left at once with no credit returned, twelve against a limit of
2. With a lower limit and a longer burst the block could send up to 255
messages without a credit. The specification had forbidden the input
instead (a load only to at least the credits in use, design review MR-7),
which software can be sure of only with the switched domain off.

2 Mend
======

``eco/06_credit_owed.patch`` gives each counter of record in
``fcvt_credit`` and the packer's copy in ``fcvt_pack`` nine bits with a
sign, enough for the least count, the new limit less 255. A count at
zero or below allows no pick, and returns raise it. ``fcvt_credit`` gives
the registers and the bypass grant a new output ``cr_count``, the record
with 0 for a count below zero, and ``at_limit`` compares all nine bits.
The copy's rules of ``eco/03`` stand: it holds no credit in the load's
cycle and loads from the record in the next. The restriction on software
left the specification (fcvt ports, formats and registers, section 6.3).

Synthesis of the patched copy gave 105,302 cells, 22,067 of them
registers (105,470 before the mend, in s8).

3 Tests
=======

The tests were written from the specification by an engineer who did not
write the mend. ``eco/07_credit_owed_cases.patch`` adds to
``+test=credits`` a limit of class 0 lowered from 32 to 2 while six to
eight class-0 messages are picked around the load, with the fabric's
returns held, in 13 loads whose first device flit is at clk edges -6 to 6
of the write (3 loads ahead of the picks, 6 during, 4 after). Each checks
the messages sent around the load, that CRD_COUNT0 reads 0 and
STATUS.CRD_AT_LIMIT 0, that six later messages wait while the returns are
held, the count sent after each single return, and CRD_COUNT0 = 2 with
STATUS.CRD_AT_LIMIT = 1 once every credit is back. The bench's fabric
judges every message against the lowered limit, and ``load_in_use``
gains a limit lowered to 4 with 12 in use. The unit benches
``fcvt_credit_owed_tb`` and ``fcvt_pack_owed_tb`` check the record,
``cr_count``, ``at_limit``, the bypass grant and the packer's picks in
every cycle, down to a limit of 255 with 255 in use lowered to 0.

``make eco-owed-case`` builds the design without ``eco/06`` and requires
each of the three to fail there with the fault's messages, and every
failure of the credits run to come from a lowered limit. Table 1 gives
the run at commit 71f3e99.

.. list-table:: Table 1. Tests of the owed-credit mend
   :header-rows: 1
   :widths: 28 46 26

   * - Test
     - Without ``eco/06``
     - Patched copy
   * - ``+test=credits``
     - fails, 32 mismatches, among them "class 0 sent 12 messages against
       a limit of 2 with the returns held, 6 expected" and "flit 144
       carries a class 0 message without a fabric credit (3 messages, -8
       credits)"
     - passes
   * - ``fcvt_credit_owed_tb``
     - fails, 30 errors: "counter 251 read as 251, -5 read as 0 expected"
     - passes
   * - ``fcvt_pack_owed_tb``
     - fails, 34 errors: "class 0 copy 252 above the record -4", "class
       0 picked 4 with the record at -4"
     - passes

The unit benches of release 1.0 for the credit counters and the packer
run as adapted copies with the new port widths. ``make eco-units
eco-bench eco-mend-cases eco-owed-case eco-load-reset-case eco-pready-case
eco-repeat-prst-case`` passed in about 36 s. ``make -C model`` on the
protocol model of commit 5d19df2, whose CRD_LOAD rule now lowers a limit
below the credits in use, passed in 6 min 5 s, with its 13 cases failing
as they must, among them the 8-bit count without a sign, which fails on
"fabric credit overrun" (specification, section 14.2).

4 Layout v13
============

The patched netlist is laid out by a whole run of the flow scripts of
layout v12, unchanged, in flow variant v13 (``make layout``, 25 min 46 s
on 8 threads). Table 2 gives the flow's own figures against v12's, worst
over the slow and fast corners.

.. list-table:: Table 2. Runs of the flow
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - v13
     - v12
   * - placement, after repair (setup)
     - +27.0 ps
     - +18.9 ps
   * - behind the clock trees, after repair (setup, hold)
     - +20.8 ps, +10.0 ps
     - +25.0 ps, +10.0 ps
   * - global routes after repair (setup)
     - +4.6 ps, 31 tracks over on 31 gcell edges
     - +48.0 ps, 10 tracks over on 10 gcell edges
   * - extracted routes, before the ECO stage (setup, hold)
     - +30.2 ps, +5.1 ps
     - +68.6 ps, +2.2 ps
   * - ECO stage
     - nothing to change
     - 1 cell resized or moved, 2 nets routed again
   * - design area
     - 26,576 um2
     - 26,555 um2

The worst path of both runs is in the unpacker (``u_unpack.r_group_*``
to ``u_unpack.r_need``, +30.2 ps in v13 and +68.6 ps in v12 in the flow's
final report), not in the credit logic that the mend widened, so the
38 ps lost against v12 is the placement of an unchanged path. Global
routing left more edges over their adjusted capacity than in v12, and
detailed routing reported no violation.

5 Whole sign-off s9
===================

The whole sign-off run s9 ran ``make handoff SIGNOFF_ARGS="--record -j
4"`` on commit 324650d with layout v13, from 17:22 to 19:48 UTC on
2026-12-26 (146 minutes with the own checks), and the sign-off command
ended::

    SIGNOFF PASS fcvt: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``--record`` renewed the ``fcvt`` rows of ``runs/signoff.csv``. Table 3
gives its figures against those of s8 (layout v12).

.. list-table:: Table 3. Figures of s9 and of s8
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - s9 (v13)
     - s8 (v12)
   * - setup slack, worst of every mode and corner
     - +38.9 ps
     - +76.5 ps
   * - hold slack, worst of every mode and corner
     - +8.4 ps
     - +8.1 ps
   * - power at the workload
     - 176.1 mW
     - 176.5 mW
   * - IR drop VDD, VDD_SW, VSS
     - 1.24%, 2.23%, 2.33%
     - 1.34%, 2.21%, 2.31%
   * - synthesized cells
     - 105,290
     - 105,470
   * - cell area, wire length
     - 18,208.7 um2, 1.236 m
     - 18,187.5 um2, 1.250 m
   * - timed endpoints
     - 205,912
     - 205,822
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - rtl compare points left to random cycles
     - 340 of 68,727
     - 342 of 68,697
   * - coverage points not reached
     - 11
     - 11
   * - bench latency and rates
     - convert 16, bypass 8, flit 2.0, dense 4.99 cycles
     - the same

The mutant check's survivors are again at release 1.0's sites 6, 29 and
95 (``fcvt_hdrq.v`` line 104, ``fcvt_mbist.v`` line 140 and
``fcvt_bypass.v`` line 536), and coverage leaves the same 11 points, among
them ``fcvt_apb.v`` line 120.

6 Own checks
============

The project's own checks ran after the sign-off command in the same make,
on the final netlist of v13 and the patched copy. One failed, ``gl-iso``::

    GL FAIL: after the power-up 1 always-on flops or clamp outputs
    unknown, outputs scan_out[3] (clk cycle 2834, 2516592)
    GL:   unknown: u_scan_clamp[3].u_clamp.u_and (reads the switched domain)

The flow's stitching ended switched chain 3 of v13 on
``u_hdrq2.tail[9][53]``, a data register of a header queue's tail with no
reset. Once the domain is on again and isolation falls, the clamp passes
that register's output, which the simulator holds unknown until the entry
is written, and the check's test never writes it. ``scan_out[3]`` is thus
unknown in convert mode after a power-up, in all 3,079 cycles that the
check watched; every control output and always-on register was known, and
BIST after the power-up passed. In v12 the chain ended on another register,
and the check passed. The chain order comes from the flow's stitching by
location (``flow/scan_stitch.tcl``), which does not choose the last
register of a switched chain. A stitching rule that ends each switched
chain on a register with a reset, and a new layout with its sign-off, were
not made in this run. The check stays as it is and the miss is listed.

The others passed: ``gl-scan`` (eight chains, 22,059 scan flops, 200 of
200 bits each), ``gl-reset``, ``gl-bist``, ``bist-stuck``, ``check_slvt``
(9,053 of 122,383 standard cells SLVT, 7.4%), ``check_regions`` (PD_SW
61.2%, always-on 60.3%), ``check_clocks`` (``clk`` insertion 274.2 to
299.9 ps and skew 25.7 ps at SS, 29.0 ps at FF and 27.5 ps at TT, against
355 ps and 30 ps; ``pclk`` skew up to 1.1 ps), ``equiv-rtl``
(EQUIVALENT, the final netlist against the patched RTL), and the patched
copy's tests (``eco-units`` 16 of 16, ``eco-bench`` 13 of 13,
``eco-mend-cases``, ``eco-owed-case``, ``eco-pready-case``,
``eco-load-reset-case``, ``eco-repeat-prst-case``,
``eco-mode-drain-probe`` with 52 grants, none with a word queued, and
``eco-mode-drain-case``). The make ended with an error for ``gl-iso``, so
its hand-off step did not run, and ``make flow-handoff`` ran on its own
after it (section 7).

7 Hand-off views
================

``make flow-handoff`` wrote the views of v13 and ran their three checks
(13 minutes, 19:48 to 20:01 UTC). All three passed: the view check (732
signal pins related to ``VDD`` in each of the three models), the LEF
against the GDS, and each model against flat timing at the slow, fast and
typical corners (2,833 figures each within 1 ps or 1% of the writer's
flat timing, none optimistic against the sign-off's flat timing). The
``rst_n`` setup figure that failed at the fast and typical corners on
v12 is within the bound on v13. The models stand up to 8.7 ps on the
safe side of the sign-off timer.

A clean clone of commit 2592ef0 (these records) passed ``.ci/run`` with
an empty HOME in 26 min 51 s.

8 Not run
=========

The always-on rail's drop in the full-rate bypass workload was not
measured on v13 (1.30% on release 1.0's layout s5). No release run under
the release bars was made of this design. ``make formal`` was not run on
the patched copy. No layout was made with a stitching rule that ends each
switched chain on a register with a reset (section 6).
