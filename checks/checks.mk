.PHONY: check_floorplan_tile check_floorplan_top check_floorplan_faults_tile check_floorplan_faults_top

# The check reads the placed DEF that the layout stages left in build/LEVEL, so run it after them.
# It passes only on a zero exit and a closing line with no failure.
floorplan_run = mkdir -p build/checks && \
	FLOORPLAN_LEVEL=$(1) FLOORPLAN_TOP_LAYER=$(FLOW_TOP_LAYER_$(1)) \
	timeout 1200 openroad -exit -no_splash checks/floorplan.tcl > build/checks/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) |^floorplan: ' build/checks/$(1).log || tail -20 build/checks/$(1).log; \
	[ $$status -eq 0 ] && grep -q '^floorplan: [0-9]* passed, 0 failed$$' build/checks/$(1).log

check_floorplan_tile:
	@$(call floorplan_run,srt_tile)

check_floorplan_top:
	@$(call floorplan_run,srt_top)

# bad inputs, each of which must fail its own line of the check
FLOORPLAN_FAULTS_srt_tile = tile_die_square:die_shape tile_rows_cut:utilization:1_floorplan \
	tile_pin_north:pin_side tile_pin_swap:pin_order \
	signal_wire:signal_layers layer_setting:routing_setting chain_cut:scan_chain
FLOORPLAN_FAULTS_srt_top = top_tile_rotate:tile_placement top_tile_shift:tile_channels \
	top_pin_south:pin_sides signal_wire:signal_layers layer_setting:routing_setting chain_cut:scan_chain \
	top_sync_tail:scan_sync_tail top_tile_scan:tile_scan

check_floorplan_faults_tile:
	@$(call floorplan_run,srt_tile) || true
	@checks/faults/run.sh srt_tile $(FLOW_TOP_LAYER_srt_tile) $(FLOORPLAN_FAULTS_srt_tile)

check_floorplan_faults_top:
	@$(call floorplan_run,srt_top) || true
	@checks/faults/run.sh srt_top $(FLOW_TOP_LAYER_srt_top) $(FLOORPLAN_FAULTS_srt_top)

# the routed level: router markers, extracted slack, unrouted nets and loose supply pins
check_routed_tile:
	@python3 checks/routed.py srt_tile
check_routed_top:
	@python3 checks/routed.py srt_top

# a damaged copy of the routed tile, which the check must fail
check_routed_fault:
	@rm -rf build/checks/routed_fault && mkdir -p build/checks/routed_fault
	@cp build/srt_tile/final.def build/srt_tile/final.drc.rpt build/srt_tile/8_eco.log build/checks/routed_fault/
	@FAULT_BUILD=build/checks/routed_fault openroad -exit -no_splash checks/faults/routed_open.tcl > build/checks/routed_fault/damage.log 2>&1
	@if ROUTED_BUILD=build/checks/routed_fault python3 checks/routed.py srt_tile > build/checks/routed_fault/check.log 2>&1; then \
	  echo "routed check passed a damaged layout"; exit 1; fi
	@grep '^FAIL' build/checks/routed_fault/check.log
