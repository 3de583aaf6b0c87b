07: first full sign-off of the routed design
============================================

The flow was run once more from the synthesized netlist with every change
of runs 03 to 06 (``make flow-clean``, then ``make -o build/synth/mxu_seq.v
flow-final``, 1 min 33 s on 8 threads). It gave the same layout as the last
column of run 06, figure for figure. The clock tree is the stock builder's
(BUFx8 to BUFx24, LVT, a 40 ps bound, evened out on the global routes), with
the macro clock pins off the clock net during the build and on buffers of
their own from the register tree afterwards. The planned trunk and H-tree
were not built in this pass, since the stock tree met the insertion and skew
limits.

The whole sign-off ran once on that layout (``signoff run
signoff/mxu_seq.toml --out build/signoff-full``, 11 min, under 10 GB)::

   PASS  placement    4 of 4 items passed, 26 s
   FAIL  structure    5 of 6 items passed, 38 s
           fail unread_input: 29 unread inputs not listed under [[allow]]
           what = "unread_input": csr_araddr[0], csr_araddr[1],
           csr_awaddr[0], csr_awaddr[1], csr_wdata[10] and 24 more
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  electrical   13 of 13 items passed, 121 s
   PASS  slack        45 of 45 items passed, 123 s
   PASS  gatesim      24 of 24 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 207 s
   PASS  routing      6 of 6 items passed, 438 s
   PASS  ir           2 of 2 items passed, 478 s
   PASS  clocks       13 of 13 items passed, 620 s
   PASS  constrained  19 of 19 items passed, 620 s
   PASS  sdc          22 of 22 items passed, 625 s
   PASS  drc          3 of 3 items passed, 655 s
           note: the deck ran on 116 of the die's 580 windows
           note: 64491 markers lie in 16 rules that stock blocks break too
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mxu_seq
   SIGNOFF FAIL mxu_seq (not signed off): 27 passed; failed: structure,
     record; not applicable: frozen, antenna, rebuilt, levels, faults

Of the clock items::

   port_skew/func/SS/clk: 0.025094 ns (at most 0.0575),
     u_inst_queue.input_data[88]$_DFF_P_/CLK at 0.2945, mean 0.2694
   slew/func/TT: 37.808 ps (at most 60)

Both failures lie outside the layout. ``structure`` wants each unread input
of the RTL listed with its reason, and ``record`` wants the figures of a
run with ``--record`` committed in ``runs/signoff.csv``. Both stand in
``signoff/pending``. The project's own checks (``make checks``) all passed on
the same layout.

=====================================  ===============================
figure                                 value
=====================================  ===============================
setup WNS, func SS / TT / FF (ps)      +82.9 / +222.1 / +292.6
hold, func SS / TT / FF (ps)           +14.1 / +9.6 / +4.4
setup, shift SS (ps)                   +4,243
hold, shift SS / TT / FF (ps)          +12.7 / +6.0 / +4.5
TNS                                    0 in every mode and corner
clk insertion at SS, late (ps)         320.2 (limit 350)
skew over every sink at SS (ps)        59.6 (limit 80)
csr_clk insertion at SS (ps)           293.0 (limit 420)
mean clock arrival, clk and csr_clk    269 and 275 ps at SS
port register skew (ps)                25.1 (at most 57.5)
clock slew at TT (ps)                  37.8 (at most 60)
router violations, DRC deck            0, 0
antenna violations (router)            0
global route, tracks over adjusted     179 on 172 edges, 0 over
capacity                               the real capacity
static IR drop, VDD / VSS              1.68% / 1.71% (limit 3%)
placed cells, hold buffers             33,904 with fillers, 6,187
cell area, macros, utilization         5,117 and 23,034 um2, 53.45%
SLVT share                             2.21% of cells
power, workload                        124.2 mW, 116.7 of it macros
=====================================  ===============================

The insertion and skew rows come from the project's clock check on the
flow's extraction, which times the latest register at SS with the late
derate; the sign-off's own ``clock_latency_ns`` is the mean arrival
(0.275 ns).

What this run leaves open or unchecked:

* Hold at FF has 4.4 ps left in the functional mode and 4.5 ps in shift,
  against 15 ps aimed at in the flow. The flow's estimate and the
  sign-off's extraction differ by about 10 ps there.
* The SRAM timing, power and IR drop rest on typical-only views and are
  estimates. The macros are black boxes in DRC and LVS.
* IR drop was fed over all nine M9 pin shapes (no ``power.sources``), which
  shows less drop than the real bumps would.
* The DRC deck ran on a fifth of the die's windows; other draws were not
  tried.
* The ECO at 1.11 ns was not started.
