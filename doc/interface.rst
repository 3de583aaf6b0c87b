Josselin-SEQ ports and registers
================================

``mxu_seq`` sits between the host interface, the weight-memory controller,
the unified buffer (UB) and one 128x128 INT8 weight-stationary array. It
queues CISC instructions, streams weight tiles into the array at one
1,024-bit row per cycle, and sends UB address commands and array commands.
This note gives everything that can be seen at its ports and registers.
Every handshake is valid/ready: a transfer happens at a rising clock edge at
which both are high, and a source that raises valid holds it and its data
until the transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.15 ns (first stepping and its low-power revision), 1.11 ns or 1.00 ns (second stepping)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``csr_aresetn``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous at the pin
   * - ``csr_clk_phase``
     - out
     - 1
     - on ``clk``: high in the ``clk`` cycle that ends on a rising edge of
       ``csr_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - scan chain outputs (0 in the RTL, driven once the chains are stitched)

``csr_clk`` is made inside the block: ``clk`` through a clock gate that
passes every second rising edge, so ``csr_clk`` is high for one ``clk`` high
phase (575 ps) in each 2,300 ps period. Its rising edges are ``clk`` rising
edges. The AXI4-Lite master runs from ``clk`` and uses ``csr_clk_phase`` as
its enable: every ``csr_`` input is sampled, and every ``csr_`` output
changes, only at the ``clk`` edge at the end of a cycle in which
``csr_clk_phase`` is high.

Each reset asserts asynchronously and is released through its own two-stage
synchronizer, so logic leaves reset at the second rising edge of its clock
after the pin rises. While a domain is in reset, every valid and ready
output of that domain is low, from the moment the pin falls. The first
transfer can happen at the first rising edge after the synchronizer
releases.

=================================  ==========================================
reset                              effect
=================================  ==========================================
``rst_n`` alone                    Clears the instruction queue, decoder,
                                   issue state, scoreboard, UB streams, weight
                                   FIFO, request queue and array port. CSR
                                   registers (control, error bits, interrupt
                                   enables, counters) keep their values.
``csr_aresetn`` alone              Returns the CSR registers to their reset
                                   values. The core keeps running, and
                                   ``csr_clk`` keeps toggling.
both                               Power-up: all of the above, and the
                                   divider that makes ``csr_clk`` restarts.
=================================  ==========================================

The array's command logic, this array's UB port and its weight-memory
channel are reset with ``rst_n``. Anything they hold across a core reset
is lost on both sides.

Instruction link (north, ``clk``)
---------------------------------

=====================  ===  =====  =======================================
port                   dir  width  meaning
=====================  ===  =====  =======================================
``inst_valid``         in   1      an instruction is offered
``inst_ready``         out  1      the queue has room
``inst_data[127:0]``   in   128    the instruction
=====================  ===  =====  =======================================

The queue holds 128 instructions. ``inst_ready`` is registered: it is high
when the queue, counting the instructions already accepted, has at least one
free entry. A pop in the same cycle does not make room for a push in that
cycle. An empty queue delivers a pushed instruction to the decoder a few
cycles later; the order of instructions is kept. With the head stalled,
the block takes 130 instructions: 128 in the queue and two in the decoder.

Instruction format
~~~~~~~~~~~~~~~~~~

Every instruction is 128 bits. Fields that an opcode does not use are
ignored.

===========  ========  =====================================================
bits         field     use
===========  ========  =====================================================
[3:0]        opcode    1 read-host, 2 read-weights, 3 matrix-multiply,
                       4 activate, 5 write-host; any other value is an error
[7:4]        flags     passed to ``arr_cmd_flags`` (matrix-multiply,
                       activate)
[8]          reuse     matrix-multiply: 1 computes with the active tile,
                       0 swaps in the next tile first
[27:16]      count     rows (read-host, matrix-multiply, activate,
                       write-host) or tiles (read-weights); 1 to 4,095
[51:32]      ub_base   first UB row
[59:52]      stride    UB row step between consecutive rows, 0 to 255
[75:64]      acc_addr  first accumulator row (matrix-multiply, activate)
[127:96]     wt_addr   read-weights: byte address of the first tile
===========  ========  =====================================================

A UB range covers rows ``ub_base`` to ``ub_end = ub_base + (count-1) *
stride``, inclusive, computed without wrap. The ranges used for hazards are
these bounds, whatever the stride.

=============== ==================== ======================= =================
opcode          UB traffic           array command           other
=============== ==================== ======================= =================
read-host       write stream, host=1 none                    scoreboard entry
read-weights    none                 none                    ``count`` tiles
                                                             requested, 16 KiB
                                                             apart from
                                                             ``wt_addr``
matrix-multiply read stream, host=0  ``op`` 0 (reuse=1) or 1 the next tile is
                                     (reuse=0), ``count``    claimed when
                                     rows                    reuse=0
activate        write stream, host=0 ``op`` 2, ``count``     scoreboard entry
                                     rows
write-host      read stream, host=1  none                    parked if it must
                                                             wait
=============== ==================== ======================= =================

Decoder errors
~~~~~~~~~~~~~~

These instructions are dropped, and set their error bit:

* an unknown opcode (``err_opcode``),
* a count of zero, or a read-weights of zero tiles (``err_count``),
* a UB range whose end passes 0xFFFFF (``err_range``),
* a matrix-multiply with reuse=1 when no tile has been swapped into the
  array since the core reset (``err_reuse``),
* a matrix-multiply with reuse=0 when no tile is in the FIFO, in the shadow
  weights or still owed by an issued read-weights (``err_no_tile``),
* a read-weights that finds the request queue full when no slot, shadow
  tile or request can move (``err_prefetch``).

An instruction with several faults sets only the bit of the first in this
list.

The last three are detected at issue, because only the issue stage knows
the tile state.

Weight stream and weight requests (west, ``clk``)
-------------------------------------------------

=======================  ===  =====  ======================================
port                     dir  width  meaning
=======================  ===  =====  ======================================
``wt_req_valid``         out  1      a tile request
``wt_req_ready``         in   1      the controller takes it
``wt_req_addr[31:0]``    out  32     byte address of the tile
``wt_valid``             in   1      a weight beat
``wt_ready``             out  1      the beat is taken
``wt_data[511:0]``       in   512    half a weight row
``wt_last``              in   1      the tile's 256th and last beat
=======================  ===  =====  ======================================

The block sends one request per tile, and only while a tile slot is free
to receive it, so the weight-memory controller can always deliver a
requested tile at full rate. Tiles are delivered in request order. A tile
is 256 beats: beat ``2r`` carries row ``r`` bits [511:0] and beat ``2r+1``
row ``r`` bits [1023:512]. Row ``r`` holds the 128 INT8 weights of array
row ``r``, weight ``c`` in bits ``[8c+7:8c]``.

``wt_last`` is checked, not used: the block counts beats, and a ``wt_last``
on any beat but the 256th, or a 256th beat without it, sets
``err_wt_last``. ``wt_ready`` can fall for up to 128 cycles while the macro
group being filled is shifting out.

Unified-buffer commands (south, ``clk``)
----------------------------------------

=======================  ===  =====  ======================================
port                     dir  width  meaning
=======================  ===  =====  ======================================
``ub_rd_valid``          out  1      a UB read command (one row)
``ub_rd_ready``          in   1
``ub_rd_addr[19:0]``     out  20     UB row
``ub_rd_host``           out  1      1: the row goes to the host
                                     (write-host); 0: to the array
``ub_rd_last``           out  1      last row of an instruction's stream
``ub_wr_valid``          out  1      a UB write command (one row)
``ub_wr_ready``          in   1
``ub_wr_addr[19:0]``     out  20     UB row
``ub_wr_host``           out  1      1: the row comes from the host
                                     (read-host); 0: from the array
``ub_wr_tag[4:0]``       out  5      scoreboard entry of the stream
``ub_wr_last``           out  1      last row of an instruction's stream
``ub_done_valid``        in   1      a write stream has completed
``ub_done_ready``        out  1      high except in reset
``ub_done_tag[4:0]``     in   5      the stream's tag
=======================  ===  =====  ======================================

Each instruction's rows go out in order, one command a row, at addresses
``ub_base + i * stride``. Activation reads (matrix-multiply) go ahead of
host reads (write-host) when both wait. The choice is made for each row:
a host row goes in any cycle in which the activation engine has no row to
send, such as the two cycles between its streams. The UB executes writes in
acceptance order and serves an accepted read before any write that it
accepts later. It returns ``ub_done`` once for each write stream, no
earlier than the cycle after it accepts that stream's last ``ub_wr``,
possibly late and in any order across streams. A ``ub_done`` in the cycle
of that acceptance is an error (``err_tag``), and the entry stays held.

Hazard rules
~~~~~~~~~~~~

* A UB read (matrix-multiply, write-host) starts only when its range
  overlaps no write stream that still holds a scoreboard entry. A
  matrix-multiply waits at issue. A write-host moves at issue to a
  two-entry parked-read buffer, and its stream starts once its own
  range is clear; parked reads start in order.
* A UB write (activate, read-host) issues only with a free scoreboard
  entry, and only when its range overlaps no earlier read stream that is
  still being sent and no parked read.
* A ``ub_done`` whose tag names no entry whose stream is fully sent sets
  ``err_tag`` and is otherwise ignored.

Weight rows and array commands (east, ``clk``)
----------------------------------------------

==========================  ===  =====  ====================================
port                        dir  width  meaning
==========================  ===  =====  ====================================
``arr_wt_row[1023:0]``      out  1024   a weight row for the shadow weights
``arr_wt_valid``            out  1      ``arr_wt_row`` carries a row
``arr_wt_start``            out  1      a tile's shift begins
``arr_cmd_valid``           out  1      an array command
``arr_cmd_ready``           in   1      the array starts the command now
``arr_cmd_op[1:0]``         out  2      0 matrix-multiply on the active
                                        weights, 1 swap the shadow weights
                                        in and matrix-multiply, 2 activate
``arr_cmd_rows[11:0]``      out  12     rows to process, 1 to 4,095
``arr_cmd_acc_addr[11:0]``  out  12     first accumulator row
``arr_cmd_flags[3:0]``      out  4      the instruction's flags
==========================  ===  =====  ====================================

The block shifts a tile with ``arr_wt_start`` high for one cycle, then, after
``SHIFT_LATENCY`` (4) cycles, rows 0 to 127 on consecutive cycles with
``arr_wt_valid`` high. The array loads them into its shadow weights. A
command with ``op`` 1 swaps the shadow weights into use in the cycle it
starts. A row that arrives in the cycle of a swap belongs to the next
tile.

Every array command reaches the port ``SHIFT_LATENCY`` cycles after it is
issued, so a matrix-multiply issued 128 cycles after its tile's shift starts
no earlier than the cycle after that tile's last row.

The array executes commands in order and never takes one ahead. An idle
array holds ``arr_cmd_ready`` high and starts an offered command in that
cycle. A command of ``rows`` rows then keeps it busy for exactly ``rows``
cycles, with ``arr_cmd_ready`` low in all but the first, and it is idle
again in the cycle after. It holds ``arr_cmd_ready`` low for no other
reason than reset. The issue unit relies on this: it issues an array
command only when the array will be idle as the command reaches the port,
so a swap always happens exactly ``SHIFT_LATENCY`` cycles after its
matrix-multiply issues, and the next tile's shift can issue in the same
cycle. If the array is nevertheless not ready, the command waits at the
port, ``err_array`` is set, and the issue of further array commands waits
until it is taken.

AXI4-Lite slave (north, ``csr_clk``)
------------------------------------

=======================  ===  =====  ======================================
port                     dir  width  meaning
=======================  ===  =====  ======================================
``csr_awvalid``          in   1
``csr_awready``          out  1
``csr_awaddr[11:0]``     in   12     byte address; bits [1:0] ignored
``csr_wvalid``           in   1
``csr_wready``           out  1
``csr_wdata[31:0]``      in   32
``csr_wstrb[3:0]``       in   4      byte enables
``csr_bvalid``           out  1
``csr_bready``           in   1
``csr_bresp[1:0]``       out  2      0 OKAY, 2 SLVERR
``csr_arvalid``          in   1
``csr_arready``          out  1
``csr_araddr[11:0]``     in   12
``csr_rvalid``           out  1
``csr_rready``           in   1
``csr_rdata[31:0]``      out  32
``csr_rresp[1:0]``       out  2      0 OKAY, 2 SLVERR
``csr_irq``              out  1      level interrupt
=======================  ===  =====  ======================================

The slave takes one write and one read at a time. Address and data of a
write may arrive in either order or together; the response follows once
both are in. An unmapped address answers SLVERR, reads returning 0. A write
to a read-only register is ignored and answers OKAY. A read returns the
register as it stands after the ``csr_clk`` edge that accepts its address.
A write takes effect at the ``csr_clk`` edge after the one that accepts the
last of its address and data. So a read accepted at the same edge as a
write to the same register returns the value from before the write.

Registers
~~~~~~~~~

=======  ===============  ====  ===========================================
offset   name             type  content
=======  ===============  ====  ===========================================
0x000    ``ID``           RO    0x4A534551
0x004    ``CONTROL``      RW    [0] pause: while set, the head instruction
                                neither issues nor is dropped (stall cause
                                8). The decoder still drops its errors, and
                                tile shifts go on. Reset 0.
0x008    ``STATUS``       RO    [7:0] queue level, [13:8] scoreboard
                                entries in use, [21:14] slot states (two
                                bits a slot: 0 free, 1 filling, 2 full,
                                3 shifting), [22] shadow tile loaded,
                                [23] active tile valid, [27:24] stall cause
0x00C    ``ERROR``        W1C   sticky error bits, listed below
0x010    ``IRQ_ENABLE``   RW    one enable for each ``ERROR`` bit. Reset 0.
0x020    ``ISSUED``       RO    instructions issued (wraps)
0x024    ``BUSY``         RO    ``clk`` cycles of array work as the issue
                                unit predicts them, ``rows`` cycles from
                                each command's port cycle. A core reset
                                ends the count after the cycle in which
                                ``rst_n`` falls, and that cycle counts.
0x028    ``STALLED``      RO    ``clk`` cycles in which the head
                                instruction could not issue
0x02C    ``TILES``        RO    tile shifts issued, counted in their
                                ``arr_wt_start`` cycle. A shift that issues
                                in the cycle in which ``rst_n`` falls
                                counts, though ``arr_wt_start`` is then
                                held low.
0x040    ``REVISION``     RO    [7:0] metal fix, [15:8] base layers,
                                [23:16] variant, [31:24] 0: 0x00010101 in
                                ``mxu_seq_w256_m1``, 0x00010200 in
                                ``mxu_seq_w256_b2``. Unmapped at the other
                                levels.
0x044    ``ERROR_AT``     RO    in ``mxu_seq_w256_b2``: instructions issued
                                before the ``clk`` cycle that raised the
                                first error since ``ERROR`` was all clear.
                                Reset 0. Unmapped at the other levels.
=======  ===============  ====  ===========================================

Bits that no field names read 0, and writes to them are ignored.

``REVISION`` exists in the derivative's first metal fix
(``mxu_seq_w256_m1``) and in its base-layer revision 2
(``mxu_seq_w256_b2``), and ``ERROR_AT`` in revision 2 alone. The other
levels answer a read or write of 0x040 and 0x044 with SLVERR, and a read
returns 0. Software tells the levels apart by reading 0x040: SLVERR means a
level without the register, and OKAY gives the variant, base layers and
metal fix that it runs on. ``ERROR_AT`` keeps the ``ISSUED`` count of the
first error event after ``ERROR`` was all clear until every ``ERROR`` bit
has been cleared. The specification's *The ERROR_AT register* gives the
rules and, for each error bit, which instruction the count points at.

The low-power revision (``mxu_seq_lp``) answers every port and register as
the first stepping does, 0x040 and 0x044 with SLVERR included. Its macro
clock gates change no cycle at any port, in functional operation or in scan
shift, so software cannot tell the two apart. The chip tells them apart by
the part's marking.

``csr_irq`` is high while any ``ERROR`` bit is set whose enable is set.

========  ==================  =============================================
bit       name                set by
========  ==================  =============================================
0         ``err_opcode``      unknown opcode
1         ``err_count``       count of zero, read-weights of zero tiles
2         ``err_range``       UB range past 0xFFFFF
3         ``err_reuse``       reuse with no active tile
4         ``err_no_tile``     fresh-tile matrix-multiply with no tile to
                              come
5         ``err_wt_last``     ``wt_last`` out of place
6         ``err_prefetch``    read-weights stuck at a full request queue
7         ``err_tag``         ``ub_done`` with an unknown tag
8         ``err_array``       array not ready for a command as promised
========  ==================  =============================================

Stall causes: 0 none, 1 UB read hazard, 2 waiting for a tile, 3 array busy,
4 no free scoreboard entry, 5 write behind a read stream, 6 request queue
full, 7 parked-read buffer full, 8 paused.

The registers live on ``csr_clk``. Core events reach them without loss: the
core holds each error event until a ``csr_clk`` edge has sampled it, and
adds up counter increments over both ``clk`` cycles of each ``csr_clk``
period. A core reset does not clear them.

Requests that meet
------------------

========================================  ==================================
case                                      outcome
========================================  ==================================
UB read against an outstanding write on   the read waits until ``ub_done``
overlapping rows                          frees the entry
``ub_done`` for a tag in the cycle its    the entry is freed at the end of
entry is checked                          the cycle; the check in that cycle
                                          still sees it
``ub_done`` in the cycle an entry is      entries are allocated only from
allocated                                 those free at the start of the
                                          cycle; a freed entry can be
                                          allocated from the next cycle
UB write against an earlier read stream   the write waits until that stream's
or a parked read on overlapping rows      last command is accepted
fill against shift on one macro group     the shift goes on; the fill waits
                                          and ``wt_ready`` falls
instruction push on a full queue          ``inst_ready`` is low; a pop in
                                          the same cycle does not help
instruction pop on an empty queue         nothing is issued
read-weights against a full request       the read-weights waits at issue,
queue                                     or is dropped with
                                          ``err_prefetch`` if nothing can
                                          move
AXI4-Lite write and read of one register  the read returns the old value
in the same cycle
a transfer in the cycle a reset is        no transfer: the domain's valid
asserted                                  and ready outputs are already low
a transfer in the first cycle after a     taken normally
reset is released
an error event at the ``csr_clk`` edge    the event's bit stays set, and
at which a write that clears the last     ``ERROR_AT`` takes its count
set ``ERROR`` bits takes effect
(``mxu_seq_w256_b2``)
an error event at the edge at which a     ``ERROR_AT`` keeps its value
write that leaves an ``ERROR`` bit set
takes effect
an error event and an issue in the same   the issue is not counted in
``clk`` cycle                             ``ERROR_AT``
error events in both ``clk`` cycles of    ``ERROR_AT`` takes the count of
one ``csr_clk`` period                    the first cycle
a read of ``ERROR_AT`` at the edge that   the read returns the new count
loads it
========================================  ==================================
