06: spacing between back-to-back macros, and port budgets on the final tree
===========================================================================

The four violations left by run 05 were M4 spacing between the weight
macros of neighbouring slices in the top and bottom tiers::

   violation type: Metal Spacing
     srcs: inst:u_weight_fifo.u_slice_5.u_macro_b.u_ram
           inst:u_weight_fifo.u_slice_6.u_macro_a.u_ram
     bbox = (67.9120, 12.1920) - (67.9320, 96.1920) on Layer M4

Each macro blocks M4 over its whole outline, and the slice columns, rounded
to whole sites, left 20 nm between them. The column pitch now includes the
M4 spacing before it is rounded up, which gives gaps of 74 nm (the
floorplan check allows up to 0.2 um) and an east strip of 25.89 um. The
placement was run again; it passed all 36 floorplan checks and detailed
routing closed with no violation.

The new placement gave another tree, and two timing checks failed at
sign-off by a few picoseconds:

   fail hold/func/SS: -0.006772 ns, inst_data[10] to
     u_inst_queue.input_data[10]$_DFF_P_/D; 7 of 16784 endpoints miss
   setup: +0.8 ps, csr_aresetn to u_clock_divider.u_reset_sync (the 1.15 ns
     bound on the reset pins)

Hold. Port delays count from the mean register arrival, and the flow had
fixed that reference when the tree was built. Evening the tree out on the
global routes moved the mean, so the flow's port budgets no longer matched
the sign-off's. The constraints are now read again after the tree is
evened out, before any hold repair.

Setup. The shift-mode repair of run 05 put ten buffers (about 250 ps) on the
csr_aresetn path where about 90 ps were needed: it mended the divider's
synchronizer behind the OR gate of the two resets, after the csr
synchronizer's fix had already delayed that input. The functional bound on
the reset pins then had 0.8 ps left. The shift-mode repair now pads to a
5 ps margin instead of 15 (the flow and the sign-off agreed on this removal
check within 3 ps in run 05). It then took ten buffers, against 60.

=============================  ============  ============  ============
figure                         run 05 fixes  gap 74 nm     SDC read
                               (gap 20 nm)                 again
=============================  ============  ============  ============
DRC left                       4             0             0
setup, worst (ps)              +59.8         +0.8          +82.9
hold, worst over modes (ps)    +6.1          -6.8          +4.4
clk insertion, skew (ps)       320.5, 71.5   324.6, 66.3   320.2, 59.6
csr_clk insertion (ps)         276.5         291.6         293.0
global route, tracks over      26            33            179
the adjusted capacity
hold buffers (all stages)      6,246         5,757         6,187
routed area (um2, util.)       28,116 (53%)  28,104 (53%)  28,150 (53%)
=============================  ============  ============  ============

Every edge counted in the overflow row had free tracks, and detailed
routing closed each time. The last column is the layout that went to the
full sign-off (run 07).
