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
