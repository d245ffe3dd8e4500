Slice, first route
==================

The slice ``llc_slice`` was taken from the detailed placement through the
clock tree, global and detailed routing, fill, the GDS stream and the hand-off
views (``make final-slice views-slice``, 4 threads). Setup and hold were
repaired with the SS and FF corners loaded together. The sign-off groups
slack, electrical, clocks, routing, placement, macros and grid were then run
on the final DEF and GDS. The SRAM views are typical only, so every slack on a
path through an SRAM is an estimate.

Results
-------

Slack is in ps, from the flow's own timing after each stage (placement
estimates at the clock tree, global routes at global route, extraction after
detailed routing) and from sign-off's extraction at the end. TNS was 0 at
every point below.

=============================== =========== ========== ==========
Point                           SS setup    FF setup   FF hold
=============================== =========== ========== ==========
clock tree, after repair        22.3        201.7      15.0
global route, before repair     5.8         201.6      -0.2
global route, after repair      30.3        202.3      15.2
detailed route, extracted       37.3        217.2      11.5
sign-off, func                  38.4        219.9      12.2
=============================== =========== ========== ==========

Sign-off, functional mode, worst slack in ps:

====== ======= ======
Corner Setup   Hold
====== ======= ======
SS     38.4    29.0
TT     160.2   22.6
FF     219.9   12.2
====== ======= ======

The shift mode has the same hold slack and over 3.5 ns of setup slack.

All seven groups passed. The other figures, from sign-off unless marked:

================================= ==========================================
Item                              Result
================================= ==========================================
global route (flow)               190 tracks over the reserved capacity on
                                  186 gcell edges, no edge short of tracks
router violations (flow)          4 (see Macro gap)
router violations (sign-off)      0
wire                              571,158 um, 429,376 vias
standard cells                    35,974 (24,634 after synthesis), of them
                                  6,953 hold buffers
cell area                         5,883 um2, macros 17,157 um2
utilization                       56.0% of a 223.34 x 185.76 um core
mean clock arrival                233.6 ps (SS), 175.3 ps (TT), 143.4 ps (FF)
clock skew, all registers         31.1 ps
port registers off the mean       20.4 ps at most (limit 55.6 ps)
clock slew at TT                  41.4 ps (limit 60 ps)
================================= ==========================================

Run times were 39 s for the clock tree, 57 s for global routing with its
repair, 31 s for detailed routing, 9 s for the final database, 51 s for the
GDS stream and 35 s for the four view sessions. The whole flow from the
floorplan to the GDS took 3 min 54 s. The sign-off groups took 37 minutes,
of which the clocks group alone took 2,223 s.

Clock tree
----------

The specification asks for at most 250 ps of insertion delay and 30 ps of skew
at the slice registers. The first tree was built with the SRAM clock pins
taken off the net and the register tree alone reached 223.0 to 243.8 ps. The
SRAMs were then to be hung on the leaf nets of the register tree. That failed,
because the nearest register outside a clock gate was up to 140 um from a data
macro pin. Eight macros landed on one leaf net, whose slew rose to 1.6 ns, and
the tree's skew to 532 ps (excerpt in
``tools/logs/llc_slice_first_route.txt``). A copy of the nearest leaf buffer
for each macro did no better, since the long wire moved to the buffer's input
and clocked the farthest data macro 125 ps after the registers. The tree
builder, given the SRAM pins as sinks, gives each macro a leaf buffer of its
own and balances it with the registers (the macros arrive at 258 to 279 ps,
within the 21 ps spread of all clock pins, timed with derates), so the SRAMs
now stay on the net. With BUFx24 on the trunk, BUFx12 at the leaves, a skew
limit of 25 ps and a slew limit of 55 ps, the tree was estimated at 246.0 to
266.2 ps with 20.1 ps of skew. Other cell choices and cluster sizes gave 270
to 366 ps.

After routing the mean arrival at SS is 233.6 ps, which counts the port's
driving cell (about 17 ps), so the specification's 250 ps holds. The skew over
all registers is 31.1 ps, 1.1 ps over the specification's limit, although the
port registers stay within 20.4 ps of the mean. The tree's limit of 25 ps kept
too little in hand for routing, and 20 ps is the next setting to try.

The clock wires are estimated on M5 and the trunks are routed on M5 and M6.

Hold
----

The hold repair after the tree added 5,411 buffers. 4,025 of them drive a
scan input, because the chains are stitched by location and scan_en is left
free in the flow, so each short flop-to-flop hop must hold 15 ps. The margin
is 10 ps for the change from estimates to extraction and 5 ps for the flat
timing of the cluster. A further 1,376 were added on the global routes.

Global route
------------

With the platform's reserve of 25% on M2 to M6 the router ended with 190
tracks over the reserve, on 186 gcell edges (93 on M6, 52 on M3, 30 on M5).
Every such edge still has free tracks, and the router judged the design
routable, with 111% of the easy detailed-routing capacity asked for in the
tightest gcells and 0.6% of the die above 100%. The tightest area is the east pin edge of the second tag macro, whose 521
signal pins face the channel to the check-bit macros. A reserve of 15% left
11 edges over and 10% left 5, but the share of the die above what detailed
routing fills rose from 0.6% to 6%, so the reserve stays at 25%. The overflow
is not cleared.

Macro gap
---------

Detailed routing converged in five rounds and left four markers, all
spacing between the obstructions of the two tag macros on M1 to M4. The
back-to-back pair is placed 0.014 um apart, because the second macro's x is
rounded up to the 0.432 um grid from the end of the first (25.056 + 33.25 =
58.306 um, placed at 58.320 um). Sign-off's routing check does not count them.
With 0.1 um added before the rounding the gap becomes 0.446 um, and a trial
run through detailed routing ended with no violation. That change belongs to
the floorplan and is not in this run.

Streams and views
-----------------

The GDS is merged with KLayout from the final DEF, the platform's layer map
and the RVT and LVT cell libraries. The platform has no layout of the four
fakeram macros, so their cells are empty and sign-off takes them as black
boxes. The block pins are drawn on the pin datatype (251) alone, and are
copied onto the drawing datatype (0) of their layer, so that the top's wires
join drawn metal.

The LEF abstract has the 1,047 signal pins on M5 and the supply pins on the
M6 straps. The SS, TT and FF timing views were written one corner a session,
from the functional constraints without the port driving cell
(``constraints/llc_slice_views.sdc``).

Not checked
-----------

The sign-off checks drc, lvs, antenna, power, ir and the function and timing
checks outside the groups named above were not run. The setup repair on the
global routes rebuilt 257 cones of logic, and the routed netlist has not been
proved equal to the RTL. The timing views have not yet been read by the top.
