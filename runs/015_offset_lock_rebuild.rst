Lock after a burst at the other extreme offset, and both levels built again
===========================================================================

A lock fault was seen at the ports of release 1.3's RTL (54e7d42) with inputs that the documents
allow: a burst at +200 ppm, an idle gap and a burst at -200 ppm, or the reverse. The repair went
into the RTL (a1f6c0c), and both levels were built again from it as release 1.4. Design review row
P8 gives the case and its tests.

Cause and repair
----------------

The integral that a burst leaves was kept through the idle gap. A burst at one extreme offset
settles it near -105 or +105, and a short burst that ends on a sample step leaves it further out,
so the next burst at the other extreme started its acquisition about 300 from its own settling
value. The acquisition loop slipped before it pulled in, and two windows around a turn of the slip
had ``|B|`` of 24 or less. Lock was declared on a loop that had not acquired, and the one-sided
windows under the tracking gains ended it again. Rarer lines locked after 162 cycles. The
reference model of 54e7d42 shows one such burst (the alternating set below, seed 80, burst 860, a
window's end at each line, cycles from the preamble's start)::

    burst 860 -200.0 gap 68 len 26 I at start -204 P 3637
    33 T 63 B -23 I -540 locked False
    65 T 64 B 0 I -540 locked False
    97 T 64 B 52 I -380 locked True
    129 T 64 B 52 I -172 locked True
    161 T 64 B 0 I -196 locked False
    193 T 64 B 4 I -132 locked False
    225 T 64 B -4 I -124 locked True

The restart that clears the integral now also runs in every cycle in which ``quiet`` is at 16,
and the acquisition count starts again with it. Every preamble after an idle line is so acquired
from ``I`` = 0, the start of the model's first lock set (every initial phase at -200, 0 and
+200 ppm, worst 98 cycles without jitter and 130 with it). The timeout now counts the cycles since
lock was lost or the line was last idle, so it can no longer fall inside a preamble.

Model
-----

Set l of ``model/check_model.py`` runs bursts in series with the offset alternating between -200
and +200 ppm, gaps of 40 to 1,200 bits, 10 to 40 data characters and a new line phase each burst.
The model of 54e7d42 is the model with ``Lane.idle_restart`` off (a run outside the repository).

=====================================  ==================================  ==================
set                                    54e7d42 (integral kept)             a1f6c0c
=====================================  ==================================  ==================
l, 256,000 bursts, no jitter           FAIL: 2 locked at 162, 1 lost lock  pass, lock 66 to 99
l, 64,000 bursts, 0.05 UI jitter       pass, lock 66 to 131                pass, lock 66 to 130
a, timeout due inside the preamble     FAIL: 77 timeouts (check changed)   pass, 0 timeouts
=====================================  ==================================  ==================

Before the check was written, 560,000 bursts of the same kind without jitter gave 5 misses on the
model of 54e7d42 and none on the mended model (lock 66 to 99 cycles). The full model run on the
mended model passed all 38 checks in 268 s, with the figures of the other sets unchanged.

Bench
-----

Run ``lock_seeds`` gains six cases of burst A at one extreme offset, an idle gap of 966 to 1,148
bits and burst B at the other, every lane the same line without jitter. ``LOCK`` is polled from
B's preamble to its last character, and must be high 165 cycles after the preamble starts and
never fall once high. ``tests/cases/lock_offsets.py`` finds the lines with the model: seeds whose
burst A leaves the kept integral at least 200 from B's settling value, with B swept over every
gap. Misses sit on narrow ranges of the line phase, and the bench's timing is known only to a
cycle or two, so the script perturbs each line nine ways. Of ten candidates that missed on three
or more of the nine, the bench failed on six with the RTL of 54e7d42, and those six are the cases.
On that RTL the run fails with 9 errors::

    BENCH FAIL cycle 98209: offset case 3, 200 to -200 ppm: lanes 0xfffff lost lock inside the burst
    BENCH FAIL cycle 98228: offset case 3, 200 to -200 ppm: LOCK reads 0x00000000 165 cycles after the last preamble started

On a1f6c0c it passes. ``make model-check`` compares ``tests/cases/lock_offsets.svh`` with the
model, and fails on a changed value (one gap edited by hand).

The idle line now clears the integral that the acquisition timeout cleared in run ``acquire``, so
that case (a wound-up integral, then 1,100 idle cycles) no longer reached the timeout. It is now
a line that is never idle: sparse D21.5 blocks at 1.3% fast for 1,036 cycles, straight into a
burst at +200 ppm. With the timeout taken out of the restart (a copy outside the repository) the
run fails with ``LOCK`` at 0x000210c2 of 0x000fffff; with the design it passes.

A weakness of the bench was found while writing the new cases. The short-gap part of run
``lock_seeds`` (row P6) puts both bursts on the line at once, and its reads are timed from the
second burst's launch, which comes one cycle after the first's. They fall in the first preamble,
not in the one after the 40-bit gap, as run record 014 says they do. The README lists it as open,
and model check k covers that case.

The bench change also catches a mutant of the top's control draw. A first build of release 1.4,
at a1f6c0c, was signed off at both levels, but its top left control mutant 97 alive (lane 4 of
partition 3 with its loop ``clear`` held low). In run ``acquire`` of that commit the idle line
before each test burst already cleared the integral, so nothing showed the lost restart. With
the lane-disable case on a line that is never idle (54e6115, beb3951), the same mutant put into
that lane by hand fails the run with 28 errors.

Release build
-------------

Release 1.4 is one ``make -k signoff RECORD=1 THREADS=10`` on a clean clone of beb3951 with an
empty ``build/``, on a new build machine. It took 1 h 32 min: the partition reached its GDS in
9 minutes and the top its ``final.odb`` after 1 h 14 min, with detailed routing the longest
step. The build at a1f6c0c, on the machine before and at the same thread count, had given the
same setup, hold, die, cell area and power at both levels (its logs went with that machine). Both levels
were signed off::

    SIGNOFF PASS cdr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The make exited 0, with every project check passed (``make bench-long`` among them). The
partition's synthesis gave 62 more cells than release 1.3's, so its utilization-sized die grew
by 423 um2. Figures from the sign-off reports and the project's checks:

=======================================  =====================  =====================
figure                                   1.3 at 652373c         1.4 at beb3951
=======================================  =====================  =====================
partition setup, hold                    +0.956, +0.056 ns      +0.876, +0.040 ns
partition mutants                        90.0%, 85.0%           90.0%, 85.0%
partition cells, synthesized             13,241                 13,303
partition die                            1,157,926 um2          1,158,349 um2
partition utilization                    51.54%                 51.52%
top setup, hold                          +0.156, +0.028 ns      +0.162, +0.051 ns
flat setup, hold                         +0.156, +0.028 ns      +0.162, +0.051 ns
top mutants                              93.3%, 90.0%           93.3%, 90.0%
top die                                  6,487,848 um2          6,489,594 um2
top cell area                            635,073 um2            634,877 um2
flat clock insertion, skew               3.08 to 3.43, 0.35 ns  2.79 to 3.24, 0.45 ns
partition model, worst optimistic gap    0.042 ns               0.068 ns
IR drop of both levels, VDD and VSS      0.31%, 0.26%           0.27%, 0.26%
hold buffers, partition and top          5.48%, 1.80%           5.45%, 1.67%
power, partition and top                 32.3, 172.5 mW         32.1, 172.5 mW
strict antenna reading of both GDS       none                   none
=======================================  =====================  =====================

The flat skew of 0.45 ns is within the 0.7 ns limit and the model's gap within its 0.14 ns. The
worst optimistic gap is now a hold value at ``scan_out[2]`` of partition 0 (model 1.272 ns, flat
1.204 ns at the slow corner).

Mutant survivors of the sign-off draw: the partition's 5, 12 and 17, and the top's 20 and 29,
are those of release 1.3, with the same reasons (README). The control draws left the partition's
92, 97 and 101 and the top's 93 and 104 alive, within their bar of 70%. None has a test in the
bench. Scratch cases outside the repository failed on 97, 93 and 104 and passed on the design,
and 92 and 101 change nothing that can be seen; the README gives the reasons and lists them as
open.

In the same clone, ``signoff run --release`` (each level with an ``--out`` of its own) gave::

    SIGNOFF PASS cdr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdr_top: 31 passed; not applicable: frozen, rebuilt, faults

``make drc-extra-top`` ran the kit's extra DRC rules on the signed-off top GDS and passed in
1,910 s, with the partitions judged by their own passed run and density not checked::

    PASS  drc          3 of 3 items passed, 1910 s
            note: black boxes, not checked inside: cdr_partition (passed in .../signoff/cdr_partition/report.json)
            note: density was not checked

``make pictures THREADS=10`` drew both levels from their GDS, and ``make handoff THREADS=10``
wrote the hand-off set, with a manifest that names beb3951, both verdicts PASS and
``tree dirty`` (the renewed ``runs/signoff.csv`` and the pictures, committed afterwards).
``.ci/run`` passed on a clean clone of beb3951 in 14 minutes, beside the build.
