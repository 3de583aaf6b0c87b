Josselin-SEQ
============

Josselin-SEQ (`mxu_seq`) is the matrix-unit sequencer of one 128x128 INT8
weight-stationary systolic array, together with the array's weight FIFO. It
takes 128-bit instructions from the host, turns them into unified-buffer
address commands, weight requests and array commands, and shifts 128-row
weight tiles into the array at one 1,024-bit row per cycle from sixteen
256x128 SRAM macros. It is one flat level in ASAP7, delivered in two
steppings, a low-power revision of the first stepping and that revision in
a narrower outline, and a derivative with its first metal fix and its
base-layer revision 2, eight levels in all. The first stepping is the
base layout at 1.15 ns (870 MHz, `mxu_seq`). The second stepping is one
database, the base with 374 cells swapped to SLVT in place by a timing ECO
on its routed database, signed off at 1.11 ns (900 MHz, `mxu_seq_eco`) and
at 1.00 ns (1 GHz, `mxu_seq_1ghz`). The two steppings differ only in their
SLVT and LVT implant masks. The low-power revision (`mxu_seq_lp`,
1.15 ns) is the first stepping with a clock gate on each of its twenty
macro clock pins, laid out anew with the first stepping's outline, pins
and port-register arrivals: 97.2 mW on the sign-off workload against the
first stepping's 125.6 mW, with every other target and the function
unchanged. The narrower outline (`mxu_seq_narrow`, 1.15 ns) is the
low-power revision's netlist laid out anew in a die 19.116 um narrower at
the same height (171.18 x 285.39 um, 48,853 um2, 0.9 of the first
stepping's), with the east edge and its pins where the first stepping has
them. The derivative (`mxu_seq_w256`, 1.15 ns) holds
the weight FIFO in eight 256x256 macros in place of the sixteen 256x128,
as a layout of its own that drops into the first stepping's place: the
same outline, every pin where the first stepping has it and its port
registers clocked within 5 ps of the first stepping's. It carries 28 groups
of spare cells, and its first metal fix (`mxu_seq_w256_m1`, 1.15 ns) adds
the read-only `REVISION` register (0x00010101 at 0x040) in metal and via
layers alone. Its base-layer revision 2 (`mxu_seq_w256_b2`, 1.15 ns) adds
the read-only `ERROR_AT` register (0x044), which tells software where in
the instruction stream the first error came, as an ECO on the metal fix's
routed database, and reads 0x00010200 at 0x040. The steppings carry no
spares.

![The routed base layout of run 14: sixteen weight macros in three tiers of slice pairs, the two queue macros in the centre slot](doc/layout.png)

*The routed base layout of run 14 (netlist freeze, commit 21d631b), drawn from its DEF with `make doc-pictures`.*

![The routed narrower outline of run 23 at the same scale: the same three tiers of slice pairs with 12.2 um channels and narrower west and east strips](doc/layout_narrow.png)

*The routed narrower outline `mxu_seq_narrow` of run 23 (commit 47f7411), 171.18 um wide against the first stepping's 190.30 um above, at the same scale, drawn from its DEF with `make narrow-doc-pictures`.*

![The routed low-power revision of run 22: the base floorplan with the twenty macro clock gates circled beside their macros' clock pins](doc/layout_lp.png)

*The routed low-power revision `mxu_seq_lp` of run 22 (commit 0140454) with its twenty macro clock gates circled, drawn from its DEF with `make gate-map`.*

![The routed derivative of run 19: eight wide weight macros in two pair columns in the north and south tiers, the queue macros and control in the middle band, 28 spare groups circled](doc/spares_w256.png)

*The routed derivative `mxu_seq_w256` of run 19 (commit e2eb56e) with its spare groups circled, drawn from its DEF with `make w256-doc-pictures` and `make spare-map`.*

![Close-up of the north strip of the metal fix of run 19, the five spare groups that it uses circled in yellow](doc/metal_fix_w256_m1.png)

*The north part of the metal fix `mxu_seq_w256_m1` of run 19 (commit 277051e): the wires of its 73 nets in white and the groups whose spares it connects in yellow, drawn with `make metal-fix-map` on the fix's DEF.*

![Close-up of the north strip of revision 2 of run 20: the new cells in orange among the CSR registers, the changed nets' wires in white, the three new spare groups circled in red](doc/error_at_w256_b2.png)

*The north strip of revision 2 `mxu_seq_w256_b2` of run 20 (commit c68ee97): its 304 new cells in orange (fill and decap left out), the wires of its 418 changed nets in white and its three new spare groups in red, drawn with `make error-at-map` on its DEF.*

The behaviour is in [the specification](doc/specification.rst), every port
and register in [the ports and registers note](doc/interface.rst), the
faults found in the plan and the layout with their fixes and tests in
[the design review](doc/design_review.rst), and what a chip needs to use the
block in [the integration notes](doc/integration.rst).

Status
------

The first stepping gives SIGNOFF PASS at 1.15 ns in its whole sign-off run
(run 14 of [runs/](runs/README.rst)), and `make checks` passes. The second
stepping, which `make` rebuilds from the base and the committed ECO
scripts, gives SIGNOFF PASS at 1.11 ns as `mxu_seq_eco`, its `frozen` check
included (run 17), and at 1.00 ns as `mxu_seq_1ghz` (runs 16 and 17), and
`make eco-checks-LEVEL` passes at both. The spared derivative gives SIGNOFF
PASS at 1.15 ns as `mxu_seq_w256`, its `frozen` check against the first
stepping's pins and outline included (run 19), and
`make checks-mxu_seq_w256` and `make port-arrivals` pass. Its metal fix
gives SIGNOFF PASS at 1.15 ns as `mxu_seq_w256_m1`, its `frozen` check
against the spared derivative on every metal and via layer included
(run 19), and `make checks-mxu_seq_w256_m1` passes. Its base-layer
revision 2 gives SIGNOFF PASS at 1.15 ns as `mxu_seq_w256_b2`, its `frozen`
check against the metal fix on the base layers, placement, clock tree and
every metal and via layer included (run 20), and
`make checks-mxu_seq_w256_b2` passes. The low-power revision gives SIGNOFF
PASS at 1.15 ns as `mxu_seq_lp`, its `frozen` check against the first
stepping's pins and outline and its `faults` included, with 97.2 mW on the
workload against its goal of 105 mW (run 22), and
`make checks-mxu_seq_lp` passes: the project's checks, port-register
arrivals within 1.3 ps of the first stepping's, the macro clock gates'
report, their edge count on the workload and their comparison with the
first stepping's RTL. The narrower outline gives SIGNOFF PASS at 1.15 ns
as `mxu_seq_narrow`, its `frozen` check against the first stepping's ports
and pin order, its `faults`, the die-area goal (48,853 um2 against
48,878) and the power goal (97.2 mW) included (run 23), and
`make checks-mxu_seq_narrow` passes: the project's checks, its own
floorplan windows, the global-route figures of its floorplan, the pin
comparison with the first stepping, port-register arrivals within 3.0 ps,
and the macro clock gates' report and edge count on its final netlist.
At every level the project's check of
the Liberty views against flat timing passes since run 21, which carries
each reset pin's release bound in the views as a recovery arc. The design
is signed off as a whole at release 1.8 (commit a1ce24e): a clean-checkout
`make release` gave SIGNOFF PASS at all eight levels and passed every own
check and the views check, and ended with success.

Release 1.8 is commit a1ce24e (later commits change documents only). It
adds the narrower outline `mxu_seq_narrow` and `make lint` at every level,
and leaves the RTL, netlists, layouts and views of the seven levels of
release 1.7 (69912c3) byte for byte as they were. On a clean clone of
a1ce24e with an empty HOME, `make release` built all eight levels to GDS
with their views in 106 minutes and ended with success (exit 0). The
synthesized netlists, DEFs and routed netlists of the seven earlier levels
came out byte for byte as in release 1.7 (the checksums below), and the
narrower outline's DEF and routed netlist (69c6c641 and aa71c8e3) as in
the working build. All 48 committed view files equal the rebuilt ones, and
the GDS files differ from the working build's only in the dates of their
library and structure records. The narrower outline's sign-off figures
equal the working build's but for the run time of the RTL simulation.
Under the release bars all eight levels gave SIGNOFF PASS: `mxu_seq` (29
passed), `mxu_seq_eco` (30), `mxu_seq_1ghz` (30), `mxu_seq_w256` (30),
`mxu_seq_w256_m1` (31), `mxu_seq_w256_b2` (31), `mxu_seq_lp` (31) and
`mxu_seq_narrow` (31, `frozen`, `faults`, the die-area goal at
48,853 um2 and the power goal at 97.19 mW included). Every own check,
`make port-arrivals` at every level that has it (+4.2, +4.5, +4.9, +1.3 and
+3.0 ps at worst) and `make views-check` at all eight levels passed.

Release 1.7 is commit 69912c3. It
adds the low-power revision `mxu_seq_lp` and leaves the RTL, netlists,
layouts and views of the six levels of release 1.6 (e52918b) byte for
byte as they were. On a clean clone of 69912c3 with an empty HOME,
`make release` built the first stepping, the second stepping once, the
spared derivative, its metal fix, its revision 2 and the low-power
revision to GDS with the views of all seven levels in 107 minutes. Their
synthesized netlists, DEFs and routed netlists came out byte for byte as
in the working build, and for the six earlier levels as in release 1.6
(first stepping 51b3fc5c, 6c0e08f7 and 81c1c0e3, second stepping defbebbd
and b2923b92, derivative 04aeb9e2, 78d02244 and a302e7ac, metal fix
38938122, 75aaff0d and 04d61339, revision 2 2fbbc0f7, 7026f342 and
2b716b84, low-power revision e4cb43a0, 27a77401 and 926d700c). All 42
committed view files equal the rebuilt ones, and the GDS files differ from
the working build's only in the dates of their library and structure
records. Every figure of the sign-off reports equals the working build's,
and with it the table below, but for the run time of the RTL simulation
and coverage and mutants of the metal fix and revision 2, which the
release bars count by the locked testbench alone (the table gives both).
Under the release bars, which take no pending row, all seven levels gave
SIGNOFF PASS: `mxu_seq` (29 passed), `mxu_seq_eco` (30, `frozen`
included), `mxu_seq_1ghz` (30), `mxu_seq_w256` (30, `frozen` included),
`mxu_seq_w256_m1` (31, `frozen` and `faults` included),
`mxu_seq_w256_b2` (31, `frozen` and `faults` included) and `mxu_seq_lp`
(31, `frozen`, `faults` and the power goal included, 97.24 mW).
`make checks`, `make eco-checks-LEVEL`, the own checks of the derivative,
the metal fix, revision 2 and the low-power revision (with
`macro-clocks`, `gate-edges` and `gated-clock-equiv`),
`make port-arrivals` (+4.2, +4.5, +4.9 and +1.3 ps at worst) and
`make views-check` at all seven levels passed, and the run ended with
success (exit 0). Release 1.6 (e52918b) ended with success at six levels.

| level | stepping | clock | closed | open |
|---|---|---|---|---|
| `mxu_seq` | first | 1.15 ns | SIGNOFF PASS, own checks, views against flat timing | the chip's flat timing, not run |
| `mxu_seq_eco` | second | 1.11 ns | SIGNOFF PASS (`frozen` included), own and ECO checks, views against flat timing | the same |
| `mxu_seq_1ghz` | second | 1.00 ns | SIGNOFF PASS, own and ECO checks, views against flat timing | the same |
| `mxu_seq_w256` | derivative, spared | 1.15 ns | SIGNOFF PASS (`frozen` included), own checks, port-register arrivals, views against flat timing | the same |
| `mxu_seq_w256_m1` | derivative, first metal fix | 1.15 ns | SIGNOFF PASS (`frozen` on every metal and via layer, `faults` included), own checks, `REVISION` on both netlists, views against flat timing | the same |
| `mxu_seq_w256_b2` | derivative, base layers 2 | 1.15 ns | SIGNOFF PASS (`frozen` on base layers, placement, clock tree and every metal and via layer, `faults` included), own checks, `ERROR_AT` on both netlists, views against flat timing | the same; north `csr_clk` port registers 0.1 ps inside the arrival bound |
| `mxu_seq_lp` | first, low-power revision | 1.15 ns | SIGNOFF PASS (`frozen` against the first stepping's pins and outline, `faults` and the 105 mW power goal included, 97.2 mW), own checks, port-register arrivals, macro clock gates' report, edge count and equivalence, views against flat timing | the same; the queue's read gate open in 77% of the workload's cycles for 25 reads |
| `mxu_seq_narrow` | first, low-power revision, narrower outline | 1.15 ns | SIGNOFF PASS (`frozen` on ports and pin order, `faults`, the 48,878 um2 die-area goal and the 105 mW power goal included, 48,853 um2 and 97.2 mW), own checks, floorplan windows, global-route figures, pin comparison, port-register arrivals, macro clock gates' report and edge count, views against flat timing | the same; the bottom tier's channel mouths within a few tracks of their vertical capacity; `rst_n` release arc 84 ps longer than the low-power revision's |

The derivative is its own routed database (`build/w256/flow`, DEF md5
78d02244...) and its own mask set on every layer, with the first
stepping's outline and pins, and 28 spare groups in its base layers. Its
metal fix is that database with 38 spares and their ties connected and 73
nets routed again (`build/w256_m1/results`, DEF md5 75aaff0d...), with the
derivative's base layers and new masks for M2 to M7 and V1 to V6 alone
(`make metal-fix-masks`). Revision 2 is the fix's database with 304 cells
added on sites freed of fill and decap near the CSR registers and 418 nets
routed again (`build/w256_b2/results`, DEF md5 7026f342...), with new masks
on the cell and local layers, M1 to M7 and V0 to V6, and none on the wells,
fins, selects or M8 and M9 (`make error-at-masks`). Software tells the
levels apart by reading 0x040: the steppings and the derivative answer
SLVERR, the fix 0x00010101 (variant 1, base layers 1, metal fix 1) and
revision 2 0x00010200 (base layers 2, metal fix 0), which alone answers
0x044 (`ERROR_AT`). The scan chains of the derivative and its fix (run 19,
`make checks-mxu_seq_w256`), and of revision 2 (run 20), which adds four
flops at the end of each:

| chains | flops each | shifted data | first stepping |
|---|---|---|---|
| 0 to 3 | 886 (890 in revision 2) | not inverted | 897, inverted |
| 4 to 7 | 885 (889 in revision 2) | inverted | 896, not inverted |

Netlist freeze is at commit 21d631b. From there the RTL, the netlist
function, all flops, macro placement, pins and the clock-tree topology are
frozen, and the routed database that `make signoff` rebuilds at that commit
(byte for byte in its DEF and netlist at every later commit) is the start
of the timing ECOs. A later change to any of these needs a reason from a
report, a review or a failing test, named in its commit message. RTL freeze
was declared at 4690fdc (the RTL files are unchanged since 408304e).

The derivative's RTL freeze is commit e3dd357, which added its three RTL
files and its macro model (unchanged since). Its netlist freeze is declared
again at commit 26fa2cc, whose routed database `make signoff` rebuilds
(run 19): the spare groups and the clock clusters aimed at the first
stepping's port-register arrivals changed its netlist and layout after the
freeze at 5b92021 (run 18), because a chip team needs a block that takes a
metal fix and drops in without rebalancing its tree. Release 1.3's
derivative is still rebuilt from 62c9242. The metal fix's RTL is the
derivative's with `eco/revision.patch`, and its database is the frozen
derivative's, changed by `make metal-fix` alone. Revision 2's RTL adds
`eco/error_at.patch`, and its database is the metal fix's, changed by
`make error-at-eco` alone. None of these touches the first stepping's RTL,
netlist or layout.

Closed:

* the specification, the ports and registers note, the design review (R1
  to R19), the two Murphi models and the Python reference model,
* the full-size RTL (32 scoreboard entries, 19,266 cells after synthesis)
  and its self-checking testbench, with every drawn mutant caught and 100%
  line and branch coverage. The testbench is now locked with the limits,
  and `tb/` is the locked copy byte for byte,
* the floorplan, scan (eight chains of 896 and 897 flops, ordered on the
  clock tree), the planned trunk and H-tree balanced at SS and FF (297.3 ps
  of insertion, 45.5 ps of skew), routing, fill and GDS, with setup, hold,
  clocks, electrical rules, DRC, LVS and IR drop passing at the sign-off
  corners, and at least 6 ps of hold kept at FF in every mode (8.2 ps),
* hold buffers classed by cause and cut from 6,187 to 2,308 (runs 12 to
  14), and the flow's estimates priced by the sign-off's extraction rules,
  so that its hold margin is the one the sign-off sees,
* the timing ECO as scripted rounds (`eco/`): the second stepping, where
  one round swaps 374 cells to SLVT in place (1.28% of the base's
  instances) to close 1.00 ns with 10 ps of setup kept, signed off as it
  stands at 1.11 ns and at 1.00 ns, each level with its own checks
  (instances touched, macro places, SLVT, clock tree, slack and 6 ps of
  hold at FF, each seen to fail on a spoiled input) and its configuration
  with its clock limits, and the masks that differ from the first
  stepping's listed (`make eco-masks-LEVEL`),
* the hand-off views of all seven levels (`make handoff`), with each reset
  pin's release bound carried as a recovery arc over the pin's transition,
  every port and every reset-pin row within 1 ps of flat timing at SS, TT
  and FF (`make views-check`, run 21), and the integration notes,
* the project's own checks: scan shift, four-state power-up, clock
  insertion and skew, utilization and SLVT share,
* the derivative `mxu_seq_w256`: its RTL file set (four wide slices, their
  macro wrapper and our model of `fakeram7_256x256`) with every bench run,
  100% line and branch coverage, every drawn mutant caught (17 of the 50 in
  its own files) and `make equiv`; its floorplan of two pair columns with
  every pin copied from the first stepping's routed DEF and fixed, proved
  by the `frozen` check; its H-tree (296.5 ps of insertion, 57.4 ps of
  skew); eight chains of 885 and 886 flops; its hand-off views and its own
  checks (run 18),
* the derivative's spare cells and first metal fix (run 19): 28 groups of
  eleven RVT cells on a grid over every standard-cell region, placed after
  global placement and fixed before legalization; the clock clusters aimed
  at the first stepping's arrivals, every edge's port registers within
  4.5 ps of it at SS, TT and FF (`make port-arrivals`, seen to fail on a
  tight tolerance and a cut database); the `REVISION` register as a patch
  to a copy of the RTL with its own bench (on the RTL in the sign-off, on
  both netlists in `make m1-revision-netlists`, and a `[[fault]]` without
  the patch), and the fix made from 38 spares with its 73 nets routed
  alone around every other wire and spliced into the DEF, proved by
  `frozen` on every metal and via layer, `equiv` and `rtl`; its views and
  own checks,
* the derivative's base-layer revision 2 (run 20): the `ERROR_AT`
  register as a second patch with its own bench of 861 checks (on the RTL
  in the sign-off, on both netlists in `make b2-error-at-netlists`, and a
  `[[fault]]` that captures at every error), the model and the
  specification's count for each error bit; the ECO on the metal fix's
  routed database that copies the register's cone from the resynthesized
  netlist, adds 304 cells within 30 um of the CSR registers on sites freed
  of fill and decap, hangs the clock gate off a `csr_clk` leaf with no new
  tree buffer, joins four flops to each chain, restraps `REVISION` to
  0x00010200, adds three spare groups, and routes its 418 nets alone with
  the port registers' clock tracks kept free, proved by `frozen` (base
  layers, placement and clock tree with the ECO's cells excepted, every
  metal and via layer), `equiv` and `rtl`; its views, own checks and
  negative cases,
* the low-power revision `mxu_seq_lp` (run 22): a clock gate on each of
  the twenty macro clock pins behind the define `GATED_MACRO_CLOCKS` of its
  design description, on the weight macros' `ce_in` net, the queue's write
  enable and a non-empty queue, each wrapper asserting that its macro's
  enable implies its gate's; the first stepping's RTL, netlist and layout
  unchanged; each gate beside its macro driving the macro's own clock
  buffer, counted by the balance as a macro cluster; 97.2 mW against
  125.6 mW, the macro clock pins from 46.8 to 19.0 mW; the gates proved as
  enables of stub registers against the first stepping's RTL
  (`make gated-clock-equiv`), each pin's edges counted against its gate's
  enable on the workload (`make gate-edges`), a `[[fault]]` with a gate one
  cycle early, each with its negative case; its views and own checks,
* the narrower outline `mxu_seq_narrow` (run 23): the low-power
  revision's synthesized netlist laid out anew in a die of 171.18 x
  285.39 um with a 13 um west strip, 12.2 um channels and an 18.1 um east
  strip, each width derived in the specification from what it holds; every
  pin carried from the first stepping's routed DEF by its own edge and the
  M9 stripes and supply pins kept from the east edge (`make pin-compare`);
  the floorplan windows taken per level (`make narrow-flow-check`, seen to
  fail on the first stepping's windows); five floorplan trials judged at
  global route (`make narrow-route-figures`), which found that detailed
  placement moves the slice registers out of the channels' soft blockages;
  the tree aimed at the first stepping's port-register arrivals; its views
  and own checks,
* `make lint` at every level, with the cell and macro models read as a
  library and the five allowed unread input bits waived by name.

Open:

* No chip has been timed with the views. The reset pins' recovery arcs
  hold the block's OCV derate, so a chip that puts a cell-check derate on
  the block's instance counts it twice, and a chip that times flat must
  replace the block's reset exception as the integration notes say.
* The equivalence checker cannot compare the routed netlist with the RTL
  directly: the H-tree's per-region copies of the clock gates leave its
  search without a relation between the registers. Each ECO round is
  therefore proved equal to the frozen base's netlist, which the sign-off's
  equiv check proves equal to the synthesized netlist, which `make equiv`
  proves equal to the RTL (run 15).
* Hold at FF has 8.2 ps left at every level against the 6 ps that we keep
  for flat timing at the chip, and the second stepping keeps 11.2 ps of
  setup at SS at 1.00 ns. The chip's flat timing has not been run. 1,724 of the
  2,308 hold buffers sit on input ports held against the specification's
  minimum external delay of 0 at the mean arrival.
* The planned size of about 50,000 cells was corrected to about 20,000
  (the specification's *First cell counts*): the function needs no more.
* Figures that rest on the SRAM macros (their timing, power and IR drop)
  are estimates, because the macros have typical-only views. The IR drop is
  fed from the block's M9 pins, as the plan defines it.
* The sign-off's RTL comparison proves 25,226 of 25,237 points and covers
  the other 11 (bits of the decoder's `stage_offset`) by 20,000 random
  cycles. The equivalence checker proves the synthesized and the placed
  netlists equal to the RTL in full.
* Some guard checks inside the bench's newest scenarios were not seen to
  fail on their own, because an earlier check fires first on every fault
  tried: the timing guards of the refused-command scenario in `errors`, the
  STATUS check that a stray `ub_done` leaves its entry held, and the count
  of `ub_done` at the earliest legal cycle (which `random1` meets once).
* Neither protocol model shows that the array port needs five queue
  entries (two passed); the depth rests on the timing argument in the
  specification and an assertion in `array_out`.
* The DRC deck judges 116 of the die's 580 windows in a run, and the
  windows that no run drew are unchecked; they need not include the metal
  fix's wires, which the router's check and the sign-off's `routing` check
  found clean.
* The clock pin's own arcs (clock-tree paths, minimum period and pulse
  width) are not compared with flat timing, and the abstract has not been
  tried in a chip's floorplan.
* The derivative's `frozen` check cannot read the first stepping's routed
  DEF with the derivative's macros, so its start is that DEF without the
  sixteen 256x128 macros and their connections (`make w256-frozen-start`).
  Ports, pins, pin order and outline are compared in full.
* The derivative keeps 8.3 ps of hold at FF (8.1 ps in the fix) with a
  hold margin of 19 ps (16 in the steppings), and its port registers spread
  17.5 ps around the mean (14.3 in the steppings). Its `csr_clk` port
  registers land 4.2 ps (4.5 ps in the fix) after the first stepping's at
  FF, near the 5 ps bound, because the balance has no delay chain in front
  of the divider's gate. Its weight FIFO repeats the base's control line
  for line, because the base's RTL is not edited after its freeze.
* The metal fix's farthest spares stand 93 um from the registers they
  serve, because the north strip has four groups and the fix takes five
  groups. A finer grid of groups in the north strip would keep a later fix
  within about 50 um. The `[[fault]]` that leaves the patch out is judged
  on the synthesized netlist alone, because a final netlist without the
  patch would mean making the whole fix again.
* Revision 2's north `csr_clk` port registers land 4.9 ps after the first
  stepping's at FF, 0.1 ps inside the 5 ps bound. Every `csr_clk` leaf
  drives `csr_` port registers, so the clock gate hangs off the leaf with
  the fewest (four), and the plan's knob of moving other CSR registers
  onto that leaf made the row worse (+5.2 ps with six moved, run 20).
* Revision 2's `[[fault]]` is judged on the synthesized netlist alone, as
  the metal fix's is. After a full clear `ERROR_AT` keeps its old count
  until the next error; the specification says so, and software reads it
  while `ERROR` is not zero.
* The low-power revision's read gate takes a non-empty queue, a superset
  of the read enable made from registers alone, and is open in 77% of the
  workload's cycles for 25 reads, about 3.6 mW that a finer superset could
  save. The weight macros' lead over their registers ranges from -0.6 to
  +23.1 ps against the built 15 ps, with +18.0 ps of hold into the macros
  at FF. Its synthesis takes no full adder, because the timing model
  writer leaves out the adder's arcs from `CON` to `SN` (4.3 ps optimistic
  on `inst_valid` in the first layout); the other levels keep the adder,
  and their views pass the check, but a layout that puts such an arc on a
  port's worst path would show the same miss. The gate-edge count runs
  without cell delays, so its 1% bound never binds; the trace and the
  every-cycle rule are what catch a fault there. Its supply current now
  steps with the access pattern, by up to 46.8 mW from one cycle to the
  next, which the chip's decoupling must take and the static drop does not
  show.
* The channels' soft blockages stay in the first stepping's database after
  placement, and later legalization moves cells out of them (run 18). The
  derivative and the narrower outline remove them; the frozen steppings
  and the low-power revision keep them, and with them most of their slice
  registers at the channels' mouths (87% of the write registers and 71%
  of the row registers in the low-power revision, run 23).
* The narrower outline's bottom-tier channel mouths stand within a few
  tracks of their vertical capacity at global route: the layout has 1
  track over in all and none in a channel, but trials with the east port
  registers aimed 3 ps earlier or with 12.8 um channels ran 2 and 3 tracks
  over at one mouth (run 23). Its core reset synchronizer sits at the south
  edge, 270 um from `rst_n`, so the pin's release arc is 84 ps longer than
  the low-power revision's at SS. Its north and south pins moved along
  their edges, so a neighbor there takes their places from its abstract,
  and the chip must bring `clk` to the moved pin at the first stepping's
  latency.

Targets and results
-------------------

First stepping: the whole sign-off run on the layout that `make signoff`
rebuilds at 21d631b (run 14, figures recorded at 5dd6ad6). Second stepping
at 1.11 ns: the whole sign-off run of `mxu_seq_eco` on `build/stepping2`
(run 17, recorded at b9ea8cd). Second stepping at 1.00 ns: the whole
sign-off run of `mxu_seq_1ghz` on the same database (run 16, recorded at
4d13cc6, and again with the same figures at 17f0bf2 in run 17). The
spared derivative: the whole sign-off run of `mxu_seq_w256` on the layout
that `make signoff` rebuilds at 26fa2cc (run 19, recorded at e2eb56e),
with its own checks from `make checks-mxu_seq_w256`. Its metal fix: the
whole sign-off run of `mxu_seq_w256_m1` on the database that
`make metal-fix` makes from it at 5e79e65 (run 19, recorded at 277051e),
with its own checks from `make checks-mxu_seq_w256_m1`. Its revision 2:
the whole sign-off run of `mxu_seq_w256_b2` on the database that
`make error-at-eco` makes from the metal fix's (run 20, recorded at
c68ee97), with its own checks from `make checks-mxu_seq_w256_b2`. The
low-power revision: the whole sign-off run of `mxu_seq_lp` on the layout
that `make signoff` rebuilds at 0140454 (run 22, recorded at 69912c3),
with its own checks from `make checks-mxu_seq_lp`. The narrower outline:
the whole sign-off run of `mxu_seq_narrow` on the layout that `make
signoff` rebuilds at 47f7411 (run 23, recorded at 0e28912), with its own
checks from `make checks-mxu_seq_narrow`. The derivative of
release 1.3 is run 18. The `shift` setup and the port register skew of the
first stepping are those of the whole runs of a clean checkout of 41c7e5b
(run 15 says where the +4,238 ps given before came from). Slack is in the
`func` mode unless named.

| target | limit | first stepping, 1.15 ns (run 14) | second stepping, 1.11 ns (run 17) | second stepping, 1.00 ns (runs 16, 17) | derivative, 1.15 ns (run 19) | derivative's metal fix, 1.15 ns (run 19) | revision 2, 1.15 ns (run 20) | low-power revision, 1.15 ns (run 22) | narrower outline, 1.15 ns (run 23) | source |
|---|---|---|---|---|---|---|---| --- |---|---|
| setup at SS | 0 ps | +48.9 ps, TNS 0 | +60.7 ps, TNS 0 | +11.2 ps, TNS 0 | +99.3 ps, TNS 0 | +99.3 ps, TNS 0 | +99.3 ps, TNS 0 | +57.0 ps, TNS 0 | +43.3 ps, TNS 0 | sign-off slack |
| setup at TT, FF | 0 ps | +164.9, +226.1 ps | +162.2, +217.1 ps | +116.0, +170.9 ps | +231.2, +277.7 ps | +231.1, +277.5 ps | +230.5, +277.7 ps | +203.0, +271.9 ps | +174.9, +251.1 ps | sign-off slack |
| hold at SS, TT, FF | 0 ps (6 ps kept at FF) | +25.4, +15.0, +8.2 ps | +25.4, +15.0, +8.2 ps | +25.4, +15.0, +8.2 ps | +28.0, +14.0, +8.3 ps | +29.2, +14.0, +8.1 ps | +27.9, +14.8, +8.3 ps | +29.4, +17.8, +7.5 ps | +36.2, +23.9, +9.0 ps | sign-off slack |
| `shift` at 100 MHz, setup at SS and hold at FF | 0 ps | +4,186.9 ps, +8.3 ps | +4,186.9 ps, +8.3 ps | +4,186.9 ps, +8.3 ps | +4,204.6 ps, +9.0 ps | +4,204.5 ps, +8.5 ps | +4,204.4 ps, +9.1 ps | +4,236.3 ps, +7.4 ps | +4,218.4 ps, +9.0 ps | sign-off slack |
| `clk` insertion at SS | 350 ps (300 aimed) | 297.3 ps | 297.3 ps | 297.3 ps | 296.2 ps | 295.7 ps | 295.7 ps | 304.6 ps | 289.6 ps | `make checks`, `make eco-checks-LEVEL`, `make checks-LEVEL` |
| `csr_clk` insertion at SS | 420 ps | 274.2 ps | 274.2 ps | 274.2 ps | 279.8 ps | 280.0 ps | 327.3 ps (the 32 gated flops) | 276.8 ps | 271.2 ps | same |
| skew over every sink, macros included | 80 ps (60 aimed) | 45.5 ps (`clk`), 2.9 ps (`csr_clk`) | same | same | 38.3 ps (`clk`), 2.0 ps (`csr_clk`) | 38.4 ps (`clk`), 2.0 ps (`csr_clk`) | 38.4 ps (`clk`), 48.5 ps (`csr_clk`) | 45.4 ps (`clk`), 3.4 ps (`csr_clk`) | 30.5 ps (`clk`), 2.7 ps (`csr_clk`) | same |
| port register skew | 5% of the period | 14.3 ps | 14.3 ps | 14.3 ps | 17.5 ps | 17.5 ps | 17.5 ps (`clk`), 37.6 ps (`csr_clk`, with the new flops that drive `scan_out`) | 21.0 ps | 12.1 ps | sign-off clocks |
| mean arrival at each edge's port registers against the first stepping's | 5 ps | reference | same database | same database | within 2.1 ps (`clk`), 4.2 ps (`csr_clk`) | within 2.1 ps (`clk`), 4.5 ps (`csr_clk`) | within 2.1 ps (`clk`), 4.9 ps (`csr_clk`) | within 1.1 ps (`clk`), 1.3 ps (`csr_clk`) | within 3.0 ps (`clk`), 0.8 ps (`csr_clk`) | `make port-arrivals` |
| static IR drop, VDD and VSS | 3% | 1.69%, 1.71% | 1.73%, 1.76% | 1.87%, 1.90% | 1.26%, 1.27% | 1.26%, 1.27% | 1.26%, 1.27% | 0.97%, 0.98% | 0.83%, 0.89% (the block's share of the chip's 3% is 1.7%) | sign-off ir |
| utilization, routed | 52% | 52.93% | 52.93% | 52.93% | 52.36% | 52.36% | 52.43% | 53.18% | 59.15% (its own target, 59%) | `make checks` |
| die area (goal) | 54,000 to 56,000 um2 | 54,309 um2 | 54,309 um2 | 54,309 um2 | 54,309 um2 | 54,309 um2 | 54,309 um2 | 54,309 um2 | 48,853 um2 (goal at most 48,878 um2) | sign-off goals |
| SLVT share of cells | 28% | 1.23% | 2.51% | 2.51% | 2.79% | 2.79% | 2.76% | 1.24% | 1.53% | `make checks`, `make eco-checks-LEVEL` |
| instances touched by the ECO | 2% | n/a | 374 of 29,256 (1.28%) | 374 of 29,256 (1.28%) | n/a | 38 spares and 5 ties connected; 0 cells added, removed, resized or moved | 304 cells added (271 of the register, 33 spares), 280 fill and decap cells out and 455 in; 0 resized or moved | n/a | n/a | `make eco-checks-LEVEL`, sign-off frozen |
| router violations, DRC, LVS | 0, stock classes only, clean | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| `stream_busy_pct` | 99 or more | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | bench `workload` |
| `preload_busy_pct` | 99 or more | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | bench `preload` |
| `tile_load_cycles` | 128 or fewer | 128 | 128 | 128 | 128 | 128 | 128 | 128 | 128 | bench |
| `shift_latency_cycles` | 8 or fewer | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | bench |
| line and branch coverage | 90% | 100% (704 lines, 319 branches) | same | same | 100% (704 lines, 319 branches) | 100% (705 lines, 320 branches) with the `REVISION` bench; 99.9% and 99.7% by the locked testbench alone, which binds at a release | 100% (713 lines, 324 branches) with the `ERROR_AT` bench; 99.7% and 99.4% by the locked testbench alone | 100% (712 lines, 325 branches) | 100% (712 lines, 325 branches) | sign-off coverage |
| mutants caught | all drawn | 30 of 30, control 20 of 20 | same | same | 30 of 30, control 20 of 20 | 30 of 30, control 20 of 20 | 30 of 30, control 20 of 20 (29 of 30 by the locked testbench alone, the other caught by the `ERROR_AT` bench) | 30 of 30, control 20 of 20 | 30 of 30, control 20 of 20 | sign-off mutants |
| cells | 40,000 ceiling | 19,266 after synthesis, 29,238 routed without taps and fill | same | same | 18,952 after synthesis, 28,815 routed without taps and fill (308 spares) | 19,075 after synthesis of the patched RTL, 28,815 routed | 19,206 after synthesis of the patched RTL, 29,119 routed | 19,380 after synthesis, 31,399 routed without taps and fill | the low-power revision's netlist, 30,852 routed without taps and fill | sign-off size, `make checks` |
| power on the workload | none | 125.6 mW, 116.7 of it macros | 127.6 mW, 118.4 of it macros | 134.0 mW, 123.8 of it macros | 104.4 mW, 96.6 of it macros | 104.4 mW, 96.6 of it macros | 104.4 mW, 96.6 of it macros | 97.2 mW (goal 105), 88.5 of it macros | 97.2 mW (goal 105), 88.5 of it macros | sign-off power |

Run 18 gave the derivative of release 1.3 +56.3 ps of setup at SS, +8.0 ps
of hold at FF, 57.4 ps of skew, 24.3 ps of port register skew and its port
registers 7 to 23 ps earlier than the first stepping's.

Building and testing
--------------------

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It lints the RTL of every level and sees the lint fail on a planted fault,
runs the reference model's tests, regenerates the bench cases and checks
that they are unchanged, runs the sign-off command on the lock, the design
description, the bench, the coverage and the mutants of the first stepping,
of its low-power revision and of the derivative, and on the lock, the design description and the
bench of the metal fix and of revision 2 (each on its patched RTL), and
on the lock and the design description of the narrower outline,
synthesizes the RTL, runs the flow
through global and detailed placement, checks the placed design against the
floorplan and scan targets and its constraints for unconstrained endpoints
and unmatched names, proves the placed netlist equal to the RTL, and runs
the early sign-off on the placed DEF. At a1ce24e it took 6.6 minutes on a
clean clone with the release run beside it.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator, with their figures |
| `make model` | the two Murphi protocol models (rumur), outside CI |
| `make synth` | synthesis into `build/synth/` |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the layout flow stage by stage into `build/flow/` |
| `make checks` | the project's own checks: scan shift, four-state, clock tree, utilization, SLVT share |
| `make doc-pictures` | the layout and clock tree pictures of `doc/`, from the final DEF |
| `make worst-paths`, `make congestion-map`, `make hold-causes` | the worst paths of the whole sign-off run, the global-route overflow on the floorplan, the hold buffers by cause |
| `make eco-mxu_seq_eco`, `make eco-mxu_seq_1ghz` | the second stepping's round on the base's routed database, into `build/stepping2/` (built once for both), and its final database timed at the level's period |
| `make eco-base-LEVEL` | the base itself timed at a level's period, with no round |
| `make eco-classes-LEVEL` | the paths that miss setup at SS at the level's period in a round (round 0, the base, by default), by class |
| `make eco-masks-LEVEL` | the GDS layers on which the level's database differs from the base's, with each layer's XOR area |
| `make eco-checks-LEVEL`, `make eco-checks-negative-LEVEL` | an ECO level's own checks, and each on a spoiled input |
| `make handoff` | the hand-off views of all eight levels, into `build/handoff/` |
| `make views-check`, `make views-check-negative` | each level's Liberty views against flat timing of its routed database, and the check on a spoiled view |
| `make views-check-before`, `make views-check-before-LEVEL` | the same check on the timing models as their writer gives them, before the reset pins' recovery arcs (release 1.5's views): it must fail on the reset pins alone |
| `make reset-arcs-negative` | the step that writes the reset pins' recovery arcs, on spoiled copies of the first stepping's release paths: each must stop |
| `make w256-TARGET` | any target above for the derivative, into `build/w256/` (`make w256-flow-final`, `make w256-bench`, `make w256-synth`, `make w256-equiv`, `make w256-hold-causes`, `make w256-congestion-map`, `make w256-doc-pictures`) |
| `make checks-mxu_seq_w256`, `make checks-negative-mxu_seq_w256` | the derivative's own checks, and each on a spoiled input |
| `make port-arrivals`, `make port-arrivals-negative` | the mean clock arrival at each edge's port registers of the derivative (or `ARRIVALS_DB`) against the first stepping's, at SS, TT and FF within 5 ps, and the check on a tight tolerance and a cut database |
| `make spare-map` | the spare groups circled on a layout picture (`doc/spares_w256.png`; a close-up with `SPARE_MAP_AREA`) |
| `make m1-rtl`, `make m1-synth`, `make m1-equiv`, `make m1-bench` | the metal fix's RTL (the derivative's copy with `eco/revision.patch`, in `build/w256_m1/rtl/`), its synthesis, its equivalence and the twelve bench runs on it |
| `make m1-revision-bench`, `make m1-revision-netlists` | the `REVISION` bench on the patched RTL, and on the fix's synthesized and final netlists |
| `make metal-fix`, `make metal-fix-timing`, `make metal-fix-masks`, `make metal-fix-except`, `make metal-fix-negative` | the metal fix on the derivative's routed database into `build/w256_m1/`, the new paths' slack, the GDS layers that changed, the `except` list of its `frozen` table, and each of its stops on a spoiled input |
| `make checks-mxu_seq_w256_m1`, `make checks-negative-mxu_seq_w256_m1` | the fix's own checks (those of `make checks`, the `REVISION` bench on both netlists and the port-register arrivals), and each on a spoiled input |
| `make b2-rtl`, `make b2-synth`, `make b2-equiv`, `make b2-bench` | revision 2's RTL (the derivative's copy with `eco/revision.patch` and `eco/error_at.patch`, in `build/w256_b2/rtl/`), its synthesis, its equivalence and the twelve bench runs on it |
| `make b2-error-at-bench`, `make b2-error-at-netlists` | the `ERROR_AT` bench on the patched RTL, and on revision 2's synthesized and final netlists |
| `make error-at-eco`, `make error-at-timing`, `make error-at-masks`, `make error-at-except`, `make error-at-negative` | revision 2 as an ECO on the metal fix's routed database into `build/w256_b2/`, the paths of the change against setup at SS and 6 ps of hold at FF, the GDS layers that changed, the `except` list of its `frozen` table, and each of its stops on a spoiled input |
| `make checks-mxu_seq_w256_b2`, `make checks-negative-mxu_seq_w256_b2` | revision 2's own checks (those of `make checks`, the `ERROR_AT` bench on both netlists and the port-register arrivals), and each on a spoiled input |
| `make metal-fix-map`, `make error-at-map`, `make spare-map-b2` | the close-ups of the metal fix and of revision 2 with their changed nets' wires and new cells, and revision 2's spare map |
| `make w256-frozen-start` | the start of the derivative's `frozen` check: the first stepping's routed DEF without its weight macros |
| `make lp-TARGET` | any target above for the low-power revision, into `build/lp/` (`make lp-flow-final`, `make lp-bench`, `make lp-synth`, `make lp-equiv`, `make lp-checks`) |
| `make checks-mxu_seq_lp`, `make checks-negative-mxu_seq_lp` | the low-power revision's own checks (those of `make checks`, the port-register arrivals, `macro-clocks`, `gate-edges` and `gated-clock-equiv`), and each on a spoiled input |
| `make macro-clocks`, `make macro-clocks-negative` | the low-power revision's macro clock pins with their gates at SS and FF: arrival, slew, lead, the gates' setup and hold, hold into the macros, insertion and skew |
| `make gate-edges`, `make gate-edges-negative` | each macro clock pin's rising edges on the workload's simulation of the final netlist against its gate's enabled cycles, within 1%, and the check on a bypassed and a held-open gate |
| `make gated-clock-equiv`, `make gated-clock-equiv-negative` | the low-power RTL against the first stepping's with each macro a stub of registers loaded under its enables, and the comparison on two spoiled copies |
| `make power-breakdown`, `make gate-map` | a sign-off run's power by part (`POWER_RUN`), and the low-power layout's picture with its gates circled |
| `make narrow-TARGET` | any target above for the narrower outline, into `build/narrow/` (`make narrow-flow-final`, `make narrow-flow-check`, `make narrow-checks`, `make narrow-doc-pictures`) |
| `make checks-mxu_seq_narrow`, `make checks-negative-mxu_seq_narrow` | the narrower outline's own checks (those of `make checks`, its floorplan windows, its global-route figures, the pin comparison, the port-register arrivals, `macro-clocks` and `gate-edges` on its final netlist), and each on a spoiled input |
| `make narrow-route-figures`, `make route-figures-negative` | a floorplan's global route: vertical edges over the adjusted capacity in the channels, edges over the real capacity, and the total against 38 tracks; and the check on three spoiled inputs |
| `make pin-compare`, `make pin-compare-negative` | the narrower outline's east and west pins against the first stepping's from their own edge, and its M9 supply shapes from the east edge; and the check on four moved shapes |
| `make flow-check-negative-windows` | the narrower outline's placed layout held to the first stepping's floorplan windows, which must fail |
| `make strip-figures` | each strip's and channel's cells and vertical wire on a routed DEF |
| `make lint`, `make lint-negative` | the RTL of every level linted, and the lint on a planted width mismatch |
| `make timing-at-PERIOD`, `make w256-timing-at-PERIOD` | a routed database timed in every mode and corner at PERIOD ps with no ECO round, TNS included |
| `make signoff-base`, `make signoff-LEVEL`, `make signoff-mxu_seq_w256`, `make signoff-mxu_seq_w256_m1`, `make signoff-mxu_seq_w256_b2`, `make signoff-mxu_seq_lp`, `make signoff-mxu_seq_narrow` | one level to GDS with its views, its whole sign-off run, its own checks and its views against flat timing |
| `make signoff` | all eight levels from a clean checkout, as the targets above |
| `make release` | `make signoff` with the sign-off's release bars (`--release`) |

Every result goes to `build/`, which may be a link to a cache folder.

Hand-off views
--------------

`make handoff` writes each level's views from its routed database into
`build/handoff/LEVEL/`, for the first stepping (`mxu_seq`, 1.15 ns), the
second stepping at 1.11 ns (`mxu_seq_eco`) and at 1.00 ns
(`mxu_seq_1ghz`), the derivative (`mxu_seq_w256`, 1.15 ns), its metal
fix (`mxu_seq_w256_m1`, 1.15 ns), its revision 2 (`mxu_seq_w256_b2`,
1.15 ns), the low-power revision (`mxu_seq_lp`, 1.15 ns) and the narrower
outline (`mxu_seq_narrow`, 1.15 ns), in about a minute for each. The two levels of the
second stepping have the same database, GDS and abstract, and timing
views and SDCs of their own. The abstract, the timing models and the SDCs are kept in
`views/LEVEL/`, and the sign-off's `rebuilt` check compares them with the
build. [The integration notes](doc/integration.rst) say how a chip uses them.

| view | path | built by |
|---|---|---|
| routed database | `build/handoff/LEVEL/LEVEL.odb` | copy of the layout's final database |
| GDS | `build/handoff/LEVEL/LEVEL.gds` | copy of the layout's merged GDS |
| DEF | `build/handoff/LEVEL/LEVEL.def` | the router, from the database |
| abstract LEF | `views/LEVEL/LEVEL.lef` | `write_abstract_lef -bloat_occupied_layers` |
| Liberty at SS, TT, FF | `views/LEVEL/LEVEL_SS.lib`, `_TT.lib`, `_FF.lib` | `write_timing_model` in the `func` mode, one corner a session, on that corner's SPEF; each reset pin's release bound written in as a recovery arc from the same session's paths (`handoff/reset_arcs.py`) |
| netlist | `build/handoff/LEVEL/LEVEL.v` | `write_verilog` without taps, fill and decap |
| netlist with supplies | `build/handoff/LEVEL/LEVEL.pg.v` | `write_verilog -include_pwr_gnd` |
| SPEF at SS, TT, FF | `build/handoff/LEVEL/LEVEL_SS.spef`, `_TT.spef`, `_FF.spef` | OpenROAD's extraction with the kit's rules, as in the sign-off |
| SDC of `func` and `shift` | `views/LEVEL/LEVEL_func.sdc`, `LEVEL_shift.sdc` | `write_sdc` after the mode's SDC is read on the routed layout |

Own checks
----------

`make checks` runs the project's own checks on the newest layout database
in `build/flow/results`, with logs in `build/checks/`. Every check runs, and
the target fails if any fails. `make checks-mxu_seq_w256` runs the same
checks on the derivative's database, with its own macros and design
description, logs in `build/checks-w256/` and pending rows of its own
(`NAME_mxu_seq_w256`). `make checks-mxu_seq_w256_m1` runs them on the metal
fix's database with the patched RTL (logs in `build/checks-w256_m1/`), and
adds the `REVISION` bench on the fix's synthesized and final netlists and
the port-register arrivals. `make checks-mxu_seq_w256_b2` does the same for
revision 2 with the `ERROR_AT` bench (logs in `build/checks-w256_b2/`).
`make checks-mxu_seq_narrow` runs them on the narrower outline's database
(logs in `build/checks-narrow/`), with its own utilization target, and
adds its floorplan windows, the global-route figures, the pin comparison,
the port-register arrivals and the macro clock checks.

| target | judges | limit |
|---|---|---|
| `check-scan` | a random pattern shifted through all eight chains of the layout netlist, compared bit by bit at `scan_out` | every bit, chains within one flop |
| `check-four-state-rtl`, `check-four-state-netlist` | power-up from an unknown state with a short program, in the four-state simulator | no control output X or Z after reset |
| `check-clocks` | insertion delay and skew at SS over every register and macro clock pin, for `clk` and `csr_clk`, on extracted wires once routed | 350, 420 and 80 ps |
| `check-utilization` | standard cells (taps, tree and hold buffers) plus macros over the core, on the routed design | 52% within 3% (59% for the narrower outline) |
| `check-vt` | SLVT share of the standard cells | 28% |
| `port-arrivals` | mean `clk` and `csr_clk` arrival at each edge's port registers against the first stepping's, both extracted as the sign-off extracts them, at SS, TT and FF | 5 ps |
| `revision-netlists` | the `REVISION` bench (value and OKAY, a write ignored, byte offsets, neighbouring offsets SLVERR) on the fix's synthesized and final netlists | every check |
| `error-at-netlists` | the `ERROR_AT` bench (first capture, clears, the event at a clear's edge, both divider phases, each error bit's count, resets, writes, byte offsets, neighbouring offsets, `REVISION` 0x00010200) on revision 2's synthesized and final netlists | all 861 checks |
| `views-check-LEVEL` | each port's setup and hold or clock-to-output in the level's SS, TT and FF views at a one-instance top, against flat timing of its routed database, and each reset pin's release again at about half of its max_transition and at the max_transition | 1 ps |

A check that misses keeps a row under its own key in `signoff/pending` with
its figure, and a pass removes the row. `make checks-negative` runs each
check on a spoiled copy of its input (a broken chain link, a stuck scan
enable, an undriven output, a tight skew limit, a missing macro clock pin,
a wider core, a lowered SLVT limit) and fails unless every check fails for
its fault. It needs a database with a clock tree, so it stays out of CI.

The placed-design checks in CI are `scripts/check_floorplan.py` (outline,
utilization, macro placement and orientation, channels, keep-outs, pin
sides and layers, chains, routing layers) and `flow/place_checks.tcl`
(unconstrained endpoints, unmatched names, illegal macros, open supplies).

Timing ECO
----------

The second stepping is the base's routed database taken to 1.00 ns by a
scripted round (`make eco-LEVEL`, scripts in `eco/`, records in runs 16
and 17), built once into `build/stepping2/`, and both `mxu_seq_eco` and
`mxu_seq_1ghz` judge that one database. The functional SDC reads its period
from `CLK_PERIOD_PS`, 1150 for the base, 1110 for `mxu_seq_eco` and 1000
for `mxu_seq_1ghz`, so every level times one set of constraints.
`signoff/mxu_seq_eco.toml` and `signoff/mxu_seq_1ghz.toml` each hold their
clock limits ahead of the locked ones, with a `[frozen]` table against the
base's routed DEF (ports, pins, pin order, outline, logic and clock tree).

Round 0 extracts the base as the sign-off does and times both modes at SS,
TT and FF. A `vt` round swaps cells on the missing setup paths to SLVT in
place, which the kit allows without a move or a new wire because it draws
the three Vt flavours of a cell alike but for the implant layer. A `func`
round (not used by any level now) repairs setup by size, Vt and buffers,
then hold to 6 ps, with the clock tree kept out and every unchanged cell
locked, and routes the touched nets again. Every round proves its netlist
equal to the frozen base's and lists the instances it touched, and the
final database is timed in every mode and corner at the level's period.
The four ECO scripts read the design through `eco/read_design.tcl`.

At 1.00 ns the base misses by 101.4 ps, almost all on the issue decision
(349 of 358 missing endpoints), and one `vt` round with a 10 ps setup
margin swapped 374 cells (run 16). The same database meets 1.11 ns with
+60.7 ps of setup at SS, where the base alone had +11.1 ps (runs 15 and
17). Runs 16 and 17 give WNS for both modes at SS, TT and FF from the
sign-off, and TNS, which is 0 in every mode and corner, from the final
database's own timing.

`make eco-checks-LEVEL` holds a level to the specification: at most 2% of
the base's instances touched over all rounds, every macro in its start
place and orientation, SLVT at most 28%, insertion within 350 and 420 ps,
skew within 80 ps, setup met and at least 6 ps of hold at FF in every mode.
`make eco-checks-negative-LEVEL` shows each check failing on a spoiled
input (a macro moved by 1 um, FF hold of 5.9 ps, a touched limit below the
count, one gate changed in a round's netlist).

Tools
-----

The project needs:

* the `signoff` command (1.6d), which is the project's sign-off. Only
  SIGNOFF PASS from it is signed off.
* the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs
  each step,
* OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD
  for pictures and extraction, ImageMagick's `convert` for the README's
  pictures, Verilator 5, rumur, Python 3 with pytest (and with the klayout module for
  `make eco-masks-LEVEL`, `make metal-fix-masks` and `make error-at-masks`), jq, GNU patch
  and GNU make.

`.ci/run` installs the Debian and Python packages that CI needs.

Repository
----------

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file; `rtl/w256/` holds the derivative's weight FIFO, wide slice and macro wrapper |
| `macros/` | simulation models of the three SRAM macros |
| `design.json`, `design_w256.json`, `design_w256_m1.json`, `design_w256_b2.json` | the design descriptions of the steppings, of the derivative, of its metal fix (the patched copy in `build/w256_m1/rtl/`) and of its revision 2 (in `build/w256_b2/rtl/`) |
| `tb/` | the self-checking testbench and its neighbour models |
| `model/` | the Python reference model, the bench case generator and the Murphi models |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` |
| `tests/revision/`, `tests/error_at/`, `tests/faults/` | the `REVISION` bench of the metal fix, the `ERROR_AT` bench of revision 2, and the patches of their `[[fault]]` tables |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | floorplan, scan, clock tree and routing scripts and the flow settings; `flow/w256/` the derivative's settings, floorplan, placement hook, spare groups and clock targets |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of layout runs and a record of each that decided something |
| `eco/` | the timing ECO's rounds, its make rules and its own checks; the metal fix's RTL patch and its scripts (`revision.*`, `metal_*`); revision 2's RTL patch, cone extraction and ECO (`error_at*`, `cone.py`), which reuses the metal fix's route, splice and timing scripts |
| `handoff/` | the scripts and make rules of the hand-off views |
| `views/` | the committed hand-off views: abstract, timing models and SDCs |
| `tools/` | everything that names the team's tools |
