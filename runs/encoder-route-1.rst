Encoder detailed route, first run
=================================

The encoder without inferred clock gates (69,080 cells) was placed at -0.8 ps
and its tree repaired to 0.0 ps setup and +14.4 ps hold, with 1,546 hold
buffers. Global routing had no overflow. Detailed routing did not converge::

    [INFO DRT-0199]   Number of violations = 42265.
    [INFO DRT-0199]   Number of violations = 22474.
    [INFO DRT-0199]   Number of violations = 21422.
    [INFO DRT-0199]   Number of violations = 19292.
    [INFO DRT-0199]   Number of violations = 18855.
    [INFO DRT-0199]   Number of violations = 18804.

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0     27      0   1982      0    327      0
    Short                0     96     62      0    868    500   1317     27     34
    eolKeepOut           0   1275    119      0   4180      0   8010      0     90

The misses sit on M4, V4 and M5. Each 64x256 SRAM has 523 pins on one edge,
one on every M4 track, and the floorplan left only the 2 um row halo between
that edge and the standard cells, which then filled with hold buffers for the
SRAM inputs. The run was stopped after the fifth iteration.

The floorplans now keep a hard placement blockage 8 um wide in front of the
pin edge of every 64x256 SRAM (``SRAM_PIN_CHANNEL``, the encoder's two
transpose SRAMs and the slice's table), so that the pins can fan out and climb
to M5 before they reach the rows. Both partitions were placed again.

Second run, with the pin channel
--------------------------------

With the channel in place the route stalled again (41,470, 22,212, 21,509,
19,221, 18,976 and 18,837 violations in the first six iterations). The
router's report after the fifth iteration placed all 17,263 markers between
x = 30 and 35 um, at the pin edge of the two SRAMs (x = 34.33 um)::

    violation type: Short
        srcs: net:net7745 inst:transpose_0.memory
        bbox = (34.3090, 131.0880) - (34.3300, 131.0940) on Layer M4

Each short is 6 nm tall, which is how far transpose_0's pins sat off the M4
track grid (18 nm for transpose_1): the SRAMs had been placed on the row grid,
which is not a multiple of the M4 pitch, so every wire on its track overlapped
the SRAM's obstruction beside its pin. The floorplans now move every SRAM
down onto the M4 tracks (``snap_pins_to_tracks``); the slice's table and four
of its banks were 24 nm off. The pin channel stays, since hold buffers for
the SRAM inputs need room away from the pins. Both partitions were floorplanned
and placed again, and the second run was stopped.
