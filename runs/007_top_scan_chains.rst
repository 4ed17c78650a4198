Top scan chains, three per counter group
========================================

The chain report of the first top build (``reports/6_scan_chains.tsv``) gave the top's four core
chains 982 to 984 flops, against 417 to 437 in the lane chains. The longest chain sets the number
of shift cycles for every pattern, so the top's core chains made each load more than twice as
long as the lanes need. This report is the reason for the RTL change after the freeze.

The package now has ``TOP_CORE_CHAINS`` = 3 x ``PARTITIONS``, which makes 33 scan ports. The stitch
stage still shares the core flops out among the partitions' counter groups, and then cuts each
group into three sectors of equal count as seen from the middle of the group's scan pins. Each
chain runs out and back inside its sector, so both of its ends lie near its pins. The top's scan
pins are placed as one group in chain order, each input beside its output, and they landed at
x = 1,511 to 1,571 um on the north edge over the column. The APB chain stays last, and the
constraints of both modes still time it in ``clk_apb`` (checked on the stitched database).

The top was built from its floorplan to the stitch stage at commit 5da9764, with the partition
rebuilt from its floorplan through its views. From ``6_stitch.log``::

    Chains 20 to 31 in core, 3 per partition, chain 32 in APB
    Chain 20: 328 flops, scan_in[20] to scan_out[20]
    Chain 29: 327 flops, scan_in[29] to scan_out[29]
    Chain 32: 108 flops, scan_in[32] to scan_out[32]
    [INFO RSZ-0038] Inserted 773 buffers in 26 nets.
    wns max 0.00
    tns max 0.00

=================================  ===================  ===================
figure                             four core chains     twelve core chains
=================================  ===================  ===================
scan ports                         25                   33
top core chains, flops             982 to 984           327 to 328
APB chain, flops                   108                  108
lane chains, flops                 417 to 437           417 to 437
longest chain, shift cycles        984                  437
=================================  ===================  ===================

With the placed positions of pins and flops, the twelve chains need about 119 mm of scan wire.
Cutting each group by distance from its pins instead would need 126 mm. One chain per group with
the same flops would need 96 mm, and most of the difference is the feeds of the southern groups
from the north edge, which run up to 2.3 mm each way.

Checks
------

- ``make check-scan`` shifts the pattern through the stitched top with the routed partition: 33
  chains deliver it, 12,474 flops in all, and every length equals the chain reports.
- ``checks/floorplan_targets.tcl`` now takes its scan pin rules from the package. On the placed
  and stitched top every one of the 380 pins is on its side, but the check fails on the keep-out,
  with 21 cells (23 after stitching) within 10 um of a macro. They are boundary flops against the
  east edges of ``u_partition1`` and ``u_partition2``, and flops and tie cells beside the FIFO
  SRAMs. The
  earlier four-chain placement had 39 such cells, so the miss comes from the top's floorplan and
  not from this change. With a package of four core chains the check rejects the top for its
  scan pins.
- ``tb/run_bench.sh`` passes all eleven runs. ``signoff run --only lock,design,bench`` passes
  ``design`` and ``bench`` and fails ``lock``, because the project's two limits files differ from
  the locked copies. Neither file is touched here, and with the locked copies in place ``lock``
  passes.

The top was not taken past the stitch stage, so clock tree, routing, hold and a whole sign-off
run with the new chains are still to be done.
