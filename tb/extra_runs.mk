BUILD ?= build

# LONG BENCH RUNS
# Runs kept out of the sign-off bench list, at TAPS 2, 3 and 4. The bench
# reads TAPS from IDENT, so each value needs its own build.
BENCH_TAPS := 2 3 4
BENCH_SEEDS := 1 2 3 4
BENCH_BUILD_THREADS := 2
BENCH_JOBS := 6
SAMPLE_STATES := 300
SAMPLE_SLICE := 20
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/peq_top.json"))["files"]))')
BENCH_SOURCES := $(wildcard sim/*.sv) model/peq_model_pkg.sv tb/peq_tb_pkg.sv tb/peq_tb.sv
BENCH_BINARIES := $(foreach taps,$(BENCH_TAPS),$(BUILD)/bench_taps$(taps)/obj/Vpeq_tb)
BENCH_VERILATOR := verilator --binary --timing -j $(BENCH_BUILD_THREADS) --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-fatal

.PHONY: bench-startup bench-singular bench-handover bench-sample bench-binaries

# Generated copy of the sizing package with TAPS set to the folder's value,
# for the bench only; the rest of the RTL is read from rtl/.
.PRECIOUS: $(BUILD)/bench_taps%/peq_pkg.sv
$(BUILD)/bench_taps%/peq_pkg.sv: rtl/peq_pkg.sv
	@mkdir -p $(@D)
	sed 's/localparam int TAPS = [0-9]*;/localparam int TAPS = $*;/' $< > $@
	@grep -q 'localparam int TAPS = $*;' $@

$(BUILD)/bench_taps%/obj/Vpeq_tb: $(BUILD)/bench_taps%/peq_pkg.sv $(BENCH_RTL) $(BENCH_SOURCES)
	@echo "bench build TAPS $*"
	@$(BENCH_VERILATOR) --top-module peq_tb -Mdir $(@D) -o Vpeq_tb $< $(filter-out rtl/peq_pkg.sv,$(BENCH_RTL)) $(BENCH_SOURCES) \
	  > $(BUILD)/bench_taps$*/verilate.log 2>&1 || { tail -20 $(BUILD)/bench_taps$*/verilate.log; exit 1; }

# The three builds are mostly one long compile each, so they run side by side.
bench-binaries:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 3 $(BENCH_BINARIES)

# Each run at every TAPS value, given as plusargs with commas for spaces.
# A run's log is in its TAPS folder, and the target fails if any run does
# not end with BENCH PASS.
define bench_runs
@for taps in $(BENCH_TAPS); do for run in $(1); do echo "$$taps $$run"; done; done | \
  xargs -P $(BENCH_JOBS) -n 2 sh -c ' \
    log=$(BUILD)/bench_taps$$0/$$(echo $$1 | tr -d "+" | tr ",=" "__").log; \
    $(BUILD)/bench_taps$$0/obj/Vpeq_tb $$(echo $$1 | tr "," " ") +period_ns=1.0 > $$log 2>&1; \
    verdict=$$(grep -v "^- " $$log | tail -1); \
    echo "TAPS $$0 $$1: $$verdict"; \
    test "$$verdict" = "BENCH PASS"'
endef

bench-startup: bench-binaries
	$(call bench_runs,$(foreach seed,$(BENCH_SEEDS),+test=startup,+seed=$(seed)))

bench-singular: bench-binaries
	$(call bench_runs,+test=singular)

bench-handover: bench-binaries
	$(call bench_runs,$(foreach seed,$(BENCH_SEEDS),+test=handover,+seed=$(seed)))

# Drawn states in slices, the same states at every TAPS value.
bench-sample: bench-binaries
	$(call bench_runs,$(foreach first,$(shell seq 0 $(SAMPLE_SLICE) $$(($(SAMPLE_STATES) - 1))),+test=handover,+draw_first=$(first),+draw_count=$(SAMPLE_SLICE)))
