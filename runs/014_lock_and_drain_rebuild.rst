Lock after a short gap, a marker at the end of a drain, and both levels built again
===================================================================================

Two faults were seen at the ports of release 1.2's RTL (25232f4) with inputs that the documents
allow: one in the lane's lock (the partition) and one in the deskew logic (the top). Both repairs
went into the RTL (b96b2bf), and both levels were built again from it as release 1.3. Design
review rows P6 and P7 give the cases and their tests.

The two repairs
---------------

- Lock on a window from before the burst, and lock on the far side of the eye (P6). A lane loses
  lock 16 cycles after a burst's last transition. The lock window ran on across the loss and the
  idle line, so the window that ended next could hold the burst's last 16 cycles of data (good),
  and the one after it idle line and 8 preamble cycles (``T`` = 16, good), which declared lock.
  The loop had barely started to acquire. Where it then sat on the far side of the eye it walked
  to the eye under the tracking gains, and picked bits near the edges, in which a jittered
  preamble can show a false K28.5. The lane was aligned on a wrong boundary, never saw its
  delimiter, and the skew timer discarded the burst on every lane.

  The far side of the eye is a limit cycle, not an equilibrium. Half a bit from the eye every vote
  points away from the sample boundary, but a vote reaches the phase one cycle after its samples
  were picked, so each late vote carries the phase back across the boundary. The model shows it
  at 1/8 sample each way every cycle with ``T`` = 62 and ``B`` near 0, which the lock windows take
  as good, until the integral drifts it off (66 cycles in the traced case).

  Two rules mend it. A line quiet for 16 cycles starts the lock window and the streak again in
  every cycle until its next transition, so lock needs two windows wholly on the burst. The loop
  filter drops a vote that was taken in the neighbouring sample and points back to it. Near the
  eye a late vote points on, away from its sample, and is kept. A model trial that dropped every
  vote taken in another sample passed the far-side set but locked at 162 cycles at +200 ppm with
  jitter (1 of 2,048 starts), and a trial that counted a window with an idle cycle as bad,
  instead of starting it again, locked at 160 cycles in the far-side set.

  Model (``python3 model/check_model.py``, 36 checks pass)::

      lock +200 ppm, jitter 0.05 UI      pass worst 130 cycles, 0 of 2048 over 150
      lock, bit edges on the samples     pass 1536 starts, 0 locked with the data sample on an edge, nearest 1.00 samples, worst 98 cycles
      lock held, far side of the eye     pass 1120 bursts, lock lost in 0, 0 bursts wrong, worst lock 98 cycles
      short gaps, bursts in series       pass 24000 bursts, 0 wrong, lock lost in 0, lock 66 to 131 cycles, data sample at lock 0.95 samples or more from the bit edge

  The new check k on the model of 25232f4 gives lock 42 to 136 cycles and the data sample 0.39
  samples from the bit edge at lock. Ten times as many bursts (240,000, a run outside the
  repository) locked in 66 to 131 cycles.

  The settle count of row P1 (imbalance made no window bad for 64 cycles after lock) served only
  the walk after a far-side lock. With the repairs the model's sets pass without it, and so did
  96,000 bursts in series at +200 ppm without jitter and with jitter (the set in which it once
  lost lock 3 times) and the 240,000 short-gap bursts, outside the repository. Its mutant
  (``settled`` stuck at 1) survived the first sign-off of b96b2bf, which had 25 of 30 partition
  mutants caught against 26. It is removed (the acquire count stays at 0 while locked, so the
  timeout needs no ``!locked`` either), and the release build was started again.

  Bench run ``lock_seeds`` ends with 32 rounds of two bursts 40 bits apart that put the windows
  at every phase against the gap, with ``LOCK`` read 56 cycles into the second preamble. On the
  RTL of 25232f4 the run fails with 16 errors, the first::

      BENCH FAIL cycle 19537: round 0: LOCK reads 0x000e19e8 56 cycles into a preamble 40 bits after a burst

- A marker in the cycle that ends a drain (P7). ``drained`` was decided from the registered
  ``marked`` and ``writing`` flags, which show a marker one cycle late. When lane 0's first marker
  of burst B arrived in the cycle in which burst A's last read ended A, the counts, the read
  column and the start map were cleared in that cycle: the marker's write was lost from lane 0's
  count, its marker column took A's last read column, and the start registered a cycle later was
  set at that column after the clear. B was aligned from WAIT, its reads stopped one column early,
  and at column 130 the stale start gave a new frame 0. ``drained`` is now low in any cycle with
  a marker seen. The other events that the clear could meet are covered by the flags already
  (a write or an end inside a burst keeps ``writing`` high, and a registered start follows a
  marker that keeps ``marked`` high).

  Bench run ``backpressure`` ends with a drain sweep: burst A of 130 characters held by
  ``up_ready`` from its first data character, burst B 40 bits behind it, the stall end swept over
  48 cycles, each with a B longer and a B shorter than A. On the RTL of 25232f4 the stall end of
  -109 cycles hits the case::

      BENCH FAIL cycle 133088: frame of burst 121 column 130: frame number 0, expected 130

  The two parts were first written as runs of their own. The sign-off command takes twelve runs
  at most, so they were folded into the runs whose subject they share.

The top's cells synthesized to 510,276 um2 with the drain repair, and the floorplan stopped: the die at a column density of 0.53 came to 6,500,066 um2, over the 6,500,000
um2 goal. At 0.535 (ee9f625) the die is 1,784.16 x 3,636.36 um, 6,487,848 um2, as in release 1.2.

Release build
-------------

One ``make -k signoff RECORD=1 THREADS=10`` on a clean clone with an empty ``build/``. It was
started at b96b2bf and again at ee9f625, once the top's floorplan had stopped on the die goal;
then at 8c5c9a0, once the partition's mutant run of ee9f625 had shown the settle count's survivor.
From 8c5c9a0 on it ran in one tree and was taken up twice: at 246e689, whose only change is the
removal of the pending mutant row (the partition's run at 8c5c9a0 caught 27 of 30 and reported
that nothing failed under the row), and at 57d2685, whose only change is the top's last ECO
script (below). The stages that a commit did not change were kept, keyed on their content.

The top's detailed route, with its antenna repair and the route after it, took 58 minutes
(global route without overflow, 0 violations after 12 passes). The ECO, the electrical ECO and the reroute took 33
minutes, the stream 2 and the top's sign-off about 12.

At 246e689 the top passed 29 checks and missed ``slack``::

    fail setup/func/slow_1p08V_125C: -0.13361 ns (at least 0), u_error_counters.g_group[1].g_lane[3].g_kind[5].count[0]$_DFF_PN0_/Q to u_error_counters.g_group[1].g_lane[3].g_kind[5].u_gate.u_cell/GATE; 3 of 9401 endpoints miss, by 0.2827 ns in all

The three endpoints are clock-gate enables of the error counters. Each ends in a nand3_1 (the
library's only nand3) that drives 82 fF at a slew of 1.13 ns, which raises the gate's setup time
to 0.48 ns. The flow read the same path at +0.23 ns: sign-off scales the slow corner's extracted
capacitance by 1.12, and the slew-dependent setup of the gate pays for it twice. repair_timing
with a margin of 0.3 ns, tried on a copy of the database, resized three cells and reached +0.254
ns in the flow's view ("makeBufferedNet failed for driver _42797_/Y"), so that was not used.
``eco_reroute.tcl`` now puts an ``sg13g2_buf_4`` at the driver of every clock-gate enable under
0.5 ns of slack (four here) and routes the nets of the new and moved cells again. At 57d2685 the
gate enables pass, and another path misses by less::

    fail setup/func/slow_1p08V_125C: -0.067065 ns (at least 0), u_error_counters.g_group[0].select_q[7]$_DFF_PN0_/Q to u_error_counters.group_count[19]$_DFF_PN0_/D; 1 of 9401 endpoints miss, by 0.06706 ns in all

That path was not among the misses at 246e689, so the reroute of the buffered nets or the antenna
round after it moved it. It runs through the group's select fanout (a buf_2 driving 304 fF and an
inv_2 driving 300 fF) and ends in a nand4_1 at 0.86 ns of slew. The flow's own extraction again
reads it with slack: +0.41 ns with the slow corner alone and the extraction as it is.

Sign-off's extraction equals the flow's (the same rules file and the technology LEF's cut
resistances), and it scales the slow corner's capacitance by 1.12. Read that way in a scratch
session, the routed top gave the sign-off figure to the picosecond (-0.0671 ns), and the path's
inv_2 drove 300 fF at 1.0 ns of slew. ``eco_reroute.tcl`` now extracts again after the enable
buffers, scales the capacitance by 1.12 and runs ``repair_timing`` with sizing alone and a setup
margin of 0.1 ns (3350af6). A resized cell keeps its nets, so the scaled extraction stays true
for the repair's own timing, and only the nets of resized and moved cells are routed again. The
first trial, on the release build's electrical-ECO database in a scratch folder, crashed in the
global router's callback (``GlobalRouter::addDirtyNet`` in ``swapMaster``) until the repair ran
inside ``global_route -start_incremental``. Then it resized one cell::

    Setup at 1.12 times the capacitance, before: -0.0674 ns
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    Setup at 1.12 times the capacitance, after sizing: 0.1551 ns, 1 cells resized
      _30652_ sg13g2_inv_2 to sg13g2_inv_4
    Routed 2 nets of resized and moved cells again

In the repair's own timing the inverter drove its 300 fF at 0.61 ns of slew. After the route, the scratch
database read +0.156 ns of setup at 1.12 times the capacitance and +0.028 ns of hold at the fast
corner with 0.88 times, as before the repair.

The release build was taken up at 3350af6, which redid the top's three ECO sessions and its
stream (the electrical ECO's database came out identical to the scratch copy's). The top's
sign-off then failed on ``slack`` only because nothing failed under the pending row any more::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row cdr_top:slack:setup/func/slow_1p08V_125C: remove the row

Both pending rows were removed (e53ff74), and the run was taken up once more at 652373c, which
also brings run ``lock_seeds`` four noiseless lock windows against the model's lock cycle
(below). Nothing in the layout changed, and both levels were signed off::

    SIGNOFF PASS cdr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The make exited 0, with every project check passed.

Mutants of the late-vote rule
-----------------------------

The sign-off of 57d2685 left the top's mutants 30 and 33 alive, both in the loop filter's rule
for late votes (``phase_integer - 1`` with bit 1 held at 1, in one lane, and ``pd > 0`` with bit 1
of ``pd`` held at 0, in another). Neither changes the recovered data, but a model copy with each
rule found noiseless lines at which the lane locks one 32-cycle window earlier or later (model
runs outside the repository): mutant 30 moved lock in 1,282 of 10,240 starts from a newly
enabled lane, 960 of them without jitter, and mutant 33 only at a phase
finer than the bench's 1/16 sample (at -200 ppm with the preamble's second edge 1/8 bit late, lock
at cycle 67 against 99). ``tests/cases/lock_windows.py`` writes four such lines and the model's
lock cycle into ``tests/cases/lock_windows.svh``, and keeps a line only if its lock cycle stays
the same with the phase 2/256 sample either way and the launch up to two cycles late.
``make model-check`` compares the file with the model. Run ``lock_seeds`` now enables the lanes
on each line, reads ``LOCK`` 20 cycles before and 12 cycles after the model's lock cycle, and
fails with either mutant put into its lane by hand:

=========  =====================  ===========================================================
bench      RTL                    run ``lock_seeds``
=========  =====================  ===========================================================
before     mutant 30 or 33        BENCH PASS
after      design                 BENCH PASS
after      mutant 30              BENCH FAIL, LOCK reads 0x00000020 before the lock in cycle 99
after      mutant 33              BENCH FAIL, LOCK reads 0x000fdfff after the lock in cycle 67
=========  =====================  ===========================================================

The sign-off of 652373c caught 28 of the top's 30 mutants. Survivors 20 (a lane SRAM's read clock
inverted) and 29 (bit 0 of the pick count held at 0 in the quiet run) have no test: with each put
into its lane by hand, scratch benches outside the repository that log every uplink beat and APB
transfer found no difference that the specification or the model defines. The README gives the
reasoning.

Figures from the sign-off reports and the project's checks of the release build (release 1.2 from
run record 013):

=======================================  ==================  =====================  =====================
figure                                   release 1.2         1.3 at 57d2685         1.3 at 652373c
=======================================  ==================  =====================  =====================
partition verdict                        OPEN (mutants)      PASS, 29 checks        PASS, 29 checks
partition setup, hold                    +0.920, +0.077 ns   +0.956, +0.056 ns      +0.956, +0.056 ns
partition mutants                        80.0%, 85.0%        90.0%, 85.0%           90.0%, 85.0%
partition utilization                    51.62%              51.54%                 51.54%
top verdict                              OPEN (levels)       FAIL (slack)           PASS, 30 checks
top setup, hold                          +0.181, +0.020 ns   -0.067, +0.028 ns      +0.156, +0.028 ns
top mutants                              93.3%, 90.0%        86.7%, 90.0%           93.3%, 90.0%
top cells, synthesized                   30,507              31,589                 31,589
top cell area                            .                   635,069 um2            635,073 um2
flat clock insertion, skew               2.82 to 3.23, 0.41  3.08 to 3.43, 0.35 ns  3.08 to 3.43, 0.35 ns
partition model, worst optimistic gap    0.054 ns            0.042 ns               0.042 ns
IR drop of both levels, VDD and VSS      0.24%, 0.25%        0.31%, 0.26%           0.31%, 0.26%
strict antenna reading of the top        22 markers          none                   none
=======================================  ==================  =====================  =====================

``make bench-long`` (run ``lock_seeds`` over its long seed list) passed beside the build each time.
At 652373c, in the same clone, ``signoff run --release`` (each with an ``--out`` of its own)
gave::

    SIGNOFF PASS cdr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdr_top: 31 passed; not applicable: frozen, rebuilt, faults

``make drc-extra-top`` ran the kit's extra DRC rules on the top's GDS of 57d2685 and passed in 29
minutes (the partitions inside judged by their own run, density not checked). On the GDS of
3350af6, the one signed off, it was started beside the take-up's sign-off and passed in 9,648 s
with no marker in any of its nine deck parts. The partition's sign-off run was writing its folder
again when it started, so it found no passed report for the partitions and checked them inside as
well, which is why it took 2 h 41 min::

    PASS  drc          3 of 3 items passed, 9648 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

After the sign-off, a ``make pictures`` without ``THREADS=10`` in the release clone took the
default of 8 threads, whose keys differ, and redid the partition and the top's stages from the
floorplan on. It was stopped in the top's detailed route. The partition had come out
byte-identical (the hashes of ``final.odb``, ``final.gds`` and the three Liberty views equal those
in the sign-off reports), and the top's ECO databases, ``final.odb`` and ``final.gds`` were
untouched, but ``make handoff`` stopped on the top's stages 2 to 9, which were out of date with
the tree. ``make final THREADS=10`` redid the partition, again byte-identical, and ``make
build/cdr_top/9_route.odb THREADS=10`` the top's stages from the floorplan to the detailed
route in an hour. Its ``9_route.odb`` was byte-identical to the one the release build had routed.
``make handoff THREADS=10`` then wrote the hand-off set, with a manifest that names 652373c, both
verdicts PASS and ``tree dirty`` (the sign-off's renewed ``runs/signoff.csv`` and the new top
picture, committed afterwards).
