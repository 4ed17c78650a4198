Integration notes
=================

These notes are for the chip team that places ``cdr_top`` in the concentrator. The block is
delivered as a hard macro with its own partitions already inside.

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

Each timing view of the partition is written in an OpenROAD session with only that corner
loaded, from the partition's own extracted parasitics and with no driving cell on its ports.

Pins and floorplan
------------------

- ``rx_samples`` enters on the west edge, each partition's 40 bits beside that partition. Lane 0
  of a partition is at its north end.
- ``up_valid``, ``up_data``, ``up_last``, ``up_ready``, ``clk_core`` and ``rst_core_n`` are in the
  middle of the east edge.
- APB, ``clk_apb``, ``rst_apb_n``, ``scan_en``, ``scan_mode`` and the top's thirteen scan chains are
  on the north edge. The twenty partition chains enter and leave on the west edge beside their
  partition.
- Signals are routed up to TopMetal1. TopMetal2 carries only the horizontal supply straps, which
  are the block's VDD and VSS pins and meet the chip's grid along their length.

Clocks and resets
-----------------

- ``clk_core`` (140 MHz) and ``clk_apb`` (50 MHz) are asynchronous to each other. Every crossing
  is inside the top, through two-flop synchronizers.
- The insertion delay to every flop and SRAM must stay at or below 5.1 ns at the slow corner, so
  that the chip can balance the block against the samplers and the serializer. ``runs/`` gives
  the measured figure.
- Both resets are active low, asserted asynchronously and released inside the block. A reset of
  one domain alone is specified in ``spec.rst``.
- In scan shift both clocks come from the tester at 25 MHz with ``scan_en`` and ``scan_mode`` at
  1. In functional mode both must be held at 0.

Port timing
-----------

The constraints assume 2.9 ns of external delay on ``rx_samples``, 3.6 ns on ``up_ready``,
3.2 ns on the ``up_*`` outputs and 10 ns on APB, against the mean clock arrival at the block's
port registers, a ``sg13g2_buf_2`` driver and 20 fF of load on every port.
