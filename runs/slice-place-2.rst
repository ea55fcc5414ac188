Slice placement, second run
===========================

This run places the slice RTL with four slots per channel, ``DECODERS`` at 5
and the fill side's path and area changes (commit "Shorten the fill side's
long paths and cut its area"). The floorplan scripts are unchanged.

Synthesis gave 75,523 cells, 16,521 flops and 169 clock gates. Buffers account
for 6,038 of the cells and ties for 1, so the netlist holds about 69,484 logic
cells, under the size bar of 72,000. After placement and repair at the slow
and fast corners::

    worst slack max -16.2
    tns max -379.2
    read.free_position[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  853.93  870.15  -16.22 (VIOLATED)
    fill.store[1].slots.slot_data[1147]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  869.71  879.70   -9.99 (VIOLATED)
    fill.group[2].engine.fetch_second[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  883.62  893.56   -9.95 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-1
     - slice-place-2
   * - Synthesized cells
     - 84,314
     - 75,523
   * - Flops
     - 15,786
     - 16,521
   * - WNS at SS
     - -105.8 ps
     - -16.2 ps
   * - TNS at SS
     - -126,408 ps
     - -379 ps
   * - Hold WNS
     - -7.2 ps
     - -7.4 ps
   * - Die
     - 188.8 x 189.0 um
     - 34,698 um2, near square
   * - Standard-cell utilization
     - 47.1%
     - 47.1%

The stage's goal of -47 ps holds. The worst path is now the read side's
lowest-index tree into ``free_position``, and the fill side's slot write and
second-word fetch request are within 10 ps. These are left for the repair after
the clock tree. Hold repair, the clock tree and routing have not run on this
database.
