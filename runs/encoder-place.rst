Encoder placement
=================

The first placement ran on an early encoder whose lane packer still held an
eight-word link queue on two write ports. It came out at 64,280 cells with a
worst slack of -329.9 ps and 9,988 failing endpoints::

    detailed place report_wns
    wns max -329.88

The queue was removed: the merge stage now feeds the lane's output pin register
directly, and a block that fills two words holds the lane pipeline for one
cycle. That cut 13,600 cells and the long paths through the queue's write
ports. The second placement (the RTL now in the repository)::

    worst slack max -3.2
    tns max -5.6
    joiner.write_data[57]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  874.40  877.58   -3.18 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Cells
     - 64,280
     - 50,691
   * - WNS
     - -329.9 ps
     - -3.2 ps
   * - TNS
     - -632 ns
     - -5.6 ps
   * - Failing endpoints
     - 9,988
     - 3
   * - Die
     - 
     - 96.0 x 190.1 um
   * - Standard-cell utilization
     - 
     - 53.3%

The last three misses start at one flop of the join's take decision, which
fans out to 35 loads through two buffers. They are within the -47 ps that this
stage allows, and are left for the clock-tree stage's repair. No clock tree,
routing or hold repair has run on the encoder.
