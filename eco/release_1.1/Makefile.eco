# The line disable ECO's rules as they stand in the Makefile at commit c1607e8,
# kept for reference. They run only from a checkout of that commit.

# LINE DISABLE ECO
# Release 1.1 is an ECO on release 1.0's routed top, which the rules above
# still build unchanged. Its sources are a copy of the tracked sources with
# eco/line_disable.patch applied, synthesized by the same script and settings
# as the top. Each ECO step reads the database of the step before it, the
# first one release 1.0's, and is redone when its stamp changes. Run it as
# make eco, with no BLOCK or BUILD.
eco_build := build/thp_top_eco
eco_start := build/thp_top/final/thp_top.odb
eco_sources := $(shell git ls-files rtl model tb tests doc designs constraints flow/lib)
eco_design := $(eco_build)/src/designs/thp_top.json
eco_openroad := FLOW_BLOCK=thp_top FLOW_BUILD=$(eco_build) openroad -exit -no_init -threads $(threads_thp_top)
eco_session := flow/thp_top_eco/step.tcl flow/thp_top_eco/procs.tcl flow/lib/platform.tcl flow/lib/parasitics.tcl \
	flow/lib/design.tcl flow/thp_top/setup.tcl constraints/thp_top.func.sdc
.PHONY: eco-source eco-synth eco eco-build-guard

eco-source: $(eco_design)

$(eco_build)/source.sha256: $(eco_sources) eco/line_disable.patch FORCE
	$(call stamp,$(eco_sources) eco/line_disable.patch,)

# With no fuzz allowed, a hunk whose context has changed stops the copy. The
# faults of tests/faults, patched too, are written again with the copy's paths
# for the sign-off of the ECO, which plants them at the project's root.
$(eco_design): $(eco_build)/source.sha256
	rm -rf $(eco_build)/src
	mkdir -p $(eco_build)/src
	tar -cf - $(eco_sources) | tar -xf - -C $(eco_build)/src
	patch -p1 -d $(eco_build)/src --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		<eco/line_disable.patch
	rm -rf $(eco_build)/faults
	mkdir -p $(eco_build)/faults
	for fault in $(eco_build)/src/tests/faults/*.patch; do \
		sed -E 's,^(---|\+\+\+) ([ab])/,\1 \2/$(eco_build)/src/,' $$fault >$(eco_build)/faults/$$(basename $$fault); \
	done
	touch $@

# The file list is read from the patched design once the copy exists.
eco-synth: $(eco_build)/synth/thp_top.v

$(eco_build)/synth/source.sha256: $(eco_design) flow/lib/synth.tcl flow/lib/design.tcl FORCE
	$(call stamp,$(addprefix $(eco_build)/src/,$(shell jq -r '.files[]' $(eco_design))) flow/lib/synth.tcl \
		flow/lib/design.tcl,DESIGN=$(shell jq -c '{top, files, macros}' $(eco_design) | sha256sum | cut -c1-16))

# With BUILD=$(eco_build) the synthesis rule above names the same netlist.
ifneq ($(BUILD),$(eco_build))
$(eco_build)/synth/thp_top.v: $(eco_build)/synth/source.sha256
	@mkdir -p $(eco_build)/logs
	cd $(eco_build)/src && FLOW_BLOCK=thp_top FLOW_BUILD=$(CURDIR)/$(eco_build) \
		yosys -c $(CURDIR)/flow/lib/synth.tcl 2>&1 | tee $(CURDIR)/$(eco_build)/logs/synth.log
	@cat $(eco_build)/synth/counts.txt
endif

# ECO STEPS
# Each step is a session of its own. The routed database is extracted in a
# session of its own as well, and the final step extracts its own after
# writing it.
define eco_step
$(eco_build)/$(2).sha256: $(3) $(eco_session) flow/thp_top_eco/$(1).tcl FORCE
	$$(call stamp,$(3) $(eco_session) flow/thp_top_eco/$(1).tcl,THREADS=$(threads_thp_top))

$(eco_build)/$(2).odb: $(eco_build)/$(2).sha256
	@mkdir -p $(eco_build)/logs
	ECO_STEP=$(1) ECO_INPUT_DB=$(firstword $(3)) ECO_OUTPUT_DB=$$@ $(eco_openroad) flow/thp_top_eco/step.tcl \
		2>&1 | tee $(eco_build)/logs/$(1).log
endef

$(eval $(call eco_step,edit,eco_1_edit,$(eco_start) $(eco_build)/synth/thp_top.v build/thp_top/final/thp_top.v \
	flow/thp_top_eco/cones.py flow/thp_top/estimates.tcl))
$(eval $(call eco_step,route,eco_2_route,$(eco_build)/eco_1_edit.odb))
$(eval $(call eco_step,repair,eco_3_repair,$(eco_build)/eco_2_route.odb $(eco_build)/parasitics/eco_2_route.sha256 \
	flow/lib/extract_copy.tcl flow/thp_top/estimates.tcl))
$(eval $(call eco_step,final,eco_4_final,$(eco_build)/eco_3_repair.odb scripts/utilization.tcl))

$(eco_build)/parasitics/eco_2_route.sha256: $(eco_build)/eco_2_route.odb flow/lib/extract_copy.tcl \
		flow/lib/platform.tcl flow/lib/parasitics.tcl FORCE
	$(call stamp,$(eco_build)/eco_2_route.odb flow/lib/extract_copy.tcl flow/lib/platform.tcl flow/lib/parasitics.tcl,)

$(eco_build)/parasitics/eco_2_route.slow.spef: $(eco_build)/parasitics/eco_2_route.sha256
	FLOW_EXTRACT_DB=$(eco_build)/eco_2_route.odb FLOW_EXTRACT_PREFIX=$(eco_build)/parasitics/eco_2_route \
		$(eco_openroad) flow/lib/extract_copy.tcl 2>&1 | tee $(eco_build)/logs/extract_route.log

$(eco_build)/eco_3_repair.sha256: $(eco_build)/parasitics/eco_2_route.slow.spef

# GDS, views and hand-off come from the rules above. The ECO has no stage
# chain, so -o keeps make from walking release 1.0's stages in its folder.
eco: $(eco_build)/eco_4_final.odb
	$(MAKE) gds views handoff BLOCK=thp_top BUILD=$(eco_build) THREADS=$(threads_thp_top) -o $(eco_build)/5_final.odb

# Called with BUILD=$(eco_build) and without that -o, those rules would
# synthesize release 1.0's RTL into the ECO's folder, so they stop first.
ifeq ($(BUILD),$(eco_build))
$(eco_build)/synth/inputs.sha256: eco-build-guard
endif

eco-build-guard:
	@echo "$(eco_build) is built by make eco, which runs gds, views and handoff with -o $(eco_build)/5_final.odb"
	@false

