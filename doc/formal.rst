Formal models
=============

Two Murphi models check the parts of the slice and the top whose correctness rests on timing rather than on
function: the message protocol between the mesh ports and the slices, and the lookup pipeline of one slice with
its reuse predictor. Both are explicit-state models, checked with Rumur. Each model is written cycle by cycle,
with one rule per clock edge, so a counterexample is a sequence of requests with the edge at which each one
enters.

The models are run by ``make model`` in ``formal/``. The checker is the Debian package ``rumur`` (``make -C
formal install``). Its generated C is compiled with ``gcc -O2 -mcx16`` and run on four threads, and every run
that reports an error, fails to build or exceeds its time limit fails the target. ``make mutants`` runs
altered copies of the models, each of which must be rejected, to show that the checks can fail.

Message model
-------------

``formal/messages.m`` holds two mesh ports, two slices and the configuration decoder. The home agent sends
READ, FILL, WRITE and INVALIDATE on either port and an unknown opcode on the west port, and its receiver on each port accepts only
the beat that it expects next. Any other beat stops the check.

.. list-table:: Message model contents
   :header-rows: 1

   * - part
     - as modelled
   * - ports
     - west and east, at most two requests outstanding on a port and two in all, source IDs 0 and 1 on each port
   * - ingress
     - one request held per port, slice chosen by address (address a goes to slice a mod 2), a credit counter of
       two per slice and port, credits returned by a registered one-cycle pulse from the slice
   * - slice
     - two request queues of two entries, one lookup on every even edge, round robin between the queues, issue
       held while the response queue (two responses) is full
   * - lookup
     - one set of two ways, completed in the cycle it issues; line data is the number of the port that wrote it
   * - decoder
     - answers the unknown opcode, sent on the west port, with ERROR and requests the arbiter like a slice
   * - response path
     - request register with its beat count, grant registered in the top, beats leaving the output register on
       the edges after the grant, the request register low for one cycle after a 3-beat grant, next head shown
       at once after a 1- or 2-beat grant
   * - arbiter
     - one per port, round robin over the two slices and the decoder, the granted requester masked for exactly
       one cycle, no new grant while the previous response still owns the port, grants only with egress credit
       for every beat
   * - egress
     - a three-entry FIFO per port, credits returned as beats leave, west ready chosen freely in every cycle and
       east ready always high

Responses follow the status codes of the slice: DATA (2 beats), MISS and ACK (1 beat), ERROR (1 beat) and a
dirty victim as VICTIM_ADDRESS followed by two VICTIM beats.

The checks are listed below. The first failure of any of them ends the run with a trace.

.. list-table:: Message model checks
   :header-rows: 1

   * - check
     - form
   * - exactly one response, on its own port
     - every outstanding request is found in exactly one place (ingress, request queue, response queue, output
       register or egress as a header beat, or the receiver), and no response arrives without one
   * - order
     - a header beat may not overtake an older request from the same port to the same slice
   * - data and victims
     - status, line data, victim address and victim data arrive as the lookup produced them, beats in order
   * - ownership
     - an address is held in at most one way
   * - single grant
     - no requester sees grants from both ports in one cycle, a grant always matches the request register, and
       no grant arrives while the previous response is still leaving
   * - merge
     - at most one beat per port per cycle
   * - credits
     - request queues and egress FIFOs never overflow, and egress credits plus beats owed equal the FIFO depth
   * - drain
     - from every reachable state a state with nothing outstanding can be reached (Rumur liveness), and no state
       is stuck

To keep each run under five minutes, the model leaves out the following:

* FILL and WRITE move as one message instead of two beats.
* The ingress skid buffer holds one request instead of two, so a port takes a request at most every other cycle.
* The egress FIFO has three entries, the smallest that can take a 3-beat grant, instead of six. Six is sized for
  throughput, which this model does not measure.
* With two addresses each slice holds one line, so the set never fills and a dirty victim comes from INVALIDATE
  only. A FILL victim uses the same 3-beat format.
* Replacement and the reuse predictor are not modelled. Tag and data errors are not modelled, so ERROR comes
  from the decoder only. It has the same 1-beat format as the slice's ERROR.
* The unknown opcode is sent on the west port only. The decoder's path to the east arbiter is not exercised.
* East response ready is always high. Back pressure is checked on the west port.

Pipeline model
--------------

``formal/pipeline.m`` holds one slice at the level of its pipeline registers and its tag and counter arrays,
with an atomic copy of the same slice beside it. Every lookup is applied to the atomic copy at the edge at which
it issues, which gives the result that architectural order requires, and the pipelined copy must reach the same
result at its own pace.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - size
   * - tag array
     - one set of two ways: valid, address, signature, reuse bit, RRPV
   * - addresses
     - three, symmetric, so that a fill can find the set full
   * - signatures
     - three, all in bank 0: signatures 0 and 1 share one word, signature 2 has a word of its own
   * - counters
     - 2-bit, reset to 1
   * - buffer
     - one word
   * - update queue
     - three trainings
   * - insertion mode
     - both, one start state each

Lookups issue on even edges unless ``train_hold`` is asserted. The stages follow *LLC cluster specification*,
section Slice pipeline, with a lookup issued at edge t:

.. list-table:: Pipeline timing as modelled
   :header-rows: 1

   * - edge
     - tag
     - counters
   * - t
     - row read into the compare stage
     - FILL reads its counter word
   * - t+1
     - the write-back of lookup t-2 is forwarded into the compare stage
     - a bank write of the word is forwarded into the fill read
   * - t+2
     - lookup moves to the write stage
     -
   * - t+3
     - row written back, response formed
     - fill value from the cycle before, then the lookup's training enters the update queue

The fill value is the word read at t, replaced by the buffer copy or a pending write of that word, then adjusted
in order by every queued training of the same signature. The fill's own training enters the queue after its
decision, so its own counter read comes first. The head of the update queue is handled on odd edges only. A
buffered word is trained at once and written in the same edge if its bank is free, or else in the next free odd
edge. A word that is not buffered is read on an odd edge when its bank has no write, registered into the buffer
on the next edge and written back two edges after the read, which must find its slot free. A training that
leaves its word unchanged writes nothing. ``train_hold`` is registered and asserted when the queue holds more
than one training, so the two lookups already issued always fit. Victims are chosen only when a fill inserts, so
a bypassed fill ages nothing.

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - check
     - form
   * - responses
     - DATA, MISS or ACK at t+3 equals the atomic result
   * - counters
     - the counter used by a FILL that misses equals the atomic counter at its issue
   * - ownership
     - an address is held in at most one way
   * - state
     - whenever the pipeline is empty, the tag array and all counters equal the atomic copy, and the buffer equals
       the banks
   * - update queue
     - never overflows
   * - fixed step
     - a write-back two edges after its read always finds its bank slot free
   * - drain
     - the pipeline can always empty (checked with two addresses, see below)

To keep each run under five minutes, the model leaves out the following:

* WRITE, the dirty bit and victim responses. Data is not modelled, because each lookup uses the data array at
  t+3 and t+4 and the next one at t+5 and t+6, so data accesses stay in issue order by construction.
* The second bank and a fourth signature. With three signatures in one bank, two counters share a word and two
  words compete for one bank, but trainings in two banks are never in flight together.
* The buffer is cut from four words to one, so that words leave it with only two words in use.
* Uncorrectable tag and data errors and the initialization sequence.
* The drain property. Rumur proves liveness after exploration, and that pass does not finish on 48 million
  states, so the full model is checked for safety only, in one run per insertion mode. The drain is checked on
  the same model with two addresses, where fills never evict and only increments are trained.

Results
-------

Run on four threads with Rumur 2025.02.02.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - message model
     - 2,221,804
     - 7,594,392
     - 203
     - no error
   * - pipeline model, bypass insertion
     - 20,503,817
     - 39,099,812
     - 113
     - no error
   * - pipeline model, distant insertion
     - 28,019,466
     - 53,759,571
     - 150
     - no error
   * - pipeline model with two addresses, with drain
     - 1,075,520
     - 2,051,300
     - 21
     - no error

Neither model found a counterexample against the design as described. The mutant runs below remove one rule of
the design each, and each is rejected in under ten seconds. Their traces are the shortest sequences that need
the rule, and each is a directed test for the testbench. The state counts of the mutant runs vary a little from
run to run, because the threads reach the error in a different order.

The update queue never held more than two trainings. A run of both insertion modes together with the queue cut
to two entries and the same hold condition explored the same 48,523,283 states as the full model without an
overflow. The third entry is margin in this configuration, and the queue pressure of case DR2 in *LLC cluster
design review* is not reached with three signatures in one 2-way set.

.. list-table:: Mutant runs
   :header-rows: 1

   * - mutant
     - states
     - failing check
   * - arbiter mask removed
     - 699
     - grant without a request
   * - request held high after a 3-beat grant
     - 428,770
     - grant while the previous response is still leaving
   * - tag forward from lookup t-2 removed
     - 895
     - response differs from issue order
   * - fill value not adjusted by queued trainings
     - 3,095
     - fill counter differs from issue order
   * - one-entry update queue without hold
     - 5,371
     - update queue overflow

Directed tests
--------------

Edges are counted in the model from the first request, and all requests go to one slice. In the testbench the
same sequence is sent with the spacing that puts the lookups in consecutive issue slots.

Back-to-back fill and read (tag forward)
  FILL X issues at edge 0 and READ X at edge 2, with any signature and in either insertion mode. The READ
  compares before the FILL's write-back has reached the tag array, and must answer DATA. Without the forward it
  answers MISS.

Fill after a first hit (counter adjustment)
  FILL X with signature S issues at edge 0, READ X at edge 2 (first hit, increments S from 1 to 2, sampled at
  edge 5), and FILL Y with signature S at edge 4. The fill must see 2 while the increment is still queued. This form changes only the counter, so the testbench needs the counter or a second
  step to see it. The visible form moves a counter across 0: with signature S at 1, a FILL whose victim is an
  unreused line of signature S (decrement to 0) followed two cycles later by FILL Z with signature S must bypass
  Z in bypass mode, so a later READ Z answers MISS. This is case DR1 in *LLC cluster design review*.

Victim followed by a response to the other port (3-beat rule)
  On the west port FILL X at edge 1, WRITE X at edge 3 (hit, line dirty) and INVALIDATE X at edge 9, then READ
  X on the east port at edge 11, so that the victim (3 beats, west) and the MISS (1 beat, east) wait in the
  slice together. The east grant must not come before the third victim beat has left the slice.

Consecutive first hits (update queue)
  FILL X and FILL Y with signatures in one word issue at edges 0 and 2, then READ X and READ Y at edges 4 and 6.
  Both reads are first hits, so two trainings of one word enter the queue two cycles apart while the first is
  still being read. Both increments must reach the counter, and issue must hold rather than lose one.

Single miss (arbiter mask)
  One READ miss on the west port at edge 1, with nothing else in flight. In the cycle after the grant the
  slice's request register still shows the granted response, and the arbiter must not grant the slice again.
  An earlier run reached the same check with READ misses to one slice on the west port at edge 1 and the east
  port at edge 2.
