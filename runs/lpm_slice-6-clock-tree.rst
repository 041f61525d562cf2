Slice run 6: clock tree and the channel fences
==============================================

The clock tree is built after placement with leaves of at most eight sinks
(the fanout limit of the IHP Liberty), a largest leaf span of 100 um and a skew
bound of 0.15 ns. The port budgets are then read again against the tree's mean
arrival, and setup and hold are repaired at both corners with a hold margin of
0.1 ns. The first trees at the new outline were balanced at placement but came
apart at global route::

    slow corner: 4197 clock pins, insertion 1.682 ns, skew 0.563 ns (mean arrivals 1.039 to 1.602 ns)
    [INFO CTS-0903] Estimated: skew 818.2 ps, slew 1295.5 ps, setup slack -1170.0 ps

Cause
-----

The latest sinks were the bank read registers in the pin channels. Their leaf
buffers stood outside the channels, most of them in the rows below the column,
each driving one or two registers 200 um away across an SRAM, where Metal1 to
Metal4 are closed::

    clknet_leaf_68_clk  driver clkbuf_leaf_68_clk at (108.5 34.0)  sinks x 117.6 y 249.5  n 1
    clknet_leaf_69_clk  driver clkbuf_leaf_69_clk at (112.8 30.2)  sinks x 129.1 y 253.3  n 1

The tree builder places its buffers legally as it goes, and the exclusive fence
of each channel kept every cell outside its group out. Turning the fences
inclusive did not change this. The tree's wires around the SRAMs also crowded
the channel mouths, which gave most of the 926 congestion markers of run 5.

Fix
---

The fences are removed once placement is done, because by then the bank cells
stand in their channels. Clock and repair buffers may then be placed next to
the registers that they drive. The tree builder's skew bound is passed by a
tool hook. After global routing the tree is evened out again on the global
routes. In the final run that round was undone, since it raised the skew.

The comparison below is of two runs with no setup margin.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Fences kept
     - Fences removed
   * - Clock buffers
     - 786
     - 647
   * - Clock wire (um)
     - 161,481
     - 71,943
   * - Insertion / skew after the tree (ns)
     - 1.222 / 0.217
     - 1.336 / 0.102
   * - Insertion / skew at global route (ns)
     - 1.682 / 0.563
     - 1.389 / 0.193
   * - Congestion markers at global route
     - 926 (710 in the channels)
     - 1 (0 in the channels)
   * - Setup WNS at global route (ns)
     - -0.157
     - +0.386
   * - Cell area after the tree (um2)
     - 490,574
     - 477,820

SRAM clock pins
---------------

The eight SRAM clock pins (A_CLK and A_BIST_CLK of each bank) are sinks of the
register tree. The clock tree stage follows each one up to the first net that
also reaches a flop and fails if that is the clock port's net. In the final run
each joins a branch net of the register tree behind one leaf buffer of its own::

    cts: memory\[0\].bank.sram.macro/A_CLK joins the register tree at clknet_6_31__f_clk behind 1 buffer(s) of its own

No disconnection was needed.

Insertion and skew
------------------

Insertion is the latest late arrival and skew the spread of the mean of early
and late arrivals, over every flop and SRAM clock pin (4,197 pins), on the
routed slice of run 7 with extracted wires. The block allows 5.1 ns and 0.7 ns over both
levels.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Mean arrivals (ns)
   * - slow
     - 1.284
     - 0.157
     - 1.066 to 1.223
   * - fast
     - 0.556
     - 0.067
     - 0.463 to 0.530

Not checked
-----------

The fences no longer hold the bank cells after placement, so later repair could
move one out of its channel. The clock slew at the typical corner, which
sign-off limits to 150 ps, was not read here.
