.. ==========================================================================
.. signoff_fcvt.rst : whole sign-off runs on the routed layout
.. ==========================================================================

=========================
fcvt whole sign-off runs
=========================

1 First whole run (s2a)
=======================

The first whole ``signoff run signoff/fcvt.toml`` ran on the routed layout
of the netlist synthesized from commit 2f6a1c6 (``make synth``, then
``make -f tools/flow.mk flow-final``; 92,068 cells, 125,736 placed
instances with taps, fill and tree and hold buffers). The checks that read
sources (design, bench, coverage, mutants, rtl) read a working tree in
which RTL and bench fixes were in progress, so their results below stand
for that tree and not for any commit. The run took 45 minutes on the
shared machine.

Table 1 gives the verdict of each check.

=============================================  ========  ===================================================
Check                                          Verdict   Figure or cause
=============================================  ========  ===================================================
lock, design, size, crossings                  pass      92,068 cells; 1,506 crossings found, all listed
placement, macros, grid, antenna               pass      utilization 64.1% after routing
routing                                        pass      0 router violations, 1,048,784 um of wire
drc                                            pass      0 violations (87 of 435 windows)
lvs                                            pass      metal and vias traced to cell pins (no ASAP7 deck)
corners, parasitics, electrical                pass
slack                                          pass      setup +40.9 ps (SS), hold +17.6 ps (FF), every mode
clocks                                         pass      skew 21.1 ps, latency 268 ps (SS), slew 26.1 ps
sdc, constrained, exceptions                   pass      26 exceptions
equiv                                          pass      final netlist against the synthesized one
bench                                          fail      replay, bypass_errors, credits, resets
gatesim, power, ir                             fail      the bench did not build (a model comment)
mutants                                        fail      the mutated design did not build
rtl                                            fail      RTL of the working tree newer than the netlist
structure                                      fail      14 unread APB inputs, since listed under [[allow]]
record                                         fail      no runs/signoff.csv yet
=============================================  ========  ===================================================

Excerpts of the slack check (worst item of each kind, convert mode):

.. code-block:: text

   setup/convert/SS  pass 0.040929 ns, u_flitbuf.held$_DFF_P_/QN to u_unpack.r_data_ordinal[50]$_DFFE_PP_/D
   hold/convert/SS   pass 0.03875 ns,  u_hdrq4.tail[4][2]$_DFFE_PP_/QN to u_hdrq4.tail[6][2]$_DFFE_PP_/SI
   hold/convert/FF   pass 0.017608 ns, u_egress.write_data[98]$_SDFFE_PP0P_/QN to u_egress.u_replay.u_macro/wd_in[98]
   output_setup/convert/SS pass 0.20329 ns, u_egress.out_valid$_SDFF_PP0_/QN to tx_valid
   port_skew/convert/SS/clk pass 0.013882 ns (at most 0.0444), 0 of 891 port registers over

The shift mode's setup slack was +131 ps at SS. Paths that touch the fake
macros are estimates, since their timing views are typical only.

2 Whole run of the frozen RTL (s2c)
===================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
69fb32d: synthesis, the layout flow to GDS and the project's own checks.
Its sign-off run was killed by the machine's memory limit after the
coverage check, because other jobs ran beside it. ``signoff run
signoff/fcvt.toml --record -j 4`` then ran again in the same clone at
commit acab079, on that layout (acab079 changes one RTL line, and its
netlist is identical), and took 92 minutes. It wrote runs/signoff.csv.
The verdict is SIGNOFF FAIL: the failing items are the two misses below
and pending rows that had nothing left to wait for (power, gatesim,
mutants), since removed.

Table 2 gives the verdict of each check.

=============================================  ========  ===================================================
Check                                          Verdict   Figure or cause
=============================================  ========  ===================================================
lock, design, size, structure, crossings       pass      104,645 synthesized cells
bench, coverage                                pass      12 runs; 99.3% of lines, 98.3% of branches
mutants                                        pass      28 of 30 caught, 17 of 20 in control logic
gatesim                                        pass      synthesized and final netlist, 3 seeds and ones
equiv, rtl                                     pass
placement, macros, grid, routing, drc, lvs     pass      core 43,624 um2, 0 router violations
corners, parasitics, slack                     pass      setup +47.9 ps (SS), hold +7.6 ps (FF), every mode
clocks, sdc, constrained, exceptions, goals    pass      skew 20.7 ps, latency 321 ps (SS)
electrical                                     fail      scan_out[3:0] have no port buffer
power                                          pass      176.3 mW (macros 106.5 mW) on the DRS workload
ir                                             fail      VDD 2.25%, VDD_SW 5.33%, VSS 4.25% (limit 2.4%)
=============================================  ========  ===================================================

Excerpts:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   FAIL  electrical   24 of 25 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   OPEN  ir           1 of 3 items passed
           fail drop/VDD_SW: 5.3314 % (at most 2.4), 37.3 mV at u_hdrq0.u_macro.u_macro (27.238, 134.112)
           fail drop/VSS: 4.2486 % (at most 2.4), 29.7 mV at u_hdrq1.u_macro.u_macro (59.088, 134.112)
   PASS  mutants: all 93.333 % (at least 85), 28 of 30 caught; control 85 % (at least 70), 17 of 20 caught

The electrical miss comes from the clamps added for scan_out[3:0]: the
ports are driven by kept AND cells with no port buffer. The IR misses
come from the macros' power (106 mW of 176 mW) in the header-queue row at
the north-west, about 30 um from the nearest VDD_SW pads; the early
analysis at placement, with estimated macro currents, had given 1.94%.
Neither was fixed in this run.

The project's own checks of the same clone (make signoff-checks): every
unit bench, bist-stuck, gl-scan, gl-reset, gl-bist and the final-layout
checks (SLVT 8.4%, regions 60.9% and 60.2%, clk skew 19.6 ps at SS,
insertion 316.8 to 336.4 ps) passed. gl-iso failed: scan_out[3] is unknown
while the domain is on, before the power-down and after the power-up,
since the last flop of chain 3 holds data read from a macro that the
gate-level bench starts unknown. Under isolation no always-on flop or
output was unknown, with test_mode low or high.

3 Whole run with the new grid and port buffers (s3)
===================================================

``make signoff SIGNOFF_ARGS="--record -j 4"`` ran on a clean clone of
commit 2d8a9ae, which adds the port buffers after the scan clamps and the
denser grid of runs/power_fcvt.rst (section 4), and empties
``signoff/pending``. The layout flow reached GDS with 60 global-routing
overflows (M2 11, M3 21, M4 27) and no detailed-routing violation; the
flow's own slack after global routing was +22.2 ps setup and +7.2 ps
hold. The sign-off run was killed by the machine's memory limit after the
drc check, when a second layout build was started beside it, so the
checks after drc (mutants, routing, clocks, sdc, constrained, exceptions,
goals) did not run and no report.json was written. Table 3 gives what
ended.

=============================================  ========  ===================================================
Check                                          Verdict   Figure or cause
=============================================  ========  ===================================================
lock, size, placement, structure, design       pass
equiv, lvs, grid, crossings, macros, rtl       pass
coverage, bench                                pass      16 of 16 bench items
parasitics, slack, corners, gatesim            pass      84 of 84 slack items
electrical                                     pass      25 of 25, scan_out[3:0] now buffered
power                                          pass      177 mW over the workload's window
ir                                             pass      VDD 1.24%, VDD_SW 2.03%, VSS 2.28% (limit 2.4%)
drc                                            fail      146 markers of M7.W.2 on the 1.568 um M7 straps
=============================================  ========  ===================================================

Excerpt:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 2683 s
   PASS  ir           3 of 3 items passed, 3372 s
   FAIL  drc          3 of 4 items passed, 3725 s
           fail rule/M7.W.2: 146 of 'Max. horizontal width of M7 : 640nm' at (141.18, 85.68) in fcvt, (146.58, 85.68) in fcvt, (143.88, 85.51) in fcvt and 143 more; stock blocks have none

The kit's deck holds M7 shapes to 640 nm across, a limit that the
technology LEF does not state, so pdngen drew the 1.568 um straps without
complaint. Commit 2d1b08e draws M7 as 0.608 um straps at a 1.8 um pitch,
1.16 times the metal of the wide straps, since ``VSS`` had only 0.12
points of margin. The IR figures above are from the s3 grid.

The project's own checks ran on the s3 layout after the sign-off run
(make signoff-checks) and all passed: gl-scan (eight chains, 22,000 scan
flops, 200 of 200 bits on each), gl-iso (with the macros started from
random contents), gl-reset, gl-bist, every unit bench, bist-stuck, the
SLVT share (8.3%), the regions (61.0% and 60.2%, 0.7 points apart) and
the clock trees (clk skew 25.2 ps and insertion 265.7 to 290.9 ps at SS
in convert mode, at most 30 ps and 355 ps).

4 Partial run of the final grid (s4)
====================================

Commit 2d1b08e was built from a clean clone (``make synth`` and ``make -f
tools/flow.mk flow-final`` at 8 threads; route_fcvt.rst, section 9), and
``signoff run signoff/fcvt.toml -j 4 --only`` ran every check that reads
the layout or the final netlist: lock, design, size, equiv, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and gatesim. It left out bench, coverage, mutants, rtl and
goals, which read the RTL and the bench and are the same as in s3 (bench,
coverage and rtl passed there; CI runs bench, coverage and mutants), so
it records no figures. Table 4 gives the verdicts.

=============================================  ========  ===================================================
Check                                          Verdict   Figure or cause
=============================================  ========  ===================================================
lock, design, size, structure, crossings       pass
equiv, placement, macros, grid, lvs            pass
routing, drc                                   pass      no M7.W.2 marker with 0.608 um M7 straps
corners, parasitics, slack                     pass      setup +35.7 ps (SS), hold +8.6 ps (FF), every mode
gatesim                                        pass      24 of 24
clocks, sdc, constrained, exceptions           pass      32, 39, 33 and 3 items
antenna                                        n/a       the kit has no antenna rules
power                                          pass      177 mW over the workload's window
ir                                             pass      VDD 1.21%, VDD_SW 2.14%, VSS 2.23% (limit 2.4%)
electrical                                     fail      slew 323.1 ps at rebuffer14479/A at SS (limit 320 ps)
=============================================  ========  ===================================================

Excerpts:

.. code-block:: text

   PASS  ir           3 of 3 items passed, 3407 s
   PASS  drc          3 of 3 items passed, 3916 s
   FAIL  electrical   21 of 25 items passed, 2150 s
           fail slew/convert/SS: 1 pins over; worst rebuffer14479/A 0.3231 ns (at most 0.32)
   SIGNOFF FAIL fcvt (not signed off): 22 passed; failed: electrical; not applicable: antenna; not run: bench, coverage, mutants, rtl, frozen, rebuilt, levels, goals, faults, record

The run took 89 minutes. The clone had no pending row then, so the slew
items count as a failure; with the row of ``signoff/pending`` they are
open. The slew miss is one repair buffer's input, 3 ps over, at the slow corner
in every mode (the four items are one pin). The ECO stage (``make -f
tools/flow.mk flow-eco``) repairs on the final extraction and was not run
on this layout for lack of time. The row stood in ``signoff/pending``
until commit 5fc2e11 removed it ahead of run s5 (section 5).

The project's own gate-level checks ran on the s4 netlist (make gl) and
passed: gl-scan, gl-iso, gl-reset and gl-bist. The final-layout checks
(make flow-check-final) passed too: SLVT 7.2% of 122,341 cells, regions
60.9% and 60.4%, and clk skew 26.2 ps with insertion 312.0 to 338.2 ps at
SS in convert mode (22.7 ps and 23.0 ps at TT and FF). The floorplan check of CI
(make check) passed on its placed DEF, and CI on a clean clone of
2d1b08e passed in 22 min 10 s, the mutant check included (2 of 2 items,
520 s).

5 Whole run of the trimmed grid (s5)
====================================

``make signoff SIGNOFF_ARGS="--record -j 4"`` ran alone in a clone of
commit 5fc2e11, whose build folder held the layout of that commit made at
8 threads (route_fcvt.rst, section 10.2); the make found every stage up to
date by content and went straight to ``signoff run signoff/fcvt.toml
--record -j 4``, which took 92 minutes and wrote runs/signoff.csv. The
verdict is SIGNOFF PASS, with nothing in ``signoff/pending``. Table 5
gives the verdicts.

=============================================  ========  ===================================================
Check                                          Verdict   Figure or cause
=============================================  ========  ===================================================
lock, design, size, structure, crossings       pass      104,645 synthesized cells, 121,211 placed
bench, coverage                                pass      16 items; 99.3% of lines, 98.3% of branches
mutants                                        pass      28 of 30 caught, 17 of 20 in control logic
gatesim, equiv, rtl                            pass      24 items
placement, macros, grid, routing, lvs          pass      utilization 60.5%, 0 router violations
drc                                            pass      0 errors outside the rules that stock blocks break
corners, parasitics, slack                     pass      setup +42.2 ps (SS), hold +6.8 ps (FF), every mode
clocks, sdc, constrained, exceptions, goals    pass      skew 25.6 ps, latency 326 ps (clk, SS)
electrical                                     pass      worst slew 294 ps (load_slew22196/A, SS)
power                                          pass      176.2 mW (macros 106.5 mW) on the DRS workload
ir                                             pass      VDD 1.31%, VDD_SW 2.22%, VSS 2.31% (limit 2.4%)
frozen, antenna, rebuilt, levels, faults       n/a       nothing listed; the kit has no antenna rules
record                                         n/a       figures written, not compared (--record)
=============================================  ========  ===================================================

Excerpts:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 2526 s
   PASS  slack        84 of 84 items passed, 2546 s
   PASS  ir           3 of 3 items passed, 2753 s
   PASS  drc          3 of 3 items passed, 3678 s
   PASS  routing      6 of 6 items passed, 5507 s
   SIGNOFF PASS fcvt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slew/convert/SS pass 0 pins over; worst load_slew22196/A 0.294 ns (at most 0.32)
   drop/VDD_SW pass 2.2159 % (at most 2.4), 15.5 mV at u_hdrq3.u_macro.u_macro (99.298, 134.112)
   drop/VSS pass 2.3136 % (at most 2.4), 16.2 mV at u_hdrq2.u_macro.u_macro (67.448, 134.112)
   setup/convert/SS pass 0.042218 ns (at least 0), u_ingress.in_data[158]$_DFF_P_/QN to u_bypass.emit[0][6]$_SDFF_PP0_/D
   hold/convert/FF pass 0.006756 ns (at least 0), apb_paddr[2] to u_apb.access_word[0]$_DFFE_PP_/D

The pin that read 323.1 ps in s4 and 341 ps on the first layout of the
trimmed grid now reads 294 ps behind a BUFx12f (``flow/long_nets.tcl``).
The ``VSS`` drop is 0.08 points above s4 and 0.09 under the limit: the
trim gave up that much drop for routing room (power_fcvt.rst, section 5).
Sign-off's own notes stand: the macros' timing views are typical only,
their power is only what Liberty and ``power.macro_mw`` state, the drc
deck ran on 90 of the die's 450 windows, and the 324,237 markers in the
16 rules that stock blocks break too are not judged.

The project's own checks then ran in the same make (``make -k
signoff-checks``) and passed, and the make ended with status 0:
gl-scan (15 s), gl-iso (497 s; no unknown at an always-on flop or output
under isolation, with ``test_mode`` low and high), gl-reset, gl-bist (all
12 macros), every unit bench, bist-stuck, and the final-layout checks:
SLVT 7.5% (9,093 of 121,211 cells), regions 60.8% (switched) and 60.0%
(always-on), and clk skew 23.7 ps with insertion 321.0 to 344.6 ps at SS
in convert mode (22.9 ps at TT and at FF; pclk 1.1 to 1.4 ps). The
constraints set no clock-path slew limit, so the clock-pin slew (at most
35.7 ps) is reported and not judged.

The bypass workload on the same layout (``signoff run signoff/fcvt.toml
--only power,ir -j 2`` with the ``-D`` settings of runs/power_fcvt.rst,
section 1, folder build/signoff_s5_bypass) passed power (165.4 mW) and ir
with 1.30% on ``VDD``, 2.17% on ``VDD_SW`` and 2.27% on ``VSS``.

``make gl-cases`` on the s5 netlist passed: each gate-level check failed
on its bad input for the reason given (the switched clock gate not
forced on by ``scan_en``, one isolation clamp always enabled, the clk
reset synchronizer never asserted, a stuck bit in a macro model).

The placed-design check of CI (``make check``, not part of ``make
signoff``) failed on the s5 placement and on CI's placement of 936e71d:
its chain tracer stopped chain 6 after 184 flops at a CKINVDCx20 that
repair had put on a scan hop. The tracer now follows clock inverters too
(commit a481f92), and the check passes on CI's placement with 22,000 scan
flops on 8 chains; the scan shift of gl-scan had passed through every
chain of the s5 netlist.

A clean clone of commit 0a26896 (whose flow files are those of 5fc2e11)
was then built from an empty build folder with ``make synth`` and ``make
flow-eco`` at 8 threads in 21 minutes. Its ``6_final.v`` and
``6_final.def`` are byte for byte those of the s5 layout (SHA-256
1e303b0d... and 9be05e6e...), so the signed-off layout is rebuilt from
the committed files alone.

6 Whole run of the mouth-band variant (s6)
==========================================

``make signoff SIGNOFF_ARGS="--record -j 4"`` ran alone in a clone of
commit d19f8b1, whose build folder held that commit's layout made at 8
threads (route_fcvt.rst, section 11.1). It read the bench of commit
97919ce, with the framing cases of ``+test=bypass_errors``. The command
took 90 minutes and ended SIGNOFF PASS with nothing pending. Table 6
gives the verdicts.

=============================================  ========  ===================================================
Check                                          Verdict   Figure or cause
=============================================  ========  ===================================================
lock, design, size, structure, crossings       pass      104,645 synthesized cells, 121,698 placed
bench, coverage                                pass      16 items; 99.6% of lines, 98.7% of branches
mutants                                        pass      28 of 30 caught, 19 of 20 in control logic
gatesim, equiv, rtl                            pass      24 items
placement, macros, grid, routing, lvs          pass      utilization 60.7%, 0 router violations
drc                                            pass      0 errors outside the rules that stock blocks break
corners, parasitics, slack                     pass      setup +41.9 ps (SS), hold +8.1 ps (FF), every mode
clocks, sdc, constrained, exceptions, goals    pass      skew 20.4 ps, latency 330 ps (clk, SS)
electrical                                     pass      worst slew 303.5 ps (rebuffer14281/A, SS)
power                                          pass      175.9 mW (macros 106.5 mW) on the DRS workload
ir                                             pass      VDD 1.27%, VDD_SW 2.21%, VSS 2.31% (limit 2.4%)
frozen, antenna, rebuilt, levels, faults       n/a       nothing listed; the kit has no antenna rules
record                                         n/a       figures written, not compared (--record)
=============================================  ========  ===================================================

Excerpts:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3997 s
   PASS  routing      6 of 6 items passed, 5230 s
   SIGNOFF PASS fcvt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   lines pass 99.649 % (at least 90), 1702 of 1708 covered
   branches pass 98.661 % (at least 90), 737 of 747 covered
   setup/convert/SS pass 0.041879 ns (at least 0), tx_ready to u_egress.skid1_valid$_SDFF_PP0_/D
   hold/convert/FF pass 0.008144 ns (at least 0), u_flitbuf.entry[3][328]$_DFFE_PP_/QN to u_flitbuf.entry[3][368]$_DFFE_PP_/SI

The project's own checks then ran in the same make. gl-scan, gl-iso
(with ``test_mode`` low and high), gl-reset, gl-bist, the 11 unit
benches, bist-stuck, the SLVT share (6.5%) and the regions (60.9% and
60.4%) passed. The clock check failed on clk at SS, with 30.0 ps of
spread against 30 ps (route_fcvt.rst, section 11.1), so the make ended
with an error. The variant was reverted and s5 stays the layout of
record. The checks that read only the RTL and the bench (bench, coverage
and mutants) hold for the bench of 97919ce, which main carries; their
figures above replace those of s5 in the README. Neither the bypass
workload nor the hand-off views were run on this layout.

After the revert, a clean clone of commit 4d01a83 was built from an empty
build folder with ``make synth`` and ``make flow-eco`` at 8 threads in 18
minutes. Its ``6_final.def`` and ``6_final.v`` are again those of s5 byte
for byte (SHA-256 9be05e6e... and 1e303b0d...), with the constraints'
``PORT_DRIVERS`` switch and the hand-off targets in place, so main builds
the layout of record.

On that rebuilt layout, ``signoff run signoff/fcvt.toml --only
bench,gatesim -j 4`` then ran the bench of main, with the framing cases
of ``+test=bypass_errors``: bench passed 16 of 16 items, and gatesim 24
of 24 (every run on the synthesized and on the final netlist of s5, from
three random starts and from all ones) in 469 s.

7 Outline goals on the layout of record
=======================================

The specification's limits now state the outline of the frozen RTL as two
goals: a die area of 44,580 to 44,590 um2 and a width-to-height ratio of
1.99 to 2.01. After the locked limits were copied in, ``signoff run
signoff/fcvt.toml --only lock,placement,bench,goals`` ran on the rebuilt
layout of record (s5, SHA-256 9be05e6e... of ``6_final.def``) with its
own output folder. The goals check needs the bench's figures as well as
the placement's, so the bench ran with it. It ended SIGNOFF PARTIAL with
every check that ran passing.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  bench        16 of 16 items passed, 91 s
   PASS  goals        7 of 7 items passed, 0 s
   die_area_um2/min pass 44587 (at least 44580)
   die_area_um2/max pass 44587 (at most 44590)
   die_aspect/min pass 2 (at least 1.99)
   die_aspect/max pass 2 (at most 2.01)

The same run gave a core of 43,624 um2 and a cell area of 18,027 um2.
The project's pending list is now empty: no overflow after global
routing is the flow's rule for starting detailed routing, not a target of
the specification, and the 9 gcell edges one track over in s5 stay
recorded in route_fcvt.rst, sections 10 and 11.

8 The RTL proof of s5 completed by the project's own proof
==========================================================

The rtl check of run s5 passed with a note that 343 of its 68,550
compare points rest on 64 random runs of 20,000 cycles, with no
difference in those runs. Every point left open is a register's next
state (21,748 of 22,091 proved); all 340 outputs and 2,101 macro inputs
were proved. The check's list of open points (``points.txt``) and its log
were read, and the points were sorted by the logic behind them. The
sign-off command itself was not examined or run again.

Table 7 sorts the 343 open points.

=========================================  ======  ==================================================
Registers                                  Points  Logic behind the next state
=========================================  ======  ==================================================
``u_crc68.s1_partial``                         64  partial parities of the 68-byte CRC
``u_egress.crc_state``                         16  the half CRC of the egress
``u_egress`` data registers, [255:240]         64  the CRC field (``out_data``, ``skid0_data``,
                                                   ``skid1_data``, ``write_data``)
``u_bypass.crc_state``                         16  the bypass half CRC
``u_bypass`` flags, counts, ``emit``          110  the half-CRC verdict (``half_good``)
``u_unpack.r_*``                               51  prefix counts of units, held without reset
``u_pack.take_prev``, ``owed_claimed``          7  take counts of the classes
``u_hdrq2.ret_count[3]``                        1  bit 3 of the class-2 take count
``u_bypass.slot_count[*][8]``, ``[23]``         6  the D2H Req count, which never passes 2
``u_apb.read_data[31:20]``                      8  the bits where the ID is 0, held without reset
=========================================  ======  ==================================================

The ``u_bypass`` row holds ``bp_ack_valid``, ``bp_crc_error``,
``bp_retry_sent``, ``bp_retry_valid``, ``expected``, ``flit_open``,
``link_failed``, ``record_valid``, ``reserved[5:3]``, ``timer``,
``tries``, ``waiting``, ``west_empty``, ``west_fwd`` and 71 bits of
``emit``.

Two causes account for the list. First, 270 points lie in the CRC
networks or behind a CRC verdict. Synthesis optimises the RTL's XOR
trees and counts as plain logic, in a form of its own, and was not asked
to leave out the rewrites that are hardest to prove. The sign-off's proof
sweeps and solves with a limit of 3,000 conflicts a point, and it wrote
no counterexample (``abc.cases`` holds only its end line), so these
points were undecided, not different. Second, 73 points are bits of
counts and read data that hold one value in every reachable state:
prefix counts and take counts bounded by the number of units, the D2H
Req count in ``slot_count``, and the eight bits of ``u_apb.read_data``
above the register map where the ID is 0. Most of these registers have
no reset, and their equality holds from their first load on. The four
``read_data`` bits above 19 where the ID is 1 were proved, and the eight
where it is 0 were not. In the netlist, the D input of
``u_apb.read_data[20]`` is its own output AND-ed with one other net, a
form as plain as the RTL's. No register of the list was merged, inverted
or re-encoded: synthesis kept all 22,008 registers under their names and
polarity (its register record), and each of the 432 bits it removed is
marked unused there.

The sign-off's help documents no setting for such points. Its
``[[retimed]]`` list is for registers that synthesis moved, and would
only put more points onto the random runs. The attempt was therefore the
project's own equivalence proof (``make equiv-rtl``) of the final netlist
of s5 against a reading of the RTL that is not the word-level copy of the
synthesis run. The proof takes the synthesis stages as guides through
the rebuilt sums and parities, and believes none of them. It claims that
every power-up of the netlist acts as one of the RTL's, with no reset
held, and an x of the RTL (the nine reads past an end that synthesis
warns of) may take any value. ``scan_en`` is held at 0, the scan outputs
are left out, and taps and fill are dropped. The claim covers every
output and macro pin in every cycle, so the 343 registers are covered
through the register relation that the proof found, and its certificate
was accepted by the proof checker. Table 8 compares the two results. The
proof's pass line is in tools/README.rst, section 4.3.

==================================  ==============================  ==============================
Figure                              rtl check of s5 (sign-off)      ``make equiv-rtl`` on s5
==================================  ==============================  ==============================
outputs proved                      340 of 340                      340 of 340
macro inputs proved                 2,101 of 2,101                  2,101 of 2,101
register next states proved         21,748 of 22,091                not compared one by one
points on random cycles only        343                             0
verdict                             pass, not a full proof          equivalent, certificate checked
time                                4,252 s (the whole check)       22 s on 4 threads, 2.9 GB
==================================  ==============================  ==============================

The proof was seen to fail on two spoiled copies of the netlist. With
the AND gate of ``u_apb.read_data[20]`` made an OR, it found a difference
at ``apb_prdata[20]`` in 177 s. With one XOR in the next state of
``u_bypass.crc_state[0]`` made an XNOR, it found no register relation and
ended without an answer after 865 s, which the target counts as a failure
although it gives no trace. The lines of ``make equiv-rtl-cases``, which
took 1,044 s in all:

.. code-block:: text

   PASS equiv_rtl_crc_xnor: not proved, no answer
   PASS equiv_rtl_id_bit: not equivalent

The sign-off's note stands: the rtl check was not run again, and nothing
in ``signoff/fcvt.toml`` changed, since no documented key fits these
points. The project's proof shares the Verilog reader of the synthesis
tool, so it does not guard against a misreading of the RTL by that reader,
which the sign-off's own reading does. Glitches on clocks and resets,
crossings and the scan modes are not judged by it. A
spoiled CRC gate ends as an undecided proof rather than a difference, so
a fault there would show as a failed proof with no trace to follow.

9 Release run r1
================

The release run r1 ran on a clean clone of commit fbc765c, with an empty
build folder, as ``make handoff SIGNOFF_ARGS="--release -j 4"``. Synthesis
and the layout flow at 8 threads took 18 minutes (09:42 to 10:00 UTC), and
their ``6_final.def`` and ``6_final.v`` are those of s5 byte for byte
(SHA-256 9be05e6e... and 1e303b0d...). The sign-off command then ran
every check with the release bars for 106 minutes and ended SIGNOFF FAIL
on one item: the record check found the figure ``die_aspect`` missing from
``runs/signoff.csv``. That figure is new with the outline goals of the
locked limits (section 7), whose partial run did not record figures. Every
other check passed, and every recorded figure lay within 2% of the record
(24 of 25 items). Table 9 gives the verdicts.

=============================================  ========  ===================================================
Check                                          Verdict   Figure or cause
=============================================  ========  ===================================================
lock, design, size, structure, crossings       pass      104,645 synthesized cells, 121,211 placed
bench, coverage                                pass      16 items; 99.6% of lines, 98.7% of branches
mutants                                        pass      28 of 30 caught, 19 of 20 in control logic
gatesim, equiv, rtl                            pass      24 items; rtl: 572 of 68,550 points by random cycles
placement, macros, grid, routing, lvs          pass      utilization 60.5%, 0 router violations
drc                                            pass      0 errors outside the rules that stock blocks break
corners, parasitics, slack                     pass      setup +42.2 ps (SS), hold +6.8 ps (FF), every mode
clocks, sdc, constrained, exceptions, goals    pass      clk slew 25.6 ps (TT); die 44,587 um2, aspect 2.0
electrical                                     pass      worst slew 294 ps (load_slew22196/A, SS)
power                                          pass      176.2 mW (macros 106.5 mW) on the DRS workload
ir                                             pass      VDD 1.31%, VDD_SW 2.22%, VSS 2.31% (limit 2.4%)
frozen, antenna, rebuilt, levels, faults       n/a       nothing listed; the kit has no antenna rules
record                                         fail      ``die_aspect`` not in runs/signoff.csv
=============================================  ========  ===================================================

Excerpts:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 6274 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       24 of 25 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
   SIGNOFF FAIL fcvt (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

   setup/convert/SS pass 0.042218 ns (at least 0), u_ingress.in_data[158]$_DFF_P_/QN to u_bypass.emit[0][6]$_SDFF_PP0_/D
   drop/VSS pass 2.3136 % (at most 2.4), 16.2 mV at u_hdrq2.u_macro.u_macro (67.448, 134.112)
   registers pass 21519 of 22091 registers' next states proved equal to the RTL

The rtl check of r1 left 572 compare points to its random cycles, where
that of s5 left 343, on the same netlist and RTL; its proof stops at a
budget, and the project's own proof of the final netlist
(``make equiv-rtl``, section 8) needs no random cycles.

The project's own checks then ran in the same make, after the sign-off
command, and all passed: gl-scan, gl-iso, gl-reset and gl-bist on the
final netlist, the 11 unit benches, bist-stuck, the SLVT share (7.5%),
the regions (60.8% and 60.0%), the clock check (clk at SS 321.0 to
344.6 ps, skew 23.7 ps against 30 ps) and ``make equiv-rtl`` (EQUIVALENT,
exit 0). The make took 145 minutes in all and ended with an error from
the sign-off command's verdict, so ``make handoff`` stopped before the
views. ``make flow-handoff`` then ran on the same build in 73 s and its
check passed, with the UPF of the flat netlist and 732 related pins in
each model (728 on ``VDD``, 4 on ``VDD_SW``).

.. code-block:: text

   PASS check_clocks: slow convert clk, 21934 registers, insertion 321.0 to 344.6 ps (mean 332.3, at most 355), skew 23.7 ps (at most 30)
   PASS check_handoff: build/handoff

Cause and fix. A figure that a new goal brings has to be written into
the record before a release run compares with it. ``signoff run
signoff/fcvt.toml --only lock,placement,bench,goals --record`` on the
layout of record (the rebuilt s5 layout) then added ``die_aspect,2`` to
``runs/signoff.csv`` and changed no other figure. A run of the same checks
with the record check, ``--only lock,placement,bench,goals,record``, then
passed it (15 of 15 items). The release run has to
be repeated with that record; it was not repeated here, so release 1.0 is
not yet made.

10 Release run r2 (release 1.0)
===============================

The release run r2 ran on a clean clone of commit 35a209c, with an empty
build folder, as ``make handoff SIGNOFF_ARGS="--release -j 4"``, from
13:01 to 15:25 UTC on 2026-12-25 (144 minutes). Synthesis and the layout
flow at 8 threads took 17 minutes, and their ``6_final.def`` and
``6_final.v`` are those of s5 byte for byte (SHA-256 9be05e6e... and
1e303b0d...). The sign-off command 1.6d then ran every check with the
release bars for 109 minutes and ended **SIGNOFF PASS**, with nothing
pending and nothing left out (``not_run`` is empty in its report.json).
Table 10 gives the verdicts.

=============================================  ========  ===================================================
Check                                          Verdict   Figure
=============================================  ========  ===================================================
lock, design, size, structure, crossings       pass      104,645 synthesized cells, 121,211 placed
bench, coverage                                pass      16 items; 99.6% of lines, 98.7% of branches
mutants                                        pass      28 of 30 caught, 19 of 20 in control logic
gatesim, equiv, rtl                            pass      24 items; rtl: 343 of 68,550 points by random cycles
placement, macros, grid, routing, lvs          pass      utilization 60.5%, 0 router violations
drc                                            pass      0 errors outside the rules that stock blocks break
corners, parasitics, slack                     pass      setup +42.2 ps (SS), hold +6.8 ps (FF), every mode
clocks, sdc, constrained, exceptions, goals    pass      clk slew 25.6 ps; die 44,587 um2, aspect 2.0
electrical                                     pass      25 items (worst slew 294 ps at SS, as s5)
power                                          pass      176.2 mW (macros 106.5 mW) on the DRS workload
ir                                             pass      VDD 1.31%, VDD_SW 2.22%, VSS 2.31% (limit 2.4%)
record                                         pass      26 of 26 items; every figure as recorded
frozen, antenna, rebuilt, levels, faults       n/a       nothing listed; the kit has no antenna rules
=============================================  ========  ===================================================

Excerpts of the command's output:

.. code-block:: text

   signoff 1.6d: fcvt (block, asap7); logs in /var/cache/fcvt-rel2/signoff/fcvt
   PASS  ir           3 of 3 items passed, 2331 s
   PASS  slack        84 of 84 items passed, 3337 s
   PASS  mutants      2 of 2 items passed, 3418 s
   PASS  rtl          7 of 7 items passed, 3530 s
           note: not a full proof: 343 of 68550 compare points rest on 20000 random cycles (u_bypass.bp_ack_valid, u_bypass.bp_crc_error, u_bypass.bp_retry_sent and 340 more)
   PASS  routing      6 of 6 items passed, 6418 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fcvt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record. The command does not write ``runs/signoff.csv`` in a release
run (``--release`` and ``--record`` are not combined). The 24 figures of
the record were compared with the figures of r2's report.json: each is
equal to r2's at the record's rounding (setup +0.042218 ns, hold
+0.006756 ns, 176.18 mW, 104,645 cells, die 44,587 um2, aspect 2,
1,244,790 um of wire and the bench figures), and the record check
passed all 26 items. ``runs/signoff.csv`` is therefore the record of r2
as it stands, and was not rewritten.

The project's own checks then ran in the same make and all passed:
gl-scan (8 chains, 22,000 flops, 200 of 200 bits each), gl-iso, gl-reset
and gl-bist on the final netlist, the 11 unit benches, bist-stuck, the
SLVT share (9,093 of 121,211 cells, 7.5%), the regions (60.8% and
60.0%), the clock check at each corner and ``make equiv-rtl``
(EQUIVALENT, exit 0). They took 17 minutes. ``make handoff`` then wrote
the views and its check passed, in 1 minute.

.. code-block:: text

   PASS check_clocks: slow convert clk, 21934 registers, insertion 321.0 to 344.6 ps (mean 332.3, at most 355), skew 23.7 ps (at most 30), clock-pin slew up to 35.7 ps
   PASS check_clocks: fast convert clk, 21934 registers, insertion 193.0 to 215.9 ps (mean 204.7, at most 355), skew 22.9 ps (at most 30), clock-pin slew up to 22.3 ps
   PASS check_clocks: typ convert clk, 21934 registers, insertion 239.8 to 262.7 ps (mean 251.1, at most 355), skew 22.9 ps (at most 30), clock-pin slew up to 26.5 ps
   check_handoff: UPF PD_SW 83762 instances on VDD_SW (13 patterns, 7801 names)
   check_handoff: UPF isolation 344 clamps on every switched output that reaches PD_AO, enables from u_power._010_ (u_power.iso$_DFFE_PP_/QN) through 41 always-on buffers
   check_handoff: fcvt_slow.lib supply pins VDD VDD_SW VSS, 732 pins related (728 on VDD, 4 on VDD_SW) as the DEF's cells at each port
   check_handoff: clk to egress outputs (258), late, at 20 ps and 4 fF: fast 305.1 ps, slow 530.7 ps
   PASS check_handoff: /work/rel2/build/handoff
   make exit 0

What r2 did not check. The sign-off's own notes stand as in s5 and r1:
the macros' timing views are typical only and their power is what Liberty
and ``power.macro_mw`` state; the drc deck ran on 90 of the die's 450
windows; lvs traced metal and vias to the cells' pins with no device
extracted (the kit has no LVS deck); equiv and rtl compare with
``scan_en`` at 0 and leave the scan outputs out; rtl left 343 points to
random cycles (572 in r1, on the same netlist and RTL), which the
project's proof covers; crossings does not search the scan paths or the
shift mode; the IR drop is static, with ideal supplies at the bumps;
current density is not judged. No UPF tool read the hand-off UPF, and no
top-level flow read the hand-off views. The command's time-outs were
not reached.
