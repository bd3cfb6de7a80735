Top level to GDS
================

The top was taken from placement to GDS with the partition's views of
:doc:`lane_regrid`. Its first complete placement, tree and global routing used
the planned 35 um west bay, and detailed routing did not converge. This record
gives the cause and the changes that followed.

First routing
-------------

Global routing closed with no overflow at a layer adjustment of 0.35, +27.4 ps
of setup at SS and +8.3 ps of hold at FF. Detailed routing was stopped in its
eighth iteration with the markers falling by under 5% an iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8263.
   [INFO DRT-0199]   Number of violations = 3171.
   ...
   [INFO DRT-0199]   Number of violations = 1729.
   [INFO DRT-0199]   Number of violations = 1686.

A separate run of two iterations on the same database wrote the markers out.
Of the 3,171, 2,480 lay in one 20 um square at the segment table's south-east
corner (x 20 to 40 um, y 40 to 60 um). The cells there stood at 94 to 106% of
the rows' area in 5 um bins, against 44 to 76% after placement. The tree and
the hold repair had put 2,807 hold buffers into the design, 1,697 of them in
the 16 um column between the segment table and the partitions.

Hold buffers
------------

After the tree, 2,210 endpoints failed hold at SS by up to 77 ps. The last
buffer of each hold chain was traced to the pins that it feeds, so a column
can add up to more than the buffers:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pin fed by a hold buffer
     - Chains cut by height
     - Chains gate by gate
   * - SI of a scan flop
     - 950
     - 100
   * - D of a flop
     - 341
     - 337
   * - Input buffers of ``ing_data``, ``ahb_*`` and ``scan_in``
     - 453
     - 454
   * - Inverters behind a flop's QN
     - 416
     - 375
   * - Other gates
     - 123
     - 114
   * - Hold buffers after the tree
     - 2,087
     - 1,376

The scan chains had been cut into bands by height and ordered by location,
so almost every link joined flops of two clock gates. The 5% derates on the
part of the tree that two gates' flops don't share then cost up to 50 ps at
each such link. The chains now run gate by gate (``scan_by_gate`` in
``flow/settings/rvu_top.tcl``), 27 clock nets for 2,397 flops and 11 for the
347 flops of ``hclk``, with chains of 342 to 347 flops as before.

The memory macros were left out of the branch balancing, so the segment table
and the clamp counts were clocked with the partitions' pins, about 250 ps
before the top's registers. They now count as registers behind their gates.
This moved them to the registers' insertion, but changed the hold count
little, so their read data was not the cause.

Two other trees were tried and dropped. A trunk of its own for the partitions'
clock pins, with the tree builder's insertion-delay balancing on, let a delay
chain run away to 1,216 ps at the registers. With
``clock_tree_synthesis -no_insertion_delay`` the registers spread over 330 ps
and 1,884 hold buffers came.

Bay width
---------

With the chains gate by gate, global routing at 0.35 overflowed at the same
corner (763 edges, most of them vertical on M3, M5 and M7 at x 10 to 40 um,
y 40 to 50 um), where the ingress bus comes down from its pins over the
segment table. The bay was widened to 45 um, which makes the column beside
the table 26 um wide and the die 325.03 x 171.45 um, and the adjustment set to
0.25. Global routing then closed with no overflow, +8.4 ps of setup at SS and
+9.8 ps of hold at FF, with 1,512 hold buffers after the tree and 860 more at
global routing.

First routed top and its sign-off
---------------------------------

Detailed routing of that database took 20 min 56 s and ended with no marker
after five iterations (5,157, 711, 515, 7, 0). After the repair on the routed
layout, which then swapped thresholds only, the flow read +29.3 ps of setup
at SS and -2.0 ps of hold at FF. The first whole sign-off of
``signoff/rvu_top.toml`` (15 min 50 s with seven jobs) ended:

.. code-block:: text

   SIGNOFF FAIL rvu_top (not signed off): 24 passed; failed: structure, crossings, slack, clocks, electrical, record

DRC, LVS, routing, IR drop (VDD 1.14%, VSS 1.17% against 1.9%, fed at the
bumps), power (257.8 mW at TT with each partition at its own 57.7 mW),
equivalence, gate-level simulation, coverage (100% of lines and branches) and
mutants (26 of 30, 17 of 20) passed. The failures and what followed:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Figure
     - Change
   * - structure
     - ``ahb_addr[1:0]`` and ``ahb_trans[0]`` unread
     - listed under ``[[allow]]``, since every transfer is a word and NONSEQ
       and SEQ are served alike
   * - crossings
     - 183 crossings of the AHB bridge with no entry
     - ``[[crossing]]`` entries for the toggles, the resets and the two
       qualified registers; the check then passed
   * - slack
     - hold -2.0 ps at FF in func (``res_data[197]_reg/D``), -26.4 ps at FF in
       shift (82 endpoints between the clocks, ``request_data[39]_reg`` to
       ``held_data[39]_reg``)
     - hold repair on the routed layout, with the false hold paths between the
       clocks lifted as in shift mode
   * - electrical
     - slew 0.335 ns at four long nets from the west bay to the far
       partitions, against 0.32 ns
     - a repeater halfway along each net whose extracted slew passes the limit
   * - clocks
     - port skew 80 ps at SS (17 of 690 port registers over 50 ps), clock slew
       106.5 ps at TT at 20 result registers (limit 60 ps)
     - sink clustering at the top, since leaf nets reached 94 um, and the
       registers that no gate clocks balanced leaf by leaf
   * - record
     - no row of ``runs/signoff.csv``
     - the next run records

Own scripts on this database, each run on the final netlists with
parasitics: the scan shift simulation passed every chain of both levels (24
chains at the top, the longest 351 flops), and the power at three loads read
idle 2.9% and a quarter 28.1% of full load at TT. Flat timing failed, which
:doc:`flat_timing` describes.

Second routing
--------------

The tree was built again with sink clustering and with the registers that no
gate clocks balanced leaf by leaf. The registers' arrival at SS then spread
from 534.9 to 611.3 ps around a mean of 548.6 ps (491.3 to 558.6 before). The
tree and global routing put in 1,418 and 1,127 hold buffers, global routing
now repairing hold between the clocks as well. Global routing closed with no
overflow, +14.0 ps of setup at SS and +11.1 ps of hold at FF, and detailed
routing ended with no marker after 21 min 32 s (5,125, 734, 490, 6 and 0
markers). On the extracted wires the flow read +34.8 ps of setup at SS and
+7.5 ps of hold at FF, with no hold miss between the clocks and five nets over
the slew limit.

The routed repair put a repeater on each of those five nets. Its detailed
route stopped twice with DRT-1231, at ``req_operand[158]_reg/SE`` on the
first top and at ``u_translate.g_lane[3].index[3]_reg/D`` here. The second
try, with the nets of the cells around each repeater unrouted, began to route
the whole top again from its first iteration and was stopped. The repair is therefore off at the
top (``eco_repair`` in ``flow/settings/rvu_top.tcl``), and the routed database
goes to GDS as detailed routing left it. The next try keeps two sites free on
either side of each new cell, which the stage now does.

The layout picture is ``runs/images/rvu_top_final.png``.

Whole sign-off
--------------

With the two rows of ``signoff/pending`` for the failures that remained, the
whole sign-off of ``signoff/rvu_top.toml`` ran with ``--record`` (16 min with
seven jobs) and ended:

.. code-block:: text

   SIGNOFF OPEN rvu_top (not signed off): 27 passed; open: clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First routed top
     - Second routing
   * - Setup slack, SS
     - +28.4 ps
     - +34.8 ps
   * - Hold slack, FF, func / shift
     - -2.0 ps / -26.4 ps
     - +7.5 ps / +7.5 ps
   * - IR drop VDD / VSS
     - 1.14% / 1.17%
     - 1.14% / 1.36%
   * - Clock slew at TT (limit 60 ps)
     - 106.5 ps, 20 pins
     - 196.3 ps, 32 pins
   * - Port skew (limit 50 ps)
     - 80 ps at SS, 17 registers
     - 51.8 ps at FF, 2 registers
   * - Data slew at SS (limit 0.32 ns)
     - 0.335 ns, 4 pins
     - 0.332 ns, 5 pins
   * - Cell area
     - 2,279.6 um2
     - 2,293.7 um2
   * - Power, workload, TT
     - 257.8 mW
     - 257.7 mW

The shift mode's constraints now bound ``rst_n`` as the functional ones do
(a maximum delay and no hold check), since the hold repair between the clocks
left its two synchronizer inputs as the only shift-mode hold misses (-67.8 ps
at SS).

The clock slew got worse with sink clustering. Some result registers, such as
``res_data[65]_reg``, are placed in the middle of the spine at x = 128 um, and
the clustered tree gives them a leaf buffer at x = 279 um, 153 um away. Both
open items lie with the result registers and the long nets of the spine, so
the next pass places the result registers beside their pins and repeats the
spine's nets before routing.
