CDR aggregator interface
========================

This note gives what is seen at the ports and registers of ``cdr_top`` and ``cdr_partition``.
The behaviour behind them is in ``spec.rst``. ``LANES`` = 5, so the top serves 20 lanes.

Top ports
---------

=====================  =====  ========  =========  ====================================================
port                   dir    width     clock      function
=====================  =====  ========  =========  ====================================================
``clk_core``           in     1                    core clock, 140 MHz
``rst_core_n``         in     1         async      core reset, active low
``clk_apb``            in     1                    APB clock, 50 MHz
``rst_apb_n``          in     1         async      APB reset, active low
``rx_samples``         in     160       clk_core   lane ``i`` in bits ``8i+7:8i``, sample 0 (earliest) in bit ``8i``
``up_valid``           out    1         clk_core   a beat is offered
``up_data``            out    64        clk_core   beat data, lane ``8b+j`` of beat ``b`` in bits ``8j+7:8j``, trailer in the last beat
``up_last``            out    1         clk_core   last beat of a frame
``up_ready``           in     1         clk_core   the serializer takes the beat
``apb_psel``           in     1         clk_apb    APB select
``apb_penable``        in     1         clk_apb    APB enable
``apb_pwrite``         in     1         clk_apb    APB write
``apb_paddr``          in     12        clk_apb    byte address, bits 1:0 ignored
``apb_pwdata``         in     32        clk_apb    write data
``apb_prdata``         out    32        clk_apb    read data
``apb_pready``         out    1         clk_apb    transfer ends
``apb_pslverr``        out    1         clk_apb    transfer failed
``scan_en``            in     1         shift      scan shift enable, 0 in functional mode
``scan_mode``          in     1         shift      scan test mode, bypasses the reset synchronizers
``scan_in``            in     33        shift      chain inputs
``scan_out``           out    33        shift      chain outputs
=====================  =====  ========  =========  ====================================================

Scan chain ``5p + l`` serves lane ``l`` of partition ``p`` (chains 0 to 19). Chains ``20 + 3g``
to ``22 + 3g`` hold the top's core flops of counter group ``g`` (chains 20 to 31), and chain 32
the APB domain. In functional mode ``scan_en`` and ``scan_mode`` must be 0.

Uplink
~~~~~~

The uplink follows valid/ready rules. Once ``up_valid`` is high, it stays high and ``up_data``
and ``up_last`` hold until the beat is taken. A frame is ``BEATS_PER_FRAME`` = 3 consecutive beats
and the third carries ``up_last``. The lane bytes fill the first two beats and bits 31:0 of the
third, and bits 63:32 of the third carry the frame's trailer:

=======  ===================================================================
bits     content
=======  ===================================================================
51:32    lane mask, bit ``32 + i`` for lane ``i``
52       restart flag
63:53    frame number within its alignment, 0 to 2,047
=======  ===================================================================

Frames leave in the order of their columns. With ``up_ready`` high, a burst's last frame leaves
within 100 clk_core cycles after the last bit of its latest lane. ``up_ready`` may stay low for any time; the lanes'
buffers then fill and the top starts a new alignment when one reaches its overflow level.
``up_valid`` is 0 while ``rst_core_n`` is asserted.

A core reset asserted inside a frame cuts it, because the FIFO is cleared. The beats of the first
frame after the reset follow those already taken, so the far end can see up to five beats before
``up_last`` (beats 0 and 1 of the cut frame, then a whole frame). The far end must frame on
``up_last`` and drop a frame of the wrong length. The dropped frame holds the flagged first frame
after the reset, so the far end loses the flag that marks the reset, and the frames it keeps from
that alignment start at number 1.

The far end can rely on the trailer as follows:

- A byte whose mask bit is 1 is that lane's character of the column. A byte whose mask bit is 0
  carries no character. It is 0x00 for a disabled lane, except in a frame read in the three
  cycles up to the transfer that enables the lane (Requests that meet).
- The frames of one alignment are numbered 0, 1, 2 and so on, in order. Numbering starts again at
  0 with each alignment, that is, with each burst and after each restart, and wraps at 2,048.
- A frame with the restart flag always has number 0. It is the first frame after a restart (an
  overflow, a lock loss, a skew timeout, ``REALIGN`` or a change of ``LANE_ENABLE``), which
  discards the unread rest of a burst, or the first frame after a core reset. The burst before
  it may therefore end early.
- A frame numbered 0 without the flag, unless it follows number 2,047, starts a burst whose
  predecessor was read to its end.

Two boundaries are not visible to the far end:

- A burst of exactly 2,048 x k frames is followed by the next burst's frame 0 right after its own
  number 2,047, which looks like a wrap within one burst.
- A burst in which no enabled lane records a marker starts no skew timer and is never aligned. It
  sends no frame, and no flag shows that it was lost.

Partition ports
---------------

Every port is in the ``clk_core`` domain. Inputs go straight into flops and outputs come straight
from flops. ``L`` is ``LANES``.

=========================  =====  =====  =========================================================
port                       dir    width  function
=========================  =====  =====  =========================================================
``clk_core``               in     1      core clock
``rst_core_n``             in     1      synchronized core reset from the top
``rx_samples``             in     8L     lane samples, as at the top
``cfg_lane_enable``        in     L      lane enable
``cfg_fault_parity``       in     L      invert the parity of written characters
``cfg_fault_integral``     in     L      one-cycle strobe, flip copy 0 of the integral
``ctl_restart``            in     1      discard recorded markers, wait for the next burst
``ctl_align``              in     1      load each read pointer from its recorded marker
``ctl_read``               in     1      read one column
``lane_locked``            out    L      phase locked
``lane_aligned``           out    L      byte aligned
``lane_write``             out    L      pulse, a character was written
``lane_marker``            out    L      pulse with ``lane_write``, that character is the marker
``lane_end_of_burst``      out    L      pulse, after the burst's last write
``lane_lock_loss``         out    L      pulse, lock lost while aligned
``lane_code_error``        out    L      pulse, a written character had a code error
``lane_disparity_error``   out    L      pulse, a written character had a disparity error
``lane_upset``             out    L      a voter saw disagreeing copies in this cycle
``lane_read_valid``        out    1      read data valid, 4 cycles after ``ctl_read``
``lane_read_data``         out    8L     read bytes
``lane_parity_error``      out    L      pulse with ``lane_read_valid``, parity failed
``scan_en``                in     1      scan shift enable
``scan_mode``              in     1      scan test mode
``scan_in``                in     L      chain inputs, one per lane
``scan_out``               out    L      chain outputs
=========================  =====  =====  =========================================================

Registers
---------

APB transfers take at least two cycles. Registers in the APB domain answer with no wait state.
Core registers answer after the read handshake, and the access phase of a core register read has
at most 11 wait states, except right after ``rst_apb_n`` (Requests that meet). Unmapped
addresses answer at once with ``apb_pslverr`` (read data 0, writes ignored). In the two clk_apb
cycles after ``rst_apb_n`` is released the slave is still in reset, so an access there ends with
wait states.

===========  =====================  ========  ==========  ================================================
address      name                   access    reset       content
===========  =====================  ========  ==========  ================================================
0x000        ``ID``                 RO        0x43445201  block identifier and version
0x004        ``LANE_ENABLE``        RW        0x000FFFFF  bit ``i`` enables lane ``i``
0x008        ``FAULT_PARITY``       RW        0x00000000  bit ``i`` inverts the parity written by lane ``i``
0x00C        ``FAULT_INTEGRAL``     WO        .           bit ``i`` flips copy 0 of lane ``i``'s integral once
0x010        ``CONTROL``            WO        .           bit 0 ``REALIGN``, bit 1 ``CLEAR_COUNTERS``
0x014        ``CONFIG_STATUS``      RO        .           bit 0 core in reset or not yet configured, bit 1 handshake busy
0x020        ``LOCK``               RO core   0           bit ``i``: lane ``i`` locked
0x024        ``ALIGN``              RO core   0           bits 19:0 lanes byte aligned, bit 31 deskew in RUN
0x400+       counters               RO core   0           16-bit count in bits 15:0, see below
===========  =====================  ========  ==========  ================================================

Write-only registers read as 0. Writes to read-only registers are ignored without error. Bits at
and above 4 x ``LANES`` read 0 and ignore writes. ``LANE_ENABLE`` resets to one bit per lane.

The counter of kind ``k`` of lane ``i`` is at ``0x400 + 0x20 * i + 4 * k``:

===  ==================================================
k    counts
===  ==================================================
0    code errors in written characters
1    disparity errors in written characters
2    parity errors in read characters
3    lock losses inside a burst
4    overflows (the lane reached the overflow level)
5    cycles with disagreeing voter copies
===  ==================================================

Counters saturate at 0xFFFF and clear only through ``CLEAR_COUNTERS`` or ``rst_core_n``. The
parity counter of a lane can count one extra error for each stale read when the lane is enabled
while reads are in flight (Requests that meet).

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write to ``LANE_ENABLE``, ``FAULT_PARITY``, ``FAULT_INTEGRAL`` or ``CONTROL`` updates the APB
register and starts a transfer of the whole configuration (both enables, the fault and control
strobes) to the core. The core applies a transfer in one cycle, so every lane sees the same
configuration from the same cycle on.

Cycles below are ``clk_core`` cycles. The core applies a transfer in cycle *a*, which begins at
the second or third clk_core edge after the clk_apb edge that ends the write. A column is read
in cycle *d* when the top decides its read there, which puts ``ctl_read`` at the partitions'
ports in *d+2* and the column at the frame builder in *d+7* (``spec.rst``, Column reads).

Requests that meet
------------------

=====================================================  =============================================================
case                                                   outcome
=====================================================  =============================================================
configuration write while a transfer is in flight      the write waits (``apb_pready`` low) until the previous transfer
                                                       is acknowledged, then completes and starts its own. Transfers
                                                       reach the core in the order of the writes
``LANE_ENABLE`` changed during traffic                 the core starts a new alignment, decided in *a+1*, where no
                                                       column is read. Columns read up to *a* are sent with the old
                                                       alignment's numbers and flag, and the unread rest of the burst
                                                       is discarded. The next alignment's first frame has number 0
                                                       and the flag
lane disabled by a ``LANE_ENABLE`` transfer            its mask bit is 0 and its byte 0x00 in columns read in *a-2* to
                                                       *a*, and earlier columns carry its character with mask bit 1
lane enabled by a ``LANE_ENABLE`` transfer             its mask bit is 0 in every column read up to *a*, and its byte
                                                       is 0x00 there, except in the columns read in *a-2* to *a* (one
                                                       at most at three beats a frame, two at two beats). Such a byte
                                                       is a stale word of the lane, and its parity can add one extra
                                                       error to the lane's parity counter for each such read
``REALIGN`` during traffic                             as for ``LANE_ENABLE``: the restart is decided in *a+1*, where
                                                       no column is read, and columns read up to *a* are sent with the
                                                       old alignment's numbers and flag
lock loss or overflow restart in the cycle of a read   the column is sent. Its ``ctl_read`` leaves with ``ctl_restart``,
                                                       and it takes the old alignment's number and flag. The flag is
                                                       then set, so the next alignment's first frame has number 0 and
                                                       the flag. A skew timeout never meets a read
``FAULT_PARITY`` changed during traffic                characters written from the transfer's cycle on carry the new
                                                       parity. Which character is the first is free
counter increment and ``CLEAR_COUNTERS`` in one cycle  the clear wins and that increment is lost
counter read while the counter counts                  the value is the count in the cycle in which the core captured
                                                       it. Increments after that cycle are not in it
``LOCK`` or ``ALIGN`` read while lanes change          the lane bits are as they were two clk_core cycles before the
                                                       core captured them, and ``ALIGN`` bit 31 as in that cycle
two increments of one counter in one cycle             cannot happen: each counter has one event source per cycle
read of a core register while ``rst_core_n`` is low    ``apb_pslverr`` with read data 0, no wait state beyond the
                                                       access phase
core reset asserted during a core register read        the read ends with ``apb_pslverr``, except a read that ends
                                                       within three clk_apb cycles of the assertion, which may end
                                                       normally with the value captured before the reset
first access after ``rst_core_n`` is released          answers ``apb_pslverr`` until the core has taken its
                                                       configuration (``CONFIG_STATUS`` bit 0 is 1 until then), then
                                                       normally. Writes to APB registers are accepted at any time
configuration write while ``rst_core_n`` is low        the APB register is updated at once. Strobes
                                                       (``FAULT_INTEGRAL``, ``CONTROL``) are dropped. The levels
                                                       reach the core with the transfer that follows its release
``rst_apb_n`` asserted during traffic                  frames and counters continue. The core keeps its last
                                                       configuration until the defaults arrive after the release. A
                                                       transfer in flight at the assertion may be applied, lost, or
                                                       applied with some bits at their defaults, until the default
                                                       transfer after the release. A configuration write that starts
                                                       before the default transfer replaces it, and its transfer
                                                       carries the defaults of the other registers
first access after ``rst_apb_n`` is released           APB registers read their defaults. Core register reads,
                                                       ``CONFIG_STATUS`` reads and configuration writes wait
                                                       (``apb_pready`` low) until the APB side has taken the
                                                       core's status through its synchronizer, two ``clk_apb``
                                                       cycles after its own reset ends, and then complete as
                                                       usual: ``CONFIG_STATUS`` bit 0 reads 0 for a configured
                                                       core, and a strobe written then reaches the core. A core
                                                       register read may also wait for the default transfer
                                                       to finish
read strobe and write of one lane buffer address       cannot happen: the top reads only counted characters and
                                                       starts a new alignment at the overflow level
``ctl_align`` and ``ctl_read`` in one cycle            not issued by the top
=====================================================  =============================================================
