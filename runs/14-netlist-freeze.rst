14: the signed-off base at netlist freeze
==========================================

This is the layout that ``make signoff`` rebuilds from commit 21d631b on:
the H-tree balanced at both corners, the chains ordered on the tree, the
estimates priced by the extraction rules and a hold margin of 16 ps (runs
11 to 13). Built with ``FLOW_THREADS = 8``, it is byte for byte the layout
of run 13's 16 ps column, which was built with 4. The whole sign-off gave
SIGNOFF PASS on it (29 checks, ``--record``), and ``make checks`` passed.
It is the start of the timing ECO (run 15).

Figures
-------

=====================================  ==============  ==============
figure                                 run 08          run 14
=====================================  ==============  ==============
setup, func SS                         +82.9 ps        +48.9 ps
hold, func SS / FF                     +14.1 / +4.4    +25.4 / +8.2
hold, shift SS / FF                    +12.7 / +4.5    +25.3 / +8.3
``clk`` insertion, skew at SS          320.2, 59.6 ps  297.3, 45.5 ps
``csr_clk`` insertion, skew at SS      293.0, 3.3 ps   274.2, 2.9 ps
port register skew (sign-off, SS)      25.1 ps         14.3 ps
cells in the routed netlist            33,904          29,238
hold buffers                           6,187           2,308
utilization                            53.45%          52.93%
SLVT share                             2.21%           1.23%
power (TT, workload)                   124.2 mW        125.6 mW
IR drop, VDD / VSS                     1.68 / 1.71%    1.69 / 1.71%
global route overflow (tracks, edges)  179, 172        38, 36
DRC (three draws), LVS                 0, clean        0, clean
=====================================  ==============  ==============

The port register skew read 14.2 ps here at first. The report of this run
(``build/signoff/full``) and a clean-checkout ``make signoff`` of 41c7e5b
both give 14.345 ps, which rounds to 14.3 ps.

The flow's own final report (``flow/final_timing.tcl`` on the router's
extraction) reads +9.4 ps of hold at FF, 1.2 ps from the sign-off's
+8.2 ps, where run 08's flow and sign-off stood about 10 ps apart. The cell
counts leave out taps, fill and decap. Setup fell by 34 ps with
the H-tree (the stock tree with the same settings read +75.7 ps in run 13),
and the two worst classes are given below. The layout meets 1.11 ns as it
stands (run 15).

Worst paths
-----------

``make worst-paths`` on the whole sign-off run, in ps::

   func setup SS
      48.9  wt_valid -> u_weight_fifo.west_lane[2].u_gate.u_icg_south_1      input port to clock gate enable
      49.9  u_inst_decoder.record_ub_end[1] -> u_inst_queue.level[7]         register u_inst_decoder to u_inst_queue
      52.5  wt_valid -> u_weight_fifo.west_lane[2].u_gate.u_icg_south_0      input port to clock gate enable
      52.6  u_inst_decoder.record_ub_base[0] -> u_inst_queue.stored[0]       register u_inst_decoder to u_inst_queue
      58.5  u_inst_decoder.record_ub_base[0] -> u_inst_queue.stored[4]       register u_inst_decoder to u_inst_queue
   func hold FF
       8.2  wt_data[287] -> u_weight_fifo.west_lane[2].lane_data[31]         input port to u_weight_fifo
       8.3  u_weight_fifo.u_slice_2.write_address[6] -> u_slice_2.u_macro_b  register to macro
       8.6  scan_in[7] -> u_weight_fifo.west_lane[1].lane_data[40]           scan input
       8.8  u_weight_fifo.u_slice_2.write_address[6] -> u_slice_2.u_macro_a  register to macro
       9.0  wt_data[355] -> u_weight_fifo.west_lane[2].lane_data[99]         input port to u_weight_fifo
   shift hold FF
       8.3  u_weight_fifo.u_slice_2.write_address[6] -> u_slice_2.u_macro_b  register to macro
       8.3  wt_data[287] -> u_weight_fifo.west_lane[2].lane_data[31]         input port to u_weight_fifo
       8.7  scan_in[7] -> u_weight_fifo.west_lane[1].lane_data[40]           scan input
       8.8  u_weight_fifo.u_slice_2.write_address[6] -> u_slice_2.u_macro_a  register to macro
       9.2  wt_data[355] -> u_weight_fifo.west_lane[2].lane_data[99]         input port to u_weight_fifo

Shift-mode setup is met by over 4 ns at 100 MHz. What limits each class:

* ``wt_valid`` into a lane clock gate. The port's 55% budget counts from
  the mean register arrival (281 ps at SS), but a gate's clock pin stands a
  cluster above its registers and sees the edge at 190 ps. The path itself
  is a buffer, an AND and two repeaters across the west strip.
* The issue decision, from the decoder's record through the range compares
  against every scoreboard entry to the queue's level and stored counts. It
  must complete in one cycle, because each issue updates the scoreboard
  and tile state that the next decision reads. It is the deepest logic in
  the block (about 25 cells, the last ones SLVT), and it takes the full
  40 ps of the ECO's period cut.
* Hold on the west lanes' inputs. The ports are held against a minimum
  external delay of 0 at the mean arrival (156.3 ps at FF), and the lane
  registers are clocked behind their gates at 191.8 ps, 35 ps later, so each
  ``wt_data`` input carries hold buffers (1,724 buffers on input ports in
  all, by ``make hold-causes``).
* Hold into the SRAMs. Their Liberty asks 50 ps at every corner, and slice
  2's address registers launch on the middle tier's tap while the macro is
  clocked from the north tier's.
* ``scan_in`` into a chain's first flop, held like any input port.

Hold buffers by class (``make hold-causes``, FF): 1,724 on input ports, 439
on SRAM inputs, 69 on scan hops, 66 between registers, 10 on the reset
inputs, 2,308 in all.

Overflow
--------

``make congestion-map`` places the 36 overflowed global-route edges (38
tracks over the adjusted capacity, none over the real capacity): all
horizontal, one to seven in a place, along the north and south edges of the
weight macros and over the outer macro columns, where only M6 crosses a
macro, and three at the west edge of queue bank 1. There is no cluster,
and detailed routing left no violation.

Not checked: DRC windows outside the deck's three draws of 116, and the
macros' timing, power and drop beyond their typical-only views, which make
those figures estimates.
