Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary
operation, limits, errors and mode changes, and the budgets. Each row below is a fault that was
shown with a failing case. The specification carries the fix. The last column names the bench
run (``+test=NAME`` of ``tb/cdr_top_tb.sv``), assertion or flow run that covers it, and its
status at the commit named in the README.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Deskew on "the next comma" keeps the skew. Lane 0 leads lane 15 by 3 characters and both
       record the comma written when the request arrives, which are different columns of the
       comma run, so every frame pairs character k+3 of lane 0 with k of lane 15.
     - high
     - Each lane records its own alignment marker, the first character after its comma run, once
       per burst, and writes from there.
     - run ``skew``: skew 0 to 40 cycles (8 characters) in one-cycle steps, every frame compared
   * - R2
     - A read rule of "at least 4 characters in every lane" ignores the status round trip of about
       6 cycles, so the top reads ahead of the writes and the buffer underflows; waiting for
       each read instead loses throughput and overflows.
     - high
     - The top counts each lane's occupancy as writes seen less reads issued. A stale count only
       under-counts, so one character is enough to read.
     - run ``workload`` (600 beats per 1,000 cycles), run ``skew``. The bench checks from the
       ports that no frame byte was never sent and none is sent twice; it has no assertion on
       the read and write pointers themselves
   * - R3
     - "The FIFO has room for a frame" ignores columns in flight. After a long ``up_ready`` low,
       two pops let three columns issue into two free entries, and back-to-back columns give
       two beats per cycle into one write port.
     - high
     - A column read reserves ``BEATS_PER_FRAME`` entries of credit, returned on each pop, and
       column reads are at least ``BEATS_PER_FRAME`` cycles apart.
     - run ``backpressure``: random ``up_ready`` with long low periods, no beat lost or repeated
   * - R4
     - The end of a burst was undefined. Characters left in the lanes were never read and the
       idle line was framed as data and counted as errors and lock losses.
     - high
     - A lane raises end of burst after 20 quiet bits in data (see R11), writes nothing of the
       idle line and counts nothing. The top drains every complete column, then realigns.
     - run ``burst_end``: 0 and 8 characters of skew, last frame and counters checked
   * - R5
     - A frame does not fit two beats at ``LANES`` = 5, and the floorplan has no place for a fifth
       lane SRAM.
     - medium
     - ``BEATS_PER_FRAME`` = ceil(4 x ``LANES`` / 8) in ``cdr_pkg``, ``up_last`` on the last beat,
       three SRAMs along one edge at 5 lanes.
     - run ``workload`` at the chosen ``LANES``; the frame builder is written for any ``LANES``
   * - R6
     - A single bit error in data re-slips the boundary. From negative disparity, D30.5 D3.7 D9.4
       D18.0 with bit 24 flipped contains a full K28.5 at bit 21.
     - medium
     - Bit slip acts only until the lane is byte aligned. The boundary then holds until lock loss
       or end of burst.
     - run ``errors``: that sequence and random single-bit flips, frames checked
   * - R7
     - The partition outline had no margin for the tree, repair and hold buffers.
     - medium
     - The core is derived from the synthesized cell area x 1.20 x 1.10 at 52%, and derived again
       from each synthesis.
     - placement and routed utilization of the partition, in ``runs/``
   * - R8
     - The top's west strip of port buffers had no power, because Metal1 rails and TopMetal2
       straps are both horizontal.
     - medium
     - The top grid extends into the west strip with its own TopMetal1 pair. Channels between
       partitions hold no cells.
     - CI flow through placement (an unconnected supply fails it); sign-off grid check
   * - R9
     - The FIFO read budget used the lane SRAM's access time. The 256x32 SRAM takes 5.59 ns with
       derate and load, which leaves no room for a mux before the capture flop.
     - low
     - A plain capture register with no enable or mux beside each SRAM's output pins, with the
       prefetch queue after it.
     - placed and routed timing of both SRAM read paths at the slow corner
   * - R10
     - Figures handed to verification did not add up: the clock total, the APB budget without
       uncertainty, and the top's core chain length.
     - low
     - Clock total 4.2 ns against 5.1 ns, APB 9.8 ns inside, one top chain per counter group
       (21 chains at 4 lanes).
     - scan shift simulation through every chain; flat insertion-delay and skew script

Second reading of the plan
--------------------------

These cases were found by a second reading of the plan and the requirements. Each held for the
plan, and the specification was changed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - One bit error in data ends the burst for all lanes. D0.0 with its second bit flipped is
       an invalid character, which the plan took as end of burst. That lane stops writing,
       column reads stop, the other lanes overflow, and the rest of the burst is lost everywhere.
     - high
     - End of burst only after 20 bits without a transition, which 8b/10b data with one bit error
       never shows. Writes pass a 3-character delay line so that the idle characters are
       dropped, and every other invalid character is written as 0x00 and counted.
     - run ``errors``: one invalid character on one lane, one damaged byte, one code error, the
       burst continues
   * - R12
     - A lane that misses a short burst is aligned with the next one. The other lanes record
       markers of burst N and never overflow, the late lane records the marker of burst N+1,
       and frames pair the two bursts without an error.
     - high
     - A timer starts at the first marker. If an enabled lane has none after 48 cycles (8
       characters of skew plus the status latency), the burst is discarded on every lane.
     - run ``skew``: one lane misses a burst, no frame mixes two bursts, and 12 characters of
       skew discard the burst
   * - R13
     - Back-pressure across a burst gap repeats or loses frames. The next burst is written
       behind the old tail, and an occupancy count that does not separate the bursts drains
       into it.
     - high
     - The top counts the tail (``current``) and the next burst (``next``) apart, drains only the
       tail, and aligns on markers that are already recorded.
     - run ``backpressure``: ``up_ready`` low across a burst gap, every frame once
   * - R14
     - A bit error in the comma run shifts one lane for the whole burst. The last K28.5 with its
       sixth bit flipped is D28.5, which the plan took as the marker.
     - medium
     - Each comma run ends with one K27.7, recognized with one wrong bit, and the marker is the
       character after it.
     - run ``align``: a one-bit error in every position of the last K28.5 and in the K27.7,
       marker and frames checked
   * - R15
     - A full lane buffer can overwrite a character whose read is already issued, because a
       read counted at issue has not yet reached the SRAM when the next write wraps onto its
       address.
     - high
     - Overflow is declared when ``current + next`` reaches 248, which leaves 8 entries for
       reads and writes in flight.
     - run ``backpressure``: overflow under a long ``up_ready`` low, no corrupted frame
   * - R16
     - A core reset alone leaves the core's configuration at its reset value while the APB
       registers keep a disabled lane, so the deskew logic waits for it forever.
     - high
     - After every release of ``rst_core_n`` the core asks for the whole configuration and keeps
       the lanes disabled and the deskew logic in WAIT until it arrives.
     - run ``resets``: a core reset with a disabled lane, frames resume without it

Found by the bench after RTL freeze
-----------------------------------

This case showed on random seeds of the bench after the RTL freeze. Its fix changed the lane RTL,
the specification and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - With jitter and bit edges on the sample points, a lane that starts with its data samples
       on the edges gets as many early as late votes and stays there. On D21.5 half of the
       boundaries still count as transitions, so windows of 23 to 39 transitions and a balance of
       -11 to +13 declare lock 75 cycles into the burst. The picked bits are a random mix of
       neighbouring bits, in which the comma search finds a false K28.5 in the preamble or at a
       slipped offset in the comma run, and the burst is lost on every lane. 56 of 2,200 bench
       runs with random seeds failed, and 30 of the 200 seeds of ``lock_seeds``.
     - high
     - The phase detector marks a straddle, equal data samples with a different edge sample
       between them, which only that phase shows. A cycle with a straddle votes 2 towards the
       nearer neighbouring sample, and a lock window with more than one such cycle is not good.
     - run ``lock_seeds``: 200 seeded bursts with every line phase on a sample point, lock at 165
       cycles, every frame and counter checked (six seeds by default, all with
       ``LOCK_SEEDS=full``), and lock on data alone; in the same run, every lane's data samples
       held on the bit edges with edge reads in a fixed order whose early votes cancel the
       straddle votes, where no lane may lock within 250 cycles and every lane must lock within
       200 cycles of the release (a lock detector that ignores straddles locks there at about 75
       cycles); model checks of lock phase and burst recovery with bit edges on the samples

Review of the partition reshape, the top's scan chains and clock taps
---------------------------------------------------------------------

The changed plan (partition outline at 51.5%, twelve top core chains, separate clock taps for the
top's groups) was read again against the requirements alone. Each row was shown with numbers from
the plan. None fails a requirement at the figures of the trial build, and the last column names
the run or check that measures each case.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - The FIFO SRAM read row books 5.59 + 0.3 + 0.2 = 6.1 ns without the 5% derate, which gives
       6.38 ns. The SRAMs and their capture registers now sit on different taps that part at the
       centre buffer, so about 3.8 ns of clock on each side is derated, 0.38 ns in all, and a
       capture register 0.3 ns early would miss by 0.12 ns.
     - medium
     - The row carries the derate. The tree match brings both taps to one mean, and the read
       path is judged by sign-off's OCV timing rather than by the budget.
     - signoff ``slack`` (setup at slow with 5% OCV); ``checks/flat_timing.tcl``
   * - R19
     - The outline is sized at 51.5%, so the die limit of 1,160,000 um2 is passed when the
       synthesized cell area grows by 2.3% (247,100 um2), and no outline meets both that limit
       and the 51 to 52% band above 251,800 um2. Below 226,900 um2 the north SRAM row no longer
       fits the core width.
     - medium
     - The bounds are stated in the specification. At the current synthesis (245,516 um2) the die
       is 1,157,924 um2. A larger synthesis must raise the target towards 52% or shrink the lane.
     - signoff ``die_area_um2`` goal; ``checks/utilization.tcl`` (51 to 52%)
   * - R20
     - The boundary budget gives 40% of the period to each side and 20% to the wire, the whole
       period, with nothing left for the 0.2 ns uncertainty, the skew and the OCV of clocks
       that part at the centre buffer (about 1.24 ns short if every share were used).
     - medium
     - The shares are ceilings for the port budgets of the partition's sign-off, not a sum that
       must close. The real flat paths are timed with both levels' parasitics.
     - ``checks/flat_timing.tcl`` in both modes at slow and fast; ``checks/model_timing.tcl``
   * - R21
     - With taps that part at the centre buffer, about 1.9 ns of clock is unshared at the fast
       corner, and its OCV (0.19 ns) takes the whole natural hold margin of a flop to flop
       path. The FIFO SRAM inputs need about 0.47 ns of hold delay each, so hold buffers for the
       boundary bits and the FIFO inputs may use 60 to 75% of a 10% cap before other repair.
     - medium
     - Hold is repaired by the flow with a 0.15 ns margin and by the ECO stage, and the share of
       hold buffers is measured against the cap.
     - signoff ``slack`` (hold at fast); ``checks/hold_buffers.tcl``
   * - R22
     - The top's core chains are cut by location and mix the free and gated taps, so a chain can
       cross between taps many times, each crossing a shift path with the same zero hold margin
       as R21.
     - medium
     - Shift paths are repaired with the functional ones, since the flow leaves the scan enable
       free, and shift hold is signed off on its own.
     - signoff ``slack`` (hold in shift at fast); ``checks/flat_timing.tcl`` (shift);
       ``checks/scan_shift.sh``
   * - R23
     - The plan says every top chain starts and ends near its pins on the north edge, but the
       groups of partitions 1 to 3 lie 0.9 to 2.7 mm south of it, so their nine chains need
       about 33 mm of feeder wire.
     - low
     - The specification says that the southern groups' chains are fed from the north edge.
     - ``checks/floorplan_targets.tcl`` (pin sides); ``checks/scan_shift.sh``
   * - R24
     - The clock budget table did not add up: 1.6 ns of partition latency and 2.2 ns of trunk
       make 3.8 ns against the 4.2 ns insertion row.
     - low
     - The table is rewritten from the built tree's figures.
     - ``checks/clock_tree.tcl`` (flat insertion and skew)

Review of the release 1.1 top outline
-------------------------------------

The plan for the tighter top (the column sized from the top's cells, the FIFO SRAMs upright at
the east edge, their own grid, the shorter trunk) was read against the requirements before the
build.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R25
     - The 50% aim holds only as an average over the column. Beside partitions 1 and 2 the
       column has 38% of its free area but must take the frame builder, the FIFO, the deskew
       logic and those partitions' boundary registers and counters, about 58% of the top's
       flops, which puts that region near 77% (an estimate from flop counts).
     - high
     - None in the plan. The placer spreads the middle's cells outward, and the placed top
       measures 55 to 68% in every 200 um slice of the column from 600 to 3,400 um, so the
       whole column is dense, not only its middle. With the partition's global-route reserves
       (0.65 of Metal2, 0.5 of Metal3) the top overflowed after 50 rounds, and with 0.4 and 0.3
       it routed globally without overflow in 6.7 minutes. The top now keeps those smaller
       reserves.
     - global-route overflow of the top, recorded in run record 011
   * - R26
     - The FIFO read budget leaves 0.57 ns of the 6.94 ns, while the plan's skew budget allows
       0.6 ns between any two sinks, so a late SRAM clock against an early capture register
       misses by 0.03 ns. The capture registers also spread along two 703 um edges.
     - medium
     - The free registers, the capture registers among them, now hang on band taps whose trees
       span one partition each, so the top's own spread falls well inside the 0.4 ns budget and
       the SRAM and its capture registers meet the same target latency. The built top's flops
       spread 0.30 ns, and this read is its worst setup path (``B_DOUT[7]`` to
       ``capture_data[7]``, +0.167 ns at slow in sign-off, run record 011).
     - signoff ``slack`` at slow on the SRAM read paths; ``checks/clock_tree.tcl``
   * - R27
     - The turned pins cannot be reached by a via from Metal3: the SRAM's Metal1 to Metal4
       obstructions cover the pin squares, and the pins stand 0.51 um apart against Metal3's
       0.42 um tracks.
     - medium
     - The specification says that each pin is reached by a short Metal2 stub running west off
       the SRAM. The router's pin access found such a stub for every pin of both SRAMs on the
       placed top (``macroNoAp`` 0, no access by via).
     - detailed routing of the top without open nets; signoff ``drc`` and ``lvs``
   * - R28
     - Nothing caps the column: a synthesis 8.2% larger than today's gives a column of
       413.5 um and a die of 6,500,900 um2, and nothing before sign-off would show it.
     - low
     - The floorplan stops with an error when the die would pass 6,500,000 um2.
     - ``checks/floorplan_targets.tcl`` (die area of the top); signoff ``goals``
   * - R29
     - The column's TopMetal1 pairs at 75.6 um run into the FIFO SRAMs' own pairs at 30 um,
       and the plan does not say which gives way or how many pairs stay beside the SRAMs.
     - low
     - The power grid generator stops the column's pairs at the SRAMs' grid. The specification
       counts three pairs beside the SRAMs and four beyond them.
     - CI flow through placement (unconnected supply); signoff ``grid`` and ``ir``

Review of the release 1.2 plan
------------------------------

The plan for the frame trailer (lane mask, restart flag and frame number in bits 63:32 of each
frame's last beat, in the top alone) was first read against the requirements and the release 1.1
build, which gave rows T1 to T5. Rows T6 to T14 come from one independent reading of the changed
specification, made with only the requirements and that specification at hand. Their fixes are in
the specification and the interface, and none of them changes the design. Row T15 is a fault of
release 1.1 that the new trailer check of the testbench showed, fixed in the same patch. Each row
gives the case that fails, and the last column names the bench run, check or run record that
covers it in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A mask taken only at the issue marks a disabled lane's 0x00 as data. With the lane
       disabled in cycle c, the reads decided in c-2 to c still go out, but the lane's read
       register is cleared at the end of c+3 and its clock gated, so those frames carry 0x00
       with mask bit 1.
     - high
     - A mask bit is 1 only if the lane was enabled at the issue and still enabled when its read
       data is loaded, that is, in the top's enables of the decision cycle and of three cycles
       later.
     - bench run ``lanes``: a lane-enable change in a burst, where every byte whose mask bit is 1
       must equal that lane's character; model check "trailer, lane enable changes in a burst"
   * - T2
     - Running the release 1.1 electrical ECO again on the changed top either stops at its guard
       or stacks a second buffer pair on the 104 driven FIFO SRAM inputs.
     - high
     - The electrical ECO is not run again. Repair covers only the nets that the change touched.
     - log of the top's ECO stage; signoff ``frozen`` (placement) and ``electrical``
   * - T3
     - Putting the trailer's constants in ``cdr_pkg.sv`` changes the partition's RTL, and the
       top's ``levels`` check fails against the hardened partition.
     - high
     - The trailer's parameters and ``BEATS_PER_FRAME`` are in the top-only package
       ``cdr_top_pkg``, and every RTL file of the partition stays byte-identical.
     - signoff ``levels`` on the top; hashes of the partition's RTL files
   * - T4
     - The 140 to 240 new flops of the frame builder, stitched into one chain, make it 468 to
       570 flops long, longer than every lane chain (417 to 437).
     - medium
     - The new flops are shared among the three chains of their counter group, each kept under
       417 flops, and the chain report is written again.
     - ``checks/scan_shift.sh`` (shift through every chain); chain lengths in run record 012
   * - T5
     - A number given at the issue runs on without a gap within an alignment, so a burst cut by
       an overflow restart after frame 250 of 400 columns looks complete at the far end.
     - medium
     - Bit 52 flags the first frame after each ``ctl_restart``. The number moves to bits 63:53
       and wraps at 2,048.
     - bench runs ``backpressure`` (overflow restart), ``errors`` (lock-loss restart) and
       ``align`` (``REALIGN``): flag and numbering of the next alignment's first frame; the wrap
       at 2,048 in run ``workload``; model checks "trailer, restart on overflow", "trailer,
       restart on lock loss" and "trailer numbering, wrap at 2,048"
   * - T6
     - The interface said that at a ``LANE_ENABLE`` change the frames already in the FIFO are
       sent and those of the discarded burst are not. A column read before the transfer reaches
       the FIFO up to 7 cycles later and is still sent. The mask window, the read that leaves
       with ``ctl_restart`` and the rule that a configuration restart lets no read through in
       its decision cycle were only in the specification, so the interface could not be
       verified alone.
     - medium
     - The interface counts cycles from the transfer (*a*) and says that columns read up to *a*
       are sent. It gives the mask window of *a-2* to *a* for a lane disabled or enabled by the
       transfer, and has rows for ``REALIGN`` and for a restart that meets a read.
     - bench runs ``lanes`` (enable changes at every distance from the last read), ``align``
       (``REALIGN`` with frames in flight), ``errors`` and ``backpressure`` (lock-loss and
       overflow restarts)
   * - T7
     - A lane enabled in cycle *a* while reads are in flight loads a stale word for the read
       decided in *a-2* to *a* as its clock restarts. The word's parity may be wrong, so the
       lane's parity counter can rise by one, while the specification said that parity errors
       are counted per lane and that a disabled lane sends 0x00.
     - medium
     - None in the design. The behaviour is release 1.1's, the byte's mask bit is 0, and gating
       the count would change 160 more registers in the top's ECO. The specification (frame
       builder, counters) and the interface state it as a limit.
     - none, a documented limit. Run ``lanes`` makes such changes but expects no parity error,
       so it does not exercise a stale word with wrong parity
   * - T8
     - Two sentences contradicted the flag's rule. A burst aligned from WAIT after a complete
       drain was said to start with flag 0, but when the next burst misses its skew timer after
       the drain the top sends ``ctl_restart``, and the burst aligned after it carries the flag.
       The row for the next burst gave flag 0, which holds only if a read has left since the
       last ``ctl_restart``, because an alignment without a read keeps a pending flag.
     - medium
     - The flag is given only through its rule (set by ``ctl_restart``, cleared by ``ctl_read``,
       set wins). The sentence on bursts aligned from WAIT is replaced, and the row reads
       "flag 0 unless no read has left since the last ``ctl_restart``".
     - bench runs ``burst_end`` and ``backpressure`` (alignment at the end of a drain) and
       ``skew`` (skew timeout), with the trailer checked on every frame
   * - T9
     - Two timing claims did not follow from the stated rules: that the old burst's last read is
       decided at least ``BEATS_PER_FRAME`` cycles before the ``ctl_align`` decided in cycle *g*
       at the end of DRAIN, and that a burst aligned from WAIT after a complete drain has no
       column in flight at its ``ctl_align``. The rules alone allow a last read in *d* with
       *g* = *d+1*, and an alignment from WAIT while a column is in flight.
     - low
     - Checked against ``cdr_deskew``. The first holds, because a drain ends only when
       ``read_holdoff`` is 0, in *d* + ``BEATS_PER_FRAME`` at the earliest, and the row now gives
       that reason. The second does not: at three beats per frame the drain can end in *d+3*,
       and with the last marker seen in that cycle ``ctl_align`` is decided from WAIT in *d+4*
       while column *d* reaches the frame builder in *d+7*. That claim is removed. No trailer
       depends on either, because the number and flag are taken when ``ctl_read`` leaves.
     - specification text
   * - T10
     - ``BEATS_PER_FRAME`` has two values under one name. ``cdr_pkg`` keeps ceil(TOTAL_LANES / 8)
       and ``cdr_top_pkg`` has the new formula. They agree at ``LANES`` = 5, but a top module
       that took ``cdr_pkg``'s value would build frames of two beats at ``LANES`` = 4.
     - low
     - The name stays. Every top module that uses it takes it from ``cdr_top_pkg``
       (``cdr_deskew`` and ``cdr_uplink_fifo`` by name, the frame builder and trailer through
       ``cdr_top_pkg::*`` with only ``TOTAL_LANES`` from ``cdr_pkg``), and no module reads
       ``cdr_pkg``'s value, which is kept so that the partition's files stay byte-identical.
       The specification says so.
     - specification text. The bench compares ``cdr_top_pkg::BEATS_PER_FRAME`` with its own
       frame format at the start of every run
   * - T11
     - The far end was promised more than it gets. A burst of exactly 2,048 x k frames is
       followed by the next burst's frame 0 right after number 2,047, so that boundary is not
       visible. A burst in which no enabled lane records a marker starts no skew timer, is never
       aligned and disappears without a flag.
     - low
     - None in the design. The interface lists both limits with the far end's rules.
     - none, a documented limit
   * - T12
     - A core reset can cut a frame. With beats 0 and 1 taken, ``rst_core_n`` is asserted, the
       FIFO is cleared and the next beats are the flagged first frame after the reset, so the
       far end sees five beats before ``up_last``.
     - low
     - None in the design. The interface's Uplink section states it: the far end frames on
       ``up_last`` and drops a frame of the wrong length, which loses the flag of the reset.
     - none, a documented limit. Run ``resets`` asserts ``rst_core_n`` in mid-traffic, and its
       monitor starts a new frame at the reset
   * - T13
     - The flag's priority was only implied. A read that leaves with ``ctl_restart`` must take
       the old flag and leave the flag set for the next alignment.
     - low
     - The specification says that the set wins over the clear. ``cdr_frame_trailer`` tests
       ``ctl_restart`` before ``ctl_read`` when it loads ``restart_pending``.
     - specification text. Runs ``errors`` and ``backpressure`` make lock-loss and overflow
       restarts but do not force a read into the restart's decision cycle
   * - T14
     - Two sentences were ambiguous. "Forms each column's trailer when the read leaves" is wrong
       for the mask, which is taken from the enables of *d* and ANDed in *d+4* with those of
       *d+3*. "The lanes load its data ... from the partition's enable register" reads as if the
       data came from that register.
     - low
     - Rewritten: the number and flag are taken when ``ctl_read`` leaves in *d+1*, the mask as
       above, and the lanes load the data at the end of *d+5*, gated by the partition's enable
       register.
     - specification text. The mask timing is exercised by run ``lanes``
   * - T15
     - Found by the trailer check of run ``backpressure``, not by the reading: under
       back-pressure the following burst is written to its end while the deskew logic still
       drains the burst before it. That burst's end of burst arrives in DRAIN, where the lane's
       end flag is already set, and is lost when the counts advance. The deskew logic then reads
       the burst after it on in the same alignment, with no ``ctl_align`` and no skew check, and
       the frame numbers run on (frame 100 where 0 was due). Release 1.1 had the same fault; its
       bytes matched only because every lane wrote the same number of characters.
     - high
     - ``cdr_deskew`` keeps a lane's end of burst that arrives after its pending marker in a flag
       of its own, which becomes the lane's end flag when ``next`` becomes ``current``. The fix
       is part of the release 1.2 patch. It held two bursts apart but not a third, and is
       replaced by the start map of ``cdr_deskew`` (``spec.rst``, Deskew), which keeps every
       stacked burst apart.
     - bench run ``backpressure`` (burst gap under back-pressure): ``ALIGN`` status and the
       frame number of the next burst's first frame

Faults seen at the ports of release 1.2
---------------------------------------

These five cases were run at the ports of release 1.2's RTL with inputs that the documents allow.
Each fix went into the RTL before the layout of both levels was run again, and each row's test
fails on the RTL before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A lane that locks on the far side of the eye, where the acquisition loop oscillates across
       a sample boundary and its votes cancel, walks half a bit to the eye once the tracking gains
       apply. The two windows after lock then hold ``|B|`` up to 64, lock ends inside the
       preamble, the lane counts a lock loss and the deskew logic restarts.
     - high
     - Row P6's repair: the loop filter drops the late votes that held the loop on the far side,
       so it no longer locks there. The settle count first used here, which kept imbalance from
       making a window bad for 64 cycles after lock, is removed with it.
     - bench run ``lock_seeds`` (lanes enabled before bursts at -112 to +200 ppm with jitter and
       a late second edge, ``LOCK`` polled); model check j; ``make bench-long``
   * - P2
     - ``ctl_restart`` that reaches a lane in FLUSH sends it back to COMMA on the idle line, and
       the drop of lock that follows is counted as a lock loss, with a second restart.
     - medium
     - The elastic buffer ignores ``ctl_restart`` in HUNT and FLUSH, in its state update and its
       discard.
     - bench runs ``align`` (``REALIGN`` against the end of a burst) and ``skew`` (a skew
       timeout at the end of a short burst)
   * - P3
     - A core register read in the first clk_apb cycles after ``rst_apb_n`` is released ends
       with ``apb_pslverr``, because the synchronizer of the core's status is still clear, and
       ``CONFIG_STATUS`` reads 1.
     - medium
     - Core reads, ``CONFIG_STATUS`` reads and configuration writes wait with ``apb_pready`` low
       until that synchronizer has run.
     - bench run ``resets`` (reads 0 to 2 clk_apb cycles after an APB reset, strobes written
       there)
   * - P4
     - Under back-pressure a third burst behind a stalled drain is added to the second burst's
       count, and its marker overwrites the second's. Bursts are lost without a flag, and stale
       frames follow.
     - high
     - The deskew logic records the start column of every burst stacked behind the one being
       read in a map of ``BUFFER_DEPTH`` bits, stops reads there and starts the next burst there
       without ``ctl_align``. The DRAIN state is gone.
     - bench run ``backpressure`` (bursts stacked behind a full FIFO); two model checks
   * - P5
     - A core reset asserted late in a core register read clears the read holding register while
       the APB side still takes its acknowledge, so the read ends OKAY with data 0.
     - medium
     - The read holding register has no reset. A read that ends within three clk_apb cycles of
       the assertion returns the value captured before the reset, and later ones end with
       ``apb_pslverr``.
     - bench run ``resets`` (core reset swept over a counter read)

Faults seen at the ports of the RTL after P1 to P5
--------------------------------------------------

Both cases were run at the ports with inputs that the documents allow. Each fix went into the RTL
before both levels were laid out again, and each row's bench run fails on the RTL before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P6
     - A lane loses lock 16 cycles after a burst ends. The window that ends next holds the
       burst's last data and counts as good, and the one after it, idle line and 8 preamble
       cycles, declares lock. The loop is still acquiring, on the far side of the eye, and walks
       to it under the tracking gains for about 100 cycles, picking bits near the edges. A false
       K28.5 in the jittered preamble aligns the lane on a wrong boundary, the skew timer runs
       out and the burst is discarded on every lane.
     - high
     - A quiet line starts the lock window and the streak again, so lock needs two windows
       wholly on the burst. The loop filter drops a late vote that points back to the sample it
       was taken at, which ends the limit cycle on the far side of the eye.
     - bench run ``lock_seeds`` (short gaps: 32 window phases, ``LOCK`` read 56 and 165 cycles
       after the launch of two bursts 40 bits apart, which falls in the first preamble, not the
       second); model check k (24,000 bursts behind short gaps with jitter)
   * - P7
     - Burst B's first marker reaches the deskew logic in the cycle in which burst A's last
       column read ends A. The counts and the start map are cleared in that cycle, so the
       marker's write is lost from the reference lane's count and a stale start is left at A's
       last column. B loses its last column, and a B longer than A is numbered from 0 again at
       A's length, without a flag.
     - high
     - A burst is taken as read to its end only in a cycle without a marker.
     - bench run ``backpressure`` (drain sweep: stall end swept over 48 cycles, B longer and
       shorter than A)

Fault seen at the ports of the RTL after P6 and P7
--------------------------------------------------

The case was run at the ports with inputs that the documents allow. The fix went into the RTL
before both levels were laid out again, and the row's bench run fails on the RTL before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P8
     - A burst at +200 ppm is followed after an idle gap by one at -200 ppm, or the reverse. The
       integral that the first burst leaves, about 300 from the second's settling value, is kept
       through the gap. The acquisition slips before it pulls in, two windows at a turn of the
       slip are good, and lock is declared 66 cycles into the preamble and lost again at 130
       under the tracking gains, or declared after 150 cycles.
     - medium
     - An idle line clears the integral and the acquisition count in every cycle until its next
       transition, so every preamble after an idle line is acquired from ``I`` = 0.
     - bench run ``lock_seeds`` (six bursts after a burst at the other extreme offset, ``LOCK``
       polled from the preamble to the last character); model check l (320,000 bursts with the
       offset alternating)
