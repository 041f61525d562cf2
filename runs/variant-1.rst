Variant 1: first layout of the 8-port variant
=============================================

The 8-port variant was taken from RTL to GDS with the flow of commit 9eb7ea5,
the same stages and scripts as the 24-port block with ``PRODUCT=8``. Its own
checks ran on those layouts with the scripts of commit 5e3f6e9, and the
sign-off command ran on both of its levels. Every stage ran once: no setting
was tuned for the variant except the slice width.

Rates before the layout
-----------------------

``make model-rates`` (commit fc65a4b) gave 9.45 cycles per IPv6 lookup and
5.11 to 5.13 per IPv4 lookup for a two-engine slice, with and without the
table writes of the capacity run, against 11.5 and 5.75. The testbench of
commit 8a19075 then measured on the RTL:

================ ================================ ================
Run              Variant                          Limit
================ ================================ ================
``capacity_v6``  9.40 to 9.49 cycles per lookup   11.5
``capacity_v6``  ``FIGURE lookup_mpps 52.92``     at least 41.7
``capacity_v4``  5.11 to 5.12 cycles per lookup   5.75
``gating``       oldest result 1,179 cycles       6,200
``bist``         20.23 and 20.78 Mpps offered     all taken
================ ================================ ================

A compile of the bench without the product define stops with::

    %Error: tb/lpm_tb_pkg.sv:28:26: Define or directive not defined: '`KELPFISH_PORTS'

Slice width
-----------

The first placement of ``lpm_slice8`` at a trial width of 1180.8 um printed::

    utilization: cells 277834 um2, free core 513120 um2, 54.1%
    utilization: 62% needs a core width of about 1114.1 um

The width was set to 1113.6 um, the nearest multiple of 2.4 um, and the
placement then held 277,988 um2 over 447,583 um2 of free rows, 62.1%. The top
floorplan took the 24-port die and split the freed width equally::

    floorplan: slice 1113.60 x 982.80 um, die 3129.12 x 2233.98 um, aspect 1.401, spine 200.34 um, channel 30.00 um

Power at the first layout
-------------------------

``make PRODUCT=8 check-power`` traced the three runs on the routed netlists::

    power: workload standard cells 30.782 mW over 1 scopes
    power: quarter standard cells 10.679 mW over 1 scopes
    power: idle standard cells 2.165 mW over 1 scopes
    PASS power idle/full: 7.0% (limit 15%)
    PASS power quarter/full: 34.7% (limit 40%)

Both ratios hold, so the occupancy threshold stayed at 6 and the top's gating
was not extended.

Layout and sign-off
-------------------

========================== ============== ==============
Figure                     ``lpm_slice8`` ``kelpfish_lpm8``
========================== ============== ==============
Setup, slow (flow)         +0.595 ns      +1.633 ns
Hold, fast (flow)          +0.102 ns      +0.069 ns
Insertion, slow            1.681 ns       3.069 ns
Skew, slow                 0.301 ns       0.389 ns
========================== ============== ==============

The slice's insertion and skew are its own, counted from its ``clk`` pin. The
top's are flat over both levels, from the ``clk`` pin of the block. An earlier
version of this table labelled both columns as flat.

``signoff run signoff/lpm_slice8.toml`` passed 29 groups, DRC and LVS among
them, and failed only ``record``, because ``runs/signoff.csv`` holds no row of
the new level before a run with ``--record``. The mutant group passed with
four survivors, which a later record answers.

The own checks of ``make signoff`` all passed on the variant: flat timing in
every mode with 0.127 ns of input hold at least, clock insertion and skew,
TopMetal2 spacing, scan shift through all 12 chains, scan capture of 256
patterns at both levels (0 wrong), the four-state reset check on the RTL and
the netlists, SRAM selects and March C- in every bench run on the RTL and both
netlists, every bench run on the routed netlists flat, the floorplan check
with the outline (1.401:1, 6.990 mm2) and flat IR drop::

    PASS ir flat g_slice[0].u_slice VSS: 5.31 mV (0.443%) at full load, 6.64 mV (0.553%) at 1.25x (limit 2%)

The scan shift check first failed at the top, because it looked for the
24-port slice module by name. It now takes the slice module from the flow
(commit 5e3f6e9) and passed on all 12 chains.
