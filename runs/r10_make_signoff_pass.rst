Run 10: make signoff passes
===========================

The clone of run 08 was brought to commit 3c44578, which renews runs/signoff.csv and changes no flow
input, and `make signoff` ran again in it with 8 threads and the lock beside it. Every stage's input
hash matched, so nothing was rebuilt, and the run consisted of the sign-off and the own checks on the
database of run 08. It took 54 minutes, longer than run 09 because it shared the machine with
another 4-thread layout job.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 467 s
   PASS  lvs          10 of 10 items passed, 796 s
   PASS  drc          3 of 3 items passed, 1530 s
   figures: ... synth_cells=63748 ... power_mw=149.94 period_ns=11.111 setup_slack_ns=0.18751 hold_slack_ns=0.06978
   SIGNOFF PASS gmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CHECK PASS   (four-state, scan shift, clock report, floorplan measurements)

The worst setup path at ss_100C_1v60 runs from compress.ratio[12]_reg to compress.pair_high[17]_reg
(+0.188 ns), and the worst hold path at ff_n40C_1v95 ends at intensity_line.gen_stage[10].value[1]_reg
(+0.070 ns). The figures equal those of runs 08 and 09.

The capture report of the own checks came in a later commit and ran on this database by hand (run 08's
record gives its figures). Not checked: metal density, and the inside of the SRAM macros.
