# Manistee CDR aggregator

The block recovers twenty 8b/10b links at 280 Mb/s from 4x oversampled sampler outputs,
deskews them on a per-burst alignment marker and sends frames of one byte per lane to the
uplink serializer as 64-bit valid/ready beats. It runs at 140 MHz on IHP SG13G2 with the
yield-approved cell list, as four hardened lane partitions (`cdr_partition`, five lanes and five
256x16 SRAMs each) and a top (`cdr_top`, deskew, frame builder, a FIFO in two 256x32 SRAMs, APB
registers and error counters). The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![cdr_top routed, the four partitions in the west column](runs/cdr_top_small.png)

**Status: release 1.4 is signed off at both levels (SIGNOFF PASS).** It is built from the RTL of
beb3951, which carries the repair of design review row P8 (a1f6c0c: the idle line clears the loop
integral and the acquisition count, so a burst after one at the other extreme offset locks within
150 cycles and keeps its lock). Its release build is one `make -k signoff RECORD=1 THREADS=10` on
a clean clone of beb3951 with an empty `build/`, 1 h 32 min in all
([runs/015_offset_lock_rebuild.rst](runs/015_offset_lock_rebuild.rst)). `cdr_partition` passed
all 29 checks, with the IHP extra DRC rules, and `cdr_top` all 30, with setup slack at +0.162 ns
at the slow corner and hold at +0.051 ns at the fast one. Every project check passed, and
`signoff/pending` is empty. In the same clone, `signoff run --release` passed on both levels,
the kit's extra DRC rules passed on the top's GDS, and `make handoff` wrote the hand-off set.

Release 1.3 (652373c, run record 014) mends two more faults seen at the ports (design review
rows P6 and P7: a lock declared on windows from before the burst and on the far side of the eye,
and a marker that arrives in the cycle that ends a drain). It was signed off at both levels, with
`signoff run --release` passing on both, from a build started at 8c5c9a0 and taken up at four
later commits.

Release 1.2 (75134ce, run record 013) was built the same way and left `cdr_partition`'s mutants
open (24 of 30 against 26) and two gates of the top over the strict antenna ratio.

Release 1.1: one `make -k signoff` on a clean clone of 70d0a2c with an empty `build/` exited 0
after 1 h 20 min, SIGNOFF PASS for `cdr_partition` (29 checks, with the IHP extra DRC rules) and
`cdr_top` (30 checks), on a die of 1,761.6 x 3,636.4 um (6,405,812 um2)
([runs/011_top_tight_outline.rst](runs/011_top_tight_outline.rst)). `signoff run --release`
passed on both levels, and the kit's extra DRC rules on the top's GDS in a run of their own.
`git checkout 70d0a2c && make -k signoff` rebuilds and signs it off. Release 1.0 is commit
a0ea6aa: `git checkout a0ea6aa && make -k signoff THREADS=8` rebuilds it in about 5 h 50 min.

## Targets and results

Figures are those of release 1.4, from its release build at beb3951 (run record 015). They come
from the sign-off command's reports (`build/signoff/NAME/report.json`) unless the last column
names one of the project's own checks.

| target | requirement | cdr_partition | cdr_top | measured by |
|---|---|---|---|---|
| clock | 140 MHz, `clk_apb` 50 MHz | 7.14 ns met | 7.14 ns and 20 ns met | signoff `slack` |
| setup, slow corner, 5% OCV, 0.2 ns | at least 0 | +0.876 ns | +0.162 ns (flat +0.162 ns) | signoff `slack`; `checks/flat_timing.tcl` |
| hold, fast corner, 0.05 ns | at least 0 | +0.040 ns | +0.051 ns (flat +0.051 ns) | signoff `slack`; `checks/flat_timing.tcl` |
| port budgets 2.9, 3.6, 3.2, 10 ns | held in every mode | partition budgets derived from the top's | passed | signoff `sdc`, `constrained`, `clocks` |
| slew, capacitance, fanout | within the Liberty limits | passed | passed | signoff `electrical` |
| insertion delay to every flop and SRAM | at most 5.1 ns | 1.89 to 2.31 ns alone | 2.79 to 3.24 ns, flat | `checks/clock_tree.tcl` |
| clock skew | at most 0.7 ns | 0.42 ns alone | 0.45 ns, flat | `checks/clock_tree.tcl` |
| hold buffers | under 10% of cell area | 5.45% | 1.67% | `checks/hold_buffers.tcl` |
| partition utilization | 52% (51 to 52% held) | 51.52% routed | | `checks/utilization.tcl` |
| channels between partitions | at most 30 um | | 26.46 um | `checks/utilization.tcl` |
| die area | goals 1,160,000 and 8,200,000 um2, and 6,500,000 um2 since release 1.1 | 1,158,349 um2 | 6,489,594 um2 | signoff `goals` |
| static IR drop, per rail | 2.0% partition, 1.0% top | 0.13%, 0.11% | 0.14%, 0.15% | signoff `ir`, fed at every supply pin |
| static IR drop of both levels added | at most 3% per rail | | 0.27% on VDD, 0.26% on VSS | `checks/ir_sum.py` |
| partition model against flat timing | at most 0.14 ns optimistic | | at most 0.068 ns optimistic | `checks/model_timing.tcl` |
| approved cells | only, in every netlist | routed netlist passes | routed netlists pass, flat | `checks/approved_cells.py` |
| voted-register copies | as in the RTL | 1,020 of 1,020 | 4,080 of 4,080 flat | `checks/voted_registers.py` |
| uplink rate | at least 594 (nominal 600) beats per 1,000 cycles | 600 | 600 | bench run `workload` |
| scan | every chain shifts | 5 chains, 2,158 flops | 33 chains, 13,093 flops, longest 446 | `checks/scan_shift.sh` |
| DRC, LVS, antennas | clean | clean, with the extra rules | clean, clean, clean | signoff `drc`, `lvs`, `antenna` |
| antennas without the driver's credit | no marker | none | none | `checks/antenna_strict.py` |
| SRAM keep-outs, pin sides, chains | as planned | placed partition passes | placed top passes | `checks/floorplan_targets.tcl` |
| coverage | 90% of lines and branches | 98.2%, 97.8% | 99.0%, 98.9% | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 | 90.0%, 85.0% | 93.3%, 90.0% | signoff `mutants` |
| cells, synthesized | planned 16,000 and 23,300 | 13,303 | 31,589 | signoff `size` |
| power, workload, typical | | 32.1 mW | 172 mW with four partitions | signoff `power` |

The partition's sign-off runs the IHP extra DRC rules as well; the top's leaves them out, as a
release does above 10,000 cells, and `make drc-extra-top` runs them on the top in a run of its
own. It passed on release 1.1's GDS in 23 minutes, on release 1.3's GDS of 57d2685 in 29 and on
its signed-off GDS of 3350af6 in 2 h 41 min, where it checked the partitions inside as well, and
on release 1.4's signed-off GDS in 32 minutes. It was not run on release 1.2's. Otherwise the partitions inside are judged by their own run, and
density is not checked. The IR figures come from a grid fed at every supply
pin shape, which shows little; the chip's real feed points are not known to the block.

## What is closed and what is open

Closed:

- specification, interface, design review (rows R1 to R29, T1 to T15 and P1 to P8) and the
  reference model, whose 38 checks pass and with which the bench's lock windows and
  alternating-offset cases agree (`make model-check`, about five minutes);
- the RTL at full size, five lanes per partition (the lane count is derived in
  [runs/001_first_synthesis.rst](runs/001_first_synthesis.rst)), with the frame trailer and the
  repairs of rows P1 to P8;
- the testbench: twelve runs in about 20 s, every frame's trailer checked from the bench's own
  prediction, and a test for each of rows P1 to P8 that fails on the RTL before its repair (on
  the RTL of 25232f4, run `lock_seeds` fails with 16 errors in its short-gap part and run
  `backpressure` with its first error at column 130 of the second burst of its drain sweep; on
  the RTL of 54e7d42, run `lock_seeds` fails with 9 errors on its six alternating-offset cases,
  whose lines `tests/cases/lock_offsets.py` finds with the model).
  Run `lock_seeds` also reads `LOCK` around the model's lock cycle on four noiseless lines, which
  catches the top's mutants 30 and 33 of the late-vote rule. Run `acquire` puts the lane-disable
  case and the acquisition timeout on lines that are never idle, which catches a lane whose loop
  clear is held low (the top's control mutant 97 in the first build of release 1.4). Coverage
  99.0% and 98.9% at the top and 98.2% and 97.8% at the partition;
- `.ci/run` on clean clones of 4000101 (21 min, beside a layout rebuild and the extra DRC rules)
  and beb3951 (14 min, beside the release build of release 1.4) with an empty HOME: exit 0;
- release 1.4's partition: SIGNOFF PASS, 29 checks, drc with the IHP extra rules among them, and
  its mutants at 27 of 30 and 17 of 20 (survivors 5, 12 and 17 of the draw, which no input
  sequence reaches: two registers without reset whose first value no output shows, and a stored
  K flag that frames do not carry);
- release 1.4's top: SIGNOFF PASS, 30 checks, with setup at +0.162 ns and hold at +0.051 ns, and
  its mutants at 28 of 30 and 18 of 20. The clock tree, the partition model, IR, scan, cells,
  voted copies, flat timing and the strict antenna reading of both GDS files passed their own
  checks;
- `signoff run --release` on both levels of release 1.4 (30 and 31 checks passed), the kit's
  extra DRC rules on its top GDS (`make drc-extra-top`, 1,910 s, the partitions judged by their
  own run), and `make handoff` from its release build (the manifest names beb3951, both verdicts
  PASS, and `tree dirty` for the renewed `runs/signoff.csv` and pictures, committed afterwards);
- the project's own checks, each with a test that shows it rejecting a bad input; the reset
  simulation runs on the RTL again (615 output checks known);
- the build keyed on content; `RECORD=1` alone renews `runs/signoff.csv`.

Open:

- the top's mutants at 28 of 30 in the latest sign-off, which meets the bar, with survivors 20
  and 29. Mutants 30 and 33 of the sign-off at 57d2685, in the loop filter's rule for late votes,
  are caught by run `lock_seeds`, which reads `LOCK` on four noiseless lines against the lock
  cycle that the model gives (`tests/cases/lock_windows.py`). Neither survivor has a test, because
  neither changes anything at the ports that the specification or the model defines:
  - 20 inverts `B_CLK` of one lane's SRAM, so the port reads on the falling edge after the read
    pointer and the read strobe change instead of on the next rising edge. Reads are at least
    three cycles apart, so the port reads the same address and the capture register holds the word
    until `read_data` takes it. Only the stale word of a lane enabled with reads in flight can
    differ. The design can read address 0 at the first edge of the restarted lane clock, which the
    mutant misses, and the mutant can read address 0 as the lane clock stops. That byte leaves with
    the lane's mask bit at 0, and neither the specification nor the model gives its value;
  - 29 adds 0 instead of 1 and 2 instead of 3 to the quiet run in a cycle with a phase slip of the
    pick. This delays end of burst by one cycle at most, and with it the lane's flush writes and
    `lane_end_of_burst`. Lock loss on the idle line comes at least one cycle after the flush has
    started (two or three cycles without a slip, and a slip costs one at most), so the late flush
    still starts while the lane is locked. A column read can then wait one cycle longer for the
    lane, and the specification leaves that cycle to the line phase.

  The uplink beats with their cycles and every APB transfer were traced in the twelve runs with
  each mutant put into its lane by hand (a copy of the RTL and bench outside the repository),
  and matched the design's. Run `lanes` with lane 3 among
  the lanes switched with frames in flight differs in two bytes of lane 3, both with mask bit 0. A
  sweep of 600 bursts over the line phase at -200, 0 and +200 ppm put a slip into the mutant
  lane's end-of-burst run 18 times, with no difference at the ports. Over the 11,400 ends of burst
  of the other lanes in that sweep, lock loss came one cycle after the flush had started at the
  earliest;
- the control draws' survivors in release 1.4's sign-off, within their 70% bar but without a
  test in the bench. Each was put into its lane by hand in scratch copies of the RTL and bench
  outside the repository, where the twelve runs passed:
  - the partition's 92 (the lane clock gate no longer held open in reset) and 101 (the flush ends
    without looking at the newest buffer place) change nothing that can be seen. Every flop
    behind the lane gate has an asynchronous reset to 0 and nothing is clocked in reset, and the
    newest place on entry to the flush holds the last character before 20 equal bits, which is
    idle (a scratch monitor on all 20 lanes never saw another);
  - the partition's 97 (alignment dropped on a quiet line outside the comma and marker states
    instead of inside them) makes `ALIGN` fall at least one cycle early at the end of a burst.
    A scratch case that reads `ALIGN` around the end of bursts with every lane on the same line
    fails on it with 14 errors;
  - the top's 93 (a disabled lane's read pointer cleared to 8) changes the byte of a lane that is
    enabled in the cycle of a column read, which leaves with its mask bit at 0 and which the
    specification calls a stale word. A scratch case that requires a byte the buffer held fails
    on it with 3 errors;
  - the top's 104 (the stored bad-window flag inverted in every locked cycle) makes a single bad
    window right after lock end the lock, where two are needed. A scratch case with 8 noise
    characters on a lane just after its lock fails on it with 3 errors;
- at `LANES` = 4 the bench's frame runs fail. The cause is Verilator 5.046, which binds
  `BEATS_PER_FRAME` in `cdr_deskew.sv` and `cdr_uplink_fifo.sv` to the wildcard import of
  `cdr_pkg` instead of the explicit import from `cdr_top_pkg` that IEEE 1800 section 26.3 makes
  visible. The two values differ only at four lanes a partition (2 and 3 beats), so reads are
  spaced for two beats while the frame builder writes three. The bench's backpressure run also
  enables lanes with a mask that is empty below 20 lanes, and its register run expects 0xA5A5
  from `FAULT_PARITY`, which a 12-lane build cannot hold. At the built size both values are 3,
  and Yosys's `read_slang` follows the standard, so the netlists are unaffected. A trial outside the repository that names
  `cdr_top_pkg::BEATS_PER_FRAME` in full and writes both bench values from `TOTAL_LANES` passed
  all twelve runs at 3, 4 and 5 lanes. It is not in a release, since it changes the top's build;
- the short-gap part of run `lock_seeds` (design review row P6) reads `LOCK` 56 and 165 cycles
  after the second burst's launch, which comes one cycle after the first's, since both bursts are
  put on the line at once. The reads so fall in the first burst's preamble, and no read checks
  the preamble that follows the 40-bit gap. The model's check k covers that case;
- stacked bursts whose lanes wrote different lengths (damaged input only), and a bad skew window
  in a stacked burst, restart the alignment at the next stall and discard the bursts stacked
  before it, with the flag set;
- the router stalls on single tiles: the trial build with the trailer alone in the reroute after
  antenna repair, and the release build in the top's electrical ECO, whose route now stops after
  four passes and routes the nets left with violations again in a new session (run record 013).
  The cause is not known;
- a script that both levels read (floorplan, power grid, tree, global route, stream) is part of
  the partition's keys, so an edit for the top alone rebuilds the partition too.

## Hand-off

`make handoff`, after a whole `make -k signoff`, writes `build/handoff/`: the partition's GDS, LEF,
Liberty at slow, typical and fast, routed netlist and SPEF; the top's GDS, LEF, routed netlist with
the partitions as instances, SPEF, and the SDC of each mode; the set-up script and the approved
cell list that it writes; and a manifest. [doc/integration.rst](doc/integration.rst) lists the
files and gives the notes that the chip team needs to use them.

## Use

The test command is `.ci/run`, which runs `make -k ci`: the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the partition's flow through placement with the
floorplan check and `signoff run --early`, the top's synthesis with `signoff run --early`, the
approved-cell check on both synthesized netlists and the project's check tests.

| target | what it builds |
|---|---|
| `make setup` | the run-time platform copy with the approved cell list (`setup/make_platform.sh`) |
| `make place` | both levels through placement; the top needs the partition finished and its views written first |
| `make final` | both levels to GDS, with the partition's LEF, GDS and Liberty (slow, typical, fast) |
| `make -k signoff` | `make final`, `signoff run` on the partition and then the top, the project's own checks and their tests, with independent work side by side (below). `RECORD=1` renews `runs/signoff.csv` instead of comparing with it |
| `make own-checks` | the project's own checks on the final databases and routed netlists, and `make bench-long` |
| `make handoff` | `build/handoff/` from the databases that the last whole sign-off runs judged, with a manifest |
| `make pictures` | the layout pictures in `runs/` from both levels' GDS (KLayout) |
| `make model-check` | the reference model's checks (`model/check_model.py`) and the bench's lock windows and alternating-offset cases against the model (`tests/cases/lock_windows.py --check`, `tests/cases/lock_offsets.py --check`) |
| `tb/run_bench.sh` | the bench alone in Verilator, every run |
| `make bench-long` | the bench's lane lock run over the long list of seeds |

Each stage has its own target too, `STAGE-partition` and `STAGE-top` (synth, floorplan, scan, pdn,
place, stitch, cts, grt, route, fill, eco, gds), and `views-partition`.

`THREADS` (default 8; releases 1.1 and 1.2 were built with 8, releases 1.3 and 1.4 with 10) sets the thread count of the
OpenROAD stages, of the sign-off command and of a check run on its own. Outputs go to `build/`.
Every later target on a build, `make pictures` and `make handoff` included, must be given the
count that the build was made with, since a stage's key holds it and another count redoes the
stages.

`make signoff` runs at most four jobs at a time and keeps the 15 cores of the build machine busy
without oversubscribing them. The top's OpenROAD stages and its sign-off keep `THREADS`, and the
work beside them takes the rest: the partition's sign-off gets `SPARE_THREADS` (default 5) and each
check beside the top's sign-off two threads. The top's sign-off starts only once the partition's
run has finished, because it reads that run, and the flat checks wait for both runs. A failure
stops nothing else under `make -k`, and the target fails.

| phase | runs | threads | time in the release run |
|---|---|---|---|
| build | partition to GDS and views (8 min), then the top from its floorplan to GDS (59 min: global route 7, detailed route 33, ECO 7, electrical ECO 7) | 8 | 0:00 to 1:07 |
| beside the build | partition sign-off, from the partition's GDS on (26 min) | 5 | 0:09 to 0:35 |
| beside the build | `bench-long`, the check tests on no build or on the partition alone, then the strict antenna and reset checks on the partition | 1 each | 0:00 to 0:12 |
| top sign-off | `signoff run` on the top (11 min) | 8 | 1:07 to 1:18 |
| beside the top's sign-off | strict antenna check on the top GDS (11 min), the floorplan, hold, utilization, cell, voted-register and scan checks, and the tests on the placed top | 2 each | 1:07 to 1:18 |
| after both runs | flat timing, clock tree, IR sum, partition model and its test (2 min) | 3 each | 1:18 to 1:20 |

The times are those of the release run: one `make -k signoff` on a clean clone of 70d0a2c with an
empty `build/`, 1 h 20 min in all, on the 15-core build machine. Other work ran beside it: a
scratch ECO trial with its partial sign-off and strict antenna check (its first 25 minutes), the
partition's `signoff run --release` (0:36 to 0:43) and the extra DRC rules on the top (from 1:16).
Release 1.0's run took 5 h 47 min, one step after another.

Tools: the `signoff` command (the project's sign-off, installed on the machine), OpenROAD-flow-
scripts with the IHP SG13G2 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3. The IHP SG13G2 PDK is read from `$PDK_ROOT/ihp-sg13g2`, and no
file of it is copied into the repository.

## Build

`make final` runs synthesis in ORFS and then the own stages in `flow/scripts/`, each in an
OpenROAD session that reads the previous database and writes its own (`build/LEVEL/N_stage.odb`):
floorplan, scan, pdn, place, stitch, cts, global_route, route and fill (`10_fill.odb`). The ECO
stage (`eco.tcl`) reads `10_fill.odb` and writes `final.odb` with `final.v`, `final.def` and
`final.spef` from the same session: it repairs timing, slew, capacitance and antennas on the
routed database when the fill stage's extraction shows a miss, and writes the database unchanged
otherwise. The top then runs its own ECO script, `eco_electrical.tcl`, in a session of its own: it trims
hold buffer chains behind data inputs, clones a clock buffer over the fanout limit, puts a
buffer pair (`sg13g2_buf_2`, then `sg13g2_buf_8`) beside the pin of every driven FIFO SRAM input
(104) and moves each FIFO SRAM tie cell (508) beside its pin and buffers the constant `scan_mode`
net, and stops its detailed route after four passes. `eco_reroute.tcl` follows in another
session: it routes again the nets that the route's report still names, puts an `sg13g2_buf_4` at
the driver of every clock-gate enable under 0.5 ns of slack, resizes cells until every endpoint
has 0.1 ns of setup slack with the extracted capacitance scaled by 1.12 (as sign-off times the
slow corner), routes the nets of the new and resized cells again after each of these two
repairs, repairs antennas and places the fill.
The stream stage writes `final.gds` from the DEF and then writes it again without timestamps, so
that a stream of an unchanged database keeps its hash. The partition's views (`views.tcl`, one
corner a session) are written from its `final.odb`, and the top is built on them.

`eco/` holds the functional ECO with which release 1.2 was first tried on release 1.1's routed
top (run record 012): the RTL and bench patches, the cone patch generator and the ECO stage. The
trailer is now part of `rtl/` and `tb/`, and both levels are built from the RTL, so these files
are outside the build and CI. They run at commit 1d470e2 (`git checkout 1d470e2 && make
functional-eco`).

A target is rebuilt when the content of its inputs changes, and dates are never compared. Each
target has a stamp under `build/stamps/`, at the target's own path, which holds the key that the
target was built with. The key is the SHA-256 of:

- the files that the stage reads itself: its Tcl scripts, and for synthesis the RTL, the level's
  `config.mk`, its functional SDC and the synthesis scripts;
- the keys of the targets that it reads, which carries every earlier input along the chain (the
  top's floorplan also takes the keys of the partition's Liberty views, and the top's stream the
  key of the partition's GDS);
- the ORFS command lines of the Makefile, and `THREADS` for the OpenROAD stages, whose results
  can depend on the thread count. Yosys runs on one thread here, so synthesis leaves it out.

Make computes every key when it starts (about 0.2 s) and gives a target a prerequisite only when
its key differs from its stamp or one of its files is missing. A stage deletes its stamp before it
runs and writes the new key last, so an interrupted stage runs again. A fresh checkout or a
`touch` therefore rebuilds nothing, and `make -n final` lists exactly the stages that would run.

Tool and kit versions are not part of the keys, beyond the paths `FLOW_HOME` and `PDK_ROOT`:
run `make clean` after an update of OpenROAD, ORFS or the PDK. An output that was deleted is
rebuilt from the same inputs, and the stages after it are kept.

The release build was made with `THREADS=8`, the default, and a run with another count redoes the stages
from the floorplan. In the sign-off runs of run 010 fresh clones of 24ddda6 and 74a2f95 with the
kept `build/` found every stage fresh (`make -n final` printed nothing). Adding
the FIFO keep-out, which only the top's floorplan reads, redid the top from its floorplan and left
the partition alone, and each edit of `flow/scripts/eco_electrical.tcl` redid the top's ECO
stages and GDS alone.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cdr_pkg.sv` holds `LANES` and the loop constants, `cdr_top_pkg.sv` the trailer's |
| `tb/` | the self-checking testbench of `cdr_top` |
| `eco/` | the functional ECO of the trailer on release 1.1's routed top, outside the build; it runs at 1d470e2 |
| `model/` | the Python reference model and its checks |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `setup/` | the set-up script that derives the approved cell list from the kit |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `checks/` | the project's own checks, each with a test that shows it failing on a bad input |
| `runs/` | the run table, run records and layout pictures |
| `doc/` | specification, interface, design review, integration notes |
