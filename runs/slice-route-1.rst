Slice to detailed route
=======================

The slice with the new gate enables (review row S7), its SRAMs on the M4
tracks and the pin channel in front of its table (row S8) was placed at
-22.9 ps WNS and -3,538 ps TNS at the slow corner.

After the tree the repair started from -215.8 ps at the root gate's enable,
with 5,083 endpoints missing, and ended at -44.4 ps (``ga_data[32]``, an output
port) with 293 endpoints left. Hold repair inserted 2,791 buffers and stopped
at -46.0 ps::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The remaining hold misses are at the input pin registers (``rq_group_pin``,
``rq_event_pin``): those registers are clocked later than the mean arrival
that the port budgets count from, and a hold buffer on the input would break
the same path's setup budget. They are the same kind of port-register skew
that the encoder's sign-off run shows (runs/signoff-encoder-1.rst), larger
here because the slice's tree is deeper.

Global routing had no overflow (28.6% of the resources used). Detailed
routing converged as the encoder's did once the SRAM pins were on their
tracks::

    38597. 4752. 3289.

The run was still routing (third iteration done, at 23 minutes an iteration
on eight threads and 38 GB of peak memory) when the session stopped, so the
slice has no routed database or GDS yet, and it is routed again in full next.

Setup at the root gate is no longer the worst path, and the port-register
skew is the next thing to fix, by hanging the pin registers on earlier clock
leaves after the tree, ahead of hold repair.
