# ==============================================================================
# Makefile
# Implementation flow for comber_dwu, stage by stage
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK      ?= $(CURDIR)/build/flow

STAMPS    := $(WORK)/stamps
RESULTS   := $(WORK)/results/asap7/comber_dwu/base
CONFIG    := $(CURDIR)/flow/config.mk
VERILOG_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
export VERILOG_FILES

# The platform assigns DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin, and RVT cells only model the port
# driver.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

ORFS_ARGS := DESIGN_CONFIG=$(CONFIG) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)
ORFS      := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_ARGS) \
             WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place cts grt route eco final gds check-floorplan check-scan utilization clean FORCE \
        check-scan-final clock-skew vt-share scan-sim reset-x-sim reset-x-sim-netlist signoff views \
        compare-views eco-test status-skew-sim
all: place

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage runs again when the content of its inputs, or of an earlier stage's
# inputs, changes. Dates are not compared, and comment lines of the settings,
# hooks and constraints are left out. Each make writes its sum to a file of
# its own first, so that two makes started side by side don't take each
# other's half-written sums for a change.

SYNTH_INPUTS     := $(VERILOG_FILES) flow/config.mk
FLOORPLAN_INPUTS := flow/config.mk flow/constraints/func.sdc flow/floorplan.tcl flow/pins.tcl \
                    flow/pdn.tcl flow/layer_rc.tcl flow/scan_replace.tcl
PLACE_INPUTS     := flow/config.mk flow/layer_rc.tcl flow/scan_stitch.tcl
CTS_INPUTS       := flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_walk.tcl \
                    flow/constraints/func.sdc
GRT_INPUTS       := flow/config.mk flow/pre_grt.tcl flow/constraints/func.sdc
ROUTE_INPUTS     := flow/config.mk flow/route.tcl flow/route_steps.tcl
ECO_INPUTS       := flow/config.mk flow/constraints/func.sdc flow/extract.tcl flow/eco.tcl \
                    flow/eco_route.tcl flow/route_steps.tcl flow/row_orient.tcl
FINAL_INPUTS     := flow/config.mk
GDS_INPUTS       := flow/config.mk

# Each stage's wall time and peak resident memory (of its largest process)
# are written by GNU time beside its stamp, as <stage>.time, one record for
# each of the stage's commands.
TIME := /usr/bin/time -v -a -o

# Detailed routing runs with jemalloc. With glibc's allocator each router
# thread keeps the memory of its finished windows in an arena of its own, and
# R11's route reached 39.4 GB halfway through its first pass. The eco stage
# runs without it, because the resizer crashed under it there. Holding glibc
# to two arenas there made the router's pin access take over an hour on 12
# threads, against 4 minutes on 14 with glibc as it comes (runs R13, R11).
JEMALLOC      := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
WITH_JEMALLOC := test -f $(JEMALLOC) || { echo "$(JEMALLOC) is missing (Debian package libjemalloc2)"; exit 1; }; \
                 LD_PRELOAD=$(JEMALLOC)

# stage name, previous stage, inputs, ORFS targets, command ahead of them,
# prefix of the flow command, command after it
define stage
$(STAMPS)/$(1).sum: $(if $(2),$(STAMPS)/$(2).sum) FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$; \
	{ echo '$(ORFS_ARGS)'; cat $(if $(2),$(STAMPS)/$(2).sum) $(3); } | grep -v '^[[:space:]]*#' | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi

$(STAMPS)/$(1).done: $(STAMPS)/$(1).sum $(if $(2),| $(STAMPS)/$(2).done)
	@rm -f $$@ $(STAMPS)/$(1).time
	$(5)
	$(6) $(TIME) $(STAMPS)/$(1).time $(ORFS) $(4)
	$(7)
	@touch $$@

$(1): $(STAMPS)/$(1).done
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(eval $(call stage,synth,,$(SYNTH_INPUTS),clean_synth synth))
# The constraints enter the database at the end of synthesis, so a change to
# them reloads the netlist there without running Yosys again.
$(eval $(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-1_synth do-floorplan,cp flow/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc))
$(eval $(call stage,place,floorplan,$(PLACE_INPUTS),do-place))
$(eval $(call stage,cts,place,$(CTS_INPUTS),do-cts))
$(eval $(call stage,grt,cts,$(GRT_INPUTS),do-5_1_grt))
$(eval $(call stage,route,grt,$(ROUTE_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/route.tcl RUN_LOG_NAME_STEM=5_2_route \
    do-5_3_fillcell do-5_route do-5_route.sdc,,$(WITH_JEMALLOC)))
# The eco stage repairs timing on the extracted routed database. It reads
# 5_3_fillcell.odb and replaces 5_route.odb, the copy that the final stage
# reads. The repair runs with glibc's allocator, and its detailed routing in
# a process of its own with jemalloc, as in the route stage.
ECO_SPEF := $(RESULTS)/5_3_fillcell.spef
$(eval $(call stage,eco,route,$(ECO_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco SPEF_FILE=$(ECO_SPEF),\
    $(TIME) $(STAMPS)/eco.time $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract ODB_FILE=$(RESULTS)/5_3_fillcell.odb SPEF_FILE=$(ECO_SPEF),,\
    $(WITH_JEMALLOC) $(TIME) $(STAMPS)/eco.time $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route))
$(eval $(call stage,final,eco,$(FINAL_INPUTS),do-finish))
$(eval $(call stage,gds,final,$(GDS_INPUTS),do-gds))

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl ODB_FILE=$(RESULTS)/3_place.odb

check-scan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan.tcl ODB_FILE=$(RESULTS)/3_place.odb

utilization: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl ODB_FILE=$(RESULTS)/3_place.odb

# The eco stage on the stock gcd, into build/eco_test
eco-test:
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) tests/eco_gcd.sh

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS       := $(WORK)/views
WRITE_VIEWS := $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
               ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef VIEWS_DIR=$(VIEWS)

# One corner a session. The first session of each corner records the input
# slews under the whole SDC, the second writes the model at those slews, and
# the third sets its port arcs to flat timing, in a model for setup and one
# for hold.
views: gds
	@mkdir -p $(VIEWS)
	$(WRITE_VIEWS) CORNERS=slow VIEWS_STEP=slews
	$(WRITE_VIEWS) CORNERS=slow VIEWS_STEP=models
	$(WRITE_VIEWS) CORNERS=slow VIEWS_STEP=arcs
	$(WRITE_VIEWS) CORNERS=fast VIEWS_STEP=slews
	$(WRITE_VIEWS) CORNERS=fast VIEWS_STEP=models
	$(WRITE_VIEWS) CORNERS=fast VIEWS_STEP=arcs
	cp $(RESULTS)/6_final.gds $(VIEWS)/comber_dwu.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/comber_dwu.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/comber_dwu.spef
	cp flow/constraints/func.sdc $(VIEWS)/comber_dwu_func.sdc
	cp flow/constraints/shift.sdc $(VIEWS)/comber_dwu_shift.sdc

# The Liberty model against flat timing of the final netlist and SPEF, in the
# functional mode's port environment, one corner a session. The tables go to
# $(COMPARE): compare_views_CORNER.csv, and clock_reference_CORNER.csv with
# the arrival at the register that the port delays count from. The
# tolerance is in ps. It is what the 10 ps of hold margin handed off leaves
# after the 6 ps that the chip can lose by timing the block flat
# (Comber-DWU Integration Notes, section 8).
COMPARE           := $(WORK)/compare_views
COMPARE_INPUTS    := axi {axi_*} pixel {px_*} ahb {ahb_*} reset {*rst*} scan {scan_in* scan_en}
COMPARE_OUTPUTS   := axi {axi_*} pixel {px_*} ahb {ahb_*} irq {irq} scan {scan_out*}
COMPARE_TOLERANCE ?= 4

compare-views: views
	@rm -rf $(COMPARE) && mkdir -p $(COMPARE)
	@status=0; \
	for corner in slow fast; do \
	    for step in flat model; do \
	        COMPARE_INPUTS='$(COMPARE_INPUTS)' COMPARE_OUTPUTS='$(COMPARE_OUTPUTS)' \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_views.tcl CORNERS=$$corner \
	            COMPARE_STEP=$$step COMPARE_DIR=$(COMPARE) COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) \
	            COMPARE_SDC=$(CURDIR)/flow/constraints/func.sdc \
	            ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef \
	            MODEL_LIB=$(VIEWS)/comber_dwu_$$corner.lib MODEL_MIN_LIB=$(VIEWS)/comber_dwu_$${corner}_min.lib \
	            MODEL_LEF=$(VIEWS)/comber_dwu.lef \
	            || { status=1; break; }; \
	    done; \
	done; \
	cat $(COMPARE)/clock_reference_*.csv $(COMPARE)/compare_views_*.csv 2>/dev/null; \
	exit $$status

# ------------------------------------------------------------------------------
# Own checks on the final layout
# ------------------------------------------------------------------------------

FINAL_ODB  := $(RESULTS)/6_final.odb
FINAL_SPEF := $(RESULTS)/6_final.spef
FINAL_V    := $(RESULTS)/6_final.v

check-scan-final: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan.tcl ODB_FILE=$(FINAL_ODB)

clock-skew: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_skew.tcl ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF)

vt-share: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/vt_share.tcl ODB_FILE=$(FINAL_ODB)

scan-sim: final
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift_sim.tcl $(FINAL_V) $(FINAL_ODB)

RESET_X_RTL ?= rtl

reset-x-sim:
	tclsh scripts/reset_x_sim.tcl -rtl $(RESET_X_RTL)

reset-x-sim-netlist: final
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/reset_x_sim.tcl -netlist $(FINAL_V)

# The status crossings of dwu_cfg_cdc in Icarus, with the three levels' paths
# set apart by the most that the functional constraints and the skew limits
# allow, over every fab_clk phase in steps of 10 ps
status-skew-sim:
	python3 scripts/status_skew_sim.py

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every level is rebuilt through the stamps, then the sign-off command and the
# project's own checks run side by side. Each check runs even when another
# fails; the last lines give the verdicts. SIGNOFF_ARGS passes further options
# to the command, such as --record.
OWN_CHECKS   := check-floorplan check-scan-final clock-skew vt-share \
                scan-sim reset-x-sim reset-x-sim-netlist status-skew-sim
SIGNOFF_OUT  := build/signoff/comber_dwu
SIGNOFF_ARGS ?=

signoff: gds
	@mkdir -p build/checks
	@status=0; \
	signoff run signoff/comber_dwu.toml --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_ARGS) \
	    > build/checks/signoff.log 2>&1 & command_pid=$$!; \
	for check in views $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > build/checks/$$check.log 2>&1; then \
	        echo "$$check: pass"; \
	    else \
	        echo "$$check: FAIL (build/checks/$$check.log)"; status=1; \
	    fi; \
	done; \
	wait $$command_pid || status=1; \
	tail -n 1 build/checks/signoff.log; \
	exit $$status

clean:
	rm -rf $(WORK)
