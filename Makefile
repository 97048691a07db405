SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# LEVEL
# Each level builds into build/LEVEL from one set of scripts, with its
# settings in flow/levels and its sign-off configuration in signoff.
LEVEL ?= dslash_tile
BUILD := build/$(LEVEL)
LEVEL_SETTINGS := flow/levels/$(LEVEL).tcl
LEVEL_LANES := $(shell sed -n 's/^set lanes \([0-9]\{1,\}\)$$/\1/p' $(LEVEL_SETTINGS) 2>/dev/null)
ifeq ($(LEVEL_LANES),)
$(error level $(LEVEL) has no lane count in $(LEVEL_SETTINGS))
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
export LEVEL

# The ECO level's RTL is the patched copy, its layout comes from the ECO
# stages on release 1.2's database, and its netlist is proved from the final
# database.
ECO_LEVEL := dslash_tile_eco1
ECO2_LEVEL := dslash_tile_eco2
ifeq ($(LEVEL),$(ECO_LEVEL))
RTL_DIR := $(BUILD)/src/rtl
LAYOUT_STAGE := eco1
CHAINS := $(BUILD)/eco1_edit/chains.txt
CHAIN_LENGTHS := $(BUILD)/eco1_edit/chain_lengths.hex
EQ_DB := $(BUILD)/eco1/dslash_tile.odb
FLOORPLAN_DEF := $(BUILD)/final/dslash_tile.def
SPARE_LIST := build/dslash_tile/place/spares.txt
endif

# The second ECO level's RTL has both ECOs' patches, and its layout is the
# first ECO level's final database with ECO 2 made in the metal masks alone.
ifeq ($(LEVEL),$(ECO2_LEVEL))
RTL_DIR := $(BUILD)/src/rtl
LAYOUT_STAGE := eco2
CHAINS := $(BUILD)/eco2/chains.txt
CHAIN_LENGTHS := $(BUILD)/eco2/chain_lengths.hex
EQ_DB := $(BUILD)/eco2/edit.odb
REGISTER_NAMES := $(BUILD)/eco2/register_names.txt
FLOORPLAN_DEF := $(BUILD)/final/dslash_tile.def
SPARE_LIST := build/dslash_tile/place/spares.txt
TAKEN_SPARES := $(BUILD)/eco2/taken_spares.txt
endif

# The simulator's runs take the level's lane count unless LANES is given.
LANES ?= $(LEVEL_LANES)

include tools/flow.mk
-include tools/sim.mk
-include tools/backend.mk

PLACED_DEF := $(BUILD)/place/dslash_tile.def
FLOORPLAN_DEF ?= $(PLACED_DEF)
# The spare cells as the place stage put them, which every later layout
# must keep.
SPARE_LIST ?= $(BUILD)/place/spares.txt

# FLOW STAGES
.PHONY: synth floorplan pdn scan place equivalence
synth: $(BUILD)/synth/dslash_tile.v
floorplan: $(BUILD)/floorplan/dslash_tile.odb
pdn: $(BUILD)/pdn/dslash_tile.odb
scan: $(BUILD)/scan/dslash_tile.odb
place: $(BUILD)/place/dslash_tile.odb
equivalence: $(BUILD)/equivalence/passed

# OUTLINE
# The outline figures for the level's settings, from its synthesis.
.PHONY: outline
outline: $(BUILD)/synth/dslash_tile.v scripts/outline.tcl
	NETLIST_FILE=$< openroad -no_splash -exit scripts/outline.tcl > $(BUILD)/synth/outline.log 2>&1 \
	  || { tail -5 $(BUILD)/synth/outline.log; exit 1; }
	grep -E "^(# Outline|# core|set core_)" $(BUILD)/synth/outline.log

# CHECKS
.PHONY: early check-floorplan placed-paths ci-flow ci-levels ci signoff-bench model-check
early: $(BUILD)/place/dslash_tile.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-floorplan: $(if $(filter $(ECO_LEVEL) $(ECO2_LEVEL),$(LEVEL)),$(FLOORPLAN_DEF),$(BUILD)/place/dslash_tile.odb)
	@mkdir -p $(BUILD)/place
	DEF_FILE=$(FLOORPLAN_DEF) SPARE_LIST=$(SPARE_LIST) $(if $(TAKEN_SPARES),TAKEN_SPARES=$(TAKEN_SPARES)) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/place/check_floorplan.log 2>&1 || { grep -E "^(ok|FAIL) " $(BUILD)/place/check_floorplan.log; exit 1; }
	grep -E "^(ok|FAIL) |failed$$" $(BUILD)/place/check_floorplan.log
ifeq ($(LEVEL),$(ECO2_LEVEL))
	DB_FILE=$(EQ_DB) DEF_FILE=$(FLOORPLAN_DEF) SPARE_LIST=$(SPARE_LIST) TAKEN_SPARES=$(TAKEN_SPARES) \
	  $(PNR) -log $(BUILD)/place/check_floorplan_db.log scripts/check_floorplan.tcl > /dev/null \
	  || { grep -E "^(ok|FAIL) " $(BUILD)/place/check_floorplan_db.log; exit 1; }
	grep -E "^(ok|FAIL) .*dont_touch|failed$$" $(BUILD)/place/check_floorplan_db.log
endif

# The same check on the finished layout, whose spare cells must stand as
# the place stage put them.
.PHONY: check-final-floorplan
check-final-floorplan: $(BUILD)/final/dslash_tile.def
	DEF_FILE=$< SPARE_LIST=$(SPARE_LIST) openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/final/check_floorplan.log 2>&1 || { grep -E "^(ok|FAIL) " $(BUILD)/final/check_floorplan.log; exit 1; }
	grep -E "^(ok|FAIL) |failed$$" $(BUILD)/final/check_floorplan.log

# DAMAGED SPARES
# The place stage's constraint check must stop on a spare flop with one
# input off its tie cell and on an ordinary flop with its clock cut. The
# floorplan check must fail each of its spare rules on a copy of the
# placed DEF with one fault: a group taken out, a spare moved, an input
# untied, an output loaded, a flop's clock on cfg_clk. The copies are
# checked side by side to keep CI short.
.PHONY: check-spares-damaged
check-spares-damaged: $(BUILD)/place/dslash_tile.odb scripts/damage_place_check.tcl scripts/damage_spares.py
	@mkdir -p $(BUILD)/place/damaged
	@for damage in spare_untied clock_cut; do \
	  ( DAMAGE=$$damage $(PNR) -log $(BUILD)/place/damaged/$$damage.log scripts/damage_place_check.tcl > /dev/null; \
	    echo $$? > $(BUILD)/place/damaged/$$damage.status ) & \
	done; \
	for mode in group move untie load clock; do \
	  python3 scripts/damage_spares.py $(PLACED_DEF) $(BUILD)/place/damaged/$$mode.def $$mode || exit 1; \
	  ( DEF_FILE=$(BUILD)/place/damaged/$$mode.def SPARE_LIST=$(SPARE_LIST) openroad -no_splash -exit scripts/check_floorplan.tcl \
	      > $(BUILD)/place/damaged/$$mode.floorplan.log 2>&1; echo $$? > $(BUILD)/place/damaged/$$mode.status ) & \
	done; \
	wait; \
	for damage in spare_untied clock_cut; do \
	  grep -E "^(damage|check stopped|FAIL|  unclocked)" $(BUILD)/place/damaged/$$damage.log; \
	  if [ "$$(cat $(BUILD)/place/damaged/$$damage.status)" != 0 ] || ! grep -q "^check stopped" $(BUILD)/place/damaged/$$damage.log; then \
	    echo "constraint check: not seen to stop on the damaged copy ($$damage), see $(BUILD)/place/damaged/$$damage.log"; exit 1; fi; \
	done; \
	for case in "group:largest distance" "move:against the place stage's list" "untie:spare inputs not on" \
	    "load:spare outputs with a load" "clock:spare pins on a chain or a clock net"; do \
	  mode=$${case%%:*}; rule=$${case#*:}; \
	  grep -E "^FAIL " $(BUILD)/place/damaged/$$mode.floorplan.log; \
	  if [ "$$(cat $(BUILD)/place/damaged/$$mode.status)" != 0 ] && grep -qE "^FAIL .*$$rule" $(BUILD)/place/damaged/$$mode.floorplan.log; then \
	    echo "floorplan check: fails on the damaged copy ($$mode)"; \
	  else echo "floorplan check: not seen to fail on the damaged copy ($$mode)"; exit 1; fi; \
	done

# Worst placed path of each group (lane 4's loop, the normalizer's sums,
# the broadcasts) in build/LEVEL/place/group_paths.rpt.
placed-paths: $(BUILD)/place/dslash_tile.odb scripts/placed_paths.tcl
	$(PNR) -log $(BUILD)/place/placed_paths.log scripts/placed_paths.tcl | grep -E "^[a-zA-Z0-9 ]+: -?[0-9.]+$$"

ci-flow: place check-floorplan check-spares-damaged equivalence early

# Reference register bits against the placed netlist's flops, by name,
# from the inputs of the last equivalence run.
.PHONY: register-names
register-names:
	python3 scripts/register_names.py $(BUILD)/equivalence/in/ref.v $(BUILD)/equivalence/in/net.v

model-check:
	python3 -m model.check

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Every other level is placed, held to its floorplan and proven equal to
# the RTL. Its early sign-off (four minutes at five lanes) took CI past 20
# minutes, so it runs in early-levels, outside CI.
LEVELS := dslash_tile dslash_tile_l5

ci-levels:
	for level in $(filter-out $(LEVEL),$(LEVELS)); do \
	  $(MAKE) --no-print-directory LEVEL=$$level place check-floorplan equivalence || exit 1; \
	done

.PHONY: early-levels
early-levels:
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level early || exit 1; \
	done

# The ECO levels' checks need no layout and run beside the rest, to keep
# CI within its 20 minutes.
CI_MAIN := model-check unit long signoff-bench xcheck ci-flow ci-l5 check-port-assertions check-bank-target-damaged check-repair-tests ci-levels
ci:
	@mkdir -p build
	$(MAKE) --no-print-directory ci-eco1 ci-eco2 > build/ci_eco.log 2>&1 & eco=$$!; \
	status=0; $(MAKE) --no-print-directory $(CI_MAIN) || status=1; \
	wait $$eco || status=1; cat build/ci_eco.log; \
	if [ $$status -eq 0 ]; then echo "ci passed: $(CI_MAIN) ci-eco1 ci-eco2"; else echo "ci failed"; fi; exit $$status

# The five-lane bench in CI: sign-off's bench, coverage and mutants, the
# runs beyond them, the figures against the model, the normalizer bench,
# the 256-slice stream and the four-state check. The three-lane bench
# (bench3) stays outside CI for time.
.PHONY: ci-l5 ci-levels
ci-l5:
	$(MAKE) --no-print-directory LEVEL=dslash_tile_l5 signoff-bench sim-verilator bench-more figures unit long xcheck

# WHOLE BUILD AND SIGN-OFF
.PHONY: all signoff own-checks signoff-levels
all: final views

# The project's own checks run after the sign-off command whatever its
# verdict, so that one run shows every miss. SIGNOFF_FLAGS passes options
# to the sign-off command (--release for a release, --record to renew the
# recorded figures).
SIGNOFF_FLAGS ?=

signoff: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: backend-checks $(if $(filter $(ECO_LEVEL),$(LEVEL)),eco1-xcheck,$(if $(filter $(ECO2_LEVEL),$(LEVEL)),eco2-xcheck eco2-drc-windows,xcheck check-final-floorplan)) \
	check-floorplan equivalence

signoff-levels:
	status=0; \
	for level in $(LEVELS) $(ECO_LEVEL) $(ECO2_LEVEL); do \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff || status=1; \
	done; \
	exit $$status

# PICTURES
# The committed pictures are made by make doc-image: doc/images/layout.png
# from the placed DEF, and doc/images/routed.png, the README's picture,
# from the routed one. Another level's pictures take its name in front.
IMAGE_PREFIX := $(if $(filter dslash_tile,$(LEVEL)),,$(LEVEL)_)

# The viewer leaves out cells that come out under about a pixel high, so
# the five-lane die, 6% wider, takes a wider picture.
DOC_IMAGE_WIDTH := $(if $(filter dslash_tile,$(LEVEL)),700,760)

# Pictures with cells marked in red, from the DEF: the placed four-lane
# level's spare groups (doc/images/spares.png) and the ECO level's added
# cells on its routed layout (doc/images/dslash_tile_eco1_cells.png).
MARKED_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_256x256.lef fakeram_256x128.lef)
ECO1_CELLS := eco1_* u_normalize.round_up_refused_q* u_cfg.clear_saturated_q* u_cfg.clear_saturated_seen_q* u_cfg.saturated_q*

.PHONY: marked-images
marked-images: scripts/marked_image.py
	$(MAKE) --no-print-directory LEVEL=dslash_tile build/dslash_tile/place/dslash_tile.odb
	$(KLAYOUT) -r scripts/marked_image.py -rd def_file=build/dslash_tile/place/dslash_tile.def -rd lef_files="$(MARKED_LEFS)" \
	  -rd image_file=doc/images/spares.png -rd width=700 -rd mark="spare_*"
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) $(ECO1)/final/dslash_tile.def
	$(KLAYOUT) -r scripts/marked_image.py -rd def_file=$(ECO1)/final/dslash_tile.def -rd lef_files="$(MARKED_LEFS)" \
	  -rd image_file=doc/images/dslash_tile_eco1_cells.png -rd width=700 -rd mark="$(ECO1_CELLS)"
	$(MAKE) --no-print-directory marked-image-eco2

# The second ECO's taken spares in red and its routed nets in blue
.PHONY: marked-image-eco2
marked-image-eco2: scripts/marked_image.py
	$(MAKE) --no-print-directory LEVEL=$(ECO2_LEVEL) $(ECO2)/final/dslash_tile.def
	$(KLAYOUT) -r scripts/marked_image.py -rd def_file=$(ECO2)/final/dslash_tile.def -rd lef_files="$(MARKED_LEFS)" \
	  -rd image_file=doc/images/dslash_tile_eco2_cells.png -rd width=700 \
	  -rd mark="$$(cut -f1 $(ECO2)/eco2/taken_spares.txt | tr '\n' ' ')" -rd nets=$(ECO2)/eco2/route_nets.txt

.PHONY: layout-image doc-image
doc-image: $(BUILD)/place/dslash_tile.odb $(BUILD)/final/dslash_tile.def scripts/layout_image.tcl
	DEF_FILE=$(PLACED_DEF) IMAGE_FILE=doc/images/$(IMAGE_PREFIX)layout.png IMAGE_WIDTH=$(DOC_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD)/place/doc_image.log 2>&1
	DEF_FILE=$(BUILD)/final/dslash_tile.def IMAGE_FILE=doc/images/$(IMAGE_PREFIX)routed.png IMAGE_WIDTH=$(DOC_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD)/final/doc_image.log 2>&1

layout-image: $(BUILD)/place/dslash_tile.png
$(BUILD)/place/dslash_tile.png: $(BUILD)/place/dslash_tile.odb scripts/layout_image.tcl
	DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD)/place/layout_image.log 2>&1

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/equivalence

# RELEASE 1.0 NETLIST
# Release 1.0's sources are synthesized by their own makefile, and the
# four-lane netlist of this tree must equal theirs byte for byte. With the
# equivalence check of this RTL against its netlist, that proves the RTL at
# LANES = 4 equal to release 1.0's.
RELEASE_COMMIT := 2a773d7
RELEASE_DIR := build/release-1.0

$(RELEASE_DIR)/build/synth/dslash_tile.v:
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/build
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)
	$(MAKE) -C $(RELEASE_DIR) build/synth/dslash_tile.v > $(RELEASE_DIR)/synth.log 2>&1 \
	  || { tail -5 $(RELEASE_DIR)/synth.log; exit 1; }

.PHONY: compare-release
compare-release: $(RELEASE_DIR)/build/synth/dslash_tile.v build/dslash_tile/synth/dslash_tile.v
	@cmp $^ && echo "ok   four-lane netlist equals release 1.0's ($(RELEASE_COMMIT))" \
	  || { echo "FAIL four-lane netlist differs from release 1.0's ($(RELEASE_COMMIT))"; exit 1; }

# SYNTHESIS AT EVERY LANE COUNT
# Cells and area at three, four and five lanes, each in a folder of its
# own. The area counts the six macros (13,981 um2).
.PHONY: synth-lanes
synth-lanes:
	@for lanes in 3 4 5; do \
	  mkdir -p build/lanes$$lanes; \
	  $(MAKE) --no-print-directory LEVEL_LANES=$$lanes BUILD=build/lanes$$lanes build/lanes$$lanes/synth/dslash_tile.v \
	    > build/lanes$$lanes/make.log 2>&1 || { tail -5 build/lanes$$lanes/make.log; exit 1; }; \
	  grep -E "^(cells|registers|area|worst slack) " build/lanes$$lanes/synth/summary.txt | sed "s/^/$$lanes lanes: /"; \
	done

# ECO 1
# The ECO level dslash_tile_eco1 is release 1.2's four-lane block with the
# saturation flag ("ECO 1: saturation flag" in the specification). Its RTL,
# model, test cases and bench are copies of this tree's under
# build/dslash_tile_eco1/src, with the patches in eco/ applied. A patch must
# apply exactly: any fuzz, offset or rejected hunk stops make.
ECO1 := build/dslash_tile_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tb/scan/*.sv model/*.py model/*.rst tests/cases/*))

# apply_patches copies the tree's sources to $(1) and applies the patches
# $(2) in their order, each logged beside the copies under its path's name.
define apply_patches
	rm -rf $(1) && mkdir -p $(1)
	tar -cf - $(ECO1_COPIED) | tar -xf - -C $(1)
	for patch in $(2); do \
	  log=$(1)/$$(echo $$patch | tr / _).log; \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(1) < $$patch > $$log 2>&1; \
	  status=$$?; cat $$log; \
	  if [ $$status -ne 0 ] || grep -qiE "offset|fuzz|hunk|reject" $$log; then \
	    echo "$$patch does not apply cleanly"; rm -rf $(1); exit 1; fi; \
	done
	touch $(1)/applied
endef

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(ECO1_COPIED)
	$(call apply_patches,$(ECO1_SRC),$(ECO1_PATCHES))

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/applied

# ECO 2
# The level dslash_tile_eco2 is the four-lane block with ECO 1 and ECO 2
# ("ECO 2: periodic time boundary" in the specification). Its copies take
# ECO 1's patches and then ECO 2's, from eco/eco2.
ECO2 := build/dslash_tile_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

$(ECO2_SRC)/applied: $(ECO2_PATCHES) $(ECO1_COPIED)
	$(call apply_patches,$(ECO2_SRC),$(ECO2_PATCHES))

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/applied

# ECO STAGES
# eco1 adds the new cells to release 1.2's final database and routes them,
# and eco1_repair mends hold on the extracted result. make first brings the
# four-lane level up to date, which reuses its stages while their inputs'
# content is unchanged.
ifeq ($(LEVEL),$(ECO_LEVEL))
ECO1_BASE := build/dslash_tile

.PHONY: eco1-base
eco1-base:
	$(MAKE) --no-print-directory LEVEL=dslash_tile final

$(ECO1_BASE)/eco/dslash_tile.odb $(ECO1_BASE)/cts/chains.txt $(ECO1_BASE)/final/dslash_tile.def: eco1-base
	@test -f $@

$(RTL_FILES): $(ECO1_SRC)/applied
	@test -f $@

$(BUILD)/eco1_edit/inputs.sha256: flow/eco1.tcl flow/port_skew.tcl $(BACKEND_COMMON) $(ECO1_BASE)/eco/dslash_tile.odb \
		$(ECO1_BASE)/cts/chains.txt FORCE
	$(write_stamp)
$(BUILD)/eco1_edit/dslash_tile.odb: $(BUILD)/eco1_edit/inputs.sha256
	$(call run_stage,eco1)
	@grep -E "^eco1: " $(@D)/eco1.log

$(BUILD)/eco1_edit/chains.txt $(BUILD)/eco1_edit/chain_lengths.hex: $(BUILD)/eco1_edit/dslash_tile.odb
	@test -f $@

$(BUILD)/eco1_edit/extracted/dslash_tile.spef: $(BUILD)/eco1_edit/dslash_tile.odb flow/finish.tcl scripts/corners.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(BUILD)/eco1_edit OUT_DIR=$(@D) $(PNR) -log $(@D)/finish.log flow/finish.tcl > /dev/null \
	  || { tail -20 $(@D)/finish.log; exit 1; }

$(BUILD)/eco1/inputs.sha256: flow/eco1_repair.tcl flow/port_skew.tcl tools/cts.mk $(BACKEND_COMMON) \
		$(BUILD)/eco1_edit/dslash_tile.odb $(BUILD)/eco1_edit/extracted/dslash_tile.spef FORCE
	$(write_stamp)
$(BUILD)/eco1/dslash_tile.odb: $(BUILD)/eco1/inputs.sha256
	$(call run_stage,eco1_repair)
	@grep -E "^eco1: " $(@D)/eco1_repair.log

# The patched RTL's synthesis is the reference of sign-off's equivalence
# check and gives the proof its hints, but no ECO stage reads it.
signoff: $(BUILD)/synth/dslash_tile.v $(ECO1_SRC)/applied
$(BUILD)/equivalence/inputs.sha256: $(BUILD)/synth/dslash_tile.v
endif

# ECO 2 STAGES
# eco2 wires the spare cells into the first ECO level's final database and
# writes it with the touched nets unrouted; eco2_route routes those nets
# alone in a session from that DEF, with every other net's wiring held;
# the routed nets are then spliced into the edited DEF. The routed layout's
# clock-port budget is checked before the final files are made.
ifeq ($(LEVEL),$(ECO2_LEVEL))
ECO2_BASE := build/$(ECO_LEVEL)
# Masks that ECO 2 must leave as they are: V5 and above
ECO2_FROZEN_LAYERS := V5 M6 V6 M7 V7 M8 V8 M9 V9

.PHONY: eco2-base
eco2-base:
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) final

$(ECO2_BASE)/eco1/dslash_tile.odb $(ECO2_BASE)/eco1_edit/chains.txt $(ECO2_BASE)/final/dslash_tile.def \
		$(ECO2_BASE)/final/dslash_tile.spef: eco2-base
	@test -f $@

$(RTL_FILES): $(ECO2_SRC)/applied
	@test -f $@

$(BUILD)/eco2/inputs.sha256: flow/eco2.tcl $(BACKEND_COMMON) $(ECO2_BASE)/eco1/dslash_tile.odb \
		$(ECO2_BASE)/eco1_edit/chains.txt $(ECO2_BASE)/final/dslash_tile.spef FORCE
	$(write_stamp)
$(BUILD)/eco2/edit.odb: $(BUILD)/eco2/inputs.sha256
	$(call run_stage,eco2)
	@grep -E "^eco2: " $(@D)/eco2.log

$(BUILD)/eco2/edit.def $(BUILD)/eco2/route_nets.txt $(BUILD)/eco2/taken_spares.txt $(BUILD)/eco2/register_names.txt \
		$(BUILD)/eco2/chains.txt $(BUILD)/eco2/chain_lengths.hex: $(BUILD)/eco2/edit.odb
	@test -f $@

$(BUILD)/eco2/route/dslash_tile.def: $(BUILD)/eco2/edit.def $(BUILD)/eco2/route_nets.txt flow/eco2_route.tcl
	@mkdir -p $(@D)
	EDITED_DEF=$< ROUTE_NETS=$(BUILD)/eco2/route_nets.txt OUT_DIR=$(@D) \
	  $(PNR) -log $(@D)/eco2_route.log flow/eco2_route.tcl > /dev/null || { tail -20 $(@D)/eco2_route.log; exit 1; }

# The spliced DEF must hold every other net's wiring byte for byte, and
# the masks that changed are listed; the router's own rule check then runs
# over the whole die.
$(BUILD)/eco2/dslash_tile.def: $(BUILD)/eco2/route/dslash_tile.def $(BUILD)/eco2/edit.def scripts/splice_def.py \
		scripts/check_eco_def.py scripts/check_eco_drc.tcl $(ECO2_BASE)/final/dslash_tile.def
	rm -f $@
	python3 scripts/splice_def.py $(BUILD)/eco2/edit.def $< $(BUILD)/eco2/route_nets.txt $@.new > $(@D)/splice.txt
	python3 scripts/check_eco_def.py --start $(ECO2_BASE)/final/dslash_tile.def --edited $(BUILD)/eco2/edit.def \
	  --final $@.new --nets $(BUILD)/eco2/route_nets.txt --unchanged $(ECO2_FROZEN_LAYERS) | tee $(@D)/masks.txt
	FINAL_DEF=$@.new DRC_REPORT=$(@D)/drc_final.rpt $(PNR) -log $(@D)/check_eco_drc.log scripts/check_eco_drc.tcl > /dev/null \
	  || { tail -3 $(@D)/check_eco_drc.log; exit 1; }
	grep -E "^check_eco_drc: " $(@D)/check_eco_drc.log
	mv $@.new $@

$(BUILD)/eco2/dslash_tile.odb: $(BUILD)/eco2/dslash_tile.def scripts/def_to_db.tcl
	DEF_FILE=$< DB_FILE=$@ $(PNR) -log $(@D)/def_to_db.log scripts/def_to_db.tcl > /dev/null || { tail -5 $(@D)/def_to_db.log; exit 1; }

# Clock-port budget of the routed ECO, before the final files
$(BUILD)/eco2/extracted/dslash_tile.spef: $(BUILD)/eco2/dslash_tile.odb flow/finish.tcl scripts/corners.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(BUILD)/eco2 OUT_DIR=$(@D) $(PNR) -log $(@D)/finish.log flow/finish.tcl > /dev/null \
	  || { tail -20 $(@D)/finish.log; exit 1; }

$(BUILD)/eco2/clock_budget.txt: $(BUILD)/eco2/extracted/dslash_tile.spef scripts/clock_budget.tcl
	rm -f $@
	DEF_FILE=$(BUILD)/eco2/dslash_tile.def SPEF_FILE=$< REPORT_FILE=$@.new \
	  $(PNR) -log $(@D)/clock_budget.log scripts/clock_budget.tcl > /dev/null; \
	  status=$$?; if [ -s $@.new ]; then cat $@.new; else tail -5 $(@D)/clock_budget.log; status=1; fi; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

$(BUILD)/final/dslash_tile.def: $(BUILD)/eco2/clock_budget.txt

# ECO 2 DRC WINDOWS
# Sign-off judges a random sample of DRC windows, so every 10 um window
# that holds a changed wire or via of ECO 2, or a taken spare, is judged
# here. The deck runs on clips of the start and the ECO GDS, and a marker
# that the start's clip lacks fails the window unless the start breaks
# its rule in these windows too.
ECO2_DRC := $(BUILD)/eco2_drc
ECO2_DRC_JOBS ?= 6
PYTHON_EXE ?= python3
ECO2_DRC_FILES := --start-def $(ECO2_BASE)/final/dslash_tile.def --eco-def $(BUILD)/final/dslash_tile.def \
	--nets $(BUILD)/eco2/route_nets.txt --lef $(ASAP7_LEFS)
ECO2_DRC_CHECK = $(PYTHON_EXE) scripts/eco_drc_windows.py $(ECO2_DRC_FILES) --spares $(TAKEN_SPARES) \
	--start-gds $(ECO2_BASE)/final/dslash_tile.gds --eco-gds $(1) --deck $(PLATFORM_DIR)/drc/asap7.lydrc \
	--jobs $(ECO2_DRC_JOBS) --label eco2_drc --out $(2)

$(ECO2_BASE)/final/dslash_tile.gds: eco2-base
	@test -f $@

.PHONY: eco2-drc-windows
eco2-drc-windows: $(BUILD)/final/dslash_tile.gds $(ECO2_BASE)/final/dslash_tile.gds $(TAKEN_SPARES) scripts/eco_drc_windows.py
	@mkdir -p $(ECO2_DRC)
	@$(call ECO2_DRC_CHECK,$<,$(ECO2_DRC)) > $(ECO2_DRC)/check.log 2>&1; status=$$?; \
	  if [ -f $(ECO2_DRC)/windows.txt ]; then cat $(ECO2_DRC)/windows.txt; else tail -5 $(ECO2_DRC)/check.log; fi; exit $$status

# The same check must fail on a copy of the ECO GDS with one M2 shape
# 12 nm beside a new M2 wire, in the window that holds it and on an M2
# spacing rule.
.PHONY: check-eco2-drc-damaged
check-eco2-drc-damaged: $(BUILD)/final/dslash_tile.gds $(ECO2_BASE)/final/dslash_tile.gds $(TAKEN_SPARES) \
		scripts/eco_drc_windows.py scripts/damage_gds.py
	@mkdir -p $(ECO2_DRC)/damaged
	$(PYTHON_EXE) scripts/damage_gds.py $(ECO2_DRC_FILES) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --gds $< --out $(ECO2_DRC)/damaged/dslash_tile.gds | tee $(ECO2_DRC)/damaged/made.txt
	@window=$$(sed -n 's/^damage: .* in window \([0-9]*,[0-9]*\)$$/\1/p' $(ECO2_DRC)/damaged/made.txt); \
	  $(call ECO2_DRC_CHECK,$(ECO2_DRC)/damaged/dslash_tile.gds,$(ECO2_DRC)/damaged) > $(ECO2_DRC)/damaged/check.log 2>&1; \
	  status=$$?; grep -E "^(new M2\.|FAIL |eco2_drc: )" $(ECO2_DRC)/damaged/check.log; \
	  if [ $$status -ne 0 ] && [ -n "$$window" ] && grep -qE "^new M2\.S\.[^ ]+ .* in window $$window\b.*a rule that the start does not break" $(ECO2_DRC)/damaged/check.log \
	      && grep -qE "^$$window +.* fail$$" $(ECO2_DRC)/damaged/windows.txt; then \
	    echo "eco2 drc windows: fails on the damaged copy (M2 spacing in window $$window)"; \
	  else echo "eco2 drc windows: not seen to fail on the damaged copy, see $(ECO2_DRC)/damaged/check.log"; exit 1; fi

# ECO 2 REPORT
# The new registers' and the read bit's paths on the start's and the ECO's
# extraction, and the clock arrival at every end of the two leaves that
# gained a sink, before and after.
.PHONY: eco2-report
eco2-report: $(BUILD)/final/dslash_tile.def scripts/end_slacks.tcl scripts/leaf_arrivals.tcl
	@mkdir -p $(BUILD)/report
	printf '%s\n' $$(cut -f1 $(TAKEN_SPARES) | grep flop | sed 's|$$|/D|') 'u_cfg.rdata_q\[8\]$$_DFF_P_/D' > $(BUILD)/report/ends.txt
	grep -E "(first|last)_slice gated" $(TAKEN_SPARES) | cut -f1 | sed 's|^|through |; s|$$|/Y|' >> $(BUILD)/report/ends.txt
	grep -oE "extended: .*" $(BUILD)/eco2/eco2.log | sed 's/^extended: //; s/, /\n/g' > $(BUILD)/report/leaves.txt
	DEF_FILE=$(BUILD)/final/dslash_tile.def SPEF_FILE=$(BUILD)/final/dslash_tile.spef END_PINS=$(BUILD)/report/ends.txt \
	  REPORT_FILE=$(BUILD)/report/ends.rpt $(PNR) -log $(BUILD)/report/ends.log scripts/end_slacks.tcl > /dev/null
	for side in start final; do \
	  if [ $$side = start ]; then def=$(ECO2_BASE)/final/dslash_tile.def; spef=$(ECO2_BASE)/final/dslash_tile.spef; \
	  else def=$(BUILD)/final/dslash_tile.def; spef=$(BUILD)/final/dslash_tile.spef; fi; \
	  DEF_FILE=$$def SPEF_FILE=$$spef LEAF_NETS=$(BUILD)/report/leaves.txt REPORT_FILE=$(BUILD)/report/leaves_$$side.txt \
	    $(PNR) -log $(BUILD)/report/leaves_$$side.log scripts/leaf_arrivals.tcl > /dev/null || exit 1; \
	done
	cat $(BUILD)/report/ends.rpt
	join -j 2 -a 2 <(sort -k2 $(BUILD)/report/leaves_start.txt) <(sort -k2 $(BUILD)/report/leaves_final.txt) \
	  | awk '{ if (NF == 5) printf "%-20s %-48s %8.2f %8.2f %+6.2f\n", $$2, $$1, $$3, $$5, $$5 - $$3; \
	    else printf "%-20s %-48s %8s %8.2f  new\n", $$2, $$1, "--", $$3 }' | sort | tee $(BUILD)/report/leaves.rpt

# DAMAGED ECO SPARES
# The floorplan check on the ECO's layout must fail on a copy of its
# database in which an untaken spare gate lost dont_touch, and on a copy
# of its final DEF in which a taken spare moved one site.
.PHONY: check-eco2-spares-damaged
check-eco2-spares-damaged: $(FLOORPLAN_DEF) $(EQ_DB) $(TAKEN_SPARES) scripts/damage_dont_touch.tcl scripts/damage_spares.py
	@mkdir -p $(BUILD)/place/damaged
	DB_FILE=$(EQ_DB) TAKEN_SPARES=$(TAKEN_SPARES) DAMAGED_DB=$(BUILD)/place/damaged/dont_touch.odb \
	  $(PNR) -log $(BUILD)/place/damaged/dont_touch_made.log scripts/damage_dont_touch.tcl > /dev/null
	grep "^damage:" $(BUILD)/place/damaged/dont_touch_made.log
	python3 scripts/damage_spares.py $(FLOORPLAN_DEF) $(BUILD)/place/damaged/taken_moved.def move \
	  $$(head -1 $(TAKEN_SPARES) | cut -f1)
	@DB_FILE=$(BUILD)/place/damaged/dont_touch.odb DEF_FILE=$(FLOORPLAN_DEF) SPARE_LIST=$(SPARE_LIST) TAKEN_SPARES=$(TAKEN_SPARES) \
	  $(PNR) -log $(BUILD)/place/damaged/dont_touch.log scripts/check_floorplan.tcl > /dev/null; status=$$?; \
	  grep -E "^FAIL " $(BUILD)/place/damaged/dont_touch.log; \
	  if [ $$status -ne 0 ] && grep -qE "^FAIL .*without dont_touch" $(BUILD)/place/damaged/dont_touch.log; then \
	    echo "floorplan check: fails on the damaged copy (dont_touch)"; else echo "floorplan check: not seen to fail (dont_touch)"; exit 1; fi
	@DEF_FILE=$(BUILD)/place/damaged/taken_moved.def SPARE_LIST=$(SPARE_LIST) TAKEN_SPARES=$(TAKEN_SPARES) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/place/damaged/taken_moved.log 2>&1; status=$$?; \
	  grep -E "^FAIL " $(BUILD)/place/damaged/taken_moved.log; \
	  if [ $$status -ne 0 ] && grep -qE "^FAIL .*against the place stage's list" $(BUILD)/place/damaged/taken_moved.log; then \
	    echo "floorplan check: fails on the damaged copy (taken spare moved)"; else echo "floorplan check: not seen to fail (taken spare moved)"; exit 1; fi

signoff: $(BUILD)/synth/dslash_tile.v $(ECO2_SRC)/applied
$(BUILD)/equivalence/inputs.sha256: $(BUILD)/synth/dslash_tile.v $(BUILD)/eco2/register_names.txt
endif

# ECO CHECKS IN CI
# The patches apply, the patched model passes its own check with its cases
# current, and sign-off's lock, design and bench checks pass at the ECO
# level. The model's check runs beside sign-off's, to keep CI within 20
# minutes.
.PHONY: ci-eco1
ci-eco1: $(ECO1_SRC)/applied
	cd $(ECO1_SRC) && { python3 -m model.check > model_check.log 2>&1 & model=$$!; \
	  cd $(CURDIR) && signoff run signoff/dslash_tile_eco1.toml --only lock,design,bench; status=$$?; \
	  wait $$model || { tail -5 $(ECO1_SRC)/model_check.log; exit 1; }; \
	  tail -1 $(ECO1_SRC)/model_check.log; exit $$status; }

# VIEWS AGAINST RELEASE 1.2
# The ECO level's LEF must keep every pin of the four-lane level's, and the
# Liberty tables that moved are listed.
# ECO 2 in CI: the patched model's check, sign-off's lock, design and
# bench checks, the bench on ECO 1's RTL and the four-state check
.PHONY: ci-eco2
ci-eco2: $(ECO2_SRC)/applied
	status=0; \
	$(MAKE) --no-print-directory eco2-model-check > $(ECO2)/ci_model_check.log 2>&1 & model=$$!; \
	signoff run signoff/dslash_tile_eco2.toml --only lock,design,bench --out $(ECO2)/ci_signoff || status=1; \
	$(MAKE) --no-print-directory eco2-bench-unpatched eco2-xcheck || status=1; \
	wait $$model || status=1; tail -3 $(ECO2)/ci_model_check.log; exit $$status

.PHONY: compare-views
compare-views:
	$(MAKE) --no-print-directory LEVEL=dslash_tile views
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) views
	python3 scripts/compare_views.py --lef build/dslash_tile/views/dslash_tile.lef $(ECO1)/views/dslash_tile.lef \
	  $(foreach view,ss ff shift_ss shift_ff,--lib build/dslash_tile/views/dslash_tile_$(view).lib $(ECO1)/views/dslash_tile_$(view).lib) \
	  | tee $(ECO1)/views/compare.txt
	$(MAKE) --no-print-directory LEVEL=$(ECO2_LEVEL) views
	python3 scripts/compare_views.py --lef $(ECO1)/views/dslash_tile.lef $(ECO2)/views/dslash_tile.lef --new-arcs 'cfg_wdata[8]' 'cfg_wstrb[1]' \
	  $(foreach view,ss ff shift_ss shift_ff,--lib $(ECO1)/views/dslash_tile_$(view).lib $(ECO2)/views/dslash_tile_$(view).lib) \
	  | tee $(ECO2)/views/compare.txt
