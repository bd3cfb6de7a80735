Partition on the reworked grid
==============================

The partition was rebuilt from synthesis to GDS on the grid of commit 1cb8d05
(:doc:`grid_ir`), with the RTL, constraints and flow otherwise as in
:doc:`lane_signoff`. The whole
sign-off of ``signoff/rvu_lane.toml`` then ran with ``--record`` (6 min 15 s
with five jobs) and ended:

.. code-block:: text

   SIGNOFF PASS rvu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Both rows of ``signoff/pending`` were removed, since nothing failed under them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Earlier grid (42de083)
     - Reworked grid
   * - IR drop VDD / VSS
     - 0.52% / 0.68%
     - 0.285% / 0.295%
   * - Worst slew at SS
     - 0.340 ns (2 pins over 0.32)
     - 0.276 ns
   * - Setup slack, SS
     - +1.0 ps
     - +6.7 ps
   * - Hold slack, FF
     - +2.2 ps
     - +9.9 ps
   * - Cell area
     - 1,753.7 um2
     - 1,733.8 um2
   * - Signal wire length
     - 145,117 um
     - 143,856 um
   * - Standard-cell power, workload, TT
     - 58.2 mW
     - 57.7 mW

The drop now lies at a leaf clock buffer of the P3 tree, 1.99 mV on VDD and
2.06 mV on VSS. The two slew misses of the earlier run were on the read-data
select of the farthest bank. Placement and routing differ from the earlier
run's on the new grid, that net now stays under the limit, and no repair was
added for it. The worst pin is now ``_10108_/B1`` at 0.276 ns.

Detailed routing took 21 min 38 s and ended with no marker. The figures of
``runs/signoff.csv`` are this run's. The picture of the routed partition is
``runs/images/rvu_lane_final.png``.
