03: clock tree and global routing trials
========================================

The placed design of run 02 was taken through the stock tree builder and
global routing with the macro clock pins off the clock net during the build
and hung on the register tree afterwards, LVT clock buffers and a skew bound
of 40 ps. Timing was repaired after the tree with the constraints read again
(port delays from the mean register arrival), at both corners.

The tree met its limits on placement estimates (latency 272 to 290 ps, skew
18 ps), but on the global routes the latest register of clk came to
347.6 ps, 2.4 ps inside the 350 ps limit, with 68 ps of spread over all
sinks. The builder's own report explains part of it::

   [INFO CTS-0901]  Latency 272.0 - 289.9 ps, skew 17.9 ps, ...
   [WARNING CTS-0928] By the timer the registers of clk lie 58.2 ps apart,
                      over all ways and edges, derates included.

The 5% derates alone are worth about 30 ps at 300 ps of insertion, and the
trunks to the corner slices grew on the global routes, where they must
cross the macros on M5 and above (the root net went from 63 to 77 fF).
Hold repair at the tree and again at global routing added 6,283 buffers,
most on scan paths between leaf clusters.

We then tried the builder's settings, each from the same placement and
judged at global routing (arrival at SS with the late derate):

===========================================  ========  ==========  ===========  ===========
settings                                     buffers   CTS est.    clk latest   spread, all
                                                       skew (ps)   (ps)         sinks (ps)
===========================================  ========  ==========  ===========  ===========
BUFx4 to x16f, max_skew 40 (as left)         411       17.9        347.6        67.7
BUFx8 to x24, max_skew 40                    344       41.0        333.1        77.9
BUFx8 to x24, max_skew 25                    483       13.2        389.8        85.6
as above, apply_ndr full                     483       13.2        390.2        84.1
x8 to x24, max_slew 50, clusters of 48       321       32.3        353.9        91.0
x8 to x24, max_skew 40, no_timing            436       16.9        379.3        94.1
===========================================  ========  ==========  ===========  ===========

A tighter bound at the builder gives a deeper tree, and its skew on the
global routes comes out larger, not smaller. We kept BUFx8 to BUFx24 with a
bound of 40 ps, and changed three things:

* The tree is evened out on the global routes (``repair_clock_tree``, in the
  global-routing hook), and hold is repaired only after that, so that no
  hold buffer is placed against a tree that is about to change.
* The macro buffers aim at the mean register arrival, not 15 ps ahead of
  it, because the skew limit counts the macros and the tree's own spread
  already takes most of it.
* The global-routing adjustments were lowered to 0.25 on M2 and M3 and 0.15
  above. With 0.35 and 0.30 the router kept 75 tracks over the adjusted
  capacity on the narrow rows between the macro tiers (all of them with
  free tracks).

Note that one trial rebuilt the placement without being asked: the stage
rules of the layout make-file depend on the flow settings, and ``-o`` was
given a relative path, which does not match the absolute target names. The
placement came out with the same settings and passed all 36 floorplan
checks, but its tree differed (351 buffers, 387 ps on the global routes),
which shows how much the stock tree moves with small changes. Later stages
are restarted with ``-o`` on the absolute path of the stage's database.

What was not checked here: extracted parasitics (the global-route estimate
proved about 30 ps pessimistic on insertion in run 05), and the shift mode.
