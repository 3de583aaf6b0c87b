08: clean rebuild and the first SIGNOFF PASS
============================================

``make signoff`` ran on a fresh clone of commit 4690fdc with an empty build
folder. It synthesized the RTL, took the layout to GDS, ran the whole
sign-off and then the project's own checks, in 15 min 55 s on this machine
(8 layout threads). The rebuilt layout gave every figure of run 07 again.

The sign-off ended OPEN, with 27 checks passing and only ``record`` open:
the routed figures had never been written to ``runs/signoff.csv``. The 29
unread CSR inputs of run 07 were listed under ``[[allow]]`` beforehand, each
with its reason (word addressing ignores address bits 1 and 0, and no
writable field lies above bit 8).

With the ``record`` row taken out of the pending list, the whole sign-off
ran again with ``--record`` on the same layout (10 min 52 s)::

   PASS  slack        45 of 45 items passed, 98 s
   PASS  clocks       13 of 13 items passed, 405 s
   PASS  ir           2 of 2 items passed, 480 s
           note: static, with ideal supplies: VDD over its 9 pin shapes on M9
   PASS  drc          3 of 3 items passed, 648 s
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_seq: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

The project's own checks on the same layout::

   PASS  8 of 8 chains shift, lengths 896 to 897
   PASS  0 unknown control output samples in 1532 cycles after reset, on RTL
   PASS  0 unknown control output samples in 1528 cycles after reset, on 6_final.v
   PASS  clk      6945 sinks, insertion 320.2 ps (limit 350), skew 59.6 ps (limit 80)
   PASS  csr_clk   253 sinks, insertion 293.0 ps (limit 420), skew 3.3 ps (limit 80)
   PASS  53.45% of the routed 6_final.def (target 52%, window 49 to 55%)
   PASS  SLVT 2.21% of 33904 cells in 6_final.v (limit 28%)

==============================  ==============  ==============
figure                          run 07          run 08
==============================  ==============  ==============
verdict                         FAIL            PASS
setup slack, func SS            +82.9 ps        +82.9 ps
hold slack, worst (FF)          +4.4 ps         +4.4 ps
cells after synthesis           19,266          19,266
cell area (sign-off)            4,820 um2       4,820 um2
power on the workload           124.2 mW        124.2 mW
==============================  ==============  ==============

``make signoff`` then ran once more on a clean clone of 6e345fc, with the
bench's counterexample replays and the flow options of runs 09 and 10 at
their defaults. It rebuilt the same layout and ended, in 15 min 4 s::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mxu_seq: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults

and every project check passed as above. The lock check is N/A there only
because the clone stood apart from the lock folder; it passed in the work
tree.

The DRC deck judges a fifth of the die's windows in each run. Two more
draws on the same layout (``signoff run signoff/mxu_seq.toml --only drc
--seed 2`` and ``--seed 3``) passed too, each on another 116 windows::

   PASS  drc          3 of 3 items passed, 1306 s
           note: the deck ran on 116 of the die's 580 windows; --seed draws others

Not covered by this run: windows that none of the three draws took,
the macros are black boxes in DRC and LVS, and SRAM timing, power and IR
drop rest on typical-only views, so they are estimates. The timing ECO to
1.11 ns is not part of this revision's sign-off.
