First whole sign-off runs and RTL freeze
========================================

Both levels were built to GDS by ``make final`` and judged by ``signoff run`` with every check.
The partition passes. The top fails nine checks, which ``signoff/pending`` lists with their
figures. The RTL is frozen at commit c42bb86.

Partition
---------

Layout from commit c42bb86, run at commit 3c80e1e with ``--record``::

    PASS  slack        42 of 42 items passed, 132 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed, 486 s
    SIGNOFF PASS cdr_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Two earlier whole runs on the same layout failed ``bench`` and ``gatesim`` on the resets run with
no verdict after 10 and 20 minutes. They had read the testbench while it was being edited in the
same working tree, so the later runs were started from a clean clone of the commit.

Top
---

Layout from ``make final`` at commit c8d9017, run at commit 67e313f::

    FAIL  structure    4 of 6 items passed
    FAIL  antenna      0 of 1 items passed
    FAIL  electrical   11 of 19 items passed
    FAIL  slack        35 of 42 items passed
    FAIL  macros       10 of 11 items passed
    FAIL  lvs          10 of 11 items passed
    PASS  drc          3 of 3 items passed, 1476 s
    FAIL  levels       0 of 1 items passed
    SIGNOFF FAIL cdr_top (not signed off): 21 passed; failed: mutants, structure, macros,
      antenna, lvs, slack, electrical, levels, record

- ``structure`` named seven read data bits that no register drives and fourteen APB address and
  write data bits that no register reads. The configuration now lists them with that reason, and
  ``--only structure`` passes (``build/signoff/top_structure``).
- ``mutants`` failed on the testbench of that commit (24 of 30). The testbench of commit 3c80e1e
  passes at both levels.
- ``macros``, ``lvs`` and ``levels`` have one cause. The partition gained its reset stage after
  the top was placed, its pins moved, and the top's GDS holds the new partition with the old LEF's
  pin places. The top must be rebuilt from its floorplan.
- ``slack``: hold -0.085 ns at the fast corner from partition read data into the top's boundary
  registers, on 4 endpoints. The top repairs hold with a 0.05 ns margin against estimated
  parasitics. The partition needed 0.15 ns for the same reason (``003_partition_hold.rst``).
- ``electrical``: slew of up to 5.39 ns at the antenna diodes that the flow puts beside each
  partition input before global routing, after the last ``repair_design``, and 69.8 fF on one
  FIFO SRAM output.
- ``antenna``: one Metal2 net at ratio 240.85 after three repair rounds.

Flat checks
-----------

``checks/flat_timing.tcl`` and ``checks/clock_tree.tcl`` read both levels' final netlists and
extracted parasitics from the two runs above.

=============================  ==========================  ==========  =========
figure                         slow                        fast        limit
=============================  ==========================  ==========  =========
setup, func                    +0.584 ns                   +2.445 ns   0
hold, func                     -0.014 ns                   -0.111 ns   0
hold, shift                    -0.014 ns                   -0.111 ns   0
clk_core insertion             2.78 to 3.75 ns             .           5.1 ns
clk_core skew                  0.964 ns                    .           0.7 ns
clk_apb insertion, skew        1.28 to 1.29 ns, 0.015 ns   .           .
=============================  ==========================  ==========  =========

The earliest clock pins are the FIFO SRAMs' and the latest are top flops beside them, so the
skew is the top tree's, not the partition's (0.46 ns inside it). The flat hold misses are the
partition's read data into ``column_data`` and the top's scan inputs into the first flops of
its chains.

Other own checks on the final databases: approved cells pass on both routed netlists (804,415
instances, fill included), voted copies 990 of 990, hold buffers 5.4% and 3.0% of cell area,
partition utilization 49.6%, channels 26.5 um, and the scan shift simulation of the final netlists passes all 25
chains of the top with its partitions (12,474 flops, 1,072 shift cycles).

RTL freeze
----------

The RTL is frozen at commit c42bb86. Later commits changed the testbench, the configurations
and the documents, not ``rtl/``. A change to the RTL now needs a reason from a report, a review
or a failing test. The wrong-phase lock listed in ``signoff/pending`` is such a reason.
