Slice, sign-off run
===================

The slice ``llc_slice`` was built again from the current RTL, from synthesis to
the GDS (``make final-slice``, 4 threads), and the whole sign-off was run on it
(``signoff run signoff/llc_slice.toml -j 4``). The run took up four points left
open by the first route: the gap between the tag macros, the global-route
overflow, the clock skew and the hold margin for flat timing. The SRAM views
are typical only, so every slack on a path through an SRAM, and the power and
IR figures, are estimates.

Verdict
-------

The run had not ended when this record was written. Every check that had
ended passed, except these two::

    FAIL  structure    5 of 6 items passed, 76 s
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": east_req_header[0], east_req_header[1], east_req_header[2], east_req_header[3], east_req_header[4] and 7 more
    FAIL  gatesim      0 of 22 items passed, 2976 s
            fail synth/test=directed: fails from seed2, ones: %Error: llc_cluster.sv:591: Assertion failed in llc_cluster_tb.dut.g_grant_check[6].single_grant: 'assert' failed.

Neither comes from the layout, and neither can be cleared by the flow.

The twelve unread inputs are bits [5:0] of both request headers. They address
a byte inside a 64-byte line, which the slice never uses. The sign-off
configuration now allows them with that reason, which this run did not yet
have.

Every gate-level run fails from the second random start and from all ones, on
the synthesized and on the final netlist alike. The top's ``single_grant``
assertion is disabled only while ``core_rst_n`` is low. From such a start the
reset controller leaves it high until the synchronized reset arrives, and the
assertion fires at 1000 ps on grant registers that no reset has touched yet.
The assertion needs to wait for the first reset. The failure is listed in
``signoff/pending``.

The sign-off configuration as committed gave the sensor macro a model and no
views, and every layout and timing check stopped at once with ``macro
thermal_voltage_sensor: there is no file (no lef given)``. This run gave that
entry the sensor's LEF and Liberty views, as the cluster's configuration does.

Floorplan and global route
--------------------------

The first route ended global routing with 190 tracks over the reserve on 186
gcell edges. The congestion map showed two causes. The second tag macro turned
its 521 pins east into a 15 um channel that also held the check-bit pins, and
its wires crowded the corner where that channel meets the logic band. In the
far row, the two data macros of one part (even and odd ways) share their write
data and meet in the read mux, but stood about 100 um apart, so 512 write nets
and the read data crossed the row on M6 over the macros.

The far row now stands each even-way macro across a channel from the odd-way
macro of the same part. Its two end macros face inward and stand flush with the
core edges, and the four channels share the width (21.7 um each). The middle
row turns both tag macros toward one channel, 45.8 um wide, over the tag logic,
and the two check-bit macros likewise across one channel. The row gap grew
from 4.32 to 10.8 um, the placement density from 0.55 to 0.50 with the same
core, and M6, which reaches no cell or macro pin, keeps a reserve of 20% in
place of 25%. Each step was judged by a global route of the placed design:

=============================================== ===============
Floorplan (placed design, no tree)              Overflow
=============================================== ===============
first route's floorplan                         201 tracks
tag channel widened to 24 um                    196
row gap 10.8 um, central data channel 21 um     80
data parts facing each other                    60
tag macros facing each other, density 0.50      20
tag channel 44 um and more                      17
=============================================== ===============

Other reserves were tried and dropped. Taking M6 to 15% or all layers to 20%
gained one to six tracks, and a region reserve can only take capacity away.
Wider halos, a lower density (0.35) and keep-outs at the macro corners gave no
gain, and the lower density and wider halos made the clock tree up to 30 ps
longer.

The second macro of a back-to-back pair is now rounded up from 0.1 um past the
first. The tag macros no longer share a pair, and the pairs that stood closest
(the second tag macro and the first check-bit macro) are 0.446 um apart.
Detailed routing converged with no marker, and sign-off's routing check passed.

Clock tree
----------

The tree was built with the same limits as before (25 ps of skew, 55 ps of
slew). A limit of 20 ps was tried first, and gave a tree of eight levels with
307 to 323 ps of insertion. After detailed routing, the router's own clock
tree repair rebalanced the tree against the extracted wires in two rounds and
routed the changed clock nets again. Its own skew figure fell from 40.6 to
35.4 ps (``tools/logs``), and it counts skew otherwise than sign-off does.

The spread of clock arrival over all registers at sign-off is 24.3 ps at SS,
22.1 ps at TT and 21.5 ps at FF. The mean arrival at SS is 260.0 ps, which
counts the port's driving cell, and is 10 ps over the specification's 250 ps.
The excess was there before routing: the tree of the placed design reached
257.2 to 279.9 ps, against 246.0 to 266.2 ps on the old floorplan with the
same limits. Its cause was not isolated. The placements tried at lower
densities and wider halos gave longer trees still.

Hold
----

The hold repair keeps 15 ps, of which 5 ps is for the flat timing of the
cluster. The tree repair after routing spent part of it. At FF the worst port
path (``west_req_data[31]``) keeps 6.5 ps, inside the 4 to 6 ps that flat
timing needs. The four worse endpoints are scan hops inside the slice
(``SI`` pins of response and request queue registers), at 3.5 to 4.6 ps, whose
clocks the top does not touch.

Results
-------

Slack in ps at each point, with TNS 0 unless shown.

=============================== =========== ========== ==========
Point                           SS setup    FF setup   FF hold
=============================== =========== ========== ==========
clock tree, after repair        35.2        179.6      15.0
global route, before repair     -5.8        192.4      -7.0
                                                       (TNS -81.6)
global route, after repair      38.0        191.8      14.7
detailed route, extracted       37.9        204.0      4.7
sign-off, func                  35.0        220.8      3.5
=============================== =========== ========== ==========

The functional mode at TT has 156.3 ps of setup and 9.3 ps of hold slack. The
shift mode has the same hold slack and over 3.5 ns of setup slack.

================================= ================ =================
Item                              First route      This run
================================= ================ =================
global route, after repair        190 tracks on    1 track on
                                  186 edges        1 edge
tightest gcell                    111%             109%
die above routable fill           0.6%             0.3%
router markers after routing      4                0
gap in the tag pair               0.014 um         0.446 um
tree estimate, insertion          246.0 to 266.2   257.2 to 279.9
tree estimate, skew               20.1             22.7
clock arrival spread at SS        31.1 (skew)      24.3
mean clock arrival at SS          233.6            260.0
sign-off SS setup                 38.4             35.0
sign-off FF hold                  12.2             3.5
static IR drop, VDD and VSS       not run          0.46% and 0.43%
================================= ================ =================

The static drop is within the slice's 1% with the supply fed over its 35 M6
pin shapes. The one edge still over the reserve at global route is one
vertical track beside the pin edge of the second tag macro. It has free tracks, and
detailed routing left no marker there.

Run times
---------

Synthesis took 43 s. The layout from the floorplan to the GDS took 4 min 34 s:
19 s for global placement, 19 s for placement, 29 s for the clock tree, 32 s
for global routing with its repair, 95 s for detailed routing with the tree
repair, 7 s for the final database and 42 s for the GDS stream. Each placed
floorplan took about 45 s to judge at global route.

The sign-off checks, started together with 4 jobs, ended at these times:
placement 58 s, size 65 s, structure 76 s, design 81 s, grid 98 s, lvs 353 s,
equiv 368 s, crossings 422 s, electrical 937 s, parasitics 939 s, slack
943 s, corners 943 s, bench 1,680 s, coverage 1,804 s, macros 1,873 s, power
2,060 s, ir 2,320 s, routing 2,556 s, rtl 2,616 s, exceptions, constrained and
clocks 2,877 s, sdc 2,880 s, gatesim 2,976 s and drc 3,845 s. The drc deck ran on
92 of the die's 460 windows of 10 um.

Not checked
-----------

The mutants check had not ended when this record was written. The
``rtl`` check rests on 20,000 random cycles for 2,822 of its 25,351 compare
points, and the final netlist was not proved equal to the RTL by the project's
own equivalence run. The hand-off views (``make views-slice``) were not
written from this layout, and the top has not been placed on it. The flat
timing of the cluster was not run on this layout.
