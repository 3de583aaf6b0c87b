18: the derivative with wide weight macros
==========================================

``mxu_seq_w256`` is the sequencer with its weight FIFO in eight
``fakeram7_256x256`` macros in place of sixteen ``fakeram_256x128``, laid
out as a drop-in for the first stepping (run 14): the same outline, every
pin at the first stepping's place, and the same constraints, SDC and flow
settings but for those below. It was built with ``make w256-flow-final``
(``FLOW_THREADS = 8``) from commit 5b92021, and the whole sign-off gave
SIGNOFF PASS on it (30 checks, ``frozen`` included, ``--record``).
``make checks-mxu_seq_w256`` passed and ``make views-check-mxu_seq_w256``
failed on the two reset pins only, as at the other levels.

The first stepping's synthesized netlist, routed DEF and netlist came out
byte for byte as before after every shared script changed here (md5
51b3fc5c, 6c0e08f7 and 81c1c0e3), and so did the second stepping's DEF
and netlist (defbebbd and b2923b92).

Floorplan and flow
------------------

Two pair columns stand in the north and south tiers, at the first
stepping's tier heights, with the queue macros at the top of the middle
band either side of the centre line and the control below them. Slices 1
and 2, whose row bits partly leave in the middle band, take the east
column. Each weight macro's pin edge stands 20 nm inside an M5 track, as
the queue macros' do. The H-tree script now reads two columns, takes the
band between the macro tiers as its middle tier, and gives each middle
slot a tap in every quarter. The first detailed route on this floorplan
was clean (D4). A trial with the weight macros left on the site grid
(``PIN_EDGE_ON_M5 = 0``) ended with two M4 spacing faults in the 70 nm
slot between the back-to-back macros of the two columns, and had 182
violations after the router's fourth pass against 122.

Four faults were found and mended on the way:

* The placement stage's pin placer placed every pin again after the
  floorplan had copied them from the first stepping's DEF. The ``frozen``
  check found 1,891 pins moved and 1,718 out of order. The floorplan now
  fixes the pins, and the routed PINS section differs from the first
  stepping's only in FIXED against PLACED. The check reads its start with
  this level's macros and cannot read the first stepping's, so its start
  is the first stepping's routed DEF without its sixteen weight macros and
  their 4,272 connections (``make w256-frozen-start``).
* The channels' soft blockages stay in the database after global
  placement, and every later legalization moves displaced cells out of
  them. At the clock tree stage that moved the south slices' write
  registers to the middle band, onto another branch of the tree than their
  macros: sign-off read +0.7 ps of hold at FF into the macros, with 3,202
  hold buffers. The derivative removes them once the slices are released
  (``flow/w256/release_slices.tcl``), which gave +7.6 ps with 1,739. The
  first stepping keeps them, and its slice 5 write registers sit in the
  gap above their tier, which is why its own layout was not harmed.
* Setup repair on the tree took out the buffer of ``ub_wr_ready``, which
  then met an OR gate, and the sign-off's ``electrical`` check failed. The
  global-route hook now buffers such a port again.
* The placer drew six status registers of ``u_csr_regs`` 95 um south to
  the slot registers that they sample. ``csr_clk``'s tree under its divider
  gate took three levels, its cluster came out the latest at 329 ps, and
  the balance aimed every cluster there: 354.2 ps of ``clk`` insertion
  against the limit of 350. The placement hook moves them back to the
  unit's median (6 registers), and the insertion fell to 296.5 ps.

With the pins in place, shift-mode hold on the ``csr_`` inputs read
+5.2 ps at FF with the first stepping's hold margin of 16 ps, 11 ps under
the global-route estimate, so the derivative repairs hold to 19 ps.

Figures
-------

Both columns are whole sign-off runs at 1.15 ns (``build/signoff/full``
and ``build/signoff/full-w256``). TNS is from ``make timing-at-1150`` and
``make w256-timing-at-1150``, and is 0 in every mode and corner of both.
Hold buffers are counted by ``make hold-causes`` at FF.

===========================================  ========================  ========================
figure                                       run 14 (first stepping)   run 18 (``mxu_seq_w256``)
===========================================  ========================  ========================
weight macros                                16 x 256x128, 22,472 um2  8 x 256x256, 22,344 um2
all macros                                   23,033 um2                22,906 um2
cells after synthesis (sign-off ``size``)    19,266                    18,952
registers after synthesis                    7,178                     7,090
cells routed, without taps and fill          29,238                    28,424
scan flops, chains                           7,172, 896 and 897        7,084, 885 and 886
hold buffers                                 2,308                     1,773
die area, utilization                        54,309 um2, 52.93%        54,309 um2, 52.26%
setup ``func`` SS / TT / FF                  +48.9 / +164.9 / +226.1   +56.3 / +227.9 / +267.8
setup ``shift`` SS / TT / FF                 +4,186.9 / +4,366.2 /     +4,217.6 / +4,358.8 /
                                             +4,443.1                  +4,436.6
hold ``func`` SS / TT / FF                   +25.4 / +15.0 / +8.2      +26.1 / +17.4 / +8.0
hold ``shift`` SS / TT / FF                  +25.3 / +15.0 / +8.3      +26.5 / +17.8 / +8.0
``clk`` insertion, skew at SS                297.3, 45.5 ps            296.5, 57.4 ps
``csr_clk`` insertion, skew at SS            274.2, 2.9 ps             279.7, 6.3 ps
port register skew                           14.3 ps                   24.3 ps
wire length                                  618,063 um                567,300 um
global route overflow (tracks, edges)        38, 36                    35, 33
router violations, DRC, LVS                  0, pass, pass             0, pass, pass
IR drop VDD / VSS                            1.69 / 1.71%              1.26 / 1.27%
SLVT share                                   1.23%                     4.02%
power on the workload (TT)                   125.6 mW, 116.7 macros    104.4 mW, 96.6 macros
===========================================  ========================  ========================

Slack is in ps. The IR figures rest on 8 mW for each 256x256 macro and
1.5 mW for each queue macro, and the power figures on the macros' typical
Liberty, so both are estimates. For information, ``make
w256-timing-at-1110`` times the derivative at 1.11 ns with no ECO round:
setup +17.4 ps at SS, +211.5 at TT and +250.8 at FF, TNS 0, against +11.1
ps at SS for the first stepping (run 15).

What the wide macros bought and cost
------------------------------------

* The weight paths. Half as many macro instances and channels leave the
  row path with more time: read to capture +701.7 ps (+676.8 in run 14),
  capture to the east row register +454.7 (+384.8), row register to the
  port +251.2 (+142.6), and the write data into the macros +597.0
  (+449.9), at SS. No hold buffer sits on a weight macro input (275 in
  run 14), because each slice's registers and its two macros share a tap.
* Area and wire. 814 fewer routed cells, 88 fewer flops (four copies of
  the slice control), 8% less wire, 0.67 points less utilization.
* The clock. Two columns leave the spine between two macros, so the outer
  tiers' bar drivers stand in the middle band and the tree is deeper to the
  outer slots. The balance holds insertion at the first stepping's, but
  skew over all sinks rose from 45.5 to 57.4 ps, and the port registers
  spread 24.3 ps around the mean, against 14.3.
* The drop-in. The row bits of slices 1 and 2 that leave in the middle
  band turn there near the east edge. The overflow moved from the outer
  macro columns to the channel mouths of the south tier and the queue
  macros.

Worst paths
-----------

``make w256-worst-paths SIGNOFF_TIMING=build/signoff/full-w256/timing``,
in ps::

   func setup SS
      56.3  u_issue_unit.shift_age[0] -> u_inst_queue.level[4]               register u_issue_unit to u_inst_queue
      59.5  u_issue_unit.shift_age[0] -> u_inst_queue.level[7]               register u_issue_unit to u_inst_queue
      66.1  u_issue_unit.shift_age[0] -> u_inst_queue.level[6]               register u_issue_unit to u_inst_queue
   func hold FF
       8.0  u_array_out.row_band[0].band_row[20] -> row_band[1].band_row[31] scan hop
       9.1  wt_data[110] -> u_weight_fifo.west_lane[0].lane_data[110]       input port to u_weight_fifo
       9.9  wt_data[291] -> u_weight_fifo.west_lane[2].lane_data[35]        input port to u_weight_fifo
   shift hold FF
       8.0  u_array_out.row_band[0].band_row[20] -> row_band[1].band_row[31] scan hop
       8.8  csr_araddr[5] -> u_csr_axil.read_address_q[3]                   input port to u_csr_axil
       9.0  csr_wdata[4] -> u_csr_axil.write_data_q[4]                      input port to u_csr_axil

* Setup: the issue decision, from the shift age through the compares
  against every scoreboard entry to the queue's level, as in run 14. It
  is logic that the weight macros do not touch.
* Hold: a scan hop between two row registers on one leaf, the west lanes'
  inputs held against a minimum external delay of 0 at the mean arrival,
  and the ``csr_`` inputs in shift mode, whose registers stand behind the
  divider's gate.

Hold buffers by class (``make w256-hold-causes``, FF): 1,247 on input
ports (989 of them on ``wt_``), 188 on the queue macros' inputs, none on
the weight macros', 180 between registers, 149 on scan hops, 9 on the
reset inputs, 1,773 in all.

Overflow
--------

``make w256-congestion-map`` places 35 tracks over the adjusted capacity on
33 edges, none over the real capacity: 8 at the west edge of slice 3's B
macro and 4 at the east edge of slice 2's A (the south channel mouths), 7
over and above queue bank 0, and the rest alone. Detailed routing left no
violation.

Not checked: DRC windows outside the deck's draw of 116 of 580, the macros
beyond their typical-only views, and the chip's flat timing.
