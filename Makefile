# ==========================================================================
# Makefile : fcvt build, checks, sign-off and hand-off views
# ==========================================================================

# The design is release 1.0's RTL and bench with the patches of eco/
# applied to a copy (build/eco/src), synthesized to build/eco/synth and
# laid out by a whole run of the flow, variant v14
FLOW_VARIANT ?= v14
FLOW_NETLIST ?= $(CURDIR)/build/eco/synth/fcvt.v
export FLOW_VARIANT FLOW_NETLIST

include tools/tools.mk

.DEFAULT_GOAL := all

CONFIG   := signoff/fcvt.toml
SDC      := constraints/fcvt.sdc
MODES    := convert bypass shift bist
LANES    ?= -

json      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL      := $(call json,["files"])
BENCH    := $(call json,["bench"]["files"])
MODELS   := $(wildcard rtl/models/*.v)
CELLS    := $(wildcard tb/cells/*.v)

SYNTH_DIR := build/synth
NETLIST   := $(SYNTH_DIR)/fcvt.v

.PHONY: all rtl lint bench units bist-stuck mode-drain-probe mode-drain-case synth synth-timing equiv \
        equiv-place model tools-check layout place early check check-cases ci signoff handoff picture \
        formal formal-sanity clean FORCE

all: synth

# build/ is a link to a cache on the development machine, and a plain
# folder on a clean checkout
build:
	mkdir -p build

# ==========================================================================
# RTL
# ==========================================================================

# kit cells stand as black boxes, declared by the bench's cell models
rtl lint: | build
	$(LINT) $(addprefix --ours ,$(MODELS) $(CELLS)) \
	    $(addprefix --blackbox ,$(basename $(notdir $(CELLS)))) $(RTL)

# every run of the bench, in the order that design.json lists them; the
# target fails if any run fails
bench: | build
	mkdir -p build/bench
	python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	{ failed=0; while read -r run; do \
	    log=build/bench/$$(echo "$$run" | tr -c 'a-z0-9_\n' '_').log; \
	    if $(SIM) $(MODELS) $(CELLS) $(RTL) $(BENCH) $$run +period_ns=0.888 > $$log 2>&1; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; test $$failed -eq 0; }

# every unit testbench, each with its own top (the file's name); a bench
# passes only with UNIT PASS as its last line
UNITS := $(wildcard tests/unit/*_tb.v tests/unit/*_tb.sv)

UNIT_DIR ?= build/units

units: | build
	mkdir -p $(UNIT_DIR)
	failed=0; for bench in $(UNITS); do \
	    top=$$(basename $${bench%.*}); \
	    if $(UNIT_SIM) $$top $(MODELS) $(CELLS) $(RTL) $$bench > $(UNIT_DIR)/$$top.log 2>&1 && \
	       test "$$(tail -n 1 $(UNIT_DIR)/$$top.log)" = "UNIT PASS"; then \
	        echo "PASS $$top"; \
	    else \
	        echo "FAIL $$top ($(UNIT_DIR)/$$top.log)"; failed=$$((failed + 1)); \
	    fi; \
	done; test $$failed -eq 0

# A stuck bit in the replay buffer's model must fail memory BIST, and the
# same test with the good model must fail, so that the test is seen to act.
STUCK_MODELS := $(filter-out rtl/models/fakeram7_256x256.v,$(MODELS)) tests/cases/fakeram7_256x256_stuck.v

BIST_STUCK_DIR ?= build/bist_stuck

bist-stuck: | build
	mkdir -p $(BIST_STUCK_DIR)
	$(TEST_SIM) bist_stuck_tb $(STUCK_MODELS) $(CELLS) $(RTL) tests/bist_stuck_tb.sv \
	    > $(BIST_STUCK_DIR)/stuck.log 2>&1 || { tail -5 $(BIST_STUCK_DIR)/stuck.log; exit 1; }
	test "$$(tail -n 1 $(BIST_STUCK_DIR)/stuck.log)" = "BENCH PASS"
	if $(TEST_SIM) bist_stuck_tb $(MODELS) $(CELLS) $(RTL) tests/bist_stuck_tb.sv \
	       > $(BIST_STUCK_DIR)/good.log 2>&1; then \
	    echo "bist-stuck: the test passed with the good model"; exit 1; \
	fi
	echo "bist-stuck: BIST fails with the stuck bit, and the test fails with the good model"

# The modes run with a probe bound into the bench, which counts the cycles
# in which a change to bypass is pending while a header queue's head is
# empty and its tail or macro still holds words. The bench alone judges
# the run, and the target fails when no such cycle was reached.
MODE_DRAIN_DIR := build/mode_drain

mode-drain-probe: | build
	mkdir -p $(MODE_DRAIN_DIR)
	$(SIM) $(MODELS) $(CELLS) $(RTL) $(BENCH) tests/mode_drain_probe.sv +test=modes +period_ns=0.888 \
	    > $(MODE_DRAIN_DIR)/probe.log 2>&1 || { tail -5 $(MODE_DRAIN_DIR)/probe.log; exit 1; }
	grep -q '^BENCH PASS' $(MODE_DRAIN_DIR)/probe.log
	grep '^PROBE total' $(MODE_DRAIN_DIR)/probe.log
	! grep -q '^PROBE total 0 hits' $(MODE_DRAIN_DIR)/probe.log

# The same run on a copy of the RTL whose mode controller reads the queues
# alone must lose the queued words of the drained class.
mode-drain-case: | build
	rm -rf $(MODE_DRAIN_DIR)/case
	mkdir -p $(MODE_DRAIN_DIR)/case
	for file in $(RTL); do sed -f tests/cases/mode_drain_idle.sed $$file > $(MODE_DRAIN_DIR)/case/$$(basename $$file); done
	! cmp -s rtl/fcvt_power.v $(MODE_DRAIN_DIR)/case/fcvt_power.v
	! cmp -s rtl/fcvt_pack.v $(MODE_DRAIN_DIR)/case/fcvt_pack.v
	! $(SIM) $(MODELS) $(CELLS) $(addprefix $(MODE_DRAIN_DIR)/case/,$(notdir $(RTL))) $(BENCH) \
	    +test=modes +period_ns=0.888 > $(MODE_DRAIN_DIR)/case/modes.log 2>&1
	grep -m 1 'during the drain, a bypass grant with [1-9][0-9]* messages not delivered' \
	    $(MODE_DRAIN_DIR)/case/modes.log
	echo "mode-drain-case: the drain loses words when the mode controller reads the queues alone"

# Mutant 29 against the original at the replay BIST cut, with the cut's
# context proved on the egress and each proof seen to fail without it
.PHONY: formal-mutant29

formal-mutant29: | build
	$(MAKE) -C formal/mutant29 OUT=$(CURDIR)/build/formal/mutant29

model:
	$(MAKE) -C model

tools-check:
	$(TOOLS_CHECK)

# ==========================================================================
# Synthesis
# ==========================================================================

synth: $(NETLIST)

# A stage runs again when the content of its inputs changes, not their
# dates: its stamp holds their hashes and is rewritten only on a change.
STAMPS := build/stamps

$(STAMPS)/synth.sha: FORCE | build
	mkdir -p $(STAMPS)
	{ echo "$(SYNTH) LANES=$(LANES)"; sha256sum $(RTL) $(SDC) tools/synth.tcl; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(NETLIST): $(STAMPS)/synth.sha | build
	rm -f $@
	$(SYNTH) $(SYNTH_DIR) $(LANES) $(SDC) $(RTL) > $(SYNTH_DIR).log 2>&1 || \
	    { tail -20 $(SYNTH_DIR).log; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR).log
	test -s $@

# worst paths of the netlist at the slow corner, one report set a mode
synth-timing: $(NETLIST)
	for mode in $(MODES); do \
	    NETLIST=$(NETLIST) SDC=$(SDC) REPORT_DIR=$(SYNTH_DIR)/timing TIMING_MODE=$$mode \
	        $(TIMER) constraints/report_timing.tcl > $(SYNTH_DIR)/timing_$$mode.log 2>&1 || exit 1; \
	done

equiv: $(NETLIST)
	$(EQUIV) $(NETLIST) $(SYNTH_DIR)/words.v build/equiv

# ==========================================================================
# Patched copy of the RTL and bench
# ==========================================================================

# The RTL and bench of release 1.0 stay as they are. The patches in eco/
# are applied in name order to a copy, and the copy's design file names
# the patched files in the order of design.json. The design allows 12
# bench runs, so the drains run that eco/02_mode_drain_classes.patch adds
# runs in the patched design's own tests (tests/eco.mk).
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(call json,["files"]))
ECO_BENCH   := $(addprefix $(ECO_SRC)/,$(call json,["bench"]["files"]))
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_FROM    := $(call json,["files"]) $(call json,["bench"]["files"])
ECO_NETLIST := $(ECO_DIR)/synth/fcvt.v

.PHONY: eco-src eco-lint eco-synth

eco-src: $(ECO_DESIGN)

$(STAMPS)/eco_src.sha: FORCE | build
	mkdir -p $(STAMPS)
	sha256sum Makefile design.json $(ECO_FROM) $(ECO_PATCHES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(STAMPS)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_FROM) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco-src: $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

eco-lint: $(ECO_DESIGN)
	$(LINT) $(addprefix --ours ,$(MODELS) $(CELLS)) \
	    $(addprefix --blackbox ,$(basename $(notdir $(CELLS)))) $(ECO_RTL)

eco-synth: $(ECO_NETLIST)

$(STAMPS)/eco_synth.sha: $(ECO_DESIGN) FORCE | build
	{ echo "$(SYNTH) LANES=$(LANES)"; sha256sum $(ECO_RTL) $(SDC) tools/synth.tcl; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	rm -f $@
	$(SYNTH) $(ECO_DIR)/synth $(LANES) $(SDC) $(ECO_RTL) > $(ECO_DIR)/synth.log 2>&1 || \
	    { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	grep 'FLOW-040' $(ECO_DIR)/synth.log
	test -s $@

# tests of the patched RTL and its netlists
include tests/eco.mk

# ==========================================================================
# Layout
# ==========================================================================

# The whole run to the routed, repaired layout
layout: $(ECO_NETLIST)
	$(MAKE) flow-eco

place: $(PLACED_DEF)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(ECO_NETLIST)
	$(MAKE) flow-place

# the netlist of the placed design against the RTL, scan held in function
equiv-place: $(PLACED_NETLIST)
	$(EQUIV_PLACED) $(PLACED_NETLIST) $(ECO_DIR)/synth/words.v build/equiv_place

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

check: $(PLACED_DEF)
	$(FLOORPLAN_CHECK)

# the floorplan and scan check on its bad inputs, each of which must fail:
# a bad floorplan, and the placed design with chain 3 ending on a register
# without reset
check-cases: $(PLACED_DEF)
	$(FLOORPLAN_CHECK_CASES)

# ==========================================================================
# Formal
# ==========================================================================

# Miters of the surviving mutants 7 and 95 with the proofs of their context,
# and each proof once without its context, which must fail. formal-sanity
# runs both miters with the original module on either side.
formal: | build
	$(MAKE) -C formal

formal-sanity: | build
	$(MAKE) -C formal sanity

# ==========================================================================
# Sign-off
# ==========================================================================

ci: | build
	$(MAKE) eco-src
	$(MAKE) eco-units
	$(MAKE) eco-owed-case
	$(MAKE) bist-stuck $(DESIGN_CHECK_VARS)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) place
	$(MAKE) equiv-place
	$(MAKE) early
	$(MAKE) check
	$(MAKE) check-cases

# ==========================================================================
# Gate-level checks of the final netlist
# ==========================================================================

FINAL_DIR     ?= build/flow/results/asap7/fcvt/$(FLOW_VARIANT)
FINAL_NETLIST ?= $(FINAL_DIR)/6_final.v
FINAL_DEF     ?= $(FINAL_DIR)/6_final.def
GL_DIR        ?= build/gl
GL_CHECK       = GL_SIM="$(GL_SIM)" GL_SIM_SEEDED="$(GL_SIM_SEEDED)" python3 checks/gl_check.py

.PHONY: gl gl-scan gl-iso gl-reset gl-bist gl-cases equiv-rtl equiv-rtl-cases

gl: gl-scan gl-iso gl-reset gl-bist

gl-scan gl-iso gl-reset gl-bist: gl-%: | build
	$(GL_CHECK) $* --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --work $(GL_DIR)/$*

# each gate-level check on its bad input, which must fail for the reason given
gl-cases: | build
	mkdir -p $(GL_DIR)
	! $(GL_CHECK) scan --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --work $(GL_DIR)/case_scan \
	    --edit tests/cases/gl_scan_icg_se.edit > $(GL_DIR)/case_scan.log 2>&1
	grep -q 'chain 0: scan_out' $(GL_DIR)/case_scan.log
	! $(GL_CHECK) iso --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --work $(GL_DIR)/case_iso \
	    --edit tests/cases/gl_iso_clamp_open.edit > $(GL_DIR)/case_iso.log 2>&1
	grep -q 'u_iso.g_clamp\[0\].u_clamp.u_and (reads the switched domain)' $(GL_DIR)/case_iso.log
	! $(GL_CHECK) reset --netlist $(FINAL_NETLIST) --work $(GL_DIR)/case_reset \
	    --edit tests/cases/gl_reset_no_sync.edit > $(GL_DIR)/case_reset.log 2>&1
	grep -q 'unknown control output' $(GL_DIR)/case_reset.log
	! $(GL_CHECK) bist --netlist $(FINAL_NETLIST) --work $(GL_DIR)/case_bist \
	    --swap-model tests/cases/gl_fakeregfile_64x64_stuck.v > $(GL_DIR)/case_bist.log 2>&1
	grep -q 'BIST_RESULT is 0000001f, 00000000 expected' $(GL_DIR)/case_bist.log
	@echo "PASS gl-cases"

# the final netlist against an own reading of the RTL, with no reset held
# and the synthesis stages as guides (runs/signoff_fcvt.rst, section 7)
EQUIV_RTL_DIR    ?= build/equiv_rtl
EQUIV_RTL_STAGES ?= $(SYNTH_DIR)/stages

equiv-rtl: | build
	$(EQUIV_RTL) $(FINAL_NETLIST) $(EQUIV_RTL_STAGES) $(EQUIV_RTL_DIR) $(RTL)

# the same proof on netlists with one gate changed, none of which may pass.
# The CRC case ends with no answer (exit 2) rather than a difference, since
# the changed gate breaks the register relation that the stages lead to.
EQUIV_RTL_CASES := equiv_rtl_crc_xnor equiv_rtl_id_bit

equiv-rtl-cases: | build
	mkdir -p build/equiv_rtl_cases
	for case in $(EQUIV_RTL_CASES); do \
	    sed -f tests/cases/$$case.sed $(FINAL_NETLIST) > build/equiv_rtl_cases/$$case.v; \
	    if cmp -s $(FINAL_NETLIST) build/equiv_rtl_cases/$$case.v; then \
	        echo "FAIL $$case: the edit changed nothing"; exit 1; \
	    fi; \
	    status=0; \
	    $(EQUIV_RTL) build/equiv_rtl_cases/$$case.v $(SYNTH_DIR)/stages build/equiv_rtl_cases/$$case $(RTL) \
	        > build/equiv_rtl_cases/$$case.log 2>&1 || status=$$?; \
	    case $$status in \
	        1) echo "PASS $$case: not equivalent" ;; \
	        2) echo "PASS $$case: not proved, no answer" ;; \
	        *) echo "FAIL $$case: exit $$status (build/equiv_rtl_cases/$$case.log)"; exit 1 ;; \
	    esac; \
	done

# ==========================================================================
# Pictures
# ==========================================================================

# regions, macros, cells by supply and pins of the final layout, for the
# README
PICTURE ?= runs/floorplan_fcvt.png

picture: | build
	python3 flow/floorplan_picture.py $(FINAL_DEF) $(PLATFORM_DIR)/lef $(PICTURE) --work build/picture

# ==========================================================================
# Whole sign-off
# ==========================================================================

# The project's own checks run after the sign-off command even when it
# fails, and the target fails if either does. SIGNOFF_ARGS=--record
# renews runs/signoff.csv, and SIGNOFF_ARGS=--release applies the release
# bars. The command refuses the two together, because a release compares
# its figures with the committed record.
SIGNOFF_ARGS ?=

# Release 1.0 and release 1.1, the ECO on its routed database (tools/eco.mk,
# flow/eco_*, signoff/fcvt_eco.toml), are rebuilt and signed off by make
# signoff at commit c055254.

# The own checks on the final netlist and layout of the patched design
SIGNOFF_CHECKS = gl bist-stuck flow-check-final equiv-rtl check

DESIGN_CHECK_VARS = GL_DIR=$(ECO_DIR)/gl RTL="$(ECO_RTL)" BIST_STUCK_DIR=$(ECO_DIR)/bist_stuck \
                    EQUIV_RTL_DIR=$(ECO_DIR)/equiv_rtl EQUIV_RTL_STAGES=$(ECO_DIR)/synth/stages

signoff: | build
	$(MAKE) eco-synth
	$(MAKE) layout
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) $(DESIGN_CHECK_VARS) || status=1; \
	$(MAKE) -k eco-units eco-bench eco-mend-cases eco-owed-case eco-pready-case eco-load-reset-case \
	    eco-repeat-prst-case eco-mode-drain-probe eco-mode-drain-case || status=1; \
	exit $$status

# Views of the final layout
handoff: signoff
	$(MAKE) flow-handoff

clean:
	rm -rf $(SYNTH_DIR) $(SYNTH_DIR).log build/equiv build/equiv_place build/signoff_ci build/formal
