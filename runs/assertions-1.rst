Assertions run 1: the port switch assertion and the verdict of a run
====================================================================

The ``resets`` run of the bench on the RTL in the four-state simulator
reported the ``port_switch`` assertion failed in all sixteen SRAM wrappers at
214 ns, and still ended in ``BENCH PASS``. The assertion was wrong, not the
design, and the run passed because nothing that judged it read the
simulator's report. Both were traced and fixed on commit 6389ff2, whose
layouts are those of release 1.0.

Cause
-----

The run starts in test mode with ``clk`` stopped. In test mode the reset
synchronizers are bypassed, so the wrappers' ``rst_n`` (``core_rst_n``)
follows the ``rst_n`` pin. The bench pulls it low at 2 ns and releases it at
202 ns, then starts ``clk`` at 210 ns. The slice clock gates are open after
reset, so 214 ns is the first rising edge that any wrapper ever sees. A probe
bound to the wrapper of slice 0, bank 0 printed at that edge::

    PROBE t=214000 edge 1 rst_n=1 bist_en=0 men=0 bist_men=0 wen=0 ren=0
    PROBE-SVA t=214000 sampled bist_en=0 past bist_en=x changed=1 past(men||bist_men)=x

``rst_n`` was high, so ``disable iff (!rst_n)`` did not hold the check off.
With no earlier edge, ``$past`` returns the initial value of its expression,
which is unknown for ``logic``. ``$changed(bist_en)`` therefore compared 0
against X and was true, and ``!$past(men || bist_men)`` was X, which fails the
consequent. All four inputs were known and low. ``bist_en`` is ``mbist``'s
``enable``, which is low in ``IDLE``, ``bist_men`` is the bank's ``bist_write
|| bist_read``, also low outside ``MARCH``, and ``men`` is the arbiter's
select, low with no grant and no pending write. No port switched at 214 ns,
so every wrapper failed on the same cycle for the same reason. From the
second edge on (222 ns) ``$past`` held real samples and the assertion held.

The rule, in the design plan (Memories and BIST), is that neither port of a
macro is accessed in the cycle before or after ``A_BIST_EN`` changes. The
design keeps it (``mbist`` spends ``SETUP``, ``LEAD``, ``TAIL`` and ``DRAIN``
on it), and the ``bist`` runs pass the assertion on every switch.

Fix
---

The assertion now starts an attempt at each edge and judges it at the next,
so it only ever compares two real samples::

    port_switch : assert property (@(posedge clk) disable iff (!rst_n)
      1'b1 |=> $stable(bist_en) || !(men || bist_men || $past(men || bist_men)));

Over every pair of consecutive edges out of reset, ``bist_en`` may change only
if neither port is selected at either edge, which is the rule of the plan. A
pair that starts at an edge in reset is not judged, where the old form judged
it at its second edge. In this design ``bist_en`` cannot change across such a
pair, because ``mbist`` leaves reset in ``IDLE``.

``tests/assert/lpm_sram_switch_tb.sv`` drives one wrapper with the kit's SRAM
model. It starts like the ``resets`` run (reset released with the clock
stopped), writes through the functional port, switches to BIST with a quiet
edge on each side, writes through the BIST port and switches back. With
``+plant`` it removes one quiet edge: before or after the rise, before or
after the fall. ``make check-assert`` runs the legal sequence and ``make
check-assert-bad`` the four plants, which must each fail in ``port_switch``.

.. list-table::
   :header-rows: 1

   * - Run
     - Assertion of 6389ff2
     - Corrected assertion
   * - ``resets``, four-state RTL
     - 16 failures at 214 ns, exit 1, ``BENCH PASS``
     - no failure, exit 0
   * - Twelve bench runs, four-state RTL (``make check-bench``)
     - 11 pass, ``resets`` fails
     - 12 pass
   * - Port switch bench, legal sequence
     - fails at 212 ns, the first edge
     - passes
   * - Port switch bench, each of 4 plants
     - fails at the first edge and at the switch
     - fails at the switch (252 ns for the rise, 284 ns for the fall)

From ``make check-assert-bad``, with the simulator's own lines cut off (they
are kept with the tools' log excerpts, ``tools/logs/assertions-1.txt``)::

    check-assert-bad: plant before_rise failed as it should: ... Time: 252000 Scope: lpm_sram_switch_tb.dut.port_switch
    check-assert-bad: plant after_fall failed as it should: ... Time: 284000 Scope: lpm_sram_switch_tb.dut.port_switch

Why the run passed
------------------

The bench sees the ports only, so its ``BENCH PASS`` counts its own checks
and none of the design's assertions. The four-state simulator prints a line for
each failed assertion, runs on to the end and exits 1, but the
``resets`` run on the RTL was judged by its last line, as the testbench notes
then said. None of the project's runners simulated that run, and those that
simulate other runs had gaps of the same kind:

* the power check's RTL runs ignored the exit status and looked only for
  ``BENCH PASS``
* the BIST record and the SRAM select check looked for the bench's
  ``ERROR`` lines, a form that the simulator's lines for a failed assertion do
  not match (the SRAM check still failed on the exit status, the BIST record
  read none)
* no runner failed on a log with an assertion line and exit status 0

``scripts/sim_result.py`` now gives the verdict of every simulation the
project runs. A run fails on a nonzero exit, a time-out, a log cut at 32 MiB,
any failed assertion, ``$error`` or ``$fatal`` line of the simulator or of a
``verilate`` build, any bench ``ERROR`` line, and, where the run prints one,
a last verdict line other than ``BENCH PASS`` (``XPROP PASS`` for the reset
check). The patterns of the simulator's lines are read from the tools folder.
The module writes each run's exit status beside its log, so the BIST record
judges the SRAM check's logs with their status. The bench now also ends a
failed run with ``$error`` after ``BENCH FAIL``, so its exit status shows it.

Runners on a planted failure
----------------------------

``tests/plant/sim_plant.sv`` binds itself into the design's top (or the module
that ``PLANT_TOP`` names) and fails one check 100 ns into the run. ``make
check-runners-bad`` adds it to each runner's simulator command and requires a
``FAIL`` line that names it.

Every case failed on the plant, in 60 s (the first offending line of each, which
the runner also prints, is in the tools' log excerpts)::

    check-runners-bad: bench-concurrent failed on the plant: FAIL bench test=idle on the RTL: the simulator exited with status 1; 1 assertion line
    check-runners-bad: bench-immediate failed on the plant: FAIL bench test=idle on the RTL: the simulator exited with status 1; 1 assertion line
    check-runners-bad: bench-error failed on the plant: FAIL bench test=idle on the RTL: the simulator exited with status 1; 1 error line
    check-runners-bad: bench-fatal failed on the plant: FAIL bench test=idle on the RTL: the simulator exited with status 1; 1 fatal line
    check-runners-bad: log-alone failed on the plant: FAIL sim build/own-checks/runners-bad/status-zero.log: 1 assertion line
    check-runners-bad: xprop failed on the plant: FAIL xprop on the RTL: 439 core cycles, 38 results and 12 ring beats checked, 0 unknown outputs; the simulator exited with status 1; 1 assertion line
    check-runners-bad: xprop-netlist failed on the plant: FAIL xprop on the netlists ...: 439 core cycles, 38 results and 12 ring beats checked, 0 unknown outputs; the simulator exited with status 1
    check-runners-bad: scan failed on the plant: FAIL scan: the simulation unloaded 2 of 2 chains of 4254 shifts; the simulator exited with status 1; 1 assertion line
    check-runners-bad: sram failed on the plant: FAIL sram test=bist on the RTL: the simulator exited with status 1; 1 assertion line
    check-runners-bad: bist-record failed on the plant: FAIL bist record: build/own-checks/runners-bad/sram/run.test=bist.log: 1 assertion line
    check-runners-bad: power failed on the plant: FAIL power: the RTL run workload failed: the simulator exited with status 1; 1 assertion line
    check-runners-bad: power-netlist failed on the plant: FAIL power: the netlist run workload failed: the simulator exited with status 1; 1 assertion line

The ``log-alone`` case judges the log of ``bench-concurrent`` with its status
file set to 0, so only the assertion line fails it. The ``power-netlist`` case
binds the plant into the lockup latch cell, which only the netlists hold, so
the power check's RTL runs pass and its first netlist run fails. With a plant
that fails nothing, the target itself failed (``bench-concurrent passed a
planted failure`` and so on for each runner up to the BIST record, after which
the run was stopped). The port switch bench did the
same: ``make check-assert-bad`` failed with the wrapper's ``port_switch``
taken out (``plant before_rise passed``), and ``make check-assert`` failed on
the assertion of 6389ff2 at its first edge.

Verification on good inputs
---------------------------

On the layouts of release 1.0 of both levels, with the changed runners, the
corrected assertion and the changed bench, the own checks that simulate passed
with the figures of their earlier runs::

    PASS xprop on the RTL: 439 core cycles, 38 results and 12 ring beats checked, 0 unknown outputs
    PASS xprop on the netlists ...: 439 core cycles, 38 results and 12 ring beats checked, 0 unknown outputs
    scan lpm_slice: PASS, 2 chains at 25 MHz over 4254 shifts, 0 failed
    scan kelpfish_lpm: PASS, 12 chains at 25 MHz over 4254 shifts, 0 failed
    PASS sram test=bist on the netlists .../lpm_slice/final.v: 16 macros, slice 1 idle 10340 cycles during BIST of slice 3, slice 3 idle 10340 cycles during BIST of slice 1, 251700 selects at 876936 clock edges ...
    PASS power idle selects: A_MEN and A_BIST_MEN of all 16 SRAMs stay low in the idle window
    PASS power idle/full: 5.1% (limit 15%)
    PASS power quarter/full: 35.3% (limit 40%)
    bench on the RTL: PASS, 12 runs, 0 failed
    PASS sim port switch, plant none

The SRAM check passed all four of its runs (both ``bist`` runs, the slice
netlist under the top RTL and both netlists flat). ``make check-bench`` took
48 s, ``check-xprop`` and ``check-scan`` 55 s together, ``check-sram`` 5.5
minutes and ``check-power`` 7.5 minutes. The sign-off command's design and
bench groups also passed on the changed RTL and bench, in Verilator::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 41 s

``make check-own-bad`` on the same layouts still failed every bad input as it
should (exit 0 in 3.5 minutes). Its reset case, the xprop run without reset,
now also reports ``port_switch`` failures, because the wrappers' inputs stay
unknown there.

What was not checked
--------------------

The release layouts were built from the RTL before this change. The
assertion adds no logic, but the stage stamps hash the RTL files, so the next
build redoes both levels from synthesis. Synthesis
of the changed wrapper was not run, only its lint.

The immediate, ``$error`` and ``$fatal`` plants ran in the four-state
simulator only. In a ``verilate`` build only the concurrent plant ran through
a runner (the power check), and the other kinds were seen on the plant alone
while the patterns were written. The sign-off command's own runs are judged
by the command, and the BIST record takes their exit status from its report.
A log of the SRAM check written before this change has no status file beside
it, so the BIST record now fails on it until the check is run again.

An attempt of ``port_switch`` that starts at an edge in reset is not judged,
so a change of ``bist_en`` between the last edge in reset and the first edge
after it would pass unseen. It cannot happen in this design. A reset that
cuts a BIST run lowers ``bist_en`` right after a BIST access, which
``disable iff`` is meant to exempt. No bench cuts a BIST run with a reset, so
that case was not simulated.

The flat gate-level check and the scan capture check were added after this
record with judgements of their own, and ``make check-runners-bad`` now plants
the failure in both. On the layouts of 80e34cb (those of release 1.1) every
runner failed on the plant, these two on the plant's own assertion line (the
lines are kept with the simulator's other excerpts in ``tools/``).

The RTL of release 1.1 carries the corrected assertion, and its synthesized
netlists equal, byte for byte, those of the RTL before it.
