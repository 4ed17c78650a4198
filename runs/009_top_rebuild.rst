Top rebuilt on the current partition, with a tree designed against the flat design
==================================================================================

The top was built again from synthesis on the partition of run 008, with twelve core scan chains
(run 007), the clock tree below, the ECO stage and the views that carry the derates. The build
was made by ``make final`` at 8 threads in the working tree. The whole ``make -k signoff`` ran in
a fresh clone of commit 6e95db6 with ``build/`` linked to the kept build, where every stage was
found fresh by its content key and only the sign-off runs and the project's checks ran. A second
fresh clone repeated it after the top's electrical ECO (below).

Clock tree
----------

The first whole pass matched the top's registers to the partitions by the mean of all top
registers, and the flat skew was 0.964 ns: the FIFO SRAMs arrived at 2.78 ns on a shallow macro
tree of their own, and the gated registers up to 3.75 ns, one gate and one subtree below the
free ones. The top now has four kinds of tap beside a centre buffer in the strip of boundary
registers west of the FIFO SRAMs: one per partition, one for the free registers, one for the
clock gates and one for the FIFO SRAMs. After the tree, each group's mean late arrival is
measured (a partition as its tap plus the middle of its Liberty clock tree paths, 1.70 ns) and
every group but the latest gets ``sg13g2_buf_2`` stages at its tap. From ``7_cts.log``::

    Top taps: 2016 free sinks, 120 clock gates over 1920 registers, 2 SRAMs
    Partition internal latency 1.699 ns
    Matched: top                3.161 ns
    Matched: gates              3.140 ns
    Matched: fifo               3.168 ns
    Matched: clock_tap_1        3.126 ns

The chains came to 4 stages at the free tap, 8 at the gate tap, 22 at the FIFO tap and one at
each partition tap. The first try put the centre on the column's centre line, between the FIFO
SRAMs, and the free tap's tree crossed an SRAM (an overflow of 298 on Metal4 over it at global
route). The centre moved west of the SRAMs, the band between them grew to 160 um so that the
uplink pins sit in it, and the SRAMs' Metal5 straps stand 30 um apart.

Flat, from ``checks/clock_tree.tcl`` on the netlists and SPEF of the second run's two sign-off runs::

    clock_tree: clk_core top flops         3934 pins  2.974 to 3.379 ns  median 3.205 ns
    clock_tree: clk_core partition flops   8592 pins  3.001 to 3.514 ns  median 3.282 ns
    clock_tree: clk_core partition SRAMs     40 pins  3.162 to 3.321 ns  median 3.238 ns
    clock_tree: clk_core top SRAMs            4 pins  3.340 to 3.342 ns  median 3.342 ns
    clock_tree: clk_core  12570 pins  insertion 2.974 to 3.514 ns  skew 0.541 ns

Route and ECO
-------------

Global route had no overflow. Detailed route took 10.5 minutes (the first pass took about 90),
and three rounds of antenna repair brought 67 nets to one. The ECO stage then found, on the
fill stage's extraction::

    before  setup 0.345 ns (0 endpoints), hold -0.141 ns (23 endpoints), slew 7, capacitance 0, fanout 16, antenna nets 1
    Repair added 46 cells and rerouted 43 nets
    after   setup 0.341 ns (0 endpoints), hold 0.028 ns (0 endpoints), slew 7, capacitance 0, fanout 3, antenna nets 0

The hold misses were the FIFO SRAMs' address and data inputs. The fanout figures count antenna
diodes, which sign-off leaves out. The seven slews were the top's ``scan_mode`` net, which is
held by case analysis in both modes and so was never buffered. A whole sign-off run of that
database (fresh clone of 6e95db6, with ``eco_mode_nets.tcl`` buffering ``scan_mode``) failed two
checks::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _32732_/A2 2.711 ns (at most 2.507)
    FAIL  drc          3 of 4 items passed
            fail rule/NW.b1: 5 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1513.86, 1898.78) in cdr_top

The slew was on a net that the flow saw inside its 10% margin, with sign-off's 12% more wire
capacitance at slow. The NW.b1 markers were at the west corners of a FIFO SRAM, where rows stop
0.96 um short of the SRAM's end and 15 um short of its pin edge, so the last cell of a row beside
the corner (an SRAM output buffer) stood 1.1 um from the SRAM's n-well. The top's own ECO script,
now ``eco_electrical.tcl``, repairs with a 20% margin and puts a hard blockage over 2.5 um beyond
each SRAM's west end, corners included, out of which the cells move and from which fillers are
removed::

    before  7 pins over their slew limit
    Moved 4 cells out of the SRAM corners
    Repair added 14 cells and rerouted 6 nets
    after   0 pins over their slew limit

To save a second run of the top's ECO stage, its two sessions (``eco.tcl``, then
``eco_electrical.tcl``) were run once in a scratch folder with the command line and thread count
that make uses, from the same ``10_fill.odb``. Their outputs, ``final.sha256`` and the stamp with
the key that ``make -n`` printed were then put in ``build/cdr_top``, and ``make final`` streamed
the GDS. The first session's report equals the one made earlier by make in ``build/``, figure for
figure. The second ``make -k signoff``, in a fresh clone of commit 4064898, found every stage fresh
(``make -n final`` printed nothing) and gave::

    SIGNOFF PASS cdr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Results
-------

========================================  ======================  ======================
figure                                    first pass (c8d9017)    this build (4064898)
========================================  ======================  ======================
die area, um2 (goal at most 8,200,000)    not recorded            8,098,901
setup, slow, sign-off                     +0.58 ns                +0.235 ns
hold, fast, sign-off                      -0.085 ns               +0.041 ns
flat setup, slow                          +0.584 ns               +0.235 ns
flat hold, fast                           -0.111 ns               +0.041 ns
flat insertion, slow                      2.78 to 3.75 ns         2.97 to 3.51 ns
flat skew, slow                           0.964 ns                0.541 ns
hold buffers, share of cell area          3.0%                    5.56%
IR drop, VDD and VSS                      0.14%                   0.17%, 0.12%
IR, both levels added                     0.25%                   0.32%, 0.23%
partition model against flat              .                       within 0.053 ns
longest scan chain                        984 flops               437 flops
========================================  ======================  ======================

The worst paths of the top's run at 4064898::

    setup/func/slow_1p08V_125C 0.23483 ns, u_error_counters.g_group[0].select_q[12]$_DFF_PN0_/Q to u_error_counters.group_count[2]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C 0.04091 ns, u_uplink_fifo.read_pointer[6]$_DFFE_PN0P_/Q to u_uplink_fifo.u_sram_low.u_macro/B_ADDR[6]
    removal/shift/fast_1p32V_m40C 0.14141 ns, rst_apb_n to u_reset_apb.release_second_stage$_DFF_PN0_/RESET_B

The flat checks passed in every mode and corner (``checks/flat_timing.tcl``: func slow setup
+0.235 ns and hold +0.076 ns, func fast hold +0.041 ns, shift fast hold +0.041 ns). The partition's
model was never more optimistic than the flat timing by more than 0.053 ns (hold at slow, at
``u_partition1/scan_out[0]``) against 0.14 ns. The scan shift simulation passed all 33 chains
(12,634 flops) and the voted-register check found 1,020 copies in each partition and 4,080 flat.

Release
-------

``signoff run --release`` on the same databases, in the same clone, gave::

    SIGNOFF PASS cdr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cdr_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` then wrote the hand-off set, with a manifest that names commit 4064898 and
both verdicts PASS. Not run: the IHP extra DRC rules, which both configurations leave out. Open:
the floorplan check on the placed top (``top_floorplan_keepout`` in ``signoff/pending``).
