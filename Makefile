SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/flow.mk
-include tools/sim.mk
-include tools/backend.mk

PLACED_DEF := build/place/dslash_tile.def

# FLOW STAGES
.PHONY: synth floorplan pdn scan place equivalence
synth: build/synth/dslash_tile.v
floorplan: build/floorplan/dslash_tile.odb
pdn: build/pdn/dslash_tile.odb
scan: build/scan/dslash_tile.odb
place: build/place/dslash_tile.odb
equivalence: build/equivalence/passed

# CHECKS
.PHONY: early check-floorplan ci-flow ci signoff-bench model-check
early: build/place/dslash_tile.odb
	signoff run signoff/dslash_tile.toml --early $(PLACED_DEF)

check-floorplan: build/place/dslash_tile.odb
	DEF_FILE=$(PLACED_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > build/place/check_floorplan.log 2>&1 || { grep -E "^(ok|FAIL) " build/place/check_floorplan.log; exit 1; }
	grep -E "^(ok|FAIL) |failed$$" build/place/check_floorplan.log

ci-flow: place check-floorplan equivalence early

model-check:
	python3 -m model.check

signoff-bench:
	signoff run signoff/dslash_tile.toml --only lock,design,bench,coverage,mutants

ci: model-check unit long signoff-bench xcheck ci-flow
	@echo "ci passed: $^"

# WHOLE BUILD AND SIGN-OFF
.PHONY: all signoff own-checks
all: final views

# The project's own checks run after the sign-off command whatever its
# verdict, so that one run shows every miss.
signoff: final views
	status=0; \
	signoff run signoff/dslash_tile.toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: backend-checks xcheck check-floorplan

# PICTURES
# The committed pictures are made by make doc-image: doc/images/layout.png
# from the placed DEF, and doc/images/routed.png, the README's picture,
# from the routed one.
.PHONY: layout-image doc-image
doc-image: build/place/dslash_tile.odb build/final/dslash_tile.def scripts/layout_image.tcl
	DEF_FILE=$(PLACED_DEF) IMAGE_FILE=doc/images/layout.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > build/place/doc_image.log 2>&1
	DEF_FILE=build/final/dslash_tile.def IMAGE_FILE=doc/images/routed.png IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > build/final/doc_image.log 2>&1

layout-image: build/place/dslash_tile.png
build/place/dslash_tile.png: build/place/dslash_tile.odb scripts/layout_image.tcl
	DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > build/place/layout_image.log 2>&1

.PHONY: clean-flow
clean-flow:
	rm -rf build/synth build/floorplan build/pdn build/scan build/place build/equivalence
