# Own sign-off checks

OWN := $(CURDIR)/build/checks/own
OWN_THREADS := 3
OWN_OPENROAD = openroad -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_STA = sta -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_CORNERS := ss_100C_1v60 ff_n40C_1v95
OWN_CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
OWN_MODES := func shift
FLAT_PORT_ITEMS := port_bcast_setup port_bcast_hold port_slot_setup port_slot_hold port_coef_setup port_coef_hold \
  port_rst_recovery port_rst_removal port_scan_in_setup port_scan_in_hold port_scan_out_setup port_scan_out_hold \
  port_beam_setup port_beam_hold
FLAT_PORT_KEYS = $(foreach copy,u_beam0 u_beam1 u_beam2 u_beam3,$(foreach item,$(FLAT_PORT_ITEMS),flat_timing/$(item)/$(copy)/ss_100C_1v60))
FLAT_PORT_ALONE_KEYS = $(foreach item,$(subst recovery,setup,$(subst removal,hold,$(FLAT_PORT_ITEMS))),flat_timing/$(item)/dbf_beam/func/ss_100C_1v60)

# Inputs: the final databases and sign-off's own output folders
OWN_BEAM_ODB ?= $(CURDIR)/build/flow/dbf_beam/final.odb
OWN_TOP_ODB ?= $(CURDIR)/build/flow/dbf_top/final.odb
OWN_SIGNOFF ?= $(CURDIR)/build/signoff
OWN_BEAM = CHECK_LEVEL=dbf_beam CHECK_ODB=$(OWN_BEAM_ODB)
OWN_TOP = CHECK_LEVEL=dbf_top CHECK_ODB=$(OWN_TOP_ODB)

# Run one check into its log, and note a failure without stopping the others
# $(1) log name, $(2) command, $(3) file of failures
own_check = echo "== $(1)"; $(2) 2>&1 | tee $(OWN)/logs/$(1).log || echo "$(1)" >> $(3)

# Run one check on a bad input, which must fail on every named item
# $(1) log name, $(2) command, $(3) file of failures, $(4) items that must fail
own_negative = echo "== $(1), which must fail"; \
  if $(2) 2>&1 | tee $(OWN)/logs/$(1).log; then echo "$(1): passed on a bad input"; echo "negative:$(1)" >> $(3); fi; \
  for key in $(4); do \
    grep -Eq "^$$key +FAIL" $(OWN)/logs/$(1).log || { echo "$(1): $$key did not fail"; echo "negative:$(1)" >> $(3); }; \
  done

# Print the verdict of a level: PASS, OPEN where every failed item is listed
# in signoff/pending under the project's own key (false with --release), or
# FAIL (false)
# $(1) level, $(2) file of failures
OWN_RELEASE = $(if $(findstring --release,$(SIGNOFF_ARGS)),--release)
own_verdict = python3 scripts/own_verdict.py --level $(1) --failed $(2) --logs $(OWN)/logs $(OWN_RELEASE)

BEAM_FAILED := $(OWN)/dbf_beam.failed
TOP_FAILED := $(OWN)/dbf_top.failed

# The runs note their failures and go on, and the verdicts come last
.PHONY: own-checks own-checks-beam own-checks-top own-run-beam own-run-top
own-checks: own-run-beam own-run-top
	@status=0; \
	$(call own_verdict,dbf_beam,$(BEAM_FAILED)) || status=1; \
	$(call own_verdict,dbf_top,$(TOP_FAILED)) || status=1; \
	exit $$status

own-checks-beam: own-run-beam
	@$(call own_verdict,dbf_beam,$(BEAM_FAILED))

own-checks-top: own-run-top
	@$(call own_verdict,dbf_top,$(TOP_FAILED))

own-run-beam own-run-top: export CHECK_DIR = $(OWN)
own-run-beam own-run-top: export CHECK_SIGNOFF_DIR = $(OWN_SIGNOFF)

# Partition alone
own-run-beam:
	@mkdir -p $(OWN)/logs
	@rm -f $(BEAM_FAILED)
	@$(call own_check,hold_buffers_dbf_beam,$(OWN_BEAM) $(OWN_OPENROAD) scripts/hold_buffers.tcl,$(BEAM_FAILED))
	@$(call own_negative,hold_buffers_dbf_beam_planted,CHECK_PLANT=1 $(OWN_BEAM) $(OWN_OPENROAD) scripts/hold_buffers.tcl,$(BEAM_FAILED),hold_buffers/dbf_beam)
	@$(call own_check,utilization_dbf_beam,$(OWN_BEAM) $(OWN_OPENROAD) scripts/utilization.tcl,$(BEAM_FAILED))
	@$(call own_negative,utilization_dbf_beam_tight,CHECK_UTIL_PCT=1 $(OWN_BEAM) $(OWN_OPENROAD) scripts/utilization.tcl,$(BEAM_FAILED),utilization/dbf_beam)

# Top, and both levels flat
# The partition's own run of each corner goes first, since the flat run
# compares every port group of the partition with it.
own-run-top:
	@mkdir -p $(OWN)/logs
	@rm -f $(TOP_FAILED)
	@$(call own_check,hold_buffers_dbf_top,$(OWN_TOP) $(OWN_OPENROAD) scripts/hold_buffers.tcl,$(TOP_FAILED))
	@$(call own_negative,hold_buffers_dbf_top_planted,CHECK_PLANT=1 $(OWN_TOP) $(OWN_OPENROAD) scripts/hold_buffers.tcl,$(TOP_FAILED),hold_buffers/dbf_top)
	@$(call own_check,utilization_dbf_top,$(OWN_TOP) $(OWN_OPENROAD) scripts/utilization.tcl,$(TOP_FAILED))
	@$(call own_negative,utilization_dbf_top_tight,CHECK_UTIL_PCT=1 $(OWN_TOP) $(OWN_OPENROAD) scripts/utilization.tcl,$(TOP_FAILED),utilization/dbf_top)
	@$(call own_check,pll_checks,$(OWN_TOP) $(OWN_OPENROAD) scripts/pll_checks.tcl,$(TOP_FAILED))
	@$(call own_negative,pll_checks_planted,CHECK_PLANT=1 CHECK_DROP_PCT=0.001 $(OWN_TOP) $(OWN_OPENROAD) scripts/pll_checks.tcl,$(TOP_FAILED),\
	  pll_checks/halo_cells pll_checks/halo_wires pll_checks/core_straps pll_checks/supply_drop)
	@$(call own_check,flat_inputs_dbf_beam,$(OWN_BEAM) $(OWN_OPENROAD) scripts/flat_timing.tcl,$(TOP_FAILED))
	@$(call own_check,flat_inputs_dbf_top,$(OWN_TOP) $(OWN_OPENROAD) scripts/flat_timing.tcl,$(TOP_FAILED))
	@for corner in $(OWN_CORNERS); do \
	  $(call own_check,flat_timing_dbf_beam_func_$$corner,CHECK_LEVEL=dbf_beam CHECK_MODE=func CHECK_CORNER=$$corner $(OWN_STA) scripts/flat_timing.tcl,$(TOP_FAILED)); \
	done
	@for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  $(call own_check,flat_timing_$${mode}_$$corner,CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OWN_STA) scripts/flat_timing.tcl,$(TOP_FAILED)); \
	done; done
	@$(call own_negative,flat_timing_tight,CHECK_SLACK_NS=50 CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 $(OWN_STA) scripts/flat_timing.tcl,$(TOP_FAILED),\
	  flat_timing/setup/func/ss_100C_1v60 flat_timing/hold/func/ss_100C_1v60 flat_timing/recovery/func/ss_100C_1v60 flat_timing/removal/func/ss_100C_1v60)
	@$(call own_negative,flat_timing_planted,CHECK_PLANT=1 CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 $(OWN_STA) scripts/flat_timing.tcl,$(TOP_FAILED),\
	  flat_timing/parasitics/dbf_top/func/ss_100C_1v60)
	@$(call own_negative,flat_timing_dbf_beam_cut,CHECK_CUT_PORTS='*' CHECK_LEVEL=dbf_beam CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 $(OWN_STA) scripts/flat_timing.tcl,$(TOP_FAILED),\
	  $(FLAT_PORT_ALONE_KEYS))
	@$(call own_negative,flat_timing_ports_cut,CHECK_CUT_PORTS='*' CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 $(OWN_STA) scripts/flat_timing.tcl,$(TOP_FAILED),\
	  $(FLAT_PORT_KEYS))
	@$(call own_negative,flat_timing_budget_top,CHECK_BUDGET_SHIFT_NS=5 CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 $(OWN_STA) scripts/flat_timing.tcl,$(TOP_FAILED),\
	  $(FLAT_PORT_KEYS))
	@$(call own_negative,flat_timing_budget_partition,CHECK_BUDGET_SHIFT_NS=-5 CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 $(OWN_STA) scripts/flat_timing.tcl,$(TOP_FAILED),\
	  $(FLAT_PORT_KEYS))
	@for mode in $(OWN_MODES); do for corner in $(OWN_CLOCK_CORNERS); do \
	  $(call own_check,clock_tree_$${mode}_$$corner,CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OWN_STA) scripts/clock_tree.tcl,$(TOP_FAILED)); \
	done; done
	@$(call own_negative,clock_tree_tight,CHECK_INSERTION_NS=0.1 CHECK_SKEW_NS=0.001 CHECK_CLOCK_OUT_LEAD_NS=0.001 CHECK_CLOCK_SLEW_NS=0.001 CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 $(OWN_STA) scripts/clock_tree.tcl,$(TOP_FAILED),\
	  clock_tree/insertion/ss_100C_1v60 clock_tree/skew/ss_100C_1v60 clock_tree/core_clk_out/ss_100C_1v60 clock_tree/slew/func/ss_100C_1v60)
