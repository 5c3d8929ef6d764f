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
