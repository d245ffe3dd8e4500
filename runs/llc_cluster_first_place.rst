Top, first placement
====================

The top ``llc_cluster`` was taken through synthesis, floorplan, power grid,
global placement, scan stitching and detailed placement (``make place-top``,
4 threads) on the slice views written from the placed slice (226.8 x 190.08
um at 53% utilization). Those views have ideal clocks and placement
parasitics, so every figure here is an estimate until the views of the routed
slice replace them. Timing is setup and hold at SS in the functional mode,
from placement parasitics with ideal clocks, as ``flow/top/place.tcl`` reports
it.

Results
-------

======================================= ========= =========== ========= ==========
Run                                     WNS (ps)  TNS (ps)    Failing   Hold (ps)
                                                              ends
======================================= ========= =========== ========= ==========
stand-in slice of 213 x 177 um          -87.05    -5,077.45   not kept  36.89
1. outline from the slice LEF           -52.60    -1,826.80   290       50.93
2. bus nets held to M4 to M7            -21.43    -816.29     164       47.29
3. port regions kept to the end         -1,203.56 -16,405.08  not kept  45.24
4. port regions in global placement     -20.83    -1,353.62   259       45.30
5. scan entry and exit flops            -21.30    -6,953.23   1,154     60.20
======================================= ========= =========== ========= ==========

Run 5 is the state of the flow. The aim of -55 ps at SS after detailed
placement is met, and hold holds with 60 ps to spare before the clock tree.

Outline
-------

The outline now follows the slice LEF: 4 x 226.8 + 3 x 12 + 2 x 10 =
963.2 um by 2 x 190.08 + 90 + 2 x 5 = 480.16 um, with 31 x 14 bumps. The
stand-in slice had a clock-to-output delay of 466 ps at every pin. The placed
slice shows 133 to 140 ps, so the arbiter credit paths, which were the worst
paths of the stand-in run, now meet with 51 ps to spare (run 4).

Bus layers
----------

The worst path of run 1 went from ``west_req_header[19]`` through the slice
hash and the credit check into the load enable of the 336 bus registers,
``u_west_ingress.bus_header[47]``, at -52.6 ps. The request broadcast, the
grants and the slice outputs were estimated on the default layers. With the
3,068 bus nets held to M4 to M7 by the tool layer's placement hook, the
repeater chains shortened and WNS rose to -21.4 ps.

Port regions
------------

In run 2 both egress FIFOs stood at the spine centre (x = 445 to 555 um)
beside the arbiters, and ``west_rsp_ready`` crossed 430 um of spine through
seven buffers to ``u_west_egress.rsp_data[41]`` (-15.8 ps). The east ingress
spread from x = 746 to 920 um. The registers of each port's ingress and
egress were therefore given a region at their end of the spine, 46.2 um wide.

Run 3 kept the regions through detailed placement. The legalizer moved every
cell that was not a member out of them, including the repair buffers of the
request bus, by up to 632 um::

    rebuffer96/Y (BUFx3_ASAP7_75t_L)      570.37  1158.03
    _26543_/Y (INVx1_ASAP7_75t_L)         802.60  1960.62
    u_slice_0/east_req_valid (llc_slice)   -1203.56 slack (VIOLATED)

In run 4 the regions guide the global placement only and are removed before
the repair. The ingress and egress registers now stand within 47 um of their
edges (x = 2 to 47 um and 914 to 960 um), and the worst displacement in
detailed placement is 201 um.

Scan ports
----------

The scan ports carry the mesh budget of 450 ps in the functional mode, and the
constraints had excepted their setup instead. Timed without the exception on
the layout of run 4, ``scan_in[14]`` missed the pin of ``u_slice_7`` by 378 ps
and ``scan_out[8]`` missed by 418 ps, with 27 of 32 ports failing. The scan
stitch now starts each chain on an entry flop and ends it on an exit flop in
the spine row nearest the scan pins, and the exception is gone. In run 5
``scan_in`` reaches its entry flop with 343.5 ps to spare and ``scan_out``
leaves its exit flop with 231.7 ps.

Early sign-off
--------------

The early sign-off run on the placed DEF of run 5 passed every check that it
runs::

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    figures: timed_endpoints=37350 exceptions=6 excepted_endpoints=2 max_delays_ns=1.111

On the stand-in slice the sdc check had failed on the derate of the slices,
whose view was then typical only. The placed slice has SS, TT and FF views,
so the 5% derate holds. The scan exceptions are gone, so excepted endpoints
fell from 34 to 2 (the reset input).

Open items
----------

The paths left in run 5 all start at a request port and end in its own
ingress (``entry_data``, ``entry_header``, ``bus_data``, ``bus_header`` and
``slice_credits`` of both ports, worst -21.3 ps). They are logic, not wire::

    west_req_header[13] (in)                        453.3
    _27188_/Y (XOR2x1_ASAP7_75t_L)                  637.0   slice hash
    _31673_/Y (INVx11_ASAP7_75t_L)                  884.4   credit and send
    u_west_ingress.bus_data[65]$_DFFE_PP_/D        1050.5   -20.8 slack

With the skid buffer empty, an accepted beat goes straight to the bus
registers, and the load enable of the 336 bus registers and 672 entry
registers waits for the hash of the incoming header and the credit check. The
growth of TNS from run 4 to run 5 is on these paths alone, after a new
synthesis run with the changed constraints. The layout can't shorten them
further.

The slice views are those of the placed slice, with ideal clocks. The clock
tree, routing and the sign-off corners have not been run on the top.
