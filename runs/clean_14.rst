Release 1.4 clean run: the routed repair that did not clear
===========================================================

Commit ``311ba3e`` carries the release 1.4 changes to the flow: spare flops
on clocks that run during reset, three clocks a group (run record "Spare
flops through reset"), and design review rows 26, 27 and 30 in the budget
constraints. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of
it with ``build/`` linked to an empty folder, and a second clone was built
alongside into another empty folder with ``make lane top``. Neither reached
sign-off: both stopped in the same way in the top's routed repair, and both
were stopped there after 150 min.

The partition
-------------

The partition was built to its views in 38 min in both builds. Its flow
reports read setup +13.6 ps at SS and hold +9.4 ps at FF on the final
database (release 1.3: +23.0 and +10.6 ps at sign-off), with 610 hold
buffers (609) and the 253 spare cells of release 1.3. The routed repair's
detailed routes ended with no router marker. Its whole sign-off, run on the
first build's databases after the top had stopped (``signoff run
signoff/rvu_lane.toml`` without ``--record``), gave:

.. code-block:: text

   SIGNOFF PASS rvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +13.6 ps at SS and hold +9.4 ps at FF, and ``signoff run
signoff/rvu_lane.toml --release`` on the same databases gave ``SIGNOFF PASS
rvu_lane: 29 passed``. The second build's partition was not compared with
the first.

The top
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup at SS, hold at SS and FF (ps)
     - Hold buffers
     - Router markers, overflow
   * - tree stage
     - +17.2, +16.3, +4.3
     - 840
     -
   * - global routing
     - -35.4 (one endpoint), +15.9, +10.5
     - 761 more
     - overflow 0
   * - detailed route
     -
     -
     - 0
   * - routed repair, first round
     - +21.1, +13.8, +6.2
     - 22 more
     - 665
   * - routed repair, second round
     -
     - none
     - 675 at its first pass, 675 after the second (stopped)

The first round of the routed repair changed 38 cells, 22 of them new hold
buffers, and routed 70 nets again. Its detailed route stopped in its third
pass:

.. code-block:: text

   [ERROR DRT-1231] Pin req_pkt_operand\[37\]_reg/D does not have access point
   detailed routing stopped: DRT-1231
   routing again with 2507 nets unrouted

The flow then unrouted the nets of every cell within 2 um of a new or
resized cell and routed again. That pass went from 5,841 markers to 1,346
and then stayed at 665 for 18 passes, all metal spacing (423 on M2, 241 on
M1, 1 on M3), 545 of them against the VDD and VSS rails, spread over the
whole die. The second round changed no cell, started its route at 675
markers and still had 675 after two passes of about ten minutes each. Both
builds gave the same counts at every step, so the fault repeats.

What was tried
--------------

The neighbour rule came from a case in which the router stopped on a pin
beside a new cell and the pass after it routed clean. Here the first pass had
already left markers away from the new cells when it stopped. A second
recovery was therefore tried on the first build's routed database, from the
routed repair on: when the router stops, unroute every signal net, clock nets
included, and route the whole top again from its global-route guides. The
repair made the same 38 changes and stopped at the same pin, and the route
from the guides then read:

.. code-block:: text

   routing again from the guides with 15830 nets unrouted
   [INFO DRT-0199]   Number of violations = 5947.
   [INFO DRT-0199]   Number of violations = 1373.
   [INFO DRT-0199]   Number of violations = 1279.
   [INFO DRT-0199]   Number of violations = 679.
   [INFO DRT-0199]   Number of violations = 665.
   (665 for 18 more passes)
   router violations after the repair: 665

The whole-top route ends at exactly the 665 markers that the neighbour rule
left, so the markers do not come from the order in which the nets were
routed again, and this recovery was taken back out of the flow. The second
round of the repair, a new session on that database that changed no cell,
read 667 markers in its first two passes and then stopped in its third with
DRT-1231 at another request register, before any new cell was near it:

.. code-block:: text

   repair on the routed layout: 0 new or resized cells, 0 nets routed again
   [ERROR DRT-1231] Pin req_cond\[9\]_reg/SI does not have access point

It was stopped there. In release 1.3 the first round's route read 747,
656 and 647 markers in its first three passes and then 4, 1 and 0, and the
second round's 471, 457, 457, 3 and 0, so markers of this count are normal
after the repair's first passes and clear in its fourth.

So the router stops in the third pass of every route of this layout, the
pass that cleared such markers in release 1.3, at the pins of the request
registers that drive the partitions (``req_pkt_operand[37]_reg/D``,
``req_cond[9]_reg/SI``), whether or not a new cell lies beside them, and the
passes after the stop never clear the markers. Why those pins lose their
access point in that pass is not known. The lead is the request registers'
neighbourhood in this build's placement (the spare groups and hold buffers
around them, and the partition edges), which has not been examined. Until one of them is shown, the top of
release 1.4 cannot be routed clean, and its clean run is still to be made.
