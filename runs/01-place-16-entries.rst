01: first placement, 16 scoreboard entries
==========================================

The first netlist (``SCOREBOARD_ENTRIES`` = 16, 17,571 cells after
synthesis) was placed on the planned floorplan with scan flops swapped and
eight chains stitched, at 1.15 ns with OCV, uncertainty and ideal clocks.
The question was whether the floorplan of the specification holds the logic
and meets the 5% bar at SS before any RTL rework.

It did. Setup was met everywhere at SS (WNS 0, TNS 0, worst slack
+67.4 ps), so no RTL path had to be cut. The floorplan check passed all of
its items, and the placed netlist was proven equal to the RTL.

=============================  ==========================================
figure                         value
=============================  ==========================================
die, core                      190.296 x 285.390 um, 187.38 x 281.07 um
cells, taps, macros (um2)      3,746, 297, 23,033 over 52,667
utilization                    51.4%
scan flops, chains             6,468 flops, eight chains of 808 and 809
SLVT share of cells            2.6%
worst setup slack at SS        +67.4 ps
=============================  ==========================================

What we learned:

* The west and east strips came out at 19 and 26 um, not the 16 and
  27.7 um of the first sketch, because the slice columns are placed on
  whole sites from the core edges. The floorplan check holds the measured
  widths.
* Only 2.6% of the cells are SLVT, which leaves the ECO to 1.11 ns room to
  swap.

This run's logs were not kept. The figures above are from its reports as
read at the time, and the next run repeats it at 32 entries.
