Josselin-SEQ
============

Josselin-SEQ (`mxu_seq`) is the matrix-unit sequencer of a 128x128 INT8
weight-stationary systolic array, together with the array's weight FIFO.
The chip has four arrays and one copy of the block for each. The block
takes 128-bit instructions from the host, issues unified-buffer address
commands, weight requests and array commands, and shifts 128-row weight
tiles into the array at one 1,024-bit row per cycle. It is one flat level
in ASAP7. Its one clock pin, `clk`, runs at 870 MHz (900 MHz and 1 GHz in
the second stepping), and `csr_clk`, made inside the block at half that
rate, clocks its AXI4-Lite registers. It holds
sixteen 256x128 SRAM macros for the weights (eight 256x256 in the
derivative) and two 128x64 queue macros.

| level | what it is | period | starts from | die | sign-off |
|---|---|---|---|---|---|
| `mxu_seq` | first stepping | 1.15 ns | the RTL, frozen as a netlist at 21d631b | 190.296 x 285.39 um, 54,309 um2 | SIGNOFF PASS, run 14 |
| `mxu_seq_eco` | second stepping at 1.11 ns | 1.11 ns | the first stepping's routed database, with 374 cells swapped to SLVT in place by a timing ECO | the same | SIGNOFF PASS, run 17 |
| `mxu_seq_1ghz` | second stepping at 1.00 ns | 1.00 ns | the same database as `mxu_seq_eco` | the same | SIGNOFF PASS, runs 16 and 17 |
| `mxu_seq_w256` | derivative, with eight 256x256 weight macros and 28 spare groups | 1.15 ns | its own RTL file set, frozen as a netlist at 26fa2cc | the same | SIGNOFF PASS, run 19 |
| `mxu_seq_w256_m1` | the derivative's first metal fix, which adds `REVISION` | 1.15 ns | the derivative's routed database | the same | SIGNOFF PASS, run 19 |
| `mxu_seq_w256_b2` | the derivative's base-layer revision 2, which adds `ERROR_AT` | 1.15 ns | the metal fix's routed database | the same | SIGNOFF PASS, run 20 |
| `mxu_seq_lp` | low-power revision of the first stepping, with its twenty macro clock pins gated | 1.15 ns | the first stepping's RTL with the macro clock gates (`design_lp.json`) | the same | SIGNOFF PASS, run 22 |
| `mxu_seq_narrow` | narrower outline of the low-power revision | 1.15 ns | the low-power revision's synthesized netlist (e4cb43a0) | 171.18 x 285.39 um, 48,853 um2 | SIGNOFF PASS, run 23 |

<img src="doc/layout.png" width="320" alt="The routed first stepping: sixteen weight macros in three tiers of slice pairs, the two queue macros in the centre slot">

*The routed first stepping of run 14 (netlist freeze, commit 21d631b),
drawn from its DEF with `make doc-pictures`. The pictures of the other
levels stand in [the specification](doc/specification.rst).*

Targets and results
-------------------

Each column is one level's whole sign-off run, with its own checks. Slack
is in the `func` mode unless named.

| column | run | layout | figures recorded at | own checks |
|---|---|---|---|---|
| first stepping | 14 | rebuilt by `make signoff` at 21d631b | 5dd6ad6 | `make checks` |
| second stepping, 1.11 ns | 17 | `build/stepping2` | b9ea8cd | `make eco-checks-mxu_seq_eco` |
| second stepping, 1.00 ns | 16 and 17 | the same database | 4d13cc6, and again with the same figures at 17f0bf2 | `make eco-checks-mxu_seq_1ghz` |
| derivative | 19 | rebuilt by `make signoff` at 26fa2cc | e2eb56e | `make checks-mxu_seq_w256` |
| metal fix | 19 | made by `make metal-fix` at 5e79e65 | 277051e | `make checks-mxu_seq_w256_m1` |
| revision 2 | 20 | made by `make error-at-eco` from the metal fix's | c68ee97 | `make checks-mxu_seq_w256_b2` |
| low-power revision | 22 | rebuilt by `make signoff` at 0140454 | 69912c3 | `make checks-mxu_seq_lp` |
| narrower outline | 23 | rebuilt by `make signoff` at 47f7411 | 0e28912 | `make checks-mxu_seq_narrow` |

The `shift` setup and the port register skew of the first stepping are
those of the whole runs of a clean checkout of 41c7e5b (run 15 says where
the +4,238 ps given before came from). The static IR drop of every column
was measured again in run 24, under the bar of 2% per rail, with the same
figures, since every database rebuilt byte for byte. The chip's grid above
the M9 pins has the other 1% ([the integration notes](doc/integration.rst),
*Power*). Release 1.3's derivative is run 18, in
[the release history](doc/releases.rst).

| target | limit | first stepping, 1.15 ns (run 14) | second stepping, 1.11 ns (run 17) | second stepping, 1.00 ns (runs 16, 17) | derivative, 1.15 ns (run 19) | derivative's metal fix, 1.15 ns (run 19) | revision 2, 1.15 ns (run 20) | low-power revision, 1.15 ns (run 22) | narrower outline, 1.15 ns (run 23) | source |
|---|---|---|---|---|---|---|---|---|---|---|
| setup at SS | 0 ps | +48.9 ps, TNS 0 | +60.7 ps, TNS 0 | +11.2 ps, TNS 0 | +99.3 ps, TNS 0 | +99.3 ps, TNS 0 | +99.3 ps, TNS 0 | +57.0 ps, TNS 0 | +43.3 ps, TNS 0 | sign-off slack |
| setup at TT, FF | 0 ps | +164.9, +226.1 ps | +162.2, +217.1 ps | +116.0, +170.9 ps | +231.2, +277.7 ps | +231.1, +277.5 ps | +230.5, +277.7 ps | +203.0, +271.9 ps | +174.9, +251.1 ps | sign-off slack |
| hold at SS, TT, FF | 0 ps (6 ps kept at FF) | +25.4, +15.0, +8.2 ps | +25.4, +15.0, +8.2 ps | +25.4, +15.0, +8.2 ps | +28.0, +14.0, +8.3 ps | +29.2, +14.0, +8.1 ps | +27.9, +14.8, +8.3 ps | +29.4, +17.8, +7.5 ps | +36.2, +23.9, +9.0 ps | sign-off slack |
| `shift` at 100 MHz, setup at SS and hold at FF | 0 ps | +4,186.9 ps, +8.3 ps | +4,186.9 ps, +8.3 ps | +4,186.9 ps, +8.3 ps | +4,204.6 ps, +9.0 ps | +4,204.5 ps, +8.5 ps | +4,204.4 ps, +9.1 ps | +4,236.3 ps, +7.4 ps | +4,218.4 ps, +9.0 ps | sign-off slack |
| `clk` insertion at SS | 350 ps (300 aimed) | 297.3 ps | 297.3 ps | 297.3 ps | 296.2 ps | 295.7 ps | 295.7 ps | 304.6 ps | 289.6 ps | `make checks`, `make eco-checks-LEVEL`, `make checks-LEVEL` |
| `csr_clk` insertion at SS | 420 ps | 274.2 ps | 274.2 ps | 274.2 ps | 279.8 ps | 280.0 ps | 327.3 ps (the 32 gated flops) | 276.8 ps | 271.2 ps | same |
| skew over every sink, macros included | 80 ps (60 aimed) | 45.5 ps (`clk`), 2.9 ps (`csr_clk`) | same | same | 38.3 ps (`clk`), 2.0 ps (`csr_clk`) | 38.4 ps (`clk`), 2.0 ps (`csr_clk`) | 38.4 ps (`clk`), 48.5 ps (`csr_clk`) | 45.4 ps (`clk`), 3.4 ps (`csr_clk`) | 30.5 ps (`clk`), 2.7 ps (`csr_clk`) | same |
| port register skew | 5% of the period | 14.3 ps | 14.3 ps | 14.3 ps | 17.5 ps | 17.5 ps | 17.5 ps (`clk`), 37.6 ps (`csr_clk`, with the new flops that drive `scan_out`) | 21.0 ps | 12.1 ps | sign-off clocks |
| mean arrival at each edge's port registers against the first stepping's | 5 ps | reference | same database | same database | within 2.1 ps (`clk`), 4.2 ps (`csr_clk`) | within 2.1 ps (`clk`), 4.5 ps (`csr_clk`) | within 2.1 ps (`clk`), 4.9 ps (`csr_clk`) | within 1.1 ps (`clk`), 1.3 ps (`csr_clk`) | within 3.0 ps (`clk`), 0.8 ps (`csr_clk`) | `make port-arrivals` |
| static IR drop, VDD and VSS | 2%, the block's share of the 3% per rail | 1.69%, 1.71% | 1.73%, 1.76% | 1.87%, 1.90% | 1.26%, 1.27% | 1.26%, 1.27% | 1.26%, 1.27% | 0.97%, 0.98% | 0.83%, 0.89% | sign-off ir, and again in run 24 under the 2% bar |
| utilization, routed | 52% | 52.93% | 52.93% | 52.93% | 52.36% | 52.36% | 52.43% | 53.18% | 59.15% (its own target, 59%) | `make checks` |
| die area (goal) | 54,000 to 56,000 um2 | 54,309 um2 | 54,309 um2 | 54,309 um2 | 54,309 um2 | 54,309 um2 | 54,309 um2 | 54,309 um2 | 48,853 um2 (goal at most 48,878 um2) | sign-off goals |
| SLVT share of cells | 28% | 1.23% | 2.51% | 2.51% | 2.79% | 2.79% | 2.76% | 1.24% | 1.53% | `make checks`, `make eco-checks-LEVEL` |
| instances touched by the ECO | 2% | n/a | 374 of 29,256 (1.28%) | 374 of 29,256 (1.28%) | n/a | 38 spares and 5 ties connected, and 0 cells added, removed, resized or moved | 304 cells added (271 of the register, 33 spares), 280 fill and decap cells out and 455 in, and 0 resized or moved | n/a | n/a | `make eco-checks-LEVEL`, sign-off frozen |
| router violations, DRC, LVS | 0, stock classes only, clean | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| `stream_busy_pct` | 99 or more | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | bench `workload` |
| `preload_busy_pct` | 99 or more | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | bench `preload` |
| `tile_load_cycles` | 128 or fewer | 128 | 128 | 128 | 128 | 128 | 128 | 128 | 128 | bench |
| `shift_latency_cycles` | 8 or fewer | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | bench |
| line and branch coverage | 90% | 100% (704 lines, 319 branches) | same | same | 100% (704 lines, 319 branches) | 100% (705 lines, 320 branches) with the `REVISION` bench, and 99.9% and 99.7% by the locked testbench alone, which binds at a release | 100% (713 lines, 324 branches) with the `ERROR_AT` bench, and 99.7% and 99.4% by the locked testbench alone | 100% (712 lines, 325 branches) | 100% (712 lines, 325 branches) | sign-off coverage |
| mutants caught | all drawn | 30 of 30, control 20 of 20 | same | same | 30 of 30, control 20 of 20 | 30 of 30, control 20 of 20 | 30 of 30, control 20 of 20 (29 of 30 by the locked testbench alone, the other caught by the `ERROR_AT` bench) | 30 of 30, control 20 of 20 | 30 of 30, control 20 of 20 | sign-off mutants |
| cells | 40,000 ceiling | 19,266 after synthesis, 29,238 routed without taps and fill | same | same | 18,952 after synthesis, 28,815 routed without taps and fill (308 spares) | 19,075 after synthesis of the patched RTL, 28,815 routed | 19,206 after synthesis of the patched RTL, 29,119 routed | 19,380 after synthesis, 31,399 routed without taps and fill | the low-power revision's netlist, 30,852 routed without taps and fill | sign-off size, `make checks` |
| power on the workload | none | 125.6 mW, 116.7 of it macros | 127.6 mW, 118.4 of it macros | 134.0 mW, 123.8 of it macros | 104.4 mW, 96.6 of it macros | 104.4 mW, 96.6 of it macros | 104.4 mW, 96.6 of it macros | 97.2 mW (goal 105), 88.5 of it macros | 97.2 mW (goal 105), 88.5 of it macros | sign-off power |

Status
------

The design is signed off as a whole at release 1.9, commit 9bc15f2, which
holds every level's static IR drop to 2% per rail. On a clean clone with an
empty HOME, `make release` built all eight levels to GDS with their views
in 124 minutes (run 24), byte for byte as in release 1.8. All eight gave
SIGNOFF PASS under the sign-off's release bars (`--release`), every own
check and the views check passed at every level, and the run ended with
success (exit 0). Later commits change only documents and run records. The
sign-off is the installed `signoff` command, which the project needs, and
only SIGNOFF PASS from it counts as signed off.
[The release history](doc/releases.rst) gives every release from 1.0, with
its run and checksums.

Open items
----------

Each item is set out in full in the *Open items* section of
[the integration notes](doc/integration.rst#open-items).

| open item | where |
|---|---|
| No chip has been timed with the views, and the chip's flat timing with its tree has not been run. | [at the chip](doc/integration.rst#open-at-the-chip) |
| The reset pins' recovery arcs hold the block's OCV derate, which a chip's `-cell_check` derate on the block would count twice. | [at the chip](doc/integration.rst#open-at-the-chip) |
| A chip that times flat must replace the block's reset exception. | [at the chip](doc/integration.rst#open-at-the-chip) |
| Hold at FF keeps 8.2 ps in the steppings, 7.5 ps in the low-power revision and 8.1 to 9.0 ps at the other levels, against the 6 ps kept for the chip. | [at the chip](doc/integration.rst#open-at-the-chip) |
| The second stepping keeps 11.2 ps of setup at SS at 1.00 ns. | [at the chip](doc/integration.rst#open-at-the-chip) |
| 1,724 of the first stepping's 2,308 hold buffers sit on input ports held at the minimum external delay of 0. | [at the chip](doc/integration.rst#open-at-the-chip) |
| The abstract has not been tried in a chip's floorplan, at any level. | [at the chip](doc/integration.rst#open-at-the-chip) |
| The clock pin's own arcs in the views are not compared with flat timing. | [at the chip](doc/integration.rst#open-at-the-chip) |
| The AXI4-Lite ports need two-cycle exceptions at the chip, which nothing in the views enforces. | [at the chip](doc/integration.rst#open-at-the-chip) |
| Figures that rest on the SRAM macros (timing, power, IR drop) are estimates from typical-only views. | [at the chip](doc/integration.rst#open-at-the-chip) |
| The routed netlist is proved equal to the RTL through the frozen base's netlist, not directly (run 15). | [checks and proofs](doc/integration.rst#open-in-the-checks-and-proofs) |
| The sign-off's RTL comparison proves 25,226 of 25,237 points and covers 11 by 20,000 random cycles. | [checks and proofs](doc/integration.rst#open-in-the-checks-and-proofs) |
| Some guard checks in the bench's newest scenarios were not seen to fail on their own. | [checks and proofs](doc/integration.rst#open-in-the-checks-and-proofs) |
| Neither protocol model shows that the array port needs five queue entries (two passed). | [checks and proofs](doc/integration.rst#open-in-the-checks-and-proofs) |
| The DRC deck judges 116 of the die's 580 windows in a run, and the macros are black boxes in DRC and LVS. | [checks and proofs](doc/integration.rst#open-in-the-checks-and-proofs) |
| The planned size of about 50,000 cells was corrected to about 20,000. | [checks and proofs](doc/integration.rst#open-in-the-checks-and-proofs) |
| The derivative's `frozen` start is the first stepping's routed DEF without its sixteen 256x128 macros. | [derivative and revisions](doc/integration.rst#open-in-the-derivative-and-its-revisions) |
| The derivative keeps 8.3 ps of hold at FF (8.1 ps in the fix) with a hold margin of 19 ps. | [derivative and revisions](doc/integration.rst#open-in-the-derivative-and-its-revisions) |
| The derivative's port registers spread 17.5 ps around the mean (14.3 ps in the steppings). | [derivative and revisions](doc/integration.rst#open-in-the-derivative-and-its-revisions) |
| The derivative's `csr_clk` port registers land 4.2 ps (4.5 ps in the fix) late at FF, near the 5 ps bound. | [derivative and revisions](doc/integration.rst#open-in-the-derivative-and-its-revisions) |
| The derivative's weight FIFO repeats the base's control line for line. | [derivative and revisions](doc/integration.rst#open-in-the-derivative-and-its-revisions) |
| The metal fix's farthest spares stand 93 um from the registers they serve. | [derivative and revisions](doc/integration.rst#open-in-the-derivative-and-its-revisions) |
| The metal fix's and revision 2's `[[fault]]` are judged on the synthesized netlist alone. | [derivative and revisions](doc/integration.rst#open-in-the-derivative-and-its-revisions) |
| Revision 2's north `csr_clk` port registers land 4.9 ps late at FF, 0.1 ps inside the 5 ps bound. | [derivative and revisions](doc/integration.rst#open-in-the-derivative-and-its-revisions) |
| After a full clear `ERROR_AT` keeps its old count until the next error. | [derivative and revisions](doc/integration.rst#open-in-the-derivative-and-its-revisions) |
| The low-power revision's read gate is open in 77% of the workload's cycles for 25 reads, about 3.6 mW. | [low-power revision](doc/integration.rst#open-in-the-low-power-revision) |
| The low-power revision's weight macros lead their registers by -0.6 to +23.1 ps against the built 15 ps. | [low-power revision](doc/integration.rst#open-in-the-low-power-revision) |
| The low-power revision takes no full adder, because the views leave out its `CON` to `SN` arcs (4.3 ps optimistic in its first layout). | [low-power revision](doc/integration.rst#open-in-the-low-power-revision) |
| The gate-edge count runs without cell delays, so its 1% bound never binds. | [low-power revision](doc/integration.rst#open-in-the-low-power-revision) |
| The low-power revision's supply current steps by up to 46.8 mW from one cycle to the next. | [low-power revision](doc/integration.rst#open-in-the-low-power-revision) |
| The steppings and the low-power revision keep the channels' soft blockages, and 87% of the low-power revision's write registers and 71% of its row registers stand at the mouths. | [low-power revision](doc/integration.rst#open-in-the-low-power-revision) |
| The narrower outline's bottom-tier channel mouths are within a few tracks of capacity, 1 track over in all, and two trials ran 2 and 3 over. | [narrower outline](doc/integration.rst#open-in-the-narrower-outline) |
| The narrower outline's `rst_n` release arc is 84 ps longer than the low-power revision's at SS. | [narrower outline](doc/integration.rst#open-in-the-narrower-outline) |
| The narrower outline's north and south pins moved, and `clk` must reach the moved pin at the first stepping's latency. | [narrower outline](doc/integration.rst#open-in-the-narrower-outline) |

Building and testing
--------------------

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It lints the RTL of every level and runs the reference model's tests. It
runs the sign-off's checks of the lock and the design description, and
where they apply of the bench, coverage and mutants, at every level but
the two of the second stepping. It takes the first stepping
through synthesis and placement, checks the placed design, proves it equal
to the RTL and runs the early sign-off on it. At b64a5e0 it took 3.4
minutes on a clean clone with an empty HOME.

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make signoff` | all eight levels from a clean checkout to GDS with their views, each level's whole sign-off run, its own checks and its views against flat timing |
| `make release` | `make signoff` with the sign-off's release bars (`--release`) |
| `make handoff` | the hand-off views of all eight levels, into `build/handoff/` |

Every result goes to `build/`, which may be a link to a cache folder.
[The make targets and own checks](doc/targets.rst) list every target and
every own check, with what it judges and its limit.

Tools
-----

The project needs the `signoff` command (1.6d), which is its sign-off.
[The tools notes](tools/README.rst) name the synthesis, place-and-route,
simulation and equivalence tools, with their versions and the step that
each runs. The project also needs OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenROAD for pictures and extraction,
ImageMagick's `convert` for the pictures, Verilator 5, rumur, Python 3
with pytest, KLayout's Python module for the steps that read GDS (the
ECOs' mask layers and revision 2's DRC windows: `$PYTHON_EXE` where it is
set, else `python3`, or `make KLAYOUT_PYTHON=...`), jq, GNU patch and GNU
make. `.ci/run` installs the Debian and Python packages that CI needs.

Documents
---------

| document | what it holds |
|---|---|
| [Specification](doc/specification.rst) | the behaviour, floorplan, clocks and timing, and each level's own sections with its pictures |
| [Ports and registers](doc/interface.rst) | every port and register |
| [Design review](doc/design_review.rst) | the faults found in the plan and the layout, with their fixes and tests |
| [Integration notes](doc/integration.rst) | what a chip needs to use each level, and the open items in full |
| [Releases](doc/releases.rst) | releases 1.0 to 1.9, their runs and checksums, and the freezes |
| [Make targets and own checks](doc/targets.rst) | every target, every own check, the timing ECO and the repository's folders |
| [Runs](runs/README.rst) | the table of layout runs and a record of each that decided something |
