.PHONY: tile_floorplan tile_grid tile_global tile_repair tile_place tile_cts tile_route tile_eco \
	tile_final tile_gds tile_report tile_views tile_picture tile_early tile_pins

# placement
$(eval $(call layout_stage,srt_tile,1_floorplan,build/srt_tile/synth/synth.v,flow/srt_tile/pins.tcl flow/srt_tile/straps.tcl flow/common/scan_swap.tcl))
$(eval $(call layout_stage,srt_tile,2_grid,build/srt_tile/1_floorplan.odb,flow/srt_tile/straps.tcl))
$(eval $(call layout_stage,srt_tile,3_global,build/srt_tile/2_grid.odb,flow/common/scan_stitch.tcl))
$(eval $(call layout_stage,srt_tile,4_repair,build/srt_tile/3_global.odb,))
$(eval $(call layout_stage,srt_tile,5_detail,build/srt_tile/4_repair.odb,))
tile_floorplan: build/srt_tile/1_floorplan.def
tile_grid: build/srt_tile/2_grid.def
tile_global: build/srt_tile/3_global.def
tile_repair: build/srt_tile/4_repair.def
tile_place: build/srt_tile/5_detail.def

# clock tree, routing, ECO and the final database
$(eval $(call layout_stage,srt_tile,6_cts,build/srt_tile/5_detail.odb,flow/srt_tile/corners.tcl))
$(eval $(call layout_stage,srt_tile,7_route,build/srt_tile/6_cts.odb,flow/srt_tile/corners.tcl))
$(eval $(call layout_stage,srt_tile,8_eco,build/srt_tile/7_route.odb,flow/srt_tile/corners.tcl))
$(eval $(call layout_stage,srt_tile,final,build/srt_tile/8_eco.odb,))
tile_cts: build/srt_tile/6_cts.def
tile_route: build/srt_tile/7_route.def
tile_eco: build/srt_tile/8_eco.def

# GDS of the final DEF, streamed by KLayout
build/srt_tile/gds.sum: FORCE build/srt_tile/final.def
	@$(call checksum,build/srt_tile/final.def flow/srt_tile/gds.py)

build/srt_tile/final.gds: build/srt_tile/gds.sum
	@echo "srt_tile gds"
	@$(call run_logged,klayout -zz -rd def_file=build/srt_tile/final.def -rd gds=$@ -r flow/srt_tile/gds.py,build/srt_tile/gds.log)
tile_gds: build/srt_tile/final.gds
tile_final: build/srt_tile/final.def build/srt_tile/final.gds build/srt_tile/final.png

# placed figures
build/srt_tile/report_placed.sum: FORCE build/srt_tile/5_detail.odb
	@$(call checksum,build/srt_tile/5_detail.odb flow/srt_tile/report_placed.tcl flow/common/report_placed.tcl $(FLOW_COMMON) constraints/srt_tile.sdc constraints/srt_tile_func.sdc)

build/srt_tile/report_placed.txt: build/srt_tile/report_placed.sum
	@echo "srt_tile placed report"
	@export FLOW_INPUT=build/srt_tile/5_detail.odb FLOW_OUTPUT=build/srt_tile/report_placed FLOW_TOP_LAYER=M6; \
	$(call run_logged,$(PNR) flow/srt_tile/report_placed.tcl,build/srt_tile/report_placed.log)
tile_report: build/srt_tile/report_placed.txt
	@cat $<

# timing views of the routed tile, one corner a session, and the abstract
TILE_VIEWS = build/srt_tile/views/srt_tile.lef $(foreach corner,SS TT FF,build/srt_tile/views/srt_tile_$(corner).lib)
build/srt_tile/views/inputs.sum: FORCE build/srt_tile/final.odb build/srt_tile/final.spef
	@$(call checksum,build/srt_tile/final.odb build/srt_tile/final.spef flow/srt_tile/view_liberty.tcl flow/srt_tile/view_lef.tcl $(FLOW_COMMON) constraints/srt_tile.sdc constraints/srt_tile_view.sdc)

build/srt_tile/views/srt_tile_%.lib: build/srt_tile/views/inputs.sum
	@echo "srt_tile view $*"
	@export FLOW_CORNER=$* FLOW_INPUT=build/srt_tile/final.odb FLOW_SPEF=build/srt_tile/final.spef \
		FLOW_OUTPUT=build/srt_tile/views/srt_tile_$* FLOW_TOP_LAYER=M6; \
	$(call run_logged,$(PNR) flow/srt_tile/view_liberty.tcl,build/srt_tile/views/srt_tile_$*.log)

build/srt_tile/views/srt_tile.lef: build/srt_tile/views/inputs.sum
	@echo "srt_tile abstract"
	@export FLOW_INPUT=build/srt_tile/final.odb FLOW_OUTPUT=build/srt_tile/views/srt_tile; \
	$(call run_logged,$(PNR) flow/srt_tile/view_lef.tcl,build/srt_tile/views/srt_tile_lef.log)
tile_views: $(TILE_VIEWS)

# pictures of the placed and the routed tile
build/srt_tile/%.picture.sum: FORCE build/srt_tile/%.def
	@$(call checksum,build/srt_tile/$*.def flow/common/picture.tcl)

build/srt_tile/%.png: build/srt_tile/%.picture.sum
	@export PICTURE_DEF=build/srt_tile/$*.def PICTURE_PNG=$@; \
	$(call run_logged,$(PICTURE) flow/common/picture.tcl,build/srt_tile/$*.picture.log)
tile_picture: build/srt_tile/5_detail.png

# sign-off's early checks, on the placed DEF
tile_early: build/srt_tile/5_detail.def
	signoff run signoff/srt_tile.toml --early $<

# pin order of the routed tile with the top's register at every pin, kept under runs/ for integration
# The top netlist is read as it stands, not made, because making it can rebuild the whole top layout.
# The file is therefore written on every call.
runs/srt_tile_pins.txt: FORCE build/srt_tile/final.def flow/srt_tile/pin_order.py
	python3 flow/srt_tile/pin_order.py build/srt_tile/final.def build/srt_top/final.v $@
tile_pins: runs/srt_tile_pins.txt
