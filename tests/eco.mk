# ==========================================================================
# eco.mk : ECO 1.1 checks of the patched RTL, bench and netlists
# ==========================================================================

# Read after the top Makefile, whose ECO section gives ECO_SRC, ECO_RTL,
# ECO_BENCH, ECO_DESIGN and ECO_NETLIST.

.PHONY: eco-bench eco-units eco-bench-synth eco-bench-synth-case eco-bench-final \
        eco-mode-drain-case eco-mode-drain-probe eco-mode-drain-probe-case eco-arrival-case

ECO_CHECKS        := $(ECO_DIR)/checks
ECO_PROBE         := tests/eco_mode_drain_probe.sv
ECO_FINAL_NETLIST ?= build/flow/results/asap7/fcvt/eco/6_final.v

# every run of design.json, and the drains run that eco/02 adds
ECO_RUNS := $(call json,["bench"]["plusargs"]) +test=drains

# ==========================================================================
# Bench runs
# ==========================================================================

# $(call eco_runs,LOG_DIR,COMMAND AND FILES)  each run of ECO_RUNS, PASS or
# FAIL with its time; a run passes with exit 0 and BENCH PASS
define eco_runs
	mkdir -p $(1)
	failed=0; for run in $(ECO_RUNS); do \
	    log=$(1)/$$(echo "$$run" | tr -c 'a-z0-9_\n' '_').log; \
	    start=$$(date +%s); \
	    if $(2) $$run +period_ns=0.888 > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	        echo "PASS $$run ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        echo "FAIL $$run ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; test $$failed -eq 0
endef

eco-bench: $(ECO_DESIGN)
	$(call eco_runs,$(ECO_CHECKS)/bench,$(SIM) $(MODELS) $(CELLS) $(ECO_RTL) $(ECO_BENCH))

# ==========================================================================
# Unit testbenches
# ==========================================================================

# Every unit testbench as it stands, then the packer's testbench adapted
# by tests/eco_pack_tb.sed to the packer's new input
eco-units: $(ECO_DESIGN)
	mkdir -p $(ECO_CHECKS)/units
	sed -f tests/eco_pack_tb.sed tests/unit/fcvt_pack_tb.sv > $(ECO_CHECKS)/units/fcvt_pack_tb.sv
	! cmp -s tests/unit/fcvt_pack_tb.sv $(ECO_CHECKS)/units/fcvt_pack_tb.sv
	failed=0; for bench in $(filter-out tests/unit/fcvt_pack_tb.sv,$(UNITS)) $(ECO_CHECKS)/units/fcvt_pack_tb.sv; do \
	    top=$$(basename $${bench%.*}); \
	    log=$(ECO_CHECKS)/units/$$(echo $${bench%.*} | tr / _).log; \
	    if $(UNIT_SIM) $$top $(MODELS) $(CELLS) $(ECO_RTL) $$bench > $$log 2>&1 && \
	       test "$$(tail -n 1 $$log)" = "UNIT PASS"; then \
	        echo "PASS $$bench"; \
	    else \
	        echo "FAIL $$bench ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; test $$failed -eq 0

# ==========================================================================
# Bench runs on netlists
# ==========================================================================

# $(call eco_gl_bench,NETLIST,WORK)  every run on a netlist with the kit's
# cell models, their LVT and SLVT copies made as checks/gl_check.py makes
# them, with a flop delay of 10 ps
define eco_gl_bench
	test -s $(1) || { echo "FAIL: netlist $(1) not found"; exit 1; }
	mkdir -p $(2)
	python3 -c 'import sys; sys.path.insert(0, "checks"); import gl_check; gl_check.build_cells(sys.argv[1])' $(2)
	$(call eco_runs,$(2),$(GL_SIM) fcvt_tb $(2)/cells.v $(MODELS) $(1) $(ECO_BENCH))
endef

eco-bench-synth: $(ECO_NETLIST) $(ECO_DESIGN)
	$(call eco_gl_bench,$(ECO_NETLIST),$(ECO_CHECKS)/bench_synth)

# The final netlist of the ECO's layout. ECO_FINAL_NETLIST may name another
# netlist of the same ports, with ECO_FINAL_WORK for its logs.
ECO_FINAL_WORK ?= $(ECO_CHECKS)/bench_final

eco-bench-final: $(ECO_DESIGN)
	$(call eco_gl_bench,$(ECO_FINAL_NETLIST),$(ECO_FINAL_WORK))

# The modes run on the synthesized netlist with one register pin tied low
# by tests/cases/eco_gl_read_pend.sed must fail.
ECO_GL_CASE := $(ECO_CHECKS)/bench_synth_case

eco-bench-synth-case: $(ECO_NETLIST) $(ECO_DESIGN)
	mkdir -p $(ECO_GL_CASE)
	sed -f tests/cases/eco_gl_read_pend.sed $(ECO_NETLIST) > $(ECO_GL_CASE)/fcvt.v
	! cmp -s $(ECO_NETLIST) $(ECO_GL_CASE)/fcvt.v
	python3 -c 'import sys; sys.path.insert(0, "checks"); import gl_check; gl_check.build_cells(sys.argv[1])' $(ECO_GL_CASE)
	! $(GL_SIM) fcvt_tb $(ECO_GL_CASE)/cells.v $(MODELS) $(ECO_GL_CASE)/fcvt.v $(ECO_BENCH) \
	    +test=modes +period_ns=0.888 > $(ECO_GL_CASE)/modes.log 2>&1
	grep -q '^BENCH FAIL: ' $(ECO_GL_CASE)/modes.log
	grep -m 1 '^BENCH FAIL cycle' $(ECO_GL_CASE)/modes.log
	echo "eco-bench-synth-case: the bench fails on the netlist whose macro reads are dropped"

# ==========================================================================
# Mode change during a drain
# ==========================================================================

# The modes run on a copy of the patched RTL without the credit condition
# and the packer's flit and pipeline terms. It passes when no bypass grant
# finds a word in a header queue or a line, claim or window chunk in the
# data queue. Words in the packer's own open flit are lost at a grant
# there, since the case takes out the packer's term that holds them, and
# they are printed. The release 1.0 case, mode-drain-case, must lose words
# first, and its copy runs again with the probe to show the words queued
# at its grant.
ECO_CASE  := $(ECO_CHECKS)/mode_drain_case
ECO_EMPTY := : 0 header words queued (0 0 0 0 0), data queue 0 lines 0 claims 0 in the window

eco-mode-drain-case: mode-drain-case $(ECO_DESIGN)
	rm -rf $(ECO_CASE)
	mkdir -p $(ECO_CASE)
	$(SIM) $(MODELS) $(CELLS) $(addprefix $(MODE_DRAIN_DIR)/case/,$(notdir $(RTL))) $(ECO_BENCH) $(ECO_PROBE) \
	    +test=modes +period_ns=0.888 > $(ECO_CASE)/release_modes.log 2>&1 || true
	grep -q '^PROBE classes without a hit' $(ECO_CASE)/release_modes.log
	grep '^PROBE grant at' $(ECO_CASE)/release_modes.log | grep -v -m 1 -F '$(ECO_EMPTY)'
	for file in $(ECO_RTL); do sed -f tests/cases/eco_mode_drain_idle.sed $$file > $(ECO_CASE)/$$(basename $$file); done
	! cmp -s $(ECO_SRC)/rtl/fcvt_power.v $(ECO_CASE)/fcvt_power.v
	! cmp -s $(ECO_SRC)/rtl/fcvt_pack.v $(ECO_CASE)/fcvt_pack.v
	grep -q 'flow_idle && queue_occupied == 6.d0' $(ECO_CASE)/fcvt_pack.v
	$(SIM) $(MODELS) $(CELLS) $(addprefix $(ECO_CASE)/,$(notdir $(RTL))) $(ECO_BENCH) $(ECO_PROBE) \
	    +test=modes +period_ns=0.888 > $(ECO_CASE)/modes.log 2>&1 || true
	grep -q '^BENCH \(PASS\|FAIL:\)' $(ECO_CASE)/modes.log
	grep -q '^PROBE classes without a hit' $(ECO_CASE)/modes.log
	grep '^PROBE grants to bypass' $(ECO_CASE)/modes.log
	if grep '^PROBE grant at' $(ECO_CASE)/modes.log | grep -v -F '$(ECO_EMPTY)'; then \
	    echo "eco-mode-drain-case: a bypass grant with words queued"; exit 1; \
	fi
	grep 'messages not delivered' $(ECO_CASE)/modes.log || true
	grep '^PROBE grant at' $(ECO_CASE)/modes.log | grep 'packer busy' || true
	echo "eco-mode-drain-case: no bypass grant with a word in a queue"

# The drains run with the probe bound on the patched RTL. The bench judges
# the run, and every class must have a hit.
ECO_PROBE_DIR := $(ECO_CHECKS)/mode_drain_probe

eco-mode-drain-probe: $(ECO_DESIGN)
	mkdir -p $(ECO_PROBE_DIR)
	$(SIM) $(MODELS) $(CELLS) $(ECO_RTL) $(ECO_BENCH) $(ECO_PROBE) +test=drains +period_ns=0.888 \
	    > $(ECO_PROBE_DIR)/drains.log 2>&1 || { tail -5 $(ECO_PROBE_DIR)/drains.log; exit 1; }
	grep -q '^BENCH PASS' $(ECO_PROBE_DIR)/drains.log
	grep '^PROBE \(class\|grants\)' $(ECO_PROBE_DIR)/drains.log
	grep '^PROBE classes without a hit' $(ECO_PROBE_DIR)/drains.log
	grep -q '^PROBE classes without a hit: none' $(ECO_PROBE_DIR)/drains.log

# The modes run alone leaves classes without a hit. The drains run on the
# release 1.0 case copy, one class at a time, must fail every time and
# lose words in some.
eco-mode-drain-probe-case: mode-drain-case $(ECO_DESIGN)
	mkdir -p $(ECO_PROBE_DIR)/case
	$(SIM) $(MODELS) $(CELLS) $(ECO_RTL) $(ECO_BENCH) $(ECO_PROBE) +test=modes +period_ns=0.888 \
	    > $(ECO_PROBE_DIR)/case/modes.log 2>&1
	grep -q '^BENCH PASS' $(ECO_PROBE_DIR)/case/modes.log
	grep '^PROBE classes without a hit' $(ECO_PROBE_DIR)/case/modes.log
	! grep -q '^PROBE classes without a hit: none' $(ECO_PROBE_DIR)/case/modes.log
	lost=0; passed=0; for class in 0 1 2 3 4; do \
	    log=$(ECO_PROBE_DIR)/case/class$$class.log; \
	    $(SIM) $(MODELS) $(CELLS) $(addprefix $(MODE_DRAIN_DIR)/case/,$(notdir $(RTL))) $(ECO_BENCH) \
	        $(ECO_PROBE) +test=drains +drain_classes=$$(printf %x $$((1 << class))) +period_ns=0.888 \
	        > $$log 2>&1; \
	    grep -q '^PROBE classes without a hit' $$log || { echo "class $$class: run did not finish ($$log)"; exit 1; }; \
	    if grep -q '^BENCH PASS' $$log; then passed=$$((passed + 1)); fi; \
	    count=$$(grep -c 'messages not delivered' $$log); lost=$$((lost + count)); \
	    echo "class $$class: $$(grep '^BENCH' $$log | tail -n 1), $$count failures with messages not delivered"; \
	    grep "^PROBE class $$class:" $$log; \
	    grep '^PROBE grants' $$log; \
	    grep '^PROBE grant at' $$log | grep -v -m 1 ': 0 header words queued' || true; \
	    grep -m 1 'messages not delivered' $$log || true; \
	done; \
	test $$passed -eq 0 && test $$lost -gt 0
	echo "eco-mode-drain-probe-case: every run fails on the release 1.0 case copy, and words are lost"

# The arrivals of the drains run on the release 1.0 case copy that no
# longer waits for a quiet link must lose words while the data classes
# arrive.
ECO_ARRIVAL_CASE := $(ECO_CHECKS)/arrival_case

eco-arrival-case: $(ECO_DESIGN)
	rm -rf $(ECO_ARRIVAL_CASE)
	mkdir -p $(ECO_ARRIVAL_CASE)
	for file in $(RTL); do \
	    sed -f tests/cases/mode_drain_idle.sed $$file | sed -f tests/cases/eco_link_quiet.sed \
	        > $(ECO_ARRIVAL_CASE)/$$(basename $$file); \
	done
	! grep -q 'bp_idle && eg_idle' $(ECO_ARRIVAL_CASE)/fcvt_power.v
	! $(SIM) $(MODELS) $(CELLS) $(addprefix $(ECO_ARRIVAL_CASE)/,$(notdir $(RTL))) $(ECO_BENCH) \
	    +test=drains +drain_classes=12 +period_ns=0.888 > $(ECO_ARRIVAL_CASE)/drains.log 2>&1
	grep -m 1 'while the class arrives, a bypass grant with [1-9][0-9]* messages not delivered' \
	    $(ECO_ARRIVAL_CASE)/drains.log
	echo "eco-arrival-case: a change to bypass while the lines arrive loses words"
