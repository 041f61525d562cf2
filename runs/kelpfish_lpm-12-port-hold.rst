Top 12: hold margin at the input ports
======================================

The chip drives the header, result-ready and ring inputs from the parser's and
the ring's registers with no guaranteed minimum delay, so the port budgets
give every input a minimum delay of 0 at the mean clock arrival. On the
release 1.0 layout the flat timing of the block gave 0.038 ns of hold at
``hdr_data[279]`` at the fast corner, and 230 of the 469 timed inputs were
under 0.075 ns in mode ``func`` (224 ``hdr_data``, 4 ``hdr_tag``, 2
``hdr_port``), 212 in ``shift`` and ``capture``.

The worst path, flat at the fast corner::

    0.000    1.231 ^ g_slice[0].u_slice/memory[1].bank.read_data[60]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    0.000    1.231 ^ input external delay
    0.048    1.280 ^ input8399/X (sg13g2_buf_1)
    0.121    1.401 ^ hold9910/X (sg13g2_dlygate4sd2_1)
             1.401   data arrival time
    0.093    1.371 ^ clockgate$_291/GCLK (sg13g2_slgcp_1)
    0.078    1.449 ^ clkbuf_leaf_2__00634_/X (sg13g2_buf_4)
    0.000    1.449 ^ u_hdr_in.u_skid.skid_data[284]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   -0.100    1.399   library hold time
             0.002   slack (MET)

(this excerpt is from the working layout of 09dcfed, 0.036 ns below the
release build). The header registers sit behind two clock gates, the header
gate and the skid buffer's enable gate, and their clock came 0.22 ns after the
register nearest the mean arrival, to which the input delay refers. The
path from the pin is an input buffer and one delay cell. The top's hold repair
keeps 0.05 ns at every end, and it stopped there: the top's own worst hold at
the fast corner was exactly +0.050 ns. The slice clock balance of release 1.0
moved the slices' registers, which are most of the block's sinks, so the flat
mean arrival moved with them and the flat figure came out 0.01 ns below the
top's own.

The route stage of the top now gives every input port 0.1 ns of hold on the
extracted routes, in modes ``func``, ``shift`` and ``capture`` in turn. An end
of an input path under that margin gets the smallest of three delay cells that
reaches it, ahead of its register, and only the new cells move. The new cells
are routed with the stage's other late cells, and the stage stops with an
error when functional setup ends below both its value before the cells and
the setup margin. The flat timing check now reports the worst input port in
every mode and corner and fails any input under 0.075 ns (``make
check-own-bad`` runs it on the slice with a limit of 1 ns, which it fails).

On commit 80e34cb the repairs of the earlier stages already left the header
inputs above the margin (the header registers come 0.10 ns after the
reference and the repair put a ``sg13g2_dlygate4sd3_1`` ahead of them), and
the route stage added four cells, all in mode ``shift`` on the ring inputs,
whose registers run on ``clk`` behind the clock mux in the test modes::

    route: shift input hold at u_ring_node.beat_data[5]$_DFF_PP0_/D 0.057 ns, 0.144 ns behind sg13g2_dlygate4sd1_1
    route: shift input hold at u_ring_node.beat_data[15]$_DFF_PP0_/D 0.074 ns, 0.160 ns behind sg13g2_dlygate4sd1_1
    route: 4 delay cells for hold at the input ports
    route: 21 delay cells for hold in the test modes, functional setup 1.550 ns before, 1.588 ns after

Flat input hold at the fast corner, own flat timing check:

.. list-table::
   :header-rows: 1

   * - Mode
     - Release 1.0 (71dc5db)
     - 80e34cb
   * - ``func``
     - +0.038 ns at ``hdr_data[279]``, 230 inputs under 0.075 ns
     - +0.158 ns at ``ring_in_data[3]``, none under 0.075 ns
   * - ``shift``
     - +0.041 ns at ``hdr_data[279]``, 212 under
     - +0.102 ns at ``ring_in_data[3]``, none under
   * - ``capture``
     - +0.041 ns at ``hdr_data[279]``, 212 under
     - +0.102 ns at ``ring_in_data[3]``, none under
   * - Flat setup, slow
     - +0.257 ns
     - +0.507 ns
   * - Top setup in the layout tool, slow
     - +1.125 ns
     - +1.551 ns

The release 1.0 column is the new check run on the release build, which it
fails::

    FAIL input hold func fast: worst 0.038 ns at hdr_data[279] (limit 0.075), 230 of 469 timed inputs short
    FAIL input hold shift fast: worst 0.041 ns at hdr_data[279] (limit 0.075), 212 of 469 timed inputs short

The slice alone gives at least +0.103 ns at every input in every mode. The
header inputs now have +0.199 ns (``hdr_data[290]``).
