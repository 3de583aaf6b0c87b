Josselin-SEQ specification
==========================

``mxu_seq`` is the matrix-unit sequencer of one 128x128 INT8
weight-stationary systolic array, together with the array's weight FIFO.
It takes 128-bit CISC instructions from the host interface, turns them into
unified-buffer (UB) address commands, weight requests and array commands,
and streams weight tiles into the array at one 1,024-bit row per cycle. The
chip has four arrays and one copy of the block for each.

We build it as one flat level in ASAP7, closed at 1.15 ns (870 MHz) for the
first stepping. A timing ECO on the routed database makes the second
stepping, one database signed off at 1.11 ns (900 MHz) and at 1.00 ns
(1 GHz). It holds about 7,200 flops and 18 SRAM macros. The row path from
the weight macros to the east edge crosses the whole outline, so a
partition would add boundary budgets without removing the hard path.

Every port, the instruction format, the opcodes, the registers and the
outcome of requests that meet are fixed in *Josselin-SEQ ports and
registers*. This note gives the behaviour behind them, and the floorplan
and clocking that carry it. Where the two differ, the ports note wins.

Normal operation
----------------

A program is a stream of instructions of five kinds (read-host, read-weights,
matrix-multiply, activate, write-host), whose fields and UB traffic are
given in the sections *Instruction format* and *Decoder errors* of the
ports note. A typical inference loop runs as follows.

* A read-weights of ``n`` tiles enters the weight request queue at issue.
  The request engine sends one ``wt_req`` per tile, 16 KiB apart, each
  only when a tile slot is free to receive it. The weight-memory
  controller answers with 256 beats of 512 bits per tile.
* When a tile is complete in the FIFO and the array's shadow weights hold
  no tile still waiting for its swap, the issue unit starts the tile's
  shift. ``arr_wt_start`` is high in the shift's issue cycle, and rows 0 to
  127 follow on consecutive cycles, ``SHIFT_LATENCY`` (4) cycles later.
* A matrix-multiply with ``reuse`` = 0 (a fresh multiply) swaps the shadow
  weights into use as the array starts it. It issues 128 cycles or more
  after its tile's shift, once the array will be idle as its command
  reaches the port. Its activation rows are read from the UB, one
  ``ub_rd`` command a row.
* An activate writes the array's results back to the UB and holds a
  scoreboard entry until the UB returns ``ub_done``. A matrix-multiply or
  write-host that reads rows of an outstanding write waits for it.

The array computes one row per cycle. A tile shifts in 128 cycles, so a
shift is hidden behind any matrix-multiply of 128 rows or more, and the
next shift starts in the same cycle as the fresh multiply that empties the
shadow weights. The weight stream refills a tile in 256 cycles, so tiles
from the stream keep pace with matrix-multiplies of 256 rows or more. The
testbench measures these as the figures below, against the specification's
goals.

========================  ======================================  ==========
figure                    run                                     goal
========================  ======================================  ==========
``stream_busy_pct``       16 or more 256-row fresh multiplies on  99 or more
                          tiles from the stream
``preload_busy_pct``      back-to-back 128-row fresh multiplies   99 or more
                          on tiles already in the FIFO
``tile_load_cycles``      first to last row of a tile at the      128 or
                          east port, inclusive                    fewer
``shift_latency_cycles``  ``arr_wt_start`` to the tile's first    8 or fewer
                          row                                     (4 by
                                                                  design)
========================  ======================================  ==========

The ``stream_busy_pct`` run ends before the activation read queue fills.
A long run of 256-row fresh multiplies settles at 256/258 of the cycles,
99.2%, by the read rate given in *UB scoreboard and parked reads*.

The preloaded case runs as below, with tile ``t`` shifted at cycle ``S``.
Every 128-row multiply follows the previous one with no idle cycle.

=============  ==========================================================
cycle          event
=============  ==========================================================
S              ``arr_wt_start`` for tile t, shadow age counter 0
S+4 to S+131   rows 0 to 127 of tile t at the east port
S+128          fresh multiply for tile t issues (age counter 128), and the
               shift of tile t+1 issues with it
S+132          the multiply reaches the port, the array swaps tile t into
               use, and row 0 of tile t+1 arrives in the same cycle
S+260          the next fresh multiply reaches the port
=============  ==========================================================

Units and pipeline
------------------

Each unit is one module, and SRAMs, clock gates and synchronizers sit
behind wrappers (``sram_sp_256x128``, ``sram_2p_128x64``, ``clock_gate``,
``reset_sync``).

==================  ==========================================================
module              function
==================  ==========================================================
``inst_queue``      north input register, 128-entry queue in two
                    ``fakeregfile_128x64`` (one per 64-bit half), registered
                    ``inst_ready``, registered output to the decoder
``inst_decoder``    decoded record in two stages (``ub_end`` with a carry),
                    drops ``err_opcode``, ``err_count`` and ``err_range``
``issue_unit``      in-order issue of one instruction a cycle, tile state,
                    array prediction, shift issue, stall cause
``ub_ctrl``         scoreboard, activation read streams, parked reads, write
                    stream engine, ``ub_rd`` and ``ub_wr`` port registers
``weight_fifo``     west input register, request queue and engine, fill and
                    shift control, slot states, ``err_wt_last``
``weight_slice``    eight copies, each with macros A_k and B_k, the slice write
                    register, a local copy of the shift address, the group
                    select and the capture register
``array_out``       east row register, the command delay line and the port
                    queue, ``err_array``
``csr_axil``        AXI4-Lite slave on ``csr_clk``
``csr_regs``        the registers, and on ``clk`` the event holding and the
                    counter sums
``clock_divider``   toggle register and the clock gate that make ``csr_clk``,
                    and ``csr_clk_phase``
==================  ==========================================================

Instruction path
~~~~~~~~~~~~~~~~

``inst_data`` lands in the north input register and is written into both
queue macros in the next cycle. The queue counts entries from the input
register on, so ``inst_ready`` is registered and falls when the last free
entry is taken. A pop does not make room in the same cycle. The read port
feeds a registered output that the decoder takes with valid/ready.

The decoder works in two stages. The first computes ``(count-1) *
stride``, the second adds ``ub_base`` with a carry out of bit 19, so that
``ub_end`` and the range check are registered before the issue unit sees
the instruction. Unknown opcodes, counts of zero and ranges past 0xFFFFF
are dropped here and set their error bit. The last three decoder errors of
the ports note need the tile state and are detected at issue.

Issue unit
~~~~~~~~~~

The issue unit looks at the decoded head instruction and decides from
registered state only, in one cycle, because each issue updates the
scoreboard and tile state that the next decision reads. Its outputs are
registers. It owns:

* ``array_wait``, the array prediction counter (12 bits),
* the shadow state: a loaded flag and an age counter that saturates at 128,
* the active flag, set by the first fresh multiply after a core reset,
* ``tiles_owed`` (16 bits), the tiles requested by issued read-weights less
  the tiles claimed by issued fresh multiplies,
* the registers that drive ``shift_start`` (and ``arr_wt_start``), the
  array command, the read-weights push and the UB stream issue,
* the errors ``err_reuse``, ``err_no_tile`` and ``err_prefetch``, and the
  stall cause.

Weight path
~~~~~~~~~~~

``weight_fifo`` holds four tile slots in 16 ``fakeram_256x128``. Group A
(A0 to A7) holds slots 0 and 2, group B holds slots 1 and 3, and row r of
slot s sits at address ``(s/2)*128 + r`` of group ``s%2``. Macro k of a
group holds row bits ``[128k+127:128k]``. The low beat of a row writes
macros 0 to 3 of the filling group and the high beat macros 4 to 7, so a
row takes two cycles to fill and a tile 256.

The shift of a tile runs through fixed stages, and nothing in it waits.

=====  ================================================================
cycle  stage
=====  ================================================================
S      ``shift_start`` register (``arr_wt_start`` at the port)
S+1    slice-local address and enables for row 0
S+2    macro access, all eight macros of one group at one address
S+3    capture register, next to the macros
S+4    east register, row 0 at ``arr_wt_row``
=====  ================================================================

Row r follows r cycles later, so the shift control reads for 128
consecutive cycles. A following shift can issue at S+128 at the earliest.

Array interface
~~~~~~~~~~~~~~~

An array command issued in cycle I passes a delay line and is offered at
the port in cycle I+4, the same latency as the rows, so commands and rows
reach the array in issue order. The delay line ends in a port queue of five
entries (``SHIFT_LATENCY`` + 1). In normal operation it holds only the
command at the port for its one cycle. The other entries take the commands
that can be in flight when the array first fails to take one: three not
yet due, and the ones issued before ``command_waiting`` reaches the issue
unit.

Issue rules
-----------

At most one instruction issues per cycle, in program order. An instruction
that cannot issue holds the head, and the stall cause names the first
condition in the order listed that stopped it. While ``CONTROL.pause`` is
set, the head instruction neither issues nor is dropped (stall cause 8).
The decoder still drops its errors, and tile shifts go on.

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - instruction
     - issues when
     - stall cause
   * - read-weights
     - the request queue has room. It holds four read-weights besides the
       one whose tiles the request engine is requesting.
     - 6
   * - fresh multiply
     - the shadow is loaded and its age counter reads 127 or more
     - 2
   * -
     - ``array_wait`` is 0 and no command waits at the port
     - 3
   * -
     - its UB range overlaps no valid scoreboard entry, and the activation
       read queue (2 entries) has room
     - 1
   * - reuse multiply
     - ``array_wait`` is 0 and no command waits at the port
     - 3
   * -
     - UB range and read queue as for a fresh multiply
     - 1
   * - activate
     - ``array_wait`` is 0 and no command waits at the port
     - 3
   * -
     - its range overlaps no earlier read stream still being sent and no
       parked read
     - 5
   * -
     - a scoreboard entry is free and the write stream queue (2 entries)
       has room
     - 4
   * - read-host
     - read streams and parked reads as for an activate
     - 5
   * -
     - scoreboard entry and write queue as for an activate
     - 4
   * - write-host
     - the parked-read buffer (2 entries) has room
     - 7

The head is dropped instead, with its error bit, in three cases: a
read-weights that finds the request queue full when nothing in the weight
path can move (``err_prefetch``), a fresh multiply with ``tiles_owed`` at 0
(``err_no_tile``), and a reuse multiply with the active flag clear
(``err_reuse``).

The shift issues independently of the head instruction, when all of these
hold:

* the oldest slot in ring order is full and not shifting (``tile_available``),
* the age counter of the previous shift has reached 127 (``shift_done``),
  so the next shift issues at S+128 at the earliest and its first read
  follows the previous shift's last read,
* the shadow is not loaded, or a fresh multiply issues in the same cycle.

A fresh multiply decrements ``tiles_owed``, clears the shadow flag (unless
the shift issues with it, which loads it again with age 0), and sets the
active flag. A read-weights adds its tile count to ``tiles_owed``.

Array prediction and the 128-cycle rule
---------------------------------------

The array executes its commands in order and a command of N rows keeps it
busy for exactly N cycles from the one in which it starts (see *Neighbor
rules*), and the issue unit predicts this. In the issue cycle I of an
array command of N rows ``array_wait`` holds N-1, and it falls by one a
cycle. An array command is decided in a cycle in which it reads 0, so the
next one issues at I+N at the earliest and reaches the port at I+N+4, the
first cycle in which the array is idle again. Hence each command is taken
in the cycle it reaches the port, and a swap happens ``SHIFT_LATENCY``
cycles after its fresh multiply issues.

The age counter reads 0 in the shift's issue cycle S and counts up to 128.
A fresh multiply is decided when it reads 127 or more, so it issues at
S+128 or later and reaches the port at S+132 or later, after the tile's
last row (S+131). This is why the command delay equals ``SHIFT_LATENCY``:
a command that reached the port in its issue cycle would swap the tile in
while rows 124 to 127 were still on their way.

Because the swap time is exact, the next tile's shift can issue in the same
cycle as the fresh multiply. Its row 0 reaches the array in the cycle of
the swap, and the array's rule that a row arriving in the cycle of a swap
belongs to the next tile keeps the two apart. Without the prediction, a
fresh multiply queued behind a busy array (for example behind an activate
or a long matrix-multiply) would swap late, and the next tile's rows would
overwrite the shadow weights before the swap.

If the array is not ready when a command reaches the port, the command
waits at the port, ``err_array`` is set, and ``command_waiting`` stops the
issue of array commands until the port queue is empty. No command is lost
and the order holds, but the swap times are no longer exact, so a tile in
the shadow weights can be overwritten before its swap. Software must reset
the core after ``err_array``.

Tile slots
----------

Each slot is in one of four states, shown two bits a slot in ``STATUS``.

=============  ==========================================================
state          meaning
=============  ==========================================================
0, free        holds nothing
1, filling     reserved by a sent ``wt_req``, or receiving beats
2, full        all 256 beats written, waiting for its shift
3, shifting    being read by the shift, and free again after its last read
=============  ==========================================================

Slots are used in ring order 0, 1, 2, 3. The request engine takes the
oldest read-weights from the queue and requests its tiles one at a time,
each only when the next slot in ring order is free, and reserves that
slot. So a requested tile always has a slot and the controller does not
stall inside a tile for lack of space. Beats fill the oldest reserved slot
in ring order. The shift always takes the oldest full slot, so tiles are
swapped in in delivery order, which is request order.

Fill and shift meet on the single-port macros when the filling slot shares
the shifting slot's group. The shift wins and keeps its latency. A fill
beat that finds its group being read waits in its slice write register and
holds the fill pipeline, so ``wt_ready`` falls, for up to 128 cycles.

``wt_last`` is checked, not used. The beat counter decides where a tile
ends, and ``wt_last`` on any other beat, or its absence on the 256th, sets
``err_wt_last``.

``err_prefetch`` is raised for a read-weights at the head when the request
queue is full and none of these can happen: a request can be sent (the next
slot is free), a slot is reserved or filling, a shift is reading, or a
shift can start (a full slot and an empty shadow). In that state nothing
will ever free a queue entry, because the multiply that would empty the
shadow is behind the read-weights. The read-weights is dropped and its
tiles are never requested.

UB scoreboard and parked reads
------------------------------

The scoreboard has ``SCOREBOARD_ENTRIES`` entries of {valid, sent, tag,
low, high}. The tag is the entry index. An activate or read-host allocates
the lowest entry free at the start of the cycle. The entry's ``sent`` bit
is set when the stream's last ``ub_wr`` command is accepted, and
``ub_done`` with its tag frees it at the end of that cycle, so a check in
the same cycle still sees it. A ``ub_done`` whose tag names no valid entry
with ``sent`` set raises ``err_tag`` and is ignored.

The checks run on range bounds (``ub_base`` to ``ub_end``), whatever the
stride, because the decoder gives both ends before issue.

* A matrix-multiply waits at issue until its range overlaps no valid
  entry. Its read stream then enters the activation read queue.
* A write-host always goes to the parked-read buffer at issue, in order.
  The oldest parked read starts its stream once its range overlaps no
  valid entry. Later entries wait behind it, so host reads stay in program
  order. A write-host thus holds up the instructions behind it only when
  the buffer is full.
* An activate or read-host waits until its range overlaps no earlier read
  stream that is still being sent and no parked read, whether started or
  not. The wait ends when that stream's last command is accepted.

The write stream engine sends one stream at a time from a queue of two, at
one row a cycle while ``ub_wr_ready`` is high. Activation reads go ahead of
host reads on ``ub_rd``, row by row, as the ports note gives. Each read
engine sends one row a cycle while ``ub_rd_ready`` is high, with two idle
cycles between its streams, so a long run of back-to-back multiplies of N
rows keeps the array busy N/(N+2) of the time (99.2% at 256 rows).

The rules are enough on their own because a later write cannot overlap
an earlier parked read, so a parked read only waits for writes that are
older than it, and each of those returns ``ub_done``.

Errors
------

Each error is sticky in ``ERROR`` and can raise ``csr_irq``. The block
goes on after each of them.

================  ===================================  ==================
bit               the block                            detected in
================  ===================================  ==================
``err_opcode``    drops the instruction                decoder
``err_count``     drops the instruction                decoder
``err_range``     drops the instruction                decoder
``err_reuse``     drops the reuse multiply             issue unit
``err_no_tile``   drops the fresh multiply             issue unit
``err_wt_last``   goes on counting beats               weight FIFO
``err_prefetch``  drops the read-weights               issue unit
``err_tag``       ignores the ``ub_done``              UB controller
``err_array``     keeps the command at the port, in    array interface
                  order, and the issue of array
                  commands waits, and a core reset
                  is needed
================  ===================================  ==================

``err_no_tile`` replaces a hang. A fresh multiply with no tile owed would
wait for a shift that cannot come, since a read-weights behind it cannot
issue. With ``tiles_owed`` above 0 a tile is always on its way: in the
request queue, requested, in a slot or in the shadow weights.

CSR events
~~~~~~~~~~

The registers live on ``csr_clk``, which samples core signals only at every
second ``clk`` edge. A core event lasts one ``clk`` cycle, so ``csr_regs``
holds each error pulse on ``clk`` until the next ``csr_clk`` edge has
sampled it, and adds the counter increments (issued, busy, stalled, tiles)
of both ``clk`` cycles of each ``csr_clk`` period, using the divider phase.
A counter can thus rise by 2 at one ``csr_clk`` edge. The holding
registers belong to the CSR domain, so a core reset does not lose an event
that came before it.

Resets
------

Each reset asserts asynchronously and is released through its own
``reset_sync`` at the second rising edge of its clock after the pin rises.
Every valid and ready output of a domain is ANDed with its synchronizer
output, so it falls the moment the pin falls, and no port accepts a
transfer while the logic behind it is in reset. The first transfer can
happen at the first rising edge after the release.

``rst_n`` alone
  The queue, decoder, issue state, scoreboard, UB streams, parked reads,
  weight FIFO, request queue and array interface return to reset. A
  command waiting in the port queue is lost. The array's command logic,
  this array's UB port and its weight-memory channel are reset with
  ``rst_n`` too, so nothing survives on either side of those links, and
  no stale ``ub_done`` or beat arrives afterwards. ``csr_clk`` keeps
  running, the registers keep their values, and a pause that is set stays
  set.

``csr_aresetn`` alone
  The AXI4-Lite slave drops any transfer in progress, and the registers
  return to their reset values (no pause, no error, no enable, counters 0).
  Core events and counter increments during the reset are lost. The core
  keeps running.

both (power-up)
  All of the above. The divider's toggle register is reset only while both
  resets are asserted, through its own synchronizer, so ``csr_clk`` starts
  after power-up and keeps running through a reset of either domain alone.

In ``shift`` mode ``scan_mode`` holds every synchronizer output inactive.

Neighbor rules
--------------

The block relies on these, and the testbench's neighbor models keep them.

* The array executes commands in order and never takes one ahead. An idle
  array holds ``arr_cmd_ready`` high and starts an offered command in that
  cycle. A command of N rows keeps it busy for exactly N cycles, with
  ``arr_cmd_ready`` low in all but the first, and it holds the signal low
  for no other reason than reset.
* The array loads arriving rows into its shadow weights in order. An op-1
  command swaps the shadow weights into use in the cycle it starts, and a
  row that arrives in that cycle belongs to the next tile.
* The UB executes writes in acceptance order and serves an accepted read
  before any write that it accepts later. It returns ``ub_done`` once per
  write stream, after the stream's last row, late and in any order across
  streams.
* The weight-memory controller delivers tiles in request order, 256 beats
  each, with ``wt_last`` on the last.
* All three are reset with ``rst_n``.

Floorplan
---------

The outline is a 3:2 rectangle with the long edges east and west, at 52%
utilization counted on the routed design as standard cells (taps, clock
tree and hold buffers included, fill and decap excluded) plus macros over
the core area.

Core area
~~~~~~~~~

We count flops unit by unit.

=====================  ======  ==========================================
unit                   flops   main contents
=====================  ======  ==========================================
``inst_queue``         290     input and output registers (2 x 129),
                               pointers and level
``inst_decoder``       230     two stages of the decoded record (114 bits)
``issue_unit``         180     counters, tile state, command (31), push
                               (45) and stream issue registers
``ub_ctrl``            1,150   16 entries x 42 bits, two read streams, two
                               parked reads, two write streams, ports
``weight_fifo``        770     west input register (514), request queue
                               (4 x 44), fill and shift control
``weight_slice`` x 8   2,220   write register (138), local address (11)
                               and capture register (128) per slice
``array_out``          1,220   east row register (1,025), delay line,
                               port queue (5 x 30), port register
CSR and divider        290     AXI4-Lite (90), counters (128), error and
                               enables (18), holding and sums, status
total                  6,350
=====================  ======  ==========================================

With the scan flop (SDFHx1, 1.35 x 0.27 um, 0.36 um2) the flops take about
2,300 um2. We take the logic, clock gates and port buffers at 60% of that,
about 1,400 um2, so placement sees about 3,700 um2. The tree, the hold
buffers (about 80 ps into each macro input at FF) and the taps add about
35%, which gives 5,000 um2 of cells on the routed design. These are
estimates until the first synthesis (see *First cell counts*).

The macros take 16 x 16.72 x 84.0 um plus 2 x 8.36 x 33.6 um, that is
23,034 um2. At 52% the core is then (23,034 + 5,000) / 0.52 = 53,900 um2,
about 190 um wide and 284 um tall. The outline is fixed at RTL freeze from
the first full pass's measured area.

Placement
~~~~~~~~~

::

   north: inst_, csr_, rst_n, scan_ (12 um strip)
   +----+-------------+-------------+-------------+--------+
   |    |  A0 | | B0  |  A1 | | B1  |  A2 | | B2  |        |
   | W  +-------------+-------------+-------------+ east   |
   | e  |  A3 | | B3  |   control,  |  A4 | | B4  | row    |
   | s  |             |  IQ macros  |             | regs   |
   | t  +-------------+-------------+-------------+        |
   |    |  A5 | | B5  |  A6 | | B6  |  A7 | | B7  |        |
   +----+-------------+-------------+-------------+--------+
   south: ub_ (12 um strip)

* The weight macros stand upright in three tiers of 84 um. In each slice
  A_k is mirrored so that its pin edge faces B_k's across a channel of
  14 um, the narrowest in which the kit's tap insertion places taps. The
  channel holds the slice write register, the local address copy, the group
  select and the capture register. A slice column is then 2 x 16.72 + 14 =
  47.4 um wide.
* Neighbouring slices stand back to back with a 2 um gap that is a hard
  placement blockage, so that no row narrower than 14 um is left beside a
  macro. Three slice columns take 142.3 + 4 = 146.3 um of the 190.
* The remaining 43.7 um form a west strip of 16 um (the weight-stream input
  register and the write fan-out) and an east strip of 27.7 um (the east
  row register, the command port and their buffers, each slice's bits in
  its own tier's band).
* The three tiers take 252 um of the 284. The two gaps between tiers are
  4 um wide, blocked for placement and left to routing, and the north and
  south strips are 12 um each for the port registers of those edges.
* The centre slot (47.4 x 84 um) holds the two queue macros (562 um2), the
  decoder, the issue unit, the UB controller and the CSRs, about 1,700 um2
  of cells, so the read-address fan-out to the eight slices is short.
* Macros are placed by a script that finds them by name, on the
  manufacturing grid, overlapping nothing. Soft blockages keep unrelated
  logic out of the slice channels.

As built, the core is 187.38 x 281.07 um inside a die of 190.30 x
285.39 um. The three tiers stand at y = 12.2, 100.8 and 189.3 um, 4.5 um
apart, with north and south strips of 10 um. Slice columns start 19 um from
the core's west edge, each pair 47.4 um wide with its 14 um channel, and
neighbouring pairs stand back to back at the M4 spacing (0.07 um) in place
of the planned 2 um, since each macro blocks M4 to its edges. That leaves an
east strip of 25.9 um. The queue macros stand in the middle tier's centre
slot at x = 68.0 and 107.1 um, on the M5 track grid. Utilization is 52.93% on the routed design of run
14.

.. figure:: layout.png
   :width: 60%

   The routed base layout of run 14 (netlist freeze, commit 21d631b), drawn
   from its DEF with ``make doc-pictures``.

Pins
~~~~

=====  ===================================================  =====  ======
edge   ports                                                pins   length
=====  ===================================================  =====  ======
west   ``wt_`` (512 data, valid, ready, last), ``wt_req_``  550    284 um
       (valid, ready, 32 address), ``clk`` in the middle
north  ``inst_`` (130), ``csr_`` (108 AXI4-Lite and         258    190 um
       ``csr_irq``, ``csr_aresetn``), ``csr_clk_phase``,
       ``rst_n``, ``scan_`` (18)
south  ``ub_rd_`` (24), ``ub_wr_`` (29), ``ub_done_`` (7)   60     190 um
east   ``arr_wt_row`` (1,024), ``arr_wt_valid``,            1,058  284 um
       ``arr_wt_start``, ``arr_cmd_`` (32)
=====  ===================================================  =====  ======

The east pins of row bits ``[128k+127:128k]`` lie in the band of the tier
that holds slice k. An outer tier's band of 84 um takes 384 row pins, on
M4 and M6 at 0.048 and 0.064 um pitch, which is one track in three on M6.

Row routing
~~~~~~~~~~~

Rows run east over the macros on M6, the only horizontal signal layer above
the macros' M1 to M4 blockage, with repeaters only in the channels. A tier
band of 84 um has 84 / 0.064 = 1,312 M6 tracks. The M6 power straps take
about 15%, which leaves about 1,100 for signals. The busiest cross-section
of an outer tier lies between its second and third slice: the rows of the
first two slices (256) and the write data of the third (128), 384 wires
with about 30 control wires, some 38% of the free tracks. In the middle
tier the rows of slice 3 and the write data of slice 4 cross the control
slot, about 290 wires. M5 and M7 carry the vertical fan-out.

Clocks and timing
-----------------

Clocks
~~~~~~

* ``clk`` enters at the middle of the west edge, the edge point nearest the
  tree's centre that no wide bus crowds. A trunk runs to the centre, then
  an H-tree on M6 and M7 with double width and double spacing. Every tap is
  four buffers from the pin: the trunk driver at the pin, a spine driver
  for each tier at the centre, a driver for each half of the tier's bar,
  and the tap (``BUFx24`` and ``BUFx16f``). These buffers are fixed at
  their points, so the north and south tiers are mirror images.
* There are 24 taps: one in the channel of each of the eight outer slots,
  one in each quarter of the centre slot, one for each tier band in the
  west and east strips and one for each slice column in the north and south
  strips. A sink takes the tap of its region. A clock gate whose registers
  lie in several regions is split into one copy for each region (39
  copies), and a gate with more than 24 registers takes ``ICGx4``.
  Ungated registers hang on ``BUFx12f`` buffers behind the tap, in bands of
  at most 140, and each macro on a ``BUFx12f`` of its own. The tree builder
  makes only the clusters below these roots. Clock cells are LVT.
* Each cluster root has a chain of ``BUFx2`` in front of it, chosen from
  the cluster's mean arrival at SS and at FF together, so that the clusters
  stay level at both corners. A delay buffer keeps about half its SS delay
  at FF, and wire keeps 0.7 to 0.9 of it, so chains chosen at SS alone
  leave the clusters spread at FF (runs 09 and 11).
* The macro clusters are aimed 15 ps ahead of the registers, which eases
  the 50 ps of hold at the macro inputs and stays inside the skew limit.
* ``csr_clk`` is ``clk`` through a ``clock_gate`` that passes every second
  rising edge, declared with ``-edges {1 2 5}`` on the gate's output. It is
  high for 575 ps of its 2,300 ps period, its edges are ``clk``'s, and the
  two trees balance together. ``csr_clk_phase`` is registered on ``clk``
  and timed by ``clk`` at 50% of its period.

===============================  ======  ======  ===================
item                             target  limit   run 14, SS
===============================  ======  ======  ===================
``clk`` insertion at SS          300 ps  350 ps  297.3 ps
``csr_clk`` insertion at SS      350 ps  420 ps  274.2 ps
skew over all sinks (flops and   60 ps   80 ps   45.5 ps (``clk``),
macro clock pins)                                2.9 ps (``csr_clk``)
===============================  ======  ======  ===================

The insertion limit exists because the array and UB neighbors share the
chip's clock tree and their links carry no skew budget. The farthest macro
clock pins lie about 210 um (Manhattan) from the centre of the outline, and
the trunk from the west pin adds about 80 um.

.. figure:: clock_tree.png
   :width: 60%

   The clock nets and macros of the routed base layout of run 14 (commit
   21d631b), drawn with ``make doc-pictures``.

Timing budgets
~~~~~~~~~~~~~~

At SS with OCV, 1.15 ns, the setup uncertainty is 34.5 ps (3%). The macros
have one Liberty view, so every corner times them with a 10% derate.

========================================  ================================
path                                      budget
========================================  ================================
weight macro to capture register          240 ps access with derate, about
                                          100 ps of select, wire and setup,
                                          35 ps uncertainty, 775 ps left
capture register to east register (up to  about 350 ps with repeaters in
170 um)                                   the channels
east register to port                     690 ps after the 40% budget
west port to input register               518 ps after the 55% budget
north ``inst_`` to input register         575 ps after the 50% budget
south ``ub_`` port registers              633 ps after the 45% budget
issue decision                            one cycle, about 650 ps: range
                                          compares against every entry,
                                          tile and array state, scoreboard
                                          and tile state update
========================================  ================================

The issue decision is the deepest logic in the block. At 16 entries it is
32 comparisons of 20 bits, an OR over the entries, the per-opcode
conditions and the update enables. ``SCOREBOARD_ENTRIES`` is the knob that
trades its depth against how many writes can be outstanding.

The first stepping keeps SLVT well under the 28% cap, so that an ECO has
Vt to swap. An ECO may touch 2% of the routed design's instances. At
1.00 ns the issue decision misses by 101 ps, and swapping 374 of its cells
to SLVT in place closes it with 10 ps to spare. That is the second
stepping, which meets 1.11 ns with about 60 ps to spare.

Hold margin
~~~~~~~~~~~

We keep at least 6 ps of hold slack at FF in every mode, on top of the
10 ps hold uncertainty. A block's hold reads 4 to 6 ps worse in the chip's
flat timing than alone, and the array and UB neighbors share the chip's
tree with no skew budget. The flow prices its wire estimates by the same
extraction rules that the sign-off extracts with, and repairs hold on
global routes at both corners and in both modes to a margin of 16 ps above
the 50 ps that the SRAM macros ask. The margin covers the estimate's error
on long input nets and on a few nets into the macros' data pins, up to
about 11 ps. The sign-off of run 14 reads 8.2 ps at FF in ``func`` and
8.3 ps in ``shift``.

Sizing parameter
----------------

``SCOREBOARD_ENTRIES`` sets the scoreboard depth, 16 planned and 8 to 32
allowed. Each entry allows one more outstanding write stream before a
dependent read stalls, and costs 42 flops and two 20-bit comparisons on the
issue path. The tag port is 5 bits wide for every value. The choice is made
after trial synthesis from the issue decision's slack and the area.

First cell counts
-----------------

The first synthesis, at 16 entries, gave 17,571 cells. The plan had put the
block at about 50,000 cells, so we synthesized the allowed range and kept
the value that comes nearest.

=======================  ======  ======  ======  ======
``SCOREBOARD_ENTRIES``   8       16      24      32
=======================  ======  ======  ======  ======
cells after synthesis    16,596  17,571  18,379  19,284
=======================  ======  ======  ======  ======

Each entry costs about 110 cells. We set 32, the top of the range. The
block is then 19,284 cells and 7,178 registers after synthesis, and 26,418
placed instances with scan, taps and repair buffers. It stays about 2.6
times smaller than planned. The flops match the count above within 15%, so
the difference lies in the logic: the plan allowed about seven cells a
flop, and these units need fewer than three. The planned size is corrected to about
20,000 cells after synthesis. Neither padding nor cut function would serve
the design, and the sign-off ceiling of 100,000 cells is unaffected.

The flop count came out at 7,178 against 6,350 estimated above, mainly from
the 32 scoreboard entries (1,344 flops against 672 at 16). The cell area at
placement is 4,130 um2, close to the estimate of 3,700 um2. At 32 entries the
issue decision met timing at placement with the rest of the block (worst
setup slack at SS +63.9 ps, run 02 of the runs table, on a port path).

Protocol models
---------------

Two Murphi models check the tile-slot protocol and the UB scoreboard. The
messages model lets the block and its three neighbors exchange messages in
any interleaving. The pipeline model steps the issue unit, ``ub_ctrl``, the
weight FIFO and ``array_out`` once per ``clk`` cycle with every table they
keep. ``make model`` generates each verifier with rumur (Debian package
``rumur``), compiles it with ``-O2 -mcx16``, runs it on four threads under a
five-minute limit, and fails on an error, a deadlock, a liveness violation
or a time-out. It runs outside CI.

Both models choose every instruction from all opcodes and a few shapes, so
they cover every program of their length. Idle fields (empty slots, invalid
entries, finished streams) are undefined, so that states that differ only
in dead data merge. A program has ended when every instruction is issued or
dropped, every stream sent, every entry freed and the array idle. The model
then resets and starts the next program, so an end state has a successor,
and rumur's deadlock check (``stuttering`` mode) reports exactly the states
that no rule changes, which are the hangs.

The models check:

* ownership: a UB row is never read while an earlier write to it awaits its
  ``ub_done``, a slot is never filled while it is full or shifting, a fill
  write and a shift read never meet at one macro group (pipeline), and the
  shadow weights never take a row of the next tile before the swap of the
  previous one,
* data: every swap takes in a complete tile, the next in delivery order, no
  reuse multiply reaches an array with no active tile, and every UB read
  returns the value of the last earlier write in program order (messages),
* order: a UB row is never written before an earlier read of it has been
  accepted, weight rows reach the array in order, and no command reaches a
  busy array,
* errors: ``err_array`` is raised only when the array breaks its rule
  (pipeline), and a message that its receiver does not expect in its state
  is an error (messages),
* deadlock: no reachable state is a hang. The messages model also checks
  with rumur's ``liveness`` that a program can end from every state.

Messages model
~~~~~~~~~~~~~~

The messages are the UB write command, ``ub_done``, the UB read, the weight
request, the fill beat, the weight row and the array command (op 1 is the
swap). Each handshake port is one register. The UB serves a read as it
accepts it and executes writes late, the most adversarial order its rule
allows, and returns ``ub_done`` in any order once a stream's last write is
executed. The weight-memory controller takes requests and sends beats at
any pace. The east port is one ordered channel of rows and commands,
because both reach it exactly ``SHIFT_LATENCY`` cycles after issue and
commands issue only when the array will be idle. The pipeline model checks
that this holds.

==============================  =============================================
size                            value
==============================  =============================================
program                         4 instructions of 6 opcodes, read-weights
                                of 1 or 2 tiles
tile                            2 rows, 2 beats
slots, shadow, request queue    2, 1, 1 entry
scoreboard, parked reads        2, 2 entries, with 1 activation read and 1
                                write stream queued
east channel                    5 rows and commands
UB                              2 rows, ranges {0,1} and {1}
==============================  =============================================

Pipeline model
~~~~~~~~~~~~~~

The model holds the scoreboard, the slot table, the shadow state with its
age counter, ``array_wait``, ``tiles_owed``, the parked-read buffer, the row
pipeline (stages S+1 to S+4), the command delay line, the port register and
the five-entry port queue. Every decision reads the state at the start of
the cycle, as the registered issue does. The array keeps its rule cycle by
cycle and loads its shadow weights row by row. The inputs are:

* an instruction at the decoder in any cycle after the last one left it,
  which also stands for an empty queue or a pause,
* the first beat of each tile after any wait, then one beat a cycle unless
  the fill holds it,
* ``ub_done`` for any entry whose stream is sent, in any later cycle,
* at most one cycle in which an idle array holds ``arr_cmd_ready`` low,
  which must raise ``err_array``.

The model has only the stalls and bypasses stated in *Issue rules* and
*Tile slots*. Both model slots lie in one macro group, so that every shift
meets a fill, as slots 0 and 2 do in the block.

==============================  =============================================
size                            value
==============================  =============================================
program                         4 instructions of 5 opcodes (no
                                read-host), read-weights of 1 or 3 tiles
tile                            3 rows (128 in the block), one beat a row,
                                fresh multiply at age 2 or more (127)
``SHIFT_LATENCY``               4
array command                   1 or 4 rows
slots, shadow, request queue    2 (in one macro group), 1, 1 entry
scoreboard, parked reads        2, 2 entries, with 1 activation read and 1
                                write stream queued
UB                              3 rows, ranges {0,1}, {1,2} and {2}
==============================  =============================================

``make model`` checks the pipeline model for deadlock but not for
liveness. Every counter in it saturates and every stream ends, so a hang
settles in a state that no cycle changes, and the deadlock check reports
it. One run with the liveness property added passed in 264 s on four
threads, too close to the limit to keep.

Left out
~~~~~~~~

* Reset: neither model resets in mid-program. The bench runs
  ``reset_core``, ``reset_csr`` and ``reset_both`` cover the resets.
* Neighbor stalls in the pipeline model: ``ub_rd_ready``, ``ub_wr_ready``
  and ``wt_req_ready`` are always high, and the weight source pauses only
  before a tile. The messages model covers any neighbor timing.
* Read-host in the pipeline model. It allocates and checks as an activate
  does, without the array command.
* The decoder errors, ``err_tag`` and ``err_wt_last`` (the neighbors keep
  their rules), the stall causes, the CSR side, and strides (the ranges are
  bounds).
* Two cycles that only delay the block: a read-weights waits a cycle after
  the previous push, and ``err_prefetch`` needs its condition in two cycles
  running.
* Sizes: four slots, a request queue that holds four read-weights besides
  the one whose tiles the request engine is requesting, up to 32 entries,
  read and write queues of two, and 128-row tiles. The rules use these
  sizes only as bounds and in the ring order, which two slots exercise,
  but a fault that needs three outstanding writes or three slots in flight
  is not seen.
* The depth of the port queue. The models never hold more than two waiting
  commands, so the five entries rest on the timing in *Array interface*.

Results
~~~~~~~

Run of ``make model`` on this machine with rumur 2025.02.02, four threads
each.

==========  ===========  ============  ======  ========
model       states       rules fired   time    result
==========  ===========  ============  ======  ========
messages    5,951,729    25,309,132    75 s    no error
pipeline    7,875,767    26,821,159    41 s    no error
==========  ===========  ============  ======  ========

Generating and compiling the two verifiers adds about 11 s. In the
messages model most of the time goes into the liveness check.

Counterexamples
~~~~~~~~~~~~~~~

Each check was seen to fail on a variant of a model with one rule taken out
or changed. The variants are not kept. They ran on one thread, so each
counterexample is a shortest one, and its program is a case for the bench
to replay at full size (last column). In the programs, RW n is a
read-weights of n tiles, MF and MR are fresh and reuse multiplies, ACT is
activate, RH and WH are read-host and write-host, and ``long`` marks a
command longer than a tile. In the messages model a and b are UB rows {0,1}
and {1}. In the pipeline model a, b and c are rows {0,1}, {1,2} and {2}.

.. list-table::
   :header-rows: 1
   :widths: 8 24 22 18 28

   * - model
     - rule taken out or changed
     - failing check
     - program
     - bench replay
   * - messages
     - fresh multiply sent before its tile's last row
     - swap of an incomplete tile
     - RW 1, MF a
     - ``review``: read-weights of one tile from a fast source, then a
       128-row fresh multiply, op 1 at the port at S+132 exactly. In
       every run the array model fails a swap before S+132 or with a
       shadow row missing
   * - pipeline
     - fresh multiply at age 126
     - swap of an incomplete tile
     - RW 1, MF a
     - as above
   * - messages
     - activate sent while the array is busy
     - command to a busy array
     - ACT b, ACT a
     - ``review``: activates of 256 rows and of 1 row on the same rows,
       the second taken exactly 256 cycles after the first, with
       ``ERROR`` unchanged
   * - pipeline
     - array command at ``array_wait`` 1
     - ``err_array`` while the array keeps its rule
     - ACT long a, ACT a
     - as above
   * - pipeline
     - ``err_array`` not raised
     - row of the next tile before the swap, with no error
     - RW 3, MF a (late)
     - ``errors``: three tiles loaded, ``arr_cmd_ready`` low in the cycle
       in which a fresh multiply reaches the port beside the next shift,
       ``err_array`` read before the next command arrives, the command
       taken at S+5 and every command in order, then a core reset and two
       fresh multiplies checked again
   * - messages
     - shift while the shadow is loaded
     - second tile in the shadow weights
     - RW 2
     - ``review``: read-weights of three tiles and no multiply, exactly one
       ``arr_wt_start`` and two full slots in ``STATUS``. In every run the
       array model fails row 0 of a tile that arrives while another one
       waits in the shadow weights with no swap
   * - pipeline
     - shift while the shadow is loaded
     - row of the next tile before the swap
     - RW 3
     - as above
   * - pipeline
     - fill not held while its group shifts
     - fill write and shift read on one group
     - RW 3
     - ``review``: read-weights of four tiles, an activate of 800 to 803
       rows and four fresh multiplies, so that the shift of slot s+1 reads
       the group that slot s+3 fills, in four beat phases, with
       ``wt_ready`` low for 100 to 128 cycles and every row's data
       checked. Every run fails ``wt_ready`` low for more than 128 cycles
   * - messages
     - request sent with no free slot
     - request with no slot free
     - RW 1, RW 2
     - every run: a ``wt_req`` beyond the first four needs a slot freed by
       a shift with S+129 no later than its cycle. ``prefetch`` requests
       282 tiles from a weight source with gaps and a slow
       ``wt_req_ready``
   * - pipeline
     - request sent to a slot that is not free
     - shift of a slot that is not full
     - RW 1, RW 3
     - as above
   * - pipeline
     - shift pointer not advanced
     - deadlock
     - RW 1, RW 1, MF a, MF a
     - every case run checks each swapped tile against request order
       (``workload`` swaps 20). Every run fails when no port moves for
       3,000 cycles while work is still expected
   * - messages
     - no ``tiles_owed`` check
     - deadlock
     - MF a
     - ``csr``: a fresh multiply with no tile requested since the
       reset, ``err_no_tile`` read 40 cycles later. ``errors``: the same
       behind host traffic, and the read-host after it issues
   * - pipeline
     - no ``tiles_owed`` check
     - deadlock
     - MF a
     - as above
   * - messages
     - no ``err_prefetch``
     - deadlock
     - RW 2, RW 2, RW 1
     - ``errors``: read-weights of five tiles and six of one tile with no
       multiply, ``err_prefetch`` and the write-host behind them issues.
       The hang check of every run fails otherwise
   * - pipeline
     - no ``err_prefetch``
     - deadlock
     - RW 1, RW 3, RW 1
     - as above
   * - messages
     - multiply without the scoreboard check
     - read while an earlier write awaits its done
     - RH a, RW 1, MF a
     - ``hazards``: one tile in the shadow weights, a read-host and then a
       fresh multiply on the same 16 rows with ``ub_done`` 300 cycles
       late, stall cause 1 while it waits. The UB model fails a read of a
       row awaiting ``ub_done``
   * - messages
     - as above, with the ownership check off
     - read returns stale data
     - RH a, RW 1, MF a
     - as above. The UB has completed a row's last write when it returns
       its ``ub_done``, so the UB model's check stands for the data
       compare
   * - pipeline
     - multiply without the scoreboard check
     - read while an earlier write awaits its done
     - RW 1, ACT a, MF a
     - ``hazards``: as above behind an activate
   * - messages
     - parked read started before its writes are done
     - read while an earlier write awaits its done
     - RH a, WH a
     - ``errors``: a write-host right behind a 64-row read-host whose
       ``ub_done`` comes 300 cycles late, and one right behind two
       read-hosts. The UB model fails the read
   * - pipeline
     - parked read started before its writes are done
     - read while an earlier write awaits its done
     - ACT a, WH a
     - ``hazards``: write-hosts that share the first or last row of an
       activate, with ``ub_done`` 60 to 80 cycles late, each read taken
       after it. Also ``errors``, ``csr`` and ``workload``
   * - messages
     - write without the parked-read check
     - write before an earlier parked read
     - WH a, RH a
     - ``hazards``: a write-host with ``ub_rd_ready`` low for 200 cycles,
       then a read-host on the same rows, stall cause 5, and its first
       ``ub_wr`` after the write-host's last ``ub_rd``
   * - pipeline
     - write without the read-stream check
     - write before an earlier parked read
     - WH a, ACT b
     - ``hazards``: activates that share one row with a parked write-host
       or a slow one, and one behind a multiply held at the port, stall
       cause 5, each ``ub_wr`` after that stream's last ``ub_rd``
   * - messages
     - UB returns ``ub_done`` after the first row
     - unexpected ``ub_done``
     - RH a
     - ``errors``: a ``ub_done`` in mid-stream for a 64-row read-host,
       ``err_tag`` set, the entry still held, and the write-host behind
       it read only after the real ``ub_done``. ``hazards``, ``random1``
       and ``random2`` return some ``ub_done`` in the cycle after the
       stream's last ``ub_wr``, with no ``err_tag``

Three variants passed or sized the models. Without the shift's own
spacing check the pipeline model reached the same 7,875,767 states. With a
port queue of two entries it passed, and with one entry it overflowed on
RW 1, ACT a, MF c and the array's one late cycle. With four places in its
east channel the messages model overflowed on RW 2, RW 1, MF a.

What the models decided
~~~~~~~~~~~~~~~~~~~~~~~

* The UB may return ``ub_done`` no earlier than the cycle after it accepts
  the stream's last ``ub_wr``. The scoreboard sets ``sent`` from a
  registered copy of that acceptance and takes ``ub_done`` through a
  register, so a ``ub_done`` in the same cycle would find ``sent`` clear,
  raise ``err_tag`` and hold the entry for good.
* The age counter and the array prediction are compared in the cycle
  before the issue, so the thresholds are 127 and 0 with ``array_wait``
  loaded with N-1. The pipeline model fails with either one cycle early.
* A shift can issue at age 127 at the earliest, as in the RTL, so its
  ``shift_start`` falls in the last read cycle of the previous shift, while
  ``shift_busy`` is still high. The check adds nothing to the shadow rule,
  because the shadow empties only through a fresh multiply at age 127, and
  the model without it reached the same states. We keep it because it is
  cheap and keeps the macros safe if the shadow state is wrong.
* Fill and shift meet in the cycle in which the slice holds the read
  enables of a row (S+1+r), and a slot is free after the edge that reads
  its last row (the end of S+128). The model uses these cycles, so a
  request can follow a shift as early as in the RTL.
* After ``err_array`` the swap times are no longer exact, and the pipeline
  model shows the shadow weights being overwritten. We keep the order,
  lose no command and require a core reset, rather than add logic that
  re-synchronizes the prediction.
* A write checks the whole range of an earlier read stream until the
  stream's last command is accepted, not only the rows still to be sent,
  so the issue path needs no compare against a stream's current address.
* A parked read waits in the RTL for the entries that overlapped it at
  issue, and in the model for every valid entry that overlaps it. The two
  agree because no later write can overlap a parked read.
* An activate or read-host takes the lowest entry free at the start of the
  cycle, so an entry that ``ub_done`` frees is reused from the next cycle.
* The models drop a read-weights with ``err_prefetch`` as soon as none of
  the four conditions in *Tile slots* holds. The block needs this in two
  cycles running, which delays the drop by a cycle and changes nothing
  else.
* ``command_waiting`` is set by a command that the array did not take and
  by any due command behind the port register, as in ``array_out``. It is
  low in the cycle after the array takes a waiting command if nothing else
  is due, so after ``err_array`` the issue unit can send one more command
  on its stale prediction. That command waits at the port in turn and is
  not lost.
* The east channel of the messages model needs five places. A tile's rows,
  its fresh multiply and the next tile's rows can all be in flight at
  once, as they are in the block from S+128 to S+131.

Derivative with wide weight macros
----------------------------------

``mxu_seq_w256`` is the same block with its weight FIFO in eight
``fakeram7_256x256`` macros in place of sixteen ``fakeram_256x128``. It is a
drop-in for the first stepping, so everything that the sections above and
the ports note fix holds for it too. Only the weight slices, their macro
wrapper (``sram_sp_256x256``) and the slice instances in ``weight_fifo``
differ, and the fill, shift and request control is the base's.

Memories
~~~~~~~~

==================  ========================  =====  ============  ==========  ======
level               macro                     count  words x bits  area (um2)  access
==================  ========================  =====  ============  ==========  ======
``mxu_seq``         ``fakeram_256x128``       16     256 x 128     22,472      218 ps
``mxu_seq_w256``    ``fakeram7_256x256``      8      256 x 256     22,344      218 ps
both                ``fakeregfile_128x64``    2      128 x 64      562         218 ps
==================  ========================  =====  ============  ==========  ======

The area column is the count times one macro's area. A 256x256 macro is
33.25 x 84.0 um and a 256x128 is 16.72 x 84.0 um, so the macros take
22,906 um2 in the derivative against 23,034 um2 in the base. The weight
macros are single port and the queue macros two-port, and each has one
Liberty view, as in the base.

Weight banks
~~~~~~~~~~~~

The tile slots and their addresses are the base's. Group A (A0 to A3) holds
slots 0 and 2, group B (B0 to B3) holds slots 1 and 3, and row r of slot s
sits at address ``(s/2)*128 + r`` of group ``s%2``. The four macros of a
group stand side by side in bits, and macro k holds row bits
``[256k+255:256k]``. One address therefore reads a whole 1,024-bit row from
the four macros of one group, and slice k drives bits 256k to 256k+255 of
the row.

A 512-bit beat writes two macros of the filling group. Slices 0 and 1 take
the low beat (row bits [511:0]) and slices 2 and 3 the high beat (row bits
[1023:512]), so slice k writes beat bits ``[256(k%2)+255:256(k%2)]``. A row
still takes two cycles to fill and a tile 256.

``weight_slice_w256`` has four copies, each with macros A_k and B_k and the
registers of ``weight_slice`` at 256 bits: the slice write register, the
local copy of the shift address and enables, the group select and the
capture register. Four slices in place of eight drop four copies of the
22 slice control flops (local address and enables, write valid, group and
address, read pending and group select). After synthesis the derivative
has 7,090 registers and 18,962 cells, against the base's 7,178 and 19,284.

What stays the same
~~~~~~~~~~~~~~~~~~~

* The ports, the instruction format, the registers and the outcome of
  requests that meet.
* The pipeline depths. A shift runs through the stages of *Weight path*,
  with the four macros of one group read at S+2, so ``SHIFT_LATENCY`` is 4
  and the first row reaches the east port 4 cycles after issue, within the
  limit of 8. Array commands keep the same delay line.
* Fill and shift arbitration at the single-port macros. A fill write that
  finds its group being read waits in its slice write register and holds
  the fill pipeline, and the shift keeps its latency.
* Tiles alternate between the groups, so one tile shifts out of one group
  while the next fills the other.
* The bench figures. The locked testbench runs on the derivative unchanged
  and measures ``stream_busy_pct`` and ``preload_busy_pct`` of 100.00,
  ``tile_load_cycles`` of 128 and ``shift_latency_cycles`` of 4, as on the
  base.

Spare cells and metal fixes
---------------------------

The derivative carries spare cells in its base layers, so that a small
functional fix can be made after its masks are cut by changing metal and
via layers alone. The first and second steppings carry no spares.

Spare groups
~~~~~~~~~~~~

Each group holds eleven cells in the design's main Vt (RVT). A tie-low cell
drives every input of the group, and the outputs are left open.

==================  =====  ===============================================
cell                count  use in a fix
==================  =====  ===============================================
``INVx1``           2      inverter
``NAND2x1``         2      NAND2, or an inverter with its inputs joined
``NOR2x1``          2      NOR2, or an inverter with its inputs joined
``AOI22x1``         1      AND-OR-invert, or a NOR2 with its pins paired
``OAI22x1``         1      OR-AND-invert, or a NAND2 with its pins paired
``XOR2x1``          1      XOR2, or a conditional inverter
``BUFx2``           1      buffer for a long net
``TIELOx1``         1      logic 0 for the group's unused inputs
==================  =====  ===============================================

There are 28 groups, 308 cells or 1.07% of the 28,815 placed instances (taps,
fill and decap left out). They are created after global placement with
dont_touch set, fixed before the resizer and legalization run, and the other
cells legalize around them. The rule that places them knows only the
floorplan's regions:

=======================  ======  ==========================================
region                   groups  places (um)
=======================  ======  ==========================================
north strip              4       y 278.1, x 22.6, 69.8, 116.6 and 163.5
south strip              4       y 7.0, the same x
west strip               2       x 5.1, y 210.1 (north tier) and 75.1
                                 (south tier)
east strip               2       x 179.3, the same y
slice channels           4       x 50.8 and 131.4, y 210.1 and 75.1
middle band              12      four columns (x 23.0, 69.8, 116.6 and
                                 163.5) in three rows (y 111.5, 142.6 and
                                 173.6)
=======================  ======  ==========================================

The places are the lower left corners of the groups, and each group is one
row 3.78 um long. The groups of the tier bands stand a quarter of the
tier's height from its inner edge, and the middle band has no column on the
centre line, because the H-tree's taps and spine buffers take those points.
Two groups of the middle band's top row stand aside for the queue macros
(x 74.7 and 107.7).

.. figure:: spares_w256.png

   The routed spared derivative ``mxu_seq_w256`` of run 19 (commit e2eb56e)
   with its 28 spare groups circled. The eight wide weight macros stand in
   two pair columns in the north and south tiers, and the queue macros and
   the control in the middle band. Drawn from its DEF with
   ``make w256-doc-pictures`` and ``make spare-map``.

What a metal fix may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Only the wiring. A spare's input is taken off its group's tie-low net and
  joined to a functional net, and its output drives the input of an
  existing cell, which leaves its old net. No cell is added, removed, moved
  or resized, so every base layer stays as it is.
* Only combinational logic. There is no spare flip-flop, so a fix that
  needs new state needs a base-layer change.
* Every net that the fix does not touch keeps its wires exactly. The fix's
  nets are routed alone around them, and the masks that change are metal
  and via layers only.
* The fix's paths are signed off like any other, at every corner in both
  modes.

The fix's own sign-off keeps ``base_layers``, ``clock_tree``, ``ports``,
``pins``, ``pin_order`` and ``outline`` against the spared derivative's
routed database, and every metal and via layer apart from the fix's nets.

The REVISION register
~~~~~~~~~~~~~~~~~~~~~

The first metal fix, ``mxu_seq_w256_m1``, adds the read-only ``REVISION``
register at offset 0x040. It reads 0x00010101.

=======  ===========  ========================================================
bits     field        value
=======  ===========  ========================================================
[7:0]    metal fix    1 for the first metal fix, 0 for a layout without one
[15:8]   base layers  1 for the spared derivative's base layers
[23:16]  variant      1 for the wide-macro derivative
[31:24]  reserved     0
=======  ===========  ========================================================

A write to ``REVISION`` is ignored and answers OKAY, as for the other
read-only registers, and address bits [1:0] are ignored. The first and
second steppings and the derivative without the fix answer SLVERR at
0x040, with read data 0.

The RTL change is ``eco/revision.patch``, applied by ``make m1-rtl`` to a
copy of the derivative's RTL: a read-mux entry for ``REVISION`` and its
address in the list of offsets that answer OKAY on a write. It adds no
register. In the layout the fix is made from 38 spares of five groups:

* the read select, word address 0x010 on ``read_address_q`` while
  ``read_held`` is set, and the write select, the same address on
  ``write_address_q`` while ``write_enable`` is set, each a tree of
  2-input gates that reuses decode terms the layout already has,
* bits 0, 8 and 16 of the read data register's input ORed with the read
  select, which sets the three fields to 1,
* bit 1 of ``rresp_q`` and of ``bresp_q`` cleared by their selects, so that
  the offset answers OKAY,
* one gate for each bit of the metal-fix field [7:0], each with a strap
  input that holds the bit's value. A strap on the read select gives 1, and
  a strap on its group's tie-low net gives 0.

=====  =========================================  ==========================
bit    gate                                       strap in the first fix
=====  =========================================  ==========================
0      ``spare_g01_nor1``, ``spare_g01_inv0``     ``nor1/B`` on the read
                                                  select (1)
1      ``spare_g00_nor1``, ``spare_g00_inv1``     ``nor1/B`` on tie-low (0)
2      ``spare_g00_nor0``, ``spare_g00_inv0``     ``nor0/B`` on tie-low (0)
3      ``spare_g03_xor2``                         ``B`` on tie-low (0)
4      ``spare_g13_nor0``, ``spare_g13_inv0``,    ``nor0/B`` on tie-low (0)
       ``spare_g13_buf``
5      ``spare_g00_aoi22`` as a NOR2,             ``B1``, ``B2`` on tie-low
       ``spare_g00_nand0`` as an inverter,        (0)
       ``spare_g00_buf``
6      ``spare_g13_xor2``                         ``B`` on tie-low (0)
7      ``spare_g00_xor2``                         ``B`` on tie-low (0)
=====  =========================================  ==========================

The next metal fix sets [7:0] to 2 in metal alone: bit 1's strap moves to
the read select and bit 0's to a tie-low net. Its own changes then use
spares that this fix left free (242 of the 280). A new set of base layers
gives [15:8] its next value and starts [7:0] again at 0, and a new variant
gives [23:16] its own value.

.. figure:: metal_fix_w256_m1.png

   The north part of the metal fix ``mxu_seq_w256_m1`` of run 19 (commit
   277051e). The wires of its 73 nets are white, and the five spare groups
   whose spares it connects are circled in yellow. Drawn with
   ``make metal-fix-map`` on the fix's DEF.

Base-layer revision 2
---------------------

A fix that needs state needs new base layers. Revision 2 of the
derivative's base layers, ``mxu_seq_w256_b2``, adds the ``ERROR_AT``
register, and is made as an ECO on the routed database of the metal fix,
so that everything the change does not need keeps its cells, places and
wires. Its RTL is the derivative's with ``eco/revision.patch`` and then
``eco/error_at.patch`` applied (``make b2-rtl``), and ``make b2-synth``
resynthesizes it for the equivalence check.

The ERROR_AT register
~~~~~~~~~~~~~~~~~~~~~

Base-layer revision 2 of the derivative, ``mxu_seq_w256_b2``, adds the
read-only ``ERROR_AT`` register at offset 0x044, and its ``REVISION`` reads
0x00010200 (variant 1, base layers 2, metal fix 0). ``ERROR`` tells software
which errors came, and ``ERROR_AT`` tells it where the first of them came in
the instruction stream, so a driver does not have to replay the stream to
find it.

``ERROR_AT`` holds the number of instructions issued in the ``clk`` cycles
before the cycle in which the first error event since ``ERROR`` was all
clear was raised. It counts as ``ISSUED`` does, from the same reset and with
the same wrap, so it is the value that ``ISSUED`` had at that moment. An
instruction issues in the cycle in which the issue unit's registers show it
(the cycle I of *Array interface*), and an error is raised in the cycle in
which its bit leaves the unit that detects it (table below).

* The register is armed while every ``ERROR`` bit is clear. The first error
  event loads it, and later events, of the same bit or of another, leave it
  as it is.
* It is armed again only when software has cleared every ``ERROR`` bit. A
  write that leaves any bit set, whether it names only some of the set bits
  or its byte strobes miss them, does not arm it.
* An event sampled at the ``csr_clk`` edge at which the write that clears
  the last set bits takes effect is taken. Its bit stays set in
  ``ERROR``, because an event wins over a clear of the same bit, and
  ``ERROR_AT`` is loaded with its count.
* A full clear arms the register but does not change it. Until the next
  error it still reads the old count, so software reads ``ERROR_AT`` while
  ``ERROR`` is not zero.
* The count is taken in ``clk`` cycles, not at the ``csr_clk`` edge that
  samples the event. An event in the first ``clk`` cycle of a ``csr_clk``
  period gets ``ISSUED`` as it stood at the start of the period, and one in
  the second cycle also counts an issue in the first. An issue in the
  event's own cycle or later is not counted. The same program therefore
  reads the same value whichever divider phase it starts in.
* Events in both ``clk`` cycles of one period, with the register armed,
  load the count of the first cycle.
* ``csr_aresetn``, alone or at power-up, returns the register to 0, and it
  is then armed, since ``ERROR`` is 0 too. ``rst_n`` alone leaves it as it
  is, as it leaves ``ERROR`` and ``ISSUED``. Events during a reset of the
  csr domain are lost, as for ``ERROR``.

A write to ``ERROR_AT`` is ignored and answers OKAY, and address bits [1:0]
are ignored. Every other offset answers as in the metal fix, with 0x048 and
above SLVERR.

What the count points at
^^^^^^^^^^^^^^^^^^^^^^^^

Six errors drop an instruction, and the count tells how far the stream had
issued when it was dropped. The decoder drops its errors while the
instructions ahead of it may still be waiting to issue, and the issue unit
drops its errors at the head, where every instruction ahead has issued. The
other three errors belong to no instruction, and their count only dates the
event. Cycle numbers are ``clk`` cycles.

==================  ================================  =====================================
bit                 raised in                         the count
==================  ================================  =====================================
``err_opcode``,     T+1, where T is the cycle in      The instructions ahead that issued in
``err_count``       which the decoder takes the       cycle T or earlier. The decoder's
                    instruction                       record register and first stage can
                                                      still hold the two instructions just
                                                      ahead at T, and neither is counted,
                                                      even the one in the record register
                                                      that issues as the failing one is
                                                      taken. The failing instruction is at
                                                      most two issued instructions after
                                                      the count, and exactly two when the
                                                      three reach the decoder in
                                                      consecutive cycles, as in a stream
                                                      that flows without stalls.
``err_range``       T+2, from the decoder's second    The instructions ahead that issued in
                    stage                             cycle T+1 or earlier. Only the
                                                      instruction in the record register
                                                      at T+1 can be missing, so the failing
                                                      one is at most one issued instruction
                                                      after the count, and exactly one in a
                                                      stream that flows without stalls.
``err_reuse``,      the cycle after the issue unit    Exactly the instructions ahead of the
``err_no_tile``,    drops the head, which is the      dropped one that issued. None behind
``err_prefetch``    cycle in which it would have      it can issue before the cycle after.
                    issued                            The dropped instruction comes right
                                                      after the count-th issued one.
``err_wt_last``     B+2, where B is the cycle in      Dates the event: issues in cycle B+1
                    which the west port takes the     or earlier. The read-weights that
                    beat (later while the fill        requested the tile is counted, but
                    waits at a shifting group)        the count does not name it.
``err_tag``         U+2, where U is the cycle in      Dates the event: issues in cycle U+1
                    which ``ub_done`` is taken        or earlier.
``err_array``       P+1, where P is the first cycle   Dates the event: issues in cycle P or
                    in which the array does not take  earlier. The refused command's
                    the command offered at the port   instruction issued four cycles before
                                                      its command reached the port and is
                                                      counted, together with whatever
                                                      issued behind it since.
==================  ================================  =====================================

An instruction dropped by the decoder or the issue unit is never counted,
by ``ISSUED`` or by ``ERROR_AT``. So after a decoder error a driver finds
the failing instruction among those after the count-th issued one: it is
the first instruction there that fails the decoder's checks, and no more
than two (one for a range error) issued instructions lie before it.

In the RTL the register is 32 scan flops on ``csr_clk`` behind one clock
gate. The flops have no reset pin, so the gate is also open while the csr
domain's reset is active, and the register loads 0 through D. The event's
cycle needs no new ``clk`` flop: the event holding registers of *CSR events*
already keep the first cycle's error and issue events, so an event of the
first cycle loads ``ISSUED`` and one of the second cycle loads ``ISSUED``
plus the held issue. The register is armed when ``ERROR``, after this
edge's clear, has no bit set.

REVISION in revision 2
~~~~~~~~~~~~~~~~~~~~~~

``REVISION`` reads 0x00010200: variant 1, base layers 2, metal fix 0. The
metal fix's gates for bits 0 and 8 take their group's tie-low net where they
took the read select, bit 16 keeps its OR, and bit 9 gains one, the ECO's
new three-input OR with ``ERROR_AT``'s bit 9. Every bit of the metal-fix
field [7:0] is still driven through a gate input that a strap holds at 0, so
a metal fix on revision 2 sets that field by metal alone and reads
0x00010201.

What the ECO may change
~~~~~~~~~~~~~~~~~~~~~~~

* New cells, on free sites within about 30 um of the CSR registers in the
  north strip, with the fill and decap cells there taken out and the open
  sites filled again. No existing logic cell is removed, moved or resized,
  and every existing cell keeps its master and place.
* The nets that gain or lose a pin, routed alone around all other wiring,
  which stays as it is. The tracks beside the port registers' clock wires
  on M3 and above are kept free, so that the drop-in clock arrivals stand.
* Three more spare groups of the derivative's kind, in the north strip
  beside the CSR registers, at (60.1, 280.0), (97.4, 274.6) and
  (140.1, 280.0) um, so that a metal fix on revision 2 finds spares within
  about 40 um of every CSR register (31 groups in all).

.. figure:: spares_w256_b2.png

   Revision 2 of run 20 (commit c68ee97) with its 31 spare groups circled,
   the three new ones in the north strip, drawn with
   ``make spare-map-b2``.

.. figure:: error_at_w256_b2.png

   The north strip of revision 2 ``mxu_seq_w256_b2`` of run 20 (commit
   c68ee97). Its 304 new cells are orange (fill and decap left out), the
   wires of its 418 changed nets white and its three new spare groups red.
   Drawn with ``make error-at-map`` on its DEF.

Its sign-off keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``base_layers``, ``placement`` and ``clock_tree`` against the metal fix's
routed database, and every metal and via layer, with the ECO's new and
removed cells and its changed nets as the only exceptions.

Low-power revision
------------------

``mxu_seq_lp`` is the first stepping with a clock gate on each of its
twenty macro clock pins, so that a macro clock pin sees only the edges of
the cycles in which its macro is used. The function, units, macros,
floorplan scripts, outline, pins and every target of the first stepping
hold for it, at 1.15 ns, and the sections above apply unchanged. It is a
layout of its own from synthesis, because its clock tree differs, and its
pins are placed from the first stepping's routed DEF, so it drops into the
first stepping's place. Its goal is 105 mW or less on the sign-off
workload.

Why the macro clocks
~~~~~~~~~~~~~~~~~~~~

The kit's macro Liberty charges 1.345 pJ on each transition of a macro
clock pin, enabled or not, which is 2.34 mW a pin at 870 MHz. In the first
stepping every macro clock pin toggles in every cycle. The sign-off's
power of run 14 breaks down as follows (``make power-breakdown``):

=========================================  ===========
part                                       run 14 (mW)
=========================================  ===========
``fakeram_256x128`` clock pins (16)        37.43
``fakeregfile_128x64`` clock pins (4)      9.36
the macros' other pins and leakage         2.90
fixed macro allowance (4 mW a weight       67.00
macro, 1.5 mW a queue macro)
macro clock buffers                        0.31
rest of the clock tree                     3.89
logic                                      4.71
total                                      125.59
=========================================  ===========

The macro clock pins are 46.8 mW, more than the logic and the tree
together. On the workload a weight macro is enabled in 41% of the cycles
and a queue macro's write port in under 1%.

Gates
~~~~~

The define ``GATED_MACRO_CLOCKS``, which ``design_lp.json`` sets, puts the
gates into the macro wrappers. Without it the RTL is the first stepping's,
and its synthesized netlist is unchanged.

.. list-table::
   :header-rows: 1

   * - macro clock pin
     - gate
     - enable
   * - ``clk`` of each weight macro (16)
     - ``u_clock_gate`` in ``sram_sp_256x128``
     - the macro's ``ce_in`` net (``enable_a`` or ``enable_b``)
   * - ``wclk`` of each queue macro (2)
     - ``u_write_clock_gate`` in ``sram_2p_128x64``
     - ``input_valid``, the queue's write enable
   * - ``rclk`` of each queue macro (2)
     - ``u_read_clock_gate`` in ``sram_2p_128x64``
     - a non-empty queue (``stored`` not 0)

* A gate may pass an edge at which its macro does nothing, never remove
  one at which the macro is enabled. The macros' own enable pins are as in
  the first stepping.
* The queue's read enable comes from the issue decision through ``pop``,
  too late for a gate, which samples its enable up to 90 ps before the
  macro pin. The read gate therefore takes a superset made from registers
  alone. On the workload it is open in 77% of the cycles, for 25 reads.
* Each gate's test enable is ``scan_en``. In scan shift every gate is open,
  and the macros see the clocks and enables of the first stepping.
* Each wrapper asserts at every edge that the macro's enable implies its
  gate's enable.

.. figure:: layout_lp.png
   :width: 60%

   The routed low-power revision ``mxu_seq_lp`` of run 22 (commit 0140454),
   the base floorplan with its twenty macro clock gates circled beside
   their macros' clock pins. Drawn from its DEF with ``make gate-map``.

Clock tree
~~~~~~~~~~

Each gate stands beside its macro's clock pin, on the far side of the
macro's own ``BUFx12f`` clock buffer, which it drives, and hangs on the
tap of its region. A queue macro has a gate and a buffer for each clock
pin. The gate takes the place of delay buffers in front of the macro's
cluster, and the pins keep their lead over the registers. The register
clock gates all take ``ICGx4``, and the first buffer of ``csr_clk``'s
tree is sized to land the ``csr_clk`` registers at the first stepping's
arrival, so that every edge's port registers are clocked within 5 ps of the
first stepping's.

Tell-apart and power
~~~~~~~~~~~~~~~~~~~~

The revision draws 97.24 mW on the sign-off workload (run 22): 15.41 mW
in the weight macros' clock pins and 3.61 mW in the queue macros', against
37.43 and 9.36 mW in the first stepping, with the rest of the breakdown
above nearly unchanged.

Software cannot tell the revision from the first stepping: every port and
register behaves alike, and 0x040 and 0x044 answer SLVERR. The chip tells
them apart by the part's marking.

The macros' supply current now follows the access pattern. A burst of tile
loads and shifts after an idle stretch steps the block's current from one
cycle to the next, by at most what the twenty macro clock pins draw
together (46.8 mW at 870 MHz), where the first stepping draws that in
every cycle.

Narrower outline
----------------

``mxu_seq_narrow`` is the low-power revision's synthesized netlist, the
same file from the same build, laid out anew in an outline 19.116 um
narrower at the first stepping's height. The chip's next floorplan keeps
each sequencer's east edge, where the row pins face the array, and takes
the width back from its four copies. The function, the gates, the proofs
and the faults are the low-power revision's, and every target of that
revision holds at 1.15 ns, its 105 mW power goal included. Only the
layout is new, from floorplan to GDS.

Outline
~~~~~~~

The die is at most 0.9 of the first stepping's 54,309 um2, that is
48,878 um2, so at 285.39 um it is at most 171.23 um wide. On whole sites
of 0.054 um that is 3,170 sites, 171.18 um, and the die is 48,853 um2.
The core keeps the first stepping's margins and is 168.264 x 281.07 um
(47,294 um2). The macros and the cells fill 59.2% of it, where the first
stepping fills 52.9%, and the outline is 1.667:1. These are this level's
own, and the first stepping, the second stepping and their revisions keep
the 3:2 outline at 52%.

The 19.116 um come from the strips and the channels. The tiers, the
macros and their heights are unchanged, so each tier band keeps its
1,312 M6 tracks for the east-bound rows.

===================  ===============  ==================  =================
part                 first stepping   ``mxu_seq_narrow``  cells, fill
                                                          (run 23)
===================  ===============  ==================  =================
west strip           19.01 um         13.00 um            320 um2, 9%
channel (each of 8)  14.01 um         12.22 um            140 to 166 um2,
                                                          14 to 16%
slice column         47.52 um         45.74 um
east strip           25.89 um         18.13 um            671 um2, 13%
die width            190.296 um       171.180 um
===================  ===============  ==================  =================

* The west strip holds the 512-bit stream register and its write fan-out
  (514 flops and their drivers, about 320 um2) behind the 550 west pins.
  The flops take one column of cells along the edge, so the width is set
  by the wires that leave the strip for the slices, not by the cells:
  13 um, the plan's width, leaves 91% of the strip's rows empty.
* Each channel holds the slice write register, the group select, the
  capture register and the address copy (about 280 flops and their gates,
  150 um2), the gates and ``BUFx12f`` buffers of its two macro clock pins,
  and a tap in every row piece. Below 14 um the kit's tap insertion leaves
  the channel rows without taps, and the project's channel tap step places
  one in the middle of every row piece. The channel also takes the escape
  of the two facing macro pin edges, 267 M4 pins each, whose wires turn to
  M3 or M5 in the channel. At 12.22 um a channel has 340 M3 tracks. On the
  routed layout the vertical wire over a channel's height averages 34 to 68
  M3 tracks and 40 to 106 M5 tracks (``make strip-figures``, run 23), so
  the channels' demand is local, at the mouths where the tier gaps meet
  them.
* The east strip holds the 1,024 row registers, the command port and
  their buffers (671 um2) behind the 1,058 east pins, each slice's bits in
  its own tier's band. It is 13% filled at 18.1 um.

The plan's channel was 11.6 um with a 20 um east strip. At 11.6 um the
mouth of slice 6's channel, where its write data turns down from the tier
gap, ran 2 tracks over its vertical capacity at global route, so the
channels take 12.2 um and the east strip, the emptiest part, gives up the
1.8 um (run 23).

.. figure:: layout_narrow.png
   :width: 54%

   The routed narrower outline ``mxu_seq_narrow`` of run 23 (commit
   47f7411), 171.18 um wide, at the scale of the base layout in *Floorplan*
   (190.30 um). The same three tiers of slice pairs stand with 12.2 um
   channels and narrower west and east strips. Drawn from its DEF with
   ``make narrow-doc-pictures``.

Floorplan windows
~~~~~~~~~~~~~~~~~

The project's floorplan check takes these windows from the level's
layout settings (``flow/narrow/config.mk``), and the utilization check its
target:

=====================  ================  =========================
figure                 first stepping    ``mxu_seq_narrow``
=====================  ================  =========================
height over width      1.5, within 1%    1.667, within 1%
utilization, placed    46 to 55%         53 to 62%
utilization, routed    52 +- 3%          59 +- 3%
channel                13.5 to 14.5 um   12.0 to 12.5 um
west strip             12 to 22 um       12 to 14 um
east strip             18 to 30 um       17 to 20 um
=====================  ================  =========================

Global route
~~~~~~~~~~~~

A floorplan is judged at global route, before detailed routing, on three
figures (``make narrow-route-figures``): no vertical edge inside the eight
channels over the adjusted capacity, no edge anywhere over the real
capacity, and no more than 38 tracks over the adjusted capacity in all,
the first stepping's figure at its sign-off (run 14).

The channels' soft placement blockages are removed when the clock tree
is built. Detailed placement legalizes the whole block once any cell
stands off its site, and it then moves every unfixed cell out of the soft
blockages. In the low-power revision's layout 87% of the slices' write
registers and 71% of their row registers leave their channels this way,
and in the narrower channels the write data gathered at the mouths, 96
tracks over at global route.

Pins
~~~~

The east edge is the first stepping's in the chip, so every pin keeps its
layer and shape and moves with its own edge:

* East pins keep their y and their distance from the east edge, so the
  array's row wiring is unchanged.
* West pins and ``clk`` keep their y and their distance from the west
  edge, so in chip coordinates they move 19.116 um east with it.
* North and south pins keep their edge and order. Each is carried from
  the first stepping's macro columns to this layout's, so it stands over
  the same slice or slot, and then put on the M5 tracks at least 0.096 um
  from its neighbours.
* The M9 stripes, and with them the M9 supply pins, keep their x from the
  east edge, so that no VDD pin lands where a VSS pin stood in chip
  coordinates. The grid script offsets them by the width returned. One VDD
  and one VSS stripe of the first stepping fall west of the die. M8 runs
  east to west, so its stripes keep their y and reach the same east edge.

``make pin-compare`` holds each east and west pin and each supply shape to
the first stepping's from its own edge. The sign-off's frozen check keeps
the ports and each pin's edge and order.

Clock tree
~~~~~~~~~~

The H-tree is built by the same scripts, which find the macros and slots
by query. The trunk is about 9 um shorter, and the balance aims each
cluster at the low-power revision's arrival targets, so every edge's port
registers land within 3 ps of the first stepping's (``make
port-arrivals``). The ``csr_clk`` root keeps the low-power revision's
sizing to the first stepping's arrival.

.. figure:: clock_tree_narrow.png
   :width: 54%

   The clock nets and macros of the routed narrower outline of run 23
   (commit 47f7411), at the scale of the base's clock tree in *Clocks*,
   drawn with ``make narrow-doc-pictures``.
