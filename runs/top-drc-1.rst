The sign-off command's DRC step alone on the second routed top
==============================================================

``signoff run signoff/cfs_top.toml --only drc,lvs -j 12`` was run on the
second routed top (run top-route-2) with no other large job on the machine,
to see whether the DRC step fits in memory when no other check has run in the
same process first (the earlier runs, runs/top-signoff-1.rst, were killed in
whole runs).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Time (UTC)
     - Memory of the command's own process (resident, sampled every 30 s)
   * - 20:45 to 21:11
     - 7 to 11 GiB while it held the GDS to the database and cut the 801
       windows (a fifth of the die's 4,004 windows of 10 um) into files of
       19 MB each, 11 GiB on disk
   * - 21:12 to 21:20
     - 10 GiB to 37 GiB while the deck ran on the windows, 12 at a time
   * - 21:20:45
     - killed by the kernel's out-of-memory handler at 44.1 GiB resident
       (``Out of memory: Killed process ... (python3) ... anon-rss:44097404kB``)
       after 127 of the 801 windows had their reports

The process grew by about 0.27 GiB a window while the deck ran in processes of
its own, so the whole step would need far more than the machine's 47 GiB. The
row ``cfs_top:drc`` therefore stays a ``tool:`` row, and ``cfs_top:lvs``,
which the command runs after it, is not reached.

What the finished windows showed
--------------------------------

The 127 reports that the step left were read (they are the deck's raw output;
the command's own filtering of markers that lie outside a window or inside an
abstract's pins was not applied). Besides the rules that stock blocks break,
they hold:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Windows
     - Where
   * - GCUT.AUX.1
     - 214
     - 59
     - at abutments of kit cells (SDFHx2 with a DECAPx10, BUFx2 with a
       DECAPx6, a FILLER with a BUFx12), in the top's rows and inside slice 2
       at (130.3, 132.5)
   * - V1.M2.EN.2
     - 9
     - 8
     - top rows of the east region
   * - M2.A.1, M1.A.1
     - 4, 2
     - 3, 2
     - east region
   * - M4.W.5
     - 2
     - 1
     - (10.6, 221.9), on one of the rows that ran uncut through the encoder
   * - M3.W.1, M3.A.1
     - 1, 1
     - 1
     - (565.7, 227.5), east region

GCUT.AUX.1 inside a slice means that the slice's own passed DRC drew no window
where it occurs; the slice's sign-off checks a fifth of its windows.

The own stand-in
----------------

``scripts/drc_windows.py`` stands in for the top's DRC until the command can
run it (see its docstring and the README). It runs the flow's deck flat on
sampled 10 um windows, one process a window, and fails on markers of rules
that the same script does not see on the encoder's GDS, which passed the
command's DRC (``flow/cfs_top/drc_baseline.txt``, 17 rules from 40 windows).
It is weaker than the command's check: it draws fewer windows, adds no tap to a
window, so the latch-up rule ACTIVE.LUP.1 stands in its baseline and is not
judged, and its baseline can hide a rule that the encoder breaks only where
neither run looked.

Its runs so far (``$PYTHON_EXE scripts/drc_windows.py``, 10 um windows with a
1 um margin):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Result
   * - the encoder's routed GDS, 40 windows, seed 1, ``--write-baseline``
     - 17 rules with markers, written to ``flow/cfs_top/drc_baseline.txt``
   * - the second routed top's GDS (top-route-2), 120 windows outside the
       partitions, seed 1, 5 at a time (34 minutes)
     - FAIL: M5.W.2 (3,916 markers), V6.M7.AUX.2 (1,523) and V7.M8.AUX.2
       (945), all at the grid's via stacks; every other marker was of a
       baseline rule. The three are the supply grid's, which the command
       counts as stock ('signoff help decks'), and were added to the baseline
       by hand with that reason. No GCUT.AUX.1 marker fell in these windows.
   * - the third routed top's GDS (top-route-3), 120 windows outside the
       partitions, seed 1, 5 at a time
     - PASS: every marker of a baseline rule (the grid's via arrays, the kit's
       cells, and ACTIVE.LUP.1, which the windows cannot judge)
   * - the encoder's GDS with one M3 wire 10 nm wide added at (50.0, 100.0)
       (``tests/drc/bad_gds.py``), ``--windows 0 --at 50.005,101``
     - FAIL, exit 1: M3.W.1 (4 markers), the bad input seen to fail
