Top, timing closure
===================

The top ``llc_cluster`` was taken through the flow four more times, each from
synthesis or the floorplan to the GDS, with the routed slice of *Slice,
sign-off run* as its hardened block. The first was the layout part of
``make -j2 signoff`` in a clean clone at commit efb7fd9. The others
(``make final-top``, 8 threads) each answered what the previous whole or
partial sign-off run had found. The top of commit b62e94a is the one that went
to the last whole sign-off run (*Whole sign-off*). Slack is in ps, with 5% OCV
and the specification's uncertainty, and TNS in ns.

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

Results
-------

=============================== =============== =============== =============== ===============
Point                           Second pass     efb7fd9         323efa3         b62e94a
                                (stale)         (clean clone)
=============================== =============== =============== =============== ===============
placement, SS setup (TNS)       -58.8 (-4.6)    -2.6 (-0.003)   -2.6 (-0.003)   -0.6 (-0.001)
clock tree, SS setup (TNS)      -109.1 (-66.5)  -37.5 (-0.09)   -22.8 (-0.08)   -39.5 (-0.50)
clock tree, FF hold             2.6             14.9            14.7            14.6
global route, before repair     -189.2 (-95.3)  -99.8 (-23.4)   -43.4 (-0.12)   -81.3 (-6.99)
global route, after repair      -139.5 (-166.8) -61.4 (-2.85)   0.0 (0)         -10.3 (-0.06)
detailed route, extracted       -126.3 (-87.1)  -57.4 (-3.32)   0.0 (0)         -17.4 (-0.13)
detailed route, FF hold         13.4            11.5            -13.7           2.1
routed repair, SS setup         not run         0.0 (0)         0.0 (0)         0.0 (0)
routed repair, FF hold          not run         11.5            7.5             5.8
sign-off, SS setup              -142.7 (-112.2) -0.5 (-0.001)   met             see *Whole
                                                                                sign-off*
sign-off, FF hold               not run         3.6             12.9            see *Whole
                                                                                sign-off*
=============================== =============== =============== =============== ===============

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

Sensor rails
------------

The sensor's supply and return were widened to five 2 um M9 straps in the
bump column, with M8 straps under each pad at the feed points and M8
straps over the macro in the half of the pins toward their own bump. With
the sign-off check's resistances and feed model, which reproduced the old
17.19 mV exactly, the new grid drops 4.32 mV together (0.62%) after the power
grid stage, an estimate until the sign-off run of the routed top.

Not checked here
----------------

The whole sign-off run of the top, flat timing and the project's own checks
are in *Whole sign-off*. No DRC deck ran on the new sensor straps before
that run.
