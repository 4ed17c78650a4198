THREADS ?= 4

# INPUTS
# Each level's latest database, unless given. The flat checks read the
# netlists and parasitics that signoff writes for each level.
CHECK_PARTITION_ODB ?= $(lastword $(sort $(wildcard build/cdr_partition/[0-9]_*.odb)))
CHECK_TOP_ODB       ?= $(lastword $(sort $(wildcard build/cdr_top/[0-9]_*.odb)))
CHECK_PARTITION_LIB ?= build/cdr_partition/views/cdr_partition_slow.lib
CHECK_PARTITION_CHAINS ?= $(wildcard build/cdr_partition/reports/*scan_chains.tsv)
CHECK_TOP_CHAINS    ?= $(wildcard build/cdr_top/reports/*scan_chains.tsv)
CHECK_HOLD_LOGS     ?= $(shell grep -l "hold buffers" build/cdr_partition/orfs/logs/*/*/*/*.log build/cdr_top/orfs/logs/*/*/*/*.log 2>/dev/null)

CHECK_FINAL_TOP_NETLIST       ?= build/signoff/cdr_top/layout/final.v
CHECK_FINAL_PARTITION_NETLIST ?= build/signoff/cdr_partition/layout/final.v
CHECK_FINAL_TOP_SPEF          ?= build/signoff/cdr_top/parasitics/{corner_name}.spef
CHECK_FINAL_PARTITION_SPEF    ?= build/signoff/cdr_partition/parasitics/{corner_name}.spef

check_openroad = openroad -exit -no_init -no_splash -threads $(THREADS)
check_flat = TOP_NETLIST=$(CHECK_FINAL_TOP_NETLIST) PARTITION_NETLIST=$(CHECK_FINAL_PARTITION_NETLIST) \
  TOP_SPEF=$(CHECK_FINAL_TOP_SPEF) PARTITION_SPEF=$(CHECK_FINAL_PARTITION_SPEF)

.PHONY: own-checks check-voted check-reset check-scan check-hold check-clock check-flat check-util \
        test-checks test-voted test-reset test-scan test-hold test-clock test-flat test-util

own-checks: check-voted check-reset check-scan check-hold check-clock check-flat check-util

# CHECKS
check-voted:
	checks/voted_registers.py $(CHECK_PARTITION_ODB)
	checks/voted_registers.py $(CHECK_TOP_ODB)

# The RTL, then the RTL top around the partition's netlist.
check-reset:
	checks/reset_xsim.sh
	checks/reset_xsim.sh $(CHECK_PARTITION_ODB)

check-scan:
	CHAIN_REPORTS="$(CHECK_PARTITION_CHAINS)" checks/scan_shift.sh $(CHECK_PARTITION_ODB)
	$(if $(CHECK_TOP_CHAINS),CHAIN_REPORTS="$(CHECK_TOP_CHAINS) $(CHECK_PARTITION_CHAINS)") \
	  checks/scan_shift.sh $(CHECK_TOP_ODB) $(CHECK_PARTITION_ODB)

check-hold:
	ODB=$(CHECK_PARTITION_ODB) HOLD_LOGS="$(filter build/cdr_partition/%,$(CHECK_HOLD_LOGS))" \
	  $(check_openroad) checks/hold_buffers.tcl
	ODB=$(CHECK_TOP_ODB) HOLD_LOGS="$(filter build/cdr_top/%,$(CHECK_HOLD_LOGS))" \
	  $(check_openroad) checks/hold_buffers.tcl

# Each level alone from its database, then flat from the hand-off files.
check-clock:
	@status=0; \
	ODB=$(CHECK_PARTITION_ODB) $(check_openroad) checks/clock_tree.tcl || status=1; \
	ODB=$(CHECK_TOP_ODB) PARTITION_LIB=$(CHECK_PARTITION_LIB) $(check_openroad) checks/clock_tree.tcl || status=1; \
	$(check_flat) sta -no_init -no_splash -exit -threads $(THREADS) checks/clock_tree.tcl || status=1; \
	exit $$status

check-flat:
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner $(check_flat) sta -no_init -no_splash -exit -threads $(THREADS) \
	      checks/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# The partition's timing model against the flat timing, pin by pin, in func at both corners.
CHECK_PARTITION_MODEL ?= build/cdr_partition/views/cdr_partition_{corner}.lib
.PHONY: check-model test-model
own-checks: check-model
test-checks: test-model

check-model:
	$(check_flat) PARTITION_LIB=$(CHECK_PARTITION_MODEL) THREADS=$(THREADS) checks/model_timing.sh slow fast

test-model:
	$(check_flat) PARTITION_LIB=$(CHECK_PARTITION_MODEL) THREADS=$(THREADS) checks/test_model_timing.sh

check-util:
	ODB=$(CHECK_PARTITION_ODB) $(check_openroad) checks/utilization.tcl
	ODB=$(CHECK_TOP_ODB) $(check_openroad) checks/utilization.tcl

# REJECTION TESTS
# Prerequisites only, so that the main Makefile's own recipe for test-checks stays.
test-checks: test-voted test-reset test-scan test-hold test-clock test-flat test-util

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
