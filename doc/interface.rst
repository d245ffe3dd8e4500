LLC cluster interface
=====================

``llc_cluster`` has a west and an east mesh port, each with a request and a
response channel, plus clock, reset, scan and test pins. Each ``llc_slice``
connects to both ingresses and to both response arbiters. The function behind
the ports is given in *LLC cluster specification*. Every signal is sampled
on the rising edge of its clock. "Edge n" is the rising ``clk`` edge n, and a
value "after edge n" is the one driven between edges n and n+1.

Cluster ports
-------------

=================== === ===== ============================================
Port                Dir Width Function
=================== === ===== ============================================
``clk``             in  1     main clock
``rst_n``           in  1     reset, active low, synchronized inside
``west_req_valid``  in  1     request beat valid
``west_req_ready``  out 1     request beat accepted, registered
``west_req_header`` in  80    request header, sampled on the first beat
``west_req_data``   in  256   request data
``west_rsp_valid``  out 1     response beat valid, registered
``west_rsp_ready``  in  1     response beat accepted
``west_rsp_header`` out 24    response header
``west_rsp_data``   out 256   response data
``east_*``                    the same eight ports for the east side
``scan_en``         in  1     scan shift enable
``test_mode``       in  1     test mode, held high for the whole scan test
``scan_in``         in  16    scan chain inputs
``scan_out``        out 16    scan chain outputs
=================== === ===== ============================================

The sensor supply ``VDD_SENSOR`` and its return ``VSS_SENSOR`` are physical
pins of the layout only and are not ports of the netlist.

Slice ports
-----------

The slice's reset comes from the top already synchronized and stretched.
Every output is driven from a register.

================================ === ===== ==========================================================
Port                             Dir Width Function
================================ === ===== ==========================================================
``clk``                          in  1     main clock
``rst_n``                        in  1     synchronous reset, active low, registered once in the
                                           slice, so the outputs are quiet after the third edge at
                                           which it is low
``test_mode``                    in  1     test mode
``scan_en``                      in  1     scan shift enable
``scan_in``                      in  2     scan chain inputs
``scan_out``                     out 2     scan chain outputs
``west_req_valid``               in  1     one request beat from the west ingress
``west_req_header``              in  80    request header, valid on the first beat
``west_req_data``                in  256   request data
``west_req_credit``              out 1     one-cycle pulse per request dequeued from the west
                                           queue (queue depth 2)
``east_req_valid``               in  1     one request beat from the east ingress
``east_req_header``              in  80    request header, valid on the first beat
``east_req_data``                in  256   request data
``east_req_credit``              out 1     one-cycle pulse per request dequeued from the east
                                           queue (queue depth 2)
``rsp_west_request``             out 1     head response is for the west port
``rsp_east_request``             out 1     head response is for the east port (never high
                                           together with ``rsp_west_request``)
``rsp_beats``                    out 2     length of the requested response (1, 2 or 3)
``rsp_west_grant``               in  1     registered grant of the west arbiter
``rsp_east_grant``               in  1     registered grant of the east arbiter
``rsp_valid``                    out 1     response beat on the bus
``rsp_east``                     out 1     destination of the beat (0 west, 1 east)
``rsp_header``                   out 24    response header, slice field 0
``rsp_data``                     out 256   response data
``cfg_insert_distant``           in  1     insertion mode (0 bypass, 1 distant)
``cfg_inject_valid``             in  1     one-cycle pulse that arms error injection from the edge
                                           that samples it
``cfg_inject_data``              in  1     injection target (0 tag word, 1 data word)
``cfg_inject_index``             in  3     way (tag) or 64-bit word of the line (data)
``cfg_inject_mask``              in  64    bits to flip
``cfg_init_done``                out 1     initialization finished
``cfg_error_tag_corrected``      out 1     one-cycle pulse per lookup with a corrected tag error
``cfg_error_tag_uncorrectable``  out 1     one-cycle pulse per lookup with an uncorrectable tag error
``cfg_error_data_corrected``     out 1     one-cycle pulse per line read with a corrected word
``cfg_error_data_uncorrectable`` out 1     one-cycle pulse per line read with an uncorrectable word
================================ === ===== ==========================================================

The response bus (``rsp_valid``, ``rsp_east``, ``rsp_header``, ``rsp_data``)
is all zero in every cycle in which the slice sends no beat.

A request enters a slice as one or two beats on one port. The second beat of a
FILL or WRITE follows the first on the same port, not necessarily in the next
cycle, and no other beat comes between them on that port. The slice knows the
beat count from the opcode. Each ingress holds a credit counter per slice,
starting at 2, that is decremented when it sends a request's first beat and
incremented on each credit pulse.

Requests
--------

===== ========= ======================================================================
Bits  Field     Meaning
===== ========= ======================================================================
45:0  address   byte address, [45:6] for a lookup and [7:0] for a configuration access
49:46 opcode    see the opcode table
63:50 signature 14-bit load-PC signature of the request
79:64 source    source ID, returned in the response
===== ========= ======================================================================

==== ============ ======== =============================
Code Opcode       Beats in Handled by
==== ============ ======== =============================
0    READ         1        slice
1    FILL         2        slice
2    WRITE        2        slice
3    INVALIDATE   1        slice
4    CONFIG_READ  1        configuration decoder
5    CONFIG_WRITE 1        configuration decoder
6-15 unknown      1        configuration decoder (ERROR)
==== ============ ======== =============================

Data beat 0 of a FILL or WRITE carries line bits [255:0] and beat 1 bits
[511:256]. A CONFIG_WRITE carries its value in data [31:0]. Other data bits of
one-beat requests are ignored.

A lookup goes to slice s = A[8:6] ^ A[11:9] ^ ... ^ A[44:42] ^ {2'b00, A[45]},
the XOR of the fourteen 3-bit groups of address [45:6], with the bits above
45 taken as zero. In the slice, the set is address [11:6] and the tag address
[45:12].

Responses
---------

===== ====== ===================================================
Bits  Field  Meaning
===== ====== ===================================================
15:0  source source ID of the request
19:16 status see the status table
20    beat   1 on the second data beat of a response, 0 on every
             other beat
23:21 slice  number of the answering slice, 0 for the decoder
===== ====== ===================================================

==== =============== ===== =============================================================
Code Status          Beats Use and data
==== =============== ===== =============================================================
0    DATA            2     READ hit, beat 0 line [255:0] and beat 1 line [511:256]
1    MISS            1     READ miss, WRITE miss
2    ACK             1     FILL without a dirty victim (hit, bypass or clean victim),
                           WRITE hit, INVALIDATE of a clean line or a miss
3    VICTIM_ADDRESS  1     first beat of a victim, data [39:0] = victim address
                           [45:6] and other bits zero, always followed by two data beats
4    VICTIM          2     data beats of a dirty victim, after its address beat
5    CONFIG          1     data [31:0] = register value (read) or the request's data
                           [31:0] (write), other bits zero
6    ERROR           1     unknown opcode, unmapped configuration address,
                           uncorrectable tag error
7    DATA_POISONED   2     READ hit on a line with an uncorrectable word, data as
                           for DATA with the bad word as read and the others corrected
8    VICTIM_POISONED 2     data beats of a dirty victim with an uncorrectable word, data
                           as for VICTIM with the bad word as read and the others
                           corrected
9-15 not used
==== =============== ===== =============================================================

A victim is three beats: VICTIM_ADDRESS (beat 0), then VICTIM or
VICTIM_POISONED with beat 0 and beat 1. Both data beats of a response carry the
same status. The victim of an INVALIDATE has the request's address. Data bits
of one-beat responses other than CONFIG and VICTIM_ADDRESS are zero.

Mesh handshake
--------------

A beat moves on an edge at which valid and ready are both high. A sender keeps
valid high and the beat unchanged until the beat moves. The cluster's
``*_req_ready`` and ``*_rsp_valid`` are registered, and ready may fall while
valid is high. The beats of one response leave a port consecutively, with no
beat of another response between them, though ready low can delay any beat.
The two beats of a FILL or WRITE are sent on one port with no beat of another
request between them, and valid may be low between them. The mesh must accept
responses without waiting for a request to be accepted.

Response request and grant
--------------------------

Each port's arbiter in the top grants one slice, or the decoder, at a time in
round robin, and only when the egress FIFO (6 entries) has credit for every
beat of the response. The grant is registered in the top and reaches the
slice's grant pin about 340 um away. A slice requests one port at a time, for
its head response, and follows these rules.

* The request register shows the head response (``rsp_west_request`` or
  ``rsp_east_request`` high, ``rsp_beats`` = L) after some edge a.
* The arbiter registers its grant at an edge g > a. The grant pin is high
  after edge g, for one cycle.
* At edge g+1 the slice registers the grant, loads beat 0 into its output
  register, and updates its request register from the grant pin. For L = 1 or
  2 the request register then shows the next head response, which was prepared
  beforehand. For L = 3 it is low for one cycle and shows the next head
  response after edge g+2.
* The beats are on the slice bus after edges g+1 to g+L.
* The arbiter masks the slice at edge g+1, because the request register still
  shows the granted response in the cycle before that edge. It can grant the
  slice again from edge g+2 (L = 1 or 2) or g+3 (L = 3).

A slice can thus be granted every two cycles for one-beat responses and back
to back for two- and three-beat responses, and never gets two grants whose
beats overlap. In the example below a slice sends a 2-beat DATA to the west, a
3-beat victim to the east and a 1-beat ACK to the west, each granted at the
earliest edge.

==== ================ =============== ======================== ====================
Edge Request register Grant pin after Slice bus after the edge Arbiters
     after the edge   the edge
==== ================ =============== ======================== ====================
g-1  west, 2          low             idle
g    west, 2          west            idle                     west grants
g+1  east, 3          low             DATA beat 0, west        west masks the slice
g+2  east, 3          east            DATA beat 1, west        east grants
g+3  low              low             VICTIM_ADDRESS, east     east masks the slice
g+4  west, 1          low             VICTIM beat 0, east
g+5  west, 1          west            VICTIM beat 1, east      west grants
g+6  low              low             ACK, west                west masks the slice
g+7  low              low             idle
==== ================ =============== ======================== ====================

The top ANDs each slice bus with its valid and destination, ORs the buses of
all slices and the decoder per port, fills the slice field from the grant, and
writes the beat into the egress FIFO one edge later. Credits return as beats
leave the port.

Configuration registers
-----------------------

A configuration register is addressed by request address [7:0] and its data is
request data [31:0]. A CONFIG_READ answers CONFIG with the register value. A
CONFIG_WRITE answers CONFIG with its request data [31:0] as sent, for every
mapped address. Any address not in the map answers ERROR, for a read and for a
write alike. Reserved bits read as zero and ignore writes. A write to a
read-only register has no effect, except that a write to ERROR_COUNTS clears
it.

======= ================ ====== =========== =========================================
Address Register         Access Reset value Contents
======= ================ ====== =========== =========================================
0x00    IDENTIFICATION   RO     0x4C4C_4338 "LLC8"
0x04    CONTROL          RW     0x0000_0000 insertion mode
0x08    SENSOR_CONTROL   RW     0x0000_0000 channel, start, sensor reset
0x0C    SENSOR_STATUS    RO     0x0004_0000 code, channel, done, busy, flush pending
0x10    ERROR_COUNTS     RO/WC  0x0000_0000 error counters, any write clears all four
0x14    INJECT_CONTROL   RW     0x0000_0000 arm, target, index, slice
0x18    INJECT_MASK_LOW  RW     0x0000_0000 flip mask [31:0]
0x1C    INJECT_MASK_HIGH RW     0x0000_0000 flip mask [63:32]
0x20    STATUS           RO     0x0000_0000 initialization
======= ================ ====== =========== =========================================

======================= ====== ================== ===================================================
Register, bits          Access Field              Meaning
======================= ====== ================== ===================================================
CONTROL [0]             RW     insert_distant     0 bypass, 1 distant insertion for a counter of 0
SENSOR_CONTROL [3:0]    RW     channel            sensor channel for the next start
SENSOR_CONTROL [8]      W1S    start              write 1 to request a conversion, reads 1 until the
                                                  interface takes it
SENSOR_CONTROL [16]     W1S    sensor_reset       write 1 for a 16-cycle sensor-domain reset, reads 1
                                                  during it, and a write of 1 during it restarts the
                                                  16 cycles
SENSOR_STATUS [11:0]    RO     code               code of the last conversion captured
SENSOR_STATUS [15:12]   RO     code_channel       channel of the conversion whose code is in [11:0]
SENSOR_STATUS [16]      RO     done               code captured, and no start taken since
SENSOR_STATUS [17]      RO     busy               a start was taken and its code is not yet captured
SENSOR_STATUS [18]      RO     flush_pending      1 from any reset until the flush conversion ends
ERROR_COUNTS [7:0]      RO     tag_corrected      lookups with a corrected tag error
ERROR_COUNTS [15:8]     RO     tag_uncorrectable  lookups with an uncorrectable tag error
ERROR_COUNTS [23:16]    RO     data_corrected     line reads with a corrected word
ERROR_COUNTS [31:24]    RO     data_uncorrectable line reads with an uncorrectable word
INJECT_CONTROL [0]      W1S    arm                write 1 to send one arming pulse, reads 0
INJECT_CONTROL [1]      RW     data               0 tag word, 1 data word
INJECT_CONTROL [6:4]    RW     index              way (tag) or 64-bit word of the line (data), an
                                                  index of a way that the slice lacks flips nothing
INJECT_CONTROL [10:8]   RW     slice              slice to arm
INJECT_MASK_LOW [31:0]  RW     mask_low           bits [31:0] of the flip mask
INJECT_MASK_HIGH [31:0] RW     mask_high          bits [63:32] of the flip mask
STATUS [0]              RO     initialized        every slice has finished initialization
======================= ====== ================== ===================================================

Each error counter saturates at 255. An error is counted before the response
of its lookup leaves the port. Writing 0 to a W1S bit has no effect.
Because the mesh ports accept nothing until every slice is initialized,
STATUS [0] reads 1 in every CONFIG_READ.

Control
~~~~~~~

The response to a CONFIG_WRITE of CONTROL is sent only after the new value is
registered in every slice. A FILL decides its insertion with the value that
its slice holds at the edge of its decision (t+3 of its lookup).

Error injection
~~~~~~~~~~~~~~~

A write of INJECT_CONTROL with bit 0 set sends one pulse to the slice in bits
[10:8] of that write, carrying the write's target and index and the current
64-bit mask. The response to that write is sent only after the slice is armed.
An armed slice stays armed until it uses the injection, and a second pulse
before then replaces the first. Later writes of the mask registers do not
change an armed slice.

* Tag target: the slice's next tag row write, which is the write-back of its
  next lookup to any set, flips the mask bits in the stored 64-bit tag word of
  way ``index``. Bits [59:0] of a tag word form its code word, and bits
  [63:60] are not checked, so a mask must flip bits in [59:0] to take effect.
* Data target: the slice's next line write (a FILL insertion or a WRITE hit)
  flips the mask bits in 64-bit data word ``index`` of the line (line bits
  [64 index + 63 : 64 index]). The check bits are written as computed for the
  true data.

One flipped bit is corrected and counted on the next read. Two flipped bits in
one word are uncorrectable. The outcome of three or more is not specified.

Sensor
~~~~~~

A write of 1 to SENSOR_CONTROL [8] sets the start request, which reads 1 until
the interface takes it. The interface takes a start request only when it is
out of reset, the flush has ended and the sensor is idle, with the channel
that SENSOR_CONTROL [3:0] holds at that time. On the edge at which the start
is taken, done falls and busy rises, while code and code_channel keep the
values of the previous conversion. When the code of that conversion is
captured, code, code_channel, done and busy change on one edge, with done
rising and busy falling. The code_channel field then gives the channel taken
with the start, whatever SENSOR_CONTROL [3:0] holds by then. The code belongs
to the last start written when SENSOR_CONTROL [8] reads 0 and done reads 1.

Any reset clears code and code_channel to 0. The flush conversion that follows
a reset changes neither, so both read 0 until the first conversion after the
flush is captured.

Sensor macro
------------

The sensor is the cell ``thermal_voltage_sensor``, instance ``u_sensor``, with
a 20 x 16 um footprint and its signal pins on its west side.

============== ====== ===== =========================================================
Pin            Dir    Width Function
============== ====== ===== =========================================================
``sample_clk`` in     1     sample clock (``clk`` divided by 8, ``clk`` in test mode)
``channel``    in     4     channel select, taken with start
``start``      in     1     start a conversion, taken at a sample edge while idle
``code``       out    12    result, held until the next start is taken
``done``       out    1     conversion finished
``VDD_SENSOR`` supply       dedicated supply at core voltage, 2 mA
``VSS_SENSOR`` supply       dedicated return
============== ====== ===== =========================================================

================================================ ===============
Data sheet timing, at the pins                   Value
================================================ ===============
``channel``, ``start`` setup to ``sample_clk``   150 ps
``channel``, ``start`` hold after ``sample_clk`` 60 ps
``code``, ``done`` valid after ``sample_clk``    1.6 ns
``code``, ``done`` hold after ``sample_clk``     not given
conversion time                                  not given
================================================ ===============

If the sensor is idle and samples ``start`` high at sample edge s, it takes
the start and latches ``channel``, and ``done`` falls. At sample edge s+T
``done`` rises and ``code`` is valid, T being the conversion time in sample
cycles. The sensor ignores ``start`` while converting, including the edge at
which ``done`` rises, and has no reset pin, so a conversion can run through
any reset. The behavioural model assumes T = 6, which its parameter
``CONVERSION_CYCLES`` or the plusarg ``+sensor_conversion_cycles=N`` changes,
and returns ``code`` = {channel, an 8-bit count of conversions}.

At the pins the interface keeps to these rules, which hold for any T.

* ``start`` is high for one sample cycle per issue, so the sensor samples it
  high at one edge s. A software start is issued only while the sensor is
  idle.
* After any reset, ``start`` stays low for 8 sample cycles and is then issued
  for the flush, which may meet a conversion still running from before the
  reset.
* If ``done`` is sampled high at s+1, the start met the end of a conversion
  and was ignored, and it is issued again.
* Otherwise the conversion ends on a ``done`` sampled high after it was
  sampled low at an edge later than s. A flush start that was ignored earlier
  in a conversion therefore ends the flush on that conversion's ``done``,
  after which the sensor is idle.
* ``code`` is captured one sample cycle after ``done`` is first seen high.

Where requests meet
-------------------

The table gives the outcome wherever two requests or events can meet on one
address or resource. Where it says the order is free, either order can be seen
and the testbench must accept both.

============================== ====================================================================
Case                           Outcome
============================== ====================================================================
same address, one port         Requests take effect in the order of arrival and their responses
                               leave in that order.
same address, two ports        The order is free. The result is that of one of the two issue
                               orders, and each response agrees with that order.
same set, different addresses  As for the same address. Victim choice, aging and insertion follow
                               issue order exactly.
same counter word              Fills and trainings of one slice apply to the word in issue order.
                               Different slices have separate counters.
FILL and its own victim        The fill reads its counter before its victim's decrement applies,
                               also when both use the same counter.
lookups in different slices    No order. Their responses reach a port in any order.
two CONFIG requests            From one port, in order of arrival. From two ports, the order is
                               free.
CONFIG and lookups             No order, except as stated for CONTROL and INJECT_CONTROL below.
CONTROL write vs lookups       A request sent after the CONFIG response is received sees the new
                               mode. For a FILL in flight the order is free, and the fill uses
                               exactly one of the two modes.
two CONTROL writes             The later write to take effect in the decoder wins in every slice.
INJECT_CONTROL vs lookups      A lookup sent after the CONFIG response is received meets an armed
                               slice. Which lookup in flight takes the injection is free. To aim
                               it, the testbench arms an idle slice and then sends the lookup.
ERROR_COUNTS clear vs errors   Errors counted on the edge of the clear are kept, so a counter
                               reads their number after the clear.
errors in several slices       Each counter adds every pulse of one edge, up to its saturation.
SENSOR start while busy        The start request waits. The conversion in progress ends as
                               usual (done rises with its code and the channel it was started
                               with, not the one rewritten), and the waiting start is then taken
                               with the channel that SENSOR_CONTROL [3:0] holds at that time.
                               Until its code is captured, code_channel keeps the channel of the
                               conversion before it. Further starts while it waits add nothing.
SENSOR start in reset or flush The start request waits through the reset and the flush and is
                               then taken.
sensor reset vs conversion     The sensor finishes its conversion. If its code is not captured
                               before the reset reaches the interface, its done, code and channel
                               never reach SENSOR_STATUS, because the interface discards every
                               done and code up to the end of the flush. The reset reaches the
                               interface on a sample clock edge at most 12 cycles after the
                               response to its write. Until then SENSOR_STATUS shows the
                               interface's code, code_channel, done and busy beside
                               flush_pending, and from then on they read 0.
sensor reset vs pending start  The start request is kept and taken after the flush. Busy and
                               done read 0 from the time the reset reaches the interface until
                               then. A start that the interface takes from the cycle before the
                               write until the reset reaches it is converted and discarded, and
                               is also taken again after the flush.
first conversion after reset   After a main or a sensor reset, code and code_channel read 0
                               through the flush and while the first conversion after it is busy.
                               They change on the edge on which its code is captured.
sensor reset vs mesh traffic   No effect on lookups or on other configuration requests.
main reset vs traffic          Requests accepted before the reset are never answered, and
                               response beats not yet sent are dropped. No request beat is
                               accepted from the edge at which the synchronized reset takes
                               effect, and no response beat is sent after it, until every slice
                               is initialized.
first request after reset      Ready rises once every slice is initialized, and the first request
                               then accepted is handled as in an empty cache with every counter
                               at 1.
uncorrectable tag error        The lookup answers ERROR and has no effect beyond invalidating the
                               bad ways, so a retry sees the remaining ways normally.
response port stalled          Beats wait in the egress FIFO. Arbiter grants stop without credit,
                               slices then hold issue, and request ready falls once the slice
                               credits run out. Both ports can stall through a slice that both use.
============================== ====================================================================

Reset at the ports
------------------

A main reset holds ``*_req_ready`` low from the edge at which the synchronized
reset takes effect and ``*_rsp_valid`` from the next edge, so a response beat
can still move on that edge. Ready stays low until every slice has raised
``cfg_init_done``, which takes about 260 cycles after the slices leave reset.
Both ports open on the same edge. A sensor-domain reset alone changes nothing
at the mesh ports. The clock must run during reset, and ``rst_n`` low for one
edge is enough.
