17: the second stepping, one database at 1.11 ns and 1.00 ns
=============================================================

The second stepping is one routed database, one mask set, that serves two
clocks. It is the base of run 14 (netlist freeze, 21d631b) with the SLVT
round of run 16, unchanged: 374 cells swapped to their SLVT twins in place,
at 1.00 ns with 10 ps of setup kept. ``make eco-mxu_seq_eco`` and
``make eco-mxu_seq_1ghz`` both build it into ``build/stepping2`` (the second
finds it up to date), and the two levels judge it at their own periods:

* ``mxu_seq_eco``, the 900 MHz revision, at 1.11 ns (``clk``) and 2.22 ns
  (``csr_clk``), with the workload at 1.11 ns,
* ``mxu_seq_1ghz``, the 1 GHz grade, at 1.00 ns and 2.00 ns, with the
  workload at 1.00 ns.

Both configurations name the same DEF and GDS (``eco_dir =
"build/stepping2"``), so the DEF, the netlist and the GDS are the same file
at both levels. The round was not retuned for 1.11 ns. Its final DEF is the
one of run 16 byte for byte (md5 ``defbebbd``), and so is its netlist. Two
builds of its GDS differ only in the dates that the stream writer puts in
the library and structure records.

The first stepping stays the base unchanged (``mxu_seq``, 1.15 ns). Run 15
keeps what the base gives at 1.11 ns with no round (+11.1 ps of setup at
SS); ``make eco-base-mxu_seq_eco`` times the base at that period again
and gives +5.3 ps at SS in the ECO's own timing, as run 15's round 0 did
(its own timing reads setup at SS about 6 ps below the sign-off's there).

The round
---------

One ``vt`` round (``eco/vt_swap.tcl``), as in run 16, at ``ECO_PERIOD_PS =
1000`` and ``ECO_SETUP_MARGIN = 10``. The four ECO scripts now read
libraries, database, extraction and constraints through one file,
``eco/read_design.tcl``. The round gave the same swaps and the same DEF
after that change.

=====  ==========  ================  ===========================  ============
round  kind        setup at SS,      instances touched            equivalence
                   1.00 ns (ps)
=====  ==========  ================  ===========================  ============
0      the base    -101.4, TNS       n/a                          n/a
                   -7,925.9
1      ``vt``      +10.1, TNS 0      374 swapped to SLVT (316     equal
                                     RVT, 58 LVT), none resized
                                     in size, added, removed or
                                     moved: 1.28% of 29,256
=====  ==========  ================  ===========================  ============

The round's netlist is proved equal to the frozen base's routed netlist
(``build/stepping2/round1/equiv.txt``: ``equal, exit 0``). The chain to the
RTL is that of run 15: ``make equiv`` proves the synthesized netlist equal
to the RTL, the sign-off's ``equiv`` check proves the base's routed netlist
equal to the synthesized one (and passes again on the second stepping's
netlist at both levels), and the round is proved equal to the base's routed
netlist.

Masks
-----

``make eco-masks-mxu_seq_eco`` flattens the base's GDS and the second
stepping's and compares every layer by XOR. Only two layers differ:

==========  ================  ================  ==============  ==========
layer       name              first stepping    second          XOR
                              (um2)             stepping (um2)  (um2)
==========  ================  ================  ==============  ==========
97/0        SLVT drawing      87.261            135.536         48.274
98/0        LVT drawing       14,337.608        14,331.032      6.576
==========  ================  ================  ==============  ==========

Every other layer (wells, diffusion, gate, every metal and via, pins and
the outline) is the same to the last shape. The second stepping is the
first with new SLVT and LVT implant masks. The 316 RVT cells that became
SLVT add SLVT implant where there was none (RVT draws no implant of its
own), and the 58 LVT cells move from one implant to the other.

The flow's DRC deck, which the sign-off runs, has one rule on these
layers: VT.AUX.2, no overlap of the LVT, SLVT and SRAM Vt layers. Every L
and SL cell of the kit draws its implant exactly on its boundary (layer
100/0), never beyond it (all 212 cells of each library read), so with no
cell moved no two implant shapes can overlap. The whole run's DRC passed
on its draw of 116 of the die's 580 windows of 10 um, and three more draws
(``signoff run signoff/mxu_seq_eco.toml --only drc --seed N`` with N = 2,
3 and 4, each its own ``--out``) passed too. Together the four draws judge
at most 464 windows; how far they overlap was not counted, so some
windows may still be unchecked.

Results at 1.11 ns
------------------

Sign-off slack of ``mxu_seq_eco`` on the second stepping (whole run,
``build/signoff/mxu_seq_eco``, recorded with ``--record`` at b9ea8cd), in
ps. TNS is 0 in every mode and corner in the final database's own timing at
1.11 ns (``build/stepping2/final-1110/timing.txt``, ``check-eco-slack``).

======  ======  ==========  ==========  ==========  ==========  ==============
mode    corner  setup WNS   setup TNS   hold WNS    hold TNS    base alone,
                                                                setup (run 15)
======  ======  ==========  ==========  ==========  ==========  ==============
func    SS      +60.7       0           +25.4       0           +11.1
func    TT      +162.2      0           +15.0       0           +148.1
func    FF      +217.1      0           +8.2        0           +209.3
shift   SS      +4,186.9    0           +25.3       0           +4,186.9
shift   TT      +4,366.2    0           +15.0       0           +4,366.2
shift   FF      +4,450.9    0           +8.3        0           +4,443.1
======  ======  ==========  ==========  ==========  ==========  ==============

A positive WNS is the worst slack. Each TNS is from the final database's
own timing, which reads ``func`` setup at SS within 0.2 ps of the
sign-off's (+60.5 ps) and hold at FF within 0.1 ps (+8.3 ps).

The worst setup path at 1.11 ns is no longer the issue decision but
``wt_valid`` into the west lane's clock gate
(``u_weight_fifo.west_lane[2].u_gate.u_icg_south_1/ENA``). That path starts
at a port whose budget is 55% of the period, so it gains only 45% of the
110 ps between the two periods: +9 ps at 1.00 ns in the round's timing,
+60.7 ps here.

======================================  ==================  ==================  ==========
figure                                  base alone at       second stepping     limit
                                        1.11 ns (run 15)    at 1.11 ns
======================================  ==================  ==================  ==========
setup slack, ``func`` SS                +11.1 ps            +60.7 ps            0
hold at FF, ``func`` and ``shift``      +8.2, +8.3 ps       +8.2, +8.3 ps       6 kept
instances touched                       0                   374 of 29,256       2%
                                                            (1.28%)
SLVT share                              1.23%               2.51%               28%
``clk`` insertion, skew at SS           297.3, 45.5 ps      297.3, 45.5 ps      350, 80 ps
``csr_clk`` insertion, skew at SS       274.2, 2.9 ps       274.2, 2.9 ps       420, 80 ps
port register skew                      14.3 ps             14.3 ps             5%
macros in their start places            18 of 18            18 of 18            all
power on the workload at 1.11 ns        127.619 mW          127.625 mW          none
leakage at TT                           2.333 mW            2.339 mW            none
static IR drop, VDD and VSS             1.73%, 1.76%        1.73%, 1.76%        3%
======================================  ==================  ==================  ==========

The swaps cost 5.6 uW of leakage at TT (0.24% of the block's 2.33 mW, and
about 7 times that at SS), and 6 uW of the 127.6 mW on the workload, of
which 118.4 mW are the macros'. The IR drop is unchanged in the figures
given.

The sign-off's ``frozen`` check passes all six kept items (ports, pins,
pin order, outline, logic and clock tree) and counts 374 cells resized,
none added, removed or moved, and no net routed again. Its note said that
nothing failed under the pending row ``mxu_seq_eco:frozen``, and the row is
gone: the check refused only while the 900 MHz revision was the base
itself. DRC (116 windows), LVS, routing and IR drop pass. The whole run
gives SIGNOFF PASS with 30 checks passed.

``make eco-checks-mxu_seq_eco`` passes on the database at 1.11 ns: 374 of
29,256 instances touched (1.28%), 18 of 18 macros in place, SLVT 2.51%,
``clk`` 297.3 ps of insertion and 45.5 ps of skew, ``csr_clk`` 274.2 and
2.9 ps, and setup met with at least 6 ps of hold at FF in every mode.
``make eco-checks-negative-mxu_seq_eco`` shows each check failing on a
spoiled input: a copy of the final DEF with one macro moved by 1 um (1 of
18 macros moved), a copy of the timing with 5.9 ps of hold at FF, a
touched limit of 0% (375 of 29,256 counted, the moved macro with the 374
swaps) and a copy of the round's netlist with one ``AND2`` made an ``OR2``
(not equivalent).

The 1 GHz grade
---------------

``mxu_seq_1ghz`` judges the same database at 1.00 ns. Its whole run on
``build/stepping2`` (``build/signoff/mxu_seq_1ghz``, recorded with
``--record`` at 17f0bf2) gives SIGNOFF PASS with 30 checks passed, and
every recorded figure is the one of run 16 (``runs/signoff.csv`` did not
change): setup +11.2, +116.0 and +170.9 ps at SS, TT and FF, hold +25.4,
+15.0 and +8.2 ps, ``shift`` setup +4,186.9 ps at SS and hold +8.3 ps at
FF, 134.0 mW on the workload at 1.00 ns, IR drop 1.87% and 1.90%. Its
``frozen`` check counts the same 374 resized cells, and its ``rebuilt``
check finds the committed views of run 16 equal to the rebuild from the
new folder. ``make eco-checks-mxu_seq_1ghz`` passes, with setup at 1.00 ns
of +10.1 ps at SS in the database's own timing.

Views
-----

The hand-off views of ``mxu_seq_eco`` are rebuilt from the second stepping
at 1.11 ns and committed under ``views/mxu_seq_eco``. The abstract and the
two SDCs are the same as the base's; the three Liberty views differ, since
374 cells inside the block are faster. ``make views-check-mxu_seq_eco``
agrees with flat timing within 0.77 ps on every data port at SS, TT and
FF, and fails, as at every level, on ``rst_n`` and ``csr_aresetn``
(+232.38 and +239.27 ps at SS), whose bound the views cannot carry (the integration notes, *Timing at
the chip*).

Not run: no router ran, since the round moves nothing. The chip's flat
timing has not been run.
