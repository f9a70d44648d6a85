Run 15: make signoff of both revisions from a clean checkout
============================================================

``make signoff THREADS=8`` ran on a fresh clone of commit a0b1941 with an empty HOME and no build
folder. It rebuilt the base revision from synthesis to GDS, ran ``signoff run`` on signoff/gmap.toml and
the own checks, then built the ECO revision on the base database (eco-src, eco-synth, eco, eco-gds),
ran ``signoff run`` on signoff/gmap_eco.toml and the ECO's own checks. It took 2 hours 19 minutes. The
ECO's layout stages were started by hand with ``make eco-gds`` in the same clone as soon as the base GDS
stood, while the base sign-off ran, and ``make signoff`` then found them up to date.

::

   SIGNOFF PASS gmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN gmap_eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, faults

The rebuild reproduced both databases. The base's final netlist and DEF equal those of run r08 byte
for byte, so the pin order file gives the signed-off floorplan, and the ECO's DEF and change list equal
those of run r14. The base passed lock, goals (the outline goal included, die 5,333,159 µm²) and record
against runs/signoff.csv. The ECO passed frozen (8 of 8), its goals (cells added or moved 160 of 300)
and record, and its only failing item is the setup miss that signoff/pending lists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - Setup slack at ss_100C_1v60, func
     - +0.188 ns
     - -0.353 ns (17 endpoints, listed in signoff/pending)
   * - Hold slack at ff_n40C_1v95
     - +0.070 ns
     - +0.069 ns
   * - Synthesized cells
     - 63,748
     - 64,090 (the patched RTL's own synthesis, for equiv)
   * - Power in the workload run, estimate
     - 149.9 mW
     - 150.0 mW
   * - Wire length
     - 2,559,660 µm
     - 2,569,466 µm
   * - DRC, LVS, antenna
     - clean
     - clean
   * - Own checks
     - four-state, scan shift (8 chains of 665 or 666), clock report, capture report, floorplan measurements: pass
     - four-state on the patched RTL with rounding on, scan shift (six chains of 666, two of 665), clock and
       capture reports: pass

``make signoff`` exits 0 here, because sign-off gives OPEN, not FAIL, when all that fails is listed.

After it, ``signoff run --release`` ran on each configuration in the same clone, 30 and 31 minutes:

::

   SIGNOFF PASS gmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL gmap_eco (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults

A release admits no open item, so the ECO configuration fails it on the listed setup miss alone. Release
1.0 is commit a0b1941: the base revision signed off and released, the ECO revision built, checked and
handed over with its miss listed, not signed off.

Not checked: the DRC decks' density rules (sign-off's own note), glitch power, and any mode other than
func and shift.
