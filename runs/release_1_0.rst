Release 1.0
===========

Release 1.0 is commit 1d3c700, tagged ``v1.0``. Both levels pass the
sign-off command on it, in the whole run and again with ``--release``. The
design is not signed off as a whole: the project's flat timing check fails on
six crossing budgets of the slice (``signoff/pending``), while every flat path
meets. The commits after the tag change documents, run records, the figures
that the whole run recorded in ``runs/signoff.csv``, the slice insertion limit
of the flat timing check (250 to 260 ps, *LLC cluster specification*, section
Clocks) and a clock report (``make clock-groups``); no design, flow or
constraint file.

Runs
----

All runs were made in one fresh clone of 1d3c700 with an empty ``build/``, on
15 cores and 47 GB, on 2026-12-21 (times in UTC).

============================================ ======== ======== ===========================
Run                                          Start    End      Verdict
============================================ ======== ======== ===========================
``make -j2 signoff`` with the hand-off       12:17:54 14:58:59 exit 2: flat timing failed
``signoff run --release``, slice (4 jobs)    13:07:47 14:20:28 SIGNOFF PASS, 28 passed
``signoff run --release``, top (12 jobs)     14:53:15 16:36:22 SIGNOFF PASS, 29 passed
``make flat-timing`` at 9a8e328 (260 ps)     16:47             FLAT TIMING FAIL, 6 failures
============================================ ======== ======== ===========================

The whole run is recorded in *Whole sign-off*, section Clean checkout, commit
1d3c700. The slice's release run started once the slice's whole run had
ended, beside the top's whole run, and the top's release run once the top's
whole run had ended, beside the project checks and the hand-off. Each release
run read the databases and views that the whole run had built.

Sign-off
--------

The release runs ended::

    SIGNOFF PASS llc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Against the whole runs they add the record check, which held each run's
figures to ``runs/signoff.csv`` as the whole run had written it, and passed at
both levels (17 and 18 items). No fault is configured, so none ran. The lock
is not applicable in a clone outside the project's folder, which has no
locked limits beside it; ``signoff lock`` in the project's checkout reads
``LOCK PASS``. Every figure of both release runs equals that of the whole run
at the same level, but the simulator's run time. The top's checks::

    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  bench        15 of 15 items passed, 95 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  crossings    3 of 3 items passed, 158 s
    PASS  placement    4 of 4 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  rtl          6 of 6 items passed, 332 s
    PASS  parasitics   3 of 3 items passed, 427 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  gatesim      24 of 24 items passed, 435 s
    PASS  slack        36 of 36 items passed, 437 s
    PASS  corners      11 of 11 items passed, 441 s
    PASS  grid         11 of 11 items passed, 820 s
    PASS  power        3 of 3 items passed, 879 s
    PASS  macros       11 of 11 items passed, 935 s
    PASS  mutants      2 of 2 items passed, 1151 s
    PASS  exceptions   3 of 3 items passed, 1340 s
    PASS  constrained  19 of 19 items passed, 1345 s
    PASS  clocks       10 of 10 items passed, 1347 s
    PASS  sdc          20 of 20 items passed, 1360 s
    PASS  ir           4 of 4 items passed, 1951 s
    PASS  lvs          7 of 7 items passed, 1982 s
    PASS  routing      6 of 6 items passed, 2316 s
    PASS  drc          3 of 3 items passed, 6175 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

Flat timing at the re-derived insertion limit
---------------------------------------------

After the tag the slice insertion budget was re-derived at 260 ps from the
routed levels (*Whole sign-off*, section Slice insertion, re-derived). The
clone was brought to 9a8e328 and ``make flat-timing`` ran again. Its timing
sessions were up to date, so only the summary ran, on the same timing of
1d3c700. The eight insertion failures are gone (253.3 to 253.7 ps against
260 ps) and six remain::

    6 failures:
      crossing request func SS: top share 823.6 ps over 667 ps
      crossing credit func SS: top share 750.3 ps over 667 ps
      crossing response func SS: top share 858.3 ps over 667 ps
      crossing arbiter_request func SS: top share 852.4 ps over 667 ps
      crossing grant func SS: top share 359.9 ps over 333 ps
      crossing status func SS: top share 760.7 ps over 667 ps
    FLAT TIMING FAIL

``make clock-groups`` ran in the same clone on the hand-off views' extraction
and gave the offsets of the early and late groups that the specification's
Clocks section states.

CI
--

``.ci/run``, which calls ``make ci``, passed in a fresh clone of c6d9c26 with
an empty environment (``HOME`` empty) in 732 s, beside the top's release run.

State at release
----------------

======================================= ========== ======================================
Item                                    State      Figure
======================================= ========== ======================================
sign-off, ``llc_slice``                 PASS       whole run and release run
sign-off, ``llc_cluster``               PASS       whole run and release run
flat timing, every path                 met        setup 0.0 ps at the scan lockup
                                                   latches and +7.1 ps at the first
                                                   register end at SS, hold +4.7 ps at
                                                   FF, both modes
flat timing, crossing budgets           open       six over their share at SS
                                                   (``signoff/pending``)
slice insertion, at most 260 ps         met        253.3 to 253.7 ps at SS, 22.3 ps
                                                   spread
other project checks                    passed     whole run
hand-off                                built      49 files with the manifest
======================================= ========== ======================================

The design is not signed off as a whole while the crossing budgets stay
open. The slice is signed off against shares of the period that the top's
crossings exceed, so the flat slack holds only while the slice spends less
than the rest of the period.
