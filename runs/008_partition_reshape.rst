Partition at 51.5%, lane lock fix and views that carry the derates
==================================================================

The first whole pass routed the partition at 49.6%, because the growth factors of the outline
(1.20 for the tree and repair, 1.10 for hold buffers) overestimated what the flow adds. From the
floorplan's measured cell area (241,544 um2 at scan-flop size) to the routed cell area
(292,666 um2) the factor was 1.21, and the outline now uses it with a target of 51.5%, the middle
of the 51 to 52% band that ``checks/utilization.tcl`` holds. The SRAMs stand 10 um apart instead
of 40 um, since their pins are on one edge only, so the north row no longer sets the width. The
lane RTL changed for the false lock (review row R17) before this build, and the synthesized cell
area grew to 245,516 um2.

Two more changes went into the same build:

- Every data input has a diode beside its pin, and the abstract carries each pin's gate and
  diffusion areas (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``) from the cells on its net. The top no
  longer adds diodes beside the partition, which had broken the slew limit at 5.39 ns. One diode
  was left behind a buffer by repair (on ``scan_en``), so the global-route stage puts such diodes
  back on their port's net.
- Every used SRAM output drives one buffer at its pin. The worst SRAM output load is now 6.0 fF
  against 64 fF.

The build was made at commit 06f1930 (``make final``, 8 threads) and judged by a whole sign-off
run in a separate folder (``signoff run signoff/cdr_partition.toml -j 4``).

ECO stage
---------

The ECO stage found one hold miss and two fanout violations on the routed database and repaired
them. From ``reports/11_eco.rpt``::

    before  setup 0.893 ns (0 endpoints), hold -0.023 ns (1 endpoints), slew 0, capacitance 0, fanout 2, antenna nets 0
    Repair added 4 cells and rerouted 4 nets
    after   setup 0.894 ns (0 endpoints), hold 0.045 ns (0 endpoints), slew 0, capacitance 0, fanout 0, antenna nets 0

Timing views
------------

``checks/model_timing.tcl`` compared the Liberty model with flat timing at every partition pin on
the earlier layout and found the model optimistic at the inputs, by up to 0.55 ns in setup at the
slow corner. ``write_timing_model`` measures without the derates and with an ideal edge at each
input. The views stage now times each input with and without the derates and with a 0.5 ns edge,
raises the setup and hold values of the model by the difference, and puts ``max_transition``
0.5 ns on every data input, so the top must keep to that edge. From ``12_views_slow.log`` of the
trial partition::

    Raised 254 setup and hold values, setup by up to 0.420 ns, hold by up to 0.216 ns

Results
-------

========================================  ======================  ======================
figure                                    first pass (c42bb86)    this build (06f1930)
========================================  ======================  ======================
core, um                                  1,400.2 x 835.4         1,305.1 x 873.2
aspect                                    1.68:1                  1.49:1
die area, um2 (goal at most 1,160,000)    1,188,340               1,157,924
cells and macros over the core            49.6%                   51.4%
synthesized cells                         13,057                  13,252
setup, slow                               +0.987 ns               +0.897 ns
hold, fast                                +0.030 ns               +0.058 ns
worst SRAM output load                    .                       6.0 fF
insertion at slow, alone                  1.87 to 2.33 ns         1.87 to 2.34 ns
IR drop, VDD and VSS                      0.13%                   0.11%, 0.16%
power, workload, typical                  30.2 mW                 30.9 mW
========================================  ======================  ======================

The worst paths, from the run's ``report.json``::

    setup/func/slow_1p08V_125C 0.89705 ns, g_lane[4].u_lane.u_buffer.u_sram.u_macro/B_DOUT[0] to g_lane[4].u_lane.u_buffer.capture[0]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C 0.05826 ns, g_lane[2].u_lane.u_buffer.read_data[6]$_DFF_PN0_/Q to read_stage3$_DFF_PN0_/SCD
    removal/shift/fast_1p32V_m40C 0.094987 ns, rst_core_n to u_reset.release_second_stage$_DFF_PN0_/RESET_B

That run passed every check but two. ``record`` failed because the core, die and power figures
moved from the recorded ones and the new ``lock_seeds`` figures were not recorded yet, which the
whole run with ``--record`` writes. ``mutants`` caught 25 of 30, below 85%: the new lock
detector text drew a survivor (the lower balance bound of a good window stuck at 1) that no run
caught. The run ``lock_seeds`` now also checks that a lane on a line 1.3% fast does not lock
before 150 cycles, which catches it (26 of 30, 86.7%).

One weakness is known and not covered: with the straddle flag into the lock detector stuck at 0,
no bench run fails, since the straddle vote alone leaves about 0.1% of wrong locks in the model's
worst-case starts, too rare to show in 200 seeds.
