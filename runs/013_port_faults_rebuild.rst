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
stage's reroute at 12:01, and it ends with this session, so the top's electrical ECO, GDS and
sign-off were not reached. The next session runs the release build again from the head.
