Josselin-SEQ
============

Josselin-SEQ (`mxu_seq`) is the matrix-unit sequencer of one 128x128 INT8
weight-stationary systolic array, together with the array's weight FIFO. It
takes 128-bit instructions from the host, turns them into unified-buffer
address commands, weight requests and array commands, and shifts 128-row
weight tiles into the array at one 1,024-bit row per cycle from sixteen
256x128 SRAM macros. It is one flat level in ASAP7, built for 1.15 ns
(870 MHz) in its base revision, with a timing ECO to 1.11 ns planned on the
routed database.

![The routed layout of run 08: sixteen weight macros in three tiers of slice pairs, the two queue macros in the centre slot](doc/layout.png)

*The routed layout of run 08 (commit 4690fdc), drawn from its DEF with `make flow-final-image`.*

The behaviour is in [the specification](doc/specification.rst), every port
and register in [the ports and registers note](doc/interface.rst), and the
faults found in the plan with their fixes and tests in
[the design review](doc/design_review.rst).

Status
------

The base revision at 1.15 ns is built to GDS, and the whole sign-off run
on it passes every check that applies (SIGNOFF PASS, run 08 of
[runs/](runs/README.rst)). The layout rebuilds from a clean checkout with
`make signoff`, byte for byte in its DEF and netlist; on a clean clone of
6e345fc that gave SIGNOFF PASS again, with the recorded figures compared,
and every own check passed.

Closed:

* the specification, the ports and registers note, the design review, the
  two Murphi models and the Python reference model,
* the full-size RTL (32 scoreboard entries, 19,266 cells after synthesis)
  and its self-checking testbench, with every drawn mutant caught and 100%
  line and branch coverage,
* the floorplan, scan (eight chains of 896 and 897 flops), clock tree,
  routing, fill and GDS, with setup, hold, clocks, electrical rules, DRC,
  LVS and IR drop passing at the sign-off corners,
* the project's own checks: scan shift, four-state power-up, clock
  insertion and skew, utilization and SLVT share.

RTL freeze: the RTL is frozen at commit 4690fdc (its files are unchanged
since 408304e). From here on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.

Open:

* The timing ECO to 1.11 ns has not been started.
* The signed-off clock tree is the stock builder's, tuned, with the macro
  clock pins on the register tree. The planned trunk and H-tree on M6 and M7
  are built by `flow/cts_htree.tcl` (`CLOCK_TREE=htree`). It met insertion
  (329 ps) and skew (54 ps) with 2,000 fewer hold buffers, but missed hold
  at FF by 2.1 ps in the whole sign-off (run 09), because its delay chains
  are balanced at SS only. Neither tree reaches the 300 ps insertion target
  (the limit is 350 ps).
* Hold at FF has 4.4 ps left, and 6,187 of the 33,904 cells are hold
  buffers: 4,193 on port and logic inputs, 1,546 on scan shift hops and 397
  on macro inputs (run 10). Re-ordering the chains on the tree
  (`SCAN_REORDER=1`) removes most shift-hop buffers but needed a 20 ps hold
  margin that took the recovery slack of `csr_aresetn` to +4.5 ps, so it is
  not used in the signed-off layout.
* The planned size of about 50,000 cells was corrected to about 20,000
  (the specification's *First cell counts*): the function needs no more.
* Figures that rest on the SRAM macros (their timing, power and IR drop)
  are estimates, because the macros have typical-only views. The IR drop is
  fed from the block's M9 pins, as the plan defines it.
* The sign-off's RTL comparison proves 25,226 of 25,237 points and covers
  the other 11 (bits of the decoder's `stage_offset`) by 20,000 random
  cycles. The equivalence checker proves the placed netlist equal to the
  RTL in full.
* Some guard checks inside the bench's newest scenarios were not seen to
  fail on their own, because an earlier check fires first on every fault
  tried: the timing guards of the refused-command scenario in `errors`, the
  STATUS check that a stray `ub_done` leaves its entry held, and the count
  of `ub_done` at the earliest legal cycle (which `random1` meets once).
* Neither protocol model shows that the array port needs five queue
  entries (two passed); the depth rests on the timing argument in the
  specification and an assertion in `array_out`.
* The DRC deck judges 116 of the die's 580 windows in a run. Three draws
  (the sign-off run and seeds 2 and 3) passed, and the windows that none of
  them took are unchecked.

Targets and results
-------------------

Measured on the layout that `make signoff` rebuilt from a clean checkout of
commit 4690fdc (run 07 of [runs/](runs/README.rst), whose figures it
repeated exactly). Slack is in the `func` mode unless named.

| target | limit | measured | source |
|---|---|---|---|
| clock period, setup at SS | 1.15 ns | +82.9 ps worst slack, TNS 0 | sign-off slack |
| hold at SS, TT and FF | 0 ps | +14.1, +9.6, +4.4 ps | sign-off slack |
| `shift` mode at 100 MHz, setup and hold | 0 ps | +4,243 ps and +4.5 ps | sign-off slack |
| `clk` insertion at SS | 350 ps | 320.2 ps | `make checks` |
| `csr_clk` insertion at SS | 420 ps | 293.0 ps | `make checks` |
| skew over every sink, macros included | 80 ps | 59.6 ps (`clk`), 3.3 ps (`csr_clk`) | `make checks` |
| port register skew | 57.5 ps | 25.1 ps | sign-off clocks |
| static IR drop, VDD and VSS | 3% | 1.68%, 1.71% | sign-off ir |
| utilization, routed | 52% | 53.45% | `make checks` |
| SLVT share of cells | 28% | 2.21% | `make checks` |
| router violations, DRC, LVS | 0, stock classes only, clean | 0, pass, pass | sign-off |
| `stream_busy_pct` | 99 or more | 100.00 | bench `workload` |
| `preload_busy_pct` | 99 or more | 100.00 | bench `preload` |
| `tile_load_cycles` | 128 or fewer | 128 | bench |
| `shift_latency_cycles` | 8 or fewer | 4 | bench |
| line and branch coverage | 90% | 100% (704 lines, 319 branches) | sign-off coverage |
| mutants caught | all drawn | 30 of 30, control 20 of 20 | sign-off mutants |
| cells | 100,000 ceiling | 19,266 after synthesis, 33,904 placed with taps, tree and hold buffers | sign-off size |
| power on the workload | none | 124.2 mW, 116.7 of it macros | sign-off power |

Building and testing
--------------------

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the reference model's tests, regenerates the bench cases and checks
that they are unchanged, runs the sign-off command on the lock, the design
description, the bench and the mutants, synthesizes the RTL, runs the flow
through global and detailed placement, checks the placed design against the
floorplan and scan targets and its constraints for unconstrained endpoints
and unmatched names, proves the placed netlist equal to the RTL, and runs
the early sign-off on the placed DEF. It takes about 3 minutes on an idle
machine of this kind (about 7 with a layout run beside it).

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator, with their figures |
| `make model` | the two Murphi protocol models (rumur), outside CI |
| `make synth` | synthesis into `build/synth/` |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the layout flow stage by stage into `build/flow/` |
| `make checks` | the project's own checks: scan shift, four-state, clock tree, utilization, SLVT share |
| `make signoff` | from a clean checkout to GDS, then the whole sign-off run and `make checks` |
| `make handoff` | the hand-off views of both revisions, into `build/handoff/` |

Every result goes to `build/`, which may be a link to a cache folder.

Hand-off views
--------------

`make handoff` writes each revision's views from its routed database, the
base revision (`mxu_seq`, 1.15 ns) into `build/handoff/mxu_seq/` and the ECO
revision (`mxu_seq_eco`, 1.11 ns) into `build/handoff/mxu_seq_eco/`, in about
a minute for each. The abstract, the timing models and the SDCs are kept in
`views/LEVEL/`, and the sign-off's `rebuilt` check compares them with the
build. [The integration notes](doc/integration.rst) say how a chip uses them.

| view | path | built by |
|---|---|---|
| routed database | `build/handoff/LEVEL/LEVEL.odb` | copy of the layout's final database |
| GDS | `build/handoff/LEVEL/LEVEL.gds` | copy of the layout's merged GDS |
| DEF | `build/handoff/LEVEL/LEVEL.def` | the router, from the database |
| abstract LEF | `views/LEVEL/LEVEL.lef` | `write_abstract_lef -bloat_occupied_layers` |
| Liberty at SS, TT, FF | `views/LEVEL/LEVEL_SS.lib`, `_TT.lib`, `_FF.lib` | `write_timing_model` in the `func` mode, one corner a session, on that corner's SPEF |
| netlist | `build/handoff/LEVEL/LEVEL.v` | `write_verilog` without taps, fill and decap |
| netlist with supplies | `build/handoff/LEVEL/LEVEL.pg.v` | `write_verilog -include_pwr_gnd` |
| SPEF at SS, TT, FF | `build/handoff/LEVEL/LEVEL_SS.spef`, `_TT.spef`, `_FF.spef` | OpenROAD's extraction with the kit's rules, as in the sign-off |
| SDC of `func` and `shift` | `views/LEVEL/LEVEL_func.sdc`, `LEVEL_shift.sdc` | `write_sdc` after the mode's SDC is read on the routed layout |

Own checks
----------

`make checks` runs the project's own checks on the newest layout database
in `build/flow/results`, with logs in `build/checks/`. Every check runs, and
the target fails if any fails.

| target | judges | limit |
|---|---|---|
| `check-scan` | a random pattern shifted through all eight chains of the layout netlist, compared bit by bit at `scan_out` | every bit, chains within one flop |
| `check-four-state-rtl`, `check-four-state-netlist` | power-up from an unknown state with a short program, in the four-state simulator | no control output X or Z after reset |
| `check-clocks` | insertion delay and skew at SS over every register and macro clock pin, for `clk` and `csr_clk`, on extracted wires once routed | 350, 420 and 80 ps |
| `check-utilization` | standard cells (taps, tree and hold buffers) plus macros over the core, on the routed design | 52%, within 49 to 55% |
| `check-vt` | SLVT share of the standard cells | 28% |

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

Tools
-----

The project needs:

* the `signoff` command (1.6d), which is the project's sign-off. Only
  SIGNOFF PASS from it is signed off.
* the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs
  each step,
* OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD
  for pictures, Verilator 5, rumur, Python 3 with pytest, jq and GNU make.

`.ci/run` installs the Debian and Python packages that CI needs.

Repository
----------

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file |
| `macros/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench and its neighbour models |
| `model/` | the Python reference model, the bench case generator and the Murphi models |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | floorplan, scan, clock tree and routing scripts and the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of layout runs and a record of each that decided something |
| `handoff/` | the scripts and make rules of the hand-off views |
| `views/` | the committed hand-off views: abstract, timing models and SDCs |
| `tools/` | everything that names the team's tools |
