Encoder, first whole sign-off run
=================================

``signoff run signoff/cfs_encoder.toml -j 4 --record`` on the routed encoder
(runs/encoder-route-2.rst) took 22.5 minutes. Apart from the pending rows that
no longer had anything to hold (the list was written before any level was
routed), it failed or left open these items::

    OPEN size       62377 cells (at most 60000), buffers and ties aside; 40000 planned
    OPEN structure  32 unread inputs not listed under [[allow]]: smp_data[110], smp_data[111], ...
    OPEN slack      output_setup/func/SS: -0.002577 ns, wl_data[63]$_DFF_P_/QN to wl_data[63];
                    2 of 338 endpoints miss
    OPEN clocks     port_skew/func/SS/clk: 0.055825 ns (at most 0.04715),
                    first_pin[2]$_DFF_P_/CLK at 0.3476, mean 0.4034; 2 of 569 port registers over
    FAIL mutants    83.333 % (at least 85), 25 of 30 caught

Every other check passed: equivalence and the RTL comparison, crossings,
placement, macros, grid, routing, antenna, power, IR drop, DRC (on 47 of the
die's 231 windows, as the command samples them), LVS (a trace of metal and vias
to the cells' pins, since the kit has no LVS deck), corners, parasitics,
electrical, SDC, constraints, exceptions and gate-level simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (func, SS)
     - -2.6 ps
   * - Worst hold slack
     - +8.6 ps
   * - Clock latency / skew
     - 403 ps / 81 ps
   * - Port skew
     - 55.8 ps (limit 47.2 ps)
   * - Power (workload, typical)
     - 19.0 mW, leakage 0.27 mW
   * - Static IR drop
     - 0.30% (limit 0.75%)
   * - Utilization (own check)
     - 55.2% of the free core
   * - SLVT share (own check)
     - 0.69% of 69,761 cells
   * - Scan flush (own check)
     - 9 chains pass, 81 s in Icarus

The unread inputs are bits 15 and 14 of each 16-bit sample lane, which the
14-bit samples leave unused. They are now listed under ``[[allow]]``, and a
``--only structure`` run passes them. The setup miss and the two early port
registers are left for an ECO on the routed database. The five surviving
mutants (the overflow hit term, the token valid of lane 3, the packer's busy
term, a fold bit of the width sum and the root gate's enable) need bench runs
that reach them. The root gate enable stuck at 1 changes only power, so a
run that checks that the gated clock stops while idle is needed for it.
