# ==========================================================================
# eco.mk : ECO 1.1 checks of the patched RTL, bench and netlists
# ==========================================================================

# Read after the top Makefile, whose ECO section gives ECO_SRC, ECO_RTL,
# ECO_BENCH, ECO_DESIGN and ECO_NETLIST.

.PHONY: eco-bench eco-units eco-bench-synth eco-bench-synth-case eco-bench-final \
        eco-mode-drain-case eco-mode-drain-probe eco-mode-drain-probe-case eco-arrival-case \
        eco-mend-cases eco-owed-case eco-pready-case eco-load-reset-case eco-repeat-prst-case

ECO_CHECKS        := $(ECO_DIR)/checks
ECO_PROBE         := tests/eco_mode_drain_probe.sv
ECO_FINAL_NETLIST ?= build/flow/results/asap7/fcvt/v12/6_final.v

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

# Every unit testbench of release 1.0, three of them adapted to the ECO by
# a sed script each (the packer's new input, the load rule and the signed
# counters of record, the window of apb_pready at a clk reset), then the
# ECO's own unit testbenches
ECO_UNITS   := $(wildcard tests/eco/unit/*_tb.sv)
ECO_ADAPTED := pack credit apb

eco-units: $(ECO_DESIGN)
	mkdir -p $(ECO_CHECKS)/units
	for unit in $(ECO_ADAPTED); do \
	    sed -f tests/eco_$${unit}_tb.sed tests/unit/fcvt_$${unit}_tb.sv > $(ECO_CHECKS)/units/fcvt_$${unit}_tb.sv || exit 1; \
	    if cmp -s tests/unit/fcvt_$${unit}_tb.sv $(ECO_CHECKS)/units/fcvt_$${unit}_tb.sv; then \
	        echo "FAIL tests/eco_$${unit}_tb.sed changed nothing"; exit 1; \
	    fi; \
	done
	grep -q 'load, take and return in one cycle all count' $(ECO_CHECKS)/units/fcvt_credit_tb.sv
	grep -q '^    wire  \[44:0\] cr_record;$$' $(ECO_CHECKS)/units/fcvt_credit_tb.sv
	grep -q 'return int.(\$$signed(cr_record\[9\*c +: 9\]));' $(ECO_CHECKS)/units/fcvt_credit_tb.sv
	! grep -q 'cr_record == cfg_limit' $(ECO_CHECKS)/units/fcvt_credit_tb.sv
	grep -q '^    logic \[44:0\]   cr_record' $(ECO_CHECKS)/units/fcvt_pack_tb.sv
	! grep -q '8\*c +: 8' $(ECO_CHECKS)/units/fcvt_pack_tb.sv
	grep -q 'rst_edge > last_allowed' $(ECO_CHECKS)/units/fcvt_apb_tb.sv
	! grep -q 'ended during the reset' $(ECO_CHECKS)/units/fcvt_apb_tb.sv
	test -n "$(ECO_UNITS)"
	failed=0; for bench in $(filter-out $(ECO_ADAPTED:%=tests/unit/fcvt_%_tb.sv),$(UNITS)) \
	                       $(ECO_ADAPTED:%=$(ECO_CHECKS)/units/fcvt_%_tb.sv) $(ECO_UNITS); do \
	    top=$$(basename $${bench%.*}); \
	    log=$(ECO_CHECKS)/units/$$(echo $${bench%.*} | tr / _).log; \
	    start=$$(date +%s); \
	    if $(UNIT_SIM) $$top $(MODELS) $(CELLS) $(ECO_RTL) $$bench > $$log 2>&1 && \
	       test "$$(tail -n 1 $$log)" = "UNIT PASS"; then \
	        echo "PASS $$bench ($$(( $$(date +%s) - start )) s)"; \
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

# ==========================================================================
# New tests without the mends
# ==========================================================================

# A copy of the sources patched without eco/03 and eco/04, and without
# eco/06, which is written on top of eco/03, the bench patches included.
# Every test that eco/03 and eco/04 brought must fail on it, run to its
# end and print the message of the fault it was written for. ECO_MEND_OUT
# names the patches left out.
ECO_MEND_OUT   ?= eco/03_credit_load.patch eco/04_apb_reset.patch eco/06_credit_owed.patch
ECO_MEND_CASE  := $(ECO_CHECKS)/mend_case
ECO_MEND_SRC   := $(ECO_MEND_CASE)/src
ECO_MEND_RTL   := $(addprefix $(ECO_MEND_SRC)/,$(call json,["files"]))
ECO_MEND_BENCH := $(addprefix $(ECO_MEND_SRC)/,$(call json,["bench"]["files"]))

eco-mend-cases: $(ECO_DESIGN)
	rm -rf $(ECO_MEND_CASE)
	mkdir -p $(ECO_MEND_SRC)
	test -n "$(filter $(ECO_MEND_OUT),$(ECO_PATCHES))"
	cp --parents $(ECO_FROM) $(ECO_MEND_SRC)/
	for patch in $(filter-out $(ECO_MEND_OUT),$(ECO_PATCHES)); do \
	    echo "eco-mend-cases: $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_MEND_SRC) < $$patch || exit 1; \
	done
	cmp $(ECO_SRC)/tb/fcvt_tb.sv $(ECO_MEND_SRC)/tb/fcvt_tb.sv
	cmp $(ECO_SRC)/model/fcvt_model.sv $(ECO_MEND_SRC)/model/fcvt_model.sv
	status=0; diff -rq $(ECO_SRC)/rtl $(ECO_MEND_SRC)/rtl || status=$$?; test $$status -eq 1
	sed -f tests/eco_credit_tb.sed tests/unit/fcvt_credit_tb.sv > $(ECO_MEND_CASE)/fcvt_credit_tb.sv
	status=0; \
	mend_case() { \
	    name=$$1; finish=$$2; message=$$3; shift 3; \
	    log=$(ECO_MEND_CASE)/$$name.log; \
	    start=$$(date +%s); \
	    if "$$@" > $$log 2>&1; then \
	        echo "FAIL $$name: passes without the mends ($$log)"; status=1; return; \
	    fi; \
	    if ! grep -q "$$finish" $$log; then \
	        echo "FAIL $$name: did not run to its end ($$log)"; status=1; return; \
	    fi; \
	    if ! grep -m 1 "$$message" $$log; then \
	        echo "FAIL $$name: failed without the message '$$message' ($$log)"; status=1; return; \
	    fi; \
	    echo "PASS $$name: fails without the mends ($$(( $$(date +%s) - start )) s)"; \
	}; \
	mend_case credits '^BENCH FAIL: [0-9]* mismatches in run credits' \
	    'CRD_LOAD with a message at cycle -*[0-9]* of the write, which ended at cycle [0-9]*: register 030 reads 00000021, 00000020 expected' \
	    $(SIM) $(MODELS) $(CELLS) $(ECO_MEND_RTL) $(ECO_MEND_BENCH) +test=credits +period_ns=0.888; \
	grep -m 1 'S2M NDR limit raised with 12 in use: class 0 sent [0-9]* messages on a limit of 48' \
	    $(ECO_MEND_CASE)/credits.log || { echo "FAIL credits: no raised limit overrun"; status=1; }; \
	grep -m 1 'carries a class 0 message without a fabric credit' \
	    $(ECO_MEND_CASE)/credits.log || { echo "FAIL credits: no message without a fabric credit"; status=1; }; \
	mend_case credit_unit '^UNIT FAIL: ' \
	    'ERROR cycle [0-9]*: load, take and return in one cycle all count' \
	    $(UNIT_SIM) fcvt_credit_tb $(MODELS) $(CELLS) $(ECO_MEND_RTL) $(ECO_MEND_CASE)/fcvt_credit_tb.sv; \
	mend_case resets_pair '^BENCH FAIL: [0-9]* mismatches in run resets' \
	    'second of two writes, rst_n for [0-9]* cycles at offset [0-9]*: write ended [0-9.]* ns after rst_n fell, register 014 reads' \
	    $(SIM) $(MODELS) $(CELLS) $(ECO_MEND_RTL) $(ECO_MEND_BENCH) +test=resets +period_ns=0.888; \
	mend_case apb_reset '^UNIT FAIL: ' \
	    'FILL_TIMER reads 0x[0-9a-f]* after the write that followed the reset, 0x33 expected' \
	    $(UNIT_SIM) fcvt_apb_reset_tb $(MODELS) $(CELLS) $(ECO_MEND_RTL) tests/eco/unit/fcvt_apb_reset_tb.sv; \
	mend_case apb_reset_twice '^UNIT FAIL: ' \
	    'second write: write of 0x33 ended at pclk edge [0-9]* after rst_n fell .* carried out 0 times after the reset' \
	    $(UNIT_SIM) fcvt_apb_reset_twice_tb $(MODELS) $(CELLS) $(ECO_MEND_RTL) tests/eco/unit/fcvt_apb_reset_twice_tb.sv; \
	exit $$status

# A copy of the sources patched without eco/06, whose counters of record
# and packer copy are eight bits without a sign, the bench patches
# included. The credits run and the two unit testbenches of a limit lowered
# below the credits in use must fail on it, run to their end and print the
# message of the fault, and every failure of the credits run must come
# from its cases of a lowered limit. On the patched design the same three
# must pass.
ECO_OWED_OUT   ?= eco/06_credit_owed.patch
ECO_OWED_CASE  := $(ECO_CHECKS)/owed_case
ECO_OWED_SRC   := $(ECO_OWED_CASE)/src
ECO_OWED_RTL   := $(addprefix $(ECO_OWED_SRC)/,$(call json,["files"]))
ECO_OWED_BENCH := $(addprefix $(ECO_OWED_SRC)/,$(call json,["bench"]["files"]))
ECO_OWED_SWEEP := credits: CRD_LIMIT0 lowered to 2 in 13 loads, .* [1-9][0-9]* loads ahead of the picks, [1-9][0-9]* during, [1-9][0-9]* after
ECO_OWED_CASES := -e 'CRD_LIMIT0 lowered to 2' -e 'S2M NDR limit lowered below the 12 in use' \
                  -e 'carries a class 0 message without a fabric credit'

eco-owed-case: $(ECO_DESIGN)
	rm -rf $(ECO_OWED_CASE)
	mkdir -p $(ECO_OWED_SRC)
	test -n "$(filter $(ECO_OWED_OUT),$(ECO_PATCHES))"
	cp --parents $(ECO_FROM) $(ECO_OWED_SRC)/
	for patch in $(filter-out $(ECO_OWED_OUT),$(ECO_PATCHES)); do \
	    echo "eco-owed-case: $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_OWED_SRC) < $$patch || exit 1; \
	done
	cmp $(ECO_SRC)/tb/fcvt_tb.sv $(ECO_OWED_SRC)/tb/fcvt_tb.sv
	cmp $(ECO_SRC)/model/fcvt_model.sv $(ECO_OWED_SRC)/model/fcvt_model.sv
	grep -q 'output wire \[39:0\]  cr_record,' $(ECO_OWED_SRC)/rtl/fcvt_credit.v
	grep -q 'output wire \[44:0\]  cr_record,' $(ECO_SRC)/rtl/fcvt_credit.v
	status=0; \
	run_case() { \
	    name=$$1; shift; \
	    log=$(ECO_OWED_CASE)/$$name.log; \
	    start=$$(date +%s); \
	    "$$@" > $$log 2>&1; \
	    code=$$?; \
	    echo "$$name: exit $$code ($$(( $$(date +%s) - start )) s)"; \
	    return $$code; \
	}; \
	expect() { \
	    if ! grep -m 1 -e "$$2" $(ECO_OWED_CASE)/$$1.log; then \
	        echo "FAIL $$1: no line '$$2' ($(ECO_OWED_CASE)/$$1.log)"; status=1; \
	    fi; \
	}; \
	if run_case credits $(SIM) $(MODELS) $(CELLS) $(ECO_OWED_RTL) $(ECO_OWED_BENCH) +test=credits +period_ns=0.888; then \
	    echo "FAIL credits: passes without eco/06"; status=1; \
	fi; \
	expect credits '^BENCH FAIL: [0-9]* mismatches in run credits'; \
	expect credits 'CRD_LIMIT0 lowered to 2, [0-9] class 0 messages from cycle -*[0-9]* of the write: class 0 sent [0-9]* messages against a limit of 2 with the returns held, [0-9] expected'; \
	expect credits 'flit [0-9]* carries a class 0 message without a fabric credit (6 messages, -[0-9]* credits)'; \
	expect credits 'CRD_COUNT0 with the counter at -[0-9]*: register 030 reads 000000f[0-9a-f], 00000000 expected'; \
	expect credits 'class 0 sent [0-9]* messages around the load, [0-9] picked before it, [0-9] expected'; \
	expect credits 'S2M NDR limit lowered below the 12 in use: class 0 sent [0-9]* messages on a limit of 4 with the returns held'; \
	expect credits '$(ECO_OWED_SWEEP)'; \
	if grep '^BENCH FAIL cycle' $(ECO_OWED_CASE)/credits.log | grep -v $(ECO_OWED_CASES); then \
	    echo "FAIL credits: failures outside the cases of a lowered limit"; status=1; \
	fi; \
	if run_case credit_unit $(UNIT_SIM) fcvt_credit_owed_tb $(MODELS) $(CELLS) $(ECO_OWED_RTL) \
	        tests/eco/unit/fcvt_credit_owed_tb.sv; then \
	    echo "FAIL credit_unit: passes without eco/06"; status=1; \
	fi; \
	expect credit_unit '^UNIT FAIL: '; \
	expect credit_unit 'ERROR cycle [0-9]*: CRD_LIMIT0 lowered to 2 with 7 in use: counter 251 read as 251, -5 read as 0 expected'; \
	expect credit_unit 'ERROR cycle [0-9]*: bypass grant with CRD_COUNT3 at 0 and its counter at -6: .* 250 credits'; \
	if run_case pack_unit $(UNIT_SIM) fcvt_pack_owed_tb $(MODELS) $(CELLS) $(ECO_OWED_RTL) \
	        tests/eco/unit/fcvt_pack_owed_tb.sv; then \
	    echo "FAIL pack_unit: passes without eco/06"; status=1; \
	fi; \
	expect pack_unit '^UNIT FAIL: '; \
	expect pack_unit 'ERROR cycle [0-9]*: CRD_LIMIT0 lowered to 2 with 6 in use: 12 of 12 picked'; \
	expect pack_unit 'ERROR cycle [0-9]*: class 0 picked [0-9]* with the record at -[0-9]*'; \
	expect pack_unit 'ERROR cycle [0-9]*: class 0 copy 2[0-9][0-9] above the record -[0-9]*'; \
	if ! run_case credits_patched $(SIM) $(MODELS) $(CELLS) $(ECO_RTL) $(ECO_BENCH) +test=credits +period_ns=0.888; then \
	    echo "FAIL credits_patched: fails on the patched design"; status=1; \
	fi; \
	expect credits_patched '^BENCH PASS'; \
	expect credits_patched '$(ECO_OWED_SWEEP)'; \
	for unit in credit pack; do \
	    run_case $${unit}_unit_patched $(UNIT_SIM) fcvt_$${unit}_owed_tb $(MODELS) $(CELLS) $(ECO_RTL) \
	        tests/eco/unit/fcvt_$${unit}_owed_tb.sv; \
	    if [ "$$(tail -n 1 $(ECO_OWED_CASE)/$${unit}_unit_patched.log)" != "UNIT PASS" ]; then \
	        echo "FAIL $${unit}_unit_patched: fails on the patched design"; status=1; \
	    fi; \
	done; \
	exit $$status
	echo "eco-owed-case: the cases of a lowered limit fail without eco/06 and pass with it"

# The window of apb_pready at a clk reset on a copy of the patched RTL whose
# apb_pready stays high while the pclk side sees the reset: the unit
# testbench and the resets run must both fail with the window's message,
# and the unit testbench also with apb_pready high in the pclk reset at
# start-up. On the patched RTL the unit testbench passes without either.
ECO_PREADY_CASE := $(ECO_CHECKS)/pready_case
ECO_PREADY_RTL  := $(addprefix $(ECO_PREADY_CASE)/,$(notdir $(ECO_RTL)))
ECO_PREADY_MSG  := apb_pready set at pclk edge [0-9]* after rst_n fell, with the clk side in reset
ECO_PREADY_PRST := apb_pready set with the pclk side in reset

eco-pready-case: $(ECO_DESIGN)
	rm -rf $(ECO_PREADY_CASE)
	mkdir -p $(ECO_PREADY_CASE)
	$(UNIT_SIM) fcvt_apb_reset_tb $(MODELS) $(CELLS) $(ECO_RTL) tests/eco/unit/fcvt_apb_reset_tb.sv \
	    > $(ECO_PREADY_CASE)/good.log 2>&1
	test "$$(tail -n 1 $(ECO_PREADY_CASE)/good.log)" = "UNIT PASS"
	! grep -e '$(ECO_PREADY_MSG)' -e '$(ECO_PREADY_PRST)' $(ECO_PREADY_CASE)/good.log
	for file in $(ECO_RTL); do sed -f tests/cases/eco_apb_pready_reset.sed $$file > $(ECO_PREADY_CASE)/$$(basename $$file) || exit 1; done
	grep -q 'assign apb_pready = ready || rst_seen;' $(ECO_PREADY_CASE)/fcvt_apb.v
	! $(UNIT_SIM) fcvt_apb_reset_tb $(MODELS) $(CELLS) $(ECO_PREADY_RTL) tests/eco/unit/fcvt_apb_reset_tb.sv \
	    > $(ECO_PREADY_CASE)/unit.log 2>&1
	grep -q '^UNIT FAIL: ' $(ECO_PREADY_CASE)/unit.log
	grep -m 1 'ERROR at [0-9.]* ns: $(ECO_PREADY_MSG)' $(ECO_PREADY_CASE)/unit.log
	grep -m 1 'ERROR at [0-9.]* ns: $(ECO_PREADY_PRST)' $(ECO_PREADY_CASE)/unit.log
	! $(SIM) $(MODELS) $(CELLS) $(ECO_PREADY_RTL) $(ECO_BENCH) +test=resets +period_ns=0.888 \
	    > $(ECO_PREADY_CASE)/resets.log 2>&1
	grep -q '^BENCH FAIL: [0-9]* mismatches in run resets' $(ECO_PREADY_CASE)/resets.log
	grep -m 1 '^BENCH FAIL cycle [0-9]*: $(ECO_PREADY_MSG)' $(ECO_PREADY_CASE)/resets.log
	echo "eco-pready-case: both checks of the apb_pready window fail when apb_pready stays high in a clk reset"

# The credits run on two copies of the patched RTL: a packer that clears
# its late load while sw_rst is high (tests/cases/eco_load_late_reset.sed)
# must fail where the load meets the last cycle of sw_rst and nowhere
# else, and a design that takes CRD_LOAD in bypass mode
# (tests/cases/eco_load_bypass.sed) must fail where the load is written
# in bypass mode.
ECO_LOAD_CASE := $(ECO_CHECKS)/load_case
ECO_LOAD_LATE := $(addprefix $(ECO_LOAD_CASE)/late/,$(notdir $(ECO_RTL)))
ECO_LOAD_BYP  := $(addprefix $(ECO_LOAD_CASE)/bypass/,$(notdir $(ECO_RTL)))

eco-load-reset-case: $(ECO_DESIGN)
	rm -rf $(ECO_LOAD_CASE)
	mkdir -p $(ECO_LOAD_CASE)/late $(ECO_LOAD_CASE)/bypass
	for file in $(ECO_RTL); do \
	    sed -f tests/cases/eco_load_late_reset.sed $$file > $(ECO_LOAD_CASE)/late/$$(basename $$file) || exit 1; \
	    sed -f tests/cases/eco_load_bypass.sed $$file > $(ECO_LOAD_CASE)/bypass/$$(basename $$file) || exit 1; \
	done
	test $$(grep -c 'load_late <= ' $(ECO_LOAD_CASE)/late/fcvt_pack.v) -eq 2
	grep -q "load_late <= 1'b0;" $(ECO_LOAD_CASE)/late/fcvt_pack.v
	grep -q 'assign crd_load_conv = crd_load;' $(ECO_LOAD_CASE)/bypass/fcvt.v
	! $(SIM) $(MODELS) $(CELLS) $(ECO_LOAD_LATE) $(ECO_BENCH) +test=credits +period_ns=0.888 \
	    > $(ECO_LOAD_CASE)/late.log 2>&1
	grep -q '^BENCH FAIL: [0-9]* mismatches in run credits' $(ECO_LOAD_CASE)/late.log
	grep -m 1 'CRD_LOAD at cycle 15 of sw_rst in a power-up, CRD_LIMIT0 [0-9]*: class 0 sent 0 messages' \
	    $(ECO_LOAD_CASE)/late.log
	if grep '^BENCH FAIL cycle' $(ECO_LOAD_CASE)/late.log | grep -v 'CRD_LOAD at cycle 15 of sw_rst'; then \
	    echo "eco-load-reset-case: the late load case failed elsewhere"; exit 1; \
	fi
	! $(SIM) $(MODELS) $(CELLS) $(ECO_LOAD_BYP) $(ECO_BENCH) +test=credits +period_ns=0.888 \
	    > $(ECO_LOAD_CASE)/bypass.log 2>&1
	grep -q '^BENCH FAIL: [0-9]* mismatches in run credits' $(ECO_LOAD_CASE)/bypass.log
	grep -m 1 'CRD_LOAD in bypass mode, counter of record: register 030 reads 00000014, 00000020 expected' \
	    $(ECO_LOAD_CASE)/bypass.log
	echo "eco-load-reset-case: the credits run fails on a late load cleared in sw_rst and on CRD_LOAD taken in bypass mode"

# A pclk reset during a repeat on a copy of the patched RTL whose pclk side
# keeps the repeat through the reset (tests/cases/eco_apb_repeat_prst.sed):
# the unit testbench must fail where the repeat is asked for again after
# the reset. The copy without the mends passes this testbench, since its
# pclk side also drops a repeat at a reset of pclk.
ECO_REPEAT_CASE := $(ECO_CHECKS)/repeat_prst_case
ECO_REPEAT_RTL  := $(addprefix $(ECO_REPEAT_CASE)/,$(notdir $(ECO_RTL)))

eco-repeat-prst-case: $(ECO_DESIGN)
	rm -rf $(ECO_REPEAT_CASE)
	mkdir -p $(ECO_REPEAT_CASE)
	for file in $(ECO_RTL); do sed -f tests/cases/eco_apb_repeat_prst.sed $$file > $(ECO_REPEAT_CASE)/$$(basename $$file) || exit 1; done
	grep -q 'p_state      <= redo ? P_AGAIN : P_IDLE;' $(ECO_REPEAT_CASE)/fcvt_apb.v
	! $(UNIT_SIM) fcvt_apb_repeat_prst_tb $(MODELS) $(CELLS) $(ECO_REPEAT_RTL) tests/eco/unit/fcvt_apb_repeat_prst_tb.sv \
	    > $(ECO_REPEAT_CASE)/unit.log 2>&1
	grep -q '^UNIT FAIL: ' $(ECO_REPEAT_CASE)/unit.log
	grep -m 1 "ERROR at [0-9.]* ns: prst_n [0-9.]* ns after rst_n: the write was carried out [0-9.]* ns after prst_n fell, after the reset of pclk had dropped the repeat's request" \
	    $(ECO_REPEAT_CASE)/unit.log
	echo "eco-repeat-prst-case: the unit testbench fails when a repeat outlives a reset of pclk"
