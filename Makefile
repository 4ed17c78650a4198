THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(CURDIR)/build/platform/ihp-sg13g2
RTL_DIR      ?= rtl
SDC_DIR      ?= constraints

export FLOW_HOME

PARTITION = cdr_partition
TOP       = cdr_top
SCRIPTS   = flow/scripts
LOAD      = $(SCRIPTS)/load.tcl
PLATFORM  = build/platform/ihp-sg13g2/config.mk
VIEWS     = build/$(PARTITION)/views
RTL       = $(wildcard $(RTL_DIR)/*.sv)
TOP_RTL   = $(addprefix $(RTL_DIR)/, cdr_top_pkg.sv cdr_deskew.sv cdr_frame_trailer.sv cdr_frame_builder.sv \
              cdr_uplink_fifo.sv cdr_apb_regs.sv cdr_error_counters.sv cdr_top.sv)

rtl_$(PARTITION) = $(filter-out $(TOP_RTL),$(RTL))
rtl_$(TOP)       = $(RTL)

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

# CONTENT KEYS
# A target is remade when the key of its inputs differs from the key in its stamp under build/stamps/,
# or when one of its files is missing. Dates are never compared, so a fresh checkout keeps a build.
# A key hashes the target's own files, the keys of the targets it reads and the settings that reach
# the tools. THREADS goes into the OpenROAD stages only, since Yosys runs on one thread here.
key   = $(shell { printf '%s\n' '$(2)'; $(if $(1),sha256sum $(sort $(1));) } | sha256sum | cut -c1-64)
stamp = build/stamps/$(patsubst build/%,%,$(1))
fresh = $(and $(filter $(key_$(1)),$(file <$(call stamp,$(1)))),$(if $(filter-out $(wildcard $(1) $(2)),$(1) $(2)),,yes))

# Arguments: target, targets it reads, own files, settings, other files it writes
keyed = $(eval key_$(1) := $(call key,$(3),$(foreach input,$(2),$(key_$(input))) $(4))) \
  $(eval KEYED += $(1)) \
  $(if $(call fresh,$(1),$(5)),,$(eval STALE += $(1))$(eval $(1): FORCE $(2)))

unstamp = rm -f $(call stamp,$@)
restamp = mkdir -p $(dir $(call stamp,$@)) && echo $(key_$@) > $(call stamp,$@)

SYNTH_SETTINGS = $(value orfs)
STAGE_SETTINGS = $(value orfs) $(value stage) THREADS=$(THREADS)
SYNTH_FILES    = $(SCRIPTS)/synth_canonicalize.tcl $(SCRIPTS)/synth_check.tcl
VIEW_FILES     = $(VIEWS)/$(PARTITION)_slow.lib $(VIEWS)/$(PARTITION)_typ.lib $(VIEWS)/$(PARTITION)_fast.lib
views_of_$(TOP) = $(VIEW_FILES)
eco_patches_$(TOP) = $(SCRIPTS)/eco_electrical.tcl $(SCRIPTS)/eco_reroute.tcl
gds_of_$(TOP)   = $(VIEWS)/$(PARTITION).gds

level_keys = \
  $(call keyed,build/$(1)/1_synth.v,$(PLATFORM),$(rtl_$(1)) flow/$(1)/config.mk $(SDC_DIR)/$(1).func.sdc $(SYNTH_FILES),$(SYNTH_SETTINGS)) \
  $(call keyed,build/$(1)/synth.v,build/$(1)/1_synth.v) \
  $(call keyed,build/$(1)/2_floorplan.odb,build/$(1)/1_synth.v $(views_of_$(1)),$(SCRIPTS)/floorplan.tcl $(LOAD),$(STAGE_SETTINGS)) \
  $(call keyed,build/$(1)/3_scan.odb,build/$(1)/2_floorplan.odb,$(SCRIPTS)/scan.tcl) \
  $(call keyed,build/$(1)/4_pdn.odb,build/$(1)/3_scan.odb,$(SCRIPTS)/pdn.tcl) \
  $(call keyed,build/$(1)/5_place.odb,build/$(1)/4_pdn.odb,$(SCRIPTS)/place.tcl) \
  $(call keyed,build/$(1)/6_stitch.odb,build/$(1)/5_place.odb,$(SCRIPTS)/stitch.tcl) \
  $(call keyed,build/$(1)/7_cts.odb,build/$(1)/6_stitch.odb,$(SCRIPTS)/cts.tcl $(SCRIPTS)/trunk.tcl) \
  $(call keyed,build/$(1)/8_grt.odb,build/$(1)/7_cts.odb,$(SCRIPTS)/global_route.tcl) \
  $(call keyed,build/$(1)/9_route.odb,build/$(1)/8_grt.odb,$(SCRIPTS)/route.tcl) \
  $(call keyed,build/$(1)/10_fill.odb,build/$(1)/9_route.odb,$(SCRIPTS)/fill.tcl) \
  $(call keyed,build/$(1)/final.odb,build/$(1)/10_fill.odb,$(SCRIPTS)/eco.tcl $(eco_patches_$(1)),,$(addprefix build/$(1)/,final.v final.def final.spef final.sha256)) \
  $(call keyed,build/$(1)/final.gds,build/$(1)/final.odb $(gds_of_$(1)),$(SCRIPTS)/stream.tcl)

view_keys = \
  $(foreach corner,slow typ fast,\
    $(call keyed,$(VIEWS)/$(PARTITION)_$(corner).lib,build/$(PARTITION)/final.odb,$(SCRIPTS)/views.tcl,$(corner),\
      $(VIEWS)/$(PARTITION)_$(corner).spef $(VIEWS)/$(PARTITION)_$(corner).source.sha256 \
      $(if $(filter slow,$(corner)),$(VIEWS)/$(PARTITION).lef))) \
  $(call keyed,$(VIEWS)/$(PARTITION).gds,build/$(PARTITION)/final.gds)

$(call keyed,$(PLATFORM),,setup/make_platform.sh,FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT),build/platform/approved_cells.txt)
$(call level_keys,$(PARTITION))
$(call view_keys)
$(call level_keys,$(TOP))

FORCE:

.PHONY: all setup place final clean \
        synth-partition floorplan-partition scan-partition pdn-partition place-partition stitch-partition \
        cts-partition grt-partition route-partition fill-partition eco-partition gds-partition views-partition \
        synth-top floorplan-top scan-top pdn-top place-top stitch-top \
        cts-top grt-top route-top fill-top eco-top gds-top

all: final

# SETUP
setup: $(PLATFORM)

$(PLATFORM):
	$(unstamp)
	setup/make_platform.sh
	$(restamp)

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
fill-partition:      build/$(PARTITION)/10_fill.odb
eco-partition:       build/$(PARTITION)/final.odb build/$(PARTITION)/synth.v
gds-partition:       build/$(PARTITION)/final.gds
views-partition:     $(VIEW_FILES) $(VIEWS)/$(PARTITION).gds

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
fill-top:      build/$(TOP)/10_fill.odb
eco-top:       build/$(TOP)/final.odb build/$(TOP)/synth.v
gds-top:       build/$(TOP)/final.gds

place: place-partition views-partition place-top
final: eco-partition gds-partition views-partition eco-top gds-top

# SYNTHESIS
build/%/1_synth.v:
	$(unstamp)
	rm -rf build/$*/orfs
	$(call orfs,$*) $(CURDIR)/build/$*/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v
	NETLIST=$(CURDIR)/build/$*/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v $(call orfs,$*) run-yosys \
	  RUN_YOSYS_ARGS="-q -c $(CURDIR)/$(SCRIPTS)/synth_check.tcl"
	cp build/$*/orfs/reports/ihp-sg13g2/$*/base/synth_stat.txt build/$*/1_synth_stat.txt
	cp build/$*/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v $@
	$(restamp)

build/%/synth.v:
	$(unstamp)
	cp build/$*/1_synth.v $@
	$(restamp)

# OWN STAGES
build/%/2_floorplan.odb:
	$(unstamp)
	$(call stage,$*,floorplan,2_floorplan)
	$(restamp)

build/%/3_scan.odb:
	$(unstamp)
	$(call stage,$*,scan,3_scan)
	$(restamp)

build/%/4_pdn.odb:
	$(unstamp)
	$(call stage,$*,pdn,4_pdn)
	$(restamp)

build/%/5_place.odb:
	$(unstamp)
	$(call stage,$*,place,5_place)
	$(restamp)

build/%/6_stitch.odb:
	$(unstamp)
	$(call stage,$*,stitch,6_stitch)
	$(restamp)

build/%/7_cts.odb:
	$(unstamp)
	$(call stage,$*,cts,7_cts)
	$(restamp)

build/%/8_grt.odb:
	$(unstamp)
	$(call stage,$*,global_route,8_grt)
	$(restamp)

build/%/9_route.odb:
	$(unstamp)
	$(call stage,$*,route,9_route)
	$(restamp)

build/%/10_fill.odb:
	$(unstamp)
	$(call stage,$*,fill,10_fill)
	$(restamp)

# The ECO stage writes the netlist, DEF and SPEF in the session that writes the database. Their
# hashes are kept beside them, so that the hand-off can tie each file to the database it came from.
# A level's own ECO scripts follow in sessions of their own, each rewriting the same four files.
build/%/final.odb:
	$(unstamp)
	$(call stage,$*,eco,11_eco)
	$(foreach patch,$(basename $(notdir $(eco_patches_$*))),$(call stage,$*,$(patch),11_$(patch)) && ) true
	sha256sum $(addprefix build/$*/,final.odb final.v final.def final.spef) > build/$*/final.sha256
	$(restamp)

build/%/final.gds:
	$(unstamp)
	$(call stage,$*,stream,12_stream)
	$(restamp)

# PARTITION VIEWS
# One corner a session, or the fast model takes the slow clock-to-output. The slow session writes
# the LEF too. Each view keeps the hash of the database it was written from.
$(VIEWS)/$(PARTITION)_%.lib:
	$(unstamp)
	VIEW_CORNER=$* $(call stage,$(PARTITION),views,13_views_$*)
	sha256sum build/$(PARTITION)/final.odb > $(VIEWS)/$(PARTITION)_$*.source.sha256
	$(restamp)

$(VIEWS)/$(PARTITION).lef: | $(VIEWS)/$(PARTITION)_slow.lib

$(VIEWS)/$(PARTITION).gds:
	$(unstamp)
	mkdir -p $(VIEWS)
	cp build/$(PARTITION)/final.gds $@
	$(restamp)

# Layout pictures of both levels for runs/, drawn by KLayout from the GDS
.PHONY: pictures
picture = klayout -zz -rd gds=$(1) -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd width=$(2) -rd out=$(3) \
  -r $(SCRIPTS)/picture_gds.py

pictures: build/$(PARTITION)/final.gds build/$(TOP)/final.gds
	$(call picture,build/$(PARTITION)/final.gds,1600,runs/cdr_partition_final.png)
	$(call picture,build/$(TOP)/final.gds,1600,runs/cdr_top_final.png)
	$(call picture,build/$(TOP)/final.gds,420,runs/cdr_top_small.png)

clean:
	rm -rf build/$(PARTITION) build/$(TOP) build/stamps/$(PARTITION) build/stamps/$(TOP)

# OWN CHECKS
.PHONY: test-checks test-cells test-floorplan model-check bench-partition bench-top bench-long \
        early-partition early-top floorplan-check cells-check ci

test-checks: test-cells test-floorplan

test-cells:
	checks/test_approved_cells.sh

test-floorplan: build/$(PARTITION)/5_place.odb
	checks/test_floorplan_targets.sh build/$(PARTITION)/5_place.odb

model-check:
	python3 model/check_model.py
	python3 tests/cases/lock_windows.py --check
	python3 tests/cases/lock_offsets.py --check

cells-check: build/$(PARTITION)/1_synth.v build/$(TOP)/1_synth.v | setup
	python3 checks/approved_cells.py --list $(PLATFORM_DIR)/../approved_cells.txt build/$(PARTITION)/1_synth.v build/$(TOP)/1_synth.v

floorplan-check: build/$(PARTITION)/5_place.odb
	ODB=build/$(PARTITION)/5_place.odb LEVEL=$(PARTITION) CONFIG=flow/$(PARTITION)/config.mk \
	  $(check_openroad) checks/floorplan_targets.tcl

# Both placed levels, in make signoff. CI places the partition alone.
.PHONY: check-floorplan test-floorplan-top
own-checks: check-floorplan
test-checks: test-floorplan-top

check-floorplan: build/$(PARTITION)/5_place.odb build/$(TOP)/5_place.odb
	@status=0; \
	for level in $(PARTITION) $(TOP); do \
	  ODB=build/$$level/5_place.odb LEVEL=$$level CONFIG=flow/$$level/config.mk \
	    $(check_openroad) checks/floorplan_targets.tcl || status=1; \
	done; \
	exit $$status

test-floorplan-top: build/$(PARTITION)/5_place.odb build/$(TOP)/5_place.odb
	checks/test_floorplan_targets.sh build/$(PARTITION)/5_place.odb build/$(TOP)/5_place.odb

# The lane lock over the long list of seeds, too slow for the sign-off command's bench
# The bench and CI run six seeds of lock_seeds, and this runs all 200.
bench-long:
	LOCK_SEEDS=full TESTS=lock_seeds tb/run_bench.sh

# SIGN-OFF, PARTIAL
# Each partial run gets its own folder, since a run empties it, and the own checks and the
# hand-off read the folder of the whole run.
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

bench-partition:
	signoff run signoff/$(PARTITION).toml --only $(SIGNOFF_CHECKS) -j $(THREADS) --out build/signoff/$(PARTITION).ci

bench-top:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_CHECKS) -j $(THREADS) --out build/signoff/$(TOP).ci

early-partition: build/$(PARTITION)/5_place.odb
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/5_place.odb -j $(THREADS) \
	  --out build/signoff/$(PARTITION).early

early-top: build/$(TOP)/1_synth.v
	signoff run signoff/$(TOP).toml --early build/$(TOP)/1_synth.v -j $(THREADS) --out build/signoff/$(TOP).early

# WHOLE SIGN-OFF
# Both levels from the committed files to GDS, the sign-off command on each level, and the own
# checks and their tests. Run it as make -k signoff, so that one failure does not hide the others.
# The runs compare their figures with the committed runs/signoff.csv. RECORD=1 renews that file
# instead, in a run of its own before a release, so that a release run leaves the tree clean.
.PHONY: signoff signoff-partition signoff-top whole-signoff beside-build partition-side beside-top-signoff \
        after-top-signoff

SIGNOFF_JOBS  ?= $(THREADS)
SPARE_THREADS ?= 5

RECORD ?= 0
record = $(if $(filter 1,$(RECORD)),--record)

signoff-partition: eco-partition gds-partition
	signoff run signoff/$(PARTITION).toml $(record) -j $(SIGNOFF_JOBS)

signoff-top: final
	signoff run signoff/$(TOP).toml $(record) -j $(SIGNOFF_JOBS)

# The job count and the thread counts below share the 15 cores. The top's OpenROAD stages and its
# sign-off keep THREADS, and the work beside them takes the rest.
signoff:
	$(MAKE) -j 4 whole-signoff

# The top's sign-off reads the partition's run, and the flat checks read both runs.
whole-signoff: final beside-build .WAIT beside-top-signoff .WAIT after-top-signoff

# beside the top's build
beside-build: signoff-partition partition-side
beside-build: SIGNOFF_JOBS = $(SPARE_THREADS)

partition-side: bench-long test-cells test-antenna test-ir test-scan test-reset eco-partition gds-partition synth-top \
  .WAIT check-antenna-partition check-reset test-voted test-hold test-clock test-floorplan

# beside the top's sign-off
beside-top-signoff: signoff-top check-antenna-top check-floorplan check-hold check-util check-cells check-voted \
  check-scan test-floorplan-top test-flat test-util
beside-top-signoff: CHECK_THREADS = 2

# after both runs
after-top-signoff: check-flat check-clock check-ir check-model test-model
after-top-signoff: CHECK_THREADS = 3

# A file that signoff judged, unchanged since: arguments level, file
judged = grep -qF "\"$(2)\": \"$$(sha256sum < $(2) | cut -c1-64)\"" build/signoff/$(1)/report.json \
  || { echo "$(2) is not the file that build/signoff/$(1) judged"; exit 1; }

# HAND-OFF
# From the databases that the last whole sign-off runs judged, as the hashes in each report show.
# Nothing is built here, and a target that is out of date with the tree stops it. The folder is
# written aside and moved into place only when every file is in it.
HANDOFF = build/handoff
PARTIAL = build/handoff.partial
verdict = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' build/signoff/$(1)/report.json

.PHONY: handoff

handoff:
	@test -z "$(strip $(STALE))" || { echo "handoff: out of date with the tree: $(strip $(STALE))"; exit 1; }
	rm -rf $(HANDOFF) $(PARTIAL)
	mkdir -p $(PARTIAL)/$(PARTITION) $(PARTIAL)/$(TOP) $(PARTIAL)/setup

# judged databases, and the files written with them
	$(call judged,$(PARTITION),build/$(PARTITION)/final.odb)
	$(call judged,$(PARTITION),build/$(PARTITION)/final.gds)
	$(call judged,$(TOP),build/$(TOP)/final.odb)
	$(call judged,$(TOP),build/$(TOP)/final.gds)
	sha256sum --quiet -c build/$(PARTITION)/final.sha256 build/$(TOP)/final.sha256
	sha256sum --quiet -c $(patsubst %.lib,%.source.sha256,$(VIEW_FILES))
	$(call judged,$(TOP),$(VIEWS)/$(PARTITION).lef)
	$(call judged,$(TOP),$(VIEWS)/$(PARTITION)_slow.lib)
	$(call judged,$(TOP),$(VIEWS)/$(PARTITION)_typ.lib)
	$(call judged,$(TOP),$(VIEWS)/$(PARTITION)_fast.lib)
	$(call judged,$(TOP),$(VIEWS)/$(PARTITION).gds)
	$(call judged,$(TOP),$(SDC_DIR)/$(TOP).func.sdc)
	$(call judged,$(TOP),$(SDC_DIR)/$(TOP).shift.sdc)

# partition
	cp build/$(PARTITION)/final.gds $(PARTIAL)/$(PARTITION)/$(PARTITION).gds
	cp $(VIEWS)/$(PARTITION).lef $(VIEW_FILES) $(PARTIAL)/$(PARTITION)/
	cp build/$(PARTITION)/final.v $(PARTIAL)/$(PARTITION)/$(PARTITION).v
	cp build/$(PARTITION)/final.spef $(PARTIAL)/$(PARTITION)/$(PARTITION).spef
	cp build/signoff/$(PARTITION)/report.json $(PARTIAL)/$(PARTITION)/signoff_report.json

# top, its abstract written here from the judged database
	cp build/$(TOP)/final.gds $(PARTIAL)/$(TOP)/$(TOP).gds
	echo "read_db build/$(TOP)/final.odb; write_abstract_lef -bloat_occupied_layers $(PARTIAL)/$(TOP)/$(TOP).lef" \
	  > $(PARTIAL)/abstract.tcl
	openroad -exit -no_init -no_splash -threads $(THREADS) $(PARTIAL)/abstract.tcl > $(PARTIAL)/abstract.log 2>&1 \
	  || { tail -20 $(PARTIAL)/abstract.log; exit 1; }
	grep -q "^END LIBRARY" $(PARTIAL)/$(TOP)/$(TOP).lef
	rm $(PARTIAL)/abstract.tcl $(PARTIAL)/abstract.log
	$(call judged,$(TOP),build/$(TOP)/final.odb)
	cp build/$(TOP)/final.v $(PARTIAL)/$(TOP)/$(TOP).v
	cp build/$(TOP)/final.spef $(PARTIAL)/$(TOP)/$(TOP).spef
	cp $(SDC_DIR)/$(TOP).func.sdc $(SDC_DIR)/$(TOP).shift.sdc $(PARTIAL)/$(TOP)/
	cp build/signoff/$(TOP)/report.json $(PARTIAL)/$(TOP)/signoff_report.json

# set-up
	cp setup/make_platform.sh build/platform/approved_cells.txt $(PARTIAL)/setup/

# manifest
	{ \
	  echo "commit $$(git rev-parse HEAD)"; \
	  echo "tree $$(test -z "$$(git status --porcelain)" && echo clean || echo dirty)"; \
	  echo "signoff $(PARTITION) $$($(call verdict,$(PARTITION)))"; \
	  echo "signoff $(TOP) $$($(call verdict,$(TOP)))"; \
	  echo; \
	  cd $(PARTIAL) && find . -type f ! -name manifest.txt | sed 's|^\./||' | sort | xargs sha256sum; \
	} > $(PARTIAL)/manifest.txt
	mv $(PARTIAL) $(HANDOFF)
	cat $(HANDOFF)/manifest.txt

# The flat timing and channel tests need the placed top, which CI does not build.
ci: bench-top bench-partition place-partition floorplan-check early-partition synth-top early-top cells-check \
    test-cells test-floorplan test-voted test-reset test-scan test-hold test-clock test-ir test-antenna

include checks/checks.mk

# The kit's extra DRC rules on the top's GDS, which the top's sign-off leaves out as a release does
# above 10,000 cells. A run of its own, beside the others, with its own folder.
.PHONY: drc-extra-top

drc-extra-top: gds-top
	signoff run signoff/$(TOP)_extra_rules.toml --only drc -j $(SPARE_THREADS) --out build/signoff/$(TOP).extra_rules
