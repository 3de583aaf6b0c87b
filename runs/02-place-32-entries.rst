02: placement at 32 scoreboard entries
======================================

``SCOREBOARD_ENTRIES`` was raised to 32, the largest allowed value, to come
nearest the planned size (see the specification's *First cell counts*).
Synthesis gave 19,284 cells and 7,178 registers. The flow read both corners
(setup at SS, hold at FF) for the first time.

Setup at SS still meets with margin, so the deeper scoreboard costs the
issue decision nothing visible at placement. The worst paths now start at
``inst_valid`` and end on the instruction queue's level and ready
registers, through the push count's adder:

::

   Startpoint: inst_valid (input port clocked by clk)
   Endpoint: u_inst_queue.level[7]$_SDFF_PP0_
     575.0  575.0 ^ input external delay
     ...
                1011.6   data arrival time
                1075.6   data required time
                  63.9   slack (MET)

This is a port path with half the period as its budget. It will lose the
clock tree's insertion once port budgets follow the tree, so it is the
first path to watch after the tree is built.

=============================  ==========  ==========
figure                         run 01      run 02
=============================  ==========  ==========
cells after synthesis          17,571      19,284
placed instances (with taps)   n/a         26,418
scan flops, chain lengths      6,468,      7,172,
                               808 to 809  896 to 897
utilization                    51.4%       52.1%
worst setup slack at SS        +67.4 ps    +63.9 ps
SLVT share of cells            2.6%        2.9%
=============================  ==========  ==========

The floorplan check passed all 36 items, the placed-design constraint check
found no unconstrained endpoint and no unmatched name, the placed netlist
was proven equal to the RTL, and the early sign-off run passed lock,
placement, exceptions, constrained and sdc (35,969 timed endpoints).

The run used the flow settings in the work tree at commit 42e05e0, with the
two-corner settings that were committed afterwards.
