Top crosstalk estimate
======================

The top routes the 608-bit job spine and the result buses up to 450 um on
M6 over the tiles, with long repeater chains. The router's crosstalk repair
is turned off at the top, and no check of the sign-off command analyses
crosstalk, so we had no figure for it. ``make crosstalk-top PNR_THREADS=2``
now times the routed and extracted top of ``top-route-7`` twice at each
corner, with the coupling to switching neighbours not counted (coupling
off) and counted (coupling on), and repairs nothing. Both corners took 26 s.
The database and SPEF were read only, and their checksums were the same
after the run.

With coupling off the place-and-route tool times as the finish step does,
with coupling capacitance counted as capacitance to ground. With coupling
on, a net is also slowed (late side) or sped up (early side) by the
neighbours in the extracted SPEF whose timing windows meet its own. The tool's further
sign-off factors, which have no basis in the wires, are left out of both
readings. The off reading matched the plain timing of the same session
(SS setup +105.86 ps, FF hold +7.18 ps, as in the finish step's summary),
as the script demands. Sign-off's own extraction reads +102.4 and +6.7 ps
on this layout.

Three groups of nets were read. The spine group holds the outputs of
``g_half*.u_spine.*`` and the repeater chains behind them up to the tiles'
pins and the next registers (21,111 nets). The result group holds the
tiles' ``result_*`` outputs, the collector and arbiter outputs, their
repeater chains and the ``res_*`` ports (10,111 nets). The third group is
every net of the top (44,455). A path change is the change in arrival of
the worst path to one endpoint through the group. A net change is the
change in the stage of the net's driver (cell arc plus wire to its slowest
load), which the script works out from the tool's edge delays because the
tool has no report of its own for it.

Results
-------

Slack in ps with coupling off / on, and the largest changes:

======  ======  ===============  ==============  ============  ============
Corner  Group   Setup            Hold            Path change   Net change
                                                 late / early  late / early
======  ======  ===============  ==============  ============  ============
SS      spine   +289.2 / +97.8   +23.0 / +16.0   +248 / -203   +114 / -52
SS      result  +147.2 / +52.8   +25.4 / +21.4   +238 / -181   +123 / -54
SS      all     +105.9 / +22.8   +23.0 / +16.0   +358 / -203   +123 / -64
FF      spine   +433.3 / +395.9  +7.2 / +1.3     +141 / -108   +57 / -24
FF      result  +331.9 / +292.7  +10.7 / +6.5    +151 / -96    +60 / -26
FF      all     +312.9 / +283.2  +7.2 / -2.7     +190 / -108   +60 / -29
======  ======  ===============  ==============  ============  ============

From the FF summary::

    ff      all       312.88    283.16      7.18     -2.68     190.07    -107.54     60.16    -28.66        0        2
      all hold_on u_patch_ram.u_ram5/wd_in[58]

The two failing hold ends are the write data of two SRAMs,
``u_patch_ram.u_ram5/wd_in[58]`` (-2.68 ps) and ``u_ram3/wd_in[58]``
(-1.10 ps), both from ``u_fill_port.write_data[122]``. Their data path
arrives 30 ps sooner with coupling on, against the SRAM's hold time of
52.8 ps. The spine keeps +1.3 ps of hold at FF (a scan hop from
``g_half[0].u_spine.inner_operands[528]`` to
``u_fill_port.write_data[79]/SI``) and the result buses keep +6.5 ps.
Setup keeps +22.8 ps at SS, at the enable of the spine's launch gate
(``g_half[0].u_spine.u_launch_gate.u_icg/ENA``, from the dispatcher).

The largest changes are on long repeated nets of 11 to 13 fF, of which 4
to 6 fF is coupling, such as the spine net ``_04117_`` (12.39 fF, 5.19 fF
coupled, +114 ps at SS). A stage on such a chain grows by 25 to 90% at
SS. The APB to core path into ``u_control_sync.stage1[10]``, twelve
buffers long, goes from 600.5 to 958.3 ps of arrival (``load_slew4413``
from 59.7 to 106.2 ps), which is the +358 ps above. At SS 11,736 nets get
20 ps or more slower and 404 get 50 ps or more. At FF 1,286 nets get 20
ps or more slower.

With the tool's further sign-off factors counted as well, at the same
factor on delays in both readings, the change is two to three times as
large:

======  ================  =================
Corner  Setup off / on    Hold off / on
======  ================  =================
SS      +90.6 / -99.2     +23.0 / -0.2
FF      +304.6 / +261.0   +7.2 / -13.1
======  ================  =================

We take the first reading as the estimate of crosstalk and the second as
the tool's upper reading. Nothing was repaired, and the layout of
``top-route-7`` is unchanged.

Checks of the script
--------------------

The script stopped, as it should, on three bad inputs: a missing SPEF
(``CROSSTALK_SPEF: cannot read``), a SPEF cut in half at a net boundary
(``21640 loaded drivers and 0 partly annotated drivers lack parasitics``),
and an off reading that kept the further sign-off factors
(``coupling off reads 128.74 ps on the max side against 105.86 in the
plain reading``).

Not covered
-----------

- Noise on quiet nets (glitches into registers, resets and clock gates).
  The tool has no such analysis.
- Clock nets. The tool left every clock net's delay unchanged with
  coupling on, so the skew and jitter that crosstalk adds to the trees are
  not estimated.
- Coupling of the top's wires to the tiles' own wires below them. The tile
  is an abstract in the top's extraction, so these couplings are not in
  the SPEF. Crosstalk inside the tile was not estimated either.
- The TT corner and the shift mode.
- A check of the tool's coupling model against another crosstalk analysis.
  The figures are the tool's. With the SPEF's couplings scaled to zero the
  setup change at SS fell from 83 to 35 ps, so most of the estimate, but
  not all, comes from the extracted couplings. The SRAM's typical-only
  timing view stands under the hold figures at its pins.

On the planned clock trunk
--------------------------

The same estimate on ``top-route-8`` (``make crosstalk-top`` on its
build), in ps, coupling off / on:

=======  ======  ================  ===============
Corner   Group   Setup             Hold
=======  ======  ================  ===============
SS       spine   +156.8 / -25.3    +19.1 / -24.8
SS       result  +102.7 / -135.0   +29.5 / -20.2
SS       all     +91.6 / -135.0    +19.1 / -24.8
FF       spine   +466.5 / +417.1   +11.2 / -6.4
FF       result  +310.2 / +278.3   +13.3 / +5.2
FF       all     +270.1 / +238.8   +10.9 / -6.4
=======  ======  ================  ===============

With coupling on, 34 endpoints miss setup at SS, most of them the enables
of the spine's and the result path's clock gates, whose clocks the trunk
delivers about 250 ps ahead of their registers, and 45 miss hold at SS,
on scan paths into the job queue. None of this is a sign-off check, and
nothing was repaired. The estimate is worse than on ``top-route-7``
because the gating checks now have less time.

The estimate on ``top-route-10`` (``make crosstalk-top``, 24 s), in ps,
coupling off / on:

=======  ======  ================  ===============
Corner   Group   Setup             Hold
=======  ======  ================  ===============
SS       spine   +149.9 / +20.6    +38.8 / +22.6
SS       result  +126.7 / -10.7    +36.7 / +25.5
SS       all     +30.9 / -36.4     +31.3 / +18.1
FF       spine   +534.4 / +464.4   +14.0 / +4.2
FF       result  +336.7 / +326.1   +11.3 / +2.5
FF       all     +244.3 / +209.6   +11.3 / +0.7
=======  ======  ================  ===============

Seven endpoints miss setup at SS with coupling on. The tool's full reading
over every net gives setup -86.9 ps and hold +0.1 ps at SS, and hold
-14.6 ps at FF. As before, none of this is a sign-off check, and nothing
was repaired.
