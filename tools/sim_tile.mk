# tile simulation: reference model, directed cases, tile benches in Verilator and Poppy

TILE_SIM_DIR ?= build/tb_tile
TILE_SIM_SEED ?= 1
TILE_SIM_THREADS ?= 4
TILE_SIZES ?= 16 24 32
TILE_PERIOD_NS ?= 0.7407

TILE_RTL ?= rtl/srt_clock_gate.sv $(sort $(wildcard rtl/srt_tile*.sv))
TILE_CELLS ?= $(sort $(wildcard tb/cells/*.sv))
TILE_BENCH ?= tb/srt_tile_ref_pkg.sv tb/srt_tile_tb.sv
TILE_SIZES_BENCH ?= tb/srt_tile_ref_pkg.sv tb/srt_tile_sizes_tb.sv
TILE_CASES ?= $(sort $(wildcard tests/cases/tile_*.hex))

# runs as sign-off names them: commas separate plusargs
TILE_RUNS ?= test=workload test=ties test=pairs test=ranks test=random,seed=1 test=random,seed=2 \
             test=gaps,seed=3 test=framing,seed=4 test=reset,seed=5,verilator+rand+reset+2,verilator+seed+5
TILE_RANDOM_STARTS ?= 1 2 3

TILE_VERILATOR_FLAGS ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(TILE_SIM_THREADS)
TILE_POPPY_FLAGS ?= --timescale 1ns/1ps --threads $(TILE_SIM_THREADS) --build-threads $(TILE_SIM_THREADS)

# shell steps: run a command into a log; it passes when the bench's last line, ahead of the
# simulator's own closing report, is BENCH PASS and no error was printed
TILE_RUN = run_one() { log=$$1; label=$$2; shift 2; start=$$(date +%s.%N); "$$@" > $$log 2>&1; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^ *$$' | tail -n 1 | grep -qx 'BENCH PASS' \
    && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then printf 'pass  %-34s %6.1f s\n' "$$label" $$seconds; \
  else printf 'FAIL  %-34s %6.1f s  %s\n' "$$label" $$seconds $$log; status=1; fi; }; status=0
TILE_ARGS = args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TILE_PERIOD_NS)"; name=$$(echo $$run | tr ',=' '__')

.PHONY: tile-model tile-cases tile-cases-update tile-verilator tile-poppy tile-poppy-random tile-random-starts tile-sizes tile-sim

tile-model:
	python3 model/srt_model.py

tile-cases:
	@mkdir -p $(TILE_SIM_DIR)/cases
	python3 tests/cases/gen_tile_cases.py --out $(TILE_SIM_DIR)/cases
	@for file in $(notdir $(TILE_CASES)); do cmp $(TILE_SIM_DIR)/cases/$$file tests/cases/$$file || exit 1; done
	@echo "tests/cases matches the reference model"

tile-cases-update:
	python3 tests/cases/gen_tile_cases.py

$(TILE_SIM_DIR)/verilator/Vsrt_tile_tb: $(TILE_RTL) $(TILE_CELLS) $(TILE_BENCH)
	@mkdir -p $(TILE_SIM_DIR)/verilator
	verilator $(TILE_VERILATOR_FLAGS) --top-module srt_tile_tb -Mdir $(TILE_SIM_DIR)/verilator \
	  $(TILE_CELLS) $(TILE_RTL) $(TILE_BENCH) > $(TILE_SIM_DIR)/verilator/build.log 2>&1 \
	  || (tail -n 30 $(TILE_SIM_DIR)/verilator/build.log; exit 1)

tile-verilator: $(TILE_SIM_DIR)/verilator/Vsrt_tile_tb
	@mkdir -p $(TILE_SIM_DIR)/logs
	@$(TILE_RUN); for run in $(TILE_RUNS); do $(TILE_ARGS); \
	  run_one $(TILE_SIM_DIR)/logs/verilator_$$name.log "verilator $$run" $< $$args; \
	  grep -h '^FIGURE' $(TILE_SIM_DIR)/logs/verilator_$$name.log || true; done; exit $$status

$(TILE_SIM_DIR)/tile.f: $(TILE_RTL) $(TILE_CELLS) $(TILE_BENCH)
	@mkdir -p $(TILE_SIM_DIR)
	@printf '%s\n' $(TILE_CELLS) $(TILE_RTL) $(TILE_BENCH) > $@

$(TILE_SIM_DIR)/sizes.f: $(TILE_RTL) $(TILE_CELLS) $(TILE_SIZES_BENCH)
	@mkdir -p $(TILE_SIM_DIR)
	@printf '%s\n' $(TILE_CELLS) $(TILE_RTL) $(TILE_SIZES_BENCH) > $@

# four-state runs
tile-poppy: $(TILE_SIM_DIR)/tile.f
	@mkdir -p $(TILE_SIM_DIR)/logs
	@$(TILE_RUN); for run in $(TILE_RUNS); do $(TILE_ARGS); \
	  run_one $(TILE_SIM_DIR)/logs/poppy_$$name.log "poppy $$run" \
	    poppy sim $(TILE_POPPY_FLAGS) -f $(TILE_SIM_DIR)/tile.f --top srt_tile_tb --seed $(TILE_SIM_SEED) $$args; \
	done; exit $$status

# the tile starts from random register and latch contents, then takes a minimum-length reset
tile-random-starts: tile-poppy-random
tile-poppy-random: $(TILE_SIM_DIR)/tile.f
	@mkdir -p $(TILE_SIM_DIR)/logs
	@$(TILE_RUN); for start in $(TILE_RANDOM_STARTS); do \
	  run_one $(TILE_SIM_DIR)/logs/poppy_random_start_$$start.log "poppy random start $$start test=reset" \
	    poppy sim $(TILE_POPPY_FLAGS) -f $(TILE_SIM_DIR)/tile.f --top srt_tile_tb --seed $$start \
	    --two-state=random:$$start --two-state-module srt_tile +test=reset +seed=$$start +period_ns=$(TILE_PERIOD_NS); \
	done; exit $$status

# back-to-back events at every legal N
tile-sizes: $(TILE_SIM_DIR)/sizes.f
	@mkdir -p $(TILE_SIM_DIR)/logs
	@$(TILE_RUN); for size in $(TILE_SIZES); do \
	  mkdir -p $(TILE_SIM_DIR)/sizes_$$size; \
	  verilator $(TILE_VERILATOR_FLAGS) --top-module srt_tile_sizes_tb -GN=$$size -Mdir $(TILE_SIM_DIR)/sizes_$$size \
	    $(TILE_CELLS) $(TILE_RTL) $(TILE_SIZES_BENCH) > $(TILE_SIM_DIR)/sizes_$$size/build.log 2>&1 \
	    || tail -n 30 $(TILE_SIM_DIR)/sizes_$$size/build.log; \
	  run_one $(TILE_SIM_DIR)/logs/verilator_sizes_$$size.log "verilator N=$$size" \
	    $(TILE_SIM_DIR)/sizes_$$size/Vsrt_tile_sizes_tb +seed=$(TILE_SIM_SEED) +period_ns=$(TILE_PERIOD_NS); \
	  run_one $(TILE_SIM_DIR)/logs/poppy_sizes_$$size.log "poppy N=$$size" \
	    poppy sim $(TILE_POPPY_FLAGS) -f $(TILE_SIM_DIR)/sizes.f --top srt_tile_sizes_tb -G N=$$size \
	    --seed $(TILE_SIM_SEED) +seed=$(TILE_SIM_SEED) +period_ns=$(TILE_PERIOD_NS); \
	done; exit $$status

tile-sim: tile-model tile-cases tile-verilator tile-poppy tile-poppy-random tile-sizes
