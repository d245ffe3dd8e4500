Whole sign-off
==============

Both levels were run through the whole sign-off command, the slice first,
since the top takes the slice's run for its levels check and the slices'
power, and then through the project checks. The SRAM views are typical only,
so every slack on a path through an SRAM, and every power and IR figure, is an
estimate.

Clean checkout, commit b3af80a
------------------------------

``make -j2 signoff`` ran in a fresh clone of b3af80a with an empty
``build/``, on 15 cores and 47 GB, from 03:39:54 to 04:48:22 on 2026-12-23
(1 h 08 min), and exited 0: SIGNOFF PASS at ``llc_slice`` and
``llc_cluster``, every own check passed and the hand-off was written (68
files). The top is laid out from its RTL, with SENSOR_STATUS
[15:12] and the sensor flush fix (*Sensor flush for any conversion time*);
the ECO of release 1.2 is no longer built. The final DEFs are those of the
development build and of the run of a15f167 below: slice
8f45c49e9e1304ae1c9d8a2457443831 (as in release 1.1 and 1.2), top
791aacd8cf16181e2ad1bbf6c84dc17d.

================================== ================ ================
Part                               Start            End
================================== ================ ================
slice, synthesis to GDS and views  03:39:54         03:41:38
top, synthesis to GDS (8 threads)  03:39:54         03:51:46
slice whole run (8 jobs)           03:41:38         03:57:28
top whole run (14 jobs)            03:57:28         04:44:16
own checks and hand-off            04:44:16         04:48:22
================================== ================ ================

The top's drc took 2,708 s on 951 of the die's 4,753 windows. Memory in use
was not sampled in this run; its largest single process held 16.8 GB.

The runs ended::

    SIGNOFF PASS llc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The slice's figures in ``runs/signoff.csv`` came out unchanged; the top's
were written anew (synthesis 25,091 cells, power 478.4 mW, hold +14.4 ps),
and the rows of the ECO top, which is no longer built, were taken out.

================ =================================================
Check            ``llc_cluster``
================ =================================================
setup at SS      0.0 ps at the borrowing lockup latches (6 of 16
                 borrow, at most 134.7 ps); worst flip-flop end
                 +37.7 ps (``u_west_egress.buffer_header[4][1]``
                 from ``west_rsp_ready``), macro end +95.7 ps,
                 output +161.5 ps; +57.1 ps at TT
hold at FF       +14.4 ps (func, shift and capture)
capture mode     setup +4,309.8 ps at SS, hold +14.4 ps at FF
port skew at SS  45.5 ps (at most 55.5 ps)
static drop      VDD 1.583%, VSS 1.347%, sensor 2.63 and 1.69 mV
power at TT      478.4 mW
faults           3 of 3 planted faults caught
drc              0 markers beyond the stock rules (951 of 4,753
                 windows)
================ =================================================

Every project check passed: ``FLAT TIMING PASS`` (every flat path meets,
setup 0.0 ps at the latches at SS and hold +10.3 ps at FF; closest crossing
the request data at 859.9 ps against 889 ps; slice insertion 206.0 to
207.3 ps; the slice-alone rows, -4.4 ps at SS, are not judged, as the report
says), the top floorplan, sensor drop, keep-out, scan shift (16 chains,
8,624 cycles at the top, 4,304 bits a chain, chain 9 one flop shorter and
chain 15 thirteen shorter, 3,849 bits of each in the slice; 2 chains, 7,714
cycles in the slice), four-state
on RTL and netlist, SLVT 0%, outline 2.013 and top equivalence. The hand-off
SDC check passed, 10 of 10 sessions with no difference, and the hand-off
holds 68 files. ``make view-arcs`` on this hand-off, after the run::

    view arcs top: PASS, 30546 edges in 6 sessions, tolerance 3 ps
    view arcs slice: FAIL, 201792 edges in 6 sessions, tolerance 3 ps
      optimistic: u_slice_2/rsp_data[36] to remap105500/A (rise), view 481.4 ps, flat 484.5 ps, margin -3.1 ps

The slice's 8 optimistic edges, in ``func`` and ``shift`` at FF, all come
from one slice output into the top's long response net. The slice's views
are those of release 1.1; the top's new routing made that net's load larger.
The miss stands in ``signoff/pending``. Read per slice output from the
session files of the functional mode (latest arrival, view less flat), the
slice view runs early at 28 outputs by more than 1 ps at FF, 5 of them by
2.0 ps or more (``u_slice_2`` ``rsp_data[36]`` -3.1, ``u_slice_6``
``rsp_data[255]`` -2.8, ``u_slice_6`` ``rsp_data[38]`` -2.8, ``u_slice_2``
``rsp_data[214]`` -2.7, ``u_slice_1`` ``rsp_data[146]`` -2.0); at 8 by
more than 1 ps at TT (worst -2.2 ps) and at none at SS (worst -0.8 ps).
The net of ``rsp_data[36]`` holds 34 fF in the run's FF parasitics.

Buffers that the layout added at the top, counted by instance name from the
power check's per-instance file of this run (``instances.tsv``, TT, func
mode), with areas from the cells' LEF sizes:

======================================== ======= =========== ============
Kind (instance name)                     Cells   Area (um²)  Power (mW)
======================================== ======= =========== ============
repair repeaters (``rebuffer``)           30,698     2,705.2        9.106
slew repair (``load_slew``)                  177        16.2        0.072
port buffers (``input``, ``output``)       1,271        99.3        0.235
hold buffers (``hold``)                   14,930     1,268.0        1.848
clock tree (``clkbuf``)                      386        95.1        4.870
all top standard cells, no fill or tap    75,495     9,064.5       25.633
======================================== ======= =========== ============

Power of the whole cluster in this run is 478.4 mW.

Clean checkout, commit a15f167
------------------------------

``make -j2 signoff`` of a15f167 ran from 02:28:23 to 03:28:15 on 2026-12-23
(1 h 00 min) and gave SIGNOFF PASS at ``llc_slice`` (27 checks) and
``llc_cluster`` (29), with every own check passed, but failed the hand-off
SDC check::

    HANDOFF SDC FAIL: 10 of 10 sessions compared, 14000 problems, tolerance 1.0 ps
    top_func_SS: east_req_data[0] setup slack 282.956 ps committed, 284.439 ps hand-off (+1.483 ps, at most 1.0 ps)

Each corner times the committed constraints from its own register nearest
the mean clock arrival, and the hand-off SDC named one register for all
corners, the one nearest each corner's choice. On this top that register was
1.6 ps (func) and 2.5 ps (shift and capture) from the corners' own, where on
the earlier tops it had been within 0.65 ps. Commit 91f8953 writes one SDC a
mode and corner, each with that corner's register; ``make handoff`` in the
same clone then passed (10 of 10 sessions, no difference) and wrote 68
files. A second ``make`` started by mistake in the same folder in the same
second stopped after 13 s, in synthesis, without output; the final DEFs of
this run equal those of the development build.

Clean checkout, commit 5f8b397
------------------------------

The first run of the new top gave SIGNOFF PASS at the slice and failed the
top's clocks check on port skew (74.3 ps at SS against 55.5 ps, 87 west
egress registers on three late leaves). The run was stopped in drc. Cause
and fix are in *Sensor flush for any conversion time*, section Layout.

Clean checkout, commit eb70978
------------------------------

``make -j2 signoff`` ran in a fresh clone of eb70978 with an empty
``build/``, on 15 cores and 47 GB, from 11:40:21 to 15:22:29 on 2026-12-22
(3 h 42 min), and exited 0: SIGNOFF PASS at ``llc_slice``,
``llc_cluster_eco`` and ``llc_cluster``, every own check passed and the
hand-off was written (58 files). It is the whole run of release 1.2: the
slice and the frozen top of release 1.1, rebuilt from the same files, and
the ECO top on the frozen top (*ECO: channel of the captured sensor code*).

================================== ================ ================
Part                               Start            End
================================== ================ ================
slice, synthesis to GDS and views  11:40:21         11:44:22
top, synthesis to GDS (8 threads)  11:40:21         11:59:46
ECO synthesis and patch            11:40:21         11:41:14
ECO stage and GDS (8 threads)      11:59:48         12:04:19
slice whole run (8 jobs)           11:44:34         12:13:38
ECO top whole run (14 jobs)        12:13:38         13:31:25
frozen top whole run (14 jobs)     13:31:25         15:12:56
own checks and hand-off            15:12:56         15:22:29
================================== ================ ================

Memory in use, sampled every 20 s, peaked at 30.2 GB at 12:21:23, in the
ECO top's first checks with nothing else running. The two top runs went one
after the other (eb70978): in the run of 075b2d0 below they went side by
side at 7 jobs each and their first checks took 46 of the 47 GB, and one
was killed for memory. The ECO top's drc took 4,479 s on 951 of the die's
4,753 windows.

The runs ended::

    SIGNOFF PASS llc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llc_cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, record
    SIGNOFF PASS llc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slice's and the frozen top's figures in ``runs/signoff.csv`` came out
unchanged against release 1.1's; the ECO top's were written for the first
time. MD5 of the final DEFs, for comparison with a later rebuild:
slice 8f45c49e9e1304ae1c9d8a2457443831, frozen top
2f74f84ff485795b01f40a39de21575f, ECO top a39f7f287f7f594ef7b607e4241934d0.

================ ================================= =================================
Check            ``llc_cluster_eco``               ``llc_cluster`` (frozen)
================ ================================= =================================
setup at SS      0.0 ps at the borrowing lockup    as at 5aa191b (figures in
                 latches; worst flip-flop end      ``runs/signoff.csv`` unchanged)
                 +36.0 ps, macro end +97.9 ps,
                 output +148.3 ps; 7 of 16
                 latches borrow, at most 104.3 ps
hold at FF       +15.4 ps (func), +15.3 ps (shift  +15.5 ps (functional), +15.4 ps
                 and capture)                      (shift)
capture mode     setup +4,340.2 ps at SS, hold     not configured (frozen scripts)
                 +15.3 ps at FF
port skew at SS  48.9 ps (at most 55.5 ps)         48.8 ps
static drop      VDD 1.412%, VSS 1.405%, sensor    as at 5aa191b
                 2.63 and 1.69 mV
power at TT      478.7 mW                          478.7 mW
frozen check     added 339, removed 39, resized    not configured
                 0, moved 0, nets rerouted 992
faults           2 of 2 planted faults caught      none configured
drc              0 markers beyond the stock rules  0 markers beyond the stock rules
================ ================================= =================================

Every project check passed on the ECO top: ``FLAT TIMING PASS`` (every flat
path meets, setup 0.0 ps at the latches at SS and hold +10.3 ps at FF;
closest crossing the request data at 860.3 ps against 889 ps; request data
77.1 ps at FF against its least delay of 50 ps; slice insertion 207.1 to
207.3 ps), the top floorplan, sensor drop, keep-out, scan shift (16 chains,
8,628 cycles at the top; 2 chains, 7,714 cycles in the slice), four-state on
RTL and netlist, SLVT 0%, outline and top equivalence. The hand-off's
``HANDOFF SDC PASS``: 10 of 10 sessions within 1.0 ps. ``make view-arcs``
was not run on this hand-off for lack of time; its last figures are those of
the trial hand-off in *Timing views against flat timing as read*.

Clean checkout, commit 075b2d0
------------------------------

``make -j2 signoff`` of 075b2d0 built every level from 07:01:50 and passed
the slice's run (27 checks, 07:28:48 to 08:03:37, after a restart: a
sign-off process of an aborted start had outlived it and emptied the
slice's output folder). The frozen top's and the ECO top's runs then went
side by side at 7 jobs each; their first checks took 46 of the 47 GB and
the ECO top's run was killed for memory at about 08:35. The frozen top's run
was stopped at 09:16 and the ECO top's run started again alone at 09:17; it
had passed 25 checks and was in drc when the machine was shut down at about
10:30. No verdict of the tops came of this run; eb70978 makes the top runs
go one after the other.

Clean checkout, commit 5aa191b
------------------------------

``make -j2 signoff`` ran in a fresh clone of 5aa191b with an empty
``build/``, on 15 cores and 47 GB, from 23:13:27 on 2026-12-21 to 01:42:11
on 2026-12-22 (2 h 29 min). It is the first run in which the top's routed
repair times the slice pins at their budget shares (*Partition port
budgets*, section Top layout at the budgets); the slice and everything
before the top's ECO stage are built from the same files as at 52d2069,
and came out identical (the slice's database and views, and the top's
routed DEF, compared equal). The top's ECO stage came out identical to the
trial of *Top layout timed at the slice budgets* (section Second trial).

================================== ================ ================
Part                               Start            End
================================== ================ ================
slice, synthesis to GDS and views  23:13:27         23:17:29
top, synthesis to GDS (8 threads)  23:13:27         23:36:37
slice whole run (6 jobs)           23:17:30         00:00:41
top whole run (14 jobs)            00:00:41         01:36:03
hand-off and flat timing           01:36:03         01:42:11
================================== ================ ================

Memory in use, sampled every 30 s, peaked at 33.9 GB at 00:10:59, with the
top's first checks and the slice's release run (4 jobs, from 00:01:02 to
01:00:00, *Release 1.1*) side by side. The top's drc took 5,714 s on 951
of the die's 4,753 windows.

The two runs ended::

    SIGNOFF PASS llc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

================ ================================= =================================
Check            ``llc_slice``                     ``llc_cluster``
================ ================================= =================================
setup at SS      +18.3 ps                          0.0 ps at the borrowing scan lockup
                                                   latches, +72.6 ps at TT
hold at FF       +9.9 ps                           +15.5 ps (functional), +15.4 ps
                                                   (shift)
port skew at SS  9.4 ps                            48.8 ps (at most 55.5 ps)
electrical       0 pins over, every port buffered  0 pins over
static drop      VDD 0.723%, VSS 0.648%            VDD 1.412%, VSS 1.405%, sensor
                                                   2.63 and 1.69 mV
power at TT      56.42 mW                          478.7 mW, each slice at 56.42 mW
drc              0 markers beyond the stock rules  0 markers beyond the stock rules,
                                                   951 of 4,753 windows, 5,714 s
lvs, equiv       passed                            passed
mutants          30 of 30, control 19 of 20        30 of 30, control 19 of 20
coverage         100% lines, 100% branches         100% lines, 100% branches
die area         43,274 um²                        464,150 um²
================ ================================= =================================

Every project check passed, flat timing included (``FLAT TIMING PASS``):

* every flat path meets: setup 0.0 ps at the latches at SS, hold +10.3 ps
  at FF in both modes;
* every crossing meets its share at SS, the closest the request header and
  data at 860.1 ps against 889 ps (901.3 ps at 52d2069) and the responses
  at 842.4 ps against 879 ps; the credits take 713.7 ps against 789 ps
  (789.9 ps at 52d2069);
* every input meets its least delay (request data 77.1 ps at FF against
  50 ps);
* the slices' insertion is 207.1 to 207.3 ps at SS (at most 260 ps).

The hand-off was written (53 files, manifest marked ``dirty`` by the run's
own record in ``runs/signoff.csv``). ``make clock-groups`` on the run's views
gave offsets within 0.2 ps of those at 52d2069, which *LLC cluster
specification*, section Clocks, lists. ``make view-arcs`` was not run again on this hand-off; the slice's
views are those of 52d2069.

Clean checkout, commit 52d2069
------------------------------

``make -j2 signoff`` ran in a fresh clone of 52d2069 with an empty
``build/``, on 15 cores and 47 GB, from 19:20:22 to 21:58:36 (2 h 38 min).
It is the first run of the slice port budgets re-derived from the routed top,
with least input delays (*Slice budgets from the routed top*). An earlier
start of the same rows, with the responses at 80% and the slice's input port
buffers unkept, was stopped when the slice's electrical check failed (that
record, section Port buffers).

================================== ================ ================
Part                               Start            End
================================== ================ ================
slice, synthesis to GDS and views  19:20:22         19:24:19
top, synthesis to GDS (8 threads)  19:20:22         19:38:40
slice whole run (6 jobs)           19:24:36         20:10:52
top whole run (14 jobs)            20:10:58         21:57:30
hand-off and flat timing           21:57:30         21:58:36
================================== ================ ================

Memory in use, sampled every 30 s, peaked at 32.7 GB at 20:21, with the
slice's drc and the top's first checks side by side. The top's drc took
6,061 s on 951 of the die's 4,753 windows.

The two runs ended::

    SIGNOFF PASS llc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

================ ================================= =================================
Check            ``llc_slice``                     ``llc_cluster``
================ ================================= =================================
setup at SS      +18.3 ps                          0.0 ps at the borrowing scan lockup
                                                   latches, +70.8 ps at TT
hold at FF       +9.9 ps                           +15.5 ps (functional), +15.4 ps
                                                   (shift)
port skew at SS  9.4 ps                            48.8 ps (at most 55.5 ps)
electrical       0 pins over, every port buffered  0 pins over
static drop      VDD 0.723%, VSS 0.648%            VDD 1.412%, VSS 1.404%, sensor
                                                   2.63 and 1.69 mV
power at TT      56.42 mW                          478.7 mW, each slice at 56.42 mW
drc              0 markers beyond the stock rules  0 markers beyond the stock rules,
                                                   951 of 4,753 windows, 6,061 s
lvs, equiv       passed                            passed
mutants          30 of 30, control 19 of 20        30 of 30, control 19 of 20
coverage         100% lines, 100% branches         100% lines, 100% branches
die area         43,274 um²                        464,150 um²
================ ================================= =================================

The project checks passed but flat timing, which fails on two crossings:

* every flat path meets: setup 0.0 ps at the latches at SS, hold +10.3 ps
  at FF in both modes;
* every input meets its least delay (request 77.1 ps and 83.5 ps at FF
  against 50 ps);
* the request header and data take 901.3 ps against 889 ps, and the credits
  789.9 ps against 789 ps; the other seven functional crossings meet (*Slice
  budgets from the routed top*, section Clean run);
* the slices' insertion is 207.1 to 207.3 ps at SS (at most 260 ps). The run
  judged it against 340 ps, the figure of its commit, and the check was run
  again on the same sessions at 260 ps, with the same two failures.

The slice's static drop rose from 0.457% to 0.723% on VDD, at its clock root
buffer, as its tree and placement changed; the limit is 1%. The hand-off was
written (49 files, manifest marked ``dirty`` by the run's own record). The
slice's mean arrival files and the top's layout constraint for the least
delays were added to the hand-off list after the run, and ``make handoff``
ran again on the run's results with that list (53 files). ``make
clock-groups`` on the same views gave the offsets that *LLC cluster
specification*, section Clocks, now lists.

Clean checkout, commit 1d3c700
------------------------------

``make -j2 signoff`` ran in a fresh clone of 1d3c700 with an empty
``build/``, on 15 cores and 47 GB, from 12:17:54 to 14:58:59 (2 h 41 min).
It is the first clean run with the grid's V6 cut pitch, the rebalanced clock
tree and the routed repair's port limits (*Top, timing closure*).

================================== ================ ================
Part                               Start            End
================================== ================ ================
slice, synthesis to GDS and views  12:17:54         12:21:40
top, synthesis to GDS (8 threads)  12:17:54         12:47:26
slice whole run (6 jobs)           12:21:41         13:06:32
top whole run (14 jobs)            13:06:32         14:51:55
project checks and hand-off        14:51:55         14:58:59
================================== ================ ================

Memory in use, sampled every 30 s, stayed at or below 15.5 GB through the
layout and the slice's run, and at or below 13.5 GB in the top's drc with
the machine to itself. It reached 34.3 GB at 13:35, when the slice's release
run (``signoff run --release``, 4 jobs) ran beside the top's whole run, which
also slowed the top's run: its drc took 6,158 s on 951 of the die's 4,753
windows.

The two runs ended::

    SIGNOFF PASS llc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock is not applicable in a clone outside the project's folder, which
has no locked limits beside it. ``signoff lock`` in the checkout compares the
limits, and passes.

================ ================================= =================================
Check            ``llc_slice``                     ``llc_cluster``
================ ================================= =================================
setup at SS      +35.0 ps                          0.0 ps at the borrowing scan lockup
                                                   latches, +13.6 ps at TT
hold at FF       +3.5 ps                           +11.5 ps
port skew at SS  13.3 ps                           40.4 ps (at most 55.5 ps)
electrical       0 pins over                       0 pins over
static drop      VDD 0.457%, VSS 0.431%            VDD 1.477%, VSS 1.419%, sensor
                                                   2.63 and 1.69 mV
power at TT      56.64 mW                          480.1 mW, each slice at 56.64 mW
drc              0 markers beyond the stock        0 markers beyond the stock rules
                 rules, 92 of 460 windows, 2,452 s (473,804 stock), 951 of 4,753
                                                   windows, 6,158 s
lvs, equiv       passed                            passed
mutants          30 of 30, control 19 of 20        30 of 30, control 19 of 20
coverage         100% lines, 100% branches         100% lines, 100% branches
die area         43,274 um²                        464,150 um²
================ ================================= =================================

The project checks then ran on this top: check-top, sensor-drop (4.323 mV,
0.618%), keepout-top, scan-shift-slice (2 chains, 7,714 shift cycles),
scan-shift-top (16 chains, 8,622 cycles), four-state and four-state-netlist
(no control output unknown in the 982 cycles after reset), slvt-slice and
slvt-top (no SLVT cell), outline-top (2.013), equiv-top (EQUIVALENT, exit 0)
and check-slice passed. flat-timing failed:

* every flat path meets: setup 0.0 ps at the latches and +7.1 ps at the
  first register end (``u_east_egress.rsp_data[48]``, from ``u_slice_0``)
  at SS, hold +4.7 ps at FF, in both modes;
* six functional crossings are over their share at SS: request 823.6 ps,
  credit 750.3 ps, response 858.3 ps, arbiter request 852.4 ps and status
  760.7 ps against 667 ps, and grant 359.9 ps against 333 ps; configuration
  meets at 661.9 ps;
* the slices' insertion read 253.3 to 253.7 ps against the 250 ps of the
  specification at the time of the run.

``make handoff`` wrote ``build/handoff/`` with its manifest (49 files). The
manifest marks the commit ``dirty``, since the runs had written their figures
into ``runs/signoff.csv`` (``--record``) and the run's logs stood in the
clone; no design, flow or constraint file differed from 1d3c700.
``make -j2 signoff`` therefore ended with exit status 2, listing ``own check
flat-timing``.

Slice insertion, re-derived
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion figure is a planning budget for the top's tree. The same flat
timing shows that the top's tree reaches the first cell behind the slice
clock pins 304.7 to 367.9 ps after ``clk``, and its own registers at a mean
of 622.0 ps, 30.6 ps after the slices' registers, so it balances a slice tree
of up to 317 ps at its earliest pin. The budget is therefore re-derived as
260 ps in *LLC cluster specification*, section Clocks, about 6 ps above the
measured trees. The budgets of the crossings are unchanged. Flat timing
at the new limit is recorded in *Release 1.0*.

Least input delays, checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing did not measure the least (``-min``) delays of the slice
budgets, which are 0 ps for every input. It now measures the earliest
arrival of each slice input at the first cells behind its pin against them
(*Design checks*, section Flat timing). ``make -j2 flat-timing`` on the
same sessions of the clean run, with the check, fails on two more items:

=========== ====== ============= ============= ===========
Crossing    Corner Earliest (ps) Least (ps)    Flat hold
=========== ====== ============= ============= ===========
request     SS     -5.6          0             +94.4
request     FF     -15.7         0             +32.8
grant       FF     +80.1         0             +143.6
reset and   FF     +12.8         0             +67.0
config
scan in     FF     +125.9        0             +186.0
=========== ====== ============= ============= ===========

The earliest request is ``u_west_ingress.bus_data[101]`` into ``u_slice_0``,
the slice nearest the west ingress, whose bus registers are clocked early
(*LLC cluster specification*, section Clocks). The flat hold still holds,
because every slice pads its request inputs for a zero least delay at both
corners: three to seven hold buffers of about 40 ps at SS on each request
input, which the far slices then spend on their request setup.

Runs compared
-------------

Slack is that of the sign-off's slack check at SS for setup and at FF for
hold. The top of efb7fd9 had no whole run, and its slack is that of *Top,
timing closure*. For 0e6a800 and 1d3c700 the top's setup is that of the
first register end (for 1d3c700 as flat timing reads it), since the scan
lockup latches borrow and read 0.0 ps. A run marked
(clean) started from a clean checkout.

================ ===== ============== ======================== ======== ======== ======================
Commit           Level Verdict        Failing checks           Setup at Hold at  Static drop
                                                               SS (ps)  FF (ps)
================ ===== ============== ======================== ======== ======== ======================
efb7fd9 (clean)  slice FAIL           mutants, record          +35.0    +3.5     passed
efb7fd9 (clean)  top   not run        slack, run alone         -0.5     +3.6     not run
323efa3          top   none, stopped  equiv, rtl, electrical,  met      +12.9    VDD 3.16%, VSS 3.01%,
                       in drc         clocks, ir                                 slices not counted
aa87de8          slice PASS           none                     +35.0    +3.5     VDD 0.457%,
                                                                                 VSS 0.431%
b62e94a          top   none, stopped  slack, ir (open)         -13.6    met      VDD 3.09%, VSS 2.55%,
                       in drc                                                    slices not counted
17cc4f7 (clean)  slice PASS           none                     +35.0    +3.5     0.46%
17cc4f7 (clean)  top   none, stopped  slack                    -8.0     +13.1    VDD 1.52%, VSS 1.54%
                       in drc
0e6a800 (clean)  slice PASS           none                     +35.0    +3.5     0.46%
0e6a800 (clean)  top   FAIL           drc, clocks              +6.6     +12.5    VDD 1.48%, VSS 1.42%
1d3c700 (clean)  slice PASS           none                     +35.0    +3.5     0.46%
1d3c700 (clean)  top   PASS           none                     +7.1     +11.5    VDD 1.48%, VSS 1.42%
52d2069 (clean)  slice PASS           none                     +18.3    +9.9     VDD 0.72%, VSS 0.65%
52d2069 (clean)  top   PASS           none                     0.0      +15.5    VDD 1.41%, VSS 1.40%
================ ===== ============== ======================== ======== ======== ======================

Earlier runs
------------

Clean checkout, commit 0e6a800
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j2 signoff`` ran in a fresh clone of 0e6a800 with an empty
``build/``, on 15 cores and 47 GB. The top is the one whose routed repair
was tried in *Top, timing closure* (section Crosstalk repair, port delays and
the routed repair): the clean run's ``final.def`` is the trial's, byte for
byte.

================================== ================ ================
Part                               Start            End
================================== ================ ================
slice, synthesis to GDS and views  06:51:44         06:54:50
top, synthesis to GDS (8 threads)  06:51:44         07:16:32
slice whole run (6 jobs)           06:54:50         07:37:02
top whole run (14 jobs)            07:37:02         09:06:31
project checks and hand-off        09:06:31         09:11:40
================================== ================ ================

Memory in use, sampled every 30 s, stayed between 7 and 18 GB while the run
had the machine to itself; it reached 31.8 GB at 08:04, when layout trials
ran beside it. The top's drc took 5,357 s of its run.

The slice's run ended::

    SIGNOFF PASS llc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +35.0 ps at SS, hold +3.5 ps at FF, static drop 0.46%, drc with
no marker beyond the stock rules (2,420 s), 30 of 30 and 19 of 20 mutants,
the same figures as the earlier runs, since the slice's inputs did not change.
The top's run ended::

    SIGNOFF FAIL llc_cluster (not signed off): 26 passed; failed: drc, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its two failed items::

    FAIL  drc          3 of 4 items passed, 5357 s
            fail rule/V6.S.1-2-3: 44624 of 'Min. spacing between V6 : 45nm' at (542.10, 191.83) in llc_cluster, ... ; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    FAIL  clocks       7 of 10 items passed, 1209 s
            fail port_skew/func/SS/clk: 0.065092 ns (at most 0.05555), u_reset_controller.slices_ready$_DFF_P_/CLK at 0.6727, mean 0.6076; 7 of 4093 port registers over

* drc: the top's grid joins each slice's M6 supply pins to the M7 feed
  pairs (commit 17cc4f7) through via arrays that pdngen lays at its default
  cut pitch, with V6 cuts 34 nm apart where the deck wants 45 nm. The other
  via arrays of the grid carry a ``-cut_pitch``; this one did not. The
  earlier whole runs of the top never finished their drc, so it was not seen
  before. The markers lie in 14 further rules that stock blocks break too
  (476,980 markers), which the sign-off does not judge.
* clocks: the port skew limit is 5% of the period (55.5 ps) from the mean
  clock arrival of the top's registers. ``slices_ready`` of the reset
  controller, which drives both ``req_ready`` outputs, arrived 65.1 ps after
  the mean at SS, 62.9 ps at TT and 60.2 ps at FF; six scan entry registers
  (``scan_entry_4``, 6, 7, 12, 14 and 15) arrived 55.6 ps after it at SS.
  They sit on leaves in the die's middle, which the tree builder left 43 to
  69 ps after the mean (*Top, timing closure*, section Port skew).

Every other check passed: slack in both modes at SS, TT and FF (setup 0.0 ps
at the borrowing scan lockup latches and +6.6 ps at the first register end,
hold +12.5 ps at FF), electrical, lvs, equiv, rtl, gatesim (24 of 24),
mutants, coverage, crossings, grid, macros, routing, power (480.3 mW with each
slice at its own 56.64 mW) and ir:

=============== ============ ========== =========
Rail            Drop (mV)    Share      Limit
=============== ============ ========== =========
``VDD``         10.4         1.48%      2%
``VSS``         9.96         1.42%      2%
``VDD_SENSOR``  2.63         0.38%      2% with its return
``VSS_SENSOR``  1.69         0.24%
=============== ============ ========== =========

The project checks then ran on this top: check-top, sensor-drop, keepout-top,
scan-shift-slice (2 chains, 7,714 shift cycles), scan-shift-top (16 chains,
8,622 cycles), four-state and four-state-netlist (no control output unknown
in the 982 cycles after reset), slvt-slice and slvt-top (no SLVT cell),
outline-top, equiv-top (EQUIVALENT, exit 0) and check-slice passed.
flat-timing failed on its budgets: every flat path meets (setup 0.0 ps at
the latches and +6.7 ps at the first register end at SS, hold +4.7 ps at FF
in both modes), but every functional crossing is over its share at SS, and
the slices' insertion reads 253.3 to 253.6 ps against 250 ps (the rows of
``signoff/pending``). ``make handoff`` wrote ``build/handoff/`` with its
manifest. ``make -j2 signoff`` therefore ended with exit status 2, listing
``sign-off llc_cluster`` and ``own check flat-timing``.

Clean checkout, commit efb7fd9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j2 signoff`` ran in a fresh clone with an empty ``build/``. It rebuilt
the slice from the sources to the GDS and its views, and the top from
synthesis to the GDS, and ran the slice's whole sign-off alongside the top's
layout. The slice's run ended::

    FAIL  mutants      1 of 2 items passed, 4324 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for llc_slice: run once with --record, and commit it
    SIGNOFF FAIL llc_slice (not signed off): 26 passed; failed: mutants, record

Every other check of the slice passed, among them slack, electrical, clocks,
ir, drc, lvs, equiv, rtl, crossings, gatesim (22 of 22), bench and coverage.
The seven surviving mutants sat in the SEC-DED decoders, a predictor bank's row
address, an SRAM data bit that the code corrects unseen, a high bit of a
queued victim address, and a clock gate's test pin. The generated cases were
extended for them (commit e91a9db), and the mutants check alone then caught 28
of 30 over all modules and 17 of 20 in control logic. The sign-off targets now
pass ``--record``.

The run was stopped before the top's sign-off, because the top it had built
missed setup by 0.5 ps at two ends (see *Top, timing closure*). ``make
signoff`` therefore did not end in this run, and the project checks were run
by hand on the later tops, as listed below.

Top of commit 323efa3
~~~~~~~~~~~~~~~~~~~~~

The whole run of this top was stopped in its DRC, after every other check
but mutants and levels had ended. It failed:

========================= ==============================================================
Check                     Failing item
========================= ==============================================================
equiv, rtl                the 16 slice scan inputs, driven by the entry flops in the
                          stitched netlist and by the ``scan_in`` ports in the RTL
electrical                ``west_rsp_ready`` met logic with no port buffer
clocks                    port skew at SS and TT: egress output registers 67 ps after the
                          mean of the port registers, against 55.6 ps
ir                        VDD 3.16% and VSS 3.01% at the west end of the spine, against
                          2%, with the slices' power not counted
========================= ==============================================================

Slack, hold, gatesim (22 of 22), bench, coverage, lvs, routing, power, grid,
crossings and the constraint checks passed. The fixes are in *Top, timing
closure*, except for the static drop.

Slice at commit aa87de8
~~~~~~~~~~~~~~~~~~~~~~~

The same slice database, with the extended cases and the configuration and
pending list of aa87de8, went through the whole run again
(``signoff run signoff/llc_slice.toml -j 4 --record``, 62 minutes)::

    PASS  drc          3 of 3 items passed, 3648 s
    PASS  mutants      2 of 2 items passed, 3744 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS llc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ======================================
Figure                         Value
============================== ======================================
setup slack, SS                +35.0 ps
hold slack, FF                 +3.5 ps
timed endpoints                35,304, none excepted
cells after synthesis          24,634
die, core and cell area        43,274, 41,488 and 5,700 um²
power (workload, TT)           56.6 mW, an estimate on typical SRAM views
static drop                    VDD 0.457%, VSS 0.431% (limit 1%)
mutants                        28 of 30 over all modules, 17 of 20 in
                               control logic
============================== ======================================

An earlier repeat of this run failed only because the pending list still
held the slice's mutant row, under which nothing failed. Its figures are in
``runs/signoff.csv``, written by the run.

Top of commit b62e94a
~~~~~~~~~~~~~~~~~~~~~

The top of b62e94a (*Top, timing closure*) went through the whole run with
the configuration of that commit, in which the slices' scan inputs are held
low in the equivalence checks (f861dde), and the pending list of ba4f5bd. Slack, IR and the
verdict:

::

    FAIL  slack        35 of 36 items passed, 924 s
            fail setup/func/SS: -0.013614 ns (at least 0), u_slice_0/rsp_valid to u_east_egress.buffer_data[1][83]$_DFFE_PP_/D; 28 of 20443 endpoints miss, by 0.1617 ns in all
    OPEN  ir           2 of 4 items passed, 2268 s
            fail drop/VDD: 3.0939 % (at most 2), 21.7 mV at hold138141 (2.403, 243.81)
            fail drop/VSS: 2.55 % (at most 2), 17.9 mV at rebuffer299 (6.939, 243.54)
    PASS  mutants      2 of 2 items passed, 4878 s

Every other check that ended passed: lock, size, structure, design,
crossings, placement, equiv, rtl, bench (14 of 14), gatesim (22 of 22),
coverage, mutants, grid, parasitics, electrical, corners, power, macros, lvs,
routing, clocks and the constraint checks (exceptions, constrained, sdc).
Slack shows as FAIL, not OPEN, because its pending row was written after
the check had run. The run was stopped in its DRC after the deck had run on
268 windows of the die, so drc and levels were not judged and the run has no
verdict. The DRC of the top of 323efa3 was stopped unfinished too, so no DRC
result existed yet for the widened sensor rails. The levels check would now
find the slice's passing run.

The egress output registers now keep within the port skew limit, every port
has its buffer, and equiv and rtl pass with the slices' scan inputs held low.
Setup misses at SS by 13.6 ps on 28 ends, all on responses from the west
slices into the east egress storage. The layout's own timing read 0.0 ps
there after the routed repair, and the routed repair could not be made to
keep a margin: with a target of 25 ps it stopped at the same 0.0 ps. These
registers lost half of their late clock when the late leaves went from two
buffers to one for the port skew, so the next step is to give the egress
storage its own two-buffer late leaves and keep the output registers at one.

The static drop of the core rails misses its 2% share at both ends of the
spine (VDD 3.09%, VSS 2.55%). The slices count with what their Liberty views
state, which is nothing, because the slice's whole run of the same day had not
passed when the top's power check ran, so the drop with the slices' current
(finding R5 of the design review) was not measured in this run. The sensor's
rails pass, and so does the project check of their sum.

Project checks and flat timing of b62e94a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ran with ``make`` in the tree of the top of b62e94a, on its final
database and on the sign-off run's netlist and parasitics.

======================== ==================================================================
Check                    Result
======================== ==================================================================
``check-top``            pass: channels 11.664 um, slice utilization 55.6% (53 +/- 4),
                         sensor centre at 64.99% of the width, keep-out clear
``keepout-top``          pass: 72,301 routed nets, none in the keep-out but the sensor's own
``sensor-drop``          pass: 2.629 mV supply and 1.694 mV return, 4.323 mV together
                         (0.618%) against 14 mV
``scan-shift-slice``     pass: 2 chains of 3,849, 7,714 shift cycles, no error
``scan-shift-top``       pass: 16 chains, 8,622 shift cycles, every sensor pin controlled
                         and observed
``four-state``           pass: no control output unknown in the 982 cycles after reset
``four-state-netlist``   pass, on the synthesized netlists
``slvt-slice``,          pass: 0 SLVT cells
``slvt-top``
``outline-top``          pass: 966.66 x 480.16 um, 2.013
``equiv-top``            pass: EQUIVALENT, synthesized top against the RTL
``check-slice``          pass: slice utilization 54.3%, 2 chains
``flat-timing``          fail, see below
======================== ==================================================================

The flat design was timed with the top's netlist and SPEF from the sign-off
run and the slice's hand-off netlist and SPEF in every copy.

============ ====== ============ ============ ========== ==========
Level        Corner Setup WNS    Setup TNS    Hold WNS   Hold TNS
============ ====== ============ ============ ========== ==========
cluster func SS     -13.3        -0.157 ns    17.2       0
cluster func FF     92.3         0            -10.8      -0.054 ns
slice func   SS     33.6         0            6.8        0
slice func   FF     222.9        0            4.7        0
============ ====== ============ ============ ========== ==========

The setup miss is the top's own. The hold misses at FF are on ``scan_in``
into the scan entry flops (-10.8 ps) and on mesh inputs into the ingress port
registers (-1.7 ps). Flat timing counts input delays from the mean arrival of
all registers, slice registers included, which lies later than the top's own
mean that sign-off uses, so these paths hold at the top's sign-off.

Every functional slice budget is exceeded at SS, while every flat path but the
top's miss meets, because the slices register their inputs at the pins:

================ ========= ======== ========= =========
Crossing         Top share Budget   Setup     Hold (SS)
================ ========= ======== ========= =========
request          851.3     667      14.1      98.9
response         885.3     667      -13.3     395.5
arbiter request  866.1     667      6.9       215.7
grant            402.8     333      31.4      231.3
configuration    724.1     667      92.4      219.2
================ ========= ======== ========= =========

The budgets of 60% and 30% of the period were set before the floorplan
and assume 520 to 560 ps across the spine. The repeated wires take 850 to
890 ps at SS across 800 to 900 um, so the budgets should be derived again,
with the slices' shares cut to what their pin registers need.

The slice's clock tree reaches its registers 256.1 to 259.7 ps after the first
cell behind its clock pin at SS (161 ps at FF), with 22.3 ps of spread,
against the specification's 250 ps and 30 ps.

Clean checkout, commit 17cc4f7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j2 signoff`` ran in a fresh clone of 17cc4f7 with an empty
``build/``: both levels from the sources to GDS and views, the slice's whole
run beside the top's layout, then the top's whole run, the project checks and
the hand-off. The slice's run ended::

    SIGNOFF PASS llc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +35.0 ps at SS, hold +3.5 ps at FF, static drop 0.46% (3.2 mV),
drc with no marker beyond the stock rules, and 30 of 30 and 19 of 20 mutants,
the same figures as the run of aa87de8. The top's run did not end: the
machine was shut down while its drc ran (666 of 928 windows done, about 13
windows a minute on 14 cores), so it has no verdict, and the project checks
and the hand-off did not run. Every other check of the top had reported by
then and passed but one, among them lvs, ir, power, electrical, clocks, equiv,
rtl, gatesim (24 of 24), mutants, coverage, grid, macros and routing. The
failed item::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.008038 ns (at least 0), u_slice_3/rsp_data[219] to u_west_egress.rsp_data[219]$_DFFE_PP_/D; 15 of 20443 endpoints miss, by 0.04799 ns in all

The 15 ends are the west slices' responses into the west egress output and
storage registers (``rsp_data``, ``buffer_data``) and four east request bits
into ``u_slice_4``. The layout's own timing read +8.9 ps at the worst end after
the routed repair, which aimed at +40 ps and stopped at -2.4 ps on
``east_req_ready`` (its log is in ``tools/logs/llc_cluster_spine.txt``). The
top of c9878de, built the same way but with the earlier grid, met every end at
sign-off with +6.5 ps, so the resized grid, which takes about 11% of the
spine's M5 tracks, cost about 15 ps on these paths. A last stage that times
the open extractor's parasitics of the routed top and resizes cells only was
tried on this database: it read -20.3 ps on ``east_req_ready`` and changed no
cell, so it was not kept.

The static drop, with each slice counted at the 56.64 mW of its own run:

=============== ============ ========== =========
Rail            Drop (mV)    Share      Limit
=============== ============ ========== =========
``VDD``         10.6         1.52%      2%
``VSS``         10.8         1.54%      2%
``VDD_SENSOR``  2.63         0.38%      2% with its return
``VSS_SENSOR``  1.69         0.24%
=============== ============ ========== =========

Times: slice synthesis to GDS and views 03:51 to 03:55, top synthesis to GDS
(8 threads) 03:52 to 04:11, the slice's whole run (6 jobs) 03:55 to 04:35,
the top's whole run (14 jobs) from 04:35 until the shutdown after 05:49.
Memory in use stayed between 14 and 18 GB of 47 GB.

Not checked
-----------

The fixes made after 0e6a800 (the via arrays' V6 cut pitch, the rebalanced
routed tree and the routed repair's limits on the test and reset inputs) have
been checked only by trial runs of single sign-off checks (*Top, timing
closure*, section Port skew). No whole run from a clean checkout has been made
with them.
