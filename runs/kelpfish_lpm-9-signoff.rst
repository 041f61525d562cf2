Sign-off run 9: both levels after the second gating redesign
===========================================================

Both levels were built and signed off with ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout with an empty build folder.

First release run (commit c9afbe1)
----------------------------------

The slice passed (``SIGNOFF PASS lpm_slice: 29 passed``). The top failed in
three groups:

* ``crossings``: the scan stitch had put a lockup latch behind a
  synchronizer's first stage, because the crossing's snapshot register now has
  a clock branch of its own next to the write-pointer synchronizer::

      fail synchroniser/u_ring_cdc.write_gray: u_ring_cdc.write_gray[3] to
      u_ring_cdc.u_write_sync.first[3]: stage 1 of 2 must feed one flip-flop of
      its own clock and nothing else, and feeds scan_lockup_1_68,
      u_ring_cdc.u_write_sync.q[3]

  The stitch now moves such a first stage in front of the nearest flop of its
  own branch (commit 06aaeb9). ``signoff run --only crossings`` then passed.

* ``gatesim``: the synthesis netlist failed ten of twelve runs from the second
  random start state, with a result that no header had asked for::

      fail synth/test=idle: fails from seed2: BENCH FAIL: 1 errors, after:
      ERROR 154273000 traffic: result 0xcbc284a93e with tag 0xc409 that has no
      header in flight

  The RTL from random start states showed the same result (seed 5) and a
  random commit count after reset (seed 6). A register behind one of the new
  gates could power up holding its own gate closed (an engine whose slots
  power up free with ``decode_valid`` set, a snapshot request bit at 1), and a
  reset that is low from time 0 acts in simulation only at a clock edge. These
  gates are now also open during reset (commit 45a45eb, design review P16),
  and the RTL then passed the ``idle`` run from twelve random start states.

* ``drc`` stopped with an error after the disk of the machine filled up,
  from logs of a scratch simulation, and was not judged.

Second release run (commit 45a45eb)
-----------------------------------

The slice passed (``runs/lpm_slice-11-signoff.rst``). The top passed crossings
and gate-level simulation, and failed in ``electrical``::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_slice[2].u_slice/res_port[2] 300.7 fF (at most 300)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The repair of the scan enable and test mode trees on the global routes had
left ``rst_n`` driving a gate directly and a slice output 0.7 fF over its
limit. The stage now repairs with a 10% capacitance margin and buffers a reset
port that drives logic (commit d21331e). The run was stopped there.

Top run on the build of d21331e
-------------------------------

``signoff run signoff/kelpfish_lpm.toml --record`` on the layouts that
``make`` built at d21331e:

Every group up to ``mutants`` passed. ``lvs`` failed one item::

    FAIL  lvs          9 of 10 items passed, 1341 s
            fail gds/macros: 1 macros differ from their own GDS files: lpm_slice

The slice's GDS had been written again by ``make slice-build`` after the top's
GDS merged its earlier copy, so the two differ in their stream dates.

With the top's GDS merged again (``make top-gds``), ``signoff run --only lvs``
passed the macro item and stopped on the next one::

    ERROR lvs          10 of 11 items passed, 962 s
            error inside/lpm_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

That run had no sign-off of the slice in its build folder. ``make signoff``
signs the slice off first, in the same build. The top's DRC, started at the
same time as LVS, had run for 85 minutes without a verdict when this record
was written. The stamp of the top's GDS lists the slice's GDS, yet ``make
top-gds`` found the merge up to date after the slice's GDS was written again;
that was not traced.

The stale merge had a plain cause: the slice's GDS was in the stamp of the
top's merge but not among its make prerequisites, so make could merge before
rewriting the slice's GDS. Commit d165bd0 makes it a prerequisite, and the
top's LVS passed in one run on the clean builds that followed (Release 1.0).
