Spares 1: spare flip-flops and hold repair on the global routes
================================================================

The first slice layouts with spare cells and decaps lost about half of their
setup slack. Without spares the flow of commit 7ac23ee gives the 24-port slice
+0.503 ns at the slow corner on its own extraction, as in release 2.0. With the
34 clusters of the plan it gave +0.229 to +0.235 ns, the worst path always ending
at an SRAM address pin::

    Startpoint: engine[1].walk.state[2][1]$_DFFE_PN0P_
    Endpoint: memory[3].bank.sram.macro
         1    0.024    0.174    0.741    9.186 ^ hold7854/X (sg13g2_dlygate4sd3_1)
                   0.147    0.015    9.334 v memory[3].bank.sram.macro/A_ADDR[5]
                                     0.235   slack (MET)

The 0.74 ns delay cell was put in by hold repair on the global routes, at the
address pin, where it also delays the engine's longest path. The global routes
read the clock branches into the pin channels late: the bank read registers at
2.23 ns against 1.79 ns for the rest, and an estimated skew of 0.37 to 0.76 ns
against 0.17 ns without spares. Extracted, the same trees have 0.19 to 0.31 ns
of skew, so the repair answered an error of the estimate. The clock tree
retune on the global routes, which trimmed that skew in release 2.0, was
undone in every run with spare flops because it made the estimate worse.

Each run below changes one thing against the first layout with spares, on the
24-port slice, and gives the flow's figures after extraction at the slow
corner. Hold cells are those that hold repair added (named ``hold*``).

=================================================== ========= ========= ========= ==========
Slice run                                           Setup WNS Skew at   Skew,     Hold cells
                                                              global    extracted (sd3 delay
                                                              route               cells)
=================================================== ========= ========= ========= ==========
No spares (as release 2.0)                          +0.503    0.170     0.192     289 (31)
Spares, flops on the ``clk`` port                   +0.235    0.371     0.356     not counted
Spares, channel flops on the nearest branch         +0.229    0.236     0.262     693 (141)
No channel clusters                                 +0.221    0.756     0.243     744 (95)
Every spare flop on the nearest register's branch   +0.220    0.425     0.297     499 (113)
Spares not legalized before repair                  +0.230    0.333     0.309     418 (25)
Spares without flip-flops                           +0.549    0.219     0.174     267 (22)
No hold repair on the global routes                 +0.414    0.236     0.259     237 (53)
=================================================== ========= ========= ========= ==========

Times are in ns.

Only the combinational spares leave the slack as it was, and no place or clock
of the spare flops tried helped. The flops stay, because the plan needs them
(design review W1, W3). Hold is now repaired after the clock tree on placement
estimates and after routing on the extracted wires, and not on the global
routes (design review W6). The flow of commit 11069e6 gives +0.414 ns (24-port)
and +0.600 ns (8-port, +0.595 ns in release 2.0) with 0.102 and 0.101 ns of hold
at fast, and the shift and capture modes keep +0.094 ns of flat hold in the
slice. A trial of buffers ahead of early SRAM clock pins was dropped: it moved
the SRAMs later, which made the SRAM input hold and its padding worse.

The same layouts first failed the spare report in two more ways. The channel
clusters were legalized out of their exclusive channel regions, up to 710 um
from their places (W7), and the decap insertion stops 0.010 to 0.015 pF below
its target (W8). The flat timing load counted the spares' open outputs as
drivers without parasitics (W9). All three are fixed in commit 22792bd, and the
report passes at all four levels on the layouts of 11069e6.

Not checked here: the runs are single samples of each change, and the skew
estimate at global route varies from run to run by more than the differences
between some rows.
