Top on placed views
===================

To try the top's flow before the partitions were routed, the top was built
from views written from the partitions' placed databases (slice 201.6 x
202.0 um and encoder 103.7 x 205.7 um, both without inferred clock gates).
The die became 879.1 x 439.6 um. Synthesis, floorplan, placement and the
top's scan segments ran as intended::

    Top scan segment 0 (clk): 278 flops
    ...
    Top scan segment 7 (clk): 279 flops
    Top scan segment 8 (ring_clk): 134 flops

The clock tree then added 2,137 delay buffers::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 2137 delay buffers

A placed partition has no clock tree, and the view written from it gives the
clock pin a clock tree path of 15,342 ps (the ideal clock net's delay to
16,000 sinks). The tree builder balanced the top's flops against that, and
the delay buffers piled up at the west end of the east region, where global
routing overflowed by up to 193 tracks a tile and was stopped. The same
cause explains the 803 delay buffers of run top-grt-1.

The top's tree is therefore built only from views of routed partitions, whose
clock tree paths are their real insertion delays.
