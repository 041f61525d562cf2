Own checks 8: the release build of f8daaa4, both products
=========================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
f8daaa4 with an empty build folder (Release 2.2). It built the slices and the
tops' base layouts from release 2.1's RTL, compared them with release 2.1's
final DEFs, made release 2.2's change on each top's base, ran the sign-off
command on each product's slice and then its changed top, and then each
product's own checks on the changed tops, three at a time, with the stricter
antenna deck beside the sign-off runs. The two products ran side by side. The
call ended with status 0 after 10,354 s, and every own check passed at all
four levels::

    PASS base lpm_slice: build/lpm_slice/final.def equals release 2.1's final DEF (e5aa2ad23ac99c35)
    PASS base kelpfish_lpm: build/kelpfish_lpm-base/final.def equals release 2.1's final DEF (38dcbaf47fae0565)
    PASS base lpm_slice8: build/lpm_slice8/final.def equals release 2.1's final DEF (d01f8341307835e4)
    PASS base kelpfish_lpm8: build/kelpfish_lpm8-base/final.def equals release 2.1's final DEF (e17d69daeb5df635)

Flat over both levels
---------------------

================================== ============================= =============================
Check                              ``kelpfish_lpm``              ``kelpfish_lpm8``
================================== ============================= =============================
Setup, slow, ``func``              +0.413 ns                     +0.600 ns
Hold, fast, every mode             +0.082 ns                     +0.080 ns
Input hold, fast, ``func``         0.155 ns (``hdr_tag[4]``)     0.139 ns (``hdr_tag[1]``)
Input hold, fast, test modes       0.108 ns (``ring_in_data``)   0.092 ns (``ring_in_data``)
Insertion of ``clk``, slow / fast  3.057 / 1.291 ns              2.774 / 1.175 ns
Skew of ``clk``, slow / fast       0.454 / 0.153 ns              0.567 / 0.219 ns
Insertion of ``ring_clk``, slow    1.596 ns                      1.525 ns
IR drop at 1.25x, VDD / VSS        1.093% / 0.752%               0.319% / 0.560%
Power full / quarter / idle        45.23 / 16.60 / 2.77 mW       32.64 / 11.67 / 2.66 mW
Quarter and idle ratios            36.7% and 6.1%                35.8% and 8.2%
================================== ============================= =============================

Against release 2.1 (Own checks 7) no figure moved by more than 2 ps, 0.01
mW or 0.001 points of drop. The change lies on paths with over 2 ns of slack
and adds eight cells' power.

Release 2.2's change
--------------------

The spare report counts the eight spares of each top's change as used and
keeps every check on the others::

    PASS spares used: 8 spares used by the change, each driving its net with every input on a signal; 253 free
    PASS spares used: no change uses a spare, 480 free
    PASS reach nand2_1: worst margin 599.3 um at u_collect.u_output.out_data[16]$_DFFE_PP_ (slack 1.873 ns, reach 886.6 um, 287.3 um to t09_02); 5297 registers, 5297 of them timed, 0 out of reach; ...
    spares kelpfish_lpm: PASS

Scan shift and scan capture ran on the changed netlists, the capture against
the netlist synthesized from this release's RTL::

    scan kelpfish_lpm: PASS, 12 chains at 25 MHz over 4254 shifts, 0 failed
    scan kelpfish_lpm8: PASS, 12 chains at 25 MHz over 2978 shifts, 0 failed
    scan capture kelpfish_lpm: PASS, 12 chains of 22052 flops (21490 took a new value), 256 patterns, 5645312 bits compared (382878 changed by the capture), 0 masked, 0 wrong, ...
    scan capture kelpfish_lpm8: PASS, 12 chains of 16948 flops (16543 took a new value), 256 patterns, 4338688 bits compared (326175 changed by the capture), 0 masked, 0 wrong, ...

Every bench run passed on both products' netlists flat, the ``keys`` run with
the target case among them::

    keys: 30 of 30 target case headers checked
    BENCH PASS
    gate-flat: 12 of 12 runs passed, 10087 s of simulation

The same run on the base top netlist of each product (release 2.1's, with
this release's slice netlist, ``scripts/gate_flat.py --top-netlist
build/TOP-base/final.v --runs +test=keys`` in the main build of f8daaa4)
failed at the three headers whose first target byte is 0xFF, at 0, 1 and 2
VLAN tags, in both products::

    FAIL gate-flat test=keys: the simulation ended with status 1; 11 error lines, first: ERROR 352201000 traffic: tag 0x42fc header 0: res_data 0x00e00c0000, expected 0xf0f005087b (slice masked), states 01; the bench printed BENCH FAIL: 10 errors (643 s)
    FAIL gate-flat test=keys: the simulation ended with status 1; 11 error lines, first: ERROR 347481000 traffic: tag 0x33d2 header 0: res_data 0x00e00c0000, expected 0xf0f005087b (slice masked), states 01; the bench printed BENCH FAIL: 10 errors (634 s)

Other checks
------------

The stricter antenna deck found no gate over a ratio of 220 at any level, no
TopMetal2 is closer than 5 um to a wide line, four-state reset ran with no
unknown output on the RTL and both netlists, the SRAM selects and March C-
held in every bench run, and the decaps of every level hold their targets.
The floorplan check gave 61.4% (slice) and 63.4% (variant slice) at
placement, as in release 2.1, since the placements are release 2.1's.

Not run on this build: the bad-input targets other than the base comparison's
(Release 2.2 change), which ran on release 2.1's build (Own checks 7) and the
earlier ones, with checks that did not change, except the spare report's new
item, which failed on a free spare listed as used (``make
check-spares-bad`` in the main build of f8daaa4).
