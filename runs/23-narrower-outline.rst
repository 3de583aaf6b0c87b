23: the narrower outline
========================

``mxu_seq_narrow`` is the low-power revision's synthesized netlist
(e4cb43a0, the same file) laid out anew in a die of 171.18 x 285.39 um,
19.116 um narrower than the first stepping's with the east edge kept. The
layout of 47f7411 gave SIGNOFF PASS in its whole sign-off, ``frozen`` and
``faults`` included, with 48,853 um2 against the 48,878 um2 goal and
97.19 mW against 105 mW, and was recorded with ``--record`` at 0e28912.
``make checks-mxu_seq_narrow`` and ``make views-check-mxu_seq_narrow``
passed. The first stepping, the low-power revision and the derivative
rebuilt byte for byte with the shared floorplan, grid and tree scripts
(DEFs 6c0e08f7, 27a77401 and 78d02244).

Widths
------

=====================  ==============  ==============  ============================
figure                 first stepping  run 23          limit or window
=====================  ==============  ==============  ============================
die (um)               190.296 x       171.180 x       at most 48,878 um2
                       285.39          285.39
die area (um2)         54,309          48,853
core (um)              187.38 x        168.264 x
                       281.07          281.07
west strip (um)        19.01           13.00           12 to 14
channel (um)           14.01           12.22           12.0 to 12.5
east strip (um)        25.89           18.13           17 to 20
utilization, routed    52.93%          59.15%          59 +- 3%
M3 tracks a channel    389             340
=====================  ==============  ==============  ============================

``make strip-figures`` on the routed layout gives what each part holds:
320 um2 of cells in the west strip (9% of its area), 140 to 166 um2 in
each channel (14 to 16%), 671 um2 in the east strip (13%). Over a
channel's height the vertical wire averages 34 to 68 M3 tracks of 340 and
40 to 106 M5 tracks, so the channels' demand is local, at their mouths.

Floorplan trials
----------------

Each trial was judged at global route on the three figures of
``make narrow-route-figures``: vertical edges over the adjusted capacity
inside the eight channels, edges over the real capacity, and the total over
the adjusted capacity against run 14's 38 tracks.

======  ==================================  ============  ========  =========
trial   floorplan                           channels      real      total
======  ==================================  ============  ========  =========
T1      plan: 11.6 um channels, strips      0             0         96 on 90
        13 and 19.9 um                                              edges
T2      T1, soft channel blockages          slice 6: 2    0         4
        dropped before the tree             edges, 2
T3      T2 with 12.2 um channels and an     0             0         1
        18.1 um east strip
T3b     T3, east port registers aimed       slice 6: 1    0         4
        3 ps earlier                        edge, 2
T4      T2 with 12.8 um channels and a      slice 5: 3    0         6
        16.3 um east strip                  edges, 3
======  ==================================  ============  ========  =========

* T1 overflowed along the macros' north and south edges at the channels'
  mouths, and the nets there were the slices' write data: about 690 of the
  1,376 net crossings in the report were on a slice write register's nets,
  and about 150 on a row register's. In the placed layout every one of
  those registers sat in its channel, and after the tree 879 of the 1,024
  write registers had left it. Detailed placement legalizes the whole
  block again once one cell stands off its site, as the tree stage's
  first clock gate does when it moves to its registers' centre, and it
  then moves every unfixed cell out of the soft blockages: 3.3 um on
  average and 39.7 um at most, most of the slice registers to the
  mouths. The low-power
  revision and the first stepping show the same displacement (2.9 um on
  average) in their tree stage.
* Placement density was tried at 0.45, 0.52, 0.68 and 0.75 on T1: 40, 369,
  39 and 144 tracks over, with no trend, so density is not the cause.
* T2 drops the blockages at the start of the tree stage
  (``DROP_CHANNEL_BLOCKAGES``), and the registers stay in their channels.
  The total fell to 4, but the mouth of slice 6's channel, which opens onto
  the centre slot, ran two vertical edges one track over. Its write path
  turns there: the write registers sit at the channel's top and the
  buffers of their 128 data nets to the two macros at y = 97 um, in the
  tier gap, against y = 85 and 86 um in slices 5 and 7.
* T3 gives the channels 12.2 um, taken from the east strip, whose cells
  fill 13% of it. Every figure passed, with 1 track over in all, and the
  level was built from it.
* T3b moved the east port registers' target by the 3.0 ps they came late
  in T3, and the mouth of slice 6 ran one edge 2 tracks over. T4, with
  12.8 um channels, ran three edges over at slice 5's mouth. The mouths of
  the bottom tier stay within a few tracks of their capacity, so a change
  to the tree or the placement can tip one over; T3 is the layout, and its
  east registers keep their 3.0 ps.

Timing and clocks
-----------------

======================================  ===============  ===============
figure                                  run 22 (lp)      run 23
======================================  ===============  ===============
setup at SS                             +57.0 ps         +43.3 ps
hold, ``func``, SS / TT / FF            +29.4 / +17.8 /  +36.2 / +23.9 /
                                        +7.5 ps          +9.0 ps
hold, ``shift``, FF                     +7.4 ps          +9.0 ps
``clk`` insertion, skew at SS           304.6, 45.4 ps   289.6, 30.5 ps
``csr_clk`` insertion, skew             276.8, 3.4 ps    271.2, 2.7 ps
port arrivals against the first         within 1.3 ps    within 3.0 ps
stepping
macro pin slew at SS                    25.6 to 26.9 ps  25.4 to 27.0 ps
lead over the registers' mean, SS       -0.6 to +23.1    +4.4 to +22.4
                                        (mean +10.7)     (mean +12.3)
gate setup at SS, gate hold at FF       +327.8, +121.0   +489.9, +113.6
register-to-macro hold at FF            +18.0 ps         +18.5 ps
power                                   97.24 mW         97.19 mW
static drop, TT, VDD and VSS            0.97%, 0.98%     0.83%, 0.89%
SLVT share                              1.24%            1.53%
======================================  ===============  ===============

The trunk is about 9 um shorter. The balance aims every cluster at the
low-power revision's targets, so each edge's port registers land within
3.0 ps of the first stepping's at SS, TT and FF (``make port-arrivals``):
west -0.3 / -0.2 / 0.0, north -0.5 / -0.9 / -1.1, north ``csr_clk`` +0.8 /
+0.5 / +0.4, south 0.0 / +0.3 / +0.4 and east +3.0 / +2.4 / +1.9 ps. The
``csr_clk`` root kept ``BUFx8`` and its registers came 0.8 ps late, so no
new sizing was needed. The static drop is under the block's 1.7% share of
the chip's 3%, with eight M9 pins of each net in place of nine.

``make gate-edges`` on the final netlist gives every macro clock pin
exactly its gate's enabled cycles, open 0.4 to 76.7% of the 6,217
workload cycles, as in run 22. Eight chains of 896 and 897 flops shift
through the final netlist (``check-scan``), and the four-state power-up
passes on the RTL and the final netlist.

Pins
----

``make pin-compare``: every east pin (1,058) keeps the first stepping's
layer, size, y and distance from the east edge, every west pin and
``clk`` (550) theirs from the west edge, and 16 M9 supply pin shapes and
16 stripes the first stepping's from the east edge, with one VDD and one
VSS shape of the first stepping west of the die. The sign-off's ``frozen``
check passed on ports and pin order. ``make pin-compare-negative`` failed
on an east pin moved one track, a west pin moved one site, a supply shape
moved one track and a VDD shape moved onto VSS. ``make
flow-check-negative-windows`` failed on the outline, utilization and
channel width with the first stepping's windows.

Excerpt of the sign-off::

  PASS  frozen       2 of 2 items passed, 99 s
  PASS  ir           2 of 2 items passed, 565 s
  PASS  drc          3 of 3 items passed, 703 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 69 s
  figures: ... die_area_um2=48853 core_area_um2=47294 cell_area_um2=4645.6 ... power_mw=97.193
           period_ns=1.15 setup_slack_ns=0.04332 hold_slack_ns=0.008961 ...
  SIGNOFF PASS mxu_seq_narrow: 31 passed; not applicable: antenna, levels, record

What failed or went unchecked
-----------------------------

* T1, T2, T3b and T4 failed the global-route figures, as above. The
  layout keeps 1 track over in all, but the bottom tier's mouths have
  little room.
* The other levels keep their soft channel blockages through the tree
  stage, and so their slice registers at the mouths, since changing that
  would change their released layouts.
* The placement put the core's reset synchronizer (``u_core_reset_sync``)
  at the south edge, 270 um from ``rst_n`` on the north edge, where the
  low-power revision has it beside the pin. The pin's release arc in the
  views is 241.8 ps at SS with a sharp edge against 157.9 ps, well inside
  the one-period bound but 84 ps less for the chip's reset tree.
* The north and south pins moved along their edges, so a neighbor on
  those edges takes their places from the new abstract. The chip's flat
  timing with the moved ``clk`` pin was not run.
* The macros have typical-only views, so the power and the drop are
  estimates, as at every level.

Release 1.8
-----------

``make release`` ran once on a clean clone of a1ce24e with an empty HOME
and ended with success (exit 0) in 106 minutes. All eight levels gave
SIGNOFF PASS under ``--release`` (29, 30, 30, 30, 31, 31, 31 and 31 checks
passed), and every own check, ``make port-arrivals`` and ``make
views-check`` passed at every level. The seven earlier levels' synthesized
netlists, DEFs and routed netlists came out byte for byte as in release
1.7, and the narrower outline's DEF and routed netlist (69c6c641 and
aa71c8e3) as in the working build. The 48 committed view files equal the
rebuilt ones, and the GDS files differ only in their record dates.
Excerpt of the run's log::

  SIGNOFF PASS mxu_seq_lp: 31 passed; not applicable: lock, antenna, levels
  PASS  0 of 15 edge means over 5 ps, farthest +1.3 ps (north csr_clk at SS)
  PASS  mxu_seq_lp: views agree with flat timing within 1.00 ps at SS, TT, FF
  SIGNOFF PASS mxu_seq_narrow: 31 passed; not applicable: lock, antenna, levels
  PASS  0 of 15 edge means over 5 ps, farthest +3.0 ps (east clk at SS)
  PASS  mxu_seq_narrow: views agree with flat timing within 1.00 ps at SS, TT, FF
  real	105m57.245s
  exit 0
