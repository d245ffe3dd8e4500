ECO: channel of the captured sensor code
========================================

SENSOR_STATUS [15:12] gives the channel of the conversion whose code stands in
[11:0] (*Configuration and status interface*, section Sensor). The change
is made on the routed top of release 1.1 as a functional ECO. The frozen RTL,
testbench and flow scripts stay as they are, so that ``make`` still rebuilds
the databases of release 1.1; the slice is unchanged and keeps its signed-off
views.

The field later went into the RTL with the sensor flush fix, and the top was
laid out anew from its RTL (*Sensor flush for any conversion time*). The
ECO's files stay in ``eco/``, outside the build and CI; ``eco/eco.mk`` and
``eco/llc_cluster_eco.toml`` run as this record describes at commit eb70978.

Change
------

============================ ===================================================
Part                         Content
============================ ===================================================
``eco/sensor_channel.patch`` RTL: ``code_channel`` in the sensor interface,
                             loaded from ``sensor_channel`` on the capture edge
                             that loads the code, cleared by the sensor reset,
                             left alone by the flush; read into SENSOR_STATUS
                             [15:12] by the configuration decoder. Testbench:
                             every capture of the sensor runs checks [15:12]
                             against the channel of the start that the bench
                             sent, and every other status read against the last
                             captured channel (0 after either reset).
``eco/registers.txt``        the registers whose next state changes: the four
                             ``code_channel`` flops and bits 12 to 15 of both
                             entries of each port's response value (16 flops)
``eco/cone_patch.py``        the fan-in cones of those registers, from the
                             synthesized patched RTL, as lists for the layout
``eco/eco.tcl``              the layout ECO on the frozen top's final database
============================ ===================================================

``make eco-source`` applies the patch to a copy of the RTL and testbench in
``build/eco/src``; ``build/eco/synth.v`` is that copy synthesized as the top
is, and is the reference of the sign-off equivalence check and of
``equiv-top``. The layout ECO is one stage, ``build/llc_cluster_eco``, at the
top's thread count.

Method
------

The layout tool's own netlist update refuses the top, since the sensor has a
supply of its own (tools/logs), so the patch is made by script. No tool
computes a functional patch, so the cones of the changed registers are copied
from the resynthesized netlist: gate and net names of the two netlists do not
match, so every cone gate is new, and each cone ends at registers, ports,
macros or constants that the script finds by name in the routed database.

1. The new registers are created as scan flops, each on the clock leaf and
   scan enable of the first scan register of the new netlist's clock net that
   the frozen top holds (``u_sensor_interface.busy``), and placed beside it.
2. The cone gates are created and connected; each leaf is the frozen net of
   its register pin, and a port leaf is the output of the port's buffer, so
   that the port keeps one load.
3. The changed registers' D pins move to the new cones, and the combinational
   cells left driving nothing are swept, back from the old D nets.
4. The new flops join the scan chain ahead of the register whose clock they
   take. The four flops invert the chain four times, so the chain's polarity
   behind them is unchanged, and the chain grows by four.
5. Each new gate is moved to the mean of the cells that it connects to
   (eight rounds, nets of up to 24 pins). Fillers and decaps within 4 um of
   the new cells are removed, every other cell is locked, the new cells are
   legalized, and the fillers go back with their names where no new cell
   came; new fillers close the rest.
6. Every net whose pins changed loses its wires; incremental global routing
   and detailed routing follow, and the result is extracted and timed at SS
   and FF with the frozen top's routed-repair constraints.
7. Hold repair at a margin of 15 ps, with every frozen cell held, so that the
   repair buffers the new paths instead of resizing old cells. Its cells are
   legalized and routed as in 5 and 6.
8. Supplies, placement and grid are checked, and the database, DEF and GDS are
   written.

Plan
----

Figures from the ECO trial on the build of the clean run of 5aa191b
(2026-12-22, 05:55 UTC), which ``make`` repeats exactly from the same inputs.
They are the goals of the ECO's sign-off configuration
(``signoff/llc_cluster_eco.toml``), whose frozen check starts from the frozen
top's final DEF and keeps its ports, pins, pin order, outline and clock tree
(but for the four new flops).

=============================== ======================== ===================
Item                            Plan                     Goal in sign-off
=============================== ======================== ===================
new scan flops                  4, on ``clknet_leaf_1__``
                                of sample_clk
cone gates                      316 (187 leaves)
hold buffers                    19
cells added                     339                      at most 339
cells removed                   39 dead gates            at most 39
cells resized                   0                        0
cells moved                     0                        0
nets rerouted                   992 in the frozen check  at most 992
                                (555 by the patch, 37 by
                                the hold repair)
scan chain                      one chain 4 flops longer,
                                polarity unchanged
setup at SS, layout             -0.0 ps at the latches,
                                as frozen
hold at FF, layout              +16.4 ps, as frozen
                                (+1.8 ps before the hold
                                repair)
=============================== ======================== ===================

The frozen check's other kinds are left out: netlist and logic change where
the cones are replaced, placement counts the 39 swept gates, and the base
layers change where the new cells take the place of fillers and decaps.

Result
------

The ECO stage of the clean run of eb70978 (*Whole sign-off*, section Clean
checkout, commit eb70978) took 2 min 32 s at 8 threads (11:59:48 to
12:02:20) and matched the plan in every figure, as it had in the clean run
of 075b2d0 (2 min 05 s), whose DEF compared equal to that of the trial. The
frozen top it started from is release 1.1's, rebuilt from the same files.
The ECO top's whole run passed with every frozen-check figure at its goal:
cells added 339, removed 39, resized 0, moved 0, nets rerouted 992, and no
change to ports, pins, pin order, outline or the clock tree. From its log::

    eco: cones: 316 gates, 0 tie cells, 187 leaves, 16 registers rewired, 4 new registers
    eco: dead gates removed: 39, nets removed: 39
    eco: scan: 4 flops stitched ahead of u_sensor_interface.busy$_DFFE_PP_, from net106348
    eco: fillers and decaps removed for room: 5773, put back: 5398
    eco: patch: nets rerouted: 555
    eco: hold repair: 19 cells
    eco: fillers and decaps removed for room: 13086, put back: 13059
    eco: hold: nets rerouted: 37
    eco: frozen cells moved: 0, resized: 0

The router left no marker in either round. The layout's own timing, at SS
and FF with the frozen top's routed-repair constraints (ps):

=================== ======== =============== ===========
Figure              Frozen   After the patch After hold
                                             repair
=================== ======== =============== ===========
setup, SS           -0.0     -0.0            -0.0
hold, SS            +54.6    +50.6           +52.5
setup, FF           +184.7   +184.7          +184.7
hold, FF            +16.4    +1.8            +16.4
=================== ======== =============== ===========

The setup figure is the borrowing lockup latches', as in the frozen top. The
patch cost hold at FF on the paths from the early-clocked west arbiter grant
into the response value registers, whose old cones carried hold buffers; the
repair added 19 buffers there and no frozen cell was resized. Setup lost
nothing at either corner, so the script runs no setup repair.

Not done
--------

* The cones are copied whole, so logic that the frozen cones share with them
  is duplicated (316 gates where a hand edit of the read multiplexer would
  take a few dozen). The copy was chosen because it follows the resynthesized
  netlist gate for gate, which the sign-off equivalence check proves.
* A mutant that copies the code's bits [11:8] into [15:12] is equivalent
  under the sensor model, whose code carries its channel there, and survives
  the bench. The two planted faults of the field (loaded at the start, loaded
  by the flush) fail the bench.
