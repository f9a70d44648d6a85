Run 25: release 1.3 from a clean checkout
=========================================

``make signoff THREADS=8`` ran in a clean clone of commit d70421d, with an empty HOME and no build
folder, from 17:29 to 19:37 UTC (2 hours 8 minutes). Nothing was committed into the clone while it ran.
It rebuilt both revisions from the sources, signed each off, ran the own checks and the release bars.
The base and ECO databases came out byte for byte equal to run r24's, and every sign-off figure equals run r24's,
so runs/signoff.csv needed no new rows.

.. list-table::
   :header-rows: 1

   * - Step
     - Base revision
     - ECO revision
   * - ``signoff run``
     - SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and faults not applicable)
     - SIGNOFF PASS, 31 passed (rebuilt, levels and faults not applicable)
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - own checks (``make checks``, ``make eco-checks``)
     - pass: four-state (no unknown control output in 852 cycles), scan shift (8 chains, 5,325 flops,
       no mismatch), clock report, capture report, measurements (utilization target listed as open) and
       the ECO room (3,132 free sites against 2,800)
     - pass: four-state on the rounding case (no unknown control output in 852 cycles), scan shift
       (8 chains, 5,326 flops, no mismatch), clock and capture reports; the frozen except list already
       held the stage's changes
   * - setup / hold at sign-off (ns)
     - +0.159 / +0.073
     - +0.158 / +0.073
   * - workload power, estimate (mW)
     - 135.95
     - 136.0
   * - cells added or moved by the ECO
     -
     - 138 of 300

Register clock insertion and skew (scripts/clock_report.tcl, base, without derates):

.. code-block:: text

   clock_report: slow registers               5327   2.727   3.257   3.581   0.854
   clock_report: slow registers, early aside  5320   2.963   3.257   3.581   0.618
   clock_report: fast registers               5327   1.013   1.218   1.334   0.321
   clock_report: fast registers, early aside  5320   1.120   1.218   1.334   0.214

The hand-off views of both revisions were rebuilt from the run's final folders after it ended
(``make views views-check eco-views eco-views-check``): ``views-check: PASS`` for both, with 0 unconstrained endpoints in either mode, and the Liberty arcs on ``clk`` of the base at 2.65 and 3.51 ns (ss), 1.49 and 1.98 ns (tt) and 0.99 and 1.31 ns (ff). ``python3
scripts/compare_lef_pins.py`` of release 1.1's pins against each new LEF gives 124 pins, 329 shapes and
no difference. Release 1.1's pins come from an abstract written by ``write_abstract_lef
-bloat_occupied_layers`` from its floorplan database (commit 4344c37, rebuilt with ``make floorplan``),
since pins and straps are fixed at the floorplan; its routed LEF was not rebuilt. The gmap_pins.csv
files are equal (``diff``).

CI (``.ci/run``) passed in 18 min 32 s from a clean clone of 72919b4, with the machine partly loaded
by sign-off runs. The later commits change documents, run records, runs/signoff.csv, signoff/pending and
scripts/compare_runs.py, none of which CI reads.

Not checked: the DRC decks' density rules (sign-off's own note), glitch power, any mode other than func
and shift, and 6 of 17,364 rtl compare points, which rest on random cycles in both revisions. The clock
tree's mean insertion and skew aims are missed (run r24).
