19: spare cells in the derivative and its first metal fix
=========================================================

The derivative ``mxu_seq_w256`` was laid out again with 28 spare groups
and with its clock clusters aimed at the first stepping's port-register
arrivals (commits 27c4b4e and 26fa2cc), built with
``make w256-flow-final`` (``FLOW_THREADS = 8``). Its whole sign-off gave
SIGNOFF PASS (30 checks, ``frozen`` included) and was recorded with
``--record`` at e2eb56e. ``make checks-mxu_seq_w256`` and
``make port-arrivals`` passed. Its first metal fix, ``mxu_seq_w256_m1``,
was made on that routed database with ``make metal-fix`` (4 threads) at
5e79e65, and its whole sign-off gave SIGNOFF PASS (31 checks, ``frozen``
and ``faults`` included), recorded at 277051e.
``make checks-mxu_seq_w256_m1`` passed. ``make views-check`` failed at
both levels on the two reset pins alone.

The first stepping's netlist, DEF and routed netlist rebuilt byte for byte
after the change to the shared cluster balance (51b3fc5c, 6c0e08f7 and
81c1c0e3).

Spared derivative
-----------------

The groups are placed after global placement on a grid by region (four in
each of the north and south strips, one in each tier band of the east and
west strips and of the four channels, twelve in the middle band), and
fixed with dont_touch before the resizer. The first trial put the tier
bands' groups at the tiers' centres and a middle column on the centre
line, where the H-tree's taps and spine stand, and global route stopped on
eight overlaps (DPL-0033 at ``clk_tap_slot_0_0`` and seven more). The
groups now stand a quarter of the tier's height from its inner edge, and
the middle band has four columns.

The cluster balance had searched one common target near the latest
cluster's arrival, and in run 18 it settled 14 ps earlier at SS than the
first stepping's, with the port clusters up to 23 ps early on the west
edge. Each cluster is now aimed at the mean of its registers' targets, a
port register's being its edge's. That took the delay buffers from 98 to
206 and the hold buffers from 1,762 to 1,816.

=====================================  ==================  ==================
figure                                 run 18              run 19
=====================================  ==================  ==================
spare groups, cells                    none                28, 308 (1.07%)
placed cells, utilization              28,424, 52.26%      28,815, 52.36%
setup, ``func`` SS / TT / FF           +56.3 / +227.9 /    +99.3 / +231.2 /
                                       +267.8 ps           +277.7 ps
hold, ``func`` SS / TT / FF            +26.1 / +17.4 /     +28.0 / +14.0 /
                                       +8.0 ps             +8.3 ps
hold, ``shift`` SS / TT / FF           +26.5 / +17.8 /     +27.9 / +14.4 /
                                       +8.0 ps             +9.0 ps
``clk`` insertion, skew at SS          296.5, 57.4 ps      296.2, 38.3 ps
``csr_clk`` insertion, skew at SS      279.7, 6.3 ps       279.8, 2.0 ps
port register skew                     24.3 ps             17.5 ps
mean ``clk`` arrival at the port       247.0 / 193.7 /     260.2 / 203.1 /
registers SS / TT / FF                 163.3 ps            170.3 ps
IR drop VDD, VSS                       1.26%, 1.27%        1.26%, 1.27%
power at TT                            104.4 mW            104.4 mW
global route overflow                  35 tracks on 33     46 tracks on 44
                                       edges               edges
router violations, DRC, LVS            0, pass, pass       0, pass, pass
=====================================  ==================  ==================

``make port-arrivals`` compares the mean arrival at each edge's port
registers with the first stepping's, both extracted from their DEFs:

=====  =========  =====================  =====================  =====================
edge   clock      run 18 SS / TT / FF    run 19 SS / TT / FF    fix SS / TT / FF
=====  =========  =====================  =====================  =====================
west   ``clk``    -23.3 / -17.9 / -14.2  -1.7 / -2.1 / -1.9     -1.7 / -2.1 / -1.9
north  ``clk``    -18.3 / -13.9 / -10.8  +0.6 / -0.8 / -1.3     +0.6 / -0.8 / -1.3
north  csr_clk    -0.4 / +2.1 / +3.5     +0.9 / +3.0 / +4.2     +1.4 / +3.4 / +4.5
south  ``clk``    -16.9 / -10.9 / -7.3   -1.1 / 0.0 / +0.6      -1.1 / 0.0 / +0.6
east   ``clk``    -15.5 / -10.4 / -7.3   -0.5 / +0.3 / +1.0     -0.5 / +0.3 / +1.0
=====  =========  =====================  =====================  =====================

``csr_clk`` is the nearest to the 5 ps bound. Its clock gate has no delay
chain in front of it, so the balance cannot move it, and one buffer there
would add about 12 ps at FF.

First metal fix
---------------

The fix connects 38 spares of five groups and their ties. The script
reuses decode terms that the layout already computes (each found by its
cell and inputs, or the stage stops), which takes the read decode to seven
gates and a buffer and the write decode to nine.

==========  =====================================  ======  ============
group       use                                    spares  distance
==========  =====================================  ======  ============
spare_g02   three read decode gates and the read   9       4 to 7 um
            select's buffer, two write decode
            gates, ``rresp_q[1]``, ``bresp_q[1]``
spare_g01   four read decode gates, ``rdata_q``    9       18 to 48 um
            bits 0, 8 and 16
spare_g03   five write decode gates and the        7       44 to 54 um
            write select, ``rdata_q[3]``
spare_g00   ``rdata_q`` bits 1, 2, 5 and 7         8       87 to 90 um
spare_g13   ``rdata_q`` bits 4 and 6, one write    5       80 to 93 um
            decode gate
==========  =====================================  ======  ============

A first version put an XOR2 at every changed register input, as planned.
Each group has one, so the twelve took twelve groups up to 174 um away,
and the sign-off's ``electrical`` check failed on 17 pins with up to
0.80 ns of slew against 0.32 ns and one load of 51 fF against 46 fF. The
script now uses an XOR2 only where one stands near, otherwise a NOR2 and
an inverter of one group within 95 um, and drives a register beyond 80 um
through the group's buffer. The worst slew on the fix is 0.289 ns.

The 73 nets of the fix (35 existing, 38 new) were routed alone in a
scratch session read from the DEF, with the other 31,522 nets held as
special wiring: global route 0.5 s, detailed route 6.7 s, no violation.
Their wiring was spliced into the patched DEF, and a comparison with the
start found every other net unchanged.

=====  ==========  =====  ==========
layer  wire added  via    vias added
=====  ==========  =====  ==========
M2     -26 um      V1     33
M3     -15 um      V2     93
M4     +972 um     V3     187
M5     +603 um     V4     218
M6     +826 um     V5     72
M7     +3 um       V6     12
=====  ==========  =====  ==========

The GDS differs from the spared derivative's on M2 to M7 and V1 to V6
alone (``make metal-fix-masks``), and on no base layer, M1 or V0.

==============  ==========  ==========  ==========  ==========
new paths       setup SS    hold SS     setup FF    hold FF
==============  ==========  ==========  ==========  ==========
``func``        +1,253 ps   +118.6 ps   +1,786 ps   +44.6 ps
``shift``       +8,722 ps   +118.6 ps   +9,255 ps   +44.6 ps
==============  ==========  ==========  ==========  ==========

Sign-off of the fix: ``frozen`` 27 of 27 (cells added, removed, resized
and moved 0, 73 nets rerouted, every metal and via layer unchanged outside
them), ``equiv`` against the patched RTL's netlist and ``rtl`` against the
patched RTL pass, setup +99.3 ps at SS, hold +8.1 ps (``func``) and
+8.5 ps (``shift``) at FF, wire 563,082 um against 560,719 um.

Lines of the fix's recorded sign-off run (277051e)::

   PASS  electrical   13 of 13 items passed, 103 s
   PASS  slack        45 of 45 items passed, 104 s
   PASS  frozen       27 of 27 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  lvs          7 of 7 items passed, 205 s
   PASS  routing      6 of 6 items passed, 403 s
   PASS  drc          3 of 3 items passed, 817 s
   PASS  faults       1 of 1 items passed, 11 s
   SIGNOFF PASS mxu_seq_w256_m1: 31 passed; not applicable: antenna, levels, record

``frozen`` gave 0 changes on ``base_layers``, ``clock_tree``, ``ports``,
``pins``, ``pin_order``, ``outline`` and each of the 20 metal and via
layers outside the 73 excepted nets, and found no excepted name without a
change.

Not checked
-----------

* The DRC deck ran on 116 of the die's 580 windows in each run, which
  need not include the fix's wires. A second draw on the fix
  (``--only drc --seed 2``) passed too. The router's check and the
  sign-off's ``routing`` check found no fault on the fix's wires.
* ``rtl`` rests on random cycles for 11 of its 24,885 compare points, all
  in the instruction decoder, which the fix does not touch.
* The sign-off's DRC, power and IR figures rest on the macros' typical
  views, as before.
