Frame trailer by a functional ECO on the routed top
===================================================

Release 1.2 puts a trailer in bits 63:32 of each frame's last beat (lane mask, restart flag and
frame number, doc/spec.rst, Frame builder and uplink FIFO) and fixes the loss of an end of burst
that arrives during a drain (Deskew). The change comes as it would once the layout is closed:
release 1.1's RTL, bench and flow stay in ``rtl/``, ``tb/`` and ``flow/``, the change is a patch
under ``eco/`` that make applies to a copy (``build/cdr_top_eco/src``), and release 1.1's routed
top is patched by a scripted stage (``eco/functional_eco.tcl``) instead of being built again. The
partition is not touched.

Start database
--------------

A clean clone of 5e2c2ed with an empty ``build/`` ran ``make final THREADS=8`` in 65 minutes
(02:56 to 04:02, with other work beside it). Its top came out equal to release 1.1's release run
(run record 011) by the hashes that ``eco/start.sha256`` keeps, and its partition by the same
three files::

    820a91385eef54d1449c8014b1918df1186c73649ae3725f2e7c3db7de231ee8  build/cdr_top/final.gds
    f8caa95d4b0872225914c5e00d0b0b8080155e821d456b9599cd0fda2f9c283f  build/cdr_top/final.v
    4e2c40a294ba24135051f968c914a805f17e384c5b0c2faa1e780cbd6d042f94  build/cdr_top/final.def
    66bdc443358f3af6d42d26ec505bb3df86a489ffd3e99e9a0284643a9e4a2a10  build/cdr_partition/final.gds
    d2340bd903eea92d0db97568b27dcea69832c84f3aa3c4f78d77d5f5851d35a5  build/cdr_partition/final.v
    83bd628a0f93fd42fbf09ed1a01972fe32983eba9927789ea5be470a374b52e2  build/cdr_partition/final.def

The ECO stage checks the top's three hashes before it starts, so it never patches another
database. The .odb itself differs between identical builds and is not compared.

Patch
-----

The patched RTL is synthesized with the top's own settings (``eco/config.mk`` adds the two new
files). Yosys maps the whole top afresh, so gate and net names move everywhere, but register
names stay. ``eco/cones.py`` simulates both netlists on the same random register, port and macro
values and compares every register input, port and macro input::

    register _39010_ of the new netlist is _37614_ of the old
    old: 4163 registers, 18930 logic cells; new: 4331 registers, 19574 logic cells
    168 registers added, 52 changed
    838 cone cells over 838 nets written to build/cdr_top_eco/patch.tcl

The 168 new registers are the trailer's 148 (three slots of number, flag and mask, the number
counter, the flag, the slot pointers and the delayed read strobe, and the 32 trailer bits of the
frame builder's column register) and the 20 new end flags of ``cdr_deskew``. The 52 changed ones
are ``u_frame_builder.beat_data[63:32]`` and ``u_deskew.ended``. ``_37614_`` is a register that
synthesis names after a number (``read_target[1]``); it is matched by its output net. An equal
simulation is not a proof: sign-off's ``equiv`` proves the patched netlist against the new
synthesis.

ECO stage
---------

The stage runs in two OpenROAD sessions on release 1.1's ``final.odb`` and its SPEF. Every start
cell stays locked, start nets are held with ``dont_touch`` during repair, and release 1.1's
electrical ECO is not run again. The first session adds the registers (as scan flops under their
synthesized names) and their cones, with one ``sg13g2_buf_2`` tap on each start net that feeds
them, cuts the dead logic loose, places and clocks the new cells, splices them into the scan
chains, repairs the nets that new cells drive, routes and repairs antennas. The second takes the
dead cells out, fills and writes the views.

Trials
~~~~~~

Six trials on the working tree found the faults below before the stage ran through. Each line is
the first run that showed a fault, with the fix that the committed stage carries.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - trial
     - what failed
     - fix
   * - 1, new cells at the mean of their pins
     - the incremental global route spent over 25 minutes in maze rounds around the error
       counters and was stopped
     - guides with congestion allowed; the detailed router resolves it
   * - 3, the same placement
     - 47,596 violations after the router's first pass; the trailer's slots had been drawn toward
       the partitions' boundary registers, 330 mm of new nets
     - breadth-first placement from the changed registers into 20 um bins filled to 75%
   * - 4, with the reset pins of changed registers moved to taps
     - still 47,860 violations, falling by about 12% a pass
     - changed registers keep every pin but the changed one; with the drain fix in the patch,
       trial 5 started at 22,218 violations and fell faster
   * - 5
     - routed to 12 violations in 70 minutes, two new nets led across partition 1; then a
       segmentation fault in ``RepairAntennas::setDiodeLoc``
     - nets left with a violation are routed again; dead cells are only cut loose in the first
       session
   * - 6
     - antenna repair stopped with DRT-0352 (congested guides); continued from the routed
       checkpoint, sign-off found setup -2.08 ns into ``beat_data[49]`` (an ``sg13g2_a221oi_1``
       placed about 1 mm from its register), 57 reset and scan-enable pins at fanout nine
       (taps on full leaf nets), four NW.b notches (sites of dead cells left unfilled) and
       ``equiv`` passed
     - cells driving a changed register placed beside it, setup repair on placement parasitics,
       taps beside their start pins and off full nets, antenna repair with congestion allowed,
       dead cells removed and fill placed in a second session

Trial 6's sign-off, on the patched top that the stage wrote before those fixes, passed 27 checks,
among them ``equiv`` (the patched netlist against the new synthesis, 6 items in 73 s), ``rtl``,
``bench``, ``gatesim``, ``structure``, ``crossings``, ``clocks``, ``routing``, ``antenna``,
``lvs`` and ``levels``, and failed ``frozen`` (except names that matched no change), ``drc``
(NW.b), ``slack`` (setup), ``electrical`` (slew and fanout) and ``record``::

    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -2.0818 ns (at least 0), u_frame_builder.beats_left[1]$_DFFE_PN0P_/Q to u_frame_builder.beat_data[49]$_DFFE_PN0P_/D; 26 of 8900 endpoints miss
    FAIL  drc          3 of 4 items passed
            fail rule/NW.b: 4 of '5.1.NW.b : Min. NWell space or notch (same net) ... is 0.62 um'
    FAIL  frozen       5 of 6 items passed
            fail listed: 4 frozen.except names that match no change: FILLER*, ANTENNA_236, ANTENNA_242, ANTENNA_321

The ``frozen`` check counts neither the fill nor removed antenna diodes, so the configuration now
lists the 219 removed logic cells alone.

Trial 7
~~~~~~~

Trial 7 (``make functional-eco THREADS=8`` at b0f4f4e, the fixes above) was stopped by the end
of its session in detailed routing (185 violations at iteration 16) and gave no figures.

Trial 8 is the same stage at 0d38e1f on a new machine of the same kind, as part of
``make final THREADS=8`` with an empty ``build/``. The start database was built again from the
committed files in about 68 minutes, and the stage's ``sha256sum -c eco/start.sha256`` passed:
the rebuilt top's GDS, netlist and DEF equal release 1.1's. The patch read 220 registers
(168 added, 52 with a new data cone) and 838 cone cells; repair was allowed on the 1,425 nets
that new cells drive.

The detailed route did not converge, and the run was stopped by hand; it wrote no final
database, and nothing was signed off:

.. list-table::
   :header-rows: 1

   * - route
     - iterations
     - violations (first, last)
     - time
   * - first detailed route after the incremental global route
     - 64
     - 21,812 to 47 (all Short, Metal4 and Metal5)
     - 2 h 09 min (11:13 to 13:22)
   * - reroute round 1, the five nets of those shorts with their wires destroyed
     - 60
     - 666 to 113
     - 52 min, stopped

The 47 shorts lie in one area, about x 1,200 to 1,365 um and y 2,115 to 2,305 um, on the nets
``u_frame_builder.column_q[189]``, ``u_frame_trailer.slots[31]``, two scan taps
(``eco_tap_50_net``, ``eco_tap_208_net``) and ``net7414``. Rerouting those five nets on new guides
did not clear them and disturbed about 600 other places, so the round loop of the stage is no
cure. Not yet read: which obstruction lies under that area (a partition's or an SRAM's
Metal4 and Metal5, as trial 5's last violations were), and the congestion map of the
incremental global route there. The next trial is judged at global route on that area before a
detailed route is started.

Trials 9 to 13
~~~~~~~~~~~~~~

These ran on a new machine of the same kind, on a start database rebuilt again with
``make start-check THREADS=8`` (16:42 to 18:06, 84 minutes with the patch's synthesis beside
it); ``sha256sum -c eco/start.sha256`` passed. Each trial ran the stage's first session at
8 threads in a folder of its own; trials 9 to 11 stopped after the incremental global route
(``ECO_STOP_AT_GLOBAL_ROUTE``), which takes about four minutes from the start database.

The area of trial 8's shorts, x 1,200 to 1,365 um and y 2,115 to 2,305 um, lies wholly on
``u_partition1`` (x 49 to 1,364 um), whose abstract obstructs Metal1 to TopMetal1 over all but
3.15 um at its north and south edges. Two causes led guides there, both found in the stage:

- The incremental global route, started on a routed database, takes every routed net's wires
  as used tracks, and frees a net's tracks when it destroys that net's wire itself. The stage
  destroyed the changed nets' wires before the route's end, so their old tracks stayed counted
  beside their new routes.
- A new cell beside a partition pin was placed toward the partition's centre, not toward the
  pin: taps and cone cells on partition 1's nets gathered at its mid-height, y 2,277 um, in the
  column east of it.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - trial
     - change (commit of the stage)
     - result
   * - 9
     - the global route destroys the changed nets' wires itself
     - 2,259 nets rerouted by the global route, 72 congested places, each one track over;
       7 of them with no track at all, on ``eco_net_772`` over partition 1's east edge
   * - 10
     - new cells beside a partition pin go to the pin (13d85b2)
     - 71 congested places, none without a track; all in one band, y 2,200 to 2,280 um, across
       the column and the FIFO SRAM east of it, where the start routing already uses 70 to 90%
       of Metal4's tracks
   * - 11
     - 200 congestion rounds in place of 50
     - the same 71 places: the rounds are not the lever
   * - 12
     - congested places read from the route's markers; a guide with no track stops the stage
       (3f4bd2f)
     - detailed route converged: 21,827 violations after the first pass, 904 after the fifth,
       0 after about 35 (about 40 minutes); three rounds of antenna repair (81, 6 and 1
       diodes), 0 antenna nets; the first session took about 70 minutes (19:16 to 20:25, when it
       wrote its routed database)
   * - 13
     - a new cell goes to the middle of its placed loads; slew and timing repaired again after
       legalization (1f26063)
     - 125 congested places, none without a track; detailed route 17,969 violations after the
       first pass, 89 after the fifth, 0 after the ninth (about 25 minutes); two rounds of antenna
       repair (73 and 5 diodes), 0 antenna nets; the first session took about 48 minutes (20:56 to
       21:44, when it wrote its routed database)

The stage's check on guides without a track was seen to fail once: the stage of 3f4bd2f with
``pin_center`` made to return the cell's centre for a partition too (trial 9's placement), in a
copy outside the checkout, stopped with "incremental global route led 7 guides where there is
no track". Its two other checks after the global route, on changed nets left with their old wire
or without guides, have not been seen to fail.

Trial 12's patched top was finished (dead cells removed, fill, views) by the stage's second
session, run by hand with the Makefile's command into ``build/cdr_top_eco`` on the trial's
routed database, with the stamp of ``final.odb`` written from make's key; make then streamed
the GDS, and the top was signed off with ``make signoff-top`` beside the partition's run (``make signoff-partition``, SIGNOFF PASS with
30 checks, every figure within the record). The top's run passed 28 checks, among them
``frozen``, ``equiv`` (the patched netlist against the new synthesis), ``rtl``, ``gatesim``,
``drc``, ``lvs``, ``antenna``, ``routing`` (0 router violations), ``clocks``, ``ir``,
``coverage`` and ``mutants``, and failed four::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 44 pins over; worst eco_cell_373/B 3.887 ns (at most 2.507), eco_cell_372/Y 3.884 ns (at most 2.507)
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -2.6258 ns (at least 0), u_frame_builder.beats_left[1]$_DFFE_PN0P_/Q to u_frame_builder.beat_data[48]$_DFFE_PN0P_/D; 34 of 8900 endpoints miss, by 36.02 ns in all
    FAIL  levels       0 of 1 items passed
            fail cdr_partition: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       14 of 21 items passed
            fail bench_cycles: 13637, recorded as 9637 (within 193)
            fail cell_area_um2: 5.8226e+05, recorded as 5.5823e+05 (within 1.12e+04)
            fail power_mw: 39.898, recorded as 159.26 (within 3.19)

``levels`` failed because the top's run was started before the partition's had ended, which
``make signoff`` does not do; ``signoff run signoff/cdr_top.toml --only levels`` passed once the
partition's run was in. The power figure counts the partitions only where ``levels`` passes:
trial 13's run, with ``levels`` passing, read 167.0 mW. ``bench_cycles`` and the cell area move with release 1.2 and want a run with
``RECORD=1``. The ECO's figures from ``frozen``: 1,576 cells added, 219 removed, 0 resized,
0 moved, 4,361 nets rerouted.

The setup miss is the frame builder's multiplexer for ``beat_data[48]``: ``eco_cell_379``
(``sg13g2_a221oi_1``) stood at y 2,264 um and drove the root beside its register at y 1,697 um,
2.74 ns through one net and a wire buffer. The stage placed each cell at the mean of its placed
neighbours, and the decoding of ``beats_left`` that all 32 bits share drew it away from its
load; the slew misses are the same kind of long net behind a small cell. Trial 13 places a cell
in the middle of its loads, which the walk from the registers has placed before it, and repairs
slew and timing again on the legal places.

Bench, coverage and mutants
---------------------------

The bench checks every frame's trailer from its own prediction in the runs that check frames,
and the twelve runs take about 7 s. The top's run of the sign-off command's function checks
(``build/signoff/cdr_top``, trial 6) and the partition's whole run gave:

=============  ==============================  ================================
level          coverage, lines and branches    mutants, all and control logic
=============  ==============================  ================================
cdr_top        98.99% and 98.81%               28 of 30 (93.3%), 18 of 20 (90%)
cdr_partition  98.1% and 97.8%                 26 of 30 (86.7%), 17 of 20 (85%)
=============  ==============================  ================================

The run ``backpressure`` found review row T15: the burst after a burst gap under back-pressure
was read on in the same alignment, frame 100 where 0 was due. A mutant of the fix
(``end_seen[17]`` inverted at the advance) survived the first draw, and a case in which the drain
ends while the next burst is still written now catches it (97 frames missing with the mutant).
The survivors that no test reaches:

- top 20, a lane SRAM's ``B_CLK`` inverted: a read on the falling edge reads the same address,
  and no read meets the address being written;
- top 27, a run-length count bit stuck at 0: it delays the end of burst by a cycle at most, in a
  cycle where the phase slips, and the extra idle characters are dropped;
- top 94, a bit of a read pointer's reset value inverted: every counted read follows a
  ``ctl_align``, which loads the pointer;
- top 104, the lock detector's previous-window flag inverted as a whole: it differs only in the
  first window after lock, which no port shows;
- partition 5, 10, 12, 17, 92, 97 and 101: release 1.1's survivors, each with the reason that
  a probe of the bench gave (the partition's ``align`` reloads at the first edge, a phase bit
  acts as a frequency offset the loop absorbs, the second reset stage only delays the release by
  an edge that takes held outputs, the K flag reaches no port, the clock gate's registers reset
  asynchronously, the inverted drop condition acts one cycle later while still locked, and the
  newest entry always holds an idle character at the end of a burst).

Trial 13's patched top was finished and signed off the same way, after the partition's run.
It passed 29 checks, ``levels`` among them, and failed three::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 12 pins over; worst u_frame_trailer.slots[93]$_DFFE_PN0P_/D 2.829 ns (at most 2.507), u_frame_trailer.slots[61]$_DFFE_PN0P_/D 2.827 ns (at most 2.507)
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -1.9615 ns (at least 0), column_valid[3]$_DFF_PN0_/Q to u_frame_builder.column_q[188]$_DFFE_PN0P_/D; 23 of 8900 endpoints miss, by 19.64 ns in all
    FAIL  record       14 of 21 items passed
            fail bench_cycles: 13637, recorded as 9637 (within 193)
            fail cell_area_um2: 5.8237e+05, recorded as 5.5823e+05 (within 1.12e+04)
            fail power_mw: 166.98, recorded as 159.26 (within 3.19)
            fail setup_slack_ns: -1.9615, recorded as 0.20884 (within 0.143)
            fail synth_cells: 23905, recorded as 23093 (within 462)

Hold was +0.019 ns (release 1.1: +0.027), ``frozen`` gave 1,588 cells added, 219 removed,
0 resized, 0 moved and 4,133 nets rerouted, and the router left 0 violations. The worst path
(excerpt of ``timing/func/slow_1p08V_125C/setup.rpt``)::

     7  247.5482    0.7921    0.8196    3.7917 ^ column_valid[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     1  279.1222    0.8863    1.1022    4.8939 ^ eco_tap_114/X (sg13g2_buf_2)
     7  252.6704    0.6424    0.3972    6.2386 v fanout10418/X (sg13g2_buf_2)
     3  250.9794    0.9009    1.3391    7.5777 ^ eco_cell_230/Y (sg13g2_inv_2)
     2  177.9828    2.4293    1.9244   10.9987 v eco_cell_462/Y (sg13g2_nand3_1)
                                       -1.9615   slack (VIOLATED)

The stage's own report read +0.240 ns at placement parasitics with its 0.2 ns margin, so the
routed nets came out far longer than placement estimated: five nets of 180 to 280 fF on this
path, where the column's global route had 125 places one track over its capacity and the
routes detoured. Repair on placement parasitics cannot see that. The next change is a repair
round on the routed database with extracted parasitics, as an ECO round on a routed block is
done: read the extracted SPEF, start an incremental global route, ``repair_design`` and
``repair_timing`` on the new nets, legalize, end the incremental route and route again in
detail. It has not been run.

Not run
-------

- The release run of 1.2 (one ``make -k signoff`` on a clean checkout with an empty ``build/``),
  ``signoff run --release``, ``make handoff``, the kit's extra DRC rules on the patched top and
  the own checks on the patched top.
- A second independent reading of the RTL patch; the reading of rows T6 to T14 covered the
  specification only.
