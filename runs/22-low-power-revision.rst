22: the low-power revision with gated macro clocks
==================================================

``mxu_seq_lp`` is the first stepping with a clock gate on each of its
twenty macro clock pins. Its whole sign-off at 69912c3 (layout and views
of 0140454) gave SIGNOFF PASS, 31 checks, ``frozen`` and ``faults``
included, with 97.24 mW on the workload against the 105 mW goal, and was
recorded with ``--record``. ``make checks-mxu_seq_lp`` and
``make views-check-mxu_seq_lp`` passed. The level's synthesized netlist is
e4cb43a0, its DEF 27a77401 and its routed netlist 926d700c (md5). The
first stepping (51b3fc5c, 6c0e08f7, 81c1c0e3) and the derivative (04aeb9e2,
78d02244, a302e7ac) came out byte for byte after the shared tree and
floorplan scripts took the gates.

Cause
-----

The sign-off's instance power of run 14 and the activity of its workload
give the first stepping's 125.59 mW by part (``make power-breakdown`` on
``build/signoff/full``). The kit's macro Liberty charges 1.345 pJ on each
transition of a macro clock pin, and every pin toggles in every cycle.

=========================================  ===========  ===========
part                                       run 14 (mW)  run 22 (mW)
=========================================  ===========  ===========
``fakeram_256x128`` clock pins (16)        37.43        15.41
``fakeregfile_128x64`` clock pins (4)      9.36         3.61
the macros' other pins and leakage         2.90         2.52
fixed macro allowance                      67.00        67.00
macro clock gates and their buffers        0.31         0.16
rest of the clock tree                     3.89         3.95
logic                                      4.71         4.60
total (``power_mw``)                       125.59       97.24
=========================================  ===========  ===========

The macro clock pins took 46.8 mW, against 4.7 mW of logic. The run 14
row "macro clock gates and their buffers" is the 18 ungated macro
buffers. The static drop went from 1.69% and 1.71% (VDD, VSS) to 0.97%
and 0.98% (6.9 mV).

``make gate-edges`` counts each pin's rising edges on the workload's
simulation of the final netlist (6,217 cycles) against the cycles in which
its gate's enable is high:

========================  ================  =====================
pins                      edges = enabled   share of cycles open
========================  ================  =====================
8 weight ``A`` ``clk``    2,561 each        41.2%
8 weight ``B`` ``clk``    2,562 each        41.2%
2 queue ``wclk``          24 each           0.4%
2 queue ``rclk``          4,771 each        76.7%
========================  ================  =====================

The read gate's superset, a non-empty queue, is open in 4,771 cycles for
25 reads. It keeps 3.6 mW of the saving out of reach, and the level still
meets its goal with 7.8 mW to spare.

Layout
------

The level is laid out by the first stepping's scripts with its own
settings (``flow/lp/config.mk``), each from a trial of this run:

* Every pin comes from the first stepping's routed DEF
  (``flow/base_pins.tcl``, which the derivative now shares). The first
  trial let the pin placer place them, and 1,772 pin lines differed.
* The tree script takes a gate that drives only macro clock pins as the
  macro's own: it stands beside the macro's ``BUFx12f`` clock buffer,
  drives it, and hangs on the tap. The balance counts it as a macro
  cluster, and the gate's 40 to 60 ps take the place of one or two of the
  chain's delay buffers.
* The port registers are aimed at the first stepping's arrivals, as in the
  derivative. With the common target they came out 4 ps later at SS and
  ``csr_clk`` 10 ps later.
* The first layout without full adders placed one register of array row
  band 0 alone in the north-west slot. Its gate's copy there, an
  ``ICGx1``, drove the tree builder's ``BUFx24`` root with a 106 ps edge,
  the register came at 339.7 ps, and ``check-clocks`` failed with 80.8 ps
  of skew. Every register clock gate of the level now takes ``ICGx4``.
* The ``csr_clk`` registers then came 5.5 ps early at SS, because their tap
  drives two clusters here and five in the first stepping. The divider's
  gate has no delay buffer, and one buffer adds 16 ps or more, so the first
  buffer of its tree is sized instead (``BUFx8``, from ``BUFx24``), which
  brings them to +1.3 ps.
* The first full sign-off read 4.5 ps of hold at FF from ``wt_data`` to the
  west lane registers, where global routes had 16.0 ps, under the 6 ps
  kept for the chip. A hold margin of 19 left 4.1 ps, 24 gave 8.0 ps, and
  22 gives 7.4 ps. At 24 one row of the views check (``arr_cmd_valid``'s
  clock-to-output at TT, a reset-driven path through a ``BUFx2`` port
  buffer) read 1.004 ps from flat timing, against the 1.00 ps tolerance;
  at 22 and 23 every row was within it.
* The first layout's views were 4.3 ps optimistic at SS on ``inst_valid``
  setup. Its worst path ran through a full adder's arc from ``CON`` to
  ``SN``, which the timing model writer leaves out: with those arcs
  disabled, flat timing gave the view's figure. The level's synthesis
  takes no ``FAx1`` (19,380 cells after synthesis against 19,309 with
  them).

Gates and tree
--------------

``make macro-clocks`` on the hand-off database and its extracted wires,
against the same report on the first stepping:

====================================  ===================  =================
figure                                first stepping       run 22
====================================  ===================  =================
macro pin arrival at SS               253.1 to 273.4 ps    258.3 to 281.9 ps
macro pin slew at SS                  25.4 to 48.4 ps      25.6 to 26.9 ps
lead over the registers' mean, SS     +7.7 to +28.0 ps     -0.6 to +23.1 ps
                                      (mean +14.4)         (mean +10.7)
register-to-macro hold at FF          +8.3 ps              +18.0 ps
gate setup at SS, hold at FF          n/a                  +327.8, +121.0 ps
``clk`` insertion, skew at SS         297.3, 45.5 ps       304.6, 45.4 ps
(``check-clocks``)
====================================  ===================  =================

The queue macros' pins had one buffer for both pins in the first stepping
(48 ps of slew) and have one each here. The gates' own clock pins arrive
at 193.9 to 220.0 ps at SS, ahead of the registers as every clock gate
is, and are cells of the tree, not sinks, in the skew.

Each edge's port registers land within 1.3 ps of the first stepping's at
SS, TT and FF (``make port-arrivals``):

=====  ===========  ======================
edge   clock        SS / TT / FF (ps)
=====  ===========  ======================
west   ``clk``      -0.5 / +0.5 / +1.1
north  ``clk``      +0.1 / -0.3 / -0.5
north  ``csr_clk``  +1.3 / +0.1 / -0.7
south  ``clk``      +0.3 / +0.8 / +1.1
east   ``clk``      +0.2 / +0.6 / +0.8
=====  ===========  ======================

Proof and tests
---------------

* The locked testbench passes unchanged on the RTL and on both netlists
  (sign-off ``bench`` and ``gatesim``), with the wrapper assertions on in
  every RTL run. Coverage is 100% (712 lines, 325 branches), and the 30
  drawn mutants and the 20 in control logic are all caught. The draw holds
  no mutant that leaves a gate open alone: mutant 10 holds a weight
  macro's ``ce_in`` high at the macro's pin and was set aside by the
  sign-off's rule for a RAM's idle pins.
* The ``[[fault]]`` ``gate_enable_early`` opens the queue's write gate on
  ``push``, one cycle early: the wrapper's assertion fails in the
  ``workload`` run.
* ``make gated-clock-equiv``: EQUIVALENT, 1,394 of 1,394 points, 18 s. The
  negative cases are NOT-EQUIVALENT: the same early write gate (at
  ``ub_wr_addr[11]``) and the weight macros' ``A`` gates on ``read_a``
  alone, which loses every fill write (at ``arr_wt_row[1001]``). With
  stubs that load reads and writes into the same registers, a lost write
  was covered by the next read's load and the weight case ended
  undecided after 503 s; the weight stub now keeps them apart.
* ``make gate-edges-negative``: a weight gate bypassed (its buffer moved to
  the gate's clock net) fails on that pin with no gate, and the same gate
  held open fails as a pin that toggles every cycle (6,217 edges in 6,217
  cycles). ``make macro-clocks-negative`` fails on the first stepping's 20
  ungated pins.

Excerpt of the sign-off::

  PASS  frozen       4 of 4 items passed, 95 s
  PASS  power        3 of 3 items passed, 304 s
  PASS  faults       1 of 1 items passed, 62 s
  SIGNOFF PASS mxu_seq_lp: 31 passed; not applicable: antenna, levels, record

What failed or went unchecked
-----------------------------

* The gate-edge count runs the netlist without cell delays, so a gate
  found by the trace gives exactly its enabled cycles, and the 1% bound
  never binds. What catches a fault there is the trace and the
  every-cycle rule. The script models the kit's flops itself, because the
  kit's flop models shift a whole chain in one edge in that simulator; the
  gates are the kit's own model.
* The stub comparison proves the candidate's netlist, synthesized from
  the revision's RTL, against the first stepping's RTL, not RTL against
  RTL, and holds ``scan_en`` at 0. Memory contents are outside it.
* The lead of the weight macros ranges from -0.6 to +23.1 ps against the
  built 15 ps: slices 0, 2 and 5 come within 5 ps of their registers at
  SS. Hold into the macros is still +18.0 ps at FF.
* The macros have typical-only views, so the power, the breakdown and the
  drop are estimates, as at every level.

Release 1.7
-----------

``make release`` ran once on a clean clone of 69912c3 with an empty HOME
and ended with success (exit 0) in 107 minutes. All seven levels gave
SIGNOFF PASS under ``--release`` (29, 30, 30, 30, 31, 31 and 31 checks
passed), and every own check, ``make port-arrivals`` and
``make views-check`` passed at every level. The synthesized netlists, DEFs
and routed netlists of all seven levels came out byte for byte as in the
working build, the 42 committed view files equal the rebuilt ones, and the
GDS files differ only in their record dates. The sign-off figures equal
the working build's but for the RTL simulation's run time and, as at
release 1.6, coverage and mutants of the metal fix and revision 2 under
the release bars. Excerpt of the run's log::

  SIGNOFF PASS mxu_seq_w256_b2: 31 passed; not applicable: lock, antenna, levels
  SIGNOFF PASS mxu_seq_lp: 31 passed; not applicable: lock, antenna, levels
  PASS  0 of 15 edge means over 5 ps, farthest +1.3 ps (north csr_clk at SS)
  PASS  20 macro clock pins within 1% of their gates' enabled cycles (largest difference 0.00%), gates open 0.4 to 76.7% of 6217 cycles
  PASS  mxu_seq_lp: views agree with flat timing within 1.00 ps at SS, TT, FF
  release exit 0

A clean-clone ``make ci`` with an empty HOME passed beside it in 7.8
minutes.
