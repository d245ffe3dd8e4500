LLC cluster specification
=========================

The LLC cluster holds eight last-level cache slices of a 64-core server
processor, one slice per core, together with the analog team's thermal and
voltage sensor. Each slice is a 32 KB, 8-way cache with reuse-predicted
insertion. The cluster answers requests from the mesh on two ports (west and
east) and never originates traffic. Misses are answered as such and go back
to the home agent, so the cluster has no miss handling.

The design is implemented in ASAP7 at 900 MHz (1.111 ns) as two levels. The
hardened partition ``llc_slice`` is placed eight times (``u_slice_0`` to
``u_slice_7``). The top ``llc_cluster`` holds the request and response
crossbars, the configuration decoder, the sensor interface and the sensor
macro ``u_sensor``. The planned size is about 26,000 cells a slice and 14,000
at the top, 222,000 in all, with 128 SRAM macros and one sensor macro. These
cell counts are estimates, and the first synthesis replaces them.

Ports, encodings, registers and the outcome of every case in which requests
meet are given in *LLC cluster interface*.

Function
--------

Mesh ports
~~~~~~~~~~

Each mesh port has a request channel and a response channel, both with
valid/ready handshakes. A request beat carries an 80-bit header and 256 bits
of data, and a response beat carries a 24-bit header and 256 bits of data. A
64-byte line moves in two beats, low half first. The header of a request is
sampled on its first beat only. Every request gets exactly one response, on
the port it came in on. The mesh must accept responses independently of
requests.

A port takes one request beat per cycle. The ingress hashes the line address
to a slice (an XOR fold of address [45:6] to 3 bits) and sends CONFIG_READ,
CONFIG_WRITE and unknown opcodes to the configuration decoder.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

The request header holds the address [45:0], the opcode [49:46], the 14-bit
load-PC signature [63:50] and the source ID [79:64]. The response header holds
the source ID [15:0], the status [19:16], the beat number [20] and the slice
number [23:21]. The response length is fixed by its status, so a receiver
always knows how many beats follow. A dirty line that leaves the cache is returned as a victim
of three beats: a VICTIM_ADDRESS beat that carries the line address, then the
two data beats.

============ ======== ========================================= ================================================
Opcode       Beats in Action                                    Response (beats)
============ ======== ========================================= ================================================
READ         1        lookup                                    hit: DATA (2) or DATA_POISONED (2),
                                                                miss: MISS (1)
FILL         2        insert as predicted, but a fill that hits ACK (1), or a victim (3) when a dirty line
                      changes nothing                           is evicted
WRITE        2        hit: whole line written and dirty,        hit: ACK (1), miss: MISS (1)
                      miss: no allocation
INVALIDATE   1        hit: line invalidated                     victim (3) when the line was dirty, else ACK (1)
CONFIG_READ  1        register read in the decoder              CONFIG (1)
CONFIG_WRITE 1        register write in the decoder             CONFIG (1)
other        1        none                                      ERROR (1)
============ ======== ========================================= ================================================

ERROR is always one beat. It answers an unknown opcode, an unmapped
configuration address, and any lookup that meets an uncorrectable tag error
(see `Error correction`_). The data beats of a victim carry VICTIM, or
VICTIM_POISONED when the line holds an uncorrectable word.

Top units
---------

======================== =====================================================================
Unit                     Function
======================== =====================================================================
``mesh_ingress`` (2)     port register, 2-entry skid buffer with a registered ready at the port
                         edge, slice hash, per-slice credit counters, requests for the decoder
                         split off
request broadcast        each ingress drives one 336-bit bus along the spine with a one-hot
                         slice valid, so a slice has one request input per port and the top's
                         request path has no arbitration
``response_arbiter`` (2) one per port at the spine centre, round robin over the eight slices
                         and the decoder, grant registered, grants only with egress credit for
                         every beat of the response
``response_merge`` (2)   AND of each slice bus with its valid and destination, OR over slices
``mesh_egress`` (2)      6-entry FIFO with a registered valid at the port edge, sized to the
                         arbiter's credit loop
``config_decoder``       configuration registers, error counters, error injection
``sensor_interface``     ``sample_clk`` domain registers that drive the sensor and capture its
                         result
``clock_divider``        3-bit counter that divides ``clk`` by 8 with 50% duty, output through
                         the clock buffer wrapper, ``clk`` selected in test mode through the
                         clock mux wrapper
``reset_controller``     reset synchronizer, stretch and registered reset tree
======================== =====================================================================

A CONFIG_WRITE to CONTROL is answered only after the new value is registered
in every slice, so a request sent after that response sees the new mode.

Slice organisation
------------------

A slice has 64 sets of 8 ways with 64-byte lines. The set index is address
[11:6] and the stored tag is address [45:12] (34 bits). The way count is the
parameter ``WAYS`` of ``llc_slice``, 8 as planned, and 4 to 8 are accepted.
Every SRAM sits behind one wrapper module per macro type. Fakeram has no write
mask, so the organisation below avoids partial-word writes.

Memories
~~~~~~~~

=============== =================== ===== ====================================================
Memory          Macro               Count Organisation
=============== =================== ===== ====================================================
tags            ``fakeram7_64x256`` 2     row = set, macro m holds ways 4m to 4m+3, way w in
                                          bits [64(w mod 4)+63 : 64(w mod 4)]
data            ``fakeram_256x128`` 8     group g = way[0] is macros 4g to 4g+3, row =
                                          {set, way[2:1]}, macro 4g+k holds line bits
                                          [128k+127 : 128k]
data check bits ``fakeram_256x64``  2     macro g, row {set, way[2:1]}, holds the line's eight
                                          8-bit codes, code k in bits [8k+7 : 8k]
counters        ``fakeram7_256x32`` 4     bank = signature [1:0], row = signature [9:2]
=============== =================== ===== ====================================================

One data access reads or writes a whole line. Tag rows are always written
whole, both macros at once, with corrected values.

Tag word
~~~~~~~~

===== ========= ============================================
Bits  Field     Meaning
===== ========= ============================================
0     valid     line present
1     dirty     line written since it was inserted
35:2  tag       address [45:12]
49:36 signature signature of the fill that inserted the line
50    reuse     line has been hit since it was inserted
52:51 RRPV      re-reference prediction value
59:53 check     SEC-DED code over bits [52:0]
63:60 zero      written as zero, not checked
===== ========= ============================================

The 53 data bits and 7 check bits form one SEC-DED code word.

Counter banks
~~~~~~~~~~~~~

The predictor holds 16,384 two-bit saturating counters, one per signature
value, in four single-port banks of 256 words. Counter c of a word, with c =
signature [13:10], is in bits [2c+1 : 2c]. After reset every word holds
0x5555_5555, so every counter starts at 1.

Slice units
~~~~~~~~~~~

===================== =======================================================================
Unit                  Function
===================== =======================================================================
``request_queue`` (2) one per port, 2 entries of header and line, one credit pulse per
                      request dequeued
``lookup_issue``      round robin between the two queues, one lookup at each even edge,
                      holds issue when the response queue can't take the response, when the
                      predictor asks for it, and until the slice is initialized
``tag_pipeline``      tag read, SEC-DED correction, compare, victim choice, tag write-back,
                      same-set forward
``data_pipeline``     line read or write, victim read, correction of eight words
``reuse_predictor``   counter banks, fill reads, training read-modify-write, 4-entry word
                      buffer, in-order update queue
``response_queue``    response beats, one request to one port arbiter at a time for its head
                      response, zero output when not sending
``init_sequencer``    after reset invalidates the 64 tag rows and writes the 256 counter rows
===================== =======================================================================

Lookup function
---------------

Replacement
~~~~~~~~~~~

Replacement is RRIP with 2-bit values. A READ or WRITE hit sets the line's RRPV
to 0. A FILL that misses chooses its victim as the lowest invalid way. When
every way is valid, all ways are aged by 3 minus the largest RRPV in the set,
and the lowest way with RRPV 3 is taken. The new line is inserted with RRPV 2,
or with RRPV 3 in distant mode when its counter is 0. The inserted line is
valid and clean, and holds the tag, the request's signature and a clear reuse
bit.

Reuse predictor
~~~~~~~~~~~~~~~

The predictor follows the PC-indexed counter scheme of "VAMOs: Versatile
Atomic Memory Operations for High-Performance Many-core Architectures",
Section III. There a table of saturating counters indexed by the instruction
address makes the prediction. A separate per-line record of the instruction
address and a reuse bit trains it, a line that leaves without reuse moves its
counter away from the default prediction, and a new counter starts at the
weakest value of the default prediction. Here the 14-bit load-PC signature of a request plays
the part of the instruction address. The line stores the signature of the
fill that inserted it, together with a reuse bit, in its tag word. The
counters start at 1, which is the weakest value that still predicts reuse.
The context hashing, the table tags and the hints from the last-level cache of
the model have no counterpart here.

The predictor acts as follows.

* A FILL that misses reads the counter of its own signature. A value of 1 to
  3 inserts the line. A value of 0 bypasses the cache (no allocation, ACK) in
  bypass mode, or inserts the line with RRPV 3 in distant mode. CONTROL bit 0
  selects the mode.
* The first hit on a line (reuse bit clear), by READ or WRITE, sets the reuse
  bit and increments the counter of the line's stored signature, saturating at
  3.
* A FILL that evicts a valid line with a clear reuse bit decrements the
  counter of that line's stored signature, saturating at 0. The fill's own
  counter read comes before its own victim's decrement.
* Misses of READ and WRITE, FILL hits and INVALIDATE train nothing.

Counter bank schedule
~~~~~~~~~~~~~~~~~~~~~

The banks are single-port, and each lookup may need a fill read, a training
read and a training write, so the slots of a bank are divided by parity.
Even edges belong to fill reads only. A lookup issued at even edge t that is a
FILL reads its counter word at t. Odd edges belong to training reads and
writes. A training read at odd edge r registers its word at r+1 and writes it
back at r+2, which is again odd. No fill read ever uses an odd slot, so the
write slot of a training read is never taken by a fill.

A 4-entry buffer holds the newest value of the words most recently read or
trained, by bank and row. A training whose word is in the buffer needs no
read and writes its updated word in the next free odd slot of its bank. A
write has priority in its slot, and a read waits for a free odd slot of its
bank. Trainings wait in an update queue and are applied in order. A training
that leaves its word unchanged (a saturated counter) writes nothing.

The counter that a fill uses at t+3 is the word read at t, replaced by the
buffer's newer copy or by any write of that word since t, and then adjusted in
order by every older training of that word not yet written. The predictor
asks issue to hold early enough that the two lookups already issued always
find room in the update queue.

Slice pipeline
~~~~~~~~~~~~~~

For a lookup issued at even edge t:

==== ============================= ===================================== =======================================
Edge Tags                          Data                                  Counters
==== ============================= ===================================== =======================================
t    set read (even slot)                                                fill: counter word read (even slot)
t+1  raw tag row registered                                              word registered
t+2  corrected, compared, forward                                        fill counter adjusted by every older
     from lookup t-2, hit way and  training of that word not yet written
     victim registered
t+3  tag row write-back (odd slot) line read (hit, dirty victim) or      fill decision (insert, distant, bypass)
                                   line write (WRITE hit, clean fill)    sets the write-back, training read
                                                                         (odd slot, or from the buffer)
t+4                                raw line registered, fill write after training word registered
                                   a dirty victim read
t+5                                corrected line registered, response   trained word written (odd slot) and
                                   beat 0 ready                          forwarded to reads of the same word
==== ============================= ===================================== =======================================

Every lookup writes its tag row back at t+3, so a corrected single-bit error is
scrubbed there. Lookup t-2 writes its row at t+1, after the read of lookup t,
so a same-set lookup two cycles later takes the row from the forward at t+2.

Error correction
~~~~~~~~~~~~~~~~

Each tag word and each 64-bit data word carries its own SEC-DED code, a
(60,53) code for tag words and a (72,64) code for data words. A single-bit
error is corrected and counted. Each error counter counts lookups (tags) or
line reads (data) that met at least one error of its kind, not ways or words.
Only a READ hit and a dirty victim read the line, so a clean victim or an
INVALIDATE of a clean line counts no data error.

A correctable tag error is corrected before the compare and scrubbed by the
write-back. An uncorrectable tag error in any way of the set, whatever the
opcode, is handled as follows. Every such way is written back invalid and
counted. The lookup then has no other effect: no data access, no training, no
RRPV change and no allocation, and its response is a one-beat ERROR. A retry
sees the remaining ways normally, so a good dirty line elsewhere in the set is
kept. A WRITE or FILL answered ERROR did not take effect. A dirty line in a bad
way is lost, and the ERROR is the only report of it.

A READ hit whose line holds an uncorrectable data word is answered
DATA_POISONED on both beats, with the other words corrected and the bad word
as read. A dirty victim with an uncorrectable word is sent with VICTIM_POISONED
on both data beats. The stored line is not changed by a data error, so a
single-bit data error is corrected and counted on every read until the line
is overwritten.

A data word whose syndrome has a single bit set is taken as a check-bit error.
It is counted as corrected and returned as read. Three flipped data bits can
give such a syndrome, and the word is then returned with those bits wrong.

Errors are injected through the configuration registers. An armed slice flips
the chosen bits of one tag word in its next tag row write, or of one data
word in its next line write, with the check bits left as computed.

Architectural order
-------------------

A slice behaves as if each lookup, with all its tag, data and counter updates,
completed before the next one issued, in issue order. Forwarding makes this
exact without stalls on the same set or the same counter word. The order in
which requests meet follows from this.

* Requests from one port to one address, or to one set, take effect in the
  order in which they arrived.
* Requests from the two ports take effect in the order that the slice's round
  robin issues them, which is free.
* Updates of one counter word take effect in issue order. Each slice has its
  own counters, so one signature trains independently in each slice.
* A slice sends its responses in issue order. Responses from different slices,
  or from a slice and the decoder, reach a port in any order.

Throughput and latency
----------------------

Each slice takes one lookup every two cycles, and each port one request beat
per cycle, while the mesh accepts responses. A slice can send the beats of its
responses back to back, apart from one idle cycle after a one-beat response.

The one exception to the lookup rate is the counter schedule. A training that
misses the buffer needs one odd read slot and one odd write slot of its bank,
that is four cycles. When more trainings miss the buffer in one bank than one
every four cycles, the update queue fills and issue holds until it drains.

The hit latency is counted from cycle 0, in which the request beat is accepted
at the port. Without contention, the first data beat must leave the port
within 12 cycles. With ``rsp_ready`` high, beat 0 moves at most 12 edges after
the request beat (edge 1 below).

======== =====================================================================
Edge     Stage
======== =====================================================================
1        ingress port register
2        ingress skid buffer
3        slice request input register
4 or 5   tag read (next even edge)
7 or 8   data read
8 or 9   response request register to the arbiter
9 or 10  grant registered in the top, corrected line registered in the slice
10 or 11 grant pin seen by the slice, beat 0 in the slice output register, the
         request register updated from the grant pin on the same edge
11 or 12 egress register, beat 0 leaves the port
======== =====================================================================

No cycle is spare. The ingress registers each accepted beat at the port
before it hashes the address and checks the credit, because the 450 ps input
delay leaves too little of the cycle for both. The path from the grant pin to the slice's request and
output registers keeps the arbiter loop at two cycles, so it has its own
budget (see `Budgets`_).

Reset and initialization
------------------------

Every register is reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The clock must run during reset. ``rst_n`` passes a
2-flop synchronizer, so its assertion and release take effect two cycles
later. The reset is then stretched to at least 16 cycles, however short the
pulse, and reaches each slice's ``rst_n`` pin through a registered reset tree.

The design has two reset domains, and each can be reset alone.

Main reset
   Every register of the top and the slices is reset, and the configuration
   registers return to their reset values. Requests accepted before the reset
   are never answered, and beats in flight are dropped. Each slice's
   ``init_sequencer`` then invalidates the 64 tag rows and writes 0x5555_5555
   to the 256 rows of all four counter banks, and raises ``cfg_init_done``.
   The sensor-domain reset is asserted with the main reset and is held 16
   ``clk`` cycles past its end.

Sensor-domain reset
   It is set by the main reset as above, or by writing SENSOR_CONTROL bit 16,
   which clears itself after 16 cycles. Alone, it clears the interface's code,
   code channel, done and busy once it reaches the interface on a sample clock
   edge, and the interface then runs the flush described below. A start
   request that is still pending then waits until the flush has ended. Mesh
   traffic and the other registers are untouched.

No port accepts a transfer while the logic behind it is in reset. A mesh
port's ready is its ready register ANDed with the inverted reset and with
``cfg_init_done`` of every slice, and ``lookup_issue`` also waits for its own
slice's initialization. Response valid is held low in reset. The sensor
interface takes no start while it is in reset or flushing.

The sensor-domain reset lasts 16 cycles past the main reset, so the sensor
domain sees at least two ``sample_clk`` edges in reset even where the divider
is held in the main reset.

Sensor interface
----------------

The sensor converts the input chosen by ``channel`` when it takes a start and
raises ``done`` when the conversion ends, with ``code`` held until it takes the
next start. The data sheet gives no conversion time, and the interface
assumes none. The sensor has no reset pin, so a conversion in flight runs on
through any reset, and it ignores ``start`` while converting. The interface
runs on ``sample_clk`` and follows these rules.

* After any reset it keeps ``start`` low for 8 sample cycles and then runs one
  flush conversion, whose code is discarded.
* It raises ``start`` for one sample cycle per issue. If ``done`` is sampled
  high at the sample edge after the one at which the sensor sampled
  ``start``, the start met the end of a conversion and was ignored, and it is
  issued again.
* Otherwise a conversion ends on a ``done`` sampled high after a low. A
  flush start that was ignored earlier in a conversion that ran through the
  reset ends the flush on that conversion's ``done``, after which the sensor
  is idle.
* Software starts are taken only after the flush and only while the sensor is
  idle.
* The data sheet gives no output hold time, so ``code`` is captured one sample
  cycle after ``done`` is seen high, while the sensor holds it.
* Code, code channel, done and busy change in SENSOR_STATUS on one ``clk``
  edge. The code channel is the channel that the interface took with the
  start of that conversion, and the flush loads neither code nor channel.

Configuration registers
-----------------------

The decoder holds the identification, control, sensor, error count, error
injection and status registers. Their map, fields, reset values and access
types are given in *LLC cluster interface*, section Configuration registers.

Test
----

The design has full scan with clock gating. Each slice has two chains
(``scan_in[1:0]``, ``scan_out[1:0]``) and the top has sixteen. Top chain k is
chain k mod 2 of slice k/2, followed by about a sixteenth of the top's
registers. A lockup latch is placed where a chain crosses a partition edge.
Clock gates are ICG cells behind the clock gate wrapper, with their test
enable driven by ``test_mode`` or ``scan_en``. Shift runs at 10 ns.

In test mode ``sample_clk`` is ``clk``, so the sensor's inputs are driven by
scan registers and its outputs are captured by scan registers, and every
sensor pin is controlled and observed in shift.

With ``test_mode`` high and ``scan_en`` low the design still runs, with every
clock gate open. A gated register then loads in every cycle, so a request
queue entry follows its port's request bus, header and data, until the slice
reads it. A slice answers requests that reach it one at a time, but the line
of a FILL or WRITE is the last beat on the bus before the data pipeline reads
it, in both halves. The sensor side runs on ``clk``, so a conversion of T
sample cycles ends at most T + 6 cycles after busy is read.

Floorplan
---------

Slice
~~~~~

The slice outline is set by its macro area, its cell area and the starting
utilization of 53%, counted over standard cells and macros.

=================== ============ ===== =============== ==========
Macro               Size (um)    Count Area each (um²) Area (um²)
=================== ============ ===== =============== ==========
``fakeram_256x128`` 16.72 x 84   8     1,404.5         11,235.8
``fakeram7_64x256`` 33.25 x 46.8 2     1,556.1         3,112.2
``fakeram_256x64``  16.72 x 42   2     702.2           1,404.5
``fakeram7_256x32`` 8.36 x 42    4     351.1           1,404.5
total                            16                    17,157.0
=================== ============ ===== =============== ==========

The cell area was estimated at 26,000 cells of 0.11 um² on average, about
2,860 um², which gave an outline of about 213 x 177 um at 53.1%. The first
synthesis gave 4,209 um² of cells and 555 um² more once every flop is a scan
flop, so the slice needs (17,157 + 4,209 + 555) / 0.53 = 41,360 um² of core.
The floorplan script sizes the slice from its netlist in this way, and gives a
die of 226.8 x 190.08 um (core 222.48 x 185.76 um, margin 2.16 um), which the
floorplan of the routed slice widened to 227.664 um by snapping its macro
columns. The outline therefore follows the first synthesis rather than the
estimate.

Every fakeram has its pins on one long edge, so each macro is oriented with
its pins towards logic. The slice's pins and the request queues sit along the
spine edge. Behind that logic band, the tag macros, the counter banks and the
check-bit macros form one row (133.4 um of macros, 46.8 um high). Both tag
macros face one 45.8 um channel over the tag logic, and the two check-bit
macros face each other across another. The eight data macros form the far row
(133.8 um of macros, 84 um high). The even-way and odd-way macros of one part
share their write data and meet in the read mux, so each pair faces each
other across a logic channel of 21.7 um, and the two end macros stand flush
with the core edges. The rows stand 10.8 um apart.

A slice has 1,047 signal pins, all on the spine edge. At the M5 pitch of
0.048 um the 227.7 um edge has about 4,700 tracks, so the pins use under a
quarter of them.

Top
~~~

The slices stand in two rows of four. The north row is placed R0 with its
pins on the south edge, and the south row is mirrored (MX) with its pins on
the north edge, so all pins face the 90 um spine between the rows. The outline
allows 12 um channels between the columns. The column pitch snaps down to the
0.432 um grid, so every channel is 11.664 um wide.

========= ================================== ========
Direction Contents                           Size
========= ================================== ========
width     4 x 227.664 + 3 x 12 um channels,  966.656 um
          10 um at each edge
height    2 x 190.08 + 90 um spine,          480.16 um
          5 um at each edge
========= ================================== ========

The outline is derived by the floorplan script from the slice abstract, and
its ratio is 2.01:1. *Top floorplan* gives the placed coordinates.

The west mesh port pins are on the west edge and the east pins on the east
edge, at spine height, 620 pins a side. ``clk``, ``rst_n``, scan and test pins
are on the north edge at the central channel.

The spine holds, from west to east: the west ingress and egress, the request
and response buses on M2, M4 and M6, the response arbiters and the
configuration decoder near the centre (x = 482 um), the sensor interface, the
sensor with its centre at x = 628 um (65% of the width), and the east ingress
and egress. The ingress port registers and the egress output registers,
which face the mesh pins, are held at their port's end of the spine during
global placement.

The sensor is 20 x 16 um and its keep-out with the 5 um halo is 30 um wide
and 26 um high. No cell is placed within the halo, and M1 to M7 are blocked
over the macro and halo, except for a corridor on the west side in which only
the sensor's own 19 signal nets enter. The spine height is set by the buses
that pass the keep-out.

============================== ===============
Item                           Value
============================== ===============
request buses (2 x (336 + 8))  688 wires
response buses (2 x (280 + 1)) 562 wires
bus wires across any cut       1,250
spine height beside keep-out   90 - 26 = 64 um
M2 tracks (0.036 um)           1,777
M4 tracks (0.048 um)           1,333
M6 tracks (0.064 um)           1,000
track use past the keep-out    30% (limit 60%)
============================== ===============

Layers and power
----------------

The slices route signals on M1 to M6 and carry their grid to M6, with their
supply pins on M6. The top routes signals on M1 to M7, with M7 crossing the
slices vertically, and carries power on M8 and M9. Bumps land on M9 on a
regular grid.

The sensor has its own supply ``VDD_SENSOR`` and return ``VSS_SENSOR`` at core
voltage, each from a dedicated bump within 50 um of the sensor. Both rails are
cut from the core grid on every layer. The sensor draws 2 mA (1.4 mW at TT,
0.7 V).

The static drop limit of 3% per core rail is divided between the levels,
because their drops add.

================================= ===== ========
Rail                              Limit At 0.7 V
================================= ===== ========
core rails inside a slice         1%    7 mV
core rails at the top             2%    14 mV
``VDD_SENSOR`` drop plus          2%    14 mV
``VSS_SENSOR`` rise at the sensor
================================= ===== ========

The sensor limit allows 7 ohm for both rails together between the bumps and
the sensor pins.

The SRAM power figures are estimates: 1.0 mW for 256x128, 0.7 mW for 64x256,
0.6 mW for 256x64 and 0.35 mW for 256x32. They give 12.0 mW of SRAM power a
slice and 96 mW for the eight slices. The top's IR analysis must carry each
slice's full power, SRAMs and logic, taken from that slice's own power
analysis, as current at the slice's M6 supply pins, and the top grid is sized
for that load.

Clocks
------

============== ======== ===== ===============================
Clock          Period   Modes Source
============== ======== ===== ===============================
``clk``        1.111 ns func  port
``clk``        10 ns    shift port
``sample_clk`` 8.889 ns func  ``clk`` divided by 8 in the top
============== ======== ===== ===============================

``clk`` enters on the north edge and is carried on M7 to a root at the spine
centre. The top's tree reaches its own registers and the eight slice clock
pins. Each slice builds its own tree with an insertion delay of at most 260 ps
and a skew of at most 30 ps, and the top balances its registers to the slices'
register arrival.

The insertion delay is a planning budget for the top's tree, measured by flat
timing from the first cell behind the slice clock pin to the mean of the
slice's registers. It was planned at 250 ps and is re-derived from the routed
levels: in flat timing of the clean run at commit 1d3c700 (*Whole sign-off*)
the slices' trees took 253.3 to 253.7 ps at SS, and the top's tree would have
balanced up to 317 ps, so the budget is 260 ps. In the clean run at 52d2069
the slices' trees take 207.1 to 207.3 ps at SS with 21.4 ps of spread. The
slice's tree follows its placement: in the trial of the port budgets of
*Partition port budgets* (*Slice budgets from the routed top*) the same rows
but three gave trees of 320.8 to 327.7 ps, which the top's tree balanced (up
to 337 ps), but which this budget does not allow. Flat timing, which meets
setup and hold across the slice boundary, is the judge.

The top's tree has three groups of sinks. Most registers share the common
arrival. The grant registers of the arbiters and the request bus registers of
the ingress (``u_*_arbiter.grant*`` and ``u_*_ingress.bus_*``, 708 registers)
are clocked early. After the tree is built they are moved, leaf by leaf,
behind leaf buffers of their own that hang three levels above their leaf.
These registers drive the grant pins, which have a third of the period, and
the request bus across up to 800 um of spine to the far slices, while the
paths into them have time to spare. The egress storage and output registers
(``u_*_egress.buffer_*``, ``u_*_egress.rsp_data*`` and
``u_*_egress.rsp_header*``, 3,360 registers) are clocked late, behind one
further leaf buffer on their leaf nets, because a response crosses up to
900 um from a far slice into them, while the output registers drive their
port pins beside them. The early and late leaves are a structure of the clock
tree (useful skew), not timing exceptions.

On the top of the clean run at commit 52d2069, timed at the extraction of
its hand-off views (``make clock-groups``), the offsets of the groups are as
below; the clean run at 5aa191b gave the same to within 0.2 ps:

=================================================== ============ ============
Group against its reference (mean arrival)          SS (ps)      FF (ps)
=================================================== ============ ============
bus registers before the ingress's port registers   74 to 80     42 to 48
grant registers before the configuration decoder's  122          79
egress output registers after the egress's          35 to 54     21 to 32
``head_valid``
=================================================== ============ ============

So at each mesh response port the data leave that much after the valid. The
mesh port delays count from the register nearest the mean clock arrival of
all top registers, which the late group moves a little later than a tree
without it. In the same run the port registers stay within the port skew
limit of 55.5 ps from that mean: the farthest, the east egress's
``head_valid``, is 48.8 ps before it at SS (31.5 ps at FF); at 1d3c700 the
farthest was 40.4 ps after it. Two late leaf buffers had put the egress output
registers 67 ps after the mean of the port registers at SS, over the limit, so
one is used.

``sample_clk`` reaches about 25 registers and the sensor's pin. It is
synchronous with ``clk``, and paths between the two clocks are timed as
single-cycle paths between the nearest edges, with no multicycle path. The
sensor's inputs need 150 ps setup and 60 ps hold at its pin, and its code is
valid 1.6 ns after ``sample_clk``.

Budgets
-------

The clock uncertainty is 30 ps for setup and 8 ps for hold, in every mode and
at SS and FF. The remaining figures are derived from the 1,111 ps period and
the floorplan.

========================= ===================================================== ========================
Path                      Derivation                                            Budget
========================= ===================================================== ========================
mesh port inputs, outputs set by the specification, against the register        450 ps external
                          nearest the mean clock arrival of the top registers
slice inputs              the routed crossing with a margin, by how the slice   700 to 889 ps top, least
                          uses each pin (*Partition port budgets*)              delay 0 or 50 ps
slice outputs             from registers, the routed crossing with a margin     789 to 889 ps top
request crossing          ingress register to the farthest slice pin, about     one cycle, about 390 ps
                          800 um                                                planned
response crossing         slice output register to the egress register, about   one cycle
                          800 um through the merge
arbiter, first cycle      slice request register to the top's grant register,   889 ps top
                          about 340 um and the 9-way round robin
arbiter, second cycle     top's grant register to the slice pin (about 340 um), 400 ps top, 711 ps slice
                          then inside the slice to its request and output
                          registers
Vt mix                    SLVT share of cells                                   at most 25%
========================= ===================================================== ========================

The arbiter loop takes two cycles. One cycle was not possible, because about
700 um of wire (245 to 315 ps) and the round robin (150 to 200 ps) exceed the
222 ps that 60% slice budgets leave the top. In the second cycle the slice
updates its request register from the grant pin directly, which needs more
than the 444 ps that other inputs get. The grant pins therefore get their
own split. The top's registered grant and 340 um of wire took up to 360 ps in
the routed top, within the 400 ps (36%) left to the top, and the slice gets
711 ps less the setup uncertainty, as *Partition port budgets* derives.
The wire delays here follow the repeater plan in *Top floorplan*, section Spine repeaters.

Estimates
---------

The following figures rest on estimates and are replaced by measured ones as
the design is built.

* The cell counts and the average cell area, and so the slice utilization.
* The SRAM power, because the fakeram views are abstract models.
* The slice logic power, until the slice's own power analysis.
* The wire delays in the budgets. The routed top spends more than its share
  on the request crossing, the arbiter request and the grant at SS
  (*Flat timing*), so these budgets are not yet met.

Apart from the clock offsets in Clocks and the figures of the RTL freeze,
the figures here are planning figures. The run records under ``runs/`` hold
measured ones.

RTL freeze
----------

The RTL was frozen at commit 4c69afd, with WAYS = 8. The frozen netlist at
53% utilization gives a slice of 227.664 x 190.08 um (43,274 um²) and a top
of 966.656 x 480.16 um (464,150 um²). An RTL change after
the freeze needs a reason from a report, a review or a failing test, named in
its commit.

================ ==================================================================
Commit           Change after the freeze, and its reason
================ ==================================================================
ff6f64a          the ingress registers each request beat at the port before the
                 hash and credit check (timing report of the top, -100.1 ps at SS
                 from the request header ports), and the hit latency becomes 12
                 cycles
5ad048d          the port register takes the beat in every cycle, without the
                 request valid as its load enable (timing report, -85.4 ps at SS
                 from ``east_req_valid``)
5f8b397          the sensor interface issues a start again when the sensor
                 ignored it at the end of a conversion, and SENSOR_STATUS
                 [15:12] is in the RTL (design review R9: the flush hangs with a
                 conversion of 10 or more sample cycles)
================ ==================================================================

All three change only the top. The slice RTL is as frozen.
