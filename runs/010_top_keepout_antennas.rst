Top rebuilt with blocked FIFO SRAM corners, SRAM input diodes and a trimmed hold chain
======================================================================================

Run 009 left one project check open: ``checks/floorplan_targets.tcl`` on the placed top found 9
cells within the keep-out of a FIFO SRAM (5 um beyond its ends, 10 um beyond its long edges).
The top was built again from its floorplan with ``make final`` at 8 threads in the working tree,
the partition unchanged. The sign-off runs were made in fresh clones with ``build/`` linked to the
kept build, where every stage was found fresh by its content key (Results, below).

Keep-out
--------

The top's rows stop 15 um short of a FIFO SRAM's long edges but only two sites short of its
ends, and the 40 um hard blockage on the SRAM's logic side covered only the SRAM's own rows. The
tie cells and output buffers of the pins at the west end of each SRAM's pin edge went into the
corners beyond it::

    u_uplink_fifo.u_sram_high.u_macro_140 sg13g2_tielo 1509.6 1890.0
    sram_output_415 sg13g2_buf_2 1511.04 1893.78
    FAIL: 9 cells inside the keep-out of an SRAM (5.0 um at its ends, 10.0 um at its edges)

``flow/scripts/fifo_keepout.tcl`` now adds a hard blockage over each corner, 40 um by 15 um, in a
session of its own after the top's floorplan, so the partition's floorplan key and build stay as
they were. The placed top passes the check, and ``make signoff`` now runs it on both placed
levels (``check-floorplan``). Its test moves one cell 3 um beyond an SRAM's west end at each
level and sees the keep-out rejected.

Placement and global route of the rebuilt top, against run 009:

.. list-table::
   :header-rows: 1

   * - stage
     - run 009
     - this run
   * - placement, design area
     - 5,298,146 um2 (66%)
     - 5,298,191 um2 (66%)
   * - after the tree, worst hold (flow)
     - +0.09 ns
     - +0.13 ns
   * - global route, worst hold (flow)
     - -0.03 ns
     - +0.04 ns
   * - global route, overflow
     - 0
     - 0
   * - keep-out intruders, placed
     - 9
     - 0

Antennas without the driver's credit
------------------------------------

The kit's antenna deck counts a net as protected once any diffusion joins it, even where only a
higher metal makes the join, so gates charged on the lower layers pass. ``checks/antenna_strict.py``
runs the kit's deck with that credit removed (a diode counts only where it is joined at the layer
being judged). On the release 1.0 GDS it found no marker in the partition (4.7 minutes) and 44
markers in the top (24 minutes). They sit on 14 gate shapes inside the two FIFO SRAMs, 326 to
353 um from the SRAMs' west ends, where the read port's address pins are, and each shape is
counted once per layer from Metal4 up::

    Ant.b_Metal4     sum_m1_m4  246.1  m2 82.6  m4 158.5
    Ant.b_TopMetal1  sum_m1_tm1 251.5
    Ant.b_TopMetal1  sum_m1_tm1 238.1
    Ant.b_TopMetal1  sum_m1_tm1 215.8

Most of each net's ratio is on Metal4 and Metal5 (62 to 158 each), and the SRAMs' own Metal2
inside the macro adds 73 to 83. The top's electrical ECO
(``eco_electrical.tcl``) now places an ``sg13g2_antennanp`` beside each of the 104 driven FIFO
SRAM inputs (in a trial on the release 1.0 database the legalizer put them 20 to 23 um from the
pin edge), and routes those nets again.
``make signoff`` runs the check on both GDS files (``check-antenna``), and its test rejects a
report with a marker, without rules, cut off or missing.

Setup on up_ready
-----------------

After the fill stage the rebuilt top read +0.053 ns of setup, on ``up_ready`` into the FIFO's
queue count. Hold repair before routing had put seven ``sg13g2_buf_2`` in series behind the port,
about 0.75 ns at slow, and the routed fast corner kept 0.38 ns of hold slack through them. The
electrical ECO now takes such buffers out from the port side while every path from the port keeps
0.1 ns of hold. Scan and reset inputs are left alone, since their hold counts in shift mode.
From ``11_eco_electrical.rpt``::

    apb_penable: 1 hold buffers in series, 0 removed, hold slack 0.139 to 0.139 ns
    rx_samples[17]: 1 hold buffers in series, 0 removed, hold slack 0.126 to 0.126 ns
    up_ready: 7 hold buffers in series, 6 removed, hold slack 0.378 to 0.133 ns
    Placed 104 diodes at FIFO SRAM inputs
    Moved 0 cells out of the SRAM corners
    Repair added 116 cells and rerouted 90 nets

Results
-------

The first ECO pass of the rebuilt top (diodes and trimmed chain, three rounds of antenna repair)
was judged in a whole ``make -k signoff`` in a fresh clone of 24ddda6. The partition passed, with
the IHP extra DRC rules now in its configuration (drc 2,497 s). The top failed one check::

    FAIL  antenna      0 of 1 items passed, 210 s
            fail nets: 1 nets break an antenna rule: net7544 on Metal4 at _19219_/B (ratio 384.09, at most 200.00)

net7544 runs 1.5 mm on Metal4 from ``place7545`` to ``_19219_``, and the third round of repair
had routed it so. Every other check of both levels passed in that run, the own checks too, except
``check-antenna``, which failed on both levels because the kit's deck writes its report beside the
input GDS and the check gave it a relative path. The ECO now repairs with a 20% ratio margin over
up to five rounds (four were needed, ``Antenna nets after 4 rounds of repair: 0``), and the check
gives the deck absolute paths. The ECO stages ran again in a second clone with its own build
folder, and their outputs and stamps were copied into the kept build.

The final figures come from ``make -k signoff-top own-checks test-checks`` in a fresh clone of
74a2f95, which found every stage fresh. The partition's sign-off run is the one above, since no
input of the partition changed between the two commits. The partition's drc and the top's took
most of each run::

    SIGNOFF PASS cdr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup/func/slow  0.23046 ns  u_error_counters.g_group[0].select_q[3]$_DFF_PN0_/Q to u_error_counters.group_count[25]$_DFF_PN0_/D
    hold/func/fast   0.079075 ns u_error_counters.g_group[1].overflow_q[1]$_DFF_PN0_/Q to u_error_counters.g_group[1].g_lane[1].g_kind[4].count[15]$_DFF_PN0_/SCD
    hold/func/fast   0.1036 ns   u_frame_builder.beat_data[27]$_DFFE_PN0P_/Q to u_uplink_fifo.u_sram_low.u_macro/A_DIN[27]
    setup/func/slow  1.6154 ns   up_ready to u_uplink_fifo.queue_count[2]$_DFF_PN0_/D

    flat_timing: func slow  setup 0.230 ns (TNS 0.000)  hold 0.104 ns (TNS 0.000)
    flat_timing: func fast  setup 2.272 ns (TNS 0.000)  hold 0.070 ns (TNS 0.000)
    clock_tree: clk_core top flops         3934 pins  2.935 to 3.586 ns  median 3.281 ns
    clock_tree: clk_core partition flops   8592 pins  2.993 to 3.558 ns  median 3.291 ns
    clock_tree: clk_core  12570 pins  insertion 2.935 to 3.586 ns  skew 0.651 ns
    antenna_strict: PASS: cdr_top: no marker of 31 antenna rules

.. list-table::
   :header-rows: 1

   * - figure
     - run 009 (release 1.0)
     - this run
   * - keep-out intruders, placed top
     - 9
     - 0
   * - strict antenna markers, top
     - 44
     - 0
   * - top setup, sign-off
     - +0.235 ns
     - +0.230 ns
   * - top hold, sign-off
     - +0.041 ns
     - +0.079 ns
   * - flat hold, fast
     - +0.041 ns
     - +0.070 ns
   * - flat skew
     - 0.541 ns
     - 0.651 ns
   * - top hold buffers
     - 5.56%
     - 6.09%
   * - IR drop of both levels, VDD and VSS
     - 0.32%, 0.23%
     - 0.29%, 0.26%

The flat skew grew by 0.11 ns. Both ends are now the top's own flops, which arrive from 2.94 to
3.59 ns (2.97 to 3.38 ns in run 009) on the new placement. It stays inside the 0.7 ns limit, with
less margin than before.

Not run: the IHP extra DRC rules on the top. A drc-only run with them, on the GDS of the first ECO
pass, finished four of its six parts without a marker and was stopped after an hour in the other
two, so that the final run had the cores.

In the same clone, ``signoff run --release`` passed on both levels (30 and 31 checks), and
``make handoff`` wrote the hand-off set with a manifest naming 74a2f95 and both verdicts PASS. A
clean clone of 74a2f95 passed ``.ci/run`` (``env -i``, empty ``HOME``) in 11.7 minutes.
