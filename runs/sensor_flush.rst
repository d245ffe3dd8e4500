Sensor flush for any conversion time
====================================

After any reset the sensor interface keeps ``start`` low for 8 sample
cycles, issues a flush start and waits for ``done`` sampled low and then high
(*LLC cluster specification*, section Sensor interface). The data sheet gives
no conversion time. With the behavioural model at 12 sample cycles, a
sensor-domain reset placed so that the flush start met the edge at which the
conversion from before the reset ended left the interface in CONVERT for
good: the sensor ignored the start and raised ``done``, which never fell
again. SENSOR_STATUS read ``flush_pending`` 1, and a later start stayed
pending. Any conversion time of 10 sample cycles or more has such a
placement, for a main reset as well.

Fix
---

In CONVERT, ``done`` sampled high before any low after a start means that
the start was ignored, and the start is issued again. A start ignored earlier
in a conversion still ends on that conversion's ``done``, after which the
sensor is idle. The behavioural model takes the conversion time as a
parameter (six sample cycles by default, or ``+sensor_conversion_cycles=N``).
The change goes into the RTL with SENSOR_STATUS [15:12], which release 1.2
had put in by an ECO (*ECO: channel of the captured sensor code*), and the
top is laid out anew from its RTL, once, with both. The ECO's patch, script
and sign-off configuration stay in ``eco/`` outside the build and CI, and run
at commit eb70978.

Tests
-----

========================================== ======================== ==========================
Test                                       Re-issue removed         Fixed RTL
========================================== ======================== ==========================
unit bench of the interface with the       12 failures, the first   240 trials pass
model (``make unit-sensor_interface``):    at 11 cycles with the
6 to 20 cycles, a reset at every           reset on the take edge,
placement from the take to two edges past  then every later trial
the end                                    hangs
``+test=sensor_flush``, N = 12             fails at sample edge 2   passes (simulator and
                                           ("flush still pending    Verilator)
                                           ... 1 cycles past its
                                           bound")
``+test=sensor_flush``, N = 20             fails at sample edge 10  passes
                                           and after a main reset
                                           near edge 6
every other bench run (N = 6)              passes                   passes
========================================== ======================== ==========================

Across conversion times of 6 to 48 the RTL without the re-issue fails the
sweep for every N from 10 on and passes for 6 to 9. The fixed RTL passes the
sweep at every N from 6 to 48. The RTL without the re-issue is a planted
fault of the top's sign-off configuration.

Weaknesses of the test: its flush bounds are exact to the cycle, so a change
of the decoder's response time, the 16-cycle reset pulse or the reset path
from ``rst_n`` needs them updated. After a main reset the first status read
waits for the slices, so there is no lower bound there, and at N = 12 the
flush has ended before that read. With this model a start from IDLE is always
taken, so a hand-made mutant that keeps ``done_seen_low`` set across ISSUE is
invisible at the ports. The test-mode run's bound assumes N = 6.

Layout
------

The top was laid out anew from its RTL in a clean clone of 5f8b397. The slice
came out as before (final DEF MD5 8f45c49e9e1304ae1c9d8a2457443831) and
passed sign-off (27 checks). The top's synthesis gave 25,091 cells (25,229
before the change). Its routed repair ended at setup 0.000 ps at the scan
lockup latches and hold +15.0 ps at FF, as the earlier tops did, and the top's
sign-off passed every check that it reached but one::

    FAIL  clocks       10 of 13 items passed, 764 s
            fail port_skew/func/SS/clk: 0.074276 ns (at most 0.05555), u_west_egress.buffer_data[2][205]$_DFFE_PP_/CLK at 0.6281, mean 0.5539; 87 of 4093 port registers over

The 87 registers are all the west egress buffer registers on three late
leaves (``clknet_leaf_70``, ``71`` and ``72``). The tree reached those leaves
about 40 ps after the mean register arrival, through a slow branch
(``clkbuf_7_6_0_clk`` alone takes 90 ps), and the one late buffer that every
egress leaf gets for the setup of the responses from the far slices added
about 35 ps. Setup into those registers was +25.0 ps at SS. The clock tree
stage's own timing read the same leaves 73.6 ps past its mean, within 1 ps of
sign-off, and the other late leaves at 44.4 ps or less. The run was stopped
in its drc check, since the layout had to change.

Fix (a15f167): the clock tree stage measures each late leaf after adding the
late buffers and puts a leaf whose register reaches more than 45 ps past the
mean (10 ps inside the limit) back on its leaf net; the stage's setup repair
then takes up its registers. On the same placement four leaves lost their
late buffer:

=========================== ====================== ======================
Figure                      5f8b397                a15f167
=========================== ====================== ======================
late leaves                 82 (3,360 registers)   78 (3,239 registers)
routed repair, layout       setup 0.000 ps, hold   setup 0.000 ps, hold
                            +15.0 ps               +15.0 ps
port skew at SS (sign-off)  74.3 ps                45.5 ps
sign-off slack              met, hold +13.4 ps     met, hold +14.4 ps
=========================== ====================== ======================

The a15f167 figures are those of the development build, checked with
``signoff run --only clocks,slack,electrical`` (13, 48 and 17 items passed);
its final DEF is the one that the whole run below rebuilt.

Whole run
---------

``make -j2 signoff`` from a clean checkout of a15f167 passed sign-off at
both levels and every own check but the hand-off SDC check, which needed one
constraint file a corner on this top (91f8953). The run of b3af80a is the
one that the README quotes (*Whole sign-off*, sections Clean checkout, commit
b3af80a and commit a15f167).

Not checked
-----------

No ``signoff run --release`` was made on this state. The sensor's real
conversion time is unknown, so the tests cover 6 to 48 sample cycles of the
model, and a sensor that lowers ``done`` later than the edge that takes a
start is not modelled (the interface would then issue the start again while
the sensor converts, which it ignores, and end on that conversion's
``done``).
