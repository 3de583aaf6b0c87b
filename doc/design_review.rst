Josselin-SEQ design review
==========================

The plan was checked before design work by working concrete cases through
it: normal programs, limits, errors, resets and mode changes, and the
budgets recomputed by hand. R1 to R10 are the faults found in the first
plan. R11 to R14 were found in a second pass over the issue timing and the
CSR sampling. R15 to R19 were found in a review of the signed-off base
layout (run 08) before netlist freeze. D1 to D5 were found in the plan of
the derivative with wide weight macros (``mxu_seq_w256``), computed by hand
before it was synthesized or laid out. M1 to M3 were found in the plan of
the derivative's spare cells and its first metal fix (``mxu_seq_w256_m1``),
before the spares were placed. B1 to B5 were found in the plan of the
derivative's base-layer revision 2 (``mxu_seq_w256_b2``), an ECO on the
metal fix's routed database, before its RTL was patched. V1 to V3 were
found in the plan to carry the reset pins' release bound in the hand-off
views, before the views were changed. P1 to P4 were found in the plan of
the low-power revision (``mxu_seq_lp``), which gates the twenty macro clock
pins of the first stepping, before its RTL was written. N1 to N4 were
found in the plan of the narrower outline (``mxu_seq_narrow``), the
low-power revision's netlist in an outline a tenth narrower, before its
floorplan was laid out. Each fault below
has a failing case, and the fix is now part of the specification, of
*Josselin-SEQ ports and registers* or, for V1 to V3, of the hand-off views
and *Josselin-SEQ integration notes*.

Test names are the testbench runs (``+test=NAME``), the CI floorplan check,
sign-off timing, the two Murphi models (``make model``) and the layout runs
in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core reset alone left the neighbors out of step. Reset 75 beats
       into a tile: after release the fill took the high half of row 37 as
       row 0 of a new tile, a stale ``ub_done`` freed a new entry, and an
       array command lost its reads.
     - high
     - The array's command logic, this array's UB port and its weight
       channel reset with ``rst_n``. The block counts beats, and a
       ``wt_last`` out of place sets ``err_wt_last``.
     - ``reset_core`` (mid-tile and mid-write, neighbor models reset
       alongside, then a full program, and one-cycle reset pulses while an
       activate is in the command delay line), ``errors`` (misplaced
       ``wt_last``)
   * - R2
     - An activate from 0xFFF80 for 256 rows wrapped to 0x0007F, and a read
       of 0x00000 to 0x000FF saw no overlap. A count of zero took an entry
       that no ``ub_done`` freed, and 16 of them hung the block.
     - high
     - The decoder computes each range end with a carry and drops, with an
       error bit, a count of zero, a range past 0xFFFFF, zero tiles and a
       reuse with no active tile.
     - ``errors`` (counts 0 and 4,095, stride 0, a range ending at
       0xFFFFF, each error bit), ``hazards`` (every scoreboard entry held,
       tags taken lowest free first)
   * - R3
     - At reset entry ``inst_ready`` was still 1 at the next edge, so a
       transfer was taken as the queue cleared. At power-up ``csr_clk``
       stopped and the AXI4-Lite valid and ready outputs stayed unknown.
     - high
     - Every valid and ready output is ANDed with its domain's
       synchronizer output. The divider is reset only while both resets
       are asserted, so ``csr_clk`` runs through a reset of either domain.
     - ``reset_core``, ``reset_csr``, ``reset_both`` (reset between edges
       with valid held high, in mid-traffic, and an access in the first
       cycle after release), the four-state run after power-up
   * - R4
     - RW(8 tiles), RW(8 tiles), then the matrix-multiplies: the stream
       stalled inside the first request, the second could not issue, and
       the multiply behind it never freed a slot.
     - high
     - A request queue that holds four read-weights besides the one whose
       tiles the request engine is requesting takes read-weights without
       waiting, one ``wt_req`` per tile goes out only while a slot is free,
       and a stuck read-weights raises ``err_prefetch`` and is dropped.
     - ``prefetch`` (that program runs to the end, then a read-weights of
       258 tiles), ``errors`` (a program past the limit raises
       ``err_prefetch``), both models (deadlock freedom)
   * - R5
     - ``csr_clk_phase`` sat with the ``csr_`` ports at 50% of
       ``csr_clk``, 1.15 ns, on a path that changes at every ``clk`` edge,
       leaving 0 ps inside the block.
     - high
     - It is timed by ``clk`` at 50% of ``clk``. Every other ``csr_``
       output is registered on ``csr_clk``.
     - sign-off timing in ``func`` at SS and FF
   * - R6
     - With a command queue in the array, MM1 waited behind a 512-row MM0,
       the shadow counted as free, and tile 2 overwrote tile 1 before MM1
       swapped it in.
     - high
     - The array takes no command ahead: ``arr_cmd_ready`` means the
       command starts now, and a fresh multiply swaps as it starts. The
       next shift starts no earlier (see R12).
     - ``review`` (a 512-row multiply, then 256-row fresh multiplies,
       results against the model), ``workload``, pipeline model
   * - R7
     - A beat accepted as a same-group shift was decided reached the
       single-port macros at the same edge as the first shift read, losing
       a row or a beat.
     - high
     - Fill and shift are arbitrated at the macros. The fill write waits in
       its slice write register and holds the fill pipeline, and the shift
       keeps its latency.
     - ``review`` (a shift that reads the group being filled, in four beat
       phases), ``errors``, ``random1``, pipeline model
   * - R8
     - MM0, ACT0, WH0, MM1: WH0 waited on ACT0's write and, with in-order
       issue, held MM1 about 500 cycles, leaving the array about a third
       busy.
     - medium
     - Write-hosts park in a two-entry buffer in the UB controller and
       later instructions issue. Later writes also check parked reads, and
       activation reads go ahead of host reads.
     - ``hazards`` (that loop, with MM1 issuing while WH0 is parked), both
       models
   * - R9
     - Back-to-back 128-row multiplies on preloaded tiles idled the array 5
       or more cycles per tile, because each waited for a registered
       residency flag after the shift.
     - medium
     - A fresh multiply may issue 128 cycles after its tile's shift, on the
       shift's fixed schedule.
     - ``preload`` (``preload_busy_pct`` of 99 or more)
   * - R10
     - The outline was sized on about twice the real cell area. At 52% the
       core is about 190 x 284 um, and the first sketch's strips, 12 um
       channels and halos did not fit in it.
     - medium
     - Outline derived from a flop count, 14 um channels so that the kit's
       tap insertion reaches them, slices back to back, 52% counted on the
       routed design.
     - CI floorplan check, the first full pass's measured area sets the
       outline at RTL freeze
   * - R11
     - With ``SHIFT_LATENCY`` 4 a fresh multiply may issue 128 cycles after
       its tile's shift. A command that reached the array in its issue
       cycle would swap the tile in while rows 124 to 127 were still in
       the pipeline.
     - high
     - Every array command reaches the port exactly ``SHIFT_LATENCY``
       cycles after issue, the same latency as the rows, so the swap comes
       after the last row.
     - ``preload`` (16-row fresh multiplies held by their tile's age: the
       swap must come in the cycle after the last row, with the next
       tile's row 0 arriving), ``review``, pipeline model
   * - R12
     - MM0 (fresh), ACT, MM1 (fresh): MM1 issued while the array was busy
       with the activate, so its swap came late, and the shift of tile 2,
       issued with MM1, overwrote tile 1 in the shadow weights.
     - high
     - The issue unit predicts the array's idle cycle exactly from the
       deterministic neighbor rule and issues an array command only when
       the array will be idle as it reaches the port. If the array breaks
       the rule, ``err_array`` is set and a core reset is required.
     - ``review`` (an activate and a long multiply between fresh
       multiplies, and MM1, an activate and MM2 with the tile after MM2's
       complete in the FIFO), ``errors`` (array not ready as promised),
       pipeline model
   * - R13
     - A fresh multiply with no tile requested waited for a shift that no
       instruction behind it could bring, and the block hung.
     - high
     - ``tiles_owed`` counts tiles requested by issued read-weights less
       those claimed by fresh multiplies. At 0 the multiply is dropped
       with ``err_no_tile``.
     - ``errors`` (the case, and a fresh multiply with no tile owed behind
       host traffic, with its interrupt), both models (deadlock freedom)
   * - R14
     - ``csr_clk`` samples the core at every second ``clk`` edge, so a
       one-cycle error pulse or counter increment in the other cycle was
       missed.
     - medium
     - Error events are held until a ``csr_clk`` edge has sampled them,
       and counter increments are summed over both ``clk`` cycles of each
       ``csr_clk`` period.
     - ``csr`` (one error, two errors in adjacent cycles and two issues in
       adjacent cycles, each started in both divider phases),
       ``reset_csr``
   * - R15
     - The signed-off tree was the stock builder's, not the planned trunk
       and H-tree. The H-tree of run 09 missed hold at FF by 2.1 ps,
       because its delay chains were chosen on SS arrivals: a delay buffer
       keeps about half its SS delay at FF and wire 0.7 to 0.9 of it.
     - medium
     - The chains are chosen from each cluster's mean at SS and FF
       together, the top of the tree is fixed at its points, and the
       centre slot has a tap in each quarter. The H-tree is signed off:
       297.3 ps of insertion and 45.5 ps of skew.
     - runs 11, 13 and 14, ``make checks`` (clock tree)
   * - R16
     - 6,187 of 33,904 cells were hold buffers. 1,525 sat on scan hops
       stitched by location, 499 between registers of pipelines split over
       two leaf clusters and 1,021 on SRAM inputs clocked after their
       write registers. The scan re-order had been dropped because the
       ``csr_aresetn`` release fell to +4.5 ps: shift-mode padding for the
       late ``csr_clk`` synchronizer sat on the reset input's trunk.
     - medium
     - Each synchronizer's reset pins get their own branch, the chains are
       ordered on the tree, and the H-tree clocks each region from one tap
       and the macros 15 ps ahead. 2,308 hold buffers remain, 1,724 of
       them on input ports held against the specification's minimum of 0.
     - runs 12 and 14 (``make hold-causes``)
   * - R17
     - The flow aimed at 15 ps of hold at FF and the sign-off read 4.4 ps.
       The flow priced wires with the platform's values, about 5 ps kinder
       at FF than the sign-off's extraction, and its final report timed
       against registers picked on global routes.
     - medium
     - Estimates are priced by the extraction rules, and the final report
       reads the constraints again on the extracted wires. At least 6 ps is
       kept at FF in every mode (specification, *Hold margin*): 8.2 ps.
     - runs 12 and 14, sign-off slack
   * - R18
     - The run records gave the worst slack but not the paths that the ECO
       starts from.
     - low
     - ``make worst-paths`` lists the five worst paths of each mode and
       corner with their class, and the record of the frozen base holds
       them.
     - run 14
   * - R19
     - Global routing ended 179 tracks over the adjusted capacity on 172
       edges, with no place given.
     - low
     - ``make congestion-map`` places them. They lay over and along the
       outer weight macros, where only M6 crosses. With the estimates of
       R17, the re-order and the smaller repair, 38 tracks on 36 edges
       remain, scattered along the macro edges. Detailed routing is clean.
     - runs 13 and 14
   * - D1
     - The derivative's locked limits make the ``lock`` check of every
       level fail until the project holds the same file, and a lock failure
       cannot be listed as open. Including the base's limits as well would
       add ``fakeram_256x128 = 4.0``, a macro that the derivative does not
       have.
     - high
     - The derivative's limits file was copied in before any other change,
       and ``signoff/mxu_seq_w256.toml`` includes it alone.
     - ``lock`` at all four levels and in CI (``make ci`` runs the
       derivative's lock, design, bench, coverage and mutants)
   * - D2
     - Three columns of wide slice pairs need 3 x 80.6 = 242 um of a
       187 um core, and the H-tree script read three columns and three
       tiers.
     - high
     - Two pair columns in the north and south tiers, the queue macros and
       control in the middle band (``flow/w256/floorplan.tcl``). The H-tree
       script reads two or three columns, takes the band between two macro
       tiers as the middle tier, gives every middle slot without a slice a
       tap in each quarter, and moves a tree buffer off any macro.
     - run 18 (placement, global route and the congestion map: 56 tracks on
       55 edges, none over the real capacity)
   * - D3
     - The pin placer picks its own order in each edge region, so a
       derivative laid out like the base is no drop-in, and 256 row bits
       leave the wide macros in another tier band than their pins.
     - high
     - Every pin is copied from the first stepping's routed DEF and fixed,
       because the placement stage places unfixed pins again. The
       ``[frozen]`` table keeps ports, pins, pin order and outline against
       that DEF, without its 256x128 macros, which the check cannot read
       with the derivative's. The router turns the row bits into the middle
       band near the east edge.
     - ``frozen`` of ``mxu_seq_w256``, which found 1,891 pins moved while the
       pins were left unfixed (run 18), and passes now
   * - D4
     - The wide macro's pins sit three M4 tracks apart between supply
       stripes, as the queue macros' do, which took about 400 spacing
       faults until their pin edge was moved onto the M5 grid. Global
       route does not model pin access.
     - high
     - Every weight macro's pin edge stands 20 nm inside an M5 track, as
       the queue macros' do, and detailed routing was tried on the first
       floorplan before any tuning.
     - run 18 (clean at the first detailed route; a trial with the macros
       on the site grid, ``PIN_EDGE_ON_M5 = 0``, ended with two M4 spacing
       faults), sign-off ``routing`` and ``drc``
   * - D5
     - Four slices drop 88 slice-control flops, so the chains come out
       near 885 flops and their table differs from the base's.
     - medium
     - The derivative has its own chain table in the integration notes,
       and no flop is added.
     - ``make checks-mxu_seq_w256`` (eight chains of 885 and 886 flops
       shift)
   * - M1
     - On a routed database the router also moves neighbouring wires and
       the clock trunks, whatever their wire type, and an ECO route that
       stops on an untouched net is cured by destroying that net's wires
       too. ``clock_tree`` compares cells, places and sinks, and
       ``base_layers`` cells and places, so a fix that rerouted the
       H-tree's trunk on M6 and M7 would still pass, and the drop-in clock
       arrival would never be measured again.
     - high
     - The fix's nets are routed alone in a scratch session read from the
       DEF, with all 31,522 other nets held as special wiring, and their
       wiring is spliced into the patched DEF. The stage stops on any
       change to a net outside the fix's list. ``[frozen]`` holds every
       metal and via layer with the fix's 73 nets under ``except``, and
       the port-register arrivals are measured again on the fix.
     - ``frozen`` of ``mxu_seq_w256_m1`` (cells added, removed, resized and
       moved 0), ``make metal-fix-negative``, ``make port-arrivals`` on the
       fix (run 19)
   * - M2
     - ``bench`` and ``gatesim`` run only the design description's bench,
       which must stay the locked testbench for the power workload and the
       bench goals, and which never reads 0x040. An extra bench counts only
       for coverage and mutants on the RTL and is dropped at a release, so
       no netlist simulation would read ``REVISION``.
     - medium
     - The ``REVISION`` bench is an extra bench of the fix's sign-off, and
       ``make m1-revision-netlists`` runs it on the fix's synthesized and
       final netlists. A ``[[fault]]`` that empties the patch sees that
       script fail.
     - ``faults`` of ``mxu_seq_w256_m1``, ``make checks-mxu_seq_w256_m1``
       (the bench passes on both netlists and fails on the derivative's)
   * - M3
     - Comparing a 10-bit word address with 0x010 takes about nine 2-input
       gates, so the two decodes, the three ORs, the two error gates and
       the tie-driven field bits need 30 to 40 spares, not 15. Every
       endpoint of the fix is a ``csr_`` port register in the north strip,
       which the plan kept spare-free, and the north tier is macros and
       channels, so the nearest spare was at least 84 um away.
     - medium
     - Spare groups in every standard-cell region, the port strips
       included: four in the north strip, one in each tier band of the
       east and west strips, twelve in the middle band. The fix takes 38
       spares, the nearest group 4 um from the registers it serves and the
       farthest 93 um.
     - the spare map in the specification, the fix's spare table in run 19
   * - B1
     - The metal fix drives ``REVISION`` bits 0, 8 and 16 through spare
       gates on its read select. If those spares keep every connection,
       revision 2 reads 0x00010101, or 0x00010301 once bit 9 is added, not
       0x00010200.
     - high
     - Bit 0's and bit 8's gates take their group's tie-low net in place
       of the read select, and bit 9 gains an OR with it. Each bit of the
       metal-fix field stays driven through its own gate input from a tie.
     - the ``ERROR_AT`` bench on the RTL and on the synthesized and final
       netlists (``make b2-error-at-netlists``), ``equiv`` of
       ``mxu_seq_w256_b2``
   * - B2
     - ``ISSUED`` after the sampling ``csr_clk`` edge depends on the
       divider phase: a drop raised in the second ``clk`` cycle of a period
       lands at the same edge as the next instruction's issue and reads
       n+1, and one cycle earlier it reads n. A decoder error can come
       while an earlier instruction still waits to issue, and three error
       bits belong to no instruction. A bench that checks only "``ISSUED``
       after the edge" passes on all of it.
     - high
     - The count is of issues in the ``clk`` cycles before the event's
       cycle, the same on either phase. The specification gives, for each
       error bit, which instruction the count points at, and that three
       bits only date the event.
     - ``tests/error_at/error_at_tb.sv`` (the same programs on both phases,
       each error bit's count), an extra bench of the level's sign-off
   * - B3
     - Freeing sites takes fill and decap out, and ``placement`` fails on
       any removed start cell that is not excepted. With ``base_layers``
       not kept, a cell resized in place (a driver of a newly loaded net, a
       ``scan_en`` buffer) passes ``placement`` and ``clock_tree``, and
       ``cells_resized`` is only a figure.
     - high
     - ``[frozen]`` keeps ``base_layers`` and ``placement``, with the new
       cells and the removed fill and decap under ``except`` as the ECO
       script lists them, so any other resize or move fails.
     - ``frozen`` of ``mxu_seq_w256_b2`` (run 20)
   * - B4
     - The ``csr_clk`` mean arrival at the north port registers stood at
       +4.5 ps at FF against the 5 ps bound, with no delay chain to steer
       it. A new leaf buffer would load a net that feeds the port
       registers' leaves, and new wires beside the clock nets load them by
       coupling: a first route of the ECO raised the csr_clk root and leaf
       wires' capacitance by 10 to 30% and the north row to +5.6 ps.
     - high
     - The gate hangs off the leaf with the fewest ``csr_`` port registers
       (every csr_clk leaf drives some), no buffer is added above a leaf,
       and the routing keeps the tracks beside the port registers' clock
       wires free on M3 and above. ``make port-arrivals`` runs on revision
       2 in its check target.
     - ``make port-arrivals`` on revision 2 (run 20)
   * - B5
     - The scan flops have no reset pin, so a gate enabled by the capture
       condition alone never loads the reset value: after ``csr_aresetn``
       alone following a capture the register keeps the old count, at
       power-up it reads X until the first error, and ``equiv`` fails
       against the resynthesized RTL, whose enable includes the reset.
     - medium
     - The gate's enable is the capture condition or the domain's reset
       being active, as the resynthesis gives it.
     - the ``ERROR_AT`` bench (power-up, ``csr_aresetn`` alone after a
       capture), ``equiv`` of ``mxu_seq_w256_b2``
   * - V1
     - Flat timing of ``set_max_delay -ignore_clock_latency`` takes the
       required time as the launch edge plus the period less the recovery
       time, with no uncertainty. In ``mxu_seq`` at SS the flat ``rst_n``
       row is 977.15 ps, so the path from the pin plus the recovery is
       172.85 ps. An arc that adds the 34.5 ps setup uncertainty reads
       207.35 ps and the view's row 942.65 ps, a miss of 34.5 ps at every
       level, corner and pin (69 ps for ``csr_aresetn`` with ``csr_clk``'s
       uncertainty), and an arc backed out of the model session's slack
       also carries the late arrival of the input delay's reference clock
       pin (847.3 ps at the pin against 575 ps of input delay).
     - high
     - The arc is the derated arrival at the synchronizer's reset pin less
       the arrival at the block's pin, plus the recovery time, worst over
       the pin's synchronizers, read from each path in the model's session
       and corner, with no uncertainty.
     - ``make views-check`` at all six levels, SS, TT and FF (run 21)
   * - V2
     - One value timed at zero input transition drops the path's
       dependence on it. In the SS view of ``mxu_seq`` the release path
       grows by 42.4 ps at 160 ps of transition and by 64.6 ps at the
       pin's 319.8 ps max_transition (18.6 and 24.3 ps for
       ``csr_aresetn``). A chip reset tree that delivers 160 ps would get
       42 ps more than the block's bound, and a views check at zero
       transition on both sides cannot see it.
     - medium
     - The arc is a table over the reset pin's transition, each point
       timed with that transition on the pin. The views check times both
       reset pins again at about half of the max_transition and at the
       max_transition, alike on both sides.
     - ``make views-check`` rows ``rst_n@159.9ps``, ``rst_n@319.8ps`` and
       the like at all six levels (run 21)
   * - V3
     - At the chip, ``-ignore_clock_latency`` starts the path at the
       launching register's clock pin, so the block's exception carried
       up measures from the chip's register that launches the reset, while
       the arc measures from the block's ``clk`` pin. Chip register clocked
       at 150 ps, block pin at 450 ps, SS: the view asks for release at
       the pin by 1,427.1 ps, flat timing with the exception by 1,127.1 ps.
       With the skew the other way round, flat timing passes a release
       that misses the synchronizer's recovery.
     - medium
     - The integration notes state one bound, referenced to the block's
       ``clk`` pin, and say what a chip that times flat or with the SDC
       view sets in place of the block's exception.
     - *Josselin-SEQ integration notes*, *Resets* and *Timing at the chip*
   * - P1
     - No macro enable is a register output. A weight macro's ``ce_in`` is
       the OR of ``read_a`` and ``write_a``, and a gate taken from the
       register ``read_a`` is closed on tile 0's first fill beat
       (``write_valid`` 1, ``read_a`` 0), so the write is lost and row 0
       of tile 0 is wrong at the east port. The queue's read enable comes
       through ``pop`` from the issue decision (+52.6 ps in run 14), and a
       gate samples its enable 50 to 90 ps ahead of the macro pin with a
       longer setup, so that path fails at SS. Registering it drops the
       first read after the queue fills.
     - high
     - Each weight gate takes the ``ce_in`` net, the queue's write gate
       ``input_valid``, and its read gate a non-empty queue, a superset of
       the read enable made from registers alone. A gate may pass an idle
       edge, never remove an enabled one.
     - the locked testbench on the RTL and both netlists, and the
       wrapper assertions in every run; setup at the gates at SS in the
       sign-off (+327.8 ps at worst in ``make macro-clocks``, run 22)
   * - P2
     - The ``clock_gate`` wrapper's ``ICGx1`` as the last stage drives the
       25 fF macro pin in about 130 ps with a 268 ps transition at SS (the
       macro allows 227 ps), lands the pin about 50 ps behind its
       registers' mean where the tree has it 15 ps ahead, and takes the
       register-to-macro hold at FF from +8.2 to about -12 ps. The tree
       script also stops on the count of macros on ``clk``.
     - high
     - Each gate drives its macro's own ``BUFx12f`` clock buffer from
       beside it, hangs on the tap, and takes the place of delay buffers
       in front of it. A gated macro counts as a macro cluster, 15 ps
       ahead of its registers' targets.
     - ``make macro-clocks``: macro pin slew 25.6 to 26.9 ps at SS,
       register-to-macro hold +18.0 ps at FF; ``check-clocks`` skew
       45.4 ps (run 22)
   * - P3
     - The own comparison of the revision's RTL with the first stepping's
       compares black boxes at their pins, so in macro A0's first idle
       cycle one design has a clock edge and the other none, a proved
       difference at all twenty pins. The project's macro models give an
       unknown output after a disabled edge, where a gated macro holds
       its output.
     - medium
     - In that comparison each macro is a stub whose registers load its
       inputs under its own enables, and a weight stub keeps reads and
       writes apart, so that a lost write stays visible after the next
       read. Capture, head and spare registers load a macro output only in
       the cycle after an enabled read. Each wrapper asserts that the
       enable implies the gate's enable at every edge.
     - ``make gated-clock-equiv`` and its two negative cases; the wrapper
       assertions in every bench run (run 22)
   * - P4
     - The goal has about 5 mW of margin at 98 to 101 mW expected. With
       four weight gates left open the level reads about 103.5 mW and
       passes, while the bench, the proof and the mutants see no change.
     - medium
     - A script counts each macro clock pin's rising edges on the
       workload's simulation of the final netlist against the cycles its
       gate's enable is high, within 1%, and fails on a pin that toggles
       every cycle.
     - ``make gate-edges`` and ``make gate-edges-negative`` (bypassed and
       held-open gate), run 22

   * - N1
     - At 171.2 um the narrower outline is 1.67:1 with about 59% routed
       utilization and channels under 14 um, and the project's floorplan
       check holds every layout to 3:2 within 1%, 49 to 55% and 13.5 to
       14.5 um channels, so the level fails it in CI and at its sign-off,
       though area recovery means exactly that.
     - high
     - The outline, utilization, channels and strips are the level's own,
       derived in the specification. The floorplan check and the
       utilization check take their windows per level from the level's
       layout settings, and the first stepping, the second stepping and
       their revisions keep the 3:2 outline at 52%.
     - ``make narrow-flow-check`` and ``check-utilization`` at every
       level; ``make flow-check-negative-windows``, the narrow layout held
       to the first stepping's windows, fails on outline, utilization and
       channel width (run 23)
   * - N2
     - "No overflow at global route" fails the floorplan that signed off
       (38 tracks over the adjusted capacity on 36 edges in run 14, all
       along the macros' north and south edges), and read against the real
       capacity it passed run 07, so it says nothing about the channels'
       loss of M3 tracks.
     - medium
     - A trial floorplan is judged at global route on the vertical edges
       inside the eight channels (none over the adjusted capacity), on
       the real capacity (none over it anywhere), and on the total over
       the adjusted capacity (at most run 14's 38 tracks).
     - ``make narrow-route-figures`` and its three negative cases; the
       trials of run 23, failed ones included
   * - N3
     - With the east edge kept, the west pins and ``clk`` move 19 um east
       in chip coordinates, so the weight bus does not stay as it is, and
       M9 stripes set from the core's west edge put the new VDD stripe
       1 um over the first stepping's VSS stripe, so a chip that keeps its
       grid connections over the block shorts the supplies.
     - medium
     - The M8 and M9 stripes and the supply pins keep their x from the
       east edge. The integration notes list the west pins, ``clk`` and
       the supply pins as moved, and state that the chip delivers ``clk``
       to the moved pin at the first stepping's latency.
     - ``make pin-compare`` (east and west pins from their own edge,
       supply pins and stripes from the east edge) and
       ``make pin-compare-negative``, which fails on a moved east pin, a
       moved west pin, and a supply shape moved off its place or onto the
       other net (run 23)
   * - N4
     - "A tenth" and a 48,900 um2 cap disagree: 0.9 x 54,309 is 48,878,
       and a 171.288 um die returns 19.008 um, less than a tenth of the
       width, so a chip that takes back a tenth overlaps the block.
     - low
     - The cap is 48,878 um2, and the die at most 171.23 um wide on whole
       sites.
     - the sign-off's die-area goal (48,853 um2, run 23)

Points taken without a failing case:

* ``csr_clk`` is declared with ``-edges {1 2 5}``.
* Rows run east on M6, and each strip gets a clock tap in every tier band.
* Clock cells are LVT. Hold into the macros is planned for, with the macro
  clock allowed to lead.
* Write-host reads check the scoreboard.
* The synchronized release is timed as a single-cycle path, and
  ``scan_mode`` holds synchronizer outputs inactive.
* The block's own IR drop is designed for 2% of the 3% per rail, the split
  that the integration notes give under *Power*.

Not taken: an SLVERR response for core-side registers during a core reset.
All registers sit on ``csr_clk``, so the AXI4-Lite slave keeps working
through a core reset.
