Top-level microarchitecture
===========================

The top ``garfish_bpi`` holds everything but the tiles. A job enters a
four-entry queue at the north centre. The dispatcher picks a tile, reads
the patch from the patch buffer at the south centre and launches ray, patch
and tag on the spine of the half that holds the tile. Results travel back
to the centre through one collector per half, and an arbiter hands them to
a two-entry output buffer that drives the result port. The APB register
block sits at the west end in its own clock domain.

Every input port is registered next to its pins, except the reset and test
inputs, and every output comes straight from a flop. Each unit is
pipelined for 1.111 ns at the slow corner.

=====================  ============================================================
Module                 Contents
=====================  ============================================================
``reset_sync``         reset synchronizer and the two-step port reset
``apb_regs``           APB registers, pclk side of the counter snapshot
``counter_snapshot``   JOBS_ACCEPTED, RESULTS_RETURNED, core side of the snapshot
``job_queue``          four job entries, which are also the job input register
``dispatcher``         tile choice, claims, read and launch sequence
``fill_port``          fill input register and ``fill_ready``
``patch_ram``          six ``fakeram_256x64`` macros (``u_ram0`` to ``u_ram5``)
``job_spine``          launch and re-timing registers of one half, tile reset
``result_collector``   result slots and fairness of one half, idle status return
``result_arbiter``     choice between the halves, output buffer
=====================  ============================================================

Job path
--------

A job accepted in cycle A reaches an inner tile (0 to 3 of its half) in
A+4 and an outer tile in A+5, if the queue was empty, a tile was free and
no fill beat was in the way.

=====  ==============================================================================
Cycle  What happens
=====  ==============================================================================
A      ``job_valid`` and ``job_ready`` are 1. The entry at the write pointer loads
       from the pins at the end of the cycle.
A+1    The job is at the head. The dispatcher picks the lowest-numbered tile that is
       idle, not disabled and not claimed, claims it, and registers the tile and the
       slot.
A+2    The six SRAMs read the slot. The wake flop of the chosen tile loads.
A+3    ``rd_out`` is valid. The launch register of the half loads 608 operand bits,
       the tag and the load strobe, and the queue pops the head. An inner tile sees
       ``wake``.
A+4    An inner tile sees ``load`` with its operands from the launch register. The
       re-timing register loads, and an outer tile sees ``wake``.
A+5    An outer tile sees ``load`` with its operands from the re-timing register.
=====  ==============================================================================

Read data goes straight from ``rd_out`` into the launch register, so no
logic follows the SRAM outputs. The operands are the ray at bits 223:0 and
SRAM k at bits 224+64k+63 to 224+64k, which puts patch word 2k in the low
half of SRAM k.

The dispatcher handles one job at a time. A decision, a read and a launch
take at least three cycles, so it can start a job every three cycles,
against the one job in ten cycles that sixteen tiles need. A claim holds
until the tile's idle status, which returns through the collector's
registers, is seen low. This covers the cycles in which the tile has been
chosen but the returned status still shows it idle.

``job_ready`` is loaded with the occupancy of the next cycle, with this
cycle's accept and pop counted, so a held ``job_valid`` never puts a fifth
job into the queue. With ENABLE at 0 the flop stays low and the queued jobs
are still dispatched.

Fill and read priority
----------------------

The SRAMs are single-ported, so a fill write and a dispatch read cannot
share a cycle. A beat accepted in cycle n is held in the fill register and
written in n+1. Its write wins, and a read due in n+1 waits one cycle. The
dispatcher tells the fill port one cycle ahead that a read is due, so
``fill_ready`` can already be 0 in n+1 when the beat of cycle n will
displace that read. No beat is then written in n+2 and the waiting read
goes then. A read therefore waits at most one cycle, and a job sees every
beat accepted in its own cycle or earlier.

A beat writes only the two SRAMs it addresses (``ce_in`` and ``we_in`` on
SRAMs 2k and 2k+1 for beat k). A read enables all six. A beat with
``fill_beat`` = 3 completes the handshake and is dropped at the fill
register.

Job spine
---------

Each half has its own launch register at the centre and a re-timing
register between tiles 3 and 4. Inner tiles take operands, tag, ``wake``
and ``load`` from the launch register, and outer tiles from the re-timing
register one cycle later, so each strobe travels with its data. The launch
register loads only for a job of its half, and the re-timing register only
when the launch register holds a job for an outer tile.

The tile reset follows the spine. The core reset passes a launch flop at
the centre and then a second flop, at the re-timing point for the outer
tiles and at the centre for the inner tiles. Every tile therefore leaves
reset on the same cycle. The two second flops have equal inputs and must
stay separate in synthesis, which the kept-register setting does.

Result collector
----------------

A slot starts empty at the outer end of a half, passes the outer tiles
into the re-timing register and then passes the inner tiles into the
centre register. The first tile on its way that has a result and is
allowed takes the slot if it is empty. Physically this is a chain of four
2:1 multiplexers per section plus the wire across four tiles.

Takes are decided a cycle ahead from registered state and held in flops,
so ``result_take`` and every multiplexer select come from a flop. An outer
tile may take the slot for the next cycle if the re-timing register will
be empty then. An inner tile may take it if the re-timing register will be
empty and the centre register is empty and not loading. This conservative
test keeps the arbiter out of the path and lets a half deliver a result
every three cycles.

=====  ====================================================  ==================================
Cycle  Inner tile                                            Outer tile
=====  ====================================================  ==================================
R      ``result_valid`` rises, the take is decided           the same
R+1    ``result_take`` is 1, the centre register loads       the re-timing register loads
R+2    the arbiter pushes into the output buffer             the centre register loads
R+3    ``res_valid`` is 1                                    the arbiter pushes
R+4                                                          ``res_valid`` is 1
=====  ====================================================  ==================================

With the job path this gives L + 8 cycles from acceptance to ``res_valid``
for an inner tile and L + 10 for an outer tile, where the tile raises
``result_valid`` L + 1 cycles after its load cycle.

The idle status returns through registers at the same two points, so the
dispatcher sees an inner tile's ``idle`` one cycle late and an outer
tile's two cycles late.

Fairness
~~~~~~~~

Outer tiles see the slot first, so without a rule a busy outer section can
keep the inner tiles waiting. Each tile has a counter of the cycles its
result has waited. Once it reaches PATIENCE = 2H, where H = NUM_TILES/2 is
the number of tiles in a half, the tile is a candidate. One candidate at a
time becomes the holder, chosen round-robin after the previous holder.
While a tile is the holder, no tile outside it may take a slot. The holder
is released when its take happens, and the next candidate is chosen in the
same cycle.

During one holder's turn at most two other results of the half enter the
centre register ahead of it: the one already in the re-timing register and
one take that was decided before the holder was set. The round-robin order
puts at most H - 1 holders ahead of any candidate. Once a result has waited
PATIENCE cycles, at most 3H - 1 other results of its half (23 with 16
tiles) enter the centre register before it, however ``res_ready`` behaves.
With ``res_ready`` held at 1, loads of a half's centre register are at most
four cycles apart while results wait. Because a tile returns one result per
job, a result then waits for at most the other H - 1 tiles and the two
results already in the registers, that is 4(H + 1) + 1 = 37 cycles with 16
tiles between ``result_valid`` and ``result_take``.

The collector's unit test checks both bounds. In its runs the longest wait
with one result per job and no back-pressure was 20 cycles, and at most 11
results passed a waiting tile under back-pressure.

Result arbiter and output buffer
--------------------------------

When both centre registers hold a result, the arbiter takes the half whose
turn it is and then gives the turn to the other half. It pushes only while
the second entry of the output buffer is empty, which it knows from a
flop. The first entry drives the result port directly. When the port
takes a result, the second entry moves up, or a new result goes straight
into the first entry. ``res_ready`` therefore reaches only the buffer's
flops and the registered handshake that counts RESULTS_RETURNED. A result
that cannot move waits where it is, in the tile if need be, so nothing is
dropped.

Register block and clock crossings
----------------------------------

The APB inputs are registered at the pins. An access is decoded in the
cycle after the access phase is seen, and ``apb_pready`` is a flop, so a
plain access completes in the third cycle of its access phase. Because the
registered access phase stays visible for one cycle after ``apb_pready``,
the block ignores it until ``apb_penable`` has been seen low again.

A counter read runs a four-phase handshake. The request rises once the
previous acknowledge has fallen. The core domain copies both counters into
a 64-bit holding register and raises the acknowledge. In release 1.2 the
holding register has 80 bits, and the same capture also copies the 16
busy bits (claimed or idle not yet seen) from the dispatcher, which a
TILE_BUSY read returns. The APB side takes
the selected half of the holding register when the synchronized
acknowledge arrives and drops the request, and the core drops the
acknowledge after it. If the synchronized core reset status is seen before
the acknowledge, the read ends with PSLVERR. A counter read completes in about
the seventh cycle of its access phase.

A core reset drops the acknowledge at once, but the APB side can still see
it high for two pclk cycles. The core holds off any capture during reset,
so the holding register keeps the last snapshot and a read that completes
in that window returns the value from before the reset.

=====================  ==========  ==========  ===============================================
Signal                 From        To          Structure
=====================  ==========  ==========  ===============================================
ENABLE, TILE_DISABLE   pclk        core_clk    ``u_control_sync``, one ``sync_2ff`` per bit
snapshot request       pclk        core_clk    ``sync_2ff`` in ``counter_snapshot``
snapshot acknowledge   core_clk    pclk        ``sync_2ff`` in ``apb_regs``
core reset status      core_clk    pclk        ``sync_2ff`` in ``apb_regs``
holding register       core_clk    pclk        qualified data, still while the acknowledge
                                               is high
``core_rst_n``         pin         core_clk    ``reset_sync`` (``sync_2ff``)
``presetn``            pin         pclk        ``reset_sync`` (``sync_2ff``)
=====================  ==========  ==========  ===============================================

The holding register path into ``apb_prdata`` needs an exception in the
constraints, because the two clocks are asynchronous.

Reset sequence
--------------

Take a core reset whose pin falls before edge E0.

=======  ===========================================================================
Edge     Effect
=======  ===========================================================================
E0, E1   The two synchronizer flops take the reset.
E2       ``job_ready``, ``fill_ready`` and ``res_valid`` load 0. The logic reset flop
         loads 1. A transfer that completed at E2 still lands in its register.
E3       Every control flop behind the ports is reset, behind open clock gates. The
         spine's launch reset flop loads 1.
E4       The second reset flops of the spine load 1, and every tile sees
         ``tile_rst_n`` low.
E5       The tiles' own flops are reset.
=======  ===========================================================================

The release runs the same way. The logic reset falls at the third edge
after the pin rises, the port flops load their normal values one edge
later, and the tiles leave reset two edges after the logic. The pclk side sees the core
reset status two pclk edges after the logic reset flop rises. A core reset
needs about six core cycles of its own. The minimum low times of the
specification add the margin for the pclk side.

An APB reset drops ``apb_pready`` and ``apb_pslverr`` one pclk edge after
its synchronizer and resets the rest of the block one edge later. CTRL and
TILE_DISABLE return to 0, the request falls, and the core drops its
acknowledge in turn. Because a new request waits for the old acknowledge to
fall, the handshake cannot pick up a stale acknowledge after either reset.

Clock gates
-----------

Registers that hold for most cycles sit behind a ``clock_gate``. Every
enable has the synchronized reset ORed in, and ``test_enable`` is
``test_mode``.

==============================================  ======  =====================================
Registers                                       Bits    Enable
==============================================  ======  =====================================
job queue entry (one gate each)                 240     write of that entry
fill register                                   138     a beat that is kept
launch register (one per half)                  616     launch into that half
re-timing register (one per half)               616     launch register holds an outer job
collector re-timing slot (one per half)         105     take by an outer tile
collector centre slot (one per half)            105     centre load
output buffer first entry                       105     port advance with a result to load
output buffer second entry                      105     push while the first entry holds
snapshot holding register (80 bits in 1.2)      64      capture
==============================================  ======  =====================================
