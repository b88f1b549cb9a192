# Bench at other slot counts

# Settings of bench-slots48
# The other targets set their own slots, runs and listed misses. Every target runs the full rate
# sweep of 'single' and 'busy_queue', which sign-off cuts to a few phases and starts at 16 slots.
PYTHON ?= python3
BENCH_VERILATOR ?= verilator
BENCH_BUILD ?= build/bench48
BENCH_SLOTS ?= 48
BENCH_RUNS ?= workload single busy_queue latency resets backpressure slots doorbells reassign writeback config queues
BENCH_MISSES ?= slots
BENCH_PARALLEL ?= 2
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.176
BENCH_PLUSARGS ?= +rate_sweep=full
BENCH_PARAMETERS ?= -GFETCH_SLOTS=$(BENCH_SLOTS) +define+BENCH_FETCH_SLOTS

BENCH_SOURCES = $(PYTHON) -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(d["files"] + d["bench"]["files"] + ["macros/" + m + ".v" for m in d["macros"]]))'

# Judge one run as sign-off does
# Verilator prints its own lines after $$finish, so the verdict is the last line before them.
define BENCH_JUDGE
log=$$1; code=$$2; \
if grep -q "BENCH FAIL" "$$log"; then grep -m1 "BENCH FAIL" "$$log"; exit 1; fi; \
if grep -qE "%(Error|Fatal)" "$$log"; then grep -m1 -E "%(Error|Fatal)" "$$log"; exit 1; fi; \
if [ "$$code" != 0 ]; then echo "exit code $$code"; exit 1; fi; \
last=$$(grep -vE "^(- |FIGURE |SIGNOFF )" "$$log" | grep -v "^[[:space:]]*$$" | tail -n 1); \
if [ "$$last" != "BENCH PASS" ]; then echo "last line is \"$$last\", not BENCH PASS"; exit 1; fi
endef
export BENCH_JUDGE

# Run a listed miss even when BENCH_RUNS leaves it out
BENCH_ALL_RUNS = $(BENCH_RUNS) $(filter-out $(BENCH_RUNS),$(BENCH_MISSES))

.PHONY: bench-slots48 bench-slots32 bench-rates16

# Build the bench with the design at BENCH_SLOTS fetch slots, then run every run
# A listed miss that still ends in BENCH FAIL is reported and leaves the verdict alone. One that
# passes fails the target, so that the list is cut as soon as the design meets the run.
define BENCH_SLOTS_RECIPE
	@command -v $(BENCH_VERILATOR) > /dev/null || { echo "$@: FAIL, $(BENCH_VERILATOR) not found"; exit 1; }
	@mkdir -p $(BENCH_BUILD)
	@echo "$@: building the bench at $(BENCH_SLOTS) fetch slots in $(BENCH_BUILD)"
	@sources=$$($(BENCH_SOURCES)) || { echo "$@: FAIL, design.json cannot be read"; exit 1; }; \
	  $(BENCH_VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal \
	    --top-module kingklip_rxq_tb $(BENCH_PARAMETERS) \
	    $$sources scripts/clock_gate_model.v -Mdir $(BENCH_BUILD)/obj > $(BENCH_BUILD)/build.log 2>&1 || \
	    { tail -n 20 $(BENCH_BUILD)/build.log; echo "$@: FAIL, the build failed, see $(BENCH_BUILD)/build.log"; exit 1; }
	@echo "$@: built, running $(strip $(BENCH_ALL_RUNS)) with $(BENCH_PARALLEL) at a time, arguments: $(or $(strip $(BENCH_PLUSARGS)),none), listed misses: $(or $(strip $(BENCH_MISSES)),none)"
	@rm -f $(BENCH_BUILD)/*.result $(BENCH_BUILD)/*.status
	@printf '%s\n' $(BENCH_ALL_RUNS) | BENCH_MISSES="$(BENCH_MISSES)" xargs -P $(BENCH_PARALLEL) -n 1 sh -c ' \
	  run=$$1; log=$(BENCH_BUILD)/$$run.log; result=$(BENCH_BUILD)/$$run.result; \
	  case " $$BENCH_MISSES " in *" $$run "*) listed=1 ;; *) listed=0 ;; esac; \
	  echo "$@: $$run started"; \
	  start=$$(date +%s); \
	  $(abspath $(BENCH_BUILD))/obj/Vkingklip_rxq_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) $(BENCH_PLUSARGS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if why=$$(sh -c "$$BENCH_JUDGE" judge $$log $$code); then \
	    if [ $$listed = 1 ]; then \
	      status=fail; echo "$@: $$run passed in $$seconds s as a listed miss, take it off BENCH_MISSES"; \
	    else \
	      status=pass; echo "$@: $$run passed in $$seconds s"; \
	    fi; \
	  elif [ $$listed = 1 ] && grep -q "BENCH FAIL" $$log; then \
	    status=miss; echo "$@: $$run in $$seconds s, listed miss, still fails: $$why"; \
	  else \
	    status=fail; echo "$@: $$run FAILED in $$seconds s, $$why"; \
	  fi > $$result; \
	  echo $$status > $(BENCH_BUILD)/$$run.status; \
	  cat $$result' run
	@passed=0; missed=0; failed=0; \
	  for run in $(BENCH_ALL_RUNS); do \
	    case "$$(cat $(BENCH_BUILD)/$$run.status 2> /dev/null)" in \
	      pass) passed=$$((passed + 1)) ;; \
	      miss) missed=$$((missed + 1)) ;; \
	      *) failed=$$((failed + 1)) ;; \
	    esac; \
	  done; \
	  if [ $$failed -ne 0 ]; then \
	    echo "$@: FAIL, $$failed of $(words $(BENCH_ALL_RUNS)) runs at $(BENCH_SLOTS) fetch slots failed or left the list of misses, $$passed passed, $$missed listed misses still fail"; exit 1; \
	  fi; \
	  echo "$@: PASS, $$passed of $(words $(BENCH_ALL_RUNS)) runs at $(BENCH_SLOTS) fetch slots passed, $$missed listed misses still fail"
endef

# Run every run at 48 slots
bench-slots48:
	$(BENCH_SLOTS_RECIPE)

# Run only the rate cases at 32 slots
# They are the part of the bench that a slot count moves.
BENCH32_BUILD ?= build/bench32
bench-slots32: BENCH_BUILD = $(BENCH32_BUILD)
bench-slots32: BENCH_SLOTS = 32
bench-slots32: BENCH_RUNS = single busy_queue
bench-slots32: BENCH_MISSES = single busy_queue
bench-slots32:
	$(BENCH_SLOTS_RECIPE)

# Run the full rate sweep at the default 16 slots
# The build keeps the design's own parameters, as sign-off does, and only the sweep differs.
BENCH16_BUILD ?= build/bench16
bench-rates16: BENCH_BUILD = $(BENCH16_BUILD)
bench-rates16: BENCH_SLOTS = 16
bench-rates16: BENCH_PARAMETERS =
bench-rates16: BENCH_RUNS = single busy_queue
bench-rates16: BENCH_MISSES = busy_queue
bench-rates16:
	$(BENCH_SLOTS_RECIPE)
