Top, first route
================

The top ``llc_cluster`` was taken from synthesis through the clock tree,
global and detailed routing, fill and the GDS stream (``make final-top``, 4
threads) on the views of the routed slice (227.664 x 190.08 um). Setup and
hold were repaired with the SS and FF corners loaded together. The routed
layout was then run through the sign-off groups named below.

Results
-------

Slack is in ps, from the flow's own timing after each stage (placement
estimates up to the clock tree, global routes at global route, extraction
after detailed routing) and from sign-off's extraction at the end, in the
functional mode. TNS is in ns.

=============================== ================ ========== ========= ==========
Point                           SS setup (TNS)   SS hold    FF setup  FF hold
=============================== ================ ========== ========= ==========
placement (ideal clocks)        -67.4 (-9.3)     59.6       not run   not run
clock tree, after repair        -235.5 (-281.5)  45.7       150.1     2.8
global route, before repair     -260.1 (-320.8)  -39.8      141.3     -47.4
global route, after repair      -144.4 (-163.1)  48.8       170.9     15.0
detailed route, extracted       -91.9 (-55.5)    40.8       220.3     11.0
sign-off, func                  -110.6 (-51.42)  42.8       223.4     8.7
=============================== ================ ========== ========= ==========

Sign-off, worst slack in ps:

====== ============ =========== ============ ===========
Corner Func setup   Func hold   Shift setup  Shift hold
====== ============ =========== ============ ===========
SS     -110.6       42.8        4,402.1      21.8
TT     119.2        25.6        4,575.2      12.0
FF     223.4        8.7         4,667.9      5.1
====== ============ =========== ============ ===========

Other figures, from the flow unless marked:

================================= ==========================================
Item                              Result
================================= ==========================================
global route                      645 gcell edges over the reserved capacity
                                  by 650 tracks, no edge short of tracks;
                                  tightest gcell 100% of what detailed
                                  routing fills, at (490.2, 277.0) um
router violations                 0 (flow), 0 (sign-off)
wire (sign-off)                   2,041,425 um, 881,067 vias; M4 723,662 um
                                  and M6 666,945 um
standard cells                    59,801 (25,347 after synthesis), of them
                                  6,605 registers, 208 clock buffers and
                                  7,512 hold buffers
utilization                       77% of the core, slices included
clock tree estimate at SS         347.7 to 611.3 ps over all sinks, 58.4 ps
                                  of skew over the registers and slice pins
mean clock arrival (sign-off)     542.7 ps (SS), 427.4 ps (TT), 362.0 ps
                                  (FF); ``sample_clk`` 568.4, 432.6 and
                                  353.9 ps
clock skew (sign-off)             256.2 ps over all clock pins, the divider
                                  included; port registers within 22.5 ps
                                  of the mean (limit 55.6 ps)
clock slew at TT (sign-off)       101.5 ps at the divider, 60 ps or less at
                                  every other pin (limit 60 ps)
IR drop (sign-off, TT)            see IR drop
================================= ==========================================

Run times were 1 min 42 s for the clock tree, 2 min 25 s for global routing
with its repair, 8 min 50 s for detailed routing, 9 s for the final database
and about 2 min for the GDS stream. The whole flow from the floorplan to the
GDS took about 19 minutes. The timing group of sign-off took 31 minutes,
most of it in the clock and constraint audit. Log excerpts of the runs
described here are in ``tools/logs/llc_cluster_first_route.txt``.

Port regions and congestion
---------------------------

The first global route, on the floorplan of *Top, first placement*, overflowed
by 211,552 tracks on 70,913 gcell edges, 32,405 of them short of tracks, and
after 50 rounds it still judged the die unlikely to route. The overflow lay in
two walls across the whole spine height, at the inner edges of the two port
regions (x = 47 um and 918 um). The placer had held each port's 2,747
registers in its region and set their logic just outside it, so about 7,000
nets crossed each inner edge, where the spine has about 2,600 horizontal
tracks. Regions 115.8 um wide only moved the walls to x = 117 and 849 um and
made the overflow worse (302,376 tracks). With the regions left out, the
first routes overflowed by 110,607 tracks, and the router's own rounds cleared
every edge short of tracks. The port paths are longer for it (see Timing).

======================== ==================== =============== ==================
Port regions             Overflow, first      Edges short     Edges short,
                         routes (tracks)      of tracks       last round
======================== ==================== =============== ==================
46.2 um wide             211,552              32,405          31,160 (stopped)
115.8 um wide            302,376              40,722          37,964 (stopped)
none                     110,607              11,322          0
======================== ==================== =============== ==================

Slice pins under the M5 straps
------------------------------

The first detailed route ended with 1,328 violations (shorts, end-of-line and
spacing on M6, cut spacing on V6), all at the pin edges of the slices, and the
extraction refused the shorts. The M5 straps of the spine ran up to 0.1 um
from the slice edges, and every slice pin under a strap could only be reached
through a via up to M6, which landed in the slice's M6 blockage. The straps
now stop at the 2 um slice halo, where no row needs them, and detailed routing
converged with no violation.

The slice abstract blocks M5 and M6 over the whole slice, pins included, so a
pin can only be entered straight along its own M5 track from the spine.

Clock tree
----------

The tree from ``clk`` reaches the top's 6,605 registers, the eight slice
clock pins, the lockup latches and the divider. The slice timing views carry
the slice's own insertion delay (about 220 to 260 ps at SS), so the tree
builder balances the top's registers to the slices' registers: at SS the
slice clock pins are reached at about 300 to 330 ps and the top's registers
at 542.7 ps on average. The divider stage is clocked about 265 ps ahead of
the last register, as the source of ``sample_clk``,
whose tree (one root and three leaf buffers for the 28 registers of the
sensor interface and the sensor pin) is built behind the clock mux. The trunk uses BUFx24 and the leaves BUFx12, with a
skew limit of 25 ps and a leaf slew limit of 55 ps, as in the slice.

The divider stage hangs on a trunk net of the tree, beside the input of the
next trunk buffer, and that net's driver stands far from it, so its clock pin
sees 101.5 ps of slew at TT.
That is the only pin over the limit of 60 ps. A leaf buffer of its own next
to the divider, added after the tree, would bring it under.

The first tree left the divider's last stage on a scan chain. Its output
feeds ``sample_clk`` and is not buffered for hold, and the next flop missed
hold by 197 ps at SS with ``scan_en`` free. The divider is now left out of its
chain (see *Top floorplan*, section Scan at the top), and hold repair closed
every other end.

Timing
------

Setup misses only at SS in the functional mode, at 2,372 of 19,095 ends
(-110.6 ps, -51.42 ns in all) and at 47 of 580 output ports (-83.6 ps,
-1.49 ns). Hold is met at every corner of both modes, and the shift mode has
over 4.4 ns of setup slack. The failing ends at SS, from sign-off's report:

==================================== ====== =========== ==========
Path                                 Ends   Worst (ps)  TNS (ns)
==================================== ====== =========== ==========
west request ports to west ingress   1,005  -84.4       -30.74
east request ports to east ingress   1,007  -56.4       -17.03
``east_rsp_ready`` to east egress    300    -34.3       -2.30
east egress to ``east_rsp_*``        47     -83.6       -1.49
ingress to slice request pins        53     -57.2       -0.99
arbiter grant to slice grant pins    7      -110.6      -0.25
slice request to east arbiter        2      -59.7       -0.10
==================================== ====== =========== ==========

Most of the misses are port paths, which count from the mean register
arrival with 450 ps taken outside. Without the port regions the placer sets
the ingress and egress registers further from their ports, and the hash,
credit and FIFO paths are longer than in *Top, first placement*, where the
worst port path was -21.3 ps with ideal clocks.

The worst single path is the west grant to ``u_slice_0``: the slice takes
431 ps of the period at its ``rsp_west_grant`` pin, and the grant register
is clocked 276 ps after the slice's clock pin (late against early), since the
tree balances the top's registers to the slice's own. The wire and buffers from the arbiter
have 280 ps left after the register and take 392 ps::

    0.5789 ^ u_west_arbiter.grant[0]$_DFF_P_/CLK
    1.0769 ^ u_slice_0/rsp_west_grant (llc_slice)
    1.4142 ^ u_slice_0/clk (llc_slice)
   -0.4310    0.9663   library setup time
             -0.1106   slack (VIOLATED)

The request crossing, from the ingress bus registers to the far slices,
misses at 53 ends by up to 57.2 ps.

IR drop
-------

The power group ran the bench's workload on the final netlist at 1.111 ns and
passed. The top's own cells draw 21.85 mW. No whole run of the slice was at
hand, so the slices count with what their Liberty states, which is nothing,
and the core rails carry the top's cells alone. The sensor counts twice: its
Liberty views state 1.4 mW of leakage on ``VDD_SENSOR`` and the locked limits
add 1.4 mW as macro power, so its rail carried 2.8 mW (4 mA) in place of
2 mA.

=============== ========= ============ ============ ======================
Rail            Power     Worst drop   Share        Place
=============== ========= ============ ============ ======================
``VDD``         21.85 mW  20.4 mV      2.92%        (518.1, 276.2) um
``VSS``         21.85 mW  16.8 mV      2.40%        (518.1, 276.5) um
``VDD_SENSOR``  2.8 mW    38.0 mV      5.43%        sensor supply pins
``VSS_SENSOR``  2.8 mW    20.4 mV      2.91%        sensor return pins
=============== ========= ============ ============ ======================

All four rails are over the limit of 2%, and the core rails are so before the
slices add their power. The sensor's supply and return together drop 8.34%,
against their budget of 2% together. The worst core drop lies in the top rows
of the spine, about 22 um from the VDD strap of the nearest M8 pair, where
each row is fed only by the M5 straps (0.12 um every 10.8 um). Wider or closer
M5 straps in the spine, or M7 straps between the M8 pairs, are the next step.
The sensor's supply runs through one M9 strap of 1.6 um from its bump, about
17 um (11 squares at 0.4 ohm a square), and one M8 strap across the macro to
its M7 pins, about 9.5 ohm in all. At the sensor's 2 mA it would still drop
about 2.7%. The sensor straps can be made several times wider, since the core
grid is cut out of the whole supply region.

Failing items
-------------

Sign-off groups run on the final DEF and GDS, each in its own folder:

=================================================== ======= =========================
Group                                               Time    Result
=================================================== ======= =========================
slack, electrical, clocks, sdc, constrained,        31 min  slack and clocks fail,
exceptions, corners, parasitics                             the rest pass
placement, macros, grid, routing, antenna           33 min  all pass, antenna N/A
                                                            (no rules in the kit)
power, ir                                           31 min  power passes (24.65 mW),
                                                            ir fails on every rail
=================================================== ======= =========================

The failing items:

* ``slack``, setup in the functional mode at SS: -110.6 ps, 2,372 of 19,095
  ends, -51.42 ns in all, and at the outputs -83.6 ps, 47 of 580 ports,
  -1.49 ns. The causes are given under Timing: port paths that lost the port
  regions, the grant and request crossings against the slices' pin budgets,
  and the tree that clocks the top's registers about 230 ps after the slice
  pins, as the specification asks (section Clocks).
* ``clocks``, clock slew at TT in both modes: 101.5 ps at
  ``u_clock_divider.count[2]``, against 60 ps, at one pin of 6,605. The
  divider hangs on a trunk net (see Clock tree).
* ``ir``: ``VDD`` drops 2.92%, ``VSS`` 2.40%, ``VDD_SENSOR`` 5.43% and
  ``VSS_SENSOR`` 2.91%, against 2%, with the slices' power left out and the
  sensor's counted twice (see IR drop).

Second pass
-----------

The routed top was taken through the flow a second time, from the floorplan
to the GDS stream, with five changes made in the order below. The netlist of
synthesis and the slice views were kept: the sensor's new views differ only in
leakage, which synthesis does not use, so synthesis was not run again. The
flow took 18 minutes 40 seconds (detailed routing about 8 minutes, again
converging with no violation).

======================================= ================ ================
Item                                    First route      Second pass
======================================= ================ ================
placement, SS setup (TNS)               -67.4 (-9.3)     -58.8 (-4.6)
clock tree, SS setup (TNS)              -235.5 (-281.5)  -109.1 (-66.5)
global route before repair (TNS)        -260.1 (-320.8)  -189.2 (-95.3)
global route after repair (TNS)         -144.4 (-163.1)  -139.5 (-166.8)
detailed route, extracted (TNS)         -91.9 (-55.5)    -126.3 (-87.1)
detailed route, SS hold                 40.8             21.3
detailed route, FF setup / FF hold      220.3 / 11.0     179.8 / 13.4
sign-off, SS setup (TNS)                -110.6 (-51.42)  -142.7 (-112.2)
sign-off, SS setup failing ends         2,372, and 47    2,272, outputs
                                        outputs          all met
sign-off, total power                   24.65 mW         23.7 mW
IR drop ``VDD`` / ``VSS``               2.92% / 2.40%    1.71% / 1.83%
IR drop, sensor supply / return         5.43% / 2.91%    1.75% / 0.70%
sensor supply and return together       8.34%            2.46%
global route, last round                645 edges,       1,037 edges,
                                        650 tracks over  1,104 tracks over
standard cells (hold buffers)           59,801 (7,512)   57,428 (5,529)
======================================= ================ ================

Slack is in ps and TNS in ns, as in Results.

GDS stream of mirrored blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream reader looks for a LEF given by a relative path in the DEF's own
folder. It did not find the slice and sensor abstracts there and put in
macros of no size, so a block placed ``FS`` was mirrored about its corner.
The merge now gives every LEF by its absolute path and stops when one is
missing. The outlines of the eight slices and the sensor in the new GDS
equal their DEF boxes, the south slices included (``u_slice_4`` at
(9.936, 4.32) to (237.6, 194.4) um, for example). The old GDS failed the same
comparison at all four south slices.

Sensor leakage
~~~~~~~~~~~~~~

The locked limits add the sensor's 1.4 mW as macro power, so the sensor's
Liberty views now state no leakage and its rails carry the 2 mA once. The
views were made again by their generator and read back in the layout tool
at all three corners.

Divider clock pin
~~~~~~~~~~~~~~~~~

After the tree is built, every register clock pin that shares a net with a
tree buffer is moved behind a leaf buffer of its own, placed at the pins'
centre. In this run that was only the divider's last stage
(``clknet_leaf_0_clk``, beside two tree buffers).

Power grid
~~~~~~~~~~

The core grid gets a second M8 pair halfway between two bump rows, in every
other gap, which puts pairs at y = 205.3 and 270.1 um in the spine. The worst
rows of the spine were 22 um from a VDD strap and are now 13 um from one. The
gap of the sensor rows is skipped, because a strap there would cross the
macro. The added straps lie above the routing layers and take no signal
tracks.

The sensor's rails now run on two M8 straps of each net across the macro and
two M9 straps of each net from the bumps, all 2 um wide (the layer's greatest
width) and 1 um apart, with the M8 straps drawn on over the region to the
east edge of the M9 straps. Each crossing of straps of one net takes the core
via, widened by whole cuts to 2 um. The sensor's supply points for the IR
check still land on the inner M9 strap of each net.

Mesh port nets
~~~~~~~~~~~~~~

The port regions were kept out, since they overflowed the routes, and the
mesh port nets with their buffer chains (4,050 nets at placement) were held
to M4 to M7, as the spine buses are. The estimates up to global routing
improved, but they count these nets at the upper layers' resistance, and
the gain did not hold after detailed routing. The extracted slack is 34 ps
worse than in the first route, and the total over twice as large. The change
should be taken back before the next pass.

The worst path is now an east request input, ``east_req_header[19]`` to the
east ingress FIFO. It passes 17 cells of hash and FIFO logic and four hold
buffers (about 115 ps), and its register is clocked 57 ps before the register
that the input delay counts from. Hold repair buffers the mesh inputs for
their FF hold, which the port paths then pay for at SS.

Sign-off and open items
~~~~~~~~~~~~~~~~~~~~~~~

The groups slack, clocks and electrical, and power and ir, were run on the
new DEF, each in its own folder. Electrical, power and ir pass. IR drop is now
under 2% on every rail, with the worst core drop at the spine's centre
(11.9 mV on ``VDD`` at (529.6, 240.6) um). The ir check counts the slices at
what their Liberty states, which is nothing, because no whole run of the
slice exists, so the core rails still carry the top's cells alone. The
project's own sensor check fails: the supply and the return together drop
17.2 mV (2.46%) against 14 mV. Slack fails at SS in the functional mode, as
described under Mesh port nets.

The clocks check had not finished when the pass was closed at its time
limit, and it was stopped, so the divider's clock slew with its own leaf
buffer is unchecked. The check took 31 minutes on the first route.

Flat timing was not run again, and the drc and lvs group, the layout group
and the equivalence of the final netlist were not run in this pass.

Not checked
-----------

In the first route, the group drc and lvs was started last and stopped
unfinished. Its first item had already failed: the four south slices, placed
MX, stand mirrored below their places in the GDS (y = -185.76 to 4.32 um in
place of 4.32 to 194.4 um). The merge reads each slice from the DEF as an
empty cell, which has no height to mirror about, and the slice's layout is
copied in only after. The GDS can't be traced until the merge places mirrored
blocks by their LEF size. The check levels waits for a whole run of the slice.
The final netlist has not been proved equal to the RTL, and the flow's repairs
rebuilt cones of logic. Flat timing across the slices was not run here: the
top is timed by the slice's Liberty views as given. The sensor's views are
typical only, so the paths through it are estimates. The top's cell count grew
from 25,347 after synthesis to 59,801, of which 7,512 are hold buffers and
most of the rest repeaters on the spine buses and port paths.
