Integration notes
=================

These notes are for the chip team that places ``cdr_top`` in the concentrator. The block is
delivered as a hard macro with its own partitions already inside.

Deliverables
------------

``make final`` builds every view from the repository and the installed PDK:

=====================================================  ==================================================
file                                                   content
=====================================================  ==================================================
``build/cdr_top/final.gds``                            the block, partitions and SRAMs included
``build/cdr_top/final.v``                              the top's netlist, partitions as instances
``build/cdr_top/final.def``, ``final.odb``             the routed top
``build/cdr_partition/views/cdr_partition.lef``        the partition's abstract
``build/cdr_partition/views/cdr_partition_*.lib``      the partition's timing model, slow, typical, fast
``build/cdr_partition/views/cdr_partition.gds``        the partition's layout
``constraints/cdr_top.func.sdc``, ``.shift.sdc``       constraints by mode
``setup/make_platform.sh``                             the set-up script of the approved cell list
=====================================================  ==================================================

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
