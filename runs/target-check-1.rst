Target check run 1: solicitations of a multicast target
=======================================================

From release 2.2 a duplicate-address solicitation is kind 3 only when its
first target byte (``L+48``) is not 0xFF, because a Neighbor Solicitation of a
multicast target is invalid (RFC 4861, section 7.1.1). Such a header is kind 1
with the upper half of its source, zero, as its key. The key extraction, the
reference model and the bench of commit 08a500e follow
this rule. The ``keys`` run passes on that RTL in both products and fails on
the key extraction of release 2.1 (0661c9e) at the three headers whose first
target byte is 0xFF. Each of 28 mutants of the new condition fails the run.

What the bench offers
---------------------

The ``keys`` run ends with the new ``target`` case (Top-level testbench,
Multicast targets). After a core reset the case is loaded, and its 30 headers
are sent twice in order: 0, 1 and 2 VLAN tags, each with the first target byte
0xFF, 0x7F, 0xBF, 0xDF, 0xEF, 0xF7, 0xFB, 0xFD, 0xFE and 0x00, the other 15
target bytes random. Version 0 holds ::/64, the /64 of each of the 27 kind 3
targets and the /8 of each first byte, ff00::/8 among them, each with a result
of its own. A result therefore shows the kind and the whole key, and a key
with the right first byte and a wrong rest hits the /8. Every header must
have a result checked against the loaded table. The header that the bench
offers as the core leaves reset is checked against the miss of a version with
no table, which also carries the kind.

The case adds 544 table writes over the ring, and the 24-port ``keys`` run
grew from 44,280 to 61,650 cycles. The sign-off bench group, all twelve runs,
took 18.5 s of simulation at 24 ports and 14.6 s at 8 ports, against the limit
of 40 s.

Results on the new RTL
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 24 ports
     - 8 ports
   * - ``keys``, four-state simulator
     - ``BENCH PASS``, 30 of 30 target headers checked
     - ``BENCH PASS``, 30 of 30 target headers checked
   * - Twelve runs, four-state simulator (``make check-bench``)
     - 12 of 12 pass
     - 12 of 12 pass
   * - Sign-off ``bench`` group, twelve runs
     - PASS, 16 of 16 items
     - PASS, 16 of 16 items
   * - ``keys`` with the key extraction of 0661c9e
     - ``BENCH FAIL``, 10 errors
     - ``BENCH FAIL``, 10 errors

``make model-check`` passes. It writes the five older cases unchanged, and none
of their 8,200 headers is a solicitation of a multicast target, so no result
of the other runs moves and the burst signature of ``gating`` holds. The new
self-test of the model builds a solicitation for every first target byte at
every tag set, and fails on the rule of release 2.1 at byte 0xFF of each of
the seven tag sets.

Failure on release 2.1
----------------------

With ``rtl/top/key_extract.sv`` of 0661c9e in a copy of ``rtl/``, the 24-port
``keys`` run printed::

    keys: target case
    ERROR 352201000 traffic: tag 0x42fc header 0: res_data 0x00e00c0000, expected 0xf0f005087b (slice masked), states 01
    ERROR 489545000 traffic: tag 0x42fd header 0: res_data 0x00e20d8b2b, expected 0xf0f005087b (slice masked), states 10
    ERROR 489633000 traffic: tag 0x4307 header 10: res_data 0x00220d8b2b, expected 0xf03005087b (slice masked), states 10
    ERROR 489705000 traffic: tag 0x4311 header 20: res_data 0x07020d8b2b, expected 0xf31005087b (slice masked), states 10
    ...
    ERROR 490729000 bench: target case header 0 (0 VLAN tags, first target byte 0xff) has no checked result
    ERROR 490729000 bench: target case header 10 (1 VLAN tags, first target byte 0xff) has no checked result
    ERROR 490729000 bench: target case header 20 (2 VLAN tags, first target byte 0xff) has no checked result
    keys: 27 of 30 target case headers checked
    BENCH FAIL: 10 errors

The 8-port run failed on the same headers, first at 347,481 ns. Decoded:

.. list-table::
   :header-rows: 1

   * - Header
     - Tags, first target byte
     - Expected
     - Seen
   * - 0, as the core leaves reset
     - 0, 0xFF
     - kind 1, miss with no valid table
     - kind 3, miss with no valid table
   * - 0, 10 and 20, twice each
     - 0, 1 and 2, 0xFF
     - kind 1, hit of ::/64, result 0x087B, length 64, 15 nodes (key zero)
     - kind 3, hit of ff00::/8 from its root entry, result 0x8B2B, length 8,
       0 nodes (key from the target)

The other 27 headers passed, as release 2.1 keys them alike.

Mutants of the new condition
----------------------------

The sign-off draw at its default seed put no mutant on the new line. Its one
mutant in ``key_extract`` (a window bit of the ARP test, line 103) was caught
in both products. The new condition was therefore mutated by hand in a copy
of ``key_extract.sv``, in which ``+mutant=N`` selects the change below. The
copy was built once for each product in Verilator with the PDK's SRAM model
and two plain models of the kit cells that the RTL instantiates
(``sg13g2_mux2_2``, ``sg13g2_slgcp_1``), and the ``keys`` run was made once
for each mutant. With no mutant the run passes in both products.

.. list-table::
   :header-rows: 1

   * - ``N``
     - Change
     - Result at 24 and 8 ports
   * - 1 to 8
     - bit ``N`` - 1 of the constant 0xFF cleared
     - all fail. ``N`` = 4, 5, 6, 8 (0xF7, 0xEF, 0xDF, 0x7F) fail only in the
       target case, at the 0xFF headers and at the headers of the new constant
   * - 9 to 16
     - bit ``N`` - 9 of the target byte stuck at 0
     - all fail, only in the target case, at the three 0xFF headers
   * - 17 to 24
     - bit ``N`` - 17 of the target byte stuck at 1, a test of seven bits
     - all fail. ``N`` = 20, 21, 22, 24 fail only in the target case, at the
       three headers with that bit cleared (0xF7 at header 5: seen kind 1 and
       the result of ::/64, expected kind 3 and the result of its own /64)
   * - 25
     - comparison inverted
     - fails in the ``mix`` case
   * - 26
     - comparison stuck at 1 (release 2.1)
     - fails only in the target case
   * - 27
     - comparison stuck at 0
     - fails in the ``mix`` case
   * - 28
     - ``stage1_solicit && (...)`` turned into ``||``
     - fails in the ``mix`` case

28 of 28 fail in both products, 17 of them only in the target case. The
``mix`` case catches the others. Its kind 3 targets start with 0xFE (23
headers), 0xFD (6), 0xFB (2) and 0xBF (1), and none with 0xF7, 0xEF, 0xDF, 0x7F
or 0xFF.

Sign-off groups
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``kelpfish_lpm``
     - 99.309% (1150 of 1158)
     - 98.368% (422 of 429)
     - 93.3% (28 of 30)
     - 100% (20 of 20)
   * - ``kelpfish_lpm8``
     - 99.309% (1150 of 1158)
     - 98.368% (422 of 429)
     - 96.7% (29 of 30)
     - 100% (20 of 20)
   * - ``lpm_slice``
     - 99.611% (512 of 514)
     - 98.788% (163 of 165)
     - 93.3% (28 of 30)
     - 100% (20 of 20)
   * - ``lpm_slice8``
     - 99.611% (512 of 514)
     - 98.788% (163 of 165)
     - 96.7% (29 of 30)
     - 100% (20 of 20)
   * - Bar
     - 90%
     - 90%
     - 85%
     - 70%

The slice levels were run because their bench reads the changed bench files,
the cases and ``key_extract.sv``. The survivors are those of the table in
Top-level testbench, Surviving mutants: ``node_ipv6`` of engine 3 in slice 2
and bit 3 of ``hold_count`` at the top (only the latter at 8 ports), and at
the slices the reset term of the gate enable and, at 24 ports, ``decode_slot``
of engine 3 without reset. The line changed in ``key_extract.sv`` is not among
the uncovered lines or branches.

Commands
--------

``B`` is the build folder of these runs, a cache folder outside the working
tree. The four-state runs used the simulator that ``tools/tools.mk`` names::

    make cases
    make model-check BUILD=$B/build
    python3 scripts/bench_runs.py --design design.json --sim tools/hooks/sim_four_state.sh \
      --work $B/new24 --runs +test=keys --jobs 1
    python3 scripts/bench_runs.py --design designs/kelpfish_lpm8.json --sim tools/hooks/sim_four_state.sh \
      --work $B/new8 --runs +test=keys --jobs 1
    make check-bench BUILD=$B/build
    make check-bench PRODUCT=8 BUILD=$B/build
    signoff run signoff/kelpfish_lpm.toml --only design,bench,mutants,coverage -j 4 --out $B/so24
    signoff run signoff/kelpfish_lpm8.toml --only design,bench,mutants,coverage -j 4 --out $B/so8
    signoff run signoff/lpm_slice.toml --only design,bench,mutants,coverage -j 3 --out $B/soslice
    signoff run signoff/lpm_slice8.toml --only design,bench,mutants,coverage -j 3 --out $B/soslice8

Release 2.1's key extraction was run from a copy, with the design
descriptions copied to ``$B/rtl21`` and every ``rtl/`` path in their
``files`` and ``inc`` pointed into the copy::

    cp -r rtl $B/rtl21/rtl
    git show 0661c9e:rtl/top/key_extract.sv > $B/rtl21/rtl/top/key_extract.sv
    python3 scripts/bench_runs.py --design $B/rtl21/kelpfish_lpm.json --sim tools/hooks/sim_four_state.sh \
      --work $B/old24 --runs +test=keys --jobs 1
    python3 scripts/bench_runs.py --design $B/rtl21/kelpfish_lpm8.json --sim tools/hooks/sim_four_state.sh \
      --work $B/old8 --runs +test=keys --jobs 1

Each mutant ran as ``$B/mut/obj24/bench +verilator+seed+1 +test=keys
+period_ns=8 +mutant=N`` (``obj8`` at 8 ports) from the project root. The
build took the sign-off bench's Verilator options (``--timing --x-initial
unique --x-assign unique -DFUNCTIONAL -DKELPFISH_PORTS=24``, or 8) with the
design's files, ``key_extract.sv`` replaced by the copy.

Not checked
-----------

* No gate-level run. The netlists of both products predate the change, and
  neither synthesis nor equivalence was run on the new RTL.
* The sign-off draw did not reach the new line, so its mutants rest on the
  hand-made sweep, run in Verilator with cell models written for it and not
  with the sign-off command's own.
* The hop limit and ICMP code tests of RFC 4861, section 7.1.1, are not made
  by the block (Kelpfish-LPM interface, Key kinds and extraction), and the
  bench offers no solicitation with another hop limit or code.
