Sign-off from one clean run
===========================

This record covers the two fixes that closed the items left open by
:doc:`closure`, and one uninterrupted ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit ``e52dc78`` with ``build/`` linked to an empty
folder. The run took 1 h 55 min on 8 threads, and every figure below comes
from it unless another run is named.

Clock slew at the top
---------------------

The two clock pins over the limit in :doc:`closure` (72.4 ps and 62.7 ps at
TT) were both driven by a BUFx4f delay buffer that the tree script had put in
front of a whole leaf of registers with no clock gate. The leaf of
``u_gather.pipe_execute[19]_reg`` held seven registers from x = 174 um to
x = 257 um, and its delay buffer sat at their centre, 68 um from that
register. The tree builder's own leaves meet the 30 um cluster diameter, but
the balancing step did not.

The balancing step now splits each leaf's ungated registers into groups whose
bounding box spans at most the sink-cluster diameter, and gives each group a
delay chain of its own. The settings derive the cluster size as well: a leaf
BUFx12f meets 36 ps at TT (60 ps less the 40% slew margin) up to about 43 fF,
which a 30 um cluster reaches at about 25 sinks, and the size is set to 20.
Started from the previous clean build's scan database, no clock pin of the top
exceeded 45 ps at TT after the tree (placement parasitics, an estimate), where
16 had before.

Lost write at a fabric reset
----------------------------

``rvu_bridge_core`` now clears its held request at a fabric reset only once
no bridge access is in the pipeline, so the translation stage takes an array
access's lane, word and data from the request that issued it. The change is
listed in :doc:`rtl_freeze`. The activity bench passes all 12 runs on it, and
``make ci`` now runs the bench.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release bars (``signoff run signoff/LEVEL.toml --release``) on the same
databases gave ``SIGNOFF PASS`` on the partition (29 checks) and on the top
(30 checks). ``runs/signoff.csv`` holds the figures of the recorded run. The
partition's RTL, flow and settings did not change, and its final netlist and
DEF are identical to those of :doc:`closure`.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - :doc:`closure`
     - This run
     - Limit
   * - Partition setup at SS, hold at FF (ps)
     - +6.7, +9.9
     - +6.7, +9.9
     - 0
   * - Top setup at SS, hold at FF (ps)
     - +29.2, +5.2
     - +19.5, +7.0
     - 0
   * - Top clock slew at TT (ps)
     - 72.4 (2 pins)
     - 32.0
     - 60
   * - Top port skew at SS and FF (ps)
     - 18.3, 12.3
     - 17.6, 7.7
     - 50
   * - Top data slew at partition pins, SS (ns)
     - 0.071
     - 0.073
     - 0.1
   * - Top IR drop, VDD and VSS
     - 0.92%, 0.95%
     - 0.85%, 0.96%
     - 1.9%
   * - Partition IR drop, VDD and VSS
     - 0.29%, 0.30%
     - 0.29%, 0.30%
     - 0.5%
   * - Top power at TT, workload (mW)
     - 258.7
     - 259.1
     -

The worst setup path of the top runs from ``ing_data[321]`` to the enable of
``u_ingress.g_lane[3].u_lane_gate``, and the worst hold path from
``ing_data[320]`` to ``u_ingress.g_lane[2].lane_fields[81]_reg``.

Flow stages
-----------

The partition's detailed route took 18 min and its routed repair found nothing
to do. The top's detailed route took 21 min with no router violation left. Its
routed repair found 3 endpoints within 5 ps of a hold miss at FF, added 3
buffers, and routed again in 19 min, again with no router violation left. The
repair's detailed route is still a pass over the whole top.

Own checks
----------

``make own`` passed every script on the same databases:

.. code-block:: text

   PASS: the sign-off sources are the grid's bumps
   PASS clock-gated flop share 98.0% (target at least 90%)
   PASS SLVT share 15.4% (target at most 32%)
   PASS four-state reset: no control output unknown after reset
   PASS memory enables: idle quiet, 80 operations each enabled only their own bank
   PASS activity: 12 runs
   PASS power at idle, quarter and full load: TT idle 3.8%, TT quarter 28.9%, SS idle 5.8%, SS quarter 30.1% (at most 15% and 40%)
   PASS grid-only IR drop at 1.25x full load, estimate: rvu_top VDD 1.06% (share 2.375%), rvu_top VSS 1.92% (share 2.375%), rvu_lane VDD 0.32% (share 0.625%), rvu_lane VSS 0.36% (share 0.625%)
   PASS scan shift: every chain of rvu_lane and rvu_top shifts as listed
   PASS scan enable: every scan flop and partition takes scan_en through buffers alone, so no scan input reaches a register while it is held at 0
   PASS flat timing: worst setup 6.7 ps and hold 7.6 ps over both modes at SS and FF

The power and drop figures rest on typical-only macro views and estimated
macro power, so they are estimates. The top's 24 scan chains hold at most 351
flops. Flat timing gave:

.. code-block:: text

   level     mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
   rvu_top   func   SS            6.7        0.0       24.5        0.0
   rvu_top   func   FF          174.7        0.0        7.6        0.0
   rvu_top   shift  SS         3990.7        0.0       24.5        0.0
   rvu_top   shift  FF         4450.2        0.0        7.6        0.0
   func SS: setup into partitions 64.5 ps, out of partitions 36.1 ps
   func SS: clk_en at the root gates, setup 431.4 to 453.4 ps

Hold buffers
------------

The repair's own message counts fewer buffers than it inserts, so the counts
below are the ``hold*`` instances in each stage's database. The causes come
from ``make hold-causes`` (``scripts/hold_causes.tcl``), which traces the
earliest path through every hold buffer of the final top at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Top database
     - :doc:`closure`
     - This run
   * - After the tree
     - 1,655
     - 1,690
   * - After global routing
     - 2,517
     - 2,549
   * - Final
     - 2,518
     - 2,552

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cause in the final top
     - :doc:`closure`
     - This run
   * - Register to register inside the top
     - 776
     - 815
   * - Ingress ports
     - 738
     - 715
   * - Shift paths into SI
     - 474
     - 510
   * - Partition responses to the gather registers
     - 205
     - 229
   * - Requests into partitions
     - 180
     - 139
   * - Other input ports
     - 63
     - 63
   * - No timed path in functional mode
     - 82
     - 81

The partition's database is unchanged, with 1,234 hold buffers, 152 of them
behind its inputs. The count at the top did not fall.

Register to register, shift and ingress paths share one mechanism. The tree
script balances every gated branch, every ungated cluster and every partition
pin to the latest of them, and the delay buffers it adds sit below the point
where the branches part: 39 of the 41 clock gates carry a chain of 4 to 9
BUFx4f (about 9 ps each at FF), and the partitions' pins 5 to 7. The
specification's 5% early and late derates apply to that divergent delay in
full. On every fifth hold buffer's register to register path of the final
top, the capture clock's late arrival exceeds the launch clock's early
arrival by 37 to 59 ps at FF before common path pessimism removal, against
the 20 ps spread of the registers' arrivals at FF. A common delay at the root
of the register tree, in front of all its branches, was tried at the tree
stage in a scratch copy of the flow from this run's scan database. It found
no room, since one branch below the root already came within 16 ps of the
latest in the first pass, so it was not kept. The balancing target also
climbs over the script's three passes (563.9, 585.6 and 593.8 ps at SS),
because a rounded chain can overshoot and become the new latest branch.
Holding the first pass's target through all three passes was tried in the
same scratch copy through global routing. It took 310 balance buffers in
place of 424 and shortened the tree by about 30 ps at SS, and the top then
held 1,417 hold buffers after the tree and 2,423 after global routing, in
place of 1,690 and 2,549, while setup at global routing fell from +13.5 ps to
+3.9 ps at SS. A cut of 5% did not justify a second clean run, so it was not
kept either. The ingress share follows from the specification's early budget of 0 ps at the
ingress ports. The rest were not cut.

Pictures
--------

.. image:: images/rvu_top_final.png

The picture above is the routed top of this run. The partition's picture,
``runs/images/rvu_lane_final.png``, is unchanged.

Hand-off views
--------------

``make views`` wrote the 20 hand-off files of both levels and their manifest
from the same databases. The manifest marks the tree as changed, since
``--record`` had written ``runs/signoff.csv`` into it before.
