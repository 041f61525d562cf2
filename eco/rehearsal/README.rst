ECO rehearsal: res_result[0] through a spare inverter
=====================================================

This metal-only change inverts bit 0 of the result port ``res_result`` of the
24-port slice ``lpm_slice``. The net from the result register
``results.res_result[0]`` to the buffer of the port is cut, and the buffer is
fed through the free spare ``sg13g2_inv_1`` nearest to the midpoint of the
register and the buffer. The register keeps its other load, the scan input of
the next flip-flop in its chain. The change is functional on purpose, so that
the testbench can see it. It is a rehearsal of the ECO stage and never goes
into a release.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``change.tcl``
     - The netlist change, each object found by query (port, buffer, register, spare)
   * - ``rtl.patch``
     - The same change in the RTL, applied by ``make eco-rtl`` to a copy of ``rtl/`` in the ECO build
   * - ``lpm_slice.toml``
     - Sign-off configuration of the ECO layout, with the base layout's DEF as the start of ``[frozen]``

Building
--------

The targets come from ``flow/eco.mk``. With ``ECO=rehearsal`` they build and
judge the change in ``ECO_BUILD`` (default ``build/eco-rehearsal``):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco``
     - Base layout copied once (``base.odb``, ``base.def``, ``base.v``), then ``final.odb``, ``final.def``,
       ``final.v``, ``final.gds`` and ``wiring.rpt``
   * - ``make eco-signoff``
     - The sign-off command with ``--only frozen,drc,lvs`` into ``ECO_BUILD/signoff``
   * - ``make eco-eq``
     - Equivalence of ``final.v`` with the patched RTL
   * - ``make eco-bench``
     - The ``workload`` run of the testbench on the ECO slice netlist under the routed top netlist
       (``ECO_BENCH_ON=base`` for the base netlist, ``ECO_BENCH_TOP`` for a copy of the top netlist)
   * - ``make eco-bad``
     - The stage on this change with one placed cell moved, which must fail

The names under ``except`` in ``lpm_slice.toml`` are those of the base layout
on which the change was made. A new base layout renames the register's output
net, and the frozen check then fails on the listed names until they are
brought up to date. The record of the rehearsal is in the run records (ECO
rehearsal).
