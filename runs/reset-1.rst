Reset 1: the core-reset bit and the reset of one side of the crossing
=====================================================================

Two faults of release 2.3's top RTL, both in the ring station and the
crossing FIFO, were mended at commit 46e6d62, and both tops were laid out
again from the mended RTL. The slices are unchanged, and their final DEFs
equal release 2.3's to the byte.

Core-reset bit with the clock stopped
-------------------------------------

In test mode the ring domain runs on ``clk`` and the reset synchronizers pass
the pins straight through. The core-reset bit was set at a ring clock edge that
saw the ring side's core reset low, so ``rst_n`` pulsed with ``clk`` stopped
left it clear. The ``resets`` run now makes that pulse (``clk`` at 40 ns,
``RING_CTRL`` written 3, ``clk`` stopped low, ``rst_n`` low for 200 ns, then
both resets) and reads ``RING_STATUS`` four cycles after ``clk`` runs again.
On release 2.3's RTL (``make check-reset-tests-bad``)::

    ERROR 1455000 bench: reset bits after a core reset pulsed with clk stopped: register 0x01 reads 0x00000006, expected 0x00000003 under mask 0x0000000b
    ERROR 2595000 bench: reset bits after both resets pulsed with clk stopped: register 0x01 reads 0x0000000e, expected 0x0000000b under mask 0x0000000b

The bit now has the ring side's core reset as its asynchronous set, and the
run passes in both products.

Stale word at a ring reset alone
--------------------------------

A ring reset cleared the core side of the crossing asynchronously, and
``update``, which stays out of reset, took ``head_valid`` and the head word
through logic from those registers. The ``reset_skew`` run sweeps each reset
alone over the other domain's clock cycle in 80 steps and lets the parts of
the resetting side clear up to 0.3 ns apart (``tests/reset_skew``). On release
2.3's RTL the reset that reached the read pointer 0.2 ns before the
write-pointer synchronizer, with a ``clk`` edge 0.1 ns after it, made
``update`` take the ``COMMIT`` of entry 0 again::

    ERROR: tests/reset_skew/lpm_reset_skew.sv:96: reset skew: the update unit took register 4 data 0x00000003 at 499340000, which is not the next word written (0 queued)
    ERROR 501765000 bench: COMMIT_STATUS 0x003f5353 after a ring reset 7.90 ns into the clk cycle (skew pattern 0), 0x003d5252 before

The commits received rose from 0x52 to 0x53, the version flipped and every
table-valid bit was set. With the mend (plan, Resets) each side is cleared
only by its own reset in mission mode, empties itself in step with its clock
while the synchronized level of the other reset is low, and reads the other
side's Gray pointer through four stages. The run passes in both products:
4,592 words written, 4,352 taken in order, none taken out of order. The core
reset trials pass on the old RTL too, so they show only that the mend holds on
the ring side.

The two extra stages on the write pointer move the commit flip of the
``capacity_v4`` run from 19.3 to 20.2 cycles to 21.3 to 22.2 cycles over
seeds 1 to 13 (bench limit 25).

Layout
------

Both tops were laid out from the mended RTL with release 2.3's scripts.
Equivalence, crossings, constraints and slack passed, but the flat clock
check of the 24-port top failed on skew:

.. code-block:: text

    FAIL clock skew func slow: 0.837 ns (limit 0.70), late arrivals 3.082 at g_slice[1].u_slice/memory[3].bank.sram.macro/A_CLK to 3.918 ns

The 341 lane registers behind slice gate 2 arrived at 3.674 to 3.918 ns, the
slices' registers at 3.08 to 3.47 ns. Their branch, a 0.26 pF run along the
spine, had taken two midpoint buffers in the hold stage's clock rounds, behind
a chain of nine single-fanout ``sg13g2_buf_2`` that the tree builder had put
in only for delay. A clock round that buffers a net now takes out the chain
buffer ahead of the net's driver (commit 8c46275).

.. list-table::
   :header-rows: 1

   * - Figure, flat, slow unless named
     - 24-port, first layout
     - 24-port, chain buffer out
     - 8-port, first layout
     - 8-port, chain buffer out
   * - Skew of ``clk``
     - 0.837 ns
     - 0.651 ns
     - 0.551 ns
     - 0.477 ns
   * - Latest arrival of ``clk``
     - 3.918 ns
     - 3.732 ns
     - 3.677 ns
     - 3.604 ns
   * - Setup, hold at fast
     - +0.432, +0.052 ns
     - +0.432, +0.062 ns
     - +0.319, +0.056 ns
     - +0.319, +0.057 ns
   * - Input hold at fast
     - 0.109 ns
     - 0.108 ns
     - 0.124 ns
     - 0.130 ns
   * - Clock pins over 0.2 ns besides the clock pins and their roots
     - 1 (0.209 ns)
     - 1 (0.209 ns)
     - 0
     - 0

The figures of the release build are in the release record (Release 7).
Not checked: the reset tree model holds a part at its value where a register
whose reset comes late would load its input, which is the same only while the
crossing is idle, as the run keeps it. A ring edge inside the spread of a ring
reset writing a FIFO entry through a half-cleared station (design review Z5)
and a reset with the other clock stopped (Z6) have no run.
