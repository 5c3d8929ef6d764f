.. ==========================================================================
.. README.rst : table of the runs of fcvt
.. ==========================================================================

==========
fcvt runs
==========

Table 1 lists the runs that decided something. Each has a record in this
folder where a file is named. Slack at placement is the flow's, at the
slow corner with ideal clocks. For a routed run each cell names where its
slack comes from, sign-off's extraction (setup at SS, hold at FF) or the
flow's global routes. Overflow counts the gcell edges over the capacity
that global routing keeps.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, LANES 3 and 4
     - 1a879c7
     - synthesis
     - estimate 0
     - --
     - --
     - --
     - --
     - 21,847 (LANES 3)
     - synth_counts.rst
   * - first placement, before repair
     - 1a879c7
     - detailed placement
     - -72.0 (convert), -129.6 (bypass), -2,269 (shift)
     - -797 (convert)
     - +13.9
     - not routed
     - --
     - 21,883 cells
     - place_fcvt.rst
   * - placement with repair in every mode (CI path)
     - 5ccadcd
     - detailed placement
     - +74.0 (convert, bypass, bist), +191.8 (shift)
     - 0
     - +13.6
     - not routed
     - --
     - --
     - this table
   * - clean-checkout CI (.ci/run)
     - 5ccadcd
     - placement, equivalence, early sign-off
     - as above
     - --
     - --
     - --
     - --
     - --
     - this table
   * - whole sign-off s2c (frozen RTL)
     - acab079
     - GDS, whole sign-off
     - +47.9 (SS, sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - 1
     - 0
     - 43,624 core
     - signoff_fcvt.rst, section 2
   * - clean-checkout CI (.ci/run)
     - 23d3e4b
     - placement, equivalence, early sign-off
     - --
     - --
     - --
     - --
     - --
     - --
     - this table
   * - grid trials (outside the build)
     - 4b437ea + grid edits
     - GDS, power and ir
     - +19.0 (flow, global route)
     - 0
     - -5.3 (flow)
     - 583
     - 0
     - --
     - power_fcvt.rst, section 4
   * - whole sign-off s3 (killed after drc)
     - 2d8a9ae
     - GDS, sign-off to drc
     - slack pass (84 of 84)
     - 0
     - slack pass
     - 60
     - 0 (router); 146 deck M7.W.2
     - 43,624 core
     - signoff_fcvt.rst, section 3
   * - partial sign-off s4
     - 2d1b08e
     - GDS, layout checks
     - see signoff_fcvt.rst
     - --
     - --
     - 194
     - 0 (router)
     - 43,624 core
     - signoff_fcvt.rst, section 4; route_fcvt.rst, section 9
   * - trimmed grids v1, v2, v3 (clones)
     - 10835d1 and earlier edits
     - GDS (v2: power and ir)
     - +28.5, +17.0, +40.0 (flow, global route)
     - 0
     - +4.5, +4.5, +0.1 (flow)
     - 67, 30, 7
     - 0 (router)
     - 43,624 core
     - route_fcvt.rst, section 10; power_fcvt.rst, section 5
   * - whole sign-off s5
     - 5fc2e11
     - GDS, whole sign-off
     - +42.2 (SS, sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 9
     - 0 (router)
     - 43,624 core
     - signoff_fcvt.rst, section 5; route_fcvt.rst, section 10.2
   * - bench and mutants with the framing cases of bypass_errors
     - 97919ce
     - RTL simulation (lock, design, bench, mutants)
     - --
     - --
     - --
     - --
     - --
     - --
     - this table
   * - mouth-band variants A to F (clone, s5 netlist)
     - d19f8b1 (E)
     - clock tree, global routing (E through repair)
     - +14.5 (E, global routes)
     - 0
     - +7.4 (E)
     - 4, 8, 7, 2, 9 (E: 1 after repair)
     - --
     - --
     - route_fcvt.rst, section 11
   * - whole sign-off s6 (variant E, not adopted)
     - d19f8b1
     - GDS, whole sign-off, own checks
     - +41.9 (SS, sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 1
     - 0
     - 43,624 core
     - signoff_fcvt.rst, section 6
   * - release run r1 (clean clone, release bars)
     - fbc765c
     - GDS (s5 byte for byte), whole sign-off, own checks
     - +42.2 (SS, sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 9
     - 0
     - 43,624 core
     - signoff_fcvt.rst, section 9
   * - release run r2, release 1.0 (clean clone, release bars)
     - 35a209c
     - GDS (s5 byte for byte), whole sign-off SIGNOFF PASS, own checks, hand-off views
     - +42.2 (SS, sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - 9
     - 0
     - 43,624 core
     - signoff_fcvt.rst, section 10
   * - ECO 1.1 stage (make eco on release 1.0's database)
     - 4356da3
     - GDS of variant eco, 97 cells added, 17 removed, 0 moved
     - +59.6 through the pk_idle clamp (SS, flow extraction)
     - 0
     - +6.9 (flow)
     - incremental
     - 0 (router)
     - 43,624 core
     - eco_fcvt.rst, sections 2 to 4
   * - whole sign-off E1 of ECO 1.1 (fcvt_eco.toml, --record)
     - 4356da3
     - GDS, whole sign-off SIGNOFF PASS, own checks, hand-off views
     - +42.2 (SS, sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - incremental
     - 0
     - 43,624 core
     - eco_fcvt.rst, section 5; handoff_fcvt.rst, section 10
   * - release run r3, release 1.1 (clean clone, release bars)
     - c055254
     - 1.0 byte for byte, ECO GDS (E1's byte for byte), whole sign-off SIGNOFF PASS, own checks, hand-off views
     - +42.2 (SS, sign-off)
     - 0
     - +6.8 (FF, sign-off)
     - incremental
     - 0
     - 43,624 core
     - eco_fcvt.rst, section 8
   * - layout v12 (make layout, whole flow on the mended design)
     - 4a687ac
     - GDS of variant v12, the flow's repair stage
     - +68.6 (flow extraction, worst corner)
     - 0
     - +2.2 (flow, before repair)
     - 10
     - 0 (router)
     - 43,624 core
     - v12_fcvt.rst, section 4
   * - whole sign-off s7 (stopped after drc)
     - f1a14fb
     - bench, coverage, mutants, gatesim FAIL (bench aim in Verilator); every layout check that ran passed
     - slack PASS
     - 0
     - slack PASS
     - 10
     - 0
     - 43,624 core
     - v12_fcvt.rst, section 5
   * - whole sign-off s8 (--record)
     - b7855f1
     - GDS, whole sign-off SIGNOFF PASS, own checks, hand-off views
     - +76.5 (sign-off, worst corner)
     - 0
     - +8.1 (sign-off, worst corner)
     - 10
     - 0
     - 43,624 core
     - v12_fcvt.rst, section 6
   * - layout v13 (make layout, whole flow with the owed-credit mend)
     - 324650d
     - GDS of variant v13, the flow's repair stage (nothing to change)
     - +30.2 (flow extraction, worst corner)
     - 0
     - +5.1 (flow extraction)
     - 31
     - 0 (router)
     - 43,624 core
     - v13_fcvt.rst, section 4
   * - whole sign-off s9 (--record)
     - 324650d
     - GDS, whole sign-off SIGNOFF PASS, own checks (gl-iso FAIL), hand-off views
     - +38.9 (sign-off, worst corner)
     - 0
     - +8.4 (sign-off, worst corner)
     - 31
     - 0
     - 43,624 core
     - v13_fcvt.rst, section 5
   * - layout v14 (make layout, whole flow with the chain-end rule)
     - 7398fed
     - GDS of variant v14, the flow's repair stage (nothing to change)
     - +23.8 (flow extraction, worst corner)
     - 0
     - +8.3 (flow extraction)
     - 27
     - 0 (router)
     - 43,624 core
     - v14_fcvt.rst, section 4
   * - whole sign-off s10 (--record)
     - 7398fed
     - GDS, whole sign-off SIGNOFF PASS, own checks (all pass, gl-iso among them), hand-off views
     - +35.5 (sign-off, SS)
     - 0
     - +4.9 (sign-off, FF, shift)
     - 27
     - 0
     - 43,624 core
     - v14_fcvt.rst, sections 5 to 7

The CI run of commit 5ccadcd took 9 min 25 s on a clean clone with an
empty HOME. Its bench check was OPEN (13 of 16 items, the failing runs
credits, bypass and resets listed in signoff/pending), the placed netlist
was proved equivalent to the RTL with the scan enable held at 0, and the
early sign-off on the placed DEF failed one exceptions item, a bound from
rst_n to apb_pready that matched no path once the reset synchronizers
lost their test bypass. That bound was removed in the next commit, and the
early run on the same DEF then passed lock, placement, exceptions (3 of
3), sdc (39 of 39) and constrained (33 of 33).

The bench figures of that run were ``bench_flit_cycles`` 2.0,
``bench_convert_latency_cycles`` 16 and, from the failing bypass run,
``bypass_latency_cycles`` 8 over 248 flits.

The routed run (flow-final, about 13 minutes on 8 threads) is recorded in
route_fcvt.rst; the CI run of commit c9edbe4, which carries its floorplan
changes, passed on a clean clone in 12 min 46 s.

The CI run of commit 23d3e4b passed on a clean clone with an empty HOME
in 16 min 48 s. The later runs are recorded in signoff_fcvt.rst (whole
and partial sign-off runs), route_fcvt.rst (layouts) and power_fcvt.rst
(power, IR drop and the grid trials).

The CI run of commit 936e71d failed the placed-design check (a chain
tracer that stopped at a clock inverter on a scan hop,
runs/signoff_fcvt.rst, section 5); with the tracer fixed, CI of commit
a481f92 passed on a clean clone with an empty HOME in 24 min 11 s.

The hand-off views of the s5 layout and their check are recorded in
handoff_fcvt.rst.

A sign-off run of only the lock, design, bench and mutant checks ran on
the files of commit 97919ce, whose ``+test=bypass_errors`` adds a device
that breaks the half framing. All four checks passed. The bench passed 16
of 16 items in 82 s, every one of the 12 runs with BENCH PASS and with
the figures of s5 (``flit_cycles`` 2.0, ``convert_latency_cycles`` 16,
``bypass_latency_cycles`` 8). The mutant check caught 28 of 30 mutants
(93.3%) and 19 of 20 in control logic (95%) in 506 s. The survivors are
at rtl/fcvt_hdrq.v line 103, rtl/fcvt_mbist.v line 140 and, in control
logic, rtl/fcvt_bypass.v line 536.

The CI run of commit fe8fc73 (the s6 records, with the project's own row
for global routing in ``signoff/pending``) passed on a clean clone with
an empty HOME in 19 min 12 s: unit benches, lock, design, coverage, bench
and mutants (28 of 30 and 19 of 20), the placed netlist equivalent to the
RTL, the early sign-off, and the placed-design check with 22,000 scan
flops on 8 chains.

A sign-off run of only the lock, design, bench and gatesim checks ran on
the files of commit 131c989, whose ``+test=modes`` adds a change to
bypass while one class drains its header macro and whose ``+test=resets``
reads the BIST status first after each reset. It read the synthesized and
final netlists of record (``build/synth/fcvt.v`` and ``6_final.v`` of the
layout of record). All four checks passed: bench 16 of 16 items in 86 s,
and gatesim 24 of 24 in 426 s, every run on both netlists from three
random starts and from all ones. The modes run took 18,526 cycles on the
RTL and both netlists (5,102 before), and resets 12,540 (12,236 before).
The coverage and mutant checks were not run on these files.

Table 2 lists the pictures in this folder, each written by its make
target from the layout named. The README shows the floorplan picture.

.. list-table:: Table 2. Pictures
   :header-rows: 1

   * - Picture
     - Contents
     - Layout
     - Target
   * - floorplan_fcvt.png
     - regions, macros by role, placed cells by supply net, signal pins
       by side and interface
     - layout v13, ``6_final.def``
     - ``make picture``
   * - route_fcvt_eco.png
     - cells, macros, pins, fence and signal wires
     - ECO 1.1 (variant eco), ``6_final.def``
     - ``flow-route-picture FLOW_VARIANT=eco
       FLOW_ROUTE_PICTURE=runs/route_fcvt_eco.png``
   * - route_fcvt.png
     - cells, macros, pins, fence and signal wires
     - layout v13, ``6_final.def``
     - ``flow-route-picture``
   * - congestion_fcvt.png
     - global-route demand against the tracks, per gcell
     - layout v13, global routes
     - ``flow-congestion``
   * - place_fcvt.png
     - cells, macros, pins and fence after placement
     - placement of commit 67561cb
     - ``flow-picture``

The CI run of commit a17afdd (after the picture, hand-off power views,
drain case and integration notes were merged) passed on a clean clone in
19 min 18 s, with the mutant check at 28 of 30 and 19 of 20.

The release run r1 of commit fbc765c ended SIGNOFF FAIL on the record
check alone (``die_aspect`` not yet recorded), with every other check
passing; signoff_fcvt.rst, section 9.

The CI run of commit 7d5ed36 (the release run's records) passed on a
clean clone with an empty HOME in 25 min 42 s.

The release run r2 of commit 35a209c ended SIGNOFF PASS with the release
bars, and its own checks and hand-off check passed, in 144 minutes:
release 1.0 (signoff_fcvt.rst, section 10).

The CI run of commit 5250d06 (the records of release 1.0) passed on a
clean clone with an empty HOME in 21 min 49 s.

The CI run of commit c1d431a (the ECO's records, with the ECO
configuration's lock, design and bench checks) passed on a clean clone
with an empty HOME in 19 min 5 s. A clean clone of the same commit rebuilt
release 1.0 byte for byte, the ECO's layout byte for byte that of E1 and
its hand-off views, which passed their checks, in 29.5 minutes without
the sign-off (eco_fcvt.rst, section 5).

The release run r3 of commit c055254 ran ``make handoff
SIGNOFF_ARGS="--release -j 4"`` on a clean clone with an empty build
folder from 23:52 on 2026-12-25 to 01:58 UTC on 2026-12-26 (126
minutes, exit 0). Release 1.0 rebuilt as ``runs/release_1.0.sha256``
gives it, the ECO's layout came out byte for byte E1's, the ECO
configuration's whole sign-off ended SIGNOFF PASS with the release bars
(30 passed, record 26 of 26), and the own checks, the ECO's drain tests
and the three hand-off checks passed: release 1.1 (eco_fcvt.rst,
section 8).

The CI run of commit 2b56636 (the records of release 1.1) passed on a
clean clone with an empty HOME in 19 min 11 s.

The CI run of commit 2592ef0 (the records of layout v13 and s9) passed on
a clean clone with an empty HOME in 26 min 51 s.
