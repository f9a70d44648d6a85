Run 23: a clock tree planned from the floorplan
=================================================

Run r21's tree hung the ungated registers straight from the tool's tree and delayed them with 203 pad
cells behind 202 clkbuf_16 drivers, because the gated registers sat a clock gate and two buffers further
down. Its registers arrived at 3.93 ns on average at ss (4.28 ns with placement estimates at the
clock-tree stage), and the clock network took 28.26 mW of 146.8 mW. This run replaces that tree with the
one planned in the specification's Clock tree section and judges each variant at the clock-tree stage,
from run r21's saved placement, at 4 threads.

The trials changed one thing at a time. The figures are from ``scripts/clock_report.tcl`` on each
clock-tree database (placement estimates, no derates) and from the stage's own worst setup slack, which
includes the 2.1 ns ECO reserve on the interpolator outputs. Derate cost is the mean over the 20 worst
paths into each boundary bank of 0.05 (L - S) + 0.05 (C - S), with L and C the launch and capture
insertion delays and S their shared clock path.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean insertion, ss (ns)
     - Skew, ss (ns)
     - Flow slack (ns)
     - Derate cost, reciprocal / limit (ns)
   * - r21
     - release 1.2's tree with pads
     - 4.278
     - 0.499
     - -0.712
     - 0.081 / 0.121
   * - T1
     - leaves of at most 12 registers in 50 µm (gate copies and clkbuf_4), tool tree from ``clk``
       with sink clustering
     - 4.139
     - 0.772
     - -0.807
     -
   * - T2a
     - T1 with a trunk of four buf_16 to the centre
     - 4.410
     - 0.772
     - -0.807
     - 0.146 / 0.258
   * - T2b
     - T2a with clusters of 16 within 120 µm
     - 4.390
     - 0.875
     - -0.699
     - 0.085 / 0.227
   * - T3a
     - trunk of two buf_16
     - 4.090
     - 0.772
     - -0.807
     - 0.146 / 0.258
   * - T3b
     - T3a without sink clustering
     - 3.628
     - 0.599
     - -0.547
     - 0.060 / 0.236
   * - T4a
     - one buf_16 at the pin, no sink clustering
     - 3.474
     - 0.599
     - -0.547
     - 0.060 / 0.236
   * - T4b
     - T3b with the trunk held in place
     - 3.617
     - 0.599
     - -0.547
     -
   * - r23
     - T4a with the tree and leaves sized towards the mean arrival (commit a784675)
     - 3.514
     - 0.527
     - -0.760
     - 0.060 / 0.190

The tool's sink clustering put a clkbuf_16 over every five leaves or so, which drove 0.04 pF at 0.45 ns
from a 0.5 ns input slew, and its last H-tree level then drove 9 to 14 of those over 0.3 to 0.47 pF at
0.63 to 0.79 ns. Without clustering the H-tree itself reaches the leaves in six levels of 0.31 to 0.44
ns. A trunk of buffers from the pin cost more than it saved: the tool moves the last trunk buffer to its
own root (T3b), and held in place the trunk adds a level (T4b). One buffer at the pin removes the 0.69 ns
that the chip's driver took to charge the 1.45 mm wire to the tree's root.

With leaf groups of 50 µm, T3c (clkbuf_8 leaves) stopped at CTS-0105, because clkbuf_8 is in the tool's
buffer list. The first sizing trial on T4a's database came out worse (mean 3.661 ns, skew 0.725 ns):
a cell swapped under estimated parasitics loses those of its nets until the next estimate, so every
master was judged on pin loads alone. Sizing on a SPEF copy of the estimate gave 0.500 ns, and the stage
now does that.

Against the plan, the tree misses its skew aim at the clock-tree stage (0.53 ns against 0.40) and the
limit bank's derate cost rose from 0.121 to 0.190 ns, since its launch and capture registers now part at
the second level of the H-tree. The reciprocal bank's cost fell from 0.081 to 0.060 ns.

The routed base of commit a784675 (build at 8 threads) gave SIGNOFF PASS in ``signoff run --record``
(29 passed), which renewed the base rows of runs/signoff.csv. Its clock report on the final database
against run r21:

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r23
   * - Mean register insertion, ss / ff (ns)
     - 3.929 / 1.441
     - 3.252 / 1.217
   * - Largest register insertion, ss (ns)
     - 4.251
     - 3.594
   * - Register skew, ss / ff (ns)
     - 0.641 / 0.231
     - 0.646 / 0.223
   * - Derate cost, reciprocal / limit bank, mean of 20 paths (ns)
     - 0.081 / 0.133
     - 0.062 / 0.236
   * - Setup / hold slack, sign-off (ns)
     - +0.216 / +0.062
     - +0.169 / +0.071
   * - Power in the workload run, estimate (mW)
     - 146.8
     - 136
   * - Flow slack after routing, with the 2.1 ns reserve (ns)
     - -0.677
     - -0.975

Mean insertion fell by 0.68 ns but misses the 3.0 ns aim, skew is unchanged and misses 0.40 ns, and the
limit bank's derate cost rose. The reserve held on the interpolator outputs fell from 1.42 to 1.13 ns,
and the ECO stage on this base (keeping the better of its first route and repair round) came out at
-0.311 ns, against -0.144 ns on run r21's base.

Not checked: the clock network's share of the power (the power figure is the total), clock slew at the
typical corner beyond sign-off's clocks item, the ECO revision's sign-off, the hand-off views and a
release run.
