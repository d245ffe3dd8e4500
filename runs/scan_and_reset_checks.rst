Scan shift and four-state checks
================================

The project's own simulation checks were run on the frozen RTL (commit
4c69afd) with ``make four-state scan-shift-slice scan-shift-top``, in the
simulator, from a build whose slice was routed and whose top was resynthesized
from the frozen RTL and placed with its scan chains stitched. The slice's
netlist is the placed one, and the top's is the placed top around the routed
slice's hand-off netlist.

Four-state reset
----------------

The cluster RTL starts with every register unknown and is reset through
``rst_n``::

    control outputs known from cycle 5 after the release of rst_n, reset ends at cycle 18
    west_req_ready first high at cycle 277, east_req_ready at 277
    FOUR-STATE PASS: no control output unknown in the 982 cycles after reset

Ready rises at cycle 277, once every slice has initialized its 64 tag rows and
256 counter rows.

Scan shift
----------

Each chain shifts a pseudo-random pattern with ``scan_en`` and ``test_mode``
high, and its output is compared with the prediction from the chain's traced
length and inversions (ASAP7's scan flop has only an inverted output).

========= ====== ================ ================ ======
Level     Chains Length           Bits compared    Errors
========= ====== ================ ================ ======
slice     2      3,849 each       3,866 each       0
top       16     4,258 to 4,261   4,278 to 4,281   0
========= ====== ================ ================ ======

Every sensor pin is controlled and observed in shift. The sensor's start and
channel pins are driven by the sensor interface's scan flops (chain 12), each
toggling about 2,190 times with no error. Its done and code pins are captured
by scan flops of chain 12, and flipping a pin in a capture cycle flips the bit
shifted out at that flop's position::

    sensor start: driven by \u_sensor_interface.sensor_start$_DFFE_PP_ (chain 12, position 4173), 2198 toggles in shift, 0 errors
    sensor done: captured by \u_sensor_interface.state[0]$_DFFE_PP_ (chain 12, position 4184), shifted out 0 with the pin at 0 and 1 with it at 1
    sensor code[11]: captured by \u_sensor_interface.code[11]$_DFFE_PP_ (chain 12, position 4221), shifted out 1 with the pin at 0 and 0 with it at 1
    SCAN SHIFT PASS: llc_cluster, 16 chains, 8538 shift cycles

Not run
-------

The scan shift was not run on the routed top, since the routed top of the
first route was built before the last RTL change. The four-state check ran on
the RTL, and on the synthesized netlists in an earlier run only.
