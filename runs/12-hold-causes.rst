12: hold buffers by cause, estimates priced by the extraction rules
===================================================================

Run 08 carries 6,187 hold buffers in 33,904 cells. Its flow repaired hold at
FF to 15 ps on global routes, and the sign-off read +4.4 ps. We traced every
hold buffer to the path that it pads, took the gap between the flow's
estimate and the sign-off apart, moved the reset padding off the release
path of the divider's synchronizer, and then turned the scan re-order of run
10 on. Every run here uses the stock tree (``CLOCK_TREE=stock``) and
``FLOW_THREADS=4``.

Hold buffers by cause
---------------------

``make hold-causes`` runs ``scripts/hold_causes.tcl`` on the routed database
with its extracted wires, at one corner (FF, or ``HOLD_CORNER=SS``). The
repair names its buffers ``hold<N>``. Each is classed by the worst hold path
through its output: by the pin that the path ends on (scan input, SRAM pin,
asynchronous reset, output port) and otherwise by where it starts (input port
or register). Buffers with no hold path in the functional mode, those of the
shift-mode repair on the reset inputs, are classed by their longest path.
The table of every buffer, with its path, slack, clock arrivals and leaf
nets, goes to ``build/flow/reports/hold_causes_FF.tsv``.

======================  =======  =======
class                   run 08   run 12
======================  =======  =======
input port              3,080    2,607
output port             52       4
reset input             10       11
register to register    499      185
scan hop                1,525    52
SRAM input              1,021    1,919
all                     6,187    4,778
======================  =======  =======

===========================  ==============================  =======  =======
class                        unit or port group              run 08   run 12
===========================  ==============================  =======  =======
input port                   ``wt_*`` (``west_lane``         2,524    1,974
                             ``lane_data`` registers)
input port                   ``inst_*``                      423      494
input port                   ``csr_*``                       104      118
input port                   ``ub_*``, ``arr_*``             29       21
output port                  ``arr_*``                       52       4
reset input                  ``csr_aresetn``, ``rst_n``      10       11
register to register         ``u_ub_ctrl``                   207      62
register to register         ``u_weight_fifo``               179      39
register to register         ``u_issue_unit``                62       43
register to register         other units                     51       41
scan hop                     ``u_ub_ctrl``                   661      15
scan hop                     ``u_weight_fifo``               420      14
scan hop                     other units                     444      23
SRAM input                   ``u_weight_fifo`` slices        744      1,643
SRAM input                   ``u_inst_queue`` register file  277      276
===========================  ==============================  =======  =======

Classed at SS instead, run 08 moves by under ten buffers a class, and every
padded path has less slack at FF than at SS. Run 10 counted 397 buffers in
front of the SRAMs by tracing each buffer forward to the first cell. 397 is
exactly the number that drive an SRAM pin directly. Another 624 pad the same
SRAM paths behind a repair buffer or a gate.

Almost every padded register-to-register path and scan hop launches and
captures on two different leaf nets (496 of 499 and 1,506 of 1,525 in run
08). The re-order removes the scan hops. The register-to-register buffers
sit mostly on pipelines whose stages the tree builder put in different leaf
clusters (``u_ub_ctrl.u_scoreboard.slot`` 203, ``u_weight_fifo.queue_entry``
121).

The flow's estimate against the sign-off
----------------------------------------

The sign-off extracts the layout once with the kit's ``rcx_patterns.rules``
and times all three corners from that one file (its ``FF.spef``,
``SS.spef`` and ``TT.spef`` are byte for byte the same). ASAP7 has one set of
rules, so a fast corner with minimum RC does not apply here, and a separate
``set_layer_rc`` for FF would move the flow away from the sign-off. The
router also reads a SPEF into every corner unless ``-corner`` says
otherwise. The gap lies elsewhere. Taken apart on run 08's worst path
(``inst_data[17]`` to ``u_inst_queue.input_data[17]``), each row timed in a
session with FF alone:

==================================================  ==========
view of run 08 at FF                                worst hold
==================================================  ==========
global routes, the platform's RC (the repair's)     +13.6 ps
global routes, priced by the extraction rules       +8.7 ps
sign-off's extraction of the routed layout          +4.9 ps
sign-off (one session a corner, its Liberty)        +4.4 ps
flow's own extraction, constraints read on it       +1.9 ps
flow's final report, constraints of global routing  -2.2 ps
==================================================  ==========

The platform's ``setRC.tcl`` values, correlated on other designs, read hold
about 5 ps better than the extraction rules, and detailed routes took about
4 ps more against global routes. The flow's final report read -2.2 ps,
worse than the sign-off, because its constraints still named the registers
that stood at the mean clock arrival on global routes. Port delays count
from the register nearest that mean, which is found right only once the
wires are known. The shift-mode repair read its constraints before any wire
was estimated, which picks a register about 10 ps ahead of the mean at FF
and pads the ports for it.

Fixes:

* ``flow/parasitics.tcl`` now prices every estimate by the extraction rules
  (``tools/extraction_rules.tcl``, with the router's own command).
* ``flow/shift_hold.tcl`` estimates the wires before it reads the shift
  constraints.
* ``flow/final_timing.tcl`` (``POST_FINAL_REPORT_TCL``) reads the
  constraints again on the extracted wires and reports hold at each corner.

==============================================  ========  ========  =======
worst hold at FF, func                          run 08    fixes at  run 12
                                                          15 ps
==============================================  ========  ========  =======
flow, global routes after the repair            +15.0     +15.0     +12.2
flow, final report as stock                     -2.2      +7.6      +7.5
flow, final report on extracted wires, FF       n/a       +7.8      +7.8
sign-off, func                                  +4.4      +7.0      +8.6
sign-off, shift                                 +4.5      +7.0      +8.6
==============================================  ========  ========  =======

The middle column is the flow with these fixes and the reset branches below,
at the old margin of 15 ps and with the placement order of the chains. The
final report now agrees with the sign-off within 1 ps.

The rest of the gap is not even. On run 12, over the ends within 30 ps of a
miss, the estimate on global routes less the same slack on the sign-off's
extraction has a median of 0.4 ps on scan hops, 1.1 ps on port inputs,
0.8 ps between registers and 1.8 ps on SRAM inputs. It reaches 11 ps on a
few data pins of ``u_slice_7.u_macro_b`` and 19 ps on one register
(``u_csr_regs.status_q[19]``). The repair's default also pads ends that
already meet the margin, and that padding covers most of these tails. With
``-hold_missed_only`` the functional repair took 2,250 to 2,520 buffers
instead of about 4,000, but the sign-off then missed hold at FF by up to
2.1 ps at margins of 5, 8 and 10 ps, and read +2.2 ps at 20 ps, each time on
an SRAM data pin. We kept the default.

The ``csr_aresetn`` release
---------------------------

In shift mode the reset inputs are timed as ordinary inputs against the mean
arrival of ``clk``. The synchronizer of the csr domain is clocked behind the
divider's clock gate, 30 ps after that mean at FF, and its removal time and
the hold uncertainty add 33 ps, so the shift-mode repair padded it::

   [INFO RSZ-0046] Found 4 endpoints with hold violations.
           0 | ... | -75.834 | -297.446 | u_csr_reset_sync.stage_first$_DFF_PN0_/RESETN

It put six buffers on the port's net, ahead of the input buffer that also
feeds the OR gate into the divider's synchronizer. That synchronizer's
recovery is bounded by one ``clk`` period from the pin, so the same six
buffers cost its release 153 ps at SS, and nine of them left 4.5 ps in run
10. ``flow/shift_hold.tcl`` now gives each synchronizer's reset pins a
buffer of their own where the net also feeds other logic, keeps the trunk
from the port out of the repair (``set_dont_touch`` on its nets), and pads
only the ends that miss, to the functional margin.

=====================================================  =========  =========
recovery at SS from ``csr_aresetn`` to ``RESETN`` of   run 08     run 12
=====================================================  =========  =========
``u_clock_divider.u_reset_sync``                       +104.6 ps  +128.9 ps
``u_csr_reset_sync``                                   +135.2 ps  +121.2 ps
=====================================================  =========  =========

These come from the routed database timed at SS with the sign-off's SPEF.
The sign-off's worst recovery was +107.0 ps on the first path in run 08, and
is +114.0 ps in run 12, now from ``rst_n`` to the divider's synchronizer. The
port budgets and their minimum of 0 are unchanged.

The re-order and the margin
---------------------------

With the scan re-order on, every run below met setup and the recovery
checks, and the sign-off's worst hold at FF differed between the modes by
1.6 ps at most:

=====================================  =======  ========  =======  ========
margin (ps), repair of shift mode      hold     hold      setup    hold
                                       func FF  shift FF  SS       buffers
=====================================  =======  ========  =======  ========
15, missed ends only, to 5 ps          +13.1    +11.5     +83.3    4,793
10, every end                          +11.4    +11.4     +73.9    5,230
5, every end                           +11.3    +11.3     +73.0    5,243
5, missed ends only                    +3.0     +3.0      +69.7    4,835
9, missed ends only                    +4.1     +4.1      +80.8    4,779
11, missed ends only                   +4.0     +4.0      +87.0    4,790
12, missed ends only (run 12)          +8.6     +8.6      +85.1    4,778
=====================================  =======  ========  =======  ========

Padding every end in shift mode floors hold near 11 ps whatever the
functional margin, because that session repairs almost the same paths at
FF, and it padded the reset pins to the full margin, which took 40 ps of
recovery slack. Run 12 pads only the ends that miss in shift mode. From 9 to
12 ps the worst end was always a data pin of ``u_slice_7.u_macro_b``, and it
moved by 4 ps between layouts for reasons other than the margin (a layout
built with two more ``set_layer_rc`` lines, for M8 and M9, read +8.4 ps at
9 ps). We keep 12 ps. ``flow/config.mk`` now defaults to
``HOLD_SLACK_MARGIN = 12`` and ``SCAN_REORDER = 1``.

Other causes
------------

* SRAM inputs are now the largest class after the port inputs, and most of
  it sits on a few macros whose clock comes after that of their slice's
  write registers at FF: ``u_slice_6.u_macro_a`` takes 465 buffers at
  27 ps, ``u_slice_7.u_macro_b`` 314 at 19 ps, ``u_slice_5.u_macro_b`` 252 at
  23 ps. The macro clock buffers are aimed at the mean register arrival with
  no lead (``flow/cts_macros_on.tcl``), while the specification allows a lead
  of up to 40 ps on the slice registers. A trial with every macro aimed
  20 ps ahead of the mean, from the tree stage of the margin-9 layout with
  the two extra lines, halved this class (922 buffers, 3,502 in all) and
  read +9.9 ps (func) and +9.0 ps (shift) of hold at FF at a margin of 9 ps,
  setup +74.5 ps at SS, and a ``clk`` skew of 65 ps. That script is not
  changed here.
* The ``west_lane`` input registers take 1,970 buffers and end with a
  median of 31 ps of hold at FF, well above the margin. Their lanes are
  clocked through gated branches after the mean arrival, and the repair's
  default padding overshoots them.
* Pipelines split over two leaf clusters account for most of the 185
  register-to-register buffers.

Results
-------

=====================================  ==================  ==================
figure                                 run 08              run 12
=====================================  ==================  ==================
setup slack, func SS (sign-off)        +82.9 ps            +85.1 ps
hold, func SS / TT / FF (sign-off)     +14.1 / +9.6 /      +21.6 / +19.2 /
                                       +4.4 ps             +8.6 ps
hold, shift SS / TT / FF (sign-off)    +12.7 / +6.0 /      +23.0 / +19.2 /
                                       +4.5 ps             +8.6 ps
``clk`` insertion, skew at SS          320 ps, 60 ps       317 ps, 65 ps
``csr_clk`` insertion, skew at SS      293 ps, 3 ps        302 ps, 12 ps
cells (routed netlist)                 33,904              31,374
hold buffers                           6,187               4,778
utilization                            53.45%              53.04%
global route overflow                  179 tracks on 172   24 tracks on 24
                                       edges               edges
=====================================  ==================  ==================

Run 12 is ``make -o build/synth/mxu_seq.v flow-final FLOW_THREADS=4`` with the
new defaults, and a second build gave the same DEF and netlist byte for
byte. The sign-off passed ``--only slack`` (45 of 45 items) and ``--only
clocks,electrical`` (13 and 13) on it, with a clock skew of 63 ps by its own
count. Insertion, skew, utilization and the cell count in the table are the
project's own checks on the final database. The detailed router left no
violations.

Not checked: the whole sign-off, DRC, LVS, IR drop, the scan shift
simulation and the equivalence of the new netlist, all on run 12. The H-tree
(``CLOCK_TREE=htree``) was not run with these changes, and the extraction
rules also change its estimates. The change of ``flow/parasitics.tcl``
moves the placement, so run 12 is not run 08's placement with a new repair.
