# Testbench runs: Poppy for our own four-state runs, Verilator as sign-off runs the bench.

POPPY := poppy
VERILATOR := verilator
SIM_BUILD ?= build/sim

SIM_RTL ?= rtl/dslash_pkg.sv $(filter-out rtl/dslash_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MACROS := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv
SIM_CELLS := tb/models/ICGx2_ASAP7_75t_L.sv
SIM_BENCH := tb/dslash_tile_tb.sv
SIM_TOP := dslash_tile_tb
SIM_FILES = $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH)

# RUNS
# Sign-off's plusargs for each run; it appends +period_ns of the first clock.
SIM_PERIOD := +period_ns=1
RUN_workload := +test=workload
RUN_random1 := +test=random +seed=1
RUN_random2 := +test=random +seed=2
RUN_random3 := +test=random +seed=3
RUN_random5_workload := +test=random +seed=5 +case=workload
RUN_fullscale := +test=fullscale
RUN_boundary := +test=boundary
RUN_roundup := +test=roundup
RUN_twostreams := +test=twostreams
RUN_reset := +test=reset
RUN_cfgreset := +test=cfgreset
RUN_regs := +test=regs
SIM_RUNS := workload random1 random2 random3 random5_workload fullscale boundary roundup twostreams reset \
  cfgreset regs

# make sim TEST=random SEED=2 [CASE=workload] runs one test alone
ifdef TEST
SIM_SELECTED := single
RUN_single := +test=$(TEST) $(if $(SEED),+seed=$(SEED)) $(if $(CASE),+case=$(CASE))
else
SIM_SELECTED := $(SIM_RUNS)
endif

# A run passes when its last line is BENCH PASS, not counting the lines that
# Verilator prints after $finish, and nothing reports an error.
define run_bench
	@mkdir -p $(1)
	@failed=0; \
	for run in $(SIM_SELECTED); do \
	  plusargs="$$(sed -n "s/^$$run=//p" $(1)/runs.txt)"; \
	  start=$$(date +%s%N); \
	  $(2) $$plusargs $(SIM_PERIOD) > $(1)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=FAIL; \
	  if [ "$$(grep -v -E '^- ' $(1)/$$run.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $(1)/$$run.log; then verdict=PASS; fi; \
	  [ $$verdict = PASS ] || failed=1; \
	  printf "%s  %-18s %4d.%03d s  %s\n" $$verdict $$run $$((milliseconds / 1000)) $$((milliseconds % 1000)) "$$plusargs"; \
	  if [ $$verdict = FAIL ]; then \
	    grep -m 5 -E "^ERROR|%Error|BENCH FAIL" $(1)/$$run.log; \
	  fi; \
	done; \
	exit $$failed
endef

define write_runs
	@mkdir -p $(1)
	@: > $(1)/runs.txt
	@$(foreach run,$(SIM_SELECTED),echo '$(run)=$(RUN_$(run))' >> $(1)/runs.txt;)
endef

# POPPY
.PHONY: sim xcheck
sim:
	$(call write_runs,$(SIM_BUILD)/poppy)
	$(call run_bench,$(SIM_BUILD)/poppy,$(POPPY) sim --cache $(SIM_BUILD)/poppy/cache --top $(SIM_TOP) $(SIM_FILES))

# Control outputs must be known from the first edge of each reset on.
xcheck:
	@mkdir -p $(SIM_BUILD)/xcheck
	$(POPPY) sim --top $(SIM_TOP) $(SIM_FILES) +test=xcheck $(SIM_PERIOD) > $(SIM_BUILD)/xcheck/xcheck.log 2>&1 || true
	@grep -E "^ERROR" $(SIM_BUILD)/xcheck/xcheck.log | head -n 5 || true
	@test "$$(tail -n 1 $(SIM_BUILD)/xcheck/xcheck.log)" = "BENCH PASS" && echo "PASS  xcheck" || \
	  { echo "FAIL  xcheck, see $(SIM_BUILD)/xcheck/xcheck.log"; exit 1; }

# VERILATOR
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(SIM_TOP)

$(SIM_BUILD)/verilator/$(SIM_TOP): $(SIM_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D)/obj -o ../$(SIM_TOP) $(SIM_FILES) > $(@D)/build.log 2>&1 || \
	  { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: sim-verilator
sim-verilator: $(SIM_BUILD)/verilator/$(SIM_TOP)
	$(call write_runs,$(SIM_BUILD)/verilator)
	$(call run_bench,$(SIM_BUILD)/verilator,$(SIM_BUILD)/verilator/$(SIM_TOP))
