Tile with packed pipes
======================

The bands of run ``2026-12-22_tile_bands`` left the middle band, which
holds the read network, at the tile's mean density, and a trial detailed
route did not close there. The pipes' fences were then sized at a density
of their own, so that the middle band keeps what they give up. The pins
were spread over the whole west edge (three tracks apart), since the port
buffers had crowded the edge at mid-height. The tile stayed at 58% overall
and 47.952 x 115.02 um.

Each point is one placement and one trial clock tree, repair and detailed
route (not part of the flow):

=====  ===========  ================  ========================
Pipes  Middle band  Trial route       Trial global route slack
=====  ===========  ================  ========================
64%    52.6%        5621 violations   -12.2 ps
66%    51.4%        0                 -31.5 ps
68%    50.1%        0                 -58.9 ps
70%    49.1%        13406 violations  +8.0 ps
=====  ===========  ================  ========================

Before the pins were spread, 66% had closed once and then failed with
15,866 violations after the input budget grew from 150 to 400 ps. The
violations of the failing points lie in the middle band, east of the
register file (x = 24 to 40 um, y = 40 to 80 um), whatever the pipes'
density, so the read network itself is at the edge of what four layers
carry. Every point kept placement slack above +89 ps.

The next run prices wire in synthesis.
