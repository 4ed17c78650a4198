THREADS ?= 8
CHECK_THREADS ?= $(THREADS)

# INPUTS
# The final databases and routed netlists of both levels, as the ECO stage wrote them. The flat
# checks read the netlists and parasitics that signoff exported from those databases, and the IR
# check its drop figures, so each level's whole run must have judged the current final.odb.
CHECK_PARTITION_ODB     ?= build/cdr_partition/final.odb
CHECK_TOP_ODB           ?= build/cdr_top/final.odb
CHECK_PARTITION_NETLIST ?= build/cdr_partition/final.v
CHECK_TOP_NETLIST       ?= build/cdr_top/final.v
CHECK_PARTITION_SPEF    ?= build/cdr_partition/final.spef
CHECK_PARTITION_CHAINS  ?= build/cdr_partition/reports/6_scan_chains.tsv
CHECK_TOP_CHAINS        ?= build/cdr_top/reports/6_scan_chains.tsv
CHECK_APPROVED          ?= build/platform/approved_cells.txt

# The stages that repair hold
hold_logs = $(addprefix build/$(1)/orfs/logs/ihp-sg13g2/$(1)/base/,7_cts.log 8_grt.log)

CHECK_FINAL_TOP_NETLIST       ?= build/signoff/cdr_top/layout/final.v
CHECK_FINAL_PARTITION_NETLIST ?= build/signoff/cdr_partition/layout/final.v
CHECK_FINAL_TOP_SPEF          ?= build/signoff/cdr_top/parasitics/{corner_name}.spef
CHECK_FINAL_PARTITION_SPEF    ?= build/signoff/cdr_partition/parasitics/{corner_name}.spef

check_openroad = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
check_flat = TOP_NETLIST=$(CHECK_FINAL_TOP_NETLIST) PARTITION_NETLIST=$(CHECK_FINAL_PARTITION_NETLIST) \
  TOP_SPEF=$(CHECK_FINAL_TOP_SPEF) PARTITION_SPEF=$(CHECK_FINAL_PARTITION_SPEF)

# Both levels' whole runs are of the databases that the other checks read
check_judged = $(call judged,cdr_partition,$(CHECK_PARTITION_ODB)) && $(call judged,cdr_top,$(CHECK_TOP_ODB))

.PHONY: own-checks check-voted check-cells check-reset check-scan check-hold check-clock check-flat check-util \
        check-ir test-checks test-voted test-reset test-scan test-hold test-clock test-flat test-util test-ir

own-checks: check-flat check-clock check-ir check-hold check-util check-cells check-voted check-scan check-reset \
            bench-long

# CHECKS
# Every command of a check runs, so that a failure at one level does not hide the other.

# Each level alone, then the top with the four partitions in it
check-voted:
	@status=0; \
	checks/voted_registers.py $(CHECK_PARTITION_NETLIST) || status=1; \
	checks/voted_registers.py $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) || status=1; \
	exit $$status

check-cells:
	@status=0; \
	python3 checks/approved_cells.py --list $(CHECK_APPROVED) $(CHECK_PARTITION_NETLIST) || status=1; \
	python3 checks/approved_cells.py --list $(CHECK_APPROVED) $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) || status=1; \
	exit $$status

# The RTL, then the RTL top around the partition's netlist.
check-reset:
	@status=0; \
	checks/reset_xsim.sh || status=1; \
	checks/reset_xsim.sh $(CHECK_PARTITION_NETLIST) || status=1; \
	exit $$status

check-scan:
	@status=0; \
	CHAIN_REPORTS="$(CHECK_PARTITION_CHAINS)" checks/scan_shift.sh $(CHECK_PARTITION_NETLIST) || status=1; \
	CHAIN_REPORTS="$(CHECK_TOP_CHAINS) $(CHECK_PARTITION_CHAINS)" \
	  checks/scan_shift.sh $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) || status=1; \
	exit $$status

check-hold:
	@status=0; \
	ODB=$(CHECK_PARTITION_ODB) HOLD_LOGS="$(call hold_logs,cdr_partition)" $(check_openroad) checks/hold_buffers.tcl || status=1; \
	ODB=$(CHECK_TOP_ODB) HOLD_LOGS="$(call hold_logs,cdr_top)" $(check_openroad) checks/hold_buffers.tcl || status=1; \
	exit $$status

# The partition alone from its database and SPEF, then flat. The top alone is not judged, since
# each partition's clock pin would stand in for the partition's whole tree.
check-clock:
	@status=0; \
	ODB=$(CHECK_PARTITION_ODB) SPEF=$(CHECK_PARTITION_SPEF) $(check_openroad) checks/clock_tree.tcl || status=1; \
	{ $(check_judged); } && $(check_flat) sta -no_init -no_splash -exit -threads $(CHECK_THREADS) checks/clock_tree.tcl || status=1; \
	exit $$status

check-flat:
	@$(check_judged)
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner $(check_flat) sta -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	      checks/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Antennas in the GDS of each level, without the kit's credit for a driver that only a higher metal
# joins. Each level has a folder of its own, since the check writes its deck beside the report. The
# top takes about 38 minutes.
CHECK_PARTITION_GDS ?= build/cdr_partition/final.gds
CHECK_TOP_GDS       ?= build/cdr_top/final.gds
.PHONY: check-antenna check-antenna-partition check-antenna-top test-antenna
own-checks: check-antenna
test-checks: test-antenna

antenna_strict = mkdir -p build/checks/antenna/$(1) && \
  python3 checks/antenna_strict.py --gds $(2) --top-cell $(1) --report build/checks/antenna/$(1)/$(1).lyrdb

check-antenna: check-antenna-partition check-antenna-top

check-antenna-partition:
	@$(call antenna_strict,cdr_partition,$(CHECK_PARTITION_GDS))

check-antenna-top:
	@$(call antenna_strict,cdr_top,$(CHECK_TOP_GDS))

test-antenna:
	checks/test_antenna_strict.sh

# The partition's timing model against the flat timing, pin by pin, in func at both corners.
CHECK_PARTITION_MODEL ?= build/cdr_partition/views/cdr_partition_{corner}.lib
.PHONY: check-model test-model
own-checks: check-model
test-checks: test-model

check-model:
	$(check_flat) PARTITION_LIB=$(CHECK_PARTITION_MODEL) THREADS=$(CHECK_THREADS) checks/model_timing.sh slow fast

test-model:
	$(check_flat) PARTITION_LIB=$(CHECK_PARTITION_MODEL) THREADS=$(CHECK_THREADS) checks/test_model_timing.sh

check-util:
	@status=0; \
	ODB=$(CHECK_PARTITION_ODB) $(check_openroad) checks/utilization.tcl || status=1; \
	ODB=$(CHECK_TOP_ODB) $(check_openroad) checks/utilization.tcl || status=1; \
	exit $$status

check-ir:
	@$(check_judged)
	python3 checks/ir_sum.py build/signoff/cdr_partition build/signoff/cdr_top

# REJECTION TESTS
# Prerequisites only, so that the main Makefile's own recipe for test-checks stays.
test-checks: test-voted test-reset test-scan test-hold test-clock test-flat test-util test-ir

test-voted:
	checks/test_voted_registers.sh

test-reset:
	checks/test_reset_xsim.sh

test-scan:
	checks/test_scan_shift.sh

test-hold:
	checks/test_hold_buffers.sh

test-clock:
	checks/test_clock_tree.sh

test-flat:
	checks/test_flat_timing.sh

test-util:
	checks/test_utilization.sh

test-ir:
	checks/test_ir_sum.sh
