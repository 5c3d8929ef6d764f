.. ==========================================================================
.. handoff_fcvt.rst : hand-off views of the signed-off layout
.. ==========================================================================

=========================
fcvt hand-off views (s5)
=========================

1 Build
=======

``make flow-handoff``, the last step of ``make handoff``, makes the
hand-off views in ``build/handoff`` from the final results of the flow
(``6_final.odb``, ``.gds``, ``.v``, ``.def`` and ``.spef``) and then runs
the view check on them. It ran through the top Makefile on a build folder
that held nothing but those results of the s5 layout, whose ``6_final.def``
and ``6_final.v`` have the SHA-256 sums 9be05e6e... and 1e303b0d... of
runs/signoff_fcvt.rst, section 5. Three runs took 27 to 41 s each: every
view session runs on 4 threads, two sessions at a time, and the folder is
made anew on every call. The three gave the same models, abstract and pin
order byte for byte.

Table 1 lists the views.

.. list-table:: Table 1. Views in build/handoff
   :header-rows: 1
   :widths: 24 14 62

   * - File
     - Size
     - Contents
   * - ``fcvt.gds``
     - 198.9 MB
     - layout, the flow's ``6_final.gds``
   * - ``fcvt.def``
     - 179.5 MB
     - routed layout, the flow's ``6_final.def``
   * - ``fcvt.v``
     - 21.8 MB
     - final netlist, the flow's ``6_final.v``
   * - ``fcvt.spef``
     - 219.3 MB
     - parasitics for every corner, the flow's ``6_final.spef`` (section 4)
   * - ``fcvt.lef``
     - 3.2 MB
     - abstract, 298.62 x 149.31 um, 735 pins (section 2)
   * - ``fcvt_slow.lib``
     - 1.86 MB
     - timing model at the slow corner (WC libraries), library ``fcvt_slow``
   * - ``fcvt_fast.lib``
     - 1.88 MB
     - timing model at the fast corner (BC libraries), library ``fcvt_fast``
   * - ``fcvt_typ.lib``
     - 1.85 MB
     - timing model at the typical corner (TC libraries), library ``fcvt_typ``
   * - ``fcvt_convert.sdc``, ``fcvt_bypass.sdc``, ``fcvt_shift.sdc``,
       ``fcvt_bist.sdc``
     - 2.9 to 3.0 MB each
     - constraints of each mode (section 5)
   * - ``fcvt.pins``
     - 52 kB
     - pin order: port, direction, side, layer and centre in um
   * - ``fcvt.upf``
     - 233 kB
     - power intent of the flat netlist, generated from the final database
       (section 7)

2 Abstract and pin order
========================

``flow/handoff_layout.tcl`` writes the abstract with
``write_abstract_lef -bloat_factor 6`` and the pin order from the
database. The top routes over the block, so the abstract blocks each
layer only where the block has metal. With ``-bloat_occupied_layers``
every layer from M1 to M9 would be blocked over the whole die, and with
the default factor of 10 the gaps between the M8 and M9 supply straps
close as well. Table 2 gives the share of each layer that the
obstructions cover.

===========================  ====  ====  ====  ====  ====  ====  ====  ====  ====
Obstructions                 M1    M2    M3    M4    M5    M6    M7    M8    M9
===========================  ====  ====  ====  ====  ====  ====  ====  ====  ====
bloat factor 6 (the view)    95%   96%   90%   92%   75%   84%   83%   59%   59%
bloat factor 10 (default)    95%   96%   94%   95%   82%   94%   87%   95%   96%
occupied layers              100%  100%  100%  100%  100%  100%  100%  100%  100%
===========================  ====  ====  ====  ====  ====  ====  ====  ====  ====

At factor 8 the M8 and M9 gaps close as at 10. The abstract also carries
the cells' implant layers (LVTN, LVTP, SLVTN, SLVTP) among its
obstructions. ``VDD``, ``VDD_SW`` and ``VSS`` are pins on their M9 straps
over the die.

The pin order lists the 732 signal ports, sorted by side (west, east,
south, north) and then from south to north or from west to east. The side
is the die edge nearest the pin's centre. Table 3 counts them.

=====  ======  =======  =====
Side   Inputs  Outputs  Layer
=====  ======  =======  =====
west   274     47       M4
east   48      258      M4
south  62      43       M5
north  0       0        none
=====  ======  =======  =====

The supply pins are left out of the pin order, since they stand on no
edge.

3 Timing models
===============

``flow/handoff_timing.tcl`` writes each corner's model in a session of its
own, which reads the routed database, that corner's libraries (with the
macros' typical views), the parasitics and ``constraints/fcvt.sdc`` in
convert mode with the trees built. The constraints are read with
``PORT_DRIVERS=0``, which leaves out their input drivers. Each model is
one cell ``fcvt`` with late and early arcs.

The view check compares the clock-to-output delays from clk to the egress
outputs (``tx_valid``, ``tx_sof``, ``tx_data[255:0]``, 258 ports) of the
fast and slow models, pin by pin, at a clock slew of 20 ps and the
constraints' 4 fF load, and the minimum period of clk. Table 4 gives the
figures it compared, with the typical model's beside them, worked out
with the check's own reader.

==========================================  ========  ========  ========
Figure (ps)                                 fast      typical   slow
==========================================  ========  ========  ========
clk to egress outputs, late, largest        305.1     388.1     530.7
clk to egress outputs, early, smallest      257.8     321.4     429.3
clk minimum period                          583.0     636.3     860.3
==========================================  ========  ========  ========

Three trials stand behind the set-up:

- The slow and fast models written from the constraints with their input
  drivers came out byte for byte the same as those without them. The
  driver of the clock port is therefore not in the arcs either way, and the
  views keep ``PORT_DRIVERS=0``.
- With the slow and fast corners loaded in one session, the fast model had
  the same clock-to-output delays as its own session's, but the slow
  corner's minimum periods: clk 860.3 ps for 583.0 ps, and pclk 558.8 ps
  for 307.4 ps. The check's minimum-period test catches that model.
- With sign-off's parasitics in place of the flow's, read only for this
  comparison, the fast model gave 305.7 ps late and 259.2 ps early, and
  the slow one 529.9 ps and 429.3 ps, all within 1.4 ps of Table 4. The
  fast early figure of the views is the lower one, which is the safe side
  for hold at the top.

The model leaves out path exceptions given with ``-to`` or ``-through``.
The bounds to ``pd_req`` and ``scan_out[7:0]`` are therefore not in the
models, which are tighter than the constraints on those outputs. The
macros' arcs are typical at every corner, with the constraints' derate
of 10%.

4 Parasitics
============

The platform's extraction rules hold one model, and the flow's final
report extracts the routed database with them once (``6_final.spef``). No
corner has rules of its own, so the hand-off has one SPEF for all three
corners. The sign-off run's parasitics at SS, TT and FF are byte for byte
the same file too.

Against that file, the flow's extraction has 123,503 nets for 123,489 and
248.8 pF of total capacitance for 227.7 pF, 9.3% more; net by net the
median difference is 13% and the 99th percentile 62%. The figures of
sign-off stand on its own extraction, and the hand-off SPEF is the flow's.

5 Constraints
=============

Each mode's constraints are written from a session of their own at the
slow corner, with the trees built and the input drivers in, as sign-off
reads them. The port budgets name the reference pin that the layout gives
at the slow corner. The convert file matches the flow's ``6_final.sdc``
line for line except for two things: the flow's own hold uncertainty of
18 ps on the 21 macro clock pins, a margin of repair alone, and the
library named in ``set_driving_cell``. The bist file is the same as the
convert file, as the constraints treat the two modes alike.

6 View check
============

``flow/check_handoff.py`` runs at the end of ``flow-handoff`` and fails
when:

- a view of Table 1 is missing or empty;
- the abstract's size differs from the DEF's die area, or it lacks a port
  of the DEF;
- a model does not load in the timer (``read_liberty``), with one cell
  ``fcvt``;
- the fast model's late or early clock-to-output is not below the slow
  model's at any egress output, or its clk minimum period is not below
  the slow one.

On the views of Table 1 it passed. ``make flow-handoff-check-bad`` spoils
one view at a time in a copy of the folder (links to the good views) and
requires the check to fail for the reason given. It took 28 to 30 s, and every
case failed as Table 5 gives.

=============  ==========================================  ============================================
Case           Spoiled view                                Failure
=============  ==========================================  ============================================
truncated      ``fcvt_fast.lib`` cut after 900,000 bytes   does not load
slow_as_fast   the slow model as ``fcvt_fast.lib``         fast late clock-to-output not below slow at
                                                           258 outputs (tx_data[0] 469.3 ps both)
mixed_corners  fast model with both corners loaded         fast minimum period 860.3 ps not below slow
lef_port       ``tx_sof`` taken out of the abstract        LEF lacks ports of the DEF (1): tx_sof
lef_size       abstract 1.08 um taller                     LEF size differs from the die
empty_upf      empty ``fcvt.upf``                          fcvt.upf is empty
missing_sdc    no ``fcvt_bist.sdc``                        fcvt_bist.sdc is missing
=============  ==========================================  ============================================

The mixed case comes from ``tests/cases/handoff_mixed_corners.tcl``, which
loads the slow and fast corners in one session.

7 Power intent and supply pins
==============================

These two views were added to the same views of s5 (``6_final.def`` and
``6_final.v`` as in section 1). ``make -f tools/flow.mk flow-handoff``
ran twice in the hand-off worktree, in 57 s and 53 s, with the sessions
on 2 threads each (``HANDOFF_RUN``) to stay within 4 threads. Both runs
gave the same UPF and models byte for byte. Each model is the earlier
model of its corner with 1,465 lines added (a comment and the two
related-supply lines of each of the 732 pins), and no other change.

7.1 UPF
-------

``flow/handoff_upf.tcl`` writes ``fcvt.upf`` from ``6_final.odb``. A
cell's domain is the net on its ``VDD`` pin, and the script stops if the
``PD_SW`` group of the layout disagrees. Fill, decap and tap cells
(154,586) have no signal pin, are not in the netlist and stay out of the
file. A unit prefix (``u_pack.*``) or a name family with ten members or
more (``scan_en_tree_sw_*_*``) is written as a ``find_objects`` pattern
when every netlist cell that it matches is in the one domain, and every
other cell by its name. The supply ports, nets, port states and PST are
those of ``flow/fcvt.upf``, with no power switch. The isolation strategy
names the 344 kept clamps (340 ``u_iso`` and 4 ``u_scan_clamp``) with
``-instance`` and the data pin that the switched signal reaches, and its
signal is ``u_power._010_``, the QN net of the isolation register
``u_power.iso$_DFFE_PP_``, active low. Table 6 gives the file's
contents.

=======  ==========  ========  =====  ==================
Domain   Instances   Macros    Names  Patterns
=======  ==========  ========  =====  ==================
PD_SW    83,762      11        7,801  13 (10 units)
PD_AO    37,461      1         8,191  16 (11 units)
=======  ==========  ========  =====  ==================

The rest of the cells with no unit name (rebuffer, hold, remap, fanout
and load-slew buffers) sit in both domains, so they are listed one by
one.

7.2 Related supplies of the models
----------------------------------

The router's models already carry the ``pg_pin`` groups of ``VDD``,
``VDD_SW`` (both ``primary_power``) and ``VSS`` (``primary_ground``) and
their ``voltage_map`` at the corner's voltage (0.63, 0.70 and 0.77 V),
but no pin has a related supply. ``flow/handoff_supplies.py`` runs on
each model after ``write_timing_model`` and gives every pin a
``related_power_pin`` and ``related_ground_pin``: the primary supply of
the UPF domain of the cells at the port (the loads of an input, the
driver of an output). It would add missing supply groups, and stops on a
pin that already has a related supply. Table 7 gives the result, the
same at all three corners.

==========================  =====  ======  ======================================
Ports                       Count  Power   Cells at the port
==========================  =====  ======  ======================================
``scan_in[3:0]``            4      VDD_SW  first cells of switched chains 0 to 3
all other signal ports      728    VDD     port registers and buffers (AO)
==========================  =====  ======  ======================================

Every port relates to ``VSS``. The chains 0 to 3 are switched (fcvt
specification and plan, section 6.4), and the layout puts the buffer
behind each of these four inputs in ``PD_SW``, so they are the only ports
received on the switched supply. The 14 inputs that nothing reads
(``apb_paddr[1:0]`` and 12 bits of ``apb_pwdata``) take the top scope's
``VDD``. Every output is driven from ``PD_AO``.

7.3 Check
---------

``flow/check_handoff.py`` now also fails when:

- an element of the UPF matches no instance of the netlist;
- a netlist instance whose ``VDD`` pin is on ``VDD_SW`` in the DEF is left
  out of ``PD_SW``, one on ``VDD`` is put into it, or one stands in two
  domains;
- the UPF's supply ports differ from the DEF's and the LEF's supply pins,
  or the UPF has a power switch;
- a switched output reaches an always-on pin or a port other than a
  listed clamp's data pin, a clamp is no always-on AND cell, or a clamp's
  enable does not lead back to the isolation signal through always-on
  buffers with the polarity of the isolation sense;
- a model's ``pg_pin`` groups differ from the LEF's and UPF's supply
  pins, a pin has no related power or ground, or its related power is not
  the DEF's supply of the cells at the port;
- a model does not load, or the reader warns on its supplies, in either
  reader (the router's timer and OpenSTA's ``sta``).

The DEF has the supply pins of 1,669 cells that flow scripts made (the
enable trees, the macro clock buffers and five repair buffers) in its
NETS section, not in SPECIALNETS, so the check reads both. On the views
it printed these lines, among the earlier ones:

.. code-block:: text

   check_handoff: UPF supply ports VDD VDD_SW VSS as the DEF and LEF pins, 0 switches; DEF supply connections 274140 in SPECIALNETS, 3338 in NETS, VSS to every cell
   check_handoff: UPF PD_SW 83762 instances on VDD_SW (13 patterns, 7801 names)
   check_handoff: UPF PD_AO 37461 instances on VDD (16 patterns, 8191 names, 0 by the scope alone)
   check_handoff: UPF isolation 344 clamps on every switched output that reaches PD_AO, enables from u_power._010_ (u_power.iso$_DFFE_PP_/QN) through 41 always-on buffers
   check_handoff: fcvt_slow.lib loads in 2 readers
   check_handoff: fcvt_slow.lib supply pins VDD VDD_SW VSS, 732 pins related (728 on VDD, 4 on VDD_SW) as the DEF's cells at each port
   PASS check_handoff: build/handoff

The fast and typical models gave the same two lines as the slow one.
``make -f tools/flow.mk flow-handoff-check-bad`` took 2 min 4 s, and the
seven cases of Table 5 failed as before. Table 8 lists the three new
cases, made by the sed scripts ``tests/cases/handoff_*.sed``, each of
which must fail for every reason given, and did.

=============  ==========================================  ============================================
Case           Spoiled view                                Failures required and seen
=============  ==========================================  ============================================
upf_domains    ``u_crc68.*`` taken out of PD_SW,           switched instances left out of PD_SW (4331);
               ``u_apb.*`` moved into PD_SW, an element    always-on instances put into PD_SW (913);
               ``u_unpack.spare_0`` added                  u_unpack.spare_0 matches no instance
upf_isolation  ``u_scan_clamp[3]`` taken out of the        switched outputs that reach the always-on
               strategy, isolation sense high              domain without a clamp (1); clamp enables
                                                           not of the sense's polarity (343)
lib_supplies   ``fcvt_typ.lib`` without the ``VDD_SW``     supply pins VDD VSS differ from the LEF;
               pg_pin, ``tx_sof`` without related power,   signal pins without a related supply (1):
               ``scan_in[0]`` related to ``VDD``           tx_sof; scan_in[0] on VDD, its cells on
                                                           VDD_SW
=============  ==========================================  ============================================

The models were also read with ``read_liberty`` in OpenROAD outside the
check, each with one cell ``fcvt`` and no warning.

8 Not done
==========

- The figures above come from ``make flow-handoff`` on the s5 results.
  ``make handoff`` ran whole in the release run r2 (section 9).
- No top read the views: the abstract and the models were not tried in a
  top's placement, routing or timing, and the abstract was not compared
  with the GDS.
- There is one SPEF for the three corners (section 4).
- No UPF tool read ``fcvt.upf``. OpenROAD's ``read_upf`` takes only a
  subset (no ``-include_scope``, supply ports or ``-instance``), so the
  file was read by the check's own parser alone. How a tool takes the
  ``-instance`` pairs (clamp and data pin), the escaped names written
  without their backslash (``u_iso.g_clamp[0].u_clamp.u_and`` can be
  taken for an instance array) and the ``find_objects`` patterns is not
  known.
- The UPF keeps the port states at 0.70 V, while the models stand at
  0.63, 0.70 and 0.77 V. The port attributes of ``scan_in[3:0]`` are not
  written in the UPF; their supply follows from the domains and stands in
  the models only.
- The check and the model step share one reader of the netlist and UPF
  (``flow/handoff_power.py``). The model step takes the domains from the
  UPF and the check takes the supplies from the DEF, but a fault of the
  shared reader would reach both.
- The isolation check traces the enables and the clamps' data pins by
  connectivity only. The timing of the enable against the switched
  supply, the clamps' library cell (an ordinary AND, not marked as an
  isolation cell) and the fill and decap cells on ``VDD_SW`` were not
  judged.
- The 1,669 supply connections in the DEF's NETS section stay as the
  layout wrote them. A top that reads supply connections from SPECIALNETS
  alone would miss them.
- The check does not compare the typical model with the others.
- The s5 sign-off read the constraints before ``PORT_DRIVERS`` was added.
  Its default keeps the drivers, so the constraints are unchanged, but the
  stamps of synthesis and layout hash the file, and the next build redoes
  both.

9 Views of release 1.0 (r2)
===========================

The release run r2 of commit 35a209c (runs/signoff_fcvt.rst, section 10)
ran ``make handoff SIGNOFF_ARGS="--release -j 4"`` on a clean clone with an
empty build folder. After SIGNOFF PASS and the project's own checks, its
``make flow-handoff`` wrote the views in about 1 minute, and the view
check passed. Of the 14 views, 13 are byte for byte those that ``make
flow-handoff`` wrote on the r1 build (LEF, pin order, the three models,
the four SDC files, UPF, netlist, DEF and SPEF). The GDS differs only in
the date fields of its library and structure headers: a comparison of the
two files record by record found 296 differing records, all of them
BGNLIB or BGNSTR, and no other.

.. code-block:: text

   check_handoff: 14 of 14 views present
   check_handoff: LEF 298.62 x 149.31 um, 735 pins; DEF die 298.62 x 149.31 um, 735 pins
   check_handoff: UPF PD_SW 83762 instances on VDD_SW (13 patterns, 7801 names)
   check_handoff: UPF PD_AO 37461 instances on VDD (16 patterns, 8191 names, 0 by the scope alone)
   check_handoff: fcvt_fast.lib supply pins VDD VDD_SW VSS, 732 pins related (728 on VDD, 4 on VDD_SW) as the DEF's cells at each port
   check_handoff: clk minimum period: fast 583.0 ps, slow 860.3 ps
   PASS check_handoff: /work/rel2/build/handoff

The record-by-record comparison of the GDS was a one-off script, not
committed; the view check does not compare GDS files.

10 Views of the ECO layout and the new checks
=============================================

``make flow-handoff FLOW_VARIANT=eco`` wrote the views from the ECO's
layout (runs/eco_fcvt.rst) of commit 4356da3 into ``build/handoff_eco``,
and three checks judged them: the view check of section 6, the abstract
check (``flow/check_handoff_abstract.py``) and the timing check of the
models (``flow/check_handoff_timing.py``). All three passed, as did every
bad case of the three checks on these views. The timing check's flat runs
took 4 to 6 s a corner in the router's timer and 210 to 230 s in
OpenSTA, two at a time on 4 threads each.

10.1 Supply connections
-----------------------

Release 1.0's DEF lists 3,338 supply connections of 1,669 cells in NETS
(1,635 scan-enable tree buffers, 17 isolation-enable tree cells, 12 macro
clock buffers and five repair buffers). These cells were made by scripts
or repair and got their supplies by a plain pin connection, which leaves
the pin unmarked, so the DEF writer puts it under NETS. The ECO stage marks
every pin on a supply net special before it writes its database
(``flow/special_supplies.tcl``), and the view check now fails on any
supply connection in NETS. On release 1.0's views it fails as it must.

.. code-block:: text

   check_handoff: UPF supply ports VDD VDD_SW VSS as the DEF and LEF pins, 0 switches; DEF supply connections 275896 in SPECIALNETS, 0 in NETS, VSS to every cell
   check_handoff: UPF PD_SW 83838 instances on VDD_SW (14 patterns, 7811 names)
   check_handoff: UPF PD_AO 37465 instances on VDD (16 patterns, 8195 names, 0 by the scope alone)
   check_handoff: fcvt_slow.lib supply pins VDD VDD_SW VSS, 732 pins related (732 on VDD) as the DEF's cells at each port
   check_handoff: clk to egress outputs (258), late, at 20 ps and 4 fF: fast 305.0 ps, slow 530.6 ps
   check_handoff: clk minimum period: fast 583.0 ps, slow 860.4 ps
   PASS check_handoff: /work/main/build/handoff_eco

10.2 Abstract against the GDS
-----------------------------

The abstract check compares the LEF's size and origin with the GDS's die
area, and each LEF pin's layers and rectangles with the pin shapes and
labels of the GDS, on the layer map of the platform's layer file.

.. code-block:: text

   check_handoff_abstract: outline LEF SIZE 298.62 x 149.31 um, ORIGIN 0 0; GDS DIEAREA 298.62 x 149.31 um
   check_handoff_abstract: pins LEF 735, GDS 735 (627 on M4, 105 on M5, 3 on M9); 925 LEF rectangles against 925 GDS pin shapes; 735 labels
   check_handoff_abstract: 735 pins with equal layers and shapes, 0 on other layers, 0 with other shapes

``tx_sof`` moved by one M4 track (0.048 um) in the LEF alone, and in the
GDS alone (``tests/cases/handoff_move_pin.py``), fails both times with
``pin shapes of the LEF differ from the GDS (1): tx_sof on M4``. The check
does not compare obstructions, nor the LEF size with the GDS's outer
extent.

10.3 Models against flat timing
-------------------------------

The timing check reads each model's tables at the conditions of the
constraints (no input drivers, so 0 ps of slew, and the pin's capacitance
plus the 4 fF load) for every port and check (input setup and hold, late
and early clock-to-output) and compares them with flat timing of the
routed block in convert mode at the model's corner, one session a corner.
The model must match the flat timing of the timer that wrote it within
1 ps or 1%, and must not be optimistic by more than that against flat
OpenSTA timing, the sign-off's timer. Table 9 gives the result for the
views of 1.1; 2,833 figures in 66 port groups are compared at each
corner.

.. list-table:: Table 9. Models of 1.1 against flat timing
   :header-rows: 1

   * - Corner
     - Against the writer's timer
     - Against OpenSTA
   * - slow
     - 0 misses
     - none optimistic; pessimistic ``rx_valid`` setup +9.62 ps,
       ``tx_ready`` setup +6.74 ps and hold +4.06 ps
   * - fast
     - 0 misses
     - none optimistic; +6.08, +3.68 and +2.33 ps
   * - typ
     - 0 misses
     - none optimistic; +7.30, +4.67 and +2.64 ps

The pessimistic groups come from a term that the router's timer adds to
AND-OR arcs for inputs that switch together and OpenSTA does not (AO33x2
B1 to Y of ``u_ingress._0741_``, 69.09 ps in the table, 86.66 ps in the
router's timer and 72.57 ps in OpenSTA after the 5% derate), so the check
prints them as notes. The models cannot carry the exceptions of the
constraints, which the check lists with their figures: the bounds to
``pd_req`` and ``scan_out`` (112.9 and 283.6 ps from the launching
register at TT, against 363.4 and 538.2 ps from the clock port in the
model), their false hold paths, and the bounds from ``pd_pgood``,
``rst_n``, ``prst_n`` and ``scan_in``.

The slow model checked as the fast one fails (``tx_data late against clk:
512 of 512 model figures differ``), and so does the fast model with the
40 ``crd_count`` setup tables lowered by 5 ps (``optimistic against the
sign-off flat timing``). Release 1.0's models against the flat timing of
the ECO's layout differ only in the setup of ``scan_in[3:0]``, by up to
82.5 ps at SS, which the new port buffers add.
