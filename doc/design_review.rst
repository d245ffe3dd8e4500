LLC cluster design review
=========================

The findings of the design review are listed below, each with its failing
case. DR1 to DR10 and R1 to R6 concern the architecture. R7 to R9 concern the
changes made after the RTL freeze (the ingress port register, the early and
late clock leaves of the top, and the sensor flush with a conversion longer
than the wait after a reset). G1 to G10 (the second table) concern the
resized top grid and the spine repeaters. Each fix is written into *LLC
cluster specification*, *LLC cluster interface* or *Top floorplan*.

A finding is rated high where it gives a wrong result or misses a stated
requirement in ordinary operation, and medium where it does so only in a
narrow case. Each test is named by the bench run (``+test=NAME``) or the run
record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR1
     - FILL B issues two cycles after lookup A, whose unreused victim has B's
       signature. B reads its counter before A's decrement is written and
       allocates where issue order says bypass, so a later READ hits instead
       of missing. A training held in the update queue makes it worse.
     - high
     - The fill's counter is the word read, adjusted in order and saturating
       by every older training of that word not yet written, and the
       insertion is decided at t+3.
     - ``+test=directed`` (the case in both insertion modes), ``+test=dr1``
       (2 to 4 signatures over two sets, both modes, both ports), the
       pipeline model (``make model``)
     - fixed; tests pass
   * - DR2
     - Fills of one signature evicting unreused lines of another signature in
       the same bank need a fill read, a training read and a training write
       on one single-port bank for each lookup. Issue holds and a slice makes
       0.25 to 0.33 lookups per cycle against 0.5.
     - high
     - A 4-entry buffer of recent counter words serves reads, and a training
       that leaves its word unchanged writes nothing. The remaining case is
       the stated exception to the lookup rate, as amended by R6.
     - ``+test=throughput``: the same-bank pair and a control pair each reach
       500 lookups per 1000 cycles with no issue-hold cycle, and a phase that
       provokes the exception holds issue in every slice with exact results
     - fixed; tests pass
   * - DR3
     - A slice queues a 2-beat response for the east port, then a 1-beat
       response for the west port. The west arbiter grants the second while
       the east one still sends the first, so two beats need the slice's one
       response bus in one cycle.
     - medium
     - A slice requests one port at a time, for its head response only, and
       the arbiter masks a slice after granting it, as amended by R2.
     - ``+test=dr3`` (both ports into one slice, random response ready), and
       two assertions in the top, at most one grant per slice per cycle and
       no grant while a slice's earlier response has beats left, in every run
     - fixed; tests pass
   * - DR4
     - A one-cycle ``rst_n`` pulse resets the top two cycles before the
       slices. Ready, computed from the slices' stale ``cfg_init_done``,
       accepts beats that the slices then lose, and a beat taken on the edge
       at which reset acts is never answered.
     - high
     - Every part stays in reset for at least 16 cycles. Port ready is its
       register ANDed with the inverted reset and with every slice's
       ``cfg_init_done``, and issue waits for the slice's own
       initialization.
     - ``+test=reset`` (pulses of 1, 2, 3 and 20 cycles in mid-traffic, a
       request in the first cycle after release), and an assertion in the top
       that ready is low in any reset, which found ready high one cycle after
       the synchronized reset fell; ready is now gated by it
     - fixed; tests pass
   * - DR5
     - The sensor has no reset pin. A conversion on one channel runs through
       a sensor-domain reset, and its done and code are taken as the result of
       a start on another channel. A reset bit set and cleared in
       consecutive cycles is seen by no sample clock edge.
     - high
     - After any reset the interface runs a flush conversion and discards it,
       raises a software start only while the sensor is idle, and the reset
       bit clears itself after 16 cycles, as amended by R4 and R9.
     - ``+test=reset`` and ``+test=sensor`` with the sensor model, which
       converts through any reset: a different channel started in the first
       cycle after each reset, and set and clear writes in consecutive cycles
     - fixed; tests pass
   * - DR6
     - Done is registered one sample edge before the code, so a status read
       in the 8 cycles between returns done with the previous conversion's
       code.
     - medium
     - Code, done and busy change in SENSOR_STATUS on one edge.
     - ``+test=sensor``: a status read in each of the 8 cycles after done,
       accepted and answered on consecutive cycles
     - fixed; tests pass
   * - DR7
     - A dirty line takes a double-bit tag error. A READ of it answers MISS
       and the memory's stale copy is used, or writing back the re-encoded
       raw bits makes another address hit with this line's data.
     - medium
     - The bad way is written back invalid and counted, and the lookup
       answers ERROR, as amended by R3. Tag and data errors can be injected
       through the configuration registers.
     - ``+test=errors``: double-bit injections into a dirty way, then the
       line's address, the aliased one and a good dirty line of the same set,
       and single-bit injections that return corrected results
     - fixed; tests pass
   * - DR8
     - A one-cycle arbiter round trip needs about 700 um of wire (245 to 315
       ps) and a 9-way round robin (150 to 200 ps), against the 222 ps that
       60% slice budgets leave the top.
     - high
     - The grant is registered in the top at the arbiter and taken by the
       slice at the next edge, so the loop takes two cycles of about 340 um
       each. Beat 0 still leaves the port at cycle 10 or 11, and at cycle 11
       or 12 since the ingress port register.
     - placed top timing on the slice views (*Top, first placement*); the
       slice timing of the grant pins (*Slice, first route*); flat timing
       across the hierarchy (*Flat timing*)
     - fixed; the grant meets at sign-off and flat (+31.4 ps at SS), over its
       333 ps budget (403 ps, *Whole sign-off*)
   * - DR9
     - On one port, a mix of READ hits and misses and FILLs returns one
       response beat per request beat. The egress credit loop is longer than
       its 4 entries cover, so the port sends 0.67 to 0.8 beats per cycle and
       accepts no more.
     - high
     - The egress FIFO has 6 entries, sized to the credit loop with the
       registered grant.
     - ``+test=throughput``: one port with that mix and response ready high
       takes one request beat per cycle over 2,200 cycles; ``+test=workload``
       prints the port figure
     - fixed; tests pass
   * - DR10
     - The sensor shares the core VSS. The top may let VSS rise 14 mV at the
       hot spot while ``VDD_SENSOR`` drops 5 mV. Each net passes alone, but
       the sensor sees 2.7% less than its supply.
     - medium
     - One dedicated bump feeds ``VDD_SENSOR`` and another its return
       ``VSS_SENSOR``, both cut from the core grid, and the sum of the two
       drops at the sensor pins is held to 2%.
     - static IR of the top with the 2 mA sensor load and the core load, and
       the project's sensor supply check (``make sensor-drop``) on its result
     - fixed in the specification; not yet measured
   * - R1
     - A FILL that evicts a dirty line returns the line's data without its
       address, so the home agent can't tell where to write it.
     - high
     - A victim is a 3-beat response whose first beat, VICTIM_ADDRESS,
       carries address [45:6], followed by the two data beats.
     - ``+test=directed`` with dirty victims of FILL and INVALIDATE in both
       insertion modes, each checked with its address beat
     - fixed; tests pass
   * - R2
     - The grant is registered in the top and again in the slice, and the
       slice raises its next request only after that. Each response holds the
       request for three cycles, so a slice with one response per lookup
       manages one lookup every three cycles.
     - high
     - The slice updates its request register from the grant pin on the edge
       at which it sees the grant. The arbiter masks the slice for one cycle.
       The path from the grant pin has its own budget, with 70% of the cycle
       in the slice.
     - ``+test=workload`` (500 slice lookups per 1000 cycles), ``+test=dr3``,
       and the slice timing of the grant pins, which the top budgets at 30%
       of the period (*Partition port budgets*)
     - fixed; tests pass
   * - R3
     - ERROR had two lengths, one beat for a tag error and two for a data
       error, so a receiver could not know the length from the status. A
       lookup that met a tag error could still evict a good dirty line and
       answer ERROR without returning it.
     - high
     - ERROR is always one beat, and data errors answer DATA_POISONED or
       VICTIM_POISONED. A tag error invalidates only the bad ways and has no
       other effect, so a WRITE or FILL answered ERROR did not take effect
       and a retry sees the good ways.
     - ``+test=errors``
     - fixed; tests pass
   * - R4
     - The sensor ignores the flush start while it still converts from
       before the reset, and the flush then ends on that old conversion's
       done.
     - high
     - Start is held low for 8 sample cycles after the reset and then
       issued for the flush. The flush ends only on a done sampled high
       after a low sample later than that start, and its code is discarded.
       If the sensor ignored the start during the old conversion, the flush
       ends on that conversion's done, which leaves the sensor idle, so no
       old done or code reaches SENSOR_STATUS. A start that meets the end
       of a conversion is issued again (R9).
     - ``+test=reset`` and ``+test=sensor``, with sensor-domain resets during
       conversions in flight
     - fixed; tests pass
   * - R5
     - The slices enter the top's IR analysis as abstracts without current,
       so the top's grid is checked without the load of the eight slices.
     - high
     - Each slice's full power (SRAMs and logic) from its own run is applied
       at its M6 supply pins in the top's analysis, and the top grid is sized
       for it.
     - static IR of the top with the slice currents (the sign-off command
       applies a hardened block's own run's power at its supply pins),
       *Top, timing closure*, section Spine, correlation and grid
     - closed: the whole run from a clean checkout of 0e6a800 read VDD
       1.48% (10.4 mV) and VSS 1.42% (9.96 mV) with each slice's 56.64 mW,
       the sensor's rails 0.38% and 0.24% (*Whole sign-off*)
   * - R6
     - A queued training writes its word back two cycles after its read. When
       that slot falls on an edge taken by a fill read, the write misses its
       fixed slot.
     - high
     - Even slots carry fill reads only, and training reads and writes use
       odd slots only, so a training's write slot is always free. The
       exception to the lookup rate is restated for this schedule.
     - the predictor's unit bench (two trainings of new words in one bank,
       then a fill of that bank 2 to 12 cycles later, and a watch on every
       bank port), ``+test=throughput``, the pipeline model (``make model``)
     - fixed; tests pass
   * - R7
     - The egress data registers are clocked 52 to 62 ps after ``head_valid``
       at SS, and this moves the reference of the 450 ps mesh port delays by
       about 31 ps, while the specification said that the mesh port
       registers keep the common arrival and named no late clock.
     - medium
     - The specification states the late group, its offsets at SS and FF,
       and the reference of the port delays. Every path meets with it.
     - sign-off timing of the top (*Top, timing closure*)
     - fixed in the specification; sign-off meets
   * - R8
     - The early bus registers lead their ingress's port registers by 117 to
       125 ps at SS, not the 85 ps stated, so the zero minimum delay claimed
       for every slice input does not hold on the request and grant pins.
     - low
     - The budgets give the measured offsets and name the checks that cover
       hold on those pins: the top's sign-off through the slice views and
       flat timing.
     - sign-off hold of the top at FF (29.7 ps on the request pins), flat
       timing (*Whole sign-off*)
     - fixed in the specification
   * - R9
     - A conversion takes 12 sample cycles, and a sensor-domain reset is
       placed so that the flush start meets the edge at which the conversion from
       before the reset ends. The sensor ignores the start and raises done,
       which then never falls, while the interface waits in CONVERT for a
       low. The flush hangs, flush_pending stays 1 and no later start is
       taken until another reset. Every conversion time of 10 sample cycles
       or more has such a placement, for a main reset as well.
     - medium
     - In CONVERT, a done sampled high at the first sample edge after the
       start, before any low, means that the sensor ignored the start at the
       end of a conversion, and the start is issued again. The sensor is
       then idle and takes it. The sensor model's conversion time is a
       parameter, six sample cycles by default.
     - ``+test=sensor_flush`` at conversion times of 12 and 20 sample
       cycles (``+sensor_conversion_cycles``, after the random cases), and
       the sensor interface's unit bench (conversion times of 6 to 20 sample
       cycles, a reset at every placement from the take to two edges past
       the end of the conversion), whose 240 trials pass and which fails
       from the first placement that hangs with the re-issue removed
     - fixed; tests pass

The review also noted that the top's estimate of 14,000 cells is likely
about a quarter low once the ingress and egress buffers, the bus repeaters and
the merge gates are counted. This is no fault. The first synthesis decides,
and the planned size is then corrected, without padding or cutting the
design.

These points were checked and found sound: the tag word (53 data bits, 7 check
bits, 4 spare) and the 64 check bits of a line, same-set lookups two cycles
apart with the forward at t+2, a dirty-victim fill followed by a hit, the top
and slice outlines with both macro rows inside a slice, about 1,000 slice pins
against about 4,400 M5 tracks on the spine edge, the 1,250 bus wires past the
sensor keep-out, the request and response crossings at about 520 to 560 ps of
the top's 667 ps, the hit latency of 10 or 11 cycles, and two sample clock
edges inside the 16-cycle reset stretch.

Grid and repeater review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 35 18

   * - ID
     - Finding
     - Severity
     - Response
     - State
   * - G1
     - The slice pins met the grid only at the slice middle, where the static
       IR check draws a slice's current, while the pins draw it all along.
       Spread evenly, about 59 to 87 mV would fall along a 0.288 um pin that
       no check sees.
     - major
     - An M7 pair now takes the pins up to the M8 pairs every 15.12 um across
       the slice, one of them at the middle. Spread evenly, a pin then drops
       about 0.4 mV between two feeds.
     - fixed (17cc4f7)
   * - G2
     - The specification does not give the levels' shares of the 3% static
       drop or the voltage at which they are taken.
     - major
     - The shares are the specification's limits, 2% for the top and 1% for
       the slice on each core rail, both at the typical corner (0.7 V) at
       which the sign-off command takes them. The slice's own run reads
       0.46% and 0.43%. The specification now says so.
     - answered
   * - G3
     - The source and corner of the slice power, hot leakage and the M8 and
       M9 resistance are not stated, and the top has 21% of headroom.
     - minor
     - The power is the slice's own whole run at TT on the bench's workload,
       with SRAM power from typical views. M8 and M9 take M7's sheet
       resistance in the estimate. Both are marked as estimates, and hot
       leakage is not analysed.
     - listed as estimates
   * - G4
     - Via arrays and wide straps are not shown to meet DRC.
     - minor
     - The deck of the whole sign-off run judges them. A partial run found
       the M5 to M8 stacks' M6 pads too wide (M6.W.2), which five rows of
       cuts cure.
     - fixed (173b828), whole run in *Whole sign-off*
   * - G5
     - The sensor's M9 straps may overlap the neighbouring core straps.
     - minor
     - The core M9 straps next to the sensor column stop at y = 212.8 um and
       start again at 266.7 um, while the sensor straps lie between 216.4 and
       263.8 um, so the rails do not touch. LVS of the whole run checks it.
     - checked on the grid of 4cd3dbd
   * - G6
     - Electromigration is not addressed.
     - minor
     - The sign-off command does not judge current density, and no check of
       it was run: the platform's technology LEF gives no current density
       limit (no ``DCCURRENTDENSITY`` or ``ACCURRENTDENSITY``) to check
       against.
     - open, listed
   * - G7
     - The M5 straps take about 11% of the spine's M5 tracks, and no overflow
       figure is given.
     - minor
     - A trial route with the new grid overflowed 411 gcell edges by 417
       tracks against 645 by 650 before, every edge with free tracks.
     - answered
   * - G8
     - The segment delay leaves out the wire resistance into the next
       buffer's input, and the RC corner is not named.
     - note
     - The estimate includes 0.69 rL times the input capacitance. The values
       are the platform's single set of layer RC, which serves every corner.
     - answered
   * - G9
     - The crossing table gives no budget in ps, and the credit length does
       not match the request length.
     - minor
     - The budgets in ps are in *Partition port budgets*. The lengths are
       those of the worst path to each end, not of the farthest pair.
     - answered
   * - G10
     - The repeaters' count, area and power are not given.
     - note
     - In the whole run of b3af80a the top holds 30,698 repair repeaters
       (2,705 um², 9.1 mW at TT), 14,930 hold buffers (1,268 um², 1.8 mW)
       and 386 clock buffers (95 um², 4.9 mW), of 75,495 standard cells
       (9,065 um², 25.6 mW) in a cluster of 478.4 mW (*Whole sign-off*).
     - answered

Review of release 1.1
---------------------

These findings were raised on the hand-off of release 1.1. Their fixes came
with release 1.2, beside its ECO (*ECO: channel of the captured sensor
code*), and release 1.3 holds them; the last column gives each one's state
there.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F1
     - The hand-off SDCs source an installed file of the sign-off tool and the
       slice's budget file by its repository path, so chip integration can't
       load them in its own timer.
     - high
     - Each level's SDC of each mode and corner is written from the
       committed constraints on the handed-over database with every budget
       row, port list and that corner's reference register written out
       (``flow/scripts/handoff_sdc.tcl``).
     - ``make handoff-sdc-check``: worst slack through every port equal
       within 1 ps at SS and FF in each mode; fails on a hand-off SDC with
       one input delay 5 ps off
     - fixed; with one file a mode and corner, 10 of 10 sessions agree to
       0.000 ps (whole run of b3af80a)
   * - F2
     - The top view's clock-to-output arcs read early against flat timing
       (``scan_out`` 38 to 80 ps at SS).
     - high
     - The comparison read the tables without the pin's own capacitance,
       which the views carry; timed as a design reads them they were early
       only on the clock pin's lumped net (11 ps), slice inputs with long
       wires (4.1 ps) and ``rst_n``'s bound (461 ps). The hand-off views cut
       each input's early capacitance to the cells behind the pin, carry
       ``rst_n``'s latency credit and come in both modes.
     - ``make view-arcs`` on the hand-off, both levels, both modes, SS, TT
       and FF, fails an edge over 3 ps optimistic (*Timing views as the
       design reads them*)
     - open: top 0 of 30,546 edges over 3 ps; slice 8 of 201,792 edges
       3.1 ps optimistic at FF, all from ``u_slice_2/rsp_data[36]`` into
       the top's long response net (hand-off of b3af80a); listed in
       ``signoff/pending``
   * - F3
     - The top's setup at SS reads 0.0 ps at the borrowing lockup latches,
       which says nothing about margin.
     - medium
     - ``make setup-margin`` gives the worst end of each kind and the
       latches' borrow; the README and the whole-run record give them.
     - *Whole sign-off*
     - fixed; +37.7 ps at a register end at b3af80a, 6 of 16 latches
       borrow, up to 134.7 ps
   * - F4
     - Scan capture (``test_mode`` high, ``scan_en`` low, ``clk`` at
       100 MHz) is timed in no mode, though the clock mux then clocks the
       ``sample_clk`` registers and the sensor from ``clk``.
     - high
     - The top's sign-off times a ``capture`` mode at SS and FF
       (``constraints/llc_cluster_capture.sdc``). The slice's clock structure
       in capture equals that of ``func``: ``test_mode`` reaches only the test
       enables of its 16 clock gates, held open as in shift, and it has no
       clock mux.
     - sign-off of ``llc_cluster`` (slack, clocks, sdc, crossings in
       ``capture``)
     - fixed; capture setup +4,309.8 ps at SS and hold +14.4 ps at FF in
       the whole run of b3af80a
   * - F5
     - The flat report lists the slice alone at -1.9 ps at SS, unjudged,
       above a passing verdict, while the slice's sign-off reads +18.3 ps.
     - medium
     - The gap is split in full (*Slice budgets from the routed top*): 5.3 ps
       from the reference register chosen before the parasitics were read,
       2.4 ps of extraction, 29.1 ps from the flat timer's capture of output
       delays at the reference's early arrival with shared-path credit. The
       session reads the parasitics first, and the report says why its rows
       are not judged.
     - ``make flat-timing``; fails when a slice session gives no reference
       or worst ends
     - fixed
   * - F6
     - A picture target given ``THREADS`` on make's command line rebuilt the
       slice's layout stages in a release build folder.
     - medium
     - Each level's thread count is an ``override`` in the Makefile, so a
       command-line ``THREADS`` reaches pictures and studies only and never a
       stage stamp.
     - ``make build/llc_slice/place.stamp THREADS=2`` leaves the stamp
       unchanged
     - fixed
