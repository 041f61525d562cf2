Kelpfish-LPM design plan
========================

Kelpfish-LPM assigns a VLAN result to each packet of a 24-port access switch
by a longest-prefix match on a 64-bit key taken from the packet's source
address. Headers arrive from the ingress parser at the west edge. The top
``kelpfish_lpm`` extracts the key, stamps it with the current table version and
sends it to one of four identical slices. Each slice holds a full copy of the
table in four SRAM banks and walks a stride-4 trie for up to sixteen keys at
once. Results leave by tag at the east end. Software loads tables over a
register ring and publishes them with numbered commits.

The block is built on IHP SG13G2 for 125 MHz at the slow corner (1.08 V,
125 C) in two levels: the top and the hardened partition ``lpm_slice``, placed
four times. What is seen at the ports, the table format and the registers are
specified in the Kelpfish-LPM interface. This plan gives the structure behind
them and derives the main sizes and margins. It was revised after the design
review (Kelpfish-LPM design review). The same checkout also builds the 8-port
variant, which has two walk engines per slice (8-port variant).

Throughput
----------

The switch has 24 GbE ports and two 10GbE uplinks. At minimum frames the line
rate is 24 x 1.488 + 2 x 14.881 = 65.48 Mpps, one header every 1.91 core cycles
(0.524 per cycle). The header link takes one header per cycle, which leaves the
lookups as the limit.

========== ============= ================= ============== ======================================
Key family Reads         Cycles per lookup Grants per     Four slices
           per walk      per slice         cycle
========== ============= ================= ============== ======================================
IPv4       9             3.0               3.0            167 Mpps (125 Mpps at the header link)
IPv6       17            6.0               2.83           83.3 Mpps
========== ============= ================= ============== ======================================

A walk reads the root entry, one node per four key bits below the first eight
(7 for IPv4, 15 for IPv6) and the result word.

All-IPv6 traffic with longest-prefix walks is the worst case. It leaves 27%
over the line rate. At the line rate alone a slice finishes one lookup every
7.64 cycles, which for IPv6 is 2.23 grants per cycle.

With four banks in a slice, the rates above keep 75% and 71% of its bank cycles
busy. An earlier scheme bound each slot to a phase and retried a lost request
four cycles later. It reached about 2.6 grants per cycle, which is short of both
rates. Slots are therefore free of phases and the arbiter grants a matching in
each cycle (Walk engine and arbiter). With sixteen slots at 3 grants per cycle a
step lasts 16 / 3 = 5.33 cycles on average, of which 2.33 are spent offering,
so about seven slots offer in each cycle and a bank is rarely left idle.

The table builder keeps at most five reads of any walk in one bank. Single-subnet
traffic sends all keys down one path, and a path with ``k`` reads in one bank
limits its slice to one lookup per ``k`` cycles. With five, an IPv6 slice still
meets 6.0 cycles. Eight or more would fall below the line rate.

Units
-----

===== ================== ========================================
Level Unit               Function
===== ================== ========================================
top   ``hdr_in``         Registered skid buffer for the 663-bit header link, in the west strip
top   ``key_extract``    Two pipeline stages that parse up to two VLAN tags and select the key and its kind
top   ``dispatch``       Stamps the version, counts walks in flight per version, picks a slice by credits, and sends headers without a key or a valid table to the collector as misses
top   ``spine_pipe``     Pipeline registers on every bus that crosses the spine (keys, results, update broadcast, credits, status)
top   ``update``         Broadcasts table writes to all slices, numbers commits and flips the version, behind a clock gate of its own
top   ``ring_node``      Ring station and ring-side register file, in the ring clock domain
top   ``ring_cdc``       Asynchronous write FIFO from ring to core and the status snapshot handshake back, with a clock gate on the snapshot register
top   ``csr``            Core-side configuration, counters, parity error log, BIST control and slice service state
top   ``collect``        Merges the four slice result streams and the miss stream into the result port and retires walks per version
top   ``clock_reset``    Reset synchronizers, slice and group clock gates, and the test clock mux of the ring domain
slice ``slice_in``       Key queue of 8 entries, one credit returned for each entry freed
slice ``walk`` (ENGINES) Walk engine with four key slots
slice ``node_decode``    Node parity, bitmap tests, popcount, next address and best-match update
slice ``bank_arb``       Matching arbiter for engine reads, update writes and BIST, and the tagged read return
slice ``bank`` (4)       SRAM wrapper with the bank read register, BIST pattern and compare at the macro pins
slice ``slice_out``      Result queue of 8 entries, sent against credits from the collector
slice ``mbist``          March C- sequencer for the four banks in parallel
===== ================== ========================================

SRAMs, clock gates, clock muxes and synchronizers are reached only through the
wrappers ``lpm_sram``, ``lpm_clock_gate``, ``lpm_clock_mux``, ``lpm_sync`` and
``lpm_reset_sync``.

Sizing
~~~~~~

The sizing parameter is ``ENGINES``, the number of walk engines per slice. Values
2 to 5 are accepted and 4 is planned. It is the default of ``lpm_slice``, since
the top instantiates the slice with no override. After the first synthesis it is
set to bring the slice nearest its estimate, but never below four, because the
rates in the Kelpfish-LPM interface (Throughput) hold at four. The 8-port
variant's slice ``lpm_slice8`` defaults to two engines (8-port variant).

=================================== =============== ================ ==============
Level                               Cells, estimate First synthesis  RTL freeze
=================================== =============== ================ ==============
``lpm_slice`` (ENGINES = 4)         23,000          23,157           15,332
``kelpfish_lpm`` without the slices 24,000          20,835           12,806
Whole block                         116,000         113,463          74,134
=================================== =============== ================ ==============

The first synthesis came nearest the estimate at four engines, so ``ENGINES``
stays 4. At RTL freeze synthesis turns register enables into clock gates (see
Clock gates), which removes the enable multiplexers and about a third of the
cells. Placement, the clock trees and timing repair add buffers to these counts.

A slice holds at most 8 keys against credits (spine and ``slice_in``),
``4 x ENGINES`` walks and 8 results. At four engines at most 32 walks per slice
and 128 in all are in flight. An 8-bit count per version holds them.

Walk engine and arbiter
-----------------------

Each engine holds four key slots. One step of one key, from a bank request to the
next request of the same key, takes four cycles with no contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Timing note
   * - C1
     - Waiting slots offer their banks, the arbiter grants a matching, and address and ``A_MEN`` go to the SRAM pins
     - Requests come from registers in the logic region. SRAM input hold is up to 1.05 ns at slow (Floorplan)
   * - C2
     - SRAM access, data captured by the bank read register at the ``A_DOUT`` pins
     - Clock-to-output is 6.42 to 6.66 ns at slow, which leaves 1.09 ns before setup and skew
   * - C3
     - Bank read bus to all engines, selected by the grant's slot tag, into the node register
     - The bus runs up to 1.2 mm around the macro column
   * - C4
     - Parity, bitmaps, popcount, next address, best-match update and slot state
     - A whole cycle of logic

The arbiter grants at most one bank per engine and one engine per bank in each
cycle, with rotating priority. A slot that is not granted keeps its state and
offers again in the next cycle. Read data returns with its engine and slot tag.
The root array is spread over the four banks by key bits 59:58, and first reads
spread like the rest.

A table write takes its bank for one C1 and no read is granted there in that
cycle. A read that loses to a write of its word reads the new word when it is
granted. A node that fails parity ends the walk and is logged. A slot that
finishes sends its result to ``slice_out`` and loads the next key from
``slice_in``. When ``slice_out`` is full the slot waits.

Update, version and commit
--------------------------

The ring posts table writes into the crossing FIFO, and ``update`` pairs the two
``TDATA`` halves and broadcasts each word to all four slices through the spine
pipeline. Walks in flight are counted per version in the top. ``dispatch`` adds
one when it stamps a key and ``collect`` subtracts one when a result of that
version passes. A commit waits until all earlier writes have been performed in
all slices and no walk of the inactive version is in flight. It then flips the
version and sets the new version's table-valid bits. Once the retired version's
count reaches zero, the core reports the commit's number as drained. The rules
seen by software are in the Kelpfish-LPM interface (Versions and commits, Ring).

Four further rules keep software and the slices consistent:

* Table-valid bits are cleared by a core reset and set only by a commit. A key
  with no valid table returns a miss from ``dispatch`` without a bank read.
* A BIST start marks its slice stale. A stale slice is given no table-valid bits
  and takes no keys. It returns only after a commit with the full-reload flag
  whose writes since the previous commit all came after its BIST ended.
  ``csr`` tracks this per slice with a missed bit that each commit clears. An
  accepted BIST start sets it if a table write was broadcast since the previous
  commit, and so does a write broadcast while that slice's BIST runs.
* After either reset the ring side loads its commit count from the core's count
  of received commits in the first snapshot. Until then commits are answered
  retry and the drained number reads invalid. An old drained number cannot
  then match a new commit.
* After a ``TDATA`` or ``COMMIT`` write is answered retry, both answer retry
  until ``TADDR`` is written again. A commit can therefore not follow a lost
  table write.

The ordering is model-checked in Murphi (``make model``). One model works at the level of
messages, with the crossing FIFO, a spine stage, the slices and software. The
other follows the commit pipeline cycle by cycle, with the transit stages of the
spine pipeline and the slice queues. Their scope, their findings and what they
leave out are given in Kelpfish-LPM model checking.

Clocks, resets and modes
------------------------

============ ====================== ====== ========================================
Clock        Mode                   Period Source
============ ====================== ====== ========================================
``clk``      ``func``               8.0 ns Core clock pin
``ring_clk`` ``func``               40 ns  Ring clock pin, asynchronous to ``clk``
``clk``      ``shift``, ``capture`` 40 ns  Core clock pin, which also clocks the ring domain through ``lpm_clock_mux``
============ ====================== ====== ========================================

Mode ``func`` has ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` sets both to
1 and mode ``capture`` sets ``test_mode`` to 1 and ``scan_en`` to 0. Uncertainty
is 0.25 ns for setup and 0.05 ns for hold in all modes. The names ``clk`` and
``ring_clk`` are kept in all modes and at both levels.

Clock gates
~~~~~~~~~~~

Gating has three levels. Near the root there is one gate per slice and one per
top group, the header path (``hdr_in`` and ``key_extract``) and the collector.
``update`` and the status snapshot register of the crossing have gates of their
own on the root clock. Inside each slice there is one gate per walk engine.
Below these, synthesis turns register enables into leaf gates. ``dispatch``,
``csr``, the first stage of the spine pipeline, the pointers and synchronizers
of the crossing and the reset synchronizers run on the ungated clock.

``dispatch`` fills slices in order up to the occupancy threshold, so at partial
load the later slices stay gated. At quarter load an IPv6 walk lasts about 75
cycles against one header per 7.6 cycles. About ten walks are then in flight
and slice 0 takes nearly all of them at the default threshold of 12. In the
``quarter`` run slice 1's clock ran in 24 of 6,000 cycles (power run 2).

Each slice's lane of the spine pipeline runs on the slice's gated clock. The
lane holds the second stage toward the slice and both stages back from it, so
at partial load the lanes of the gated slices stop with them, and only the
first stage toward the slices, which all lanes share, runs on the ungated
clock.

A root gate's enable contains every event that will reach its domain (key,
table write, credit, BIST start, configuration change), taken from the first
stage of the spine pipeline, one stage before the lane captures it, and held
until it is captured. The header gate also follows ``hdr_valid``, and the
collector gate follows the slice results and the collector's own busy, which
covers a result held for ``res_ready``. An empty collector does not depend on
``res_ready``, so the link's ready does not hold its gate open at idle.
The enable also contains the returned ``stat_busy``, which includes every
output pulse of the slice. A hold count of 8 cycles restarts in every cycle
that has an event in the first stage or ``stat_busy`` high at the end of the
lane, and the gate closes only when the count has run out. From an event in
the first stage, ``stat_busy`` reaches the end of the lane after four edges of
the gated clock (the lane's second stage, the slice, and the two return
stages), well inside the hold. A pulse and the ``stat_busy`` that covers it
move through the lane side by side, so the lane is empty of pulses when its
gate closes. Without the hold, a gate that closed just after a key arrived
would stop the key in the slice with ``stat_busy`` still low at the end of the
lane, and nothing would open the gate again.

An engine's gate is open while one of its four slots holds a key or takes one.
A read returns only to a slot in flight, and the slot leaves that state only
after the node stage has decoded the word, so the held slots also cover the node
stage. Keys fill the free slots of engine 0 first, then those of engine 1, and
so on, so that at light load the later engines stay empty and gated. At full
load every slot is refilled as soon as it hands its result over, and the order
makes no difference. A slot that hands its result over still takes the next key
at once.

``update`` is open while a write waits at the head of the crossing FIFO, a
commit or its settle count is in progress, a drain is still to be reported, or
one of its one-cycle registered outputs (``upd_valid``, the table-write and
register-write strobes, the commit flip) is high and must be cleared. Its only
other inputs, ``version_busy`` and the slice masks of ``csr``, are read while a
commit or drain keeps it open or are used without a register. Table writes and commits are rare
outside table loads, so ``update`` is gated at idle and at quarter load. The
status snapshot register of the crossing is clocked only in the cycle in which
it loads, once a handshake with the ring side (about every 15 core cycles), and
while the ring side is in reset.

The header and collector gates see every event a cycle before it is captured
(``hdr_valid`` opens the header gate directly, and a result is seen in the
first return stage of its lane) and follow their own units' busy flags without
delay. Their enables are registered and held for one more cycle, so these
gates give edges for two cycles after the last event or busy cycle, which
clears a one-cycle output pulse and a second pulse stage behind it. The skid
buffer of ``hdr_in`` counts a low ``hdr_ready`` as busy, so after a reset the
header gate stays open until ``hdr_ready`` rises at the end of the port
hold-off. The registered enables run on the ungated clock and are cleared by
the core reset. The slice gates keep the hold of 8 cycles, and the sentences
above on the first spine stage and the hold apply to them alone.

The engine gates, the ``update`` gate and the snapshot gate are also open
while their reset is asserted. Their enables come from the registers behind
them, and a register that powers up holding its gate closed would otherwise
keep its power-up value, since a simulated reset that is low from time 0 acts
only at a clock edge.

Assertions check that no event meets a closed gate, that no gate closes
while its domain has a valid, credit, offer, retire or one-cycle registered
output high or, for a slice, while the slice's own ``stat_busy`` is high, and
that an engine gate and the ``update`` gate are closed while their units have
nothing to do.

Finer gating comes from register enables. Synthesis turns every enable shared
by at least 4 register bits into a clock gate (the same scan-enabled gated latch
as the wrappers), many of them behind the root and engine gates. Enables that
synthesis finds late or untimed keep their multiplexers, and the ring domain
gets no gates. Their test enable is connected to ``scan_en`` after the
floorplan, so that every flop behind them shifts. The test bypass of the reset
synchronizers makes every clear a function of the reset pins and ``test_mode``,
and synthesis infers gates only behind timed clears, so the synthesis script
alone times these pins to their clocks.

The smallest gated group of 4 bits was kept after layouts of both slices at
other settings (Clock gating 1, layouts of commit 0974dd2). Matched register by
register on the bench's full-load trace, a leaf gate of the busiest 24-port
slice draws about 2.4 uW and a register behind it 0.34 uW at its clock pin,
against 2.7 uW for a register on the ungated clock. Each larger minimum
therefore costs power in the four 24-port slices at full load: 28 uW from 2 to
4 (5 gates, 10 registers), 76 uW from 4 to 8 (4 gates, 17 registers) and
0.52 mW from 8 to 16 (36 gates, 260 registers). A minimum of 2 would save the
28 uW, but its 24-port layout left +0.176 ns of setup at slow, under the margin
of 0.2 ns. The layouts' totals spread from 23.3 to 25.0 mW with the size of
the clock tree, which does not follow the number of gates. The top uses the
same setting.

Registers load only when they take something new. An entry of the key queue in
``slice_in`` loads with ``key_valid``. The table registers of ``slice_in`` and
the configuration copies of the spine pipeline (root bases and table-valid
bits) load only when their input differs. The credit, walk and version counters
of ``dispatch`` load only when they move. The result fields and the error
pointer of ``slice_out`` load for a pulse and in the cycle that clears it. The
valid and credit registers of the spine pipeline and the pointers and
synchronizers of the crossing load in every cycle, those of the lanes only
while their slice's gate is open.

Resets
~~~~~~

``rst_n`` is released through ``lpm_reset_sync`` on the ungated ``clk`` and
reaches the slices as their ``rst_n``. ``ring_rst_n`` is released through its
own ``lpm_reset_sync`` on ``ring_clk``. Both assert asynchronously. The ring
side's copy of the core reset, released through a third synchronizer, sets the
sticky core-reset bit asynchronously, so the bit is set also with the clock
stopped. In test modes ``test_mode`` bypasses the synchronizers.

No register of a domain that stays out of reset takes its input from registers
that the other domain's reset clears. In mission mode each side of the ring
crossing is cleared only by its own domain's reset, and takes the other reset
pin through a two-flop synchronizer. While that level shows the other domain in
reset, the side empties its half of the FIFO in step with its own clock, and
the core side shows no word to ``update`` (the ring side refuses writes and
unloads the commit count). Each side reads the other's Gray pointer through
four stages. Both resets reach every register within 8.0 ns, one core cycle, so
the level and the pointer cleared by the same reset reach the first stages at
most one edge apart, and one more edge covers a first stage that settles late.
The level therefore leaves its two stages no later than the pointer leaves its
four, and the pointer's jump to 0 never reaches the reading logic. A reset lasts
at least 200 ns, so the other side has emptied its half, within three of its
cycles, long before the level is released. The status snapshot crosses by a
request bit and an acknowledge bit. A ring reset clears the acknowledge, and
while the level shows the ring side in reset the core side holds the request at
0 in step with ``clk``. The first snapshot after a ring reset is therefore taken
once the level shows the ring side up again, long after ``update`` took its last
word, and its count of received commits includes every commit the core took. A
core reset clears the request but not the held snapshot, which changes only
when the request toggles, so the ring side never loads a snapshot while the
other reset changes it. In the test modes one clock runs both sides, and either reset clears
both, so that a reset pulsed with the clock stopped leaves them alike.

A core reset alone clears the core domain and the crossing, keeps the SRAM
contents and leaves the ring forwarding frames. A ring reset alone clears the
ring station and the crossing while lookups go on in the version and tables
that the core holds. The port-level rules, the effect on each register and the
minimum lengths are given in the Kelpfish-LPM interface (Resets).

Memories and BIST
-----------------

Each slice has four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros (784.48 x 191.34
um, 0.150 mm2 each, 2.40 mm2 for all sixteen). All signal pins lie on the bottom
edge on Metal2. The macro obstructs Metal1 to Metal4 and has its supply pins on
Metal4. In the wrapper ``A_DLY`` is tied to 1, both bit masks to all ones, and
``A_BIST_CLK`` to the slice clock. ``VDD!`` and ``VDDARRAY!`` connect to ``VDD``.
``A_MEN`` is high only in a cycle with a granted access, and the wrapper asserts
this.

``mbist`` runs March C- through the BIST port, which makes 10 accesses per word,
so one background takes 10 x 512 = 5,120 cycles and the solid and checkerboard
backgrounds 10,240 cycles (82 us). The pattern is expanded and the read data
compared in ``bank`` at the macro pins, and only about 15 BIST wires leave a pin
channel. Neither port of a macro is accessed in the cycle before or after
``A_BIST_EN`` changes, which the wrapper asserts.

BIST starts only on a slice that software has taken out of service and that
holds no key, walk, result or pending write. The sequence is in Kelpfish-LPM
integration notes (BIST). BIST is proven by a testbench run on the final
netlist, including a run in which ``bist_inject`` makes a bank fail.

Floorplan
---------

.. code-block:: text

   +--------+-------------------------+----+-------------------------+--------+
   |        | SRAM | NW slice (R0)    |    |    NE slice (MY) | SRAM |        |
   |  west  | col  |                  |    |                  | col  |  east  |
   | strip  |      |                  |    |                  |      | strip  |
   |        +-------------------------+----+-------------------------+        |
   | hdr_in | key_extract  dispatch  update  csr  ring_node          | result |
   |        |                           clock_reset          collect |        |
   |        +-------------------------+----+-------------------------+        |
   |        | SRAM | SW slice (MX)    |    |  SE slice (R180) | SRAM |        |
   |        | col  |                  |    |                  | col  |        |
   +--------+-------------------------+----+-------------------------+--------+
                                      clk

The slices sit two above and two below a horizontal spine. Every slice has its
SRAM column at its outer edge, its logic region toward the die centre and its
ports on its spine-facing edge. The slice is drawn with its column at the west
and its ports at the south, and is placed NW R0, NE MY, SW MX and SE R180. Its
``clk`` port lies at the inner end of that edge, nearest the clock root.

Sizes
~~~~~

The column holds the four macros in facing pairs. From the bottom it is bank 0
MX, an 80 um pin channel, bank 1 R0, bank 2 MX, a second channel and bank 3 R0,
so each pair's pins face across its channel. The column is 925.36 um tall and,
with a 5 um halo at each end, sets the slice height at about 0.935 mm.

Utilization is the standard-cell area over the slice core less the SRAM
footprints and their hard halos. The pin channels are part of the core. The
macros take 0.600 mm2 and about 0.62 mm2 with their halos. A slice 1.34 mm wide
has 1.253 mm2, which leaves 0.633 mm2 and holds 0.392 mm2 of cells at 62%, or
23,000 cells at 17 um2 each (estimate). The width is fixed at RTL freeze from the
placed cell area ``A`` as ``W = (A / 0.62 + 0.62 mm2) / 0.935 mm``. At RTL freeze
the placed cells take 0.432 mm2, and the slice is 1365.6 x 982.8 um, with 62.3%
of its free rows used (see Outline).

The die is two slices wide with the centre channel, both end strips and a 20 um
margin on each side, ``2 x 1.34 + 0.03 + 2 x 0.1 + 0.04 = 2.95 mm``. It is two
slices high with the spine and margins, ``2 x 0.935 + 0.2 + 0.04 = 2.11 mm``.
This is a 1.40:1 rectangle of 6.22 mm2 against the 7 mm2 of the die plan. The
outline holds slices up to 1.43 mm wide (a die of 3.13 x 2.24 mm) within 7 mm2.

Outline
~~~~~~~

The outline was fixed at RTL freeze. The slice column of SRAMs and the row grid
set the slice at 982.8 um high, and two slices with the 200 um spine set the die
at 2233.98 um high. A 1.4:1 die is then 3129.12 um wide, 6.99 mm2. The slices
are 1365.6 um wide for 62% utilization, the centre channel is 30 um, and the end
strips take the remaining 183.96 um on each side.

======================== =========================
Item                     Size
======================== =========================
Die                      3129.12 x 2233.98 um, 1.401:1, 6,990,391 um2
Slice                    1365.6 x 982.8 um
Slice utilization        62.3% of the free rows
Centre channel           30.0 um
Spine                    200.3 um
End strips               183.96 um
======================== =========================

The end strips run over the full height. The header pins (663) are
spread along the west edge of the west strip, about 3 um apart. ``hdr_in``
keeps two registers for each link bit, about 1,320 flip-flops that with their
muxes take about 0.1 mm2, a quarter of the 0.41 mm2 strip.
The east strip has the same width and holds the result registers, with the
result pins on the east edge at the spine. Both strips carry north-south supply
straps for the top.

The spine is about 0.2 mm high, which gives 2 x 200 / 0.42 = 952 horizontal
tracks on Metal3 and Metal5. The header window enters it from the west strip on
661 of them. Each slice adds about 90 key wires, 55 result wires, 23 status wires
and the 100-wire update broadcast. West to east it holds ``key_extract``, then
``dispatch``, ``update``, ``csr``, ``ring_node`` and ``clock_reset`` at the
centre, then ``collect``.

The top cannot route through a slice, so south pins sit below the centre channel
and the end strips. The 30 um channel gives 2 x 30 / 0.48 = 125 vertical tracks
on Metal2 and Metal4. The 66 south pins use about half of them if all come up the
channel. ``clk`` and ``rst_n`` sit at its centre, and the clock pins' buffers on
two short rows just inside the core (Clock pin rows).

Pin channels
~~~~~~~~~~~~

A channel is 80 um high and its wires leave at the mouth on the logic side. It
gives 2 x 80 / 0.42 = 381 horizontal tracks on Metal3 and Metal5 within the
channel. The macros block Metal1 to Metal4 on either side, and Metal5 above them
carries the supply straps. A pair of banks needs 128 read
data, 64 write data and 24 address and enable wires, and about 15 BIST wires,
231 in all or 61% of the tracks. The bank read registers, the BIST compare logic
and the hold delay cells of the pair are placed in its channel.

The SRAM inputs need up to 1.05 ns of hold at slow with a clock slew near
0.2 ns at the macro, and the kit's tables rise to 1.38 ns at the slowest clock
slew, so the tree keeps the SRAM clock slew low. With 0.05 ns of uncertainty this
stands against about 0.3 ns of register clock-to-output. The requests come from
registers in the logic region, and the driver and wire across the channel (up to
0.78 mm) supply most of the missing 0.8 ns. Delay cells at the channel mouth add
the rest for pins near the mouth. The first global route of the slice records
the channel overflow, the hold slack at the SRAM pins and the delay cell count.

Power grid and IR drop
----------------------

The slice has Metal1 followpins, Metal5 horizontal straps over the SRAMs that
cross their Metal4 supply pins, and TopMetal1 vertical straps over the whole
slice. The TopMetal1 straps are the slice's supply pins. Their pattern is
symmetric about the slice's vertical centre line, which lands all four
orientations on one global pitch. Signals route on Metal1 to Metal5.

The top adds TopMetal1 vertical straps over the spine, the end strips and the
centre channel. TopMetal2 straps run north to south over the whole die, directly
above every TopMetal1 strap of the top and of the slices, joined to it by via
arrays along the overlap. They end on TopMetal2 buses along the north and south
edges, fed at five taps per rail on each edge. TopMetal2 lines wider than 5 um
keep 5 um apart where they run side by side for over 50 um (kit rule TM2.bR), in
straps and buses alike.

The limit is a drop of 2% per rail at 1.25 times full-load power. Drop scales
with current, so this is 1.6% at the full-load workload, shared as 0.8% in the
slice and 0.8% in the top. At 1.2 V each level may lose 9.6 mV per rail.

============================ ====== ========================================
Load at full load (estimate) Power  Basis
============================ ====== ========================================
Standard cells               80 mW  116,000 cells at about 0.7 uW each, an assumption until the workload run
SRAMs                        41 mW  68.9 pJ per read (kit Liberty, typical) x 65.5 Mpps x about 9 reads per lookup
Block                        120 mW about 100 mA per rail at 1.2 V, 125 mA at 1.25 times full load
============================ ====== ========================================

The top's straps are fed from both ends and loaded along the 2.11 mm height. For
a load spread evenly along straps fed at both ends, the drop at mid-height is
``I x Rs x H / (8 x W)``, where ``W`` is the summed strap width of one rail. The
top's analysis sees the slices as abstracts, so it counts TopMetal2 alone
(0.0145 ohm per square). For 9.6 mV at 100 mA this needs ``W`` of at least 40 um
per rail. Flat, with TopMetal1 and TopMetal2 stacked (0.0086 ohm per square), it
needs 24 um. The grid is built with at least 80 um of TopMetal2 per rail, twice
the need, for vias, the edge buses and the heavier load at the spine. For
example, 2.2 um straps of each rail every 75.6 um give 86 um per rail across the
die. Each edge bus carries half the current between taps about 590 um apart and
adds about 0.5 mV if it is 20 um wide.

In the slice the supply enters along each TopMetal1 strap, and a slice draws
about 22 mA (estimate). The lateral drop in the Metal1 followpins between straps
75.6 um apart is under 0.1 mV, so the slice's share goes mainly to the via stacks
from Metal1 to TopMetal1 and to the Metal5 straps over the SRAMs. The slice's
strap pitch is therefore chosen for the top, which places TopMetal2 above it.

The straps alone cover far less than the kit's minimum TopMetal2 density of 25%
per 200 um window, so the GDS needs TopMetal2 fill or wider straps. Both levels'
IR checks run on the workload run's power, and a project script also runs the
drop flat over both levels.

Clock tree
----------

The ``clk`` pin is at the centre of the south edge. A buffer beside it (Clock
pin rows) drives the trunk up the centre channel between the south slices to
the root at the spine centre, where
``clock_reset`` holds the slice and group gates. Each gated slice clock runs
along the spine to the slice's ``clk`` port, where the slice's tree starts, and
also clocks the slice's lane of the spine pipeline (about 340 flip-flops near
the slice). Inside the slice the engine gates stand between the slice's clock
port and the engines' leaf gates, so the longest branch passes a root gate, an
engine gate and a leaf gate. Each gate adds about 0.2 ns at slow, which the
insertion limit below absorbs.

The insertion delay must be at most 5.1 ns and the skew at most 0.7 ns, counted
flat over both levels from the ``clk`` pin to all flip-flop clock pins and all
SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) in mode ``func``. The limit lets the
block balance with its parser and forwarding neighbours. The slice tree is built
first with bounded skew. Its measured insertion delay is then given to the top as
the latency at each slice's ``clk`` port, and the top balances its sinks
against it. The flat figures are checked by the project's flat timing script,
since the sign-off command counts only the registers of one level.

Clock slew limit
~~~~~~~~~~~~~~~~

The hold of the SRAM inputs (Pin channels) is derived for a clock slew near
0.2 ns at the macro. A slower edge at the macro raises the hold of every SRAM
input at once. In the kit's slow tables the hold of the address pins grows by
about 0.9 ps for each ps of clock slew above 0.19 ns, up to 1.38 ns at the
slowest clock slew of the tables (0.60 ns), and the delay cells at the channel
mouths are sized for the lower figure.

The clock-path slew is therefore at most 0.2 ns at slow. The limit holds at
every pin of the clock network (clock ports, tree buffers, clock gates, the
ring clock mux, and register and SRAM clock pins), so a slow edge is found on
the branch where it starts. It applies at both levels and in every mode, and
the constraints set it on each clock with ``set_max_transition -clock_path``.
The project's clock slew check measures it on the final layouts with extracted
parasitics, on the slice alone and on the top flat with its slices, at slow and
fast. The sign-off command separately holds register clock pins to 150 ps at
typical.

Clock pin rows
~~~~~~~~~~~~~~

No row lies in the centre channel between the south slices, so a millimetre
of wire runs from the clock pins to the root at the spine. Driven as the
specification drives every input (``sg13g2_buf_4``), the pins and the root
buffers' inputs would read 0.24 to 0.27 ns at slow on that wire, over the
clock-path limit. Two
rows at the channel's south end therefore hold a ``sg13g2_buf_16`` for each of
``clk`` and ``ring_clk``, fixed beside the pins and kept from change, and these
buffers drive the wire to the root. The pins then drive about 40 um and read
0.06 ns at slow, and the root inputs about 0.1 ns.

The rows keep 5 um from both slices like every other cell, and the channel's
blockage is cut away around the two buffers alone, so that no other cell is
placed there. The buffers go in once the tree is built, ahead of the root
buffers that it made, and change every register's arrival alike. The step of
TopMetal1 straps puts one VSS strap over the rows. A 2.3 um VDD strap of
TopMetal1 runs beside it, 1.64 um off, from the south VDD bus up to the rows,
and the rails take the same via stacks as the spine's. The grid generator
removes rows that a strap of each supply does not cross, so the rows and their
rails are made once the grid is built. The hold stage leaves the pins' nets
and the buffers' nets out of its clock rounds, since a buffer on them would be
legalized onto the spine.

Test
----

Twelve scan chains shift at 25 MHz on ``clk`` in mode ``shift``. Each slice has
two, on its ``scan_in[1:0]`` and ``scan_out[1:0]``, and the top has four. The
mapping to the top pins is given in the Kelpfish-LPM interface (Top ports).
Flip-flops are swapped for scan flip-flops after the floorplan and stitched by
location after a first global placement, with chains balanced in length. A
chain takes one clock-gate branch at a time, and a lockup latch stands only
where it crosses from the ``clk`` tree to the tree of the ring clock mux.
Between branches of one tree, hold is repaired under the shift constraints.
``scan_en`` gets its
own buffer tree. Every clock gate, in the wrappers and from synthesis, takes
``scan_en`` as its test enable, so that capture tests the enables, the
ring domain runs on ``clk`` through ``lpm_clock_mux``, and the reset
synchronizers are bypassed. No chain ends on a synchronizer's first stage.

Parasitics and hold
-------------------

The routed layouts are timed on the parasitics that sign-off reads. OpenROAD's
OpenRCX extracts the routed DEF once, with the kit's pattern rules and the
cut resistances of the technology LEF:

========= =========
Cut layer Ohms
========= =========
Cont      22.0
Via1-Via4 20.0
TopVia1   4.0
TopVia2   2.2
========= =========

The rules have one corner, so the fast corner reads a copy of the file with
every capacitance scaled by 0.88 and the slow corner a copy scaled by 1.12.
The nominal file serves the typical corner and the project's own checks. The
repairs before this point still run on the layout tool's own extraction,
which read hold at fast up to 0.06 ns more optimistic on release 2.2's
24-port slice (run record Hold stage 1).

A hold stage runs between the detailed route and the fill at both levels. It
extracts, then times hold at both corners in every mode whose hold the flow
repairs (``func`` and ``shift`` in the slice, all three modes at the top). Where
an end is below the level's hold margin, 0.1 ns in the slice and 0.05 ns at the
top, delay cells go in at those ends alone, and only the new cells are placed.
The changed nets are routed again in place, and the layout is extracted and
timed again, in at most three rounds. Setup at slow must stay at or above the
setup margin, or at its value before the stage if that was lower, or the
stage fails. The final timing reports read the same extraction. The port
budgets count from the mean clock arrival at the time the constraints are
read, so the constraints are read again after the parasitics, as sign-off
reads them.

Power targets
-------------

Standard-cell power is taken at typical (1.20 V, 25 C) from the final netlist
with extracted parasitics and the activity of three testbench runs.

============ ========================================= ==========================
Run          Traffic                                   Target
============ ========================================= ==========================
``workload`` Line-rate mix at 65.5 Mpps offered, with  Full load, the reference
             table updates and commits                 for ratios and IR checks
``quarter``  The same mix at a quarter of that rate,    At most 40% of full load
             random (Bernoulli) arrivals, default
             occupancy threshold
``idle``     Table loaded, no headers, status polls    At most 15% of full load
============ ========================================= ==========================

No SRAM is selected in an idle cycle. SRAM power is left out of the ratios but
is part of the IR load.

8-port variant
--------------

The 8-port variant serves a switch with 8 GbE ports and the two 10GbE uplinks.
At minimum frames its line rate is 8 x 1.488 + 2 x 14.881 = 41.67 Mpps, one
header every 3.0 core cycles at 125 MHz. It is the same block with two walk
engines per slice instead of four. The units, the four slices of four banks
with sixteen SRAMs, the table format, the ports, clocks, modes, port budgets
and uncertainties, scan, BIST and the power grid scheme are those of the
24-port block. All targets are kept: the 1.4:1 outline within 7 mm2, 62% slice
utilization, channels of at most 30 um, the limits on insertion delay, skew
and IR drop, both power ratios, and no SRAM selected in an idle cycle.

Product selection
~~~~~~~~~~~~~~~~~

Both products are built from one checkout. Each has separate top and slice
modules, which take their text from shared include files.

============================== ================== ==================
Item                           24-port block      8-port variant
============================== ================== ==================
Top                            ``kelpfish_lpm``   ``kelpfish_lpm8``
Hardened slice                 ``lpm_slice``      ``lpm_slice8``
``ENGINES``                    4                  2
Key slots per slice            16                 8
Bank grants per cycle, at most 4                  2
``ID`` register                0x4B4C504D (KLPM)  0x4B4C5038 (KLP8)
``CONFIG`` threshold at reset  12                 6
============================== ================== ==================

``rtl/slice/lpm_slice8.sv`` opens the module with its own parameter
``ENGINES = 2`` and includes ``rtl/slice/lpm_slice_body.svh``, the slice text
that ``lpm_slice`` (``ENGINES = 4``) also includes. ``rtl/top/kelpfish_lpm8.sv``
and ``rtl/top/kelpfish_lpm.sv`` each define the slice module, the ID value and
the ``CONFIG`` reset value, and include ``rtl/top/kelpfish_lpm_body.svh``. The
top instantiates its slice with no override, so neither a file order nor a
define can change the engine count, and no unit is copied. After this change
the 24-port netlists of both levels came out byte for byte equal to those of
release 1.1 (commit 4094ddf).

The occupancy threshold resets to three quarters of a slice's key slots in
both products.

Rates
~~~~~

A slice of the variant must sustain one IPv4 lookup per 5.75 cycles and one
IPv6 lookup per 11.5 cycles, which is 43.5 Mpps for four slices on IPv6 traffic
and about 1.57 and 1.48 grants per cycle of the two possible. The deepest IPv6
walk has 17 bank reads, so two grants per cycle allow no better than 8.5 cycles
per IPv6 lookup. Half the 24-port rate is not enough. Four slices at 12 cycles
give 41.67 Mpps, below the 41.7 Mpps that the testbench must show, and the table
writes of the capacity run win over reads and take bank cycles from the walks.

The cycle-level model of the slice (``make model-rates``, commit fc65a4b) gives
the rates below, with and without the table writes of the capacity run.

======= ========== ================= ==========================
Engines Key family Limit, cycles     Model, cycles per lookup
======= ========== ================= ==========================
4       IPv4       3.0               2.92
4       IPv6       6.0               5.44
2       IPv4       5.75              5.11 to 5.13
2       IPv6       11.5              9.45
======= ========== ================= ==========================

At two engines the slots set the rate more than the banks do. A key holds its
slot for 4 cycles per read and 1 more to load, so eight slots need at least
8.63 cycles per IPv6 lookup, and waiting for a bank adds about 0.39 cycles per
read. The capacity runs of the testbench assert the product's per-slice rates
and, for the variant, at least 41.7 Mpps in ``FIGURE lookup_mpps`` of the
``capacity_v6`` run.

Size
~~~~

The variant's slice was estimated at 16,000 cells at the first-synthesis
settings of the 24-port block. The 24-port slice went from 23,157 cells at first
synthesis to 15,574 with clock gating in release 1.1, which scales the estimate
to about 10,900 cells after gating. The first synthesis of ``lpm_slice8``
(commit 4094ddf) gives 9,433 cells after clock gating, 13% below that estimate,
and the planned size of the variant's slice is corrected to 9,433 cells.

===================================================== =======================
Slice                                                 Cells
===================================================== =======================
``lpm_slice``, first synthesis                        23,157
``lpm_slice``, with clock gating, release 1.1         15,574
``lpm_slice8``, estimate at first-synthesis settings  16,000
``lpm_slice8``, estimate with clock gating            10,900
``lpm_slice8``, first synthesis with clock gating     9,433 (2,913 registers)
===================================================== =======================

The variant's top netlist is the 24-port top's apart from the slice name, the
ID and the threshold, so the top keeps its size.

Slice width and end strips
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM column of four macros in facing pairs with 80 um pin channels sets
the slice height at 982.8 um, as in the 24-port block, and two slices with the
200 um spine set the die height at 2233.98 um. The 1.4:1 die is then the
24-port die. A 2 x 2 block of macros would make a slice about 1.58 mm wide and
a die near 1.9:1, so the column is kept.

The slice width follows from the placed cell area at 62% utilization by the rule
in Sizes, ``W = (A / 0.62 + F) / H``, where ``A`` is the placed cell area, ``F``
the core area outside the free rows (the SRAMs with their halos) and ``H`` the
core height. The first placement at a trial width of 1180.8 um held 277,834 um2
of cells at 54.1% and asked for 1114.1 um. The width is the nearest multiple of
2.4 um, which keeps the site grid and the strap step, so the slice is 1113.6 um
wide. At that width the placement holds 277,988 um2 of cells over 447,583 um2 of
free rows, 62.1%.

The slices keep their places, two above and two below the spine, with the 30 um
centre channel, and the end strips take the rest of the die width. The flow
derives each strip as half of the die width less both slices and the channel,
on the site grid, which gives 435.84 um west and 436.08 um east.

======================== ============================== ==============================
Item                     24-port block                  8-port variant
======================== ============================== ==============================
Die                      3129.12 x 2233.98 um, 1.401:1  3129.12 x 2233.98 um, 1.401:1
Die area                 6.990 mm2                      6.990 mm2
Slice                    1365.6 x 982.8 um              1113.6 x 982.8 um
Slice utilization        62.3% of the free rows         62.1% of the free rows
Centre channel           30.0 um                        30.0 um
End strips, west / east  183.84 / 184.08 um             435.84 / 436.08 um
======================== ============================== ==============================

The end strips are split equally between west and east. In release 1.1's top
placement the west strip holds 95,000 um2 of cells (the header input registers
and key extraction, fed by the header pins along the west edge) and the east
strip 104,000 um2 (result collection, feeding the result pins on the east edge
at the spine). These are nearly equal. The clock root, the clock and reset pins
and the clock gates stand at the centre of the channel mouth. An equal split
keeps the channel and the root at the die centre, the four slices' clock pins
at equal distance from the root, and the logic of each strip at the same reach
from the spine.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The floorplan is that of the 24-port block with narrower slices and wider end
strips, and the same scripts compute it from the slice outline. The slices keep
their orientations, with the SRAM columns at the outer edges and the ports on
the spine-facing edges. The header pins are spread along the west edge over the
core height and the result pins sit on the east edge across the spine. The
clock, reset, ring, test and scan pins are placed at the south mouth of the
centre channel.

Clock distribution
~~~~~~~~~~~~~~~~~~

The clock tree is built as in the 24-port block, and its limits of 5.1 ns
insertion delay and 0.7 ns skew, flat over both levels, apply unchanged. The
root stays at the die centre with the channel, and the four slices' clock pins
lie at equal distance from it.

Supply grid and IR shares
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid and the taps are computed by the same scripts from the slice outline.
The TopMetal1 straps lie on a step of (slice width + 30 um) / 40, which is
28.59 um in the variant against 34.89 um in the 24-port block. The TopMetal2
straps above them, the TopMetal2 edge buses and the five taps per rail on each
edge are built as before. The shorter step gives the top more straps per rail
across the same die.

The IR shares are those of the 24-port block, 0.8% in the slice and 0.8% in
the top at full load. The IR section derives them from the 2% limit alone, and
the slice width enters only the strap step. In the IR load estimate only the
SRAM term scales with traffic, and it becomes 68.9 pJ x 41.67 Mpps x about 9
reads per lookup = 26 mW. The standard-cell estimate of 80 mW is kept as a
bound, since the variant has fewer cells and less traffic. The block estimate
is then 106 mW, about 88 mA per rail at 1.2 V, and the top needs about 35 um of
TopMetal2 per rail for its 9.6 mV, against 40 um in the 24-port block.

Power
~~~~~

The power runs and targets are those in Power targets, at the variant's line
rate.

============ ========================================= ==========================
Run          Traffic                                   Target
============ ========================================= ==========================
``workload`` Line-rate mix at 41.67 Mpps offered, with Full load, the reference
             table updates and commits                 for ratios and IR checks
``quarter``  The same mix at 10.4 Mpps, random          At most 40% of full load
             (Bernoulli) arrivals, default occupancy
             threshold (6)
``idle``     Table loaded, no headers, status polls    At most 15% of full load
============ ========================================= ==========================

The quarter ratio is the harder one. In release 1.1 the block drew 41.51 mW at
full load, 14.96 mW at quarter load and 2.40 mW at idle (typical), and the top
drew about half of the quarter-load power. The variant's full-load run carries
36% less traffic, while the top's root tree, the spine and the ungated groups do
not shrink. At quarter load one two-engine slice runs near its full rate of
10.9 Mpps, so dispatch may wake a second. The quarter ratio was therefore
expected above 40% unless the top's quarter-load power falls.

The three runs of the variant were traced on its first complete layout, whose
slice width came from the first placement, and the standard-cell power of each
run and both ratios were measured at typical (flow of commit 9eb7ea5, bench of
commit 8a19075).

============  ========  =====  =====
Run           Power     Ratio  Limit
============  ========  =====  =====
``workload``  30.78 mW
``quarter``   10.68 mW  34.7%  40%
``idle``      2.17 mW   7.0%   15%
============  ========  =====  =====

Both ratios hold, so the occupancy threshold of 6 stays, the top's gating is
not extended and the outline was kept. The breakdown by unit comes with the
final netlists (integration notes).

Scan and BIST
~~~~~~~~~~~~~

Scan is that of the 24-port block: twelve chains at 25 MHz, two per slice on
``scan_in[1:0]`` and ``scan_out[1:0]`` and four in the top. BIST runs the same
March C- sequence on the four banks of a slice.

While one slice is out of service for BIST, the other three two-engine slices
carry at most 3 x 125 / 11.5 = 32.6 Mpps, below the variant's line rate of
41.67 Mpps. BIST on the variant therefore runs at start-up or while the offered
load is below 32.6 Mpps (Kelpfish-LPM interface, Slices).

First layout
~~~~~~~~~~~~

The first layout of both levels at the flow's settings of commit 9eb7ea5 gave
the figures below. They are taken from the flow's reports, not from the
sign-off command.

================================================= ==================
Figure                                            Value
================================================= ==================
``lpm_slice8`` setup, slow corner                 +0.595 ns
``lpm_slice8`` hold, fast corner                  +0.102 ns
``kelpfish_lpm8`` setup, slow corner              +1.633 ns
``kelpfish_lpm8`` hold, fast corner               +0.069 ns
Insertion delay of ``clk``, flat estimate, slow   3.08 ns
Skew of ``clk``, flat estimate, slow              0.37 ns
================================================= ==================

Spare cells and decoupling
--------------------------

From release 2.1 every level of both products carries spare cells for
metal-only changes and decap cells, with no change of function, outline, pins,
macro places, power grid or taps. That release is the base on which later
metal-only changes are made. This section was revised after its review
(Kelpfish-LPM design review, Spare cells and decoupling, W1 to W5).

Spare cells are inserted by the physical flow after global placement, not by
the RTL. They are counted apart from the logic in every table, so the logic's
cell figures against the estimates are unchanged.

Mix
~~~

A cluster holds the cells for the changes that a block like this takes late:
a select or compare term, an enable or reset term, a status bit or counter
stage, and a hold or setup fix.

========================== ================ ======================================
Cell                       In a cluster     Serves
========================== ================ ======================================
``sg13g2_sdfrbp_1``        2                A register stage or status bit, with
                                            reset, stitchable into a chain (W3)
``sg13g2_nand2_1``         2                Select, compare and enable terms
``sg13g2_nor2_1``          2                Select, compare and enable terms
``sg13g2_a21oi_1``         1                An enable or reset term in one cell
``sg13g2_mux2_1``          1                A hold-or-load or a bypass
``sg13g2_xor2_1``          1                A compare bit or a polarity fix
``sg13g2_inv_1``           2                Polarity
``sg13g2_buf_1``           1                A hold fix or a split load
``sg13g2_buf_4``           1                A long or heavily loaded net
``sg13g2_dlygate4sd3_1``   1, 3 at a        Hold, such as the SRAM inputs' hold
                           channel mouth    of up to 1.05 ns at slow (W3)
========================== ================ ======================================

The ring cluster of the top holds four flip-flops on ``ring_clk``, a NAND2, a
NOR2, a MUX2, an inverter and a delay cell. Tie cells (``sg13g2_tielo``,
``sg13g2_tiehi``) of each cluster hold the spares' inputs, each with at most
eight loads, the Liberty fanout limit.

Reach and clusters
~~~~~~~~~~~~~~~~~~

Reach is set by slack, not by the period (W2). An ECO gate d um away adds
about 0.3 ns at 100 um and 0.5 ns at 200 um at the slow corner, so a register
with a setup slack of s ns can take a spare within (s - 0.1) / 0.002 um. The
slice keeps about +0.4 ns, which allows about 150 um, so slice clusters stand
on a 150 um grid over the logic region. The top keeps over +1.2 ns, which
allows about 550 um, so its clusters stand on a 300 um grid over the spine and
the end strips. A grid tile gets a cluster when it holds at least four
registers, at the register nearest the tile's centre. At the top that register
is never one that global placement left in the centre channel, which
legalization later moves out, so a tile with only such registers gets no
cluster (Y14). Each slice also has three
clusters along each SRAM pin channel, at its mouth (the end nearer the logic),
its middle and its far end, for the bank read registers and the BIST logic
there. These join the channel's placement group, since the channel is an
exclusive region. The ring station of the top has its own cluster at the
centre of the ring registers.

The spare report of each final database gives every register's distance to
the nearest spare of each kind against the reach that its slack allows.

============== ======== ======== ======== ====== ============= =============
Level          Tile     Channel  Other    Spares Share of      Share of
               clusters clusters clusters        cells         cell area
============== ======== ======== ======== ====== ============= =============
lpm_slice      28       6        0        480    2.25%         1.94%
lpm_slice8     14       6        0        284    2.07%         1.76%
kelpfish_lpm   18       0        1        261    1.20%         1.00%
kelpfish_lpm8  18       0        1        261    1.20%         0.99%
============== ======== ======== ======== ====== ============= =============

The tie cells add 170, 100, 94 and 94 cells, 0.14% to 0.27% of the cell area.
The figures are those of the flow at commit 11069e6.

Tie-off and clocking
~~~~~~~~~~~~~~~~~~~~

Combinational spares have every input on a tie cell and their outputs open.
They and the tie cells and tie nets are set dont_touch, so that no repair
takes them, and they are found by the name prefix ``spare_`` (names
``spare_<cluster>_<cell>_<n>``). Spare flip-flops are not dont_touch, because
a kept flop stops the clock tree builder. Only their data, scan and reset
inputs are tied (D, SCD and SCE low, RESET_B high). From release 2.3 their
clock pins join a spare clock gate on their domain's clock before the clock
tree is built (W1, Y1). In a slice the gates of the logic clusters are on the
slice clock at the ``clk`` port, and the gate of each pin channel on the clock
branch of the bank read register nearest its middle cluster, so that no branch
of the root enters the crowded channel. In the top they are on the spine tree
at the ``clk`` pin, and the ring cluster's gate on the output of the ring
clock mux (Release 2.3, Spare clock gates). No spare is in a scan chain, so the chains keep
their members and lengths. Spares are placed, legalized and fixed in the
placement stage, and no later stage moves them.

A metal-only change connects spares by query, cuts and joins nets, and routes
only the changed nets on the metal and via layers. Its stage runs on the routed
database and never moves or adds a cell. A spare flop is stitched into a chain
by a metal change of its SCD and SCE pins. A change on a tie net lifts
dont_touch from exactly the nets and cells that it touches.

Decap cells
~~~~~~~~~~~

The kit's decap cells ``sg13g2_decap_8`` and ``sg13g2_decap_4`` hold 35.5 fF
and 17.9 fF between the rails, from an AC simulation of their transistor
netlists at 1.2 V and the typical corner. The target of each level is four
times the capacitance that its busiest copy switches in a cycle at full load,
P / (V^2 f) at 1.2 V and 125 MHz. Release 2.1 took the power of release 2.0,
and release 2.3 that of its own trial layout (Release 2.3, Decaps and the
rest). Four times is
what fits in the 24-port slice, the fullest level, within half of the row area
that its cells leave, so that the other half stays for antenna diodes and hold
repair. The same
factor is used at every level. Dynamic drop is not a target of the
requirements and is not analysed.

============== ============= =========== ======= ====== ========== ==========
Level          Busiest copy, Switched    Target  Decaps Decap area Rows left
               full load     capacitance                           to fill
============== ============= =========== ======= ====== ========== ==========
lpm_slice      14.09 mW      78.3 pF     320 pF  9,921  16.7%      17.6%
lpm_slice8     7.80 mW       43.3 pF     180 pF  5,485  14.5%      19.3%
kelpfish_lpm   15.92 mW      88.4 pF     360 pF  10,793 10.1%      51.1%
kelpfish_lpm8  13.84 mW      76.9 pF     310 pF  9,171  4.9%       73.3%
============== ============= =========== ======= ====== ========== ==========

The areas are shares of the rows (in a slice, the rows less the SRAMs and
their halos), from the flow at commit 11069e6. In the 24-port slice the decaps
take 48.8% of the room that the cells leave.

Decaps are placed by the route stage before the detailed router runs, in the
free sites that the clock tree and repair leave, guided by the static drop at
the slow corner. Placed before routing, the router routes clear of their
Metal1. The kit's decap cells are spacer cells like the fillers, so a repair
round that removes fillers removes them too. They are therefore placed
locked, metal-only changes never remove fillers, and the spare report compares
each final database's decap count and capacitance with the target (W4).
Fillers take the rest of the rows after routing.

Utilization counts standard cells without fill and decap cells, as the
sign-off command's cell area does, over the slice core less the SRAM
footprints and halos. The spares are counted in it and their share is printed
apart (W5). They add 1.45 points in the 24-port slice and 1.33 in the variant
slice.

Release 2.2: target check of duplicate-address solicitations, as a metal-only change
-------------------------------------------------------------------------------------

A Neighbor Solicitation whose target is a multicast address is invalid (RFC
4861, Neighbor Discovery for IP version 6, section 7.1.1). Up to release 2.1
the block keyed such a solicitation as kind 3 on its target, so a host could
select any result of the ff00::/8 range of the IPv6 table with invalid
solicitations. From release 2.2 kind 3 also needs the first target byte
(``L+48``) to differ from 0xFF, and a solicitation that fails only this test is
kind 1, keyed on its all-zero source like any other IPv6 header that is not
kind 3. The hop limit (``L+7``) and code (``L+41``) tests of that section would
need bytes that stage 1 does not register, at three offsets each, and stay for
a change of the base layers. Both products change, since they share
``key_extract``. This section was revised after its review (Kelpfish-LPM
design review, X1 to X5).

The change is made as a late change to a block whose base layers are taped
out: with the spare cells of release 2.1, on Metal1 to Metal5 and their vias,
at ``kelpfish_lpm`` and ``kelpfish_lpm8``. No cell is added, moved or removed,
and fillers, decaps, the power grid on TopMetal1 and TopMetal2, the pins and
the outline stay. The slices do not change.

Logic
~~~~~

The test reads the eight target bits that stage 1 already registers
(``stage1_target[63:56]``) and gates the kind-3 selection in stage 2. The
functional loads of the solicitation register move from its output to

    stage1_solicit & ~&stage1_target[63:56]

========================== ============================================= ===========================
Cell                       Inputs                                        Output
========================== ============================================= ===========================
4 ``sg13g2_nand2_1``       target bits 56 and 57, 58 and 59, 60 and 61,  ``stage1_target_pair_0_n``
                           62 and 63                                     to ``_3_n``
2 ``sg13g2_nor2_1``        pairs 0 and 1, 2 and 3                        ``stage1_target_half_0``,
                                                                         ``_1``
``sg13g2_inv_1``           solicitation register                         ``stage1_solicit_n``
``sg13g2_a21oi_1``         both halves (A1, A2), ``stage1_solicit_n``    ``stage1_solicit_checked``
                           (B1)
========================== ============================================= ===========================

The stage-1 registers are ``sg13g2_sdfrbpq_1``, which have no inverted output,
so an inverter supplies the inverted solicitation bit and the change takes
eight cells (X6). That is more than one top cluster holds. Bits 56 to 60 lie
near y = 880 um in the west strip and bits 61 to 63 and the solicitation
register near y = 1,120 to 1,245 um (24-port top), so the change takes the two
NAND2 and one NOR2 of cluster ``t00_02`` and the rest from ``t00_03``, except
at the 8-port top, where the inverter nearest the register is that of
``t00_04``. Each spare is the free one of its kind nearest the cells that it
joins.

Only the functional loads move. The solicitation register also feeds the scan
input of the next flip-flop in its chain, and that load stays on the
register's own net, so shift is unchanged (X5).

Timing
~~~~~~

Before the spares were chosen, the paths from the nine registers were timed
flat at both tops, in every mode, at slow and fast, one corner in a session.
On release 2.1 the solicitation register had +3.43 ns of setup at slow in
``func`` (+4.96 ns at the 8-port top) and the target bits at least +6.1 ns
(+5.8 ns), so by the reach rule of the spares (0.1 ns plus 0.002 ns a um)
every spare within 1,600 um would do. The hold paths from these registers end at scan inputs,
and the change only lengthens functional paths. The routed change is timed in
the same way and checked for slew, load and antennas by the flow and by
sign-off (run record Release 2.2 change).

Base and flow
~~~~~~~~~~~~~

Release 2.2's metal-only build is made from its own commit (0c19666), whose
flow this subsection describes. Later releases lay each top out afresh from
their RTL, and the present flow neither rebuilds release 2.1's base nor
applies this change.

The layout inputs have not changed since release 2.1. Every layout stage of
the top runs in ``build/TOP-base`` from release 2.1's RTL, which the flow
takes from that release's commit (and fails if the commit is missing from the
checkout), with the present scripts. A clean rebuild of release 2.1 at its
commit gave final DEFs equal to the release build's, and their SHA-256 are
committed with the script that makes them. The base's final DEF and each
slice's must equal them, or the build stops (X1).

The change stage then applies the committed netlist edit, which finds every
object by query so that one script serves both tops, to the base's routed
database. It routes the changed nets in place and fails on a cell added,
removed or moved, and on a router or antenna violation. Its result is this
release's top in ``build/TOP``, which every later step reads: views, drop,
hand-off, the project's own checks and sign-off. Each top's sign-off
configuration names this release's RTL, takes the netlist synthesized from it
as ``files.synth``, and holds ``[frozen]`` with the base's DEF as its start,
keeping ports, base layers, pins and outline, with Metal1 to Metal5 and their
vias as the changed layers. The nets of the change, the tie nets that the used
spares leave, and the nets that the router rewires besides them are listed
under ``except`` with their reason (X2, X7). The project's equivalence job
proves each changed top equal to this release's RTL and fails against release
2.1's. Scan shift and scan capture run on the changed netlists, with the
resynthesized netlist as the capture reference (X5). The spare report counts
the spares that the change lists as used and keeps every check on the others.

Verification
~~~~~~~~~~~~

The specification, model, bench and RTL changed in one commit. At each tag
count (none, one and two VLAN tags) the bench offers solicitations whose first
target byte is 0xFF, each value with exactly one bit cleared and 0x00, with
the other target bytes random, and checks kind and key: kind 1 with key zero
for 0xFF, kind 3 with the target's upper 64 bits for every other value (X4).
The bench was first seen failing on release 2.1's RTL (run record Target check
1). Every target of the requirements is measured again on the changed tops,
and all four levels are signed off with ``--release``.

Release 2.3: clock power recovery on new base layers
----------------------------------------------------

Release 2.2's 24-port block draws 45.23 mW of standard-cell power at full load
(typical), and its clock network 27.5 mW of it: tree buffers 17.0 mW, clock
gates 4.2 mW and register clock pins 6.3 mW (run record Power 3). The tree
buffers draw 2.7 times what the clock pins that they drive draw. Release 2.3
lays out new base layers for both products from the present RTL, with the
same function, ports, outline, macros and power grid, and with the spares and
decaps kept for later metal-only changes. This section was revised after its
review (Kelpfish-LPM design review, Y1 to Y6).

Targets
~~~~~~~

=========================================== ============== ==============
Figure                                      24-port        8-port
=========================================== ============== ==============
Full-load standard-cell power, typical      41.0 mW        30.5 mW
Release 2.2                                 45.23 mW       32.64 mW
Spare cells, their gates and branches       0.15 mW        0.15 mW
Idle and quarter-load ratios                15% and 40%    15% and 40%
Flat ``clk`` insertion and skew, every mode 5.1 and 0.7 ns 5.1 and 0.7 ns
Clock-path slew at slow, every tree pin     0.2 ns         0.2 ns
Flow hold against sign-off hold at fast     10 ps          10 ps
=========================================== ============== ==============

The targets follow from the breakdown of Power 3 (Y2). In the 24-port block,
spare gates shared by clusters save about 1.0 mW of the spare flops' clock pins
(0.51 mW) and their own branches (0.63 mW), and a slice trunk that keeps its
retune saves 0.88 mW, which gives about 43.3 mW. The remaining 2.3 mW is 15%
of the tree buffers' remaining 15.5 mW, to come from sizing the tree and the
gating. The 8-port variant kept its retune, so it gains only about 0.55 mW
from the spares, and its 30.5 mW needs the same 15% of its tree. Power is
measured as before, on the final netlists with extracted parasitics and the
three runs of Power targets, and the bench and its case data stay as in
release 2.2.

Spare clock gates
~~~~~~~~~~~~~~~~~

The spare flip-flops of neighbouring clusters sit behind a shared spare clock
gate, a ``sg13g2_slgcp_1`` like the gates of synthesis, at most eight in a
slice and sixteen in a top (Y1). A closed gate's clock pin draws about 1 uW, so
the gates and the branches to them stay inside the 0.15 mW allowance. Each
pin channel has one gate for the flops of its three clusters, clocked from the
branch of the bank register nearest the channel's middle cluster, the logic
clusters share the rest of the level's gates by position (one gate for up to
eight flops), and the top's ring cluster has a gate of its own on the ring
clock mux. Each gate's enable is held by a tie-low cell of its own
(``spare_gNN_tielo``), and its test enable is on ``scan_en`` like every
functional gate's, so a flop that a later change stitches into a chain shifts
(Y3). The gates are sinks of the tree, so a flop that a change uses is already
balanced, and the change moves only the gate's enable to its logic.

With the enable tied low the timer passes no clock through the gate, and the
spare flops were left unclocked. Taken as a don't-care instead, the enable
became an endpoint that no path reaches, which the sign-off command's
``constrained`` group fails. The constraints of both levels therefore hold
open, by case analysis in ``func`` and ``capture``, every gate enable that is
still on its ``spare_gNN_tielo_net``, so that the spare flops are clocked,
timed and counted in the insertion and skew like every other flop. A gate
whose enable a change connects to its logic leaves that net, and its enable is
then timed like a functional gate's.

Clock tree
~~~~~~~~~~

Every gated clock net of release 2.2 had a ``sg13g2_buf_16`` at its root,
because the tree builder was given that cell alone as the root buffer, and
most of the slice's 376 ``sg13g2_buf_16`` were these roots, not the trunk. The
roots now choose from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``, and the tree from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_buf_8``, each sized by its load (Y4). The leaves drive at most eight
sinks. The slice's tree builder aims at a slew of 0.17 ns, below the limit of
Clock slew limit by the 1.12 of the slow extraction and a margin, with at
most 400 um of wire between two cells of the tree, because a spare gate's
branch along a 750 um pin channel was otherwise left as one wire at 0.38 ns.
The tree is retuned on the routed and extracted wires before timing repair, in
both levels.

The hold stage of Parasitics and hold first runs up to five clock rounds on
the sign-off extraction. Each grows the driver of every clock net that has a
pin above 0.19 ns at slow in a repaired mode by one size (two above 0.25 ns).
A net driven by a ``sg13g2_buf_16`` gets a buffer half way to its loads, and a
net driven by a gate one beside the gate, since a ``sg13g2_slgcp_1`` reaches
the aim only into a short wire (Y15). Such a buffer delays every load of the
net, so it takes out a buffer of a delay chain ahead of the net's driver where
the tree has one (a buffer fed by a buffer, with one load on each of its
nets), and the branch keeps about the arrival that the tree balanced. Where a
``sg13g2_buf_16``'s own pin is within the aim and only some of its loads are
over it, as on a net with loads on both sides of its driver, a copy of the
driver beside it takes those loads instead, and they keep their number of
stages (Y15). Hold is then repaired against the clock arrivals that stay.

The clock pins' nets and the nets of the clock pin buffers run where no row
lies, and the clock rounds leave them out (Clock pin rows, Y10).

Skew shares
~~~~~~~~~~~

The flat skew limit of 0.7 ns is shared in four terms (Y5). The gap between
the tree builder's estimate and the extracted flat skew was measured at up to
0.16 ns in release 2.1, so the other three add to at most 0.54 ns.

=============================================== ======= =============================
Term                                            Share   Trial B, 24-port and 8-port
=============================================== ======= =============================
Slice tree                                      0.15 ns 0.183 and 0.238 ns (estimate)
Top tree, among the top's own registers         0.25 ns 0.264 and 0.236 ns (estimate)
Slice insertion spread seen by the top          0.14 ns 0.145 and 0.113 ns (estimate)
First three, flat estimate before routing       0.54 ns 0.409 and 0.349 ns
Estimate against extracted flat skew            0.16 ns 0.015 and 0.145 ns
Flat skew at slow, extracted                    0.70 ns 0.424 and 0.494 ns
=============================================== ======= =============================

Some terms came out a little over their own shares, and the three together
stayed inside 0.54 ns. The shares were
accepted on these figures of trial B (run record Release 2.3 trial), with the
hold repair that they cost counted in the hold stage of every level and mode.

Clock gating
~~~~~~~~~~~~

The smallest gated group stays at 4 bits after layouts of both slices at
other settings (Clocks, resets and modes, Clock gates; run record Clock gating
1).

Decaps and the rest
~~~~~~~~~~~~~~~~~~~

Hold is repaired on the parasitics that sign-off reads at the fast corner
(Parasitics and hold, W6). The decap target of each level is four times the
capacitance that its busiest copy switches in a cycle at full load (Decap
cells), measured on the trial layout with all three methods in place and
checked on each final layout by ``make decap-target`` (Y6):

============== ============= =========== =======
Level          Busiest copy, Switched    Target
               full load     capacitance
============== ============= =========== =======
lpm_slice      13.000 mW     72.2 pF     300 pF
lpm_slice8     7.217 mW      40.1 pF     170 pF
kelpfish_lpm   14.471 mW     80.4 pF     330 pF
kelpfish_lpm8  11.627 mW     64.6 pF     270 pF
============== ============= =========== =======

The targets are four times the switched capacitance rounded up to 10 pF, set
on trial A and confirmed on trial B, whose figures these are. The 24-port
slice's target was lowered once, from 310 to 300 pF, when its busiest copy
fell from 13.56 to 12.96 mW between the trials. Release 2.1's targets were
320, 180, 360 and 310 pF. On the release layout the 24-port top drew
15.51 mW, which calls for 350 pF, and its 330 pF stay in release 2.3 as a
listed miss of ``make decap-target``. With the clock pin buffers of release
2.6 the 8-port top's busiest copy draws 12.189 mW, 67.7 pF a cycle, and its
target rose to 280 pF.

IR drop, utilization, channels and the spare reach of every register are
measured again on the new layouts.

Base layers and builds
~~~~~~~~~~~~~~~~~~~~~~

The tops are laid out afresh from the present RTL, which carries release 2.2's
target check as logic, so the new base layers carry it without spares. The
default build, CI and ``make signoff`` no longer rebuild release 2.1's base or
apply release 2.2's change, which stays buildable from its commit (0c19666).
``make def-hashes`` writes the SHA-256 of the four final DEFs of a clean
rebuild to ``eco/release23/base.sha256``, so that a later metal-only change
can prove its base (``make def-hashes-check``).

Sign-off
--------

Both levels of each product are signed off by the sign-off command, each with
a configuration and the locked limits of the specification. Timing is checked in
modes ``func``, ``shift`` and ``capture`` at the slow and fast corners with
extracted parasitics and 5% OCV.

======= ===== ============================== =====================================
Product Level Configuration                  Locked limits
======= ===== ============================== =====================================
24-port top   ``signoff/kelpfish_lpm.toml``  ``signoff/kelpfish_lpm.limits.toml``
24-port slice ``signoff/lpm_slice.toml``     ``signoff/lpm_slice.limits.toml``
8-port  top   ``signoff/kelpfish_lpm8.toml`` ``signoff/kelpfish_lpm8.limits.toml``
8-port  slice ``signoff/lpm_slice8.toml``    ``signoff/lpm_slice8.limits.toml``
======= ===== ============================== =====================================

The throughput figure is printed by the testbench as ``FIGURE lookup_mpps`` from
the ``capacity_v6`` run, which offers back-to-back all-IPv6 longest-prefix
traffic with table updates, and must be at least 65.5 for the 24-port block
and 41.7 for the 8-port variant. No other run prints it.
The targets that the command does not measure are checked by project scripts.

========================================================= ==============================
Target                                                    Checked by
========================================================= ==============================
Insertion delay and skew over both levels                 Flat timing script
IR drop over both levels                                  Flat drop script
Idle and quarter-load power ratios                        Power script on the three runs
Utilization, keep-outs, pin sides, orientations, chains   Floorplan check
Shift through all chains                                  Scan shift simulation
No unknown control output after reset                     Four-state reset simulation
Spare reach, ties, clocks, chains; decap capacitance      Spare and decap report
========================================================= ==============================
