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
        compare-views eco-test eco1-source eco1_synth eco1 eco1_final eco1_gds \
        eco1-check-scan-final eco1-clock-skew eco1-vt-share eco1-scan-sim eco1-reset-x-sim \
        eco1-reset-x-sim-netlist eco1-paths eco1-views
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
# ECO 1
# ------------------------------------------------------------------------------

# Release 1.0's sources stay as they are. The ECO's RTL, testbench, model and
# cases are eco/eco1.patch applied to a copy in the build folder, which is
# replaced only when its content changes.
ECO1_SRC     := $(CURDIR)/build/eco1/src
ECO1_RESULTS := $(WORK)/results/asap7/comber_dwu/eco1
ECO1_VERILOG := $(patsubst $(CURDIR)/rtl/%,$(ECO1_SRC)/rtl/%,$(VERILOG_FILES))
ECO1_ORFS    := FLOW_VARIANT=eco1 VERILOG_FILES='$(ECO1_VERILOG)'

eco1-source:
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new
	@cp -r rtl tb model tests $(ECO1_SRC).new/
	@find $(ECO1_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@patch -p1 -s -d $(ECO1_SRC).new < eco/eco1.patch
	@if [ -d $(ECO1_SRC) ] && diff -r -q $(ECO1_SRC) $(ECO1_SRC).new > /dev/null; then \
	    rm -rf $(ECO1_SRC).new; \
	else \
	    rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC) && echo "eco1-source: patched copy written"; \
	fi

$(STAMPS)/eco1_synth.sum: eco1-source
$(eval $(call stage,eco1_synth,,$(ECO1_VERILOG) flow/config.mk,$(ECO1_ORFS) clean_synth synth))

# The edit works on release 1.0's final database and netlist. The patch is
# computed from the two netlists, the cells are added and placed, the touched
# nets routed, and the result finished and streamed as the flow variant eco1.
ECO1_LIBS   := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT,\
               $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
ECO1_PATCH  := $(ECO1_RESULTS)/eco1_patch.json
ECO1_INPUTS := $(STAMPS)/final.sum eco/eco1_patch.py eco/eco1.tcl eco/eco1_route.tcl flow/row_orient.tcl \
               flow/route_steps.tcl
ECO1_EDIT   := mkdir -p $(ECO1_RESULTS) && cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc && \
               $(TIME) $(STAMPS)/eco1.time python3 eco/eco1_patch.py --old $(RESULTS)/6_final.v \
               --new $(ECO1_RESULTS)/1_2_yosys.v --lib $(ECO1_LIBS) --hold scan_en=0 \
               --dont-use $(foreach pattern,$(DONT_USE),'$(pattern)') \
               --inserted 'scan_out*' --out $(ECO1_PATCH) > $(ECO1_RESULTS)/eco1_patch.log 2>&1 && \
               cat $(ECO1_RESULTS)/eco1_patch.log

$(STAMPS)/eco1.done: | $(STAMPS)/final.done
$(eval $(call stage,eco1,eco1_synth,$(ECO1_INPUTS),$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1 \
    ECO1_START=../base/6_final.odb ECO1_PATCH=$(ECO1_PATCH),$(ECO1_EDIT),,\
    $(WITH_JEMALLOC) $(TIME) $(STAMPS)/eco1.time $(ORFS) $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1_route.tcl \
    RUN_LOG_NAME_STEM=5_5_eco1_route))
$(eval $(call stage,eco1_final,eco1,flow/config.mk,$(ECO1_ORFS) do-finish))
$(eval $(call stage,eco1_gds,eco1_final,flow/config.mk,$(ECO1_ORFS) do-gds))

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

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every level is rebuilt through the stamps, release 1.0 and then ECO 1, and
# the sign-off command and the project's own checks run on both final
# databases. Each check runs even when another fails; the last lines give
# the verdicts. SIGNOFF_ARGS passes further options to the command, such as
# --record.
#
# The work is laid out in four steps, so that only one large process runs at
# a time. A sign-off run holds 12 to 14 GB in its own process and up to 10 GB
# more in its tools, and ECO 1's detailed route holds 24 GB. Two sign-off runs
# side by side reached 44.7 GB of the 47 GB in their first 10 minutes (run
# R20), and in run R18 the kernel stopped one of them for want of memory.
#   1. Release 1.0 to its final stage, with ECO 1's synthesis beside it.
#   2. ECO 1's edit and route, beside release 1.0's GDS, views and own checks.
#   3. Release 1.0's sign-off run, beside ECO 1's final stage, GDS and own checks.
#   4. ECO 1's sign-off run, alone and with every core.
OWN_CHECKS       := check-floorplan check-scan-final clock-skew vt-share \
                    scan-sim reset-x-sim reset-x-sim-netlist
ECO1_CHECKS      := eco1-views eco1-paths eco1-check-scan-final eco1-clock-skew eco1-vt-share \
                    eco1-scan-sim eco1-reset-x-sim eco1-reset-x-sim-netlist
SIGNOFF_OUT      := build/signoff/comber_dwu
ECO1_SIGNOFF_OUT := build/signoff/comber_dwu_eco1
SIGNOFF_JOBS     := $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))
SIGNOFF_ARGS     ?=

# $(1): checks, run one after the other, each with its own log
define own_checks
for check in $(1); do \
    if $(MAKE) --no-print-directory $$check > build/checks/$$check.log 2>&1; then \
        echo "$$check: pass"; \
    else \
        echo "$$check: FAIL (build/checks/$$check.log)"; failed=1; \
    fi; \
done; \
exit $$failed
endef

# $(1): configuration, $(2): output folder, $(3): log, $(4): jobs
define signoff_run
signoff run signoff/$(1).toml --out $(2) -j $(4) $(SIGNOFF_ARGS) > build/checks/$(3) 2>&1
endef

signoff:
	@mkdir -p build/checks
	@status=0; \
	$(MAKE) --no-print-directory eco1_synth > build/checks/eco1_synth.log 2>&1 & synth=$$!; \
	$(MAKE) --no-print-directory final || status=1; \
	wait $$synth || { echo "eco1_synth: FAIL (build/checks/eco1_synth.log)"; status=1; }; \
	[ $$status -eq 0 ] || exit 1; \
	\
	(failed=0; $(MAKE) --no-print-directory gds > build/checks/gds.log 2>&1 || exit 1; \
	 $(call own_checks,views $(OWN_CHECKS))) & checks=$$!; \
	$(MAKE) --no-print-directory eco1 || status=1; \
	wait $$checks || status=1; \
	[ -f $(STAMPS)/gds.done ] || { echo "gds: FAIL (build/checks/gds.log)"; exit 1; }; \
	\
	($(call signoff_run,comber_dwu,$(SIGNOFF_OUT),signoff.log,$(SIGNOFF_JOBS))) & release=$$!; \
	eco1_built=0; \
	if [ $$status -eq 0 ] && $(MAKE) --no-print-directory eco1_gds; then \
	    eco1_built=1; \
	    (failed=0; $(call own_checks,$(ECO1_CHECKS))) || status=1; \
	else \
	    status=1; \
	fi; \
	wait $$release || status=1; \
	tail -n 1 build/checks/signoff.log; \
	\
	if [ $$eco1_built -eq 1 ]; then \
	    $(call signoff_run,comber_dwu_eco1,$(ECO1_SIGNOFF_OUT),signoff_eco1.log,$(NUM_CORES)) || status=1; \
	    tail -n 1 build/checks/signoff_eco1.log; \
	fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Own checks on ECO 1
# ------------------------------------------------------------------------------

# The release's checks, given the ECO's final database and patched RTL. The
# floorplan check reads the placement stage, which the ECO does not have.
ECO1_FINAL := FINAL_ODB=$(ECO1_RESULTS)/6_final.odb FINAL_SPEF=$(ECO1_RESULTS)/6_final.spef \
              FINAL_V=$(ECO1_RESULTS)/6_final.v RESET_X_RTL=$(ECO1_SRC)/rtl

eco1-check-scan-final eco1-clock-skew eco1-vt-share eco1-scan-sim eco1-reset-x-sim eco1-reset-x-sim-netlist: eco1_gds
	$(MAKE) --no-print-directory $(@:eco1-%=%) $(ECO1_FINAL)

# Timing through every net that the edit touched, on release 1.0's and on the
# ECO's final database, each with its own extraction
ECO1_PATHS := $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1_paths.tcl ECO1_PATCH=$(ECO1_PATCH)

eco1-paths: eco1_final
	$(ECO1_PATHS) ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef \
	    ECO1_PATHS_REPORT=$(ECO1_RESULTS)/eco1_paths_before.rpt
	$(ECO1_PATHS) ODB_FILE=$(ECO1_RESULTS)/6_final.odb SPEF_FILE=$(ECO1_RESULTS)/6_final.spef \
	    ECO1_PATHS_REPORT=$(ECO1_RESULTS)/eco1_paths_after.rpt

# Hand-off views of the ECO's database, built and compared as the release's
eco1-views: eco1_gds
	$(MAKE) --no-print-directory compare-views RESULTS=$(ECO1_RESULTS) VIEWS=$(WORK)/views_eco1 \
	    COMPARE=$(WORK)/compare_views_eco1

clean:
	rm -rf $(WORK)
