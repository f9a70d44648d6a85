Run 26: ECO frozen check against the committed except list, release 1.3.1
=========================================================================

Until commit 058b135, ``make eco-signoff`` ran ``make eco-frozen`` first, and that target rewrote the
``except`` list of signoff/gmap_eco.toml in the working tree from the ECO stage's change list before
``signoff run`` read it. scripts/eco_frozen.py put every added flip-flop, every moved cell and every
removed cell into the list, whatever its kind, and printed PASS. Sign-off does not judge a cell named
in ``except``, so with a list built that way its frozen item could not fail on a moved macro, a moved
or removed clock buffer or a second register, and a clean rebuild that changed one of them would have
passed unseen. The list committed for release 1.3 held the right kinds of cell; the fault was in what
the build would have accepted.

What changed (commit 058b135):

- scripts/clock_cells.tcl lists the cells of the clock network of a database: it walks from the clk
  port through every cell that a clock net reaches until it stops at a flip-flop's CLK pin or a macro,
  and fails where a clock net reaches a flip-flop's data pin or where it finds nothing.
- scripts/eco_frozen.py reads the change list and the clock network cells of the base and the ECO
  database. It fails on a change of any kind to a macro or to a clock network cell of either database,
  on a removed register, on an added register other than settings.round_reg, and where the list that
  the change list calls for differs from the committed list. It no longer writes the configuration,
  except with ``--write`` (``make eco-frozen-write``), which is not part of any build.
- ``make eco-signoff`` runs ``make eco-frozen`` as a check and fails when it fails; ``signoff run``
  then reads the committed list.
- The [frozen] reason of signoff/gmap_eco.toml describes the committed list, checked against the dev
  build's databases: settings.round_reg; 19 base gates, each resized by the ECO's repair and moved by
  legalization, each driving a cell that the ECO adds or lying up to five gates in front of one (one
  to five levels, found by a forward walk on the ECO database); and place3125, a placement buffer whose
  only load in the final base database is the D pin of boundary.reciprocal_blend.value[15]_reg. Two gates and the
  register packet.load_data[2]_reg are resized in place and not listed.

No other sign-off configuration is written from a stage's output. The [power] feed points of both
configurations are committed text that the floorplan's power_sources.toml was copied from, which
``make check-floorplan`` holds to the straps of the floorplan for signoff/gmap.toml (``feed_points:
ok``, VDD 68 of 68 and VSS 70 of 70 points, in this run's CI); signoff/gmap_eco.toml holds the same
points (its [power] sources equal the base's, read with Python's tomllib for this record), and no check
compares the two, since the ECO keeps the grid. runs/signoff.csv is written only by ``signoff run
--record``.

The check failing
-----------------

On the dev build of commit 058b135's flow (build from 01:41 to 03:07 UTC at 8 threads, the same
databases as this run's, see below), with the real clock network lists (1,363 cells in each database):

A change list made of the ECO stage's own list and six more lines, ``added sdfxtp_1
settings.spare_second_reg``, ``moved clkbuf_16 clkbuf_0_clock_root14275`` (the tree's first level),
``moved sky130_sram_1kbyte_1rw1r_32x256_8 boundary.even_macro.macro``, ``removed clkbuf_4
clock_leaf_12_buffer13935``, ``resized sdlclkp_2 boundary.address_gate.gate_part1`` and ``removed
sdfxtp_1 settings.round_reg_old``, against a copy of the configuration:

.. code-block:: text

   eco_frozen: 120 added (of them 2 registers), 21 moved, 4 resized in place and 3 removed cells in case1_changes.txt; 1363 base and 1363 ECO clock network cells
   eco_frozen: not allowed: added register settings.spare_second_reg (sky130_fd_sc_hd__sdfxtp_1), where the ECO adds only settings.round_reg
   eco_frozen: not allowed: moved clock network cell clkbuf_0_clock_root14275 (sky130_fd_sc_hd__clkbuf_16, on the clock network of the base and the ECO database)
   eco_frozen: not allowed: moved macro boundary.even_macro.macro (sky130_sram_1kbyte_1rw1r_32x256_8)
   eco_frozen: not allowed: removed clock network cell clock_leaf_12_buffer13935 (sky130_fd_sc_hd__clkbuf_4, on the clock network of the base and the ECO database)
   eco_frozen: not allowed: resized clock network cell boundary.address_gate.gate_part1 (sky130_fd_sc_hd__sdlclkp_2, on the clock network of the base and the ECO database)
   eco_frozen: not allowed: removed register settings.round_reg_old (sky130_fd_sc_hd__sdfxtp_1)
   eco_frozen: 6 changes that the ECO may not make
   eco_frozen: FAIL
   (exit status 1)

The same with ``--write`` fails the same way and leaves the copy as it was. The ECO stage's own list
with one moved gate taken out:

.. code-block:: text

   eco_frozen: 119 added (of them 1 registers), 18 moved, 3 resized in place and 1 removed cells in case2_changes.txt; 1363 base and 1363 ECO clock network cells
   eco_frozen: in the committed list but not changed by the ECO: _68834_
   eco_frozen: the change list calls for 20 names, and copy.toml holds another list of 21; it is left as it is
   eco_frozen: FAIL
   (exit status 1)

In a scratch worktree whose signoff/gmap_eco.toml lacked ``_68834_``, ``make eco-signoff
SIGNOFF=true`` (sign-off stubbed, the own checks run) stopped with the eco-frozen failure and exited
with 2, and the configuration was left as it was:

.. code-block:: text

   eco_frozen: 119 added (of them 1 registers), 19 moved, 3 resized in place and 1 removed cells in build/eco/final/eco_changes.txt; 1363 base and 1363 ECO clock network cells
   eco_frozen: changed by the ECO but not in the committed list: _68834_
   eco_frozen: the change list calls for 21 names, and signoff/gmap_eco.toml holds another list of 20; it is left as it is
   eco_frozen: FAIL
   make[1]: *** [flow/eco_layout.mk:81: eco-frozen] Error 1
   make: *** [flow/eco_layout.mk:88: eco-signoff] Error 1
   (exit status 2)

Release run
-----------

``make signoff THREADS=8`` ran in a clean clone of commit 058b135, with an empty HOME and no build
folder, from 03:08 to 05:20 UTC (2 hours 12 minutes). Nothing was committed into the clone while it
ran. Its base and ECO databases and the ECO change list are byte for byte those of the dev build above
(``cmp``). Since commit d70421d (release 1.3, run r25) no input of a flow stage has changed: the commits
change documents, run records, pictures, flow/eco_layout.mk, the two frozen-check scripts and the
comment and reason text of signoff/gmap_eco.toml. Setup and hold slack, power, the ECO's cells added
or moved and the clock report equal run r25's as its record gives them. Sign-off's record item passed
against runs/signoff.csv in both revisions, so the file was not renewed. Run r25's databases are no
longer on the machine, so they were not compared byte for byte with these.

.. list-table::
   :header-rows: 1

   * - Step
     - Base revision
     - ECO revision
   * - ``make eco-frozen``
     -
     - ``eco_frozen: PASS``: 119 added (one register), 19 moved, 3 resized in place and 1 removed cells;
       1,363 clock network cells in each database, none changed; the committed list holds the 21 names
       that the change list calls for
   * - ``signoff run``
     - SIGNOFF PASS, 30 passed (frozen, rebuilt, levels and faults not applicable)
     - SIGNOFF PASS, 31 passed (rebuilt, levels and faults not applicable); frozen 8 of 8 items, with
       1 change allowed by the except list under clock_tree and 20 under placement
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - own checks (``make checks``, ``make eco-checks``)
     - pass: four-state (852 cycles, no unknown control output), scan shift (8 chains, 5,325 flops),
       clock report, capture report, measurements (utilization target listed as open) and the ECO room
       (3,132 free sites against 2,800)
     - pass: four-state on the rounding case (852 cycles), scan shift (8 chains, 5,326 flops), clock and
       capture reports
   * - setup / hold at sign-off (ns)
     - +0.159 / +0.073
     - +0.158 / +0.073
   * - workload power, estimate (mW)
     - 135.95
     - 136.0
   * - cells added or moved by the ECO
     -
     - 138 of 300

Register clock insertion and skew (scripts/clock_report.tcl, base, without derates), as in run r25:

.. code-block:: text

   clock_report: slow registers               5327   2.727   3.257   3.581   0.854
   clock_report: slow registers, early aside  5320   2.963   3.257   3.581   0.618
   clock_report: fast registers               5327   1.013   1.218   1.334   0.321
   clock_report: fast registers, early aside  5320   1.120   1.218   1.334   0.214

The layout is that of runs r24 and r25 (runs/images/route_r24.png and eco_r24.png show these
databases). The hand-off views were not rebuilt, since the final folders are byte for byte those from
which release 1.3's views were written and read back.

CI (``.ci/run``) passed in 17 min 11 s from a clean clone of 058b135, run beside the release run.

Not checked: as in run r25, the DRC decks' density rules, glitch power, modes other than func and
shift, and 6 of 17,364 rtl compare points, which rest on random cycles in both revisions. The clock
tree's mean insertion and skew aims stay missed (run r24).
