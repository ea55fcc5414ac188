Partition placement without inferred clock gates
================================================

Both partitions were synthesized without inferred clock gates, so every
register enable is a load mux, and the slice with its new gate enables (review
row S7). Both floorplans keep the 8 um pin channel in front of each 64x256
SRAM (review row S8). Figures at the slow corner after placement and its
setup repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Encoder
   * - Synthesized cells
     - 108,872 (9,641 buffers)
     - 69,080 (6,700 buffers)
   * - Flops
     - 16,522
     - 11,469
   * - Clock gates (RTL)
     - 18
     - 1
   * - Die
     - 204.1 x 204.1 um
     - 103.7 x 205.7 um
   * - Utilization of the free core, at the floorplan
     - 48.0%
     - 53.8%
   * - WNS / TNS after placement
     - -29.0 ps / -3,845 ps
     - -0.2 ps / -0.2 ps

Against the first synthesis with gates (runs/first-synthesis.rst and
slice-place-2), the load muxes add 33,000 cells to the slice and 18,400 to
the encoder. Both partitions now exceed the logic-cell bars of the
specification (72,000 and 60,000 cells without buffers), which stays open as
``cfs_slice:size`` and ``cfs_encoder:size``.

The slice's worst paths are in the fill side's word windows and slots, as
before, and stay within the stage's goal of -47 ps.
