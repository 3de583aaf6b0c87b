21: the reset pins' release bound in the hand-off views
========================================================

The Liberty views of every level timed the release of ``rst_n`` and
``csr_aresetn`` as a recovery check after the block's own clock insertion,
while the block bounds it to one ``clk`` period from the pin. The views
now carry that bound as a recovery arc on each reset pin, and
``make views-check`` passes at all six levels, at SS, TT and FF, so the six
``views_LEVEL`` rows have left ``signoff/pending``. The constraints, RTL,
netlists and layouts of every level are those of release 1.5: only the
Liberty views changed, and only in the two reset pins' arcs and two new
table templates. The views are those of commit e52918b, written by
``make handoff``, whose sessions run on the flow's 8 threads, and checked
with ``make views-check``, whose sessions run on 4.

The arc
-------

The timing model's session writes the model as before and then, in the
same session and corner, finds every path from each reset pin's rising
edge under the block's ``set_max_delay -ignore_clock_latency``
(``handoff/reset_bounds.tcl``). Each path is read, not its slack: the
arrival at the synchronizer's reset pin, derated, less the arrival at the
block's pin, plus the flop's recovery time, which is the path end's margin.
The input delay's reference clock pin arrives late in that session
(847.3 ps at the pin at SS in ``mxu_seq``, of which 575 ps is the input
delay), and a bound backed out of the slack would carry it and the clock
uncertainty (V1). The paths are found at each point of the pin's table: 0,
5, 10, 20, 40, 80 and 160 ps and the pin's max_transition, each with that
transition on the pin.

``handoff/reset_arcs.py`` then takes the worst path over the pin's
synchronizers at each point, and writes it into the model in place of the
model writer's own arc on the pin, a ``setup_rising`` check against
``clk`` after the block's insertion. The new arc is ``recovery_rising``
against ``clk``, a ``rise_constraint`` over ``constrained_pin_transition``.
Assertion stays untimed and no removal arc is added. Every other group of
the model is copied unchanged, and the two table templates go after the
model's own. Each reset pin reaches four synchronizer flops: ``rst_n`` the
core's and the divider's, ``csr_aresetn`` the csr domain's and the
divider's. The worst is the core's for ``rst_n`` and the divider's for
``csr_aresetn`` at every point in both steppings. In the derivative, its
metal fix and revision 2 it is the divider's for ``csr_aresetn``, and for
``rst_n`` the divider's at 16 to 18 of the 24 points of the three corners
and the core's at the others, which is why each point takes its own
worst.

Excerpt of ``build/handoff/mxu_seq/logs/reset_arcs_SS.log``::

  SS rst_n at 0 ps: 172.850 ps at u_core_reset_sync.stage_second$_DFF_PN0_/RESETN (4 paths)
  SS rst_n at 160 ps: 215.274 ps at u_core_reset_sync.stage_second$_DFF_PN0_/RESETN (4 paths)
  SS rst_n at 319.81259 ps: 237.474 ps at u_core_reset_sync.stage_second$_DFF_PN0_/RESETN (4 paths)
  SS csr_aresetn at 0 ps: 142.513 ps at u_clock_divider.u_reset_sync.stage_first$_DFF_PP0_/RESETN (4 paths)

The path grows by 42.4 ps at 160 ps of transition and by 64.6 ps at the
pin's max_transition for ``rst_n`` at SS, and by 18.6 and 24.3 ps for
``csr_aresetn`` (V2). The arcs of every level are tabulated in
*Josselin-SEQ integration notes*, *Resets*.

The step stops on a path left out (the synchronizers reached differ between
two points of the table), a point with no path, a figure that does not
parse, a reset pin with no bound and the paths of another corner than the
model's. ``make reset-arcs-negative`` shows each on a spoiled copy of the
first stepping's SS paths, and that the unspoiled paths give the level's
view byte for byte::

  failed as it must: FAIL  reset arcs: .../path_left_out.tsv: pin rst_n reaches ... a release path is missing
  failed as it must: FAIL  reset arcs: .../no_path.tsv:3: no release path from rst_n at 0 ps
  failed as it must: FAIL  reset arcs: .../unparsed.tsv:3: unparsed line, end_arrival_ps is '1049.8926.5'
  failed as it must: FAIL  reset arcs: .../no_bound.tsv: pin csr_aresetn has no bound
  failed as it must: FAIL  reset arcs: .../mxu_seq_TT.reset_paths.tsv:2: corner TT in the paths, SS in the model
  the unspoiled paths give the level's view

The check
---------

``make views-check`` keeps its rows, their keys and its tolerance of
1.00 ps at SS, TT and FF. It gains, for each reset pin, the same rows at
two nonzero input transitions, about half of the pin's max_transition and
the max_transition itself (159.9 and 319.7 or 319.8 ps, from the committed
view of the corner), set on the pin alike in flat timing and at the
one-instance top. They are named ``rst_n@159.9ps`` and so on, and the check
fails if a reset pin has fewer than two of them.

Slack of the release rows, in ps, with the rising data and ``clk`` edge
and zero transition: flat timing of the routed database, the view of
release 1.5 and the new view, each view with its difference from flat.

=====================  ======  ===============  =========  =========  ==========  =========  ==========
level                  corner  pin              flat       before     difference  after      difference
=====================  ======  ===============  =========  =========  ==========  =========  ==========
``mxu_seq``            SS      ``rst_n``        977.15     1209.53    +232.38     977.15     +0.00
``mxu_seq``            SS      ``csr_aresetn``  1007.49    1246.76    +239.27     1007.49    +0.00
``mxu_seq``            TT      ``rst_n``        1036.06    1215.30    +179.24     1036.06    +0.00
``mxu_seq``            TT      ``csr_aresetn``  1050.63    1238.59    +187.96     1050.63    +0.00
``mxu_seq``            FF      ``rst_n``        1066.66    1215.43    +148.77     1066.66    +0.00
``mxu_seq``            FF      ``csr_aresetn``  1076.14    1235.77    +159.63     1076.14    +0.00
``mxu_seq_eco``        SS      ``rst_n``        937.15     1169.53    +232.38     937.15     +0.00
``mxu_seq_eco``        SS      ``csr_aresetn``  967.49     1206.76    +239.27     967.49     +0.00
``mxu_seq_eco``        TT      ``rst_n``        996.05     1175.30    +179.25     996.05     +0.00
``mxu_seq_eco``        TT      ``csr_aresetn``  1010.63    1198.59    +187.96     1010.63    +0.00
``mxu_seq_eco``        FF      ``rst_n``        1026.66    1175.43    +148.77     1026.66    +0.00
``mxu_seq_eco``        FF      ``csr_aresetn``  1036.14    1195.77    +159.63     1036.14    +0.00
``mxu_seq_1ghz``       SS      ``rst_n``        827.15     1059.53    +232.38     827.15     +0.00
``mxu_seq_1ghz``       SS      ``csr_aresetn``  857.49     1096.76    +239.27     857.49     +0.00
``mxu_seq_1ghz``       TT      ``rst_n``        886.05     1065.30    +179.25     886.05     +0.00
``mxu_seq_1ghz``       TT      ``csr_aresetn``  900.63     1088.59    +187.96     900.63     +0.00
``mxu_seq_1ghz``       FF      ``rst_n``        916.66     1065.43    +148.77     916.66     +0.00
``mxu_seq_1ghz``       FF      ``csr_aresetn``  926.14     1085.77    +159.63     926.14     +0.00
``mxu_seq_w256``       SS      ``rst_n``        991.95     1237.97    +246.02     991.95     +0.00
``mxu_seq_w256``       SS      ``csr_aresetn``  995.45     1236.22    +240.77     995.45     +0.00
``mxu_seq_w256``       TT      ``rst_n``        1041.55    1232.41    +190.86     1041.55    +0.00
``mxu_seq_w256``       TT      ``csr_aresetn``  1044.05    1234.92    +190.87     1044.05    +0.00
``mxu_seq_w256``       FF      ``rst_n``        1069.81    1221.85    +152.04     1069.81    +0.00
``mxu_seq_w256``       FF      ``csr_aresetn``  1072.26    1235.69    +163.43     1072.26    +0.00
``mxu_seq_w256_m1``    SS      ``rst_n``        991.44     1237.48    +246.04     991.44     +0.00
``mxu_seq_w256_m1``    SS      ``csr_aresetn``  994.94     1236.70    +241.76     994.94     +0.00
``mxu_seq_w256_m1``    TT      ``rst_n``        1041.21    1232.40    +191.19     1041.21    +0.00
``mxu_seq_w256_m1``    TT      ``csr_aresetn``  1043.72    1235.27    +191.55     1043.72    +0.00
``mxu_seq_w256_m1``    FF      ``rst_n``        1069.80    1221.84    +152.04     1069.80    +0.00
``mxu_seq_w256_m1``    FF      ``csr_aresetn``  1072.05    1235.94    +163.89     1072.05    +0.00
``mxu_seq_w256_b2``    SS      ``rst_n``        990.64     1237.22    +246.58     990.64     +0.00
``mxu_seq_w256_b2``    SS      ``csr_aresetn``  994.11     1237.63    +243.52     994.11     +0.00
``mxu_seq_w256_b2``    TT      ``rst_n``        1040.55    1231.02    +190.47     1040.55    +0.00
``mxu_seq_w256_b2``    TT      ``csr_aresetn``  1043.04    1236.63    +193.59     1043.04    +0.00
``mxu_seq_w256_b2``    FF      ``rst_n``        1068.85    1220.89    +152.04     1068.85    +0.00
``mxu_seq_w256_b2``    FF      ``csr_aresetn``  1071.64    1237.02    +165.38     1071.64    +0.00
=====================  ======  ===============  =========  =========  ==========  =========  ==========

The rows at the two nonzero transitions agree within 0.01 ps at every
level and corner. Their differences before were those of the zero row
within 1.0 ps, because the model writer's arc is itself a table over the
pin's transition; its fault was the insertion credit. Excerpt of
``build/checks/views_mxu_seq_w256_b2.log``::

  SS reset pin row rst_n setup (data rise, clock rise): view 990.64, flat 990.64, difference +0.00 ps
  SS reset pin row rst_n@159.9ps setup (data rise, clock rise): view 948.16, flat 948.15, difference +0.01 ps
  SS reset pin row rst_n@319.8ps setup (data rise, clock rise): view 926.35, flat 926.35, difference +0.00 ps
  SS rst_n, csr_aresetn: 6 ports, 6 timed rows, 42 untimed on both sides, clock edges clk rise; worst setup and hold +0.01 ps (rst_n@159.9ps setup (data rise, clock rise)); 0 over tolerance
  PASS  mxu_seq_w256_b2: views agree with flat timing within 1.00 ps at SS, TT, FF

Every other row kept its figure. ``make views-check-before-LEVEL`` times
the models as their writer gives them at the one-instance top, with the
same rows, and holds them to the same flat tables. Those models are
release 1.5's committed views byte for byte (all 18 files compared with
the files of c68ee97). At every level the check fails on the reset pins'
18 rows alone, and the two view tables are equal on every other row::

  rows other than the reset pins' equal in both views at SS TT FF
  failed as it must: FAIL  mxu_seq: 18 rows differ from flat timing by more than 1.00 ps or are timed on one side only, ports csr_aresetn, csr_aresetn@159.9ps, csr_aresetn@319.7ps, rst_n, rst_n@159.9ps, rst_n@319.7ps, rst_n@319.8ps

``make views-check-negative`` (20 ps added to two ports of the SS view)
still fails on those two ports, and ``[[rebuilt]]`` of each level's
sign-off passed on the new views (``signoff run --only rebuilt``, 6 of 6
items at each level).

At the chip
-----------

A scratch session on the first stepping at TT timed a path between the
core synchronizer's two flops with and without
``set_max_delay 1000 -ignore_clock_latency``. With it, the path starts at
the launching flop's clock pin at 0 ps (arrival 69.13 ps at the second
flop, against 275.76 ps without it) and the required time is 1,000 ps less
the setup time, with no capture latency. Carried up to a chip, the block's
exception would therefore measure from the chip's register that launches
the reset, not from the block's ``clk`` pin (V3). The integration notes now
state the bound in that one frame and what a chip that times flat sets in
place of the exception.

Release 1.6
-----------

``make release`` ran once on a clean clone of e52918b with an empty HOME,
in 77 minutes, and ended with success (exit 0). Every level gave SIGNOFF
PASS under the release bars (29, 30, 30, 30, 31 and 31 checks passed), its
own checks passed, and ``make views-check`` passed at every level::

  SIGNOFF PASS mxu_seq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  PASS  mxu_seq: views agree with flat timing within 1.00 ps at SS, TT, FF
  SIGNOFF PASS mxu_seq_w256_b2: 31 passed; not applicable: lock, antenna, levels
  PASS  mxu_seq_w256_b2: views agree with flat timing within 1.00 ps at SS, TT, FF
  exit 0

The synthesized netlists, DEFs and routed netlists of all six levels came
out byte for byte as in release 1.5, the 36 view files as committed, and
every figure of the six sign-off reports as in the working build, but for
the coverage and mutants that the release bars count by the locked
testbench alone.

Not run
-------

* No chip was timed with the new views, flat or with the views; the check
  is the one-instance top.
* The arc is one-dimensional: it does not depend on the transition of
  ``clk`` at the block's pin, because the bound gives no credit for the
  block's insertion, which is all that the clock's transition changes.
  The check times ``clk`` at zero transition on both sides and does not
  show it.
