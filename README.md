# Manistee CDR aggregator

The block recovers twenty 8b/10b links at 280 Mb/s from 4x oversampled sampler outputs,
deskews them on a per-burst alignment marker and sends frames of one byte per lane to the
uplink serializer as 64-bit valid/ready beats. It runs at 140 MHz on IHP SG13G2 with the
yield-approved cell list, as four hardened lane partitions (`cdr_partition`, five lanes and five
256x16 SRAMs each) and a top (`cdr_top`, deskew, frame builder, a FIFO in two 256x32 SRAMs, APB
registers and error counters). The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![cdr_top routed, the four partitions in the west column](runs/cdr_top_final.png)

**Status: not signed off.** `cdr_partition` signs off (SIGNOFF PASS, 28 checks, run at commit
3c80e1e on the layout built from commit c42bb86). `cdr_top` is routed to GDS and its first whole
sign-off run fails 9 checks, listed below and in [signoff/pending](signoff/pending). The RTL is
frozen at commit c42bb86: a later change needs a reason from a report, a review or a failing
test.

## Targets and results

Figures are from the sign-off command's whole runs (`build/signoff/NAME/report.json`) unless the
last column names one of the project's own checks. The top's run was made at commit 67e313f on
the layout that `make final` built from commit c8d9017, so it still holds the partition views from
before the partition's reset stage.

| target | requirement | cdr_partition | cdr_top | measured by |
|---|---|---|---|---|
| clock | 140 MHz, `clk_apb` 50 MHz | 7.14 ns met | 7.14 ns and 20 ns met | signoff `slack` |
| setup, slow corner, 5% OCV, 0.2 ns | at least 0 | +0.99 ns | +0.58 ns (flat +0.58 ns) | signoff `slack`; `checks/flat_timing.tcl` |
| hold, fast corner, 0.05 ns | at least 0 | +0.030 ns | **-0.085 ns** (flat **-0.111 ns**) | signoff `slack`; `checks/flat_timing.tcl` |
| port budgets 2.9, 3.6, 3.2, 10 ns | held in every mode | partition budgets derived from the top's | passed | signoff `sdc`, `constrained` |
| insertion delay to every flop and SRAM | at most 5.1 ns | 1.87 to 2.33 ns | 2.78 to 3.75 ns, flat | `checks/clock_tree.tcl` |
| clock skew | at most 0.7 ns | 0.46 ns | **0.96 ns**, flat | `checks/clock_tree.tcl` |
| hold buffers | under 10% of cell area | 5.4% | 3.0% | `checks/hold_buffers.tcl` |
| partition utilization | 52% | 49.6% routed | | `checks/utilization.tcl` |
| channels between partitions | at most 30 um | | 26.5 um | `checks/utilization.tcl` |
| static IR drop, per rail | 2.0% partition, 1.0% top | 0.13% | 0.14% | signoff `ir`, fed at every supply pin |
| static IR drop of both levels added, per rail | at most 3% | | 0.25% on VDD and on VSS | `checks/ir_sum.py` on the runs' IR logs |
| approved cells | only, in every netlist | routed netlist passes | routed netlists pass, flat | `checks/approved_cells.py` |
| voted-register copies | as in the RTL | 990 of 990 | 3,960 of 3,960 flat, none outside partitions | `checks/voted_registers.py` |
| uplink rate | at least 396 (nominal 600) beats per 1,000 cycles | 600 | 600 | bench run `workload` |
| DRC, LVS | clean | clean, clean | DRC clean, **LVS fails** | signoff `drc`, `lvs` |
| coverage | 90% of lines and branches | 98.1%, 97.7% | passed | signoff `coverage` |
| mutants | 85% of 30, 70% of 20 | 86.7%, 90% | 93.3%, 90% | signoff `mutants` |
| cells, synthesized | about 16,000 and 12,000 | 13,057 | 23,085 | signoff `size` |
| power, workload | | 30.2 mW | 36.0 mW | signoff `power` |

The IHP extra DRC rules were not run: they work on one core and had not finished after 40
minutes on the partition, and both configurations leave them out as a release does above 10,000
cells. The IR figures come from a grid fed at every supply pin shape, which shows little; the
chip's real feed points are not known to the block.

## What is closed and what is open

Closed:

- specification, interface, design review and the reference model, whose 21 checks pass
  (`make model-check`);
- the RTL at full size, five lanes per partition (the lane count is derived in
  [runs/001_first_synthesis.rst](runs/001_first_synthesis.rst));
- the testbench: twelve runs in about 6 s, bench, coverage and mutants passing at both levels;
- `cdr_partition` to GDS with its LEF, GDS and Liberty views, SIGNOFF PASS;
- the project's own checks, each with a test that shows it rejecting a bad input;
- scan: 25 chains stitched by location, and a shift simulation of the final netlists delivers
  the pattern through every chain (12,474 flops).

Open, each with its figure in [signoff/pending](signoff/pending):

- `cdr_top` was routed with the partition views from before the partition's reset stage, so
  `macros`, `lvs` and `levels` fail until the top is rebuilt from its floorplan;
- top hold at the fast corner (-0.085 ns at the top, -0.111 ns flat) and a removal miss in
  shift; the top now repairs hold to 0.15 ns, which reached +0.15 ns at global route in a
  retry ([runs/006_top_global_route_retry.rst](runs/006_top_global_route_retry.rst)) but has not
  been routed and signed off;
- slew at the antenna diodes beside the partition inputs, one load over its limit on a FIFO SRAM
  output, and one antenna net;
- flat clock skew of 0.96 ns against 0.7 ns, set by the FIFO SRAMs' clock pins;
- the top's core scan chains are 984 flops long against the plan's 700;
- `make -k signoff` has not been run end to end from a clean checkout; its stages ran one by one
  in the working tree (see [runs/005_first_whole_signoff.rst](runs/005_first_whole_signoff.rst));
- `make handoff` has been tried only on the databases and runs above, where the top's verdict is
  FAIL.

## Use

The test command is `.ci/run`, which runs `make -k ci`: the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the partition's flow through placement with the floorplan
check and `signoff run --early`, the top's synthesis with `signoff run --early`, the
approved-cell check on both netlists and the project's check tests.

| target | what it builds |
|---|---|
| `make setup` | the run-time platform copy with the approved cell list (`setup/make_platform.sh`) |
| `make place` | both levels through placement; the top needs the partition finished and its views written first |
| `make final` | both levels to GDS, with the partition's LEF, GDS and Liberty (slow, typical, fast) |
| `make -k signoff` | `make final`, then `signoff run --record` on the partition and then the top, the project's own checks and their tests |
| `make own-checks` | the project's own checks on the final databases and routed netlists, and `make bench-long` |
| `make handoff` | `build/handoff/` from the databases that the last whole sign-off runs judged, with a manifest |
| `make model-check` | the reference model's checks (`model/check_model.py`) |
| `tb/run_bench.sh` | the bench alone in Verilator, every run |
| `make bench-long` | the bench's lane lock run over the long list of seeds |

Each stage has its own target too, `STAGE-partition` and `STAGE-top` (synth, floorplan, scan, pdn,
place, stitch, cts, grt, route, fill, eco, gds), and `views-partition`.

`THREADS` (default 4) sets the thread count of every tool run. Outputs go to `build/`.

Tools: the `signoff` command (the project's sign-off, installed on the machine), OpenROAD-flow-
scripts with the IHP SG13G2 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3. The IHP SG13G2 PDK is read from `$PDK_ROOT/ihp-sg13g2`, and no
file of it is copied into the repository.

## Build

`make final` runs synthesis in ORFS and then the own stages in `flow/scripts/`, each in an
OpenROAD session that reads the previous database and writes its own (`build/LEVEL/N_stage.odb`):
floorplan, scan, pdn, place, stitch, cts, global_route, route and fill (`10_fill.odb`). The ECO
stage (`eco.tcl`) reads `10_fill.odb` and writes `final.odb` with `final.v`, `final.def` and
`final.spef` from the same session, and the stream stage writes `final.gds` from the DEF. For now
the ECO stage changes nothing. The partition's views (`views.tcl`, one corner a session) are
written from its `final.odb`, and the top is built on them.

A target is rebuilt when the content of its inputs changes, and dates are never compared. Each
target has a stamp under `build/stamps/`, at the target's own path, which holds the key that the
target was built with. The key is the SHA-256 of:

- the files that the stage reads itself: its Tcl scripts, and for synthesis the RTL, the level's
  `config.mk`, its functional SDC and the synthesis scripts;
- the keys of the targets that it reads, which carries every earlier input along the chain (the
  top's floorplan also takes the keys of the partition's Liberty views, and the top's stream the
  key of the partition's GDS);
- the ORFS command lines of the Makefile, and `THREADS` for the OpenROAD stages, whose results
  can depend on the thread count. Yosys runs on one thread here, so synthesis leaves it out.

Make computes every key when it starts (about 0.2 s) and gives a target a prerequisite only when
its key differs from its stamp or one of its files is missing. A stage deletes its stamp before it
runs and writes the new key last, so an interrupted stage runs again. A fresh checkout or a
`touch` therefore rebuilds nothing, and `make -n final` lists exactly the stages that would run.
Note that a build made with `THREADS=4` is redone from the floorplan with `THREADS=8`.

Tool and kit versions are not part of the keys, beyond the paths `FLOW_HOME` and `PDK_ROOT`:
run `make clean` after an update of OpenROAD, ORFS or the PDK. An output that was deleted is
rebuilt from the same inputs, and the stages after it are kept.

We checked the keys on a copy of the previous build with stamps written for it by hand. After a
`touch` of every committed file, `make -n final` printed nothing. After a change to
`flow/scripts/floorplan.tcl` it listed the partition from its floorplan to its GDS and views, and
the whole top after its synthesis. No stage was run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cdr_pkg.sv` holds `LANES` and the loop constants |
| `tb/` | the self-checking testbench of `cdr_top` |
| `model/` | the Python reference model and its checks |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `setup/` | the set-up script that derives the approved cell list from the kit |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `checks/` | the project's own checks, each with a test that shows it failing on a bad input |
| `runs/` | the run table, run records and layout pictures |
| `doc/` | specification, interface, design review, integration notes |
