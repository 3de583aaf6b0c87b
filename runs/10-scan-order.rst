10: scan chain order on the clock tree
======================================

The chains are stitched by location after the first global placement, in
horizontal bands of 12 um, before any clock tree exists. On the routed layout
of run 07, 3,073 of the 7,164 shift hops joined flops of different leaf
clusters, and the hold repair at global routing padded those whose launch
cluster was clocked earlier than the capture cluster::

   [INFO RSZ-0046] Found 2360 endpoints with hold violations.
   ...  0 | ... | -64.797 | -25761.458 | u_inst_queue.input_data\[88\]$_DFF_P_/SI

Tracing each of the 6,187 hold buffers of run 07 forward to the pin it
serves gave 1,546 on shift hops, 397 in front of macro inputs and 4,193 in
front of other register and logic inputs (port input registers among them),
so shift hops were a quarter of the count, not most of it.

The chains are now ordered again in the global-routing hook
(``flow/scan_restitch.tcl``), on the finished tree and before the hold
repair. Each chain keeps its flops, its first flop on ``scan_in`` and its
last flop on ``scan_out``, so the lengths (896 and 897) and the port
connections are unchanged. The flops in between are grouped by the net that
clocks them, the groups follow each other from the latest fast-corner
arrival to the earliest, so that a hop between groups launches no earlier
than it captures, and each group is walked from flop to nearest flop.
Buffers that earlier repairs had left on shift hops and that serve nothing
after the re-stitch are removed (173 on the stock tree). The synchronizer
flops have no scan twin and stay off the chains.

With the chains re-ordered and the hold margin of 15 ps, the stock tree
missed hold at FF by 1.3 ps on a port input (``inst_data[17]`` to
``u_inst_queue.input_data[17]``), a path without a shift hop. The flow's own
extraction left it at a few picoseconds after a repair to 15 ps on global
routes, the gap between estimate and extraction that run 07 notes, and the
new order had only moved the placement enough to show it. The H-tree of
run 09 missed by up to 5.8 ps on port and macro inputs for the same reason.
A hold margin of 20 ps cost about 600 buffers on either tree and passed
hold at FF on the stock tree.

The hop counts come from the routed databases, the hold buffers from the
repair logs (tree stage, global routing, shift-mode session) and their kinds
from tracing each buffer to the pin it serves. Hold slack is the sign-off's
at FF, the worst of hold and removal in the shift mode.

=================================  ========  =========  =========  =========  =========
figure                             run 07    stock,     stock,     H-tree,    H-tree,
                                             re-order,  re-order,  as         re-order,
                                             15 ps      20 ps      stitched   20 ps
=================================  ========  =========  =========  =========  =========
hops within one leaf cluster       4,091     6,721      6,721      3,943      6,699
hops across clusters               3,073     443        443        3,221      465
hold buffers                       6,187     4,556      5,153      4,272      3,161
of them on shift hops              1,546     81         346        1,571      300
hold slack at FF, func (ps)        +4.4      -1.3       +5.7       -9.7       -2.1
hold slack at FF, shift (ps)       +4.5      -1.0       +3.9       -9.7       -1.9
standard-cell area (um2)           5,117     4,958      5,002      5,016      4,952
=================================  ========  =========  =========  =========  =========

The third column is the adopted flow. With the chains as stitched, the
H-tree's worst hold at FF was a shift hop between two clusters
(``u_inst_queue.input_data[50]`` to ``input_data[9]``, 31 ps of skew at FF).
Re-ordered, no path at the top of the sign-off's hold reports is a shift
hop on either tree. The higher margin pads more hops inside a cluster (346
buffers), where the clock-to-output of the launching flop alone does not
cover 20 ps.

The whole sign-off passed on the adopted layout but for the open ``record``
item (run 09 gives its figures). The project's checks passed on it too: ``make checks`` (8 of 8
chains shift, lengths 896 to 897), ``make checks-negative`` (each spoiled
input failed for its fault), and ``scripts/check_floorplan.py`` on the placed
DEF (36 of 36) and, for its chain items, on the final DEF. The first and last
flop of every chain were compared between the placed and the final DEF and
are the same. On the final DEF the floorplan check also fails "channels hold
their slice", as it does on run 07's final DEF, because filler cells fill the
channels by then; that item is meant for the placed design.

Not checked: ATPG, which the project does not run, and the cost of the 20 ps
margin to setup, which fell from +73.0 to +48.8 ps at SS on the stock tree
(the worst path now starts at ``inst_valid``) and was not taken apart.

Decision
--------

The signed-off layout (run 08) keeps the placement order and the margin of
15 ps. With the re-order and 20 ps, the sign-off's setup figure fell from
+82.9 ps to +4.5 ps, on the ``csr_aresetn`` recovery path, which then
carried nine hold buffers. That would leave nothing of the 40 ps that the
ECO to 1.11 ns takes from every path. The re-order stays in the flow behind
``SCAN_REORDER = 1``, and this run repeats with::

   make -o build/synth/mxu_seq.v flow-final SCAN_REORDER=1 HOLD_SLACK_MARGIN=20

With both left at their defaults the flow rebuilds run 08's DEF and netlist
byte for byte.
