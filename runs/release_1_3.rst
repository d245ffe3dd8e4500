Release 1.3
===========

Release 1.3 is commit f4cf940, tagged ``v1.3``. Both levels pass the
sign-off command on it, in the whole run and again with ``--release``, and
every project check of ``make signoff`` passes. Against release 1.1
(5aa191b) the top is laid out anew from RTL that holds SENSOR_STATUS
[15:12], which release 1.2 added by a functional ECO, and the sensor flush
fix (*Sensor flush for any conversion time*); the clock tree stage takes the
late buffer off a late leaf (port skew 45.5 ps at SS), and the hand-off has
one SDC file a mode and corner. The slice is unchanged: its final DEF is
that of releases 1.1 and 1.2. Release 1.2 itself was not tagged
(*Release 1.2*).

The whole run was made at b3af80a. The commits from b3af80a to f4cf940
change documents, run records, ``signoff/pending``, the figures that the
whole run wrote to ``runs/signoff.csv`` and the layout picture; no design,
flow or constraint file. The commits after f4cf940 change documents, run
records and a comment in ``checks/checks.mk``, and d3a464c moves the layout
scripts' common steps into shared procedures, which gave the same layouts
in a whole run of its own (*Whole sign-off*, section Clean checkout, commit
d3a464c).

Runs
----

The whole run was made in a fresh clone of b3af80a with an empty
``build/``; that clone was then brought forward to f4cf940, and the release
runs read the databases, views and sign-off inputs that the whole run had
built. All on 15 cores and 47 GB, on 2026-12-23 (times in UTC).

================================================ ======== ======== ===========================
Run                                              Start    End      Verdict
================================================ ======== ======== ===========================
``make -j2 signoff`` with the hand-off, b3af80a  03:39:54 04:48:22 exit 0, every check passed
``signoff run --release``, slice (6 jobs)        05:50:53 06:12:52 SIGNOFF PASS, 28 passed
``signoff run --release``, top (8 jobs)          06:02:23 07:04:33 SIGNOFF PASS, 30 passed
``.ci/run``, empty environment, f4cf940          05:47:39 05:57:56 CI PASS in 617 s
================================================ ======== ======== ===========================

The two release runs went side by side, each with its own ``--out``
(``build/signoff/release/``); the slice's started in CI's last seven
minutes, the top's once CI had ended. The largest
single process of the slice's release run held 5.8 GB, and of the top's
16.0 GB (``/usr/bin/time -v``).

Sign-off
--------

The release runs ended::

    SIGNOFF PASS llc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llc_cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Against the whole runs they add the record check, which held each run's
figures to ``runs/signoff.csv`` (17 and 18 items), and at the top the three
planted faults of the sensor interface, each caught by the sensor flush
test (``sensor_flush_no_reissue``, ``sensor_channel_at_start``,
``sensor_channel_on_flush``). The lock is not applicable in a clone outside
the project's folder; ``signoff lock`` in the project's checkout reads
``LOCK PASS``. Every figure of both release runs equals that of its whole
run but the simulator's run time (slice 2.03 s against 1.45 s, top 2.25 s
against 2.75 s). The top's drc took 3,629 s at 8 jobs on 951 of the die's
4,753 windows, with 0 violations beyond the 476,091 stock markers. The
top's checks, with the seconds from the run's start::

    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  bench        15 of 15 items passed, 100 s
    PASS  crossings    5 of 5 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  placement    4 of 4 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  rtl          6 of 6 items passed, 428 s
    PASS  grid         11 of 11 items passed, 434 s
    PASS  parasitics   3 of 3 items passed, 457 s
    PASS  electrical   17 of 17 items passed, 458 s
    PASS  slack        48 of 48 items passed, 465 s
    PASS  corners      14 of 14 items passed, 467 s
    PASS  gatesim      24 of 24 items passed, 595 s
    PASS  power        3 of 3 items passed, 606 s
    PASS  macros       11 of 11 items passed, 620 s
    PASS  exceptions   3 of 3 items passed, 849 s
    PASS  clocks       13 of 13 items passed, 849 s
    PASS  constrained  26 of 26 items passed, 851 s
    PASS  sdc          29 of 29 items passed, 856 s
    PASS  lvs          7 of 7 items passed, 988 s
    PASS  ir           4 of 4 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1269 s
    PASS  routing      6 of 6 items passed, 1427 s
    PASS  drc          3 of 3 items passed, 3629 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 95 s
    PASS  record       18 of 18 items passed, 0 s

State at release
----------------

======================================= ========== ======================================
Item                                    State      Figure (whole run of b3af80a)
======================================= ========== ======================================
sign-off, ``llc_slice``                 PASS       whole run and release run
sign-off, ``llc_cluster``               PASS       whole run and release run
top setup at SS                         met        0.0 ps at the borrowing lockup
                                                   latches (6 of 16, up to 134.7 ps);
                                                   +37.7 ps at the worst flip-flop end
top hold at FF                          met        +14.4 ps
capture mode                            met        setup +4,309.8 ps, hold +14.4 ps
port skew at SS                         met        45.5 ps against 55.5 ps
flat timing, every path and budget      met        closest crossing 859.9 ps against
                                                   889 ps
static IR, top                          met        VDD 1.583%, VSS 1.347%
other project checks                    passed     scan shift, four-state, hand-off SDC
                                                   (10 of 10) and the rest
hand-off                                built      68 files with the manifest
``make view-arcs`` (not in sign-off)    fails      slice: 8 of 201,792 edges 3.1 ps
                                                   early at FF against 3 ps; top passes
open items (``signoff/pending``)        two rows   ``capture_mode_limits``,
                                                   ``view_arcs_slice``
======================================= ========== ======================================

The two rows of ``signoff/pending`` are the project's own, not keys of the
sign-off command, which lists nothing open. The capture mode's clock period
and port budgets stand at the shift mode's values until the specification
gives them, and the slice's hand-off views run early on the top's longest
response nets (*Whole sign-off*, section Clean checkout, commit b3af80a).
