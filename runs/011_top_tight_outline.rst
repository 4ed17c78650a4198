Top on a tighter outline
========================

Release 1.0 signed off the top on a die of 2,227.2 x 3,636.4 um. Its east column was 853 um wide
because the two FIFO SRAMs lay east to west across it, and the top's own cells filled about a
fifth of the column's free area. This run puts the top on the outline that the specification now
derives from the top's cells (Floorplan, Top): a column of 387.4 um with the FIFO SRAMs upright
at the east edge, on a die of 1,761.6 x 3,636.4 um (6,405,812 um2). The partition, its views, the
RTL and the testbench are those of release 1.0.

The build was made with ``make final`` at 8 threads in the working tree, with ``build/`` kept from
release 1.0. The partition was rebuilt three times on the way, because each edit of a script that
both levels read changes the partition's keys, and each time its databases and views came out
byte for byte the same as release 1.0's. Its GDS differed only in the stream's timestamps, which
the stream stage now leaves out (below).

Floorplan
---------

The column is sized as (A x 1.28 / 0.50 + F) / core height, with the top's cell area at the
floorplan A = 445,109 um2 and the two SRAMs with their keep-outs F = 259,400 um2::

    Cell area 445109 um2, macro area 4824239 um2
    Core 1742.40 x 3613.68 um, die 1761.60 x 3636.36 um, 6405812 um2
    Column 387.36 um wide, cells at 50.0% of its free area after growth

The SRAMs turned to R270 (north) and MXR90 (south) put their Metal2 pins on a vertical edge, 0.51
um apart, under the SRAM's obstructions. Before the build, the router's pin access was run on the
placed top with every standard cell removed: every pin of both SRAMs had an access point, all of
them planar (a Metal2 stub off the SRAM) and none by a via::

    #macroGenAp            = 2691
    #macroValidPlanarAp    = 2689
    #macroValidViaAp       = 0
    #macroNoAp             = 0

The SRAMs' Metal4 supply pins run east to west after the turn. Their own grid puts TopMetal1 pairs
30 um apart over them (five per SRAM and net, 445 to 450 vias each), and the power grid generator
stopped the column's own TopMetal1 pairs at that grid.

Global route
------------

The placed top holds its cells at 55 to 68% of the free area in every 200 um slice of the column
from y = 600 to 3,400 um after the tree, and at 8 to 35% only at the two ends. With the
partition's global-route reserves (0.65 of Metal2, 0.5 of Metal3, 0.15 above) the router ran
past 40 rounds without clearing overflow and kept disabling the non-default rule of counter clock
nets in the column's middle. A trial with 5 rounds and 0.4 and 0.3 left 937 overflowing edges, 915
of them on five nets (``scan_mode`` and four buffered ``scan_en`` nets) crossing a partition on
Metal3 to its west-edge scan pins, where the partition leaves no capacity. With 50 rounds the same
reserves reached zero overflow in 6.7 minutes at 4 threads::

    Metal2          255856        123598           48.31%             0 /  0 /  0
    Metal3          332977         92784           27.86%             0 /  0 /  0
    Total          1438668        343135           23.85%             0 /  0 /  0

The top now keeps 0.4 of Metal2 and 0.3 of Metal3 back, and the partition keeps its own figures.

The first build then stalled in the global-route stage. Hold repair on global-route parasitics
reroutes the nets of every buffer that it inserts at once, and in the top's column each reroute
took maze rounds: after 22 minutes it was still in its first pass over 265 endpoints (worst
-0.033 ns against the 0.15 ns margin). A stack trace showed ``RepairHold::makeHoldDelay`` in
``GlobalRouter::updateDirtyRoutes``. Repairing hold on placement parasitics instead crashed the
detailed placer that follows (``GlobalRouter::addDirtyNet`` on a net made outside the incremental
route). The top now repairs hold at this stage inside ``global_route -start_incremental``, on
placement parasitics, as after the tree, and again on the routed database in the ECO stage. It
inserted 8 hold buffers there, and the stage's global route ended without overflow.

Clock tree
----------

In release 1.0 the top's own flops arrived from 2.935 to 3.586 ns, flat, against a budget of
0.4 ns for their spread. All 2,014 free registers hung on one tap beside the centre buffer, and
the tree builder rooted their tree at the middle of their bounding box, 590 um from the tap and
just north of the upper FIFO SRAM. Its first branches to the south ran across both SRAMs, and the
router detoured around them::

    stage                 south: routed / straight   delay      north: routed   delay
    clkbuf_1_x_0 output   1,172 / 261 um             0.258 ns   255 um          0.123 ns
    clkbuf_1_x_1 output     840 / 249 um             0.230 ns   192 um          0.124 ns

The south half then arrived 0.24 ns after the north half, and the latest registers, FIFO queue
flops 40 um from the tap, were reached by a path that ran 1,258 um for 406 um straight. Eight
registers that the clustering left alone hung on branch buffers one stage early. The placement
estimate that the latency match reads does not see the detours.

Each free register now hangs on the band tap of the partition nearest to it, fed from that side's
hub at the partition taps' depth, and an unclustered register gets a leaf buffer of its own. On
release 1.0's placement this took the free registers' spread at global route from 0.99 to
0.19 ns. On the new outline the latency match after the tree reads::

    Matched: gates              2.896 ns  registers 2.818 to 3.051 ns
    Matched: fifo               2.838 ns  registers 2.838 to 2.838 ns
    Matched: clock_tap_top_0    2.892 ns  registers 2.876 to 2.928 ns
    Matched: clock_tap_top_1    2.875 ns  registers 2.827 to 2.944 ns
    Matched: clock_tap_top_2    2.850 ns  registers 2.820 to 2.938 ns
    Matched: clock_tap_top_3    2.875 ns  registers 2.842 to 2.907 ns
    Matched: clock_tap_0        2.954 ns

Reproducible GDS
----------------

The stream stamps every structure with the time of day, so a stream of the same database gave
another file, and the sign-off runs and the hand-off, which tie a GDS to its hash, no longer
matched it. The stream stage now writes the GDS again without timestamps. Two streams of the
partition's database, one from release 1.0's build and one from a clone at a0ea6aa rebuilt from
an empty ``build/``, then gave the same SHA-256 (``66bdc443...``).

First whole pass
----------------

The first pass to GDS (commit 4354606) routed to zero DRC, and the ECO stages left no antenna net
for the router's own check. ``make signoff-top`` then passed every check but ``electrical``::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_uplink_fifo.u_sram_high.u_macro/A_MEN
         1.106 ns (at most 0.5952), u_uplink_fifo.u_sram_low.u_macro/A_ADDR[0] 0.7563 ns
    fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_uplink_fifo.u_sram_high.u_macro/A_MEN
         0.4865 ns (at most 0.38), u_uplink_fifo.u_sram_high.u_macro/A_ADDR[3] 0.3898 ns
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_apb_regs.bank_clock/X 16 (at most 8)

The FIFO's write enable and address bits are driven from the band between the SRAMs and from
near the lower SRAM, and on the upright SRAMs they reach pins up to 900 um away around the SRAM's
end (``A_ADDR[3]`` of the upper SRAM is driven by an ``sg13g2_buf_16`` at y = 1,329 um, its pin at
y = 2,233 um). The placement estimate did not see these runs, and the routed nets were never
repaired again after the diodes and reroutes of the ECO. On the narrow column the tree builder
also hung all 16 level buffers of the APB register bank's gated clock on its root buffer.

The strict antenna check found 46 markers on the top's GDS, ratios 204 to 234 on Metal4 and
Metal5, all on gate shapes inside the two FIFO SRAMs behind their address pins. The diodes that
the ECO places at each driven SRAM input had been legalized beyond the 40 um pin-side blockage of
the floorplan.

The top's ECO (``eco_electrical.tcl``) now:

- cuts the pin-side blockage back to the 10 um keep-out before it places the diodes, so that they
  stand beside the pins;
- clones a clock buffer whose fanout passes 8, so that no register moves a stage deeper;
- extracts the routed nets and puts an ``sg13g2_buf_8`` beside every FIFO SRAM input whose slew
  passes 0.30 ns, half the slow limit, since the fast limit (0.38 ns) binds wire-dominated nets
  at about 0.88 of their slow slew. Sizing the drivers up instead was tried in a session on the
  routed database and left ``A_ADDR[3]`` alone, whose driver is already at full drive, and it
  would take delay out of the SRAM address paths, whose hold at fast (0.008 ns on
  ``B_ADDR[6]``) is the top's thinnest.

Figures of the first pass, with the flat checks on its sign-off run's parasitics::

    setup/func/slow   0.1666 ns  u_uplink_fifo.u_sram_low.u_macro/B_DOUT[7] to u_uplink_fifo.capture_data[7]
    hold/func/fast    0.008138 ns u_uplink_fifo.read_pointer[6] to u_uplink_fifo.u_sram_low.u_macro/B_ADDR[6]
    clock_tree: clk_core top flops         3934 pins  2.962 to 3.266 ns  median 3.073 ns
    clock_tree: clk_core partition flops   8592 pins  2.897 to 3.376 ns  median 3.155 ns
    clock_tree: clk_core  12570 pins  insertion 2.897 to 3.376 ns  skew 0.479 ns
    ir_sum: VDD            0.155%         0.159%    0.314%  3%
    ir_sum: VSS            0.108%         0.246%    0.354%  3%
    hold_buffers: 1272 hold buffers, 11539.6 um2 of 555298.9 um2 cell area (2.08%, limit 10.0%)

Second pass
-----------

The first version of the fix (d46185c) extracted the routed nets inside the ECO session to find
the slow SRAM inputs, and put buffers beside 15 of them. The flow then read no pin over its slew
limit, and sign-off passed ``electrical`` and ``slack``, but its routing check failed::

    fail rules/Min_Area/Metal2: 8680 in .../routing/violations.txt: _00000_ at 1395.360 3404.520 um, ...
    fail rules/Min_Area/Metal3: 835
    fail rules/Min_Area/Metal4: 121
    fail rules/Metal_Spacing/Metal2: 12

The router had ended at zero violations. The ECO stage already writes its database before it
extracts, because an extraction in the session rewrites the routed wires, and they lose the
router's minimum-area patches. The extraction inside the session did the same to every net. The
ECO now reads the SRAM input slews from the extraction that the ECO stage wrote, and adds the pin
buffers and the clock clones before the diodes and the one reroute that follows them (f85bfde).
It also leaves nets tied to a constant alone, where the second pass had buffered three BIST inputs.
That version was started in the session and not signed off. Its ECO buffered five inputs and
cloned the clock buffer. ``A_ADDR[3]`` of the upper SRAM, which the first pass's sign-off read at
0.390 ns against 0.38 ns at fast, stayed under 0.30 ns on the ECO stage's extraction, taken before
the diodes and the reroutes, and got no buffer, so that pin may still miss at fast.

The strict antenna check on the second pass's GDS, with the diodes within 10 um of the SRAM pins,
found the same 46 markers on the same gate shapes as the first pass, for example::

    Ant.b_Metal4  polygon (1624.245,2377.54;...)  sum_m1_m3 51.8  m4_ratio 160.5

So the diodes' distance from the pins is not the cause. The markers are on Metal4 and above,
where the strict deck counts a diode only if the net joins it at or below the layer being judged;
which part of these nets' routing leaves the diodes out has not been found.

Pin buffers and tie cells beside the SRAM pins
----------------------------------------------

A first change of the ECO (2ead830) put an ``sg13g2_buf_8`` beside every driven FIFO SRAM input,
whatever its slew. It was built once to GDS in a scratch folder, from the fill stage of a build
at f85bfde, at 4 threads (those stages ran outside ``make``). Its partial sign-off
(``--only electrical,slack,routing,antenna,placement``) passed ``electrical``, and the strict
antenna check found the same 46 markers on the same gate shapes at the same ratios (204.7 to
233.7) as the two passes before. The signal nets at the SRAM pins
had been routed three different ways by then, so these markers could not be on them. Each marked
gate sits beside a tied input: ``B_DIN[27]``, ``B_BIST_DIN[27]``, ``A_BIST_BM[23]``,
``A_BIST_DIN[12]`` and ``B_BIST_DIN[12]`` of the upper SRAM, ``B_BIST_ADDR[3]`` and
``B_BIST_DIN[16]`` of the lower one, each on a net of its own from an ``sg13g2_tielo``. The placer
had put those tie cells beyond the 40 um pin-side blockage, and their nets ran up to about 160 um
on Metal4 (``m4_ratio 160.5`` in the marker above) before they joined the tie cell's drain,
higher up. The tie nets were routed alike in every pass, since no ECO touched them, which is why
the markers never changed.

The top's ECO (``eco_electrical.tcl``) now, after it cuts the pin-side blockage back to 10 um:

- puts an ``sg13g2_buf_8`` beside the pin of each of the 104 driven FIFO SRAM inputs, led by an
  ``sg13g2_buf_2``, in place of the 0.30 ns slew threshold and the pin diodes. The pin's net is
  then about 20 um long and driven by the buffer's drain. The slew threshold had left
  ``A_ADDR[3]`` unbuffered, because the slews change once the nets are routed again;
- moves each of the 508 tie cells of the FIFO SRAMs beside its pin and routes its net again.
  Every buffer and tie cell then stood 10.7 to 27.7 um (x plus y) from its pin in the trial.

Trials on that scratch database, from its fill stage (built at f85bfde): the ECO stage at 4
threads, then ``eco_electrical.tcl`` (at 4 threads in the first trial, at 8 in the others, each
from the ECO stage's output of the second), the stream, the partial sign-off and the strict
antenna check:

.. list-table::
   :header-rows: 1

   * - trial
     - electrical
     - setup, slow
     - hold, fast
     - strict antenna
   * - a buf_8 at each driven input (2ead830, at 4 threads)
     - passed
     - +0.167 ns
     - +0.025 ns
     - the same 46 markers
   * - and the tie cells moved (bdcf3a9)
     - passed
     - +0.205 ns
     - -0.002 ns on the lower SRAM's ``B_ADDR[6]``
     - no marker
   * - and a buf_2 ahead of each buf_8 (70d0a2c)
     - passed
     - +0.209 ns
     - +0.027 ns
     - no marker

With the buffer right at the pin, the edge at ``B_ADDR[6]`` was 0.023 ns at fast, and the SRAM's
Liberty asked 0.351 ns of hold behind it. Three more address pins of the lower SRAM were under
0.04 ns of hold. The paths into the SRAMs had at least 1.57 ns of setup at slow in the first pass
(``B_MEN`` of the upper SRAM), so every pin buffer is now led by a ``buf_2``, one stage of about
0.06 ns at fast.

Release run
-----------

Release 1.1 is one ``make -k signoff`` on a clean clone of 70d0a2c with an empty ``build/``
(a link to an empty folder), at the default of 8 threads. It exited 0 after 1 h 20 min
(``/usr/bin/time``: 1:19:57)::

    SIGNOFF PASS cdr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    antenna_strict: PASS: cdr_partition: no marker of 31 antenna rules
    antenna_strict: PASS: cdr_top: no marker of 31 antenna rules
    ir_sum: PASS: 2 rails within 3% over 2 levels
    flat_timing: func slow  setup 0.209 ns (TNS 0.000)  hold 0.140 ns (TNS 0.000)
    flat_timing: func fast  setup 2.273 ns (TNS 0.000)  hold 0.027 ns (TNS 0.000)
    model_timing: func slow hold  worst optimistic  gap   0.051 ns at u_partition2/scan_out[2]

Every own check and its test passed, and no target failed. The partition came out with release
1.0's netlist, DEF, LEF and Liberty views (the same SHA-256), and its GDS is the timestamp-free
stream of those (``66bdc443...``). Its ``final.odb`` differs in 629,686 bytes from release 1.0's
at the same size; what differs in the database was not looked into. The top's figures equal
those of the last trial above, and its ECO reported::

    Buffered 104 FIFO SRAM inputs beside their pins
    Moved 508 FIFO SRAM tie cells beside their pins
    Antenna nets after 1 rounds of repair: 0
    Repair added 217 cells, moved 508 tie cells and rerouted 114 nets
    after   0 pins over their slew limit

The stages ran side by side as the Makefile orders them (times from the files' dates): the
partition to GDS and views in 8 minutes, its sign-off from 0:09 to 0:35, the top from its
floorplan to GDS from 0:08 to 1:07 (global route 7 minutes, detailed route 33, ECO 7, electrical
ECO 7), the top's sign-off from 1:07 to 1:18 beside its strict antenna check (11 minutes), and
the flat checks to 1:20. Other work shared the machine: a scratch ECO trial in the first 25
minutes, the partition's ``--release`` run from 0:36 to 0:43, and the extra DRC rules on the top
from 1:16.

In the same clone, ``signoff run --release`` (each with an ``--out`` of its own) gave::

    SIGNOFF PASS cdr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdr_top: 31 passed; not applicable: frozen, rebuilt, faults

and ``make handoff`` wrote the hand-off set with a manifest naming 70d0a2c, both verdicts PASS and
``tree dirty``: the ``--record`` of the sign-off runs had renewed ``runs/signoff.csv`` in the
clone, the one file that differed from 70d0a2c, and it was committed afterwards.

The kit's extra DRC rules on the release GDS ran in a run of their own, started from the clone
beside the top's sign-off (``signoff run signoff/cdr_top_extra_rules.toml --only drc -j 5 --out
build/signoff/cdr_top.extra_rules``, 1:16 into the release run). It passed in 1,405 s, with
no marker in any of its nine deck parts::

    PASS  drc          3 of 3 items passed, 1405 s
            note: black boxes, not checked inside: cdr_partition (passed in .../signoff/cdr_partition/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

This is the first run of the extra rules on the top to complete. The sign-off configuration keeps
leaving them out at the top, as the release bar allows above 10,000 cells.

Release 1.0 against release 1.1
-------------------------------

Sign-off figures are from ``signoff run`` on each top, the flat ones from the project's checks on
the sign-off runs' netlists and parasitics. Release 1.0 is the run at 74a2f95 of run record 010;
the first whole pass is at 4354606, and release 1.1 is the release run at 70d0a2c.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - 1.1, first whole pass
     - release 1.1
   * - die area
     - 8,098,901 um2 (2,227.2 x 3,636.4 um)
     - 6,405,812 um2 (1,761.6 x 3,636.4 um)
     - 6,405,812 um2 (1,761.6 x 3,636.4 um)
   * - column width
     - 853.0 um
     - 387.4 um
     - 387.4 um
   * - top cells over the column's free area
     - 20%
     - 49% (555,299 um2 over 1,140,400 um2)
     - 49% (558,231 um2 over 1,140,400 um2)
   * - top cell area, routed
     - 573,920 um2
     - 555,299 um2
     - 558,231 um2
   * - setup, slow (sign-off)
     - +0.230 ns
     - +0.167 ns
     - +0.209 ns
   * - hold, fast (sign-off)
     - +0.079 ns
     - +0.008 ns
     - +0.027 ns
   * - flat setup and hold
     - +0.230 and +0.070 ns
     - +0.167 and +0.008 ns
     - +0.209 and +0.027 ns
   * - top flops, flat insertion
     - 2.94 to 3.59 ns
     - 2.96 to 3.27 ns
     - 2.93 to 3.24 ns
   * - partition flops, flat insertion
     - 2.99 to 3.56 ns
     - 2.90 to 3.38 ns
     - 2.87 to 3.37 ns
   * - FIFO SRAM clock pins
     - 3.29 ns
     - 3.07 to 3.08 ns
     - 3.06 to 3.07 ns
   * - flat skew
     - 0.65 ns
     - 0.48 ns
     - 0.50 ns
   * - hold buffers
     - 6.09%
     - 2.08%
     - 2.07%
   * - IR drop of both levels added, VDD and VSS
     - 0.29% and 0.26%
     - 0.31% and 0.35%
     - 0.31% and 0.35%
   * - power, workload, typical
     - 160.8 mW
     - 159.3 mW
     - 159.3 mW
   * - wire length
     - 2,268,430 um
     - 2,495,590 um
     - 2,250,003 um
   * - DRC, LVS (sign-off)
     - clean, clean
     - clean, clean
     - clean, clean
   * - electrical (sign-off)
     - passed
     - 3 slews and 1 fanout over
     - passed
   * - strict antenna markers
     - 0
     - 46
     - 0

The worst paths of release 1.1, from sign-off's reports (clock tree stages left out)::

    setup/func/slow_1p08V_125C  +0.2088 ns
      u_uplink_fifo.u_sram_low.u_macro/B_CLK         3.0551 ^
      u_uplink_fifo.u_sram_low.u_macro/B_DOUT[7]     8.6291 ^  (5.5740 the SRAM's read)
      sram_output_433/X (sg13g2_buf_2)               8.9707 ^
      u_uplink_fifo.capture_data[7]/D                9.0096 ^
      capture clock 9.8135, uncertainty -0.2000, library setup -0.4278: required 9.2185

    hold/func/fast_1p32V_m40C  +0.0268 ns
      u_uplink_fifo.read_pointer[6]/Q                1.3186 ^
      hold9344, place7279 (sg13g2_buf_2), wire8254 (sg13g2_buf_8)
      sram_input_delay_98/X (sg13g2_buf_2)           1.6620 ^
      sram_input_buffer_98/X (sg13g2_buf_8)          1.7057 ^
      u_uplink_fifo.u_sram_low.u_macro/B_ADDR[6]     1.7065 ^
      B_CLK 1.2890, uncertainty +0.0500, library hold +0.3542: required 1.6797

The FIFO read path, flagged by review row R26, is the top's worst setup path, and the read address
into the lower SRAM its thinnest hold, now behind the pin buffer pair.

The layout pictures (``runs/cdr_top_place.png``, ``runs/cdr_top_final.png`` and
``runs/cdr_top_small.png``) are of the release run's databases.
