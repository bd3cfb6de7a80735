Spare flops through reset
=========================

Release 1.3 left the top's sign-off open on ``equiv``: the check gave
``2 of 2775 registers' next states are undecided: spare_gather3_sdfh_1,
spare_gather3_sdfh_2``, and ``signoff/pending`` blamed the limit of 1,000
conflicts that the check's ABC command line carries. This record finds the
cause on the final top database of the clean run of ``6a8e9fc`` (run record
"Release 1.3"), and the fix that release 1.4 makes in the flow.

What was read
-------------

* The check's folder of that run, ``build/signoff/rvu_top/equiv/``:
  ``points.txt`` holds two lines, ``undecided registers
  spare_gather3_sdfh_1`` and ``undecided registers spare_gather3_sdfh_2``;
  ``abc.log`` holds the ABC command line (``&r abc.aig; &st; &fraig -x -C
  1000; &sat -a -z -C 1000; &w abc.rest.aig; &put; write_cex abc.cases``)
  and no other line; ``report.json`` notes ``compared only with scan_en =
  0``.
* The final netlist ``build/rvu_top/final.v`` of that run, for the clock,
  data and scan connections of every spare flop and the loads of their
  outputs.
* The RTL of the gather unit, ``rtl/rvu_gather.sv``, for the enables of its
  gates.
* A four-state simulation of the final netlists of both levels through the
  specification's shortest reset, by the new ``scripts/spare_reset.py``
  (below), which counts the rising clock edges at every spare flop while
  ``rst_n`` is low and reads its output at the end of reset.

What the netlist and the simulation show
----------------------------------------

The three flops of group ``gather3`` take their clock from the leaf
``clknet_leaf_8_u_gather.result_clk``, a ``BUFx16f`` of the tree below the
gate ``u_gather.u_result_gate.u_icg``, whose enable is ``u_gather.t4_packet``
alone. The spare plan gave the group the clock of the unit's register
nearest its bin, ``res_data[134]_reg``:

.. code-block:: text

   gather3      gather      318.5     85.4  u_gather.result_clk (res_data\[134\]_reg), tied low
   ICGx2_ASAP7_75t_R \u_gather.u_result_gate.u_icg  (.ENA(\u_gather.t4_packet ),
   SDFHx1_ASAP7_75t_L spare_gather3_sdfh_0 (.CLK(\clknet_leaf_8_u_gather.result_clk ),

The RTL keeps that gate closed in reset on purpose:

.. code-block:: text

   // Keep the result gate closed during reset, so that res_data holds its last value.
   rvu_clock_gate u_result_gate (
     .clk         (clk),
     .enable      (t4_packet),

Every other gate that clocks a spare flop has a reset term in its enable
(``t4_take[lane] || core_reset`` for the gather lanes' gates, ``... ||
in_reset`` in the AHB slave, ``... || reset`` in the partition). The
simulation shows the difference (excerpt of its output, flop, rising clock
edges while ``rst_n`` was low, ``QN`` at the end of reset; the data input of
every spare flop is tied low, so a clocked flop reads 1):

.. code-block:: text

   spare_bridge0_sdfh_0                        2 1
   spare_bridge1_sdfh_0                       40 1
   spare_gather0_sdfh_0                       13 1
   spare_gather1_sdfh_0                       40 1
   spare_gather3_sdfh_0                        0 x
   spare_gather3_sdfh_1                        0 x
   spare_gather3_sdfh_2                        0 x
   u_lane0.spare_bank0_sdfh_0                 13 1
   not set by reset: spare_gather3_sdfh_0 (0 clock edges in reset, QN x)
   not set by reset: spare_gather3_sdfh_1 (0 clock edges in reset, QN x)
   not set by reset: spare_gather3_sdfh_2 (0 clock edges in reset, QN x)
   FAIL spare reset: 3 of 177 spare flops keep their power-up state through reset

The gather3 flops are the only spare flops of either level that no edge
reaches in reset: their state after reset is their power-up state. All 174
others are clocked 2 to 40 times and hold 1.

The outputs, in functional mode with ``scan_en`` at 0, reach only scan
inputs, each through one hold buffer:

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Flop
     - Clock (gate, edges in reset)
     - In points.txt
     - Load of ``QN``
   * - ``spare_gather3_sdfh_0``
     - result gate, 0
     - no
     - ``hold7870`` to ``spare_gather3_sdfh_2/SI``, a spare flop
   * - ``spare_gather3_sdfh_1``
     - result gate, 0
     - undecided
     - ``hold6954`` to ``res_data[165]_reg/SI``
   * - ``spare_gather3_sdfh_2``
     - result gate, 0
     - undecided
     - ``hold7819`` to ``res_data[145]_reg/SI``
   * - ``spare_gather0_sdfh_0`` (proved group)
     - ``u_gather.g_lane[2].u_gather_gate``, 13
     - no
     - ``hold7801`` to ``spare_gather0_sdfh_1/SI``

So the two undecided flops are exactly the two that reset leaves at their
power-up state and whose output reaches the scan input of a register that
the synthesized netlist also has (``res_data``). The third flop of the group,
equally unclocked, feeds only another spare flop and is not listed. No flop
that reset sets is listed, whatever its load. Nothing in the check's files
points at the conflict limit: its log holds no result line, and the run with
``patience = 16`` that the pending row cited multiplies the check's time-outs,
not the solver's effort, so it says nothing about that limit. The pending
row's cause was not shown and is withdrawn.

The cause, then, is in the flow: ``flow/spares.tcl`` gave a group the clock
of its unit's nearest register, and for ``gather3`` that is a gate which
reset leaves closed.

The fix
-------

``flow/spares.tcl`` now gives a group's flops only clocks that run during
reset: the outputs of the unit's gates whose enable holds a reset term, and
the root of a clock port where no such gate lies within reach. The gates
without a reset term are listed in ``spare_closed_gates`` of the top's
settings (the gather result gate, the segment table's gate, the bridge's
holding, held and answer gates and the clamp banks' macro gates); the
partition's gates all have one. The same change gives each group up to three
clocks of its unit, those of the unit's registers within 15 um
(``spare_clock_reach``), gated ones first (specification, Floorplan, Spare
cells; design review, row 25). No ``[[allow]]``, ``[[inserted]]`` or other
entry for spares was added to the sign-off configuration.

``make spare-cells`` now also runs ``scripts/spare_reset.py``, which holds the
rule that the fix establishes: every spare flop of both levels is clocked
during the reset sequence and ends it at the value of its tied input. It
fails on the release 1.3 build (above), and on the case
``tests/cases/rvu_top_spares_closed.v``, a spare flop behind a gate whose
enable comes from a flop that holds its own state, which ``make ci-cases``
runs beside the passing case (``FAIL spare reset: 1 of 5 spare flops keep
their power-up state through reset``).

Judging the change
~~~~~~~~~~~~~~~~~~

The change was judged at the tree stage and global routing of both levels,
at both corners, from the placed databases of the clean run of ``6a8e9fc``,
before the clean run of release 1.4, with the budget changes of design
review rows 26, 27 and 30 in the flow as well. The partition's plan gives
every bank, forwarding and ALU group the stage clocks within reach
(``p2_clk`` and ``p3_clk``, ``p3_clk`` and ``p4_clk``, ``p4_clk`` to
``p6_clk``) and never a root net; at global routing its setup read +20.9 ps
at SS (release 1.3: +23.4), hold +15.8 ps at SS and +15.0 ps at FF (+21.6,
+14.9), with 356 and 254 hold buffers at the two stages (353, 256) and no
overflow. At the top, four plans of the group clocks were built:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Plan of the group clocks (top)
     - Tree stage: hold buffers, hold at FF
     - Register arrivals at SS after the tree (spread)
     - Global routing: hold buffers (all ``hold*`` instances)
   * - release 1.3: the clock of the unit's register nearest the group
     - 684, +6.3 ps
     - 496.1 to 517.1 ps (21.0)
     - 629
   * - A: nearest clock of each domain, then the nearest others, at any
       distance, root nets alike
     - 831, +2.2 ps
     - 474.3 to 499.7 ps (25.4)
     - stopped
   * - B: as A, gates only
     - 2, +4.5 ps
     - 474.9 to 556.5 ps (81.6)
     - not read
   * - C: clocks within 15 um of the group, root nets alike
     - 777, +4.4 ps
     - 466.5 to 516.3 ps (49.8)
     - 745
   * - D: clocks within 15 um, root nets only where no gate's clock lies
       within reach (the flow)
     - 826, +1.5 ps
     - 468.3 to 538.7 ps (70.4)
     - 1,414
   * - E: one clock a group, that of the unit's register nearest the group,
       clocks that reset leaves closed passed over
     - 699, +5.7 ps
     - 477.4 to 518.4 ps (41.0)
     - 1,313

Plans A and B put flops up to 218 um from every register of their clock (a
gather group at the west end took the gates of the gather lanes' registers
at the east end), and the tree builder stretched those leaves to them. Plan
C put spare flops on the root of ``clk`` at four places where release 1.3
had none, and the root's ungated branch (``u_core_reset.drain_delay``,
``u_gather.pipe_*``, ``u_bridge_core.state``) then arrived about 20 ps
earlier than in release 1.3 at global routing (515 against 538 ps at SS for
its earliest register), with 89 more hold buffers at the ingress ports, 90
at the macro inputs and 40 at the partition responses (``scripts/hold_causes.tcl``
on both global-routing databases). Plan D, the one in the flow, keeps the
root sites of release 1.3 (``clamp1``, ``gather1`` and ``bridge1``, nine
flops) and puts the other groups' flops on the gates within reach. Its
balancing passes ended at 521.8 ps against 504.0 ps in release 1.3, and the
macro branches, balanced 40 ps ahead of the latest, followed, which puts 92
hold buffers at the macro inputs. At global routing it reads setup +6.4 ps
at SS (release 1.3: -21.5 ps on the scan outputs, which the routed repair
closes), hold +27.0 ps at SS and +11.4 ps at FF (+20.9, +14.3), no overflow,
and 1,414 hold buffers against 1,313. Plan E, which keeps release 1.3's one
clock a group and only passes over the closed gates, gives release 1.3's
tree and hold buffers (setup -40.0 ps at SS, hold +23.3 and +10.2 ps) but
leaves design review row 25 as it was; the 101 hold buffers are the cost of
giving each group the clocks of its unit's stages, and the row says so. At
global routing of plan D, with the budget constraints of the flow, the
requests keep +35.4 ps of setup at SS (``u_lane2/req_addr[4]``), +15.1 ps of
hold at FF (``u_lane3/clk_en``) and the scan inputs +22.6 ps of hold at FF
(``u_lane1/scan_in[1]``), each beyond the budget's own margin.
