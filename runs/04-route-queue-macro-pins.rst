04: detailed routing and the queue macro's pins
===============================================

The first detailed route (after run 03's changes) closed all but 426
violations, which did not fall after the fourth round. All but four lay in
one column, at the pins of the mirrored instruction queue macro
(``u_inst_queue.bank[0]``, orientation MY, east edge at x = 76.29 um)::

   Violations left: 230 Metal Spacing on M4, 92 Lef58SpacingEndOfLine on M4,
     47 Corner Spacing on M4, 44 Lef58EolKeepOut on M4, ...
     30 at ( 76.19 164.21 ) - ( 76.30 165.53 ): pins or wires hemmed in
        by obstructions or supply wires
   violation type: Corner Spacing
     srcs: net:_07245_ net:VDD
     bbox = (76.2440, 151.5120) - (76.2610, 151.5360) on Layer M4

The queue macro has 210 signal pins of 24 x 24 nm at a pitch of three M4
tracks on its pin edge, with its own VDD and VSS stripes on M4 ending 24 nm
inside that edge. The router reaches each pin by a via up to M5. On the
mirrored macro the nearest M5 track lay inside the pin, so the via's M4
enclosure reached back towards the stripe ends and broke their spacing. On
the other queue macro (R0) the M5 track lies 14 nm outside the edge, and its
vias stand clear. The weight macros have fewer pins per micron and routed
clean either way.

A first fix moved the mirrored macro by 13 nm to put its pins on an M3
track, which was the wrong layer: 390 violations were left. The floorplan
now computes the shift from the M5 track grid, so that the mirrored macro's
edge meets the M5 tracks as the other queue macro's does (26 nm east of the
site grid at that time).

Moving a macro meant placing again. That placement also put one row pin
(``arr_wt_row[385]``) 36 nm below its tier band, which the floorplan check
failed; the pin placer may snap a pin one track past its region. The row
pins' regions now stop 0.2 um short of each band's edges, and the check
passed all 36 items again.

=============================  ==========  ==========  ==========
figure                         first       M3 track    M5 track
=============================  ==========  ==========  ==========
queue macro x (um)             67.932      67.945      67.958
DRC left after detailed route  426         390         4
antenna violations             0           0           0
routed area (um2, util.)       28,146      28,054      28,120
                               (53%)       (53%)       (53%)
=============================  ==========  ==========  ==========

The four left were between back-to-back weight macros of neighbouring
slices, whose M4 obstructions stood 20 nm apart; run 06 takes them up.
Detailed routing took about 25 s on 8 threads each time.
