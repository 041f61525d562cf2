Own checks 6: the release build of 8be12a8, both products
=========================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
8be12a8 with an empty build folder (Release 2.0). It built the four levels of
both products to GDS, ran the sign-off command on each product's slice and
then its top, and then each product's own checks, three at a time, with the
stricter antenna deck beside the sign-off runs. The two products ran side by
side. The whole call took 4,970 s and ended with status 0. Every own check of
both products passed, and no line of the log begins with ``FAIL``.

The slice layouts of the 24-port block are those of release 1.1, byte for
byte. Its top is synthesized with the slices as black boxes, so its layout is
new (design review V11).

Flat over both levels
---------------------

================================== ============================= =============================
Check                              ``kelpfish_lpm``              ``kelpfish_lpm8``
================================== ============================= =============================
Setup, slow, ``func``              +0.507 ns                     +0.595 ns
Hold, fast, ``func``               +0.086 ns                     +0.057 ns
Hold, fast, ``shift``, ``capture`` +0.086 ns                     +0.044 ns
Input hold, fast, ``func``         0.182 ns (``ring_in_data``)   0.158 ns (``ring_in_data``)
Input hold, fast, test modes       0.093 ns                      0.105 ns
Insertion of ``clk``, slow / fast  3.015 / 1.280 ns              3.068 / 1.292 ns
Skew of ``clk``, slow / fast       0.390 / 0.137 ns              0.472 / 0.170 ns
Insertion of ``ring_clk``, slow    1.543 ns                      1.595 ns
IR drop at 1.25x, VDD / VSS        0.741% / 0.655%               0.335% / 0.557%
Power full / quarter / idle        42.04 / 15.11 / 2.22 mW       32.61 / 11.46 / 2.50 mW
Quarter and idle ratios            36.0% and 5.3%                35.2% and 7.7%
================================== ============================= =============================

Excerpts of the variant::

    PASS hold shift fast: worst slack 0.044 ns (limit 0.000), TNS 0.000 ns
    PASS input hold shift fast: worst 0.105 ns at ring_in_data[0] (limit 0.075), 0 of 469 timed inputs short
    PASS clock skew func slow: 0.472 ns (limit 0.70), late arrivals 2.596 at u_collect.g_slice_buffer[3].u_buffer.entry[178]$_DFFE_PP_/CLK to 3.068 ns
    PASS power idle/full: 7.7% (limit 15%)
    PASS power quarter/full: 35.2% (limit 40%)

Test, simulation and layout checks
----------------------------------

Both products::

    scan lpm_slice: PASS, 2 chains at 25 MHz over 4254 shifts, 0 failed
    scan kelpfish_lpm: PASS, 12 chains at 25 MHz over 4254 shifts, 0 failed
    scan lpm_slice8: PASS, 2 chains at 25 MHz over 2978 shifts, 0 failed
    scan kelpfish_lpm8: PASS, 12 chains at 25 MHz over 2978 shifts, 0 failed
    scan capture kelpfish_lpm: PASS, 12 chains of 22052 flops (21621 took a new value), 256 patterns, 5645312 bits compared (391621 changed by the capture), 0 masked, 0 wrong, ...
    scan capture kelpfish_lpm8: PASS, 12 chains of 16948 flops (16544 took a new value), 256 patterns, 4338688 bits compared (340619 changed by the capture), 0 masked, 0 wrong, ...
    PASS gate-flat test=workload: census of kelpfish_lpm (1158) and 4 lpm_slice (521 each) as the netlists hold, BENCH PASS, no error line (17 s)
    PASS gate-flat test=workload: census of kelpfish_lpm8 (1160) and 4 lpm_slice8 (522 each) as the netlists hold, BENCH PASS, no error line (9 s)
    PASS xprop on the netlists build/kelpfish_lpm8/final.v, build/lpm_slice8/final.v: 439 core cycles, 38 results and 12 ring beats checked, 0 unknown outputs
    PASS antenna kelpfish_lpm8: 0 gates over a metal ratio of 220 or another rule, 0 standing at most 220, no metal ratio over the rule
    PASS tm2: no TopMetal2 closer than 5 um to a line wider than 5 um over more than 50 um
    kelpfish_lpm8: PASS, 0 checks failed

Every bench run passed on the RTL in the four-state simulator, on both
products' netlists flat, and under the SRAM monitor on the RTL, the slice
netlist and both netlists (36 runs a product). The floorplan check passed at
all four levels, the variant's top with its outline of 1.401:1 and 6.990 mm2.

Bad inputs on the variant
-------------------------

The checks were run on bad inputs of the variant on its first layout (main
build, layouts of commit 9eb7ea5, checks of commits 5e3f6e9 to 8033505).
Every one failed, each for the planted fault:

* ``make PRODUCT=8 check-own-bad``: tight clock, setup and input-hold limits,
  hand-drawn TopMetal2 lines, a GDS without TopMetal2, chain listings one flop
  short and one long, a cut scan link, an SRAM read in an idle cycle, a March
  element run the wrong way, the wrong bank's expected data, the RTL without
  reset, an idle limit of 5% (``FAIL power idle/full: 7.0% (limit 5%)``), a
  cut slice output and the slice RTL in place of its netlist.
* ``make PRODUCT=8 check-scan-capture-bad``: a cut data input (4 wrong) and an
  inverted scan select (2,847 wrong).
* ``make PRODUCT=8 check-runners-bad``: all 14 runners failed on the planted
  assertion, after the power check's RTL runs were given the plant in the
  variant's top (design review V9). Before that fix the power check passed the
  plant.
* ``make PRODUCT=8 check-ir-bad``, ``check-assert-bad``,
  ``power-breakdown-bad`` and ``integration-figures-bad`` (5 cases).

The power breakdown of both products ran on the release build after the own
checks, every pin annotated: full, quarter and idle standard-cell power of
42.041, 15.114 and 2.217 mW (24-port) and 32.606, 11.462 and 2.498 mW
(variant), of which the top draws 15.92, 6.97 and 2.18 mW and 13.84, 6.01 and
2.47 mW.
