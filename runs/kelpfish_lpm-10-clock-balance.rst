Top 10: slice clocks balanced on the extracted routes
=====================================================

The top of the clean build of d165bd0 has another clock tree than the
layout that own checks 3 measured (47,034 pins carry a clock in mode func,
against 47,089 there). The layouts of the working build had been made again
between the two, and which input changed the top was not traced. The clean
build's flat clock check failed at the slow corner:

    FAIL clock skew func slow: 0.707 ns (limit 0.70), late arrivals 2.880 at g_slice[1].u_slice/keys.queue_key[4][14]$_DFFE_PP_/CLK to 3.587 ns

The global-route stage adds buffers ahead of the slice clock pins until each
slice's registers sit with the top's, but it judges on the global routes,
which price the long spine branches of the tree about 0.4 ns slower than
extraction does. After detailed routing every slice led the top: the top's
registers had late arrivals of 3.081 to 3.587 ns, the slices' 2.880 to 3.348
ns. The route stage now measures the same figures on the extracted routes and
adds one ``sg13g2_buf_2`` at a time ahead of a slice clock pin while the
slice's earliest register leads the top's earliest by more than 0.03 ns, and
none once the slice's latest would pass the top's latest. Each slice took one
buffer, and the new cells were routed incrementally with the test-mode hold
cells of the same stage::

    route: top registers at 3.080 to 3.587 ns, slice registers 1.716 to 2.081 ns behind their clock pin
    route: slice clock g_slice[1].u_slice/clk at 1.207 ns, its registers at 2.923 to 3.288 ns
    route: slice clock g_slice[1].u_slice/clk at 1.356 ns, its registers at 3.072 to 3.437 ns
    route: 4 buffers ahead of the slice clock pins on the extracted routes

Own flat checks of the top with its four slices, mode ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - d165bd0
     - 09dcfed
   * - Skew, slow
     - 0.707 ns (fail)
     - 0.542 ns
   * - Skew, fast
     - 0.284 ns
     - 0.219 ns
   * - Insertion, slow
     - 3.587 ns
     - 3.587 ns
   * - Flat setup, slow
     - not run
     - +0.257 ns
   * - Flat hold, fast
     - not run
     - +0.038 ns
   * - Top setup and hold in the layout tool (slow setup, fast hold)
     - +1.125 ns, +0.050 ns
     - +1.125 ns, +0.050 ns

The latest register is still ``u_csr.bist_start[3]`` at 3.587 ns, on a branch
that the tree builder lengthened to meet the slices at placement. Shortening
it would take the skew down further, but it needs a new tree, and the limit
is met with 0.158 ns to spare.
