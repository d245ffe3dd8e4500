Top floorplan
=============

The top ``llc_cluster`` is 966.656 x 480.16 um. The eight slices stand in two rows
of four with their pin edges facing a spine of about 90 um along the middle of
the die, which holds all of the top's logic and the sensor. The mesh ports
enter at the two ends of the spine, and the clock, reset and test pins enter
on the north edge at the central channel. Power comes from bumps on M9 and is
carried on M8 and M9. The plan that this layout follows is given in *LLC
cluster specification*, section Floorplan.

The floorplan script takes the slice's size from its LEF view and derives
the outline and every position from it, so a slice of another size moves the
slices, the spine edges, the sensor and the bumps but keeps the rules. The
figures below are those of the top flow on the views of the routed slice
(227.664 x 190.08 um). Most were printed by the run recorded in *Top, first
route*. The slice columns, the port regions and the sensor rails changed after
that run and are given as the current scripts place them. The first placement,
recorded in *Top, first placement*, was made on the views of the placed slice,
226.8 um wide.

Outline
-------

Every position snaps to 0.432 um in x and 2.16 um in y, where the placement
sites (0.054 um), the rows (0.27 um) and the M4 and M5 tracks (0.048 um)
meet. The core is inset 2.16 um from the die.

========= ============================================= =========
Direction Derivation                                    Size (um)
========= ============================================= =========
width     4 x 227.664 (slices) + 3 x 12 (channels)      946.656
          + 2 x 10 (margins)                            966.656
height    2 x 190.08 (slices) + 90 (spine)              470.16
          + 2 x 5 (margins)                             480.16
========= ============================================= =========

The outline is 2.01 to 1. The spine edges snap to 194.4 and 285.12 um, so the
spine is 90.72 um high, with margins of 4.32 um at the south edge and 4.96 um
at the north edge.

Slices
------

North-row slices are placed R0 with their pins on the south edge. South-row
slices are mirrored about x (MX), so their pins are on the north edge. Both
rows abut the spine.

============= ======= ======= ===========
Instance      x (um)  y (um)  Orientation
============= ======= ======= ===========
``u_slice_0`` 9.936   285.12  R0
``u_slice_1`` 249.264 285.12  R0
``u_slice_2`` 488.592 285.12  R0
``u_slice_3`` 727.92  285.12  R0
``u_slice_4`` 9.936   4.32    MX
``u_slice_5`` 249.264 4.32    MX
``u_slice_6`` 488.592 4.32    MX
``u_slice_7`` 727.92  4.32    MX
============= ======= ======= ===========

The column pitch is the slice width plus the 12 um channel, snapped down once
to the 0.432 um step (239.328 um), so that no channel is wider than 12 um. The
west column stands at the 10 um margin snapped to the same step (9.936 um).
All three channels are therefore 11.664 um wide, and the east margin is
11.072 um. The central channel runs from x = 476.928 to 488.592 um, centred on
482.76 um, and carries ``clk`` on M7 and the reset and test nets from the
north edge to the spine.

Rows are kept 2 um back from the slices. Row pieces under 14 um wide are
removed, because the taps at their ends would not cover them, so the
channels and the side margins hold no cells. Taps stand every 25 um along the
rows.

Spine
-----

The spine holds all of the top's logic and the sensor, which stands at 65%
of the die width. The timing-driven placer places most of the logic freely.
The ingress and egress of each port gather at its own end and towards the
arbiters, merges and configuration decoder in the middle.

The registers that face the mesh pins are held to a region at their port's
end of the spine during global placement. They are the ingress port register
(``port_header``, ``port_data``, ``port_valid``) and ``ready_q``, and the
egress output register (``rsp_header``, ``rsp_data``) and ``head_valid``.
Each region spans the spine less the 2 um slice halo and is sized for the
area of its registers at ``port_register_density``. Other cells may enter it.
The regions are removed after global placement, because the legalizer would
push every other cell out of them and repair buffers join no group.

====== ================== ================== ========= ==========
Region x (um)             y (um)             Registers Area (um²)
====== ================== ================== ========= ==========
west   2.160 to 12.960    196.400 to 283.120 619       225.6
east   953.694 to 964.494 196.400 to 283.120 619       225.6
====== ================== ================== ========= ==========

The ingress registers every accepted request beat at the port before it
hashes the address and checks the credits, because the input arrives 450 ps
into the 1,111 ps cycle. The port register takes the beat in every cycle, and
``port_valid`` tells whether it holds one, so the request valid does not fan
out to the 336 data and header bits.

Earlier regions held all of each port's ingress and egress registers (2,747
of them), and about 7,000 nets then crossed each region's inner edge against
about 2,600 horizontal tracks in the spine. The first global route ran short
of tracks on 32,405 gcell edges with them, so they were left out of the run
recorded in *Top, first route*.

The request and response buses pass the sensor on the horizontal layers
(M2, M4 and M6) above and below its keep-out. The bus nets, and all the nets
that leave the slices, are held to M4 to M7, whose resistance is a quarter to a
half of that of M2 and M3, because they cross up to 800 um in one cycle. The
mesh port nets are not held to a layer range.

=================================== ====================
Item                                Value
=================================== ====================
spine height                        90.72 um
keep-out height                     26 um
height left beside the keep-out     64.72 um
M2 tracks (0.036 um)                1,797
less one in 7.5 under the rails     1,558
M4 tracks (0.048 um)                1,348
less those at rail via stacks       about 1,110
M6 tracks (0.064 um)                1,011
less 6.4 um under the M8 straps     about 910
usable horizontal tracks            about 3,580
bus wires across any cut            1,250
track use beside the keep-out       35% (limit 60%)
=================================== ====================

Spine repeaters
---------------

The buses that cross the spine in one cycle are the request broadcast from
each ingress to all eight slices, the slices' responses to the merge at the
spine centre and from there to the far egress, the grants from the arbiters
at the centre and the credits back to the ingress. Each runs on M4 to M7
(the layers above), and is repeated with ``BUFx12f_ASAP7_75t_L``. At SS this
buffer has about 21 ps of intrinsic delay, 0.46 kΩ of drive resistance and
2.3 fF of input capacitance. A segment of length L then takes the buffer's
delay into the wire and the pin, plus 0.38 rcL² for the wire itself, with r
and c of the layer.

===== =========== =========== ========= ============= ==========
Layer r (Ω/um)    c (fF/um)   Spacing   Segment (ps)  ps/mm
===== =========== =========== ========= ============= ==========
M4    20.3        0.189       120 um    57            475
M5    19.3        0.172       130 um    57            440
M6    11.9        0.176       165 um    60            362
M7    12.5        0.147       175 um    58            333
===== =========== =========== ========= ============= ==========

The spine's long runs are horizontal, on M6 where tracks allow and on M4
otherwise, so the plan is one repeater every 120 to 160 um and 360 to 480
ps/mm (before the 5% derate). A segment of 50 um costs 560 to 630 ps/mm
because the buffer's own delay then dominates. The placement estimates price
every signal wire as M5 rather than as the mean of all layers (32.3 Ω/um),
so that the repairs space the repeaters for the layers that the buses take.

============================ ============ ================= ================
Crossing                     Length (um)  Wire and buffers  Path budget
============================ ============ ================= ================
request, ingress to slice    up to 790    300 to 380 ps     crossing share
response, slice to merge     up to 380    140 to 180 ps     with the merge
response, merge to egress    up to 480    170 to 230 ps     and egress
grant, arbiter to slice      up to 390    140 to 190 ps     grant share
credit, slice to ingress     up to 540    200 to 260 ps     crossing share
============================ ============ ================= ================

The lengths are the pin-to-pin distances of the worst path to each end in the
routed top. The repeater spacing and the delay per mm that the layout reached
are recorded in *Top, timing closure*.

Sensor
------

The sensor ``u_sensor`` (20 x 16 um) is placed R0 with its pins on its west
edge. Its centre is at x = 628.19 um, 65% of the die width, and y = 239.12
um, in the middle of the spine.

================================= ===================================
Item                              Box (um)
================================= ===================================
macro                             618.192 231.12 638.192 247.12
keep-out (macro and 5 um halo)    613.192 226.12 643.192 252.12
signal corridor (west halo)       613.192 233.48 618.192 245.10
supply region                     613.192 213.84 643.192 265.68
================================= ===================================

No cell is placed in the supply region, which also covers the halo. M1 to M7
are blocked over the macro and its halo, except in the corridor, which spans
the sensor's pins with 1 um to spare. In the corridor the vertical layers
stay blocked and the horizontal ones are open, so a wire can enter it only
from the west and only to end on a sensor pin. Only the sensor's 19 signal
nets have a reason to go there. ``flow/top/check_keepout.py`` reads the final
DEF and fails on any signal wire inside the keep-out, but those of the
sensor's own nets in the corridor (``make keepout-top``, part of
``final-top``).

Pins
----

==================================== ====== ======================================
Pins                                 Layer  Place
==================================== ====== ======================================
``west_*`` (620)                     M4     west edge, y = 194.4 to 285.12 um
``east_*`` (620)                     M4     east edge, y = 194.4 to 285.12 um
``clk``                              M7     north edge, x = 483.344 um
``rst_n``, ``scan_en``,              M5     north edge, x = 478.38 to 488.268 um
``test_mode``, ``scan_in``,
``scan_out``
``VDD``, ``VSS``                     M9     the straps of the grid
``VDD_SENSOR``, ``VSS_SENSOR``       M9     the five sensor straps under each bump
==================================== ====== ======================================

The pin constraints take the central channel from the outline's 12 um
channels (x = 477.328 to 489.328 um) rather than from the snapped columns, so
``clk`` stands 0.584 um east of the channel's centre. Every north pin still
lies inside the channel.

Power grid
----------

The core rails ``VDD`` and ``VSS`` form one grid. The sensor's supply
``VDD_SENSOR`` and return ``VSS_SENSOR`` are separate nets with their own
straps and bumps, and the core grid is kept out of the whole supply region.

======== ============================================ ======== ======================
Layer    Use                                          Width    Pitch
======== ============================================ ======== ======================
M1, M2   rails along every row edge                   0.018    0.27
M5       straps in the spine and channels, to M8      0.216    5.4 a pair
M7       a pair every 15.12 um over each slice,       0.544    15.12 a pair
M8       a pair under every bump row, and a pair      1.6      32.4 a pair
         halfway between rows on every other gap,
         outside the slices
M8       a pair in every gap between the supply pin   1.7      5.4 a pair
         pairs of a slice
M9       a pair under every bump column               1.6      30.24 a pair
M9       two pairs between each two bump columns      1.6      10.08 from the column
M8       sensor straps over the macro                 2        3
M8       three sensor straps under each sensor        2        5
         pad, at its feed points
M9       five sensor straps under the sensor          2        3
         bump column
         one of them at its middle
======== ============================================ ======== ======================

In each core pair on M8 and M9 VDD lies 2.4 um west of (or south of) its line
and VSS 2.4 um east of (or north of) it. The lines are the bump rows and
columns and, for the added M9 pairs, the lines a third and two thirds of the
way to the next column. The slice pairs on M8 have VDD below, 1.0 um from VSS.
The vias between M5, M7, M8 and M9 have a cut pitch of 0.114 um, as the ASAP7
deck requires above M6. The V6 arrays between the slices' M6 pins and the M7
pairs have a cut pitch of 0.078 um, which keeps the deck's 45 nm spacing of
V6 cuts. The M8 straps over a slice cross every M9 strap above
it, and the M7 pairs join those straps to each of the slice's M6 supply pins
every 15.12 um along them, so a pin that draws its current evenly drops about
0.4 mV between two feeds. The core grid's M8 stops at the slices, and no via stack runs
from M9 straight down to a slice pin, because its M8 pad would sit closer to
the slice's M8 straps than the layer's spacing allows.

The slice pins come in pairs, ``VSS`` 0.096 um below ``VDD`` in the slice's
own frame, every 5.4 um. The M8 pairs fill the gaps between them, 0.164 um
clear of the pins on each side. The gaps lie 0.366 um higher in the flipped
bottom row, so the slices of each orientation have a grid of their own. The
M7 pairs are on the routing tracks, one of them with ``VDD`` 0.64 um west of
the middle of the slice (x = 113.832 um in its frame) and ``VSS`` on it.

The sensor's M8 straps cross the macro and both of its M7 supply pins. The
``VDD_SENSOR`` straps lie in the half of the pins toward the supply bump above
the macro, and the ``VSS_SENSOR`` straps in the half toward the return bump
below it. The grid generator refuses a macro strap within a strap width of
the macro edge, so it draws only the pair next to the middle of the pins, and
the script copies the other straps from that pair with their vias to the
pins. The straps run on east of the macro to reach the M9 straps.

The five M9 straps fill the 15 um pad of the bump column, and the two rails
share them by height. The supply straps run from the top of the supply pad
down over the supply M8 straps, and the return straps from the bottom of the
return pad up over the return M8 straps. Under each pad three M8 straps, at
the pad centre and 5 um to either side, tie the five M9 straps together at
the feed points. Every crossing takes the core grid's M8 to M9 via of 1.6 x
1.6 um, widened by whole cuts.

============== ========================= ================= ========================
Rail           M8 over the macro, y (um) M9 straps, y (um) M8 under the pad, y (um)
============== ========================= ================= ========================
``VDD_SENSOR`` 240.62, 243.62            239.62 to 263.78  251.28, 256.28, 261.28
``VSS_SENSOR`` 234.62, 237.62            216.38 to 238.62  218.88, 223.88, 228.88
============== ========================= ================= ========================

The M9 straps are centred on x = 628.528 + 3 i um, i = 0 to 4, and the M8
straps over the macro run from x = 619.192 to 641.528 um.

An estimate with the resistances and feed model of the sign-off's static IR
check gives a drop of 4.32 mV for the two rails together (0.62%) on the power
grid stage's database. The earlier rails, one M9 strap for each, dropped
17.2 mV on the routed top.

Grid sizing
~~~~~~~~~~~

The grid is sized at the typical corner (0.7 V), for a drop of at most 2% (14
mV) on each core rail at the top. Each slice draws the 56.64 mW of its own
power analysis, and the top's cells draw 26.6 mW, a quarter of it in each end
of the spine, where the ingress and egress registers sit.

==================================== ========== ============ =============
Load on each core rail               Power (mW) Current (mA) Share
==================================== ========== ============ =============
one slice                            56.64      80.9
eight slices                         453.1      647.3        94.5%
top cells                            26.6       38.0         5.5%
top cells, west end (x < 91 um)      6.9        9.8
top cells, east end (x > 847 um)     7.2        10.3
total                                479.7      685.3
==================================== ========== ============ =============

Each core rail has 216 bumps at 30.24 x 32.4 um, 3.2 mA a bump on average,
and three feed points a bump on the strap under its pad (648 a rail, see
Bumps). The wire resistances are those of the platform's RC file, turned into
sheet resistance at the layer's minimum width. That file gives none for M8
and M9, and the estimate takes M7's value for both. With it the estimate
below matched the sign-off's pin voltages of the last routed top to 0.3 mV
rms over its 368,882 cell pins.

========== ==================== ========================
Layer, cut Sheet or cut (ohm)   Wire as drawn (ohm/um)
========== ==================== ========================
M1         1.27                 70.4 (0.018 um rail)
M2         0.83                 46.2 (0.018 um rail)
M5         0.46                 2.14 (0.216 um strap)
M6         0.38                 1.32 (0.288 um slice pin)
M7         0.40                 0.74 (0.544 um strap)
M8, M9     0.40                 0.25 (1.6 um), 0.24 (1.7 um)
V4, V5     11.8 a cut
V6, V7     8.2 a cut
V8         6.3 a cut
========== ==================== ========================

The static IR check takes a slice's current at the middle of each of its 35
supply pins, 2.3 mA a pin. The grid takes the current up at the middle and
carries it sideways on M8, and the M7 pairs repeat every 15.12 um along the
pins. The estimates below are those of the middle feed, and the whole
sign-off run gives the present figures.

===================== ========================================== =========
Part of the path      Size                                       Drop (mV)
===================== ========================================== =========
slice pin up to M8    0.34 to 0.39 um of pin to the M7 straps,   2.3
                      32 cuts a crossing (0.26 ohm) and two
                      crossings a pin, then 1.2 um or less of M7
                      and 75 cuts to M8
M8 across the slice   35 straps a rail, 1.7 um, to an M9 strap   3.2
                      at most 5.8 um away
M9 and bumps          three straps a rail in every 30.24 um,     5.5
                      196 or 210 cuts to each M8 strap
slice middle, total                                              11.0
M1, M2 rails and M5   rails at most 2.7 um to a strap, M5 at     6.0
in the spine end      most 16.2 um to M8, M5 to M8 stack of
                      28 cuts a level (about 1.0 ohm)
M8 and M9 to the end  M8 up to 30 um from the last column        4.9
spine end, total                                                 10.9
===================== ========================================== =========

The parts come from the solved grid with the layers above them set to a
negligible resistance, so the parts of a path add up to its total.
The solve is a resistive network of the whole grid with the routed top's
cell powers and the bump feed points, and it draws a slice's current evenly
at the middles of its pins, where the sign-off's model shares it by the
pins' conductance. It is the stricter of the two. Shared as the sign-off
shares it, the current of a slice gives 4.5 to 7.7 mV on ``VDD`` and 5.8 to
9.5 mV on ``VSS`` at the slice middles of the present grid.

The earlier grid carried that current to the middle along the pins alone,
from the nearest M9 strap of the rail, 5.7 um away for ``VDD`` of
``u_slice_4`` (7.5 ohm a pin). That path gave most of the 23.1 mV, 3.30%, that
the sign-off read there, and the drop of each slice followed the distance
from its middle to an M9 strap of the rail. The first grid that took the
current up at the middle fed the pins at their middles only, which a review
found to hide up to 87 mV along the pins of a slice whose cells draw their
current all along (finding G1 of *LLC cluster design review*), so the M7
pairs now repeat.

=========== ======================== ========================================= =========
Rail        Grid                     Worst place                               Drop (mV)
=========== ======================== ========================================= =========
``VDD``     present, clean run       spine east end (959.4, 238.4)             10.34
``VSS``     present, clean run       spine west end (5.6, 243.5)               9.93
``VDD``     present, sign-off        spine east end (958.2, 243.8)             9.85
``VDD``     present, sign-off        ``u_slice_4`` middle (123.77, 99.54)      7.1
``VSS``     present, sign-off        spine west end (5.2, 241.9)               10.1
``VSS``     present, sign-off        ``u_slice_3`` middle                      7.6
``VDD``     present, estimate        ``u_slice_4`` middle (123.77, 99.54)      11.0
``VDD``     present, estimate        spine east end (959.4, 240.6)             10.9
``VSS``     present, estimate        ``u_slice_7`` middle (841.75, 99.93)      10.5
``VSS``     present, estimate        spine west end (3.8, 243.5)               9.5
``VDD``     earlier, sign-off        ``u_slice_4`` middle (123.77, 99.54)      23.1
``VDD``     earlier, sign-off        spine west end (2.7, 243.8)               21.7
``VDD``     earlier, estimate        slice middles                             43.1
``VSS``     earlier, estimate        slice middles                             42.5
=========== ======================== ========================================= =========

The clean run of commit 1d3c700 (*Whole sign-off*) took 480.1 mW in all.
Its drop of ``VDD``, the worse rail there, is drawn below, from no drop
(blue) to 14 mV (red), with each slice coloured by the drop at its middle.
The other rows of the present grid marked sign-off come from an earlier
sign-off run of it, in which ``VSS`` was the worse rail.

.. image:: images/llc_cluster_ir_vdd.png

The grid costs routing in the spine and at the slice middles. The share of
each signal layer's area taken by supply wires and via pads is given below
for the spine between the slice halos and for the area over the slices, each
shape counted once, so a pad on a strap counts twice. With their spacing the
M5 straps take about 12 of the 112 M5 tracks in every 5.4 um of the spine,
against 8 of 225 in every 10.8 um before. The M7 pairs take 1.18 um of every
15.12 um over the slices (8% of the M7 tracks there). The M6 to M9 stacks of the earlier grid
took M6 and M7 pads over every slice pin under an M9 strap.

===== ================ ================ ================ ================
Layer Spine, earlier   Spine, present   Slices, earlier  Slices, present
===== ================ ================ ================ ================
M5    2.53%            8.75%            0                0
M6    0.20%            1.28%            0.52%            0.08%
M7    0.08%            0.75%            0.91%            1.92%
===== ================ ================ ================ ================

Bumps
-----

The bumps form a regular grid centred on the die, with pads of 15 um. The
grid has as many columns and rows as the die holds at the bump pitch of
30.24 x 32.4 um, which gives 31 columns and 14 rows, 434 bumps in all.

================ ======================================
Item             Value
================ ======================================
columns          x = 29.728 + 30.24 i um, i = 0 to 30
rows             y = 29.48 + 32.4 j um, j = 0 to 13
``VDD``          (i + j) even, 216 bumps
``VSS``          (i + j) odd, 216 bumps
``VDD_SENSOR``   column 20, row 7: (634.528, 256.28)
``VSS_SENSOR``   column 20, row 6: (634.528, 223.88)
================ ======================================

Each rail's bumps are 60.5 um apart along a row and 64.8 um along a
column, and the nearest bump of the same rail is 44.3 um away on the
diagonal. The two sensor bumps are 18.3 um (supply) and 16.5 um (return)
from the sensor's centre, well within 50 um. The static IR check takes three
feed points for each core bump on its own strap, at the pad centre and 5 um to
either side, and fifteen for each sensor bump, at the same three heights on
each of its five straps.

Scan at the top
---------------

There are sixteen chains. Chain k starts on an entry flop
(``scan_entry_k``), enters slice k/2 on its chain k mod 2, leaves it through
a lockup latch (``scan_lockup_k``, a latch open while ``clk`` is low), runs
through the k-th of sixteen shares of the top's scan flops, taken from west
to east, and ends on an exit flop (``scan_exit_k``) that drives
``scan_out[k]``. The latch holds the slice's last bit for half a cycle, so
that the slice's later clock can't race the top's first capture.

The entry and exit flops are scan flops on ``clk`` with D and SI on the same
net, placed in the spine row nearest the scan pins. In the functional mode the
scan ports keep the mesh budget of 450 ps, and a port can't reach a slice pin
up to 480 um away, or be reached from a far top flop, within the 631 ps left.
With the flops in place the ports meet it with no exception, and each chain
is one inverting bit longer at each end.

The last stage of the clock divider (``u_clock_divider.count[2]``) is left
out of its chain, with its scan input on its own D. The tree builder clocks it
about 300 ps ahead of the other registers, as the source of ``sample_clk``,
and its output is a clock net, which hold repair does not buffer. Its
successor on the chain missed hold in shift by 197 ps at SS. Shift is
unchanged by it, since ``test_mode`` then clocks the ``sample_clk`` registers
from ``clk``.

===================================== =================================
Path (functional mode, SS)            Setup slack (ps)
===================================== =================================
``scan_in`` to ``scan_entry_k``       343.5 or more
``scan_exit_k`` to ``scan_out``       231.7 or more
``scan_in`` straight to a slice pin   down to -378.0 (before the flops)
last top flop to ``scan_out``         down to -418.4 (before the flops)
===================================== =================================

Files
-----

=============================== =================================================
File                            Contents
=============================== =================================================
``flow/top/settings.tcl``       sizes, margins, grid, bump, clock tree and
                                repair settings
``flow/top/floorplan.tcl``      outline, slices, sensor, rows, taps, pins and
                                the regions of the mesh-facing registers
``flow/top/pdn.tcl``            power grid, sensor rails and routing keep-out
``flow/top/bumps.tcl``          bump grid, used by floorplan and grid
``flow/top/bumps.py``           writes ``flow/top/bumps.toml``, the feed points,
                                from the outline of the floorplan DEF
``flow/top/global_place.tcl``   timing-driven global placement, then the port
                                regions are removed
``flow/top/scan.tcl``           chain stitching, the partition hookup and the
                                entry and exit flops
``flow/top/place.tcl``          repair, detailed placement and setup reports
``flow/top/views.tcl``          slice and sensor views, of one corner or several
``flow/top/cts.tcl``            clock trees, the early leaves of the grant and
                                request bus registers (``early_clock_registers``,
                                ``early_clock_levels``), then setup and hold
                                repair at SS and FF
``flow/top/global_route.tcl``   global routing and repair on its wires
``flow/top/route.tcl``          fill, detailed routing and extraction
``flow/top/eco.tcl``            repair on the extracted routes
                                (``eco_setup_margin``, ``eco_hold_margin``)
``flow/top/final.tcl``          supplies of the added cells and the final
                                database, from the ECO stage's database
``flow/top/check_keepout.py``   signal wires clear of the sensor keep-out
=============================== =================================================

The layer ranges of the spine bus nets are set by the tool layer's placement
hook, and the skew and slew limits of the clock tree by its clock-tree hook.
The placement, clock tree and global route stages also source its repair
hook, which sets how hard and with which cells the repairs work, and the ECO
stage between routing and the final database runs its routed repair, which
routes and extracts each change again (see *Flow tools*).
