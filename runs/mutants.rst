Mutant checks
=============

The mutant checks of both levels were run on the RTL of 8fc27c0 with the bench
before and after the tests below, with the same draw (no ``--seed``):

.. code-block:: sh

   signoff run signoff/llc_slice.toml --only lock,design,bench,mutants -j 4
   signoff run signoff/llc_cluster.toml --only lock,design,bench,coverage,mutants -j 4

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Goal
     - Before
     - After
   * - slice
     - all modules
     - 26 of 30
     - 28 of 30
     - 30 of 30
   * - slice
     - control
     - 14 of 20
     - 17 of 20
     - 19 of 20
   * - cluster
     - all modules
     - 26 of 30
     - 29 of 30
     - 30 of 30
   * - cluster
     - control
     - 14 of 20
     - 19 of 20
     - 19 of 20

Coverage of lines and branches stayed at 100%.

Tests added
-----------

The errors run now arms three data bits whose SEC-DED columns add up to one
check bit, in every word of every slice and for each of the eight check bits.
The decoder takes such a word for a check-bit error, so the read is DATA and
counted as corrected, where a decoder that misses check-bit errors answers
DATA_POISONED. The reference model now decodes data words by their syndrome,
as the RTL does, and every earlier case file came out unchanged.

The test-mode run (``+test=testmode``) holds ``test_mode`` high from power-up.
Every clock gate is then open and the sensor side runs on ``clk``. For each
entry of both request queues of every slice, a FILL is followed, one idle
cycle after its second beat, by a register write on the same port. The open
gates load that write's beat into every queue register, so the line reads
back as the write's value in both halves. A queue register whose gate stays
shut in test mode keeps the fill's own beat and fails the compare. Two sensor
conversions must end within 12 cycles of busy. On the divided clock, or on a
sample clock with a stuck mux select, they take 15 to 16.

The throughput run has a phase in which four counter words of one bank take
every training, up and down, so most updates write the bank. The four words
fit the predictor's buffer, so no training reads the bank and issue must not
hold. The counter-pair phases now fail on any issue-hold cycle as well as on
a rate under 500.

Each new check was seen to fail on the mutant it was written for:

::

    ERROR cycle 13696: id 179a record 12227 west READ address d025680 signature 0 beat 0: status DATA_POISONED, expected DATA
    ERROR cycle 452: id e record 29 east READ address d88ea00 signature 0 beat 1 word 0: data 8ff34785, expected 7e570011
    ERROR cycle 1698: test mode: conversion took 16 cycles from busy to done, at most 12 on clk
    INFO four counter words in one bank: 384 lookups per 1000 cycles, 232 issue-hold cycles
    ERROR cycle 5450: four counter words that fit the predictor buffer must not slow the slice
    INFO counter pair in one bank: 500 lookups per 1000 cycles, 2 issue-hold cycles
    ERROR cycle 31132: a counter pair that stays in the predictor buffer must not slow the slice

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 17 45

   * - Mutant
     - Where
     - Result
     - Reason
   * - slice 1
     - ``secded_decoder``, check-bit error term stuck at 0 in data word 4
     - caught, ``+test=errors``
     - no earlier injection gave a syndrome of one check bit
   * - slice 10
     - ``clock_gate``, test enable of the east queue's entry 1 high half
       stuck at 0
     - caught, ``+test=testmode``
     - ``test_mode`` was tied low in every run
   * - slice 91
     - ``reuse_predictor``, reset of buffer entry 2 inverted, so the entry
       is valid for one cycle only
     - caught, ``+test=throughput``
     - two words a bank fit the three entries that were left
   * - slice 105
     - ``reuse_predictor``, replace pointer held
     - caught, ``+test=throughput``
     - as for 91, and the two hold cycles it caused were not judged
   * - slice 101
     - ``reuse_predictor``, queue entry 2 does not take entry 3 on a
       dequeue
     - survives
     - no port can see it. The queue never holds four trainings. A training
       is enqueued three cycles after its lookup issues, in the odd slot
       where the queue dequeues. A dequeue is blocked only by the bank
       write of the dequeue just before it, so the queue grows by at most
       one every two slots, and issue holds once three wait. The one lookup
       still in flight then meets a dequeue. Entry 3 is never read, and the
       heaviest phases reach three.
   * - cluster 17
     - ``clock_mux`` in the clock divider, select stuck at 0 at the
       inverter
     - caught, ``+test=testmode``
     - ``test_mode`` was tied low in every run
   * - cluster 99
     - ``reuse_predictor`` of slice 3, buffer entry 0 may be set while the
       slice is in reset
     - survives
     - no port can see it. The update stage is cleared by the first edge of
       reset, so the entry can be set only on that edge, and it is cleared
       again on the next. The slice reset lasts at least 16 cycles, from the
       reset controller's stretch, so the entry is invalid when reset ends.

Faults outside the draw
-----------------------

A one-line fault outside the draw passed every test on c799348: in
``config_decoder``, the main reset's clear of INJECT_CONTROL's slice field
made an empty statement. The registers run writes the injection registers and
clears them again by writes, and no case read them after a main reset, so a
field that the reset leaves alone could not show at a port. The same held for
the data, index and both mask fields.

The reset run (``+test=reset``) now writes CONTROL (distant insertion), both
mask registers and INJECT_CONTROL (data target, index 7, slice 2, 3, 4 or 7,
arm bit 0, so no slice is armed) before each of its four main resets, reads
INJECT_CONTROL back, and reads all four registers after the reset, where each
must read 0. The case generator wrote the new reset case; the other case
files came out unchanged.

Each fault below was made in a copy of the RTL of ae3acdb, and the twelve
bench runs of the cluster configuration were run in the simulator with the
case files of c799348 and of ae3acdb:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Reset assignment emptied
     - Old cases
     - New cases
   * - INJECT_CONTROL slice field (the fault above)
     - every run passes
     - reset run fails at all four resets
   * - INJECT_CONTROL data field
     - every run passes
     - reset run fails at all four resets
   * - INJECT_CONTROL index field
     - every run passes
     - reset run fails at all four resets
   * - INJECT_MASK_LOW
     - every run passes
     - reset run fails at all four resets
   * - INJECT_MASK_HIGH
     - every run passes
     - reset run fails at all four resets
   * - CONTROL insertion bit
     - 4 runs fail
     - 5 runs fail

The slice field's fault is planted in the cluster's sign-off configuration.
The sign-off function run of ae3acdb (``--only
lock,design,bench,coverage,mutants,faults -j 8``) passed every check it ran:
4 of 4 planted faults caught, this one by the reset run at the first read after
the 1-cycle reset,

::

    ERROR cycle 790: id 7e record 254 west CONFIG_READ address 14 signature 0 beat 0 word 0: data 00000200, expected 00000000

with coverage at 100% and the draw at 30 of 30 and 19 of 20, survivor 99 as
above.
