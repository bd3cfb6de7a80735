Integration
===========

This page is for you if you place ``rvu_top`` in a pipe of the switch. The
block is a hard macro of 325.03 x 171.45 um with its own power grid up to M9,
fed from bumps. It holds four instances (``u_lane0`` to ``u_lane3``) of the
hardened partition ``rvu_lane``, which you never place yourself. Its
behaviour at the ports is defined in :doc:`interface`, and the sizes and
budgets are derived in :doc:`specification`.

The tables of clock arrival, pins, grid straps, bumps, scan chains and
partition budgets below are generated from the final databases, the flow's
reports and the flat timing summaries by
``openroad -python -exit scripts/integration_tables.py``, which rewrites them
in place between their markers. Run it again after the layout changes, and
do not edit the tables by hand. Each table names the database or report, and
its date, that it was read from.

Placement and pins
------------------

The west edge faces the match unit, the east edge the action unit, and the
south edge the fabric (AHB-Lite), the clock and reset of the fabric, and scan.
No pin lies on the north edge. Positions are pin centres along the edge, from
the south-west corner (y on the west and east edges, x on the south edge).

.. Generated pin table begins: scripts/integration_tables.py, do not edit by hand.

``rvu_top`` is 325.03 x 171.45 um (``build/rvu_top/final.odb``, 2026-12-27 20:14).

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 8 8 16 16

   * - Edge
     - Layer
     - Port
     - Dir
     - Pins
     - First (um)
     - Last (um)
   * - west
     - M6
     - ``ing_data[403:0]``
     - input
     - 404
     - 45.584
     - 125.392
   * - west
     - M6
     - ``ing_valid``
     - input
     - 1
     - 73.616
     - 73.616
   * - west
     - M6
     - ``rst_n``
     - input
     - 1
     - 85.584
     - 85.584
   * - west
     - M6
     - ``clk``
     - input
     - 1
     - 85.904
     - 85.904
   * - south
     - M5
     - ``scan_in[23:0]``
     - input
     - 24
     - 2.124
     - 9.036
   * - south
     - M5
     - ``ahb_sel``
     - input
     - 1
     - 9.372
     - 9.372
   * - south
     - M5
     - ``ahb_trans[1:0]``
     - input
     - 2
     - 9.708
     - 10.044
   * - south
     - M5
     - ``ahb_write``
     - input
     - 1
     - 10.380
     - 10.380
   * - south
     - M5
     - ``ahb_size[2:0]``
     - input
     - 3
     - 10.764
     - 11.436
   * - south
     - M5
     - ``ahb_ready``
     - input
     - 1
     - 11.772
     - 11.772
   * - south
     - M5
     - ``ahb_addr[16:0]``
     - input
     - 17
     - 12.156
     - 17.676
   * - south
     - M5
     - ``ahb_wdata[31:0]``
     - input
     - 32
     - 18.060
     - 28.812
   * - south
     - M5
     - ``hresetn``
     - input
     - 1
     - 29.436
     - 29.436
   * - south
     - M5
     - ``hclk``
     - input
     - 1
     - 30.348
     - 30.348
   * - south
     - M5
     - ``ahb_readyout``
     - output
     - 1
     - 30.876
     - 30.876
   * - south
     - M5
     - ``ahb_resp``
     - output
     - 1
     - 31.116
     - 31.116
   * - south
     - M5
     - ``ahb_rdata[31:0]``
     - output
     - 32
     - 31.308
     - 37.884
   * - south
     - M5
     - ``scan_en``
     - input
     - 1
     - 38.124
     - 38.124
   * - south
     - M5
     - ``scan_out[23:0]``
     - output
     - 24
     - 38.412
     - 45.036
   * - east
     - M4
     - ``res_data[263:0]``
     - output
     - 264
     - 71.532
     - 99.420
   * - east
     - M4
     - ``res_valid``
     - output
     - 1
     - 85.452
     - 85.452

``rvu_lane`` is 136.40 x 69.39 um (``build/rvu_lane/final.odb``, 2026-12-27 19:05).

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 8 8 16 16

   * - Edge
     - Layer
     - Port
     - Dir
     - Pins
     - First (um)
     - Last (um)
   * - south
     - M5
     - ``scan_in[3:0]``
     - input
     - 4
     - 3.420
     - 7.500
   * - south
     - M5
     - ``req_pkt_operand[63:0]``
     - input
     - 64
     - 11.100
     - 35.388
   * - south
     - M5
     - ``req_operand[63:0]``
     - input
     - 64
     - 35.772
     - 60.060
   * - south
     - M5
     - ``req_addr[8:0]``
     - input
     - 9
     - 60.444
     - 63.516
   * - south
     - M5
     - ``req_cond[3:0]``
     - input
     - 4
     - 63.948
     - 65.100
   * - south
     - M5
     - ``req_op[3:0]``
     - input
     - 4
     - 65.484
     - 66.636
   * - south
     - M5
     - ``req_valid``
     - input
     - 1
     - 67.020
     - 67.020
   * - south
     - M5
     - ``rst_n``
     - input
     - 1
     - 67.884
     - 67.884
   * - south
     - M5
     - ``clk_en``
     - input
     - 1
     - 68.124
     - 68.124
   * - south
     - M5
     - ``clk``
     - input
     - 1
     - 68.316
     - 68.316
   * - south
     - M5
     - ``scan_en``
     - input
     - 1
     - 68.508
     - 68.508
   * - south
     - M5
     - ``rsp_valid``
     - output
     - 1
     - 69.516
     - 69.516
   * - south
     - M5
     - ``rsp_status[1:0]``
     - output
     - 2
     - 70.092
     - 70.668
   * - south
     - M5
     - ``rsp_value[63:0]``
     - output
     - 64
     - 71.292
     - 108.828
   * - south
     - M5
     - ``scan_out[3:0]``
     - output
     - 4
     - 128.892
     - 132.972
   * - area
     - M6
     - ``VDD``
     - supply
     - 156
     -
     -
   * - area
     - M6
     - ``VSS``
     - supply
     - 156
     -
     -

.. Generated pin table ends.

The partition's table is in its own frame. ``u_lane0`` and ``u_lane2`` stand
in R0 above the spine with their ports on their south edge, and ``u_lane1``
and ``u_lane3`` in MX below it with their ports facing north. Its supply pins
are the M6 straps of its grid, to which the top's M7 straps drop.

Signals route on M1 to M7 inside the block, and the partitions on M1 to M6.
M8 and M9 carry the block's supply mesh over its whole area, so no metal
layer up to M9 is left free above the block, and your routing must stay off
it. The block draws nothing on the Pad layer, which is left for your bump
pads.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Clock
     - Period
     - Pin
     - Serves
   * - ``clk``
     - 1.0 ns, 100 MHz in shift
     - west, M6
     - the core: ingress, translation, partitions, gather and the core half
       of the AHB bridge
   * - ``hclk``
     - 2.0 ns, 100 MHz in shift
     - south, M5
     - the AHB-Lite slave, its registers and the fabric half of the bridge

``clk`` and ``hclk`` are asynchronous to each other in functional mode, and
every crossing between them passes a two-flop synchronizer inside the block.
In shift mode you drive both clock ports with the one 100 MHz shift clock,
and the constraints time the two as synchronous.

The block's clock trees are built from the clock pins. The mean arrival of
each clock at the top's own registers, counted from the clock pin, is the
reference of every port budget below. The flow's routed timing report gives
it at the corners of sign-off:

.. Generated clock table begins: scripts/integration_tables.py, do not edit by hand.

From ``build/rvu_top/reports/final_timing_func.txt`` (2026-12-27 20:15):

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Clock
     - Corner
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``clk``
     - SS
     - 2,445
     - 459.6
     - 491.7
     - 514.8
   * - ``clk``
     - FF
     - 2,445
     - 283.7
     - 293.5
     - 312.3
   * - ``hclk``
     - SS
     - 355
     - 482.6
     - 488.7
     - 501.5
   * - ``hclk``
     - FF
     - 355
     - 278.3
     - 282.9
     - 288.9

.. Generated clock table ends.

Balance the registers of the match unit, the action unit and the AHB system
that face the block to these mean arrivals, so that they see the edge that
the budgets refer to.

Timing at the ports
-------------------

Every budget is an input or output delay referred to the mean arrival of its
clock at the top's own registers, as the neighbouring units see that clock.
The constraints find the register nearest that mean in the layout and use its
clock pin as the reference (``flow/sdc/rvu_top_func.sdc`` and
``flow/sdc/rvu_top_shift.sdc``). In the block's own timing every input is
driven by a ``BUFx4_ASAP7_75t_R``, and early arrivals (hold) are taken at
0 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Ports
     - Mode
     - Clock
     - Budget
     - Notes
   * - ``ing_valid``, ``ing_data``
     - functional
     - ``clk``
     - 450 ps in
     - from the match unit's register
   * - ``res_valid``, ``res_data``
     - functional
     - ``clk``
     - 500 ps out
     - 5 fF load, straight from registers beside the pins
   * - ``ahb_*`` inputs, ``hresetn``
     - functional
     - ``hclk``
     - 900 ps in
     -
   * - ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp``
     - functional
     - ``hclk``
     - 900 ps out
     - 10 fF load
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - functional
     - ``clk``
     - 500 ps in and out
     - ``scan_en`` held at 0; 5 fF load
   * - ``scan_in[23]``, ``scan_out[23]``
     - functional
     - ``hclk``
     - 500 ps in and out
     - the chain of the fabric-clock registers
   * - ``rst_n``
     - functional
     - none
     - 1,000 ps at most
     - asynchronous, bounded from the pin without hold check
   * - every input and output
     - shift
     - ``clk`` or ``hclk``
     - 5 ns in and out
     - ``scan_en`` held at 1; 5 fF load on every output; ``rst_n`` bounded
       to 10 ns

The budgets of the partition's own ports split the top's T3-to-P1 and
P5-to-T4 cycles and are kept in ``flow/sdc/rvu_lane_func.sdc``. They concern
you only if you reuse the partition elsewhere.

Flat timing (``scripts/flat_timing.sh``) sets what the top as built uses at
the partition pins against these budgets, counted from each partition's own
mean clock arrival. :doc:`signoff_scripts` (Partition budgets) defines every
figure. The run on the final netlists and parasitics of the release 1.3 build
(commit ``6a8e9fc``) gives in functional mode:

.. Generated budget table begins: scripts/integration_tables.py, do not edit by hand.

From ``build/scripts/flat/rvu_top_func_SS.summary`` (2026-12-27 20:51) and ``build/scripts/flat/rvu_top_func_FF.summary`` (2026-12-27 20:52), written by ``scripts/flat_timing.sh``, in ps from each partition's mean clock arrival (the first two rows from the clock pin). Figures of the top that miss their budget are in bold. The partition's own side, marked shown, is judged by its sign-off in the frame of its constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 16 7 10 8 8 8 8 21

   * - Pins
     - Figure
     - Corner
     - Budget
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - Worst pin
   * -
     - mean clock arrival at the registers
     - SS
     -
     - 505.4
     - 505.5
     - 472.4
     - 483.3
     -
   * -
     - mean clock arrival at the registers
     - FF
     -
     - 306.0
     - 306.1
     - 305.2
     - 308.7
     -
   * - ``req_addr``
     - latest arrival
     - SS
     - at most 760
     - 683.4
     - 684.1
     - 714.0
     - 716.6
     - ``u_lane3/req_addr[4]``
   * - ``req_addr``
     - earliest arrival
     - FF
     - at least 50
     - 62.9
     - 68.8
     - 130.0
     - 130.6
     - ``u_lane0/req_addr[3]``
   * - ``req_op``
     - latest arrival
     - SS
     - at most 600
     - 234.8
     - 235.4
     - 387.7
     - 370.7
     - ``u_lane2/req_op[2]``
   * - ``req_op``
     - earliest arrival
     - FF
     - at least 35
     - 50.4
     - 53.7
     - 101.3
     - 119.2
     - ``u_lane0/req_op[2]``
   * - ``req_operand``
     - latest arrival
     - SS
     - at most 600
     - 221.3
     - 223.0
     - 467.1
     - 437.8
     - ``u_lane2/req_operand[3]``
   * - ``req_operand``
     - earliest arrival
     - FF
     - at least -10
     - 2.9
     - 0.7
     - 84.2
     - 87.9
     - ``u_lane1/req_operand[1]``
   * - ``req_pkt_operand``
     - latest arrival
     - SS
     - at most 600
     - 323.8
     - 271.5
     - 493.7
     - 484.0
     - ``u_lane2/req_pkt_operand[41]``
   * - ``req_pkt_operand``
     - earliest arrival
     - FF
     - at least 0
     - 17.2
     - 13.4
     - 85.2
     - 81.3
     - ``u_lane1/req_pkt_operand[25]``
   * - ``req_cond``
     - latest arrival
     - SS
     - at most 600
     - 217.8
     - 208.2
     - 402.7
     - 391.2
     - ``u_lane2/req_cond[1]``
   * - ``req_cond``
     - earliest arrival
     - FF
     - at least -5
     - 25.3
     - 6.3
     - 126.6
     - 117.5
     - ``u_lane1/req_cond[3]``
   * - ``req_valid``
     - latest arrival
     - SS
     - at most 650
     - 463.1
     - 459.8
     - 570.3
     - 607.8
     - ``u_lane3/req_valid``
   * - ``req_valid``
     - earliest arrival
     - FF
     - at least 40
     - 83.5
     - 60.8
     - 106.5
     - 138.8
     - ``u_lane1/req_valid``
   * - ``clk_en``, ``rst_n``
     - latest arrival
     - SS
     - at most 200
     - 111.8
     - 112.3
     - 125.6
     - 121.3
     - ``u_lane2/clk_en``
   * - ``clk_en``, ``rst_n``
     - earliest arrival
     - FF
     - at least -5
     - 5.4
     - 4.6
     - 3.9
     - 2.6
     - ``u_lane3/rst_n``
   * - ``scan_in``
     - latest arrival
     - SS
     - at most 600
     - not timed
     - not timed
     - not timed
     - not timed
     -
   * - ``scan_in``
     - earliest arrival
     - FF
     - at least 10
     - 26.3
     - 23.7
     - 81.0
     - 76.3
     - ``u_lane1/scan_in[0]``
   * - ``rsp_value``
     - top's need
     - SS
     - at most 600
     - 245.8
     - 231.1
     - 226.4
     - 233.8
     - ``u_lane0/rsp_value[62]``
   * - ``rsp_value``
     - partition's latest arrival, shown
     - SS
     - at most 370
     - 271.1
     - 274.5
     - 268.7
     - 269.1
     - ``u_lane1/rsp_value[58]``
   * - ``rsp_value``
     - top's hold required time
     - FF
     - at most 40
     - 22.3
     - 20.1
     - 24.1
     - 16.0
     - ``u_lane2/rsp_value[26]``
   * - ``rsp_value``
     - partition's earliest arrival, shown
     - FF
     - at least 40
     - 21.0
     - 20.7
     - 20.6
     - 20.5
     - ``u_lane3/rsp_value[44]``
   * - ``rsp_status``
     - top's need
     - SS
     - at most 600
     - 181.2
     - 183.6
     - 167.2
     - 176.1
     - ``u_lane1/rsp_status[1]``
   * - ``rsp_status``
     - top's hold required time
     - FF
     - at most 35
     - 22.6
     - 20.3
     - -21.2
     - 15.9
     - ``u_lane0/rsp_status[0]``
   * - ``rsp_valid``
     - top's need
     - SS
     - at most 600
     - 265.2
     - 269.1
     - 269.7
     - 267.4
     - ``u_lane2/rsp_valid``
   * - ``rsp_valid``
     - top's hold required time
     - FF
     - at most 25
     - -0.6
     - 0.9
     - -0.4
     - -3.2
     - ``u_lane1/rsp_valid``

.. Generated budget table ends.

Every arrival of the top meets its budget, and so does the top's side of
every response budget. The top's flow holds every request pin of every
partition to its budget from the tree stage on (``flow/budgets.tcl``,
specification, Partition boundary); the table above gives each bus's worst
pin. Flat setup into the partitions is +93.1 ps at SS, at the enable of a
first-stage clock gate (``req_op[13]_reg`` to
``u_lane3/u_p1_gate.u_icg/ENA``). The top's sign-off times the partitions
by their views and does not judge the budgets, which only the flat timing
script does (design review, row 26). Shift mode gives the same earliest
arrivals, and the scan inputs arrive within their 5,400 ps (5,319.7 ps at
most).

Resets
------

The two resets are independent, and you can assert either alone. The core
logic has synchronous resets only, because the kit's scan flops have no
asynchronous reset, so both clocks must run while their reset is asserted.
Neither reset clears the segment table, the clamp counts or the lane arrays.
The edges of each sequence are defined in :doc:`interface` (Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 48

   * - Reset
     - Source
     - Minimum length
     - Sequence
   * - ``rst_n``
     - any, asynchronous to both clocks
     - 40 ns (40 ``clk`` cycles)
     - sampled by two ``clk`` flops (``rvu_sync`` in ``rvu_core_reset``); from
       E0, the first edge at which it is sampled 0, packets at E0+2 and later
       are ignored, and the core logic and the partitions enter reset at
       E0+26, once the pipeline and a posted bridge write have drained; from
       R0, the first edge at which it is sampled 1, the core leaves reset at
       R0+2 and takes packets from R0+3
   * - ``hresetn``
     - the AHB system, released synchronously to ``hclk``
     - 4 ``hclk`` cycles (8 ns)
     - the assertion passes two ``hclk`` flops and the release acts at once,
       so the address phase at the first ``hclk`` edge with ``hresetn`` high
       is taken; the core sees the fabric reset through two ``clk`` flops and
       drops the bridge accesses in flight

The 40 ns of ``rst_n`` are the 26 cycles of the drain and 14 more, so that
the fabric side sees the core reset for at least three ``hclk`` cycles. The
four ``hclk`` cycles of ``hresetn`` are two for its own flops and two more,
so that the core sees it for at least two ``clk`` cycles. Each partition takes
a registered copy of the core reset from the top, and the top holds the
partition's ``clk_en`` high during reset.

After power-up, assert both resets with both clocks running, hold each for at
least its minimum length and release them in either order. Then write, over
AHB, every segment table entry and clamp count that traffic uses. The bridge
answers table and array transfers with ERROR while the core is in reset, and
accepts them again two to four ``hclk`` cycles after the core leaves reset.
The control and status registers answer throughout a core reset.

Power
-----

The block draws VDD and VSS from bumps on M9 and has no supply pins of its
own. Its grid is built by ``flow/pdn_top.tcl``: standard-cell rails on M1 and
M2, straps on M5 and M6 as in the partitions, M7 straps across the whole die
that land on the partitions' M6 pins, and an M8 and M9 mesh through the bump
rows and columns of each rail. The top's segment table and clamp-count macros
are fed on their M4 rails through M5 straps at a closer pitch.

.. Generated grid table begins: scripts/integration_tables.py, do not edit by hand.

``rvu_top`` (``build/rvu_top/final.odb``, 2026-12-27 20:14):

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 20 12 12

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a rail (um)
     - VDD tracks
     - VSS tracks
   * - M1
     - horizontal
     - 0.018
     - 0.540
     - 314
     - 314
   * - M2
     - horizontal
     - 0.018
     - 0.540
     - 314
     - 314
   * - M5
     - vertical
     - 0.120
     - 2.160, 5.400
     - 74
     - 74
   * - M6
     - horizontal
     - 0.288
     - 5.400
     - 32
     - 32
   * - M7
     - vertical
     - 0.544
     - 10.880
     - 30
     - 30
   * - M8
     - horizontal
     - 2.000
     - 7.143
     - 24
     - 23
   * - M9
     - vertical
     - 2.000
     - 7.143
     - 45
     - 45

``rvu_lane`` (``build/rvu_lane/final.odb``, 2026-12-27 19:05):

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 20 12 12

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a rail (um)
     - VDD tracks
     - VSS tracks
   * - M1
     - horizontal
     - 0.018
     - 0.540
     - 125
     - 125
   * - M2
     - horizontal
     - 0.018
     - 0.540
     - 125
     - 125
   * - M5
     - vertical
     - 0.120
     - 2.160, 3.240, 12.960
     - 90
     - 89
   * - M6
     - horizontal
     - 0.288
     - 5.400
     - 13
     - 13

.. Generated grid table ends.

The block expects a bump of each rail every 50 um, VDD and VSS offset by
25 um in both directions, as 25 um square pads. Place the block so that your
bump array falls on the points below, measured from its south-west corner.
The VSS bumps of the first column and the VDD bumps of the last are centred
on the west and east edges, so half of their pads lie outside the block.
Sign-off feeds each bump at every crossing of its rail's M8 and M9 straps
under its pad, and ``make top-sources`` fails when the ``[power]`` sources
of any configuration of the top (``signoff/rvu_top.toml`` and
``signoff/rvu_top_strict.toml``) are missing or differ from the grid's bumps.

.. Generated bump table begins: scripts/integration_tables.py, do not edit by hand.

From ``build/rvu_top/reports/bumps.txt`` (2026-12-27 19:07) and ``signoff/rvu_top.toml``:

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Rail
     - Bumps
     - Columns at x (um)
     - Rows at y (um)
     - Source points in sign-off
   * - VDD
     - 28
     - 7 from 25.013 to 325.013, pitch 50.000
     - 4 from 10.725 to 160.725, pitch 50.000
     - 228
   * - VSS
     - 21
     - 7 from 0.013 to 300.013, pitch 50.000
     - 3 from 35.725 to 135.725, pitch 50.000
     - 171

.. Generated bump table ends.

Power at the loads of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Standard-cell power is computed by ``scripts/power_loads.py`` from the final
netlists and SPEF of both levels with the activity of three runs of the
testbench: ``+test=idle +seed=2`` (idle), ``+test=quarter +seed=3`` (25% load)
and ``+test=workload +seed=1`` (full load), as :doc:`signoff_scripts`
describes. The figures below come from one run of ``python3
scripts/power_loads.py`` at commit 2c7250e, on the final netlists and SPEF of
the partition (2026-12-25 13:52) and the top (2026-12-25 17:57). The
specification states the limits at SS (0.63 V, 100 C), where leakage is 43% of
the idle power. The partition's figures are those of each of its four
instances.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 12 12 13 13

   * - Corner
     - Power (mW)
     - Idle
     - 25% load
     - Full load
     - Idle of full
     - 25% of full
   * - SS
     - top's own cells
     - 2.016
     - 5.754
     - 14.113
     - 14.3%
     - 40.8%
   * - SS
     - cells of a partition
     - 0.283 to 0.285
     - 2.900 to 3.079
     - 11.435 to 11.470
     - 2.5%
     - 25.4% to 26.9%
   * - SS
     - every standard cell (limits 15% and 40%)
     - 3.153
     - 17.658
     - 59.916
     - 5.3%
     - 29.5%
   * - SS
     - macros' Liberty power (estimate)
     - 6.574
     - 22.822
     - 67.467
     -
     -
   * - SS
     - cells and macros (estimate)
     - 9.727
     - 40.480
     - 127.383
     -
     -
   * - TT
     - top's own cells
     - 2.193
     - 6.819
     - 17.099
     - 12.8%
     - 39.9%
   * - TT
     - cells of a partition
     - 0.041
     - 3.309 to 3.527
     - 13.707 to 13.749
     - 0.3%
     - 24.1% to 25.7%
   * - TT
     - every standard cell (limits 15% and 40%)
     - 2.357
     - 20.422
     - 72.005
     - 3.3%
     - 28.4%
   * - TT
     - macros' Liberty power (estimate)
     - 6.574
     - 22.822
     - 67.467
     -
     -
   * - TT
     - cells and macros (estimate)
     - 8.931
     - 43.244
     - 139.472
     -
     -

The limits apply to the standard cells of the whole block, which meet them at
both corners. The top's own cells alone reach 40.8% at 25% load at SS,
because its ingress and table stages work for every packet that carries an
operation, and with a quarter of the operations spread over four lanes 3,422
of the 5,000 cycles of the window carry one. The macros' Liberty power comes
from typical-only views without characterized power, so it is an estimate
and stays out of the ratios. The cells that drive
or load a macro pin draw 7.631 mW at full load at SS (9.143 mW at TT), and
that part of the cell figures rests on the same views. Sign-off and the drop
analysis charge the 51 macros 129 mW in place of their Liberty power, 2.5 mW
for each ``fakeregfile_128x64`` and 4 mW for the ``fakeram_256x128``.

Static drop
~~~~~~~~~~~

``scripts/ir_map.py`` solves the grid of each level at 1.25 times full load at
SS (0.63 V), each macro at its charge and each cell at its Liberty power with
the ``workload`` activity of the power run above, and each partition of the
top at its 12 macro charges and the 27.583 mW of cells and macro Liberty power
of its busiest instance (57.583 mW in all). The figures below come from one
run of ``python3 scripts/ir_map.py --top-odb build/rvu_top/final.odb
--lane-odb build/rvu_lane/final.odb`` at commit 2c7250e on the final databases
of the partition (2026-12-25 13:52) and the top (2026-12-25 17:57), with that
power run's figures. Because the drops of the levels add, the 3% of the
specification is shared as 2.375% for the top and 0.625% for the partition.
The top's figure is the larger of its two solver runs, with the partitions at
their pin shapes and at the landings of the M7 straps on their pins. Every
figure is an estimate, because the macro currents are charges.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 14 34

   * - Level
     - Rail
     - Worst (mV)
     - Worst (%)
     - Share (%)
     - Where
   * - ``rvu_top``
     - VDD
     - 6.64
     - 1.054
     - 2.375
     - M7 landing on ``u_lane0``, north macro strip
   * - ``rvu_top``
     - VSS
     - 12.10
     - 1.921
     - 2.375
     - M7 landing on ``u_lane3``, south macro strip
   * - ``rvu_lane``
     - VDD
     - 2.00
     - 0.317
     - 0.625
     - clock buffer beside the ports
   * - ``rvu_lane``
     - VSS
     - 2.26
     - 0.359
     - 0.625
     - clock buffer beside the ports

The worst drops of the two levels add up to 1.371% on VDD and 2.279% on VSS,
against 3%. The script draws the map of each solver run, VDD above VSS on one
scale, in ``build/scripts/ir/ir_map_rvu_top.png``, ``ir_map_landings.png``
and ``ir_map_rvu_lane.png``.

Scan
----

In shift mode hold ``scan_en`` high and drive both clock ports with the
100 MHz shift clock. The chains use ``scan_in[23:0]`` and ``scan_out[23:0]``
on the south edge. Chains 0 to 15 pass through the partitions and chains 16
to 23 through the top's own flops. The first flop of every synchronizer is
left off the chains. Every scan flop is an SDFH, which has only an inverted
output, so a chain of odd length unloads its data inverted. The longest chain
needs 359 shift cycles (3.59 us). The spare flops are on the chains, so a
chain through a partition holds 358 or 359 flops and a chain of the top 348 to 350.

.. Generated scan table begins: scripts/integration_tables.py, do not edit by hand.

From ``build/rvu_top/reports/scan_chains.txt`` (2026-12-27 19:08):

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 12 38

   * - Chains
     - Clock
     - Flops
     - Inverted
     - Through
   * - 0, 2, 4, 6, 8, 10, 12, 14
     - clk
     - 358
     - no
     - ``u_lane<k>`` for bits 4k to 4k+3
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - clk
     - 359
     - yes
     - ``u_lane<k>`` for bits 4k to 4k+3
   * - 16
     - clk
     - 348
     - no
     - the top's own flops
   * - 17, 18, 19, 20, 21, 22
     - clk
     - 349
     - yes
     - the top's own flops
   * - 23
     - hclk
     - 352
     - no
     - the top's own flops

.. Generated scan table ends.

``scripts/scan_shift.py`` shifted every chain of both final netlists from a
random state, with random functional inputs, and found each at its listed
length and inversion (``make own`` of the clean run of ``6a8e9fc``). The chains
are stitched by ``flow/scan.tcl``, gate by gate at the top.

Spare cells
-----------

Both levels carry spare cells for a later change made in metal alone
(specification, Spare cells). Every spare instance's name begins with
``spare_`` and names its group and cell, such as ``spare_bank0_nand2_0`` or
``spare_gather3_tielo``. Each group holds three ``SDFHx1_ASAP7_75t_L`` scan
flops, an ``ICGx2_ASAP7_75t_R`` clock gate, 16 RVT gates and inverters, a
``BUFx4f``, and one TIELO and one TIEHI. The partition has 253 spare cells in
11 groups (34.5 um2) and the top 345 in 15 groups (47.0 um2).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Connection in the released layout
   * - gate inputs, flop ``D``
     - the group's TIELO
   * - flop ``CLK``
     - the leaf clock of the nearest register of the group's unit
   * - flop ``SI``, ``SE``, ``QN``
     - on a scan chain, ``SE`` from ``scan_en``
   * - clock gate ``CLK``, ``ENA``, ``SE``
     - the group's TIELO
   * - gate outputs, clock gate ``GCLK``, TIEHI output
     - open

The gates, clock gates and tie cells are marked ``dont_touch`` in the
databases. ``build/LEVEL/reports/spares.txt`` lists each group with its
place and its flops' clock, and ``make spare-cells`` checks every spare cell
of both final databases. A flop that a change takes keeps its place on its
chain. A clock gate that a change takes needs its clock connected, and flops
moved onto its output clock some 85 ps (SS) ahead of their former leaf
(design review, row 24).

Hand-off views
--------------

``make views`` writes the hand-off views of both levels from their final
databases into ``build/handoff/``, one folder for each level, and lists every
file in ``build/handoff/manifest.csv`` with its size in bytes, its SHA-256,
the commit that the tree was at and whether tracked files differed from that
commit (``dirty``). Make rewrites a view when its database, script or
constraints change, and brings a stale level up to date first. Each step logs
to ``build/logs/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files in ``build/handoff/LEVEL/``
     - Written from
   * - layout
     - ``LEVEL.gds``
     - the level's ``final.gds``
   * - abstract
     - ``LEVEL.lef``
     - ``final.odb`` by ``write_abstract_lef -bloat_occupied_layers``, with
       obstructions on every layer that the level draws on (M1 to M6 in the
       partition, M1 to M9 at the top)
   * - timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``final.odb`` and ``final.spef`` in the functional mode without
       driving cells, each corner in an OpenROAD session of its own
   * - netlist
     - ``LEVEL.v``, ``LEVEL_physical.v``
     - ``final.odb``, the first without fill cells, tap cells and supplies,
       the second with all of them (``write_verilog -include_pwr_gnd``)
   * - parasitics
     - ``LEVEL.spef``
     - the level's ``final.spef``
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the files that ``signoff/LEVEL.toml`` gives each mode, copied as they
       are

The partition's LEF and Liberty are the ones that the top was built and
signed off with (``make lane-abstract``), and the top's timing views read the
partitions by them. The top's GDS holds the partition's layout in cell
``rvu_lane``, placed four times. Before it is copied, ``flow/check_merge.py``
compares that cell with the partition's GDS and stops the target where they
differ. Duplicated shapes are ignored, because the stream reads the standard
cells from the kit and again with the partition's GDS, so the top's GDS draws
each standard cell twice, shape on shape. The top's netlists instantiate
``rvu_lane`` by name, so read the partition's netlist with them. The kit's
extraction rules hold one RC corner, so one SPEF serves SS, TT and FF. The
constraints source ``/opt/signoff/sdc.tcl`` of the sign-off installation for
their budgets from the mean clock arrival, and you need that file to read
them.

Each LEF is checked against the pin edges of `Placement and pins`_ by
``tests/floorplan/check_floorplan.tcl`` with ``LEF`` set to the file, and the
target stops on a pin off its edge. The same step checks
``tests/cases/rvu_lane_pin_north.lef``, which has ``clk_en`` on the north
edge, and stops if the check passes it. To see the merge check fail, give it
the levels the wrong way round:

.. code-block:: console

   klayout -b -r flow/check_merge.py -rd merged=build/rvu_lane/final.gds -rd partition=build/rvu_top/final.gds

To rebuild the views, run ``make views``. To write them from the final
databases in other folders without rebuilding those, run
``make -f flow/views.mk views LANE=DIR TOP=DIR``.

Known limits
------------

Both levels are signed off. One uninterrupted run of ``make signoff`` at
commit ``a1a8b96`` (run record "Release 1.4: the make signoff run") gives
``SIGNOFF PASS`` on the partition and on the top, and every own check
passes. Port skew is 26.2 ps at the top, and every partition pin is within
its 100 ps edge.

The top's clock reaches its registers 20 ps (SS) before it reaches the
partitions' registers (specification, Clock trees). If you time the block
flat, count the partitions' port budgets from their own mean arrival, as
their constraints do. Every bus then arrives within its budget (Timing at
the ports).

A posted write to a lane array that meets a fabric reset once it has entered
the pipeline is performed, as the interface document's Fabric reset rules
state. Release 1.0 performed it as a read of word 0 of lane 0 when the core
saw the fabric reset in the access's first pipeline cycle; if you integrated
that release, write again after a fabric reset any lane array word whose
posted write may have met it.

Flat timing of the whole design (``scripts/flat_timing.sh`` in the ``make
own`` run of the same build) meets setup and hold at SS and FF in both
modes, with +13.6 ps of setup and +3.3 ps of hold at the worst, and the top
within every partition budget. That hold, at FF on ``u_lane2/rsp_value[26]_reg``
to ``u_gather.g_lane[2].value[26]_reg/D`` alone (the next path +15.6 ps),
misses the project's flat hold floor of +7.6 ps (``signoff/pending``, row
``hold_slack``). The script counts the port budgets from the mean arrival at
the top's own registers, as the constraints do.

The segment table (``fakeram_256x128``) and the clamp-count and bank macros
(``fakeregfile_128x64``) come with one Liberty view, at TT (0.7 V, 25 C),
which every corner reads. The constraints derate their delays by 10% either
way at SS and FF, and the SRAM read budget of 240 ps is the typical 218 ps
with that derate. Every timing figure through a macro pin is therefore an
estimate, and so are the macros' Liberty power and every figure that adds it.

The macros have no characterized power. Sign-off and the drop analysis
charge each ``fakeregfile_128x64`` 2.5 mW and the ``fakeram_256x128`` 4 mW,
accessed every cycle whether gated or not, so every drop figure and the
partition's charge in it are estimates. The standard-cell ratios leave the
macros out, but the cells beside the macros take their pin loads and slews
from the typical-only views.

Only static drop is analysed, with each bump modelled as a 25 um square pad
of sources on M9. Only the shift of the chains is
simulated, and no capture pattern has been generated. The first flop of every
synchronizer stays off the chains. The SRAMs are not reset, so their contents
are unknown after power-up.

The figures that are estimates, by the rules above, are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Rests on
   * - macro power and the total power with macros
     - the macros' typical-only Liberty views, which carry no characterized
       power
   * - every static drop, at both levels, and the partition's charge of
       57.583 mW in the top's drop analysis
     - the charges of 2.5 mW and 4 mW a macro and the typical-only views
   * - timing through a macro pin, the SRAM read budget
     - the typical-only views with a 10% derate
   * - the power of the cells beside the macros
     - the macros' pin capacitance and output slew from the typical-only
       views
