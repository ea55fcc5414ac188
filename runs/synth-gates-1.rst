Synthesis trials for the partitions' cell bars
==============================================

Run on 2026-12-26 at commit "Idle power on the new top ..." (RTL of the
freeze and its later changes), synthesis only, one thread a trial. The
commands were those of ``scripts/synth_trials.sh`` (committed with this
record), for example::

    scripts/synth_trials.sh cfs_slice g32 "CLOCK_GATE_MIN_FLOPS=32" \
        area "SYNTH_ABC_SCRIPT=abc_area.script"

Sign-off's size check holds a partition's synthesized netlist to 1.5 times
its planned cells: 72,000 for the slice (48,000 planned) and 60,000 for the
encoder (40,000). Both stood over it (``cfs_slice:size``, ``cfs_encoder:size``):
with ``CLOCK_GATE_MIN_FLOPS`` = 0 every register enable is a load mux ahead of
its flop, which ABC maps into AO21/OA21-type cells. The trials count cells
in ``1_2_yosys.v`` without buffers (every BUFx cell) and ties, which gives the
pending rows' figures for the routed levels' setting.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 14 16

   * - Setting
     - Slice cells
     - Slice gates
     - Encoder cells
     - Encoder gates
   * - no inferred gates (the routed levels' setting)
     - 99,542
     - 18 (RTL)
     - 62,377
     - 1 (RTL)
   * - ABC area script, no inferred gates
     - 108,227
     - 18
     - 64,220
     - 1
   * - gates for enables of 4 flops or more
     - 69,276
     - 193
     - 45,243
     - 341
   * - 8
     - 69,465
     - 177
     - 
     - 
   * - 16
     - 69,761
     - 169
     - 46,544
     - 125
   * - 32
     - 69,482
     - 157
     - 48,749
     - 57
   * - 64
     - 69,932
     - 156
     - 50,016
     - 48
   * - 128
     - 93,143
     - 36
     - 52,279
     - 30
   * - 4, with the ABC area script
     - 73,770
     - 193
     - 
     - 

Gates count the RTL's own (18 in the slice, the encoder's root gate) with
the inferred ones. The flop count is the same in every trial (slice 16,522,
encoder 11,469); the slice's cell area falls from 14,070 to 10,821 um2 with
gates of 32 flops or more. The ABC area script gave more cells, not fewer.

Decision: ``CLOCK_GATE_MIN_FLOPS`` = 32 for both partitions (slice 69,487,
3.5% under its bar; encoder 48,749, 19% under), the fewest gates that keep the
slice under its bar; its enables of 64 to 127 flops would otherwise stay
muxes. The inferred gates' test pins go to ``scan_en`` (``flow/common/synth.tcl``),
so shift clocks every flop. The encoder's tree gets the slice's gate balance
and port clock balance steps. Both partitions are built again from synthesis
with this setting (runs/slice-gated-1.rst, runs/encoder-gated-1.rst).

The script's failure on a bad input was seen: with
``SYNTH_ABC_SCRIPT=none.script`` ABC stops, no netlist is written, and the
script prints ``FAILED`` and exits 1.
