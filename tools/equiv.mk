.PHONY: equiv equiv_tile equiv_top equiv_faults equiv_fault_tile equiv_fault_top \
	check_equiv_srt_tile check_equiv_srt_top

EQUIV_BUILD = build/equiv
EQUIV_THREADS = 4

# the cells of both levels, as synthesis and layout read them
EQUIV_LIBRARY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBRARIES = $(foreach vt,LVT SLVT,\
	$(EQUIV_LIBRARY)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIBRARY)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIBRARY)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIBRARY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQUIV_LIBRARY)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
equiv_comma := ,
equiv_library_list = $(subst ' ','$(equiv_comma) ',$(strip $(foreach library,$(EQUIV_LIBRARIES),'$(library)')))

# The last netlist of each flow. The top's final stage writes its own; the tile's is written here
# from its final database. Either can be named on the command line to prove another netlist.
EQUIV_NETLIST_srt_tile = $(EQUIV_BUILD)/srt_tile/final.v
EQUIV_NETLIST_srt_top = build/srt_top/final.v

$(EQUIV_BUILD)/srt_tile/final.v: build/srt_tile/final.odb flow/common/netlist.tcl
	@echo "srt_tile final netlist"
	@mkdir -p $(@D)
	@export FLOW_INPUT=$< FLOW_OUTPUT=$(basename $@); \
	$(call run_logged,$(PNR) flow/common/netlist.tcl,$(@D)/netlist.log)

build/srt_top/final.v: build/srt_top/final.odb

# reference and synthesis stages: $(call equiv_reference,LEVEL,RTL_FILES,REFERENCE_OPTIONS)
# The top's reference holds srt_tile as a black box, whose pins the proof compares.
define equiv_reference
$(EQUIV_BUILD)/$(1)/inputs.sum: FORCE
	@$$(call checksum,$(2) tools/synth.tcl tools/equiv/stages.tcl constraints/$(1).sdc constraints/$(1)_func.sdc)

# The scan outputs are tied off in the RTL and stitched in layout, so both sides leave them out.
$(EQUIV_BUILD)/$(1)/reference/ref.v: $(EQUIV_BUILD)/$(1)/inputs.sum
	@echo "$(1) equivalence reference"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@$$(call run_logged,TMPDIR=/tmp gatesyn ref --top $(1) --threads $(EQUIV_THREADS) $$(addprefix --lib ,$(EQUIV_LIBRARIES)) \
		$(3) --remove-port scan_out --findings $$(@D)/ref.findings -o $$@ $(2),$(EQUIV_BUILD)/$(1)/reference.log)

$(EQUIV_BUILD)/$(1)/reference/stages/ladder.txt: $(EQUIV_BUILD)/$(1)/reference/ref.v
	@echo "$(1) synthesis stages"
	@rm -rf $$(@D) $(EQUIV_BUILD)/$(1)/synth
	@$$(call run_logged,TMPDIR=/tmp gatesyn tools/equiv/stages.tcl $$(@D) $(1) $(EQUIV_BUILD)/$(1)/synth $(2),$(EQUIV_BUILD)/$(1)/stages.log)
	@cmp -s $(EQUIV_BUILD)/$(1)/synth/synth.v build/$(1)/synth/synth.v || \
		echo "note: the stages come from a netlist other than build/$(1)/synth/synth.v, so they guide less"
endef
$(eval $(call equiv_reference,srt_tile,$(TILE_RTL),))
$(eval $(call equiv_reference,srt_top,$(TOP_RTL),--blackbox srt_tile))
EQUIV_REFERENCE = $(EQUIV_BUILD)/$(1)/reference/ref.v $(EQUIV_BUILD)/$(1)/reference/stages/ladder.txt

# one proof: $(call equiv_prove,LEVEL,NETLIST,FOLDER), exit code in FOLDER/status
# eqcheck refuses a path through a symbolic link and inputs in the folder that it runs in, so it runs
# in the real path of FOLDER, with the reference (hard links) and the netlist's copy in in/ below it.
equiv_prove = \
	test -s $(2) || { echo "FAIL $(1) equivalence: no netlist $(2)"; exit 1; }; \
	mkdir -p $(3) && folder=$$(cd $(3) && pwd -P) && \
	rm -rf $$folder/in $$folder/status $$folder/result.txt $$folder/report.json $$folder/eqcheck.log && \
	mkdir -p $$folder/in && cp -al $(EQUIV_BUILD)/$(1)/reference/. $$folder/in/ && \
	tclsh tools/equiv/netlist_copy.tcl $(2) $$folder/in/final.v scan_out > $$folder/netlist_copy.log && \
	sed "s|@LIBRARIES@|$(equiv_library_list)|" tools/equiv/$(1).yaml > $$folder/job.yaml || exit 1; \
	start=$$(date +%s); \
	(cd $$folder && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	echo $$status > $$folder/status; \
	verdict=$$(grep -m1 -o 'Verdict: .*' $$folder/eqcheck.out || echo "Verdict: none, see $$folder/eqcheck.out"); \
	printf '%s %s, exit %d, %d s\n%s\n' $(1) $(2) $$status $$(( $$(date +%s) - start )) "$$verdict" | tee $$folder/result.txt

# the proofs, which pass on exit 0 alone
equiv_tile: $(call EQUIV_REFERENCE,srt_tile) $(EQUIV_NETLIST_srt_tile)
	@$(call equiv_prove,srt_tile,$(EQUIV_NETLIST_srt_tile),$(EQUIV_BUILD)/srt_tile/proof); \
	test "$$(cat $(EQUIV_BUILD)/srt_tile/proof/status)" = 0
equiv_top: $(call EQUIV_REFERENCE,srt_top) $(EQUIV_NETLIST_srt_top)
	@$(call equiv_prove,srt_top,$(EQUIV_NETLIST_srt_top),$(EQUIV_BUILD)/srt_top/proof); \
	test "$$(cat $(EQUIV_BUILD)/srt_top/proof/status)" = 0
equiv: equiv_tile equiv_top

# A copy of the netlist with one AND gate on a data path turned into an OR gate must be proved
# different (exit 1). No answer (exit 2) or any other end counts as a miss.
define equiv_fault
equiv_fault_$(2): $(call EQUIV_REFERENCE,$(1)) $(EQUIV_NETLIST_$(1))
	@mkdir -p $(EQUIV_BUILD)/$(1)/fault
	@python3 checks/faults/equiv_gate_swap.py $(EQUIV_NETLIST_$(1)) $(EQUIV_BUILD)/$(1)/fault/damaged.v
	@$$(call equiv_prove,$(1),$(EQUIV_BUILD)/$(1)/fault/damaged.v,$(EQUIV_BUILD)/$(1)/fault); \
	if [ "$$$$(cat $(EQUIV_BUILD)/$(1)/fault/status)" = 1 ]; then echo "caught equiv_gate_swap on $(1)"; \
	else echo "FAIL fault equiv_gate_swap on $(1): not proved different"; exit 1; fi
endef
$(eval $(call equiv_fault,srt_tile,tile))
$(eval $(call equiv_fault,srt_top,top))
equiv_faults: equiv_fault_tile equiv_fault_top

# Steps for make check. They wait for the layout checks, which build the same databases.
check_equiv_srt_tile: check_early_srt_top
	@$(call check_step,equiv_srt_tile,$(MAKE) --no-print-directory equiv_tile)
check_equiv_srt_top: check_equiv_srt_tile
	@$(call check_step,equiv_srt_top,$(MAKE) --no-print-directory equiv_top)
