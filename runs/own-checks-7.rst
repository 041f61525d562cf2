Own checks 7: the release build of 8221a9f, both products
=========================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
8221a9f with an empty build folder (Release 2.1). It built the four levels of
both products to GDS with spare cells and decaps, ran the sign-off command on
each product's slice and then its top, and then each product's own checks,
three at a time, with the stricter antenna deck beside the sign-off runs. The
two products ran side by side on a machine that other runs also loaded. The
call ended with status 2. The sign-off command gave ``SIGNOFF PASS`` at all
four levels, and every own check passed except scan capture, at all four
levels::

    FAIL scan capture: lpm_slice8: 2913 flops listed in chains, 2953 scan flops in the final netlist, 2913 flops in the synthesized one, first differences ['spare_c0_end_sdfrbp_1_0', ...
    FAIL scan capture: kelpfish_lpm: 5296 flops listed in chains, 5336 scan flops in the final netlist, 5296 flops in the synthesized one, first differences ['spare_ring_sdfrbp_1_0', ...

The check required the scan flip-flops of the final netlist to be exactly the
chain members, and the spare flip-flops are scan flip-flops outside every
chain (design review W11). Commit 4145cf4 leaves flip-flops named ``spare_``
out of that comparison and fails if one is in the synthesized netlist. It
changes no input of the layouts. Run on the same build, from a checkout of
main at f165816, the corrected check passed at all four levels::

    scan capture lpm_slice: PASS, 2 chains of 4189 flops (4189 took a new value), 256 patterns, 1072384 bits compared (106015 changed by the capture), 0 masked, 0 wrong, ...
    scan capture kelpfish_lpm: PASS, 12 chains of 22052 flops (21490 took a new value), 256 patterns, 5645312 bits compared, ..., 0 masked, 0 wrong, ...
    scan capture lpm_slice8: PASS, 2 chains of 2913 flops (2913 took a new value), 256 patterns, 745728 bits compared, ..., 0 masked, 0 wrong, ...
    scan capture kelpfish_lpm8: PASS, 12 chains of 16948 flops (16543 took a new value), 256 patterns, 4338688 bits compared, ..., 0 masked, 0 wrong, ...

Flat over both levels
---------------------

================================== ============================= =============================
Check                              ``kelpfish_lpm``              ``kelpfish_lpm8``
================================== ============================= =============================
Setup, slow, ``func``              +0.413 ns                     +0.600 ns
Hold, fast, every mode             +0.082 ns                     +0.080 ns
Input hold, fast, ``func``         0.155 ns (``hdr_tag[4]``)     0.139 ns (``hdr_tag[1]``)
Input hold, fast, test modes       0.109 ns (``ring_in_data``)   0.091 ns (``ring_in_data``)
Insertion of ``clk``, slow / fast  3.056 / 1.291 ns              2.775 / 1.173 ns
Skew of ``clk``, slow / fast       0.454 / 0.153 ns              0.567 / 0.217 ns
Insertion of ``ring_clk``, slow    1.596 ns                      1.527 ns
IR drop at 1.25x, VDD / VSS        1.093% / 0.752%               0.320% / 0.560%
Power full / quarter / idle        45.22 / 16.60 / 2.76 mW       32.63 / 11.67 / 2.66 mW
Quarter and idle ratios            36.7% and 6.1%                35.8% and 8.2%
================================== ============================= =============================

Against release 2.0 the 24-port block draws 3.18 mW more at full load (the
busiest slice 15.53 mW against 14.09 mW), and both ratios hold. The 24-port
slice's own VDD drop rose from 0.301% to 0.564% of its 0.8% share. Its worst
point is a group of clock buffers and a clock gate at (799, 900) um, beside
the SRAM column's halo, where the tree of this layout put them. The flat drop
at 1.25 times full load rose from 0.741% to 1.093%, against 2%.

Spare cells and decaps
----------------------

The spare report passed at all four levels. Every register is within the
reach that its slack allows of a spare of every kind, every spare input is on
a tie cell, every spare flop is clocked, none is in a chain, and each level's
decaps hold its target::

    PASS reach nand2_1: worst margin 46.1 um at memory[1].bank.read_data[17]$_DFFE_PP_ (slack 0.611 ns, reach 255.7 um, 209.6 um to c0_end); 4189 registers, 4189 of them timed, 0 out of reach; ...
    PASS spare clocks: 40 flop clock pins, each on the clock of its cluster (clk, ring_clk in ring)
    PASS decaps: 9921 cells (8091 sg13g2_decap_8, 1830 sg13g2_decap_4), 319.988 pF against 320.0 pF, within 0.0355 pF of it
    PASS decaps: 9170 cells (8287 sg13g2_decap_8, 883 sg13g2_decap_4), 309.994 pF against 310.0 pF, within 0.0355 pF of it

The floorplan check printed the spares' share of the placed cell area: 2.36%
in ``lpm_slice`` (61.4% placed), 2.09% in ``lpm_slice8`` (63.4% placed) and
1.26% in both tops.

Test, simulation and layout checks
----------------------------------

Both products::

    scan lpm_slice: PASS, 2 chains at 25 MHz over 4254 shifts, 0 failed
    scan kelpfish_lpm: PASS, 12 chains at 25 MHz over 4254 shifts, 0 failed
    scan lpm_slice8: PASS, 2 chains at 25 MHz over 2978 shifts, 0 failed
    scan kelpfish_lpm8: PASS, 12 chains at 25 MHz over 2978 shifts, 0 failed
    PASS gate-flat test=workload: census of kelpfish_lpm8 (10422) and 4 lpm_slice8 (6106 each) as the netlists hold, BENCH PASS, no error line (669 s)
    PASS xprop on the netlists build/kelpfish_lpm/final.v, build/lpm_slice/final.v: 439 core cycles, 38 results and 12 ring beats checked, 0 unknown outputs
    PASS antenna kelpfish_lpm: 0 gates over a metal ratio of 220 or another rule, 0 standing at most 220, no metal ratio over the rule
    PASS tm2: no TopMetal2 closer than 5 um to a line wider than 5 um over more than 50 um

The chains keep their members and lengths (4,189 flops in the slice, 5,296 in
the top). The gate-level census now counts the decaps and tie cells as cells
without logic. Every bench run passed on the RTL in the four-state simulator,
on both products' netlists flat, and under the SRAM monitor on the RTL, the
slice netlist and both netlists.

Bad inputs on the release build
-------------------------------

* ``make check-spares-bad`` and ``make PRODUCT=8 check-spares-bad``: a spare
  NAND2 input taken off its tie net (``FAIL spare inputs:
  spare_c0_end_nand2_1_0/A is open``), cluster ``t05_00`` moved 400 um
  (``FAIL spare places: ... t05_00 at (1231.1, 79.9) is 320.7 um from its
  tile``) and a database without decaps (``FAIL decaps: no decap cell``). The
  reach items were seen failing on a trial layout whose channel clusters had
  been pushed out of their channels (design review W7), with 154 to 196
  registers out of reach per kind.
* ``make check-scan-capture-bad`` and ``make PRODUCT=8
  check-scan-capture-bad`` with the corrected check: a cut data input and an
  inverted scan select, each failing.

* The flat load, which now leaves out outputs that drive no net, on the
  slice's parasitics with the net ``_01015_`` taken out: it left out the 548
  open spare outputs and failed on the one net (``flat: 548 open outputs
  without parasitics``, ``Error: ... 1 drivers have no parasitics``), run by
  hand with the flat timing script.

The other bad-input targets were not run on this build. They ran on the
variant's first layout (Own checks 6) and on the release 1.1 build (Own
checks 5), and the checks that they exercise did not change.
