RTL freeze
==========

The RTL is frozen at commit a58ee67. The partition's whole sign-off passed every
function and logic check on it, and its timing closed at the slow and fast
corners after routing. From this commit on, an RTL change needs a reason from
a report, a review or a failing test.

Outline
-------

53% utilization of the partition's cells with scan flops (1,412 um2) and its
twelve macros (3,371 um2) at 2:1 gives a core of 134.24 x 67.23 um and a die
of 136.40 x 69.39 um. Two partitions side by side with a 5 um channel, the
west bay and the 30 um spine give the top's die. With the planned 35 um bay
that was 315.04 x 171.45 um. The bay was widened to 45 um after the top's
first routing, where the logic beside the segment table filled its rows and
neither global nor detailed routing closed there (run record "Top level to
GDS"), so the die is 325.03 x 171.45 um. The partition's outline is
unchanged.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - File
     - Change
     - Reason
   * - ``rvu_core_reset.sv``
     - One partition reset register for each partition, kept from merging
       by synthesis, in place of one register for all four
     - Flat timing on the first routed top (run record "Flat timing across
       the levels"), where the merged register missed setup at ``rst_n``
       of the two far partitions
   * - ``rvu_bridge_core.sv``
     - A fabric reset clears the held bridge request only once no bridge
       access is in the pipeline
     - The activity bench (doc/verification.rst, Clock gate and memory
       activity), where a posted lane array write cut by a fabric reset in
       its first pipeline cycle ran as a read of word 0 of lane 0

The first change moves no edge. Each copy is loaded at the edge at which the single
register was, so the reset sequence of the interface document and the
minimum reset lengths stand, and the testbench's reset tests pass on it
unchanged.

The second changes what a fabric reset does to an access already in the
pipeline, which now acts as the interface document states. The sign-off
command's function checks on the top (lock, design, bench, coverage and
mutants) and the 12 runs of ``make activity`` pass on it.

Known reasons for the next change
---------------------------------

* The forward select of the partition drives 192 mux bits from one register
  per input, which put the P4 loop at -56 ps before the last repair (run
  record "Partition to GDS and its first whole sign-off"). A copy of the
  select for each field takes that load apart.
