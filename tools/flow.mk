# ==========================================================================
# flow.mk : layout flow of fcvt on ORFS with laypnr
# ==========================================================================

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT  ?= base
FLOW_NETLIST  ?= $(FLOW_ROOT)/build/synth/fcvt.v
FLOW_SDC      ?= $(FLOW_ROOT)/constraints/fcvt.sdc
FLOW_LAYPNR   ?= $(or $(OPENROAD_EXE),$(shell command -v laypnr))
FLOW_OPENROAD ?= $(shell command -v openroad)

FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/fcvt/$(FLOW_VARIANT)
FLOW_REPORTS   = $(FLOW_WORK)/reports/asap7/fcvt/$(FLOW_VARIANT)
FLOW_LOGS      = $(FLOW_WORK)/logs/asap7/fcvt/$(FLOW_VARIANT)

# Results that the rest of the build reads
PLACED_ODB     = $(FLOW_RESULTS)/3_place.odb
PLACED_DEF     = $(FLOW_RESULTS)/3_place.odb.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.odb.v

# Physical cells that the equivalence check leaves out
FLOW_IGNORED_CELLS = TAPCELL_ASAP7_75t_* FILLER* DECAP*

# --------------------------------------------------------------------------
# ORFS with laypnr
# --------------------------------------------------------------------------

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
            WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
            SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
            OPENROAD_EXE=$(FLOW_LAYPNR)

FLOW_STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
              2_4_floorplan_pdn 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop \
              3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place

.PHONY: flow-stamps flow-synth flow-place flow-defs flow-picture flow-ir flow-bumps flow-sources \
        flow-timing flow-check flow-check-bad flow-handoff flow-clean

$(FLOW_WORK):
	mkdir -p $@

# --------------------------------------------------------------------------
# Stage stamps
# --------------------------------------------------------------------------

# A step runs again when the content of its inputs changes, never for a
# date alone. Each step's stamp holds a hash of its own inputs and of the
# stamp before it, so that a change reaches every later step. A stamp that
# differs removes the results of its step, and the next steps' stamps then
# remove theirs. The stock flow's own prerequisites among these files are
# held old (-o), so that it decides on its results alone.
FLOW_STAMPS = $(FLOW_WORK)/stamps/asap7/fcvt/$(FLOW_VARIANT)

FLOW_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
             3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
             4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_final

flow_hooks = $(addprefix $(FLOW_ROOT)/flow/,$(1))

FLOW_INPUTS_1_synth               = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_ROOT)/flow/config.mk
FLOW_INPUTS_2_1_floorplan         = $(call flow_hooks,pins.tcl scan_swap.tcl)
FLOW_INPUTS_2_2_floorplan_macro   = $(call flow_hooks,floorplan.tcl regions.tcl domains.tcl io_regions.tcl \
                                    keep_cells.tcl)
FLOW_INPUTS_2_3_floorplan_tapcell = $(call flow_hooks,taps.tcl)
FLOW_INPUTS_2_4_floorplan_pdn     = $(call flow_hooks,pdn.tcl pdn_join.tcl pdn_trim.tcl)
FLOW_INPUTS_3_1_place_gp_skip_io  = $(call flow_hooks,scan_stitch.tcl)
FLOW_INPUTS_3_2_place_iop         = $(call flow_hooks,pins.tcl)
FLOW_INPUTS_3_4_place_resized     = $(call flow_hooks,enable_trees.tcl modes.tcl domains.tcl)
FLOW_INPUTS_3_5_place_dp          = $(call flow_hooks,place_repair.tcl modes.tcl fence_cells.tcl domains.tcl \
                                    place_report.tcl)
FLOW_INPUTS_4_1_cts               = $(call flow_hooks,clock_trees.tcl scan_reorder.tcl cts_repair.tcl modes.tcl \
                                    macro_hold.tcl fence_cells.tcl domains.tcl place_report.tcl)
FLOW_INPUTS_5_1_grt               = $(call flow_hooks,grt_layers.tcl route_repair.tcl long_nets.tcl modes.tcl \
                                    macro_hold.tcl fence_cells.tcl domains.tcl place_report.tcl)
FLOW_INPUTS_6_final               = $(call flow_hooks,final_prepare.tcl supplies.tcl layer_rc.tcl domains.tcl \
                                    eco.tcl macro_hold.tcl)

FLOW_OUTPUTS_1_synth               = 1_*
FLOW_OUTPUTS_2_1_floorplan         = 2_1_*
FLOW_OUTPUTS_2_2_floorplan_macro   = 2_2_*
FLOW_OUTPUTS_2_3_floorplan_tapcell = 2_3_*
FLOW_OUTPUTS_2_4_floorplan_pdn     = 2_4_* 2_floorplan.*
FLOW_OUTPUTS_3_1_place_gp_skip_io  = 3_1_*
FLOW_OUTPUTS_3_2_place_iop         = 3_2_*
FLOW_OUTPUTS_3_3_place_gp          = 3_3_*
FLOW_OUTPUTS_3_4_place_resized     = 3_4_*
FLOW_OUTPUTS_3_5_place_dp          = 3_5_* 3_place.*
FLOW_OUTPUTS_4_1_cts               = 4_*
FLOW_OUTPUTS_5_1_grt               = 5_1_* route.guide
FLOW_OUTPUTS_5_2_route             = 5_2_*
FLOW_OUTPUTS_5_3_fillcell          = 5_3_* 5_route.*
FLOW_OUTPUTS_6_final               = 6_*

flow-stamps: | $(FLOW_WORK)
	@mkdir -p $(FLOW_STAMPS) $(FLOW_RESULTS)
	@stamp=; $(foreach step,$(FLOW_STEPS), \
	    sums=$$($(if $(strip $(FLOW_INPUTS_$(step))),sha256sum $(FLOW_INPUTS_$(step)),true)) || \
	        { echo "flow-stamps: an input of $(step) cannot be read"; exit 1; }; \
	    stamp=$$(printf '%s\n%s\n' "$$stamp" "$$(echo "$$sums" | cut -c1-64)" | sha256sum | cut -c1-64); \
	    if [ "$$(cat $(FLOW_STAMPS)/$(step) 2>/dev/null)" != "$$stamp" ]; then \
	        echo "flow-stamps: $(step) changed, its results are removed"; \
	        (cd $(FLOW_RESULTS) && rm -f $(FLOW_OUTPUTS_$(step))); \
	        echo "$$stamp" > $(FLOW_STAMPS)/$(step); \
	    fi;)

# The copied netlist and the hooks that the stock flow lists among its
# prerequisites
FLOW_KEEP = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc \
            $(addprefix -o ,$(call flow_hooks,pins.tcl floorplan.tcl taps.tcl pdn.tcl grt_layers.tcl))

# $(call flow_written,SOURCE,TARGET,COMMAND) runs COMMAND when TARGET is
# missing or was written from another content of SOURCE (TARGET.sha256).
flow_written = sum=$$(sha256sum $(1) | cut -c1-64) && test -n "$$sum" || exit 1; \
               if [ ! -f $(2) ] || [ "$$(cat $(2).sha256 2>/dev/null)" != "$$sum" ]; then \
                   $(3) && echo "$$sum" > $(2).sha256 || exit 1; \
               fi

flow_write_def = $(call flow_written,$(1),$(1).def,ODB_FILE=$(1) DEF_FILE=$(1).def \
                 $(FLOW_LAYPNR) -exit -no_init -threads 8 $(FLOW_HOME)/scripts/write_def.tcl \
                 > $(FLOW_LOGS)/$(notdir $(1)).def.log 2>&1)

flow-synth: flow-stamps
	test -f $(FLOW_RESULTS)/1_synth.odb || $(FLOW_ORFS) synth

flow-place: flow-synth
	$(FLOW_ORFS) $(FLOW_KEEP) place
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk flow-defs
	@$(call flow_written,$(PLACED_ODB),$(PLACED_NETLIST),ODB_FILE=$(PLACED_ODB) VERILOG_FILE=$(PLACED_NETLIST) \
	    $(FLOW_LAYPNR) -exit -no_init -threads 8 $(FLOW_HOME)/scripts/write_verilog.tcl \
	    > $(FLOW_LOGS)/3_place.verilog.log 2>&1)

# A DEF of every stage, for OpenROAD, sign-off and the pictures
flow-defs:
	@$(foreach stage,$(FLOW_STAGES),$(call flow_write_def,$(FLOW_RESULTS)/$(stage).odb);)

# --------------------------------------------------------------------------
# Pictures (OpenROAD's viewer; laypnr draws none)
# --------------------------------------------------------------------------

FLOW_PICTURE ?= $(FLOW_ROOT)/runs/place_fcvt.png

flow-picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(FLOW_LOGS)/picture_full.png \
	    FLOW_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(FLOW_OPENROAD) -no_init -threads 4 -exit $(FLOW_ROOT)/flow/picture.tcl \
	    > $(FLOW_LOGS)/picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }
	convert $(FLOW_LOGS)/picture_full.png -resize 900x -colors 64 $(FLOW_PICTURE)
	test -s $(FLOW_PICTURE)

# --------------------------------------------------------------------------
# Early IR analysis of the planned grid
# --------------------------------------------------------------------------

FLOW_IR = $(FLOW_WORK)/ir/$(FLOW_VARIANT)

flow-bumps:
	mkdir -p $(FLOW_IR)
	FCVT_BUMP_PITCH="$$($(FLOW_ORFS) -s print-FCVT_BUMP_PITCH | sed 's/^[^:]*: //')" \
	FCVT_BUMP_PAD="$$($(FLOW_ORFS) -s print-FCVT_BUMP_PAD | sed 's/^[^:]*: //')" \
	BUMP_DIR=$(FLOW_IR) BUMP_DB=$(FLOW_RESULTS)/2_floorplan.odb \
	    $(FLOW_LAYPNR) -exit -no_init -threads 4 $(FLOW_ROOT)/flow/bumps.tcl > $(FLOW_IR)/bumps.log 2>&1 \
	    || { tail -20 $(FLOW_IR)/bumps.log; exit 1; }
	grep '^bumps:' $(FLOW_IR)/bumps.log

# The source points that sign-off's [power] table takes, kept with the flow
flow-sources: flow-bumps
	cp $(FLOW_IR)/power_sources.toml $(FLOW_ROOT)/flow/power_sources.toml

flow-ir: flow-bumps
	TYP_LIB_FILES="$$($(FLOW_ORFS) -s print-FCVT_TYP_LIB_FILES | sed 's/^[^:]*: //')" \
	BUMP_DIR=$(FLOW_IR) PLACED_ODB=$(PLACED_ODB) SDC=$(FLOW_SDC) TIMING_MODE=convert \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(FLOW_LAYPNR) -exit -no_init -threads 8 $(FLOW_ROOT)/flow/ir_early.tcl \
	    > $(FLOW_IR)/ir_early.log 2>&1 || { tail -30 $(FLOW_IR)/ir_early.log; exit 1; }
	sed -n '/^IR drop at placement/,/^$$/p' $(FLOW_IR)/ir_early.log

# --------------------------------------------------------------------------
# Placed timing by mode
# --------------------------------------------------------------------------

FLOW_MODES = convert bypass shift bist

flow-timing:
	for mode in $(FLOW_MODES); do \
	    SLOW_LIB_FILES="$$($(FLOW_ORFS) -s print-SLOW_LIB_FILES | sed 's/^[^:]*: //')" \
	    PLACED_ODB=$(PLACED_ODB) SDC=$(FLOW_SDC) TIMING_MODE=$$mode PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	        $(FLOW_LAYPNR) -exit -no_init -threads 8 $(FLOW_ROOT)/flow/place_timing.tcl \
	        > $(FLOW_REPORTS)/place_timing_$$mode.log 2>&1 || { tail -20 $(FLOW_REPORTS)/place_timing_$$mode.log; exit 1; }; \
	    sed -n '/^Placed timing/,/^end of summary/p' $(FLOW_REPORTS)/place_timing_$$mode.log | grep -v '^end of summary'; \
	done

# --------------------------------------------------------------------------
# Floorplan and scan check
# --------------------------------------------------------------------------

FLOW_CHECK = CHECK_LIB_FILES="$(call flow_print,SLOW_LIB_FILES)" \
             $(FLOW_LAYPNR) -exit -no_init -threads 4 $(FLOW_ROOT)/flow/check_floorplan.tcl

FLOORPLAN_CHECK = $(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk flow-check
FLOORPLAN_CHECK_CASES = $(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk flow-check-bad

flow-check:
	CHECK_STAGE=floorplan CHECK_DB=$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_CHECK)
	CHECK_STAGE=place     CHECK_DB=$(PLACED_ODB) $(FLOW_CHECK)

# The saved bad floorplan must fail the check, and the make target fails
# if it passes.
flow-check-bad:
	if CHECK_STAGE=floorplan CHECK_DB=$(FLOW_ROOT)/tests/cases/floorplan_bad.def \
	       CHECK_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef $(FLOW_CHECK); then \
	    echo "flow-check-bad: the bad floorplan passed"; exit 1; \
	else \
	    echo "flow-check-bad: the bad floorplan failed, as it must"; \
	fi
	CHECK_STAGE=place CHECK_DB=$(PLACED_ODB) CHECK_EDIT=$(FLOW_ROOT)/tests/cases/scan_end_unreset.tcl \
	    $(FLOW_CHECK) > $(FLOW_LOGS)/check_scan_end_bad.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "flow-check-bad: chain 3 ended on a register without reset, and the check passed"; exit 1; \
	elif ! grep -q '^MISS  chain 3 ends on .*which its reset u_power.sw_rst does not set' \
	         $(FLOW_LOGS)/check_scan_end_bad.log; then \
	    tail -20 $(FLOW_LOGS)/check_scan_end_bad.log; \
	    echo "flow-check-bad: the chain-end case failed for another reason"; exit 1; \
	else \
	    echo "flow-check-bad: chain 3 ended on a register without reset, and the check failed, as it must"; \
	fi

# --------------------------------------------------------------------------
# Clock trees, routing and the final layout
# --------------------------------------------------------------------------

ROUTED_DEF     = $(FLOW_RESULTS)/6_final.def
ROUTED_GDS     = $(FLOW_RESULTS)/6_final.gds
ROUTED_NETLIST = $(FLOW_RESULTS)/6_final.v

.PHONY: flow-cts flow-grt flow-route flow-final flow-eco flow-congestion flow-route-picture

flow-cts: flow-place
	$(FLOW_ORFS) $(FLOW_KEEP) cts

flow-grt: flow-cts
	$(FLOW_ORFS) $(FLOW_KEEP) grt
	@$(call flow_write_def,$(FLOW_RESULTS)/5_1_grt.odb)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk flow-congestion

# Detailed routing, antenna repair and fill
flow-route: flow-grt
	$(FLOW_ORFS) $(FLOW_KEEP) route

# Final report, DEF, netlist and the GDS merged from the routed database
flow-final: flow-route
	$(FLOW_ORFS) $(FLOW_KEEP) finish
	test -s $(ROUTED_DEF) && test -s $(ROUTED_GDS) && test -s $(ROUTED_NETLIST)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk flow-route-picture

# Setup and hold repair on the routed layout with the final report's
# extraction, then the final views again. The stock runner's exit status
# is lost in its pipe, so the log's last line tells.
FLOW_ECO_LOG = $(FLOW_LOGS)/6_0_eco.log

# The ECO runs once on each final layout: its mark is among the final
# step's results, which a change of that step's inputs removes.
FLOW_ECO_DONE = $(FLOW_RESULTS)/6_0_eco.done

flow-eco: flow-final
	@if [ -f $(FLOW_ECO_DONE) ]; then \
	    echo "flow-eco: already run on this layout ($(FLOW_ECO_DONE))"; \
	    grep -E '^eco:' $(FLOW_ECO_LOG); \
	    exit 0; \
	fi; \
	$(FLOW_ORFS) $(FLOW_KEEP) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null; \
	grep -E '^eco:|Timing by mode|^  (convert|bypass|shift|bist) ' $(FLOW_ECO_LOG); \
	if grep -q '^eco: written' $(FLOW_ECO_LOG); then \
	    $(FLOW_ORFS) $(FLOW_KEEP) do-6_report do-gds && \
	    $(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk flow-route-picture || exit 1; \
	elif ! grep -q '^eco: nothing to change' $(FLOW_ECO_LOG); then \
	    echo "flow-eco: the ECO did not finish, see $(FLOW_ECO_LOG)"; exit 1; \
	fi; \
	touch $(FLOW_ECO_DONE)

# Routed wire of the global routes against the tracks, per gcell
FLOW_CONGESTION ?= $(FLOW_ROOT)/runs/congestion_fcvt.png

flow-congestion:
	python3 $(FLOW_ROOT)/flow/congestion_map.py $(FLOW_REPORTS)/5_1_grt_segments.txt \
	    $(FLOW_RESULTS)/5_1_grt.odb.def $(FLOW_HOME)/platforms/asap7/lef \
	    $(FLOW_REPORTS)/congestion_post_repair.rpt $(FLOW_LOGS)/congestion.ppm > $(FLOW_LOGS)/congestion.log
	convert $(FLOW_LOGS)/congestion.ppm -resize 900x -colors 64 $(FLOW_CONGESTION)
	cat $(FLOW_LOGS)/congestion.log

FLOW_ROUTE_PICTURE ?= $(FLOW_ROOT)/runs/route_fcvt.png

flow-route-picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ROUTED_DEF) LAYOUT_IMAGE=$(FLOW_LOGS)/route_full.png LAYOUT_ROUTES=1 \
	    FLOW_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(FLOW_OPENROAD) -no_init -threads 4 -exit $(FLOW_ROOT)/flow/picture.tcl \
	    > $(FLOW_LOGS)/route_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/route_picture.log; exit 1; }
	convert $(FLOW_LOGS)/route_full.png -resize 900x -colors 64 $(FLOW_ROUTE_PICTURE)
	test -s $(FLOW_ROUTE_PICTURE)

# --------------------------------------------------------------------------
# Checks of the final layout
# --------------------------------------------------------------------------

include $(FLOW_ROOT)/flow/limits.mk

FLOW_CHECK_CASES = $(FLOW_ROOT)/tests/cases
FLOW_LEF_DIR     = $(FLOW_HOME)/platforms/asap7/lef
flow_print       = $$($(FLOW_ORFS) -s print-$(1) | sed 's/^[^:]*: //')

# Skew and insertion delay follow the trees alone, which are the same in
# every mode, so they are timed in the first mode; the clock-pin slew is
# judged in every mode when the constraints limit it.
FLOW_CHECK_MODES = $(if $(shell grep -l -e '-clock_path' $(FLOW_SDC)),$(FLOW_MODES),convert)

.PHONY: flow-check-final flow-check-slvt flow-check-regions flow-check-clocks flow-check-final-bad

flow-check-slvt:
	python3 $(FLOW_ROOT)/flow/check_slvt.py $(or $(CHECK_NETLIST),$(ROUTED_NETLIST)) $(FCVT_SLVT_MAX_PCT)

flow-check-regions:
	python3 $(FLOW_ROOT)/flow/check_regions.py $(or $(CHECK_LAYOUT),$(ROUTED_DEF)) $(FLOW_LEF_DIR) \
	    $(FCVT_REGION_APART_PCT)

flow-check-clocks:
	@lefs="$(call flow_print,TECH_LEF) $(call flow_print,SC_LEF) $(call flow_print,ADDITIONAL_LEFS)"; \
	failed=0; \
	for corner in slow fast typ; do \
	    case $$corner in \
	        slow) libs="$(call flow_print,SLOW_LIB_FILES)";; \
	        fast) libs="$(call flow_print,FAST_LIB_FILES)";; \
	        typ)  libs="$(call flow_print,FCVT_TYP_LIB_FILES)";; \
	    esac; \
	    for mode in $(FLOW_CHECK_MODES); do \
	        CHECK_DEF=$(or $(CHECK_LAYOUT),$(ROUTED_DEF)) \
	        CHECK_SPEF=$(or $(CHECK_SPEF),$(FLOW_RESULTS)/6_final.spef) \
	        CHECK_SDC=$(or $(CHECK_SDC),$(FLOW_SDC)) CHECK_LIBS="$$libs" CHECK_LEFS="$$lefs" \
	        CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	        CHECK_SKEW_PS=$(FCVT_CLOCK_SKEW_PS) CHECK_INSERTION_PS=$(FCVT_CLOCK_INSERTION_PS) \
	            $(FLOW_OPENROAD) -exit -no_init -threads 4 $(FLOW_ROOT)/flow/check_clocks.tcl \
	            > $(FLOW_LOGS)/check_clocks_$${corner}_$$mode.log 2>&1 || failed=1; \
	        grep -E '^(PASS|FAIL|NOTE) check_clocks' $(FLOW_LOGS)/check_clocks_$${corner}_$$mode.log \
	            || { echo "FAIL check_clocks: $$corner $$mode printed no verdict"; failed=1; }; \
	    done; \
	done; \
	exit $$failed

# Every check runs, and the target fails if any of them does.
flow-check-final:
	@failed=0; \
	for check in flow-check-slvt flow-check-regions flow-check-clocks; do \
	    $(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk $$check || failed=1; \
	done; \
	exit $$failed

# Each check must fail on its own bad case, and the target fails if one
# passes.
flow-check-final-bad:
	@mkdir -p $(FLOW_LOGS); passed=0; \
	for check in "flow-check-slvt CHECK_NETLIST=$(FLOW_CHECK_CASES)/pd_slvt_bad.v" \
	             "flow-check-regions CHECK_LAYOUT=$(FLOW_CHECK_CASES)/pd_regions_bad.def" \
	             "flow-check-clocks CHECK_LAYOUT=$(FLOW_CHECK_CASES)/pd_clock_bad/clock_bad.def \
	              CHECK_SPEF=$(FLOW_CHECK_CASES)/pd_clock_bad/clock_bad.spef \
	              CHECK_SDC=$(FLOW_CHECK_CASES)/pd_clock_bad/clock_bad.sdc" \
	             "flow-check-clocks CHECK_LAYOUT=$(FLOW_CHECK_CASES)/pd_clock_bad/clock_bad.def \
	              CHECK_SPEF=$(FLOW_CHECK_CASES)/pd_clock_bad/clock_bad.spef \
	              CHECK_SDC=$(FLOW_CHECK_CASES)/pd_clock_bad/clock_slew_bad.sdc FCVT_CLOCK_SKEW_PS=1000"; do \
	    if $(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk $$check; then \
	        echo "flow-check-final-bad: $${check%% *} passed its bad case"; passed=1; \
	    else \
	        echo "flow-check-final-bad: $${check%% *} failed its bad case, as it must"; \
	    fi; \
	done; \
	exit $$passed

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

HANDOFF_DIR     ?= $(FLOW_ROOT)/build/handoff
HANDOFF_BAD     ?= $(HANDOFF_DIR)_bad
HANDOFF_CORNERS  = slow fast typ
HANDOFF_RUN      = $(FLOW_LAYPNR) -exit -no_init -threads 4
HANDOFF_READER   = $(FLOW_LAYPNR) -exit -no_init -threads 1
HANDOFF_STA      = $(or $(shell command -v sta),sta) -no_init -exit

HANDOFF_LIBS_slow = SLOW_LIB_FILES
HANDOFF_LIBS_fast = FAST_LIB_FILES
HANDOFF_LIBS_typ  = FCVT_TYP_LIB_FILES

HANDOFF_VIEWS  = $(addprefix $(HANDOFF_DIR)/,fcvt.upf fcvt.lef $(HANDOFF_CORNERS:%=fcvt_%.lib) $(FLOW_MODES:%=fcvt_%.sdc))

# Each model is read by laypnr and by OpenSTA.
HANDOFF_CHECK = python3 $(FLOW_ROOT)/flow/check_handoff.py --corners $(HANDOFF_CORNERS) --modes $(FLOW_MODES) \
                --reader "$(HANDOFF_READER)" --reader "$(HANDOFF_STA)" --lef-dir $(FLOW_LEF_DIR)

# The abstract against the GDS, in the Python that has the klayout module
HANDOFF_KLAYOUT  = $(or $(PYTHON_EXE),python3)
HANDOFF_ABSTRACT = $(HANDOFF_KLAYOUT) $(FLOW_ROOT)/flow/check_handoff_abstract.py \
                   --lyt "$(call flow_print,KLAYOUT_TECH_FILE)"

# The models against flat timing of the final layout, one session a
# corner: in laypnr, which writes the models, from the final database, and
# in OpenSTA, the sign-off's timer, from the final netlist
HANDOFF_FLAT        = $(HANDOFF_RUN)
HANDOFF_FLAT_STA    = $(HANDOFF_STA) -threads 4
HANDOFF_FIGURES     = $(HANDOFF_CORNERS:%=$(FLOW_REPORTS)/handoff_flat_%.txt)
HANDOFF_STA_FIGURES = $(HANDOFF_CORNERS:%=$(FLOW_REPORTS)/handoff_flat_sta_%.txt)
HANDOFF_TIMING      = python3 $(FLOW_ROOT)/flow/check_handoff_timing.py

# $(call handoff_supplies,MODEL,OUT) adds the related supplies to a model
handoff_supplies = python3 $(FLOW_ROOT)/flow/handoff_supplies.py $(1) $(2) --upf $(HANDOFF_DIR)/fcvt.upf \
                   --netlist $(HANDOFF_DIR)/fcvt.v --lef-dir $(FLOW_LEF_DIR)

.PHONY: flow-handoff-views flow-handoff-check flow-handoff-check-bad flow-handoff-abstract \
        flow-handoff-abstract-bad flow-handoff-timing flow-handoff-timing-bad

# Every check runs, and the target fails if any of them does.
flow-handoff: flow-handoff-views
	@status=0; \
	for check in flow-handoff-check flow-handoff-abstract flow-handoff-timing; do \
	    $(MAKE) --no-print-directory -f $(FLOW_ROOT)/tools/flow.mk $$check || status=1; \
	done; \
	exit $$status

# The folder is made anew from the final layout on every call. Two
# sessions run at once, each on 4 threads.
flow-handoff-views:
	@for view in odb gds v def spef; do \
	    test -s $(FLOW_RESULTS)/6_final.$$view || { echo "$@: $(FLOW_RESULTS)/6_final.$$view is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	cp $(ROUTED_GDS) $(HANDOFF_DIR)/fcvt.gds
	cp $(ROUTED_NETLIST) $(HANDOFF_DIR)/fcvt.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/fcvt.spef
	$(MAKE) --no-print-directory -j 2 -f $(FLOW_ROOT)/tools/flow.mk $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/fcvt.lef:
	HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_LEF=$@ HANDOFF_PINS=$(HANDOFF_DIR)/fcvt.pins \
	HANDOFF_DEF=$(HANDOFF_DIR)/fcvt.def \
	    $(HANDOFF_RUN) $(FLOW_ROOT)/flow/handoff_layout.tcl > $(FLOW_LOGS)/handoff_layout.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/handoff_layout.log; rm -f $@; exit 1; }
	test -s $@ && test -s $(HANDOFF_DIR)/fcvt.pins && test -s $(HANDOFF_DIR)/fcvt.def

# Power intent of the flat netlist, from the final database
$(HANDOFF_DIR)/fcvt.upf:
	HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_UPF=$@ \
	FCVT_KEEP_CELLS="$(call flow_print,FCVT_KEEP_CELLS)" FCVT_ISO_REGISTER="$(call flow_print,FCVT_ISO_REGISTER)" \
	    $(HANDOFF_RUN) $(FLOW_ROOT)/flow/handoff_upf.tcl > $(FLOW_LOGS)/handoff_upf.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/handoff_upf.log; rm -f $@; exit 1; }
	test -s $@
	grep '^handoff_upf:' $(FLOW_LOGS)/handoff_upf.log

# Timing models of convert mode, one corner a session, from the
# constraints without input drivers (PORT_DRIVERS=0). laypnr writes the
# supply pins but no pin's related supply, which is added from the UPF.
$(HANDOFF_DIR)/fcvt_%.lib: $(HANDOFF_DIR)/fcvt.upf
	HANDOFF_LIBS="$(call flow_print,$(HANDOFF_LIBS_$*))" HANDOFF_CORNER=$* \
	HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef \
	HANDOFF_SDC=$(FLOW_SDC) TIMING_MODE=convert PORT_DRIVERS=0 HANDOFF_LIBERTY=$(FLOW_LOGS)/handoff_lib_$*.lib \
	    $(HANDOFF_RUN) $(FLOW_ROOT)/flow/handoff_timing.tcl > $(FLOW_LOGS)/handoff_lib_$*.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/handoff_lib_$*.log; rm -f $@; exit 1; }
	$(call handoff_supplies,$(FLOW_LOGS)/handoff_lib_$*.lib,$@) || { rm -f $@; exit 1; }
	test -s $@

# Constraints of each mode as signed off, written at the slow corner
$(HANDOFF_DIR)/fcvt_%.sdc:
	HANDOFF_LIBS="$(call flow_print,SLOW_LIB_FILES)" \
	HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef \
	HANDOFF_SDC=$(FLOW_SDC) TIMING_MODE=$* PORT_DRIVERS=1 HANDOFF_MODE_SDC=$@ \
	    $(HANDOFF_RUN) $(FLOW_ROOT)/flow/handoff_timing.tcl > $(FLOW_LOGS)/handoff_sdc_$*.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/handoff_sdc_$*.log; rm -f $@; exit 1; }
	test -s $@

flow-handoff-check:
	@mkdir -p $(FLOW_LOGS)
	@$(HANDOFF_CHECK) $(HANDOFF_DIR) > $(FLOW_LOGS)/handoff_check.log 2>&1; status=$$?; \
	cat $(FLOW_LOGS)/handoff_check.log; exit $$status

# Each bad case is the folder of good views with one view spoiled, as
# links; a spoiled view is written only after its link is removed. The
# check must fail on each case for the reason given, and the target fails
# if one passes or fails for another reason.
handoff_case = rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1) && \
               ln -s $(HANDOFF_DIR)/* $(HANDOFF_BAD)/$(1)/ && rm $(HANDOFF_BAD)/$(1)/$(2)

handoff_fails = if $(HANDOFF_CHECK) $(HANDOFF_BAD)/$(1) > $(HANDOFF_BAD)/$(1).log 2>&1; then \
                    echo "flow-handoff-check-bad: $(1) passed"; passed=1; \
                elif grep -q -e '$(2)' $(HANDOFF_BAD)/$(1).log; then \
                    echo "flow-handoff-check-bad: $(1) failed, as it must: $$(grep -m 1 -e '$(2)' $(HANDOFF_BAD)/$(1).log)"; \
                else \
                    echo "flow-handoff-check-bad: $(1) failed for another reason ($(HANDOFF_BAD)/$(1).log)"; passed=1; \
                fi

# The same for a case with several faults: the check must fail on each of
# the reasons, given as quoted words.
handoff_fails_each = if $(HANDOFF_CHECK) $(HANDOFF_BAD)/$(1) > $(HANDOFF_BAD)/$(1).log 2>&1; then \
                         echo "flow-handoff-check-bad: $(1) passed"; passed=1; \
                     else \
                         for reason in $(2); do \
                             if grep -q -F -e "$$reason" $(HANDOFF_BAD)/$(1).log; then \
                                 echo "flow-handoff-check-bad: $(1) failed, as it must: $$(grep -m 1 -F -e "$$reason" $(HANDOFF_BAD)/$(1).log | cut -c1-160)"; \
                             else \
                                 echo "flow-handoff-check-bad: $(1) did not fail on: $$reason ($(HANDOFF_BAD)/$(1).log)"; passed=1; \
                             fi; \
                         done; \
                     fi

flow-handoff-check-bad:
	@for view in fcvt.lef fcvt_slow.lib fcvt_fast.lib fcvt_typ.lib fcvt.upf fcvt_bist.sdc; do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "$@: $(HANDOFF_DIR)/$$view is missing, run flow-handoff first"; exit 1; }; \
	done
	$(call handoff_case,truncated,fcvt_fast.lib)
	head -c 900000 $(HANDOFF_DIR)/fcvt_fast.lib > $(HANDOFF_BAD)/truncated/fcvt_fast.lib
	$(call handoff_case,slow_as_fast,fcvt_fast.lib)
	sed 's/^library (fcvt_slow)/library (fcvt_fast)/' $(HANDOFF_DIR)/fcvt_slow.lib > $(HANDOFF_BAD)/slow_as_fast/fcvt_fast.lib
	$(call handoff_case,mixed_corners,fcvt_fast.lib)
	HANDOFF_SLOW_LIBS="$(call flow_print,SLOW_LIB_FILES)" HANDOFF_FAST_LIBS="$(call flow_print,FAST_LIB_FILES)" \
	HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef \
	HANDOFF_SDC=$(FLOW_SDC) TIMING_MODE=convert PORT_DRIVERS=0 HANDOFF_LIBERTY=$(HANDOFF_BAD)/mixed_corners_model.lib \
	    $(HANDOFF_RUN) $(FLOW_CHECK_CASES)/handoff_mixed_corners.tcl > $(HANDOFF_BAD)/mixed_corners_views.log 2>&1 \
	    || { tail -20 $(HANDOFF_BAD)/mixed_corners_views.log; exit 1; }
	$(call handoff_supplies,$(HANDOFF_BAD)/mixed_corners_model.lib,$(HANDOFF_BAD)/mixed_corners/fcvt_fast.lib)
	$(call handoff_case,lef_port,fcvt.lef)
	sed '/^  PIN tx_sof$$/,/^  END tx_sof$$/d' $(HANDOFF_DIR)/fcvt.lef > $(HANDOFF_BAD)/lef_port/fcvt.lef
	$(call handoff_case,lef_size,fcvt.lef)
	sed 's/^  SIZE .*/  SIZE 298.62 BY 150.39 ;/' $(HANDOFF_DIR)/fcvt.lef > $(HANDOFF_BAD)/lef_size/fcvt.lef
	$(call handoff_case,empty_upf,fcvt.upf)
	touch $(HANDOFF_BAD)/empty_upf/fcvt.upf
	$(call handoff_case,missing_sdc,fcvt_bist.sdc)
	$(call handoff_case,upf_domains,fcvt.upf)
	sed -f $(FLOW_CHECK_CASES)/handoff_upf_domains.sed $(HANDOFF_DIR)/fcvt.upf > $(HANDOFF_BAD)/upf_domains/fcvt.upf
	$(call handoff_case,upf_isolation,fcvt.upf)
	sed -f $(FLOW_CHECK_CASES)/handoff_upf_isolation.sed $(HANDOFF_DIR)/fcvt.upf > $(HANDOFF_BAD)/upf_isolation/fcvt.upf
	$(call handoff_case,lib_supplies,fcvt_typ.lib)
	sed -f $(FLOW_CHECK_CASES)/handoff_lib_supplies.sed $(HANDOFF_DIR)/fcvt_typ.lib > $(HANDOFF_BAD)/lib_supplies/fcvt_typ.lib
	$(call handoff_case,lib_related,fcvt_slow.lib)
	sed -f $(FLOW_CHECK_CASES)/handoff_lib_related.sed $(HANDOFF_DIR)/fcvt_slow.lib > $(HANDOFF_BAD)/lib_related/fcvt_slow.lib
	$(call handoff_case,def_nets,fcvt.def)
	awk '/^COMPONENTS /{listed = 1} listed && $$1 == "-" && cell == "" && $$3 ~ /_ASAP7_75t_/ {cell = $$2} \
	     {print} /^NETS /{print "    - VSS ( " cell " VSS ) + USE GROUND ;"}' \
	    $(HANDOFF_DIR)/fcvt.def > $(HANDOFF_BAD)/def_nets/fcvt.def
	@passed=0; \
	$(call handoff_fails,truncated,fcvt_fast.lib: does not load); \
	$(call handoff_fails,slow_as_fast,fast late clock-to-output not below slow); \
	$(call handoff_fails,mixed_corners,fast minimum period); \
	$(call handoff_fails,lef_port,LEF lacks ports of the DEF (1): tx_sof); \
	$(call handoff_fails,lef_size,LEF size 298.62 x 150.39 differs); \
	$(call handoff_fails,empty_upf,fcvt.upf is empty); \
	$(call handoff_fails,missing_sdc,fcvt_bist.sdc is missing); \
	$(call handoff_fails_each,upf_domains,"matches no instance of the netlist" \
	    "switched instances (VDD on VDD_SW in the DEF) left out of PD_SW" \
	    "always-on instances (VDD on VDD in the DEF) put into PD_SW"); \
	$(call handoff_fails_each,upf_isolation,"reach the always-on domain without a clamp (1)" \
	    "with the polarity of the isolation sense"); \
	$(call handoff_fails_each,lib_supplies,"fcvt_typ.lib: supply pins VDD VSS differ from the LEF" \
	    "fcvt_typ.lib: signal pins without a related supply (1): tx_sof"); \
	$(call handoff_fails,lib_related,scan_in\[0\] on VDD_SW and VSS); \
	$(call handoff_fails,def_nets,DEF supply connections in NETS); \
	exit $$passed

flow-handoff-abstract:
	@mkdir -p $(FLOW_LOGS)
	@$(HANDOFF_ABSTRACT) $(HANDOFF_DIR)/fcvt.lef $(HANDOFF_DIR)/fcvt.gds > $(FLOW_LOGS)/handoff_abstract.log 2>&1; \
	status=$$?; cat $(FLOW_LOGS)/handoff_abstract.log; exit $$status

# One pin moved by 0.048 um (one M4 track), in the LEF alone and in the
# GDS alone. The check must fail on each case for that pin's shapes.
flow-handoff-abstract-bad:
	@for view in fcvt.lef fcvt.gds; do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "$@: $(HANDOFF_DIR)/$$view is missing, run flow-handoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_BAD)/abstract_lef $(HANDOFF_BAD)/abstract_gds
	mkdir -p $(HANDOFF_BAD)/abstract_lef $(HANDOFF_BAD)/abstract_gds
	awk '/^  PIN tx_sof$$/{pin = 1} /^  END tx_sof$$/{pin = 0} pin && $$1 == "RECT" {$$3 += 0.048; $$5 += 0.048} {print}' \
	    $(HANDOFF_DIR)/fcvt.lef > $(HANDOFF_BAD)/abstract_lef/fcvt.lef
	ln -s $(HANDOFF_DIR)/fcvt.gds $(HANDOFF_BAD)/abstract_lef/fcvt.gds
	$(HANDOFF_KLAYOUT) $(FLOW_CHECK_CASES)/handoff_move_pin.py $(HANDOFF_DIR)/fcvt.gds $(HANDOFF_BAD)/abstract_gds/fcvt.gds \
	    fcvt tx_sof 0 0.048
	ln -s $(HANDOFF_DIR)/fcvt.lef $(HANDOFF_BAD)/abstract_gds/fcvt.lef
	@passed=0; \
	for case in abstract_lef abstract_gds; do \
	    if $(HANDOFF_ABSTRACT) $(HANDOFF_BAD)/$$case/fcvt.lef $(HANDOFF_BAD)/$$case/fcvt.gds > $(HANDOFF_BAD)/$$case.log 2>&1; then \
	        echo "$@: $$case passed"; passed=1; \
	    elif grep -q 'pin shapes of the LEF differ from the GDS (1): tx_sof on M4' $(HANDOFF_BAD)/$$case.log; then \
	        echo "$@: $$case failed, as it must: $$(grep -m 1 '^FAIL' $(HANDOFF_BAD)/$$case.log)"; \
	    else \
	        echo "$@: $$case failed for another reason ($(HANDOFF_BAD)/$$case.log)"; passed=1; \
	    fi; \
	done; \
	exit $$passed

# The flat figures are made anew on every call, two sessions at a time.
# Each model must match the flat timing of laypnr and must not be
# optimistic against that of OpenSTA.
flow-handoff-timing:
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $(HANDOFF_FIGURES) $(HANDOFF_STA_FIGURES)
	$(MAKE) --no-print-directory -j 2 -f $(FLOW_ROOT)/tools/flow.mk $(HANDOFF_FIGURES) $(HANDOFF_STA_FIGURES)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_TIMING) $(HANDOFF_DIR)/fcvt_$$corner.lib $(FLOW_REPORTS)/handoff_flat_$$corner.txt \
	        --signoff $(FLOW_REPORTS)/handoff_flat_sta_$$corner.txt --corner $$corner \
	        > $(FLOW_LOGS)/handoff_timing_$$corner.log 2>&1 || status=1; \
	    cat $(FLOW_LOGS)/handoff_timing_$$corner.log; \
	done; \
	exit $$status

# $(call handoff_flat,TIMER,DESIGN,NAME) writes the flat port timing of
# convert mode at one corner, from the constraints without input drivers
# as the models are written. DESIGN sets HANDOFF_ODB or HANDOFF_NETLIST.
handoff_flat = start=$$(date +%s); \
               HANDOFF_LIBS="$(call flow_print,$(HANDOFF_LIBS_$*))" HANDOFF_CORNER=$* $(2) \
               HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef HANDOFF_SDC=$(FLOW_SDC) TIMING_MODE=convert \
               PORT_DRIVERS=0 HANDOFF_FIGURES=$@.part \
                   $(1) $(FLOW_ROOT)/flow/handoff_flat.tcl > $(FLOW_LOGS)/$(3).log 2>&1 \
                   || { tail -20 $(FLOW_LOGS)/$(3).log; rm -f $@.part; exit 1; }; \
               mv $@.part $@; \
               echo "$(3): took $$(($$(date +%s) - start)) s ($(FLOW_LOGS)/$(3).log)"

$(HANDOFF_FIGURES): $(FLOW_REPORTS)/handoff_flat_%.txt:
	@$(call handoff_flat,$(HANDOFF_FLAT),HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb,handoff_flat_$*)

$(HANDOFF_STA_FIGURES): $(FLOW_REPORTS)/handoff_flat_sta_%.txt:
	@$(call handoff_flat,$(HANDOFF_FLAT_STA),HANDOFF_NETLIST=$(ROUTED_NETLIST),handoff_flat_sta_$*)

# $(call handoff_timing_fails,CASE,MODEL,REASON) runs the check of the fast
# corner on a spoiled model, which must fail for REASON.
handoff_timing_fails = if $(HANDOFF_TIMING) $(2) $(FLOW_REPORTS)/handoff_flat_fast.txt \
                              --signoff $(FLOW_REPORTS)/handoff_flat_sta_fast.txt --corner fast \
                              > $(HANDOFF_BAD)/timing_$(1).log 2>&1; then \
                           echo "flow-handoff-timing-bad: $(1) passed"; passed=1; \
                       elif grep -q -e '$(3)' $(HANDOFF_BAD)/timing_$(1).log; then \
                           echo "flow-handoff-timing-bad: $(1) failed, as it must: $$(grep -m 1 -e '$(3)' \
                               $(HANDOFF_BAD)/timing_$(1).log)"; \
                       else \
                           echo "flow-handoff-timing-bad: $(1) failed for another reason" \
                               "($(HANDOFF_BAD)/timing_$(1).log)"; passed=1; \
                       fi

# The slow model checked as the fast one must fail on the egress
# clock-to-output. A copy of the fast model with the setup of crd_count
# lowered by 5 ps, where laypnr and OpenSTA agree, must fail as optimistic
# against OpenSTA.
flow-handoff-timing-bad:
	@for file in $(FLOW_REPORTS)/handoff_flat_fast.txt $(FLOW_REPORTS)/handoff_flat_sta_fast.txt \
	             $(HANDOFF_DIR)/fcvt_slow.lib $(HANDOFF_DIR)/fcvt_fast.lib; do \
	    test -s $$file || { echo "$@: $$file is missing, run flow-handoff first"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_BAD)
	python3 $(FLOW_CHECK_CASES)/handoff_model_shift.py $(HANDOFF_DIR)/fcvt_fast.lib \
	    $(HANDOFF_BAD)/timing_optimistic_fast.lib crd_count setup_rising -5
	@passed=0; \
	$(call handoff_timing_fails,slow_as_fast,$(HANDOFF_DIR)/fcvt_slow.lib,^FAIL.* fast: tx_data late against clk:); \
	$(call handoff_timing_fails,optimistic,$(HANDOFF_BAD)/timing_optimistic_fast.lib,^FAIL.* fast: crd_count setup .* optimistic); \
	exit $$passed

flow-clean:
	rm -rf $(FLOW_STAMPS) $(FLOW_WORK)/results/asap7/fcvt/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/fcvt/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/reports/asap7/fcvt/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/fcvt/$(FLOW_VARIANT)
