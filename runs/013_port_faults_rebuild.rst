Port faults of release 1.2, and both levels built again
=======================================================

Five faults were seen at the ports of release 1.2's RTL (release 1.1's RTL with the trailer patch
of run record 012), with inputs that the documents allow. Two are in the partition (the lock
detector and the elastic buffer) and three in the top (the APB slave, the read holding register
and the deskew logic). With the partition changed, the trailer is no longer patched into release
1.1's routed top: it is folded into ``rtl/`` and ``tb/`` (7223997), and both levels are built from
the RTL with the flow of release 1.1. The ECO stage of run record 012 stays in ``eco/``, outside
the build, and runs at 1d470e2. Design review rows P1 to P5 give the cases and their tests.

The five repairs
----------------

Each test below fails on the RTL before its repair and passes after it, in the bench's own runs.

- Lock lost after it was declared (P1). A lane can lock on the far side of the eye, where the
  acquisition loop oscillates across a sample boundary with its one-cycle delay and alternate
  votes cancel. The tracking gains end the oscillation, and the loop walks half a bit to the eye
  with one-sided votes for up to 64 cycles, so the two windows after lock can both hold ``|B|``
  above 48 (60 and 52, 64 and 64 in the model). The lock detector now counts the cycles since
  lock in its acquire count, up to ``LOCK_SETTLE_CYCLES`` = 64, and imbalance makes no window bad
  before that. No flop is added. ``python3 model/check_model.py --only j`` gives::

      lock held, far side of the eye     pass 1120 bursts, lock lost in 0, 0 bursts wrong, worst lock 139 cycles
      lock held, bursts in series        pass 1920 bursts, lock lost in 0, 0 bursts wrong, worst lock 133 cycles

  and with ``--set LOCK_SETTLE_CYCLES=0`` the first loses lock in 48 of the 1,120 bursts. Run
  ``lock_seeds`` gained eight bursts at -112 to +200 ppm with 0.05 UI RMS of edge jitter, a late
  second edge and lanes enabled just before the preamble, and polls ``LOCK``. On the old RTL it
  failed with 8 errors (lanes lost lock in 4 of the 8 bursts, ``LOCK`` read 0 at 165 cycles).
- Restart in FLUSH (P2). The elastic buffer acted on ``ctl_restart`` in FLUSH, so a lane went back
  to COMMA on the idle line and counted the drop of lock as a lock loss. It now acts only inside a
  burst. On the old RTL run ``align`` (``REALIGN`` at 12 steps against the end of a burst) failed
  with 131 errors and run ``skew`` (a skew timeout at the end of short bursts) with 18.
- Core reads after an APB reset (P3). The synchronizer of the core's status is cleared by
  ``rst_apb_n``, so for two clk_apb cycles after the release a core read ended with
  ``apb_pslverr`` and ``CONFIG_STATUS`` read 1. A two-stage flag now holds core reads,
  ``CONFIG_STATUS`` reads and configuration writes with ``apb_pready`` low until it is full. Run
  ``resets`` on the old RTL::

      read of 0x020 0 clk_apb cycles after an APB reset answered pslverr
      CONFIG_STATUS reads 0x00000001 0 clk_apb cycles after an APB reset

- Stacked bursts (P4). The deskew logic kept a current and a next count per lane, and each lane
  buffer one marker address, so a third burst behind a stalled drain was added to the second and
  lost its marker. The deskew logic now gives each character written inside a burst its column
  (the next read column plus the lane's unread count), records the start column of every burst
  behind the one being read in a 256-bit map from the first enabled lane, and stops reads at a
  recorded start or at any marker of the open skew window. At a start the next burst begins
  without ``ctl_align``, because every read pointer already stands on its marker, and its first
  frame is number 0. The DRAIN state is gone. Run ``backpressure`` on the old RTL failed with 210
  errors (``frame of burst 5 column 0 differs in lanes 0 1 2 ... 19``), and two new model checks
  (four bursts of 8 to 40 characters, eight of 1 to 3, behind a burst that fills the FIFO) gave 2
  alignments for 5 and 9 on the old model.
- Core reset during a core read (P5). The read holding register was cleared by the core reset
  while the APB side still took the acknowledge. It now has no reset. Run ``resets`` sweeps the
  assertion over a read of a counter that holds 2. On the old RTL 17 of 28 steps read 0 without
  ``apb_pslverr``. Now 11 end with ``apb_pslverr`` and 17 read 2, each within 60 ns of the
  assertion.

The trailer's slots became three arrays in place of an array of structures, which Icarus could not
elaborate, so that ``checks/reset_xsim.sh`` runs on the RTL again (615 output checks known).

Trial build with the trailer alone
----------------------------------

``make final THREADS=8`` at 7223997 (the trailer folded in, none of the repairs yet) showed what a
full build of the top with the trailer gives. Global route had no overflow, setup was met and hold
was -0.13 ns before the ECO stage. The first detailed route reached 0 violations in 37 minutes, but
129 nets then broke the antenna rule, and the reroute around their 166 diodes went from 7,288
violations to 95 and then worked on one tile, on one thread and 12.7 GB, for over 35 minutes::

    [INFO DRT-0199]   Number of violations = 95.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..a1 To..l1
    Cut Spacing          0      0      0      0      3      0
    Metal Spacing        4      0      2      8      0     18
    Short                4      1      0     18      7     30
    [INFO DRT-0195] Start 4th guides tiles iteration.

The build was stopped there. A global route with a ratio margin of 40 for the antenna repair in
place of 20 inserted the same 112 diodes, so the margin is not what leaves those nets, and the
change was not kept.

The first release build at 32dd830 stopped at the top's floorplan::

    Cell area 502382 um2, macro area 4831003 um2
    Error: floorplan.tcl, 237 die of 6559412 um2 passes the limit of 6500000 um2

Release 1.1's top had 445,109 um2 at this point. The trailer and the start map add 57,273 um2
(13%), and at the column density of 0.50 the die passes the 6,500,000 um2 goal. The column is now
sized at 0.53 (0afb844)::

    Core 1764.96 x 3613.68 um, die 1784.16 x 3636.36 um, 6487848 um2
    Column 408.00 um wide, cells at 52.9% of its free area after growth

Release build
-------------

One ``make -k signoff RECORD=1 THREADS=8`` on a clean clone of 0afb844 with an empty ``build/``
(a link to an empty folder), started at 09:10. The partition was built to GDS and views and its
sign-off gave::

    SIGNOFF FAIL cdr_partition (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  mutants      1 of 2 items passed, 1739 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

with setup +0.920 ns at slow, hold +0.077 ns at fast, utilization 51.62%, a die of 1,316.6 x
880.7 um (1,159,618 um2), drc clean with the IHP extra rules and power 32.7 mW in the workload.
The lane chains hold 427 to 450 flops. The six surviving mutants and the reason that no test
reaches each of them are in ``signoff/pending``. The settle count of the lock detector moved the
draw: with release 1.1's RTL the partition caught 26 of 30.

The top's global route had no overflow, with setup met and hold +0.05 ns. Its detailed route
converged to 0 violations, the reroute after the antenna diodes included, and the ECO stage
started from::

    before  setup 0.246 ns (0 endpoints), hold -0.154 ns (10 endpoints), slew 11, capacitance 0, fanout 16, antenna nets 0

and repaired with ``Repair added 59 cells and rerouted 45 nets``. The run was still in the ECO
stage's reroute at 12:01, and that session's end stopped it before the top's electrical ECO,
GDS and sign-off.

Electrical ECO stall
--------------------

The same build folder was taken up again at 0afb844 with ``make final THREADS=8``. The ECO stage
repeated its figures exactly and ended with::

    after   setup 0.234 ns (0 endpoints), hold 0.024 ns (0 endpoints), slew 11, capacitance 0, fanout 3, antenna nets 0

The electrical ECO's detailed route then went through 1,307, 507, 488 and 6 violations in its
first four passes, and its fifth pass ran on one thread for more than 13 minutes, its memory
growing past 5 GB, until it was stopped. A scratch copy of the stage that wrote the database and
the report after four passes showed the six:

- two shorts and two spacing errors on TopMetal1 near (1,430, 2,565 to 2,622) um, between
  ``scan_in_net_29`` and two long nets (``net7800``, 1.7 mm, and ``net10129``, 1.3 mm).
  ``scan_in_net_29`` runs 1.1 mm from the north edge and is routed again because the stage's slew
  repair puts a buffer on it;
- two Metal2 spacing errors on clock nets of the error counters, near x = 1,430 um.

Removing the five nets' wires and routing them again in the same session gave 81, 13 and 11
violations, and the next pass stalled on one tile again. In a new session from the database
written after four passes, the same five nets routed clean in four passes (242, 172, 172, 0),
and two rounds of antenna repair left no antenna net and no slew miss. So the electrical ECO now
stops its route after four passes and writes ``11_eco_electrical.odb``, and ``eco_reroute.tcl``,
in a session of its own, routes the nets that the report names, repairs antennas and places the
fill (75134ce). Why the router stalls on that tile, and why only in the first session, is not
known.

Release build, second run
-------------------------


One ``make -k signoff RECORD=1 THREADS=8`` on a clean clone of 540b9d2 with an empty ``build/``,
started at 12:40. The partition reached its views in about 27 minutes and the top's route ended
at about 15:29. The run was then stopped as the top's ECO stage began, the clone was brought to
75134ce and the same command was run again. It rebuilt only what 75134ce changes (the top's ECO
stages, its GDS and both sign-offs) and ended after 1 h 44 min with exit status 2, from the strict
antenna check below. The ECO stage and the electrical ECO's first four passes repeated the scratch
run's figures exactly, and ``eco_reroute.tcl`` gave::

    Routed again 5 nets named by 6 violations
    Antenna nets after 2 rounds of repair: 0
    after   0 pins over their slew limit

Sign-off::

    SIGNOFF OPEN cdr_partition (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN cdr_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
    OPEN  levels       0 of 1 items passed, 0 s
            fail cdr_partition: build/signoff/cdr_partition/report.json says OPEN

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run record 011)
     - release 1.2
   * - partition setup, slow
     - +0.897 ns
     - +0.920 ns
   * - partition hold, fast
     - +0.058 ns
     - +0.077 ns
   * - top setup, slow (flat)
     - +0.209 ns
     - +0.181 ns
   * - top hold, fast (flat)
     - +0.027 ns
     - +0.020 ns
   * - top cells, synthesized
     - 23,093
     - 30,507
   * - top die
     - 6,405,812 um2
     - 6,487,848 um2
   * - flat clock skew
     - 0.50 ns
     - 0.41 ns
   * - top hold buffers
     - 2.07%
     - 1.57%
   * - power with four partitions
     - 159 mW
     - 173 mW
   * - partition mutants
     - 26 of 30
     - 24 of 30

The project's own checks passed except one. The strict antenna reading of the top's GDS
(``make check-antenna-top``) found 22 markers on two gates::

    antenna_strict: cdr_top: Ant.b_Metal3 ratio 200.8 at polygon: (1461.36,3018.78;1461.36,3019.42;1461.49,3019.42;1461.49,3018.78)
    antenna_strict: cdr_top: Ant.b_Metal2 ratio 200.2 at polygon: (1501.325,3621.885;1501.325,3622.885;1501.455,3622.885;1501.455,3621.885)
    antenna_strict: FAIL: cdr_top: 22 markers of 31 antenna rules

The sign-off command's antenna check passed. The two gates were not traced to their nets in this
session, and the ECO that would give them a diode was not run. ``make handoff`` exited 0. The
extra DRC rules on the top and ``signoff run --release`` were not run, since the partition's
verdict is OPEN.
