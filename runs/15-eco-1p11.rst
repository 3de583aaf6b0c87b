15: timing ECO to 1.11 ns on the frozen base
=============================================

Since run 17 the 900 MHz revision is the second stepping, the database of
run 16's round signed off at 1.11 ns. This run stays as the record of
what the base alone gives at 1.11 ns.

The ECO revision (level ``mxu_seq_eco``) takes the routed database of run
14, the base at netlist freeze, to 1.11 ns (900 MHz) by scripted rounds
(``make eco``, scripts in ``eco/``). The functional SDC reads its period
from ``CLK_PERIOD_PS``, 1150 for the base and 1110 for the ECO, so both
revisions time one set of constraints. The shift mode keeps its 10 ns.

Round 0 times the base at 1.11 ns with no change. It meets setup and hold
in both modes at SS, TT and FF, so round 1 found no end to repair and
touched no instance. Its netlist is proved equal to the frozen base's, and
its database, DEF and netlist are the base's byte for byte.

Rounds
------

Each round reads the previous round's database and the wires extracted
from its DEF with the hand-off's extraction (``flow/extract.tcl``), which
equals the sign-off's. ASAP7 has one set of extraction rules, so the three
corners read one SPEF, as in the sign-off run. A ``func`` round times the
mode at SS, TT and FF, repairs setup by cell size, Vt and buffers (no pin
swaps, cloning or rebuilt logic, and the clock tree kept out), then hold on
the ends that fall below 6 ps, the margin kept at FF. Cells that the hold
repair pushed aside go back to their places, every unchanged cell is locked
around the detailed placement, and the nets of changed cells lose their
wires and are routed again incrementally. Fill goes back, both modes are
timed at every corner on the new extraction, and the round's netlist is
proved equal to the frozen base's routed netlist. A round that leaves a
miss worse than it found it stops, and the last round fails on any
negative slack.

The checker's direct comparison of a routed netlist with the RTL ends
without a relation between the registers on this layout (after 11 minutes
of a one-hour budget, and again within 15-minute budgets with the resets
named, with cloned clock gates allowed and with clock gates taken as
enables),
because the H-tree splits clock gates into 39 more copies, one for each
region, which it cannot pair with the RTL's gates. The chain of proofs is
therefore: ``make equiv`` proves the synthesized netlist equal to the RTL,
the sign-off's ``equiv`` check proves the base's routed netlist equal to
the synthesized one, and each round is proved equal to the base's routed
netlist (``make equiv-netlist``). A copy of a round's netlist with one
``AND2`` made an ``OR2`` fails the last proof (``make eco-checks-negative``).

Results at 1.11 ns
------------------

Sign-off slack of the ECO revision at every mode and corner (whole run,
``build/signoff/eco``), in ps. TNS is 0 in every mode and corner in the
rounds' own timing, which reads setup about 6 ps worse than the sign-off
(+5.3 ps at SS).

======  ======  ==============  ==============
mode    corner  setup           hold
======  ======  ==============  ==============
func    SS      +11.1           +25.4
func    TT      +148.1          +15.0
func    FF      +209.3          +8.2
shift   SS      +4,186.9        +25.3
shift   TT      +4,366.2        +15.0
shift   FF      +4,443.1        +8.3
======  ======  ==============  ==============

This table first gave +4,238.5 and +4,381.9 ps of ``shift`` setup at SS
and TT, and the README and the integration notes +4,238 ps. Neither figure
is in the report of this run (``build/signoff/eco``), which holds +4,186.9
and +4,366.2 ps, the same as the base's run 14 and as a clean-checkout
``make signoff`` of 41c7e5b. No kept report holds them: the nearest are
the run 08 layout's sign-off (+4,243.4 and +4,376.8 ps) and a port-input
path of this round's own shift report at SS (+4,238.9 ps), so they were
most likely copied from a report of another run. The table now gives this
run's figures.

Recovery is +95.0 ps at SS in ``func`` (from ``rst_n``), and removal in
``shift`` +11.2 ps at FF (from ``csr_aresetn``).

=================================  ==============  ==============  ==========
figure                             base, 1.15 ns   ECO, 1.11 ns    limit
=================================  ==============  ==============  ==========
setup slack, func SS               +48.9 ps        +11.1 ps        0
hold slack, worst (FF)             +8.2 ps         +8.2 ps         0
instances touched                  n/a             0 of 29,256     2%
SLVT share                         1.23%           1.23%           28%
``clk`` insertion, skew at SS      297.3, 45.5 ps  297.3, 45.5 ps  350, 80 ps
``csr_clk`` insertion, skew at SS  274.2, 2.9 ps   274.2, 2.9 ps   420, 80 ps
macros in their start places       n/a             18 of 18        all
=================================  ==============  ==============  ==========

The worst setup path at 1.11 ns is the issue decision,
``u_inst_decoder.record_ub_end[1]`` to ``u_inst_queue.level[7]``, which had
+49.9 ps at 1.15 ns and loses the whole 40 ps cut less 1.2 ps of
uncertainty. Port paths lose only the share of the cut outside their
budget.

The rounds on real changes
--------------------------

To try the rounds where they must work, the frozen base was taken to
1.07 ns, where it misses by 33.5 ps at SS (``make eco ECO_DIR=build/eco-trial
ECO_PERIOD_PS=1070 ECO_ROUNDS="func func"``):

=====  ===============================  ========================  ===========
round  setup at SS, worst and TNS (ps)  touched                   equivalence
=====  ===============================  ========================  ===========
0      -33.5, -205.4                    n/a                       n/a
1      -1.8, -2.1                       7 resized, 21 Vt swapped  equivalent
2      +0.6, 0                          2 resized                 equivalent
=====  ===============================  ========================  ===========

Hold at FF stayed at +8.2 ps or better. ``make eco-checks`` passed on the
trial (30 of 29,256 instances touched, 0.10%; 18 macros in place; SLVT
1.25%; insertion and skew unchanged), and the sign-off's ``frozen`` check
passes on its DEF (see below). A round takes about a minute with 4
threads: 6 to 13 s for repair, placement and routing, 20 to 26 s for the
extraction, 5 to 9 s for the six timing runs and a few seconds for the
proof.

Sign-off
--------

The whole sign-off of the ECO revision passes every check but one. Power
is 127.6 mW on the workload run at 1.11 ns (``[power] workload`` passes the
bench that period), and the IR drop 1.73% (VDD) and 1.76% (VSS). The
``frozen`` check refuses to compare the final layout with the start,
because they are the same file content ("frozen.start is the final layout
itself"), which is what an ECO that needs no change leaves. The item
stands in ``signoff/pending`` as a fault of the command, with ``make
eco-checks`` in its place (instances touched, macro places, SLVT share and
the clock tree), so the ECO revision's verdict is SIGNOFF OPEN, not PASS.
On the 1.07 ns trial, whose DEF differs, the same check passes every kept
item.

Not checked: the DRT-1231 retry of the round script never ran.
