THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(CURDIR)/build/platform/ihp-sg13g2
RTL_DIR      ?= rtl
SDC_DIR      ?= constraints

export FLOW_HOME

PARTITION = cdr_partition
TOP       = cdr_top
SCRIPTS   = flow/scripts
RTL       = $(wildcard $(RTL_DIR)/*.sv)
TOP_RTL   = $(addprefix $(RTL_DIR)/, cdr_deskew.sv cdr_frame_builder.sv cdr_uplink_fifo.sv \
              cdr_apb_regs.sv cdr_error_counters.sv cdr_top.sv)

# ORFS for synthesis, and to run the own stages with the same environment
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  RTL_DIR=$(abspath $(RTL_DIR)) \
  SDC_FILE=$(abspath $(SDC_DIR))/$(1).func.sdc \
  NUM_CORES=$(THREADS)

stage = BUILD_DIR=$(CURDIR)/build/$(1) $(call orfs,$(1)) run \
  RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/$(2).tcl RUN_LOG_NAME_STEM=$(3)

.PHONY: all setup place final clean \
        synth-partition floorplan-partition scan-partition pdn-partition place-partition \
        stitch-partition cts-partition grt-partition route-partition final-partition gds-partition views-partition \
        synth-top floorplan-top scan-top pdn-top place-top \
        stitch-top cts-top grt-top route-top final-top gds-top

all: final

# SETUP
setup: $(PLATFORM_DIR)/config.mk

$(CURDIR)/build/platform/ihp-sg13g2/config.mk: setup/make_platform.sh
	setup/make_platform.sh

# PARTITION
synth-partition:     build/$(PARTITION)/1_synth.v
floorplan-partition: build/$(PARTITION)/2_floorplan.odb
scan-partition:      build/$(PARTITION)/3_scan.odb
pdn-partition:       build/$(PARTITION)/4_pdn.odb
place-partition:     build/$(PARTITION)/5_place.odb
stitch-partition:    build/$(PARTITION)/6_stitch.odb
cts-partition:       build/$(PARTITION)/7_cts.odb
grt-partition:       build/$(PARTITION)/8_grt.odb
route-partition:     build/$(PARTITION)/9_route.odb
final-partition:     build/$(PARTITION)/final.odb build/$(PARTITION)/synth.v
gds-partition:       build/$(PARTITION)/final.gds
views-partition:     build/$(PARTITION)/views/$(PARTITION)_fast.lib build/$(PARTITION)/views/$(PARTITION).gds

# TOP
synth-top:     build/$(TOP)/1_synth.v
floorplan-top: build/$(TOP)/2_floorplan.odb
scan-top:      build/$(TOP)/3_scan.odb
pdn-top:       build/$(TOP)/4_pdn.odb
place-top:     build/$(TOP)/5_place.odb
stitch-top:    build/$(TOP)/6_stitch.odb
cts-top:       build/$(TOP)/7_cts.odb
grt-top:       build/$(TOP)/8_grt.odb
route-top:     build/$(TOP)/9_route.odb
final-top:     build/$(TOP)/final.odb build/$(TOP)/synth.v
gds-top:       build/$(TOP)/final.gds

place: place-partition views-partition place-top
final: final-partition gds-partition views-partition final-top gds-top

# SYNTHESIS
build/$(PARTITION)/1_synth.v: $(filter-out $(TOP_RTL),$(RTL))
build/$(TOP)/1_synth.v: $(RTL)

build/%/1_synth.v: flow/%/config.mk $(SDC_DIR)/%.func.sdc $(SCRIPTS)/synth_canonicalize.tcl $(SCRIPTS)/synth_check.tcl | setup
	rm -rf build/$*/orfs
	$(call orfs,$*) $(CURDIR)/build/$*/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v
	NETLIST=$(CURDIR)/build/$*/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v $(call orfs,$*) run-yosys \
	  RUN_YOSYS_ARGS="-q -c $(CURDIR)/$(SCRIPTS)/synth_check.tcl"
	cp build/$*/orfs/reports/ihp-sg13g2/$*/base/synth_stat.txt build/$*/1_synth_stat.txt
	cp build/$*/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v $@

# OWN STAGES
LOAD = $(SCRIPTS)/load.tcl

build/%/2_floorplan.odb: build/%/1_synth.v $(SCRIPTS)/floorplan.tcl $(LOAD) flow/%/config.mk $(SDC_DIR)/%.func.sdc
	$(call stage,$*,floorplan,2_floorplan)

build/%/3_scan.odb: build/%/2_floorplan.odb $(SCRIPTS)/scan.tcl $(LOAD)
	$(call stage,$*,scan,3_scan)

build/%/4_pdn.odb: build/%/3_scan.odb $(SCRIPTS)/pdn.tcl $(LOAD)
	$(call stage,$*,pdn,4_pdn)

build/%/5_place.odb: build/%/4_pdn.odb $(SCRIPTS)/place.tcl $(LOAD) $(SDC_DIR)/%.func.sdc
	$(call stage,$*,place,5_place)

build/%/6_stitch.odb: build/%/5_place.odb $(SCRIPTS)/stitch.tcl $(LOAD)
	$(call stage,$*,stitch,6_stitch)

build/%/7_cts.odb: build/%/6_stitch.odb $(SCRIPTS)/cts.tcl $(LOAD) $(SDC_DIR)/%.func.sdc
	$(call stage,$*,cts,7_cts)

build/%/8_grt.odb: build/%/7_cts.odb $(SCRIPTS)/global_route.tcl $(LOAD)
	$(call stage,$*,global_route,8_grt)

build/%/9_route.odb: build/%/8_grt.odb $(SCRIPTS)/route.tcl $(LOAD)
	$(call stage,$*,route,9_route)

# The fill stage also writes final.v and final.def.
build/%/final.odb: build/%/9_route.odb $(SCRIPTS)/fill.tcl $(LOAD)
	$(call stage,$*,fill,10_fill)

build/%/final.gds: build/%/final.odb $(SCRIPTS)/stream.tcl
	$(call stage,$*,stream,11_stream)

build/%/synth.v: build/%/1_synth.v
	cp $< $@

# PARTITION VIEWS
# One corner a session, or the fast model takes the slow clock-to-output.
VIEWS = build/$(PARTITION)/views

$(VIEWS)/$(PARTITION)_slow.lib: build/$(PARTITION)/final.odb $(SCRIPTS)/views.tcl $(LOAD) $(SDC_DIR)/$(PARTITION).func.sdc
	VIEW_CORNER=slow $(call stage,$(PARTITION),views,12_views_slow)

$(VIEWS)/$(PARTITION)_typ.lib: $(VIEWS)/$(PARTITION)_slow.lib
	VIEW_CORNER=typ $(call stage,$(PARTITION),views,12_views_typ)

$(VIEWS)/$(PARTITION)_fast.lib: $(VIEWS)/$(PARTITION)_typ.lib
	VIEW_CORNER=fast $(call stage,$(PARTITION),views,12_views_fast)

$(VIEWS)/$(PARTITION).lef: $(VIEWS)/$(PARTITION)_slow.lib

$(VIEWS)/$(PARTITION).gds: build/$(PARTITION)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

build/$(TOP)/2_floorplan.odb: $(VIEWS)/$(PARTITION).lef $(VIEWS)/$(PARTITION)_slow.lib $(VIEWS)/$(PARTITION)_typ.lib \
                             $(VIEWS)/$(PARTITION)_fast.lib
build/$(TOP)/final.gds: $(VIEWS)/$(PARTITION).gds

clean:
	rm -rf build/$(PARTITION) build/$(TOP)

# OWN CHECKS
.PHONY: test-checks test-cells test-floorplan model-check bench-partition bench-top early-partition early-top floorplan-check ci

test-checks: test-cells test-floorplan

test-cells:
	checks/test_approved_cells.sh

test-floorplan: build/$(PARTITION)/5_place.odb
	checks/test_floorplan_targets.sh build/$(PARTITION)/5_place.odb

model-check:
	python3 model/check_model.py

cells-check: build/$(PARTITION)/1_synth.v build/$(TOP)/1_synth.v | setup
	python3 checks/approved_cells.py --list $(PLATFORM_DIR)/../approved_cells.txt build/$(PARTITION)/1_synth.v build/$(TOP)/1_synth.v

floorplan-check: build/$(PARTITION)/5_place.odb
	ODB=build/$(PARTITION)/5_place.odb LEVEL=$(PARTITION) CONFIG=flow/$(PARTITION)/config.mk \
	  openroad -exit -no_init -no_splash checks/floorplan_targets.tcl

# SIGN-OFF, PARTIAL
# Each partial run gets its own folder, since a run empties it.
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

bench-partition:
	signoff run signoff/$(PARTITION).toml --only $(SIGNOFF_CHECKS) -j $(THREADS) --out build/signoff/$(PARTITION).ci

bench-top:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_CHECKS) -j $(THREADS) --out build/signoff/$(TOP).ci

early-partition: build/$(PARTITION)/5_place.odb
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/5_place.odb -j $(THREADS)

early-top: build/$(TOP)/1_synth.v
	signoff run signoff/$(TOP).toml --early build/$(TOP)/1_synth.v -j $(THREADS)

# WHOLE SIGN-OFF
# Both levels from the committed files to GDS, then the sign-off command and the own checks.
# Run it as make -k signoff, so that one failure does not hide the others.
.PHONY: signoff signoff-partition signoff-top bench-lock-seeds

signoff: signoff-partition signoff-top own-checks test-checks bench-lock-seeds

signoff-partition: final
	signoff run signoff/$(PARTITION).toml -j $(THREADS)

signoff-top: final
	signoff run signoff/$(TOP).toml -j $(THREADS)

# The bench and CI run six seeds of lock_seeds, and this runs all 200.
bench-lock-seeds:
	LOCK_SEEDS=full TESTS=lock_seeds tb/run_bench.sh

# The flat timing and channel tests need the placed top, which CI does not build.
ci: bench-top bench-partition place-partition floorplan-check early-partition synth-top early-top cells-check \
    test-cells test-floorplan test-voted test-reset test-scan test-hold test-clock

include checks/checks.mk
