Release 1.1
===========

Release 1.1 of Zogno-RVU is the main branch at the commit that adds this
file. Its databases come from one ``make signoff`` from a clean clone of
commit ``e52dc78``, which the run record "Sign-off from one clean run" gives;
the later commits change only documents, run records and a report script
(``make hold-causes``). The release bars of the sign-off command were applied
to each level with ``signoff run signoff/LEVEL.toml --release``.

Release 1.0 was taken from the clean build of commit ``b27c2fc`` with two
items open: the top's clock slew at TT (72.4 ps at two clock pins) and a
posted lane array write lost to a fabric reset. Release 1.1 closes both, with
the changes to the tree's balancing and to ``rvu_bridge_core`` that the run
record describes.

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
the same databases.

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
the views with ``make signoff`` (about two hours on 8 threads), or with
``make lane top views`` when the sign-off itself is not wanted.

Known limits
------------

* The SRAM views (fakeram and fakeregfile) are typical-only, so every path
  through a macro is timed with a 10% derate either way, and the macros' power
  is an estimate of each accessed every cycle.
* The top holds 2,552 hold buffers for about 2,750 flops. The ingress ports'
  early budget of 0 ps at registers clocked at the mean arrival takes 715 of
  them, and the rest were not cut.
* The routed repair's detailed route runs over the whole top, which took
  19 minutes for three buffers in the clean run.
