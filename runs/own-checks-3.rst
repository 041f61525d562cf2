Own checks 3: the layouts of commit d21331e
===========================================

``make -k check-own check-floorplan``, ``make check-ir`` and ``make
check-antenna`` ran on the layouts that ``make`` built at commit d21331e (the
slice is the same DEF as in the clean release run of 45a45eb). The four-state
check of the RTL failed on the idle-closed assertions of the new gates at the
edge that releases reset, and passed after commit 3aa89da, which changes only
those assertions; the netlists passed it unchanged.

Clock, flat over both levels (func; shift and capture give the same)::

    PASS clock insertion func slow: 3.196 ns (limit 5.10) at u_spine_pipe.slice_upd_data[54]$_DFFE_PP_/CLK
    PASS clock skew func slow: 0.441 ns (limit 0.70), late arrivals 2.755 at u_hdr_in.u_skid.out_data[205]$_DFFE_PP_/CLK to 3.196 ns
    PASS clock insertion func fast: 1.373 ns (limit 5.10)
    PASS clock skew func fast: 0.173 ns (limit 0.70)

Flat timing, top with its four slices::

    PASS setup func slow: worst slack 0.257 ns (limit 0.000), TNS 0.000 ns
    PASS hold func fast: worst slack 0.028 ns (limit 0.000), TNS 0.000 ns
    PASS hold shift fast: worst slack 0.029 ns (limit 0.000), TNS 0.000 ns
    PASS hold capture fast: worst slack 0.029 ns (limit 0.000), TNS 0.000 ns

Power, typical, final netlists and parasitics of both levels::

    power: workload standard cells 44.982 mW over 1 scopes
    power: quarter standard cells 16.039 mW over 1 scopes
    power: idle standard cells 2.376 mW over 1 scopes
    PASS power idle/full: 5.3% (limit 15%)
    PASS power quarter/full: 35.7% (limit 40%)

Scan, IR, four-state reset and floorplan::

    scan kelpfish_lpm: PASS, 12 chains at 25 MHz over 4254 shifts, 0 failed
    PASS ir flat g_slice[0].u_slice VDD: 8.90 mV (0.742%) at full load, 11.13 mV (0.927%) at 1.25x (limit 2%)
    PASS ir flat g_slice[0].u_slice VSS: 7.90 mV (0.658%) at full load, 9.87 mV (0.823%) at 1.25x (limit 2%)
    PASS xprop on the RTL: 439 core cycles, 38 results and 12 ring beats checked, 0 unknown outputs
    PASS xprop on the netlists ...: 439 core cycles, 38 results and 12 ring beats checked, 0 unknown outputs
    PASS utilization: 63.0% (436556 um2 of cells over 693344 um2 of free rows), target 62%
    PASS channels: channels of 30.00 and 30.00 um against at most 30 um
    PASS tm2: no TopMetal2 closer than 5 um to a line wider than 5 um over more than 50 um

The flat hold margin of the top fell from 0.091 ns (layout of c9afbe1) to
0.028 ns at the fast corner in all three modes once the global-route stage
repaired the limits of the scan enable and reset trees; the path was not
traced further. It is listed as a weakness.

Antennas by the stricter deck on the top's GDS::

    antenna: kelpfish_lpm deck took 1760 s
    PASS antenna kelpfish_lpm: 0 gates over a metal ratio of 220 or another rule, 0 standing at most 220, no metal ratio over the rule

