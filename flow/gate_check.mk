# CLOCK GATE BENCH CHECK
# Every run of the chip bench in four states on release 1.3's sources, with
# the check that each clock gate pulses only while the specification's table
# lets it open. Each level's sign-off configuration runs the same check as
# an extra bench, which its mutant and coverage runs take.
GATE_CHECK_BUILD   := build/gate_check
GATE_CHECK_DESIGN  := designs/garfish_top_power.json
GATE_CHECK_BENCH    = $(addprefix $(POWER_SRC)/,$(BENCH_FILES)) tb/gate_clock_check.sv
GATE_CHECK_ALL     := NOTE clock gate check: 54 of 54 gates checked

.PHONY: gate-clock-check gate-clock-check-bad

gate-clock-check: power-source
	$(MAKE) --no-print-directory bench-four-state SIM_BUILD=$(GATE_CHECK_BUILD)/good \
		BENCH_DESIGN=$(GATE_CHECK_DESIGN) BENCH_SOURCES="$(GATE_CHECK_BENCH)"
	@for log in $(GATE_CHECK_BUILD)/good/run.*.log; do \
		grep -q "^$(GATE_CHECK_ALL)$$" $$log || { echo "$$log: the check did not reach every gate"; exit 1; }; \
	done
	@echo "gate-clock-check: every run passes with all 54 gates checked"

# READ WORD GATE HELD OPEN
# A copy of the sources in which the banks' read word gate is always open,
# the mutant that no port value tells apart. The workload run must fail on
# that gate's check in every partition, and on no other gate.
GATE_CHECK_BAD := $(GATE_CHECK_BUILD)/bad
GATE_CHECK_LOG := $(GATE_CHECK_BAD)/sim/run.+test=workload.log

gate-clock-check-bad: power-source
	@rm -rf $(GATE_CHECK_BAD)
	@mkdir -p $(GATE_CHECK_BAD)
	@cp -r $(POWER_SRC)/rtl $(GATE_CHECK_BAD)/rtl
	@chmod -R u+w $(GATE_CHECK_BAD)/rtl
	@sed -i "s/^\( *assign read_clock_on = \)(|read_enable) | (|read_pipe);/\11'b1;/" $(GATE_CHECK_BAD)/rtl/fft_banks.sv
	@grep -q "^ *assign read_clock_on = 1'b1;" $(GATE_CHECK_BAD)/rtl/fft_banks.sv \
		|| { echo "could not hold the read word gate open"; exit 1; }
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [name.replace(sys.argv[2], sys.argv[3]) for name in design["files"]]; \
		print(json.dumps(design, indent=2))' $(GATE_CHECK_DESIGN) $(POWER_SRC)/rtl/ $(GATE_CHECK_BAD)/rtl/ \
		> $(GATE_CHECK_BAD)/design.json
	@grep -q "$(GATE_CHECK_BAD)/rtl/fft_banks.sv" $(GATE_CHECK_BAD)/design.json \
		|| { echo "the copy's design file does not read the copy"; exit 1; }
	@if $(MAKE) --no-print-directory bench-four-state SIM_BUILD=$(GATE_CHECK_BAD)/sim \
		BENCH_DESIGN=$(GATE_CHECK_BAD)/design.json BENCH_SOURCES="$(GATE_CHECK_BENCH)" BENCH_RUNS=+test=workload; then \
		echo "the bench passed with the read word gate held open"; exit 1; fi
	@grep -q "^BENCH FAIL" $(GATE_CHECK_LOG) || { echo "the run did not end in BENCH FAIL"; exit 1; }
	@for channel in 0 1 2 3; do \
		grep -m 1 "^ERROR at .*: clock gate dut.u_chan$$channel.u_engine.u_banks.u_read_gate pulsed at .* while closed" \
			$(GATE_CHECK_LOG) || { echo "no error on partition $$channel's read word gate"; exit 1; }; \
	done
	@! grep "^ERROR at " $(GATE_CHECK_LOG) | grep -v "clock gate dut.u_chan[0-3].u_engine.u_banks.u_read_gate pulsed" \
		|| { echo "the run failed on more than the read word gates"; exit 1; }
	@echo "gate-clock-check-bad: the bench fails on the read word gate held open, as it should"
