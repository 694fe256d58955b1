Tile count from the first synthesis
===================================

The first synthesis of the full RTL at the slow corner (the tile alone,
and the top with the tile as a black box, both at 1.111 ns) set NUM_TILES.

=====================  ==========  =========  ==========
Level                  Cells       Flops      Area (um2)
=====================  ==========  =========  ==========
bpi_tile               19,765      2,662      2,790.2
garfish_bpi own logic  11,215      4,715      6,011.5
=====================  ==========  =========  ==========

The top's count includes the six SRAMs (4,127.8 um2) and the sixteen tile
instances. NUM_TILES x tile + top gives 327,455 cells at sixteen tiles,
307,690 at fifteen and 248,395 at twelve, all below the planned 479,000,
so sixteen comes nearest and NUM_TILES stays 16. The tile is smaller than
the planned 29,000 cells mainly because its read network came out at
about 1,700 cells. No logic was added to reach a size.

After placement the tile holds about 23,000 cells (taps, port buffers and
repair) and the top about 34,500 (mostly repeaters on the job and result
buses), so the placed design comes to about 400,000 cells before clock
trees and hold buffers.
