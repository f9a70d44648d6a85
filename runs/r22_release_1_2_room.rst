Run 22: release 1.2 with the ECO room, make signoff of both revisions from a clean checkout
==========================================================================================

``make signoff THREADS=8`` ran on a fresh clone of commit 4eda3ca with an empty HOME and no build folder,
from 04:56:23 to 06:39:39 UTC (1 hour 43 minutes). CI (``.ci/run`` on another clean clone of 4eda3ca) and the
development runs of the hand-off views at 4 threads shared the machine with it for parts of that time.
Nothing was merged or committed into the clone while it ran.

The base revision reached its GDS in about 50 minutes; then the base's ``signoff run``, own checks and
``signoff run --release`` ran beside the ECO's layout (eco-src, eco-synth, the ECO stage's two sessions
and its GDS), its frozen list, ``signoff run``, own checks and ``signoff run --release``.

::

   SIGNOFF PASS gmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL gmap_eco (not signed off): 29 passed; failed: record; open: slack; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gmap: 30 passed; not applicable: frozen, rebuilt, levels, faults                      (--release)
   SIGNOFF FAIL gmap_eco (not signed off): 29 passed; failed: slack, record; ...                   (--release)
   signoff: base 0, ECO 1
   make: *** [Makefile:100: signoff] Error 1

Lock passed in all four runs. Every own check of both revisions passed (no ``CHECK FAIL`` in the log,
``eco_room: PASS`` with 3,084 free sites).

The rebuild reproduced run r21: the base's synthesized netlist, final netlist, DEF and SDC equal those of
run r21's trial D, and the ECO revision's DEF equals that of attempt 3, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision (not signed off)
   * - Setup slack at ss_100C_1v60, func
     - +0.216 ns
     - -0.144 ns, 11 endpoints, 0.890 ns in all (pending)
   * - Hold slack at ff_n40C_1v95
     - +0.062 ns
     - +0.061 ns
   * - Synthesized cells
     - 53,670
     - 54,035
   * - ECO cells added or moved (sign-off's count)
     - 
     - 215 of 300 (the stage's list: 157 added, 64 moved or resized, 1 removed)
   * - Cell area
     - 612,963 µm²
     - 615,140 µm²
   * - Wire length
     - 2,442 mm
     - 2,451 mm
   * - Power in the workload run, estimate
     - 146.8 mW
     - 146.9 mW
   * - Free sites for the ECO round the 28 reconnected nets (scripts/eco_room.tcl)
     - 3,084 of 2,800 wanted
     - 
   * - Slew and capacitance
     - no miss
     - no miss
   * - DRC, LVS, antenna, routing, frozen, goals, lock
     - pass (frozen not applicable)
     - pass
   * - record
     - pass (runs/signoff.csv renewed by run r21)
     - fail: runs/signoff.csv held run r19's ECO figures (204 cells added or moved, 2,422 excepted
       endpoints, against 215 and 2,398)
   * - Own checks
     - four-state, scan shift (8 chains of 665 or 666), clock report, capture report, outline
       measurements and the ECO room pass; the utilization target is listed as open
     - four-state on the patched RTL with rounding on, scan shift (six chains of 666, two of 665),
       clock and capture reports: pass

Release 1.2's base revision is signed off. Its ECO revision is not: its setup miss is the item that
signoff/pending lists, with the figure and cause that run r21 read, and its record item failed because
runs/signoff.csv still held the ECO figures of run r19. After this run, ``signoff run --record`` on the
identical ECO database of run r21 renewed those rows (``SIGNOFF OPEN gmap_eco: 29 passed; open: slack``). Three attempts of this round
missed (run r21), so release 1.1 (commit 4344c37, run r18) remains the release that ships.

The hand-off views of both revisions were rebuilt and read back from run r21's databases, which this run
rebuilt byte for byte: ``views-check: PASS`` for both, with 0 unconstrained endpoints in either mode, and
``python3 scripts/compare_lef_pins.py`` of release 1.1's base LEF against each new LEF gives 124 pins,
329 shapes and no difference; the gmap_pins.csv files are equal. Not checked: the DRC decks' density
rules (sign-off's own note), glitch power, any mode other than func and shift, and 6 of 17,364 rtl
compare points, which rest on random cycles in both revisions.

The before-and-after table of runs r08, r19 and r21 (whose base this run rebuilt) and the pictures of the
room and of the edit are in the record of run r21.
