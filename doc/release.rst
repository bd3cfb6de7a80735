Release 1.2
===========

Release 1.2 of Zogno-RVU is commit ``5ce437a`` of the main branch. Its
databases come from one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit ``dde2f1c``, which
rebuilt both levels, signed each off, and ran ``make own`` and ``make views``
in 146 min 44 s. The one commit after it, ``5ce437a``, changes only
documents, run records, pictures, ``runs/signoff.csv``, ``signoff/pending`` and the
integration notes' generated tables. The release bars of the sign-off command
were applied to each level with ``signoff run signoff/LEVEL.toml --release``.
The run record "Hold buffers at their cause" gives the details, and also a
first build of release 1.2 that was continued at its routed repair and is
not released.

Later commits on main are not part of the release. The first of them makes
the routed repair run in two rounds, the second from an extraction of the
first, which was measured only as a continuation of the release's build
(run record, "A second round of the routed repair").

Release 1.2 builds the clock trees and scan chains of both levels anew
(specification, Clock trees), so that far fewer paths need hold buffers.
The RTL did not change.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - ``signoff run --release``
     - Open
   * - ``rvu_lane``
     - ``SIGNOFF PASS``, 29 checks
     - nothing
   * - ``rvu_top``
     - ``SIGNOFF PASS``, 30 checks
     - nothing

Both levels are signed off, and every own script of ``make own`` passes on
the same databases. Two of the project's own rows stand in
``signoff/pending``: ``hold_buffers``, since the target of one hold buffer
for every four flops is not met, and ``hold_slack``, since the top's hold at
FF lies 0.4 ps under release 1.1's.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition 1.1
     - Partition 1.2
     - Top 1.1
     - Top 1.2
   * - Hold buffers
     - 1,234
     - 508
     - 2,552
     - 1,363
   * - Setup at SS, hold at FF (ps, sign-off)
     - +6.7, +9.9
     - +25.5, +11.0
     - +19.5, +7.0
     - +23.2, +6.6

The run record gives the power, area, clock-tree and insertion figures of
both releases.

Figures against the targets
---------------------------

The README's table gives every target with its measured figure, the run that
measured it and the commit of that run. The power and drop figures rest on
macros with typical-only views and no characterized power, so they are
estimates.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/handoff/`` from
the final databases, with ``manifest.csv`` listing each file, its size, its
SHA-256 and the commit it was built from. The integration notes give the list
of views and how to read them. Nothing generated is committed, so you rebuild
the views with ``make signoff`` (about two and a half hours on 8 threads), or with
``make lane top views`` when the sign-off itself is not wanted.

Known limits
------------

* The SRAM views (fakeram and fakeregfile) are typical-only, so every path
  through a macro is timed with a 10% derate either way, and the macros' power
  is an estimate of each accessed every cycle.
* The top holds 1,363 hold buffers for 2,753 flops and each partition
  508 for 1,401. The request and ingress pins take one a bit, and the
  partition's P1 to P3 stages most of the rest (run record "Hold buffers at
  their cause").
* The top's registers are clocked 20 ps (SS) ahead of the partitions'. The
  earliest requests reached a partition some 7 ps before its 0 ps early
  budget in the trial of design review row 20, which its own hold buffers
  cover.
* The top's hold slack at FF is +6.6 ps, 0.4 ps under release 1.1's +7.0 ps
  (``signoff/pending``, row ``hold_slack``).
* A rebuild gives a database of its own: the tree stage's mirroring pass
  is not repeatable in the installed OpenROAD, so hold-buffer counts and
  slacks of a rebuild differ by some tens of buffers and a few ps.
* The routed repair's detailed route runs over the whole top.

Release 1.1 was taken from the clean run of commit ``e52dc78`` with 2,552
hold buffers at the top and 1,234 in each partition. Release 1.0 was taken
from the clean build of commit ``b27c2fc``.
