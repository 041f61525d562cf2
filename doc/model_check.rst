Model checking of the table-update ordering
===========================================

The ordering of table writes, commits and walks is checked with two Murphi
models in ``murphi/``, run by the Rumur model checker (``make model``, outside
CI). The message model follows every request from software to the slices and
back. The pipeline model follows the commit pipeline of the top cycle by cycle.
The models ran beside the first RTL of ``update``, ``dispatch`` and
``collect``, which was written from the interface specification before their
results were in, and was then checked against the rules listed below.

Message model
-------------

The message model (``table_update.m``) contains one software writer, the ring
station with its retry lock, reset bits and commit count, the crossing FIFO with
2 entries, the snapshot handshake, ``update`` with its word pointer, the spine as
one broadcast stage, two slices, dispatch and one walk, and versions 0 and 1.
Software plans each table as a set of table words: words of the current table
are reused, and every other word of the new table is written in bursts of a
TADDR and TDATA pairs, followed by a COMMIT. It sends several frames before
their answers return, restarts a burst after a retry, polls ``RING_STATUS`` and
``COMMIT_STATUS``, and rewrites no word until the drained number equals its
commit number. It also takes slice 0 out of service, runs BIST on it, reloads
and returns it. Both resets may be asserted at any point.

Table contents are abstracted to one bit per word and slice, set when the slice
holds the data of the latest write that software has issued for that word. A
commit publishes, per version, which words its table reaches. An answer or
update message that the receiving state does not expect is an error.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - Software never starts to rewrite a word that the current table reaches, or that a walk in flight can read
   * - Data
     - While a walk of version ``v`` is in a slice, the slice holds the latest data of every word of ``v``'s published table
   * - Order
     - When a commit flips the version, every slice that is not stale holds every word of the committed table
   * - Table-valid bits
     - A key is loaded into a walk only when the slice holds the same table-valid bit as the core
   * - Commit numbers
     - The ring-side count after a commit is the previous commit's number plus one
   * - Progress
     - From every state, software can complete an update and the BIST slice can return to service

Pipeline model
--------------

The pipeline model (``commit_pipeline.m``) advances every register once per
cycle, with the inputs (key offered, walk ends, ``res_ready``, write or commit at
the head of the FIFO with either flag) chosen freely each cycle. It contains
``update`` (write timer, commit wait, table-valid bits, settle time and flip),
``dispatch`` (its registered copy of the version, stamp, walk counts per version,
key credits, miss stream), two spine stages in every direction (keys, results,
writes, table-valid bits, credits, busy), one slice on its gated clock
(``slice_in`` of 2 entries, one walk slot, a result register, 1 collector credit,
the output pulse registers, writes performed within 4 cycles, table-valid bits
taking effect after 2 cycles), ``collect`` with one entry and the result port,
and the slice clock gate with its lookahead and hold count. The slice outputs
are registers on the gated clock and are sampled by the spine every core cycle,
so a gate closed over an output pulse would count it again.

The model checks that drained is reported only when no walk of the retired
version is in flight or being stamped, that each walk count equals the walks
held between dispatch and the collector input, that counts never underflow or
pass their bound, that no credit is counted twice, that ``slice_in`` and the
collector never overflow, that no key, write, credit or table-valid change
reaches a slice whose clock is stopped, that the clock of a busy slice is never
stopped, that a commit flips only after its earlier writes are performed, that
keys see the table-valid bits of their version, and that every commit can flip
and drain.

The walk count is bounded by the entries that hold a counted walk: per slice the
8 entries of ``slice_in`` (keys in the spine hold its credits), ``4 * ENGINES``
walk slots, the 8 entries of ``slice_out`` and the 4 collector credits. For four
slices that is 144 at four engines and 160 at five, so an 8-bit count never
overflows. The model's bound at its sizes is 5.

Runs
----

``make model`` runs each model in the settings below, on 2 threads with a
limit of 300 s each, and then runs each model with one design rule removed,
which must end in the counterexample named. A run that times out or gives any
other result fails. The times below are from one run of ``make model``, which
took 19 minutes, with other jobs on the machine. Times of the same runs varied
by up to a quarter between runs. Each run with a rule removed found its
counterexample within 115,000 states and 2 s.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Time
   * - update-bursts
     - 3 words, 5 frames in flight, no resets, no BIST, progress not checked
     - 6,643,205
     - 87 s
   * - update-resets
     - 2 words, 2 frames in flight, both resets, no BIST
     - 3,913,741
     - 145 s
   * - update-bist
     - 2 words, 1 frame in flight, one BIST run, no resets, keys only to the BIST slice, progress not checked, commit numbers modulo 2
     - 15,329,024
     - 206 s
   * - update-bist-resets
     - 2 words, 1 frame in flight, repeated BIST, core reset, no walks, commit numbers modulo 2
     - 4,727,462
     - 197 s
   * - pipeline
     - as described above
     - 628,356
     - 212 s

What the models leave out
-------------------------

The full message model does not finish in five minutes, so it is run in the
four cuts above. No run combines BIST with a ring reset, or walks with BIST and
a reset. Progress is not checked in the runs with three words or with walks and
BIST, because Rumur's liveness proof did not end in time there. Commit numbers
are modulo 4 (modulo 2 in the BIST runs), which shows an off-by-one count but
not a count that is out by more than the modulus.

The message model has no ROOT_BASE registers (root bases are treated as table
words), a single trie and table-valid flag, no reads of table words by address
(a walk reads every word of its table), no occupancy threshold beyond the spine
order of slices, a spine of equal depth to every slice, and resets that act in
one step on both sides of the crossing. Frames posted between the assertion of
``rst_n`` and the setting of the core-reset bit are not modelled, because
software writes a full table after a core reset anyway.

The pipeline model has one slice, so results from two slices never meet at
``collect`` in one cycle. It has no BIST, no stale slices, no ring side, and one
walk slot. The spine depth, queue sizes and hold count are scaled down, and the
latencies are those listed above: a different RTL pipeline must be checked again
with its own depths.

Findings
--------

.. list-table:: Counterexamples and fixes
   :header-rows: 1

   * - Run
     - Rule removed
     - Counterexample
     - Fix
   * - no-retry-lock
     - Retry lock
     - TDATA low answered retry with the FIFO full, the COMMIT behind it posted, and the commit flipped without the word
     - The specified retry lock
   * - no-taddr-lock
     - Lock after a TADDR retry
     - TADDR answered retry, and the TDATA pair behind it written at the old pointer. The COMMIT was accepted without the word, and with fewer frames in flight the misplaced data overwrote a word of the current table while a walk read it
     - A TADDR answered retry also sets the lock
   * - two-bursts
     - One burst in flight
     - TDATA low of the first burst retried, the TADDR of the second burst posted and cleared the lock, and its TDATA and the COMMIT were accepted
     - Software sends no TADDR while an earlier TDATA or COMMIT is unanswered
   * - no-ring-reset-bit
     - Ring-reset bit
     - Writes answered done were lost when a ring reset emptied the FIFO, and the rest of the update and its commit were accepted
     - A ring reset sets a bit that answers every write with error until software clears it
   * - core-bit-cleared
     - Core-reset bit kept
     - A ring reset after a core reset cleared the core-reset bit, and software took the core reset for a ring reset, with its commit number out of step
     - A ring reset leaves the core-reset bit set
   * - count-not-reloaded
     - Count reload
     - Without the reload after a reset, the ring-side count was out of step with the core's received count
     - The specified reload
   * - old-snapshot
     - Snapshot cleared by reset
     - A snapshot taken before a ring reset loaded the count one commit behind the core
     - Both resets clear the snapshot handshake
   * - no-bist-window
     - Freshen rule
     - A full-reload commit whose first writes came before a BIST start freshened the slice with BIST data in the committed words
     - The freshen rule below
   * - early-flip
     - Flip after table-valid bits
     - The version flipped as the table-valid bits were sent, and a key of the new version met the old bit in the slice
     - Flip only after the new bits have taken effect
   * - early-drain
     - Drain waits for dispatch
     - Drained was reported in the cycle after the flip, while dispatch stamped a key with its old copy of the version
     - Test the count only after dispatch's copy has changed
   * - no-write-wait
     - Write timer
     - The commit flipped before a write broadcast just ahead of it was performed in the slice
     - The commit waits for the write timer
   * - no-event-hold
     - Hold restarted by events
     - The gate opened for one key and closed before busy returned through the spine, with the key in ``slice_in``
     - Every event restarts the hold count
   * - short-hold
     - Hold length
     - A hold of the spine depth plus 1 cycles closed the gate one cycle before busy returned
     - Hold at least the spine depth plus 2 cycles
   * - lag0-early-flip
     - Flip after table-valid bits, with dispatch reading the version directly
     - As early-flip, on the cycle-level pipeline
     - As early-flip

With the rules below in place, no counterexample was found for three further
rules, which are kept as guards: commits answered retry while the count is not
loaded (software waits for the count after every reset), software checking its
commit number (the ring-reset bit already tells it of a lost commit), and busy
including the output pulses (busy returns through the spine before the gate can
close, so no credit was counted twice). At a one-register version copy in
``dispatch``, the key path is as long as the table-valid path, so the flip needs
no settle time there. The settle time is kept so that the RTL does not rest on
that equality. The first version of the model also started BIST on a slice that
was already running it, because the empty test left out BIST.

Decisions
---------

These decisions were needed to write the models. They are not in the interface
specification and should be added to it.

* The core counts a commit as received when ``update`` takes it from the FIFO,
  and takes no other write until the commit has flipped.
* A commit goes ahead when the write timer (spine depth plus 4 cycles after the
  last broadcast write) has expired, no walk of the inactive version is counted,
  and the previous commit has been reported drained. It then drives the new
  version's table-valid bits, and flips the version once they have taken effect
  in every slice.
* Commit ``n`` is reported drained when the count of the version it retired is
  zero and ``dispatch`` stamps with the new version. The drained-valid bit is
  cleared by the core reset and set by the first drain after it.
* ``dispatch`` increments the count of a version in the cycle in which it stamps
  a key, counts only keys sent to a slice, and ``collect`` decrements the count
  when a result enters it from the spine. The miss stream is not counted.
* A slice is stale from its BIST start until a full-reload commit finds its
  missed flag clear and its BIST ended. The missed flag is set at the BIST start
  if any table write has been broadcast since the previous commit, and by every
  write broadcast while the core sees the slice's BIST running. A freshened
  slice gets only the new version's table-valid bits. A slice running BIST is not
  empty, so a second BIST start is rejected. The core reset clears the stale bits,
  so software writes a full table after a core reset.
* A TADDR answered retry sets the retry lock, as a TDATA or COMMIT does.
* A ring reset sets a ring-reset bit (``RING_STATUS`` [3]) and leaves
  the core-reset bit as it is. While either bit is set, every write other than
  ``RING_CTRL`` is answered error. ``RING_CTRL`` [1] clears the ring-reset bit,
  and each bit is cleared only when written as 1.
* Both resets clear the snapshot handshake, and the commit count is loaded only
  from a snapshot taken after the reset.
* The gate of a slice is held open for at least the spine depth plus 2 cycles
  after every event presented to the slice and after busy is last seen high.

Software must keep these rules, which the models assume:

* No TADDR is sent while an earlier TDATA or COMMIT frame is unanswered.
* After a retry, software restarts with a TADDR of the failed word, and a frame
  that gets no answer counts as retried.
* After an error answer, software waits for every answer, reads ``RING_STATUS``,
  clears the bits it saw set and waits for the commit count to be loaded. After
  a core reset it writes a full table. After a ring reset alone it repeats the
  whole update from its first write if the count equals its last drained
  commit, and polls for its commit if the count is one more.
* The number of a commit is the previous number plus one, and ``RING_STATUS``
  shows it after the commit is answered done.

Directed tests
--------------

Each counterexample is covered by a directed test of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected outcome
   * - Retry lock
     - Stall ``update`` behind a commit that waits for old-version walks until the FIFO is full, then send TADDR, a TDATA pair and COMMIT back to back so that TDATA low is answered retry
     - COMMIT is answered retry and ``RING_STATUS`` [1] is set until the restarted TADDR is posted. Commits received do not change until the restarted COMMIT, and every lookup after the flip returns the new table's results
   * - TADDR retry
     - With the FIFO full, send TADDR of a free word followed at once by a TDATA pair
     - TADDR and both TDATA frames are answered retry, and lookups through the word at the old pointer keep returning the current table's results
   * - One burst in flight
     - A two-burst update with the first burst's TDATA low answered retry
     - The ring driver of the testbench sends no TADDR of the second burst before the retry answer, asserted in the driver. After the commit, lookups reach both words with the new data
   * - Ring reset during an update
     - Post a burst, assert ``ring_rst_n`` for 5 ring cycles while it is still in the FIFO, then send the rest of the update and COMMIT
     - After the reset the ring-reset bit is set and every write is answered error until ``RING_CTRL`` [1] is written. The commit is not received, and the repeated update gives correct lookups
   * - Core reset then ring reset
     - Assert ``rst_n`` for 25 core cycles, then ``ring_rst_n`` for 5 ring cycles before any ring read
     - ``RING_STATUS`` shows both reset bits, and writes are answered error until both are cleared
   * - Count reload
     - After a core reset alone and after a ring reset alone, read ``RING_STATUS`` once bit 2 is set, then commit
     - ``RING_STATUS`` [15:8] equals ``COMMIT_STATUS`` [7:0] before the commit, and the drained number reaches that count plus one
   * - Snapshot across a ring reset
     - Assert ``ring_rst_n`` alone at offsets from 0 to 8 ring cycles after a COMMIT is answered done, with the COMMIT started at six points of the snapshot handshake's round trip (bench run ``commit_reset``)
     - After the reload ``RING_STATUS`` [15:8] equals ``COMMIT_STATUS`` [7:0], so it includes the commit whenever the core took it
   * - BIST window
     - Write the first words of a full table, start BIST on an empty slice out of service, write the rest after BIST ends and commit with full reload
     - The slice stays stale and takes no keys. A second full reload written after BIST returns it, and its lookups are correct
   * - BIST start during BIST
     - Start BIST on a slice twice, the second time while it runs
     - The second start sets ``SLICE_STATUS`` [17] and the run ends normally
   * - Table-valid bits before the flip
     - Commit a first valid table under back-to-back traffic
     - No key stamped with the new version returns a miss because of its table-valid bit
   * - Drained after the last walk
     - Commit under back-to-back traffic and poll ``COMMIT_STATUS`` at once
     - A monitor on the slice result ports sees no result of the retired version after the cycle in which the drained number changes
   * - Write before commit
     - Write a word of the new table and COMMIT in consecutive frames with the FIFO otherwise empty
     - The first key of the new version that reaches the word returns the new data
   * - Gate hold
     - Leave a slice idle until its gate closes, then send one key, then one write, then change its table-valid bits alone
     - Each is served, and the assertions that no event meets a closed gate and that no busy slice is stopped hold
