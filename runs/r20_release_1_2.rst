Run 20: release 1.2, make signoff of both revisions from a clean checkout
=========================================================================

``make signoff THREADS=8`` ran on a fresh clone of commit 0f71059 with an empty HOME and no build folder,
from 22:44:45 to 00:40:03 UTC (1 hour 55 minutes). CI (run on a clean clone
of 03343ef) and development runs of the ECO stage at 4 threads shared the machine with it for parts of
that time. At 23:19:13, while the clone was in its route stage and before any sign-off had started,
commits 03343ef and 45e4cb6 were merged into it (fast-forward). They change only runs/signoff.csv (the
figures of run r19's ``--record`` runs), signoff/pending (the two ECO items), the generated except list
of signoff/gmap_eco.toml (which ``make eco-frozen`` writes again during the run) and
scripts/compare_runs.py, which no make target runs; no stage of the flow reads them.

The base revision reached its GDS in 51 minutes. Then the two parts ran side by side: the base's
``signoff run``, own checks and ``signoff run --release``, and the ECO's layout on the base database
(eco-src, eco-synth, the ECO stage and its GDS), the frozen list, its ``signoff run``, own checks and
``signoff run --release``.

::

   SIGNOFF PASS gmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN gmap_eco (not signed off): 29 passed; open: slack, electrical; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gmap: 30 passed; not applicable: frozen, rebuilt, levels, faults            (--release)
   SIGNOFF FAIL gmap_eco (not signed off): 29 passed; failed: slack, electrical; ...      (--release)
   signoff: base 0, ECO 1
   make: *** [Makefile:99: signoff] Error 1

Lock and record passed in all four runs. In ``signoff run`` the ECO's two misses are the items that
signoff/pending lists, so its verdict is OPEN; ``--release`` admits no open item, so there they fail.
Every own check of both revisions passed (no ``CHECK FAIL`` in the log).

The rebuild reproduced run r19: the base's synthesized netlist, final netlist, DEF and SDC, and the
ECO's final netlist, DEF and change list, equal those of run r19 (attempt 3 for the ECO) byte for byte,
and every figure that sign-off printed is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision (not signed off)
   * - Setup slack at ss_100C_1v60, func
     - +0.235 ns
     - -0.292 ns, 16 endpoints, 2.208 ns in all (pending)
   * - Hold slack at ff_n40C_1v95
     - +0.080 ns
     - +0.080 ns
   * - Synthesized cells
     - 53,670
     - 54,035
   * - Cells placed (taps and fill aside)
     - 67,365
     - 67,517
   * - ECO cells added or moved
     - 
     - 204 of 300 (153 added, 51 moved; 55 resized, 4 of them in place; 1 removed)
   * - Cell area
     - 610,911 µm²
     - 613,101 µm²
   * - Wire length
     - 2,420 mm
     - 2,434 mm
   * - Power in the workload run, estimate
     - 146.5 mW
     - 146.6 mW
   * - Static IR drop, VDD and VSS, estimate
     - 0.66% and 0.69%
     - 0.66% and 0.69%
   * - Slew and capacitance
     - no miss
     - 3 pins of one base net at 0.790 ns of slew (pending)
   * - DRC, LVS, antenna, routing, frozen, goals, lock, record
     - pass (frozen not applicable)
     - pass
   * - Own checks
     - four-state, scan shift (8 chains of 665 or 666), clock report, capture report and the outline
       measurements pass; the utilization target is listed as open
     - four-state on the patched RTL with rounding on, scan shift (six chains of 666, two of 665), clock
       and capture reports: pass

Release 1.2's base revision is signed off. Its ECO revision is not: its two open items are the ones that
signoff/pending lists, with the figure and cause that run r19 read. Three recorded attempts missed (run
r19), so release 1.1 (commit 4344c37, run r18) remains the release that ships.

The hand-off views of both revisions were rebuilt and read back from the run r19 databases,
which the release run rebuilt byte for byte (see run r19 and the README). Not checked: the DRC decks'
density rules (sign-off's own note), glitch power, any mode other than func and shift, and 6 of 17,364
rtl compare points, which rest on random cycles in both revisions.

