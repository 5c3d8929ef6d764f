.. ==========================================================================
.. design_review.rst : review findings on the fcvt plan
.. ==========================================================================

==================
fcvt design review
==================

Table 1 gives each fault found in the review of the plan with its failing
case, DR-01 to DR-17 from the first reading and RC-1 to RC-5 from a second
reading. MC-1 is a case named among the README's known weaknesses and
checked against the frozen RTL. Each fix is part of the specification and
plan. The status gives
the result of the named run. s5 is the whole sign-off run of commit
5fc2e11 (runs/signoff_fcvt.rst, section 5), whose bench ran every
testbench run of the table, and the unit benches and gate-level checks
ran on the same clone after it. ``+test=bypass_errors`` with the framing
faults of a bypass device ran in the bench of commit 97919ce
(runs/README.rst). The release runs r1 of commit fbc765c and r2 of commit 35a209c
(release 1.0; runs/signoff_fcvt.rst, sections 9 and 10) each ran every
testbench run of the table again, with the ``+test=modes`` of MC-1, and
all passed, as did the gate-level runs on both netlists. A test stays planned until it exists.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 7 27 9 30 17 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-01
     - Three back-to-back 68-byte flits of one D2H Rsp each, timer zero.
       Closing whole flits holds the egress 8 cycles a message, so a steady
       stream passes 100 cycles of latency.
     - serious
     - The packer streams the open flit, the egress starts it at its first
       sealed beat, and later messages join later beats.
     - ``+test=latency``
     - passes in s5, at 16 cycles
   * - DR-02
     - 2 x ``LANES`` NDR a flit and a four-cycle credit gap. The spill into
       the macro passes one word a cycle for the rest of the stream, and
       the flit buffer overflows.
     - serious
     - A head FIFO of eight words in flip-flops per class, a tail FIFO of
       16 words, and the macro used only past both. D2H Req is stored in
       one word.
     - ``+test=credits``
     - passes in s5
   * - DR-03
     - Data-dense flits at one every two cycles bring 16 slots in 8 cycles,
       and a 256-byte flit carries 15.
     - serious
     - The ceiling is stated as a property of the format. The flit rate is
       taken over bursts of 64 flits, and the workload runs DRS at the link
       rate.
     - ``+test=workload``, ``+test=dense``
     - both pass in s5, at 2.0 cycles a flit
   * - DR-04
     - A D2H Data line without fabric credit at the head of one data queue
       blocks the S2M DRS lines behind it.
     - serious
     - Two fixed parts of 32 lines with 32 line credits a class.
     - ``+test=credits``
     - passes in s5
   * - DR-05
     - Nothing acknowledged the device, so it stopped once its retry buffer
       was full.
     - serious
     - ``rx_ack_valid`` and ``rx_ack_seq`` on the west edge in both modes.
     - ``+test=retry``
     - passes in s5
   * - DR-06
     - An all-data flit has no header, so a sequence field read from slot 0
       matches by chance and a DRS stream livelocks in retries.
     - serious
     - Both ends count protocol flits, flits are accepted on their CRC, and
       the unpacker tracks the lines owed.
     - ``+test=workload``
     - passes in s5
   * - DR-07
     - One NDR credit, taken by the pick of one cycle and again by the
       eligibility of the next, computed from the old count.
     - serious
     - A registered eligibility table selected by the previous take, and an
       assertion that no pick takes a count below zero.
     - ``+test=credits``
     - passes in s5, and so does the packer unit bench
   * - DR-08
     - Bypass latency was 9 cycles from the port register, and 10 with a
       two-stage egress CRC or a gap inside a half.
     - serious
     - A one-cycle check net, sequence insertion during the check, a CRC
       update for the new number, and back-to-back beats within a half.
     - ``+test=bypass``
     - passes in s5, with a latency of 8 cycles over 248 flits
   * - DR-09
     - A bad second half after the first half has left, with a rule that
       discards the whole flit.
     - serious
     - The flit is completed with an empty second half, the first half is
       recorded as delivered and is emptied in the replay.
     - ``+test=bypass_errors``
     - passes in s5, and with the framing faults in the bench of 97919ce
   * - DR-10
     - A fabric replay of 32 flits, or ``tx_ready`` low for 8 cycles,
       overruns the east buffer during bypass traffic.
     - serious
     - Whole flits are refused at the west with a retry request when the
       east buffer has no room. The buffer size is set by RC-4.
     - ``+test=bypass``
     - passes in s5, and so does the bypass unit bench
   * - DR-11
     - A second error on the replayed flit is discarded with no new
       request, and the link hangs.
     - serious
     - A retry state machine with a time-out, a try count and a link
       failure status.
     - ``+test=retry``
     - passes in s5
   * - DR-12
     - A mode change while the fabric still holds credits reloads the
       counters from their limits and overruns the fabric.
     - serious
     - Counters of record in the always-on domain in both modes, a local
       copy in the packer, and mode changes only at the limits.
     - ``+test=modes``
     - passes in s5
   * - DR-13
     - The switched region's contents needed about 20,900 um2 at 54% and
       were given 15,500.
     - serious
     - Each region is sized from its contents, and the macro clock pins are
       taken from the register tree to avoid thousands of hold buffers.
     - region report of the first placement
     - run, see run record place_fcvt; 60.8% and 60.0% in the
       final-layout check of s5
   * - DR-14
     - No bump over the west always-on column, and three ``VDD_SW`` bumps
       at three times the reference current each.
     - serious
     - A bump over each always-on column, the switched bumps shared by
       computed drop, a dense M8 and M9 mesh and an early IR analysis.
     - early IR analysis, sign-off IR in both workloads
     - passes in the whole run s5 (VDD 1.31%, VDD_SW 2.22%, VSS 2.31%)
       and with the bypass workload on that layout (VDD 1.30%)
   * - DR-15
     - A power-up 100 cycles after a power-down saw the old power-good and
       released the clamps while the rail fell.
     - moderate
     - A four-phase handshake of ``pd_req`` and ``pd_pgood``.
     - ``+test=modes``
     - passes in s5
   * - DR-16
     - ``test_mode`` high with the domain off opened the clamps and let
       unknowns into always-on flip-flops.
     - moderate
     - The clamps follow only the isolation register, which is on no scan
       chain.
     - four-state simulation
     - ``make gl-iso`` passes on the s5 netlist, with ``test_mode`` low
       and high
   * - DR-17
     - The logic budget left out clock-to-output and gave 830 ps for
       flip-flop paths.
     - minor
     - Budgets per path type, 725, 570 and 540 ps.
     - first placed timing report
     - run, see run record place_fcvt
   * - RC-1
     - With macros alternating by flit, the egress reads the flit that the
       packer is still filling, so after a short ``tx_ready`` stall both
       use one single-port macro in one cycle.
     - serious
     - The macros alternate by beat, and a write that meets a read of the
       same macro waits one cycle in a one-beat register.
     - ``+test=replay``
     - passes in s5; the packer unit bench also shows the meets (214)
   * - RC-2
     - The time-out re-issues a retry request and the device serves both,
       so the same 68-byte flits are accepted twice.
     - serious
     - The replay-start flit carries the count of its first flit. At each
       replay start the incoming count is set from it, and flits are
       discarded until it reaches the expected count.
     - ``+test=retry``
     - passes in s5; the CRC unit bench passes, and the link model
       passes at db37e9c
   * - RC-3
     - Scan shift toggled ``pd_req`` toward the power controller.
     - moderate
     - The ``pd_req`` register is on no scan chain and holds while
       ``test_mode`` is high, and ``scan_en`` forces the switched clock
       gate on.
     - scan shift simulation
     - the power unit bench and ``make gl-scan`` pass in s5
   * - RC-4
     - The one-flit bypass buffer overflowed, or refused flits, at full
       rate.
     - serious
     - A 20-beat east buffer, with a flit admitted at its first beat only
       if room remains for all eight beats, from a conservative count at
       the west.
     - ``+test=bypass``
     - passes in s5, and so does the bypass unit bench
   * - RC-5
     - A reset of ``clk`` alone saw a false rise of power-good and released
       isolation early.
     - serious
     - The ``pd_pgood`` synchronizer is not reset, POWER_REQ is a ``clk``
       register cleared by the reset, and after each reset isolation and a
       low ``pd_req`` hold until power-good is seen low.
     - ``+test=resets``
     - passes in s5, and so does the power unit bench
   * - MC-1
     - A change to bypass requested while one class's head is empty for a
       cycle and its macro still holds words, after the fabric withheld
       the class's credits. The mode controller's idle reads the head
       counts and the data queue's lines, not the tails or the macros.
     - none found
     - No RTL change. The pop that empties the head comes from a pick,
       whose outstanding credits and open flit hold the change until the
       head has its next word (section 6.2).
     - ``+test=modes``, ``make mode-drain-probe``,
       ``make mode-drain-case``
     - passes on the RTL at commit 131c989, with 78 such cycles pending a
       change in classes 0 and 3, and on the synthesized and final
       netlists of record (sign-off ``bench,gatesim``, 24 of 24); a copy
       of the RTL without both holds loses 48 words

Table 2 gives the findings of the review of the ECO of release 1.1
(specification, section 13), ECO-1 from the reading of the plan of the
change and ER-1 to ER-5 from the reading of the change itself (the patch
``eco/01_queue_occupancy.patch`` and the port buffers of the layout). E1
is the ECO configuration's whole sign-off of the ECO layout at commit
4356da3 (runs/eco_fcvt.rst, section 5), and the own checks named ran on
the same build. The release run r3 of commit c055254 (release 1.1;
runs/eco_fcvt.rst, section 8) ran the same sign-off under the release
bars, the same own checks and the ECO's drain tests again on a clean
clone, and each passed with the same figures.

.. list-table:: Table 2. Review findings of ECO 1.1
   :header-rows: 1
   :widths: 7 27 9 30 17 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - ECO-1
     - A register stage on the new occupancy terms adds sinks to an
       ``sw_clk`` leaf net, which the frozen clock tree counts, and has
       no register name in the start database and no scan treatment.
     - serious
     - No register. The terms are combinational on the route of the head
       counts into ``pk_idle``, ahead of its clamp.
     - ``[frozen]`` clock tree of the ECO configuration, and the SS slack
       of the ``pk_idle`` paths
     - passes in E1: frozen clock tree 0 changes, no register added; SS slack through the clamp 59.6 ps (103.5 before), block +42.2 ps
   * - ER-1
     - The fabric credits and the packer's open flit still hold the
       change in every bench run, so no run sees the new terms, and a
       mutant that removes them passes the bench.
     - moderate
     - None in the design, since the terms are a second hold by intent.
       The test removes the other holds and judges the queues at each
       grant.
     - ``make eco-mode-drain-case``, with release 1.0's copy as its bad
       input
     - passes; no mutant of E1's draw fell on the new terms
   * - ER-2
     - The path through the ``pk_idle`` clamp of the first patch grew from
       433.2 to 534.3 ps at SS with ideal wires, against +114 ps of
       slack on release 1.0's layout.
     - moderate
     - The head counts, lines and window are no longer repeated in the
       packer's own idle terms, since the occupancy covers them (513.8
       ps).
     - SS slack of the ``pk_idle`` paths in the ECO stage and in E1
     - passes: 59.6 ps at SS on the stage's extraction; E1 slack +42.2 ps
   * - ER-3
     - The ECO configuration's ``except`` list was empty, though the
       stage removes gates of the old ``pk_idle`` cone.
     - minor
     - The list names the removed and resized gates of the stage's
       report.
     - ``[frozen]`` placement in E1
     - passes in E1: 17 removed gates listed, placement 0 changes
   * - ER-4
     - With the port buffers on ``VDD`` the hand-off bad case that moves
       ``scan_in[0]`` to ``VDD_SW`` no longer changes the model, and the
       integration notes still ask the top to hold ``scan_in[3:0]`` low.
     - minor
     - The bad case spoils an always-on pin, and the notes describe the
       ports of 1.1.
     - ``flow-handoff-check-bad`` on the ECO's views
     - passes on the ECO's views: 732 pins on VDD, both supply cases fail as they must
   * - ER-5
     - With the credit condition and the packer's terms taken out, a grant
       at cycle 5575 finds every queue empty but 8 words in the packer's
       open flit, which are lost, so a test judged by delivery fails.
     - moderate
     - The test is judged by the queues' occupancy at each grant. The loss
       in the packer is printed, since the case itself takes out the
       packer's term that holds those words.
     - ``make eco-mode-drain-case``
     - passes: 5 grants, none with a queued word; 8 packer words lost, listed

Table 3 gives the findings on the mends of CRD_LOAD and of the APB port at
a reset of ``clk`` (specification, section 16). MR-1 and MR-2 are the
faults of release 1.1 that the mends remove. MR-3 to MR-5 came from the
tests of the mends while they were written, and MR-6 to MR-9 from a review
of the patches that worked cases through the RTL and scratch benches. The
tests named ran at commit 5ac9299 (``make eco-units eco-bench
eco-mend-cases eco-pready-case eco-load-reset-case
eco-repeat-prst-case``), those of MR-7 at commit 71f3e99 (the same
targets and ``make eco-owed-case``), and the protocol models at commit
5d19df2 (section 14.2 of the specification).

.. list-table:: Table 3. Review findings of the CRD_LOAD and APB reset mends
   :header-rows: 1
   :widths: 7 27 9 30 17 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - MR-1
     - CRD_LOAD written while one message is picked: once its credit is
       back CRD_COUNT0 reads 33 against a limit of 32 and
       STATUS.CRD_AT_LIMIT stays 0.
     - serious
     - A load moves each counter by the change of its limit; the packer's
       copy holds no credit in the load's cycle.
     - ``+test=credits`` (message at each clk edge of the write), the
       unit bench of ``fcvt_credit``, ``make eco-mend-cases``
     - passes; fails without the mends
   * - MR-2
     - ``rst_n`` falls 1.0 ns before the edge that ends a write, and the
       master, seeing ``apb_pready`` through 1.5 ns, starts a second
       write; the repeat's ready ends that write, which is lost
       (FILL_TIMER 0x5A, 0x33 expected). ``rst_pclk`` read as data can
       also clear ``request`` while ``p_state`` stays in P_REQ.
     - serious
     - ``rst_pclk`` reaches the decisions through a synchronizer, and
       ``apb_pready`` is a register; accesses that meet the reset are
       withdrawn and made again, or repeated without a transfer.
     - ``fcvt_apb_reset_tb``, ``+test=resets``, ``make
       eco-mend-cases``
     - passes; fails without the mends. The hang needs delays between
       flops and is shown by reading only
   * - MR-3
     - With the synchronizer alone, an access carried out before the
       reset whose request was still high when ``clk`` left reset was
       carried out again after it.
     - serious
     - The ``clk`` side takes a request only after seeing it low since
       its reset.
     - ``fcvt_apb_reset_tb``, every offset of two writes
     - passes
   * - MR-4
     - A request withdrawn at the reset after the ``clk`` side had
       already served it after its reset was carried out twice.
     - serious
     - A request made again carries a flag, and the ``clk`` side answers
       it without a second access when it has served it since its
       reset.
     - ``fcvt_apb_reset_tb``, ``fcvt_apb_reset_twice_tb``
     - passes
   * - MR-5
     - A write ending on a ready that was high when ``rst_n`` fell was
       lost to the reset, against the rule that such an access takes
       effect after it (the resets run, offsets 28 to 33).
     - serious
     - The repeat's window counts from the edge that ends the transfer.
     - ``+test=resets``, ``fcvt_apb_reset_tb``
     - passes
   * - MR-6
     - CRD_LOAD in the last cycle of ``sw_rst`` left the packer's copy at
       zero while the record stood at its limit, so the packer sent
       nothing until the next load (also the protocol model's case
       ``load-in-reset``).
     - serious
     - The copy's late load follows ``cr_load`` in every cycle.
     - ``+test=credits`` (a load in each cycle of ``sw_rst``), ``make
       eco-load-reset-case``, ``make model``
     - passes; the first form of the mend fails
   * - MR-7
     - CRD_LIMIT0 lowered from 32 to 2 while eight messages are picked
       around the load: the counter wraps to 254 and the block sends 119
       messages.
     - serious
     - The owed-credit mend (``eco/06_credit_owed.patch``). Each counter
       of record and the packer's copy is nine bits with a sign, so the
       counter stands below zero until returns raise it, and a count at
       zero or below allows no pick.
     - ``+test=credits`` (a limit lowered below the credits in use,
       ``eco/07_credit_owed_cases.patch``), the unit bench
       ``fcvt_credit_owed_tb``, ``make eco-owed-case``
     - closed: each test fails without the mend and passes with it
       (``make eco-owed-case``)
   * - MR-8
     - A second fall of ``rst_n`` within a pclk cycle after a repeat was
       complete made the block carry the write out a third time.
     - moderate
     - A repeat's window starts one edge later than a transfer's.
     - ``fcvt_apb_reset_twice_tb``
     - passes
   * - MR-9
     - ``prst_n`` before a repeat is complete: the write stays in effect
       when the ``clk`` side had taken the repeat's request, and cleared
       otherwise.
     - minor
     - None in the design: the specification, section 5, gives this
       outcome, as for any access in flight at ``prst_n``.
     - ``fcvt_apb_repeat_prst_tb``, ``make eco-repeat-prst-case``
     - passes
