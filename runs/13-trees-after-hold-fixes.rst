13: both trees with the hold fixes, and the choice of the H-tree
=================================================================

Runs 11 and 12 were made side by side. Run 11 balanced the H-tree at both
corners but needed a hold margin of 25 ps, because the flow's estimate of
long input nets at FF was 16 ps too kind. Run 12 priced the estimates by the
extraction rules, which is that cause, and kept the stock tree. This run
puts the two together and settles the tree. Every layout here is built from
the synthesized netlist with ``SCAN_REORDER = 1``, the extraction-rule
estimates and the reset branches of run 12, at ``FLOW_THREADS = 4`` (the
choice) and 8 (the signed-off layout, run 14).

The stock tree also got a macro lead. Its macro clock buffers were aimed at
the mean register arrival, and the SRAM inputs were the largest class of
hold buffers in run 12 after the port inputs: ``u_slice_6.u_macro_a`` alone
took 465, clocked 27 ps after its write registers at FF. With
``MACRO_CLOCK_LEAD = 20`` the script aims every macro 20 ps ahead, as the
specification allows.

Results
-------

Slack is the sign-off's (``--only slack,clocks``, run folders
``build/signoff/run-14``, ``htree-m12`` and ``htree-m16`` of this session's
cache). Insertion and skew are the project's clock check at SS over all
6,945 ``clk`` sinks with the macro clock pins. Hold buffers and their classes
come from ``make hold-causes`` at FF, overflow from ``make congestion-map``
on the router's report after the last repair.

=================================  ========  ========  ========  ========
figure                             stock,    stock,    H-tree,   H-tree,
                                   run 12    lead 20   12 ps     16 ps
=================================  ========  ========  ========  ========
hold margin (ps)                   12        12        12        16
setup, func SS (ps)                +85.1     +75.7     +48.5     +48.9
hold, func FF (ps)                 +8.6      +11.5     +8.6      +8.2
hold or removal, shift FF (ps)     +8.6      +11.1     +7.6      +8.3
``clk`` insertion at SS (ps)       317       314.3     294.6     297.3
skew over every sink (ps)          65        65.5      43.1      45.5
``csr_clk`` insertion at SS (ps)   302       301.3     274.1     274.2
hold buffers                       4,778     3,452     2,291     2,308
of them on input ports             2,607     2,322     1,708     1,724
on SRAM inputs                     1,919     915       458       439
between registers                  185       145       67        66
on scan hops                       52        52        48        69
overflow (tracks, edges)           24, 24    54, 50    29, 28    38, 36
=================================  ========  ========  ========  ========

The macro lead halved the SRAM-input buffers of the stock tree and gave it
3 ps more hold at FF, but it kept the stock tree's skew of 65 ps and its
insertion of 314 ps, above the specification's aims of 60 and 300 ps. The
H-tree with the fixed estimates met hold at FF with margins of 12 and
16 ps, where it had needed 25, with 2,300 hold buffers against 5,428 in run
11, and met both aims. Its worst setup path is the weight stream's
``wt_valid`` into the enable of a lane clock gate (+48.9 ps at 16 ps). The
port's budget counts from the mean register arrival (281 ps at SS), and the
gate's clock pin, a cluster level above its registers, sees the edge at
190 ps::

   wt_valid to u_weight_fifo.west_lane[2].u_gate.u_icg_south_1/ENA, SS
   input external delay    0.6325 at 0.9139
   data arrival                   1.2013
   clock at the gate's CLK        1.3395, setup 0.0548, uncertainty 0.0345
   slack                          +0.0489

We sign off the H-tree, as the specification plans it, with a margin of
16 ps. It costs 17 buffers more than 12 ps and leaves 8.2 ps of hold at FF
in both modes, which keeps 2 ps above the 6 ps that we hold back for flat
timing at the chip, where 12 ps left 1.6 ps. ``flow/config.mk`` now defaults
to ``CLOCK_TREE = htree`` and ``HOLD_SLACK_MARGIN = 16``. The stock tree
stays available with ``CLOCK_TREE = stock`` and the 20 ps macro lead.

Overflow
--------

Run 08 ended global routing 179 tracks over the adjusted capacity on 172
edges, 170 of them horizontal, over the outer columns of the weight macros
and at their edges, where only M6 crosses a macro (``make
congestion-map``): 52 over slice 4's macro A, 37 over slice 2's macro A and
23 over slice 3's macro B. Every run here leaves 24 to 54, none over the
real capacity, scattered one to seven to a place along the macros' north and
south edges, with no cluster. The drop came with run 12's estimates priced
by the extraction rules, which moved the placement, and with the scan
re-order and the smaller hold repair, which take wires off the macro
columns. The designed tree moves them little (29 and 38 against 24), and
detailed routing is clean on every layout.

Not checked on these layouts: the whole sign-off, which run 14 gives on the
layout chosen here.
