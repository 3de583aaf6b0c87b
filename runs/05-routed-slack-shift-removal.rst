05: first routed timing, shift-mode removal and the scan enable tree
====================================================================

The route of run 04 (four violations left) was finished to GDS and timed by
the sign-off's slack and electrical checks, on its own extraction, in both
modes at SS, TT and FF. The project's clock check read the flow's own
extraction.

Setup met everywhere (+61 ps), and the clock met its limits (clk 319.5 ps of
insertion and 71.1 ps of skew over every sink, macros included; csr_clk
277 ps), some 30 ps better than the global-route estimate. Two checks
failed::

   FAIL  slack  42 of 45 items passed
     fail removal/shift/SS: -0.075518 ns (at least 0), csr_aresetn to
       u_clock_divider.u_reset_sync.stage_second$_DFF_PP0_/RESETN;
       4 of 6 endpoints miss, by 0.2905 ns in all
   FAIL  electrical  11 of 13 items passed
     fail slew/func/SS: 18 pins over; worst rebuffer2331/A 0.3417 ns
       (at most 0.32)

Removal. The functional constraints take the hold check off the reset pins
(assertion is asynchronous), so the flow never repaired it. Shift mode times
the resets as ordinary inputs, with a minimum delay of zero from the mean
clock arrival, and the synchronizer flops are clocked about 70 ps after the
reference register at SS once the derates are applied, with a removal time
of 38 ps. Hold is now repaired a second time after global routing, in a
session that reads the shift constraints alone (``flow/shift_hold.tcl``),
padding only the ends that miss.

Slew. The 18 pins are one INVx1 driving nine inverters of the scan enable
tree. Under the functional constraints ``scan_en`` and ``scan_mode`` are
held constant, so the timer gives their nets no slew and repair never sees
them. After timing repair on the global routes, slew and load are repaired
once more with that case analysis lifted (and set again before the stage's
constraints are written). The scan enable tree itself was intact: 7,241 SE
pins behind it and two loads on the port net.

=============================  ===========  ===========  ===========
figure                         run 05       shift hold   case lifted
=============================  ===========  ===========  ===========
setup, worst (ps)              +61.0        +56.2        +59.8
hold, worst over modes (ps)    -75.5        +6.2         +6.1
slew violations                18           18           0
clk insertion, skew (ps)       319.5, 71.1  321.2, 71.6  320.5, 71.5
DRC left                       4            4            4
routed area (um2, util.)       28,120       28,116       28,116
                               (53%)        (53%)        (53%)
=============================  ===========  ===========  ===========

The first shift-mode repair padded 840 ends to the 15 ps margin although
only 13 missed; with ``-hold_missed_only`` it took 19 buffers.
