LLC cluster integration notes
=============================

The cluster ``llc_cluster`` is a hard block of 966.656 x 480.16 um in ASAP7. It
holds eight ``llc_slice`` partitions, the request and response crossbars, the
configuration decoder and the thermal and voltage sensor ``u_sensor``. The
chip places eight clusters and connects each to the mesh by its west and east
ports. Its ports, encodings and registers are given in *LLC cluster
interface*, and its floorplan, clocks and budgets in *LLC cluster
specification*.

The design is not yet implemented. Every figure below is a target or an
estimate, not a result.

Views
-----

Both levels are handed over with the views below. ``make handoff`` collects
them, with the sensor's views, the constraints of both modes and the flat
timing reports, into ``build/handoff/``. Its ``manifest.txt`` lists every file
with its checksum, the commit it was built from and the make target that
wrote it.

======= ==================================== =============================================
View    ``llc_slice``                        ``llc_cluster``
======= ==================================== =============================================
GDS     routed slice                         routed top with the eight slices merged in
LEF     abstract with pins and blockages on  abstract with the mesh, clock, reset and scan
        M1 to M6, supply pins on M6          pins, supply pins and bumps on M9
Liberty SS, TT and FF, from the routed slice SS, TT and FF, from the routed top
        with extracted parasitics            with extracted parasitics
netlist routed Verilog, scan stitched        routed Verilog, slices as instances
SPEF    SS, TT and FF, one set of RC rules   SS, TT and FF of the top level, as for the
                                             slice
SDC     ``func`` and ``shift`` modes         ``func`` and ``shift`` modes
======= ==================================== =============================================

The sensor views (LEF and SS, TT and FF Liberty) and its behavioural model are
the team's own, written from the analog team's data sheet, and are handed
over with the top. The sensor's layout comes from the analog team, so the
top's GDS carries the sensor, and the SRAM macros that the kit provides only
as abstracts, as cell references to be filled at chip level. The flat timing
reports across the slices and the top, and the slice port budgets, are handed
over with the views.

The Liberty views hold their delay arcs without on-chip variation and their
setup and hold arcs with it, so the chip derates the delay arcs of a view
and not its checks. A clock-to-output table counts the block's own wire to
the output pin as load. The chip's timing, which sees only the load beyond
the pin, therefore has the cluster's scan outputs up to 80 ps early at SS and
its mesh outputs up to 8 ps early. ``rst_n`` is bounded by a one-period
maximum delay in the cluster's constraints, which a view cannot hold, so the
chip's constraints must repeat it. The run record *Timing views against the
flat timing* gives these figures.

Clocks and resets
-----------------

============= ===============================================================
Input         Requirement
============= ===============================================================
``clk``       1.111 ns (900 MHz) in functional mode and 10 ns (100 MHz) in
              scan shift, running whenever ``rst_n`` is low
``rst_n``     active low, may change at any time, and takes effect when it is
              low at one or more rising ``clk`` edges
``test_mode`` low in functional mode, high for the whole scan test
``scan_en``   high during shift only
============= ===============================================================

``clk`` enters on the north edge at the central channel. The cluster builds
its own tree from there to a root at the spine centre and to the slices, so
the chip's tree must balance to the cluster's insertion delay given in its
Liberty view. The sensor's sample clock is divided from ``clk`` inside the
cluster and needs nothing from the chip.

A reset holds both ports closed for at least 16 cycles and then until every
slice is initialized, about 260 cycles more. Requests accepted before a reset
are never answered, so the mesh must drop or reissue them.

Supplies and bumps
------------------

The cluster's power grid runs on M8 and M9, and its bumps land on M9 on a
regular grid over the block. The sensor has its own supply ``VDD_SENSOR`` and
return ``VSS_SENSOR``, each from a dedicated bump within 50 um of the sensor
(centre at x = 626 um in the spine). Both rails are at core voltage and are
separate from the core grid on every layer of the die. The package must keep
them separate from ``VDD`` and ``VSS`` as far as the bumps.

============================= =========================================================
Supply item                   Figure
============================= =========================================================
core static drop in the block 3% per rail (1% in the slices, 2% at the top)
sensor rails                  drop of ``VDD_SENSOR`` plus rise of ``VSS_SENSOR`` at the
                              sensor pins at most 2%
sensor current                2 mA (1.4 mW at TT, 0.7 V)
SRAM power (estimate)         12.0 mW a slice, 96 mW for the cluster
logic power                   from each level's own power analysis
============================= =========================================================

The chip's own drop, from its supply to the bumps, comes on top of the
figures above and is not part of the cluster's budget.

Port budgets
------------

The mesh ports are registered inside the block on both sides. The chip must
meet these budgets at the pins.

====================== ===== ==============================================
Ports                  Mode  Budget
====================== ===== ==============================================
``west_*``, ``east_*`` func  450 ps input and output delay against the mean
                             clock arrival at the port registers
``scan_*``             func  450 ps input and output delay
every port             shift 4 ns input and output delay
every input            both  driven by ``BUFx4_ASAP7_75t_R``
every output           both  10 fF load
====================== ===== ==============================================

The west port pins are on the west edge and the east port pins on the east
edge, both at spine height. ``clk``, ``rst_n``, ``scan_*``, ``scan_en`` and
``test_mode`` are on the north edge at the central channel. The block uses
every layer up to M9, so the chip routes no signal over it.

Scan
----

The cluster has sixteen scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chain k passes through chain k mod 2 of slice k/2 and then through about a
sixteenth of the top's registers. Lockup latches inside the block join the
parts across partition edges. In test mode the clock gates are transparent
and the sensor's sample clock is ``clk``, so the sensor's pins are controlled
and observed through the chains. The chain lengths are fixed when the chains
are stitched after placement.

Known limits
------------

* The SRAMs are the kit's abstract fakeram macros. Figures that depend on them
  (SRAM timing, SRAM power and the IR drop) are estimates.
* The cell counts (about 26,000 a slice and 14,000 at the top) are estimates,
  and the top's may be about a quarter low. The first synthesis decides.
* The sensor views are written from the data sheet. They must be checked
  against the analog team's views when those are available.
* A slice takes one lookup every two cycles, except when more counter
  trainings miss the predictor's buffer in one counter bank than one every
  four cycles. Issue then holds until the update queue drains.
* The order between requests from the two ports is free, and responses from
  different slices reach a port in any order.
* An ERROR response to a WRITE or FILL means that it did not take effect. A
  dirty line in a tag way with an uncorrectable error is lost, and the ERROR
  is its only report.
* The mesh must accept responses without waiting for requests to be
  accepted. Otherwise the two can block each other through a slice that both use.
* After any reset the sensor takes a start only after its flush conversion,
  about 17 sample cycles (about 140 ``clk`` cycles) after the reset ends.
* Misses are not handled in the cluster. They are answered MISS, or ACK for a
  fill that bypasses the cache, and go back to the home agent.
