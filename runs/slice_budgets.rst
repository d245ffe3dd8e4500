Slice budgets from the routed top
=================================

Flat timing of the clean run at 1d3c700 met every path across the slice
boundary, but six crossings were over their share of the period at SS
(*Whole sign-off*), after four attempts that changed the top or raised one
share (listed in ``signoff/pending`` at that commit). This fifth attempt
re-derives the budgets themselves: it measures, pin by pin, what the top
takes (the crossing) and what the slice takes behind the pin, finds where
the two do not fit one period, and moves the shares and the least delays to
where each side's paths are.

Measured pin by pin
-------------------

Both figures are at SS on the clean run of 1d3c700, the crossing from its
flat timing (the worst of the eight slices), and the slice's part from the
slice alone at its budgets, as the period less the setup uncertainty, the
share and the slack of the pin's worst path. Figures in ps.

======================== ======== ============ ============= ===========
Pins                     Crossing Slice's part Worst sum of  Flat slack
                                               one pin
======================== ======== ============ ============= ===========
request valid and opcode 665       381          1,022         59.6
request header and data  824       309          1,065         34.3
credit                   750       233          974           126.4
response                 858       340          1,083         7.1
arbiter request          852       229          1,067         16.3
grant                    360       664          1,024         75.5
configuration and reset  662       323          946           129.4
status                   761       283          966           119.4
======================== ======== ============ ============= ===========

The sum of a group's two worst figures is over the 1,081 ps of the period
less the setup uncertainty for the request header and data, the responses
and the arbiter requests. Pin by pin the sums stay within about 2 ps of it
(the worst, ``rsp_east``, adds to 1,082.5 ps from two sessions, and has
7.1 ps of flat slack in one), so every flat path met: the pins with the
longest crossings are not those with the longest paths in the slice. A
budget for each group as a whole needed two changes.

* The request inputs are two groups. The valid bits and the opcode
  (``*_req_header[49:46]``) go through about five levels of logic into the
  tail pointer, the entry valid bits and the entry clock gates; the rest of
  the header and the data are stored in the entry registers behind an input
  buffer.
* The slice's part of a stored request input was mostly hold padding: three
  to seven ``BUFx4`` hold buffers, about 40 ps each at SS, on every request
  input (``east_req_data[209]``: five buffers, 251 ps from pin to register).
  The least input delay of 0 ps asks for them, because the top's early-clocked
  bus registers reach the nearest slice 15.7 ps before its mean register
  arrival at FF (*Whole sign-off*, section Least input delays, checked), and
  every copy of the slice carries the padding that the nearest one needs.

The response outputs leave registers, but the slice spent up to 340 ps from
the clock to the pin (``rsp_data[219]``: 138 ps from an ``SDFHx1`` driving a
long wire, 100 ps in an ``INVx1`` and 75 ps in a ``BUFx2``), since its 414 ps
put no pressure on these paths.

The new budgets
---------------

*Partition port budgets* gives the rows. Each share is the routed crossing
at SS with the 30 ps margin, rounded up to a percent; the request and
configuration inputs have a least delay of 50 ps, which the top's layout
meets at the slice pins. The crossing of a row is the larger of the clean
run's and the trial's below.

Trial
-----

The slice and the top were built from the new rows in a scratch checkout,
and the top was timed flat on sign-off's extraction of it
(``signoff run --only parasitics``) with the flat timing of this commit.
The trial's rows differed from the committed ones in three places: the
request header and data at 77%, configuration at 63% and the routed repair's
hold margin at 5 ps. Figures in ps at SS unless named.

===================== ================= ================= ===================
Crossing              Share (trial)     Trial crossing    Earliest at FF
                                                          (least delay)
===================== ================= ================= ===================
request valid, opcode 700               620.9             86.1 (50)
request header, data  855               851.7             66.9 (50)
credit                789               747.4
response              889               848.6
arbiter request       889               842.0
grant                 400               334.2             28.8 (0)
reset                 700               258.3             10.3 (0)
configuration         700               693.6             109.1 (50)
status                800               706.3
===================== ================= ================= ===================

Every crossing met its share and every input its least delay. Flat setup
met in both modes (0.0 ps at the scan lockup latches at SS), flat hold in
the functional mode (+6.6 ps at FF). Two items failed:

* Shift hold at FF, -3.7 ps, from ``u_sensor_interface.code[4]`` to
  ``u_config_decoder.response_value[1][4]``, a path of the top whose capture
  clock runs about 100 ps behind its launch. The routed repair had held it
  with its 5 ps margin on the layout's extraction, which reads the tree
  about 6% faster than sign-off. The margin is 15 ps in the committed flow.
* The slices' insertion: 320.8 to 327.7 ps at SS against the 260 ps of the
  specification at the time (208.6 to 212.4 ps at FF). The slice's
  placement pulled its response registers from a mean height of 61 um to
  14 um, next to their pins on the south edge, and the tree under some
  clock gates grew a level (``u_data_pipeline.u_raw_gate``: an ``ICGx2``
  with three buffer levels behind it, against an ``ICGx8DC`` with two). The
  top's tree balanced it: its registers' mean arrival moved from 622.0 to
  641.1 ps, level with the slices' (+0.5 ps), and it reaches the first cell
  behind each slice clock pin 304.1 to 326.4 ps after ``clk``, so it would
  balance a slice tree of up to 337 ps. The budget was re-derived at 340 ps
  for the clean run, whose slices' trees then took 207.1 to 207.3 ps, and is
  back at 260 ps (*LLC cluster specification*, section Clocks).

The slice's layout met the trial's shares at SS (+17.5 ps after routing)
and hold at FF (+6.6 ps); the response outputs, at 80%, were buffered from
the register to the pin (``SDFHx1``, ``BUFx6f``, ``INVx8``, ``BUFx12f``:
169 ps from the clock). A first slice build with configuration at 63% and no
least delay there missed by 7.6 ps on ``cfg_inject_valid``, which is padded
for hold like the request inputs were; configuration got the least delay.

Costs in the trial, against the clean run of 1d3c700:

=========================== ============ ============
Item                        1d3c700      Trial
=========================== ============ ============
slice hold buffers          5,383        6,413
slice clock buffers         233          351
slice cells (views netlist) 34,115       35,674
top hold buffers            10,292       14,498
top components              368,963      374,596
top design area             355,508 um²  356,032 um²
=========================== ============ ============

The request inputs lost their padding (``east_req_data[209]`` and
``west_req_data[59]``: none, against seven and three), but the slice's
longer tree asks for more on the inputs with a zero least delay (grant and
reset) and inside; the top's hold buffers pad the branches to the nearest
slices.

Port buffers
------------

A first clean run of the committed rows (then with the responses at 80%)
was stopped when the slice's sign-off failed its electrical check::

    FAIL  electrical   12 of 13 items passed, 606 s
            fail port_buffers: 42 ports meet logic with no buffer or pad between:
            east_req_header[12], east_req_header[13], east_req_header[16], ...

The setup repair on global routes had taken out the buffers between these
request inputs and their entry registers, to gain the buffer's delay on the
80% share. The slice now keeps the nets between its input ports and their
buffers (``flow/slice/place.tcl``). Kept on the outputs too, the output
buffers could no longer be sized and the responses missed by 14.4 ps; kept
on the inputs only, the responses missed by up to 3.4 ps in the slice's
routed layout at 80%, and at 79.1% (879 ps, 20 ps over the routed crossing)
they meet by 0.3 ps, with hold +10.3 ps at FF. The slice's sign-off of the
stopped run had passed its slack check with the responses at 80%.

Clean run
---------

The clean run of 52d2069 (*Whole sign-off*) built both levels from these
rows. The slice's sign-off passed against them (setup +18.3 ps at SS, hold
+9.9 ps at FF), and its tree came back shorter than at 1d3c700: 207.1 to
207.3 ps from the first cell behind the clock pin at SS in flat timing,
against 253.3 to 253.7 ps at 1d3c700 and 320.8 to 327.7 ps in the trial. The
slice alone, timed by the flat script on its views' parasitics, reads -1.9 ps
at SS on ``rsp_data[11]`` (sign-off: +18.3 ps worst, on a request entry
register). The same session on sign-off's own extraction of the slice
(``parasitics/SS.spef`` of the slice's run) reads +0.3 ps on that output, so
about 2 ps of the gap is the extraction. The whole gap was later split by
timing the slice in both timers with one input changed at a time (clean run
of 5aa191b). On ``rsp_data[11]`` sign-off reads +24.3 ps. The netlist, the
library copies and sign-off's extra checks change nothing. Reading the
constraints before the parasitics picks another reference register for the
port delays, 5.3 ps later (+29.6 ps). The hand-off parasitics take 2.4 ps
(+27.2 ps). The flat timer takes the rest, 29.1 ps: it captures an output
delay at the reference register's early arrival, 37.9 ps before the late one
that sign-off uses, and credits 8.8 ps of shared clock path. Inputs and
register ends differ by 0.1 ps between the timers. The flat session now reads
the slice's parasitics first, which gives -4.4 ps on ``rsp_data[11]`` and
+22.1 ps at the worst other end, and its slice-alone rows are reported and not
judged. Flat timing of that run, in ps:

===================== ====== ========= =========== ================ ===================
Crossing              Share  Crossing  Flat slack  Earliest at FF   Crossing at 1d3c700
                             at SS     at SS       (least delay)
===================== ====== ========= =========== ================ ===================
request valid, opcode 700    657.8     118.2       83.5 (50)        823.6 (both rows)
request header, data  889    901.3     54.9        77.1 (50)
credit                789    789.9     132.9                        750.3
response              879    842.3     69.1                         858.3
arbiter request       889    859.2     59.1                         852.4
grant                 400    354.1     125.3       8.9 (0)          359.9
reset                 700    246.5     611.3       22.5 (0)         661.9 (both rows)
configuration         733    674.9     255.0       86.2 (50)
status                800    674.7     184.6                        760.7
===================== ====== ========= =========== ================ ===================

Every least delay is met, and every flat path: setup 0.0 ps at SS at the
scan lockup latches, hold +10.3 ps at FF in both modes. Two crossings are
over their shares: the request header and data by 12.5 ps (901.3 ps, from
``u_east_ingress.bus_data[177]`` into ``u_slice_0``, the far slice of the
east ingress) and the credits by 1.1 ps (789.9 ps, from ``u_slice_5`` to
``u_east_ingress``).

Cause: the top's layout times the slices by their views, and the new
slice takes less of the period on these pins (its request inputs lost their
hold padding), so the top's repair stops earlier on the spine and its
crossings grow by the slice's gain: the request data went from 823.6 ps at
1d3c700 and 851.7 ps in the trial to 901.3 ps, with 54.9 ps of flat slack
left. Nothing in the top's layout held a crossing to its share.

The top's routed repair now times the slice pins at these shares (*Top
layout timed at the slice budgets*, section Second trial), and the clean run
at 5aa191b, with these rows unchanged, passes every budget: request header
and data 860.1 ps, credits 713.7 ps (*Whole sign-off*).

Not checked
-----------

The trial ran no sign-off check but the extraction.
