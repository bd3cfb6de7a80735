Strict bounds bench
===================

The strict build (``rvu_top_strict``) gives bit 21 of a segment table entry a
function, as the interface document states under Address translation,
Strict bounds. This record covers the first bench runs of
``signoff/rvu_top_strict.toml`` on the base RTL and on the RTL with
``eco/rvu_translate.patch``, both with the model and bench patches of
``eco/``. You repeat them with:

.. code-block:: text

   make eco-sources
   signoff run signoff/rvu_top_strict.toml --only design,bench -j 2 --out build/signoff/strict_bench

For the base RTL, ``eco/rvu_translate.patch`` was moved out of ``eco/`` for
the run, so that ``make eco-sources`` applied only the model and bench
patches.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Base RTL
     - Patched RTL
   * - ``design``
     - pass, 14 of 14 items
     - pass, 14 of 14 items
   * - the 11 runs taken from ``design.json``
     - pass
     - pass
   * - ``test=strict,seed=13``
     - fail, 8,204 mismatches
     - fail, 328 mismatches

On the base RTL the strict run fails where it should. Its first mismatch is
in the first packet past the size of a segment with bit 21 set, which the
base build clamps and executes:

.. code-block:: text

   [5228.000 ns] MISMATCH lane 0 status 1, expected 3 (packet of edge 5219)

The other eleven runs pass on the base RTL with the patched model and bench,
which shows that the model keeps the base behaviour while bit 21 is 0.

On the patched RTL every part of the strict run passes except the segment
table writes whose two bubbles are close together:

.. code-block:: text

   [13489.2 ns] strict: lane 0 set and cleared, bubbles 2 cycles apart, 53 mismatches
   [14421.2 ns] strict: lane 0 set and cleared, bubbles 3 cycles apart, 30 mismatches
   [15365.2 ns] strict: lane 0 set and cleared, bubbles 4 cycles apart, 0 mismatches
   [16313.2 ns] strict: lane 0 set and cleared, bubbles 6 cycles apart, 0 mismatches

Seeds 1 to 20 of the strict run gave the same pattern on every lane: no
mismatch before that part, every round with the bubbles 2 or 3 cycles apart
failing, and none with them 4 or 6 cycles apart.

Segment table write with close bubbles
--------------------------------------

The mismatches start at the first packet after the second bubble. The design
still judges it with the old entry, and so do the packets that follow until
traffic stops:

.. code-block:: text

   [13326.000 ns] MISMATCH lane 0 status 2, expected 3 (packet of edge 13317)

The cause is in the base build. A variant of the run that changes the size
of the entry (16 to 12) instead of bit 21, on the base RTL with a model that
ignores bit 21, failed in the same way: with the bubbles 2 or 3 cycles apart
the 12 packets after the second bubble were executed at their unclamped
words, and the clamp count read back 0 where 12 were due. With the bubbles 4
to 9 cycles apart it passed. A read of the entry afterwards returned the new
value, so the write is not lost but lands at a later bubble. The base build's
own runs write segment entries either in a quiet core, where no packet
follows the bubbles, or under traffic with the bubbles about eight cycles
apart, so none of them sees it.

The interface document says under Ordering that packets after the second
bubble see the new entry, and it gives no smallest distance between the two
bubbles. The model takes the next bubble after the first as the second. The
run therefore fails until either the design writes the entry in that bubble,
or the specification states the smallest distance and the model follows it.
The pending list is locked and takes only ``tool:`` rows, so the miss is not
listed in ``signoff/pending``.

Checks of the run
-----------------

Two variants of the patched sources, built outside the repository, show
what the strict run can see:

* With a model that ignores bit 21, the strict run on the base RTL gives only
  the run's 27 checks of the model itself, for seeds 1 to 30. The base RTL
  agrees with the model in every result, clamp count and AHB read, so every
  other mismatch on the base RTL comes from bit 21.
* With a bench that applies a segment table write at its first bubble, the
  strict run on the patched RTL fails in every round of the table writes,
  with the bubbles 4 and 6 cycles apart too (15 to 29 mismatches a round). The packets between the two bubbles are therefore judged.

Not run
-------

Coverage, mutants and gate-level runs of the strict build were not run, nor
any layout check. The activity bench (``make activity``) runs the base build
from ``design.json`` and derives the translation from the base rules, so it
would report every lane refused by bit 21 as a disagreement with the model.
It was not run on the strict build.
