Top, timing closure
===================

The last clean run of the top ``llc_cluster``, of commit 0e6a800, failed two
sign-off checks, drc and clocks (*Whole sign-off*). The flow has since taken a
fix for each, and the routed repair takes two limits for the misses that the
clock fix left. A trial top with these changes, built from the same placement,
passed the sign-off's slack, clocks and electrical checks, and drc, ir and lvs
passed on it before the routed repair took its two limits (section Port
skew).

The tops up to b62e94a were each taken through the flow from synthesis or the
floorplan to the GDS, with the routed slice of *Slice, sign-off run* as their
hardened block. The first was the layout part of ``make -j2 signoff`` in a
clean clone at commit efb7fd9. The others (``make final-top``, 8 threads) each
answered what the previous whole or partial sign-off run had found, and the
top of b62e94a went to a whole sign-off run (*Whole sign-off*). Slack is in
ps, with 5% OCV and the specification's uncertainty, and TNS in ns.

Stale top
---------

The routed top of *Top, first route* came from a netlist synthesized before
the RTL freeze, and from the slice's views before its floorplan gaps were
closed. Its worst path ran from ``east_req_header[19]`` through the slice hash
and the credit check into the ingress entry registers, a path that the frozen
RTL no longer has. Every top figure of that record is therefore superseded by
this one. The slice is unchanged since *Slice, sign-off run*, and its flow
reproduced that run's database and slack exactly.

Causes and fixes
----------------

The rerun from the frozen RTL, with the mesh port layer hook taken out,
reached -113.5 ps at the clock tree and -98.4 ps (TNS -34.4 ns) after global
routing. The failing paths, in order of what they cost:

* Request header ports through the hash and the credit check into the
  ingress count, credit and valid registers, -100.1 ps. The input arrives
  450 ps into the cycle and the logic needs about 640 ps. The ingress now
  registers every accepted beat at the port (``ff6f64a``), which costs one
  cycle of hit latency (11 to 12, the limit). The port register then missed
  by 85.4 ps from ``east_req_valid``, which fanned out to its 336 load
  enables, so it now takes the beat in every cycle (``5ad048d``).
* Egress output registers to the response ports, and ``*_rsp_ready`` into the
  egress. The registers that face the mesh pins (ingress port register and
  ``ready_q``, egress output register and ``head_valid``, 619 at each port)
  are held to strips 10.8 um wide at the port edges during global placement.
* The request bus to the far slices, the slices' responses to the far
  egress, and the grant. The tool layer's report of failing paths gave
  buffer chains at 900 to 1,150 ps/mm against about 370 ps/mm that the
  wires allow, and the bus registers clocked about 280 ps after the slice
  pins that they feed. The grant and request bus registers are now clocked
  early from a leaf buffer hung higher in the tree (708 registers), the repairs run with the tool
  layer's repair hook (every buffer size, wider late nets, period priced
  higher against area, high effort), and a routed repair stage (``eco``)
  follows detailed routing.
* The clean checkout's top then missed sign-off by 0.5 ps at two ends,
  ``u_slice_0/rsp_valid`` to ``u_west_egress.buffer_data[3][205]``. The
  egress storage and output registers (3,360) were hung behind two leaf
  buffers of their own on their leaf nets (323efa3), since their outputs
  drive the port pins beside them with most of the period to spare. That top
  met every setup end at sign-off.
* Its whole sign-off run then failed four checks. The egress output
  registers, which are port registers, stood 67 ps after the mean of the port
  registers against the 55.6 ps port skew limit, so the late leaves now have
  one buffer (b640eaa). ``west_rsp_ready`` met logic with no port buffer,
  which the repairs at high effort had removed at placement, so the repair
  hook now keeps every port buffer (94a564c). The equivalence checks compared
  the slices' scan inputs, which the stitched netlist drives through the entry
  flops, so they are held low there as ``scan_en`` is. The static drop failed
  at the spine ends, and stays open (see *Whole sign-off*).
* The next top (94a564c and b640eaa) left 18 early leaf buffers with 323 to
  339 ps of input slew at SS against 320 ps, since their trunk nets four
  levels up fanned out to many of them over long wires. The early leaves now
  hang three levels up (b62e94a), which left no slew or capacitance miss.

Sensor rails
------------

The sensor's supply and return were widened to five 2 um M9 straps in the
bump column, with M8 straps under each pad at the feed points and M8
straps over the macro in the half of the pins toward their own bump. With
the sign-off check's resistances and feed model, which reproduced the old
17.19 mV exactly, the new grid drops 4.32 mV together (0.62%) after the power
grid stage, an estimate until the sign-off run of the routed top.

Spine, correlation and grid
---------------------------

The top of b62e94a missed sign-off by 13.6 ps at SS on 28 ends while the
layout's own timing read 0.0 ps after the routed repair, and its static drop
was over the top's 2% share before the slices' current was counted. Four
causes were taken up from the reports.

Correlation. The layout's extraction and the sign-off's differ. The flow's
slack at the 854 sign-off ends within 30 ps of the limit was taken from the
routed database with the flow's own extraction (``make slack-correlation``,
which reads the sign-off run's timing facts), class by class:

====================================== ====== ============ =========
Path class (start to end)              Ends   Median (ps)  Max (ps)
====================================== ====== ============ =========
``u_slice_3`` to west egress storage   275    16.2         22.0
``u_slice_3`` to west egress output    223    17.1         20.1
``u_slice_0`` to east egress storage   139    25.2         37.8
``u_slice_4`` to east egress storage   54     26.6         28.7
``u_slice_0`` to east egress output    39     25.3         39.1
``u_slice_4`` to east egress headers   5      38.7         38.9
====================================== ====== ============ =========

The flow reads every class 16 to 39 ps more optimistic than sign-off. One
path read 6.3 ps in the flow and -13.8 ps at sign-off. The clock trunks
account for most of it: their nets carry about 12% more capacitance in the
sign-off's extraction (``clknet_0_clk`` 48.3 fF against 43.1 fF), which put
the launch at a slice 33 ps later and the capture at the far egress 26 ps
later, and the data path took 13 ps more. Setting the kit's via resistances
and the coupling reach of the flow's extraction changed nothing, so the gap
is kept as margin. The global route repair now aims at +20 ps and the routed
repair at +40 ps, the largest gap seen.

Repeaters. The spine's long chains were measured on the worst path to each
end (``make spine-delay``) from the sign-off parasitics:

============ =============== ============== =============== ==============
Crossing     b62e94a ps/mm   b62e94a um per c9878de ps/mm   c9878de um per
                             buffer                         buffer
============ =============== ============== =============== ==============
request      944             56             945             56
response     843             43             797             50
grant        1,012           48             1,061           45
credit       1,501           37             1,310           46
============ =============== ============== =============== ==============

The top of the clean run (17cc4f7) read 966, 771, 1,084 and 1,352 ps/mm, with
a buffer every 40 to 55 um. The plan (*Top floorplan*, section Spine repeaters) allows 360 to 480 ps/mm
with one ``BUFx12f`` every 120 to 160 um. The chains run on M6 as planned,
but with a buffer every 37 to 56 um, where the buffer's own delay dominates.
Pricing the placement wires as M5 (the bus layers) instead of the mean of all
layers took the top from -39.5 to -5.1 ps at the clock tree stage and from
-17.4 to -2.6 ps after detailed routing, but did not space the buffers
further apart: at global routing the repair of slew and capacitance still
added about 4,600 buffers on nets into or over the slices (its log, quoted
in ``tools/logs/llc_cluster_spine.txt``), which set the spacing. Holding every net longer than 40 um (22,500
nets) or 150 um (6,700 nets) to M4 to M7 overflowed the global routes by
7,146 and 4,808 tracks and lost 200 ps, so only the bus nets are held there.
The delay per mm stays a miss of the plan, and the crossings meet their
budgets only because the slices register their pins.

Slice budgets. A trial that raised the top's shares to its measured
crossings (80% for the request, 82.5% for the response) rebuilt the slice
against them. The slice then failed by 166 ps on its request paths into the
clock gate enables, and its insertion grew by 29 ps, so the shares stay at
60% and 30% (*Partition port budgets*).

Grid. The static drop with the slices' current counted (each slice's own
56.6 mW at TT, 480 mW in all) read 23.1 mV on ``VDD`` against 14 mV. The
sign-off draws a slice's current at the middle of each M6 supply pin, which
lay up to 5.7 um from an M9 strap of its net on 0.288 um pins. The grid now
takes each pin pair up at the slice's middle on M7 pairs and M8 pairs in the
gaps between pins, adds two M9 pairs between the bump columns, and doubles
the M5 rail straps in the spine (*Top floorplan*, section Power grid). A
sign-off probe on a routed top with that grid read:

=========== =============== =========================== ==========
Rail        Before (mV)     Now (mV)                    Limit
=========== =============== =========================== ==========
VDD         23.1            9.85 (1.41%)                14 mV, 2%
VSS         not run         10.1 (1.44%)                14 mV, 2%
sensor      4.32 together   4.32 together (0.62%)       2%
=========== =============== =========================== ==========

DRC. A partial run of the deck on 20 windows of b62e94a found one rule that
counts, M6.W.2, on 874 M6 pads of 1.536 um across the horizontal layer, left
by the M5 to M8 stacks of the grid, which had 14 rows of cuts. The stacks now
have five rows (0.51 um pads). The other markers of those windows lay on the
windows' cut edges, where the sign-off does not count them.

A top with all of these (c9878de, before the grid) met every setup and hold
end at sign-off in both modes at SS, TT and FF: setup +6.5 ps at SS on the
first register end (``u_west_egress.rsp_data[152]`` from ``u_slice_3``),
the scan lockup latches at 0.0 ps by borrowing, hold +6.8 ps at FF.

The buffers that set the spacing were first laid by the layout tool's
crosstalk repair on nets into or over hardened blocks, which no limit of the
specification or the sign-off asks for. A trial of the global route stage on
the clean run's clock tree database (17cc4f7), with that repair turned off in
the tool layer, added 456 buffers instead of
6,502 in its slew and capacitance repair and ended at -32.8 ps (TNS -1.2 ns)
instead of -52.7 ps (TNS -6.5 ns), with 1,107 tracks of overflow instead of
993. The next section takes it into the flow.

Crosstalk repair, port delays and the routed repair
---------------------------------------------------

Commit 93a2ae2 turns the crosstalk repair off in every repair of the top
(placement, clock tree, global route). Its top, built from a clean clone:

================================ ================ ====================
Stage                            17cc4f7          93a2ae2
================================ ================ ====================
global route, after repair (SS)  -52.7 ps         -56.8 ps (TNS -4.5 ns)
routed (SS)                      not kept         -32.9 ps
routed repair, layout's timing   +8.9 ps          0.0 ps at the lockup
                                                  latches, +1.8 ps at
                                                  ``west_req_ready``
sign-off setup at SS             -8.0 ps          -30.5 ps (``scan_in``)
================================ ================ ====================

The responses now met at sign-off, but the spine's chains did not space out:
``make spine-delay`` on the sign-off parasitics read request 877, response
690, grant 860 and credit 1,494 ps/mm, a buffer every 35 to 57 um. The
buffers of the chains are the timing repair's own (``rebuffer`` cells), not
the crosstalk repair's, so the delay per mm stays a miss of the plan.

The slack check of that top failed on two classes that the earlier tops had
met by chance:

* ``setup/func/SS`` -30.5 ps from ``scan_in[6]`` to ``scan_entry_6/SI``, and
  -14.2 to -3.2 ps on ``scan_in[11]``, ``[3]`` and ``[14]``. Port delays count
  from the register nearest the mean clock arrival. The layout picked
  ``u_west_ingress.entry_data[0][107]`` at 610.8 ps at SS, sign-off
  ``u_east_egress.buffer_data[4][149]`` at 648 ps, since the layout's
  extraction reads the clock tree about 6% faster. The scan entry registers
  sit on branches that reach them 119 ps after the mean at FF (471 against 353
  ps in the layout) and 7 ps before it at SS, so hold repair padded each test
  input with up to 13 buffers, which left +15.1 ps at SS in the layout and
  -30.5 ps at sign-off. The routed repair did not take these ends up, since
  its worst end is a scan lockup latch that borrows and stays at 0.0 ps.
* ``hold/shift`` -11.3, -20.2 and -25.5 ps at SS, TT and FF from ``rst_n`` to
  the reset synchronizer's first stage. The functional constraints leave that
  path without a hold check. The shift mode's constraints time it, as they
  time every input, but the layout is timed in the functional mode only.

Fixes (63b03db, 0e6a800): the routed repair reads
``constraints/llc_cluster_eco.tcl`` after the functional constraints, which
gives ``rst_n`` the shift mode's hold check and counts the test inputs
against a port delay 50 ps longer (the 37 ps between the two references and
the rest of the 45.6 ps seen on ``scan_in[6]``). The tool layer's hook also
lets the repair go on to the other failing ends while the borrowing latch
stays at 0.0 ps. Its log shows that those extra rounds came after the main
ones, took no area and changed nothing, so the test inputs were closed by the
main rounds once they read as real misses
(``tools/logs/llc_cluster_eco.txt``). The setting stays, since the clean run
was built with it. Run from the same routed database, the repair's first
round resized 87 cells and added 4 hold buffers. The sign-off's slack check of the result (``--only slack``) passed
in both modes at SS, TT and FF:

========================= ====== ==========================================
Check                     Result Figure
========================= ====== ==========================================
setup at SS               met    +6.6 ps, from ``u_slice_0/rsp_east`` to
                                 ``u_east_egress.rsp_data[48]``
scan lockup latches       met    0.0 ps by borrowing
test inputs, setup at SS  met
hold at FF                met    +12.5 ps, at
                                 ``u_east_egress.buffer_data[1][247]/SI``
``rst_n``, shift hold     met
========================= ====== ==========================================

Flat timing of that top (the slices linked as hierarchy, on sign-off's
parasitics) met every path: setup +6.7 ps at SS on the responses, hold +4.7
ps at FF in both modes. The crossings still run over the slice budgets at SS
(request 801 ps, credit 739, response 859, arbiter request 867, configuration
687, status 737 against 667, grant 385 against 333), and the slices'
insertion reads 253.3 to 253.6 ps against the specification's 250 ps.

Port skew
---------

The clean run of 0e6a800 failed the clocks check: seven port registers
arrived more than 5% of the period (55.5 ps) after the mean clock arrival of
the top's registers at SS, ``u_reset_controller.slices_ready`` by 65.1 ps and
six scan entry registers by 55.6 ps. The layout's own timing of the same
database read them 63.3 and 53.5 to 53.9 ps after its mean, so the two agree
to about 2 ps here. The cause is the tree: the tree builder balanced it to
53.9 ps and expected routing to add 24.1 ps (its log), and every
ordinary leaf in the die's middle reaches its registers 43 to 69 ps after
the mean (the leaves of the reset controller and the configuration decoder
60 to 69 ps, those of the scan entries 43 to 54 ps). No leaf within 120 um
of these registers is nearer the mean.

Three repairs were tried on the routed database of that run, each checked
with the sign-off's ``--only clocks,slack,electrical``:

============================================ ============================================
Repair of the routed tree                    Sign-off
============================================ ============================================
late port registers moved one level up the   port skew 61.7 ps (``scan_exit_7``, whose
tree, onto the net that feeds their leaf's   leaf the move slowed), clock slew 111 ps at
buffer (32 registers)                        31 moved registers against 60 ps: fails
late port registers moved to the earliest    the earliest leaf near the scan registers
leaf within 40 um (23 registers)             took 22 of them and slowed from +43.6 to
                                             +56.1 ps in the layout: not run further
the tool's own rebalancing of the routed     clocks pass at every corner; slack fails by
tree ahead of the routed repair, with the    1.9 ps on ``scan_in[6]`` at SS, and
early and late leaves kept                   electrical on the slew of two long input
                                             nets (0.385 ns from ``rst_n``, 0.365 ns
                                             from ``scan_in[6]``, limit 0.32 ns)
============================================ ============================================

The rebalancing took the tree's skew from 235 to 196 ps (early and late leaves
included) and brought the leaves of the die's middle to 18 to 38 ps after
the mean at SS and 35 to 49 ps at FF. The first two were scripted moves and
were dropped. The third, the tool's own rebalancing, now runs in the routed
repair's hook. The two input nets run about 200 um from their pins on
the die's top edge, over the slices, to buffers in the spine, and the routed
repair read no pin over a limit (its log), so it now keeps 20% of the slew
limit in hand.

The grid's V6 cuts (drc) are fixed at their cause: the via arrays between the
slices' M6 pins and the M7 feed pairs get a cut pitch of 0.078 um, as the
grid's other via arrays have theirs.

The rebalancing left two new misses on that top: ``scan_in[6]`` at -1.9 ps
at SS, and the slew of two test and reset inputs. Their nets run about
200 um from the die's top edge to the spine, and after the repair
``scan_in[6]`` ran beside ``rst_n`` over most of that length, so that
sign-off read 37.5 fF on ``rst_n`` (17.7 fF in the clean run) and 0.385 ns
at its load against 0.32 ns. A slew margin for the routed repair did not
act, since that repair only mends slew where the layout's own reading breaks
the limit. The routed repair now counts the test inputs 60 ps short instead
of 50, and counts the load of ``rst_n`` and ``scan_in`` against 20 fF. It did
not buffer those nets (it kept none of its trial changes), but it weighed its
rounds with those loads counted.

A top built from 0e6a800 with the three changes (the grid's V6 cut pitch,
the rebalanced routed tree, the two limits of the routed repair), from the same
placement, read at sign-off as below. Slack passed in both modes at SS, TT and
FF. The drc, ir and lvs checks were run on the same top before the routed
repair took its two limits (the rebalanced tree alone).

============ =============== ============================================
Check        Result          Figure
============ =============== ============================================
slack        passed          setup +7.2 ps at SS at the first register
                             end (``u_slice_0/rsp_east`` to
                             ``u_east_egress.rsp_data[48]``), the lockup
                             latches at 0.0 ps by borrowing, hold +11.5 ps
                             at FF
clocks       passed          port skew 40.4, 48.2 and 50.7 ps at SS, TT
                             and FF against 55.5 ps (``slices_ready`` the
                             latest), clock slew 40.6 ps at TT against 60
electrical   passed          the worst slew 0.275 ns, the worst load
                             16.5 fF against 23.0 fF
drc          passed          no V6.S.1-2-3 marker in its 951 windows
             (rebalanced     (44,624 in the clean run), 473,790 markers
             tree only)      in the 14 rules that stock blocks break too
ir           passed          static drop 1.48% on VDD and 1.42% on VSS,
             (rebalanced     as before
             tree only)
lvs          passed
             (rebalanced
             tree only)
============ =============== ============================================

The routed repair at 4 and at 8 threads gave the same database.

Results
-------

=============================== =============== =============== =============== =============== =============== =============== =============== ===============
Point                           Second pass     efb7fd9         323efa3         b62e94a         17cc4f7         93a2ae2         0e6a800         9ebfed5
                                (stale)         (clean clone)                                   (clean clone)                   (clean clone)   (trial)
=============================== =============== =============== =============== =============== =============== =============== =============== ===============
placement, SS setup (TNS)       -58.8 (-4.6)    -2.6 (-0.003)   -2.6 (-0.003)   -0.6 (-0.001)   not recorded    not recorded    not recorded    not recorded
clock tree, SS setup (TNS)      -109.1 (-66.5)  -37.5 (-0.09)   -22.8 (-0.08)   -39.5 (-0.50)   not recorded    not recorded    not recorded    not recorded
clock tree, FF hold             2.6             14.9            14.7            14.6            not recorded    not recorded    not recorded    not recorded
global route, before repair     -189.2 (-95.3)  -99.8 (-23.4)   -43.4 (-0.12)   -81.3 (-6.99)   not recorded    not recorded    not recorded    not recorded
global route, after repair      -139.5 (-166.8) -61.4 (-2.85)   0.0 (0)         -10.3 (-0.06)   -52.7 (-6.5)    -56.8 (-4.5)    not recorded    not recorded
detailed route, extracted       -126.3 (-87.1)  -57.4 (-3.32)   0.0 (0)         -17.4 (-0.13)   not kept        -32.9           not recorded    not recorded
detailed route, FF hold         13.4            11.5            -13.7           2.1             not recorded    not recorded    not recorded    not recorded
routed repair, SS setup         not run         0.0 (0)         0.0 (0)         0.0 (0)         +8.9            0.0             not recorded    not recorded
routed repair, FF hold          not run         11.5            7.5             5.8             not recorded    not recorded    not recorded    not recorded
sign-off, SS setup              -142.7 (-112.2) -0.5 (-0.001)   met             see *Whole      -8.0 (-0.048)   -30.5           +6.6            +7.2
                                                                                sign-off*
sign-off, FF hold               not run         3.6             12.9            see *Whole      +13.1           +12.5           +12.5           +11.5
                                                                                sign-off*
=============================== =============== =============== =============== =============== =============== =============== =============== ===============

The clean run of 0e6a800 wrote the same ``final.def`` as the routed repair
tried on the route of 93a2ae2 (section Crosstalk repair, port delays and the
routed repair), and the trial of 9ebfed5 was built from its placement (section
Port skew). The routed repair of 93a2ae2 reads 0.0 ps at the scan lockup
latches, which borrow, and the sign-off setup of 0e6a800 and of the trial is
that of the first register end.

The routed repair took the clean clone's top from -57.4 ps to 0.0 ps at SS in
two rounds, and b62e94a's from -17.4 ps in one, with its FF hold from 2.1 to
5.8 ps. Sign-off slack of 323efa3 met every end in both modes at SS, TT and
FF, with the worst setup paths ending on the scan lockup latches, which
borrow up to 10.7 ps by design.

======================================== =====================================
Item                                     b62e94a
======================================== =====================================
synthesis                                25,229 cells, 7,231 registers
area after the routed repair             356,293 um² (78% of the die, slices
                                         included)
global route                             262 gcell edges over the reserved
                                         capacity by 269 tracks, every edge
                                         with free tracks; tightest gcell 103%
router violations                        0 after routing and after the
                                         routed repair
slew and capacitance at the flow         no pin over its limit
early clock leaves                       708 registers on 62 leaves
late clock leaves                        3,360 registers on 91 leaves
run time, floorplan to GDS               20 min (8 threads)
======================================== =====================================

Not checked
-----------

The whole sign-off runs of the top, flat timing and the project checks are in
*Whole sign-off*. No DRC deck ran on the new sensor straps before the whole
run of b62e94a, whose DRC was stopped unfinished, and the first complete DRC
of the top was that of the clean run of 0e6a800. The checks of the top with
the three changes of Port skew are trial checks (``--only``), not a whole run,
and drc, ir and lvs ran on that top before the routed repair took its two
limits. The next clean run is the one that counts.
