.. ==========================================================================
.. power_fcvt.rst : sign-off power and IR drop runs of fcvt
.. ==========================================================================

==============================
fcvt power and IR runs
==============================

1 Supplies and sources
======================

The block has three supply nets: ``VDD`` (always-on), ``VDD_SW`` (the
switched domain, inside the PD_SW fence) and a shared ``VSS``. The bumps
stand on the chip's 45 um grid with 16 um pads. ``flow/bumps.tcl`` places
the grid on the floorplan so that each pad lies in one region and assigns
the pads to the nets, and ``make -f tools/flow.mk flow-sources`` writes
``flow/power_sources.toml`` from it. That file holds, for each net, source
points every 2 um on the M9 straps of the net under each of its pads, and
``signoff/fcvt.toml`` includes it, so that sign-off's ir check feeds each
net at its bumps and not over all of its top straps.

The power check simulates a bench run on the final netlist and takes the
activity of a window of it. ``signoff/fcvt.toml`` chooses the run, the
timing mode and the window through four entries of ``[vars]``, whose
defaults give the full-rate DRS workload in convert mode. The second
workload of plan section 13.2, full-rate bypass for the always-on rail, is
run with ``-D`` and a folder of its own:

.. code-block:: text

   signoff run signoff/fcvt.toml --only power,ir --out build/pd_s2/power_convert
   signoff run signoff/fcvt.toml --only power,ir --out build/pd_s2/power_bypass \
       -D workload=test=bypass -D power_mode=bypass \
       -D power_from=bypass_power_from_ns -D power_to=bypass_power_to_ns

The windows are printed by the bench (``FIGURE power_from_ns`` and
``power_to_ns`` in ``+test=workload``, ``FIGURE bypass_power_from_ns`` and
``bypass_power_to_ns`` around the full-rate section of ``+test=bypass``).

2 Runs
======

Table 1 lists the runs. The first two ran on the routed layout of the
06:09 netlist (the whole run of 07:11 was on the same layout) with a copy
of the configuration that differs only in its name, and a source file
written from that layout's floorplan.

==============================  ===========  ===========  ========  =========  =========  =========
Run (--out)                     Layout       Workload     Power     VDD        VDD_SW     VSS
==============================  ===========  ===========  ========  =========  =========  =========
build/pd_s2/power_base          06:09        convert      173.0 mW  1.24%      4.78%      3.52%
build/pd_s2/power_base_bypass   06:09        bypass       --        --         --         --
build/pd_s2/power_convert       base 07:30   convert      [1]_      running    running    running
build/pd_s2/power_bypass        base 07:30   bypass       [1]_      running    running    running
==============================  ===========  ===========  ========  =========  =========  =========

.. [1] The power check passed its four items in both runs (the fifth fail
   is only the pending row ``fcvt:power``, under which nothing fails now).
   The instances alone draw 135.3 mW (convert, 255.7 to 1320.9 ns) and
   124.5 mW (bypass, 580.7 to 1640.6 ns) by Liberty; sign-off adds the
   specification's macro figures on top.

The bypass run on the 06:09 layout stopped before power, because that
netlist predates the bypass fixes of the frozen RTL (``BENCH FAIL cycle
6956: acknowledgement 81, 0 expected``). The two runs on the base layout
were started at 10:20; their ir checks had not ended when this record
was written, and their reports are in the folders of Table 1.

3 Findings
==========

The convert workload draws 173.0 mW at the typical corner over 255.7 to
1320.9 ns of its run. Table 2 gives its parts; the clock tree is part of
the standard cells.

==========================  ==========
Part                        Power
==========================  ==========
macros (Liberty)            65.4 mW
macros (specification)      41.0 mW
standard cells              66.6 mW
clock tree                  12.8 mW
all cells and macros        173.0 mW
==========================  ==========

The macros' share, 106.4 mW, is their Liberty power plus the
specification's per-macro figures, which sign-off adds on top. The plan's
estimate (plan section 13.2, Table 17) was 63 mW in convert mode, so the
grid carries 2.7 times the current it was sized for. ``VDD`` meets the
limit of 2.4% with 1.24%. ``VDD_SW`` reaches 4.78% (33.5 mV) at the
header queue macro in the fence's north-west corner, the point farthest
from the switched pads, and ``VSS`` 3.52% at the next macro of that row.
At the macro's own supply node the drop is 15 mV larger than at the cells
beside it, so the fix needs both more switched pads or mesh near the
queue row and more M5 straps across the macros' M4 rails. Neither was
tried.

4 Not done or unchecked
=======================

- The drop of either workload on the base layout of the frozen netlist
  was not read; its ir checks were still running.
- The IR failures of the convert workload on the 06:09 layout are not
  fixed.
- Current density is not judged by sign-off and was not checked.
- The early IR analysis of the flow (``flow-ir``) was not run again with
  the workload's activity.
