.PHONY: own_signoff own_signoff_tile own_faults_tile own_faults_top scan_flush_tile scan_flush_top \
	known_reset_tile known_reset_top clock_figures_tile clock_figures_top flat_timing flat_timing_tile flat_ir config_spread flat_ir_report

include tools/sim_netlist.mk
include checks/power.mk
include checks/views.mk

OWN_BUILD = build/own

# scan shift through every chain, and four-state reset runs of the RTL and the final netlists
scan_flush_tile:
	@python3 checks/scan_flush.py --level srt_tile --folder $(OWN_BUILD)/srt_tile/scan
scan_flush_top:
	@python3 checks/scan_flush.py --level srt_top --folder $(OWN_BUILD)/srt_top/scan
known_reset_tile:
	@python3 checks/known_reset.py --level srt_tile --simulator '$(KNOWN_RESET_SIM)' --folder $(OWN_BUILD)/srt_tile/known_reset
known_reset_top:
	@python3 checks/known_reset.py --level srt_top --simulator '$(KNOWN_RESET_SIM)' --folder $(OWN_BUILD)/srt_top/known_reset

# clock figures per level, reported only
clock_figures_tile:
	@python3 checks/clock_figures.py --level srt_tile --folder $(OWN_BUILD)/srt_tile/clocks
clock_figures_top:
	@python3 checks/clock_figures.py --level srt_top --folder $(OWN_BUILD)/srt_top/clocks

# flat timing of the top with every tile instance's own parasitics; flat_timing_tile runs the same
# script on the tile alone, where it must agree with sign-off's timing
flat_timing:
	@python3 checks/flat_timing.py --level srt_top --folder $(OWN_BUILD)/flat_timing
flat_timing_tile:
	@python3 checks/flat_timing.py --level srt_tile --folder $(OWN_BUILD)/srt_tile/flat_timing

# static drop of both supply nets in one solve over the top and every tile instance, from the final
# layouts and the flat power table; FLAT_IR_OPTIONS may point it at other inputs (--top-def, --power)
FLAT_IR_OPTIONS =
flat_ir:
	@python3 checks/flat_ir.py --folder $(OWN_BUILD)/flat_ir $(FLAT_IR_OPTIONS)

# the same report kept under runs/, its first line naming the inputs
runs/srt_top_flat_ir.txt: FORCE
	@python3 checks/flat_ir.py --folder $(OWN_BUILD)/flat_ir --generated-by "make flat_ir_report" $(FLAT_IR_OPTIONS) \
	  > $@.new && mv $@.new $@ || { cat $@.new; rm -f $@.new; exit 1; }
flat_ir_report: runs/srt_top_flat_ir.txt

# arrival spread of each configuration register's bits at the core's synchronizers, routed top
config_spread:
	@python3 checks/config_spread.py

# every script in turn, each with its log; the tile's alone while the top is not built
OWN_CHECKS_TILE = scan_flush_tile known_reset_tile clock_figures_tile
OWN_CHECKS = $(OWN_CHECKS_TILE) scan_flush_top known_reset_top clock_figures_top flat_timing flat_power flat_ir \
	view_check config_spread
own_run = mkdir -p $(OWN_BUILD)/logs; passed=0; failed=0; \
	for check in $(1); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(OWN_BUILD)/logs/$$check.log 2>&1; then verdict=pass; passed=$$((passed + 1)); \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-5s %-20s %s\n' $$verdict $$check "$$(tail -n 1 $(OWN_BUILD)/logs/$$check.log)"; \
	done; \
	echo "own_signoff: $$passed passed, $$failed failed"; test $$failed -eq 0
own_signoff:
	@$(call own_run,$(OWN_CHECKS))
own_signoff_tile:
	@$(call own_run,$(OWN_CHECKS_TILE))

# damaged copies of the inputs, each of which its check must fail
own_faults_tile:
	@KNOWN_RESET_SIM='$(KNOWN_RESET_SIM)' python3 checks/faults/own.py srt_tile
own_faults_top:
	@KNOWN_RESET_SIM='$(KNOWN_RESET_SIM)' python3 checks/faults/own.py srt_top
