Partition port budgets
======================

Every port of ``llc_slice`` is timed against the mean clock arrival at the slice registers.
A budget is the share of the clock period that the top spends between its own register and
the slice pin. The slice keeps the rest of the period, less the 30 ps setup uncertainty.
The same shares hold in the ``func`` mode (1111 ps) and in the ``shift`` mode (10000 ps).

Derivation
----------

The path lengths come from the top floorplan (LLC cluster specification, sections Floorplan
and Budgets): the ingress and egress registers sit at the west and east ends of the spine,
the response arbiters and the configuration decoder near its centre, and the farthest slice
pin is about 800 um from either end. Slice inputs are registered at the pins and slice
outputs come from registers, so the top carries the wire and its own logic.

.. list-table::
   :header-rows: 1

   * - Interface
     - Slice ports
     - Path in the top
     - Top share
     - func (ps)
     - shift (ps)
   * - Request
     - ``west_req_*``, ``east_req_*`` inputs
     - ingress register to the farthest slice pin, about 800 um
     - 60%
     - 667
     - 6000
   * - Credit
     - ``west_req_credit``, ``east_req_credit``
     - slice pin to the ingress credit counter, about 800 um
     - 60%
     - 667
     - 6000
   * - Response
     - ``rsp_valid``, ``rsp_east``, ``rsp_header``, ``rsp_data``
     - slice pin through the merge to the egress register, about 800 um
     - 60%
     - 667
     - 6000
   * - Arbiter request
     - ``rsp_west_request``, ``rsp_east_request``, ``rsp_beats``
     - slice pin to the grant register at the spine centre, about 340 um and the round robin
     - 60%
     - 667
     - 6000
   * - Grant
     - ``rsp_west_grant``, ``rsp_east_grant``
     - grant register to the slice pin, about 340 um
     - 30%
     - 333
     - 3000
   * - Configuration and reset
     - ``rst_n``, ``cfg_insert_distant``, ``cfg_inject_*``
     - decoder and reset tree registers near the spine centre
     - 60%
     - 667
     - 6000
   * - Status
     - ``cfg_init_done``, ``cfg_error_*``
     - slice pin to the configuration decoder
     - 60%
     - 667
     - 6000
   * - Scan and test
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - chain segments and lockup latches of the top
     - 60%
     - 667
     - 6000

The request and response crossings of 800 um take about 520 to 560 ps in the top, which fits
the 667 ps that a 60% share gives.

The grant is the exception. The slice loads its request register and the 282-bit response
output register from the grant pin on the next edge, so the grant must arrive early. In the
top it leaves a register (about 50 ps) and crosses about 340 um of buffered wire (about
140 ps), so 333 ps leaves the top about 140 ps of margin. The slice then has 748 ps for the
fanout tree to the output register and its select.

Every minimum delay is 0 ps, but for the request and grant pins. The top changes no other
slice input before its own register's clock-to-output, so a zero minimum asks the slice for
at least the hold margin on every input path. The grant and request bus registers are
clocked early (LLC cluster specification, section Clocks), by about 70 ps at SS and 42 ps at
FF against the top's common arrival, so a change from them can reach the slice's request and
grant pins that much sooner than a zero minimum allows. These paths are covered by the top's
hold repair and sign-off, which time the slice through its views, and by flat timing.

Environment
-----------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. In ``func``,
``scan_en`` and ``test_mode`` are held at 0. In ``shift`` both are held at 1. The layout
stages time with both pins free, so that the shift paths get hold repair and ``scan_en`` gets
its buffer tree.
