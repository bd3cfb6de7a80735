Release 1.4
===========

Release 1.4 carries the three fixes of the AHB bridge (run record "Bridge
faults"), the flow changes of the clean run of ``311ba3e`` (spare flops on
clocks that run in reset, design review rows 25 to 30), and a routed repair
that routes the top again from its guides. The partition's logic did not
change. The strict build's sign-off configuration gained the base top's
power sources.

How the build was made
----------------------

The levels were built into one empty folder, not by one uninterrupted
``make signoff``. ``make lane`` ran at ``55e5f7e``, whose partition sources
are those of ``311ba3e``. The partition's synthesis now reads only its own
sources; the synthesized netlist is the same, byte for byte, as one made from
every RTL file. ``make top`` then ran three times:

* At ``55e5f7e`` the placement showed ``ahb_rdata[1]`` 224.2 ps late, a
  combinational path from ``hresetn`` that the first form of the bridge's
  third fix made (run record "Bridge faults"). The run was stopped in the tree
  stage, and ``98252f5`` removed the path.
* At ``98252f5`` the top was built through detailed routing, and the first
  round of the routed repair stopped with DRT-1231 (below). The run was
  stopped there.
* At ``9774f57`` the repair routes the top again from its guides. The earlier
  stages do not read the new setting, so their databases were marked current
  with ``make -t`` in place of a rebuild, as were the partition's stages after
  its routed repair, whose script changed only in the top's branch (the
  partition has no repair to make: 0 endpoints within its margin in both
  rounds). An edit of ``flow/eco.tcl`` while that round ran broke the running
  script at its last lines, after its route, and the round was made again
  from the start with the same result.

No second build was made, so the rebuild of release 1.3's record was not
repeated.

The partition
-------------

The partition's flow reports read setup +13.6 ps at SS and hold +9.4 ps at
FF on the final database, with 610 hold buffers and 253 spare cells, as in
the clean run of ``311ba3e``. Its whole sign-off with ``--record``:

.. code-block:: text

   SIGNOFF PASS rvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top
-------

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Stage
     - Setup at SS, hold at SS and FF (ps)
     - Hold buffers
     - Router markers, overflow
   * - tree stage
     - -0.9, +11.2, +5.0
     - 707
     -
   * - global routing
     - -14.6, +16.6, +11.0
     - 527 more
     - overflow 0
   * - detailed route
     - +14.3, +11.0, -1.7 (extracted)
     -
     - 0 after 7 passes
   * - routed repair, first round, incremental route (``98252f5``)
     -
     - 67 more
     - stopped in its third pass
   * - routed repair, first round, route from the guides (``9774f57``)
     - -18.7, +26.6, +6.2
     - 67 more
     - 0 after 7 passes
   * - routed repair, second round (``a6bad3b``)
     - +23.1, +25.9, +7.0
     - none
     - no route
   * - final database
     - +23.1, +25.9, +9.2
     -
     - 

The first round found 53 endpoints within its 10 ps hold margin at FF
(worst -39.1 ps, the shift mode's paths between the clocks included), added
67 hold buffers and swapped 20 cells to SLVT. Its incremental route then
stopped in the third pass, as both rounds of the clean run of ``311ba3e``
had, at a pin of a register that no new cell was near:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 916.
   [INFO DRT-0199]   Number of violations = 705.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_ingress.g_lane\[1\].lane_fields\[59\]_reg/SE does not have access point

In the router's source (``FlexDRWorker::initNet_term_helper``), DRT-1231 is
raised when a pin that a worker takes in for a net has none of its access
points inside the worker's box. Which pins a worker takes in during a route
over existing wires was not traced. What the runs show is that every stop
came in the third pass of a route over routed wires (three runs), whose
worker boxes are offset from those of the first two, and that no route from
the guides alone has stopped (the detailed route stage of every build, and
the whole-top route of the clean run of ``311ba3e``, which however followed
a stop in the same process and stuck at 665 markers). The top's repair
therefore now unroutes every signal net and routes the level from its guides
in the repair's own process, with no stop before it (``flow/eco.tcl``,
``eco_route_from_guides``). It took 28.5 min:

.. code-block:: text

   routing the level again from the guides, 15686 nets unrouted
   [INFO DRT-0199]   Number of violations = 4885.
   [INFO DRT-0199]   Number of violations = 663.
   [INFO DRT-0199]   Number of violations = 471.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   router violations after the repair: 0

The new route read the worst setup slack at -18.7 ps, against +14.3 ps on
the routed extraction that the round started from, so a second route of the
same kind, with no repair after it, could leave a setup or hold miss. The
second round therefore repairs hold only below 0 (``eco_last_hold_margin``),
and its SLVT swaps need no route. On its own extraction it found no hold
below 0 and swapped 10 cells, and the flow's final report read setup +23.1 ps
at SS and hold +9.2 ps at FF. The price is the hold margin: the repair's
10 ps margin holds in the first round only.

Verdicts
--------

``signoff run signoff/LEVEL.toml --record`` on the final databases:

.. code-block:: text

   SIGNOFF PASS rvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's first run failed ``equiv`` on one item alone, ``nothing fails under
the pending row rvu_top:equiv:registers: remove the row``: every register
is proved, spare flops included, so the spare flops' clocks of ``311ba3e``
closed the item. The row was removed and the whole sign-off of the top run
again, which gave the verdict above. The release bars on the same databases
(``signoff run signoff/LEVEL.toml --release``, each with its own ``--out``):

.. code-block:: text

   SIGNOFF PASS rvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rvu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.3 (``6a8e9fc``)
     - Release 1.4 (``a6bad3b``)
     - Limit
   * - Partition setup at SS, hold at FF (ps, sign-off)
     - +23.0, +10.6
     - +13.6, +9.4
     - 0
   * - Top setup at SS, hold at FF (ps, sign-off)
     - +36.7, +11.4
     - +23.1, +8.5
     - 0, and +7.0 for hold
   * - Flat setup, hold (ps, both modes, SS and FF)
     - +23.0, +9.5
     - +13.6, +3.3
     - 0, and +7.6 for hold
   * - Latest address arrival at SS, ps from the partition's mean
     - 722.9
     - 716.6
     - 760
   * - Top clock slew at TT (ps)
     - 42.6
     - 31.8
     - 60
   * - Port skew, partition and top (ps, worst corner)
     - 18.9, 17.0
     - 18.1, 26.2
     - 50
   * - IR drop, partition and top (worst rail)
     - 0.29%, 0.92%
     - 0.30%, 0.87%
     - 0.5%, 1.9%
   * - Hold buffers, partition and top
     - 609, 1,322
     - 610, 1,482
     - 350, 690
   * - Placed instances, partition and top
     -
     - 15,350, 18,863
     -
   * - Standard-cell area, partition and top (um2)
     - 1,776.5, 2,375.8
     - 1,779.8, 2,404.0
     -
   * - Clock-tree insertion at SS, partition and top (ps, mean)
     -
     - 271.1, 491.7
     -

The flat hold of +3.3 ps at FF is one path, ``u_lane2/rsp_value[26]_reg``
to ``u_gather.g_lane[2].value[26]_reg/D``; the next one out of a partition
holds +15.6 ps at FF. The top's repairs and its sign-off time the responses by the
partition's views, in which every path holds at least +8.5 ps, so no repair
saw it (design review row 21). It stands in ``signoff/pending`` as
``hold_slack``.

Own checks and reports
----------------------

Every script of ``make own`` passed: bump sources (both configurations of the
top), clock gates 98.0%, SLVT 17.8%, four-state reset, memory enables, the
activity bench (12 runs), power (idle 4.8% at SS and 2.7% at TT, 25% load
29.1% and 28.0%), the IR map (top VDD 1.06%, VSS 1.90%, partition 0.33% and
0.32%), scan shift (24 chains, at most 359 flops), scan enable and flat
timing. ``make spare-cells`` passed at both levels, and its reset simulation
found all 177 spare flops clocked in reset. ``make budget-constraints``
passed (608 request pins). ``make hold-causes`` counts the top's 1,482 hold
buffers as 590 on the ingress pins, 383 between registers, 183 on shift
paths into SI, 119 on partition responses, 83 with no timed path, 65 on other
inputs, 34 on requests into the partitions, 24 at macro inputs and 1 other.

What was not run
----------------

No second build was made here, and no single uninterrupted ``make signoff``;
the run record "Release 1.4: the make signoff run" gives both. The strict build's layout was not made, so its configuration's
grid and IR checks have not run.
