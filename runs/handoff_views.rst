Timing views against the flat timing
====================================

The cluster goes to chip integration as a hard block, with the slice as a
hard block inside it, and each level is handed over with a Liberty view for
SS, TT and FF (``make handoff``). Sign-off does not judge these views against
the layout, so ``make view-arcs`` compares the port arcs of both levels with a
flat timing of the routed top. The latest comparison, on the signed-off
levels of the clean run of 52d2069, is in section `Clean run of 52d2069`_;
its figures follow the pattern of the full tables below, which give the
causes. The full tables come from commit 8fc27c0
with the hand-off and comparison changes not yet committed, on the slice's
``final.odb`` (sha256 62c679f26871...) and the top's ``final.odb`` (sha256
3b7a585f5bda...). The slice views are those of ``make views-slice`` and the
top views those of ``make views-top``, both written from these databases.

Method
------

The flat design is the top netlist written from its ``final.odb`` with the
eight slices linked as hierarchy from the slice netlist. Both levels read the
SPEF of the corner from the flow's own extraction. The platform's rules hold
a single model, so the SS, TT and FF SPEFs of a level are the same file. Each
corner runs in a session of its own with the top's views constraints (the
functional mode without driving cells, from which the views were written)
and the SRAM derates of the slice constraints inside every slice. Clock
reconvergence credit is off, since a check at a view pin gets that credit
from the design that uses the view.

At SS the latest clock-to-output and the setup arcs are compared, at FF the
earliest clock-to-output and the hold arcs. A slice pin is timed from the
first cell behind the slice's clock pin. An input is measured at the first
cells behind the pin and an output at the slice's driver. A top port is timed
from the clock port, with the 10 fF port load of the constraints. The Liberty
tables are interpolated at the slews and loads of the flat timing. The
setup figure is the clock arrival plus the period, less the 30 ps setup
uncertainty and the required time at the pin. The hold figure is the
required time less the clock arrival and the 8 ps hold uncertainty.

The views carry their delay arcs without derates, while their setup and hold
arcs include the derates of the constraints they were written from. At the
slice's ``rsp_valid`` the view gives 448.3 ps, the slice timed alone without
derates 448.3 ps and with them 470.7 ps. The comparison therefore multiplies
the view's delay arcs by the constraints' cell derate (1.05 late, 0.95 early),
as the design that uses the views does. A design that applies no derate to
the views sees their clock-to-output 5% short.

Slice
-----

Figures in ps. A range is the least and the largest difference, view minus
flat, over the pins of the group in all eight slices.

============================ ==== ======= ======= ============= ======= ======= =============
Pin group                    Pins SS view SS flat SS difference FF view FF flat FF difference
============================ ==== ======= ======= ============= ======= ======= =============
*Setup (SS), hold (FF)*
``cfg_inject_data``          8    45.9    46.5    -0.7 to -0.5  99.0    98.8    0.1
``cfg_inject_index``         24   7.3     7.9     -0.8 to -0.5  110.0   109.9   0.1 to 0.2
``cfg_inject_mask``          512  30.8    31.3    -0.8 to -0.5  107.2   107.1   0.0 to 0.2
``cfg_inject_valid``         8    53.5    54.0    -0.7 to -0.4  108.0   108.0   0.0 to 0.1
``cfg_insert_distant``       8    -12.8   -12.2   -0.8 to -0.6  99.1    99.0    0.1 to 0.2
``east_req_data``            2048 53.2    53.7    -0.8 to -0.1  119.7   119.8   -0.3 to 0.2
``east_req_header``          592  95.9    96.4    -0.8 to 16.7  125.0   129.6   -14.9 to 0.2
``east_req_valid``           8    63.0    63.6    -0.8 to -0.6  108.5   108.4   0.1 to 0.2
``rsp_east_grant``           8    392.6   393.1   -0.7 to -0.5  105.2   105.1   0.0 to 0.1
``rsp_west_grant``           8    393.7   394.2   -0.7 to -0.5  104.8   104.7   0.0 to 0.1
``rst_n``                    8    -9.1    -8.6    -0.7 to -0.5  105.4   105.3   0.1 to 0.2
``scan_in``                  16   -11.3   -10.7   -0.8 to -0.6  114.1   114.0   0.1 to 0.2
``west_req_data``            2048 25.8    26.4    -0.8 to 19.4  131.8   144.8   -17.2 to 0.2
``west_req_header``          592  120.1   120.7   -0.8 to -0.2  123.6   123.5   -0.2 to 0.2
``west_req_valid``           8    56.1    56.7    -0.7 to -0.5  109.5   109.4   0.1
*Clock to output*
``cfg_error_*`` (4 groups)   32   555.1   546.9   0.7 to 8.7    215.4   213.9   0.6 to 8.3
``cfg_init_done``            8    514.2   505.2   1.6 to 9.1    239.4   237.9   1.5 to 8.0
``east_req_credit``          8    454.9   448.3   1.3 to 7.2    211.7   210.6   1.1 to 6.8
``west_req_credit``          8    495.8   489.0   0.5 to 6.8    225.2   224.6   0.6 to 6.3
``rsp_beats``                16   513.4   501.4   0.3 to 12.0   221.8   221.2   0.5 to 10.9
``rsp_data``                 2048 605.7   596.9   -0.4 to 18.1  214.4   213.7   0.4 to 15.4
``rsp_east``                 8    455.5   454.6   -0.7 to 0.9   220.8   220.1   0.6 to 1.4
``rsp_header``               192  528.7   518.4   -0.1 to 14.3  204.5   204.1   0.4 to 12.8
``rsp_valid``                8    452.9   453.3   -1.2 to 0.5   222.5   221.9   0.6 to 0.9
``rsp_*_request`` (2 groups) 16   474.8   465.5   0.4 to 9.7    216.8   216.2   0.5 to 8.9
``scan_out``                 16   514.3   509.0   0.1 to 5.9    228.6   228.0   0.5 to 5.3
============================ ==== ======= ======= ============= ======= ======= =============

The setup and hold arcs agree with the flat timing to within 0.8 ps on every
pin but about 140 of each slice, in ``west_req_data`` and
``east_req_header``. The steady -0.7 ps at SS is the slice's own wire from
its clock pin to the first buffer, which the view counts and the flat figure
does not. On the 140 pins the slice's wire from the pin to the first cell is
long, and the flat figure, taken at that cell, leaves its delay out. At
``u_slice_0/west_req_data[228]`` the net holds 26.4 fF of wire, 14.5 fF of it
inside the slice, and at FF the first cell sees an 83 ps slew 27 ps after the
top's driver. These pins are thus an error of the measuring point and not of the
view, but the slice's share of that delay was not measured on its own.

The clock-to-output arcs of the view are up to 18.1 ps later than the flat
timing, and half of the pins lie within 2.2 ps. The largest differences are
on outputs with long top nets (20 to 25 fF). There the comparison reads the
view at the lumped net capacitance, while the flat timing sees the shielded
load of a resistive wire, so the view figure is pessimistic by construction.

No setup or hold arc is written for 14 inputs of each slice (112 in all):
``scan_en`` and ``test_mode``, which the functional constraints hold at 0, and
bits 0 to 5 of both request headers, which drive no cell in the slice.

Top
---

======================= ==== ======= ======= ============== ======= ======== ==============
Port group              Pins SS view SS flat SS difference  FF view FF flat  FF difference
======================= ==== ======= ======= ============== ======= ======== ==============
*Setup (SS), hold (FF)*
``east_req_data``       256  -62.2   -62.2   0.0            295.7   295.7    0.0
``east_req_header``     80   -64.6   -64.6   0.0            293.1   293.1    0.0
``east_req_valid``      1    -72.3   -72.3   0.0            248.8   248.8    0.0
``east_rsp_ready``      1    10.1    10.1    0.0            275.2   275.2    0.0
``west_req_data``       256  -189.0  -189.0  0.0            298.8   298.8    0.0
``west_req_header``     80   -190.4  -190.4  0.0            297.5   297.5    0.0
``west_req_valid``      1    -209.9  -209.9  0.0            296.2   296.2    0.0
``west_rsp_ready``      1    23.2    23.2    0.0            290.4   287.9    2.6
``scan_in``             16   -219.9  -219.9  0.0            325.4   325.4    0.0
``rst_n``               1    -343.1  90.6    -433.7         no arc  no check
*Clock to output*
``east_req_ready``      1    1052.6  1052.5  0.0            573.6   574.0    -0.4
``east_rsp_data``       256  882.8   883.7   -2.4 to 0.0    429.6   430.2    -1.1 to -0.3
``east_rsp_header``     24   876.4   876.9   -1.3 to -0.2   433.8   434.3    -0.8 to -0.4
``east_rsp_valid``      1    1087.3  1087.1  0.2            506.5   506.8    -0.4
``west_req_ready``      1    1041.0  1041.4  -0.4           558.1   558.8    -0.7
``west_rsp_data``       256  833.9   834.8   -8.3 to -0.3   395.4   397.2    -3.2 to -0.4
``west_rsp_header``     24   814.5   820.3   -6.8 to -1.2   401.8   404.6    -2.8 to -0.7
``west_rsp_valid``      1    1019.7  1026.8  -7.0           463.5   466.6    -3.2
``scan_out``            16   739.8   792.0   -80.4 to -38.1 394.4   437.9    -58.7 to -33.8
======================= ==== ======= ======= ============== ======= ======== ==============

Every port of the top is registered in the top's own logic, so no port arc
passes through a slice, and the inputs agree to 0.0 ps (2.6 ps on the hold of
``west_rsp_ready``).

The outputs show where the top view falls short. Its clock-to-output tables
are indexed by the whole load of the top's output driver, its own wire to the
port included, so a design that gives only the load beyond the port leaves the
delay of that wire out. ``scan_out[0]`` is driven through 23 fF of wire inside
the top. The flat timing reaches the port at 781.8 ps, and the view gives
706.2 ps at the 10 fF port load but 781.3 ps at 33 fF, the driver's whole
load. The scan outputs are thus 38 to 80 ps early in the view at SS and 34 to
59 ps at FF, and the mesh outputs, whose wires are shorter, at most 8.3 ps.
No slice output has more than 0.9 fF of wire inside the slice, so the slice
view is hardly touched by this.

``rst_n`` is bounded in the constraints by a one-period ``set_max_delay``
that ignores clock latency, and has no hold check. The view turns this into a
plain setup arc 433.7 ps looser than the bound, so the design that uses the
view must carry the bound over from ``llc_cluster_func.sdc``. ``scan_en``
and ``test_mode`` have no arcs, as in the slice.

Clean run of 52d2069
--------------------

``make view-arcs`` ran again in the tree of the clean run of 52d2069, on its
hand-off views, with the same method. Both levels of that run pass the
sign-off command; its slice was built to the re-derived port budgets
(*Slice budgets from the routed top*).

====================== ====== ================================ ================================
Level and arc          Corner View minus flat (ps)             Widest pin group
====================== ====== ================================ ================================
slice, input setup     SS     -10.2 to +5.7                    about -10 on every group;
                                                               ``west_req_data`` up to +5.7
slice, input hold      FF     -6.0 to +10.1                    about +10 on every group;
                                                               ``west_req_data`` from -6.0
slice, clock to output SS     +5.5 to +39.6                    ``rsp_data``
slice, clock to output FF     +8.8 to +25.8                    ``rsp_data``
top, input setup       SS     0.0 on all ports but one         ``rst_n``, -430.3
top, input hold        FF     0.0 on all ports but one         ``east_rsp_ready``, +3.0
top, clock to output   SS     -7.1 to +0.4 on the mesh outputs ``scan_out``, -126.0 to -48.5
top, clock to output   FF     -3.0 to -0.3 on the mesh outputs ``scan_out``, -100.0 to -37.2
====================== ====== ================================ ================================

The slice's input arcs moved by about 10 ps against the clean run of
1d3c700, the same on every group: the view asks for about 10 ps less setup
and 10 ps more hold than flat timing reads. The cause is where the two are
counted from. The view's arcs start at the slice's clock pin, and the flat
figures at the first cell behind it (``checks/view_timing.tcl``), so the
comparison leaves out the slice's own clock wire from the pin to its root
buffer, which the view holds. In the slice of 1d3c700 the root buffer
``clkbuf_0_clk`` stood 3 um from the pin on the south edge; in that of
52d2069 it stands at (132.8, 62.9) um, 63 um from the pin at
(128.2, 0.0) um, on about 68 um of M5 and M6. Timed alone on the views'
parasitics at SS, with an ideal edge at the pin, that wire takes 6.7 ps late
and 5.6 ps early (derated) and brings the edge to the root with a 20.3 ps
slew, at which the comparison reads the view's tables. The top's sign-off
reaches the slice's clock pin through the top's own tree and adds the
view's arcs from there, so it counts that wire once: that part of the shift
is the comparison's, not an optimism of the view. The remaining 3 to 4 ps
were not split further. The slice's clock-to-output arcs are later in the
view than flat, up to 39.6 ps, as the lumped load of the view counts more
than the routed wire.

Clean run of 1d3c700
--------------------

``make view-arcs`` ran again in the tree of the clean run of 1d3c700, on its
hand-off views, with the same method. Both levels of that run pass the
sign-off command. A range is the least and the largest difference, view
minus flat, over the pins of each group.

====================== ====== ================================ ================================
Level and arc          Corner View minus flat (ps)             Widest pin group
====================== ====== ================================ ================================
slice, input setup     SS     -0.4 to +0.1 on all groups but   ``west_req_data`` up to +18.3,
                              two                              ``east_req_header`` up to +17.0
slice, input hold      FF     -16.7 to +0.4                    ``west_req_data`` and
                                                               ``east_req_header``
slice, clock to output SS     -4.9 to +23.2                    ``rsp_data``
slice, clock to output FF     +0.3 to +18.9                    ``rsp_data``
top, input setup       SS     0.0 on all ports but one         ``rst_n``, -514.4
top, input hold        FF     0.0 on all ports but one         ``west_rsp_ready``, +2.7
top, clock to output   SS     -8.3 to +0.7 on the mesh outputs ``scan_out``, -85.1 to -49.9
top, clock to output   FF     -3.3 to -0.3 on the mesh outputs ``scan_out``, -71.7 to -36.9
====================== ====== ================================ ================================

The figures are those of the clean run of 0e6a800 within 6 ps, and the causes
given above stand: at FF the view is later than the flat timing on every
slice output, the view turns the one-period ``set_max_delay`` of ``rst_n``
into a plain setup arc, and its tables leave out the wire inside the top on
``scan_out``.

Clean run of 0e6a800
~~~~~~~~~~~~~~~~~~~~

The same comparison on the hand-off of 0e6a800, whose top was not signed
off (drc and clocks failed), read -0.5 to +0.1 ps on the slice's input setup
but for the same two groups, -16.8 to +0.4 ps on its input hold, -4.9 to
+23.2 ps and +0.3 to +18.9 ps on its clock to output at SS and FF, -520.3 ps
on ``rst_n`` and +2.6 ps on the hold of ``west_rsp_ready`` at the top, and
the same ranges on the top's outputs.

Not checked
-----------

The TT views, the ``shift`` mode (the views are written for ``func`` only)
and the sensor's own views were not compared. The slice's budgets, which the
comparison reads through the slice's functional constraints, have come from
one source (``constraints/llc_slice_budgets.tcl``) since before the run of
1d3c700.
