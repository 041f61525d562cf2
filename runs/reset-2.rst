Reset 2: the first snapshot after a ring reset
==============================================

Release 2.4's crossing kept the core side of the status snapshot handshake
through a ring reset alone. Its request and held snapshot were cleared only by
the core reset, and neither the request logic nor the snapshot clock gate
looked at the synchronized level of the ring reset. With a request pending at
the reset, the ring side, once released, loaded the snapshot that the core had
held before it. ``update`` takes FIFO words until that level falls, so the
snapshot could also miss a ``COMMIT`` taken in the first core cycles of the
reset. The commit count then loaded one short, and recovery rule 3 read a
commit that the core had made as lost. The fault was in both products, in
mission mode only. It was mended at commit 22b76de, and both tops were laid
out again.

Test
----

The ``commit_reset`` run ends an update of four words and a root base in a
``COMMIT`` and asserts ``ring_rst_n`` alone for 200 ns at 33 offsets a quarter
ring cycle apart (0 to 8 ring cycles) after the done answer. Each offset is
taken with the ``COMMIT`` started in six ring cycles counted from the last
release, so that it meets the handshake's round trip of three ring cycles at
every point. After recovery the loaded count must equal ``COMMIT_STATUS``
[7:0]. A first version without the six phases passed on release 2.4's RTL. On
release 2.4's RTL (``make check-reset-tests-bad``) 21 of the 198 trials fail,
at 82 to 182 ns and in phases 0, 4 and 5 only::

    ERROR 490765000 bench: ring reset 82.0 ns after a commit answered done in phase 0: commit count loaded 50, commits received 51 (RING_STATUS 0x00003206, COMMIT_STATUS 0x003f3333)

The 8-port variant fails the same way at 488,125 ns. The run also sweeps a
core reset alone over the same offsets, which release 2.4's RTL passes as
well. Release 2.3's RTL passes the whole run. The run is not among the design
description's runs, which already hold the twelve that sign-off takes, so
``make check-bench`` runs it beside ``reset_skew``.

Mend
----

While the synchronized level shows the ring side in reset, the core side now
holds the request at 0 in step with ``clk``, and the snapshot clock runs. The
first snapshot after a ring reset is then taken once the level rises again,
about 200 ns after ``update`` took its last word, and the ring side is
released later still. The held snapshot is no longer cleared by the core
reset. It changes only when the request toggles, after the ring side's
acknowledge, so neither reset changes it while the ring side loads it.

In the other direction a core reset clears the request, and the ring side may
load the held snapshot once more, which is the last one taken before the
reset, while its level still shows the core up. The level then unloads the
count, and the core takes its first snapshot after the reset within three
cycles of its release. Before the mend the core reset also cleared the held
snapshot asynchronously, so the ring-side register file and count could load
it while it changed (design review Z3, Z7). With the mend both runs pass in
both products.

Layout
------

Both tops were laid out from the mended RTL with release 2.4's scripts. The
slices are unchanged, and their final DEFs equal release 2.4's to the byte.
The 24-port top missed flat skew:

.. code-block:: text

    FAIL clock skew func slow: 0.744 ns (limit 0.70), late arrivals 3.167 at g_slice[2].u_slice/memory[3].bank.sram.macro/A_CLK to 3.911 ns

The collect gate stands at the clock root, about 1.4 mm from its registers at
the east end, and its trunk is a chain of single-load buffers. The hold
stage's clock rounds grew the first to ``sg13g2_buf_16``, found 0.204 ns at the
next one's input and put a buffer at the midpoint. No delay-chain buffer stood
ahead of the driver to come out, so the collect registers arrived 0.16 ns later
(3.55 to 3.91 ns). The hold stage now grows the single-load buffers behind such
a new buffer to the largest size (commit 814dcce). The trunk's
``sg13g2_buf_4`` became an ``sg13g2_buf_16``, and skew fell to 0.603 ns. The
slices and the 8-port top never take this branch and came out byte-equal.

The 8-port top met skew but missed the ring station's spare cluster by 3.4 um:

.. code-block:: text

    FAIL spare places: 1 clusters away from their place (tolerance 20.0 um): ring at (837.4, 1070.5) is 23.4 um from the centre of its 230 anchor registers

The cluster stood 22 um below the registers' centre already after the place
stage, although the rows there had room. Two changes were tried on 814dcce and
not committed.
Moving such a cluster by its offset after legalization and legalizing it again
put it within the tolerance, but it changed every later stage of the 8-port
top. There the hold stage buffered the net of slice gate 2 twice, because the
gate still drove half the run to the first buffer, and the spine registers
behind it arrived at 3.94 ns, for a flat skew of 0.907 ns. With the cluster
moved and the hold stage putting a gate's buffer beside the gate, each gate
took one buffer, but the new tree missed flat skew (0.776 ns), input hold in
the test modes (0.068 ns at ``ring_in_data[7]``) and clock slew at two tree
pins and one diode (up to 0.248 ns). The cluster's miss stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure, flat, slow unless named
     - 24-port, first layout
     - 24-port, repeaters grown
     - 8-port, first layout
     - 8-port, cluster moved (not kept)
     - 8-port, also gate buffers beside the gate (not kept)
   * - Skew of ``clk``
     - 0.744 ns
     - 0.603 ns
     - 0.682 ns
     - 0.907 ns
     - 0.776 ns
   * - Latest arrival of ``clk``
     - 3.911 ns
     - 3.771 ns
     - 3.794 ns
     - 3.939 ns
     - 3.783 ns
   * - Input hold at fast, worst mode
     - 0.080 ns
     - 0.088 ns
     - 0.089 ns
     - 0.079 ns
     - 0.068 ns
   * - Spare places
     - met
     - met
     - ring 23.4 um
     - met
     - met
   * - Clock pins over 0.2 ns besides the clock pins and their roots
     - 0
     - 0
     - 0
     - 1
     - 3

The figures of the release build are in the release record (Release 8).
Not checked: the ``commit_reset`` run steps its offsets 10 ns apart and takes
the handshake's round trip as three ring cycles, so a narrower window or
another clock ratio could fall between its trials.
