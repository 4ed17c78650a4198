Runs
====

Each row is one build or sign-off run that decided something. Timing is at the slow corner for
setup and the fast corner for hold, from the flow's own report unless the row says sign-off.
Area is standard-cell area without fill and decap. The record named in the last column gives
the lines and the reasons.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis at 4 and 5 lanes
     - dda0083
     - both
     - synthesis
     - .
     - .
     - .
     - .
     - .
     - 216,600 (partition, 5 lanes)
     - 001_first_synthesis.rst
   * - first placement
     - dda0083
     - partition
     - placement
     - 0.00
     - 0.00
     - .
     - .
     - .
     - 241,600
     - 002_placement.rst
   * - first placement
     - dda0083
     - top
     - placement
     - 0.00
     - 0.00
     - .
     - .
     - .
     - 446,200
     - 002_placement.rst
   * - partition to GDS, hold margin 0.05
     - 1f53e01
     - partition
     - sign-off
     - +0.80
     - 0.00
     - -0.089 (sign-off)
     - 0
     - 0
     - 291,800
     - 003_partition_hold.rst
   * - hold margin 0.15
     - b06a654
     - partition
     - sign-off
     - +0.80 (sign-off)
     - 0.00
     - +0.007 (sign-off)
     - 0
     - 0 (main deck)
     - 291,800
     - 003_partition_hold.rst
   * - clock gates open in reset
     - c8d9017
     - partition
     - placement
     - -0.47
     - -76.65
     - .
     - .
     - .
     - 241,600
     - 004_reset_recovery.rst
   * - partition reset stage
     - c42bb86
     - partition
     - placement
     - 0.00
     - 0.00
     - .
     - .
     - .
     - 241,600
     - 004_reset_recovery.rst
   * - whole sign-off
     - 3c80e1e (layout c42bb86)
     - partition
     - SIGNOFF PASS
     - +0.99 (sign-off)
     - 0.00
     - +0.030 (sign-off)
     - 0
     - 0
     - 292,700
     - 005_first_whole_signoff.rst
   * - whole sign-off
     - 67e313f (layout c8d9017)
     - top
     - SIGNOFF FAIL, 9 checks
     - +0.58 (sign-off)
     - 0.00
     - -0.085 (sign-off)
     - 0
     - 0
     - 551,900
     - 005_first_whole_signoff.rst
   * - top retry, hold margin 0.15
     - 3aa7a8d (scratch)
     - top
     - global route
     - 0.00
     - 0.00
     - +0.15 (estimate)
     - 0
     - .
     - 556,100
     - 006_top_global_route_retry.rst
   * - top scan chains, three per group
     - 5da9764
     - top
     - scan stitching
     - 0.00
     - 0.00
     - .
     - .
     - .
     - 476,200
     - 007_top_scan_chains.rst
   * - partition at 51.5%, lane lock fix, views with derates
     - 06f1930
     - partition
     - SIGNOFF PASS (fresh clone of 6e95db6)
     - +0.897 (sign-off)
     - 0.00
     - +0.058 (sign-off)
     - 0
     - 0
     - 298,100
     - 008_partition_reshape.rst
   * - top on the new partition, tree against the flat design
     - 6e95db6
     - top
     - SIGNOFF FAIL, electrical and drc
     - +0.234 (sign-off)
     - 0.00
     - +0.041 (sign-off)
     - 0
     - 5 (NW.b1)
     - 569,200
     - 009_top_rebuild.rst
   * - top electrical ECO, whole make -k signoff
     - 4064898
     - both
     - SIGNOFF PASS, both levels
     - +0.235 (top, sign-off)
     - 0.00
     - +0.041 (top, sign-off)
     - 0
     - 0
     - 569,200 (top)
     - 009_top_rebuild.rst
   * - release 1.0, signoff run --release
     - 4064898
     - both
     - SIGNOFF PASS, both levels (30 and 31 checks)
     - +0.235 (top, sign-off)
     - 0.00
     - +0.041 (top, sign-off)
     - 0
     - 0
     - 569,200 (top)
     - 009_top_rebuild.rst
   * - top with blocked FIFO SRAM corners, diodes, make -k signoff
     - 24ddda6
     - both
     - partition SIGNOFF PASS; top FAIL, antenna (one net)
     - +0.230 (top, sign-off)
     - 0.00
     - +0.079 (top, sign-off)
     - 0
     - 0
     - 573,915 (top)
     - 010_top_keepout_antennas.rst
   * - top ECO with antenna margin, signoff-top and own checks
     - 74a2f95
     - top
     - SIGNOFF PASS, every own check passes
     - +0.230 (top, sign-off)
     - 0.00
     - +0.079 (top, sign-off)
     - 0
     - 0
     - 573,920 (top)
     - 010_top_keepout_antennas.rst
   * - signoff run --release
     - 74a2f95
     - both
     - SIGNOFF PASS, both levels (30 and 31 checks)
     - +0.230 (top, sign-off)
     - 0.00
     - +0.079 (top, sign-off)
     - 0
     - 0
     - 573,920 (top)
     - 010_top_keepout_antennas.rst
   * - 1.1 outline, global route with the partition's reserves (trial)
     - 7fe3644
     - top
     - global route, stopped after 40 rounds
     - 0.00
     - 0.00
     - +0.12 (after the tree)
     - not cleared
     - .
     - .
     - 011_top_tight_outline.rst
   * - 1.1 outline, reserves 0.4 and 0.3, 50 rounds (trial)
     - 7fe3644
     - top
     - global route
     - .
     - .
     - .
     - 0
     - .
     - .
     - 011_top_tight_outline.rst
   * - 1.1 outline, first whole pass
     - 4354606
     - top
     - sign-off FAIL, electrical (3 SRAM input slews, one clock fanout)
     - +0.167 (sign-off)
     - 0.00
     - +0.008 (sign-off)
     - 0
     - 0
     - 555,299
     - 011_top_tight_outline.rst
   * - partition rebuilt by the shared scripts, sign-off
     - 4354606
     - partition
     - SIGNOFF PASS (29 checks), databases and views equal to release 1.0's
     - +0.897 (sign-off)
     - 0.00
     - +0.058 (sign-off)
     - 0
     - 0
     - 298,079
     - 011_top_tight_outline.rst
   * - 1.1 top, ECO with pin buffers and clock clones, extraction in the session
     - d46185c
     - top
     - sign-off FAIL, routing (9,651 minimum-area and spacing faults)
     - sign-off slack passed
     - 0.00
     - sign-off slack passed
     - 0
     - 9,651 (sign-off routing)
     - .
     - 011_top_tight_outline.rst
   * - 1.1 top, a buf_8 at every driven FIFO SRAM input (trial, partial sign-off)
     - 2ead830
     - top
     - electrical, slack, routing, antenna and placement passed; 46 strict antenna markers
     - +0.167 (sign-off)
     - 0.00
     - +0.025 (sign-off)
     - 0
     - 0
     - 557,210
     - 011_top_tight_outline.rst
   * - 1.1 top, and the SRAM tie cells beside their pins (trial, partial sign-off)
     - bdcf3a9
     - top
     - sign-off FAIL, slack (hold on one SRAM address pin); no strict antenna marker
     - +0.205 (sign-off)
     - 0.00
     - -0.002 (sign-off)
     - 0
     - 0
     - 557,210
     - 011_top_tight_outline.rst
   * - 1.1 top, and a buf_2 ahead of each pin buffer (trial, partial sign-off)
     - 70d0a2c
     - top
     - electrical, slack, routing, antenna and placement passed; no strict antenna marker
     - +0.209 (sign-off)
     - 0.00
     - +0.027 (sign-off)
     - 0
     - 0
     - 558,230
     - 011_top_tight_outline.rst
   * - release 1.1, whole make -k signoff on a clean clone
     - 70d0a2c
     - both
     - SIGNOFF PASS, both levels (29 and 30 checks), every own check passes, 1 h 20 min
     - +0.209 (top, sign-off)
     - 0.00
     - +0.027 (top, sign-off)
     - 0
     - 0
     - 558,231 (top)
     - 011_top_tight_outline.rst
   * - release 1.1, signoff run --release
     - 70d0a2c
     - both
     - SIGNOFF PASS, both levels (30 and 31 checks)
     - +0.209 (top, sign-off)
     - 0.00
     - +0.027 (top, sign-off)
     - 0
     - 0
     - 558,231 (top)
     - 011_top_tight_outline.rst
   * - release 1.1 rebuilt as the ECO's start, clean clone
     - 5e2c2ed
     - both
     - GDS; top and partition GDS, netlist and DEF equal to release 1.1's by hash
     - +0.209 (top, sign-off of 1.1)
     - 0.00
     - +0.027 (top, sign-off of 1.1)
     - 0
     - 0
     - 558,231 (top)
     - 012_top_trailer_eco.rst
   * - partition sign-off on the release 1.2 bench
     - 996cb0b
     - partition
     - SIGNOFF PASS (29 checks)
     - +0.897 (sign-off)
     - 0.00
     - +0.058 (sign-off)
     - .
     - 0
     - 298,079
     - 012_top_trailer_eco.rst
   * - functional ECO, trials 1 to 5
     - 52aa7f2 (working tree)
     - top
     - detailed route; 47,596 violations after the first pass at worst, 12 left in trial 5
     - .
     - .
     - .
     - allowed
     - 12 (trial 5)
     - .
     - 012_top_trailer_eco.rst
   * - functional ECO, trial 6, sign-off
     - 52aa7f2 (working tree)
     - top
     - SIGNOFF FAIL (27 passed; setup, electrical, NW.b, frozen, record)
     - -2.082 (sign-off)
     - -17.24 (26 endpoints)
     - +0.023 (sign-off)
     - allowed
     - 4 (NW.b)
     - 582,060
     - 012_top_trailer_eco.rst
   * - functional ECO, trials 9 to 11
     - working tree before 13d85b2; 13d85b2
     - top
     - incremental global route, stopped there
     - .
     - .
     - .
     - 72, 71, 71 places of one track (7 with none in trial 9)
     - .
     - .
     - 012_top_trailer_eco.rst
   * - functional ECO, trial 12, sign-off
     - 3f4bd2f
     - top
     - SIGNOFF FAIL (28 passed; setup, electrical, levels, record)
     - -2.626 (sign-off)
     - -36.02 (34 endpoints)
     - +0.025 (sign-off)
     - 71 places of one track, allowed
     - 0
     - 582,265
     - 012_top_trailer_eco.rst
   * - functional ECO, trial 13, sign-off
     - 1f26063
     - top
     - SIGNOFF FAIL (29 passed; setup, electrical, record)
     - -1.962 (sign-off)
     - -19.64 (23 endpoints)
     - +0.019 (sign-off)
     - 125 places of one track, allowed
     - 0
     - 582,370
     - 012_top_trailer_eco.rst
   * - trailer folded into the RTL, trial build
     - 7223997
     - top
     - detailed route, stopped in the antenna reroute
     - 0.00 (global route)
     - 0.00
     - -0.13 (global route)
     - 0
     - 95 (stalled)
     - .
     - 013_port_faults_rebuild.rst
   * - release build, first attempt
     - 32dd830
     - top
     - floorplan, die of 6,559,412 um2 over the goal
     - .
     - .
     - .
     - .
     - .
     - 502,382 (synthesis)
     - 013_port_faults_rebuild.rst
   * - release build, partition sign-off
     - 0afb844
     - partition
     - SIGNOFF FAIL (28 passed; mutants, now on the pending list)
     - +0.920 (sign-off)
     - 0.00
     - +0.077 (sign-off)
     - 0
     - 0
     - 301,548
     - 013_port_faults_rebuild.rst
   * - top electrical ECO, taken up at 0afb844
     - 0afb844
     - top
     - electrical ECO, fifth route pass stalled on one tile (6 violations left)
     - +0.234 (ECO stage)
     - 0.00
     - +0.024 (ECO stage)
     - .
     - 6 (stalled)
     - .
     - 013_port_faults_rebuild.rst
   * - release build
     - 75134ce
     - partition
     - SIGNOFF OPEN (28 passed; mutants on the pending list)
     - +0.920 (sign-off)
     - 0.00
     - +0.077 (sign-off)
     - 0
     - 0
     - 301,548
     - 013_port_faults_rebuild.rst
   * - release build
     - 75134ce
     - top
     - SIGNOFF OPEN (29 passed; levels open on the partition); strict antenna check 22 markers
     - +0.181 (sign-off)
     - 0.00
     - +0.020 (sign-off)
     - 0
     - 0
     - 622,628
     - 013_port_faults_rebuild.rst
   * - release build
     - 57d2685
     - partition
     - SIGNOFF PASS (29 passed)
     - +0.956 (sign-off)
     - 0.00
     - +0.056 (sign-off)
     - 0
     - 0
     - 299,753
     - 014_lock_and_drain_rebuild.rst
   * - release build
     - 246e689
     - top
     - SIGNOFF FAIL (29 passed; slack, three clock-gate enables)
     - -0.134 (sign-off)
     - -0.28
     - +0.028 (sign-off)
     - 0
     - 0
     - 635,011
     - 014_lock_and_drain_rebuild.rst
   * - release build
     - 57d2685
     - top
     - SIGNOFF FAIL (29 passed; slack, one endpoint); strict antenna check clean
     - -0.067 (sign-off)
     - -0.07
     - +0.028 (sign-off)
     - 0
     - 0
     - 635,069
     - 014_lock_and_drain_rebuild.rst
   * - setup sizing trial on the electrical-ECO database
     - 3350af6
     - top
     - scratch eco_reroute.tcl, one inv_2 resized to inv_4
     - +0.156 (capacitance x1.12)
     - 0.00
     - +0.028 (fast, capacitance x0.88)
     - 0
     - 0
     - .
     - 014_lock_and_drain_rebuild.rst
   * - release build
     - 3350af6
     - top
     - SIGNOFF FAIL (29 passed; slack, only the pending row with nothing under it)
     - +0.156 (sign-off)
     - 0.00
     - +0.028 (sign-off)
     - 0
     - 0
     - 635,073
     - 014_lock_and_drain_rebuild.rst
   * - release build
     - 652373c
     - partition
     - SIGNOFF PASS (29 passed); signoff run --release PASS (30 passed)
     - +0.956 (sign-off)
     - 0.00
     - +0.056 (sign-off)
     - 0
     - 0
     - 299,753
     - 014_lock_and_drain_rebuild.rst
   * - release build
     - 652373c
     - top
     - SIGNOFF PASS (30 passed); signoff run --release PASS (31 passed); strict antenna check clean
     - +0.156 (sign-off)
     - 0.00
     - +0.028 (sign-off)
     - 0
     - 0
     - 635,073
     - 014_lock_and_drain_rebuild.rst
   * - release build
     - beb3951
     - partition
     - SIGNOFF PASS (29 passed); signoff run --release PASS (30 passed)
     - +0.876 (sign-off)
     - 0.00
     - +0.040 (sign-off)
     - 0
     - 0
     - 299,733
     - 015_offset_lock_rebuild.rst
   * - release build
     - beb3951
     - top
     - SIGNOFF PASS (30 passed); signoff run --release PASS (31 passed); extra DRC rules and strict antenna check clean
     - +0.162 (sign-off)
     - 0.00
     - +0.051 (sign-off)
     - 0
     - 0
     - 634,877
     - 015_offset_lock_rebuild.rst
