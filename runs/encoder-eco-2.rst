Encoder rebuilt on a new build machine, with its timing ECO
============================================================

The build folder of the earlier sessions was gone, so the encoder was built
again from the committed files (``make -f flow/Makefile.partitions
finish-encoder PARTITION_CORES=6``, 80 minutes, detailed routing 20 GB) and
judged by a whole sign-off run, which gave the figures of signoff-encoder-1
again: output setup -2.6 ps at ``wl_data[63]`` (2 endpoints) and port skew
55.8 ps (2 port registers), every other check passing but size.

``make -f flow/Makefile.partitions eco-encoder`` then ran on the routed
database with that run's parasitics, as in encoder-eco-1, and printed the same
lines (``ECO before: setup WNS -0.8 ps ... ECO repaired: setup WNS 6.9 ps``, 23
nets routed again). Its last line, ``write_sdc``, stopped with ``invalid command
name "rite_sdc"`` after the database and the SDC were written (the SDC equals
the routed block's, which the ECO does not change), so the finish and GDS steps
were run by hand with the same targets; ``flow/common/eco.tcl`` now copies the
routed block's SDC instead of writing it.

The second whole run (``signoff run signoff/cfs_encoder.toml -j 6 --record``):
SIGNOFF OPEN, 26 checks pass and only size stays open (62,377 cells without
buffers and ties, bar 60,000). Setup +4.4 ps, hold +2.1 ps (FF), +9.2 ps (TT),
+14.2 ps (SS), port skew 26.8 ps, clock slew 46.9 ps, IR drop 0.30%,
power 19.0 mW: the figures of encoder-eco-1.
