Kelpfish-LPM design review
==========================

The plan was reviewed by reviewers who had only the requirements and the plan.
Each finding was shown with a failing case, and the plan was revised. Findings
R1 to R9 came from the review. S1 to S5 came from a second reading of the
revised plan. P1 and P2 came from the power check on the first routed layout,
and changed the clock plan. P3 and P4 came from a review of that change. P5 to
P8 came from a review of the second change of the clock plan (lanes of the
spine pipeline on the slice clocks, engine gates, registers that load only
when they take something new), which was read against the requirements before
the RTL changed. P9 to P12 came from a review of the third change (gates for
``update`` and the crossing's snapshot register, ``dispatch`` counters that
load only when they move). P13 to P15 came from a review of the fourth change
(the header and collector gates without the 8-cycle hold). Q1 to Q13 came from
the points that release 1.0 left open and from the work on release 1.1. V1 to
V5 concern the 8-port variant, and V6 to V12 came from the work on it. W1 to W5
came from a review of the plan's section on spare cells and decoupling, W6
to W12 from the work on it, and W13 from the record of release 2.1's power. X1
to X5 came from a review of the plan's section on the metal-only change of
release 2.2, by a reader with the requirements, the plan, the released
implementation and the sign-off command's help, and X6 to X9 from the work on
that change, whose targets (``top-base``, ``slice-base``, ``top-eq-bad`` and
the rest) stand in release 2.2's commit, 0c19666. Y1 to Y6 came from a review of the plan's section on release 2.3,
by a reader with the requirements, the plan and the released implementation's
run records, settings and constraints, and Y7 to Y13 from the work on that
release. Y14 and Y15 came from the work on Y10 in release 2.6. Z1 and Z2 are faults of the reset design that simulation found in
release 2.3, and Z3 to Z6 came from the work on their mend. Z7 is a fault of that mend
that simulation found in release 2.4. High severity means wrong results, lost data or a missed target in
normal use, and medium means the fault needs an unusual event or only a field is
wrong. Low means that the design is right but a check, a view or the layout
could let a fault pass or costs more than it needs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Back-to-back longest-prefix keys fill all sixteen slots. With slots bound to phases, a slot that loses meets the same rivals four cycles later and the root reads pile into one bank, giving about 2.6 grants per cycle (3.56 cycles per IPv4 and 6.55 per IPv6 lookup against 3.0 and 6.0).
     - Slots are free of phases. Every waiting slot offers its bank and the arbiter grants a matching with rotating priority. Root words are spread over the banks by key bits. ENGINES is never below four.
     - Arbiter model in the reference model, bench runs ``capacity_v4`` and ``capacity_v6``
   * - R2
     - high
     - Software commits and polls the drain status in the next frame. The answer predates the commit and says drained, while old-version walks in the spine pipeline and slice queues run for about 105 more cycles. A node they read is rewritten with good parity and a wrong result leaves.
     - Walks are counted per version in the top. Commits are numbered and the core reports the last commit whose retired version has drained. Software waits for its own number, since ring reads can pass posted writes.
     - Murphi models (``make model``), bench run ``ring``
   * - R3
     - high
     - After power-up or a core reset alone the version and root bases are reset while the SRAMs hold old or random data. Root entries and result words carry no parity, so the first keys return random results with hit set.
     - A table-valid bit per trie and version, cleared by core reset and set by commit. A key without a valid table returns a miss from dispatch and selects no SRAM.
     - Bench runs ``keys`` and ``resets``
   * - R4
     - high
     - At quarter load slices 2 and 3 are gated. A broadcast write reaches them with no clock edge and is lost there only. The first key after idle meets a stopped input queue, and credits returned while ``res_ready`` was low leak.
     - Each gate's enable contains every event bound for its domain, one stage early and held until captured. The header gate follows ``hdr_valid``, and the collector gate follows the collector's busy, which covers a result held for ``res_ready``. An assertion checks that no event meets a closed gate.
     - Bench run ``gating``, gate assertions
   * - R5
     - high
     - BIST started under traffic raises ``A_BIST_EN`` in the cycle after a granted read, which the macro forbids, and March C- then overwrites the table under live walks.
     - BIST starts only on a slice out of service and empty. Neither port is accessed in the cycle before or after ``A_BIST_EN`` changes, and the wrapper asserts it. The slice returns only after a reload and commit.
     - Bench run ``bist`` on RTL and the final netlist, SRAM wrapper assertions
   * - R6
     - medium
     - A minimum-length core reset arrives between two ring frames while a commit and acknowledged writes wait in the crossing FIFO. They vanish, the version and root bases revert, and no frame is answered as failed.
     - A sticky core-reset bit on the ring side, set by the synchronized core reset and cleared by software. Every write is answered error while it is set.
     - Bench run ``resets``
   * - R7
     - medium
     - With 0.0.0.0/0 and 10.1.0.0/16 in the table, key 10.2.3.4 matches the default route through the depth-0 node and reports length 8. A result held in a root entry has no room for a length.
     - A root entry holds a type bit, a length code and an 11-bit pointer or result index. The depth-0 node takes the covering prefix's length from its root entry.
     - Bench run ``keys`` (lengths /0 to /8), reference model self-test
   * - R8
     - high
     - A 55 um pin channel has 262 Metal3 and Metal5 tracks while two banks need 216 wires, or 297 with the BIST ports. The SRAM inputs need up to 1.05 ns of hold at slow against about 0.3 ns of clock-to-output.
     - BIST pattern and compare at the macro pins, leaving about 15 BIST wires. Channels of 80 um (381 tracks, about 61% used). SRAM inputs from registers in the logic region, with delay cells at the channel mouth.
     - Slice global-route run record in ``runs/`` (channel overflow, congestion map, SRAM pin hold slack, delay cell count)
   * - R9
     - high
     - TopMetal2 ran east to west and the slices own TopMetal1, so the top had only about 40 um per rail of north-south metal. At about 125 mA its drop was about 18 mV (1.5%) against its share, since the top's analysis cannot see the slices' TopMetal1.
     - TopMetal2 straps run north to south above every TopMetal1 strap of both levels, joined by via arrays and fed at five taps per rail on the north and south edges. The slice pattern is symmetric. The 1.6% at full load is split 0.8% per level.
     - IR checks of both levels and the flat drop script, with the full-load IR maps
   * - S1
     - high
     - A commit made during or after a slice's BIST gives the slice valid tables again while its banks hold BIST patterns.
     - A BIST start marks the slice stale and writes during BIST are discarded. Only a full-reload commit whose writes all came after the BIST returns it.
     - Bench run ``bist``
   * - S2
     - medium
     - After a ring reset alone the ring-side commit count restarts while the core's numbering goes on, so an old drained number can match a new commit and software rewrites nodes that live walks still read.
     - After either reset the ring-side count is loaded from the core's count of received commits. Until then commits are answered retry and the drained number reads invalid.
     - Bench run ``resets``, message-level Murphi model
   * - S3
     - high
     - Single-subnet traffic sends every key down one path. A path with eight or more of its reads in one bank holds the slice to one lookup per eight cycles, below the line rate.
     - Table builder rule of at most five of a walk's reads in one bank.
     - Bench run ``subnet``, arbiter model in the reference model
   * - S4
     - high
     - A slice clock gate that closes right after a key arrives leaves the key's credit pulse high across the stopped clock, and the top counts it once per cycle.
     - ``stat_busy`` includes every output pulse, and the gate is held open 8 cycles after ``stat_busy`` is seen low, longer than its round trip. Assertions check that no gate closes while a valid, credit or retire output is high.
     - Bench run ``gating``, gate assertions
   * - S5
     - high
     - A ``TDATA`` write answered retry is lost, but the writes after it and a ``COMMIT`` are accepted, so the commit publishes a table with a missing word.
     - Retry lock. After a retry, ``TDATA`` and ``COMMIT`` are answered retry until ``TADDR`` is written again.
     - Bench run ``ring``, message-level Murphi model
   * - P1
     - high
     - The ``workload``, ``quarter`` and ``idle`` runs on the first routed layout gave 119.6, 66.8 and 27.5 mW of standard-cell power (23.0% and 55.8% against 15% and 40%). The spine pipeline, the collector and the top's tree drew the same power at every load, and an active slice clocked every register in every cycle.
     - Synthesis turns register enables into clock gates at both levels, with ``scan_en`` as their test enable. The reset pins are timed for synthesis, so that gates are inferred behind the bypassed reset synchronizers.
     - Power check, scan shift check, bench runs on the final netlists (sign-off gate-level simulation)
   * - P2
     - medium
     - At idle the collector's gate stayed open, because its enable followed ``res_ready``, which the link holds high. Its tree drew 1.2 mW, and idle power was 15.5% of full load.
     - The collector gate follows the slice results and the collector's busy, which covers a result held for ``res_ready``. An empty collector does not depend on ``res_ready``.
     - Bench run ``gating`` (``res_ready`` held low, then released), assertion ``collect_output_gated``, power check
   * - P3
     - medium
     - The wrapper gates took ``test_mode`` as their test enable, so capture never saw their enables. A slice gate's enable stuck at 0, or ``hdr_valid`` lost from the header gate's enable, passed every scan pattern, and in use the first header after idle met a closed gate. The specification also still said that every gate is open in the test modes, while the inferred gates follow their enables in capture.
     - Every clock gate takes ``scan_en`` as its test enable. The specification's test modes say that the gates are open while ``scan_en`` is high and follow their enables in capture.
     - Scan shift check through all twelve chains, bench runs
   * - P4
     - medium
     - The slice's equivalence job turned its pulse guard off because the chains' lockup latches have no RTL partner, which left the 515 gated branches unchecked for glitches.
     - The netlist copy of the job replaces each lockup latch by a wire, which changes nothing while ``scan_en`` is 0, and the guard stays on.
     - ``make slice-eq`` in CI

   * - P5
     - high
     - With the lane on the slice's gated clock and the hold read as 8 cycles after ``stat_busy`` is seen low, a key that reaches an idle slice passes the lane and enters the slice, and the gate closes before the slice's ``stat_busy`` has come back through the two return stages. The key then waits in a stopped slice with ``stat_busy`` low at the end of the lane, and nothing opens the gate again.
     - The hold count restarts in every cycle with an event in the first stage or ``stat_busy`` high at the end of the lane, so it runs 8 cycles from the last of these. ``stat_busy`` returns four gated edges after the event. The plan and the interface (Slice ports) say so, and assertions check that no slice gate closes while the slice's ``stat_busy`` or a lane output is high.
     - Assertions ``slice_output_gated`` and ``lane_output_gated``, bench runs ``gating``, ``quarter``, ``bist`` and ``resets``
   * - P6
     - medium
     - With random arrivals of IPv6 keys only at a quarter of the rate, the walks in flight in slice 0 reach the threshold of 12 often enough (about 11 to 16% of keys in a model of the arbiter) that slice 1 and its lane are open for much of the run, which the power estimate did not count.
     - None in the design. The quarter run uses the line-rate mix with random arrivals, and there slice 1's clock ran in 24 of 6,000 cycles. The plan states the run's arrival pattern and threshold.
     - Power check (gate activity of the quarter run)
   * - P7
     - low
     - An enable that only saves power (a table register loading only when its input differs, a gate enable stuck at 1) changes nothing at any port when it is stuck at 1, so such mutants survive every test.
     - An assertion checks that an engine gate is closed while its engine is empty and takes no key. The load-on-change enables are listed as equivalent mutants where they survive.
     - Assertion ``engine_empty_closed``, sign-off mutants
   * - P8
     - low
     - The interface still gave the round trip of ``stat_busy`` through the spine pipeline as the reason for the hold, the plan said that the valid and busy stages of the spine pipeline load in every cycle, and the clock tree section did not name the lane flip-flops on the slice clocks or the engine gates in the insertion delay.
     - The interface (Slice ports) and the plan (Clock gates, Clock tree) are corrected.
     - Flat clock check (insertion and skew in all modes)

   * - P9
     - medium
     - The plan said that ``update`` keeps the per-slice flag that a BIST start clears. With ``update`` gated, a start that ``csr`` accepts one cycle after the register-write strobe meets a closed gate, the flag stays set, and a full-reload commit then marks the slice fresh although writes before the start were overwritten by BIST.
     - The flag is the missed bit of ``csr``, which runs on the ungated clock and sees the start itself. ``update`` keeps no copy of ``csr`` state and uses the slice masks without a register. The plan now says so.
     - Bench run ``bist`` (a full reload that includes writes made before the BIST leaves the slice stale)
   * - P10
     - medium
     - The plan's flag rule cleared the flag at every BIST start, which contradicts the interface's rule that only writes before the start or during the run count as missed. A slice tested by BIST with no write since the last commit would never come back.
     - The plan gives the rule as built: an accepted start sets the missed bit only if a table write was broadcast since the previous commit.
     - Bench run ``bist`` (a full reload made wholly after the BIST makes the slice fresh)
   * - P11
     - low
     - A ring reset clears the crossing's pointers asynchronously, so the head-valid term of the ``update`` gate's enable can fall at any time against ``clk`` and the gate's latch can resolve late.
     - None. The same asynchronous clear reached the registers that take the head before the gate existed. A late edge can only reach registers whose inputs the clear is changing in that cycle, which is the case without the gate as well.
     - Bench run ``resets`` (ring reset alone in mid-traffic)
   * - P12
     - low
     - The plan still placed ``update`` and the core side of the crossing on the ungated clock, the unit table did not name the new gates, and the assertion wording left out the register-write strobes and the commit flip.
     - The plan (Units, Clock gates) is corrected, and the ``update`` gate's assertions name every one-cycle registered output.
     - Assertions ``update_event_gated``, ``update_output_gated`` and ``update_idle_closed``

   * - P13
     - low
     - The plan gave the 8-cycle hold and the first spine stage as the rule for every root gate, then said that the header and collector gates close one cycle after the last busy cycle. With the registered enable held one cycle they give edges for two cycles, so an assertion written from the text fires on a correct design.
     - The plan states the header and collector enables, their two closing edges and why they need no hold, and restricts the hold to the slice gates.
     - Assertions ``header_output_gated``, ``collect_event_gated`` and ``collect_output_gated`` in every bench run
   * - P14
     - medium
     - After a core reset nothing is in the header path and ``hdr_valid`` is low, so if the post-reset hold of ``hdr_ready`` lived behind the closed header gate, ``hdr_ready`` would never rise and a parser that waits for it would stall for good.
     - None in the design: the skid buffer counts a low ``hdr_ready`` as busy, so the gate stays open until ``hdr_ready`` rises. The plan now says so.
     - Bench run ``resets`` (``hdr_ready`` low for 8 cycles after each reset, first header after it taken)
   * - P15
     - low
     - ``hdr_valid`` opens the header gate directly. The gate stands at the root, about 1.5 mm from the header pins, and is clocked well before the leaves, so its enable has less time than the registers of ``hdr_in``.
     - None. Sign-off times the gate's enable with the propagated clock against the port's input delay, which counts from the registers' mean clock arrival.
     - Sign-off slack in mode ``func`` (clock gating check on ``u_header_gate``)

   * - P16
     - high
     - Sign-off's gate-level simulation from a random power-up state: a request bit of the crossing's snapshot register that powers up at 1 holds its own gate closed, and an engine whose slots power up free holds a random ``decode_valid``. The reset, low from time 0, acts only at a clock edge, so the first gives a random commit count after reset and the second a result without a header.
     - These gates are also open while their reset is asserted. Found by the sign-off command, not by the review.
     - Sign-off gate-level simulation (random start states), bench runs from random start states

   * - Q1
     - low
     - The four-state ``resets`` run starts with ``clk`` stopped through the first reset. At the first edge the SRAM wrappers' ``port_switch`` assertion compared ``bist_en`` with a ``$past`` value from before any edge, which is unknown, and failed in all 16 wrappers at 214 ns. No port switched.
     - The assertion spans two edges out of reset: ``bist_en`` may change only if neither port is selected at either edge.
     - ``make check-assert`` (legal sequence from a stopped clock) and ``make check-assert-bad`` (four switches without a quiet edge)
   * - Q2
     - medium
     - That ``resets`` run ended in ``BENCH PASS`` with 16 failed assertions, because the runners read the bench's verdict line. The power check's RTL runs ignored the exit status, and the BIST record and SRAM check saw only the bench's own error lines.
     - Every runner judges a run by its exit status and its whole log (a failed assertion, ``$error`` or ``$fatal`` fails it), and a failed bench ends with ``$error``.
     - ``make check-runners-bad`` (a planted failure of each kind in every runner)
   * - Q3
     - medium
     - The chip drives the header inputs with no minimum delay. The header registers sit behind two clock gates, 0.22 ns after the mean arrival that the input budgets count from, and the top's hold repair stopped at its 0.05 ns margin, so flat hold at ``hdr_data[279]`` was 0.038 ns at the fast corner.
     - The top's route stage gives every input port 0.1 ns of hold on the extracted routes in every mode.
     - Own flat timing check, which fails an input under 0.075 ns (run record Top 12)
   * - Q4
     - low
     - A lockup latch stood wherever a chain changed clock-gate branch, 2,705 in the block, with a tie cell each and a jump across each branch's extent, 276 mm of scan wire per slice.
     - A latch only between the ``clk`` tree and the ring clock mux's tree (1 in the block), hold of the shift mode repaired between branches of one tree, and the next branch taken at its nearest end (86 mm per slice).
     - Own scan shift check through every chain, sign-off slack in mode ``shift`` (run record Top 11)
   * - Q5
     - low
     - Without ``scripts/scan_swap.tcl`` the slice floorplan went on with its flops unswapped, and without the stitch script the chains stayed open, each with only a message.
     - Both stages stop with an error.
     - Flow stage stamps, which list both scripts as inputs
   * - Q6
     - low
     - Both ``bist`` runs injected the fault in bank 0, so a BIST that reported bank 0 whatever bank failed would pass.
     - The injected bank follows the seed (bank 0 with seed 1, bank 3 with seed 2), and every read of ``BIST_RESULT`` must show that bank alone.
     - Bench run ``bist``, own SRAM check with a sequencer that reports the wrong bank
   * - Q7
     - low
     - The order and direction of the March C- elements were not checked, and the rule that no SRAM is selected in an idle cycle was checked only in two windows of the ``bist`` run.
     - The SRAM monitor follows March C- at every macro's BIST pins and judges every cycle of every bench run against the keys, table writes and BIST runs in flight at the slice's ports.
     - Own SRAM check on the RTL and both netlists, with a planted idle select and two broken sequencers
   * - Q8
     - low
     - The scan check simulated shift only, so a broken capture path (a cut data input, an inverted scan select) would pass.
     - A capture check loads random states through all chains, captures one cycle with random inputs and compares every captured bit with the synthesized netlist set to the same state.
     - Own scan capture check, with a cut data input and an inverted scan select
   * - Q9
     - low
     - The top's gate-level runs of the sign-off command simulate the slices as RTL, so no run had both routed netlists together.
     - An own check runs every bench run on the routed top with the routed slice in each of the four places.
     - Own flat gate-level check, with a cut slice output and the slice RTL in its place
   * - Q10
     - low
     - Two bad inputs of the own scan check were chain listings of an old layout with 240 latches, so they failed for more than the one flop that they were meant to miss, and the timing bad case asked 0.5 ns of setup, which the new slice meets.
     - The listings are written from the routed slice's chains, and the timing case asks 2 ns.
     - ``make check-own-bad``

   * - Q11
     - low
     - With the new chains the top's setup repair, which kept only 0.2 ns in hand, left a clock-gate enable in ``update`` at +0.786 ns, its logic driving 0.1 pF with 1.7 ns slews.
     - The top's repair keeps 1.2 ns in hand (top setup +1.447 ns in sign-off, against +1.025 ns at release 1.0).
     - Sign-off slack of the top (run record Top 11)
   * - Q12
     - low
     - The integration figures looked up the power breakdown's runs by trace name, while the breakdown names them by load, so the table of power by block could not be printed.
     - The figures read the runs by load name.
     - ``make integration-figures`` on the release 1.1 build, ``make integration-figures-bad``
   * - Q13
     - low
     - The drop check wrote its maps into ``runs/`` of the checkout, so a hand-off made after ``make signoff`` in the same checkout named its commit with ``-dirty``.
     - The maps go into the build, and the committed copies are taken from there.
     - The commit field of the hand-off manifests

   * - V1
     - high
     - With two engines per slice and the 24-port rates halved, four slices at 12 cycles per IPv6 lookup give 41.67 Mpps. That is below the 41.7 Mpps that the ``capacity_v6`` run must show, and the run's table writes win over reads in their banks.
     - The variant's specification asks each slice for 5.75 cycles per IPv4 lookup and 11.5 per IPv6 lookup, 43.5 Mpps for four slices and about 1.57 and 1.48 of the two possible grants per cycle. The cycle-level model gives 5.11 to 5.13 and 9.45 cycles with and without the capacity run's writes (commit fc65a4b).
     - ``make model-rates``, bench runs ``capacity_v4`` and ``capacity_v6`` asserting 5.75, 11.5 and 41.7 Mpps on the RTL and the netlists
   * - V2
     - high
     - In release 1.1 (41.51 mW at full load, 14.96 mW at quarter load, 2.40 mW idle, typical) the top draws about half of the quarter-load power. The variant's full-load run carries 36% less traffic while the top's root tree, spine and ungated groups do not shrink, and at quarter load (10.4 Mpps) one two-engine slice runs near its full rate of 10.9 Mpps, so dispatch may wake a second. The quarter ratio then rises above 40% unless the top's quarter-load power falls.
     - The variant's three runs are traced and both ratios measured at its first layout, before the outline was fixed (Kelpfish-LPM design plan, 8-port variant).
     - The variant's power check at its first layout and on the final netlists, with the breakdown by unit
   * - V3
     - high
     - A two-engine slice is narrower. With the end strips of the 24-port block (183.96 um) the die shrinks to 2625.12 x 2233.98 um, 1.175:1 against 1.4:1. A 2 x 2 block of macros in place of the column makes a slice about 1.58 mm wide and a die near 1.9:1.
     - The SRAM column sets the slice height, and the die keeps the 24-port outline (3129.12 x 2233.98 um, 1.401:1, 6.990 mm2). The slice is 1113.6 um wide from its placed cell area at 62% (62.1% placed), and the end strips take the rest, split equally at 435.84 um west and 436.08 um east.
     - Floorplan check on the variant (1.4:1 within 0.01 and 7 mm2, slice utilization within 5 points of 62%, channels at most 30 um), the locked die-area goal
   * - V4
     - high
     - If the engine count came from a define, the file order or an override at the slice instance, a build with the files in another order or without the define would give the variant four engines or the 24-port block two under the expected names. With one ``ID`` value software could not tell the products apart.
     - Each product has a separate slice module, whose ``ENGINES`` default is 4 in ``lpm_slice`` and 2 in ``lpm_slice8``, and a separate top, which names the slice, the ``ID`` value (0x4B4C504D or 0x4B4C5038) and the ``CONFIG`` reset value (12 or 6) and includes the shared top text. The top instantiates its slice with no override and no unit is copied. The 24-port netlists of both levels came out byte for byte equal to release 1.1's (commit 4094ddf).
     - A bench compile without the product define, which fails, the variant's netlist runs printing its rates, and the 24-port runs unchanged
   * - V5
     - medium
     - While one slice of the variant is out of service for BIST, the other three carry at most 3 x 125 / 11.5 = 32.6 Mpps, below the line rate of 41.67 Mpps. In the 24-port block three slices at release 1.1's measured 5.48 cycles per IPv6 lookup keep 68.4 Mpps against 65.5.
     - BIST on the variant runs at start-up or with the offered load below 32.6 Mpps (Kelpfish-LPM interface, Slices).
     - The variant's bench run ``bist`` with traffic below 32.6 Mpps, served by the other three slices
   * - V6
     - high
     - CI builds both products side by side from one make. The calling make exported the 24-port block's build folders, and the variant's make kept them, because a default assignment does not override the environment. The variant's top synthesis then wrote ``build/kelpfish_lpm/synth.v`` with ``lpm_slice8`` slices, and the 24-port floorplan stopped on a missing LEF master.
     - The build folders of each level are set from the product in the make files, so only the command line overrides them.
     - CI trial of ``.ci/run`` on a clean clone, both products side by side
   * - V7
     - medium
     - The scan shift check of the top looked for the slice chains in a module named ``lpm_slice`` and failed on the variant, where the slice is ``lpm_slice8``.
     - The check takes the slice module from the flow.
     - ``make PRODUCT=8 check-scan``, all 12 chains
   * - V8
     - medium
     - ``make handoff`` collected the variant's views but had no rule for its top views, because each make builds the views of its own product only. The CI trial stopped there.
     - The hand-off target makes each product's views with its own make before it collects all four levels.
     - ``make handoff`` in the CI trial, 13 views read back at each level
   * - V9
     - medium
     - The planted assertion of the runner check binds to the top named by ``PLANT_TOP``, which defaults to ``kelpfish_lpm``. The power check's RTL runs were not given the product's top, so on the variant the plant bound to no module and the run passed.
     - Every runner of the check gets ``PLANT_TOP`` of the product. A bind to a module that is not in the design still passes without a message, so a runner check depends on the name being right.
     - ``make PRODUCT=8 check-runners-bad``, 14 runners failing on the plant
   * - V10
     - medium
     - The mutant group on ``lpm_slice8`` left four survivors: a stuck parity group of engine 1, a stuck slot-mask bit of the arbiter, a result-choice pointer that did not move after slot 0, and an inverted reset term of an engine's clock-gate enable. The bench had no node failing one parity group alone, and no check on the order and timing of results.
     - The ``keys`` run looks up nine probe nodes, each failing one parity group, through every slice alone. The ``gating`` run sends single-read walks with results throttled to one cycle in eight under the age bound and compares the tags and arrival cycles of one burst with a signature recorded for each product. The clock-gate term is equivalent at the ports (testbench notes, Surviving mutants).
     - Mutant group on ``lpm_slice8`` (29 of 30, 20 of 20 control) and ``lpm_slice`` (28 of 30, 20 of 20 control), survivors equivalent
   * - V11
     - high
     - ``make -j2 signoff`` built both levels of a product side by side. The top was synthesized before the slice's timing view existed and took the slice as a black box, while a serial build read the view, so the two gave different top netlists. The synthesis stamp named the view only when it existed, and the top floorplan's stamp named the slice views that existed when it ran.
     - Top synthesis always takes the slices as black boxes, and the top floorplan waits for all of the slice's views.
     - The release build: ``make handoff`` after ``make -j2 signoff`` reruns no layout stage
   * - V12
     - high
     - In the first release attempt the hand-off found those stamps changed, synthesized and laid out both tops again, and rebuilt the 24-port GDS but not the variant's, because each make has rules for its own product only. The release runs then judged layouts that the record runs had not, and the variant's LVS found a GDS that did not match its database.
     - The hand-off brings each product's layouts up to date with that product's make before it writes the views, and the release was run again from a clean checkout.
     - Release 2.0 run record

   * - W1
     - high
     - The plan left the spare flip-flops' clocking open, and each choice fails: a tied clock pin is an unclocked register, which fails the ``constrained`` check at every level; a later change that hangs the flop on a full leaf (eight sinks) breaks the fanout limit or, split by a buffer, delays the moved sinks by about 0.09 ns at fast against +0.07 ns of hold slack; a dont_touch flop stops the clock tree builder; and spares all on ``clk`` turn a fix in the ring side into an unlisted crossing.
     - Spare flip-flops join their domain's clock before the tree is built (slice clock, spine tree, four on ``ring_clk`` at the ring station) and are not dont_touch. Only their data, scan and reset inputs are tied. Combinational spares are dont_touch.
     - Sign-off ``constrained``, ``crossings`` and clock checks at all four levels; the spare report's clock item, which names each spare flop's clock
   * - W2
     - high
     - Reach set by what an added path can afford at 8 ns allows millimetres. At slow a spare NAND2 100 um away adds about 0.29 ns and 200 um about 0.49 ns, against +0.44 ns of slice slack, and no cluster served the SRAM pin channels, where a one-gate fix at the far bank read register, about 770 um from the logic, misses by about 1.2 ns.
     - Clusters on a 150 um grid over the slice logic and a 300 um grid at the top, where the slack allows about 550 um, and at the mouth, middle and far end of each pin channel. The spare report checks every register's distance to the nearest spare of each kind against the reach that its slack allows.
     - Spare report at every level, seen failing on a cluster moved 400 um (``make check-spares-bad``)
   * - W3
     - medium
     - The mix had no delay cell. An enable term added through a spare NAND2 on an SRAM input at a channel mouth gives about 0.36 ns at fast against up to 0.53 ns of macro input hold, about 0.17 ns short. Spare flip-flops outside the chains would leave any added register unscanned.
     - A delay cell in every cluster and three at each channel mouth. Spare flip-flops are resettable scan flip-flops, so a metal-only change can stitch one into a chain.
     - Spare report (count by kind); the metal-only rehearsal
   * - W4
     - medium
     - The kit's decap cells are spacer cells like the fillers, so a repair round that starts by removing fillers deletes every decap, and fill puts back fillers only. No check sees it: the sign-off command's cell area leaves decaps out, static drop does not depend on them, and DRC stays clean.
     - Decaps are placed locked, metal-only changes do not remove fillers, and the spare report compares each final database's decap count and capacitance with the target.
     - Spare report on every final database, seen failing on a database without decaps
   * - W5
     - low
     - If decaps count as standard cells in utilization, the variant slice (64.8% routed) with spares and any useful amount of decap passes the floorplan check's bound of 67%.
     - Utilization counts cells without fill and decap, as the sign-off command's cell area does. The spares are counted in it and their share is printed apart.
     - Floorplan check at all four levels, with the spares' share printed
   * - W6
     - medium
     - With spare flip-flops in the slice, the global routes priced the clock branches into the pin channels up to 0.4 ns late (estimated skew 0.37 to 0.76 ns against 0.17 ns before), and hold repair on those routes put delay cells of up to 0.74 ns on SRAM address inputs that also carry the longest paths. Extracted, the slice kept +0.22 to +0.24 ns of setup instead of +0.50 ns, which also cut the spares' reach to about 70 um. Spare flops on the nearest register's branch and spares without early legalization gave the same.
     - Hold is repaired after the clock tree on placement estimates and after routing on extracted wires, not on the global routes. The slice keeps +0.41 ns (24-port) and +0.60 ns (8-port) at the flow's extraction.
     - Slice layouts at commit 11069e6; sign-off ``timing`` at both slices; spare report reach items
   * - W7
     - medium
     - The pin channels are exclusive placement regions, and the first channel clusters did not join the channel's group, so legalization moved them out of the channel, up to 710 um from their places, and the bank read registers were out of reach of every kind.
     - The spares and tie cells of a channel cluster join the channel's group before legalization. The spare report checks each cluster's place.
     - Spare report ``spare places`` and reach items at both slices
   * - W8
     - low
     - The decap insertion stops just below its target (0.010 to 0.015 pF short), so a report that required the target or more failed every level with the plan met.
     - The report requires the capacitance within one ``sg13g2_decap_8`` of the target, either side.
     - Spare report ``decaps`` item at all four levels
   * - W9
     - low
     - The flat timing load failed on 548 unannotated drivers, the open outputs of the spare cells, which drive no net and have no wire.
     - The load does not count a driver pin that has no net, and says how many it left out.
     - Flat timing and clock checks at all four levels

   * - W10
     - low
     - The layout settings left decaps out because they were said to break the Metal1 spacing rule next to some cells, with no run behind it. Placed after routing by a step that ignored the wires, 6,924 of 19,985 decap sites of the slice would have overlapped (6,480, a short) or come within 0.18 um (444, M1.b) of the router's Metal1. Next to any cell a decap breaks nothing, since abutted cells keep at least 0.235 um of Metal1 apart.
     - Decaps are placed before the detailed route and locked, and the router routes clear of them. The fill step after routing places fillers only. The settings say why.
     - Run record Decaps and DRC (three placements, no marker outside the SRAMs, a planted Metal1 box failing M1.b); sign-off DRC at all four levels of release 2.1
   * - W11
     - low
     - The scan capture check required the scan flip-flops of the final netlist to be exactly the chain members. The spare flip-flops are scan flip-flops outside every chain, so the check failed at all four levels in the release 2.1 record run, with the layouts right.
     - Flip-flops named ``spare_`` are left out of that comparison, and the check fails if one of them is in the synthesized netlist.
     - ``make check-scan-capture`` and ``make PRODUCT=8 check-scan-capture`` on the release 2.1 build; ``make check-scan-capture-bad``
   * - W12
     - low
     - On a trial layout of the variant's top the sign-off command's routing check found one Metal1 spacing fault at ``u_spine_pipe.slice_upd_ptr[37]`` beside a scan flip-flop, where the flow's own check after routing had found none. The same trial read one slice output at 301 fF against 300 fF.
     - The next layout, with the limits repaired with 20% in hand on the global routes, passed both. Why the flow's check and the command's differed was not found, so the command's routing check stays the judge.
     - Sign-off ``routing`` and ``electrical`` at all four levels of release 2.1

   * - W13
     - low
     - Release 2.1's 24-port block draws 3.18 mW more than release 2.0 at full load (45.22 against 42.04 mW). Every spare flip-flop is clocked whenever its domain runs, so the spare flops' clock pins cost 0.51 mW, their branches and the slice trunk, whose retune on the global routes was undone with spare flops present (359 ``sg13g2_buf_16`` against 19), 2.31 mW. The plan set no power allowance for spares, and the decap target rests on release 2.0's power (now 3.7 times the switched capacitance, not 4).
     - For the next release that changes base layers: each cluster's spare flops behind a spare clock gate held off by the cluster's low tie, which a metal-only change turns on; a slice trunk that keeps its retune (smaller trunk buffers, or retune on routed wires) within the skew target; a power allowance for spares in the plan and a decap target from a layout that has them. Release 2.2 changes no base layer and carries the rise.
     - Run record Power 3 (breakdown by kind of both releases, both products)
   * - X1
     - high
     - The plan asked that the base equal release 2.1's DEF, but no DEF or hash of release 2.1 was committed or in the hand-off manifests, and a checkout of the release commit lacks the ECO stage and the corrected scan capture check, so rebuilding that commit whole fails its own checks.
     - The present scripts, whose layout inputs are unchanged since release 2.1, rebuild the base from release 2.1's RTL taken from its commit, and stop if the commit is missing. A clean rebuild of release 2.1 gave the hashes of its four final DEFs, committed with the script that writes them, and every base and slice build is compared with them.
     - ``top-base`` and ``slice-base`` in every build, CI and ``make signoff``; ``base-hash-bad``; a base built from this release's RTL failing the comparison (run record Release 2.2 change)
   * - X2
     - high
     - With the RTL changed in place and nothing else, ``make signoff`` and CI would place and route a new top from the changed RTL and sign that off, so the metal-only top would never be judged. The equivalence job of the ECO stage proved only slice changes.
     - The top's build target, CI and ``make signoff`` build the base and then the changed top. Each top's configuration names this release's RTL, takes the netlist synthesized from it as ``files.synth`` and holds ``[frozen]`` against the base. The equivalence job proves the changed top.
     - ``signoff run --release`` at both tops with ``frozen`` passing; ``make top-eq`` at both tops; ``make top-eq-bad`` against release 2.1's RTL
   * - X3
     - high
     - The test needs more cells than one top cluster holds, the stage-1 registers stand in the west strip where the top's clusters are 300 um apart, and by the reach rule one more hop costs about 0.7 ns against the top's smallest slack, before four levels of drive-1 gates.
     - The slack at the stage-2 endpoints of the nine registers was read at both tops in every mode before the spares were chosen, the spares are the nearest of each kind, and the routed change is timed at slow and fast and checked for slew, load and antennas. A top that cannot carry the change would take new cells in free sites with no placed cell moved, and the metal-only result would be listed as missed there.
     - ``make eco-paths`` before and after at both tops; sign-off timing and electrical checks of the changed tops
   * - X4
     - medium
     - Cases of 0xFF and 0xFE differ only in bit 56, so an RTL that tests that bit alone passes them, equivalence then proves the netlist equal to the wrong RTL, and a netlist edit that leaves seven inputs tied high passes too.
     - At each tag count the bench offers 0xFF, every value with exactly one bit cleared and 0x00, and checks kind and key.
     - ``keys`` run in both products; 28 mutants of the new condition (run record Target check 1)
   * - X5
     - medium
     - The net that reaches every kind-3 load is the solicitation register's output, which also feeds the next flip-flop's scan input. If that load moved behind the new gates, a 1 shifted out of the register would be lost whenever the eight target flip-flops hold all ones, and equivalence (scan enable held at 0), shift timing and scan checks that read the base netlist would all pass.
     - The change moves only the functional loads and fails if the net has no scan load. Scan shift and scan capture run on the changed netlists, with the resynthesized netlist as the capture reference.
     - ``check-scan`` and ``check-scan-capture`` on both changed tops; the shift check failing (chain 3, 3 bits) on a trial change that moved the scan load too
   * - X6
     - low
     - The plan counted on the registers' inverted outputs to save a cell, but the stage-1 registers are ``sg13g2_sdfrbpq_1``, which have a true output only.
     - An inverter from the same cluster gives the inverted solicitation bit. The change takes eight spares: four NAND2, two NOR2, an inverter and an AOI21.
     - ``spares.used`` of the change stage and the spare report at both tops
   * - X7
     - low
     - Besides the changed nets the router rewired a few um of five nets at the 24-port top and nine at the 8-port top, at slice pins far from the change. A run that only cut and rejoined one tie net at the far edge of the die rewired most of the same nets, so the router does this in any detailed routing of the base.
     - The nets are listed under ``[frozen]`` ``except`` with this reason, and the frozen check shows that no other net and no layer outside Metal1 to Metal5 moved.
     - Sign-off ``frozen`` at both tops; run record Release 2.2 change
   * - X8
     - low
     - Both products build side by side in ``make -j2 signoff``, and a single extraction folder for release 2.1's RTL would be emptied by one product while the other read it.
     - Each product extracts release 2.1's RTL into a folder of its own.
     - ``make -j2 signoff`` of release 2.2
   * - X9
     - low
     - The equivalence job against release 2.1's RTL ends inconclusive after about 12 minutes, with 130 points that differ and the change's spare gates named as suspects, but no trace of a case in which the designs part.
     - ``top-eq-bad`` accepts only a run that reports a difference. Run once a product, not in CI, because of its time.
     - ``make top-eq-bad`` at both tops (run record Release 2.2 change)
   * - Y1
     - high
     - One spare clock gate for each cluster means 155 gates in the 24-port block and 99 in the variant. At about 1.9 uW for a closed gate they draw 0.29 and 0.19 mW before any branch, over the allowance, and save only part of the spare flops' 0.51 mW.
     - Neighbouring clusters share a spare gate, at most eight in a slice and sixteen in a top. The spare cells, their gates and the branches to them may draw at most 0.15 mW in each product at full load.
     - ``make power-breakdown`` (spare kinds, limit 0.15 mW) and ``make check-spares`` (gate count) in both products; ``make power-breakdown-bad``
   * - Y2
     - high
     - Neither power target followed from the breakdown of release 2.2. Undoing release 2.1's whole rise leaves the 24-port block near 42.2 mW, and the variant, which kept its retune, gains only 0.2 to 0.4 mW from the named causes.
     - The targets are derived method by method, 41.0 mW and 30.5 mW, the part left after the spare and retune recovery being 15% of the tree buffers' power. The trial layouts measure each method's yield.
     - ``make power-breakdown`` (total, limit of each product) on the trial and final layouts; run record Release 2.3 trial
   * - Y3
     - medium
     - With a spare gate's test enable tied low, a spare flop that a later change stitches into a chain holds in every shift cycle in which its new enable is 0, so every later bit of that chain is wrong.
     - The spare gates' test enable is on ``scan_en``, like every functional gate's. It is 0 in ``func``, so it costs no power.
     - ``make check-spares`` (gate scan enables); scan shift of the metal-only rehearsal that stitches a spare flop into a chain (run record Spare flop rehearsal)
   * - Y4
     - medium
     - The plan sized the trunk to a clock slew limit that neither level's constraints set. A smaller buffer on a branch to a bank slows the SRAM clock edge and raises the hold of every SRAM input, by up to 0.33 ns at the kit's slowest clock slew, against the derivation at about 0.2 ns.
     - Both levels' constraints limit the clock-path slew to 0.2 ns in every mode. The project's check reads it at every pin of the clock network at slow and fast in every mode, and ``make signoff`` fails where one is over.
     - ``make check-clock-slew`` at all four levels; ``make check-clock-slew-bad``
   * - Y5
     - medium
     - Skew shares that add to 0.7 ns leave nothing for the gap between the tree builder's estimate and the extracted flat skew, measured at up to 0.16 ns, so the variant would land near 0.86 ns.
     - Four terms: slice tree, top tree, the slice's insertion spread seen by the top and the measured gap. The first three add to at most 0.54 ns and were accepted after the flat clock check passed on the trial layouts.
     - ``make check-clock`` (flat insertion and skew at slow and fast in every mode) on the trial and final layouts of both products
   * - Y6
     - low
     - Set before the tree changed, the decap target could only rest on release 2.1's switched capacitance of 86.3 pF and come out at 345 pF.
     - Each level's target is four times what its busiest copy switches at full load on the trial layout with all methods in place, and is checked again on the final layout.
     - ``make decap-target`` on the final layouts of both products; ``make decap-target-bad``
   * - Y7
     - low
     - Every gated clock net of release 2.2 had a ``sg13g2_buf_16`` at its root, since the tree builder was given that cell alone for roots. In the 24-port slice these were most of the 376 ``sg13g2_buf_16``, not the trunk.
     - The roots take ``sg13g2_buf_4``, ``sg13g2_buf_8`` or ``sg13g2_buf_16`` by load, and the rest of the tree ``sg13g2_buf_2`` to ``sg13g2_buf_8``.
     - ``make clock-tree-figures`` (buffers by size at each level)
   * - Y8
     - low
     - With a spare gate's enable tied low the timer passes no clock through it, so the 68 spare flops of the 24-port slice were unclocked and untimed, and neither their balance nor their paths were checked.
     - The constraints hold open, by case analysis in ``func`` and ``capture`` at both levels, each spare gate's enable that is still on its tie net, so that the spare flops are clocked and timed like the flops that a change would use, and a connected gate's enable is timed. Taken as a don't-care instead, the enable was an endpoint that no path reaches, which the sign-off command's ``constrained`` group failed.
     - ``make check-clock`` (spare flops among the sinks); sign-off ``constrained`` and timing at all four levels
   * - Y9
     - low
     - A spare gate's branch runs the length of a pin channel, about 750 um, and the tree builder left it as one wire at 0.38 ns of clock slew at slow in the 8-port slice.
     - The slice's tree builder aims at 0.17 ns with at most 400 um between tree cells, and the hold stage grows the drivers of clock nets above 0.19 ns at slow on the sign-off extraction.
     - ``make check-clock-slew`` at all four levels
   * - Y10
     - low
     - No row lies in the centre channel between the south slices, so a millimetre of wire runs from each clock pin of the top to its root at the spine. On the specification's drive (``sg13g2_buf_4``) the root buffers' inputs read about 0.26 ns at slow, over the 0.2 ns limit.
     - Two short rows at the channel's south end, under its blockage, hold a ``sg13g2_buf_16`` for each clock pin, fixed in place, which drives the millimetre of wire (plan, Clock pin rows). The pins then read about 0.06 ns and the root inputs about 0.1 ns at slow. A buffer beside a pin without such rows was legalized onto the spine, a stronger drive of the clock pins breaks the specification's driving cell (sign-off ``sdc``), and eight times the spacing up the channel left 0.197 and 0.204 ns.
     - ``make check-clock-slew`` at both tops (clock pins, pin buffers and root inputs)
   * - Y11
     - low
     - The project's flat checks read the nominal extraction at slow and fast, while sign-off scales the capacitance by 1.12 and 0.88, so fast hold and slow slew read better than sign-off's (the 8-port slice's worst clock slew 0.377 against 0.418 ns).
     - The flat checks read the corner copies that the final stage writes beside the nominal file, and the power check the nominal file.
     - ``make check-flat-timing``, ``make check-clock`` and ``make check-clock-slew`` at all four levels
   * - Y12
     - low
     - Extracted in a session of its own, the 8-port top's final parasitics have no net for the 224 unused header input bits, and every flat check failed on them as unannotated drivers.
     - An input port that drives no load is counted like an open output.
     - The flat checks of the 8-port top
   * - Y13
     - low
     - The clock tree figures left the flops behind spare gates out of the sinks matched against the clock check, which times them once the tied gates are held open, so the figures failed on every layout with spare gates.
     - The flops behind a spare gate count as sinks in the figures as in the check.
     - ``make clock-tree-figures`` in both products; ``make clock-tree-figures-bad``
   * - Y14
     - low
     - Global placement leaves some ring registers in the centre channel, where legalization later moves them out. At the 8-port top four of them made a spare tile of their own, and its cluster was legalized 375 um from that tile, at the spine.
     - At the top a spare cluster is not anchored on a register inside a hard placement blockage, so such a tile gets no cluster.
     - ``make check-spares`` at both tops
   * - Y15
     - low
     - The hold stage's clock rounds put a buffer half way to a net's loads. A slice gate (``sg13g2_slgcp_1``) still drove half of its run and was buffered again in each of five rounds, and a tree net with loads on both sides of its ``sg13g2_buf_16`` got a buffer toward the middle of all of them, further from the far ones. At the 8-port top the first cost flat skew (1.041 ns) and the second the clock-path limit (0.220 ns).
     - A gate's buffer goes beside the gate. Where the largest buffer's own pin is within the aim, a copy of it beside it takes the loads over the aim, so they keep their number of stages.
     - ``make check-clock`` and ``make check-clock-slew`` at both tops; the hold stage's log
   * - Z1
     - medium
     - In test mode the ring domain runs on ``clk`` and the synchronizers pass the resets straight through. The core-reset bit was set only at a ring clock edge that saw the core reset, so ``rst_n`` pulsed with ``clk`` stopped, as the tester may do between shifts, left it clear. ``RING_STATUS`` then read 0x6 (0xE with both resets), and writes were answered done although the core had lost its version and tables.
     - The ring side's core reset sets the bit asynchronously.
     - Bench run ``resets`` (core reset and both resets pulsed with ``clk`` stopped in test mode); ``make check-reset-tests-bad``
   * - Z2
     - high
     - A ring reset alone cleared the core side of the crossing asynchronously, and ``update``, which stays out of reset, took ``head_valid`` and the head word through logic from those registers. Where the reset reached the read pointer before the write-pointer synchronizer and a ``clk`` edge fell between, ``update`` took a word again. A replayed ``COMMIT`` raised the commits received by one, flipped the version back and set every table-valid bit, and recovery rule 3 read the extra commit as the software's own.
     - No register of a domain that stays out of reset takes its input from registers that the other domain's reset clears (plan, Resets). In mission mode each side of the crossing is cleared only by its own reset, empties itself in step with its clock while a synchronized level shows the other domain in reset, and reads the other side's pointer through four stages, so that the pointer's jump never overtakes the level.
     - Bench run ``reset_skew`` with the reset tree model (the trials of a ring reset alone); ``make check-reset-tests-bad``
   * - Z3
     - medium
     - The ring side had the same pattern at a core reset alone. The station's snapshot, commit count and answer registers took ``snapshot_valid``, ``full``, the loaded bit and the ring side's copy of the core reset from registers that the core reset cleared, so a commit count could load from a half-cleared snapshot.
     - The same mend on the ring side. The loaded bit and the station's answer use the synchronized level of the core reset, and the ring side refuses writes and unloads the commit count in step with its clock.
     - Bench run ``reset_skew`` (the trials of a core reset alone). The old RTL passes these trials too, so they show the mend holds and not that the fault was reached.
   * - Z4
     - low
     - The core-reset bit is set asynchronously, and the station's registers read it directly, so at the edge where it is set they can take different values of it.
     - None. It is a single bit that only a core reset sets, and whatever the station decides at that edge is undone by the core reset, which empties the crossing FIFO and makes every later write fail until software has seen the bit.
     - Bench run ``resets``
   * - Z5
     - low
     - In the first three core cycles of a ring reset the core side may still take words queued before it. A ring edge inside the reset's own spread could write a FIFO entry through a half-cleared station, but only from a state that a legal ring cannot produce (a header beat where the low data beat of a posted write was due), and such an entry could then reach ``update``.
     - None. The ring's frame rules exclude the state.
     - Not covered by a run
   * - Z6
     - low
     - Each side now empties its half of the FIFO at the other domain's reset in step with its own clock, so in mission mode a reset relies on the other clock running while it is low. With ``ring_clk`` stopped through a core reset, the ring side would keep its pointer and the core would take old words once released.
     - The interface gives each reset's minimum length in cycles of both clocks, and the integration notes (Resets) require both clocks to run while either reset is low in mission mode.
     - Not covered by a run
   * - Z7
     - high
     - A ring reset alone left the core side's snapshot request and held snapshot as they were. With a request pending at the reset, the ring side, once released, loaded a snapshot held from before a ``COMMIT`` that ``update`` took in the first core cycles of the reset, and the commit count loaded one short. Recovery rule 3 then read the commit as lost, and the repeated update was written into the current version and its commit flipped the version back to the retired table.
     - While the synchronized level shows the ring side in reset, the core side holds the request at 0, so the first snapshot after a ring reset is taken once the ring side is up again (plan, Resets). The held snapshot is no longer cleared by the core reset and changes only when the request toggles, so neither reset changes it while the ring side loads it.
     - Bench run ``commit_reset``; ``make check-reset-tests-bad``

The remaining bench runs (``workload``, ``quarter`` and ``idle``) give the
activity for the power and IR targets and cover no single finding.
