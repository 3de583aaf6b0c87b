09: the planned trunk and H-tree
================================

Run 07 signed off the stock tree builder's tree. This run builds the clock
tree of the specification by script (``flow/cts_htree.tcl``, chosen with
``CLOCK_TREE = htree``) and compares it with the stock tree from the same
placement. The H-tree met the insertion and skew limits and missed hold at
FF by 2.1 ps in the sign-off, where the stock tree with the same settings
met it, so the stock tree stays the default. The script is kept, complete,
behind that setting.

* A BUFx24 at the ``clk`` pin drives the trunk to the centre slot. There one
  BUFx24 per tier drives the vertical spine to its tier, where two BUFx24
  drive the west and east halves of the tier's bar. Trunk, spines and bars
  carry a rule of double width and spacing and are kept to M6 and M7 with the
  router's own layer command (``tools/net_layers.tcl``).
* 21 BUFx16f taps hang on the bars: one in the channel of each of the nine
  slots, one per tier band in the west and east strips and one per slice
  column in the north and south strips. Every tap is four buffers from the
  pin, and every tap has sinks.
* Each sink takes the tap of its region. A clock gate whose registers lie in
  several regions is split into one copy per region (35 copies of 69 gates),
  except the divider's gate, on whose output ``csr_clk`` is declared. Gates
  with more than 24 registers take the ICGx4 size (76 of 104). Ungated
  registers hang on BUFx12f register buffers behind the tap, in bands of at
  most 140, and each macro on a BUFx12f of its own.
* The builder makes only the clusters below the register buffers and the
  gates (``-clk_nets``, 125 nets, clusters up to 80 um across).
* Every cluster root (gate, register buffer, macro buffer) gets a chain of
  BUFx2 in front of it, so that the mean arrival of each cluster meets that
  of the latest cluster without a chain (``flow/cts_htree_balance.tcl``).
  This runs after the tree is built and again on the global routes, in place
  of ``repair_clock_tree``. The last chain buffer of a late cluster is then
  swapped for stronger sizes. Macro clusters are aimed 15 ps ahead of the
  registers, which the plan allows, to ease the 50 ps of hold at their
  inputs. The last run placed 375 delay buffers.

The scan chains are ordered on the finished tree (run 10) in both trees.

How it got there
----------------

Each step was judged at global routing, with the flow's own clock report,
and the promising ones on the extracted GDS with the project's clock check.

=============================================  =============  ===========  ===========
step                                           clk arrival,   extracted    hold
                                               global routes  insertion,   buffers on
                                               (ps)           skew (ps)    global
                                                                           routes
=============================================  =============  ===========  ===========
taps only, builder below taps and gates        230 to 537     n/a          7,544
chains balanced on placement estimates         363 to 437     n/a          7,194
gates split per region, balanced again         307 to 386     371, 80      5,886
macros on their own buffers, as clusters       309 to 355     352, 48      4,491
spine driver per tier, ICGx4                   292 to 336     337, 43      4,272
one net over spine and half bar                289 to 332     355, 67      4,964
clusters up to 80 um, last buffer resized      288 to 331     328, 41      4,206
chains re-ordered (run 10)                     288 to 333     328, 40      2,244
ungated registers in bands of 140              290 to 329     330, 40      2,782
macros 15 ps ahead                             292 to 335     332, 57      2,758
hold margin of 20 ps (last)                    292 to 335     329, 54      3,132
=============================================  =============  ===========  ===========

What each step answered:

* With ``-clk_nets`` the builder builds every listed net alone and balances
  none against another. A gated cluster sits an ICG and one or two levels
  deeper than the ungated registers on the same tap, and gates whose
  registers span the die were worse: ``west_lane[2]`` had registers in the
  west, north and south strips and took 218 ps below its gate. Splitting the
  gates per region and balancing by delay chains removed both.
* Left to itself the router put the trunk, spines and bars on M4 and M5.
  Kept on M6 and M7, the tap inputs came 10 to 50 ps earlier.
* Balancing on placement estimates alone left 74 ps of spread on the global
  routes, where a BUFx2 step is 24 ps against 18. ``repair_clock_tree`` on
  the balanced tree unbalanced it again (cluster means from 297 to 373 ps), so
  the H-tree runs the chain balance instead.
* One net per tier and side from the centre looked best on global routes and
  worst extracted (355 ps, 67 ps of skew): the estimate of those 250 um nets
  did not hold. The spine and bar stay separate nets.
* Balanced at SS, the 908 ungated registers of the centre slot under one
  four-level tree drifted late at FF against the chain-delayed gated
  clusters (146 against 122 ps at the sign-off's FF). That failed removal of
  ``rst_n`` at the core synchronizer by 1.1 ps and hold of ``inst_data``
  inputs by up to 1.3 ps. In bands of at most 140 registers these clusters
  look like the gated ones, and every slack item passed (hold +6.4 ps).
* The same settings, run again after the buffers' nets were renamed (the
  sign-off's netlist reader refused a net named as its driver), gave another
  layout that missed hold at FF by 5.8 ps on nine address inputs of slice 2's
  macro B. The macros 15 ps ahead passed (hold +1.9 ps), and with the hold
  margin at 20 ps the worst hold at FF was -2.1 ps, on one port input.

The pin to the tap outputs takes about 165 ps at SS (25 ps trunk driver, 33
ps spine driver, 37 ps bar driver, 31 ps tap, 40 ps of wire), and a gated
cluster below its tap 110 to 130 ps more. That is why the insertion stays
near 330 ps against the target of 300.

The hold misses at FF have one cause. The chains are balanced on the slow
corner's arrivals, and a branch with much wire, such as a bar with stubs to
the north or south strip, loses less delay at FF than a chain of cells does.
The last miss shows it::

   clk_bar_2_west/Y (BUFx24)        36.6 ps at FF,  clk_bar_1_east/Y 15.5 ps
   u_weight_fifo.west_lane[2].lane_data[29]/CLK   198.8 ps
   reference register (mean arrival)              169.8 ps
   hold/func/FF: -0.002103 ns, wt_data[285] to
     u_weight_fifo.west_lane[2].lane_data[29]$_DFF_P_/D

The flow cannot balance at FF itself. In its session with both corners
loaded, the fast-corner arrivals put the core synchronizer 3 ps before the
reference register, where the sign-off's FF run put it 24 ps after.

Result
------

Both trees were run from the synthesized netlist with the same settings
(chains re-ordered, hold margin of 20 ps, ``make flow-clean`` and ``make -o
build/synth/mxu_seq.v flow-final CLOCK_TREE=htree SCAN_REORDER=1
HOLD_SLACK_MARGIN=20``, or ``CLOCK_TREE=stock`` for the other tree, about
2.5 min on 8 threads each), and
the whole sign-off ran on each (``signoff run signoff/mxu_seq.toml --out
build/signoff-full``). The project's checks passed on both. On the stock
tree every check passed but ``record``, which had not been written for
that layout. On
the H-tree every check but slack passed, equivalence and the gate-level
simulation with the gate copies among them::

   FAIL  slack        43 of 45 items passed, 158 s
     fail hold/func/FF: -0.002103 ns (at least 0), wt_data[285] to
       u_weight_fifo.west_lane[2].lane_data[29]$_DFF_P_/D; 1 of 16819 endpoints miss
   PASS  clk      6945 sinks, insertion 328.8 ps (limit 350), skew 53.9 ps (limit 80)

=====================================  ============  ============  ============
figure                                 run 07        stock tree    H-tree
=====================================  ============  ============  ============
clk insertion at SS (ps)               320.2         319.2         328.8
skew over every sink at SS (ps)        59.6          60.1          53.9
csr_clk insertion at SS (ps)           293.0         293.2         310.5
setup, func SS (ps)                    +82.9         +48.8         +74.1
recovery, func SS (ps)                 n/a           +4.5          +83.6
hold at FF, func (ps)                  +4.4          +5.7          -2.1
hold or removal at FF, shift (ps)      +4.5          +3.9          -1.9
port register skew, SS (ps)            25.1          23.4          28.1
hold buffers (tree, routes, shift)     6,187         5,153         3,161
clock gates, delay buffers             69, 0         69, 0         104, 375
overflow after repair (tracks)         179           34            24
router violations, DRC                 0, 0          0, 0          0, 0
power, workload (mW)                   124.2         124.2         125.7
clock power, workload (mW)             n/a           2.69          4.24
routed area (um2, utilization)         28,150        28,036        27,986
                                       (53.45%)      (53.23%)      (53.14%)
=====================================  ============  ============  ============

Run 07 reports setup and recovery as one figure. The stock tree's recovery
of 4.5 ps is the bounded ``csr_aresetn`` path of run 06, which carries nine
hold buffers in this layout.

The H-tree spends 375 delay buffers and 35 gate copies, and about 10 ps of
insertion, on a skew 6 ps lower than the stock tree's and about 2,000 fewer
hold buffers. It is not adopted, because it misses hold at FF where the
stock tree meets it, and each of its layouts moved that margin by several
picoseconds. It is kept behind ``CLOCK_TREE = htree`` and runs to GDS.

Open and unchecked:

* Balancing at both corners. A sign-off timing session per corner during
  the flow, or chains whose share of wire matches the branches they
  balance, would address the FF drift; neither was tried.
* The insertion target of 300 ps is missed by both trees. A shallower top,
  such as taps on the bars without the tap buffer, was not tried.
* The gate copies take their enable from the gate's own net, which then
  reaches regions across the die. The worst setup path at FF ends on a
  copy's enable (``wt_valid`` to ``west_lane[2].u_gate.u_icg_south_1/ENA``).
* Neighbouring steps moved insertion and skew by about 10 ps, and layouts
  from the same settings moved hold at FF by up to 12 ps. The balance finds
  its buffers by the names the script gives (``clk_tap_*``, ``clk_delay*``).
* Clock power rose from 2.69 to 4.24 mW in the workload run; the share of
  the delay buffers and of the gate copies was not split out.
