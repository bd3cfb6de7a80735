Closure from a clean checkout
=============================

This record covers the closure of the boundary between the levels, the top's
clock tree and the spine's slew, and the run of ``make signoff`` from a clean
checkout that followed. It starts from the databases of :doc:`top_route` and
:doc:`flat_timing` (commit ``4fe9afa``).

Partition boundary
------------------

Flat timing had missed setup by 23.1 ps into ``u_lane2`` because the views
took each input at an ideal edge, while the top drove a 64 ps edge into a pin
behind which the partition had an HB4xp67 hold buffer of 207 ps at SS. The
views are now written at the edges that the specification's partition
boundary budgets state (100 ps at SS and TT, 15 ps at FF), and each data input
of the views carries a 100 ps transition limit. The top's placement repairs
slew with a 20% margin, which inserted 346 buffers on 274 nets, so every net
into a partition pin meets the limit after routing.

An early budget of 20 ps at the partition's request, reset and enable pins was
tried, so that the partition would need no hold buffer behind them. The
sign-off's port check takes those budgets from the partition's configuration,
and the top's tree may clock a driving register a full clock-to-output ahead
of the partitions' registers (the partitions are balanced to the latest of the
top's branches, which spread over 31 ps at FF). The budget is therefore 0 ps,
as derived in the specification, and the hold buffers behind the partition's
inputs are unchanged:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Partition database
     - Hold buffers
     - Behind the inputs
   * - ``4fe9afa``
     - 1,234
     - 152
   * - clean run
     - 1,234
     - 152

Synthesis had merged the four equal partition reset registers into one, which
could not reach the far partitions in a cycle. Each partition now has its own
reset and clock enable registers, placed beside its pins (runs/rtl_freeze.rst
lists the change).

The flow's functional constraints left ``scan_en`` free, and at global
routing the far partitions' ``scan_in`` pins missed setup by 74.4 ps at SS
against the new views. The path runs from a top-level scan input to an SI pin.
OpenSTA times the SDFH's SI setup in functional mode although its Liberty
condition holds only with SE at 1, so the path is false there. The top's
functional constraints cut setup from ``scan_in``, with hold still timed, and
``scripts/scan_functional.py`` shows on the final netlists that every scan
enable pin is driven from ``scan_en`` through buffers alone.

The two port hold misses came from the flat session's mean clock arrival,
which took in the partitions' registers. The flat script now counts the port
budgets from the top's own registers, as sign-off does. On the databases of
``4fe9afa`` this alone moved the functional hold at FF from -0.8 ps to
+7.5 ps.

Top-level clock tree
--------------------

Global placement with nine placement regions (the result, gather and enable
registers) diverged and reverted to an early iteration:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  148 overflow: 0.195 HPWL: 168264111
   worst slack max -383.6

The floorplan now spreads those registers over boxes beside their pins and
holds them fixed while the placer works around them. Placed before the taps,
they kept ``tapcell`` from cutting their rows at the segment table, which left
two rails shorted to the table's M2 obstruction and seven hold buffers west
of the table after routing; the registers are placed after the taps since.

The register spread at FF after routing fell from 83.4 ps to 34.3 ps, and the
clock slew at TT from 196 ps on 32 result registers to 69.6 ps on one gather
pipeline register. The sink clusters were then held to 30 um, which left
72.4 ps on two pins, the worst ``u_gather.pipe_execute[19]_reg``. This stays
open. Port skew is 18.3 ps at SS and 12.3 ps at FF, against 50 ps.

The hold buffers were traced from a sample of every fifth buffer of
``4fe9afa`` (2,545 buffers) to the start and end of the earliest path
through each:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Cause
     - Buffers
   * - Ingress ports to the T1 registers (early budget 0 ps at a register
       clocked at the mean)
     - 615
   * - Register to register between the top's gated branches
     - 965
   * - Partitions' responses to the gather registers
     - 215
   * - Shift paths into SI
     - 340
   * - AHB ports, other paths, and buffers with no path through them
     - 410

The tree now balances its branches to within 35 ps at FF, but the total did
not fall: the final top of the clean build holds 2,518 hold buffers, 802 of
them behind the top's input ports. The ingress budget of 0 ps is the
specification's, so the ingress share stays, and the rest was not cut.

Spine slew
----------

The placement repair's margin leaves no slew miss after routing, and the
routed repair is on at both levels. At the top it found one endpoint within
5 ps of a hold miss, added one buffer and routed again without a DRT-1231
stop, but its detailed route is a whole pass over the top (22 minutes for the
one buffer), not an incremental one.

Clean run
---------

``make signoff`` ran from a clean clone with ``build/`` linked to an empty
folder. Three starts stopped before the top and were mended:

* A process kill meant for another run stopped the first.
* CI's early check failed the partition's constraints without a driving cell,
  which sign-off requires at every port; the views alone now take the stated
  edges.
* The second global route of the partition stopped on one gcell of the
  two-dimensional estimate with a total overflow of 0; the router's own
  verdict now decides.

The fourth start, at commit ``8adf47c``, built both levels. The partition
gave ``SIGNOFF PASS`` (29 passed). The top failed ``crossings`` (the scan
inputs, listed as static since), ``routing`` (the uncut rows) and stayed open
on ``clocks`` (one pin at 69.6 ps). The top was then built again from its
synthesis in the same folder at commit ``b27c2fc``, with the partition's
stages, whose inputs had not changed, kept.

The second build ended as follows. Its routed repair met DRT-1231 at a scan
flop's SI pin beside a new repeater, routed again with 194 nets unrouted, and
stopped at its iteration limit with 346 router markers; the sign-off's
routing, DRC and LVS checks pass on the result.

.. code-block:: text

   SIGNOFF PASS rvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rvu_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``4fe9afa``
     - clean run
     - Limit
   * - Partition setup, hold (ps)
     - +6.7, +9.9
     - +6.7, +9.9
     - 0
   * - Top setup, hold (ps)
     - +34.8, +7.5
     - +29.2, +5.2
     - 0
   * - Top clock slew at TT (ps)
     - 196 (32 pins)
     - 72.4 (2 pins)
     - 60
   * - Top port skew at FF (ps)
     - 51.8
     - 12.3
     - 50
   * - Top data slew at SS (ns)
     - 0.332
     - 0.071
     - 0.32, and 0.1 at partition pins
   * - Top IR drop, VDD and VSS
     - 1.14%, 1.36%
     - 0.92%, 0.95%
     - 1.9%
   * - Top hold buffers
     - 2,545
     - 2,518
     -

The grid-only drop at 1.25 times full load (``make own``, an estimate) is
1.06% on VDD and 1.92% on VSS at the top, against its share of 2.375%, and
0.32% and 0.36% in the partition, against 0.625%:

.. image:: images/closure_ir_top.png

.. image:: images/closure_ir_landings.png

.. image:: images/closure_ir_lane.png

Flat timing passes on the clean build (``make own``):

.. code-block:: text

   level     mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
   rvu_top   func   SS            6.7        0.0       18.9        0.0
   rvu_top   func   FF          172.4        0.0        4.9        0.0
   rvu_top   shift  SS         3987.2        0.0        6.9        0.0
   rvu_top   shift  FF         4452.9        0.0        4.9        0.0
   func SS: setup into partitions 52.1 ps, out of partitions 50.5 ps
   func SS: clk_en at the root gates, setup 422.2 to 464.7 ps
   PASS flat timing: worst setup 6.7 ps and hold 4.9 ps over both modes at SS and FF

The other own checks passed on the same build, except the activity bench
(listed in ``signoff/pending``): gated flops 98.0%, SLVT 15.3%, four-state
reset, memory enables, power at SS idle 5.8% and quarter load 30.0% (TT 3.8%
and 28.9%, estimates), scan shift of all 24 chains (at most 351 flops) and the
scan enable trace.

The release bars gave ``SIGNOFF PASS`` on the partition (29 checks) and
``SIGNOFF FAIL`` on the top, whose only failed check is ``clocks``, since the
release bars allow no open item.

``make views`` then wrote the 20 hand-off files of both levels and their
manifest into ``build/handoff/`` from the same databases; the manifest marks
the tree as changed, since the sign-off's ``--record`` had written
``runs/signoff.csv`` into it.

The clock slew and the activity bench's miss were closed afterwards, in
:doc:`clean_signoff`.
