==================================================
top-route-1: detailed route and the memory pins
==================================================

The first detailed route of the top left 784 markers after seven rounds,
all on M4 and V4 along the pin edges of two memories (groups 2 and 6):

.. code-block:: text

   391 Metal Spacing M4     106 Lef58SpacingEndOfLine M4
   100 Lef58EolKeepOut M4    77 Short M4
   784 violations left after 7 rounds of detailed routing

Every net in the markers was a memory pin net. The memory's pins are
24 nm squares on its edge, 24 nm from its own M4 supply stripes, and the
router reached them only for some positions of the edge against the M5
tracks and the top grid's M5 straps. Moving the edge midway between two
tracks moved the markers to two other memories (234 left). The edge now
lies midway between two of the top grid's M5 straps and midway between two
M5 tracks, moved outwards from the column's middle. A soft placement
blockage of 2.16 um in front of the pins keeps the placer's cells away.

================  ===========  ===========
Figure            top-route-1  top-route-2
================  ===========  ===========
Router markers    784          0
Route time        54 s         about 60 s
================  ===========  ===========
