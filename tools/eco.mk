# ==========================================================================
# eco.mk : functional ECO 1.1 on the routed release layout
# ==========================================================================

ifndef ECO_ROOT
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifeq ($(origin EQUIV_PLACED),undefined)
include $(ECO_ROOT)/tools/tools.mk
endif

ECO_VARIANT        ?= eco
ECO_LAYOUT_BASE    ?= $(FLOW_WORK)/results/asap7/fcvt/base
ECO_LAYOUT_NETLIST ?= $(ECO_ROOT)/build/eco/synth/fcvt.v
ECO_LAYOUT_RESULTS  = $(FLOW_WORK)/results/asap7/fcvt/$(ECO_VARIANT)
ECO_LAYOUT_REPORTS  = $(FLOW_WORK)/reports/asap7/fcvt/$(ECO_VARIANT)
ECO_LAYOUT_LOGS     = $(FLOW_WORK)/logs/asap7/fcvt/$(ECO_VARIANT)
ECO_LAYOUT_STAMPS   = $(FLOW_WORK)/stamps/asap7/fcvt/$(ECO_VARIANT)

# Clamp whose input takes the new idle cone, and the ports that get an
# always-on buffer
ECO_CLAMP     = u_iso.g_clamp[36].u_clamp.u_and
ECO_CLAMP_PIN = A
ECO_PORTS     = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
ECO_PREFIX    = eco_

# Setup slack in ps that the clamp paths must keep at the slow corner on
# placement wires, below which the new cells are repaired
ECO_SETUP_MARGIN = 5

# Setup uncertainty in ps at the registers behind the clamp while the new
# cells are repaired: the constraints' 27 ps and 80 ps for the extracted
# routes, which read up to 50 ps slower than the placement wires there
ECO_REPAIR_UNCERTAINTY = 107

ECO_ORFS = $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) SYNTH_NETLIST_FILES=$(ECO_LAYOUT_NETLIST) \
           ECO_BASE_ODB=$(ECO_LAYOUT_BASE)/6_final.odb ECO_BASE_SDC=$(ECO_LAYOUT_BASE)/6_final.sdc \
           ECO_BASE_SPEF=$(ECO_LAYOUT_BASE)/6_final.spef ECO_CONE=$(ECO_LAYOUT_RESULTS)/eco_cone.tcl \
           'ECO_CLAMP=$(ECO_CLAMP)' ECO_CLAMP_PIN=$(ECO_CLAMP_PIN) 'ECO_PORTS=$(ECO_PORTS)' \
           ECO_PREFIX=$(ECO_PREFIX) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
           ECO_REPAIR_UNCERTAINTY=$(ECO_REPAIR_UNCERTAINTY)

# Liberty that tells the cone's cells apart, as the equivalence check reads it
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
              AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
              SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
              $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x256, \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

eco_hooks = $(addprefix $(ECO_ROOT)/flow/,$(1))

# $(call eco_run,SCRIPT,LOG,LAST_LINE) runs a script in the stock runner,
# whose exit status is lost in its pipe, so the log's last line tells.
eco_run = start=$$(date +%s); \
          $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null; \
          grep -q '^$(3)' $(ECO_LAYOUT_LOGS)/$(2).log || \
              { tail -30 $(ECO_LAYOUT_LOGS)/$(2).log; echo "eco: $(1) did not finish, see $(ECO_LAYOUT_LOGS)/$(2).log"; exit 1; }; \
          echo "eco: $(2) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LAYOUT_LOGS)/eco_times.log

# $(call eco_stamp,STAMP,FILES,SETTINGS) keeps the hash of FILES and the
# settings in STAMP, which changes only with their content
eco_stamp = mkdir -p $(ECO_LAYOUT_STAMPS) && { echo '$(3)'; sha256sum $(2); } > $(1).new && \
            if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: eco eco-report eco-equiv eco-equiv-bad eco-clean FORCE

eco: $(ECO_LAYOUT_LOGS)/eco_5_report.log
	@grep -h -E '^eco(_route)?: (cells|[0-9]+ violations)' $(ECO_LAYOUT_LOGS)/eco_2_route.log
	@grep -h -v 'STA-1556' $(ECO_LAYOUT_LOGS)/eco_1_patch.log $(ECO_LAYOUT_LOGS)/eco_5_report.log | \
	    sed -n -E -e '/^eco: clamp path (before|after)/,/^$$/p' -e '/^eco_report: [0-9n]/p'

# --------------------------------------------------------------------------
# Cone of the clamp in the new netlist
# --------------------------------------------------------------------------

$(ECO_LAYOUT_STAMPS)/cone: FORCE
	@$(call eco_stamp,$@,$(ECO_LAYOUT_NETLIST) $(ECO_ROOT)/flow/eco_cone.py,$(ECO_CLAMP) $(ECO_CLAMP_PIN) $(ECO_PREFIX))

$(ECO_LAYOUT_RESULTS)/eco_cone.tcl: $(ECO_LAYOUT_STAMPS)/cone
	mkdir -p $(ECO_LAYOUT_RESULTS) $(ECO_LAYOUT_LOGS) $(ECO_LAYOUT_REPORTS)
	python3 $(ECO_ROOT)/flow/eco_cone.py $(ECO_LAYOUT_NETLIST) '$(ECO_CLAMP)' $(ECO_CLAMP_PIN) $@.new \
	    --prefix $(ECO_PREFIX)pk_ --liberty $(ECO_LIBERTY) > $(ECO_LAYOUT_LOGS)/eco_0_cone.log
	cat $(ECO_LAYOUT_LOGS)/eco_0_cone.log
	mv $@.new $@

# --------------------------------------------------------------------------
# Edits, placement, repair and global routes
# --------------------------------------------------------------------------

$(ECO_LAYOUT_STAMPS)/patch: $(ECO_LAYOUT_RESULTS)/eco_cone.tcl FORCE
	@$(call eco_stamp,$@,$(addprefix $(ECO_LAYOUT_BASE)/6_final.,odb sdc spef) $< $(FLOW_SDC) \
	    $(FLOW_ROOT)/flow/config.mk $(call eco_hooks,eco_patch.tcl eco_timing.tcl domains.tcl modes.tcl macro_hold.tcl), \
	    $(ECO_CLAMP) $(ECO_CLAMP_PIN) $(ECO_PORTS) $(ECO_PREFIX) $(ECO_SETUP_MARGIN) $(ECO_REPAIR_UNCERTAINTY))

$(ECO_LAYOUT_RESULTS)/eco_4_grt.odb: $(ECO_LAYOUT_STAMPS)/patch
	rm -f $(ECO_LAYOUT_RESULTS)/eco_*.odb
	$(call eco_run,eco_patch.tcl,eco_1_patch,eco: edits written)
	test -s $@

# --------------------------------------------------------------------------
# Detailed routes, fill and supplies
# --------------------------------------------------------------------------

$(ECO_LAYOUT_STAMPS)/route: $(ECO_LAYOUT_RESULTS)/eco_4_grt.odb FORCE
	@$(call eco_stamp,$@,$< $(call eco_hooks,eco_route.tcl supplies.tcl special_supplies.tcl domains.tcl))

$(ECO_LAYOUT_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_STAMPS)/route
	rm -f $(ECO_LAYOUT_RESULTS)/6_1_fill.*
	$(call eco_run,eco_route.tcl,eco_2_route,eco_route: written)
	cp $(ECO_LAYOUT_BASE)/6_final.sdc $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc
	test -s $@

# --------------------------------------------------------------------------
# Final report and GDS of the stock flow
# --------------------------------------------------------------------------

$(ECO_LAYOUT_STAMPS)/final: $(ECO_LAYOUT_RESULTS)/6_1_fill.odb FORCE
	@$(call eco_stamp,$@,$< $(call eco_hooks,final_prepare.tcl supplies.tcl layer_rc.tcl domains.tcl))

$(ECO_LAYOUT_RESULTS)/6_final.odb: $(ECO_LAYOUT_STAMPS)/final
	rm -f $(ECO_LAYOUT_RESULTS)/6_final.* $(ECO_LAYOUT_RESULTS)/6_1_merged.gds
	cp $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_LAYOUT_RESULTS)/6_final.sdc
	start=$$(date +%s); \
	$(ECO_ORFS) do-6_report do-gds > $(ECO_LAYOUT_LOGS)/eco_3_final.log 2>&1 || \
	    { tail -30 $(ECO_LAYOUT_LOGS)/eco_3_final.log; exit 1; }; \
	echo "eco: eco_3_final took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LAYOUT_LOGS)/eco_times.log
	for view in odb def v gds spef sdc; do \
	    test -s $(ECO_LAYOUT_RESULTS)/6_final.$$view || { echo "eco: 6_final.$$view is missing"; exit 1; }; \
	done

# --------------------------------------------------------------------------
# Clamp paths on the ECO's own extraction
# --------------------------------------------------------------------------

eco-report: $(ECO_LAYOUT_LOGS)/eco_5_report.log

$(ECO_LAYOUT_LOGS)/eco_5_report.log: $(ECO_LAYOUT_RESULTS)/6_final.odb $(call eco_hooks,eco_report.tcl eco_timing.tcl)
	$(call eco_run,eco_report.tcl,eco_5_report,eco_report: done)

# --------------------------------------------------------------------------
# Equivalence of the ECO's netlist with the new synthesis, scan held off
# --------------------------------------------------------------------------

ECO_EQUIV_DIR ?= $(ECO_ROOT)/build/eco/equiv_layout

eco-equiv: $(ECO_LAYOUT_RESULTS)/6_final.odb
	$(EQUIV_PLACED) $(ECO_LAYOUT_RESULTS)/6_final.v $(ECO_LAYOUT_NETLIST) $(ECO_EQUIV_DIR)

# The release netlist lacks the change, so the same proof must fail on it,
# and the target fails if it passes.
eco-equiv-bad:
	if $(EQUIV_PLACED) $(ECO_LAYOUT_BASE)/6_final.v $(ECO_LAYOUT_NETLIST) $(ECO_EQUIV_DIR)_bad; then \
	    echo "eco-equiv-bad: the release netlist passed"; exit 1; \
	else \
	    echo "eco-equiv-bad: the release netlist failed, as it must"; \
	fi

eco-clean:
	rm -rf $(ECO_LAYOUT_RESULTS) $(ECO_LAYOUT_REPORTS) $(ECO_LAYOUT_LOGS) $(ECO_LAYOUT_STAMPS) \
	       $(FLOW_WORK)/objects/asap7/fcvt/$(ECO_VARIANT)

FORCE:

endif
