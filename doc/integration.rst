LLC cluster integration notes
=============================

The cluster ``llc_cluster`` goes to the chip as a hard block of 966.656 x
480.16 um in ASAP7. It contains eight hardened copies of the partition
``llc_slice`` (``u_slice_0`` to ``u_slice_7``), the request and response
crossbars, the configuration decoder, the sensor interface and the thermal and
voltage sensor macro ``thermal_voltage_sensor`` (``u_sensor``). The chip
places eight clusters and connects each to the mesh by its west and east
ports. The cluster answers requests and originates no traffic, so misses go
back to the home agent.

The function behind the ports is given in *LLC cluster specification*, the
ports, encodings and registers in *LLC cluster interface*, and the placed
coordinates in *Top floorplan*.

Pins
----

The mesh ports stand at spine height on the west and east edges. The clock,
reset, scan and test pins enter on the north edge at the central channel
between the second and third slice columns. The budgets are the input and
output delays of the functional (``func``) and scan shift (``shift``)
constraints, counted from the mean clock arrival at the port registers. The
minimum delays are 0 ps.

============= ======================================== ===== ===================== ===== ==================== ================
Interface     Pins                                     Count Edge, place (um)      Layer ``func`` budget      ``shift`` budget
============= ======================================== ===== ===================== ===== ==================== ================
west request  ``west_req_valid``, ``west_req_header``, 338   west,                 M4    450 ps               4 ns
              ``west_req_data`` (in),                        y = 194.4 to 285.12
              ``west_req_ready`` (out)
west response ``west_rsp_valid``, ``west_rsp_header``, 282   west,                 M4    450 ps               4 ns
              ``west_rsp_data`` (out),                       y = 194.4 to 285.12
              ``west_rsp_ready`` (in)
east request  ``east_req_*``, as for the west          338   east,                 M4    450 ps               4 ns
                                                             y = 194.4 to 285.12
east response ``east_rsp_*``, as for the west          282   east,                 M4    450 ps               4 ns
                                                             y = 194.4 to 285.12
clock         ``clk``                                  1     north, x = 483.344    M7    period 1.111 ns      period 10 ns
reset         ``rst_n``                                1     north,                M5    1,111 ps maximum     4 ns
                                                             x = 478.38 to 488.268       delay, no hold check
scan          ``scan_in[15:0]`` (in),                  32    north, as ``rst_n``   M5    450 ps               4 ns
              ``scan_out[15:0]`` (out)
test          ``scan_en``, ``test_mode``               2     north, as ``rst_n``   M5    450 ps, held at 0    4 ns, held at 1
============= ======================================== ===== ===================== ===== ==================== ================

The inputs are timed as driven by ``BUFx4_ASAP7_75t_R`` and the outputs
with a load of 10 fF. The clock uncertainty is 30 ps for setup and 8 ps for
hold in both modes. The mesh ports are registered inside the block on both
sides (the ingress port register and ``ready_q``, the egress output register
and ``head_valid``), so the 450 ps outside the block are left to the mesh's
register, wire and repeaters. The supply pins are given in `Supplies and
bumps`_.

Slice pins
~~~~~~~~~~

The slices are hardened inside the cluster and are not seen by the chip's
router. Their views are handed over with the cluster's for timing across the
hierarchy. The 1,047 signal pins of a slice are on its spine edge on
M5, in six groups from west to east: west request, response, clock and
reset, scan and test, configuration and east request. The supply pins are the
slice's M6 straps. A budget is the share of the period spent in the top
between its own register and the slice pin, as derived in *Partition port
budgets*.

=============== ================================================================ === ======== ========= =====
Interface       Slice pins                                                       Dir ``func`` ``shift`` Least
=============== ================================================================ === ======== ========= =====
request control ``*_req_valid``, ``*_req_header[49:46]`` (the opcode)            in  700 ps   6,300 ps  50 ps
request payload the rest of ``*_req_header``, ``*_req_data``                     in  889 ps   8,000 ps  50 ps
credit          ``west_req_credit``, ``east_req_credit``                         out 789 ps   7,100 ps  0
response        ``rsp_valid``, ``rsp_east``, ``rsp_header``, ``rsp_data``        out 879 ps   7,910 ps  0
arbiter request ``rsp_west_request``, ``rsp_east_request``, ``rsp_beats``        out 889 ps   8,000 ps  0
grant           ``rsp_west_grant``, ``rsp_east_grant``                           in  400 ps   3,600 ps  0
reset           ``rst_n``                                                        in  700 ps   6,300 ps  0
configuration   ``cfg_insert_distant``, ``cfg_inject_*``                         in  733 ps   6,600 ps  50 ps
status          ``cfg_init_done``, ``cfg_error_*``                               out 800 ps   7,200 ps  0
scan in         ``scan_in``, ``scan_en``, ``test_mode``                          in  667 ps   6,000 ps  0
scan out        ``scan_out``                                                     out 667 ps   6,000 ps  0
=============== ================================================================ === ======== ========= =====

The least delay is the earliest that the top may change an input after the
slice's mean register arrival; the slice's hold repair counts on nothing
earlier. The top's layout checks it at the slice pins with
``constraints/llc_cluster_budgets.tcl``, which sets the hold check of each such
pin to the least delay plus the slice's mean insertion at that corner (the
views' ``mean_arrival_ss.txt``, ``_tt`` and ``_ff``). A top built by other
means must meet it too: the slice's views give only the slice's own hold needs
behind these pins, which are smaller.

Mesh traffic
------------

The mesh must accept responses without waiting for its requests to be
accepted. Otherwise the two can block each other through a slice that both
ports use. Requests from the two ports are ordered freely, and responses from
different slices reach a port in any order. An ERROR response to a WRITE or
FILL means that the request did not take effect. The handshake and the
ordering rules are given in *LLC cluster interface*, sections Mesh handshake
and Where requests meet.

Clocks
------

============== ======== ========= ======================================
Clock          Period   Mode      Source
============== ======== ========= ======================================
``clk``        1.111 ns ``func``  ``clk`` pin
``clk``        10 ns    ``shift`` ``clk`` pin
``clk``        10 ns    capture   ``clk`` pin (top only)
``sample_clk`` 8.889 ns ``func``  ``clk`` divided by 8 inside the block
============== ======== ========= ======================================

``clk`` enters on M7 at the north edge and runs down the central channel on
M7 to a root at the spine centre. The cluster's tree reaches the top's
registers and the eight slice clock pins, and each slice builds its own tree
behind its pin. The timing views count their arcs from the ``clk`` pin with
the cluster's tree inside, so the chip's tree ends at that pin. The clock
must run whenever ``rst_n`` is low.

The top's tree is built to a skew of 25 ps and a slew of 55 ps. The grant and
request bus registers are clocked early and the egress storage and output
registers late, as described in *LLC cluster specification*, section
Clocks. Each slice's tree has a budget of at most 260 ps of insertion delay
and 30 ps of skew, planned at 250 ps and re-derived from the routed levels
in that section. It reaches its registers 207.1 to 207.3 ps after the first
cell behind the slice's clock pin at SS, with 21.4 ps of spread, in the
clean runs at 52d2069 and 5aa191b (*Whole sign-off*).

The sensor's sample clock needs nothing from the chip. A 3-bit counter on
``clk``, reset by the synchronized reset, drives ``sample_clk`` from its top
bit through the clock buffer wrapper. ``sample_clk`` therefore has a 50% duty
cycle and rises on the ``clk`` edge at which the counter reaches 4, which is
the fourth edge after the synchronized reset is released and each eighth
edge after that. The registers that cross between the two clocks load on the
edge at which the counter wraps to 0. That is the falling edge of
``sample_clk``, half a sample period from the rising edge that the sensor
uses. Paths between the two clocks are timed as single-cycle paths between
the nearest edges. In test mode the clock mux wrapper passes ``clk`` to
``sample_clk``.

Reset
-----

``rst_n`` is active low and may change at any time, because it enters only a
2-flop synchronizer on ``clk``. It takes effect when it is low at one or more
rising ``clk`` edges. After the synchronizer the reset is stretched to at
least 16 cycles, however short the pulse, and reaches each slice's ``rst_n``
pin through one more register. The request channels close when the
synchronized reset takes effect, two cycles after ``rst_n`` is sampled low,
and the response channels one cycle later. Both ports open once all eight
slices have initialized, which takes about 260 cycles after the slices leave
reset. In the simulation recorded in *Scan shift and four-state checks*, ready
first rose 277 cycles after the release of ``rst_n``.

The design has two reset domains.

============= ============================ =========================== ==================================================
Reset         Set by                       Length                      Effect
============= ============================ =========================== ==================================================
main          ``rst_n``                    at least 16 ``clk`` cycles  Every register of the top and the slices is reset
                                           after the synchronizer,     and the configuration registers take their reset
                                           and the ports stay closed   values. Requests accepted before the reset are
                                           until every slice is        never answered, and beats in flight are dropped.
                                           initialized                 Each slice invalidates its 64 tag rows and writes
                                                                       its 256 counter rows.
sensor domain the main reset, or a write   16 ``clk`` cycles past the  Once the reset reaches the interface on a sample
              of 1 to SENSOR_CONTROL [16]  main reset, or 16 cycles    clock edge, the interface's code, code_channel,
                                           from the write, released on done and busy are cleared, and one flush
                                           a sample clock boundary     conversion is then run and discarded. Mesh
                                                                       traffic and the other registers are untouched.
============= ============================ =========================== ==================================================

The mesh must drop or reissue the requests that were accepted before a main
reset.

After any reset the interface takes a software start only once its flush has
ended, and a start that waits is taken on the next sample clock edge. The
flush takes at most T + 13 sample cycles, where T is the sensor's conversion
time in sample cycles, counted from the last sample clock edge at which the
interface sees the sensor-domain reset. The worst case is a conversion that
ran through the reset and ends on the edge of the flush start.

=============================================== =============
Step                                            Sample cycles
=============================================== =============
``start`` low after the reset                   8
flush start, ignored as the old conversion ends 1
``done`` sampled high, ``start`` issued again   1
re-issued start taken by the sensor             1
conversion                                      T
``done`` sampled high                           1
capture, ``flush_pending`` falls                1
total                                           T + 13
=============================================== =============

A re-issue needs T of 10 or more, because a shorter conversion that began
before the reset has ended by the flush start. Without one the flush takes
T + 11 sample cycles, which is 17 with the behavioural model (T = 6). The
reset is released on a falling ``sample_clk`` edge, four ``clk`` cycles after
the last sample edge of the reset, so at 8 ``clk`` cycles to a sample cycle
the flush ends at most 8T + 100 ``clk`` cycles after the release, and 132
with the model.

Supplies and bumps
------------------

The cluster has four supply nets, all at core voltage (0.7 V at TT). ``VDD``
and ``VSS`` form the core grid, which feeds the top's cells and the eight
slices. ``VDD_SENSOR`` and ``VSS_SENSOR`` are the sensor's separate supply
and return. All four are pins of the layout only and are not ports of the
netlist. The core grid has rails on M1 and M2 and straps on M5, M8 and M9.
Each slice takes its supply at its M6 pins from the M9 straps that cross
it. The widths and pitches of the straps are given in *Top floorplan*,
section Power grid.

================================ ===== ====================================================
Pins                             Layer Shape
================================ ===== ====================================================
``VDD``, ``VSS``                 M9    the core grid's straps under the bump columns
``VDD_SENSOR``                   M9    the sensor straps across the pad of the supply bump
``VSS_SENSOR``                   M9    the sensor straps across the pad of the return bump
================================ ===== ====================================================

The bumps form a regular grid centred on the die, and each bump lands on an
M9 strap of its net.

================ ========================================================
Item             Value
================ ========================================================
pitch            30.24 um in x, 32.4 um in y, pads of 15 um
grid             31 columns and 14 rows, 434 bumps
columns          x = 29.728 + 30.24 i um, i = 0 to 30
rows             y = 29.48 + 32.4 j um, j = 0 to 13
``VDD``          (i + j) even, 216 bumps
``VSS``          (i + j) odd, 216 bumps
``VDD_SENSOR``   column 20, row 7, at (634.528, 256.28) um
``VSS_SENSOR``   column 20, row 6, at (634.528, 223.88) um
================ ========================================================

The currents below are at TT and 0.7 V, from the power checks of the
slice's and the top's sign-off runs on the bench's workload in the clean run
at 1d3c700 (*Whole sign-off*), which count the SRAMs with estimated figures.

========================== ======================== ============ =========
Load                       Rails                    Power        Current
========================== ======================== ============ =========
eight slices, 56.6 mW each ``VDD``, ``VSS``         about 453 mW 647 mA
top cells                  ``VDD``, ``VSS``         25.6 mW      37 mA
sensor                     ``VDD_SENSOR``,          1.4 mW       2 mA
                           ``VSS_SENSOR``
========================== ======================== ============ =========

The core rails thus carry about 684 mA, about 3.2 mA for each of the 216
bumps of a rail. The static drop limit of 3% per core rail is split between
the levels, because their drops add. The chip's drop, from its supply to
the bumps, comes on top of these limits and is not part of the cluster's
budget.

============================================== ===== =============================================
Rail                                           Limit Result (*Whole sign-off*)
============================================== ===== =============================================
core rails inside a slice                      1%    VDD 0.457%, VSS 0.431%
core rails at the top                          2%    VDD 1.477%, VSS 1.419%, with each slice's
                                                     56.64 mW at its M6 pins
``VDD_SENSOR`` drop plus ``VSS_SENSOR`` rise   2%    4.323 mV (0.618%)
at the sensor pins (14 mV)
============================================== ===== =============================================

Sensor rails
~~~~~~~~~~~~

The sensor's rails are separate from the core grid on every layer. The core
grid is kept out of a supply region that spans the sensor's keep-out and both
of its bumps, and the region holds no rows. The supply bump is 18.3 um and
the return bump 16.5 um from the sensor's centre, within the 50 um that the
sensor needs. The package must keep both rails apart from ``VDD`` and
``VSS`` as far as the bumps. The sensor's limit allows 7 ohm for both rails
together between the bumps and the sensor pins.

Keep-outs and layers
--------------------

The cluster routes its signals on M2 to M7 and carries its supply on M8 and
M9. The slices inside it route on M2 to M6. The cluster's abstract blocks
each layer that the block occupies over the whole outline, so the chip
routes no wire over the cluster and reaches it only at its edge pins and its
bumps.

Inside the block the sensor has a keep-out of the macro and a 5 um halo
(30 x 26 um). No cell is placed there, and M1 to M7 are blocked over it,
apart from a corridor on its west side that only the sensor's 19 signal nets
enter. These keep-outs lie inside the block and ask nothing of the chip.

Scan
----

The cluster has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, and
shift runs at 10 ns. Chain k starts on an entry flop (``scan_entry_k``),
passes chain k mod 2 of slice k/2, and leaves the slice through a lockup
latch (``scan_lockup_k``). It then runs through the k-th of sixteen shares of
the top's scan flops, taken from west to east, and ends on an exit flop
(``scan_exit_k``) that drives ``scan_out[k]``. The entry and exit flops stand
in the row nearest the scan pins, so the scan ports meet the 450 ps budget in
``func`` with no exception.

``test_mode`` is high for the whole scan test and low in functional mode. It
opens the clock gates through their test enable and makes the clock mux
pass ``clk`` to ``sample_clk``, so the sensor's inputs are driven by scan
flops and its outputs are captured by scan flops. ``scan_en`` is high during
shift only.

The lockup latch (``DLLx1_ASAP7_75t_R``) is open while ``clk`` is low and
holds the slice's last bit for half a cycle, so that the slice's later clock
can't race the top's first capture. In the whole run of b3af80a the top's
worst setup paths ended on these latches, 6 of the 16 borrowing up to
134.7 ps (*Whole sign-off*).

ASAP7's scan flop has only an inverted output, so a chain inverts at each
flop, and the entry and exit flops each add one inverting bit. The last stage
of the clock divider is left out of its chain with its scan input on its own
D, because the tree clocks it about 300 ps ahead of the other registers as
the source of ``sample_clk``. The chains are stitched by placement and are
traced from the handed-over netlist, since no separate scan order file is
handed over. The top of the whole run of b3af80a held 4,291 to 4,304 bits a
chain, 3,849 of them in the slice, and shifted its 16 chains in 8,624 cycles
with no error and with every sensor pin controlled and observed (*Whole
sign-off*).

Hand-off
--------

``make handoff`` builds both levels to their final databases and views, runs
the flat timing, and copies the files below into ``build/handoff/``. Its
``manifest.txt`` lists every file with the commit it was built from (marked
``dirty`` when the tree had changes), the make target that wrote it, its
sha256 and its source. The manifest also repeats the verdict line of the flat
timing report. The files are copied whatever that verdict is, and the flat
timing target fails the sign-off by itself where it misses.

=========================== =================================================================
Folder                      Files
=========================== =================================================================
``llc_cluster/``            ``llc_cluster.odb`` and ``.gds`` (routed top, with the slices
                            merged in), ``.lef``, ``.v``,
                            ``_ss``, ``_tt`` and ``_ff`` ``.lib`` of both modes and
                            ``.spef``, ``_func``, ``_shift`` and ``_capture`` SDCs of
                            each corner (``_func_ss.sdc`` and so on),
                            ``llc_cluster_budgets.tcl`` (read by the top's layout only)
``llc_slice/``              ``llc_slice.odb`` and ``.gds``, ``.lef``, ``.v``, ``_ss``,
                            ``_tt`` and ``_ff`` ``.lib`` of both modes (``_shift_ss`` and
                            so on for ``shift``) and ``.spef``, ``_func`` and
                            ``_shift`` SDCs of each corner, ``llc_slice_budgets.tcl``,
                            ``mean_arrival_ss.txt``, ``_tt`` and ``_ff`` (mean register
                            arrival behind the clock pin, ps)
``thermal_voltage_sensor/`` the sensor's ``.lef``, its ``_ss``, ``_tt`` and ``_ff``
                            ``.lib`` and its behavioural model ``.sv``
``flat_timing/``            the flat timing of both levels in both modes at SS and FF
                            (``.tsv`` and ``_paths.txt`` a session) and the summary
                            ``flat_timing.txt``
=========================== =================================================================

The GDS holds the fakeram SRAM macros and the sensor as empty cell
references, to be filled at chip level, because the kit gives the SRAMs only
as abstracts and the sensor's layout comes from the analog team. The sensor's
LEF, Liberty views and behavioural model are written from its data sheet.

Corners and modes
~~~~~~~~~~~~~~~~~

=============== ====================================== ==========================================
View            Corners                                Modes
=============== ====================================== ==========================================
GDS, database,  any                                    any
LEF
netlist         any                                    both, with the scan chains stitched
SPEF            SS, TT and FF, from one RC model, so   both
                the three files are the same
Liberty         SS, TT and FF                          ``func`` and ``shift`` (``_shift_`` in the
                                                       name), written from each mode's constraints
                                                       without driving cells
SDC             any                                    one file for each of ``func`` and
                                                       ``shift``, and ``capture`` at the top
sensor Liberty  SS, TT and FF, with the data sheet's   any
                figures unchanged at every corner
flat timing     SS and FF                              ``func`` and ``shift``
=============== ====================================== ==========================================

The layout was repaired at SS and FF, and the sign-off timing runs both modes
at SS, TT and FF (*Top, timing closure*).

View limits
~~~~~~~~~~~

The run record *Timing views as the design reads them* times both levels'
Liberty views as a design does, in both modes at SS, TT and FF, and compares
them with a flat timing of the routed top. ``make view-arcs`` repeats the
comparison on the hand-off and fails an edge that is more than 3 ps
optimistic. The chip's timing must allow for the following.

* The Liberty views hold their delay arcs without on-chip variation and their
  setup and hold arcs with it. The chip must derate the delay arcs of a view
  (1.05 late, 0.95 early), and not its checks. Without the derate a view's
  clock-to-output is 5% short.
* An output pin's capacitance is the block's own wire to the pin, and the
  clock-to-output tables are indexed by the whole net with it. The chip's
  timer must count the pin's capacitance in the net load. Read at the load
  beyond the pin alone, the ``scan_out`` arcs are up to 126 ps early at SS.
* An input pin's capacitance range runs from the cells behind the pin, for
  early paths, to the whole net with the block's wire, for late paths. The
  early side is pessimistic. With ``BUFx4_ASAP7_75t_R`` on ``clk`` the top
  view's earliest outputs and setup checks are 39 ps pessimistic at SS, and
  5 ps with ``BUFx24_ASAP7_75t_L``.
* ``rst_n`` is bounded in the functional constraints by a ``set_max_delay
  -ignore_clock_latency`` of one period (1,111 ps) with no hold check. The
  functional top view's setup arc of ``rst_n`` takes no credit for the block's
  clock latency, so the chip's constraints must repeat the bound from its
  reset source to the ``rst_n`` pin. Timed as a clocked input, the arc is
  pessimistic by that latency (460 ps at SS).
* Inside the cluster, a slice output that drives a long response net arrives
  earlier through the slice view than in the flat design, the more so the
  longer the net. On the hand-off of the whole run of b3af80a, 28 slice
  outputs arrive more than 1 ps early at FF and 8 at TT; the worst,
  ``u_slice_2`` ``rsp_data[36]`` into 34 fF, arrives 3.1 ps early at FF,
  2.2 ps at TT and 0.8 ps at SS, beyond the 3 ps that ``make view-arcs``
  allows (*Whole sign-off*, section Clean checkout, commit b3af80a).
* ``scan_en`` and ``test_mode`` have no arcs in either view, because the
  constraints hold them constant. The slice view also has no setup or hold
  arc for bits 0 to 5 of both request headers, which drive no cell.
* The top view was compared with ideal wires beyond its pins, so long
  chip-level nets on its outputs were not measured. The sensor's views were
  not compared.

The SDC files load with the hand-off's files alone. There is one file for
each mode and corner (``_func_ss.sdc`` and so on), written from the committed
constraints of that mode on each level's routed database with the sign-off
run's parasitics of that corner. Every budget share, port list and reference
register in them is written out. Each port delay counts from one register
clock pin (``-reference_pin``), the register nearest the mean clock arrival
at that corner, as sign-off takes it. The chip's timer must
give these port paths no credit for the part of the clock tree that the
reference register shares with the port register. With that credit a port's
slack follows the register chosen, by up to 35 ps at the top in shift.
``make handoff-sdc-check`` compares the worst slack through every port with
the committed and the handed-over constraints at SS and FF, and the two agree
within 1 ps.

The top's ``capture`` constraints time the capture cycle of a stuck-at
pattern, with ``test_mode`` high, ``scan_en`` low and ``clk`` at 10 ns. The
clock mux then clocks the ``sample_clk`` registers and the sensor from
``clk``, so their paths to and from the ``clk`` registers are single-cycle
paths on ``clk``. Every port has the shift budget of 4 ns. The slice has no
capture constraints, because ``test_mode`` reaches only the test enables of
its clock gates, which are held open as in shift, so capture times the
slice's ``func`` paths at a longer period.

Estimates
---------

The following rest on estimates.

* The SRAMs are the kit's fakeram macros, whose views are abstract and
  typical only. Their cells carry twice the derate in the slice's constraints
  (0.90 early, 1.10 late), and the slack of a path through an SRAM is an
  estimate.
* The SRAM power is estimated at 12.0 mW a slice and 96 mW for the cluster
  (*LLC cluster specification*, section Layers and power). The slice power
  of 56.6 mW, the currents above and the IR figures include it.
* The sensor's views carry its data sheet's figures at every corner, so the
  cluster's constraints derate the macro as a typical-only view (0.90 early,
  1.10 late). They must be checked against the analog team's views when those
  are available.

Open items
----------

Both levels pass the sign-off command in the clean run at b3af80a, and every
project check of that run passes, flat timing and the slice budgets included
(*Whole sign-off*). That state is release 1.3, tag ``v1.3``, and passes the
sign-off command with ``--release`` at both levels (*Release 1.3*). Two
items are open.

* The capture mode's clock period and port budgets are not among the locked
  limits. The top's sign-off times the mode with the shift mode's values.
* The slice's hand-off views run early on the top's longest response nets,
  beyond the 3 ps that the comparison allows (View limits, above). Every
  edge of the top's views is within it.
