Josselin-SEQ make targets and own checks
========================================

Josselin-SEQ (``mxu_seq``) builds from its own checkout with GNU make, from
the RTL through synthesis, the layout flow, the timing ECO, the hand-off
views and the sign-off of each of its eight levels. Every result goes to
``build/``, which may be a link to a cache folder. The tools that run each
step are named in `the tools notes <../tools/README.rst>`_.

Continuous integration
----------------------

The test command, which continuous integration runs through ``.ci/run``, is
``make ci``. It lints the RTL of every level and sees the lint fail on a
planted fault. It runs the reference model's tests, and regenerates the
bench cases and checks that they are unchanged. It runs the sign-off
command on the lock, the design description, the bench, the coverage and
the mutants of the first stepping, of its low-power revision and of the
derivative, on the lock, the design description and the bench of the metal
fix and of revision 2 (each on its patched RTL), and on the lock and the
design description of the narrower outline. It synthesizes the RTL, runs
the flow through global and detailed placement, and checks the placed
design against the floorplan and scan targets and its constraints for
unconstrained endpoints and unmatched names. It proves the placed netlist
equal to the RTL, and runs the early sign-off on the placed DEF. At b64a5e0
it took 3.4 minutes on a clean clone with an empty HOME, and at a1ce24e
6.6 minutes with the release run beside it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make bench``
     - the twelve testbench runs in Verilator, with their figures
   * - ``make model``
     - the two Murphi protocol models (rumur), outside CI
   * - ``make synth``
     - synthesis into ``build/synth/``
   * - ``make flow-place``, ``flow-cts``, ``flow-grt``, ``flow-route``, ``flow-final``
     - the layout flow stage by stage into ``build/flow/``
   * - ``make checks``
     - the project's own checks of scan shift, four-state power-up, the clock tree, utilization and SLVT share
   * - ``make doc-pictures``
     - the layout and clock tree pictures of ``doc/``, from the final DEF
   * - ``make worst-paths``, ``make congestion-map``, ``make hold-causes``
     - the worst paths of the whole sign-off run, the global-route overflow on the floorplan, the hold buffers by cause
   * - ``make eco-mxu_seq_eco``, ``make eco-mxu_seq_1ghz``
     - the second stepping's round on the base's routed database, into ``build/stepping2/`` (built once for both), and its final database timed at the level's period
   * - ``make eco-base-LEVEL``
     - the base itself timed at a level's period, with no round
   * - ``make eco-classes-LEVEL``
     - the paths that miss setup at SS at the level's period in a round (round 0, the base, by default), by class
   * - ``make eco-masks-LEVEL``
     - the GDS layers on which the level's database differs from the base's, with each layer's XOR area
   * - ``make eco-checks-LEVEL``, ``make eco-checks-negative-LEVEL``
     - an ECO level's own checks, and each on a spoiled input
   * - ``make handoff``
     - the hand-off views of all eight levels, into ``build/handoff/``
   * - ``make views-check``, ``make views-check-negative``
     - each level's Liberty views against flat timing of its routed database, and the check on a spoiled view
   * - ``make views-check-before``, ``make views-check-before-LEVEL``
     - the same check on the timing models as their writer gives them, before the reset pins' recovery arcs (release 1.5's views), which must fail on the reset pins alone
   * - ``make reset-arcs-negative``
     - the step that writes the reset pins' recovery arcs, on spoiled copies of the first stepping's release paths, each of which must stop it
   * - ``make w256-TARGET``
     - any target above for the derivative, into ``build/w256/`` (``make w256-flow-final``, ``make w256-bench``, ``make w256-synth``, ``make w256-equiv``, ``make w256-hold-causes``, ``make w256-congestion-map``, ``make w256-doc-pictures``)
   * - ``make checks-mxu_seq_w256``, ``make checks-negative-mxu_seq_w256``
     - the derivative's own checks, and each on a spoiled input
   * - ``make port-arrivals``, ``make port-arrivals-negative``
     - the mean clock arrival at each edge's port registers of the derivative (or ``ARRIVALS_DB``) against the first stepping's, at SS, TT and FF within 5 ps, and the check on a tight tolerance and a cut database
   * - ``make spare-map``
     - the spare groups circled on a layout picture (``doc/spares_w256.png``, or a close-up with ``SPARE_MAP_AREA``)
   * - ``make m1-rtl``, ``make m1-synth``, ``make m1-equiv``, ``make m1-bench``
     - the metal fix's RTL (the derivative's copy with ``eco/revision.patch``, in ``build/w256_m1/rtl/``), its synthesis, its equivalence and the twelve bench runs on it
   * - ``make m1-revision-bench``, ``make m1-revision-netlists``
     - the ``REVISION`` bench on the patched RTL, and on the fix's synthesized and final netlists
   * - ``make metal-fix``, ``make metal-fix-timing``, ``make metal-fix-masks``, ``make metal-fix-except``, ``make metal-fix-negative``
     - the metal fix on the derivative's routed database into ``build/w256_m1/``, the new paths' slack, the GDS layers that changed, the ``except`` list of its ``frozen`` table, and each of its stops on a spoiled input
   * - ``make checks-mxu_seq_w256_m1``, ``make checks-negative-mxu_seq_w256_m1``
     - the fix's own checks (those of ``make checks``, the ``REVISION`` bench on both netlists and the port-register arrivals), and each on a spoiled input
   * - ``make b2-rtl``, ``make b2-synth``, ``make b2-equiv``, ``make b2-bench``
     - revision 2's RTL (the derivative's copy with ``eco/revision.patch`` and ``eco/error_at.patch``, in ``build/w256_b2/rtl/``), its synthesis, its equivalence and the twelve bench runs on it
   * - ``make b2-error-at-bench``, ``make b2-error-at-netlists``
     - the ``ERROR_AT`` bench on the patched RTL, and on revision 2's synthesized and final netlists
   * - ``make error-at-eco``, ``make error-at-timing``, ``make error-at-masks``, ``make error-at-except``, ``make error-at-negative``
     - revision 2 as an ECO on the metal fix's routed database into ``build/w256_b2/``, the paths of the change against setup at SS and 6 ps of hold at FF, the GDS layers that changed, the ``except`` list of its ``frozen`` table, and each of its stops on a spoiled input
   * - ``make checks-mxu_seq_w256_b2``, ``make checks-negative-mxu_seq_w256_b2``
     - revision 2's own checks (those of ``make checks``, the ``ERROR_AT`` bench on both netlists and the port-register arrivals), and each on a spoiled input
   * - ``make metal-fix-map``, ``make error-at-map``, ``make spare-map-b2``
     - the close-ups of the metal fix and of revision 2 with their changed nets' wires and new cells, and revision 2's spare map
   * - ``make w256-frozen-start``
     - the first stepping's routed DEF without its weight macros, which is the start of the derivative's ``frozen`` check
   * - ``make lp-TARGET``
     - any target above for the low-power revision, into ``build/lp/`` (``make lp-flow-final``, ``make lp-bench``, ``make lp-synth``, ``make lp-equiv``, ``make lp-checks``)
   * - ``make checks-mxu_seq_lp``, ``make checks-negative-mxu_seq_lp``
     - the low-power revision's own checks (those of ``make checks``, the port-register arrivals, ``macro-clocks``, ``gate-edges`` and ``gated-clock-equiv``), and each on a spoiled input
   * - ``make macro-clocks``, ``make macro-clocks-negative``
     - the low-power revision's macro clock pins with their gates at SS and FF, by arrival, slew, lead, the gates' setup and hold, hold into the macros, insertion and skew
   * - ``make gate-edges``, ``make gate-edges-negative``
     - each macro clock pin's rising edges on the workload's simulation of the final netlist against its gate's enabled cycles, within 1%, and the check on a bypassed and a held-open gate
   * - ``make gated-clock-equiv``, ``make gated-clock-equiv-negative``
     - the low-power RTL against the first stepping's with each macro a stub of registers loaded under its enables, and the comparison on two spoiled copies
   * - ``make power-breakdown``, ``make gate-map``
     - a sign-off run's power by part (``POWER_RUN``), and the low-power layout's picture with its gates circled
   * - ``make narrow-TARGET``
     - any target above for the narrower outline, into ``build/narrow/`` (``make narrow-flow-final``, ``make narrow-flow-check``, ``make narrow-checks``, ``make narrow-doc-pictures``)
   * - ``make checks-mxu_seq_narrow``, ``make checks-negative-mxu_seq_narrow``
     - the narrower outline's own checks (those of ``make checks``, its floorplan windows, its global-route figures, the pin comparison, the port-register arrivals, ``macro-clocks`` and ``gate-edges`` on its final netlist), and each on a spoiled input
   * - ``make narrow-route-figures``, ``make route-figures-negative``
     - a floorplan's global route, judged by its vertical edges over the adjusted capacity in the channels, its edges over the real capacity and its total against 38 tracks, and the check on three spoiled inputs
   * - ``make pin-compare``, ``make pin-compare-negative``
     - the narrower outline's east and west pins against the first stepping's from their own edge, and its M9 supply shapes from the east edge, and the check on four moved shapes
   * - ``make flow-check-negative-windows``
     - the narrower outline's placed layout held to the first stepping's floorplan windows, which must fail
   * - ``make strip-figures``
     - each strip's and channel's cells and vertical wire on a routed DEF
   * - ``make lint``, ``make lint-negative``
     - the RTL of every level linted, and the lint on a planted width mismatch
   * - ``make timing-at-PERIOD``, ``make w256-timing-at-PERIOD``
     - a routed database timed in every mode and corner at PERIOD ps with no ECO round, TNS included
   * - ``make signoff-base``, ``make signoff-LEVEL``, ``make signoff-mxu_seq_w256``, ``make signoff-mxu_seq_w256_m1``, ``make signoff-mxu_seq_w256_b2``, ``make signoff-mxu_seq_lp``, ``make signoff-mxu_seq_narrow``
     - one level to GDS with its views, its whole sign-off run, its own checks and its views against flat timing
   * - ``make signoff``
     - all eight levels from a clean checkout, as the targets above
   * - ``make release``
     - ``make signoff`` with the sign-off's release bars (``--release``)

Hand-off views
--------------

``make handoff`` writes each level's views from its routed database into
``build/handoff/LEVEL/``, for the first stepping (``mxu_seq``, 1.15 ns), the
second stepping at 1.11 ns (``mxu_seq_eco``) and at 1.00 ns
(``mxu_seq_1ghz``), the derivative (``mxu_seq_w256``, 1.15 ns), its metal
fix (``mxu_seq_w256_m1``, 1.15 ns), its revision 2 (``mxu_seq_w256_b2``,
1.15 ns), the low-power revision (``mxu_seq_lp``, 1.15 ns) and the narrower
outline (``mxu_seq_narrow``, 1.15 ns), in one to two minutes for each. The two levels of the
second stepping have the same database, GDS and abstract, and timing
views and SDCs of their own. The abstract, the timing models and the SDCs are kept in
``views/LEVEL/``, and the sign-off's ``rebuilt`` check compares them with the
build. The *Views* section of `the integration notes <integration.rst>`_ says how a
chip uses them.

.. list-table::
   :header-rows: 1

   * - view
     - path
     - built by
   * - routed database
     - ``build/handoff/LEVEL/LEVEL.odb``
     - copy of the layout's final database
   * - GDS
     - ``build/handoff/LEVEL/LEVEL.gds``
     - copy of the layout's merged GDS
   * - DEF
     - ``build/handoff/LEVEL/LEVEL.def``
     - the router, from the database
   * - abstract LEF
     - ``views/LEVEL/LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty at SS, TT, FF
     - ``views/LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` in the ``func`` mode, one corner a session, on that corner's SPEF, with each reset pin's release bound written in as a recovery arc from the same session's paths (``handoff/reset_arcs.py``)
   * - netlist
     - ``build/handoff/LEVEL/LEVEL.v``
     - ``write_verilog`` without taps, fill and decap
   * - netlist with supplies
     - ``build/handoff/LEVEL/LEVEL.pg.v``
     - ``write_verilog -include_pwr_gnd``
   * - SPEF at SS, TT, FF
     - ``build/handoff/LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - OpenROAD's extraction with the kit's rules, as in the sign-off
   * - SDC of ``func`` and ``shift``
     - ``views/LEVEL/LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` after the mode's SDC is read on the routed layout

Own checks
----------

``make checks`` runs the project's own checks on the newest layout database
in ``build/flow/results``, with logs in ``build/checks/``. Every check runs, and
the target fails if any fails. ``make checks-mxu_seq_w256`` runs the same
checks on the derivative's database, with its own macros and design
description, logs in ``build/checks-w256/`` and pending rows of its own
(``NAME_mxu_seq_w256``). ``make checks-mxu_seq_w256_m1`` runs them on the metal
fix's database with the patched RTL (logs in ``build/checks-w256_m1/``), and
adds the ``REVISION`` bench on the fix's synthesized and final netlists and
the port-register arrivals. ``make checks-mxu_seq_w256_b2`` does the same for
revision 2 with the ``ERROR_AT`` bench (logs in ``build/checks-w256_b2/``).
``make checks-mxu_seq_narrow`` runs them on the narrower outline's database
(logs in ``build/checks-narrow/``), with its own utilization target, and
adds its floorplan windows, the global-route figures, the pin comparison,
the port-register arrivals and the macro clock checks.

.. list-table::
   :header-rows: 1

   * - target
     - judges
     - limit
   * - ``check-scan``
     - a random pattern shifted through all eight chains of the layout netlist, compared bit by bit at ``scan_out``
     - every bit, chains within one flop
   * - ``check-four-state-rtl``, ``check-four-state-netlist``
     - power-up from an unknown state with a short program, in the four-state simulator
     - no control output X or Z after reset
   * - ``check-clocks``
     - insertion delay and skew at SS over every register and macro clock pin, for ``clk`` and ``csr_clk``, on extracted wires once routed
     - 350, 420 and 80 ps
   * - ``check-utilization``
     - standard cells (taps, tree and hold buffers) plus macros over the core, on the routed design
     - 52% within 3% (59% for the narrower outline)
   * - ``check-vt``
     - SLVT share of the standard cells
     - 28%
   * - ``port-arrivals``
     - mean ``clk`` and ``csr_clk`` arrival at each edge's port registers against the first stepping's, both extracted as the sign-off extracts them, at SS, TT and FF
     - 5 ps
   * - ``revision-netlists``
     - the ``REVISION`` bench (value and OKAY, a write ignored, byte offsets, neighbouring offsets SLVERR) on the fix's synthesized and final netlists
     - every check
   * - ``error-at-netlists``
     - the ``ERROR_AT`` bench (first capture, clears, the event at a clear's edge, both divider phases, each error bit's count, resets, writes, byte offsets, neighbouring offsets, ``REVISION`` 0x00010200) on revision 2's synthesized and final netlists
     - all 861 checks
   * - ``views-check-LEVEL``
     - each port's setup and hold or clock-to-output in the level's SS, TT and FF views at a one-instance top, against flat timing of its routed database, and each reset pin's release again at about half of its max_transition and at the max_transition
     - 1 ps


A check that misses keeps a row under its own key in ``signoff/pending`` with
its figure, and a pass removes the row. ``make checks-negative`` runs each
check on a spoiled copy of its input (a broken chain link, a stuck scan
enable, an undriven output, a tight skew limit, a missing macro clock pin,
a wider core, a lowered SLVT limit) and fails unless every check fails for
its fault. It needs a database with a clock tree, so it stays out of CI.

The placed-design checks in CI are ``scripts/check_floorplan.py`` (outline,
utilization, macro placement and orientation, channels, keep-outs, pin
sides and layers, chains, routing layers) and ``flow/place_checks.tcl``
(unconstrained endpoints, unmatched names, illegal macros, open supplies).

Timing ECO
----------

The second stepping is the base's routed database taken to 1.00 ns by a
scripted round (``make eco-LEVEL``, scripts in ``eco/``, records in runs 16
and 17), built once into ``build/stepping2/``, and both ``mxu_seq_eco`` and
``mxu_seq_1ghz`` judge that one database. The functional SDC reads its period
from ``CLK_PERIOD_PS``, 1150 for the base, 1110 for ``mxu_seq_eco`` and 1000
for ``mxu_seq_1ghz``, so every level times one set of constraints.
``signoff/mxu_seq_eco.toml`` and ``signoff/mxu_seq_1ghz.toml`` each hold their
clock limits ahead of the locked ones, with a ``[frozen]`` table against the
base's routed DEF (ports, pins, pin order, outline, logic and clock tree).

Round 0 extracts the base as the sign-off does and times both modes at SS,
TT and FF. A ``vt`` round swaps cells on the missing setup paths to SLVT in
place, which the kit allows without a move or a new wire because it draws
the three Vt flavours of a cell alike but for the implant layer. A ``func``
round (not used by any level now) repairs setup by size, Vt and buffers,
then hold to 6 ps, with the clock tree kept out and every unchanged cell
locked, and routes the touched nets again. Every round proves its netlist
equal to the frozen base's and lists the instances it touched, and the
final database is timed in every mode and corner at the level's period.
The four ECO scripts read the design through ``eco/read_design.tcl``.

At 1.00 ns the base misses by 101.4 ps, almost all on the issue decision
(349 of 358 missing endpoints), and one ``vt`` round with a 10 ps setup
margin swapped 374 cells (run 16). The same database meets 1.11 ns with
+60.7 ps of setup at SS, where the base alone had +11.1 ps (runs 15 and
17). Runs 16 and 17 give WNS for both modes at SS, TT and FF from the
sign-off, and TNS, which is 0 in every mode and corner, from the final
database's own timing.

``make eco-checks-LEVEL`` holds a level to the specification. It allows at
most 2% of the base's instances touched over all rounds, and it requires
every macro in its start place and orientation, SLVT at most 28%, insertion
within 350 and 420 ps, skew within 80 ps, setup met and at least 6 ps of
hold at FF in every mode.
``make eco-checks-negative-LEVEL`` shows each check failing on a spoiled
input (a macro moved by 1 um, FF hold of 5.9 ps, a touched limit below the
count, one gate changed in a round's netlist).

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - the SystemVerilog RTL, one module a file. ``rtl/w256/`` holds the derivative's weight FIFO, wide slice and macro wrapper
   * - ``macros/``
     - simulation models of the three SRAM macros
   * - ``design.json``, ``design_w256.json``, ``design_w256_m1.json``, ``design_w256_b2.json``, ``design_lp.json``
     - the design descriptions of the steppings, of the derivative, of its metal fix (the patched copy in ``build/w256_m1/rtl/``), of its revision 2 (in ``build/w256_b2/rtl/``) and of the low-power revision, whose netlist the narrower outline also lays out
   * - ``tb/``
     - the self-checking testbench and its neighbour models
   * - ``model/``
     - the Python reference model, the bench case generator and the Murphi models
   * - ``tests/cases/``
     - bench cases generated by ``model/gen_cases.py``
   * - ``tests/revision/``, ``tests/error_at/``, ``tests/faults/``
     - the ``REVISION`` bench of the metal fix, the ``ERROR_AT`` bench of revision 2, and the patches of their ``[[fault]]`` tables
   * - ``constraints/``
     - the SDC of the ``func`` and ``shift`` modes
   * - ``flow/``
     - floorplan, scan, clock tree and routing scripts and the flow settings. ``flow/w256/`` holds the derivative's settings, floorplan, placement hook, spare groups and clock targets, and ``flow/lp/`` and ``flow/narrow/`` the settings, clock targets and pins of the low-power revision and the narrower outline
   * - ``scripts/``
     - the project's own checks
   * - ``signoff/``
     - the sign-off configuration, the specification's limits and the open items
   * - ``runs/``
     - the table of layout runs and a record of each that decided something
   * - ``eco/``
     - the timing ECO's rounds, its make rules and its own checks. It also holds the metal fix's RTL patch and its scripts (``revision.*``, ``metal_*``), and revision 2's RTL patch, cone extraction and ECO (``error_at*``, ``cone.py``), which reuses the metal fix's route, splice and timing scripts
   * - ``handoff/``
     - the scripts and make rules of the hand-off views
   * - ``views/``
     - the committed hand-off views, which are the abstract, the timing models and the SDCs
   * - ``tools/``
     - everything that names the team's tools
