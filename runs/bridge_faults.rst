Bridge faults
=============

Three faults of the fabric half of the AHB bridge (``rtl/rvu_ahb_slave.sv``)
were fixed at commit ``55e5f7e``, and the third fix was narrowed at
``98252f5``. The bench cases that show them were added
in ``827aa34`` to ``8f4e581`` and run on both RTLs, the one before the fix
(``01f9ce1``) and the fixed one, with the same bench and model. This record
gives the cause of each fault, the fix and the bench lines before and after.
Design review rows 33 to 35 hold the summary.

Writes cut by the fabric reset
------------------------------

AMBA 3 AHB-Lite lets ``hresetn`` fall at any time, and a master in reset
drives IDLE and need not hold HWDATA. The slave delays the assertion of its
reset through ``hresetn_first`` and ``hresetn_delayed``, so at the first edge
that samples ``hresetn`` 0 the fabric logic still runs. A table write whose
data phase ended at that edge loaded ``ahb_wdata`` (0) into the holding
register and flipped ``request_toggle`` there, and the core performed the
write in its next bubble, before its own copy of the fabric reset arrived.

The fix keeps the two-flop synchronizer of the assertion (design review row
12). A posted write loads the holding register as before, and its toggle
changes two edges later, through ``post_pending``, only if
``hresetn_delayed`` is 1 then. Because ``hresetn`` stays low for at least
four cycles, that flop is 1 two edges after the data phase only if
``hresetn`` was 1 at its end. The holding register reads full (and
``STATUS`` bit 1 is set) during the two edges.

Bench case in ``resets_fabric``: 16 writes, eight posted, four waiting behind
a held write and four behind a timed-out read, to clamp pairs and lane-array
high halves, with ``hresetn`` falling 0.06, 0.62, 1.06, 1.48 or 1.83 ns into
the last cycle of the data phase.

.. code-block:: text

   before  MISMATCH write cut by the fabric reset was performed: 0x0c1d0 reads 00000000, expected 669da85c
           MISMATCH write cut by the fabric reset was performed: 0x0c1e0 reads 00000000, expected bd0b8823
           BENCH FAIL 32 mismatches
   after   posted write of 0x0c1d0 cut 1.06 ns into its last cycle, reads 669da85c
           BENCH PASS

64-bit halves torn by a core reset
----------------------------------

``snapshot_valid`` and ``stage_valid`` were cleared by ``bridge_clear``,
which includes ``core_reset_seen``. After a core reset the high-half read
therefore read the array in a bubble of its own, and the high-half write wrote
bits 63:32 alone, both with OKAY. The snapshot and the stage are fabric
state and a core reset changes no array word, so both are now cleared by the
fabric reset alone.

Bench case in ``resets_core``: four field reads under a counter (0x00000170
FFFFFFED, incremented in about 60% of cycles) and four field writes, each
split by a core reset of 40 to 45 ns; in every other round a snapshot read,
a low-half read, a staged low write and a high-half write are made during
the reset and must end with ERROR and leave both as they were.

.. code-block:: text

   before  MISMATCH high half read across a core reset returned 00000171, expected the snapshot 00000170
           MISMATCH field written in halves across a core reset holds 25c32ddaf81778f0, expected 25c32dda8307ea33
   after   low half fffffff0, core reset of 40.0 ns, high half 00000170
           field reads 25c32dda8307ea33

``STATUS`` bit 1 in a core reset
--------------------------------

Bit 1 is ``request_toggle != answer_sync``. At E0+26 the core half zeroes
``answer_toggle``, one ``clk`` edge after ``core_reset`` rises, and the
fabric sees the two through separate synchronizers. When both arrive at the
same ``hclk`` edge, ``answer_sync`` is 0 in the cycle in which
``core_reset_seen`` has risen but ``request_toggle`` is not yet cleared, so
after an odd number of transfers one read returns 0x3. The answer toggle
falls after the core reset rises, so its synchronizer never shows it first.
The holding register now reads free whenever ``core_reset_seen`` is 1.

The first form of this fix, at ``55e5f7e``, took ``bridge_clear``, which
holds ``in_reset`` and so follows ``hresetn`` at once. That made a
combinational path from ``hresetn`` through ``STATUS`` bit 1 to
``ahb_rdata``, which the top's placement showed:

.. code-block:: text

   max_delay/setup group hclk
   ahb_rdata[1] (output)                1040.00 1264.16 -224.16 (VIOLATED)

The fabric reset clears both toggles and the pending write by itself, and
``ahb_rdata`` is 0 during it, so ``98252f5`` takes ``core_reset_seen``
alone; the placement then met every path (worst +13.3 ps).

Bench case in ``resets_core``: ``STATUS`` read in every ``hclk`` cycle through
16 core resets of 40 to 60 ns after one to four transfers, with E0 moved
against ``hclk``.

.. code-block:: text

   before  MISMATCH STATUS bit 1 set with nothing held in 1 reads through a core reset after 1 transfers
           (four rounds of 16 on each of 40 seeds)
   after   every round 0 reads with bit 1; BENCH PASS on the same 40 seeds

Bench and sign-off function checks
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - RTL before the fix
     - Fixed RTL
   * - ``signoff run signoff/rvu_top.toml --only lock,design,bench``
     - bench 14 of 16 items (``resets_core`` 48 mismatches,
       ``resets_fabric`` 32)
     - bench 16 of 16 (``55e5f7e`` and ``98252f5``)
   * - coverage, mutants (same command, fixed RTL only)
     -
     - 531 of 531 lines, 196 of 196 branches; 26 of 30 mutants caught,
       the same 7 survivors as before the change (``55e5f7e``); at
       ``98252f5`` the same five checks pass with the same 7 survivors
   * - ``make ci-strict``
     -
     - lock, design, bench, coverage, mutants pass
   * - ``tests/bench/activity.sh``
     -
     - 12 of 12 runs pass

The existing bench checks that cleared the snapshot and stage at a core reset
now follow the new rule; the model keeps both in a class of its own that only
the fabric reset clears. No bench check depended on the cycle at which a
posted write reaches the core, so the two edges of delay changed no other
result. Gate-level runs are left to the sign-off run of the new layout.
