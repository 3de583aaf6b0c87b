20: base-layer revision 2 of the derivative
===========================================

``mxu_seq_w256_b2`` adds the ``ERROR_AT`` register to the derivative as an
ECO on the metal fix's routed database (run 19). ``make error-at-eco``
(``B2_THREADS = 8``) takes the register's fan-in cone from the
resynthesized netlist of the patched RTL, adds and places its cells, and
routes the changed nets alone, in 7 minutes with the GDS. Its whole
sign-off gave SIGNOFF PASS (31 checks, ``frozen`` and ``faults`` included)
and was recorded with ``--record`` at c68ee97 (DEF md5 7026f342, netlist
2b716b84, synthesized netlist 2fbbc0f7). ``make checks-mxu_seq_w256_b2``
and ``make error-at-negative`` passed, and ``make views-check`` failed on
the two reset pins alone, as at every level.

The metal fix rebuilt byte for byte after the shared ECO scripts gained
their new options (DEF 75aaff0d, netlist 04d61339), and
``make metal-fix-negative`` still shows each stop.

Cells
-----

The cone of the 32 capture flops and their clock gate has 204 cells in the
resynthesized netlist. 50 of them compute a function that a gate of the CSR
area already computes from the same nets, and the ECO takes that gate's
output instead. A register far from the CSR area reaches it through
buffers and inverter pairs, and the cone takes the copy of its output that
comes nearest. The first trial tied the cone to the error registers' own
outputs, 60 to 100 um away, and 8 pins broke the slew limit at SS.

=========================================  =======================
cells added                                count
=========================================  =======================
cone, copied from the resynthesized        154 (45 INVx1, 40 OR2x2,
netlist                                    26 AO32x1 and others)
capture flops (``SDFHx1``)                 32
clock gate (``ICGx8DC``)                   1
read decode of 0x044, write decode,        9
response gates, inverters of two address
bits
read data ORs (NOR2 and OR2 for each bit,  64
OR3 for bit 9) and their select buffers    4
scan-out buffers, one for each chain       8
spare groups ``spare_g28`` to ``g30``      33
fill and decap in the freed sites' gaps    455
=========================================  =======================

280 fill and decap cells came out from under the new cells, and no other
cell. The 304 logic and spare cells stand on free sites within 29.8 um of
the CSR registers' box (262 of them inside it), at least one site from
every existing cell, and where at most one of the row's M2 tracks carries a
held wire over them. Without those two rules the first route left 53
violations, all on M2 at new pins beside held wires.

The spare groups stand at (60.1, 280.0), (97.4, 274.6) and (140.1, 280.0)
um, in the north strip beside the CSR registers, so that a metal fix on
revision 2 finds spares within about 40 um of every CSR register.

Clock and scan
--------------

Every ``csr_clk`` leaf drives ``csr_`` port registers (4 to 36 each). The
gate hangs off the leaf with four, beside its buffer. The kit's x4 gate,
which the flow takes beyond 25 registers, left 68.5 ps of slew at TT on
the 32 flops against the 60 ps limit (the sign-off's ``clocks`` check of
the first full run); the x8 gate gives 49.6 ps.

The first route raised the wire capacitance of the ``csr_clk`` root net by
10% and of four leaves by 10 to 30%, by coupling to new wires beside them,
and the north ``csr_clk`` port registers landed +5.6 ps after the first
stepping's at FF, over the 5 ps bound. The route now blocks the free tracks
beside the port registers' clock wires on M3 to M7 within the CSR region
(533 blockages, each stopping short of other wires), and the row came back
to +4.9 ps. The plan's other knob, moving CSR registers that are no port
registers onto the gate's leaf, made it worse: six moved gave +5.2 ps.

=====  =========  =====================  =====================
edge   clock      metal fix SS/TT/FF     revision 2 SS/TT/FF
=====  =========  =====================  =====================
west   ``clk``    -1.7 / -2.1 / -1.9     -1.7 / -2.1 / -1.9
north  ``clk``    +0.6 / -0.8 / -1.3     +0.6 / -0.8 / -1.3
north  csr_clk    +1.4 / +3.4 / +4.5     +2.1 / +3.9 / +4.9
south  ``clk``    -1.1 / 0.0 / +0.6      -1.1 / 0.0 / +0.6
east   ``clk``    -0.5 / +0.3 / +1.0     -0.5 / +0.3 / +1.0
=====  =========  =====================  =====================

The chains end on the north edge, but six of the eight never pass within
95 um of the CSR area, so joining each at its nearest link would have run
two wires of up to 260 um. The new flops join each chain between its
output driver and its ``scan_out`` port instead, four to a chain, which
leaves the chains at 890 and 889 flops.

Routing and masks
-----------------

The 418 changed nets (144 existing, 274 new) were routed alone in a
scratch session read from the DEF, with the other 31,451 nets held as
special wiring: no violation, every net routed. A comparison with the
metal fix found every other net unchanged byte for byte.

=====  ==========  =====  ==========
layer  wire added  via    vias added
=====  ==========  =====  ==========
M2     +594 um     V1     990
M3     +689 um     V2     1,282
M4     +858 um     V3     699
M5     +367 um     V4     128
M6     +426 um     V5     58
M7     -388 um     V6     -6
=====  ==========  =====  ==========

The GDS differs from the metal fix's on the gate, gate cut, active, LIG,
LISD, SDT, LVT and SLVT layers, on V0, M1 to M7 and V1 to V6, and on no
well, fin, select, V7 to V9, M8 or M9 layer (``make error-at-masks``).

Timing
------

The ECO's own timing (``make error-at-timing``) times the 336 end pins of
the changed nets in both modes at SS and FF. No path needed a repair cell.

==============  ==========  ==========  ==========  ==========
paths           setup SS    hold SS     setup FF    hold FF
==============  ==========  ==========  ==========  ==========
``func``        +172.1 ps   +59.4 ps    +650.8 ps   +19.5 ps
``shift``       +8,651 ps   +59.4 ps    +9,205 ps   +19.5 ps
==============  ==========  ==========  ==========  ==========

=====================================  ==================  ==================
figure                                 metal fix (run 19)  revision 2
=====================================  ==================  ==================
placed cells, utilization              28,815, 52.36%      29,119, 52.43%
setup, ``func`` SS / TT / FF           +99.3 / +231.1 /    +99.3 / +230.5 /
                                       +277.5 ps           +277.7 ps
hold, ``func`` SS / TT / FF            +29.2 / +14.0 /     +27.9 / +14.8 /
                                       +8.1 ps             +8.3 ps
hold, ``shift`` SS / TT / FF           +27.8 / +14.4 /     +28.1 / +15.1 /
                                       +8.5 ps             +9.1 ps
``clk`` insertion, skew at SS          295.7, 38.4 ps      295.7, 38.4 ps
``csr_clk`` insertion, skew at SS      280.0, 2.0 ps       327.3, 48.5 ps
port register skew at SS, ``func``     17.5 ps             17.5 ps (``clk``),
                                                           37.6 ps
                                                           (``csr_clk``)
clock slew at TT, worst                24.2 ps             49.6 ps
IR drop VDD, VSS                       1.26%, 1.27%        1.26%, 1.27%
power at TT                            104.4 mW            104.4 mW
router violations, DRC, LVS            0, pass, pass       0, pass, pass
=====================================  ==================  ==================

The ``csr_clk`` insertion and skew now include the 32 gated flops, whose
clock comes through the gate about 47 ps after the other ``csr_clk``
registers'. They are also the
``csr_clk`` registers that drive ``scan_out``, hence the port skew of
37.6 ps against the 115 ps bound of that clock.

Lines of the recorded sign-off run (c68ee97)::

   PASS  frozen       28 of 28 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  clocks       13 of 13 items passed, 527 s
   PASS  rtl          7 of 7 items passed, 638 s
   PASS  mutants      2 of 2 items passed, 738 s
   PASS  drc          3 of 3 items passed, 813 s
   PASS  faults       1 of 1 items passed, 14 s
   SIGNOFF PASS mxu_seq_w256_b2: 31 passed; not applicable: antenna, levels, record

``frozen`` gave 0 changes on ``ports``, ``pins``, ``pin_order``,
``outline``, ``base_layers``, ``placement`` and ``clock_tree`` and on each
of the 20 metal and via layers outside the excepted names (1,457: 759 new
cells, 280 removed fill and decap cells, 418 nets), and found no excepted
name without a change. It gives cells_added 304, cells_removed,
cells_resized and cells_moved 0 and nets_rerouted 418: its cell figures
count no fill or decap, so the 280 removed and 455 added fill and decap
cells show only under ``base_layers`` (1,039 changes excepted) and in the
ECO's own list. The first full run failed ``clocks`` on the x4 gate's slew
(68.5 ps at TT, 21 pins over), which the x8 gate mended.

Not checked
-----------

* The DRC deck ran on 116 of the die's 580 windows. 11 of the recorded
  run's windows and 12 of a second draw (``--seed 2``, passed) lie over
  the CSR region of the change (``make error-at-drc-windows``), covering
  the dense part from x 75 to 134 um at y 274 to 283 um; the windows that
  no run drew are unchecked.
* The ``[[fault]]`` is judged on the synthesized netlist alone, as for
  the metal fix: a final netlist with the fault would mean making the
  whole ECO again.
* Under the release bars the locked testbench alone counts for coverage
  and mutants: 99.7% of lines, 99.4% of branches and 29 of 30 mutants,
  above the 90% and 85% bars. The one mutant that it leaves is in the
  ``ERROR_AT`` logic, which the ``ERROR_AT`` bench catches.
* ``rtl`` rests on random cycles for 10 of its 24,981 compare points, all
  in the instruction decoder, which the ECO does not touch.
* The sign-off's DRC, power and IR figures rest on the macros' typical
  views, as before.
