Specification
=============

Zogno-RVU is the stateful register unit of one match-action stage of a
12.8 Tb/s switch. It takes one packet per cycle from the match unit at
1.0 GHz, each carrying up to four register operations (one per lane), and
returns one result per packet to the action unit ten cycles later. Each of 256
tenants owns one register array per lane, and a segment table maps each array
into its lane's shared storage. The unit is built in ASAP7 as a top level,
``rvu_top``, and one hardened partition, ``rvu_lane``, placed four times.

What the ports and registers show is defined in :doc:`interface`. This page
gives the structure, the pipeline, the clocks and the floorplan, and derives
their sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Level
     - Module
     - Instances
     - Macros
   * - top
     - ``rvu_top``
     - 1
     - one ``fakeram_256x128`` (segment table), two ``fakeregfile_128x64``
       (clamp counts)
   * - partition
     - ``rvu_lane``
     - ``u_lane0`` to ``u_lane3``
     - four banks of ``FIELDS`` ``fakeregfile_128x64``

``FIELDS`` is 3. A word of a lane array is 192 bits, three 64-bit fields,
and a lane holds 512 words in four banks of 128, each bank one macro a field.
The block holds 51 macros. The plan allowed 1 to 3 fields, and 3 came nearest
the planned size at the first synthesis (run record "First synthesis and the
choice of FIELDS").

Pipeline
--------

A packet presented in cycle 0 is registered at edge 1 and its result is
registered beside the east pins at edge 10.

.. list-table::
   :header-rows: 1
   :widths: 8 16 18 58

   * - Edge
     - Stage
     - Place
     - Work
   * - 1
     - T1 ingress
     - west bay
     - ``ing_*`` registered beside the pins; a waiting bridge request takes a
       bubble
   * - 2
     - T2 table
     - west bay
     - segment table row (the tenant) taken by the SRAM
   * - 3
     - T3 table data
     - west bay
     - table data registered beside the macro; ``clk_en`` raised for each
       lane with an operation
   * - 4
     - P1 request
     - partition ports
     - clamp, permission and base add in the top, registered at the
       partition inputs; clamp-count row read
   * - 5
     - P2 bank read
     - partition
     - bank decoded; only the addressed bank's macros read
   * - 6
     - P3 read data
     - partition centre
     - bank selected, read data registered at the execute stage; forward
       select registered one-hot
   * - 7
     - P4 execute
     - partition centre
     - forward mux, field functions and predicate into the result register R
   * - 8
     - P5 write and respond
     - partition
     - R written to its bank; response registered at the ports
   * - 9
     - T4 gather
     - spine
     - responses registered
   * - 10
     - T5 result
     - east edge
     - ``res_*`` registered beside the pins

The latency is 10 cycles against the limit of 12, which leaves two cycles for
repeater stages on the spine if the top's routing needs them. The 404-bit
ingress bus is spread over T1 to T3, whose registers are placed progressively
east.

Forwarding
~~~~~~~~~~

An operation reads its bank at edge 5 and writes it at edge 8, and a read and
a write of one row at the same edge return the old data. An operation
therefore takes its word from R, R2 or R3 when the operation one, two or three
ahead wrote it, the youngest first, and from the array at distance four and
more. The select comes from address compares in P2 and is registered one-hot
in P3, so the P4 loop is R, a four-input AND-OR mux, the 64-bit field
functions and the predicate, and back to R. This loop is the block's critical
path. The wire from the farthest bank is taken in P3, which holds only the
240 ps SRAM output, about 70 um of wire and the bank select.

The clamp counts use the same scheme in the top. A row is read in the cycle
after P1 and written one cycle later, so the packet behind reads the row on
the write edge and takes the count from the write register.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Clock
     - Period
     - Uncertainty
     - Serves
   * - ``clk``
     - 1.0 ns
     - 30 ps setup, 8 ps hold
     - the core: ingress, translation, partitions, gather, core half of the
       bridge
   * - ``hclk``
     - 2.0 ns
     - 60 ps setup, 8 ps hold
     - the AHB slave, registers and fabric half of the bridge
   * - shift
     - 10 ns
     - 60 ps setup, 8 ps hold
     - both clock ports in scan shift mode, under their own names

``clk`` and ``hclk`` are asynchronous. Every signal that crosses passes a
two-flop synchronizer (``rvu_sync``): the request and answer toggles of the
bridge, whose data is held stable while the toggle crosses, and each reset's
copy in the other domain. The crossings are bounded by a maximum delay of one
period of the faster clock and are not timed for hold. A posted write's request
toggle changes two ``hclk`` edges after its data is loaded, once the
``hresetn`` synchronizer shows that the write's data phase ended with
``hresetn`` high, so that a write cut by the fabric reset never crosses.

``clk`` enters on the west edge beside the ingress pins. The partitions'
clock pins and the top's gates hang on separate branches of it, described
below, and the top's registers are balanced to the partitions' registers
through the insertion delay that the partitions' timing views give.
``hclk`` enters on the south edge and serves only the AHB logic south of the
segment table.

Clock trees
~~~~~~~~~~~

Hold is checked at FF with the 5% early and late derates on every part of
the two clock paths that the launching and capturing registers do not
share, and with 8 ps of uncertainty. Two registers whose clock paths part
at the root of a tree of 300 ps at FF therefore need about 30 ps of data
delay between them, and a register that hands its data straight to the next
one takes a hold buffer unless its clock path is shared with the next one's
for most of its length. Both trees are built to keep the unshared part short
where registers, scan flops and macros pass data to each other directly.

In a partition the tree builder builds the tree below the root gate, with
the stage and bank gates on its second level. Each bank macro has a clock
buffer of its own on the output of its bank's gate, and the bank gates take
their clock ahead of the tree builder's delay buffers. The macros are thus
clocked about 25 ps (FF) ahead of the registers. A macro input needs 50 ps
of hold, while the address and data paths into the macros keep over 300 ps
of setup and the read path gains the same 25 ps.

At the top the partitions' clock pins hang on a trunk of their own: a root
buffer beside the clock input, repeaters every 80 um, and a tap between the
pins of each pair of facing partitions. The tree builder builds the trees
below the clock gates and the leaves of the ungated registers. The gates and
those leaves are then grouped by place, at most eight within 40 um, each
group on a hub buffer at its centre, and the hubs hang on the clock root, so
that the gates of consecutive stages in the west bay share their clock path
down to their hub. A chain of root buffers that every register path of the
top shares brings the latest register branch to 20 ps (SS) ahead of the
latest partition, whose arrival is its pin's arrival plus its view's
insertion delay. The responses into the gather registers gain those 20 ps of
hold from their setup slack of some 600 ps at SS (see Partition boundary).
The remaining
differences are balanced in steps of one BUFx4f (16 ps at SS), each clock's
branches to the latest branch of that clock. The delay that every branch of
a hub needs is put ahead of the hub, and only the rest ahead of each gate.
The gates of the segment table and the clamp counts are balanced 40 ps (SS)
ahead of the registers, for their macros' input hold. ``hclk``'s tree is
then brought to the mean arrival of ``clk`` by one chain at its root, which
every fabric path shares, so that the paths between the two domains in
shift mode see the skew between the trees and the AHB paths no unshared
delay. A leaf of the tree builder that drove gates as well as registers
keeps only its registers once the gates hang on their hubs, and can spread
wider than a sink cluster. The routed repair splits every such leaf into
clusters of 30 um, each on a BUFx12f at its centre, which holds the clock
slew under the 60 ps limit at TT.

The scan chains are cut gate by gate at placement. Once the tree is built,
each chain is stitched again leaf by leaf. It keeps its flops and its first
and last flop, so the chain lists and the partition's scan ports do not
change, and a shift link joins two leaves only where the chain moves on to
the next leaf.

The ingress, request and response registers are clocked with the others.
Their early budgets (0 ps at the ingress pins, and those of Partition
boundary at the partition's pins) count from a register near the mean
arrival, whose
clock path the timer treats as unshared with the capturing register's, so
both latencies carry the derates in full. That is 0.05 times twice the
latency at FF, about 30 ps at the top and 16 ps in a partition. With the
uncertainty and the 15 ps margin of the repair at global routing, against
about 12 ps through a pin's input buffer, a partition's request registers
would have to be clocked about 45 ps (SS) ahead of the mean, at the edge of
the 50 ps port-skew limit. At the top the ingress registers sit behind
gates whose enables come from the ingress pins within about 20 ps of a setup
miss, so their gates cannot be clocked earlier either. These registers
therefore keep a hold buffer behind most bits where the early budget lies
near 0 ps, and the count falls only with the insertion delay. The address,
opcode and valid pins of a partition, whose budgets lie 35 to 50 ps after the
mean, need none.

Clock gating
~~~~~~~~~~~~

Each partition has one root gate at its clock pin, enabled by ``clk_en`` or
reset, with ``scan_en`` on its test enable. Below it, each pipeline stage's
data registers have a gate enabled by the stage's incoming valid bit, and
each bank has gates on its read and write clocks. The top gates its ingress,
lane pipeline, gather and bridge registers in the same way. The reset is ORed
into every gate's enable and ``scan_en`` drives every test enable, so that
reset and shift reach every flop.

The top raises ``clk_en`` of a lane from a register at edge 3 and holds it so
that the root gate passes edges 4 to 9, one edge past the response of the
lane's last operation. The enable is checked at the root gate, ahead of the
partition's own tree, so its path from the top's register has one cycle less
the partition's insertion delay.

Resets
~~~~~~

Core logic uses synchronous resets, because the kit's scan flops have no
asynchronous reset. ``rst_n`` passes two ``clk`` flops, closes the ingress,
and resets the core logic 24 cycles later so that the bridge drains first.
``hresetn`` is released synchronously to ``hclk`` by the AHB system, so its
release acts at once and only its assertion passes two ``hclk`` flops. The
exact edges are given in :doc:`interface`.

Clock gate and memory activity
------------------------------

Every clock gate passes an edge only when a register behind it must load, and
every memory enable is asserted only for an access that an operation needs.
The tables below give, for each gate and enable, the edges at which it is
active. At every other edge the gate holds its clock low and the enable is 0.
In idle (no packet or bridge access in the pipeline, no address or data phase
on the bus, neither reset) no gate passes an edge and no memory enable is
asserted, so no memory clock toggles. The rules are checked at every edge by
the activity bench described in :doc:`verification`.

Core edges are numbered from the operation's edge 1: the edge at which a
packet is taken, or the bubble in which a bridge access enters. In the table,
k is the lane of an operation and w its physical word, B = w[8:7] its bank
and r = w[6:0] its row, and t is the tenant. A lane operation is executed
when its segment is open (status 1 or 2) and refused otherwise (status 3). A
bridge access to a lane array is executed as field access (code 15) on the
addressed word. Each gate is an ``rvu_clock_gate`` and each memory a
``rvu_regfile_128x64`` or ``rvu_sram_256x128``, named by its instance in
``rvu_top``.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Gate or memory enable
     - Edge
     - Active for
   * - ``u_ingress.u_packet_gate``
     - 1
     - every taken packet
   * - ``u_ingress.g_lane[k].u_lane_gate``
     - 1
     - a packet with lane k valid
   * - ``u_translate.u_table_gate``; chip enable of
       ``u_translate.u_segment_table`` at row t
     - 2
     - a packet with at least one valid lane; each bubble of a segment table
       access, with the write enable only in the second bubble of an entry
       write
   * - ``u_translate.u_t2_packet_gate``
     - 2
     - every taken packet; a segment table or clamp-count access
   * - ``u_translate.u_t3_packet_gate``
     - 3
     - every taken packet; a segment table or clamp-count access
   * - ``u_translate.g_lane[k].u_t2_lane_gate``
     - 2
     - a packet with lane k valid
   * - ``u_translate.g_lane[k].u_t3_lane_gate``
     - 3
     - a packet with lane k valid; an access to the lane k array; a segment
       table access, in every lane
   * - ``u_lane<k>.u_root_gate``
     - 4, 5
     - lane k valid, executed or refused; an access to the lane k array
   * - ``u_lane<k>.u_root_gate``
     - 6 to 9
     - lane k executed; an access to the lane k array
   * - ``u_lane<k>.u_p1_gate`` to ``u_p6_gate``
     - 4 to 9, one each
     - lane k executed; an access to the lane k array
   * - ``u_lane<k>.u_bank<B>.u_read_gate``; read enable of the ``FIELDS``
       macros of bank B at row r
     - 5
     - lane k executed on a word of bank B
   * - ``u_lane<k>.u_bank<B>.u_write_gate``; write enable, at row r with a
       full mask, of each macro whose field is written
     - 8
     - lane k executed on a word of bank B with at least one field written.
       A field is written when the predicate is true and the function table
       changes it, and by a field access write to it.
   * - ``u_clamp_counts.u_c1_gate``
     - 4
     - a packet in which a lane clamps; a clamp-count access
   * - ``u_clamp_counts.u_c2_gate``; ``u_clamp_counts.g_bank[t[7]].u_read_gate``;
       read enable of ``u_clamp_counts.u_count_bank<t[7]>`` at row t[6:0]
     - 5
     - a packet in which a lane clamps; a clamp-count access
   * - ``u_clamp_counts.u_last_gate``; ``u_clamp_counts.g_bank[t[7]].u_write_gate``;
       write enable of the same macro at row t[6:0]
     - 6
     - a packet in which a lane clamps, with the clamped lanes' quarters in
       the write mask; a clamp-count write, with the pair's quarters
   * - ``u_gather.g_lane[k].u_gather_gate``
     - 9
     - lane k executed; an access to the lane k array
   * - ``u_gather.u_result_gate``
     - 10
     - every taken packet
   * - ``u_bridge_core.u_held_gate``
     - before 1
     - the edge at which the core captures a bridge request
   * - ``u_bridge_core.u_merge_gate``
     - 4
     - the first bubble of a segment table entry write
   * - ``u_bridge_core.u_answer_gate``
     - 4, 6, 10
     - the answer of a segment table access, a clamp-count access and a lane
       array access

A refused lane opens the root gate of its partition for edges 4 and 5 only and
reaches no partition register. A packet without a valid lane reads no memory.

The fabric gates follow the AHB transfers of the slave, at ``hclk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Gate of ``u_ahb_slave``
     - Active at
   * - ``u_transfer_gate``
     - every address phase
   * - ``u_wait_gate``
     - every address phase, and each edge that ends a cycle in which a table
       or array transfer waits (``ahb_readyout`` 0, ``ahb_resp`` 0)
   * - ``u_limit_gate``, ``u_scratch_gate``
     - the edge that ends a write of ``WAIT_LIMIT`` or ``SCRATCH``
   * - ``u_timeouts_gate``
     - the edge that ends a write of ``TIMEOUTS``; the edge at which
       ``WAIT_LIMIT`` ends a table or array transfer with ERROR
   * - ``u_holding_gate``
     - the edge that ends a posted table or array write; the edge at which a
       waiting read is passed to the core
   * - ``u_snapshot_gate``
     - the edge at which the answer of a low-half array read is taken
   * - ``u_stage_field_gate``
     - the address phase of a low-half array write
   * - ``u_stage_data_gate``
     - the edge that ends a low-half array write
   * - ``u_read_data_gate``
     - the address phase of a read of an unmapped address or of a high half
       held in the snapshot; the edge at which the answer of a table or array
       read is taken

During a reset every gate whose enable takes the reset passes every edge, so
that the reset reaches every flop, and no memory enable is asserted.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Reset
     - Gates that pass every edge
   * - core, at edges E0+27 to R0+2 (:doc:`interface`, Core reset)
     - every core gate of the top except ``u_translate.u_table_gate``, the
       clamp-count read and write gates and ``u_gather.u_result_gate``,
       which stay closed; every gate of the four partitions
   * - fabric, at the ``hclk`` edges from the third that samples
       ``hresetn`` 0 to the last
     - every gate of ``u_ahb_slave``
   * - core reset seen by the fabric, through its two-flop synchronizer
     - ``u_ahb_slave.u_holding_gate``
   * - fabric reset seen by the core, through its two-flop synchronizer
     - ``u_bridge_core.u_answer_gate``, and ``u_bridge_core.u_held_gate``
       once no bridge access is in the pipeline

Floorplan
---------

.. code-block:: text

             +-------+------------------------+--+------------------------+
    north    | CNT   |  u_lane0  R0           |  |  u_lane2  R0           |
             | CNT   |  macro row, far edge   |  |  macro row, far edge   |
             |       |  ports on south edge   |  |  ports on south edge   |
    ing_* -> | SEG   +============ spine: lane pipes, gather ==============+ -> res_*
    clk      | SEG   |  ports on north edge   |  |  ports on north edge   |
             |       |  u_lane1  MX           |  |  u_lane3  MX           |
             | AHB   |  macro row, far edge   |  |  macro row, far edge   |
             +-------+------------------------+--+------------------------+
    south      ahb_*, hclk, hresetn, scan_*

A partition is a rectangle of about 2:1 with every port on the long edge that
faces the spine, ``clk`` and ``clk_en`` at its middle. Its twelve macros
(8.36 x 33.6 um each, 3,371 um2 together) stand in one row along the far edge.
The macros alternate MY and R0, so that each pair faces across a pin channel
that holds the address and write-data drivers of the pair and the hold
buffers that the macro pins need. The execute stage sits in the middle of the logic band
between the banks and the ports, which equalizes the distance to the farthest
bank.

The top's west bay holds the segment table SRAM (16.72 x 84 um) centred on
the spine with its pins facing east, the two clamp-count macros north of it,
and the AHB logic south of it. The spine runs between the two rows of
partitions and holds the lane pipelines and the gather registers. Channels
between partitions are 5 um.

The partition outline is fixed by 53% utilization of its cells with scan
flops and its macros, which gives 136.40 x 69.39 um. The top's die follows
from two partitions side by side with a 5 um channel, the 45 um west bay and
the 30 um spine, which gives 325 x 171 um.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells on their base layers, so that a later
functional change can be made in metal alone. They are inserted after global
placement and before the scan chains and the tree (``flow/spares.tcl``), in
groups placed beside the logic that such a change is most likely to touch.
Every group holds the same mix, taken from the cells that this logic is
mapped to:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_L``
     - 3
     - the design's scan flop
   * - ``ICGx2_ASAP7_75t_R``
     - 1
     - the design's clock gate
   * - ``NAND2x1``, ``NOR2x1``
     - 3, 2
     - RVT, like most of the logic
   * - ``AOI21x1``, ``OAI21x1``, ``AO22x1``
     - 2, 2, 2
     - RVT, the mapper's common complex gates
   * - ``XOR2x2``, ``AND2x2``
     - 1, 1
     - RVT, compare and mask logic
   * - ``INVx1``, ``INVx2``, ``BUFx4f``
     - 2, 1, 1
     - RVT, polarity and a repeater
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - the group's constants

A group takes 3.13 um2. The partition has 11 groups (34.5 um2) and the top
15 (47.0 um2), about 2% of each level's standard-cell area in release 1.2
(1,731 and 2,334 um2).

The groups are placed by query on register names. Each unit's registers are
split by place into the unit's number of groups, and each group goes to the
nearest 4.32 um bin near the centre of its cluster that it leaves no more
than 75% full (90% at the top, whose rows are fuller):

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 18 18

   * - Level
     - Unit (registers)
     - Groups
     - Reach, largest
     - Reach, mean
   * - partition
     - bank control (``u_bank*``, ``p2_bank_select``, ``p2_addr``, ``p3_addr``)
     - 3
     - 46.7 um
     - 14.1 um
   * - partition
     - forwarding select (``p3_forward_select``, ``p3_old_select``,
       ``p3_new_select``, ``u_execute.r_new_select``)
     - 2
     - 10.3 um
     - 5.8 um
   * - partition
     - ALUs (``u_execute.g_field*``, ``r_word``, ``u_execute.r2_word``,
       ``u_execute.r3_word``)
     - 6
     - 16.4 um
     - 7.7 um
   * - top
     - ingress decode (``u_ingress``)
     - 3
     - 14.8 um
     - 6.7 um
   * - top
     - translation (``u_translate``, ``t1_*``, ``t3_*``)
     - 4
     - 20.3 um
     - 7.5 um
   * - top
     - clamp counts (``u_clamp_counts``)
     - 2
     - 29.4 um
     - 13.3 um
   * - top
     - gather (``u_gather``, ``res_data``)
     - 4
     - 53.4 um
     - 16.2 um
   * - top
     - AHB bridge (``u_ahb_slave``, ``u_bridge_core``)
     - 2
     - 16.5 um
     - 8.8 um

The reach is the distance from a register of the unit to the nearest group,
which holds flops and gates alike, on the placed database of the release 1.3
build. The tree stage then moves the clock gates, and the partition's bank
gates go beside the macros, up to 59 um from the nearest group (design
review, row 23). A connection of that length on M2 and M3
(0.0323 kohm/um and 0.1733 fF/um in the platform's estimate), driven by a
unit-size gate into one input, adds about 1.2 ps a micron at SS: 20 ps at
16 um, 59 ps at the partition's farthest bank register (47 um) and 69 ps at
the top's farthest gather register (53 um). The
figures of each build are in its ``reports/spares.txt``.

Every input of a spare gate, the flops' data inputs and the clock gate's
clock, enable and test enable are tied to the group's TIELO. The TIEHI's output and
every spare output stay open. The gates, the clock gate and the tie cells are
set ``dont_touch``, which the database keeps, so repair and resizing pass them
by. The clock gate takes the mark after the tree, since the tree builder
reconnects the clock pins of gates. The flops are not, because the tree
builder stops on a ``dont_touch`` sink. With a tied data input their only
timed path is the scan link from their output, which repair may buffer like
any other.

The three flops of a group take up to three clocks of their unit, so that a
change finds flops on the stages that it is likely to touch. Before the tree
is built, each flop's clock input joins the clock net of one of the unit's
registers within 15 um of the group (``spare_clock_reach``), so that the
tree builder hangs it on a leaf beside that register: first the nearest such
clock of each clock domain that the unit has, then the nearest ones not yet
taken, and with fewer clocks than flops the list repeats. Where no clock of
the unit lies within reach, the nearest one serves all three flops. A bank
group of the partition thus takes ``p2_clk`` and ``p3_clk``, an ALU group
``p4_clk``, ``p5_clk`` and ``p6_clk``, and at the top the AHB bridge's
group beside the AHB slave takes the root of the fabric clock ``hclk`` and
two of the slave's gates, while its group beside the bridge core takes the
core clock ``clk`` (the slave's nearest register lies 35 um from it). Each
build's ``reports/spares.txt`` lists every group's clocks. Flops on clocks
whose nearest register lay up to 218 um from their group, on a trial build,
spread the top's register arrivals after the tree from 21 to 82 ps at SS.

Only clocks that run during reset serve: the root of a clock port, and the
output of every gate whose enable holds a reset term. The gates whose enable
has none, at the top the gather result gate (``u_gather.u_result_gate``,
which reset keeps closed so that ``res_data`` holds its last value), the
segment table's gate, the bridge's holding, held and answer gates and the
clamp banks' macro gates, are listed in ``spare_closed_gates`` of the level's
settings and passed over. A spare flop is then set by the reset sequence to
the value of its tied data input, like the registers of its stage, and the
sign-off equivalence check matches it to a constant. A flop behind a gate
that reset leaves closed keeps its power-up state: in release 1.3 the check
left undecided the two such flops whose outputs reach the scan input of a
register that the synthesized netlist also has (design review, row 31). ``make spare-cells`` simulates the final
netlists of both levels in four states through the specification's shortest
reset and fails if a spare flop is not clocked or is left unknown. A change
that needs a flop behind such a gate moves the flop's clock pin in metal to
a leaf of that gate, and must then show that nothing compared sees the flop
before its first load.

The tree builder balances each spare flop with the registers of its leaf, so
a metal-only change finds a flop already on a balanced clock behind the gate
of the stage that it serves. The spare clock gate's clock input is tied low like
its other inputs. Clocked from its unit's nearest gate's clock, the eleven
spare gates of the partition added 31 hold buffers at the tree stage, since
they load the root, and the top's 15 added 162, since they regroup the hubs.
A change that needs a newly gated stage connects the gate's clock to the
clock net of the stage's parent gate, its enable to the new logic, and moves
spare flops onto its output. Without a tree below that gate, those flops
then clock some 85 ps (SS) and 45 ps (FF) ahead of their former leaf, so the
change must time them and give their scan link hold delay (design review,
row 24).

The spare flops cost clock power while their clock passes edges, one SDFHx1
clock pin each (33 in the partition, 45 at the top): those behind a gate
only while it is open, and the nine at the top on the root of ``clk``
(groups ``clamp1``, ``gather1`` and ``bridge1``, with no gate of their unit
within reach) on every edge. The
gated-flop share leaves them out (:doc:`signoff_scripts`), since they gate
nothing.

The spare flops are stitched into the scan chains with the other flops, in
their gate's chain segment. A change that uses one then gets a flop that
already shifts and is observed, with no change to the chains, their order
or the test program's shift length. Each chain grows by the spare flops of
its segments.

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and have a grid on M1, M2, M5 and M6
with supply pins on M6. The top routes on M1 to M7. Its M7 straps land on the
partitions' M6 pins, and an M8 and M9 mesh is fed from bumps on a 50 um pitch
for each rail, VDD and VSS offset by 25 um in both directions. The macro rows
of the partitions form two strips along the north and south edges, so the
bump origin puts a row of each rail over each strip.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Budget
     - Figure
     - Derivation
   * - P4 loop
     - about 800 ps
     - 1000 ps less 30 ps uncertainty, about 100 ps clock-to-output of a
       scan flop, setup, and 5% OCV on the path and unshared clock branches
   * - SRAM read
     - 240 ps
     - 218 ps typical-only clock-to-output with a 10% derate
   * - Ingress
     - 520 ps
     - 1000 - 450 - 30 ps from pin to T1
   * - Results
     - 470 ps
     - 1000 - 500 - 30 ps from T5 to pin, so T5 sits beside the pins
   * - AHB
     - 1040 ps
     - 2000 - 900 - 60 ps from pin to register and from register to pin
   * - Static IR
     - 1.9% top, 0.5% partition
     - 3% at 1.25 times full load is 2.4% at full load, shared between the
       levels because their drops add
   * - Idle, 25% load
     - 15% and 40%
     - of full-load standard-cell power
   * - SLVT
     - 32%
     - of cells

Partition port budgets split the top's T3-to-P1 and P5-to-T4 cycles and are
given in the partition's constraints.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every budget at a partition pin counts from the mean clock arrival at the
partition's own registers, which the top's tree balances 20 ps (SS) after the
arrival at its own registers. Each bus takes the latest and the earliest
arrival that the top as built gives it, measured flat on the final databases
of release 1.2 (the top's worst over the four partitions), with at least
30 ps of margin on the latest and 10 ps on the earliest. The latest budgets
are rounded up to 10 ps, and a bus with more than that margin keeps its
release 1.2 budget, and the earliest are rounded down to 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Pins
     - Top, latest (SS)
     - Latest budget
     - Top, earliest (FF)
     - Earliest budget
     - Driven from
   * - ``req_addr``
     - 723.5 ps
     - 760 ps
     - 63.0 ps
     - 50 ps
     - T3 base add, across the spine
   * - ``req_op``
     - 403.6 ps
     - 600 ps
     - 45.4 ps
     - 35 ps
     - T3 registers
   * - ``req_operand``
     - 453.1 ps
     - 600 ps
     - 2.1 ps
     - -10 ps
     - T3 registers
   * - ``req_pkt_operand``
     - 401.2 ps
     - 600 ps
     - 11.4 ps
     - 0 ps
     - T3 registers
   * - ``req_cond``
     - 407.9 ps
     - 600 ps
     - 9.8 ps
     - -5 ps
     - T3 registers
   * - ``req_valid``
     - 618.6 ps
     - 650 ps
     - 52.2 ps
     - 40 ps
     - the top's request logic
   * - ``rst_n``, ``clk_en``
     - 163.6 ps
     - 200 ps
     - 5.7 ps
     - -5 ps
     - the partition's own reset and enable registers
   * - ``scan_in``
     - not timed in functional mode, 5,326.3 ps in shift mode
     - 600 ps, 5,400 ps in shift mode
     - 22.1 ps
     - 10 ps
     - the top's scan input ports

The partition's latest budget leaves it the rest of the cycle less 30 ps of
uncertainty, counted from its reference register's late arrival, which lies
some 24 ps (SS) after the mean. The translated address therefore has about
130 ps from pin to its P1 register, whose clock may run some 37 ps before the
mean, and it needs no hold delay there, since it arrives at least 50 ps after
the mean at FF. ``req_valid`` enables the P1 gate, whose clock runs some
146 ps (SS) ahead of the mean, and its 650 ps leave that gate about 28 ps of
setup slack in release 1.2's partition. The earliest budgets of the operands and the condition lie before the
mean arrival, because the top's tree may clock a driving register ahead of
the partition's registers by more than its clock-to-output. The address,
opcode and valid paths pass the top's translation and request logic and
arrive well after it, so the partition needs no hold delay behind those
pins.

The responses leave P5 registers beside the pins. The top takes 600 ps of
the P5-to-T4 cycle, needs at most 262.7 ps of it and leaves the partition
370 ps, of which it uses at most 235.5 ps (SS). At FF the gather registers'
clock runs late of the partition's mean, and with the derates their hold
requires each bus to arrive no earlier than the figures below, which the
partition meets by hold delay behind its P5 registers.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pins
     - Top, hold requirement (FF)
     - Earliest arrival budget
     - Minimum output delay
   * - ``rsp_value``
     - 29.6 ps
     - 40 ps
     - -32 ps
   * - ``rsp_status``
     - 24.3 ps
     - 35 ps
     - -27 ps
   * - ``rsp_valid``
     - 14.1 ps
     - 25 ps
     - -17 ps

The earliest arrival budget of a response is its minimum output delay taken
from the 8 ps hold uncertainty. The partition's sign-off judges its own side
of every budget, in the frame of its constraints, whose reference register
takes the derates on its clock path. The flat timing script measures the top
against every budget of this section from the mean arrival on each build and
fails on a miss, and prints the partition's side for comparison, which reads
some 28 ps earlier there at FF (design review, row 21). The figures of the
build that a release comes from are given in :doc:`integration`.

The top's flow holds its request paths to these budgets. The top times each
partition through its view, whose setup and hold checks come from the
partition's own paths behind each pin, so a request can take more than its
budget while the view's check still passes: in the first clean run of
release 1.3 (commit ``e2627ad``) the address reached ``u_lane3`` 837.4 ps
after the partition's mean clock arrival, with +26.4 ps of setup slack
through the view. From the tree stage on, ``flow/budgets.tcl`` puts a
maximum and a minimum output delay on every request pin of every partition,
referred to the partition's clock pin, so that the top's repairs take the
partition's mean clock arrival plus the pin's budget as the required time.
That mean is the arrival at the clock pin, midway between early and late,
plus the partition's mean register latency from its clock pin. The
partition's timing view of each corner writes that latency beside its Liberty
file for transitions of 0 to 80 ps at the clock pin (``rvu_lane_SS.latency``:
246.1 ps with an ideal edge and 254.8 ps at 30 ps at SS, 152.2 and 156.9 ps
at FF, for the partition of release 1.3), and the top takes it at the late
rising transition that its own tree gives each partition's clock pin at SS
and the early one at FF (design review, row 26). OpenSTA takes the reference
pin's late arrival for setup and its early one for hold, and applies the
top's clock uncertainty, which the delays take from ``rvu_top_func.sdc``;
``make budget-constraints`` fails if it differs from the partition's (row
30). The setup side keeps 10 ps inside the budget (``budget_margin``), for
the wires that change after the last repair. The repairs add their own
setup margin on these endpoints as on every other, so the tree stage and
global routing work each request to 50 ps inside its budget (40 ps
``setup_margin``) and the routed repair's SLVT swaps take the requests
within 30 ps of it (20 ps ``eco_setup_margin``, row 28). The hold side takes
the margins of the hold repairs. The scan inputs take the hold side alone,
for their earliest budget, since functional mode cuts setup from them (row
27); the clock and ``scan_en`` (held by case analysis) take none. These delays
bind in the flow only: sign-off still times the partitions by their views,
and the flat timing script judges the budgets.

Every data input of a partition switches within 15 to 100 ps. The views are
characterized at 100 ps (SS and TT) and 15 ps (FF) and carry a 100 ps
transition limit on each data input, so the top's repair and sign-off hold
every net into a partition pin to that edge. The top buffers the long spine
nets at placement to meet it. The partition's own sign-off drives each pin
from a BUFx4, as the top's buffers do.

Scan inputs are timed at the core clock in functional mode only because
OpenSTA does not apply the SI checks' Liberty condition on SE under the case
analysis on ``scan_en``. No scan flop can select SI while ``scan_en`` is held
at 0, so the top's functional constraints cut setup from ``scan_in`` and keep
its hold.

``rst_n`` and ``clk_en`` reach the enable of the partition's root clock gate,
which is clocked ahead of the partition's tree, so the top's 200 ps leaves the
gate the insertion delay and the rest of the cycle. One register could not
cross 300 um of spine within that budget, so the top keeps a reset register
and an enable register for each partition and places both beside the
partition's pins. Both copies take the same edges as one register did, so the
reset lengths of :doc:`interface` still hold.
