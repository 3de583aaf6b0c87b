Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner (SS) in the ``func`` mode, hold at the fast corner (FF).
Placement runs use ideal clocks, so their hold column is empty. Figures
marked "global route" are the flow's estimates, the others come from the
sign-off's extraction. Overflow counts tracks over the router's adjusted
capacity, and DRC the detailed router's violations. Area is the placed or
routed standard-cell area plus the macros, over the core of 52,667 um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2, utilization)
   * - `01 <01-place-16-entries.rst>`_
     - before 408304e
     - global and detailed placement
     - 0 (worst +67.4)
     - 0
     - n/a
     - n/a
     - n/a
     - 27,076 (51.4%)
   * - `02 <02-place-32-entries.rst>`_
     - 42e05e0 with the two-corner settings
     - global and detailed placement
     - 0 (worst +63.9)
     - 0
     - n/a
     - n/a
     - n/a
     - 27,460 (52.1%)
   * - `03 <03-clock-tree-trials.rst>`_
     - work tree after a099a2b
     - clock tree and global route, six tree settings
     - 0 (worst +41.5, global route)
     - 0
     - +11.2 (global route)
     - 17 to 113
     - n/a
     - 28,028 to 28,204 (53.3%)
   * - `04 <04-route-queue-macro-pins.rst>`_
     - work tree after a099a2b
     - detailed route
     - 0 (worst +21.4, global route)
     - 0
     - +14.8 (global route)
     - 48
     - 390
     - 28,054 (53.3%)
   * - `05 <05-routed-slack-shift-removal.rst>`_
     - work tree after a099a2b
     - GDS, sign-off slack
     - 0 (worst +59.8)
     - 0
     - +6.1 (-75.5 before the shift-mode repair)
     - 26
     - 4
     - 28,116 (53.4%)
   * - `06 <06-route-macro-spacing.rst>`_
     - work tree after a099a2b
     - GDS, sign-off slack
     - 0 (worst +0.8 to +82.9)
     - 0
     - +4.4 (-6.8 before)
     - 33
     - 0
     - 28,104 to 28,150 (53.4%)
   * - `07 <07-full-signoff.rst>`_
     - 2d576f3
     - GDS and the whole sign-off
     - 0 (worst +82.9)
     - 0
     - +4.4 (FF)
     - 179 over the adjusted capacity, 0 over the real one
     - 0
     - 28,150 (53.45%)
   * - `08 <08-signoff-pass.rst>`_
     - 4690fdc, clean clone
     - GDS, the whole sign-off (PASS) and the own checks
     - 0 (worst +82.9)
     - 0
     - +4.4 (FF)
     - as run 07
     - 0
     - 28,150 (53.45%)
   * - `09 <09-htree.rst>`_
     - 4690fdc with the H-tree scripts, ``CLOCK_TREE=htree SCAN_REORDER=1 HOLD_SLACK_MARGIN=20``
     - GDS and the whole sign-off (slack fails)
     - 0 (worst +74.1)
     - 0
     - -2.1 (FF)
     - 24 over the adjusted capacity
     - 0
     - 27,986 (53.14%)
   * - `10 <10-scan-order.rst>`_
     - 4690fdc with the H-tree scripts, ``SCAN_REORDER=1 HOLD_SLACK_MARGIN=20``
     - GDS and the whole sign-off
     - 0 (worst +4.5, recovery)
     - 0
     - +5.7 (FF)
     - 34 over the adjusted capacity
     - 0
     - 28,036 (53.23%)
   * - `11 <11-htree-corners.rst>`_
     - 9ed24c4's H-tree scripts on run 08's placement, ``CLOCK_TREE=htree SCAN_REORDER=1``, margins 15 to 25
     - GDS; sign-off slack and clocks, for each of four trees and the stock tree
     - 0 (worst +69.3 at 25 ps)
     - 0
     - +6.0 (FF, 25 ps)
     - 21 over the adjusted capacity
     - 0
     - n/a
   * - `12 <12-hold-causes.rst>`_
     - e49b1d3 (its defaults: ``SCAN_REORDER=1 HOLD_SLACK_MARGIN=12``)
     - GDS; sign-off slack, clocks and electrical
     - 0 (worst +85.1)
     - 0
     - +8.6 (FF)
     - 24 over the adjusted capacity
     - 0
     - 27,937 (53.04%)
   * - `13 <13-trees-after-hold-fixes.rst>`_
     - a9a7d95 with ``CLOCK_TREE=htree`` or ``MACRO_CLOCK_LEAD=20``, margins 12 and 16
     - GDS; sign-off slack and clocks, for three layouts
     - 0 (worst +48.5 to +75.7)
     - 0
     - +7.6 to +11.1 (FF)
     - 29 to 54 over the adjusted capacity
     - 0
     - n/a
   * - `14 <14-netlist-freeze.rst>`_
     - 21d631b (netlist freeze)
     - GDS, the whole sign-off (PASS, recorded) and the own checks
     - 0 (worst +48.9)
     - 0
     - +8.2 (FF)
     - 38 over the adjusted capacity
     - 0
     - 27,874 (52.93%)
   * - `15 <15-eco-1p11.rst>`_
     - be6cb8d on run 14, at 1.11 ns
     - ECO round, GDS, the whole sign-off of ``mxu_seq_eco`` (OPEN on frozen, recorded)
     - 0 (worst +11.1)
     - 0
     - +8.2 (FF)
     - as run 14
     - 0
     - 27,874 (52.93%)
   * - `16 <16-eco-1ghz.rst>`_
     - 4d13cc6 on run 14, at 1.00 ns
     - SLVT swap round, GDS, the whole sign-off of ``mxu_seq_1ghz`` (PASS, recorded)
     - 0 (worst +11.2; -101.4 before the round)
     - 0 (-7,925.9 before the round)
     - +8.2 (FF)
     - as run 14
     - 0
     - 27,874 (52.93%)
   * - `17 <17-second-stepping.rst>`_
     - b9ea8cd on run 14, at 1.11 ns (and 17f0bf2 at 1.00 ns)
     - run 16's round as the second stepping, one database; the whole sign-off of ``mxu_seq_eco`` (PASS, frozen included, recorded) and of ``mxu_seq_1ghz`` (PASS, recorded)
     - 0 (worst +60.7 at 1.11 ns, +11.2 at 1.00 ns)
     - 0
     - +8.2 (FF)
     - as run 14
     - 0
     - 27,874 (52.93%)
   * - `18 <18-derivative-wide-macros.rst>`_
     - 5b92021
     - ``mxu_seq_w256``: GDS, the whole sign-off (PASS, ``frozen`` included, recorded) and its own checks
     - 0 (worst +56.3)
     - 0
     - +8.0 (FF)
     - 35 over the adjusted capacity
     - 0
     - 27,523 (52.26%)
   * - `19 <19-spares-and-metal-fix.rst>`_
     - e2eb56e
     - ``mxu_seq_w256`` with 28 spare groups and clusters aimed at the first stepping's port arrivals: GDS, the whole sign-off (PASS, ``frozen`` included, recorded), its own checks and ``port-arrivals``
     - 0 (worst +99.3)
     - 0
     - +8.3 (FF)
     - 46 over the adjusted capacity
     - 0
     - 27,575 (52.36%)
   * - `19 <19-spares-and-metal-fix.rst>`_
     - 277051e
     - ``mxu_seq_w256_m1``: the metal fix on run 19's database, 38 spares, 73 nets routed alone; the whole sign-off (PASS, ``frozen`` on every metal and via layer, recorded) and its own checks
     - 0 (worst +99.3)
     - 0
     - +8.1 (FF)
     - n/a
     - 0
     - 27,575 (52.36%)
   * - `20 <20-base-layer-revision-2.rst>`_
     - c68ee97
     - ``mxu_seq_w256_b2``: the ``ERROR_AT`` register by an ECO on the metal fix's routed database, 304 cells added, 418 nets routed alone; the whole sign-off (PASS, ``frozen`` on base layers, placement, clock tree and every metal and via layer, recorded), its own checks and ``port-arrivals``
     - 0 (worst +99.3)
     - 0
     - +8.3 (FF)
     - n/a
     - 0
     - 27,611 (52.43%)
   * - `21 <21-reset-release-arcs.rst>`_
     - e52918b
     - the hand-off views of all six levels with the reset pins' release bound as recovery arcs; ``make views-check`` passes at every level (layouts of release 1.5, unchanged); release 1.6, a clean-checkout ``make release`` that ended with success
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `22 <22-low-power-revision.rst>`_
     - 0140454, recorded at 69912c3; release 1.7 at 69912c3
     - ``mxu_seq_lp``: the first stepping with a clock gate on each of its twenty macro clock pins, laid out anew with the first stepping's pins; the whole sign-off (PASS, ``frozen`` and ``faults`` included, 97.24 mW against the 105 mW goal, recorded), its own checks, ``port-arrivals`` and the views check
     - 0 (worst +57.0)
     - 0
     - +7.4 (FF, shift)
     - n/a
     - 0
     - 28,008 (53.18%)
   * - `23 <23-narrower-outline.rst>`_
     - 47f7411, recorded at 0e28912; release 1.8 at a1ce24e
     - ``mxu_seq_narrow``: the low-power revision's netlist in a die 19.116 um narrower (48,853 um2), five floorplan trials judged at global route; the whole sign-off (PASS, ``frozen``, ``faults``, the die-area and power goals included, recorded), its own checks, ``port-arrivals`` and the views check
     - 0 (worst +43.3)
     - 0
     - +9.0 (FF)
     - 1 (global route)
     - 0
     - 27,974 (59.15% of its core of 47,294 um2)
   * - `24 <24-ir-drop-share.rst>`_
     - a5b7f44 (stopped before the metal fix's and revision 2's sign-off), then 9bc15f2; release 1.9 at 9bc15f2
     - every level rebuilt byte for byte and its whole sign-off with the static IR-drop bar at 2% per rail (PASS at all eight, worst 1.90%), its own checks and the views check
     - n/a (unchanged)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a (unchanged)
