Top tree trial: clock gates on the register tree
================================================

A trial of the top's clock tree stage on the placement of top-grt-2 (same RTL,
same partition views, ``build/flow/cfs_top_s39``, 4 threads), to find what
sets the request inputs' hold of -97.2 ps (review row S39). Run with ``make
-f flow/Makefile.top cts-top TOP_BUILD=build/flow/cfs_top_s39
VIEWS_DIR=build/flow/cfs_top/views GATE_REGISTER_TREE=1``; figures read with
placement parasitics on the tree stage's database, slow corner unless named.

What the tree looked like
-------------------------

With the partitions as sinks, the tree builder made two trees behind one
root: one for the top's registers (``clkbuf_regs_0_clk``, behind 20 delay
buffers, about 560 ps) and one for the other sinks (behind 16, about 490 ps).
All nine clock gates (the request gate and the eight gather gates) hung on the
second. The registers behind the gates are 1,927 of the top's 2,237, so they
set the mean arrival, and the input budgets' reference register is one of
them or a free register near them.

Trials
------

``flow/common/gate_tree.tcl`` moves each gate onto the register tree. Three
forms were run:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Form
     - Gate branches against the free port registers (gate balance)
     - Request input hold, SS
   * - Before (top-grt-2's tree stage)
     - -11.6 to +19.4 ps
     - -97.3 ps
   * - Gate wired straight to the nearest register tree buffer 10 to 150 ps
       ahead of its need
     - the far gates +68 to +91 ps late (wires of 200 to 345 um)
     - -13.2 ps, but gather hold -92 ps at FF behind the late gates
   * - Fed through the channels from the latest early enough buffer, the
       delay chain included (0.75 ps/um estimate)
     - request gate +61.2 ps (a 460 um feed)
     - not read
   * - The same at 1.0 ps/um
     - -16.3 to +12.4 ps
     - -84.8 ps (FF -65.2 ps); encoder sample pins -50 ps at FF

The cause
---------

The input path's report shows the clock reconvergence pessimism credit at 0.0
ps, with the 5% early and late derates applied to the whole of both clock
paths, the common trunk included; a register-to-register path in the same tree
(``u_request.request[5]`` to ``request[54]``) gets 141.0 ps of credit. An input
delay counts from the reference register's clock pin, and the timer gives a
path from an input no reconvergence credit, so at the top's clock latency of
about 1,300 ps the request inputs carry about 130 ps of derate pessimism
however much of the tree the two registers share. Sharing the trunk therefore
cannot mend S39; the trials moved the hold only by the change in the gates'
offsets.

The flow's hold repair does not do it: on top-grt-2's tree stage database,
``repair_timing -hold -hold_margin 10 -max_buffer_percent 100`` inserted 57
hold buffers elsewhere and none on ``req_data[134]``'s path, which kept -97.3
ps of hold at SS and -77.0 ps at FF with +190.3 ps of setup slack.

What follows for the top: the input paths' hold is to be met by delay on the
input paths (the request input above has 190 ps of setup slack, room for the
hold buffers it needs), for instance by a scripted step as
``hold_window.tcl`` does at the slice's pins, or by a shorter clock
latency at the top (the top's registers wait about 560 ps in the register
tree's delay chain for the partitions' insertion delay). ``GATE_REGISTER_TREE``
is left off.

Delay chains on the input paths
-------------------------------

Why the flow's hold repair leaves these paths: with ``set_debug_level RSZ
repair_hold 2`` on top-grt-2's tree stage database, its first pass reads
``hold slack -97.315 setup slack -0.849`` for ``req_data[134]``. The repair
inserts at the driver and weighs the driver pin's worst setup slack, which
through the input buffer's other loads is -0.8 ps, so it inserts nothing,
although the register itself keeps +190.3 ps.

A probe on the same database (placement parasitics, both corners loaded) put
chains of 1 to 8 BUFx2 (RVT) ahead of each register pin under the 10 ps hold
margin with ``hold_window.tcl``, keeping 10 ps of setup. Each buffer cost
about 28 ps of setup at SS and gave about 11 ps of hold at FF:

.. list-table::
   :header-rows: 1

   * - ``u_request.request[134]/D``
     - Setup (SS)
     - Hold (worst corner)
   * - no chain
     - +190.3 ps
     - -97.3 ps
   * - 4 buffers
     - +80.2 ps
     - -31.2 ps
   * - 6 buffers
     - +24.3 ps
     - -8 ps
   * - 7 buffers
     - -3.6 ps
     - not reached

No chain met both margins at ``request[134]``, and 366 of the 432 pins under
the margin (the encoder's ``smp_data`` pins among them, with 24 to 75 ps of
setup and -14 to -31 ps of hold) kept no buffer. Delay on the input paths
therefore cannot close them alone. The request registers' own clock, about
170 ps after the budgets' reference register at SS on top-grt-2's global
route, is the larger part, and moving it trades setup against hold one for
one. This probe is not part of the flow.
