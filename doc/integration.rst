Josselin-SEQ integration notes
==============================

``mxu_seq`` is a hard block of 190.296 x 285.39 um in ASAP7, one copy for
each of the chip's four arrays. It is a single flat level with 18 SRAM
macros, clocked by ``clk`` at its west edge, with its supply pins on M9.
These notes give what the chip needs to place, clock, power, test and time
the block. The behaviour at its ports is in *Josselin-SEQ ports and
registers*, and the floorplan and clocking behind them in the *Floorplan*
and *Clocks and timing* sections of *Josselin-SEQ specification*.

Figures marked (run 14) come from the base layout at netlist freeze, run 14
in the runs table, as rebuilt by ``make signoff``, those marked (run 17)
from the second stepping at 1.11 ns, those marked (run 16) from the same
database at 1.00 ns, those marked (run 18) from the derivative with wide
weight macros as released in 1.3 (commit 5b92021), and those marked
(run 19) from the spared derivative and its first metal fix, and those
marked (run 22) from the low-power revision, and those marked (run 23)
from the narrower outline.

Revisions
---------

The block comes in two steppings, each one routed database and one mask
set, and three levels, each a stepping signed off at one clock. The two
steppings share the RTL, the netlist function, the flops, the macro
placement, the pins, the clock tree and every cell's place and wire, so one
floorplan of the chip serves all three levels. The second stepping is the
first with 374 cells swapped to their SLVT twins in place (run 16's round),
which the kit draws alike but for the implant layer: its GDS differs from
the first's on the SLVT and LVT implant layers (97/0 and 98/0) alone, and
on no well, diffusion, gate, metal or via layer (run 17,
``make eco-masks-mxu_seq_eco``).

====================  ============  ========  ==========================  ==============
level                 ``clk``       stepping  database as built           masks
====================  ============  ========  ==========================  ==============
``mxu_seq``           1.15 ns       first     the base layout at netlist  the first
                      (870 MHz)               freeze (run 14)             stepping's
``mxu_seq_eco``       1.11 ns       second    the base layout with 374    the first's,
                      (900 MHz)               cells swapped to SLVT in    with new SLVT
                                              place, no cell moved and    and LVT
                                              no wire changed (run 17)    implant masks
``mxu_seq_1ghz``      1.00 ns       second    the same database, byte     the same as
                      (1 GHz)                 for byte (runs 16 and 17)   ``mxu_seq_eco``
``mxu_seq_w256``      1.15 ns       deriv-    a layout of its own with    its own, on
                      (870 MHz)     ative     eight 256x256 weight        every layer
                                              macros and 28 spare groups
                                              (run 19)
``mxu_seq_w256_m1``   1.15 ns       deriv-    the derivative with 38      the derivative's
                      (870 MHz)     ative,    spares and their ties       base layers,
                                    first     connected and 73 nets       with new M2 to
                                    metal     routed again, no cell       M7 and V1 to V6
                                    fix       added, moved or resized     masks
                                              (run 19)
``mxu_seq_w256_b2``   1.15 ns       deriv-    the metal fix with 304      the fix's, with
                      (870 MHz)     ative,    cells added by an ECO on    new masks on
                                    base      its routed database, 280    the cell and
                                    layers 2  fill and decap cells taken  local layers,
                                              out, 418 nets routed        M1 to M7 and
                                              again, no other cell or     V0 to V6
                                              wire changed (run 20)
``mxu_seq_lp``        1.15 ns       first,    a layout of its own with    its own, on
                      (870 MHz)     low-      the first stepping's pins   every layer
                                    power     and outline and a clock
                                    revision  gate on each of the twenty
                                              macro clock pins (run 22)
``mxu_seq_narrow``    1.15 ns       first,    the low-power revision's    its own, on
                      (870 MHz)     low-      netlist laid out anew in    every layer
                                    power,    an outline 19.116 um
                                    narrow    narrower (run 23)
====================  ============  ========  ==========================  ==============

The first and second steppings carry no spare cells, so a functional fix
to them needs new base layers. The derivative carries 28 spare groups, and
its first metal fix, ``mxu_seq_w256_m1``, adds the read-only ``REVISION``
register at 0x040 (0x00010101) in metal alone. Its base-layer revision 2,
``mxu_seq_w256_b2``, adds the ``ERROR_AT`` register at 0x044, which needs
state and so new base layers, and reads 0x00010200 at 0x040.

Every level answers 0x4A534551 at 0x000 (``ID``). Software reads
``REVISION`` at 0x040 first: SLVERR means a level without it, and OKAY
gives the variant, base layers and metal fix. It uses ``ERROR_AT`` only
where ``REVISION`` shows base layers 2 or later of variant 1, rather than
probing 0x044. The two steppings and the derivative before its fix read
alike in every register, and the steppings are one silicon but for two
implant masks, so those four levels are told apart by the chip's part
marking, not by software.

====================  ===========  =========================  =====================
level                 0x000        0x040 (``REVISION``)       0x044 (``ERROR_AT``)
====================  ===========  =========================  =====================
``mxu_seq``           0x4A534551   SLVERR, data 0             SLVERR, data 0
``mxu_seq_eco``       0x4A534551   SLVERR, data 0             SLVERR, data 0
``mxu_seq_1ghz``      0x4A534551   SLVERR, data 0             SLVERR, data 0
``mxu_seq_w256``      0x4A534551   SLVERR, data 0             SLVERR, data 0
``mxu_seq_w256_m1``   0x4A534551   OKAY, 0x00010101           SLVERR, data 0
``mxu_seq_w256_b2``   0x4A534551   OKAY, 0x00010200           OKAY, the count
``mxu_seq_lp``        0x4A534551   SLVERR, data 0             SLVERR, data 0
``mxu_seq_narrow``    0x4A534551   SLVERR, data 0             SLVERR, data 0
====================  ===========  =========================  =====================

The low-power revision ``mxu_seq_lp`` is the first stepping's function,
outline, pins and port timing with each macro clock pin gated in the
cycles when its macro is idle. It answers every register as the first
stepping does, so software cannot tell the two apart, and has no need
to. The chip tells them apart by the part's marking. Its own masks cover every
layer, and its views (``views/mxu_seq_lp``) replace the first stepping's
without any change to the chip's floorplan, pin access or clock tree.

A metal fix on revision 2 changes only the metal-fix field, so it reads
0x00010201, and software that keys on the base-layers field keeps working.

``mxu_seq_eco`` and ``mxu_seq_1ghz`` are two speed grades of one silicon:
the same DEF, netlist and GDS, judged at two periods, each with its own
timing views. A part of the second stepping that is used at 900 MHz is
the same part that a later raise of the chip's clock to 1 GHz could use.
Run 15 keeps what the first stepping alone gives at 1.11 ns (+11.1 ps of
setup at SS with no instance touched), as a record; the first stepping is
signed off at 1.15 ns only.

``csr_clk`` runs at half the rate of ``clk`` in every level. The
derivative is a different silicon with the same outline, pins and
function, so the chip's floorplan and its pin access serve it unchanged
(see *Derivative with wide weight macros*).

Pins
----

Every signal pin is a 0.084 x 0.024 um shape on the die edge, on M4 on the
west and east edges and on M5 on the north and south edges. Pins stand at
least 0.096 um apart. Positions below count from the south-west corner.

=====  =============================================  =====  =====  ==================
edge   ports                                          pins   layer  position (um)
=====  =============================================  =====  =====  ==================
west   ``wt_`` (512 data, valid, ready, last),        550    M4     y 7.7 to 280.4
       ``wt_req_`` (valid, ready, 32 address),
       ``clk``
north  ``inst_`` (130), ``csr_`` (AXI4-Lite,          258    M5     x 0.8 to 189.5
       ``csr_irq``, ``csr_aresetn``,
       ``csr_clk_phase``), ``rst_n``, ``scan_`` (18)
south  ``ub_rd_``, ``ub_wr_``, ``ub_done_``           60     M5     x 87.0 to 110.3
east   ``arr_wt_row`` (1,024), ``arr_wt_valid``,      1,058  M4     y 12.4 to 273.0
       ``arr_wt_start``, ``arr_cmd_`` (32)
=====  =============================================  =====  =====  ==================

``clk`` sits alone at y = 142.716 um on the west edge, with 4 um kept free
on either side of it.

The pin placer chose the order of the pins within each edge region, so the
bits of a bus are neither contiguous nor in bit order. The abstract LEF is
the record of every pin's place, and a neighbor takes its pin order from
it. Only the east row bits are held to bands. The bits of weight slice k
(``arr_wt_row[128k+127:128k]``) leave in the band of the macro tier that
holds slice k, and the array controls leave in the middle band.

===============  ====================  ============================
east band        content               position (um)
===============  ====================  ============================
top tier         slices 0, 1 and 2     y 189.5 to 273.0
middle tier      slices 3 and 4,       y 101.0 to 183.6
                 ``arr_cmd_``,
                 ``arr_wt_valid``,
                 ``arr_wt_start``
bottom tier      slices 5, 6 and 7     y 12.4 to 51.0
===============  ====================  ============================

Port budgets
~~~~~~~~~~~~

Every port budget is the external delay, as a share of the period of the
clock that times the port, counted from the mean clock arrival at the
block's registers (see *Clocks*). Every input lands in a register, and
every output leaves from one, next to its pin.

======================================  =============  ========  ========  ========
ports                                   clock          1.15 ns   1.11 ns   1.00 ns
======================================  =============  ========  ========  ========
``wt_``, ``wt_req_`` (west)             55% of clk     632.5 ps  610.5 ps  550.0 ps
``inst_`` (north)                       50% of clk     575.0 ps  555.0 ps  500.0 ps
``csr_`` AXI4-Lite and ``csr_irq``      50% of         1,150 ps  1,110 ps  1,000 ps
                                        ``csr_clk``
``csr_clk_phase``                       50% of clk     575.0 ps  555.0 ps  500.0 ps
``rst_n``, ``csr_aresetn``              50% of clk     575.0 ps  555.0 ps  500.0 ps
``ub_`` (south)                         45% of clk     517.5 ps  499.5 ps  450.0 ps
``arr_`` (east)                         40% of clk     460.0 ps  444.0 ps  400.0 ps
every port in scan shift                50% of 10 ns   5,000 ps  5,000 ps  5,000 ps
======================================  =============  ========  ========  ========

The budgets were met with every port driven by a ``BUFx4_ASAP7_75t_L`` and
every output loaded with 10 fF. The port registers of ``clk`` sit within
14.3 ps of the mean arrival in every level (runs 14, 16 and 17), against the
sign-off window of 5% of the period.

Clocks
------

``clk`` is the only clock pin. ``csr_clk`` is made inside the block by a
clock gate that passes every second ``clk`` pulse, so its rising edges are
``clk`` rising edges and the two trees are balanced together. The chip
provides no ``csr_clk``.

The neighbors (the weight-memory controller, the host interface, the
unified buffer and the array) have no skew budget on their links to this
block. The chip's tree must therefore clock their port registers at the
block's mean register arrival, measured from the ``clk`` pin, which the
sign-off drove with a ``BUFx4_ASAP7_75t_L``.

=====================================  ========  ========  ========
figure (run 14)                        SS        TT        FF
=====================================  ========  ========  ========
mean ``clk`` arrival at the port       261.0 ps  202.6 ps  169.2 ps
registers
mean ``csr_clk`` arrival at the port   257.1 ps  203.0 ps  171.9 ps
registers
=====================================  ========  ========  ========

At SS the insertion of ``clk`` is 297.3 ps to the latest sink, macro clock
pins included, and its skew over all 6,945 sinks is 45.5 ps (run 14,
``make checks``). ``csr_clk`` reaches its 253 sinks with 274.2 ps of
insertion and 2.9 ps of skew. The low-power revision has 304.6 ps and
45.4 ps on ``clk`` and 276.8 ps and 3.4 ps on ``csr_clk``, and clocks each
edge's port registers within 1.3 ps of the first stepping's means above at
SS, TT and FF (run 22, ``make port-arrivals``), so the chip's tree serves
it unchanged. The tree is the trunk and H-tree of the
specification's *Clocks* section, and both ECO levels keep it unchanged. The specification's limits are 350 ps, 420 ps
and 80 ps. The Liberty views carry the tree's delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``.

The chip's AXI4-Lite master runs from ``clk`` and uses ``csr_clk_phase`` as
its enable. ``csr_clk_phase`` is a ``clk`` register output, high in the
``clk`` cycle that ends on a rising edge of ``csr_clk``, and it is timed as
an ordinary ``clk`` path. The master samples every AXI4-Lite output and
``csr_irq``, and changes every AXI4-Lite input, only at the end of such a
cycle, so every AXI4-Lite path at the chip is a two-cycle path of ``clk``.

Note that the Liberty views relate every AXI4-Lite arc to ``clk``, because
a timing model has no generated clock. Timed against them, the AXI4-Lite
ports and ``csr_irq`` need ``set_multicycle_path -setup 2`` and ``-hold 1``
in the chip's constraints. The hand-off SDC keeps ``csr_clk`` as a
generated clock on the gate's output pin, for flat timing.

Resets
------

``rst_n`` resets the core and ``csr_aresetn`` the AXI4-Lite registers. Both
are active low and asynchronous at the pin. Each asserts its domain at once
and is released through its own two-stage synchronizer, so the domain
leaves reset at the second rising edge of its clock after the pin rises.

========================  ==================  ==========================
synchronizer              clock               released from
========================  ==================  ==========================
``u_core_reset_sync``     ``clk``             ``rst_n``
``u_csr_reset_sync``      ``csr_clk``         ``csr_aresetn``
divider's synchronizer    ``clk``             either pin (power-up needs
                                              both low)
========================  ==================  ==========================

The divider that makes ``csr_clk`` is reset only while both pins are low,
so ``csr_clk`` keeps running through a reset of either domain alone. The
chip must therefore assert both resets together at power-up. The array's
command logic, this array's unified-buffer port and its weight-memory
channel must be reset with ``rst_n`` (see *Neighbor rules* in the
specification).

Both reset pins carry an input delay of 50% of ``clk``. Their release is
bounded to one ``clk`` period from the pin to the synchronizers' reset pins
by ``set_max_delay -ignore_clock_latency``, which takes the place of the
recovery check after the clock tree. Assertion is asynchronous and not
timed, and there is no removal check.

The chip's reset tree must meet the same bound, and it has one form,
referenced to the block's ``clk`` pin. If ``clk`` rises at the block's
``clk`` pin at time t, each reset pin must rise by t plus the ``clk``
period less the pin's release arc. The arc is the worst release path over
the pin's synchronizers: the derated delay from the pin to the
synchronizer's reset pin plus the flop's recovery time, with no credit for
the block's own clock insertion and no clock uncertainty, which the chip
applies on its own. It grows with the reset pin's input transition. The
Liberty views carry it as a ``recovery_rising`` arc of each reset pin
against ``clk``, a table over the pin's transition up to its
max_transition, so a chip timed with the views applies the bound with no
constraint of its own. The chip's latency to the block's ``clk`` pin moves
the bound exactly as it moves every other arc of the views. The arc does
not depend on the period, and the second stepping's swaps lie off the
reset paths, so both steppings (``mxu_seq``, ``mxu_seq_eco`` and
``mxu_seq_1ghz``) have the same arcs within 0.001 ps. The values, in ps, at a transition of 0 ps,
160 ps and the pin's max_transition (about 320 ps), from the views of
run 21 and, for the low-power revision and the narrower outline, of runs 22
and 23:

====================  ======  =====================  =====================
database              corner  ``rst_n``              ``csr_aresetn``
====================  ======  =====================  =====================
both steppings        SS      172.9, 215.3, 237.5    142.5, 161.1, 166.8
\                     TT      113.9, 146.4, 160.9    99.4, 113.1, 116.0
\                     FF      83.3, 106.2, 114.5     73.9, 84.5, 86.0
``mxu_seq_w256``      SS      158.0, 200.5, 222.3    154.6, 195.9, 216.8
\                     TT      108.5, 140.9, 155.0    105.9, 137.5, 151.2
\                     FF      80.2, 102.5, 110.4     77.7, 99.7, 107.3
``mxu_seq_w256_m1``   SS      158.6, 201.1, 222.8    155.1, 196.4, 217.4
\                     TT      108.8, 141.3, 155.4    106.3, 137.9, 151.5
\                     FF      80.2, 102.6, 110.6     77.9, 99.9, 107.5
``mxu_seq_w256_b2``   SS      159.4, 201.9, 223.7    155.9, 197.2, 218.2
\                     TT      109.4, 141.9, 156.0    107.0, 138.5, 152.2
\                     FF      81.1, 103.4, 111.1     78.4, 100.3, 107.9
``mxu_seq_lp``        SS      157.9, 200.4, 222.4    145.7, 186.2, 205.8
\                     TT      108.7, 141.2, 155.5    100.9, 131.4, 144.2
\                     FF      79.8, 102.5, 110.7     74.2, 95.5, 102.5
``mxu_seq_narrow``    SS      241.8, 282.3, 302.3    146.6, 165.2, 170.9
\                     TT      176.6, 207.2, 220.4    102.0, 115.6, 118.6
\                     FF      138.7, 160.2, 167.4    75.7, 86.4, 87.9
====================  ======  =====================  =====================

At SS, a first-stepping chip that brings ``clk`` to the block's pin at
450 ps must release ``rst_n`` at the pin by 450 + 1,150 - 172.9 =
1,427.1 ps with a sharp edge, and by 1,362.5 ps with an edge of 320 ps.

A chip that times the block flat, or reads its SDC view, must not carry
the block's reset exception up. The timer starts a path under
``-ignore_clock_latency`` at the launching register's clock pin and drops
the latency on both sides, so at the chip the exception measures from the
chip's register that launches the reset, not from the block's ``clk`` pin.
With that register clocked at 150 ps and the block's ``clk`` pin at
450 ps, the first stepping's exception asks at SS for release at the pin by
150 + 1,150 - 172.9 = 1,127.1 ps where the bound allows 1,427.1 ps, and with the skew the other way round it passes a
release that misses the synchronizer's recovery. In place of the block's
``set_max_delay`` and ``set_false_path -hold`` on the two pins, such a chip
sets, at each corner, ``set_max_delay -ignore_clock_latency`` from its
reset source to the synchronizers' reset pins (the ``RESETN`` pins of
``u_core_reset_sync``, ``u_csr_reset_sync`` and
``u_clock_divider.u_reset_sync``) with the value P + L_clk - L_src: the
period, plus its clock arrival at the block's ``clk`` pin, less its clock
arrival at the launching register (zero for a chip input). The timer then
adds the block's path and the recovery time itself, which gives the same
bound as the arc. It keeps assertion untimed, as the block does.

Scan
----

Full scan runs on eight chains of 896 and 897 flops (7,172 scan flops),
ordered on the finished clock tree by leaf cluster. The six synchronizer flops stay off the
chains.

=================  ====================================================
port               use
=================  ====================================================
``scan_in[k]``     input of chain k, on the north edge
``scan_out[k]``    output of chain k, on the north edge
``scan_en``        shift enable. It also opens every clock gate through
                   its test enable, the divider's gate included, so every
                   flop shifts on ``clk``.
``scan_mode``      test mode. It holds the synchronizer outputs inactive,
                   so shifting never resets a domain.
=================  ====================================================

Both are 0 in functional operation. Every scan flop (``SDFHx1``) shifts
through its inverting output, so chains 0 to 3 (897 flops) invert the
shifted data and chains 4 to 7 (896 flops) do not. A pattern shifted
through all eight chains of the routed netlist came out bit for bit
(run 14, ``make checks``).

Shift is timed at 10 ns (100 MHz) in the ``shift`` mode, with every port
budgeted at 50% of the period from the mean arrival. It closed with
+4,186.9 ps of setup at SS and +8.3 ps of hold at FF in every level (runs
14 to 16). Capture at
speed is not timed as a mode of its own.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V at TT. Each has nine pins
on M9, upright stripes 1.6 um wide that run over the whole core at a pitch
of 21.6 um (VDD at x = 8.658 um and every 21.6 um, VSS 3.2 um west of
each). The chip's grid connects to them from above.

==========  ===============================  ============================
layer       content                          pitch (um)
==========  ===============================  ============================
M1, M2      rails along the rows             row height
M5, M6      straps over the whole core,      5.4
            macros included
M7          straps                           10.8
M8, M9      straps, supply only              21.6
M4          the macros' own supply stripes,  in the macros
            joined to M5
==========  ===============================  ============================

Signals use M1 to M7, so M8 and M9 carry supply alone.

The static drop on the sign-off workload was 1.69% on VDD (11.8 mV) and
1.71% on VSS (12.0 mV) at TT (run 14) for the first stepping at 1.15 ns,
1.73% (12.1 mV) and 1.76% (12.3 mV) for the second stepping at 1.11 ns
(run 17), and 1.87% (13.1 mV) and 1.90% (13.3 mV) for it at 1.00 ns
(run 16). The sign-off fed each net over its
nine M9 pin shapes as ideal supplies, since the configuration names no
other sources, and counted the macros at 4 mW for each weight macro and
1.5 mW for each queue macro (the specification's estimates). The
specification's limit is 3% per rail for the block and the chip's grid
above it together, because their drops add. The block takes up to 2% per
rail, the bar of every level's sign-off, and the chip's grid above the M9
pins has 1%. Run 24 measured every level again under that bar, with the
same figures.

The first stepping draws 125.6 mW on the sign-off workload at 1.15 ns,
116.7 mW of it in the macros (run 14). The second stepping draws 127.6 mW
at 1.11 ns, 118.4 mW of it in the macros (run 17), and 134.0 mW at
1.00 ns, 123.8 mW of it in the macros (run 16). Its 374 SLVT cells add
5.6 uW of leakage at TT to the first stepping's 2.33 mW (run 17).

The low-power revision draws 97.2 mW on the same workload at 1.15 ns,
88.5 mW of it in the macros, and its static drop is 0.97% on VDD and 0.98%
on VSS (run 22). Its
macro clock pins draw only in the cycles when their macros are used, so
its supply current steps with the access pattern, where the first
stepping's macro clock current is the same in every cycle. A burst of
tile loads and shifts after an idle stretch raises the block's draw from
one cycle to the next by up to 46.8 mW, the twenty macro clock pins
together at 870 MHz, and an idle stretch after a burst lowers it as much.
The chip's decoupling near the block sees a larger change from cycle to
cycle than with the first stepping, and the sign-off's static drop, which
spreads the workload's average over the run, does not show it.

Timing at the chip
------------------

The first stepping passes setup at SS with +48.9 ps at 1.15 ns and hold
at SS, TT and FF with +25.4, +15.0 and +8.2 ps in the ``func`` mode
(run 14). The second stepping passes setup at SS with +60.7 ps at 1.11 ns
(run 17) and +11.2 ps at 1.00 ns (run 16), and keeps the same hold at both.

A block's hold reads 4 to 6 ps worse in the chip's flat timing than in the
block's own sign-off, and the neighbors share the chip's tree with no skew
budget. We therefore keep at least 6 ps of hold at FF in every mode. The
flow repairs hold on global routes, with estimates priced by the sign-off's
extraction rules, to a margin of 16 ps, of which 8.2 ps (``func``) and
8.3 ps (``shift``) remain at FF in the sign-off. The chip's flat timing at
FF is still to be run, and its worst hold inside the block is the figure
to watch.

The Liberty views are written from the ``func`` constraints without
``set_driving_cell``, so that the clock pin's driver is not counted into
every arc. Each corner's view is written in a session with only that
corner's libraries, so the fast view holds the fast clock-to-output. The
views cover the ``func`` mode alone.

The views expect the chip to propagate its clock and to apply the
block's own OCV derate (0.95 early and 1.05 late on cells and nets) to
the block as a cell. Their clock-to-output arcs and clock-tree paths are
written without the derate, while their setup and hold tables already hold
it. Without the derate at the chip, outputs read 20 to 32 ps better than
flat timing at SS.

``make views-check`` holds each level's committed SS, TT and FF views to flat
timing of its routed database. Each view is timed at a one-instance top
with that derate, and both sides get the same boundary: port delays of
zero against ``clk``, 10 fF on every output and no clock uncertainty. Every
port is compared, with setup and hold slack at inputs and the latest and
earliest clock-to-output at outputs, and with rising and falling data and
clock edges kept apart. A row that differs by more than 1 ps, or that is
timed on one side only, fails the check. The tolerance is a sixth of the
6 ps of hold that we keep for flat timing at the chip, and it covers the
interpolation of the output tables at 10 fF between their load points.

The three levels gave nearly the same differences, since the steppings
share the layout and the second stepping's swaps lie inside the block
(``make views-check`` with the three corners, on the views committed at
aaf257f). The table gives the largest difference in slack of each port
group, view against flat, in ps, at SS, TT and FF, for the first stepping.
The second stepping's differ, at both of its periods, only in the ``ub_``
outputs (-0.52, -0.35 and -0.36 ps), the ``wt_`` and ``arr_`` outputs at
TT (-0.38 and -0.77 ps) and the ``inst_`` outputs at FF (-0.17 ps).

=================================  ======================  ======================
ports                              inputs, SS, TT, FF      outputs, SS, TT, FF
=================================  ======================  ======================
``wt_``, ``wt_req_``               +0.01, +0.01, +0.01     -0.64, -0.46, -0.39
``inst_``                          +0.01, -0.01, -0.01     -0.30, -0.19, -0.18
``csr_`` AXI4-Lite, ``csr_irq``    -0.02, -0.05, -0.02     -0.46, -0.29, -0.29
``csr_clk_phase``                  none                    -0.34, -0.33, -0.33
``rst_n``, ``csr_aresetn``         0.00, +0.01, 0.00       none
(run 21)
``ub_``                            -0.01, -0.01, 0.00      -0.56, -0.50, -0.46
``arr_``                           0.00, 0.00, -0.01       -0.60, -0.80, -0.37
``scan_in``, ``scan_out``          0.00, -0.01, -0.01      -0.52, -0.32, -0.29
=================================  ======================  ======================

Every setup and hold check of a data input agrees within 0.05 ps, the
rounding of the tables. The outputs differ by -0.80 to +0.26 ps, mostly
with less slack in the view, because of the interpolation (at SS the
median is -0.15 ps for the latest and -0.25 ps for the earliest
clock-to-output). The AXI4-Lite ports, which the block times on
``csr_clk``, agree with the view's ``clk`` arcs. No port is timed against
a falling edge of ``clk`` or ``csr_clk`` on either side. ``scan_en``,
``scan_mode`` and the 29 AXI4-Lite inputs that no register reads have no
arc on either side.

The reset pins pass the check at every level since run 21. In flat timing
the only path from either pin with a check is the release at the
synchronizers, under the block's ``set_max_delay -ignore_clock_latency``,
and the assertion edge is timed on neither side. The views carry that
bound as the recovery arc of *Resets*, and each reset pin is compared at
three input transitions, zero, about half of its max_transition and the
max_transition, on both sides alike. Every one of those rows agrees within
0.01 ps at all six levels and three corners, and at the low-power
revision, which came later (run 22). The views of release 1.5
timed the release as a recovery check after the tree's insertion instead,
and gave ``rst_n`` 232 ps more than the bound at SS (179 ps at TT, 149 ps at
FF) and ``csr_aresetn`` 239 ps (188 and 160 ps) in the first stepping, up
to 247 ps in revision 2 (run 21).

Derivative with wide weight macros
----------------------------------

``mxu_seq_w256`` holds the weight FIFO in eight ``fakeram7_256x256``
macros, two groups of four side by side in bits, in place of sixteen
``fakeram_256x128``. Its ports, registers, pipeline and bench figures are
the first stepping's (specification, *Derivative with wide weight
macros*), and it is signed off at 1.15 ns with the same limits.

It drops into the first stepping's place. The die (190.296 x 285.39 um),
the core and every signal pin, with its layer, shape and order on its
edge, are the first stepping's, and so are the supply pins on M9. The
sign-off's ``frozen`` check compares ports, pins, pin order and outline
with the first stepping's routed DEF, and passes. The tables of *Pins* and
*Port budgets* hold for it, and the row bits of slices 1 and 2 that leave
in the middle band are turned there near the east edge.

Its base layers carry 28 groups of spare cells for metal fixes
(specification, *Spare cells and metal fixes*), and its clock clusters are
aimed at the first stepping's arrivals at each edge's port registers, so
that the chip's tree serves both without rebalancing (run 19). ``make
port-arrivals`` extracts both routed DEFs as the sign-off does and
compares the mean arrival at each edge's port registers within 5 ps:

=====  =========  ==========================  ==========================
edge   clock      first stepping SS/TT/FF     derivative, difference
=====  =========  ==========================  ==========================
west   ``clk``    262.7 / 205.2 / 171.9 ps    -1.7 / -2.1 / -1.9 ps
north  ``clk``    262.3 / 204.6 / 171.3 ps    +0.6 / -0.8 / -1.3 ps
north  csr_clk    257.3 / 203.2 / 172.1 ps    +0.9 / +3.0 / +4.2 ps
south  ``clk``    258.6 / 199.3 / 165.5 ps    -1.1 / 0.0 / +0.6 ps
east   ``clk``    264.1 / 207.4 / 174.6 ps    -0.5 / +0.3 / +1.0 ps
=====  =========  ==========================  ==========================

At release 1.3 (run 18) the same rows were 7 to 23 ps early on ``clk``.

=====================================  =========  =========  =========
figure (run 19)                        SS         TT         FF
=====================================  =========  =========  =========
mean ``clk`` arrival at the port       260.2 ps   203.1 ps   170.3 ps
registers
mean ``csr_clk`` arrival at the port   258.1 ps   206.1 ps   176.2 ps
registers
setup slack, ``func``                  +99.3 ps   +231.2 ps  +277.7 ps
hold slack, ``func``                   +28.0 ps   +14.0 ps   +8.3 ps
hold slack, ``shift``                  +27.9 ps   +14.4 ps   +9.0 ps
=====================================  =========  =========  =========

At SS ``clk`` has 296.2 ps of insertion and 38.3 ps of skew over its 6,849
sinks, macros included, and ``csr_clk`` 279.8 ps and 2.0 ps over 253
(``make checks-mxu_seq_w256``). The port registers of ``clk`` sit within
17.5 ps of the mean arrival. It draws 104.4 mW on the sign-off workload at
TT, 96.6 mW of it in the macros, and its static drop is 1.26% on VDD
(8.8 mV) and 1.27% on VSS (8.9 mV), with 8 mW for each weight macro and
1.5 mW for each queue macro (run 19).

Its scan chains are shorter than the first stepping's, since four slices
drop four copies of the 22 slice control flops. The ports and their use
are those of *Scan*.

=====  =======  =====================  ================
chain  flops    shifted data           first stepping
=====  =======  =====================  ================
0-3    886      not inverted           897, inverted
4-7    885      inverted               896, not inverted
=====  =======  =====================  ================

That gives 7,084 scan flops, and a pattern shifted through all eight chains
of the routed netlist came out bit for bit (``make
checks-mxu_seq_w256``). Shift closed with +4,204.6 ps of setup at SS and
+9.0 ps of hold at FF (run 19).

Its views are in ``views/mxu_seq_w256/``. ``make views-check`` finds every
data port within 0.91 ps of flat timing at SS, TT and FF (run 19), and
since run 21 the reset pins within 0.01 ps (their views were 246.0 ps off
at SS, 191.8 ps at TT and 163.4 ps at FF before).

First metal fix of the derivative
---------------------------------

``mxu_seq_w256_m1`` is the spared derivative's routed database with the
``REVISION`` register made from spares (specification, *Spare cells and
metal fixes*). It keeps the derivative's ports, pins, outline, cells,
places and clock tree, and every wire outside the fix's 73 nets, which the
sign-off's ``frozen`` check compares with the spared derivative's routed
DEF on every metal and via layer. The GDS differs from the derivative's on
M2 to M7 and V1 to V6 alone (``make metal-fix-masks``), so the chip needs
new masks for those twelve layers and none for the base layers or for M1,
V0, V7 to V9 and M8 to M9.

The fix's paths run between ``csr_clk`` registers of the north strip,
through spares up to 93 um from them, with 1,253 ps of setup at SS and
44.6 ps of hold at FF at their worst. Every other figure of the derivative holds:

=====================================  =========  =========  =========
figure (run 19)                        SS         TT         FF
=====================================  =========  =========  =========
setup slack, ``func``                  +99.3 ps   +231.2 ps  +277.7 ps
hold slack, ``func``                   +28.0 ps   +14.0 ps   +8.1 ps
hold slack, ``shift``                  +27.9 ps   +14.4 ps   +8.5 ps
=====================================  =========  =========  =========

The mean arrivals at the port registers move by 0.5 ps at most against the
derivative's (``csr_clk`` +0.3 to +0.5 ps, ``clk`` unchanged), and every
edge stays within 4.5 ps of the first stepping's (``make
checks-mxu_seq_w256_m1``). The chip's floorplan, tree, power and scan need
nothing new. Its views are in ``views/mxu_seq_w256_m1/``: every data port
agrees with flat timing within 0.91 ps, and since run 21 the reset pins
within 0.01 ps, as at every level.

Base-layer revision 2 of the derivative
---------------------------------------

``mxu_seq_w256_b2`` is the metal fix's routed database with the
``ERROR_AT`` register added by ``make error-at-eco`` (specification,
*Base-layer revision 2*). It keeps the fix's ports, pins, outline, every
existing cell's master and place, the clock tree and every wire outside the
ECO's 418 nets, which the sign-off's ``frozen`` check compares with the
fix's routed DEF. The ECO adds 304 cells within 30 um of the CSR registers
in the north strip (271 of the register and its decode, 33 in three new
spare groups) and 455 fill and decap cells, and takes out 280 fill and decap
cells. Its GDS differs from the fix's on the cell and local layers (gate,
gate cut, active, LIG, LISD, SDT and the LVT and SLVT implants), on M1 to M7
and on V0 to V6, and on no well, fin, select, V7 to V9, M8 or M9 layer
(``make error-at-masks``). The chip needs new masks for those layers alone.

The register's 32 flops hang off one gate (``ICGx8DC``) on the ``csr_clk``
leaf with the fewest ``csr_`` port registers (four; every leaf of that tree
drives some), beside the leaf's buffer, and no buffer is added to the tree.
The ECO routes its nets with the tracks beside the port registers' clock
wires kept free on M3 and above, because a first route without that raised
the ``csr_clk`` root and leaf wires' capacitance by 10 to 30% and the north
row to +5.6 ps. The mean arrivals at the port registers against the first
stepping's, extracted (``make port-arrivals``, run 20):

=====  =========  =====================  =====================
edge   clock      metal fix SS/TT/FF     revision 2 SS/TT/FF
=====  =========  =====================  =====================
west   ``clk``    -1.7 / -2.1 / -1.9     -1.7 / -2.1 / -1.9
north  ``clk``    +0.6 / -0.8 / -1.3     +0.6 / -0.8 / -1.3
north  csr_clk    +1.4 / +3.4 / +4.5     +2.1 / +3.9 / +4.9
south  ``clk``    -1.1 / 0.0 / +0.6      -1.1 / 0.0 / +0.6
east   ``clk``    -0.5 / +0.3 / +1.0     -0.5 / +0.3 / +1.0
=====  =========  =====================  =====================

The north ``csr_clk`` row is 0.1 ps inside the 5 ps bound at FF. A chip
that swaps revision 2 in for the first stepping needs no rebalancing, but a
later change that loads that tree again would cross the bound, since the
tree has no delay chain to steer.

The new flops join the scan chains at their ends, between each chain's
output driver and its ``scan_out`` port, four to a chain, so no chain takes
a detour from its own region:

=========  ==========  ============  ===============================
chains     flops each  shifted data  metal fix
=========  ==========  ============  ===============================
0 to 3     890         not inverted  886, not inverted
4 to 7     889         inverted      885, inverted
=========  ==========  ============  ===============================

Narrower outline
----------------

``mxu_seq_narrow`` is the low-power revision's netlist in an outline of
171.18 x 285.39 um (48,853 um2), 19.116 um narrower than the first
stepping's at the same height (specification, *Narrower outline*). The
chip keeps the block's east edge where the first stepping's stood, facing
the array, and takes the width back on the west. The function, registers,
port budgets, scan chains and tell-apart are the low-power revision's,
and so is its silicon behaviour, but the layout and every mask are its
own.

Pins and supply pins
~~~~~~~~~~~~~~~~~~~~

Every pin keeps its layer and shape. Measured in the chip with the east
edge kept:

.. list-table::
   :header-rows: 1

   * - pins
     - place in the narrower block
     - in the chip
   * - east (1,058)
     - the first stepping's y, at the east edge
     - unchanged
   * - west (549) and ``clk``
     - the first stepping's y, at the west edge
     - 19.116 um east
   * - north (258) and south (60)
     - the first stepping's edge and order, each over the same slice or
       slot, on M5 tracks
     - moved along their edge
   * - VDD and VSS on M9
     - every 21.6 um from x = 11.142 um (VDD) and 7.942 um (VSS), eight
       each
     - unchanged, one of each fewer

The weight bus and the clock wire to the west edge end 19.116 um shorter.
The supply pins keep their x from the east edge, so the chip's grid over
the block lines up with them as with the first stepping's, and no VDD pin
lands where a VSS pin stood. The M8 stripes run east to west at the first
stepping's y. The first stepping's westmost VDD and VSS
pins (x = 8.658 and 5.458 um) fall outside the narrower die. North and
south pins are placed by the layout's script, so a neighbor takes their
places from the abstract (``views/mxu_seq_narrow/mxu_seq_narrow.lef``).
``make pin-compare`` holds every east and west pin and every supply shape
to the first stepping's from its own edge (run 23).

Clock
~~~~~

The chip must deliver ``clk`` to the moved pin at the first stepping's
latency. The block's tree lands each edge's port registers at the first
stepping's mean arrivals measured from its own ``clk`` pin, and the
neighbors rely on that, since their links to the block carry no skew
budget. A chip that shortens its clock wire with the weight bus and
arrives earlier moves every port register of the block by as much.

The tree has 289.6 ps of insertion and 30.5 ps of skew on ``clk`` and
271.2 ps and 2.7 ps on ``csr_clk`` at SS (``make checks-mxu_seq_narrow``).
The mean arrivals at the port registers against the first stepping's,
extracted (``make port-arrivals``, run 23):

=====  =============  ====================
edge   clock          SS / TT / FF (ps)
=====  =============  ====================
west   ``clk``        -0.3 / -0.2 / 0.0
north  ``clk``        -0.5 / -0.9 / -1.1
north  ``csr_clk``    +0.8 / +0.5 / +0.4
south  ``clk``        0.0 / +0.3 / +0.4
east   ``clk``        +3.0 / +2.4 / +1.9
=====  =============  ====================

Power and timing
~~~~~~~~~~~~~~~~

The level draws 97.2 mW on the sign-off workload at 1.15 ns, 88.5 mW of
it in the macros, as the low-power revision does. Its static drop is
0.83% on VDD and 0.89% on VSS (6.2 mV) at TT, under the block's 2% and
the low-power revision's 0.98%, though the same power now flows through
eight M9 pins of each net instead of nine. The ``rst_n`` release arc is 84 ps
longer at SS than the low-power revision's (241.8 against 157.9 ps at a
sharp edge, see *Resets*), because the placement put the core's reset
synchronizer at the south edge, 270 um from the pin, so a chip that
swaps this level in has that much less time to release ``rst_n``. Setup closes with +43.3 ps at
SS, and hold with +36.2, +23.9 and +9.0 ps at SS, TT and FF in ``func``
and +9.0 ps at FF in ``shift`` (run 23). The chip's floorplan must move
the block's west neighbors' wiring and its grid over the block by the
width returned; its tree, power plan and scan need nothing else.

Estimates
---------

The SRAM macros have a typical view only, so these figures rest on it and
are estimates:

* the macros' timing at SS and FF, which every corner reads from the one
  view with a derate of 10%, and with it every path into or out of a macro,
  the weight row path to the east edge among them,
* the macros' power (4 mW and 1.5 mW each) and the IR drop above,
* the Liberty views of the block, which carry the same macro timing.

Views
-----

``make handoff`` builds the views of every level from its routed database
into ``build/handoff/LEVEL/``, for each of the eight levels, in about two
minutes for each. The abstract, the
Liberty views and the SDCs of each level are kept in ``views/LEVEL/``, and the
sign-off compares them with a fresh build (check ``rebuilt``, Liberty
figures within 1%).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - routed database
     - ``LEVEL.odb``
     - copy of the layout's final database
   * - DEF
     - ``LEVEL.def``
     - the router, from the database
   * - GDS
     - ``LEVEL.gds``
     - copy of the layout's merged GDS
   * - abstract
     - ``LEVEL.lef``, kept in ``views/``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing at SS, TT and FF
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``, kept in ``views/``
     - ``write_timing_model``, one corner a session, ``func`` mode; in the
       same session, the reset pins' release paths, which
       ``handoff/reset_arcs.py`` writes into the model as their recovery
       arcs
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog``, without taps, fill and decap
   * - netlist with supplies
     - ``LEVEL.pg.v``
     - ``write_verilog -include_pwr_gnd``, every cell
   * - parasitics at SS, TT and FF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - OpenROAD's extraction with the kit's rules, as the sign-off extracts
   * - constraints of ``func`` and ``shift``
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, kept in ``views/``
     - ``write_sdc`` after the mode's SDC is read on the routed layout

The abstract has an obstruction over the whole outline on every layer
from M1 to M9 besides the pin shapes, so the chip routes no wire across the
block and reaches it only at its pins. The SDCs are in ps and fF, like the
kit's Liberty. They hold the modes' clocks, case analysis, exceptions,
derates and port budgets as plain commands, with each port delay referred
to the register nearest the mean clock arrival at every corner
(``-reference_pin``). A chip's timer therefore reads them without the
script that the project's own SDCs source to find the mean arrival. In
flat timing the chip keeps the generated clock, the case analysis, the
exceptions and the macro derates, and drops the port delays, driving cells
and loads, which stand for the neighbors (the driving cell names the SS
library). ASAP7 has one set of extraction rules, so the three SPEF files
hold the same parasitics.

Open items
----------

These items are open at release 1.9.

Open at the chip
~~~~~~~~~~~~~~~~

* No chip has been timed with the views, and the chip's flat timing with
  the chip's tree has not been run.
* The reset pins' recovery arcs hold the block's OCV derate. A chip that
  puts a ``-cell_check`` derate on the block's instance scales them a
  second time.
* A chip that times flat must replace the block's reset exception, as
  *Resets* says.
* Hold at FF has 8.2 ps left in both steppings (runs 14 and 17) against the
  6 ps that we keep for flat timing at the chip. The other levels keep
  8.3 ps (the derivative), 8.1 ps (its metal fix), 8.3 ps (revision 2),
  7.5 ps (the low-power revision) and 9.0 ps (the narrower outline).
* The second stepping keeps 11.2 ps of setup at SS at 1.00 ns.
* 1,724 of the first stepping's 2,308 hold buffers sit on input ports held
  against the specification's minimum external delay of 0 at the mean
  arrival.
* The abstract has not been tried in a chip's floorplan. The derivative's
  abstract, like the steppings', has not been tried either, and a chip that
  swaps it in has not been timed flat with the derivative's port-register
  arrivals.
* The clock pin's own arcs in the Liberty views (clock-tree paths, minimum
  period and pulse width) are not compared with flat timing.
* The AXI4-Lite ports need the two-cycle exceptions of *Clocks* at the
  chip. Nothing in the views enforces them.
* Figures that rest on the SRAM macros (their timing, power and IR drop)
  are estimates, because the macros have typical-only views (see
  *Estimates*). The IR drop is fed from the block's M9 pins, as the plan
  defines it.

Open in the checks and proofs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The equivalence checker cannot compare the routed netlist with the RTL
  directly, because the H-tree's per-region copies of the clock gates leave
  its search without a relation between the registers. Each ECO round is
  therefore proved equal to the frozen base's netlist, which the sign-off's
  equiv check proves equal to the synthesized netlist, which ``make equiv``
  proves equal to the RTL (run 15).
* The sign-off's RTL comparison proves 25,226 of 25,237 points and covers
  the other 11 (bits of the decoder's ``stage_offset``) by 20,000 random
  cycles. The equivalence checker proves the synthesized and the placed
  netlists equal to the RTL in full.
* Some guard checks inside the bench's newest scenarios were not seen to
  fail on their own, because an earlier check fires first on every fault
  tried. They are the timing guards of the refused-command scenario in
  ``errors``, the STATUS check that a stray ``ub_done`` leaves its entry
  held, and the count of ``ub_done`` at the earliest legal cycle (which
  ``random1`` meets once).
* Neither protocol model shows that the array port needs five queue
  entries (two passed). The depth rests on the timing argument in the
  specification and an assertion in ``array_out``.
* The macros are black boxes in DRC and LVS. The DRC deck judges 116 of
  the die's 580 windows in a run, and the windows that no run drew are
  unchecked. The draw need not include the metal fix's wires, which the
  router's own check and the sign-off's ``routing`` check found clean.
* The planned size of about 50,000 cells was corrected to about 20,000
  (the specification's *First cell counts*), because the function needs no
  more.

Open in the derivative and its revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The derivative's ``frozen`` check cannot read the first stepping's routed
  DEF with the derivative's macros, so its start is that DEF without the
  sixteen 256x128 macros and their connections
  (``make w256-frozen-start``). Ports, pins, pin order and outline are
  compared in full.
* The derivative keeps 8.3 ps of hold at FF (8.1 ps in the fix) with a hold
  margin of 19 ps (16 in the steppings).
* The derivative's port registers spread 17.5 ps around the mean (14.3 in
  the steppings).
* The derivative's ``csr_clk`` port registers land 4.2 ps (4.5 ps in the
  fix) after the first stepping's at FF, near the 5 ps bound, because the
  balance has no delay chain in front of the divider's gate.
* The derivative's weight FIFO repeats the base's control line for line,
  because the base's RTL is not edited after its freeze.
* The metal fix's farthest spares stand 93 um from the registers they
  serve, because the north strip has four groups and the fix takes five
  groups. A finer grid of groups in the north strip would keep a later fix
  within about 50 um.
* The metal fix's ``[[fault]]``, which leaves the patch out, is judged on
  the synthesized netlist alone, because a final netlist without the patch
  would mean making the whole fix again. Revision 2's ``[[fault]]`` is
  judged on the synthesized netlist alone, as the metal fix's is.
* Revision 2's north ``csr_clk`` port registers land 4.9 ps after the first
  stepping's at FF, 0.1 ps inside the 5 ps bound. Every ``csr_clk`` leaf
  drives ``csr_`` port registers, so the clock gate hangs off the leaf with
  the fewest (four). The plan's knob of moving other CSR registers onto
  that leaf made the row worse (+5.2 ps with six moved, run 20).
* After a full clear ``ERROR_AT`` keeps its old count until the next error.
  The specification says so, and software reads it while ``ERROR`` is not
  zero.

Open in the low-power revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The read gate takes a non-empty queue, a superset of the read enable
  made from registers alone. It is open in 77% of the workload's cycles for
  25 reads, about 3.6 mW that a finer superset could save.
* The weight macros' lead over their registers ranges from -0.6 to
  +23.1 ps against the built 15 ps, with +18.0 ps of hold into the macros
  at FF.
* Its synthesis takes no full adder, because the timing model writer
  leaves out the adder's arcs from ``CON`` to ``SN`` (4.3 ps optimistic on
  ``inst_valid`` in the first layout). The other levels keep the adder, and
  their views pass the check, but a layout that puts such an arc on a
  port's worst path would show the same miss.
* The gate-edge count runs without cell delays, so its 1% bound never
  binds. The trace and the every-cycle rule are what catch a fault there.
* Its supply current now steps with the access pattern, by up to 46.8 mW
  from one cycle to the next, which the chip's decoupling must take and the
  static drop does not show.
* The channels' soft blockages stay in the first stepping's database after
  placement, and later legalization moves cells out of them (run 18). The
  derivative and the narrower outline remove them. The frozen steppings and
  the low-power revision keep them, and with them most of their slice
  registers at the channels' mouths (87% of the write registers and 71% of
  the row registers in the low-power revision, run 23).

Open in the narrower outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The bottom tier's channel mouths stand within a few tracks of their
  vertical capacity at global route. The layout has 1 track over in all
  and none in a channel, but trials with the east port registers aimed
  3 ps earlier or with 12.8 um channels ran 2 and 3 tracks over at one
  mouth (run 23).
* Its core reset synchronizer sits at the south edge, 270 um from
  ``rst_n``, so the pin's release arc is 84 ps longer than the low-power
  revision's at SS (241.8 against 157.9 ps at a sharp edge).
* Its north and south pins moved along their edges, so a neighbor there
  takes their places from its abstract. The chip must bring ``clk`` to the
  moved pin at the first stepping's latency.
