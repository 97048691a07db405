POPPY := poppy
POPPY_FLAGS := --threads 4
VERILATOR := verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4
SIM_BUILD ?= build/sim

# FILES
# Sign-off compiles its own model of the clock-gate cell and leaves SIM_CELLS out.
SIM_RTL ?= rtl/dslash_pkg.sv $(filter-out rtl/dslash_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MACROS := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv
SIM_CELLS := tb/models/ICGx2_ASAP7_75t_L.sv
SIM_BENCH := tb/dslash_tile_tb.sv
SIM_TOP := dslash_tile_tb
SIM_FILES = $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH)

# RUNS
# Named as sign-off names them, with commas between the plusargs. Every run
# also gets +period_ns of the first clock, last.
SIM_PERIOD := +period_ns=1
SIM_RUNS := test=workload test=random,seed=1 test=random,seed=2 test=random,seed=3 \
  test=random,seed=5,case=workload test=fullscale test=boundary test=roundup test=twostreams \
  test=reset test=cfgreset test=regs

# make sim TEST=random SEED=2 CASE=workload runs one test alone
comma := ,
ifdef TEST
SIM_SELECTED := test=$(TEST)$(if $(SEED),$(comma)seed=$(SEED))$(if $(CASE),$(comma)case=$(CASE))
else
SIM_SELECTED := $(SIM_RUNS)
endif

# A run passes when its last line is BENCH PASS, leaving out the lines that
# Verilator prints after $finish, and no line reports an error.
define run_bench
	@mkdir -p $(1)
	@failed=0; \
	for run in $(SIM_SELECTED); do \
	  plusargs="$$(echo "+$$run" | sed 's/,/ +/g')"; \
	  log=$(1)/run.$$run.log; \
	  start=$$(date +%s%N); \
	  $(2) $$plusargs $(SIM_PERIOD) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=FAIL; \
	  if [ "$$(grep -v -E '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then verdict=PASS; fi; \
	  printf "%s  %-34s %3d.%03d s\n" $$verdict $$run $$((milliseconds / 1000)) $$((milliseconds % 1000)); \
	  if [ $$verdict = FAIL ]; then \
	    failed=1; \
	    grep -m 5 -E "^ERROR|%Error|BENCH FAIL" $$log; \
	  fi; \
	done; \
	exit $$failed
endef

# FOUR-STATE RUNS
.PHONY: sim xcheck
sim:
	$(call run_bench,$(SIM_BUILD)/poppy,$(POPPY) sim $(POPPY_FLAGS) --cache $(SIM_BUILD)/poppy/cache --top $(SIM_TOP) $(SIM_FILES))

# No control output may be unknown from the first edge of each reset on.
xcheck:
	@mkdir -p $(SIM_BUILD)/xcheck
	$(POPPY) sim $(POPPY_FLAGS) --top $(SIM_TOP) $(SIM_FILES) +test=xcheck $(SIM_PERIOD) > $(SIM_BUILD)/xcheck/xcheck.log 2>&1 || true
	@grep -E "^ERROR" $(SIM_BUILD)/xcheck/xcheck.log | head -n 5 || true
	@test "$$(tail -n 1 $(SIM_BUILD)/xcheck/xcheck.log)" = "BENCH PASS" && echo "PASS  xcheck" || \
	  { echo "FAIL  xcheck, see $(SIM_BUILD)/xcheck/xcheck.log"; exit 1; }

# SIGN-OFF'S SIMULATOR
$(SIM_BUILD)/verilator/$(SIM_TOP): $(SIM_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(SIM_TOP) -Mdir $(@D)/obj -o ../$(SIM_TOP) $(SIM_FILES) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: sim-verilator
sim-verilator: $(SIM_BUILD)/verilator/$(SIM_TOP)
	$(call run_bench,$(SIM_BUILD)/verilator,$(SIM_BUILD)/verilator/$(SIM_TOP))

# NORMALIZER ALONE
# Vectors come fresh from the model, weighted toward the exponent limits.
UNIT_FILES := rtl/dslash_pkg.sv rtl/dslash_clock_gate.sv rtl/dslash_normalize.sv $(SIM_CELLS) tb/normalize_tb.sv

$(SIM_BUILD)/unit/normalize_tb: $(UNIT_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module normalize_tb -Mdir $(@D)/obj -o ../normalize_tb $(UNIT_FILES) \
	  > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: unit
unit: $(SIM_BUILD)/unit/normalize_tb
	python3 -m model.gen_normalize --out $(SIM_BUILD)/unit/vectors --count 20000
	@$(SIM_BUILD)/unit/normalize_tb +vectors=$(SIM_BUILD)/unit/vectors > $(SIM_BUILD)/unit/run.log 2>&1 || true
	@grep -m 5 -E "^ERROR|BENCH FAIL|%Error" $(SIM_BUILD)/unit/run.log || true
	@if [ "$$(grep -v -E '^- ' $(SIM_BUILD)/unit/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "PASS  unit normalize, $$(grep -m 1 vectors $(SIM_BUILD)/unit/run.log)"; \
	else echo "FAIL  unit normalize, see $(SIM_BUILD)/unit/run.log"; exit 1; fi

# STREAM OF 256 SLICES
# The case is written at test time, because its files take about 10 MB, and
# the bench is built with arrays and an edge history that hold it.
LONG_BUILD := $(SIM_BUILD)/long
LONG_BOUNDS := -GMAX_BEATS=262144 -GMAX_RESULT_BEATS=65536 -GMAX_SITES=8192 -GMAX_EDGES=1048576

$(LONG_BUILD)/cases/long.cfg.hex: model/gen_cases.py model/dslash.py model/reference.py
	python3 -m model.gen_cases --long --out $(@D)

$(LONG_BUILD)/$(SIM_TOP): $(SIM_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(LONG_BOUNDS) --top-module $(SIM_TOP) -Mdir $(@D)/obj -o ../$(SIM_TOP) \
	  $(SIM_FILES) > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: long
long: SIM_SELECTED := test=long
long: $(LONG_BUILD)/$(SIM_TOP) $(LONG_BUILD)/cases/long.cfg.hex
	$(call run_bench,$(LONG_BUILD),$(LONG_BUILD)/$(SIM_TOP) +cases=$(LONG_BUILD)/cases)
	@grep -E "^(case |random stalls|pass |edges used|FIGURE )" $(LONG_BUILD)/run.test=long.log
