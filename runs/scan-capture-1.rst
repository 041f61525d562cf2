Scan capture run 1: the release 1.0 layouts
===========================================

``make check-scan-capture`` of commit 8d822c0 ran on the release 1.0 layouts of
both levels (``final.v``, ``synth.v`` and ``chains.txt`` of each, from a
read-only copy given as ``SLICE_BUILD`` and ``TOP_BUILD``). Both levels passed
with no bit wrong and none masked, and ``make check-scan-capture-bad`` failed
on both planted faults as it should.

Method
------

Each pattern is shifted into all chains of the level at 25 MHz with
``test_mode`` and ``scan_en`` high, both resets high and ``ring_clk`` low.
With ``clk`` low, ``scan_en`` then falls and every other input takes a random
value, one ``clk`` pulse captures, and the shift of the next pattern unloads
the captured state. The chain order comes from ``chains.txt`` of each level.
At the top, each slice's chains are placed on the top's scan ports by tracing
the slice's ``scan_in`` and ``scan_out`` pins through the buffers and mask
gates of the top netlist.

The reference is the synthesized netlist of the same level, simulated in a
second run. Its flops are paired with the scan flops of the final netlist by
instance name, and the check stops unless every scan flop is on exactly one
chain and has a partner. Each flop of the reference is replaced by a model
whose output is the loaded state and which keeps the value clocked in, or the
loaded one when no clock reaches it. The clock gates and the ring clock mux
stay kit cells, so the reference decides by itself which flops the capture
clocks. Before each capture the reference takes the same state, the same
inputs, and the output of each SRAM as the final netlists' run read it at that
capture, because its own SRAMs never see the shift. A first form of the check
ran both netlists in one run and took about 80 s a pattern at the top, against
2.4 s now, so the reference runs apart.

The SRAM models of the final netlists' run are given random content and a
random read register at time 0, so every read during the shift returns known
data. No SRAM output bit was unknown at any capture, and no reference bit was
unknown, so nothing was masked.

A bit is compared where the reference is 0 or 1, and masked where it is
unknown. A level passes when no compared bit differs, every flop is compared
at least once, the capture changes some bit of every chain, and every lockup
latch passes compared 0s and 1s (the captured bits of the flops between
``scan_in`` and the latch cross it during the unload). Either run fails the check on a nonzero exit, on any
line of its log that the bench did not print (a failed assertion or an
``$error`` among them), on a bench that does not finish, after 1800 s, or past
64 MiB of log.

Results
-------

256 patterns a level (seed 1), with 2 simulator threads, on a machine shared
with other runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Flops that took a new value
     - Bits compared
     - Changed by the capture
     - Masked
     - Wrong
     - Lockup latches exercised
     - Run time
   * - ``lpm_slice``
     - 2
     - 4,189
     - 4,185
     - 1,072,384
     - 106,345
     - 0
     - 0
     - 531 of 531
     - 131 s and 2 s
   * - ``kelpfish_lpm`` with four slices
     - 12
     - 22,052
     - 21,467
     - 5,645,312
     - 368,634
     - 0
     - 0
     - 2,705 of 2,705
     - 616 s and 6 s

The run time is that of the final netlists' run and the reference run. The
whole target took 12 min 46 s. The summary lines::

    scan capture lpm_slice: PASS, 2 chains of 4189 flops (4185 took a new value), 256 patterns, 1072384 bits compared (106345 changed by the capture), 0 masked, 0 wrong, 531 of 531 lockup crossings exercised, 4 SRAMs with 0 unknown output bits at capture, 131 s final and 2 s synthesized
    scan capture kelpfish_lpm: PASS, 12 chains of 22052 flops (21467 took a new value), 256 patterns, 5645312 bits compared (368634 changed by the capture), 0 masked, 0 wrong, 2705 of 2705 lockup crossings exercised, 16 SRAMs with 0 unknown output bits at capture, 616 s final and 6 s synthesized

The four slice flops that never took a new value are data bits of the key
queue and of one engine's key register, whose enables and data rarely differ
from the loaded state. They were compared for holding their value only.

Planted faults
--------------

``make check-scan-capture-bad`` writes two copies of the slice netlist and
runs the check on each with 4 patterns. The first leaves the data input of the
first listed flop on the ungated clock open, and the second inverts the scan
select of the flop in the middle of chain 0::

    scan fault: data input cut at results.res_valid$_DFF_PN0_
    scan fault: scan select inverted at keys.queue_key[3][62]$_DFFE_PP_
    check-scan-capture-bad: capture-cut-data failed as it should: FAIL capture chain 0 from scan_in[0] to scan_out[0]: 2094 flops (848 took a new value), 8376 bits compared (1186 changed by the capture), 0 masked, 4 wrong, 258 of 258 lockup latches passed compared 0s and 1s
    check-scan-capture-bad: capture-invert-select failed as it should: FAIL capture chain 0 from scan_in[0] to scan_out[0]: 2094 flops (846 took a new value), 8376 bits compared (1175 changed by the capture), 0 masked, 4147 wrong, 258 of 258 lockup latches passed compared 0s and 1s

The open data input makes the flop capture an unknown value in every
pattern::

      pattern 0: results.res_valid$_DFF_PN0_ captured x, reference 1
      pattern 1: results.res_valid$_DFF_PN0_ captured x, reference 1
      pattern 2: results.res_valid$_DFF_PN0_ captured x, reference 1
      pattern 3: results.res_valid$_DFF_PN0_ captured x, reference 0

The inverted select breaks the shift of chain 0 and, through the flop's
output, the capture of flops in chain 1 as well::

    FAIL capture chain 1 from scan_in[1] to scan_out[1]: 2095 flops (426 took a new value), 8380 bits compared (543 changed by the capture), 0 masked, 397 wrong, 273 of 273 lockup latches passed compared 0s and 1s

The failure paths were also run by hand on the slice with 2 patterns, through
wrappers of the simulator hook kept in the build folder. A stray line, an exit
status of 1, an ``$error`` and a failed immediate assertion in the bench, and a
time-out of 1 s each ended in ``FAIL`` with exit status 1::

    FAIL scan capture lpm_slice: 1 lines of the netlist run are not the bench's, first 'note: planted stray line' (see build/try/modes/stray/netlist.log)
    FAIL scan capture lpm_slice: the netlist run ended with status 1 (see build/try/modes/exit1/netlist.log)
    FAIL scan capture lpm_slice: the netlist run ended with status 1; 2 lines of the netlist run are not the bench's, first 'ERROR: build/try/modes/tb_error.sv:4: planted' (see build/try/modes/error/netlist.log)
    FAIL scan capture lpm_slice: the netlist run ended with status 1; 3 lines of the netlist run are not the bench's, first 'build/try/modes/tb_assert.sv:4: warning: scan_en is used ahead of its declaration [row 171]' (see build/try/modes/assert/netlist.log)
    FAIL scan capture lpm_slice: the netlist run did not end within 1 s; the netlist run ended with status -9; the netlist bench did not finish; ...

Not checked
-----------

* The SRAM outputs at each capture come from the final netlists' run, so the
  reference does not check them, and the SRAM content is the bench's, not one
  written by the design.
* The runs have no delays. Setup and hold of the test modes are left to the
  flat timing check.
* The reference comes from synthesis, so a fault that synthesis made is in
  both netlists. The equivalence of each routed netlist with its RTL, with
  ``scan_en`` at 0, covers that.
* The resets stay high. A reset pulsed between shifts, which the integration
  notes allow (Test), was not simulated.
* 585 flops of the top and 4 of the slice never took a new value in 256
  patterns and were checked for holding only.
* The planted faults were run on the slice alone. The check has not yet run on
  a build other than release 1.0.
