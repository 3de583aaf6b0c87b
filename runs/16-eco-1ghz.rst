16: the 1 GHz level by SLVT swaps on the frozen base
====================================================

Since run 17 this database is the second stepping, which the 900 MHz
revision signs off at 1.11 ns as well; the 1 GHz level is its grade at
1.00 ns, not a bin of masks of its own. Its build folder is now
``build/stepping2`` (``build/eco-1ghz`` here).

The 1 GHz level (``mxu_seq_1ghz``) takes the routed database of run 14,
the base at netlist freeze, to 1.00 ns by a timing ECO under the same rules
as the 900 MHz revision (``make eco-mxu_seq_1ghz``, scripts in ``eco/``).
Its configuration holds the bin's clock entries ahead of the locked limits
(``clk`` at 1.00 ns with 0.010 and 0.030 ns of uncertainty, ``csr_clk`` at
2.00 ns with 0.010 and 0.060 ns), the functional SDC takes
``CLK_PERIOD_PS = 1000``, and the shift mode keeps its 10 ns.

The base at 1.00 ns
-------------------

Round 0 times the base at 1.00 ns on the wires extracted as the sign-off
extracts them. Only setup in ``func`` at SS misses: -101.4 ps, with a TNS
of -7,925.9 ps over 358 endpoints. Hold and the other corners are met.

=====  ======  ================  ==============
mode   corner  setup (ps)        hold (ps)
=====  ======  ================  ==============
func   SS      -101.4 (TNS       +25.4
               -7,925.9)
func   TT      +101.8            +15.1
func   FF      +163.6            +8.3
shift  SS      +4,150.7          +25.3
shift  TT      +4,337.9          +15.0
shift  FF      +4,443.0          +8.3
=====  ======  ================  ==============

``make eco-classes-mxu_seq_1ghz`` takes the worst path to every missing
endpoint and sorts the paths by class. The last column is the worst slack
of the class if every cell on its paths that has an SLVT twin were swapped,
at the swap's average saving (35% of an RVT cell's delay, 18% of an LVT
cell's).

=========================  ====  ==========  ==========  ==========  ==========
class                      ends  worst (ps)  TNS (ps)    swappable   after swap
=========================  ====  ==========  ==========  ==========  ==========
issue decision             349   -101.4      -7,782.8    634         +34.4
decoder stage              5     -28.9       -89.4       33          +122.4
port output                2     -17.5       -28.4       11          +86.4
port into lane clock gate  2     -14.3       -25.0       4           +25.3
=========================  ====  ==========  ==========  ==========  ==========

The issue decision dominates. Its paths start at the decoded record's unified
buffer range (``u_inst_decoder.record_ub_end`` and ``record_ub_base``), run
through the range comparison against the scoreboard entries and the issue
enable, and end at the unified buffer controller's read and write state,
the issue unit's ``tiles_owed`` and the instruction queue. The worst has 29
cells. Its first eleven, the comparison, are RVT and LVT and take 483 ps,
and its second half was already SLVT after the flow's repair. The decoder
stage (``head_data`` to ``stage_offset``), the ready outputs behind the
core reset synchronizer and ``wt_valid`` into the west lane's clock gates
miss by less than 30 ps. No path into or out of a macro misses, and no
register to register path outside these classes.

Sizing would have to move cells and route their nets again, and buffers
would add cells on a path that is already 29 cells long. A Vt swap does
neither here, because the kit draws every cell alike in its three Vt
flavours but for the implant layer (the same size, pins and obstructions
in the three LEFs). The 682 swappable cells on the missing paths lie within
the 2% touch budget (585 instances) only in part, so the swaps must go
where most missing paths share them.

The round
---------

A ``vt`` round (``eco/vt_swap.tcl``) reads the base at SS with the round 0
extraction. Each pass takes the worst path to every endpoint below the
setup margin, credits every RVT or LVT cell on it with the share of its
delay that SLVT saves, up to what the path lacks, and swaps the cells with
the most credit, at most 16 a pass. The timer updates, and the next pass
sees the paths that came up behind. Registers, clock gates and the clock
tree's cells keep their cells. Nothing moves and no wire changes, so the
round keeps the fill and calls no router. It stops when no path lacks
anything, at its swap limit (500), or with no candidate left, and fails if
it leaves setup worse than it found it.

The round keeps 10 ps of setup, 1% of the period, for the chip's flat
timing. A first round at 2 ps swapped 291 cells and signed off at +2.6 ps;
10 ps took 374 cells and 20 ps would take 453.

=====  ===============================  ====================  ============
round  setup at SS, worst and TNS (ps)  touched               equivalence
=====  ===============================  ====================  ============
0      -101.4, -7,925.9                 n/a                   n/a
1      +10.1, 0                         374 swapped to SLVT   equal
=====  ===============================  ====================  ============

Of the 374 cells, 316 were RVT and 58 LVT. 275 are synthesis cells (82 of
them ``AO32x1``, 39 ``OA332x1`` and 36 ``OA331x1``), 96 the flow's repair
buffers and 3 its remapped gates. The round took 3 s of repair in 139 passes, 13 s of extraction, 4 s
for the six timing runs and 2 s for the proof.

The round's netlist is proved equal to the frozen base's routed netlist.
The chain to the RTL is that of run 15: ``make equiv`` proves the
synthesized netlist equal to the RTL, the sign-off's ``equiv`` check the
base's routed netlist equal to the synthesized one, and each round is
proved equal to the base's routed netlist. A copy of the round's netlist
with one ``AND2`` made an ``OR2`` fails the last proof
(``make eco-checks-negative-mxu_seq_1ghz``).

Results at 1.00 ns
------------------

Sign-off slack of the 1 GHz level (whole run, ``build/signoff/mxu_seq_1ghz``,
recorded at 4d13cc6), in ps. TNS is 0 in every mode and corner in the
final views' own timing (``check-eco-slack``), which reads setup at SS
within 1.1 ps of the sign-off.

======  ======  ==============  ==============
mode    corner  setup           hold
======  ======  ==============  ==============
func    SS      +11.2           +25.4
func    TT      +116.0          +15.0
func    FF      +170.9          +8.2
shift   SS      +4,186.9        +25.3
shift   TT      +4,366.2        +15.0
shift   FF      +4,450.9        +8.3
======  ======  ==============  ==============

=================================  ==============  ==============  ==========
figure                             base, 1.15 ns   1 GHz, 1.00 ns  limit
=================================  ==============  ==============  ==========
setup slack, func SS               +48.9 ps        +11.2 ps        0
hold slack, worst (FF)             +8.2 ps         +8.2 ps         6 kept
instances touched                  n/a             374 of 29,256   2%
                                                   (1.28%)
SLVT share                         1.23%           2.51%           28%
``clk`` insertion, skew at SS      297.3, 45.5 ps  297.3, 45.5 ps  350, 80 ps
``csr_clk`` insertion, skew at SS  274.2, 2.9 ps   274.2, 2.9 ps   420, 80 ps
port register skew                 14.3 ps         14.3 ps         5%
macros in their start places       n/a             18 of 18        all
power on the workload              125.6 mW        134.0 mW        none
static IR drop, VDD and VSS        1.69%, 1.71%    1.87%, 1.90%    3%
=================================  ==============  ==============  ==========

The sign-off's ``frozen`` check passes all six kept items (ports, pins,
pin order, outline, logic and clock tree) and counts 374 cells resized,
none added, removed or moved, and no net routed again. Power is 134.0 mW
on the workload run at 1.00 ns, 123.8 mW of it in the macros, and leakage
2.3 mW. DRC, LVS and routing pass as for the base. The whole run gives
SIGNOFF PASS, and ``make eco-checks-mxu_seq_1ghz`` passes.

The worst setup path at 1.00 ns is still the issue decision, from
``u_inst_decoder.record_ub_end[2]`` to ``u_inst_queue.level[7]``. Next
behind it come the decoder stage, the weight request address outputs
(``wt_req_addr``, +8 ps in the round's timing) and ``wt_valid`` into the
west lane's clock gate (+9 ps).

Not run: no detailed routing ran, so the round's DRT-1231 retry (for
``func`` and ``shift`` rounds) was not needed here. The 10 ps margin rests
on the block's own timing; the chip's flat timing has not been run.
