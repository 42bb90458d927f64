SHELL = /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE help synth tile_synth top_synth

help:
	@echo "synth            synthesis of both levels (tile_synth, top_synth)"
	@echo "tile_place       tile layout through detailed placement (tile_floorplan .. tile_repair)"
	@echo "tile_report      placed timing, area and trial global route of the tile"
	@echo "tile_route       clock tree and detailed routing of the tile (tile_cts)"
	@echo "tile_gds         GDS of the routed tile, after the ECO stage (tile_eco)"
	@echo "tile_final       final database, DEF, GDS and picture of the routed tile"
	@echo "tile_views       abstract LEF and Liberty views of the routed tile at SS, TT and FF"
	@echo "tile_picture     picture of the placed tile"
	@echo "tile_early       sign-off's early checks on the placed tile"
	@echo "top_place        top layout through detailed placement, on the tile's views"
	@echo "top_report       placed timing, SLVT share, trial global route and drop estimate of the top"
	@echo "top_picture      picture of the placed top"
	@echo "top_early        sign-off's early checks on the placed top"
	@echo "check            every check that CI runs, with a closing count"
	@echo "signoff          both levels rebuilt to GDS, their whole sign-off runs, the own scripts and the views"
	@echo "signoff_tile     the tile rebuilt to GDS and its whole sign-off run, unless nothing it reads changed"
	@echo "signoff_top      the same for the top, after the tile's"

include tools/tools.mk
-include tools/sim_tile.mk
-include tools/sim_top.mk
-include tools/sim_units.mk

TILE_RTL = rtl/srt_clock_gate.sv $(sort $(wildcard rtl/srt_tile*.sv))
TOP_RTL = $(sort $(wildcard rtl/*.sv))

# A build step depends on the checksum of its inputs, which is rewritten only when it differs, so
# that a step is redone when an input's content changes and never for its date alone.
FORCE:
checksum = mkdir -p $(@D) && sha256sum $(1) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
run_logged = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# synthesis: $(call synthesis,LEVEL,RTL_FILES)
define synthesis
build/$(1)/synth/inputs.sum: FORCE
	@$$(call checksum,$(2) tools/synth.tcl constraints/$(1).sdc constraints/$(1)_func.sdc)

build/$(1)/synth/synth.v: build/$(1)/synth/inputs.sum
	@echo "synthesis of $(1)"
	@$$(call run_logged,$$(SYNTH) $(1) $$(@D) $(2),$$(@D)/synth.log)
	@cat $$(@D)/figures.txt
endef
$(eval $(call synthesis,srt_tile,$(TILE_RTL)))
$(eval $(call synthesis,srt_top,$(TOP_RTL)))
tile_synth: build/srt_tile/synth/synth.v
top_synth: build/srt_top/synth/synth.v
synth: tile_synth top_synth

# parasitics of a routed level from its final DEF, as sign-off extracts them: the source of the
# tile's timing views, the top's view and the hand-off; the top reads the tile as its abstract
FLOW_BLOCK_LEF_srt_tile =
FLOW_BLOCK_LEF_srt_top = build/srt_tile/views/srt_tile.lef
define parasitics
build/$(1)/final.spef.sum: FORCE build/$(1)/final.def $(FLOW_BLOCK_LEF_$(1))
	@$$(call checksum,build/$(1)/final.def flow/common/extract.tcl $(FLOW_BLOCK_LEF_$(1)))

build/$(1)/final.spef: build/$(1)/final.spef.sum
	@echo "$(1) parasitics"
	@export FLOW_INPUT=build/$(1)/final.def FLOW_OUTPUT=build/$(1)/final $(if $(FLOW_BLOCK_LEF_$(1)),FLOW_BLOCK_LEF=$(FLOW_BLOCK_LEF_$(1))); \
	$$(call run_logged,$$(EXTRACT) flow/common/extract.tcl,build/$(1)/final.spef.log)
endef
$(eval $(call parasitics,srt_tile))
$(eval $(call parasitics,srt_top))

# layout: $(call layout_stage,LEVEL,STAGE,INPUT,EXTRA_INPUTS)
FLOW_SDC_srt_tile = constraints/srt_tile_flow.sdc
FLOW_SDC_srt_top = constraints/srt_top_flow.sdc
FLOW_TOP_LAYER_srt_tile = M6
FLOW_TOP_LAYER_srt_top = M7
FLOW_COMMON = flow/common/libraries.tcl flow/common/save.tcl $(FLOW_HOOKS)

define layout_stage
build/$(1)/$(2).sum: FORCE $(3)
	@$$(call checksum,$(3) flow/$(1)/$(2).tcl $(FLOW_COMMON) $(4) constraints/$(1).sdc $(FLOW_SDC_$(1)))

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	@echo "$(1) $(2)"
	@export FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_INPUT=$(3) FLOW_OUTPUT=build/$(1)/$(2) \
		FLOW_SDC=$(FLOW_SDC_$(1)) FLOW_TOP_LAYER=$(FLOW_TOP_LAYER_$(1)) FLOW_CORNER=SS; \
	$$(call run_logged,$$(PNR) flow/$(1)/$(2).tcl,build/$(1)/$(2).log)

build/$(1)/$(2).def: build/$(1)/$(2).odb
endef

include flow/srt_tile.mk
-include flow/srt_top.mk
-include tools/equiv.mk

-include checks/checks.mk
-include checks/signoff.mk

# checks that CI runs; each leaves a line in build/check and never stops the others
comma := ,
CHECKS = function_srt_tile function_srt_top sim_srt_tile sim_srt_top \
	early_srt_tile early_srt_top floorplan_srt_tile floorplan_srt_top equiv_srt_tile equiv_srt_top \
	routed_srt_tile routed_srt_top
check_step = mkdir -p build/check && start=$$(date +%s) && \
	if $(2) > build/check/$(1).log 2>&1; then verdict=pass; else verdict=FAIL; fi && \
	printf '%-5s %-20s %5d s  build/check/%s.log\n' $$verdict $(1) $$(( $$(date +%s) - start )) $(1) \
	| tee build/check/$(1).result

check:
	@rm -rf build/check
	@$(MAKE) --no-print-directory -k -j 3 $(addprefix check_,$(CHECKS)) || true
	@cat build/check/*.result
	@passed=$$(grep -c '^pass' build/check/*.result | awk -F: '{n += $$2} END {print n}'); \
	total=$$(ls build/check/*.result | wc -l); failed=$$(( $(words $(CHECKS)) - passed )); \
	echo "check: $$passed passed, $$failed failed"; test $$failed -eq 0

# sign-off's source checks and mutants, each level in its own folder
check_function_%:
	@$(call check_step,function_$*,signoff run signoff/$*.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out build/signoff/$*.function)

# the project's own simulations: model, cases, four-state and random-start runs, other sizes
check_sim_srt_tile:
	@$(call check_step,sim_srt_tile,$(MAKE) --no-print-directory tile-model tile-cases tile-random-starts tile-sizes)
check_sim_srt_top:
	@$(call check_step,sim_srt_top,$(MAKE) --no-print-directory top-sim unit-crossing)

# layout through placement, then sign-off's early checks and the floorplan check
check_early_srt_tile:
	@$(call check_step,early_srt_tile,$(MAKE) --no-print-directory tile_place && \
	signoff run signoff/srt_tile.toml --early build/srt_tile/5_detail.def --out build/signoff/srt_tile.early)
check_early_srt_top: check_early_srt_tile
	@$(call check_step,early_srt_top,$(MAKE) --no-print-directory top_place tile_views && \
	signoff run signoff/srt_top.toml --early build/srt_top/5_detail.def --out build/signoff/srt_top.early)
check_floorplan_srt_tile: check_early_srt_tile
	@$(call check_step,floorplan_srt_tile,$(MAKE) --no-print-directory check_floorplan_tile)
check_floorplan_srt_top: check_early_srt_top
	@$(call check_step,floorplan_srt_top,$(MAKE) --no-print-directory check_floorplan_top)

# pictures kept under runs/, made from the layout pictures
runs/%_placed.png: build/%/5_detail.png
	convert $< -resize 900x $@
runs/%_routed.png: build/%/final.png
	convert $< -resize 900x $@
pictures: tile_picture top_picture runs/srt_tile_placed.png runs/srt_top_placed.png \
	tile_final top_final runs/srt_tile_routed.png runs/srt_top_routed.png

# the routed levels, after the equivalence proofs have built them
check_routed_srt_tile: check_equiv_srt_tile
	@$(call check_step,routed_srt_tile,$(MAKE) --no-print-directory check_routed_tile)
check_routed_srt_top: check_equiv_srt_top
	@$(call check_step,routed_srt_top,$(MAKE) --no-print-directory check_routed_top)

# every level from the sources to GDS, ECO stages included, its whole sign-off run, then the
# project's own scripts on the results and the hand-off views. Each part resumes from saved results:
# a sign-off run is redone only when the content of what it reads has changed, and only one whole
# run goes at a time. SIGNOFF_FLAGS takes --record after a change that moves the figures, or --release.
.PHONY: signoff signoff_tile signoff_top handoff
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 11
SIGNOFF_SOURCES = $(TOP_RTL) $(sort $(wildcard tb/*.sv tb/cells/*)) design.json $(wildcard designs/*.json)
SIGNOFF_INPUTS_srt_tile = $(SIGNOFF_SOURCES) signoff/srt_tile.toml signoff/srt_tile.limits.toml \
	$(wildcard constraints/srt_tile*.sdc) build/srt_tile/synth/synth.v build/srt_tile/final.def build/srt_tile/final.gds
SIGNOFF_INPUTS_srt_top = $(SIGNOFF_SOURCES) signoff/srt_top.toml signoff/srt_top.limits.toml signoff/srt_top.bumps.toml \
	$(wildcard constraints/srt_top*.sdc) build/srt_top/synth/synth.v build/srt_top/final.def build/srt_top/final.gds \
	$(TILE_VIEWS) build/srt_tile/final.gds
build/signoff/%.sum: FORCE
	@$(call checksum,$(SIGNOFF_INPUTS_$*) $(wildcard signoff/pending))

build/signoff/%/report.json: build/signoff/%.sum
	@echo "$* whole sign-off run ($(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS))"
	@mkdir -p build/logs
	@start=$$(date +%s); status=0; \
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/$* > build/logs/signoff_$*.log 2>&1 || status=$$?; \
	grep -E '^SIGNOFF' build/logs/signoff_$*.log | tail -n 1; \
	echo "$* sign-off wall time $$(( $$(date +%s) - start )) s" | tee -a build/logs/signoff_$*.log; \
	if [ $$status -ne 0 ]; then grep -E '^(FAIL|OPEN)' build/logs/signoff_$*.log | head -20; rm -f $@; exit $$status; fi

signoff_tile:
	$(MAKE) --no-print-directory tile_final tile_views
	$(MAKE) --no-print-directory build/signoff/srt_tile/report.json
signoff_top: signoff_tile
	$(MAKE) --no-print-directory top_final
	$(MAKE) --no-print-directory build/signoff/srt_top/report.json
signoff: signoff_top
	$(MAKE) --no-print-directory own_signoff
	$(MAKE) --no-print-directory handoff

# sign-off's rule check reads a sample of the top's windows; a second draw reads others, and the
# windows of both draws are listed under runs/
.PHONY: top_drc_second_draw
TOP_DRC_SEED ?= 2
top_drc_second_draw:
	signoff run signoff/srt_top.toml --only drc --seed $(TOP_DRC_SEED) -j 4 --out build/signoff/srt_top.drc$(TOP_DRC_SEED)
runs/srt_top_drc_windows.txt: FORCE
	@{ echo "# generated by make runs/srt_top_drc_windows.txt (checks/drc_windows.py) from the drc folders of"; \
	  echo "# the whole sign-off run and of the draw with seed $(TOP_DRC_SEED); left, bottom, right, top in um"; \
	  $(PYTHON_EXE) checks/drc_windows.py whole=build/signoff/srt_top/drc \
	    seed$(TOP_DRC_SEED)=build/signoff/srt_top.drc$(TOP_DRC_SEED)/drc; } > $@.new && mv $@.new $@ || { cat $@.new; rm -f $@.new; exit 1; }

# Hand-off views of both levels, collected under build/handoff: GDS, abstract LEF, Liberty per
# corner (each written in a session of its own), the final netlists, parasitics, and the constraints
# of each mode with every value written out.
HANDOFF = build/handoff
$(HANDOFF)/srt_top/srt_top_%.lib: build/srt_top/final.odb build/srt_top/final.spef build/srt_tile/views/srt_tile_%.lib \
		flow/srt_top/view_liberty.tcl constraints/srt_top.sdc constraints/srt_top_view.sdc
	@echo "srt_top view $*"
	@mkdir -p $(@D)
	@export FLOW_CORNER=$* FLOW_INPUT=build/srt_top/final.odb FLOW_SPEF=build/srt_top/final.spef \
		FLOW_OUTPUT=$(@D)/srt_top_$* FLOW_TOP_LAYER=M7; \
	$(call run_logged,$(PNR) flow/srt_top/view_liberty.tcl,$(@D)/srt_top_$*.log)
$(HANDOFF)/srt_top/srt_top.lef: build/srt_top/final.odb flow/srt_top/view_lef.tcl
	@mkdir -p $(@D)
	@export FLOW_INPUT=build/srt_top/final.odb FLOW_OUTPUT=$(@D)/srt_top; \
	$(call run_logged,$(PNR) flow/srt_top/view_lef.tcl,$(@D)/srt_top_lef.log)
$(HANDOFF)/%/parasitics.spef: build/%/final.spef
	@mkdir -p $(@D)
	cp $< $@
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: build/$(1)/final.odb flow/common/handoff_sdc.tcl constraints/$(1).sdc constraints/$(1)_$(2).sdc
	@echo "$(1) constraints $(2)"
	@mkdir -p $$(@D)
	@export FLOW_LEVEL=$(1) FLOW_MODE=$(2) FLOW_INPUT=build/$(1)/final.odb FLOW_OUTPUT=$$@; \
	$$(call run_logged,$$(PNR) flow/common/handoff_sdc.tcl,$$(@D)/$(1)_$(2)_sdc.log)
endef
$(foreach level,srt_tile srt_top,$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))
HANDOFF_SDC = $(foreach level,srt_tile srt_top,$(foreach mode,func shift,$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

handoff: top_final tile_views $(EQUIV_NETLIST_srt_tile) $(foreach corner,SS TT FF,$(HANDOFF)/srt_top/srt_top_$(corner).lib) \
		$(HANDOFF)/srt_top/srt_top.lef $(HANDOFF)/srt_top/parasitics.spef $(HANDOFF)/srt_tile/parasitics.spef $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF)/srt_top $(HANDOFF)/srt_tile
	cp build/srt_top/final.gds $(HANDOFF)/srt_top/srt_top.gds
	cp build/srt_top/final.v $(HANDOFF)/srt_top/srt_top.v
	cp build/srt_tile/final.gds $(HANDOFF)/srt_tile/srt_tile.gds
	cp $(EQUIV_NETLIST_srt_tile) $(HANDOFF)/srt_tile/srt_tile.v
	cp $(TILE_VIEWS) $(HANDOFF)/srt_tile/
	@ls -l $(HANDOFF)/srt_top $(HANDOFF)/srt_tile
