FLOW_HOME ?= /opt/orfs/flow
SETTINGS ?= flow/settings.mk
DESIGN_JSON ?= design.json
include $(SETTINGS)
BUILD_DIR ?= build/$(design)
ECO_DIR := build/$(design)_eco
SIGNOFF_CONFIG ?= signoff/$(design).toml
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
export FLOW_HOME SETTINGS DESIGN_JSON BUILD_DIR

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
COMMON := flow/common.tcl $(SETTINGS)
MODES := $(report_modes)
OPENROAD := openroad -no_init -exit

# one stage: log, time, and the log's tail on failure
define stage
	@mkdir -p $(or $(3),$(BUILD_DIR))/logs $(or $(3),$(BUILD_DIR))/reports
	@echo "$(2)"
	@start=$$(date +%s); \
	$(1) > $(or $(3),$(BUILD_DIR))/logs/$(2).log 2>&1 || { tail -20 $(or $(3),$(BUILD_DIR))/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(or $(3),$(BUILD_DIR))/logs/$(2).time
endef

.PHONY: all synth floorplan power_grid place scan timing reports check ci-flow ci clean cts

all: reports check

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
power_grid: $(BUILD_DIR)/power_grid.odb
place: $(BUILD_DIR)/placed.odb
scan: $(BUILD_DIR)/scan.odb
timing: $(foreach mode,$(MODES),$(BUILD_DIR)/reports/timing_$(mode).txt)
reports: timing $(BUILD_DIR)/reports/placed.png
check: $(BUILD_DIR)/reports/check_floorplan.txt
cts: $(foreach mode,$(MODES),$(foreach corner,slow fast,$(BUILD_DIR)/reports/clock_tree_$(mode)_$(corner).txt))

$(BUILD_DIR)/synth.v: $(RTL) $(DESIGN_JSON) flow/synthesis.tcl $(COMMON)
	$(call stage,yosys -c flow/synthesis.tcl,synthesis)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl $(COMMON)
	$(call stage,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD_DIR)/power_grid.odb: $(BUILD_DIR)/floorplan.odb flow/power_grid.tcl $(COMMON)
	$(call stage,$(OPENROAD) flow/power_grid.tcl,power_grid)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/power_grid.odb flow/placement.tcl $(COMMON) constraints/*.sdc
	$(call stage,$(OPENROAD) flow/placement.tcl,placement)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/placed.odb flow/scan_chains.tcl flow/scan_stitch.tcl $(COMMON)
	$(call stage,$(OPENROAD) flow/scan_chains.tcl,scan_chains)

$(BUILD_DIR)/clock_tree.odb: $(BUILD_DIR)/scan.odb flow/clock_tree.tcl $(COMMON) constraints/*.sdc
	$(call stage,$(OPENROAD) flow/clock_tree.tcl,clock_tree)

# the chains stitched again along the tree
$(BUILD_DIR)/scan_order.odb: $(BUILD_DIR)/clock_tree.odb flow/scan_order.tcl flow/scan_stitch.tcl $(COMMON) constraints/*.sdc
	$(call stage,$(OPENROAD) flow/scan_order.tcl,scan_order)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/scan_order.odb flow/shift_hold.tcl $(COMMON) constraints/*.sdc
	$(call stage,$(OPENROAD) flow/shift_hold.tcl,shift_hold)

$(BUILD_DIR)/reports/clock_tree_%.txt: $(BUILD_DIR)/cts.odb flow/clock_report.tcl $(COMMON) constraints/*.sdc
	$(call stage,MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) $(OPENROAD) flow/clock_report.tcl,clock_tree_$*)

$(BUILD_DIR)/reports/timing_%.txt: $(BUILD_DIR)/scan.odb flow/timing.tcl $(COMMON) constraints/*.sdc
	$(call stage,MODE=$* $(OPENROAD) flow/timing.tcl,timing_$*)

$(BUILD_DIR)/reports/placed.png: $(BUILD_DIR)/scan.odb flow/reports.tcl flow/picture.py $(COMMON)
	$(call stage,$(OPENROAD) flow/reports.tcl,reports)

$(BUILD_DIR)/reports/check_floorplan.txt: $(BUILD_DIR)/scan.odb scripts/check_floorplan.tcl $(COMMON)
	$(call stage,$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)

# routing and layout
global_route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/final/final.odb
gds: $(BUILD_DIR)/final/final.gds

.PHONY: global_route route gds

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb flow/global_route.tcl $(COMMON) constraints/*.sdc
	$(call stage,$(OPENROAD) flow/global_route.tcl,global_route)

# In the ECO's folder the routed database comes from the ECO's own stages, and every make below them,
# the own checks' too, must take it as it stands.
ifneq ($(BUILD_DIR),$(ECO_DIR))
$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/global_route.odb flow/detailed_route.tcl $(COMMON)
	$(call stage,$(OPENROAD) flow/detailed_route.tcl,detailed_route)
endif

# the routed database judged by the sign-off command, for the ECO stage
# The run reads the routed database in place of the final one. It ends in FAIL (exit 1) while the scan
# port buffers' bus-like names lose their parasitics, which the ECO stage renames, so exit 1 is taken
# and the ECO stage refuses reports that are missing or that it cannot read. Exit 2 is a configuration
# that could not be read.
$(BUILD_DIR)/signoff_routed/report.json: $(BUILD_DIR)/routed.odb $(DESIGN_JSON) $(SIGNOFF_CONFIG) constraints/*.sdc
	@mkdir -p $(BUILD_DIR)/logs
	@echo signoff_routed
	@start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD_DIR)/routed.odb --only parasitics,slack -j $(threads) \
	  --out $(BUILD_DIR)/signoff_routed > $(BUILD_DIR)/logs/signoff_routed.log 2>&1; \
	status=$$?; tail -3 $(BUILD_DIR)/logs/signoff_routed.log; \
	if [ $$status -gt 1 ] || [ ! -f $@ ]; then echo "signoff_routed: exit $$status"; exit 1; fi; \
	echo "signoff_routed $$(( $$(date +%s) - start )) s" > $(BUILD_DIR)/logs/signoff_routed.time

$(BUILD_DIR)/final/final.odb: $(BUILD_DIR)/routed.odb $(BUILD_DIR)/signoff_routed/report.json flow/eco.tcl flow/eco_timing.tcl \
  scripts/eco_violations.py $(COMMON) constraints/*.sdc
	$(call stage,SIGNOFF_ROUTED=$(BUILD_DIR)/signoff_routed $(OPENROAD) flow/eco.tcl,eco)

# stream
# KLayout takes the .lyt's LEF paths from the DEF's folder, so each run gets a copy of the platform's
# .lyt with paths from final/. The platform's layer map is the one inside the .lyt. The kit ships no
# layout for the fakeram macros, which stay empty cells as in the stock flow. A stream that fails its
# checks is removed, so that make does not take it for finished.
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
STREAM_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
STREAM := { $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(BUILD_DIR)/final/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR)/final \
  && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(design) -rd in_def=$(BUILD_DIR)/final/final.def \
    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(BUILD_DIR)/final/final.gds \
    -rd tech_file=$(BUILD_DIR)/final/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
  && $(PYTHON_EXE) -c "$$signal_vias" $(BUILD_DIR)/final/final.gds $(design) \
  || { rm -f $(BUILD_DIR)/final/final.gds; false; }; }

# signal vias in the stream
# The router's single-cut vias come from the technology LEF, while the power grid's are arrays of the
# DEF's own. The LEF's vias are the ones lost when the .lyt misses its LEF files, with a warning only.
define signal_vias
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
vias = {"VIA_VIA12": (21, 0), "VIA_VIA23": (25, 0), "VIA_VIA34": (35, 0), "VIA_VIA45": (45, 0), "VIA_VIA56": (55, 0)}
counts = dict.fromkeys(vias, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name in vias:
        cuts = instance.cell.shapes(layout.layer(*vias[name])).size()
        counts[name] += cuts * instance.size()
print("signal vias in the top cell: " + ", ".join("%s %d" % (name[4:], count) for name, count in counts.items()))
if counts["VIA_VIA12"] == 0 or counts["VIA_VIA23"] == 0:
    sys.exit("the stream has no signal vias on V1 or V2")
endef
export signal_vias

$(BUILD_DIR)/final/final.gds: $(BUILD_DIR)/final/final.odb
	$(call stage,$(STREAM),stream)

$(BUILD_DIR)/reports/final.png: $(BUILD_DIR)/final/final.gds flow/layout_picture.py
	$(call stage,klayout -zz -r flow/layout_picture.py -rd gds=$(BUILD_DIR)/final/final.gds -rd picture=$@,layout_picture)

# hand-off views of the final layout
# Each timing model is written in a session of its own, with one corner's libraries and parasitics. No
# bist model is written, since on the final layout it came out equal to the func one at both corners.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_LAYOUT ?= $(BUILD_DIR)/final
VIEWS_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
VIEWS_MODEL_MODES := func shift
VIEWS_MODEL_CORNERS := SS FF
VIEWS_CORNERS := SS TT FF
VIEW := $(VIEWS_DIR)/$(design)
VIEWS := $(VIEW).gds $(VIEW).lef $(VIEWS_DIR)/check_abstract.txt $(VIEW).v $(VIEW)_physical.v \
  $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEW)_$(mode)_$(corner).lib)) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).spef) $(foreach mode,$(MODES),$(VIEW)_$(mode).sdc)

.PHONY: views

views: $(VIEWS)

$(VIEW).gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).lef: $(VIEWS_LAYOUT)/final.odb flow/views_abstract.tcl $(COMMON)
	@mkdir -p $(@D)
	$(call stage,LAYOUT=$< OUTPUT=$@ $(OPENROAD) flow/views_abstract.tcl,views_abstract)

$(VIEWS_DIR)/check_abstract.txt: $(VIEW).lef $(VIEWS_LAYOUT)/final.def scripts/check_abstract.py $(SETTINGS)
	$(call stage,$(PYTHON_EXE) scripts/check_abstract.py $< $(VIEWS_LAYOUT)/final.def $(SETTINGS),views_check_abstract)
	@cp $(BUILD_DIR)/logs/views_check_abstract.log $@
	@cat $@

# The netlist with the physical-only cells carries the supplies too, for LVS.
$(VIEW).v $(VIEW)_physical.v &: $(VIEWS_LAYOUT)/final.odb flow/views_netlist.tcl $(COMMON)
	@mkdir -p $(@D)
	$(call stage,LAYOUT=$< OUTPUT=$(VIEW).v PHYSICAL=$(VIEW)_physical.v $(OPENROAD) flow/views_netlist.tcl,views_netlist)

# parasitics
# Sign-off's extraction of the final layout is handed off. Without sign-off's folder, the flow's own
# extraction from the final clock reports stands in for every corner, since it uses one set of rules.
VIEWS_FLOW_SPEF := $(BUILD_DIR)/reports/clock_final_func_slow.spef

$(VIEW)_%.spef: $(VIEWS_LAYOUT)/final.odb $(wildcard $(VIEWS_PARASITICS)/*.spef $(VIEWS_FLOW_SPEF))
	@mkdir -p $(@D)
	@if [ -d $(VIEWS_PARASITICS) ]; then source=$(VIEWS_PARASITICS)/$*.spef; else source=$(VIEWS_FLOW_SPEF); fi; \
	if [ ! -f $$source ]; then echo "views: no extraction of the final layout for $*, $$source is missing"; exit 1; fi; \
	if [ $$source -ot $< ]; then echo "views: $$source is older than the final layout"; exit 1; fi; \
	cp $$source $@ && echo "views: $(@F) from $$source"

# clock gates
# OpenSTA passes no edge through a clock gate whose enable or test enable is held at 1. The timing
# sessions read copies of the kit's sequential libraries without that condition on the gates' falling
# clock arc, so that the gated registers keep their clocks in shift and bist.
VIEWS_LIBERTY := $(VIEWS_DIR)/liberty
VIEWS_SEQUENTIAL := $(foreach corner,$(VIEWS_MODEL_CORNERS),$(patsubst $(PLATFORM_DIR)/lib/NLDM/%,$(VIEWS_LIBERTY)/%,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_$(corner)_nldm_*.lib)))

$(VIEWS_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/timing_type : combinational_fall;/{n;s/when : "(ENA) + (!ENA \* SE)";//}' $< > $@
	@if cmp -s $< $@; then rm $@; echo "views: no clock gate condition found in $<"; exit 1; fi

# constraints for the models
# write_timing_model counts the clock port's driving cell into every arc, so the models are written from
# copies of the constraints without set_driving_cell. The modes source their neighbours, so all are copied.
VIEWS_UNDRIVEN := $(patsubst constraints/%,$(VIEWS_DIR)/undriven/%,$(wildcard constraints/*.sdc))

$(VIEWS_DIR)/undriven/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then rm $@; echo "views: a driving cell is left in $@"; exit 1; fi

$(VIEW)_%.lib: $(VIEWS_LAYOUT)/final.odb $(VIEWS_UNDRIVEN) $(VIEWS_SEQUENTIAL) $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEW)_$(corner).spef) flow/views_model.tcl $(COMMON)
	$(call stage,LAYOUT=$< MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) LIBERTY=$(VIEWS_LIBERTY) SPEF=$(VIEW)_$(lastword $(subst _, ,$*)).spef SDC_DIR=$(VIEWS_DIR)/undriven OUTPUT=$@ $(OPENROAD) flow/views_model.tcl,views_model_$*)

# the modes' own constraints, as read on the final layout
$(VIEW)_%.sdc: $(VIEWS_LAYOUT)/final.odb $(VIEWS_SEQUENTIAL) $(VIEW)_SS.spef flow/views_sdc.tcl $(COMMON) constraints/*.sdc
	$(call stage,LAYOUT=$< MODE=$* LIBERTY=$(VIEWS_LIBERTY) SPEF=$(VIEW)_SS.spef OUTPUT=$@ $(OPENROAD) flow/views_sdc.tcl,views_sdc_$*)

# synthesis through scan stitching, with every check
ci-flow: reports check
	@cat $(BUILD_DIR)/logs/*.time

# the landing test: function checks, the flow through placement, the early sign-off
# The function checks of release 1.1 and of the ECO's patched copy run beside the flow, and the timing
# reports, the checks and the early sign-off of the stitched database run side by side. Every step runs,
# and the target fails if any of them failed.
ci:
	@mkdir -p build/ci
	@status=0; \
	signoff run signoff/$(design).toml -j $(threads) --only lock,design,bench,coverage,mutants --out build/ci/function \
	  > build/ci/function.log 2>&1 & function_pid=$$!; \
	{ $(MAKE) eco-source && signoff run signoff/$(design)_eco.toml -j $(threads) --only lock,design,bench,coverage,mutants \
	  --out build/ci/eco_function; } > build/ci/eco_function.log 2>&1 & eco_pid=$$!; \
	$(MAKE) -k -j 4 ci-flow ci-early || status=1; \
	wait $$function_pid || status=1; \
	wait $$eco_pid || status=1; \
	cat build/ci/function.log build/ci/eco_function.log build/ci/early.log; \
	if [ $$status -ne 0 ]; then echo "make ci: a step failed, see above"; fi; \
	exit $$status

.PHONY: ci-early

ci-early: $(BUILD_DIR)/scan.odb
	@mkdir -p build/ci
	signoff run signoff/$(design).toml -j $(threads) --early $< --out build/ci/early > build/ci/early.log 2>&1 \
	  || { tail -20 build/ci/early.log; exit 1; }

clean:
	rm -rf $(BUILD_DIR)

# scan shift on the stitched netlist and four-state reset on the rtl, beside sign-off
TESTSIMS_DIR := build/testsims
SCAN_NETLIST ?= $(TESTSIMS_DIR)/scan_netlist.v
SCAN_REPORT ?= $(BUILD_DIR)/reports/scan_chains.txt
RESET_RTL ?= $(RTL)

.PHONY: scan-sim reset-sim

SCAN_LAYOUT ?= $(BUILD_DIR)/scan.odb

scan-sim: $(SCAN_LAYOUT)
	@mkdir -p $(TESTSIMS_DIR)
	@start=$$(date +%s); \
	LAYOUT=$(SCAN_LAYOUT) NETLIST=$(TESTSIMS_DIR)/scan_netlist.v $(OPENROAD) tests/scan_shift/write_netlist.tcl > $(TESTSIMS_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(TESTSIMS_DIR)/write_netlist.log; echo "scan shift: netlist not written, FAIL"; exit 1; }; \
	tests/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(scan_chains) $(TESTSIMS_DIR)/scan_shift || exit 1; \
	echo "scan-sim $$(( $$(date +%s) - start )) s"

reset-sim:
	@mkdir -p $(TESTSIMS_DIR)
	@start=$$(date +%s); \
	tests/reset_four_state/run.sh $(TESTSIMS_DIR)/reset_four_state $(RESET_RTL) || exit 1; \
	echo "reset-sim $$(( $$(date +%s) - start )) s"

# sign-off of a layout
# The layout is built to GDS, the project's own checks run on the final layout, and the sign-off command
# judges the rest and records its figures, beside the project's checks. The own checks include the hold
# buffer count against its budget. The hand-off views and the path report follow, since they take the
# sign-off command's extraction and timing. Last, the sign-off command runs again under the release bars,
# which compare its figures with the record and so need a run of their own. Every step runs, and the
# target fails if any of them failed.
FINAL_LAYOUT := $(BUILD_DIR)/final/final.odb
# the chains as the flow's last stitching left them
SCAN_ORDER ?= $(BUILD_DIR)/reports/scan_order.txt
FINAL_CLOCKS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(BUILD_DIR)/reports/clock_final_$(mode)_$(corner).txt))

# the release verdict runs with nothing beside it
release_threads := 12

.PHONY: layout-signoff final-checks

$(BUILD_DIR)/reports/clock_final_%.txt: $(FINAL_LAYOUT) flow/clock_report.tcl $(COMMON) constraints/*.sdc
	$(call stage,LAYOUT=$(FINAL_LAYOUT) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) $(OPENROAD) flow/clock_report.tcl,clock_final_$*)

$(BUILD_DIR)/reports/check_final.txt: $(FINAL_LAYOUT) scripts/check_floorplan.tcl $(COMMON)
	$(call stage,LAYOUT=$(FINAL_LAYOUT) REPORT=check_final $(OPENROAD) scripts/check_floorplan.tcl,check_final)

final-checks: $(BUILD_DIR)/reports/check_final.txt $(FINAL_CLOCKS) $(BUILD_DIR)/reports/final.png

layout-signoff: $(BUILD_DIR)/final/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(threads) --record > $(BUILD_DIR)/logs/signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) scan-sim SCAN_LAYOUT=$(FINAL_LAYOUT) SCAN_REPORT=$(SCAN_ORDER) || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) bist-record bist-record-netlist || status=1; \
	$(MAKE) -k -j 2 final-checks floorplan-picture || status=1; \
	$(MAKE) hold-buffers HOLD_LIMIT=$(HOLD_BUDGET) || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(BUILD_DIR)/logs/signoff.log; \
	$(MAKE) -k -j 2 views path-report || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(release_threads) --release --out $(BUILD_DIR)/release > $(BUILD_DIR)/logs/release.log 2>&1 || status=1; \
	cat $(BUILD_DIR)/logs/release.log; \
	if [ $$status -ne 0 ]; then echo "make layout-signoff: a step failed, see above"; fi; \
	exit $$status

# floorplan picture of the final layout
FLOORPLAN_PICTURE ?= $(BUILD_DIR)/reports/floorplan.png

.PHONY: floorplan-picture

floorplan-picture: $(FLOORPLAN_PICTURE)

$(FLOORPLAN_PICTURE): $(BUILD_DIR)/final/final.odb flow/floorplan_picture.py $(SETTINGS)
	@mkdir -p $(dir $@)
	LAYOUT=$< PICTURE=$@ BAND_LAYER=$(band_layer) openroad -python -no_init -exit flow/floorplan_picture.py

# worst port and macro paths on the final layout, with sign-off's parasitics, a session a mode and corner
PATH_SIGNOFF ?= $(SIGNOFF_OUT)
PATH_REPORTS ?= $(BUILD_DIR)/reports/paths
PATH_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,SS FF,$(PATH_REPORTS)/$(mode)_$(corner).rpt))

.PHONY: path-report

path-report: $(PATH_REPORTS)/paths.rst

$(PATH_REPORTS)/%.rpt: $(BUILD_DIR)/final/final.odb $(PATH_SIGNOFF)/report.json flow/path_report.tcl $(COMMON) constraints/*.sdc
	@mkdir -p $(PATH_REPORTS)
	@start=$$(date +%s); \
	LAYOUT=$< SIGNOFF_DIR=$(PATH_SIGNOFF) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) REPORT=$@.part \
	  $(OPENROAD) flow/path_report.tcl > $(PATH_REPORTS)/$*.log 2>&1 || { tail -20 $(PATH_REPORTS)/$*.log; exit 1; }; \
	mv $@.part $@; \
	echo "path report $* $$(( $$(date +%s) - start )) s"

$(PATH_REPORTS)/paths.rst: $(PATH_SESSIONS) scripts/path_report.py
	$(PYTHON_EXE) scripts/path_report.py --reports $(PATH_REPORTS) --signoff $(PATH_SIGNOFF)/timing --modes $(MODES) --out $@

# hold buffers of a layout, by what they drive and on the scan links, against a limit if one is given
HOLD_LAYOUT ?= $(BUILD_DIR)/final/final.odb
HOLD_LIMIT ?=
# the specification's budget of hold buffers, which make signoff holds the final layout to
HOLD_BUDGET := 4000

.PHONY: hold-buffers

hold-buffers: $(HOLD_LAYOUT) scripts/hold_buffers.tcl $(COMMON)
	@mkdir -p $(BUILD_DIR)/reports
	LAYOUT=$(HOLD_LAYOUT) REPORT=$(BUILD_DIR)/reports/hold_buffers.txt LIMIT=$(HOLD_LIMIT) $(OPENROAD) scripts/hold_buffers.tcl

# memory bist record on the rtl and on the final netlist
# Each simulation runs BIST fault-free and with one stuck bit of each polarity in each macro, and the
# record is written only when every run names the corrupted macro alone.
BIST_RECORD_DIR ?= build/bistrecord
BIST_RECORD_SOURCES := tb/models/sram_models.sv $(wildcard tests/bist_record/*) scripts/bist_record.py

.PHONY: bist-record bist-record-netlist

bist-record: $(BIST_RECORD_DIR)/bist_record_rtl.rst
bist-record-netlist: $(BIST_RECORD_DIR)/bist_record_netlist.rst

$(BIST_RECORD_DIR)/bist_record_rtl.rst: $(RTL) $(BIST_RECORD_SOURCES)
	@mkdir -p $(BIST_RECORD_DIR)
	@start=$$(date +%s); \
	tests/bist_record/run.sh $(BIST_RECORD_DIR)/rtl rtl $(RTL) || exit 1; \
	$(PYTHON_EXE) scripts/bist_record.py $(BIST_RECORD_DIR)/rtl/simulation.log --design RTL --output $@ || exit 1; \
	echo "bist-record $$(( $$(date +%s) - start )) s"

$(BIST_RECORD_DIR)/bist_record_netlist.rst: $(FINAL_LAYOUT) $(BIST_RECORD_SOURCES) tests/scan_shift/write_netlist.tcl
	@mkdir -p $(BIST_RECORD_DIR)
	@start=$$(date +%s); \
	LAYOUT=$(FINAL_LAYOUT) NETLIST=$(BIST_RECORD_DIR)/final_netlist.v $(OPENROAD) tests/scan_shift/write_netlist.tcl \
	  > $(BIST_RECORD_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(BIST_RECORD_DIR)/write_netlist.log; echo "bist record: netlist not written, FAIL"; exit 1; }; \
	tests/bist_record/run.sh $(BIST_RECORD_DIR)/netlist netlist $(BIST_RECORD_DIR)/final_netlist.v || exit 1; \
	$(PYTHON_EXE) scripts/bist_record.py $(BIST_RECORD_DIR)/netlist/simulation.log --design "final netlist" \
	  --layout $(FINAL_LAYOUT) --output $@ || exit 1; \
	echo "bist-record-netlist $$(( $$(date +%s) - start )) s"

# clock gate activity on the power workload
# The probes count each gate's openings on the RTL, and the synthesized netlist gives the flops behind it.
CLOCK_GATE_DIR ?= build/clock_gate_activity
CLOCK_GATE_NETLIST ?= $(BUILD_DIR)/synth.v
CLOCK_GATE_SOURCES := tb/luma_upscaler_tb.sv tb/models/sram_models.sv tests/bist_record/cells.sv \
  $(wildcard tests/clock_gate_activity/*) scripts/clock_gate_activity.py signoff/$(design).toml

.PHONY: clock-gate-activity

clock-gate-activity: $(CLOCK_GATE_DIR)/activity.rst

$(CLOCK_GATE_DIR)/activity.rst: $(RTL) $(DESIGN_JSON) $(CLOCK_GATE_NETLIST) $(CLOCK_GATE_SOURCES)
	@mkdir -p $(CLOCK_GATE_DIR)
	@start=$$(date +%s); \
	tests/clock_gate_activity/run.sh $(CLOCK_GATE_DIR)/run signoff/$(design).toml $(RTL) || exit 1; \
	$(PYTHON_EXE) scripts/clock_gate_activity.py $(CLOCK_GATE_DIR)/run/simulation.log --netlist $(CLOCK_GATE_NETLIST) \
	  --design $(DESIGN_JSON) --plusargs "$$(cat $(CLOCK_GATE_DIR)/run/plusargs.txt)" --output $@ || exit 1; \
	echo "clock-gate-activity $$(( $$(date +%s) - start )) s"

# release 1.1.1, an ECO on release 1.1's final layout
# Release 1.1's RTL and scripts stay as they are, so that its layout is rebuilt first. The ECO's RTL and
# bench changes are patches in eco/, applied to a copy that is synthesized with the release's settings.
# The netlist edits come from the logic cones that differ between release 1.1's final layout and the
# patched netlist. The repair, fill, stream and sign-off stages then run on the ECO's own folder with its
# own configuration.
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := eco/output_flags.patch
ECO_START := build/$(design)/final/final.odb
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_SOURCE)/design.json SIGNOFF_CONFIG=signoff/$(design)_eco.toml \
  SCAN_ORDER=build/$(design)/reports/scan_order.txt TESTSIMS_DIR=$(ECO_DIR)/testsims BIST_RECORD_DIR=$(ECO_DIR)/bistrecord

ifneq ($(BUILD_DIR),$(ECO_DIR))

.PHONY: eco-source eco signoff

eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: rtl/*.sv tb/luma_upscaler_tb.sv $(DESIGN_JSON) $(ECO_PATCHES)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO_SOURCE)/tb/#' $(DESIGN_JSON) > $@

$(ECO_DIR)/synth.v: $(ECO_SOURCE)/design.json flow/synthesis.tcl $(COMMON)
	$(ECO_MAKE) $@

$(ECO_DIR)/edits.tcl: $(ECO_START) $(ECO_DIR)/synth.v eco/netlist_edits.py eco/netlist.py
	$(call stage,START_LAYOUT=$(ECO_START) PATCHED_NETLIST=$(ECO_DIR)/synth.v EDITS=$@ REPORT=$(ECO_DIR)/reports/netlist_edits.txt \
	  openroad -python -no_init -exit eco/netlist_edits.py,netlist_edits,$(ECO_DIR))

$(ECO_DIR)/routed.odb: $(ECO_START) $(ECO_DIR)/edits.tcl eco/apply_edits.tcl $(COMMON)
	$(call stage,BUILD_DIR=$(ECO_DIR) START_LAYOUT=$(ECO_START) EDITS=$(ECO_DIR)/edits.tcl $(OPENROAD) eco/apply_edits.tcl,apply_edits,$(ECO_DIR))

# the ECO's layout, and the sign-off of the current release
eco: $(ECO_DIR)/routed.odb
	$(ECO_MAKE) gds

signoff: $(ECO_DIR)/routed.odb
	$(ECO_MAKE) layout-signoff

endif
