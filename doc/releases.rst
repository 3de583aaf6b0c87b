Josselin-SEQ releases
=====================

Josselin-SEQ (``mxu_seq``), the matrix-unit sequencer with its weight FIFO
for one 128x128 INT8 systolic array, is released as a commit of its
repository. On a clean clone of that commit, ``make release`` builds every
level from its sources to GDS with its hand-off views, runs each level's
whole sign-off under the sign-off's release bars (``--release``, which take
no pending row), and runs the project's own checks and the check of the
views against flat timing. A release is signed off as a whole only when
every level gives SIGNOFF PASS, every own check and the views check pass,
and the run ends with success. Release 1.9 (commit 9bc15f2) holds eight
levels and is signed off as a whole. When each release was stated, the
commits after it had changed documents and run records only.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it added
     - levels
     - ``make release`` on a clean clone
     - SIGNOFF PASS under the release bars
     - views against flat timing
     - exit
   * - 1.0
     - bd0a61f
     - the first stepping and the ECO revision at 1.11 ns
     - 2
     - 30 minutes
     - the base. The ECO revision failed on ``frozen`` alone
     - not yet a target
     - 2
   * - 1.1
     - ffa3502
     - the 1 GHz level
     - 3
     - 50 minutes
     - the base and the 1 GHz level. The ECO revision failed on ``frozen``
       alone
     - failed on the two reset pins
     - 2
   * - 1.2
     - 71bc5d3
     - the second stepping as one database
     - 3
     - 38 minutes
     - all three
     - failed on the two reset pins
     - 2
   * - 1.3
     - 62c9242
     - the derivative ``mxu_seq_w256``
     - 4
     - 43 minutes
     - all four
     - failed on the two reset pins
     - 2
   * - 1.4
     - efd7fcf
     - the spared derivative and its first metal fix ``mxu_seq_w256_m1``
     - 5
     - 87 minutes
     - all five
     - failed on the two reset pins
     - 2
   * - 1.5
     - c68ee97
     - the derivative's base-layer revision 2 ``mxu_seq_w256_b2``
     - 6
     - 84 minutes
     - all six
     - failed on the two reset pins
     - 2
   * - 1.6
     - e52918b
     - the reset pins' release bound in the views as a recovery arc
     - 6
     - 77 minutes
     - all six
     - passed
     - 0
   * - 1.7
     - 69912c3
     - the low-power revision ``mxu_seq_lp``
     - 7
     - 107 minutes
     - all seven
     - passed
     - 0
   * - 1.8
     - a1ce24e
     - the narrower outline ``mxu_seq_narrow`` and ``make lint``
     - 8
     - 106 minutes
     - all eight
     - passed
     - 0
   * - 1.9
     - 9bc15f2
     - the static IR-drop bar of 2% per rail at every level
     - 8
     - 124 minutes
     - all eight
     - passed
     - 0

The exit status of releases 1.0 to 1.2 and the checks passed in releases 1.0
and 1.1 are read from their runs' logs. The others are as they were recorded
when each release was stated.

Release 1.0
-----------

Release 1.0 is commit bd0a61f. It holds the base (the first stepping,
1.15 ns, run 14) and the ECO revision at 1.11 ns, which was the base
unchanged because the base already met 1.11 ns (run 15). It added the following.

* The specification, the ports and registers note, the design review (R1 to
  R19), the two Murphi models and the Python reference model.
* The full-size RTL (32 scoreboard entries, 19,266 cells after synthesis)
  and its self-checking testbench, with every drawn mutant caught and 100%
  line and branch coverage.
* The floorplan, scan (eight chains of 896 and 897 flops, ordered on the
  clock tree), the planned trunk and H-tree balanced at SS and FF (297.3 ps
  of insertion, 45.5 ps of skew), routing, fill and GDS. Setup, hold,
  clocks, electrical rules, DRC, LVS and IR drop pass at the sign-off
  corners, and at least 6 ps of hold is kept at FF in every mode (8.2 ps).
* Hold buffers classed by cause and cut from 6,187 to 2,308 (runs 12 to 14).
  The flow's estimates are priced by the sign-off's extraction rules, so
  that its hold margin is the one the sign-off sees.
* The timing ECO as scripted rounds (``eco/``), with the ECO revision's own
  checks and its configuration with its clock limits.
* The project's own checks of scan shift, four-state power-up, clock
  insertion and skew, utilization and SLVT share.
* The hand-off views of both revisions (``make handoff``) and the
  integration notes.

On a clean clone of bd0a61f, ``make release`` rebuilt both revisions to GDS
with their views in 30 minutes, the base byte for byte in its DEF, netlist
and Liberty views, and printed every figure of the targets table again.
Under the release bars the base gave SIGNOFF PASS and the ECO revision
SIGNOFF FAIL on ``frozen`` alone (29 other checks passed). That check
stopped because the ECO round touched nothing, so its start was the final
layout itself. Both revisions' own checks passed. The run ended with a
failure (exit 2). The release recorded no checksums.

Release 1.1
-----------

Release 1.1 is commit ffa3502. It adds the 1 GHz level, a database of its
own made by one ``vt`` round on the base, which gives SIGNOFF PASS at 1.00
ns with its ``frozen`` check included (run 16). The ECO revision at 1.11 ns
was still the base unchanged. From this release the testbench is locked with
the limits, and ``tb/`` is the locked copy byte for byte.

On a clean clone of ffa3502, ``make release`` rebuilt all three levels to
GDS with their views in 50 minutes, byte for byte in their DEFs, netlists
and committed views, and printed every figure of the targets table again.
Under the release bars the base and the 1 GHz level gave SIGNOFF PASS and
the ECO revision SIGNOFF FAIL on ``frozen`` alone (29 other checks passed).
The check stopped again with sign-off 1.6d. ``make checks`` and ``make
eco-checks-LEVEL`` passed at every level. ``make views-check`` failed on the
two reset pins at every level, so the run ended with a failure (exit 2). The
release recorded no checksums.

Release 1.2
-----------

Release 1.2 is commit 71bc5d3. It makes the 900 MHz revision and the 1 GHz
grade one database, the second stepping, where release 1.1 had the 900 MHz
revision as the base unchanged and the 1 GHz level as a database of its own
(run 17). One round swaps 374 cells to SLVT in place (1.28% of the base's
instances) to close 1.00 ns with 10 ps of setup kept. The second stepping is
signed off as it stands at 1.11 ns and at 1.00 ns, each level with its own
checks (instances touched, macro places, SLVT, clock tree, slack and 6 ps of
hold at FF, each seen to fail on a spoiled input) and its configuration with
its clock limits. The masks that differ from the first stepping's are listed
by ``make eco-masks-LEVEL``.

On a clean clone of 71bc5d3, ``make release`` built the first stepping and,
once, the second stepping to GDS with the views of all three levels in 38
minutes, byte for byte in their DEFs, netlists and committed views, and
printed every figure of the targets table again. Under the release bars all
three levels gave SIGNOFF PASS, with the counts of *Checks passed* below.
``make checks`` and ``make eco-checks-LEVEL`` passed at every level. ``make
views-check`` failed on the two reset pins at every level, so the run ended
with a failure (exit 2). The first stepping's DEF was 6c0e08f7 and the
second stepping's defbebbd (md5).

Release 1.3
-----------

Release 1.3 is commit 62c9242. It adds the derivative ``mxu_seq_w256`` to
the two steppings of release 1.2, whose databases it leaves byte for byte as
they were. The derivative holds its weight FIFO in eight 256x256 macros. It
has its own RTL file set (four wide slices, their macro wrapper and our
model of ``fakeram7_256x256``) with every bench run, 100% line and branch
coverage, every drawn mutant caught (17 of the 50 in its own files) and
``make equiv``. Its floorplan has two pair columns, with every pin copied
from the first stepping's routed DEF and fixed, as the ``frozen`` check
proves. It has its own H-tree (296.5 ps of insertion, 57.4 ps of skew),
eight chains of 885 and 886 flops, its hand-off views and its own checks
(run 18). Run 18 gave it +56.3 ps of setup at SS, +8.0 ps of hold at FF,
57.4 ps of skew, 24.3 ps of port register skew, and its port registers 7 to
23 ps earlier than the first stepping's. A checkout of 62c9242 still rebuilds
this derivative, and later releases build the spared derivative in its
place.

On a clean clone of 62c9242 with an empty HOME, ``make release`` built the
first stepping, the second stepping once and the derivative to GDS with the
views of all four levels in 43 minutes. Their synthesized netlists, DEFs and
routed netlists and all 24 committed view files came out byte for byte as in
the working build, and the GDS files differ from it only in the dates of
their library and structure records. It printed every figure of the targets
table again. Under the release bars all four levels gave SIGNOFF PASS, with
the counts of *Checks passed* below. ``make checks``, ``make
eco-checks-LEVEL`` and ``make checks-mxu_seq_w256`` passed. ``make
views-check`` failed on the two reset pins at every level, so the run ended
with a failure (exit 2).

Release 1.4
-----------

Release 1.4 is commit efd7fcf. It adds the spared derivative and its first
metal fix to the levels of release 1.3, whose steppings it leaves byte for
byte as they were (run 19).

* The spared derivative has 28 groups of eleven RVT cells on a grid over
  every standard-cell region, placed after global placement and fixed before
  legalization. Its clock clusters are aimed at the first stepping's
  arrivals, and every edge's port registers land within 4.5 ps of them at
  SS, TT and FF (``make port-arrivals``, seen to fail on a tight tolerance
  and a cut database).
* The ``REVISION`` register is a patch to a copy of the RTL with its own
  bench. The bench runs on the RTL in the sign-off and on both netlists in
  ``make m1-revision-netlists``, and a ``[[fault]]`` leaves the patch out.
* The fix is made from 38 spares, with its 73 nets routed alone around every
  other wire and spliced into the DEF. ``frozen`` on every metal and via
  layer, ``equiv`` and ``rtl`` prove it. It has its own views and own
  checks.

On a clean clone of efd7fcf with an empty HOME, ``make release`` built the
first stepping, the second stepping once, the spared derivative and its
metal fix to GDS with the views of all five levels in 87 minutes, beside a
DRC draw and a CI run. Their synthesized netlists, DEFs and routed netlists
came out byte for byte as in the working build (checksums below), all 30
committed view files equal the rebuilt ones, and the GDS files differ from
the working build's only in the dates of their library and structure
records. It printed every figure of the targets table again. Under the
release bars all five levels gave SIGNOFF PASS, with the counts of *Checks
passed* below. ``make checks``, ``make eco-checks-LEVEL``, ``make
checks-mxu_seq_w256``, ``make port-arrivals`` and ``make
checks-mxu_seq_w256_m1`` passed. ``make views-check`` failed on the two
reset pins at every level, so the run ended with a failure (exit 2).

Release 1.5
-----------

Release 1.5 is commit c68ee97. It adds the derivative's base-layer revision
2 to the levels of release 1.4, whose five levels it leaves byte for byte as
they were (run 20).

* The ``ERROR_AT`` register is a second patch with its own bench of 861
  checks. The bench runs on the RTL in the sign-off and on both netlists in
  ``make b2-error-at-netlists``, and a ``[[fault]]`` captures at every
  error. The model and the specification give the count for each error bit.
* The ECO on the metal fix's routed database copies the register's cone from
  the resynthesized netlist. It adds 304 cells within 30 um of the CSR
  registers on sites freed of fill and decap, and hangs the clock gate off a
  ``csr_clk`` leaf with no new tree buffer. It joins four flops to each
  chain, restraps ``REVISION`` to 0x00010200 and adds three spare groups. It
  routes its 418 nets alone, with the port registers' clock tracks kept
  free.
* ``frozen`` (base layers, placement and clock tree with the ECO's cells
  excepted, every metal and via layer), ``equiv`` and ``rtl`` prove it. It
  has its own views, own checks and negative cases.

On a clean clone of c68ee97 with an empty HOME, ``make release`` built the
first stepping, the second stepping once, the spared derivative, its metal
fix and its revision 2 to GDS with the views of all six levels in 84
minutes, beside a CI run. Their synthesized netlists, DEFs and routed
netlists came out byte for byte as in the working build (checksums below),
all 36 committed view files equal the rebuilt ones, and the GDS files differ
from the working build's only in the dates of their library and structure
records. Every figure of the targets table came out again. Under the release
bars all six levels gave SIGNOFF PASS, with the counts of *Checks passed*
below. ``make checks``, ``make eco-checks-LEVEL``, the own checks of the
derivative, the metal fix and revision 2 and ``make port-arrivals`` (+4.9 ps
at worst) passed. ``make views-check`` failed on the two reset pins at every
level, so the run ended with a failure (exit 2).

Release 1.6
-----------

Release 1.6 is commit e52918b. It changes the Liberty views of all six
levels, in the two reset pins' arcs alone, and leaves the constraints, RTL,
netlists and layouts of release 1.5 byte for byte as they were (run 21).
Each reset pin's release bound is carried as a recovery arc over the pin's
transition. Every port and every reset-pin row is within 1 ps of flat timing
at SS, TT and FF (``make views-check``).

On a clean clone of e52918b with an empty HOME, ``make release`` built the
first stepping, the second stepping once, the spared derivative, its metal
fix and its revision 2 to GDS with the views of all six levels in 77
minutes. Their synthesized netlists, DEFs and routed netlists came out byte
for byte as in the working build and in release 1.5 (checksums below), all
36 committed view files equal the rebuilt ones, and the GDS files differ
from the working build's only in the dates of their library and structure
records. Every figure of the sign-off reports equals the working build's,
and with it the targets table, but for coverage and mutants of the metal fix
and revision 2, which the release bars count by the locked testbench alone
(the table gives both). Under the release bars all six levels gave SIGNOFF
PASS, with the counts of *Checks passed* below. ``make checks``, ``make
eco-checks-LEVEL``, the own checks of the derivative, the metal fix and
revision 2, ``make port-arrivals`` (+4.2, +4.5 and +4.9 ps at worst) and
``make views-check`` at all six levels passed, and the run ended with
success (exit 0). This is the first release that is signed off as a whole.

Release 1.7
-----------

Release 1.7 is commit 69912c3. It adds the low-power revision ``mxu_seq_lp``
and leaves the RTL, netlists, layouts and views of the six levels of release
1.6 byte for byte as they were (run 22).

* A clock gate stands on each of the twenty macro clock pins, behind the
  define ``GATED_MACRO_CLOCKS`` of its design description. The gates take
  the weight macros' ``ce_in`` net, the queue's write enable and a non-empty
  queue, and each wrapper asserts that its macro's enable implies its
  gate's. The first stepping's RTL, netlist and layout are unchanged.
* Each gate stands beside its macro and drives the macro's own clock buffer,
  and the balance counts it as a macro cluster.
* The workload takes 97.2 mW against 125.6 mW, and the macro clock pins fall
  from 46.8 to 19.0 mW.
* ``make gated-clock-equiv`` proves the gates as enables of stub registers
  against the first stepping's RTL. ``make gate-edges`` counts each pin's
  edges against its gate's enable on the workload. A ``[[fault]]`` has a
  gate one cycle early. Each of these has its negative case, and the level
  has its own views and own checks.

On a clean clone of 69912c3 with an empty HOME, ``make release`` built the
first stepping, the second stepping once, the spared derivative, its metal
fix, its revision 2 and the low-power revision to GDS with the views of all
seven levels in 107 minutes. Their synthesized netlists, DEFs and routed
netlists came out byte for byte as in the working build, and for the six
earlier levels as in release 1.6 (checksums below). All 42 committed view
files equal the rebuilt ones, and the GDS files differ from the working
build's only in the dates of their library and structure records. Every
figure of the sign-off reports equals the working build's, and with it the
targets table, but for the run time of the RTL simulation and coverage and
mutants of the metal fix and revision 2, which the release bars count by the
locked testbench alone (the table gives both). Under the release bars all
seven levels gave SIGNOFF PASS, with the counts of *Checks passed* below.
``make checks``, ``make eco-checks-LEVEL``, the own checks of the
derivative, the metal fix, revision 2 and the low-power revision (with
``macro-clocks``, ``gate-edges`` and ``gated-clock-equiv``), ``make
port-arrivals`` (+4.2, +4.5, +4.9 and +1.3 ps at worst) and ``make
views-check`` at all seven levels passed, and the run ended with success
(exit 0).

Release 1.8
-----------

Release 1.8 is commit a1ce24e. It adds the narrower outline
``mxu_seq_narrow`` and ``make lint`` at every level, and leaves the RTL,
netlists, layouts and views of the seven levels of release 1.7 byte for byte
as they were (run 23).

* The narrower outline is the low-power revision's synthesized netlist laid
  out anew in a die of 171.18 x 285.39 um, with a 13 um west strip, 12.2 um
  channels and an 18.1 um east strip. The specification derives each width
  from what it holds.
* Every pin is carried from the first stepping's routed DEF by its own edge,
  and the M9 stripes and supply pins are kept from the east edge (``make
  pin-compare``).
* The floorplan windows are taken per level (``make narrow-flow-check``,
  seen to fail on the first stepping's windows).
* Five floorplan trials were judged at global route (``make
  narrow-route-figures``). They found that detailed placement moves the
  slice registers out of the channels' soft blockages.
* The tree is aimed at the first stepping's port-register arrivals. The
  level has its own views and own checks.
* ``make lint`` lints the RTL of every level, with the cell and macro models
  read as a library and the five allowed unread input bits waived by name.

On a clean clone of a1ce24e with an empty HOME, ``make release`` built all
eight levels to GDS with their views in 106 minutes and ended with success
(exit 0). The synthesized netlists, DEFs and routed netlists of the seven
earlier levels came out byte for byte as in release 1.7 (checksums below),
and the narrower outline's DEF and routed netlist as in the working build.
All 48 committed view files equal the rebuilt ones, and the GDS files differ
from the working build's only in the dates of their library and structure
records. The narrower outline's sign-off figures equal the working build's
but for the run time of the RTL simulation. Under the release bars all eight
levels gave SIGNOFF PASS, with the counts of *Checks passed* below. Every
own check, ``make port-arrivals`` at every level that has it (+4.2, +4.5,
+4.9, +1.3 and +3.0 ps at worst) and ``make views-check`` at all eight
levels passed.

Release 1.9
-----------

Release 1.9 is commit 9bc15f2. It holds the eight levels of release 1.8
unchanged, and signs them off under the specification's bar of 2% static
IR drop per rail, the block's share of the 3%, in place of the whole 3%
(run 24). The chip's grid above the M9 pins has the other 1%. The GDS-layer
scripts of the metal fix and revision 2 take their Python from
``KLAYOUT_PYTHON``, the machine's ``PYTHON_EXE`` where it is set.

On a clean clone of 9bc15f2 with an empty HOME, ``make release`` built all
eight levels to GDS with their views in 124 minutes and ended with success
(exit 0). The synthesized netlists, DEFs and routed netlists of every level
came out byte for byte as in release 1.8 (checksums below), and all 48
committed view files equal the rebuilt ones. Under the release bars all
eight levels gave SIGNOFF PASS, with the counts of *Checks passed* below,
and the worst drop was 1.90% on VSS in the second stepping at 1.00 ns.
Every own check, ``make port-arrivals`` (+4.2, +4.5, +4.9, +1.3 and
+3.0 ps at worst) and ``make views-check`` at all eight levels passed. An
earlier attempt on a clean clone of a5b7f44, whose ``python3`` had no
KLayout module, stopped the metal fix and revision 2 at their mask step
(exit 2), and gave SIGNOFF PASS at the other six levels.

Checks passed
-------------

The table gives the number of sign-off checks that passed at each level
under the release bars. The second column names the checks that the count
includes beyond those that every level runs.

.. list-table::
   :header-rows: 1

   * - level
     - count includes
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 1.4
     - 1.5
     - 1.6
     - 1.7
     - 1.8
     - 1.9
   * - ``mxu_seq``
     - none
     - 29
     - 29
     - 29
     - 29
     - 29
     - 29
     - 29
     - 29
     - 29
     - 29
   * - ``mxu_seq_eco``
     - ``frozen``
     - FAIL, 29 passed and ``frozen`` failed
     - FAIL, 29 passed and ``frozen`` failed
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
   * - ``mxu_seq_1ghz``
     - ``frozen``
     - not a level
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
   * - ``mxu_seq_w256``
     - ``frozen``
     - not a level
     - not a level
     - not a level
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
   * - ``mxu_seq_w256_m1``
     - ``frozen``, ``faults``
     - not a level
     - not a level
     - not a level
     - not a level
     - 31
     - 31
     - 31
     - 31
     - 31
     - 31
   * - ``mxu_seq_w256_b2``
     - ``frozen``, ``faults``
     - not a level
     - not a level
     - not a level
     - not a level
     - not a level
     - 31
     - 31
     - 31
     - 31
     - 31
   * - ``mxu_seq_lp``
     - ``frozen``, ``faults``, the power goal (97.24 mW in 1.7)
     - not a level
     - not a level
     - not a level
     - not a level
     - not a level
     - not a level
     - not a level
     - 31
     - 31
     - 31
   * - ``mxu_seq_narrow``
     - ``frozen``, ``faults``, the die-area goal (48,853 um2), the power
       goal (97.19 mW)
     - not a level
     - not a level
     - not a level
     - not a level
     - not a level
     - not a level
     - not a level
     - not a level
     - 31
     - 31

Checksums
---------

The table gives the md5 sums of each level's synthesized netlist, routed DEF
and routed netlist, as the release runs gave them, with the first release
that recorded them. Each later release that builds the level gave the same sums. Releases
1.0 and 1.1 recorded none, and release 1.2 recorded the two DEFs alone.

==================================  ===========  ========  ========  ================
level                               synthesized  DEF       routed    first recorded
==================================  ===========  ========  ========  ================
first stepping                      51b3fc5c     6c0e08f7  81c1c0e3  1.3 (DEF in 1.2)
second stepping                     none         defbebbd  b2923b92  1.3 (DEF in 1.2)
derivative of release 1.3           04aeb9e2     9baaf244  6cb859c0  1.3
spared derivative                   04aeb9e2     78d02244  a302e7ac  1.4
metal fix                           38938122     75aaff0d  04d61339  1.4
revision 2                          2fbbc0f7     7026f342  2b716b84  1.5
low-power revision                  e4cb43a0     27a77401  926d700c  1.7
narrower outline                    e4cb43a0     69c6c641  aa71c8e3  1.8
==================================  ===========  ========  ========  ================

The second stepping has no synthesized netlist of its own, because it is the
first stepping's routed database changed by the ECO. The narrower outline
lays out the low-power revision's synthesized netlist, the same file.

Databases of the derivative's levels
------------------------------------

The derivative is its own routed database (``build/w256/flow``, DEF md5
78d02244...) and its own mask set on every layer, with the first stepping's
outline and pins, and 28 spare groups in its base layers. Its metal fix is
that database with 38 spares and their ties connected and 73 nets routed
again (``build/w256_m1/results``, DEF md5 75aaff0d...), with the
derivative's base layers and new masks for M2 to M7 and V1 to V6 alone
(``make metal-fix-masks``). Revision 2 is the fix's database with 304 cells
added on sites freed of fill and decap near the CSR registers and 418 nets
routed again (``build/w256_b2/results``, DEF md5 7026f342...), with new
masks on the cell and local layers, M1 to M7 and V0 to V6, and none on the
wells, fins, selects or M8 and M9 (``make error-at-masks``). Software tells
the levels apart by reading 0x040. The steppings and the derivative answer
SLVERR, the fix 0x00010101 (variant 1, base layers 1, metal fix 1) and
revision 2 0x00010200 (base layers 2, metal fix 0), which alone answers
0x044 (``ERROR_AT``). The integration notes give the scan chains of each
level in *Derivative with wide weight macros* and *Base-layer revision 2 of
the derivative*.

Freezes
-------

Netlist freeze is at commit 21d631b. From there the RTL, the netlist
function, all flops, macro placement, pins and the clock-tree topology are
frozen, and the routed database that ``make signoff`` rebuilds at that
commit (byte for byte in its DEF and netlist at every later commit) is the
start of the timing ECOs. A later change to any of these needs a reason from
a report, a review or a failing test, named in its commit message. RTL
freeze was declared at 4690fdc (the RTL files are unchanged since 408304e).

The derivative's RTL freeze is commit e3dd357, which added its three RTL
files and its macro model (unchanged since). Its netlist freeze is declared
again at commit 26fa2cc, whose routed database ``make signoff`` rebuilds
(run 19). The spare groups and the clock clusters aimed at the first
stepping's port-register arrivals changed its netlist and layout after the
freeze at 5b92021 (run 18), because a chip team needs a block that takes a
metal fix and drops in without rebalancing its tree. Release 1.3's
derivative is still rebuilt from 62c9242. The metal fix's RTL is the
derivative's with ``eco/revision.patch``, and its database is the frozen
derivative's, changed by ``make metal-fix`` alone. Revision 2's RTL adds
``eco/error_at.patch``, and its database is the metal fix's, changed by
``make error-at-eco`` alone. None of these touches the first stepping's RTL,
netlist or layout.

Levels at release 1.9
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - stepping
     - clock
     - closed
     - open
   * - ``mxu_seq``
     - first
     - 1.15 ns
     - SIGNOFF PASS, own checks, views against flat timing
     - the chip's flat timing, not run
   * - ``mxu_seq_eco``
     - second
     - 1.11 ns
     - SIGNOFF PASS (``frozen`` included), own and ECO checks, views
       against flat timing
     - the same
   * - ``mxu_seq_1ghz``
     - second
     - 1.00 ns
     - SIGNOFF PASS, own and ECO checks, views against flat timing
     - the same
   * - ``mxu_seq_w256``
     - derivative, spared
     - 1.15 ns
     - SIGNOFF PASS (``frozen`` included), own checks, port-register
       arrivals, views against flat timing
     - the same
   * - ``mxu_seq_w256_m1``
     - derivative, first metal fix
     - 1.15 ns
     - SIGNOFF PASS (``frozen`` on every metal and via layer, ``faults``
       included), own checks, ``REVISION`` on both netlists, views against
       flat timing
     - the same
   * - ``mxu_seq_w256_b2``
     - derivative, base layers 2
     - 1.15 ns
     - SIGNOFF PASS (``frozen`` on base layers, placement, clock tree and
       every metal and via layer, ``faults`` included), own checks,
       ``ERROR_AT`` on both netlists, views against flat timing
     - the same, and the north ``csr_clk`` port registers 0.1 ps inside
       the arrival bound
   * - ``mxu_seq_lp``
     - first, low-power revision
     - 1.15 ns
     - SIGNOFF PASS (``frozen`` against the first stepping's pins and
       outline, ``faults`` and the 105 mW power goal included, 97.2 mW),
       own checks, port-register arrivals, macro clock gates' report, edge
       count and equivalence, views against flat timing
     - the same, and the queue's read gate open in 77% of the workload's
       cycles for 25 reads
   * - ``mxu_seq_narrow``
     - first, low-power revision, narrower outline
     - 1.15 ns
     - SIGNOFF PASS (``frozen`` on ports and pin order, ``faults``, the
       48,878 um2 die-area goal and the 105 mW power goal included,
       48,853 um2 and 97.2 mW), own checks, floorplan windows, global-route
       figures, pin comparison, port-register arrivals, macro clock gates'
       report and edge count, views against flat timing
     - the same, the bottom tier's channel mouths within a few tracks of
       their vertical capacity, and the ``rst_n`` release arc 84 ps longer
       than the low-power revision's

Each level's SIGNOFF PASS holds its static IR drop within 2% per rail. The
own checks of each level are those of *Josselin-SEQ make targets and own
checks*, and the open items are set out in full in the *Open items* section
of *Josselin-SEQ integration notes*.
