Run 18: release 1.1, make signoff of both revisions from a clean checkout
=========================================================================

``make signoff THREADS=8`` ran on a fresh clone of commit 4344c37 with an empty HOME and no build
folder, from 17:19 to 19:21 (2 hours 2 minutes), while CI ran beside it for its first 25 minutes. It
rebuilt the base revision from synthesis to GDS in 62 minutes. Then two parts ran side by side: the
base's ``signoff run``, own checks and ``signoff run --release``, and the ECO's layout on the base
database (eco-src, eco-synth, the ECO stage and its GDS in 10 minutes), its ``signoff run``, own checks
and ``signoff run --release``.

::

   SIGNOFF PASS gmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gmap_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gmap: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   SIGNOFF PASS gmap_eco: 31 passed; not applicable: rebuilt, levels, faults            (--release)
   signoff: base 0, ECO 0

Lock and record passed in every run, so the figures lie within 2% of runs/signoff.csv. The rebuild
reproduced both databases: the base's final netlist, DEF and SDC equal those of run r08 byte for byte,
and the ECO's netlist, DEF and change list equal those of run r17. The final stage no longer writes
timing views, and its database is unchanged by that. The patched netlist of eco-synth equals the one
that runs r14 to r17 used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - Setup slack at ss_100C_1v60, func
     - +0.188 ns
     - +0.060 ns
   * - Hold slack at ff_n40C_1v95
     - +0.070 ns
     - +0.067 ns
   * - Cells placed (taps and fill aside)
     - 80,869
     - 81,091
   * - ECO cells added or moved
     - 
     - 259 of 300 (227 added, 32 moved; 38 resized, 5 removed)
   * - Power in the workload run, estimate
     - 149.9 mW
     - 150.0 mW
   * - Static IR drop, worst rail, estimate
     - 0.70%
     - 0.70%
   * - Wire length
     - 2,559,658 µm
     - 2,576,689 µm
   * - DRC, LVS, antenna, slew and capacitance
     - clean
     - clean
   * - Own checks
     - four-state, scan shift (8 chains of 665 or 666), clock report, capture report, floorplan
       measurements: pass
     - four-state on the patched RTL with rounding on, scan shift (six chains of 666, two of 665), clock
       and capture reports: pass

After it, ``make eco-views eco-views-check`` in the same clone rebuilt the ECO revision's hand-off views
in 5 minutes and read them back (views-check: PASS, no unconstrained endpoint in either mode). The
netlists, LEF and Liberty models equal those written from run r17's database, the SPEF files differ
only in their date line, and the GDS has the same geometry (KLayout's layout comparison). The base
views were not rebuilt, since the base database equals run r08's, from which they were written and
read back before.

Release 1.1 is commit 4344c37: both revisions signed off. Not checked: the DRC decks' density rules
(sign-off's own note), glitch power, any mode other than func and shift, and 6 of 17,364 rtl compare
points, which rest on random cycles in both revisions.
