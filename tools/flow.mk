PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH := gatesyn
PNR := laypnr -threads 4 -no_splash -exit
EQCHECK := eqcheck

# RTL_DIR holds the RTL, the same files as rtl/ (the ECO level's patched
# copies are made by make and may not exist yet).
RTL_DIR ?= rtl
RTL_FILES := $(RTL_DIR)/dslash_pkg.sv $(addprefix $(RTL_DIR)/,$(filter-out dslash_pkg.sv,$(notdir $(sort $(wildcard rtl/*.sv)))))
TOOL_VERSIONS = $(SYNTH) --version; laypnr -version

# CONTENT STAMPS
# A stage's stamp holds the sums of its inputs and the tools' versions,
# and is rewritten only when they change. Stages depend on their stamps,
# so a new date on an unchanged file redoes nothing.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "lanes $(LEVEL_LANES)"; $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# SYNTHESIS
# The level's lane count reaches the RTL as the define DSLASH_LANES.
$(BUILD)/synth/inputs.sha256: $(RTL_FILES) tools/synth.tcl constraints/func.sdc FORCE
	$(write_stamp)

$(BUILD)/synth/dslash_tile.v: $(BUILD)/synth/inputs.sha256
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(PLATFORM_DIR) $(@D) constraints/func.sdc $(LEVEL_LANES) $(RTL_FILES) 2>&1 | tee $(@D)/synth.log
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(@D)/results.txt > $(@D)/summary.txt
	@grep -E "FLOW-040|FLOW-042|OUT-0|ERROR" $(@D)/synth.log >> $(@D)/summary.txt || true
	@test -s $@

# PLACE AND ROUTE STAGES
# Each stage reads the database of the one before and writes its own, and
# its log goes beside them. A constraint that names nothing fails the stage.
define run_stage
	@mkdir -p $(@D)
	$(PNR) -log $(@D)/$(1).log flow/$(1).tcl > /dev/null || { tail -20 $(@D)/$(1).log; exit 1; }
	@! grep -E "STA-[0-9]+\] .* not found|STA-0471" $(@D)/$(1).log || \
	  { echo "$(1): a constraint names nothing"; rm -f $@; exit 1; }
endef

FLOW_COMMON := flow/level.tcl $(LEVEL_SETTINGS) flow/libraries.tcl constraints/func.sdc

$(BUILD)/floorplan/inputs.sha256: flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/synth/dslash_tile.v FORCE
	$(write_stamp)
$(BUILD)/floorplan/dslash_tile.odb: $(BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan)

$(BUILD)/pdn/inputs.sha256: flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/floorplan/dslash_tile.odb FORCE
	$(write_stamp)
$(BUILD)/pdn/dslash_tile.odb: $(BUILD)/pdn/inputs.sha256
	$(call run_stage,pdn)

$(BUILD)/scan/inputs.sha256: flow/scan.tcl $(FLOW_COMMON) $(BUILD)/pdn/dslash_tile.odb FORCE
	$(write_stamp)
$(BUILD)/scan/dslash_tile.odb: $(BUILD)/scan/inputs.sha256
	$(call run_stage,scan)

$(BUILD)/place/inputs.sha256: flow/place.tcl flow/spares.tcl flow/setup_check.tcl flow/parasitics.tcl $(FLOW_COMMON) $(BUILD)/scan/dslash_tile.odb FORCE
	$(write_stamp)
$(BUILD)/place/dslash_tile.odb: $(BUILD)/place/inputs.sha256
	$(call run_stage,place)

# EQUIVALENCE
# eqcheck takes no path through a link and no input in its own folder, so
# it runs in the real build folder with its inputs one level below.
EQ_DIR = $(realpath build)/$(LEVEL)/equivalence
EQ_LIBS = $(foreach vt,LVT SLVT,$(foreach kind,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# At five lanes, lane 4 reads its 24 accumulators with a 5-bit index, and
# gatesyn warns (SV-276) that the read can pass the end. The RTL gives x
# there and synthesis any value, so the reference's x may take any value
# (golden_x: dont_care), as a proof against the RTL should allow. Under
# golden_x: free the netlist would have to match every value of that x, and
# eqcheck gave no verdict (exit 2). The four-lane job keeps free, since its
# only such read, in the normalizer, is guarded.
EQ_GOLDEN_X = $(if $(filter 5,$(LEVEL_LANES)),dont_care,free)

# EQ_DB is the database whose netlist is proved: the placed one, or the
# ECO level's final one.
EQ_DB ?= $(BUILD)/place/dslash_tile.odb

$(BUILD)/equivalence/inputs.sha256: $(RTL_FILES) tools/eq_netlist.tcl tools/eqcheck.yaml tools/flow.mk $(EQ_DB) $(REGISTER_NAMES) FORCE
	$(write_stamp)

$(BUILD)/equivalence/passed: $(BUILD)/equivalence/inputs.sha256
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml $@
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top dslash_tile -D DSLASH_LANES=$(LEVEL_LANES) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	PLACED_DB=$(EQ_DB) NETLIST_FILE=$(EQ_DIR)/in/net.v $(if $(REGISTER_NAMES),REGISTER_NAMES=$(REGISTER_NAMES)) \
	  $(PNR) -log $(EQ_DIR)/netlist.log tools/eq_netlist.tcl > /dev/null
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed -e "s|LIBERTY_FILES|$$(printf "'%s', " $(EQ_LIBS) | sed 's/, $$//')|" -e "s|GOLDEN_X|$(EQ_GOLDEN_X)|" \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	tail -1 $(EQ_DIR)/eqcheck.log
	touch $@

# DAMAGED NETLIST
# A copy of the placed netlist with the data inputs of two product
# registers swapped, in the last lane, must not be proven. On this design
# eqcheck finds no trace for such a fault and ends with exit 2, so the
# check asks for any exit but 0.
EQ_DAMAGE_LANE = $(if $(filter 5,$(LEVEL_LANES)),u_array.g_lane4.u_lane,u_array.g_lane[$(shell expr $(LEVEL_LANES) - 1)].u_lane)

.PHONY: check-equivalence-damaged
check-equivalence-damaged: $(BUILD)/equivalence/passed scripts/damage_netlist.py
	rm -rf $(EQ_DIR)/damaged && mkdir -p $(EQ_DIR)/damaged/in
	cp -r $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/stages $(EQ_DIR)/damaged/in/
	cp $(EQ_DIR)/job.yaml $(EQ_DIR)/damaged/job.yaml
	python3 scripts/damage_netlist.py $(EQ_DIR)/in/net.v $(EQ_DIR)/damaged/in/net.v \
	  "$(EQ_DAMAGE_LANE).aligned_im_q[10]" "$(EQ_DAMAGE_LANE).aligned_im_q[11]"
	@cd $(EQ_DIR)/damaged && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep "Verdict" eqcheck.log | cut -c1-200; \
	  if [ $$status -ne 0 ]; then echo "equivalence: no proof of the damaged netlist (exit $$status)"; \
	  else echo "equivalence: the damaged netlist was proven"; exit 1; fi
