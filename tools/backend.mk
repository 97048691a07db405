KLAYOUT := klayout -zz
POPPY ?= poppy

BACKEND_COMMON := $(FLOW_COMMON) flow/parasitics.tcl flow/hold_repair.tcl scripts/corners.tcl

include tools/cts.mk

# FLOW STAGES
.PHONY: stitch cts route eco final gds views
stitch: $(BUILD)/stitch/dslash_tile.odb
cts: $(BUILD)/cts/dslash_tile.odb
route: $(BUILD)/route/dslash_tile.odb
eco: $(BUILD)/eco/dslash_tile.odb
final: $(BUILD)/final/dslash_tile.def $(BUILD)/final/dslash_tile.gds
gds: $(BUILD)/final/dslash_tile.gds

$(BUILD)/stitch/inputs.sha256: flow/stitch.tcl $(BACKEND_COMMON) $(BUILD)/place/dslash_tile.odb FORCE
	$(write_stamp)
$(BUILD)/stitch/dslash_tile.odb: $(BUILD)/stitch/inputs.sha256
	$(call run_stage,stitch)

$(BUILD)/cts/inputs.sha256: flow/cts.tcl flow/restitch.tcl flow/port_skew.tcl scripts/clock_report.tcl tools/cts.mk $(BACKEND_COMMON) $(BUILD)/stitch/dslash_tile.odb FORCE
	$(write_stamp)
$(BUILD)/cts/dslash_tile.odb: $(BUILD)/cts/inputs.sha256
	$(call run_stage,cts)

$(BUILD)/cts/chains.txt $(BUILD)/cts/chain_lengths.hex: $(BUILD)/cts/dslash_tile.odb
	@test -f $@

$(BUILD)/route/inputs.sha256: flow/route.tcl flow/port_skew.tcl tools/cts.mk $(BACKEND_COMMON) $(BUILD)/cts/dslash_tile.odb FORCE
	$(write_stamp)
$(BUILD)/route/dslash_tile.odb: $(BUILD)/route/inputs.sha256
	$(call run_stage,route)
	@grep -E "DRT-9910|violations are left" $(@D)/route.log || true

# The ECO round times the routed layout on its own extraction, which
# finish.tcl makes from its DEF. Releases 1.0 and 1.1 had a port-register
# skew stage between routing and the ECO round; with the tree of release
# 1.2 the routed port registers stay within 30 ps of the mean without it
# (run 20), so it is gone.
$(BUILD)/eco/routed/dslash_tile.spef: $(BUILD)/route/dslash_tile.odb flow/finish.tcl scripts/corners.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(BUILD)/route OUT_DIR=$(@D) $(PNR) -log $(@D)/finish.log flow/finish.tcl > /dev/null \
	  || { tail -20 $(@D)/finish.log; exit 1; }

$(BUILD)/eco/inputs.sha256: flow/eco.tcl flow/port_skew.tcl tools/cts.mk $(BACKEND_COMMON) $(BUILD)/route/dslash_tile.odb $(BUILD)/eco/routed/dslash_tile.spef FORCE
	$(write_stamp)
$(BUILD)/eco/dslash_tile.odb: $(BUILD)/eco/inputs.sha256
	$(call run_stage,eco)

# FINAL FILES
# LAYOUT_STAGE is the stage whose database the final files come from, and
# CHAINS and CHAIN_LENGTHS the scan chain files that go with it.
LAYOUT_STAGE ?= eco
CHAINS ?= $(BUILD)/cts/chains.txt
CHAIN_LENGTHS ?= $(BUILD)/cts/chain_lengths.hex

$(BUILD)/final/dslash_tile.def: $(BUILD)/$(LAYOUT_STAGE)/dslash_tile.odb flow/finish.tcl scripts/corners.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(BUILD)/$(LAYOUT_STAGE) OUT_DIR=$(@D) $(PNR) -log $(@D)/finish.log flow/finish.tcl > /dev/null \
	  || { tail -20 $(@D)/finish.log; exit 1; }
	touch $@
	cat $(@D)/timing_summary.txt

$(BUILD)/final/dslash_tile.v $(BUILD)/final/dslash_tile.spef: $(BUILD)/final/dslash_tile.def
	@test -f $@

ASAP7_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram_256x128.lef)
ASAP7_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(BUILD)/final/dslash_tile.gds: $(BUILD)/final/dslash_tile.def scripts/stream_gds.py
	$(KLAYOUT) -r scripts/stream_gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(ASAP7_LEFS)" \
	  -rd cell_gds="$(ASAP7_GDS)" > $(@D)/stream_gds.log 2>&1 || { tail -5 $(@D)/stream_gds.log; exit 1; }
	tail -1 $(@D)/stream_gds.log

$(BUILD)/final/dslash_tile.png: $(BUILD)/final/dslash_tile.def scripts/layout_image.tcl
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(@D)/layout_image.log 2>&1

# HAND-OFF VIEWS
# Each timing view comes from a session with its mode and corner alone, and
# the functional SS session also writes the LEF abstract. The shift views
# are dslash_tile_shift_ss.lib and dslash_tile_shift_ff.lib, and their rule
# wins over the functional one by its shorter stem. A view counts as built
# once the tool that will use it has read it back.
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/dslash_tile,.gds .lef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib .v .spef _func.sdc _shift.sdc)
VIEW_CHECKS := $(addprefix $(VIEWS)/checks/,lef liberty_ss liberty_ff liberty_shift_ss liberty_shift_ff netlist gds)

views: $(addsuffix .passed,$(VIEW_CHECKS))

$(VIEWS)/dslash_tile_%.lib: $(BUILD)/final/dslash_tile.def flow/views.tcl scripts/corners.tcl
	@mkdir -p $(@D)/model
	VIEW_MODE=func VIEW_CORNER=$* $(PNR) -log $(@D)/model/views_$*.log flow/views.tcl > /dev/null || { tail -20 $(@D)/model/views_$*.log; exit 1; }

$(VIEWS)/dslash_tile_shift_%.lib: $(BUILD)/final/dslash_tile.def constraints/shift.sdc flow/views.tcl scripts/corners.tcl
	@mkdir -p $(@D)/model
	VIEW_MODE=shift VIEW_CORNER=$* $(PNR) -log $(@D)/model/views_shift_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(@D)/model/views_shift_$*.log; exit 1; }

$(VIEWS)/dslash_tile.lef: $(VIEWS)/dslash_tile_ss.lib
	@test -f $@

$(VIEWS)/dslash_tile_%.sdc: $(BUILD)/final/dslash_tile.def constraints/%.sdc flow/mode_sdc.tcl scripts/corners.tcl
	@mkdir -p $(@D)/model
	VIEW_MODE=$* $(PNR) -log $(@D)/model/sdc_$*.log flow/mode_sdc.tcl > /dev/null || { tail -20 $(@D)/model/sdc_$*.log; exit 1; }

$(addprefix $(VIEWS)/dslash_tile,.gds .v .spef): $(VIEWS)/%: $(BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@

# READ-BACK CHECKS
# A read-back prints its ok, FAIL and list lines. It passes only when the
# tool exits with 0 and its last line is 0 failed, so one that can't run
# fails.
define read_back
	@mkdir -p $(dir $(2))
	@$(3) > $(2).log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL|list) " $(2).log | sed "s/^/$(1): /"; \
	  if [ $$status -ne 0 ] || ! grep -qx "0 failed" $(2).log; then \
	    echo "$(1): failed, see $(2).log"; exit 1; fi
endef

LEF_CHECK = DEF_FILE=$(BUILD)/final/dslash_tile.def LEF_FILE=$(1) $(PNR) scripts/check_lef.tcl
LIBERTY_CHECK = VIEW_MODE=$(1) VIEW_CORNER=$(2) LIBERTY_FILE=$(3) WORK_DIR=$(4) CHAINS_FILE=$(CHAINS) $(PNR) scripts/check_liberty.tcl
NETLIST_CHECK = NETLIST_FILE=$(1) SPEF_FILE=$(2) SDC_FILES="$(3)" $(PNR) scripts/check_netlist.tcl
GDS_CHECK = $(KLAYOUT) -r scripts/check_gds.py -rd gds_file=$(1) -rd lef_file=$(2)

$(VIEWS)/checks/lef.passed: $(VIEWS)/dslash_tile.lef $(BUILD)/final/dslash_tile.def scripts/check_lef.tcl
	$(call read_back,lef,$(basename $@),$(call LEF_CHECK,$<))
	@touch $@

$(VIEWS)/checks/liberty_%.passed: $(VIEWS)/dslash_tile_%.lib $(CHAINS) constraints/func.sdc scripts/check_liberty.tcl scripts/corners.tcl
	$(call read_back,liberty $*,$(basename $@),$(call LIBERTY_CHECK,func,$*,$<,$(@D)/top_$*))
	@touch $@

$(VIEWS)/checks/liberty_shift_%.passed: $(VIEWS)/dslash_tile_shift_%.lib $(CHAINS) constraints/shift.sdc scripts/check_liberty.tcl \
		scripts/corners.tcl
	$(call read_back,liberty shift $*,$(basename $@),$(call LIBERTY_CHECK,shift,$*,$<,$(@D)/top_shift_$*))
	@touch $@

$(VIEWS)/checks/netlist.passed: $(VIEWS)/dslash_tile.v $(VIEWS)/dslash_tile.spef $(VIEWS)/dslash_tile_func.sdc \
		$(VIEWS)/dslash_tile_shift.sdc scripts/check_netlist.tcl scripts/corners.tcl
	$(call read_back,netlist,$(basename $@),$(call NETLIST_CHECK,$<,$(word 2,$^),$(word 3,$^) $(word 4,$^)))
	@touch $@

$(VIEWS)/checks/gds.passed: $(VIEWS)/dslash_tile.gds $(VIEWS)/dslash_tile.lef scripts/check_gds.py
	$(call read_back,gds,$(basename $@),$(call GDS_CHECK,$<,$(word 2,$^)))
	@touch $@

# DAMAGED VIEWS
# Each read-back must fail on a copy of its view with one known fault, and
# on the FAIL line that names it.
DAMAGED := $(VIEWS)/damaged

$(DAMAGED)/made: $(VIEW_FILES) scripts/damage_views.py
	@mkdir -p $(@D)
	$(KLAYOUT) -r scripts/damage_views.py -rd views=$(VIEWS) -rd damaged=$(DAMAGED)
	@touch $@

define must_fail
	@$(2) > $(DAMAGED)/$(1).log 2>&1; status=$$?; \
	  grep -E "^FAIL " $(DAMAGED)/$(1).log | sed "s/^/$(1): /"; \
	  if [ $$status -ne 0 ] && grep -qE "^FAIL .*$(3)" $(DAMAGED)/$(1).log; then \
	    echo "$(1): fails on its damaged copy"; \
	  else echo "$(1): passed a damaged copy, see $(DAMAGED)/$(1).log"; exit 1; fi
endef

.PHONY: check-views-damaged
check-views-damaged: $(addsuffix .passed,$(VIEW_CHECKS)) $(DAMAGED)/made
	$(call must_fail,moved-pin,$(call LEF_CHECK,$(DAMAGED)/dslash_tile.lef),off their edge: [1-9])
	$(call must_fail,missing-arc,$(call LIBERTY_CHECK,func,ss,$(DAMAGED)/dslash_tile_ss.lib,$(DAMAGED)/top_ss),without an arc: [1-9])
	$(call must_fail,missing-scan-arc,$(call LIBERTY_CHECK,shift,ss,$(DAMAGED)/dslash_tile_shift_ss.lib,$(DAMAGED)/top_shift_ss),scan_in ports without setup and hold on clk: [1-9])
	$(call must_fail,scan-out-clock,$(call LIBERTY_CHECK,shift,ff,$(DAMAGED)/dslash_tile_shift_ff.lib,$(DAMAGED)/top_shift_ff),scan_out ports without clock-to-output arcs on their chain's last clock: [1-9])
	$(call must_fail,unknown-cell,$(call NETLIST_CHECK,$(DAMAGED)/dslash_tile.v,$(VIEWS)/dslash_tile.spef,),unknown to the kit)
	$(call must_fail,truncated-spef,$(call NETLIST_CHECK,$(VIEWS)/dslash_tile.v,$(DAMAGED)/dslash_tile.spef,),dslash_tile.spef: [0-9]+ nets)
	$(call must_fail,port-without-delay,$(call NETLIST_CHECK,$(VIEWS)/dslash_tile.v,$(VIEWS)/dslash_tile.spef,$(DAMAGED)/dslash_tile_func.sdc),ports without a delay: [^n])
	$(call must_fail,wrong-outline,$(call GDS_CHECK,$(DAMAGED)/dslash_tile.gds,$(VIEWS)/dslash_tile.lef),outline)
	@echo "check-views-damaged: 8 damaged copies, each read-back fails on its own"

# OWN CHECKS
# The scan shift runs on the final netlist with the kit's cell models,
# renamed for the L and SL libraries in a run-time copy.
ASAP7_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_NETLIST ?= $(BUILD)/final/dslash_tile.v

.PHONY: scan-shift clock-report cell-report backend-checks
scan-shift: $(BUILD)/scan_shift/passed
$(BUILD)/scan_shift/cells.v: $(wildcard $(ASAP7_MODELS)/*.v)
	@mkdir -p $(@D)
	for vt in L SL; do \
	  for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7_MODELS)/asap7sc7p5t_$$file.v; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7_MODELS)/empty.v; \
	done > $@

$(BUILD)/scan_shift/passed: $(SCAN_NETLIST) $(CHAIN_LENGTHS) $(BUILD)/scan_shift/cells.v \
		tb/scan/scan_shift_tb.sv tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv
	rm -f $@
	$(POPPY) sim -nospecify $(BUILD)/scan_shift/cells.v tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv \
	  $(SCAN_NETLIST) tb/scan/scan_shift_tb.sv --top scan_shift_tb +lengths=$(CHAIN_LENGTHS) \
	  > $(@D)/scan_shift.log 2>&1 || { grep -v warning $(@D)/scan_shift.log | tail -12; exit 1; }
	grep "^scan shift" $(@D)/scan_shift.log
	touch $@

clock-report: $(BUILD)/final/dslash_tile.def scripts/clock_report.tcl
	DEF_FILE=$(BUILD)/final/dslash_tile.def SPEF_FILE=$(BUILD)/final/dslash_tile.spef REPORT_FILE=$(BUILD)/final/clock_report.txt \
	  $(PNR) -log $(BUILD)/final/clock_report.log scripts/clock_report.tcl > /dev/null; \
	  status=$$?; cat $(BUILD)/final/clock_report.txt; exit $$status

# The skew that the top may leave between the two clock ports, from the
# slack of the paths between them.
.PHONY: clock-budget
clock-budget: $(BUILD)/final/dslash_tile.def scripts/clock_budget.tcl
	rm -f $(BUILD)/final/clock_budget.txt
	DEF_FILE=$(BUILD)/final/dslash_tile.def SPEF_FILE=$(BUILD)/final/dslash_tile.spef REPORT_FILE=$(BUILD)/final/clock_budget.txt \
	  $(PNR) -log $(BUILD)/final/clock_budget.log scripts/clock_budget.tcl > /dev/null; \
	  status=$$?; if [ -s $(BUILD)/final/clock_budget.txt ]; then cat $(BUILD)/final/clock_budget.txt; \
	  else tail -5 $(BUILD)/final/clock_budget.log; status=1; fi; exit $$status

# The same check against bounds of 200 ps each way, which no layout gives,
# must fail on both.
.PHONY: check-clock-budget-damaged
check-clock-budget-damaged: $(BUILD)/final/dslash_tile.def scripts/clock_budget.tcl
	@CLOCK_BUDGET="200 200" DEF_FILE=$(BUILD)/final/dslash_tile.def SPEF_FILE=$(BUILD)/final/dslash_tile.spef \
	  REPORT_FILE=$(BUILD)/final/clock_budget_damaged.txt \
	  $(PNR) -log $(BUILD)/final/clock_budget_damaged.log scripts/clock_budget.tcl > /dev/null; status=$$?; \
	  grep -E "^FAIL" $(BUILD)/final/clock_budget_damaged.txt; \
	  if [ $$status -ne 0 ] && [ $$(grep -c "^FAIL" $(BUILD)/final/clock_budget_damaged.txt) -eq 2 ]; then \
	    echo "clock budget: fails both bounds at 200 ps"; else echo "clock budget: not seen to fail at 200 ps"; exit 1; fi

cell-report: $(BUILD)/final/dslash_tile.def scripts/cell_report.tcl
	DEF_FILE=$(BUILD)/final/dslash_tile.def REPORT_FILE=$(BUILD)/final/cell_report.txt \
	  $(PNR) -log $(BUILD)/final/cell_report.log scripts/cell_report.tcl > /dev/null
	cat $(BUILD)/final/cell_report.txt

# Hold buffers of the routed block by origin, with the fast-corner figures
# of a sample of their paths. Fails when those on scan hops pass the
# level's scan_hold_buffers.
.PHONY: hold-report
hold-report: $(BUILD)/final/dslash_tile.def scripts/hold_origins.tcl
	DEF_FILE=$(BUILD)/final/dslash_tile.def SPEF_FILE=$(BUILD)/final/dslash_tile.spef REPORT_FILE=$(BUILD)/final/hold_origins.txt \
	  $(PNR) -log $(BUILD)/final/hold_origins.log scripts/hold_origins.tcl > /dev/null; \
	  status=$$?; sed -n '2,/^on scan hops/p' $(BUILD)/final/hold_origins.txt; grep -E "^(ok|FAIL) " $(BUILD)/final/hold_origins.txt; \
	  exit $$status

backend-checks: scan-shift clock-report clock-budget cell-report hold-report

.PHONY: clean-backend
clean-backend:
	rm -rf $(BUILD)/stitch $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/views $(BUILD)/scan_shift
