Slice clock tree, first run
===========================

The slice was synthesized without inferred clock gates (75,523 cells became
103,438, since every enable is now a load mux) and placed at -27.7 ps WNS and
-3,911 ps TNS at the slow corner. Its first tree kept the RTL's 28 gates: the
root gate, the eight bank gates, the table gate, the eight request entry
gates, the eight output entry gates, and the index and check stage gates.

The flow's repair after the tree stayed at -155 ps and was stopped. A tree
built from the same placement without repair showed the cause::

    root_gate.gate/ENA                     1007.97 1433.46 -425.49 (VIOLATED)
    read.output_entry[7].gate.gate/ENA     1185.16 1470.50 -285.35 (VIOLATED)
    read.check_gate.gate/ENA               1165.59 1416.93 -251.34 (VIOLATED)
    fill.bank[0].storage.gate.gate/ENA     1227.38 1433.83 -206.45 (VIOLATED)
    read.index_gate.gate/ENA               1240.62 1369.58 -128.96 (VIOLATED)
    fill.offsets.gate.gate/ENA             1240.97 1330.40  -89.42 (VIOLATED)

Under the root gate the tree has nine levels of BUFx12 to 12,692 flops, so
the flops are clocked 410 ps after the gate and 590 ps after the pin. A gate
is clocked near the top of the tree, and its enable comes from flops at the
leaves, so an enable path has the period less the tree below the gate. The
root gate's enable (the fill and read busy terms, 843 ps of logic) and the
enables that settle late in the cycle (the copy to the output queue, the
index advance, and the arbiter's grant) could not meet that.

Four more trees were built with other buffer lists, cluster sizes and
buffer distances. None moved the flops' insertion below 525 ps.

.. list-table::
   :header-rows: 1

   * - Tree (no repair)
     - Setup WNS
     - Hold misses
     - Flops' insertion
   * - BUFx12
     - -425.5 ps
     - 830
     - 550 to 650 ps
   * - BUFx12 and BUFx24, clusters of 30
     - -427.2 ps
     - 1,198
     - 475 to 650 ps
   * - BUFx24, clusters of 50, buffers every 80 um
     - -424.4 ps
     - 914
     - 500 to 600 ps
   * - BUFx12 and BUFx24, clusters of 20, levels balanced
     - -428.9 ps
     - 1,673
     - 450 to 650 ps

The fix is in the RTL (commit "Drive the slice's clock gates from early
enables"). The root gate takes the busy terms from a register on the free
clock, the index, check and output entry stages load through enables instead
of gates, and a bank gate opens on any request to its bank, which settles
before the grant does. The bench and the four-state check pass on the new RTL.
