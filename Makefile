BLOCK ?= thp_tile
# Each level runs at a pinned thread count, since placement and routing give
# the same result only at the same count and the stamps record it.
threads_thp_tile := 4
threads_thp_top := 8
THREADS ?= $(threads_$(BLOCK))
BUILD ?= build/$(BLOCK)
PARAMS ?=

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE synth partition-views floorplan global_place place cts route final gds views clock-report flat-timing handoff models ci-place ci signoff clean

export FLOW_BLOCK := $(BLOCK)
export FLOW_BUILD := $(BUILD)
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init -threads $(THREADS)
rtl := $(shell jq -r '.files[]' designs/$(BLOCK).json)
partitions := $(shell echo 'source flow/lib/design.tcl; puts [design_partitions $(BLOCK)]' | tclsh)
partition_views := $(foreach p,$(partitions),$(addprefix build/$(p)/views/$(p),.lef _slow.lib _typ.lib _fast.lib))
design_hash := $(shell jq -c '{top, files, macros}' designs/$(BLOCK).json | sha256sum | cut -c1-16)
stage_inputs := flow/lib/stage.tcl flow/lib/platform.tcl flow/lib/parasitics.tcl flow/lib/design.tcl \
	flow/$(BLOCK)/scan_stitch.tcl flow/$(BLOCK)/setup.tcl constraints/$(BLOCK).func.sdc scripts/utilization.tcl

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so a fresh checkout with new file dates does not redo the flow. Only
# the design fields that synthesis reads count, not the testbench settings.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(BUILD)/logs
	FLOW_STAGE=$(1) $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(BUILD)/logs/$(1).log
endef

# SYNTHESIS
synth: $(BUILD)/synth/$(BLOCK).v

$(BUILD)/synth/inputs.sha256: designs/$(BLOCK).json $(rtl) flow/lib/synth.tcl flow/lib/design.tcl FORCE
	$(call stamp,$(rtl) flow/lib/synth.tcl flow/lib/design.tcl,DESIGN=$(design_hash) PARAMS=$(PARAMS))

$(BUILD)/synth/$(BLOCK).v: $(BUILD)/synth/inputs.sha256
	@mkdir -p $(BUILD)/logs
	FLOW_PARAMS="$(PARAMS)" yosys -c flow/lib/synth.tcl 2>&1 | tee $(BUILD)/logs/synth.log
	@cat $(BUILD)/synth/counts.txt

# PARTITION VIEWS
# PARTITION_DB (2_place.odb, say) takes them from an earlier stage of each partition.
partition-views: FORCE
	$(foreach p,$(partitions),$(MAKE) views BLOCK=$(p) BUILD=build/$(p) THREADS=$(threads_$(p)) \
		$(if $(PARTITION_DB),VIEWS_DB=build/$(p)/$(PARTITION_DB)) &&) true

# FLOORPLAN
floorplan: $(BUILD)/1_floorplan.odb

$(BUILD)/1_floorplan.sha256: $(BUILD)/synth/$(BLOCK).v $(stage_inputs) flow/$(BLOCK)/floorplan.tcl \
		flow/$(BLOCK)/pdn.tcl $(if $(partitions),partition-views) FORCE
	$(call stamp,$(BUILD)/synth/$(BLOCK).v $(stage_inputs) flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl \
		$(partition_views),DESIGN=$(design_hash) THREADS=$(THREADS))

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.sha256
	$(call run_stage,floorplan)

# LATER STAGES
# Each reads the database of the stage before it. A stage's stamp also holds
# the scripts that its own script sources.
sourced_cts := $(wildcard flow/$(BLOCK)/clock_trunk.tcl)
sourced_route := $(wildcard flow/$(BLOCK)/estimates.tcl)
sourced_final := $(sourced_route) flow/lib/extract_copy.tcl

define later_stage
$(1): $(BUILD)/$(2).odb

$(BUILD)/$(2).sha256: $(BUILD)/$(3).odb $(stage_inputs) flow/$(BLOCK)/$(1).tcl $(sourced_$(1)) FORCE
	$$(call stamp,$(BUILD)/$(3).odb $(stage_inputs) flow/$(BLOCK)/$(1).tcl $(sourced_$(1)),DESIGN=$(design_hash) THREADS=$(THREADS))

$(BUILD)/$(2).odb: $(BUILD)/$(2).sha256
	$$(call run_stage,$(1))
endef

$(eval $(call later_stage,global_place,2_1_gpl,1_floorplan))
$(eval $(call later_stage,place,2_place,2_1_gpl))
$(eval $(call later_stage,cts,3_cts,2_place))
$(eval $(call later_stage,route,4_route,3_cts))
$(eval $(call later_stage,final,5_final,4_route))

# FINAL FILES
# The final stage also writes the DEF and the netlist into final/.
final: $(BUILD)/final/$(BLOCK).odb

$(BUILD)/final/$(BLOCK).odb: $(BUILD)/5_final.odb
	@mkdir -p $(@D)
	cp $< $@

# GDS
# The DEF is streamed with the kit's layer map, which puts pins on datatype 2
# and their labels on 25, where the decks look for them. Cells, SRAMs and
# hardened partitions take their own layouts.
PYTHON ?= $(PYTHON_EXE)
kit_dir := $(PDK_ROOT)/ihp-sg13g2
platform_lef := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
kit_macros := $(shell echo 'source flow/lib/design.tcl; puts [design_kit_macros $(BLOCK)]' | tclsh)
stream_lefs := $(platform_lef)/sg13g2_tech.lef $(platform_lef)/sg13g2_stdcell.lef \
	$(foreach m,$(kit_macros),$(kit_dir)/libs.ref/sg13g2_sram/lef/$(m).lef) \
	$(foreach p,$(partitions),build/$(p)/views/$(p).lef)
stream_gds := $(kit_dir)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach m,$(kit_macros),$(kit_dir)/libs.ref/sg13g2_sram/gds/$(m).gds) \
	$(foreach p,$(partitions),build/$(p)/final/$(p).gds)

gds: $(BUILD)/final/$(BLOCK).gds

$(BUILD)/final/gds.sha256: $(BUILD)/final/$(BLOCK).odb flow/lib/stream_gds.py FORCE
	$(call stamp,$(BUILD)/final/$(BLOCK).def flow/lib/stream_gds.py $(stream_gds),)

# The kit's SRAM layout holds eight empty cells of its bit-cell kit.
$(BUILD)/final/$(BLOCK).gds: $(BUILD)/final/gds.sha256
	@mkdir -p $(BUILD)/logs
	$(PYTHON) flow/lib/stream_gds.py --def $(BUILD)/final/$(BLOCK).def --top $(BLOCK) \
		--map $(kit_dir)/libs.tech/klayout/tech/sg13g2.map $(addprefix --lef ,$(stream_lefs)) \
		$(addprefix --gds ,$(stream_gds)) $(if $(kit_macros),--allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_.*') \
		--out $@ 2>&1 | tee $(BUILD)/logs/gds.log

# CLOCK TREE REPORT
# Insertion from the clock pin to every flop, and each clock gate's flops, at
# the slow, typical and fast corners, on the final database with its extracted
# parasitics unless CLOCK_DB names another stage.
CLOCK_DB ?= $(BUILD)/final/$(BLOCK).odb
CLOCK_BUDGET ?= 2.0
clock_spef := $(if $(filter %/final/$(BLOCK).odb,$(CLOCK_DB)),-spef $(BUILD)/parasitics/5_final.slow.spef)

clock-report: FORCE
	@mkdir -p $(BUILD)/logs
	CLOCK_TREE_ARGS="-db $(CLOCK_DB) $(clock_spef) -sdc constraints/$(BLOCK).func.sdc \
		-budget $(CLOCK_BUDGET) -report $(BUILD)/reports/clock_tree_$(notdir $(basename $(CLOCK_DB))).rpt" \
		$(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(BUILD)/logs/clock_report.log

# FLAT TIMING
# Both levels' final netlists and SPEFs in one session a corner and mode:
# setup, hold, the dispatch hop and insertion from the clk pin to every flop.
flat-timing: FORCE
	scripts/flat/flat_sta.sh --jobs $(THREADS) --out build/flat

# VIEWS FOR THE LEVEL ABOVE
# Every corner is written in a session of its own, because with several
# corners loaded the fast view gets the slow clock-to-output times.
# VIEWS_DB can name an earlier database while the block is not yet routed.
VIEWS_DB ?= $(BUILD)/final/$(BLOCK).odb
views := $(addprefix $(BUILD)/views/$(BLOCK),.lef _slow.lib _typ.lib _fast.lib)
export FLOW_DB := $(VIEWS_DB)
export FLOW_CLOCK_TREE_BUILT := $(if $(filter %/1_floorplan.odb %/2_1_gpl.odb %/2_place.odb,$(VIEWS_DB)),0,1)

views: $(views)

$(BUILD)/views/inputs.sha256: $(VIEWS_DB) flow/lib/views.tcl flow/lib/platform.tcl flow/lib/parasitics.tcl \
		flow/lib/design.tcl constraints/$(BLOCK).func.sdc FORCE
	$(call stamp,$(VIEWS_DB) flow/lib/views.tcl flow/lib/platform.tcl flow/lib/parasitics.tcl flow/lib/design.tcl \
		constraints/$(BLOCK).func.sdc,CLOCK_TREE_BUILT=$(FLOW_CLOCK_TREE_BUILT))

$(BUILD)/views/$(BLOCK).lef: $(BUILD)/views/inputs.sha256
	@mkdir -p $(BUILD)/logs
	FLOW_CORNERS=slow FLOW_VIEW=lef $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(BUILD)/logs/views_lef.log

$(BUILD)/views/$(BLOCK)_%.lib: $(BUILD)/views/inputs.sha256
	@mkdir -p $(BUILD)/logs
	FLOW_CORNERS=$* FLOW_VIEW=lib $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log

# HAND-OFF VIEWS
# GDS, abstract, timing views at every corner, netlist, extracted parasitics
# per corner and the constraints of both modes, collected in one folder. The
# unscaled extraction is the typical corner. A level with partitions also gets
# their timing views, since its netlist instantiates them.
handoff_dir := $(BUILD)/handoff
modes := func shift
handoff_sdc := $(foreach m,$(modes),$(handoff_dir)/$(BLOCK).$(m).sdc)
final_spef := $(addprefix $(BUILD)/parasitics/5_final,.slow.spef .spef .fast.spef)
partition_libs := $(filter %.lib,$(partition_views))

# The project's constraints take the port delays' reference register from the
# sign-off SDC library, which chip integration does not have. The hand-off
# copies name that register, found on the final layout with its parasitics.
$(handoff_dir)/sdc.sha256: $(BUILD)/final/$(BLOCK).odb scripts/handoff/write_sdc.tcl FORCE
	$(call stamp,$(BUILD)/final/$(BLOCK).odb $(final_spef) scripts/handoff/write_sdc.tcl flow/lib/platform.tcl \
		$(foreach m,$(modes),constraints/$(BLOCK).$(m).sdc) $(partition_libs),)

$(handoff_dir)/$(BLOCK).%.sdc: $(handoff_dir)/sdc.sha256
	@mkdir -p $(BUILD)/logs
	FLOW_MODE=$* $(OPENROAD) scripts/handoff/write_sdc.tcl 2>&1 | tee $(BUILD)/logs/handoff_$*.log

handoff: gds views $(handoff_sdc)
	cp $(BUILD)/final/$(BLOCK).gds $(BUILD)/final/$(BLOCK).v $(views) $(partition_libs) $(handoff_dir)/
	cp $(BUILD)/parasitics/5_final.slow.spef $(handoff_dir)/$(BLOCK).slow.spef
	cp $(BUILD)/parasitics/5_final.spef $(handoff_dir)/$(BLOCK).typ.spef
	cp $(BUILD)/parasitics/5_final.fast.spef $(handoff_dir)/$(BLOCK).fast.spef
	@ls -l $(handoff_dir)

# COMMITTED MODELS
# The top's abstract and its slow and fast timing views are kept in models/
# for chip integration, a folder for each release. This target copies the
# built ones into the current release's folder, by hand after a release build,
# and sign-off checks that the committed copies equal the views that each
# later build writes.
models_release := release_1.3

models: $(addprefix build/thp_top/views/thp_top,.lef _slow.lib _fast.lib)
	mkdir -p models/$(models_release)
	cp $^ models/$(models_release)/

# CI
# Synthesis and global placement of the tile in one go. Every stage fails on
# an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply pin.
ci-place: FORCE
	$(MAKE) global_place BLOCK=thp_tile BUILD=build/thp_tile THREADS=$(threads_thp_tile)

ci: FORCE
	THREADS=$(THREADS) bash scripts/ci_checks.sh

# FULL SIGN-OFF
# Builds both levels to GDS, runs signoff on each and then the project's own
# checks. It takes hours and runs outside CI. RELEASE=1 runs signoff with the
# release bars. THREADS sets the top sign-off's cores and TILE_JOBS the tile's.
RELEASE ?= 0
TILE_JOBS ?= 7

signoff: FORCE
	THREADS=$(THREADS) TILE_JOBS=$(TILE_JOBS) RELEASE=$(RELEASE) bash scripts/full_signoff.sh

clean:
	rm -rf $(BUILD)
