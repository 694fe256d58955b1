Garfish-BPI interface
=====================

This is what the traversal unit, the L1 data cache and system software see
of Garfish-BPI: its ports, its registers, and the outcome wherever two
requests meet on one address or resource. Timing is given in cycles of the
clock named for each port.

Ports
-----

Job input (core_clk, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  ==========================================
Signal              Dir    Width   Meaning
==================  =====  ======  ==========================================
job_valid           in     1       a job is offered
job_ready           out    1       the block takes a job at this edge
job_ray             in     224     origin x, y, z, direction x, y, z, t-max
job_tag             in     8       returned with the result
job_slot            in     8       patch buffer slot of the patch
==================  =====  ======  ==========================================

A job is accepted at a rising edge of ``core_clk`` at which ``job_valid``
and ``job_ready`` are both 1. The block holds up to four accepted jobs that
are not yet on a tile. ``job_ready`` comes from a flop and is 0 when the
queue will be full in the next cycle, when ENABLE is 0, and during a core
reset, and 1 otherwise. The traversal unit may hold ``job_valid`` high for
as long as it likes, may change the job while ``job_ready`` is 0, and may
drop ``job_valid`` again without a transfer.

Result output (core_clk, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  ==========================================
Signal              Dir    Width   Meaning
==================  =====  ======  ==========================================
res_valid           out    1       a result is offered
res_ready           in     1       the traversal unit takes it at this edge
res_tag             out    8       the job's tag
res_hit             out    1       1 for a hit
res_t               out    32      FP32 t of the hit, +0 on a miss
res_u               out    32      FP32 u of the hit, +0 on a miss
res_v               out    32      FP32 v of the hit, +0 on a miss
==================  =====  ======  ==========================================

A result is delivered at an edge with ``res_valid`` and ``res_ready`` both
1. Once ``res_valid`` is 1 the result and ``res_valid`` hold until the
result is taken. Every accepted job returns exactly one result, in any
order: results are matched by tag. Jobs in flight may share a tag.
``res_ready`` may stay low for any time and no result is lost. The other
outputs are undefined while ``res_valid`` is 0.

Patch fill (core_clk, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  ==========================================
Signal              Dir    Width   Meaning
==================  =====  ======  ==========================================
fill_valid          in     1       a beat is offered
fill_ready          out    1       the block takes a beat at this edge
fill_slot           in     8       slot being written
fill_beat           in     2       beat number 0 to 2 (3 is discarded)
fill_data           in     128     patch words 4k to 4k+3 of beat k
==================  =====  ======  ==========================================

Beat k writes patch words 4k to 4k+3 of the slot (word 4k in
``fill_data[31:0]``). The beats of one slot may come in any order, with
other traffic between them, because each names its beat. ``fill_valid`` may
fall again without a transfer. A slot holds its words until they are
written again. After reset the contents of the patch buffer are undefined
until filled.

APB (pclk, west edge)
~~~~~~~~~~~~~~~~~~~~~

APB3 slave with ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready`` and ``apb_pslverr``. ``apb_pready`` comes from a flop, so
every access has at least one wait state. Counter reads wait for the core
domain and take a few more.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  ==========================================
Signal              Dir    Width   Meaning
==================  =====  ======  ==========================================
core_clk            in     1       900 MHz core clock
core_rst_n          in     1       core reset, active low, asynchronous
pclk                in     1       APB clock, 100 MHz or slower, at any
                                   phase to ``core_clk``
presetn             in     1       APB reset, active low, asynchronous
scan_en             in     1       scan shift enable, 0 in normal operation
test_mode           in     1       opens every clock gate, 0 in normal operation
scan_in             in     11      chain inputs
scan_out            out    11      chain outputs
==================  =====  ======  ==========================================

Chains 0 to 3 run through the west tiles, 4 to 7 through the east tiles,
8 and 9 through the top's own core_clk flops and 10 through the pclk
flops.

Registers
---------

Addresses are byte addresses. Accesses are 32 bits wide. An address with
bits 1:0 not 0 is unmapped. An access starts at the ``pclk`` edge that
samples its setup phase. ``apb_pslverr`` is 1 for an access to an
unmapped address, a write to a read-only register, a refused mask write
and a counter or TILE_BUSY read that meets a core reset. Such an access
changes nothing and reads 0.

=======  ================  ====  =========  ======================================
Offset   Name              Type  Reset      Contents
=======  ================  ====  =========  ======================================
0x000    CTRL              RW    0          bit 0 ENABLE: jobs are accepted;
                                            other bits read 0
0x004    TILE_DISABLE      RW    0          bit i disables tile i, for i below
                                            NUM_TILES; other bits read 0
0x008    INFO              RO    see text   bits 4:0 NUM_TILES, bit 8 core domain
                                            in reset, other bits 0
0x00C    TILE_BUSY         RO    0          bit i is 1 while tile i holds a job,
                                            for i below NUM_TILES; other bits
                                            read 0 (new in release 1.2)
0x010    JOBS_ACCEPTED     RO    0          accepted jobs, wrapping at 2^32
0x014    RESULTS_RETURNED  RO    0          delivered results, wrapping at 2^32
=======  ================  ====  =========  ======================================

CTRL and TILE_DISABLE are reset by ``presetn`` and keep their values over a
core reset. The counters are in the core domain and are reset by
``core_rst_n``. A counter read copies the counter's value in the core
domain and completes with that copy. The copy is taken after the third
``pclk`` edge that follows the read's start, and before its completion, so
the read returns a value at least as large as at its start.

TILE_BUSY is new in release 1.2. It lets software that disables a tile tell
when the tile's last job has left it. It is read like the counters: the
read copies the busy bits of every tile in the core domain together with
both counters, and completes with that copy. In core cycles, counting the
rising edge at which a job is accepted as edge n, a tile's bit is 1 from
the edge at which the dispatcher claims the tile for the job. In an idle
block (no job queued or being dispatched, and a tile idle and not disabled)
that is edge n+1. The bit stays 1 while the tile works on the job and holds
its result, and it is 0 from the edge at which ``res_valid`` first offers
that result, or earlier. The result may still be inside the block, in the
result path or the output buffer, while the bit reads 0. RESULTS_RETURNED
tells when it has left. A TILE_BUSY read that starts after a TILE_DISABLE
write has completed sees that write. When it reads 0 for a disabled tile,
the tile holds no job and will receive none while it stays disabled. For
example, software that disables tile 3 writes TILE_DISABLE, then reads
TILE_BUSY until bit 3 is 0, and may then take tile 3 out of service. A
write to TILE_BUSY completes with ``apb_pslverr`` and changes nothing.

ENABLE and TILE_DISABLE act in the core domain from the write's access
phase on, and at the latest 8 core cycles after the write completes. While
ENABLE is 0 no job is accepted, and accepted jobs are still dispatched and
completed. A disabled tile receives no new job. A job that it is running
completes and its result is returned.

Tiles are numbered from the centre outward: tiles 0 to NUM_TILES/2 - 1 in
the west half and the rest in the east half. An idle block gives a job to
the lowest-numbered idle tile that is not disabled.

Outcomes where requests meet
----------------------------

=====================================  ==========================================
Case                                   Outcome
=====================================  ==========================================
Fill beat and dispatch read in one     The beat accepted in cycle n is written in
cycle (single-ported SRAMs)            n+1 before any read. A dispatch read that
                                       wants n+1 waits a cycle, and
                                       ``fill_ready`` is 0 in the next cycle, so
                                       the waiting read goes next.
Job on a slot that is being filled     The job sees every beat accepted in the
                                       same cycle as the job or earlier. Whether
                                       it sees a beat accepted after it is not
                                       defined, so the L1 must not refill a slot
                                       that an accepted job still needs. An
                                       accepted job needs its slot until its
                                       result is delivered.
Two write ports on one register-file   Never scheduled. If it happened, the
entry in one cycle                     divide unit's port would win over FMA pipe
                                       1, and pipe 1 over pipe 0.
APB write against a counter snapshot   APB carries one access at a time, so they
                                       cannot overlap. The snapshot copies the
                                       counter of its own cycle.
ENABLE or mask change against          The dispatcher uses the synchronized value
dispatch                               of its own cycle. A job already given to
                                       a tile completes there. Bits of the mask
                                       may take effect one core cycle apart.
Results from both halves in one cycle  The arbiter takes one and the other half
                                       waits. It alternates between the halves
                                       when both have results.
Mask write that disables every         Refused with ``apb_pslverr``. The mask
populated tile                         keeps its old value.
TILE_BUSY read against a claim (new    The copy holds the bit of its own cycle.
in 1.2)                                A claim in the copy's cycle or earlier
                                       reads 1. A claim after it reads 0 and
                                       shows in the next read.
TILE_BUSY read against a tile going    The copy holds the bit of its own cycle.
idle (new in 1.2)                      A read that completes before the
                                       result is offered may read 1, and a
                                       read that starts after ``res_valid``
                                       has offered the result reads 0 unless
                                       the tile has been claimed again.
TILE_BUSY read against a TILE_DISABLE  APB carries one access at a time, so
write (new in 1.2)                     they cannot overlap. A read that starts
                                       after the write has completed sees it,
                                       and a disabled tile that reads 0
                                       receives no job after the copy.
                                       A read that completes before the write
                                       starts shows the old mask's claims.
=====================================  ==========================================

Resets
------

Each reset is synchronized in its own domain, for assertion as well as
release, so the outputs of the block only change just after a rising edge
of their clock. Counting the first rising edge after the pin falls as E0,
the two synchronizer flops take the reset at E0 and E1, ``job_ready``,
``fill_ready`` and ``res_valid`` (``apb_pready`` on the APB side) load 0
at E2, and the logic behind them is reset at E3. A transfer that completes
at E2 still lands in its register.

================  ==============================================================
Reset alone       Effect
================  ==============================================================
core_rst_n        Every accepted job and result is discarded and the counters
                  are cleared. A beat accepted at E2 or earlier is written.
                  The traversal unit must treat the jobs it had in flight as
                  lost. CTRL and TILE_DISABLE keep their values. INFO bit 8
                  reads 1, and a counter or TILE_BUSY read ends with
                  ``apb_pslverr`` and reads 0, when the read starts between
                  the second pclk edge after ``core_rst_n`` falls and its
                  rise. A read that starts at the second pclk edge after the
                  rise or later sees the core out of reset. After
                  ``presetn`` rises, a read starts at the edge given below. A
                  counter or TILE_BUSY read that completes within 4 pclk
                  cycles after ``core_rst_n`` falls may return the copy
                  taken before the reset. Any later such read that is in
                  progress at the fall or starts before the rise ends with
                  ``apb_pslverr`` and reads 0. Such a read never returns any
                  other value. The reset discards every job, so a TILE_BUSY
                  read that starts after ``core_rst_n`` has risen reads 0
                  for every tile that has not been claimed since, or, if it
                  starts before the second pclk edge after the rise, may end
                  with ``apb_pslverr``. The patch buffer keeps its contents,
                  but a fill that was interrupted must be sent again. A CTRL
                  or TILE_DISABLE write during the reset completes without
                  ``apb_pslverr`` and acts in the core within 8 core cycles
                  of the later of its completion and the core's release.
presetn           CTRL and TILE_DISABLE return to 0, so the core stops accepting
                  jobs once the synchronized ENABLE falls, and accepted jobs
                  complete. The core sees both at 0 within 5 pclk cycles and
                  8 core cycles after ``presetn`` falls. An APB access in
                  progress is dropped. A CTRL or TILE_DISABLE write that is
                  dropped may already have been written, and may act in the
                  core until the registers return to 0. A counter or
                  TILE_BUSY read's handshake returns to idle, and the tiles'
                  busy bits are not disturbed.
================  ==============================================================

Minimum low time: ``core_rst_n`` 40 core_clk cycles and at least 3 pclk
cycles; ``presetn`` 4 pclk cycles. After ``core_rst_n`` rises, ``job_ready``
and ``fill_ready`` rise within four core cycles (ENABLE permitting), and a
job or beat offered from the first cycle after the reset is taken then.
After ``presetn`` rises the first APB access may start in the next pclk
cycle. An access whose setup phase is sampled before the third pclk edge
after the rise counts as starting at that edge, also for counter and
TILE_BUSY reads that meet a core reset.
