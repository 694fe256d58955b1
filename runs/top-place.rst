Top placement: scan outputs at the row ends
===========================================

Runs ``top-place-1`` and ``top-place-2`` placed the top's synthesized
netlist (11,332 cells, 4,715 registers) around sixteen tiles and six SRAMs,
with the tile's views written from its placed database. The tile came out
47.952 um wide, over the 44.08 um up to which the tile height sets the
outline, so the centre region set it instead: 1010.88 x 126.36 um. Slack is
by ideal clocks and placement estimates at the slow corner, with the
constraints of normal operation.

In the first run the worst core path was a scan output. Chains 0 to 3 end
in the outermost west tile, and their outputs were pinned at the centre of
the south edge, 450 um away::

    Startpoint: g_tile[7].u_tile (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[2] (output port clocked by core_clk)
       199.75  199.75 v g_tile[7].u_tile/scan_out[2] (bpi_tile)
       ...     552.62 v rebuffer23969/Y (BUFx12f_ASAP7_75t_SL)
                562.03   data arrival time
                578.00   data required time
                 15.97   slack (MET)

The outputs of chains 0 to 7 now leave at the south-west and south-east
corners, beside the tile where each chain ends. The worst path is then the
job queue's ready flop, which the job input reaches through the occupancy
count::

    Startpoint: job_valid (input port clocked by core_clk)
    Endpoint: u_job_queue.job_ready$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
       500.00  500.00 ^ input external delay
       ...     989.43 ^ u_job_queue.job_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                51.95   slack (MET)

===========  ===============  ===========  ========  ========  ========
Run          Scan outputs     Worst path   WNS (ps)  TNS (ps)  Hold (ps)
===========  ===============  ===========  ========  ========  ========
top-place-1  south centre     scan_out[2]  15.97     0         8.58
top-place-2  row ends         job_ready    51.95     0         8.74
top-place-3  row ends         counter      82.08     0         8.36
===========  ===============  ===========  ========  ========  ========

Run ``top-place-3`` repeated the flow from an empty build on the committed
top and tile RTL (11,224 cells and 4,715 registers after synthesis, 34,485
cells after placement and repair, 5,396 um2). The tile was 47.952 um wide
again, so the outline stayed at 1010.88 x 126.36 um. The worst core path is
now the carry of the 32-bit ``JOBS_ACCEPTED`` counter, which synthesis built
as a ripple of 25 gates (82.08 ps), ahead of the collector's take-to-blocked
path (96.97 ps) and the job queue's ready flop (100.84 ps). The crossings
meet their 1111 ps bound with 389 ps to spare. The worst hold path, from
``scan_in[9]`` into the fill port, has 8.36 ps with ideal clocks.

Repair added about 24,000 buffers, most of them repeaters on the spine and
collector buses, which can stand only in the channels and the margins
beside the tiles. Neither run had a clock tree, routing or the routed
tile's views, and the tile was built from RTL that was still changing, so
these figures say nothing yet about sign-off slack.
