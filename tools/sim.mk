POPPY := poppy
POPPY_FLAGS := --threads 4
VERILATOR := verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4
SIM_BUILD ?= build/sim

# LANE COUNT
# make LANES=5 (or 3) builds every bench below with the lane count's define,
# in a folder of its own. The sign-off runs of five lanes are those of the
# five-lane design description, and three lanes, which has none, takes the
# four-lane list.
LANES ?= 4
LANES_BUILD := $(SIM_BUILD)/lanes$(LANES)
LANES_DEFINE := -DDSLASH_LANES=$(LANES)
LANES_DESIGN := $(if $(filter 5,$(LANES)),designs/dslash_tile_l5.json,design.json)

# FILES
# Sign-off compiles its own model of the clock-gate cell and leaves SIM_CELLS out.
SIM_RTL ?= rtl/dslash_pkg.sv $(filter-out rtl/dslash_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MACROS := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv
SIM_CELLS := tb/models/ICGx2_ASAP7_75t_L.sv
SIM_BENCH := tb/dslash_tile_tb.sv
SIM_TOP := dslash_tile_tb
SIM_FILES = $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH)

# RUNS
# Named as sign-off names them, with commas between the plusargs, and read
# from the design description. Every run also gets +period_ns of the first
# clock, last.
SIM_PERIOD := +period_ns=1
SIM_RUNS := $(shell python3 -c 'import json, sys; \
  print(" ".join(entry.lstrip("+").replace(" +", ",") for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(LANES_DESIGN))

# Runs beyond sign-off's twelve: stall-free streams of one to four slices
# for the throughput figure, more random stalls, the five-lane cases that
# only one level's list holds, and the rounding carries at the exponent
# ceiling.
SIM_ALL_RUNS := test=workload,case=small test=workload,case=boundary test=workload,case=ties \
  test=workload,case=alternating test=random,seed=3 test=random,seed=4,case=alternating \
  test=random,seed=5,case=workload test=random,seed=6,case=twostreams test=random,seed=7,case=extremes \
  test=cloverholds test=cloverholds,case=small test=workload,case=saturate
SIM_MORE_RUNS := $(filter-out $(SIM_RUNS),$(SIM_ALL_RUNS))

# make sim TEST=random SEED=2 CASE=workload runs one test alone
comma := ,
ifdef TEST
SIM_SELECTED := test=$(TEST)$(if $(SEED),$(comma)seed=$(SEED))$(if $(CASE),$(comma)case=$(CASE))
else
SIM_SELECTED := $(SIM_RUNS)
endif

# A run passes when its last line is BENCH PASS, leaving out the lines that
# Verilator prints after $finish, and no line reports an error. Poppy goes
# on past a failed assertion and reports it as ProcAssertFail.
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
	     ! grep -q -E 'BENCH FAIL|%Error|%Fatal|ProcAssertFail' $$log; then verdict=PASS; fi; \
	  printf "%s  %-40s %3d.%03d s  %s\n" $$verdict $$run $$((milliseconds / 1000)) $$((milliseconds % 1000)) \
	    "$$(grep -E '^FIGURE lane_cycles_per_site' $$log | cut -d ' ' -f 3)"; \
	  if [ $$verdict = FAIL ]; then \
	    failed=1; \
	    grep -m 5 -E "^ERROR|%Error|BENCH FAIL|ProcAssertFail" $$log; \
	  fi; \
	done; \
	exit $$failed
endef

# FOUR-STATE RUNS
.PHONY: sim xcheck
sim:
	$(call run_bench,$(LANES_BUILD)/poppy,$(POPPY) sim $(POPPY_FLAGS) $(LANES_DEFINE) --cache $(LANES_BUILD)/poppy/cache \
	  --top $(SIM_TOP) $(SIM_FILES))

# No control output may be unknown from the first edge of each reset on.
xcheck:
	@mkdir -p $(LANES_BUILD)/xcheck
	$(POPPY) sim $(POPPY_FLAGS) $(LANES_DEFINE) --top $(SIM_TOP) $(SIM_FILES) +test=xcheck $(SIM_PERIOD) \
	  > $(LANES_BUILD)/xcheck/xcheck.log 2>&1 || true
	@grep -E "^ERROR" $(LANES_BUILD)/xcheck/xcheck.log | head -n 5 || true
	@test "$$(tail -n 1 $(LANES_BUILD)/xcheck/xcheck.log)" = "BENCH PASS" && echo "PASS  xcheck, $(LANES) lanes" || \
	  { echo "FAIL  xcheck, $(LANES) lanes, see $(LANES_BUILD)/xcheck/xcheck.log"; exit 1; }

# SIGN-OFF'S SIMULATOR
$(LANES_BUILD)/verilator/$(SIM_TOP): $(SIM_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(LANES_DEFINE) --top-module $(SIM_TOP) -Mdir $(@D)/obj -o ../$(SIM_TOP) \
	  $(SIM_FILES) > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: sim-verilator bench-more figures
sim-verilator: $(LANES_BUILD)/verilator/$(SIM_TOP)
	@echo "$(LANES) lanes, runs of $(LANES_DESIGN)"
	$(call run_bench,$(LANES_BUILD)/verilator,$(LANES_BUILD)/verilator/$(SIM_TOP))

bench-more: SIM_SELECTED := $(SIM_MORE_RUNS)
bench-more: $(LANES_BUILD)/verilator/$(SIM_TOP)
	@echo "$(LANES) lanes, runs beyond sign-off's"
	$(call run_bench,$(LANES_BUILD)/verilator,$(LANES_BUILD)/verilator/$(SIM_TOP))

# Both throughput figures of every stall-free run against the model's
# counts for its slices, to four decimals: the whole stream, and the site
# periods alone.
figures:
	@failed=0; \
	for log in $(LANES_BUILD)/verilator/run.test=workload*.log; do \
	  slices=$$(sed -n 's/^case [a-z]*: \([0-9]*\) slices.*/\1/p' $$log | head -n 1); \
	  for figure in lane_cycles_per_site site_period_lane_cycles_per_site; do \
	    printed=$$(sed -n "s/^FIGURE $$figure //p" $$log); \
	    expected=$$(python3 -c 'import sys; from model import schedule; \
	      print("%.4f" % schedule.summary(schedule.generate($(LANES), [int(sys.argv[1])]), {})[sys.argv[2]])' \
	      $$slices $$figure); \
	    if [ -n "$$printed" ] && [ "$$printed" = "$$expected" ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	    echo "$$verdict  $$(basename $$log .log | sed 's/^run.//'), slices $$slices, $$figure: printed $${printed:-nothing}, model $$expected"; \
	  done; \
	done; \
	exit $$failed

# EVERY LANE COUNT
# CI runs four and five lanes. Three lanes stays outside CI.
.PHONY: bench-lanes bench3 bench4 bench5
bench3 bench4 bench5: bench%:
	@start=$$(date +%s); \
	$(MAKE) -k --no-print-directory LANES=$* sim-verilator bench-more figures unit; status=$$?; \
	echo "$* lanes: bench set $$(( $$(date +%s) - start )) s"; exit $$status

bench-lanes: bench4 bench5

# RESETS AND SHIFT MODE
# A bench of its own pulses rst_n over one edge while the tile waits for a
# stream, with and without a hold, and enters shift mode in the middle of a
# stream before both resets. Each test is a run of its own.
RESET_BENCH := tb/reset_shift_tb.sv
RESET_TOP := reset_shift_tb
RESET_RUNS := test=pulse test=pulse_hold test=shift test=shift_quiet
RESET_FILES = $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(RESET_BENCH)

# Verilator ends the run at a failed assertion without the bench's final
# block. The bench therefore reads Verilator's error count at each falling
# edge and gives its own verdict, and the run lets the errors pass on to
# it. Poppy stops at the first error and runs the final block.
RESET_VERILATOR_FLAGS := '-DSIMULATOR_ERRORS=$$c32("Verilated::threadContextp()->errorCount()")'
RESET_VERILATOR_RUN := +verilator+error+limit+1000
RESET_POPPY_FLAGS := --stop-after-errors 1

$(LANES_BUILD)/reset/$(RESET_TOP): $(RESET_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(RESET_VERILATOR_FLAGS) $(LANES_DEFINE) --top-module $(RESET_TOP) -Mdir $(@D)/obj \
	  -o ../$(RESET_TOP) $(RESET_FILES) > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: bench-reset sim-reset check-repair-tests
bench-reset: SIM_SELECTED := $(RESET_RUNS)
bench-reset: $(LANES_BUILD)/reset/$(RESET_TOP)
	@echo "$(LANES) lanes, reset and shift runs"
	$(call run_bench,$(LANES_BUILD)/reset,$(LANES_BUILD)/reset/$(RESET_TOP) $(RESET_VERILATOR_RUN))

sim-reset: SIM_SELECTED := $(RESET_RUNS)
sim-reset:
	$(call run_bench,$(LANES_BUILD)/poppy_reset,$(POPPY) sim $(POPPY_FLAGS) $(RESET_POPPY_FLAGS) $(LANES_DEFINE) \
	  --cache $(LANES_BUILD)/poppy_reset/cache --top $(RESET_TOP) $(RESET_FILES))

# The tests of the last RTL repairs at every lane count: the case saturate
# on the main bench and the reset and shift runs.
check-repair-tests:
	@status=0; start=$$(date +%s); \
	for lanes in 3 4 5; do \
	  $(MAKE) --no-print-directory LANES=$$lanes TEST=workload CASE=saturate sim-verilator || status=1; \
	  $(MAKE) --no-print-directory LANES=$$lanes bench-reset || status=1; \
	done; \
	echo "repair tests at 3, 4 and 5 lanes: $$(( $$(date +%s) - start )) s"; exit $$status

# The same tests on an RTL folder from before the repairs, given as
# PREMEND_RTL=DIR. The check passes only when every run fails on an
# assertion or a wrong result beat, and it prints the first of them.
PREMEND_RTL ?=
PREMEND_BUILD := $(SIM_BUILD)/premend/lanes$(LANES)
PREMEND_SIM_RTL := $(PREMEND_RTL)/dslash_pkg.sv \
  $(filter-out $(PREMEND_RTL)/dslash_pkg.sv,$(sort $(wildcard $(PREMEND_RTL)/*.sv)))
PREMEND_FAILURE := Assertion failed|assertion failed|result beat [0-9]+ .*got

$(PREMEND_BUILD)/bench/$(SIM_TOP): $(PREMEND_SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(LANES_DEFINE) --top-module $(SIM_TOP) -Mdir $(@D)/obj -o ../$(SIM_TOP) \
	  $^ > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

$(PREMEND_BUILD)/reset/$(RESET_TOP): $(PREMEND_SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(RESET_BENCH)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(RESET_VERILATOR_FLAGS) $(LANES_DEFINE) --top-module $(RESET_TOP) -Mdir $(@D)/obj \
	  -o ../$(RESET_TOP) $^ > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: check-repair-tests-premend check-repair-tests-premend-lanes
check-repair-tests-premend:
	@test -n "$(PREMEND_RTL)" || { echo "FAIL  check-repair-tests-premend: give the RTL folder as PREMEND_RTL=DIR"; exit 1; }
	@status=0; for lanes in 3 4 5; do \
	  $(MAKE) --no-print-directory LANES=$$lanes PREMEND_RTL=$(PREMEND_RTL) check-repair-tests-premend-lanes || status=1; \
	done; exit $$status

check-repair-tests-premend-lanes: $(PREMEND_BUILD)/bench/$(SIM_TOP) $(PREMEND_BUILD)/reset/$(RESET_TOP)
	@test -f "$(PREMEND_RTL)/dslash_tile.sv" || { echo "FAIL  no dslash_tile.sv in '$(PREMEND_RTL)'"; exit 1; }
	@echo "$(LANES) lanes, repair tests on $(PREMEND_RTL)"
	@unexpected=0; \
	for run in test=workload,case=saturate $(addprefix reset:,$(RESET_RUNS)); do \
	  case $$run in \
	    reset:*) run=$${run#reset:}; binary="$(PREMEND_BUILD)/reset/$(RESET_TOP) $(RESET_VERILATOR_RUN)"; log=$(PREMEND_BUILD)/reset/run.$$run.log;; \
	    *) binary=$(PREMEND_BUILD)/bench/$(SIM_TOP); log=$(PREMEND_BUILD)/bench/run.$$run.log;; \
	  esac; \
	  plusargs="$$(echo "+$$run" | sed 's/,/ +/g')"; \
	  start=$$(date +%s%N); \
	  $$binary $$plusargs $(SIM_PERIOD) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  time=$$(printf "%d.%03d s" $$((milliseconds / 1000)) $$((milliseconds % 1000))); \
	  if [ "$$(grep -v -E '^- ' $$log | tail -n 1)" = "BENCH FAIL" ] && grep -q -E "$(PREMEND_FAILURE)" $$log; then \
	    echo "FAILS as expected  $$run, $$time"; \
	  else \
	    echo "DOES NOT FAIL  $$run, $$time, last line: $$(grep -v -E '^- ' $$log | tail -n 1)"; unexpected=1; \
	  fi; \
	  grep -m 3 -E "$(PREMEND_FAILURE)" $$log | sed 's/^/  /'; \
	done; \
	exit $$unexpected

# NORMALIZER ALONE
# Vectors come fresh from the model, weighted toward the exponent limits.
UNIT_FILES := rtl/dslash_pkg.sv rtl/dslash_clock_gate.sv rtl/dslash_normalize.sv $(SIM_CELLS) tb/normalize_tb.sv

$(LANES_BUILD)/unit/normalize_tb: $(UNIT_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(LANES_DEFINE) --top-module normalize_tb -Mdir $(@D)/obj -o ../normalize_tb \
	  $(UNIT_FILES) > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: unit
unit: $(LANES_BUILD)/unit/normalize_tb
	python3 -m model.gen_normalize --out $(SIM_BUILD)/unit/vectors --count 20000
	@$(LANES_BUILD)/unit/normalize_tb +vectors=$(SIM_BUILD)/unit/vectors > $(LANES_BUILD)/unit/run.log 2>&1 || true
	@grep -m 5 -E "^ERROR|BENCH FAIL|%Error" $(LANES_BUILD)/unit/run.log || true
	@if [ "$$(grep -v -E '^- ' $(LANES_BUILD)/unit/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "PASS  unit normalize, $(LANES) lanes, $$(grep -m 1 vectors $(LANES_BUILD)/unit/run.log)"; \
	else echo "FAIL  unit normalize, $(LANES) lanes, see $(LANES_BUILD)/unit/run.log"; exit 1; fi

# STREAM OF 256 SLICES
# The case is written at test time, because its files take about 10 MB, and
# the bench is built with arrays and an edge history that hold it.
LONG_BUILD := $(LANES_BUILD)/long
LONG_CASES := $(SIM_BUILD)/long/cases
LONG_BOUNDS := -GMAX_BEATS=262144 -GMAX_RESULT_BEATS=65536 -GMAX_SITES=8192 -GMAX_EDGES=1048576

$(LONG_CASES)/long.cfg.hex: model/gen_cases.py model/dslash.py model/reference.py
	python3 -m model.gen_cases --long --out $(@D)

$(LONG_BUILD)/$(SIM_TOP): $(SIM_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(LANES_DEFINE) $(LONG_BOUNDS) --top-module $(SIM_TOP) -Mdir $(@D)/obj \
	  -o ../$(SIM_TOP) $(SIM_FILES) > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: long
long: SIM_SELECTED := test=long
long: $(LONG_BUILD)/$(SIM_TOP) $(LONG_CASES)/long.cfg.hex
	$(call run_bench,$(LONG_BUILD),$(LONG_BUILD)/$(SIM_TOP) +cases=$(LONG_CASES))
	@grep -E "^(case |random stalls|pass |edges used|FIGURE )" $(LONG_BUILD)/run.test=long.log

# MACRO PORT ASSERTION
# A copy of the RTL in the build folder reads the own spinor's site-stage
# words one position early, so the read of word 11 meets the write of the
# third own beat on one macro. The check passes only when the link unit's
# one-access assertion stops the run.
DAMAGED_BUILD := $(LANES_BUILD)/damaged
DAMAGED_FILE := rtl/dslash_link.sv
DAMAGED_EDIT := s/ahead >= 7'd22\()\?\) \(&&\|&\) \((\?\)ahead <= 7'd24/ahead >= 7'd21\1 \2 \3ahead <= 7'd23/
DAMAGED_RTL := $(patsubst rtl/%,$(DAMAGED_BUILD)/rtl/%,$(SIM_RTL))

.PHONY: check-port-assertion check-port-assertions
check-port-assertion: $(SIM_FILES)
	@rm -rf $(DAMAGED_BUILD) && mkdir -p $(DAMAGED_BUILD)/rtl
	@cp $(SIM_RTL) $(DAMAGED_BUILD)/rtl/
	@sed -i "$(DAMAGED_EDIT)" $(DAMAGED_BUILD)/$(DAMAGED_FILE)
	@if cmp -s $(DAMAGED_FILE) $(DAMAGED_BUILD)/$(DAMAGED_FILE); then \
	  echo "FAIL  port assertion, $(LANES) lanes: the damage found nothing to change in $(DAMAGED_FILE)"; exit 1; fi
	@{ diff $(DAMAGED_FILE) $(DAMAGED_BUILD)/$(DAMAGED_FILE) || true; } | grep "^>" | sed 's/^> */damaged: /'
	@$(VERILATOR) $(VERILATOR_FLAGS) $(LANES_DEFINE) --top-module $(SIM_TOP) -Mdir $(DAMAGED_BUILD)/obj \
	  -o ../$(SIM_TOP) $(DAMAGED_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH) > $(DAMAGED_BUILD)/build.log 2>&1 || \
	  { grep -E "%Error" $(DAMAGED_BUILD)/build.log | head -n 20; exit 1; }
	@$(DAMAGED_BUILD)/$(SIM_TOP) +test=workload +case=small $(SIM_PERIOD) > $(DAMAGED_BUILD)/run.log 2>&1 || true
	@line=$$(( $$(grep -n "site_read_q & site_write" $(DAMAGED_BUILD)/$(DAMAGED_FILE) | cut -d : -f 1) - 1 )); \
	if grep -q -E "%Error: $(notdir $(DAMAGED_FILE)):$$line: Assertion failed in $(SIM_TOP).dut.u_link:" $(DAMAGED_BUILD)/run.log; then \
	  echo "PASS  port assertion, $(LANES) lanes, fires on the damaged copy:"; \
	else \
	  echo "FAIL  port assertion, $(LANES) lanes, did not fire at $(DAMAGED_FILE):$$line on the damaged copy:"; status=1; \
	fi; \
	grep -v -E "^- " $(DAMAGED_BUILD)/run.log | grep -m 4 -E "%Error|^ERROR|BENCH" | sed 's/^/  /'; \
	exit $${status:-0}

check-port-assertions:
	@status=0; for lanes in 3 4 5; do $(MAKE) --no-print-directory LANES=$$lanes check-port-assertion || status=1; done; \
	exit $$status

# LANE 4'S BANK TARGET
# The assertion beside lane 4's base register is seen to fail on a copy of
# the RTL whose targets all point past entry 23. The check passes only when
# the simulator prints the assertion's own message.
BANK_DAMAGED := $(SIM_BUILD)/damaged/bank_target
BANK_MESSAGE := lane 4 reads its accumulator bank past entry 23

.PHONY: check-bank-target-damaged
check-bank-target-damaged:
	@mkdir -p $(BANK_DAMAGED)
	sed "s/combine_target_q <= multiply_target_q;/combine_target_q <= multiply_target_q | 5'd24;/" rtl/dslash_lane.sv \
	  > $(BANK_DAMAGED)/dslash_lane.sv
	@grep -q "multiply_target_q | 5'd24;" $(BANK_DAMAGED)/dslash_lane.sv || { echo "check-bank-target-damaged: damage not made"; exit 1; }
	$(POPPY) sim $(POPPY_FLAGS) -DDSLASH_LANES=5 --top $(SIM_TOP) $(filter-out rtl/dslash_lane.sv,$(SIM_RTL)) \
	  $(BANK_DAMAGED)/dslash_lane.sv $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH) +test=workload $(SIM_PERIOD) \
	  > $(BANK_DAMAGED)/run.log 2>&1 || true
	@if grep -q "$(BANK_MESSAGE)" $(BANK_DAMAGED)/run.log; then \
	  echo "check-bank-target-damaged: the assertion fails on the damaged copy: $$(grep -m 1 "$(BANK_MESSAGE)" $(BANK_DAMAGED)/run.log)"; \
	else echo "check-bank-target-damaged: the damaged copy passed the assertion, see $(BANK_DAMAGED)/run.log"; exit 1; fi

# ECO 1 BENCH
# The ECO's bench and cases are the patched copies under the ECO's build
# folder, and its runs are those of its design description. The same bench
# copy is also built on the RTL without ECO 1, where STATUS.SATURATED is
# missing: that check passes only when some runs fail and every error they
# report is on SATURATED.
ECO1_BENCH_SRC := build/dslash_tile_eco1/src
ECO1_SIM := build/eco1_sim
ECO1_DESIGN := designs/dslash_tile_eco1.json
ECO1_RUNS := $(shell python3 -c 'import json, sys; \
  print(" ".join(entry.lstrip("+").replace(" +", ",") for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(ECO1_DESIGN))
ECO1_SIM_RTL := $(addprefix $(ECO1_BENCH_SRC)/,$(SIM_RTL))
ECO1_SIM_TB := $(addprefix $(ECO1_BENCH_SRC)/,$(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH))
ECO1_SIM_DEFINE := -DDSLASH_LANES=4

$(ECO1_SIM)/verilator/$(SIM_TOP): $(ECO1_BENCH_SRC)/applied
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(ECO1_SIM_DEFINE) --top-module $(SIM_TOP) -Mdir $(@D)/obj -o ../$(SIM_TOP) \
	  $(ECO1_SIM_RTL) $(ECO1_SIM_TB) > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

$(ECO1_SIM)/unpatched/$(SIM_TOP): $(ECO1_BENCH_SRC)/applied $(SIM_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(ECO1_SIM_DEFINE) --top-module $(SIM_TOP) -Mdir $(@D)/obj -o ../$(SIM_TOP) \
	  $(SIM_RTL) $(ECO1_SIM_TB) > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: eco1-bench eco1-sim eco1-bench-unpatched
eco1-bench: SIM_SELECTED := $(ECO1_RUNS)
eco1-bench: $(ECO1_SIM)/verilator/$(SIM_TOP)
	@echo "ECO 1, runs of $(ECO1_DESIGN)"
	$(call run_bench,$(ECO1_SIM)/verilator,$(ECO1_SIM)/verilator/$(SIM_TOP))

eco1-sim: SIM_SELECTED := $(ECO1_RUNS)
eco1-sim: $(ECO1_BENCH_SRC)/applied
	$(call run_bench,$(ECO1_SIM)/poppy,$(POPPY) sim $(POPPY_FLAGS) $(ECO1_SIM_DEFINE) --cache $(ECO1_SIM)/poppy/cache \
	  --top $(SIM_TOP) $(ECO1_SIM_RTL) $(ECO1_SIM_TB))

eco1-bench-unpatched: $(ECO1_SIM)/unpatched/$(SIM_TOP)
	@failed=0; other=0; \
	for run in $(ECO1_RUNS); do \
	  plusargs="$$(echo "+$$run" | sed 's/,/ +/g')"; \
	  log=$(ECO1_SIM)/unpatched/run.$$run.log; \
	  $(ECO1_SIM)/unpatched/$(SIM_TOP) $$plusargs $(SIM_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v -E '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL  $$run: $$(sed -n 's/^errors: //p' $$log) errors, first: $$(grep -m 1 -E '^ERROR|%Error' $$log)"; \
	    if grep -E '^ERROR|%Error|%Fatal' $$log | grep -q -v 'STATUS.SATURATED'; then other=1; fi; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ] && [ $$other -eq 0 ]; then \
	  echo "PASS  eco1-bench-unpatched: $$failed runs fail on the RTL without ECO 1, every error on STATUS.SATURATED"; \
	else \
	  echo "FAIL  eco1-bench-unpatched: $$failed runs failed, errors other than STATUS.SATURATED: $$other"; exit 1; \
	fi

# The four-state check of the ECO level, on the patched copies
.PHONY: eco1-xcheck
eco1-xcheck: $(ECO1_BENCH_SRC)/applied
	@mkdir -p $(ECO1_SIM)/xcheck
	$(POPPY) sim $(POPPY_FLAGS) $(ECO1_SIM_DEFINE) --top $(SIM_TOP) $(ECO1_SIM_RTL) $(ECO1_SIM_TB) +test=xcheck $(SIM_PERIOD) \
	  > $(ECO1_SIM)/xcheck/xcheck.log 2>&1 || true
	@grep -E "^ERROR" $(ECO1_SIM)/xcheck/xcheck.log | head -n 5 || true
	@test "$$(tail -n 1 $(ECO1_SIM)/xcheck/xcheck.log)" = "BENCH PASS" && echo "PASS  xcheck, ECO 1" || \
	  { echo "FAIL  xcheck, ECO 1, see $(ECO1_SIM)/xcheck/xcheck.log"; exit 1; }

# ECO 2 BENCH
# The ECO's model, bench and cases are the copies under the second ECO
# level's build folder, with ECO 1's patches and then ECO 2's. The runs are
# those of its design description and four more: the random workload that
# the list left out for +test=periodic, two more random plans on the
# periodic case and the two back-to-back streams.
ECO2_BENCH_SRC := build/dslash_tile_eco2/src
ECO2_SIM := build/eco2_sim
ECO2_DESIGN := designs/dslash_tile_eco2.json
ECO2_RUNS := $(shell python3 -c 'import json, sys; \
  print(" ".join(entry.lstrip("+").replace(" +", ",") for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(ECO2_DESIGN))
ECO2_MORE_RUNS := test=random,seed=5,case=workload test=random,seed=4,case=periodic test=random,seed=6,case=periodic \
  test=twostreams
ECO2_SIM_RTL := $(addprefix $(ECO2_BENCH_SRC)/,$(SIM_RTL))
ECO2_SIM_TB := $(addprefix $(ECO2_BENCH_SRC)/,$(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH))
ECO2_SIM_DEFINE := -DDSLASH_LANES=4

# The patched model's own check, with its committed cases compared
.PHONY: eco2-model-check
eco2-model-check: $(ECO2_BENCH_SRC)/applied
	@mkdir -p $(ECO2_SIM)
	@start=$$(date +%s); \
	( cd $(ECO2_BENCH_SRC) && python3 -m model.check ) > $(ECO2_SIM)/model_check.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(ECO2_SIM)/model_check.log)" = "MODEL CHECK PASS" ]; then \
	  echo "PASS  model check, ECO 2, $$seconds s"; \
	else \
	  tail -n 20 $(ECO2_SIM)/model_check.log; echo "FAIL  model check, ECO 2, see $(ECO2_SIM)/model_check.log"; exit 1; \
	fi

$(ECO2_SIM)/verilator/$(SIM_TOP): $(ECO2_BENCH_SRC)/applied
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(ECO2_SIM_DEFINE) --top-module $(SIM_TOP) -Mdir $(@D)/obj -o ../$(SIM_TOP) \
	  $(ECO2_SIM_RTL) $(ECO2_SIM_TB) > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: eco2-bench eco2-sim
eco2-bench: SIM_SELECTED := $(ECO2_RUNS) $(ECO2_MORE_RUNS)
eco2-bench: $(ECO2_SIM)/verilator/$(SIM_TOP)
	@echo "ECO 2, runs of $(ECO2_DESIGN) and four more"
	$(call run_bench,$(ECO2_SIM)/verilator,$(ECO2_SIM)/verilator/$(SIM_TOP))

eco2-sim: SIM_SELECTED := $(ECO2_RUNS) $(ECO2_MORE_RUNS)
eco2-sim: $(ECO2_BENCH_SRC)/applied
	$(call run_bench,$(ECO2_SIM)/poppy,$(POPPY) sim $(POPPY_FLAGS) $(ECO2_SIM_DEFINE) --cache $(ECO2_SIM)/poppy/cache \
	  --top $(SIM_TOP) $(ECO2_SIM_RTL) $(ECO2_SIM_TB))

# THE SAME BENCH ON ECO 1'S RTL
# SLICES.PERIODIC is missing there, so the check passes only when some runs
# fail and every error that they report is on PERIODIC or on the results of
# a periodic stream. The runs print every error (+reports), not the first
# 20 alone. ECO 1's sources are copied into this folder rather than taken
# from the first ECO level's, which its own layout stages read.
ECO2_UNPATCHED_SRC := $(ECO2_SIM)/unpatched/src
ECO2_UNPATCHED_RTL := $(addprefix $(ECO2_UNPATCHED_SRC)/,$(SIM_RTL))

$(ECO2_UNPATCHED_SRC)/applied: $(ECO2_BENCH_SRC)/applied
	$(call apply_patches,$(ECO2_UNPATCHED_SRC),$(ECO1_PATCHES))

$(ECO2_SIM)/unpatched/$(SIM_TOP): $(ECO2_BENCH_SRC)/applied $(ECO2_UNPATCHED_SRC)/applied
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(ECO2_SIM_DEFINE) --top-module $(SIM_TOP) -Mdir $(@D)/obj -o ../$(SIM_TOP) \
	  $(ECO2_UNPATCHED_RTL) $(ECO2_SIM_TB) > $(@D)/build.log 2>&1 || { grep -E "%Error" $(@D)/build.log | head -n 20; exit 1; }

.PHONY: eco2-bench-unpatched
eco2-bench-unpatched: $(ECO2_SIM)/unpatched/$(SIM_TOP)
	@failed=0; other=0; \
	for run in $(ECO2_RUNS) $(ECO2_MORE_RUNS); do \
	  plusargs="$$(echo "+$$run" | sed 's/,/ +/g')"; \
	  log=$(ECO2_SIM)/unpatched/run.$$run.log; \
	  start=$$(date +%s%N); \
	  $(ECO2_SIM)/unpatched/$(SIM_TOP) $$plusargs +reports=1000000 $(SIM_PERIOD) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  time=$$(printf "%d.%03d s" $$((milliseconds / 1000)) $$((milliseconds % 1000))); \
	  if [ "$$(grep -v -E '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    echo "PASS  $$run, $$time"; \
	  else \
	    failed=$$((failed + 1)); \
	    reported=$$(grep -c -E '^ERROR|%Error|%Fatal' $$log); \
	    echo "FAIL  $$run, $$time: $$(sed -n 's/^errors: //p' $$log) errors, $$reported printed, first: $$(grep -m 1 -E '^ERROR|%Error' $$log)"; \
	    if [ "$$reported" != "$$(sed -n 's/^errors: //p' $$log)" ]; then other=1; fi; \
	    if grep -E '^ERROR|%Error|%Fatal' $$log | grep -q -v -E 'SLICES\.PERIODIC|periodic stream'; then \
	      other=1; grep -E '^ERROR|%Error|%Fatal' $$log | grep -v -E 'SLICES\.PERIODIC|periodic stream' | head -n 3; fi; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ] && [ $$other -eq 0 ]; then \
	  echo "PASS  eco2-bench-unpatched: $$failed runs fail on ECO 1's RTL, every error on SLICES.PERIODIC or a periodic stream"; \
	else \
	  echo "FAIL  eco2-bench-unpatched: $$failed runs failed, errors on other things or not printed: $$other"; exit 1; \
	fi

# The four-state check of the second ECO level, on its patched copies
.PHONY: eco2-xcheck
eco2-xcheck: $(ECO2_BENCH_SRC)/applied
	@mkdir -p $(ECO2_SIM)/xcheck
	$(POPPY) sim $(POPPY_FLAGS) $(ECO2_SIM_DEFINE) --top $(SIM_TOP) $(ECO2_SIM_RTL) $(ECO2_SIM_TB) +test=xcheck $(SIM_PERIOD) \
	  > $(ECO2_SIM)/xcheck/xcheck.log 2>&1 || true
	@grep -E "^ERROR" $(ECO2_SIM)/xcheck/xcheck.log | head -n 5 || true
	@test "$$(tail -n 1 $(ECO2_SIM)/xcheck/xcheck.log)" = "BENCH PASS" && echo "PASS  xcheck, ECO 2" || \
	  { echo "FAIL  xcheck, ECO 2, see $(ECO2_SIM)/xcheck/xcheck.log"; exit 1; }
