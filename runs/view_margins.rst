Timing views as the design reads them
=====================================

The cluster and its slice go to chip integration with a Liberty view of each
level for SS, TT and FF. This record covers the views of release 1.1 (the
slice's ``final.odb`` and the top's ``final.odb`` of the clean run at 5aa191b)
and their replacement. It supersedes the method of *Timing views against the
flat timing*, whose figures for the top's outputs came from a misreading of
the views.

Cause
-----

The earlier comparison read the top view's clock-to-output tables at the 10 fF
port load. The tables are indexed by the whole net capacitance of the output,
and the view gives every output pin the capacitance of the block's own wire to
that pin. ``scan_out[0]`` is driven by ``rebuffer55178`` (``BUFx3``) through
20.40 fF of wire, so its pin has a capacitance of 20.40 fF and its table
starts at 20.40 fF. The timer that reads the view adds the pin's capacitance to
the net, so at the port load it reads the table at 30.40 fF:

.. code-block:: text

     30.40  195.20  696.34  152.44 ^ u_cluster/scan_out[0] (llc_cluster)

That is 731.2 ps with the 1.05 late derate, against 731.0 ps flat, where the
wire takes 50.3 ps from the driver (680.7 ps) to the port. ``west_rsp_valid``
has 1.81 fF of wire, and its view reads 1.1 ps later than flat instead of
2.7 ps earlier. The views were written with no driving cell, so the clock
edge at ``clk`` was ideal, and with 10 fF on every output. Timed flat at 0 fF
and 40 fF of port load, every output of the top view was again within
-0.5 to +1.4 ps of flat, so the tables follow the routed wire at every load. The view
was never early, and no change of the layout is needed for it.

Timed as a design that uses them, the views had three other faults:

* The capacitance of an input pin is the block's whole net behind it,
  lumped at the pin. In the flat design the wire's resistance shields much of
  it from the driver outside. With the constraints' ``BUFx4_ASAP7_75t_R`` on
  ``clk``, the top's 26.66 fF clock net (24.39 fF of it wire) delays the edge
  by 49.5 ps in the view and 31.0 ps flat, so the earliest clock-to-output and
  the setup of every top input were 11 ps optimistic at SS. In the top the
  slice's clock pin costs 1.8 ps in the same way, and the slice inputs with
  long wires inside the slice were up to 4.1 ps optimistic on hold.
* ``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency`` of one
  period. The view writes a setup arc that counts the block's clock latency
  at the synchronizer as credit, so the bound carried over to the pin, as
  *LLC cluster integration notes* asked, left the view 461 ps optimistic at SS.
* There were no views of the ``shift`` mode, and the functional top view has
  no hold arc for ``rst_n``, which ``shift`` times.

Fix
---

``flow/scripts/timing_view.tcl`` adjusts each view in the session that wrote
it. The low end of every input pin's capacitance range, which the timer takes
for early paths, is cut to the cells behind the pin. The setup tables of a
port bounded by a ``-ignore_clock_latency`` delay are moved so that, with
ideal edges, the arc is the bound less the port's required time (+460.3 ps on
``rst_n`` at SS). Views are written for ``func`` and ``shift``, the latter as
``llc_cluster_shift_ss.lib`` and so on. The top's views are adjusted in place.
The slice's are copied to ``views/handoff/`` first, because the top's layout
reads the slice views as written and hashes them. The views as written came
out byte for byte as in release 1.1.

The comparison now times each view as a design does. Each mode and corner has
three sessions: the routed top with its slices from their netlists (flat), the
routed top with the slices by their views, and the top's view in a chip that
only connects its pins. All read the mode's own constraints, driving cells
included, with port delays counted from the clock and no clock reconvergence
credit. A top output is judged by its arrival at the port and a slice output
by its arrival at every top load. An input is judged by the slack of the paths
through it, taken from the arrival at the inputs of the top's driver so that
differences upstream do not count.

Results
-------

Margins in ps, in ``func``: how much later (latest arrival, hold) or earlier
(earliest arrival, setup) the view is than flat timing, the least over all
pins and edges. ``shift`` gives the same figures, except for ``rst_n``.

========================= ===== =============== ===============
Level and arc             Corner Before          After
========================= ===== =============== ===============
top, latest output        SS    +12.8           +12.8
top, earliest output      SS    -11.3           +39.1
top, setup                SS    -461.4 (rst_n)  +8.7
top, hold                 SS    -0.8            +13.4
top, earliest output      FF    -6.9            +12.5
top, setup                FF    -315.1 (rst_n)  +5.9
slice, latest output      SS    -0.5            -0.5
slice, latest output      TT    -1.7            -1.7
slice, latest output      FF    -2.8            -2.8
slice, earliest output    SS    -4.2            +4.3
slice, setup              SS    -2.6            +5.9
slice, hold               SS    -3.3            +3.0
slice, hold               FF    -4.1            +1.8
========================= ===== =============== ===============

At a 1 ps tolerance the old top views fail 15,130 edges and the new ones none
(30,546 edges in six sessions). The old slice views fail 90,268 edges and the
new ones 98 of 203,064: the latest arrival of 14 ``rsp_data`` outputs at FF and
3 at TT, 1.0 to 2.8 ps early, all on long response nets of the top (24 to
36 fF of wire). On ``u_slice_1/rsp_data[36]`` (35.1 fF) the timer models the
view's output as a driver whose slew rises faster with load than that of the
slice's ``BUFx6f_ASAP7_75t_L``. It takes a larger effective capacitance
(14.2 fF against 7.6 fF) and a slower edge, and so a shorter wire delay
(41.5 ps against 50.7 ps). At 3 ps both new sets pass, the old ones still fail, and a view with
``scan_out[0]`` shortened by 20 ps, or one slice input's setup and hold
lowered by 20 ps, fails.

The cut capacitance costs pessimism on the early side. With ``BUFx4`` on
``clk`` the top's earliest outputs and setup are 39 ps pessimistic at SS, and
4.6 to 5.3 ps with a ``BUFx24_ASAP7_75t_L`` on ``clk``. The slice's hold is up
to 86 ps pessimistic on inputs that weak top cells drive through long wires in
the slice. With the new slice views, the least setup slack through a slice
input falls from 112.9 to 104.2 ps at SS and the least hold slack from 55.2 to
52.9 ps at FF.

Not checked
-----------

The top view was timed with ideal wires outside its pins, so the effect above
on long chip-level output nets was not measured. The comparison needs the
mode's constraints to name the clock ``clk`` and to set port delays through
``$outside``. The figures above are of the release 1.1 databases; the views of
the ECO top are compared by ``make view-arcs`` on the hand-off of release 1.2
(*Whole sign-off*). The slice's views as written, its abstract, netlist, SPEF
and mean arrival files came out byte for byte as in release 1.1 when they were
written again by the hand-off's rules. The sensor's views were not compared.
