Own checks 4: the release build of 71dc5db
==========================================

``make signoff`` ran on a clean checkout of commit 71dc5db with an empty build
folder. It built both levels to GDS in about ten minutes and ran the project's
own checks on those layouts, with the stricter antenna deck beside them. Its
sign-off step stopped at once, because the sign-off command takes
``--release`` only in a run of its own (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``); the
sign-off runs of the same build are in the release record. The layouts are
those of the clock balance in top run 10.

Clock, flat over both levels (shift and capture give the same as func)::

    PASS clock insertion func slow: 3.587 ns (limit 5.10) at u_csr.bist_start[3]$_DFF_PP0_/CLK
    PASS clock skew func slow: 0.542 ns (limit 0.70), late arrivals 3.044 at g_slice[2].u_slice/keys.queue_key[4][14]$_DFFE_PP_/CLK to 3.587 ns
    PASS clock insertion func fast: 1.530 ns (limit 5.10) at u_csr.perr_word[0]$_DFFE_PP0P_/CLK
    PASS clock skew func fast: 0.219 ns (limit 0.70), late arrivals 1.311 at g_slice[2].u_slice/engine[1].walk.node_length[1]$_DFFE_PN0P_/CLK to 1.530 ns

``ring_clk`` in mission mode, timed by the same check for the first time::

    PASS clock insertion func slow: 1.760 ns (limit 5.10) at u_ring_cdc.entry[284]$_DFFE_PP_/CLK
    PASS clock skew func slow: 0.142 ns (limit 0.70), late arrivals 1.619 at u_ring_node.commit_count[3]$_DFFE_PP0P_/CLK to 1.760 ns
    PASS clock insertion func fast: 0.748 ns (limit 5.10) at u_ring_cdc.entry[140]$_DFFE_PP_/CLK
    PASS clock skew func fast: 0.054 ns (limit 0.70), late arrivals 0.695 at u_ring_node.status[14]$_DFFE_PP0P_/CLK to 0.748 ns

Flat timing, top with its four slices::

    PASS setup func slow: worst slack 0.257 ns (limit 0.000), TNS 0.000 ns
    PASS hold func fast: worst slack 0.038 ns (limit 0.000), TNS 0.000 ns
    PASS setup capture slow: worst slack 2.161 ns (limit 0.000), TNS 0.000 ns
    PASS hold shift fast: worst slack 0.041 ns (limit 0.000), TNS 0.000 ns
    PASS hold capture fast: worst slack 0.041 ns (limit 0.000), TNS 0.000 ns

Power, typical, final netlists and parasitics of both levels::

    PASS power idle selects: A_MEN and A_BIST_MEN of all 16 SRAMs stay low in the idle window
    power: workload standard cells 44.102 mW over 1 scopes
    power: quarter standard cells 15.576 mW over 1 scopes
    power: idle standard cells 2.239 mW over 1 scopes
    PASS power idle/full: 5.1% (limit 15%)
    PASS power quarter/full: 35.3% (limit 40%)

Scan, SRAM selects, four-state reset and floorplan::

    scan lpm_slice: PASS, 2 chains at 25 MHz over 4254 shifts, 0 failed
    scan kelpfish_lpm: PASS, 12 chains at 25 MHz over 4254 shifts, 0 failed
    PASS sram test=bist on the netlists build/kelpfish_lpm/final.v, build/lpm_slice/final.v: 16 macros, slice 1 idle 10340 cycles during BIST of slice 3, slice 3 idle 10340 cycles during BIST of slice 1, 251700 selects at 876936 clock edges each with an access on its own port
    PASS xprop on the netlists build/kelpfish_lpm/final.v, build/lpm_slice/final.v: 439 core cycles, 38 results and 12 ring beats checked, 0 unknown outputs
    PASS utilization: 63.0% (436556 um2 of cells over 693344 um2 of free rows), target 62%
    PASS channels: channels of 30.00 and 30.00 um against at most 30 um
    PASS tm2: no TopMetal2 closer than 5 um to a line wider than 5 um over more than 50 um

Static drop at the typical corner, flat over both levels, with the maps in
``runs/*-ir-*.png`` (written by this run)::

    PASS ir flat g_slice[0].u_slice VDD: 8.90 mV (0.742%) at full load, 11.13 mV (0.928%) at 1.25x (limit 2%)
    PASS ir flat g_slice[0].u_slice VSS: 7.88 mV (0.656%) at full load, 9.85 mV (0.821%) at 1.25x (limit 2%)
    PASS ir lpm_slice VDD: 5.26 mV (0.438%) in g_slice[0].u_slice at full load, 22.95 mW (share 0.8%)
    PASS ir kelpfish_lpm VSS: 4.18 mV (0.348%) at full load (share 0.8%)

Antennas by the stricter deck::

    antenna: kelpfish_lpm deck took 1671 s
    PASS antenna kelpfish_lpm: 0 gates over a metal ratio of 220 or another rule, 0 standing at most 220, no metal ratio over the rule
    antenna: lpm_slice deck took 763 s
    PASS antenna lpm_slice: 0 gates over a metal ratio of 220 or another rule, 0 standing at most 220, no metal ratio over the rule

The flat hold margin of the top is 0.038 ns at the fast corner in mission
mode, at the header inputs (``hdr_data[279]`` to the skid buffer), where the
layout tool's timing of the top with the slice views reads 0.050 ns. The two
take the reference register of the port budgets from different means, over
both levels or over the top's registers. The 0.028 ns of own checks 3 was at
the result outputs of another layout. The margin is listed as a weakness.
