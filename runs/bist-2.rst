BIST run 2: March C- and idle selects at the macro pins in every bench run
==========================================================================

The own check of SRAM selects now judges every core cycle of all twelve bench
runs, on the RTL and on the release 1.0 netlists. A monitor bound to each
slice ties every SRAM select to a key, table write or BIST run that the slice
has in flight, as the testbench notes define it (SRAM pins), and fails any
select in a cycle with none. The monitor of each macro follows March C-
operation by operation: element order, address direction, row, written data
and read data, with no gap, and at ``bist_done`` the slice's ``bist_fail``
must equal the banks injected at its start. The bench's ``bist`` run injects
bank 0 with ``seed=1`` and bank 3 with ``seed=2``, and every read of
``BIST_RESULT`` must hold exactly the injected bank's bit.

Runs and results
----------------

``make check-sram`` ran on the frozen release 1.0 layouts (``SLICE_BUILD`` and
``TOP_BUILD`` set to them) and passed all 36 runs, twelve on each of the RTL,
the slice netlist under the top's RTL and both netlists (paths shortened)::

    PASS sram test=bist on the netlists .../kelpfish_lpm/final.v, .../lpm_slice/final.v: 16 macros, 375084 slice cycles judged, 244284 idle with no SRAM selected, 121520 reads with a key in flight, 7300 writes each due, 122880 BIST operations in 3 March C- runs, each in order at every macro
    PASS sram test=bist,seed=2 on the netlists .../kelpfish_lpm/final.v, .../lpm_slice/final.v: 16 macros, 375120 slice cycles judged, 244811 idle with no SRAM selected, 120785 reads with a key in flight, 7300 writes each due, 122880 BIST operations in 3 March C- runs, each in order at every macro
    exit 0 after 627 s

Each configuration printed the same counts for every run. The lines of the
``seed=2`` run on the slice netlist show the March C- runs and the injected
bank::

    sram: slice 0 ran March C- in banks 0 to 3 from cycle 19947 to 30186, done 10246 cycles after its start, bist_fail 0000 as injected
    sram: slice 2 ran March C- in banks 0 to 3 from cycle 30792 to 41031, done 10246 cycles after its start, bist_fail 0000 as injected
    sram: slice 2 ran March C- in banks 0 to 3 from cycle 50942 to 61181, done 10246 cycles after its start, bist_fail 1000 as injected
    bist: slice 2 failed in injected bank 3 and passed in the other three, BIST_RESULT 0x00000800
    sram: slice 2: 93780 cycles judged, 70555 idle with no SRAM selected, 2486 reads each with a key in flight, 1819 writes each due to a table write, 8 table writes dropped during BIST, 81920 BIST operations in 2 runs, 412 results, 0 keys in flight at the end

The sign-off bench passed in Verilator at both levels
(``signoff run signoff/lpm_slice.toml --only bench`` and the same for
``kelpfish_lpm``, each with its own ``--out``)::

    PASS  bench        15 of 15 items passed, 69 s
    bist: slice 1 failed in injected bank 0 and passed in the other three, BIST_RESULT 0x00000010
    bist: slice 2 failed in injected bank 3 and passed in the other three, BIST_RESULT 0x00000800

The four-state ``resets`` run used to print 16 failures of the SRAM wrappers'
``port_switch`` assertion at 214 ns. Its cause and the corrected assertion are
in the run record Assertions 1. Before that correction was merged, this work
used a form of its own, which compared two edges that are both out of reset. A
BIST sequencer that goes from ``SETUP`` straight to ``MARCH``, with no quiet
cycle after ``A_BIST_EN`` rises, failed that form (12 failures and simulator
status 1 in the ``bist`` run on the RTL). The form now in the wrapper fails
each switch planted without a quiet edge in ``make check-assert-bad``.

Failures on bad inputs
----------------------

The SRAM cases of ``make check-own-bad`` were run alone, from the commands that
make gives for the target, and each failed as it should::

    check-own-bad: sram-idle failed as it should: FAIL sram test=idle on the netlists .../lpm_slice/final.v: 1 errors, first: ERROR 8064000 sram: slice 3 bank 0: A_MEN 1, A_WEN 0, A_REN 1, A_BIST_MEN 0 in idle cycle 1001, with no key, table write or BIST in flight
    check-own-bad: march-direction failed as it should: FAIL sram test=bist on the netlists .../bad.march-direction.sv: 24 errors, first: ERROR 171864000 sram: slice 3 bank 0: operation 1536 of 10240, solid background, element 2 (up r1 w0) should read row 0 in cycle 21483, but A_BIST_WEN 0, A_BIST_REN 1, A_BIST_ADDR 511, A_BIST_DIN 0xffffffffffffffff
    check-own-bad: bist-bank failed as it should: FAIL sram test=bist,seed=2 on the netlists .../bad.bist-bank.sv: 2 errors, first: ERROR 489480000 sram: slice 2: bist_fail 0001 at bist_done, but only banks 1000 were injected

The sequencer with element 2 running down and element 3 up gave no error of
the bench itself, so only the pin monitor catches it. The one that inverts the
expected data of the next bank also failed the bench's new check::

    ERROR 490048000 bench: BIST_RESULT 0x00000100: expected only bank 3 of slice 2 to fail

The latencies of the key window are the RTL's shortest. With the first read
allowed one cycle later (3 instead of 2), or the last one cycle earlier (7
instead of 6 cycles before the result), the ``workload`` run on the RTL failed
with 40 errors, the first ``A_MEN 1, A_WEN 0, A_REN 1, A_BIST_MEN 0 in idle
cycle 9759`` and ``in idle cycle 9791``.

Run time
--------

``make check-sram`` took 627 s with two runs side by side of two threads each,
while other jobs kept the load of the 15-core machine between 15 and 20. The
two sign-off bench runs and the failure cases ran beside it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs
     - Sum of run times
     - Longest run
   * - RTL
     - 12
     - 69 s
     - 10 s (``bist``)
   * - Slice netlist under the top's RTL
     - 12
     - 595 s
     - 122 s (``bist``)
   * - Both netlists
     - 12
     - 540 s
     - 127 s (``bist``)

.. list-table::
   :header-rows: 1

   * - Fact
     - BIST run 1
     - Now
   * - Injected bank
     - Bank 0 in both runs, checked in the slice's four bits of ``BIST_RESULT``
     - Bank 0 and bank 3, checked in all bits of ``BIST_RESULT`` and in
       ``bist_fail`` at the slice's port
   * - March C- order
     - Not checked
     - Every operation at every macro, with its data and read data
   * - No SRAM selected while idle
     - Two windows of 10,340 cycles in each ``bist`` run
     - Every cycle of the twelve runs, and every select tied to an operation
       in flight
   * - Runs of the check
     - The two ``bist`` runs, on two netlist configurations
     - All twelve runs, on the RTL and two netlist configurations
   * - A run fails on
     - Status, lines starting with ``ERROR``
     - Status, any ``ERROR`` line, a log over 8 MB, one hour without an end

What was not checked
--------------------

The gate-level group of the sign-off command was not run with the changed
bench, nor were the other checks of ``make check-own-bad`` or ``make
signoff``. The sign-off bench still cannot see the SRAM pins, so the idle rule
and the March C- order stay with the own check. A key's window is found by its
tag, which holds while no two keys in flight in a slice share one, as the bench
gives every header a tag of its own. The last seven cycles of a run and the
cycles before a reset are not judged, because a read's window is known only
six cycles after it. The planted select was run on the slice netlist only.
