CDR aggregator specification
============================

The CDR aggregator recovers twenty 8b/10b links at 280 Mb/s from 4x oversampled sampler outputs,
deskews them on a common burst marker and sends frames of one byte per lane to the uplink
serializer. It is built on IHP SG13G2 with the approved cell list at 140 MHz, as four hardened
lane partitions (``cdr_partition``, instances ``u_partition0`` to ``u_partition3``) and a top
(``cdr_top``). Ports and registers are specified in ``interface.rst``.

Rates and sizes
---------------

=============================  ==========================================
Core clock ``clk_core``        140 MHz (7.14 ns), half the lane rate
Lane rate                      280 Mb/s, 2 bits per core cycle
Samples                        4 per bit, 8 per lane per cycle
Characters                     one 10-bit character per lane every 5 cycles
APB clock ``clk_apb``          50 MHz (20 ns), asynchronous to ``clk_core``
Scan shift                     both clocks at 25 MHz (40 ns)
Lanes per partition            ``LANES`` = 5 (``cdr_pkg``), 3 to 5 accepted
Frame                          one byte per lane and a 32-bit trailer
Beats per frame                ``BEATS_PER_FRAME`` = 3 of 64 bits
Nominal uplink rate            200 frames = 600 beats per 1,000 cycles
=============================  ==========================================

``LANES`` = 5 is a deliberate choice. The requirement plans four lanes a partition (sixteen links
and 18 SRAMs) and accepts three to five, and the cell count of the plan, about 76,000, is reached
only with five: the first synthesis gave 61,486 cells at four lanes and 75,622 at five (run record
001). The block therefore serves twenty links with 22 SRAMs.

Every constant below lives in ``cdr_pkg`` under the name given in parentheses, except the frame
layout, which is in the top's own package ``cdr_top_pkg``.

Burst format
------------

A burst on every lane has four parts:

- preamble of 48 D21.5 characters (``1010101010``), a transition on every bit, for phase lock;
- comma run of 24 K28.5 characters, for byte alignment;
- one K27.7 character, the delimiter;
- data. The first character after the delimiter is the lane's alignment marker. It occurs once per burst.
  Data must not contain K28.5, K28.7 or K27.7.

Every lane carries the same number of data characters.

Between bursts the line is idle and static (all samples at the same level) for at least 40 bits,
twice the end-of-burst run. A burst ends on a character boundary. Lanes may be skewed against each other by up to 8 characters (40 cycles),
and all lanes share one frequency offset of up to 200 ppm against ``clk_core``. The offset may
change from one burst to the next.

The delimiter exists because a single bit error in the last K28.5 can turn it into a valid data
character (K28.5 ``0011111010`` becomes D28.5 ``0011101010``). Without the delimiter the lane would
take that character as its marker and be one column early for the whole burst. K27.7 differs
from K28.5 in at least five bits, so it is recognized with one wrong bit.

Lane pipeline
-------------

Each lane is one ``cdr_lane`` instance. Sample 0 of a lane is the earliest. Bit ``a`` of a
10-bit character is received first and is held in bit 9 of every 10-bit vector.

======  ======================  =========================================================
stage   unit                    work
======  ======================  =========================================================
S0      ``cdr_lane``            8 samples registered at the partition's west edge, the
                                previous cycle's 8 kept beside them (16-sample window)
S1      ``cdr_phase_detector``  early/late vote at the current phase, registered
S2      ``cdr_loop_filter``     integral and phase update, three copies each, voted
S2      ``cdr_lock_detector``   lock, loss and acquisition timeout, three copies, voted
S3      ``cdr_phase_pick``      1 to 3 bits picked from the window delayed to S3
S4      ``cdr_comma_align``     bit window, comma search, symbol boundary
S5      ``cdr_decoder_8b10b``   data, K flag, code error, disparity error
S6+     ``cdr_elastic_buffer``  burst control, write delay line, lane SRAM, read port
======  ======================  =========================================================

A sample that enters S0 in cycle *t* is voted on in *t+1*, moves the phase register at the end of
*t+2* and so moves the pick in *t+3*. The limit of five cycles from sample to pick is met with
one cycle to spare. The reference model checks this latency.

Sample window and phase
~~~~~~~~~~~~~~~~~~~~~~~

The S1 window is the S0 window registered once, and the pick works on the S0 window of three
cycles earlier. The window ``w[15:0]`` holds the previous cycle's samples in ``w[7:0]`` and the current cycle's in
``w[15:8]``, sample 0 lowest. The phase ``P`` (``PHASE_WIDTH`` = 14 bits, unsigned, modulo 2^14)
has 2 integer bits ``p = P[13:12]``, the sample within a bit cell that is taken as data, and
12 fraction bits. After reset ``P`` = 0.

Phase detector
~~~~~~~~~~~~~~

The detector follows the transition-gated early/late scheme of *Design and Implementation of an
FPGA-based LVDS Data Transmission Scheme without a Forwarded Clock*, section 1.2: an edge sample is
judged only where the two neighbouring data samples differ. At the current integer phase ``p``
(voted) it looks at two bit boundaries ``k`` = 0, 1 of the S1 window:

- data sample ``a = w[p + 4 + 4k]``, edge sample ``e = w[p + 6 + 4k]``, data sample ``b = w[p + 8 + 4k]``;
- if ``a == b == e`` there is no transition and no vote;
- if ``a != b`` and ``e == a`` the transition lies after the edge sample, the pick is early and the vote is +1;
- if ``a != b`` and ``e == b`` the vote is -1;
- if ``a == b`` and ``e != a`` the boundary is a straddle, which is not a transition.

The registered outputs are ``pd``, ``transitions`` (0 to 2), ``straddle`` (a straddle at either
boundary) and ``pd_phase``, the ``p`` that ``pd`` was taken at. ``pd`` is the sum of the votes (-2 to +2), except in a cycle with a straddle, where it
is +2 when ``P[11]`` (voted) is 1 and -2 when it is 0.

In a straddle a whole bit of the line lies between the two data samples, which happens when they
sit on the bit edges. With bit edges on sample points and jitter, that phase gets as many early as
late votes, and the loop would drift there at random. The straddle vote moves it to the nearer
neighbouring sample, from where the early/late votes pull it in. It replaces the early and late
votes of its cycle, because a phase just off the edges gets a few more votes of one kind, which
could otherwise balance the straddle votes and hold the loop there. One or two samples away from
the edges, a straddle needs an edge displaced by more than 0.25 UI.

Loop filter
~~~~~~~~~~~

The filter is second order with gains that are shifts. ``I`` is the signed integral
(``INTEGRAL_WIDTH`` = 14 bits). Each cycle, from the voted values of ``P`` and ``I``:

- ``I' = sat(I + v * 2^KI)``, saturated to -8192 .. 8191;
- ``P' = P + v * 2^KP + (I >>> 4)`` modulo 2^14, where ``>>>`` is an arithmetic shift of the old ``I``.

The vote ``v`` is ``pd``, or 0 when ``pd`` points back to the sample it was taken at: ``pd > 0`` with
``pd_phase == p + 1`` or ``pd < 0`` with ``pd_phase == p - 1`` (modulo 4), where ``p`` is the
current integer phase. A vote reaches ``P`` one cycle after its samples were picked. On the far
side of the eye, half a bit from it, every vote points away from the sample boundary, so the
boundary is an unstable point. Applied a cycle late, those votes would carry the phase back
across it in every cycle, a limit cycle whose votes cancel. The loop could sit there until the
integral or jitter moved it, while the lock windows took it as balanced. Dropping the late votes
that point back lets the next vote move the phase away. Near the eye a late vote points on, away
from the sample it was taken at, and is kept.

While the lane is not locked the gains are ``KP_ACQUIRE`` = 8 and ``KI_ACQUIRE`` = 4. Once locked
they are ``KP_TRACK`` = 6 and ``KI_TRACK`` = 2. A proportional step of 2^8 is 1/16 of a sample,
so a phase error of two samples is pulled in within 16 cycles of D21.5. A frequency offset of
200 ppm moves the eye by 0.0016 samples (6.6 fraction LSB) per cycle, which ``I`` settles at about
-105 (+200 ppm, a fast transmitter) or +105 (-200 ppm).

All three copies of ``P`` and of ``I`` load the same voted next value, so a flipped copy is
rewritten in the next cycle. An acquisition restart (below) loads 0 into every copy of ``I``.
Fault injection (``cfg_fault_integral``, a one-cycle strobe per lane) inverts every bit of copy 0
of ``I`` as it is loaded in that cycle. The vote masks it, and the disagreement is flagged for
exactly one cycle.

Phase pick
~~~~~~~~~~

The pick works on the window delayed to S3 (``w3``) with the current voted ``p`` and the
``p`` of the previous cycle (``q``):

============================  ===========  ==================================
case                          bits         samples, in time order
============================  ===========  ==================================
``q == 3`` and ``p == 0``     1            ``w3[12]``
``q == 0`` and ``p == 3``     3            ``w3[7]``, ``w3[11]``, ``w3[15]``
otherwise                     2            ``w3[8 + p]``, ``w3[12 + p]``
============================  ===========  ==================================

The phase moves by less than a quarter of a sample per cycle, so ``p`` never steps by two.

Lock detector
~~~~~~~~~~~~~

The detector counts over windows of ``LOCK_WINDOW`` = 32 cycles the transitions ``T`` and the
balance ``B`` (sum of ``pd``). It also counts ``quiet``, the cycles since the last transition,
and the cycles spent acquiring, which stay at 0 while locked. All of its state is held in three
copies and voted.

- A window is good when ``T >= 16``, ``|B| <= 24`` and ``straddle`` was 1 in at most
  ``LOCK_MAX_STRADDLES`` = 1 of its cycles. It is bad when ``T < 12`` or ``|B| > 48``.
- Unlocked, two good windows in a row declare lock. A lock loss starts the streak again.
- While ``quiet`` is at 16 the window and the streak start again in every cycle, and no window
  ends. The first window after an idle line therefore starts at the burst's first transition,
  and lock needs two windows wholly on the burst, 64 cycles of it at least. Without this rule a
  window holding the end of the previous burst and one holding idle line and a few preamble
  cycles could declare lock early in the preamble, before the loop had acquired.
- In the same cycles ``I`` is cleared and the acquisition count starts again, so every preamble
  after an idle line is acquired from ``I`` = 0. The offset may change from one burst to the
  next, and a burst at one extreme leaves ``I`` about 210 from the settling value of the other,
  and further when its last window holds a sample step. An acquisition from there slips before
  it pulls in, and two windows at a turn of the slip can be good. Lock would then come on a loop
  that has not acquired and be lost again under the tracking gains, or come later than 150
  cycles.
- Locked, lock is lost when ``quiet`` reaches 16 cycles (32 bits, over six times the 8b/10b
  run-length bound of 5 bits) or after two bad windows in a row.
- Unlocked for ``ACQUIRE_TIMEOUT`` = 1,024 cycles since lock was lost or the line was last idle,
  the detector restarts acquisition: ``I`` is cleared and the count starts again. The window
  count runs on, and so does the good-window streak. The timeout never falls in a preamble that
  follows an idle line. A wrong integral from a noisy line is so discarded, as
  the scan timeout of *Cross-generation FPGA high-speed interconnect over a one-way black-box
  LVDS link*, section 4.1, and the return to acquisition of section 5.2 recommend.

The imbalance bounds follow from the 4x quantization. At 200 ppm the sampled edge steps by a whole
sample every 625 cycles, and the loop then needs 4,096 / 2^KP one-sided votes to follow: 16 while
acquiring and 64 while tracking. The bound of 24 leaves room for the 16 votes of such a step in an
acquisition window. While tracking, D21.5 gives two votes a cycle, so a whole step can fall into
one window of the preamble with ``|B|`` = 64. In data the model measured up to 46. Over 1,920
bursts in series the model never saw two windows in a row with ``|B|`` of 32 or more after lock, so
the loss bound of 48 is met only by a loop that cannot follow the line. With bounds of 8 and 24
the model locked later than 150 cycles in 96 of the 2,048 starts at -200 ppm and at +200 ppm
without jitter, and lost lock inside 7 of 18 long bursts.

8b/10b guarantees a transition at least every 5 bits, so a locked lane on live data always sees
``T >= 12`` (*Design and Implementation of an FPGA-based LVDS Data Transmission Scheme without a
Forwarded Clock*, section 1.2). On D21.5 ``T`` is 64 per window. Lock is declared within
150 cycles (30 characters) of the start of the preamble from any initial phase and at any offset
up to 200 ppm, and no sooner than 64 cycles into it when the line was idle before it. The lock
figures hold for random jitter of up to 0.05 UI RMS. ``python3 model/check_model.py`` shows this
in four sets:

- every initial phase in steps of 1/16 sample and 32 start cycles, at -200, 0 and +200 ppm: the
  worst lock time was 98 cycles without jitter and 130 cycles with jitter of 0.05 UI RMS;
- 1,120 bursts with the preamble's second edge half a sample late after the lane was enabled, and
  1,920 bursts in series: lock within 100 cycles, and held from its declaration to each burst's
  end;
- 24,000 bursts in series behind idle gaps of 40 to 120 bits, each with a new line phase, at
  -200 to +200 ppm with jitter: lock 66 to 131 cycles after the preamble started, with the data
  sample at least 0.95 samples from the bit edge, and every burst delivered whole;
- bursts in series with the offset alternating between -200 and +200 ppm, gaps of 40 to 1,200
  bits and a new line phase each burst: lock 66 to 99 cycles in 256,000 bursts without jitter
  and 66 to 130 cycles in 64,000 bursts with jitter, held from its declaration to each burst's
  end, and every burst delivered whole.

Lock times come in steps of the 32-cycle window, since the windows start with the burst.
A lane enabled inside a burst locks on the data alone. The testbench (``lock_seeds``) expects it
locked 400 cycles after the enable.

The straddle condition keeps the detector from declaring lock with the data samples on the bit
edges. On D21.5 that phase counts about half of the boundaries as transitions (``T`` near 32) and
its votes cancel, so ``T`` and ``B`` alone would take its windows as good. About 14 of its 32
cycles have a straddle. Bits picked there are a random mix of neighbouring bits, in which the
comma search can find a false K28.5 in the preamble. One straddle is allowed, so that a rare
jitter peak at a good phase costs no window. With bit edges on sample points and 0.05 UI of
jitter, the model locked at least one sample away from the edges in all of 1,536 starts (line
phases of whole samples, initial phases over the whole bit, 0 and +-200 ppm), the latest after
118 cycles.

Comma alignment
~~~~~~~~~~~~~~~

The picked bits enter a history that holds a character and the newest bits. While the lane is
locked and not aligned, every 10-bit window that ends on a new bit is compared with both forms of
K28.5. A match sets the symbol
boundary at the end of that window, emits the comma as the first symbol and marks the lane
aligned. This is bit slip in a single step, in the sense of *Cross-generation FPGA high-speed
interconnect over a one-way black-box LVDS link*, section 4.1, and of the fixed frame search in
*Design and Implementation of an FPGA-based LVDS Data Transmission Scheme without a Forwarded
Clock*, section 1.4.

Once aligned, the boundary holds. Commas are no longer searched, so a bit error in data that
forms a comma at a wrong offset cannot move it. The lane leaves alignment only on lock loss or
at end of burst. At most one symbol is emitted per cycle.

Decoder
~~~~~~~

``cdr_decoder_8b10b`` decodes with the standard 5b/6b and 3b/4b tables and a running disparity
that is set negative by the aligning comma. It flags a code error for a 6-bit or 4-bit sub-block
that is not in the tables, and a disparity error for a sub-block whose disparity contradicts the
running disparity. 000111 and 0011 contradict a negative running disparity and leave it positive,
111000 and 1100 contradict a positive one and leave it negative, and an invalid sub-block counts by
its number of ones. The two flags are independent. A character with a code error decodes to byte
0x00 and K flag 0. K.x.7 is recognized for x = 23, 27, 29 and 30 with the alternate 4-bit code.

Burst control
~~~~~~~~~~~~~

Each lane runs its own burst state machine:

=========  ===============================================================================
state      behaviour
=========  ===============================================================================
HUNT       not aligned. Nothing is written
COMMA      aligned, waiting for the delimiter. A character within one bit of either form of
           K27.7, received with at most one other character since the last exact K28.5,
           is the delimiter. The next state is MARKER. After ``ctl_restart`` an exact K28.5
           is needed before a delimiter
MARKER     the next character is the alignment marker. It is written, its buffer address is
           recorded and ``lane_marker`` is pulsed with its ``lane_write``. Next is DATA
DATA       every character is written through the delay line
FLUSH      end of burst: the characters left in the delay line are written or dropped, then
           ``lane_end_of_burst`` is pulsed and the state is HUNT
=========  ===============================================================================

Lock loss returns the lane to HUNT from COMMA, MARKER and DATA. FLUSH always runs to its end,
so that a lock loss that follows the idle line can never cut a burst's last writes. Twenty quiet
bits in COMMA or MARKER also return the lane to HUNT, without any report. ``ctl_restart``
returns an aligned lane to COMMA and discards the delay line. It is ignored during FLUSH, which
writes its characters and returns to HUNT as usual, so a restart that meets the end of a burst
cannot leave the lane in COMMA on the idle line and take the loss of lock there for a lock loss.
The lane then records the marker of the next burst.

The write delay line holds ``WRITE_DELAY_CHARS`` = 3 characters. A character is written when it
leaves the delay line, and its code and disparity errors are reported then. End of burst is
detected in DATA when the picked bit stream holds a run of ``EOB_QUIET_BITS`` = 20 equal bits,
counting the first bit of the run. The marker passes through the delay line like any other
character. The lane then writes, in consecutive cycles, the characters left in the delay line whose
10 received bits are not all equal, drops the others, pulses ``lane_end_of_burst`` after the last
of these writes and returns to HUNT. Idle therefore produces no write, no code error and no lock
loss. Any other invalid character in DATA is written as 0x00 and reported as a code error, so
one damaged byte costs one column entry and one count.

A run of 20 equal bits cannot occur in 8b/10b data, which has at most 5, and a single bit error
lengthens a run to at most 11, so a bit error never ends a burst.

Lock loss is reported on ``lane_lock_loss`` only while the lane is aligned (COMMA, MARKER or
DATA), one cycle after it is detected. Because end of burst comes after 20 quiet bits and lock loss after 32, the idle line after
a burst is never counted as a lock loss. The lock detector then drops lock and the lane is ready
for the next preamble.

Elastic buffer
~~~~~~~~~~~~~~

Each lane has one 256x16 two-port SRAM (``sram_2p_256x16``). Port A writes at the write pointer,
which advances on every write and wraps at 256. The word is:

=======  =======================================================
bits     content
=======  =======================================================
7:0      data byte
8        K flag
9        parity, so that bits 9:0 have even parity
15:10    0
=======  =======================================================

While ``cfg_fault_parity`` of the lane is set, bit 9 is written inverted.

Port B reads for the top. ``ctl_align`` loads the read pointer from the recorded marker address.
``ctl_read`` reads at the read pointer and advances it. The top never asserts both in one cycle.
The SRAM output is captured by a plain register beside its pins, checked for parity, and sent
out. ``lane_read_valid``, ``lane_read_data`` and ``lane_parity_error`` appear at the partition's
ports exactly 4 cycles after ``ctl_read`` was at its port. A disabled lane returns 0x00 without
parity error.

Disabled lanes
~~~~~~~~~~~~~~

A lane whose ``cfg_lane_enable`` bit is 0 has its clock gated off after one cycle in which its
state is cleared to the reset values. Its outputs are then 0. When it is enabled again it starts
from HUNT with ``P`` and ``I`` at 0.

Partition timing
~~~~~~~~~~~~~~~~

Every partition output comes from a flop and every partition input goes into a flop, so no path
crosses the boundary within one cycle on both sides. ``lane_write`` (with ``lane_marker``,
``lane_code_error`` and ``lane_disparity_error`` of that character) appears one cycle after the
SRAM took the write, and ``lane_end_of_burst`` one cycle after the burst's last ``lane_write``.
``lane_read_data`` is 0x00 whenever ``lane_read_valid`` is low. Event outputs (``lane_write``,
``lane_marker``, ``lane_end_of_burst``, ``lane_lock_loss``, ``lane_code_error``,
``lane_disparity_error``, ``lane_parity_error``, ``lane_upset``) are one-cycle pulses.
``lane_upset`` is high in every cycle in which any voter of the lane sees copies that disagree.

Top
---

Boundary registers
~~~~~~~~~~~~~~~~~~

The top registers every partition output once, beside that partition's east edge, and registers
every control it sends once more before the partition's port. Every partition has the same number
of stages, so all lanes' read data reach the frame builder in the same cycle: 6 cycles after the
deskew logic issues a column read (1 top stage, 4 in the partition, 1 top stage).

Deskew
~~~~~~

``cdr_deskew`` numbers the characters that the lanes write inside bursts by column. A lane writes
its buffer contiguously, one burst after another, so its next write lands in the column of the next
read plus the lane's count ``unread`` of characters written and not yet read. With the same burst
length on every lane, which the burst format gives, a burst starts in the same column on every lane,
and once the columns of one burst have been read, each lane's read pointer stands on its marker of
the next. The top keeps, for each enabled lane, ``unread``, the column of its last marker and flags
for a burst being written and a marker in the open window, and for all lanes one column counter of
the reads and a map of ``BUFFER_DEPTH`` = 256 bits in which the first enabled lane, the reference,
marks the start column of every burst written behind the one being read. The map holds every
burst that fits in the buffers, however many are stacked. Columns are numbered modulo 256, which
the overflow level keeps unambiguous. The deskew logic has two states:

=======  ========================================================================================
state    behaviour
=======  ========================================================================================
WAIT     writes after a lane's marker count into ``unread``. The first marker opens a window and
         starts a timer. When every enabled lane has a marker, ``ctl_align`` is sent and the
         state is RUN. If the timer reaches ``DESKEW_TIMEOUT`` = 48 cycles (8 characters of skew
         plus the status latency) first, the burst is discarded by ``ctl_restart`` and the
         counts are cleared
RUN      columns are read (below), and every write inside a burst counts into ``unread``. The
         first marker of a later burst opens a window and starts the timer again, and the
         reference's marker records its column in the map. Reads stop at a column where a lane
         of the open window has its marker, and at a recorded start. Once every enabled lane has
         marked the burst, the window closes, and its markers must all lie in the reference's
         column. When the reads reach a recorded start, no window is open and the read spacing
         has run out, that burst starts: the frame number returns to 0 and the start is taken off
         the map, without ``ctl_align``, because every read pointer already stands on its marker.
         When no read can follow, no start is recorded, no lane is inside a burst, no window
         is open and no marker arrives in that cycle, the burst has been read to its end: the
         counts and the map are cleared (a lane's characters beyond the shortest lane's are
         dropped) and the state is WAIT
=======  ========================================================================================

A burst is therefore read to its end before the next one starts, and every burst is aligned on its
own markers and numbered from 0, however many bursts are written behind it under back-pressure. No
frame is repeated or lost across a burst gap. A window that closes with markers in different
columns, which only bursts of different lengths on different lanes cause, starts a new alignment.
So does a timer that expires in RUN, once no read can follow in the burst being read.

A new alignment (``ctl_restart``, all counts, flags and the map cleared, state WAIT) is started by:

- an overflow: a lane's ``unread`` reaches ``OVERFLOW_LEVEL`` = 248;
- a lock loss of any enabled lane, reported inside a burst;
- the ``REALIGN`` bit of the APB ``CONTROL`` register;
- any change of the lane enables;
- a skew timeout or markers in different columns (above).

After ``ctl_restart`` the top ignores lane events for 4 cycles, the round trip to the lanes, so
no marker or write that the lane has already discarded is counted. Columns issued before the
restart is decided are still written to the FIFO and sent. So is a read decided in the same cycle
as a lock loss or overflow restart, which leaves with ``ctl_restart`` and reads a column that is
still in the buffers. A restart requested by the configuration lets no read through in its
decision cycle. Only the unread rest of the burst is discarded, and the restart flag of the frame
trailer marks the first frame after it. An overflow is counted for each lane whose count reached
the level in the cycle in which the restart was decided.

The overflow level leaves 8 entries for reads and writes in flight. A read is counted when it is
issued and reaches the SRAM 3 cycles later, and a write is seen by the top 2 cycles after the
SRAM took it. At one write per cycle at most (the end-of-burst flush), 8 entries cover both, so
a write can never reach an address whose read has been issued but not performed.

Column reads
~~~~~~~~~~~~

A column read is issued in RUN when all of these hold:

- every enabled lane's ``unread`` is at least 1;
- the column is no recorded start, and no lane of the open window has its marker there;
- at least ``BEATS_PER_FRAME`` cycles have passed since the previous column read, and a cycle
  since a burst start in RUN;
- the FIFO credit is at least ``BEATS_PER_FRAME``;
- ``ctl_align`` is not sent in the same cycle;
- the configuration requests no restart in the same cycle (``restart_request``, below).

Issuing a read decrements every enabled lane's ``unread``, advances the column and takes
``BEATS_PER_FRAME`` from the credit. The count of a lane only under-counts its buffer, because
writes are seen late and reads are counted early, so a read never reaches the address being
written. At least one
enabled lane is required for any read.

A read decided in cycle *d* (the combinational ``read`` of ``cdr_deskew``) leaves as ``ctl_read``
in *d+1*. The lanes load its data at the end of *d+5*, gated by the partition's enable register,
which then holds the top's applied enables of *d+3*. The column reaches the frame builder
(``column_valid``) in *d+7*. The core applies a configuration transfer in one cycle *a*
(``config_apply``). The top's enable register ``lane_enable`` holds the new enables from *a+1*,
and ``restart_request`` is high in *a+1* for a ``REALIGN`` or a changed enable.

Frame builder and uplink FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cdr_frame_builder`` takes one column (one byte and a parity error flag per lane) with its
trailer and writes ``BEATS_PER_FRAME`` beats into the FIFO in consecutive cycles. Beat ``b``
carries lanes ``8b`` to ``8b + 7``, lane ``8b`` in bits 7:0, and bits 63:32 of the last beat carry
the trailer. Bits between the last lane and the trailer are 0 (bits 31:0 of the third beat at
``LANES`` = 4). The last beat carries ``up_last``. A disabled lane's byte is 0x00, and parity
errors are counted per lane, with one exception.

When a lane is enabled in cycle *a* while reads are in flight, the reads decided in *a-2* to *a*
(one at most at three beats a frame, two at two beats) are loaded in the first three cycles of the
lane's restarted clock. The lane's read port still holds a word from before the lane was
disabled, so the byte is that stale word and its parity may be wrong. The lane's parity counter
can then count one extra error for each such read. The frame's mask bit for the lane is 0. The
count is not gated, so that the counters keep release 1.1's behaviour.

The frame length is

    BEATS_PER_FRAME = ceil((8 x TOTAL_LANES + 32) / 64)

which gives three beats at ``LANES`` = 5 and 4, and two at ``LANES`` = 3. At the built size the
trailer fills bits that release 1.1 sent as 0, so the frame keeps its three beats and the nominal
uplink rate stays at 600 beats per 1,000 cycles. At ``LANES`` = 4 a frame grows from two beats to
three. The constant and the trailer's bit positions are in ``cdr_top_pkg``
(``rtl/cdr_top_pkg.sv``). ``cdr_pkg`` also defines ``BEATS_PER_FRAME``, and the name is kept in
both because every top module that uses it takes it from ``cdr_top_pkg`` (``cdr_deskew`` and
``cdr_uplink_fifo`` by name, the frame builder and trailer through ``cdr_top_pkg::*`` with only
``TOTAL_LANES`` from ``cdr_pkg``) and no module reads the value in ``cdr_pkg``. That value,
ceil(TOTAL_LANES / 8), is release 1.1's and is kept only so that the partition's files stay
byte-identical.

======================  ==========================================================================
bits of the last beat   content
======================  ==========================================================================
31+TOTAL_LANES:32       lane mask (51:32 at ``LANES`` = 5). Bit 32 + ``i`` is 1 when the frame's
                        byte of lane ``i`` is that lane's character
51:32+TOTAL_LANES       0 (below ``LANES`` = 5 only)
52                      restart flag, set on the first frame read after each ``ctl_restart``
63:53                   frame number within its alignment, modulo 2,048
======================  ==========================================================================

``cdr_frame_trailer`` keeps each column's trailer beside the column, because columns issued
before a ``ctl_restart`` or a burst start are still written and reach the frame builder 6 cycles
after ``ctl_read``. A burst start is ``ctl_frame_start`` of ``cdr_deskew``, which leaves with every
``ctl_align`` and with every start of a burst in RUN. The number and the flag are taken when ``ctl_read`` leaves, in *d+1*. The mask
is taken in the same cycle from the enables of *d* and ANDed in *d+4* with the enables of *d+3*.
Its registers reset to 0.

- The number is a counter that ``ctl_frame_start`` clears and ``ctl_read`` advances. A read takes
  the count before it advances, so the first read of each burst is numbered 0.
- The flag is set by ``ctl_restart`` and cleared by ``ctl_read``, and the set wins over the clear
  when both are high in one cycle. A read takes the flag before it changes. A read that leaves
  with ``ctl_restart`` therefore takes the old flag and belongs to the old alignment, while the
  flag stays set for the next one.
- Mask bit ``i`` is ``lane_enable[i]`` of cycle *d* AND ``lane_enable[i]`` of *d+3* (Column
  reads, above). A lane disabled before its read data is loaded sends 0x00, so its bit is 1 only
  if the lane was enabled at the issue and still enabled when the data was loaded.

A read takes flag 1 exactly when a ``ctl_restart`` has left since the previous read, counting one
that left with the previous read but not one that leaves with this read. The flag stays set over
several restarts and alignments with no read between them. The first read after a
``ctl_restart`` always follows a new ``ctl_align``, so a frame with the flag always has number 0.
After a core reset the first configuration changes the enables from 0, so the first frame after
a reset carries the flag. Frames in flight at a restart, an alignment or an enable change get
their trailers as follows, with cycles *d*, *a* as in Column reads:

============================  ============================================================  =================
case                          columns already issued                                        next alignment
============================  ============================================================  =================
lock loss, overflow, timeout  restart decided in cycle *r*. Every read decided up to *r*    number 0, flag 1
                              is sent and numbered on from the old alignment. A read in
                              *r* itself, possible at a lock loss or an overflow, leaves
                              with ``ctl_restart`` and keeps the old flag
``REALIGN``                   restart decided in *a+1*, where no read is decided. Reads     number 0, flag 1
                              decided up to *a* are sent with their numbers and flag
next burst                    ``ctl_frame_start`` decided in cycle *g*, in RUN when the     number 0, flag 0
                              reads reach its start. A burst starts only once the read      unless no read
                              spacing has run out, so the old burst's last read was         has left since
                              decided at least ``BEATS_PER_FRAME`` cycles before *g* and    the last
                              has taken its number. Its column may reach the frame          ``ctl_restart``
                              builder after the start
lane ``i`` disabled           reads decided in *a-2* to *a* carry 0x00 with bit ``i`` at    number 0, flag 1,
                              0, because the lane's read register is cleared at the end of  bit ``i`` 0
                              *a+3* and its clock gated. Earlier reads carry its character
                              with bit ``i`` at 1. The restart is as for ``REALIGN``
lane ``i`` enabled            reads decided up to *a* have bit ``i`` at 0. Their byte of    number 0, flag 1,
                              lane ``i`` is 0x00, except for the reads decided in *a-2* to  bit ``i`` 1
                              *a*, which carry a stale word and can each add one extra
                              error to the lane's parity counter (above). The restart
                              is as for ``REALIGN``
============================  ============================================================  =================

A burst aligned from WAIT after the last burst was read to its end also starts at number 0, and
its flag follows the rule above. Columns of the old burst can still be in flight at its
``ctl_align``, because the top can align in the cycle after it returns to WAIT.

``cdr_uplink_fifo`` stores 65-bit beats (data and last) in two 256x32 SRAMs used as one 256x64
memory, with the last flags in flops. A plain register beside the SRAM output pins captures each
read, and a prefetch queue after it drives ``up_valid``, ``up_data`` and ``up_last`` from flops.
A beat moves on every cycle with ``up_valid`` and ``up_ready`` high. The credit starts at 256 and
returns one entry on each such beat.

APB registers and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave, its register file and the configuration it sends to the core are in the
``clk_apb`` domain. Configuration reaches the core through a four-phase request and acknowledge
handshake with the data held. Counters and status are read through the same kind of handshake:
the APB side sends the address, the core captures the value into a holding register and
acknowledges. The holding register has no reset: a core reset that clears the acknowledge while
the APB side still sees it through its synchronizer leaves the captured value in place. Each lane has six 16-bit saturating counters: code errors, disparity errors, parity
errors, lock losses inside a burst, overflows and voter disagreements. The parity counter of a
lane that is enabled while reads are in flight can count one extra error (Frame builder and
uplink FIFO, above). ``interface.rst`` gives the register map and the outcome
of colliding requests.

Clocks, resets and modes
------------------------

=============  ===============  ==========  ==============================================
clock          port             period      domain
=============  ===============  ==========  ==============================================
``clk_core``   ``clk_core``     7.14 ns     lanes, deskew, frames, FIFO, counters
``clk_apb``    ``clk_apb``      20 ns       APB slave and register file
=============  ===============  ==========  ==============================================

``rst_core_n`` and ``rst_apb_n`` are active low, asserted asynchronously and released through a
two-flop synchronizer (``reset_sync``) in their own domain. With ``scan_mode`` at 1 the
synchronizer is bypassed. Each partition releases the top's synchronized core reset once more,
through its own two-flop stage, so that the port drives only that stage and the partition's
reset tree has a whole cycle. The partition therefore leaves reset
two cycles after the top, which every interface allows because the lanes stay disabled until the
configuration arrives. Every other crossing passes a ``sync_2ff``. Clock gates
(``clock_gate``, built on ``sg13g2_slgcp_1``) take ``scan_en`` as their test enable. Modes are
``func`` and ``shift``. In ``shift`` both clocks run at 40 ns with ``scan_en`` and ``scan_mode``
at 1.

A reset of one domain alone behaves as follows:

- ``rst_core_n`` clears the lanes, deskew, FIFO and counters. ``up_valid`` is 0 while it is
  asserted. The APB side answers reads of core registers with ``apb_pslverr`` until the core is
  out of reset and has its configuration. After every release the core asks for the whole
  configuration and keeps every lane disabled and the deskew logic in WAIT until it has arrived.
- ``rst_apb_n`` returns the register file to its defaults. After its release the APB side sends
  the defaults to the core. The counters keep counting. The synchronizer of the core's status is
  cleared with the APB side, so core register reads, ``CONFIG_STATUS`` reads and configuration
  writes wait two ``clk_apb`` cycles after the release, until it shows the core again.

Floorplan
---------

The partitions are stacked in a column on the west side of the die with 30 um channels, and the
top's own logic is a column on the east side. Samples enter each partition's west edge after one
top-level input buffer, and lane outputs leave its east edge into the top column.

Partition outline
~~~~~~~~~~~~~~~~~

The core is derived from the synthesized cell area ``A``, the SRAM area ``M`` and a target
utilization of 51.5%, the middle of the 51 to 52% band that the routed partition must hold,
counting cells and macros over the core:

    core area = (A x 1.21 + M) / 0.515

Flops are counted at the size of their scan version. The factor 1.21 is measured. In the first
whole pass, scan, port buffers, the clock tree, repair and hold buffers took the cell area from
241,544 um2 at the floorplan to 292,666 um2 routed. The growth factors used before (1.20 for the
tree and repair, 1.10 for hold buffers) overestimated it, and the partition was routed at 49.6%.

With five lanes, three SRAMs sit against the north edge (R0, pins facing south) and two against
the south edge (MX, pins facing north), at the east end. The SRAMs have pins on their facing edge
only, so neighbours stand 10 um apart. The north row is 3 x 420 + 2 x 10 = 1,280 um long and sets
the smallest core width. The core itself is sized for 1.5:1, which gives about 1,305 x 873 um at
the current synthesis, so the row fits with 25 um to spare and the aspect is set by the target and
not by the SRAMs. Lanes 0 to 2 use the north SRAMs, lanes 3 and 4 the south ones, and the lane
logic fills the band between them. The flow computes the outline again from each synthesis, and
``runs/`` records the figures.

The die limit of 1,160,000 um2 binds first. At 51.5% it is passed when the synthesized cell area
reaches 247,100 um2, and above 251,800 um2 no outline meets both the limit and the 51 to 52%
band. Below 226,900 um2 the north row no longer fits the core width. The current synthesis has
245,741 um2, which gives a die of 1,315.2 x 880.7 um (1,158,349 um2).

Top
~~~

The partitions set the die's height: four of them at 880.7 um with three 30 um channels give a
core 3,613.7 um tall. The width is the west strip of port buffers (40.3 um), the partitions
(1,315.2 um) and the top's column, so the column is the one free dimension. Release 1.0 made it
853 um wide to take the FIFO SRAMs lying east to west, which left the top's cells at 20% of the
column's free area and most of the column empty.

The column is sized from the top's cells. Release 1.0 routed the top's cells at 1.28 times their
area at the floorplan (flops counted at their scan size). The partition routes at 34% of its free
area on five signal layers, and the top's counters and boundary registers are regular logic with
six signal layers and TopMetal1 over the SRAMs, so about half of the free area after that growth
leaves room for hold buffers and repair. The floorplan computes

    column width = (A x 1.28 / 0.535 + F) / core height

where ``A`` is the top's cell area at the floorplan and ``F`` is the footprint of the two FIFO
SRAMs with their keep-outs:

=====================================  ==================  ==================  ==================  ==================  ==================
item                                   release 1.0         release 1.1         release 1.2         release 1.3         release 1.4
=====================================  ==================  ==================  ==================  ==================  ==================
``A``                                  .                   445,109 um2         502,382 um2         510,276 um2         510,276 um2
column width                           853.0 um            387.4 um            408.0 um            409.9 um            409.9 um
die                                    2,227.2 x 3,636.4   1,761.6 x 3,636.4   1,784.2 x 3,636.4   1,784.2 x 3,636.4   1,784.6 x 3,636.4
die area                               8,098,901 um2       6,405,812 um2       6,487,848 um2       6,487,848 um2       6,489,594 um2
top cells over the column's free area  20%                 50% after growth    53% after growth    53.5% after growth  53.5% after growth
=====================================  ==================  ==================  ==================  ==================  ==================

The die goal is 6,500,000 um2 (the specification's limit is 8,200,000 um2), which leaves room for
a column of 411 um. Release 1.2's trailer and burst start map add 13% to ``A``, and at 50% the
die would be 6,559,412 um2, so the column was aimed at 53%. Release 1.3's ``A`` gave 6,500,066 um2
at 53%, so the column is aimed at 53.5%. The floorplan stops with an error when
the outline would pass the goal.

The FIFO SRAMs (702.8 x 137.0 um) stand upright against the east edge, on either side of a
160 um band at mid-height. Both turn their pin edge west to the FIFO logic: ``u_sram_high`` north
of the band in R270 and ``u_sram_low`` south of it in MXR90, mirror images, so that their
address and clock pins, which sit at the middle of the pin edge, face the band at equal
distance. The turned pins are Metal2 squares 0.51 um apart along a vertical edge, under the
SRAM's Metal1 to Metal4 obstructions, so each is reached by a short Metal2 stub running west
off the SRAM, with the via to Metal3 outside it. The router's pin access finds such a stub for
every pin of both SRAMs and none through a via. A hard blockage covers 40 um on the pin side and reaches
15 um past both ends, and the rows stop 15 um short of both ends, so no cell stands within 10 um
of the pin edge or 5 um of an end, and the corners beyond the pin edge stay empty. The east
edges of the SRAMs stand at the core's edge. Once the top is routed, its ECO cuts the blockage
back to the 10 um keep-out and puts a buffer pair (an ``sg13g2_buf_2`` leading an
``sg13g2_buf_8``) for every driven SRAM input and the tie cell of every tied input in the freed
strip beside its pin, so that every net at an SRAM input is a short one. The leading buffer keeps
hold at fast, since the SRAM asks more hold behind a sharp edge. Routed from the logic around the SRAMs' ends, such nets broke the SRAM's input slew
limit, and behind tied inputs the strict antenna reading, in the top's first builds (run record
011).

Beside the SRAMs the column keeps 230 um for logic, which takes the boundary registers of
partitions 1 and 2 and the FIFO write logic. The frame builder and the FIFO sit at mid-height,
where the read data of all four partitions meet. The longest frame path runs from partition 0's
or partition 3's boundary registers, about 1,800 um north or south of the band, which one
pipeline stage a column of 408 um does not lengthen. Over the SRAMs the column's north-south
routes use TopMetal1 alone.

APB, ``clk_apb``, ``rst_apb_n``, ``scan_en``, ``scan_mode`` and the 13 top scan chains, 112 pins,
are on the north edge over the column, which has 347 um for them at 2 um apart. ``up_*``,
``clk_core`` and ``rst_core_n`` are on the east edge in the band between the SRAMs, 70 pins in
150 um.

Power
~~~~~

Partitions have Metal1 followpins, Metal5 horizontal stripes across the SRAMs' Metal4 supply pins
and TopMetal1 vertical stripes, which are their supply pins. Signals use Metal1 to Metal5. The top
repeats that grid in its column and in the west strip of port buffers, and puts TopMetal2
horizontal straps over the whole die, joined to every TopMetal1 stripe. The upright FIFO SRAMs have
their Metal4 supply pins running east to west, so a grid of their own puts TopMetal1 pairs
30 um apart over them, joined down to Metal4 and up to TopMetal2. Signals at the top use
Metal1 to TopMetal1. The static IR drop budget of 3% per rail is shared as 2.0% inside a
partition and 1.0% in the top. The column keeps the 75.6 um pitch of its TopMetal1 pairs, which
stop at the FIFO SRAMs' own grid, so beside the SRAMs it has three pairs and four beyond them,
where release 1.0 had eleven. The TopMetal2 straps over the whole die stay as they were. The top drew 0.13% and 0.15% in release 1.0, and its own cells draw about a quarter
of the block's power, so fewer pairs in the column leave the 1.0% share with a wide margin.

Clock budget
~~~~~~~~~~~~

``clk_core`` enters at the middle of the east edge. A placed trunk of ``sg13g2_buf_16`` repeaters
runs west through the band between the FIFO SRAMs to the strip of boundary registers beside the
partitions, and then north and south to a hub between each pair of partitions. Each hub feeds one
tap beside each partition's clock pin and one band tap on the trunk at the same height, all at
the same depth. On the narrower column the run from the pin to the centre buffer is about 290 um
instead of about 770 um. No part of the tree crosses an SRAM. The top's sinks hang on these taps:

- every free register on the band tap of the partition nearest to it,
- the top's clock gates on a tap beside the centre buffer, since their gated trees sit one gate
  and one subtree deeper than the free ones,
- the two FIFO SRAMs on a tap of their own beside the centre buffer, since the tree builder would
  otherwise put them on a shallow tree.

Release 1.0 hung every free register on one tap beside the centre buffer. The tree builder rooted
that tree at the middle of the registers' bounding box, 590 um from the tap and just north of the
upper FIFO SRAM, and its first branches to the south crossed both SRAMs, around which the router
detoured (1,172 um routed for 261 um straight). With 14 or 15 stages of 3 mm of wire to every
register, the south half arrived 0.24 ns after the north half, and the group spread 0.65 ns.
The placement estimate that the latency match reads did not see the detours. A band tap's tree
spans one partition's height, about 880 um, and crosses no SRAM. A register that the tree builder
leaves unclustered on a branch buffer gets a leaf buffer of its own, so that it does not arrive
one stage early.

The tree is designed against the flat design, not against the top alone. Each group is brought to
one target latency, the latest group's mean arrival, by chains of ``sg13g2_buf_2`` at its tap
(about 0.1 ns a stage). A partition counts as its tap's arrival plus the middle of the internal
latency that its Liberty gives as minimum and maximum clock tree paths. The partition's own
registers and SRAMs spread about 0.5 ns inside it, which leaves the rest of the 0.7 ns to the
top's groups and the match between them.

The table gives the budget and the figures of the built tree at the slow corner, from
``checks/clock_tree.tcl`` on the flat netlists and the parasitics of the first whole sign-off
run of the 1.1 top (run record 011). The trunk and group means are the flow's placement
estimates after the tree, without the derate.

==========================================  =========  ==================  =========
item                                        budget     measured            limit
==========================================  =========  ==================  =========
partition internal latency (Liberty)        1.7 ns     1.70 ns
trunk to the partition clock pins           1.5 ns     1.25 to 1.26 ns
target latency, mean of every group         3.2 ns     2.84 to 2.96 ns
partition flops and SRAMs                   0.5 ns     2.90 to 3.38 ns
top flops                                   0.4 ns     2.96 to 3.27 ns
FIFO SRAM clock pins                        .          3.07 to 3.08 ns
insertion delay, every flop and SRAM        3.5 ns     2.90 to 3.38 ns     5.1 ns
skew over both levels                       0.6 ns     0.48 ns             0.7 ns
==========================================  =========  ==================  =========

Every group meets its budget. The top's groups match the partitions' mean within 0.12 ns, because
the match adds a delay stage only to a group short by three quarters of a stage or more.

Timing budget
-------------

At the slow corner (1.08 V, 125 C) with 5% OCV, setup uncertainty 0.2 ns and hold uncertainty
0.05 ns:

================================================  =======================================
path                                              budget
================================================  =======================================
period less setup uncertainty                     6.94 ns
lane SRAM read into the capture register          5.14 ns + 5% + 0.3 ns setup + 0.1 ns wire = 5.8 ns
FIFO SRAM read into the capture register          5.59 ns + 5% + 0.3 ns setup + 0.2 ns wire = 6.4 ns
integral update (flop, vote, adder, saturation)   5.0 ns target
``rx_samples``, 2.9 ns outside                    4.0 ns inside
``up_ready``, 3.6 ns outside                      3.3 ns inside
``up_*`` outputs, 3.2 ns outside                  3.7 ns inside
partition flop to top boundary flop               one cycle
APB, 10 ns outside each way                       9.8 ns inside
================================================  =======================================

The partition's own port budgets follow from the top. ``rx_samples`` reaches the partition after
2.9 ns outside and one top input buffer with its wire (0.5 ns allowed), so the partition sees an
input delay of 3.4 ns. Between the partition and the top boundary registers each side gets 40%
of the period inside, which leaves 20% for the wire in the channel and the top column.

Scan
----

Full scan uses ``sg13g2_sdfrbpq_2`` and ``sg13g2_sdfrbp_2``, stitched by location after placement.
Each partition has one chain per lane. The top's core flops are shared out among the partitions'
counter groups, and each group is cut by location into three chains (``TOP_CORE_CHAINS`` = 12).
Every top chain has its pins on the north edge over the column, so the chains of the groups beside
partitions 1 to 3 are fed over 0.9 to 2.7 mm of wire each way. The APB domain has one more chain, the last, so
no chain mixes clocks and none needs a lockup latch. At ``LANES`` = 5 there are 33 chains. No
chain ends on a synchronizer's first stage.

No top chain may be longer than a lane chain. A lane chain holds 427 to 450 flops and the top's
core about 4,350, so four core chains would hold about 1,090 flops and eight about 545. Twelve
hold 362 or 363, and the core can grow by a sixth before a top chain passes the shortest lane
chain.
