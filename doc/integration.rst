Integration
===========

This page is for you if you place ``rvu_top`` in a pipe of the switch. The
block is a hard macro with its own power grid up to M9, fed from bumps. Its
behaviour at the ports is defined in :doc:`interface`.

Placement and pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Edge
     - Layer
     - Ports
   * - west
     - M4 to M6
     - ``ing_valid``, ``ing_data``, ``clk``, ``rst_n``, beside the match unit
   * - east
     - M4
     - ``res_valid``, ``res_data``, beside the action unit
   * - south
     - M5
     - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``

The die is 325.03 x 171.45 um. Signals route up to M7 inside the block, and
M8 and M9 carry power over its whole area. Keep your own routing off M8 and M9
over the block.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Interface
     - Budget
     - Meaning
   * - ``ing_*``
     - 450 ps
     - input delay after ``clk``; the match unit drives from a register with
       a buffer of at most BUFx4 strength
   * - ``res_*``
     - 500 ps
     - output delay; 5 fF load; ``res_*`` come straight from registers
       beside the pins
   * - ``ahb_*``, ``hresetn``
     - 900 ps
     - input and output delay after ``hclk``; 10 fF load
   * - shift mode
     - 5 ns
     - input and output delay at the 100 MHz shift clock on both clock ports

``clk`` and ``hclk`` are asynchronous. Drive ``rst_n`` from any source;
it is synchronized inside. ``hresetn`` must be released synchronously to
``hclk``, as the AHB system does.

Reset sequence
--------------

Hold ``rst_n`` low for at least 40 ns and ``hresetn`` for at least four
``hclk`` cycles. After power-up, write every segment table entry and clamp
count that traffic uses, because reset leaves the SRAMs as they are. Packets
are taken from the third ``clk`` edge after ``rst_n`` is sampled high.

Scan
----

In shift mode hold ``scan_en`` high and drive both clock ports with the
shift clock. The chains use ``scan_in[23:0]`` and ``scan_out[23:0]``: bits
4k+3 to 4k pass through partition ``u_lane<k>`` and bits 23 to 16 through the
top's own flops.

Power
-----

The block draws from VDD and VSS on M9. Its grid expects a bump of each rail
every 50 um, VDD and VSS offset by 25 um in both directions, with a row of
each over the north and south edges, where the partitions' macro rows lie.
The macros have no characterized power, so the block's power and IR figures
charge each ``fakeregfile_128x64`` 2.5 mW and the ``fakeram_256x128`` 4 mW as
accessed every cycle, and they are estimates.

Views
-----

The hand-off views of each level (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC) are built by the flow from the routed databases. The
partition's views are also what the top integrates.
