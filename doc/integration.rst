Integration notes
=================

These notes are for the chip team that places ``cdr_top`` in the concentrator. The block is
delivered as a hard macro with its four partitions already inside. The figures are from the release
build of release 1.4 in run record 015 (both levels and the flat checks at commit beb3951).

Deliverables
------------

``make handoff`` collects the views in ``build/handoff/`` after a whole ``make -k signoff``. Every
file comes from the databases that the two sign-off runs judged: the hashes in each run's
``report.json`` must equal those of ``final.odb`` and ``final.gds``, the netlist and SPEF must be
unchanged since the session that wrote the database, and each partition view must carry the
hash of that database. The target builds nothing and stops when a stage is out of date with the
checked-out tree.

=============================================  ==================================================
file                                           content
=============================================  ==================================================
``cdr_top/cdr_top.gds``                        the block, partitions and SRAMs included
``cdr_top/cdr_top.lef``                        the block's abstract, written from ``final.odb``
``cdr_top/cdr_top.v``                          the routed netlist, partitions as instances
``cdr_top/cdr_top.spef``                       its parasitics, without the partitions
``cdr_top/cdr_top.func.sdc``, ``.shift.sdc``   constraints by mode
``cdr_partition/cdr_partition.gds``, ``.lef``  the partition's layout and abstract
``cdr_partition/cdr_partition_*.lib``          its timing model, slow, typical, fast
``cdr_partition/cdr_partition.v``, ``.spef``   its routed netlist and parasitics
``*/signoff_report.json``                      each level's sign-off report
``setup/make_platform.sh``                     the set-up script of the approved cell list
``setup/approved_cells.txt``                   the list that it writes
``manifest.txt``                               the commit, whether the tree was clean, each
                                               level's verdict and every file's SHA-256
=============================================  ==================================================

Outline and pins
----------------

The die is 1,784.6 x 3,636.4 um (6.49 mm2). The four partitions (1,315.2 x 880.7 um each) stand in a
column on the west side with channels of 26.5 um, and the top's own logic fills a column of
408.0 um on the east side. The two FIFO SRAMs stand upright against the east edge on either
side of a 160 um band at mid-height, with their pin edges facing west. Pins are on Metal3 on the
east and west edges and on Metal2 on the north edge.

=================  ==========  ===================================================================
edge               layer       pins
=================  ==========  ===================================================================
west               Metal3      ``rx_samples``, each partition's 40 bits beside that partition,
                               lane 0 of a partition at its north end, and the partition's five
                               scan chains beside its samples
east               Metal3      ``up_valid``, ``up_data``, ``up_last``, ``up_ready``,
                               ``rst_core_n`` and ``clk_core``, in the band between the FIFO
                               SRAMs at mid-height (y from 1,743.2 to 1,893.2 um, ``clk_core`` at
                               1,818.2 um)
north              Metal2      APB, ``clk_apb``, ``rst_apb_n``, ``scan_en``, ``scan_mode`` and the
                               thirteen top scan chains, over the east column (x from 1,384.6 to
                               1,741.6 um)
=================  ==========  ===================================================================

Signals are routed on Metal2 to TopMetal1 and nothing of the block's routing is on TopMetal2.

Power
-----

The block's VDD and VSS pins are its horizontal TopMetal2 straps (2.2 um wide, 75.6 um pitch),
which cover the whole die. The chip's grid must land on them along their length. Below them the
top has TopMetal1 stripes in its column and in the west strip, Metal1 rails, and TopMetal1
stripes over the FIFO SRAMs at a 30 um pitch, joined down to the SRAMs' Metal4 supply pins. Each partition brings its own TopMetal1 stripes, Metal5
straps over its SRAMs and Metal1 rails, and is joined to the TopMetal2 straps where they cross.

The static IR drop budget of 3% per rail is shared as 2.0% inside a partition and 1.0% in the
top. The sign-off runs feed the grid at every supply pin shape, so their figures show the drop
inside the block and not the chip's own.

==============  ========  ==============================  =====================================
level           budget    measured, VDD and VSS            run
==============  ========  ==============================  =====================================
cdr_partition   2.0%      0.13% and 0.11%                 signoff ``ir``
cdr_top         1.0%      0.14% and 0.15%                 signoff ``ir``
both added      3.0%      0.27% and 0.26%                 ``checks/ir_sum.py``
==============  ========  ==============================  =====================================

Clocks
------

``clk_core`` (140 MHz) enters at the middle of the east edge and ``clk_apb`` (50 MHz) on the
north edge. The two are asynchronous, and every crossing is inside the top, through two-flop
synchronizers or a handshake whose data is held steady. The core tree is built against the flat
design: the partitions, the top's free registers, its clock gates and the FIFO SRAMs each hang
from a tap of their own and are brought to one target latency.

At the slow corner, measured flat on both levels' netlists and parasitics:

========================================  =====================
figure                                    clk_core
========================================  =====================
insertion delay, every flop and SRAM      2.79 to 3.24 ns
skew                                      0.45 ns
limit                                     5.1 ns, 0.7 ns
========================================  =====================

The samplers and the serializer must be clocked with the same insertion delay, within the skew,
because every port budget below counts from the mean clock arrival at the block's registers.

Port timing
-----------

The constraints by mode are in ``constraints/``. Budgets are at the slow corner against the mean
clock arrival at the block's port registers, with a ``sg13g2_buf_2`` driver and 20 fF of load on
every port.

========================================  ===================  ===================
ports                                     func                 shift
========================================  ===================  ===================
``rx_samples``, input                     2.9 ns outside       10 ns outside
``up_ready``, input                       3.6 ns outside       10 ns outside
``up_valid``, ``up_data``, ``up_last``    3.2 ns outside       10 ns outside
APB inputs and outputs                    10 ns outside        10 ns outside
``scan_in``, ``scan_out``                 a quarter period     10 ns outside
``rst_core_n``, ``rst_apb_n``             asynchronous         10 ns outside
========================================  ===================  ===================

The minimum input delay is 0 ns on every input, in both modes. In shift mode the tester drives
``scan_in`` and the resets, and both clocks run at 25 MHz.

Frames
------

From release 1.2 each frame's last beat carries a trailer in bits 63:32: the lane mask in bits
51:32, a restart flag in bit 52 and the frame number within its alignment in bits 63:53
(``doc/interface.rst``, Uplink). A frame is still three beats, so the uplink rate and the port
timing are those of release 1.1. The serializer's far end should take a lane's byte only where
its mask bit is 1, start a new burst at each frame numbered 0, and treat a frame with the restart
flag as the first after data was discarded. Frames are delimited by ``up_last``: a core reset can
cut one, and the far end drops a frame whose length is not three beats.

Resets
------

Both resets are active low, asserted asynchronously and released through two-flop synchronizers
in their own domain. The partitions release the top's synchronized core reset through one more
stage, two cycles after the top.

- ``rst_core_n`` alone clears the lanes, deskew, FIFO and counters, and ``up_valid`` is 0 while
  it is asserted. It must be held low for at least four clk_apb cycles (80 ns). An APB read of a core register during the reset, or before the core has taken
  its configuration after the release, ends with ``apb_pslverr``. The first access after the
  release that the core answers normally is the one after ``CONFIG_STATUS`` bit 0 reads 0.
- ``rst_apb_n`` alone returns the register file to its defaults, which are then sent to the
  core. Frames and counters continue. The first access after the release is accepted. An access
  that depends on the core's status (a core register read, a ``CONFIG_STATUS`` read or a
  configuration write) waits two ``clk_apb`` cycles more, while the APB side takes that status
  through its synchronizer, and a read of a core register may wait until the defaults have
  reached the core.

``doc/interface.rst`` gives the register map and the outcome of every access that meets a reset.

Scan
----

Full scan uses ``sg13g2_sdfrbpq_2`` and ``sg13g2_sdfrbp_2``, with the clock gates' test enable on
``scan_en``. There are 33 chains, each with its own ``scan_in`` and ``scan_out`` pin:

=============  ===================================  ===========
chains         contents                             flops
=============  ===================================  ===========
0 to 19        chain ``5p + l``: lane ``l`` of       427 to 450
               partition ``p``
20 to 31       the top's core registers, three      362 to 363
               chains per partition's counter
               group
32             the APB domain                       110
=============  ===================================  ===========

The longest chain sets a load of 450 shift cycles. Shift runs at 25 MHz with ``scan_en`` and
``scan_mode`` at 1, both clocks from the tester. ``scan_en`` and ``scan_mode`` are not timed in
either mode, since the constraints hold them constant. The tester must change them only while
the clocks are stopped, and hold them for a full 40 ns period before the next edge. In
functional mode both must be 0.

Corners and cells
-----------------

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at slow, typical (1.20 V,
25 C) and fast (1.32 V, -40 C) for hold, with 5% OCV on cells and nets, 0.2 ns setup and 0.05 ns
hold uncertainty. Every netlist uses only the approved cells that ``setup/make_platform.sh``
writes from the installed kit: it removes every drive-1 cell that has a stronger variant, the
delay cells, and the four-input AND-OR-INVERT, OR-AND-INVERT and mux cells.

Timing model of the partition
-----------------------------

The top is signed off with each partition as its Liberty model, which ``write_timing_model``
derives from the routed partition, one corner a session. That command measures without the
derates and with an ideal edge at every input. The views stage therefore raises each input's
setup value by what the derates and a 0.5 ns input edge cost the paths behind it, and its hold
value by what the derates cost, and puts ``max_transition`` 0.5 ns on every data input, which
the top must keep to. The extracted capacitance is scaled by 1.12 at slow and 0.88 at fast.

``checks/model_timing.tcl`` compares the model with flat timing at every partition pin. The model
may be more pessimistic than the flat timing, and must never be more optimistic by more than
0.14 ns. The model still leaves out:

- the spread of the partition's internal clock, except pin by pin, since each arc holds the
  latency to the registers behind its pin and only the range remains as clock tree paths;
- the mean clock arrival that the port budgets count from, which the model view finds among the
  top's registers and the flat view among all registers (about 0.05 ns apart);
- crosstalk, which neither view includes.

Known limits
------------

- The top's sign-off configuration leaves the IHP extra DRC rules out, as a release does above
  10,000 cells. They pass on the partition in its sign-off. On the top they run in a run of their
  own, with density not checked: they passed on release 1.1's GDS (run record 011) and on
  release 1.3's signed-off GDS (run record 014), where the partitions were checked inside as
  well, and on release 1.4's signed-off GDS (run record 015). They were not run on release 1.2's.
- The IR figures come from a grid fed at every supply pin shape. The chip's own feed points are
  not known to the block.
- Open items stand in ``signoff/pending`` and in the README, with their figures.
