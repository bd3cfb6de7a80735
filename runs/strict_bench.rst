Strict bounds bench
===================

The strict build (``rvu_top_strict``) gives bit 21 of a segment table entry a
function, as the interface document states under Address translation,
Strict bounds. This record covers the bench runs of
``signoff/rvu_top_strict.toml`` on the base RTL and on the RTL with
``eco/rvu_translate.patch``, both with the model and bench patches of
``eco/``. The first runs were made with the files of commit ``1356274`` and
the runs after the fix with those of commit ``2b4f3e8``. You repeat them
with:

.. code-block:: text

   make eco-sources
   signoff run signoff/rvu_top_strict.toml --only design,bench -j 2 --out build/signoff/strict_bench

For the base RTL, ``eco/rvu_translate.patch`` was moved out of ``eco/`` for
the run and put back afterwards, so that ``make eco-sources`` applied only
the model and bench patches.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Base RTL, ``1356274``
     - Base RTL, ``2b4f3e8``
     - Patched RTL, ``1356274``
     - Patched RTL, ``2b4f3e8``
   * - ``design``
     - pass, 14 of 14 items
     - pass, 14 of 14 items
     - pass, 14 of 14 items
     - pass, 14 of 14 items
   * - the 11 runs taken from ``design.json``
     - pass
     - pass
     - pass
     - pass
   * - ``test=strict,seed=13``
     - fail, 8,204 mismatches
     - fail, 8,155 mismatches
     - fail, 328 mismatches
     - pass

The sign-off command's summary of the patched RTL at ``2b4f3e8``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 24 s
   SIGNOFF PARTIAL rvu_top_strict (not signed off): 2 passed; not run: lock, coverage, mutants, ...

Seeds 1 to 20 of the strict run passed on the same build, and so did
``ahb`` and ``resets_core`` with seeds 21 to 25.

On the base RTL the strict run fails where it should. Its first mismatch is
in the first packet past the size of a segment with bit 21 set, which the
base build clamps and executes:

.. code-block:: text

   [5228.000 ns] MISMATCH lane 0 status 1, expected 3 (packet of edge 5219)

Every round of the table writes fails on the base RTL too, with 69 to 107
mismatches a round. The other eleven runs pass there with the patched model
and bench, which shows that the model keeps the base behaviour while bit 21
is 0.

Segment table write with close bubbles
--------------------------------------

At ``1356274`` every part of the strict run passed on the patched RTL except
the segment table writes whose two bubbles were close together:

.. code-block:: text

   [13489.2 ns] strict: lane 0 set and cleared, bubbles 2 cycles apart, 53 mismatches
   [14421.2 ns] strict: lane 0 set and cleared, bubbles 3 cycles apart, 30 mismatches
   [15365.2 ns] strict: lane 0 set and cleared, bubbles 4 cycles apart, 0 mismatches
   [16313.2 ns] strict: lane 0 set and cleared, bubbles 6 cycles apart, 0 mismatches

The mismatches started at the first packet after the close bubble, which the
design still judged with the old entry:

.. code-block:: text

   [13326.000 ns] MISMATCH lane 0 status 2, expected 3 (packet of edge 13317)

The cause is in the base build. With the size of the entry changed instead of
bit 21, the base RTL failed in the same way with the bubbles 2 or 3 cycles
apart and passed with them 4 to 9 cycles apart. A read of the entry
afterwards returned the new value, so the write is not lost but lands at a
later bubble. The bench took the next bubble after the first as the second,
because the interface document gave no smallest distance between them.

The interface document now states under Ordering that the second bubble is
the first bubble that comes four or more cycles after the first. The bench
patch follows that rule. A segment table write keeps its first bubble's edge,
and the bench applies the write to the model at the first bubble at least
``SEGMENT_WRITE_SPACING`` (4) cycles later. The model patch is unchanged,
since the model is untimed and the bench decides when each access is applied.
The rule applies to every run of the strict build.

The close-bubble rounds now check the rule. A round whose second bubble
comes 2 or 3 cycles after the first sends one more packet of the tenant and
then a bubble, which is the one that serves:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Round
     - Bubbles, in cycles after the first
     - Entry changes at
   * - 2 cycles apart
     - 0, 2, 4
     - 4
   * - 3 cycles apart
     - 0, 3, 5
     - 5
   * - 4 cycles apart
     - 0, 4
     - 4
   * - 6 cycles apart
     - 0, 6
     - 6

The packet between the close bubble and the one that serves must see the old
entry. With these rounds every round passes on the patched RTL, on every lane:

.. code-block:: text

   [13489.2 ns] strict: lane 0 set and cleared, bubbles 2 cycles apart, 0 mismatches
   [14421.2 ns] strict: lane 0 set and cleared, bubbles 3 cycles apart, 0 mismatches
   [15365.2 ns] strict: lane 0 set and cleared, bubbles 4 cycles apart, 0 mismatches
   [16313.2 ns] strict: lane 0 set and cleared, bubbles 6 cycles apart, 0 mismatches

Checks of the run
-----------------

Variants of the patched bench at ``2b4f3e8``, each built outside the
repository with one line changed, were run as ``test=strict,seed=13`` on the
patched RTL. Each fails, so the rounds judge the edge at which the entry
changes:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Variant of the bench
     - Result
     - Rounds that fail
   * - entry changes at the next bubble after the first
     - fail, 78 mismatches
     - 2 and 3 cycles apart (4 to 17 mismatches a round)
   * - entry changes at the first bubble 5 or more cycles after the first
     - fail, 350 mismatches
     - 2 and 4 cycles apart (34 to 53 mismatches a round)
   * - entry changes at the first bubble
     - fail, 313 mismatches
     - every round (10 to 33 mismatches a round)

The first variant is the rule that the bench followed at ``1356274``. Its
first mismatch is the packet between the close bubble and the one that
serves:

.. code-block:: text

   [13326.000 ns] MISMATCH lane 0 status 2, expected 3 (packet of edge 13317)

A model that ignores bit 21 was run on the base RTL at ``1356274`` for seeds
1 to 30. It gave only the run's 27 checks of the model itself, so the base
RTL agreed with the model in every result, clamp count and AHB read. That
check was not repeated at ``2b4f3e8``.

Coverage and mutants
--------------------

After the design description became generated (``scripts/eco_design.py``,
commit ``84d6e06``), ``signoff run signoff/rvu_top_strict.toml --only
lock,design,bench,coverage,mutants -j 2`` passed every item: lock 2, design
14, bench 16, coverage 4 and mutants 2. Seven mutants of the command's draw
survived, none in the translation logic that the patch changes:

.. code-block:: text

   survivor 7 (all): eco/rtl/rvu_ingress.sv:86: u_core_reset.core_reset stuck at 1 in 'lane_take[lane] || core_reset'
   survivor 16 (all): eco/rtl/rvu_lane_bank.sv:31: u_lane2.u_bank0.reset inverted in 'read_enable || reset'
   survivor 23 (all): eco/rtl/rvu_lane.sv:179: u_lane1.p1_addr[0] inverted (Yosys's $dff, pin Q, bit 0 of 9)
   survivor 28 (all): eco/rtl/rvu_lane.sv:135: u_lane2.u_bank0.reset stuck at 0 in 'p2_valid || reset'
   survivor 98 (control): eco/rtl/rvu_clamp_counts.sv:104: u_clamp_counts.row_write stuck at 1 in 'row_write && c2_tenant[7] == 1'(bank)'
   survivor 105 (control): eco/rtl/rvu_core_reset.sv:48: '!entering_reset' stuck at 1
   survivor 110 (control): eco/rtl/rvu_translate.sv:132: u_translate.t2_seg_fetch stuck at 1 in 't2_seg_read || t2_seg_fetch'

They are the base top's survivors of the same lines (numbered 99 and 109
there for the last but one and the last), each of which the base build's
activity bench catches (Verification, Mutant survivors). The activity bench
was not run on the strict build, so for the strict build these seven stand
without a check that fails on them. ``make ci-strict`` runs the same items
in CI.

Not run
-------

Coverage, mutants and gate-level runs of the strict build were not run, nor
any layout check. The base build's own bench has no round with close bubbles,
so the rule is checked only by the strict build's bench. The activity bench
(``make activity``) runs the base build from ``design.json`` and derives the
translation from the base rules, so it would report every lane refused by
bit 21 as a disagreement with the model. It was not run on the strict build.
