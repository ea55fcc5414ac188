Slice on the current RTL
========================

The slice built again from synthesis on the RTL of review rows S30 and S31
(nine request queue entries, four decoder units, the SRAM output into the
word windows, the read side's slot limit and decoded block count) with the
wake register of its root gate (S34), at commit "Slice global route: the wake
register is clocked up to 35 ps after the mean ..." for its settings. It ran
in ``build/flow/cfs_slice_wake`` through ORFS with the slice's config:
synthesis to the tree at 7 threads, the global route at 8 with the route
settings of ``flow/Makefile.partitions`` (``SETUP_SLACK_MARGIN=30
SLEW_MARGIN=20 CAP_MARGIN=20``), and the detailed route at 12.

Trial on the RTL before the wake register
-----------------------------------------

A first build of the same RTL without the wake register stopped in its tree
stage, where repair worked on 4,466 endpoints at -287.2 ps. Its worst paths,
read on the tree before repair:

- Bank 6's SRAM clocked at 1,465 ps (it sat behind 20 of the tree builder's
  delay buffers, about 620 ps, and 5 gate feed buffers) against 550 ps at the
  window registers that take its read data: -287.2 ps. With
  ``sram_clock_align.tcl`` the tree-stage trial took 20 buffers out and
  the SRAM-to-window paths read +310.4 ps (S33).
- The root gate's enable at -325.7 ps: ``iss_pop_pin`` at the east edge,
  clocked at 711 ps, reached the gate (clocked at 106 ps) through 300 ps of
  repeaters on its fanout of 11 (S34).

That build's tree-stage repair then ended at -62.7 ps (1,603 endpoints) and
was stopped, since its RTL is not the one of record.

Stages
------

- Synthesis: 78,402 cells, 71,762 without buffers and ties (bar 72,000); 151
  clock gates, 15,994 flops.
- Placement: setup -21.8 ps after the placement repair (44 endpoints, at the
  output ``rd_ready``).
- Clock tree: the gate feed put 25 buffers on the 8 bank gates' outputs, the
  SRAM clock alignment took 19 delay buffers out, and the gate balance read
  352 free port registers at 607.1 ps on average. Setup -333.9 ps before
  repair (an inferred gate's enable), -37.2 ps after it at 3 endpoints, all
  at the wake register's input from the request valids; hold -13.5 ps at the
  input pin registers after 214 hold buffers. The port clock balance left
  392 port registers with the worst at +60.3 ps from the mean and 31 over 25
  ps.
- Global route: ``late_capture.tcl`` clocked the wake register 30 ps later
  (from -15.8 to +14.2 ps of the mean). Setup -22.8 ps after repair at 98
  endpoints (TNS -26.5 ps), at ``iss_pop_pin``'s input: the pin register
  stands at (140.9, 70.7) um, 152 um from its pin at the north-east corner.
  Hold -35.7 ps after 467 hold buffers, at ``core_reset_pin``'s input. The
  global route took 71 minutes, most of it in repair at one thread.
- Detailed route: 39,188 violations after the first pass, 6,050 after the
  second, 229 after the fourth, 0 at the end (103 minutes and 35.9 GB at 12
  threads). The finished slice has its GDS (``6_final.gds``).

.. image:: ../doc/images/slice_wake1.png
   :width: 360
   :alt: Routed slice, M2 to M7

The routed slice (M2 to M7 shown, ``scripts/layout_image.py`` on its GDS):
the eight bank SRAMs and the line-offset table along the west and north
sides.

Timing sign-off, part of the checks
-----------------------------------

Too little of the session was left for a whole sign-off run. ``signoff run
signoff/cfs_slice.toml --only lock,parasitics,corners,slack,clocks,electrical,size
-j 8 --out build/signoff/slice_timing`` (not recorded):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - This run
     - slice-gated-1 (former RTL)
   * - Size
     - pass (71,762 cells)
     - pass (69,482)
   * - Setup, SS
     - -66.1 ps at 19 of 32,991 endpoints (TNS -386 ps),
       ``fill.group[3].engine.block[0]`` to ``width_three[2]``
     - -30.7 ps at 203 endpoints
   * - Hold
     - -31.4 ps at SS (41 endpoints, ``core_reset`` to ``core_reset_pin``),
       -28.0 ps at TT and -24.2 ps at FF (``rq_steps[12]`` to its pin
       register), the same in shift mode
     - -20.9 ps at SS, -11.9 ps at FF
   * - Slew, SS
     - 112 pins over 320 ps, up to 478 ps (``_087790_/A``)
     - 31 pins, up to 598 ps

Parasitics and corners pass. The clocks check had not ended when that
session's time ran out and the run was stopped. It ran again on its own in the
next session (``signoff run signoff/cfs_slice.toml --only lock,clocks -j 4
--out build/signoff/slice_clocks``, 19 minutes, not recorded): 13 of 16 items
pass. Port skew at SS is 57.9 ps against 47.15 ps
(``fill.store[0].slots.slot_data[496]`` at 650.4 ps, mean 592.5 ps; 2 of 368
port registers over), and clock slew at TT is 63.4 ps against 60 ps at 12
register clock pins (``fill.group[0].engine.window[61]``) in both modes. The
slew comes from the leaf buffer ``clkbuf_3_7__f__073710_``, which stood at
(27, 156) um with its dummy load, 45 um from its 11 registers, so that 18.6 fF
of wire hung on the leaf net.

Traced in the same session:

- The 112 slew pins are all loads of one net, ``net21353``: ``place21354``
  (BUFx8, SLVT) drives 142 inputs of fill group 3's width look-up inside 13
  by 13 um. The driver's own output slew is 126 ps; the routed tree has 12
  kohm over 402 segments in sign-off's extraction and 21.2 fF of wire, so the
  far pins see 154 ps of wire delay and 478 ps of slew. The setup miss at
  ``width_three[2]`` runs through the same net (its XNOR takes 125 ps with
  that input slew).
- Setup at ``iss_pop_pin``: -16.0 ps. The data path from the pin is 123 ps,
  but the register is clocked 113 ps before the input budget's reference
  register at SS (its clock buffer hangs one level above the leaves).
- Hold at the input pin registers: ``rq_group_pin[1]`` had setup +68.3 ps and
  hold -23.7 ps at FF, with its clock 84 ps before the reference register at
  SS and 47.6 ps after it at FF. A hold buffer costs about 2.2 ps of setup at
  SS for each ps of hold at FF, so that window holds hold at about 0 with
  setup near 16 ps and no margin on either.

These are the inputs of the slice's ECO (runs/slice-eco-1.rst).

