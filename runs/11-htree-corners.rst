11: the H-tree balanced at both corners
=======================================

Run 09 left the planned trunk and H-tree 2.1 ps short of hold at FF, because
its delay chains were chosen on the slow corner's arrivals. We measured why
the clusters spread at FF and changed the tree so that it keeps its balance
over corners. With a hold margin of 25 ps it meets setup and hold in both
modes at SS and FF with 6.0 ps of hold slack at FF, 296 ps of insertion and
32 ps of skew. We keep 6 ps of hold at FF because a block's hold reads 4 to
6 ps worse in flat timing at the top. Every run here starts from the
placement of the signed-off base and uses ``SCAN_REORDER = 1``.

Cause
-----

On the global routes of run 09's script, the register clusters spread over
35 ps at SS and 36 ps at FF, in a different order at each corner. A delay
buffer keeps 0.48 of its SS delay at FF. The parts of the tree that the
chains make up for keep more:

* The outer tiers' taps came 30 ps (SS) and 22 ps (FF) after the middle
  tier's, from the spine wires and the strip taps on their bars. The
  legalizer had also moved the north tier's bar drivers and taps 25 to 35 um
  off their points, so the north tier came 10 ps after the south tier.
* The centre tap drove 50 cluster roots across the whole slot. Its far roots
  came 17 ps (SS) and 14 ps (FF) after its near ones.

Differences made of wire keep 0.7 to 0.9 of themselves at FF, so a cluster
that a long chain had brought level at SS came early at FF, and one without
a chain came late::

   clk_tap_slot_0_0/Y  187.9 ps at SS  108.8 ps at FF   (north tier)
   clk_tap_slot_1_1/Y  158.4 ps at SS   83.1 ps at FF   (centre)
   clk_registers_slot_0_0    1 delay buffer   mean 328.9 (SS)  190.1 (FF)
   clk_registers_slot_1_1_0  3 delay buffers  mean 327.2 (SS)  173.2 (FF)

Changes
-------

* ``flow/cts_htree_balance.tcl`` reads the mean arrival of every cluster at
  SS (late) and at FF (early). Each round looks for the pair of targets that
  leaves the least worst error at either corner, and gives each cluster the
  chain length nearest both. The last buffer of a chain takes the size that
  leaves its cluster nearest both targets. Later rounds search only near the
  last targets, because the error is flat over a wide range.
* ``flow/cts_htree.tcl`` keeps the trunk, spine, bar and tap buffers at their
  points and fixes them, so that the north and south tiers are mirror
  images.
* ``flow/cts_htree.tcl`` gives the centre slot a tap in each quarter. Its
  gates are not split further: a gate, register band or macro buffer takes
  the tap of its quarter.

The two-corner balance alone left a worst error of about 13 ps, because
chains of cells cannot match wire at both corners. The fixed top took the
spread at FF from 30 to 20 ps. The quarter taps took the largest wire
difference out of the tree and 11 ps off the insertion.

A middle-tier spine driver halfway up the north spine, which gave the middle
tier as much wire as the outer tiers, was also tried on the fixed top. It
matched the tiers' taps within 8 ps at SS and 5 ps at FF on the global
routes, but the routed layout had 320.0 ps of insertion, a cluster spread of
31.7 ps (SS) and 22.4 ps (FF), and hold at FF of -0.7 ps in the functional
mode and -0.9 ps in the shift mode, so it was dropped.

Results
-------

Insertion and skew are the project's clock check at SS on the flow's
extraction, over all 6,945 sinks of ``clk`` with the 20 macro clock pins.
Slack is the sign-off's (``--only slack,clocks``). The shift rows give the
worse of hold and removal. The cluster spread is the range of the clusters'
mean arrivals on the flow's extraction, SS late and FF early. Hold buffers
are those of the tree stage, global routing and the shift-mode session.
Overflow is the router's count after the last repair.

==============================  ========  =======  ======  =======  =======  =====  ======
figure                          run 09's  two-     top     quarter  quarter  stock  stock
                                script    corner   fixed   taps     taps,    tree   tree,
                                          balance                   25 ps           25 ps
==============================  ========  =======  ======  =======  =======  =====  ======
hold margin (ps)                15        15       20      20       25       20     25
clk insertion at SS (ps)        332.0     315.1    307.2   296.0    295.5    319.2  322.7
skew over every sink (ps)       56.9      50.7     39.3    32.7     32.3     60.1   64.0
csr_clk insertion at SS (ps)    313.3     298.2    298.5   288.8    288.1    293.2  292.7
cluster spread at SS (ps)       35.5      31.7     28.0    21.3     19.8     n/a    n/a
cluster spread at FF (ps)       39.2      30.1     20.0    17.6     18.1     n/a    n/a
setup, func SS (ps)             +82.7     +48.2    +114.1  +66.9    +69.3    +48.8  +54.4
recovery, func SS (ps)          +82.6     +33.2    +80.5   +98.2    +99.1    +4.5   +115.2
hold, func SS (ps)              +18.9     +14.3    +26.4   +22.6    +37.7    +7.0   +9.5
hold, func TT (ps)              +7.0      +3.7     +10.1   +10.9    +16.4    +7.3   +9.4
hold, func FF (ps)              +1.9      -0.6     +3.2    +4.7     +6.0     +5.7   +7.5
hold or removal, shift SS (ps)  +18.9     +12.8    +27.4   +23.3    +38.2    +9.7   +9.7
hold or removal, shift TT (ps)  +7.7      +4.3     +10.3   +11.2    +17.7    +7.2   +10.0
hold or removal, shift FF (ps)  +2.9      -0.1     +4.1    +4.7     +6.0     +3.9   +7.4
hold buffers                    2,787     2,412    2,895   2,697    5,428    5,153  7,631
delay buffers                   375       299      310     278      278      0      0
overflow (tracks)               40        10       18      25       21       34     599
==============================  ========  =======  ======  =======  =======  =====  ======

With the quarter taps no tap serves more than 20 cluster roots (the centre
tap served 50), and the chains track. The estimate on global routes and the
extraction now differ by -4 to +8 ps in a cluster's mean at FF, where run
09's script gave -9 to +9 ps.

What limits hold
----------------

With a margin of 20 ps the quarter-tap tree missed the 6 ps goal by 1.3 ps.
Its worst port input at FF had 17 ps less slack extracted than on the
global routes, and nearly all of it lies on the input's own wire, not on the
tree::

   wt_data[274] to west_lane[2].lane_data[18]/D, fast corner
                              global routes   extracted
   input523/Y (BUFx4)           48.3 ps        32.0 ps
   capture clock at the pin    171.9 ps       177.9 ps
   hold slack                  +21.8 ps        +4.5 ps

The margin therefore covers the flow's estimate of long input nets at FF,
and at 25 ps it pads short hops as well, which doubles the hold buffers.
The worst hold at 25 ps is an address input of slice 2's macro A, launched
from a register on the middle tier's tap and captured on the north tier's::

   hold/func/FF: 0.00603 ns (at least 0), u_weight_fifo.u_slice_2.write_address[0]$_DFF_P_/QN
     to u_weight_fifo.u_slice_2.u_macro_a.u_ram/addr_in[0]

The stock tree, run with the same settings, also missed the goal at 20 ps
(hold of ``inst_data`` at +5.7 ps, removal of ``csr_aresetn`` at +3.9 ps in
the shift mode), and kept the ``csr_aresetn`` recovery path at +4.5 ps.
At 25 ps it met the goal with 7.4 ps, but with 2,200 more hold buffers than
the H-tree, an overflow of 599 tracks after repair, 322.7 ps of insertion
and 64.0 ps of skew, above the specification's aims of 300 and 60 ps.

Not checked
-----------

* Only the slack and clocks checks ran on these layouts. Power, IR drop,
  DRC, LVS, equivalence and the gate-level simulation were not run. The
  gate copies are those of run 09, whose equivalence and simulation passed.
* Clock power was not measured. The quarter taps add three tap buffers, and
  the chains hold 97 fewer delay buffers than run 09's script.
* Each setting was routed once. The flow repeats exactly, but run 09 saw
  hold at FF move by several picoseconds between layouts after small
  changes, and 6.0 ps leaves no room for that.
