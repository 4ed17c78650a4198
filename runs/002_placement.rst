First placement of both levels
==============================

Both levels were taken through synthesis, floorplan, scan replacement, power grid and global and
detailed placement at five lanes (commit dda0083, ``make place THREADS=4``). Timing is the flow's
own report at the slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% derates, 0.2 ns
setup uncertainty, ideal clocks and placement parasitics.

The partition's outline came from its measured cell area: 241,600 um2 of cells at scan-flop size
and 287,600 um2 of SRAM give 1.17 mm2 at 52%. The north row of three SRAMs needs 1,400 um with
its keep-outs, so the core is 1,400 x 835 um (1.68:1) rather than 1.5:1.

=============  =====================  ==========  ========  ==============================================
level          core                   placed      WNS       worst path
=============  =====================  ==========  ========  ==============================================
cdr_partition  1,400.2 x 835.4 um     46%         0.00 ns   SRAM read into its capture flop, +0.95 ns;
                                                            integral update, +1.20 ns
cdr_top        2,303.0 x 3,462.5 um   67%         0.00 ns   APB read select, +2.83 ns (path delay group)
=============  =====================  ==========  ========  ==============================================

The top's utilization counts the four partitions as macros. The placed pictures are
``cdr_partition_place.png`` and ``cdr_top_place.png``.

Lines from ``build/cdr_partition/reports/5_place_timing.rpt``::

    wns max 0.00
    tns max 0.00
    Startpoint: g_lane[1].u_lane.u_buffer.u_sram.u_macro
    Endpoint: g_lane[1].u_lane.u_buffer.capture[1]$_DFF_PN0_
                                         0.949   slack (MET)

Both levels meet the issue's bar of a WNS no worse than 5% of the period without any RTL change
for timing. The reset recovery path into the partition had only +0.02 ns, which the next
records take up.
