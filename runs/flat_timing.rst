Flat timing, first routed top
=============================

The first routed top was timed flat with its eight slices (``make flat-timing``,
4 threads). The top's netlist was written from ``final.odb`` and read with the
SPEF that the detailed routing stage extracted. The slices were linked as
hierarchy from the slice hand-off netlist, and the slice SPEF was read once for
each ``u_slice_K``. Each mode (``func``, ``shift``) and corner (SS, FF) ran in a
session of its own with propagated clocks and the committed constraints of the
top, and the SRAM derates of the slice constraints. The slice was also timed
alone with its own constraints. Every driver with a load had parasitics.

Two kinds of figure are estimates. The SRAM views are typical only, so every
path through an SRAM is one, and the sensor views carry the data-sheet figures
at every corner. Before the routed top was ready, the same check ran on the
top's global-route database with parasitics estimated from its global routes
(``make flat-estimate flat-timing FLAT_PARASITICS=estimated``), and those
figures are shown below for comparison only.

The check fails. The flat design misses setup at SS, and at SS every slice
port budget in the functional mode is exceeded by the top. FF passes.

Slack
-----

Slack in ps. TNS is 0 wherever it is not shown.

================ ======= ================ ================ ========= =========
Mode and corner  Level   Setup, estimated Setup, routed    Hold,     Hold,
                                                           estimated routed
================ ======= ================ ================ ========= =========
func SS          flat    -239.0           -126.4           27.2      27.3
                         (TNS -309,740)   (TNS -45,458)
func FF          flat    172.3            222.3            13.0      11.0
shift SS         flat    4,386            4,396            -24.1     8.5
shift FF         flat    4,662            4,667            6.9       5.3
func SS          slice   36.2             36.2             27.2      27.2
func FF          slice   224.8            224.8            12.4      12.4
================ ======= ================ ================ ========= =========

The slice rows are the slice alone, the same in both runs. The routing stage's
own report of the top, with the slices as timing views, gave -91.9 ps at SS,
so the flat design is 34.5 ps worse there.

The worst setup path at SS runs from an egress register to a mesh output. The
mesh ports have 71.2 ps (inputs) and 126.4 ps (outputs) too little at SS
against their 450 ps delays, and hold well at FF (56.3 and 32.9 ps).

The estimated shift hold failure was on ``rst_n``. In ``shift`` the reset
input has a 0 ps minimum delay, counted from the register that stands for the
mean clock arrival (a slice register in the flat design), and the
synchronizer's first stage was clocked 124 ps after it. After routing that
gap is 87 ps and the path holds by 8.5 ps, which is thin for an input that may
change at any time.

Slice port budgets
------------------

The top share is the part of the period that the top spends between its own
register and the slice pin, counted from the mean clock arrival at that
slice's registers (see the design checks' description of flat timing). The
budgets are those of the partition port budgets. Figures in ps, routed top.

==================== ====== ========= ======== ========== ========= ========
Crossing             Budget SS share  SS slack FF share   FF slack  SS hold
==================== ====== ========= ======== ========== ========= ========
request              667    895.8     -22.9    508.5      466.3     170.4
credit               667    858.9     14.9     465.4      524.8     178.5
response             667    852.8     20.0     464.0      497.8     225.7
arbiter request      667    961.1     -62.7    520.9      461.3     306.3
grant                333    530.6     -94.4    279.4      451.1     268.8
configuration, reset 667    734.1     99.7     384.9      566.6     165.3
status               667    682.0     185.3    349.5      630.7     173.9
scan in (shift)      6000   651.8     9,133    335.3      9,534     273.4
scan out (shift)     6000   5,340     4,396    5,189      4,667     165.9
==================== ====== ========= ======== ========== ========= ========

The scan outputs end at lockup latches, which are checked half a period
early, so about 5,000 ps of their share is that half period.

The arbiter round trip was timed as its two halves, each one cycle. Slice
request register to the top's grant register holds at SS with 187.5 ps. Grant
register through the grant pin into the slice misses by 94.4 ps:

.. code-block:: text

   grant_to_slice func worst slack: u_west_arbiter.grant[0]$_DFF_P_/QN -> u_slice_0/u_response_queue.rsp_data[83]$_DFF_P_/D
   grant func worst share: u_west_arbiter.grant[0]$_DFF_P_/QN -> u_slice_0/input5425/A -> u_slice_0/u_response_queue.rsp_data[83]$_DFF_P_/D

The grant register of ``u_slice_0`` is clocked 44 ps after that slice's mean
arrival, its output takes 108 ps, and the net then passes an inverter and five
small repeaters (``BUFx2`` to ``BUFx6f``) for about 360 ps before the first
cell in the slice. The budget expected 50 ps of register and 140 ps of wire.
The request crossing shows the same. The west ingress reaches ``u_slice_7``,
about 900 um away, through ten ``BUFx3`` repeaters (one bit is shown below),
896 ps after the slice's mean clock arrival, against the 520 to 560 ps that
*Partition port budgets* estimated then. The slices absorb most of this, because they register
their inputs at the pins, so the flat slack is far smaller than the overrun of
the budgets. The top's buses need stronger repeaters or wider wires on the
long runs before the budgets hold at SS.

.. code-block:: text

   Startpoint: u_west_ingress.bus_data[167]$_DFFE_PP_
   Endpoint: u_slice_7/u_west_queue.g_entry[0].low_store[167]$_DFF_P_
                     552.67  552.67   clock network delay (propagated)
        2    1.55  100.60  653.27 v u_west_ingress.bus_data[167]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1   19.33   88.95 1385.79 ^ rebuffer9198/Y (BUFx3_ASAP7_75t_L)
        1    0.64   76.77 1462.56 ^ u_slice_7/hold12000/Y (BUFx2_ASAP7_75t_R)
                           -18.25   slack (VIOLATED)

Clocks
------

Clock arrival in ps at SS, midway between early and late, at the rising-edge
registers of ``clk`` (SRAMs and clock gates left out). The slice insertion runs
from the first cell behind the slice clock pin. The limits are the
specification's.

==================== =========== ============ ============== ==========
Group                Mean        Spread       Insertion      Limit
==================== =========== ============ ============== ==========
top registers        521.9       248.0
each slice           511.6 to    28.4         200.7 to 201.4 250 and 30
                     563.3
all slice registers  529.4       80.2
flat                 528.7       274.8
slice alone          235.0       28.4
==================== =========== ============ ============== ==========

At FF the slice insertion is 126.7 to 126.9 ps and its spread 25.5 ps, so both
slice limits hold. The top's registers are 7.5 ps early against the slice
registers on average, but they spread over 248 ps. The earliest is the clock
divider's counter at 300.9 ps and the latest the reset tree's
``slice_rst_n[1]`` at 548.9 ps. The slices sit on different branches of the
top's tree, so their mean arrivals differ by up to 51.7 ps. The specification
sets no limit on either.

Hold inside a slice
-------------------

The worst register-to-register hold inside any slice was 27.3 ps flat against
27.2 ps alone at SS, and 13.0 ps in both at FF. The flat design loses no hold
margin inside the slices, so the 5 ps that the slice keeps for flat timing is
unused.

Floorplan and sensor supply
---------------------------

``make check-top`` on the routed top fails on the channels. Two channels in
each row are 12.096 um wide, 0.096 um over the limit, because the slices snap
to a 0.432 um step. Everything else passes: the slice's utilization is 56.0%,
the sensor centre lies at 64.99% of the width, no cell stands within 5 um of
the sensor, M1 to M7 are blocked over the macro and halo but for an 11.6 um
corridor on M2, M4 and M6 at its west edge, no other net has a wire in the
keep-out, all 1,240 mesh pins are on their edges, and the slices are at R0 and
MX.

``make sensor-drop`` has not run on a sign-off output yet, because no sign-off
run of the top has reached its static IR check. The script was tried on
voltage files that OpenROAD's grid analysis wrote for the routed top with one
sheet resistance on every layer in place of the kit's, so its sum of 6.9 mV
shows that the files are read, not the drop.

Checks seen to fail
-------------------

Each check was also seen to fail on a bad input:

* flat timing: the global-route top (negative slack), and a top SPEF cut to
  half its nets (29,787 loaded drivers without parasitics, and with them the
  setup WNS looked 12 ps better)
* floorplan: a placed DEF with a cell in the keep-out, a south slice at R0, a
  missing M5 blockage and a mesh pin moved off its edge; the same with the
  sensor 10 um east; a routed DEF with a foreign M3 wire across the sensor; the
  top's DEF given as the slice's
* sensor supply: a missing ``ir`` folder, a missing return file, a file
  without ``u_sensor`` and a supply drop of 15 mV

Not checked
-----------

* The static drop of the sensor supply on a sign-off run (see above).
* The top share counts the slice's own wire from its pin to the first cell,
  so each share is a little high. No share was measured at the pin itself.
* The port delays of the flat design count from the mean arrival over all
  registers, slice registers included, while the top's own timing counts from
  its own registers. The two means differ by 6.8 ps at SS.
* Paths between ``clk`` and ``sample_clk`` are in the slack figures but carry
  no budget of their own.
