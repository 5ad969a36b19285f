# ============================================================================
# Makefile  Dholak-OD build, checks and hand-off views
# ============================================================================

TOP    = dholak_od

# A derivative layout of the same netlist reads one settings file after the
# main line's: make place LAYOUT_SETTINGS=flow/settings_compact.tcl builds
# build/dholak_od_compact and judges it with signoff/dholak_od_compact.toml
LAYOUT_SETTINGS ?=
VARIANT = $(patsubst flow/settings_%.tcl,_%,$(LAYOUT_SETTINGS))
BUILD   = build/$(TOP)$(VARIANT)
STAMPS  = $(BUILD)/stamps
CONFIG  = signoff/$(TOP)$(VARIANT).toml
ifneq ($(LAYOUT_SETTINGS),)
export LAYOUT_SETTINGS
export RESULTS_DIR := $(abspath $(BUILD))
endif
MACROS = fakeram7_256x32 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64

# A functional ECO on the routed layout: ECO_PATCH names the change
ECO        = build/$(TOP)_eco
ECO_SRC    = $(ECO)/src
ECO_STAMPS = $(ECO)/stamps
ECO_PATCH ?=

# Hand-off views and the spare check are made from the main line's build
VIEW_BUILD  = $(BUILD)
SPARE_EDITS =

# The 1.125 GHz grade: the same layout, judged at its own core period
GRADE_CONFIG    = signoff/$(TOP)_1125.toml
GRADE_DESIGN    = design_1125.json
GRADE_PERIOD_NS = 0.8888
GRADE_PERIOD_PS = 888.8

# The constraints take the core period from CORE_PERIOD_PS. The layout is
# built at 1.25 GHz only, so the variable reaches just the grade's checks.
unexport CORE_PERIOD_PS

RTL_FILES := $(filter %.sv %.v,$(shell sed -e 's,//.*,,' -e 's,\#.*,,' rtl/files.f))
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/crossings.sdc

include tools/tools.mk

.PHONY: all synth floorplan pdn spares scan_swap global_place scan_stitch detail_place place \
        check_floorplan check_floorplan_short_row_fault congestion endpoint_slack frame equivalence early bench ci clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the stamp of its inputs, and the stamp is rewritten
# only when their content changes, so new dates alone redo nothing.
define update_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth.v

$(STAMPS)/synth.sha: rtl/files.f $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/crossings.sdc FORCE
	$(update_stamp)

ifeq ($(LAYOUT_SETTINGS),)
$(BUILD)/synth.v: $(STAMPS)/synth.sha
	$(RUN_SYNTH)
else
# A derivative lays out the main line's netlist as it stands, copied where
# its content changed
MAIN_BUILD = build/$(TOP)

$(BUILD)/synth.v: FORCE
	env -u LAYOUT_SETTINGS -u RESULTS_DIR $(MAKE) --no-print-directory synth LAYOUT_SETTINGS=
	mkdir -p $(@D)
	for file in synth.v words.v; do \
	  cmp -s $(MAIN_BUILD)/$$file $(@D)/$$file || cp $(MAIN_BUILD)/$$file $(@D)/$$file; \
	done
	rm -rf $(@D)/synth_stages && cp -r $(MAIN_BUILD)/synth_stages $(@D)/
endif

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

LAYOUT_INPUTS = flow/settings.tcl $(LAYOUT_SETTINGS) $(SDC_FILES)

floorplan: $(BUILD)/floorplan.odb

$(STAMPS)/floorplan.sha: $(BUILD)/synth.v flow/floorplan.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_layout,floorplan)

pdn: $(BUILD)/pdn.odb

$(STAMPS)/pdn.sha: $(BUILD)/floorplan.odb flow/pdn.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.sha
	$(call run_layout,pdn)

spares: $(BUILD)/spares.odb

$(STAMPS)/spares.sha: $(BUILD)/pdn.odb flow/spares.tcl scripts/spare_plan.py $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/spares.odb: $(STAMPS)/spares.sha
	$(call run_layout,spares)

# The stage writes its plan beside the database
$(BUILD)/spare_plan.txt: $(BUILD)/spares.odb

scan_swap: $(BUILD)/scan_swap.odb

$(STAMPS)/scan_swap.sha: $(BUILD)/spares.odb flow/scan_swap.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call run_layout,scan_swap)

global_place: $(BUILD)/global_place.odb

$(STAMPS)/global_place.sha: $(BUILD)/scan_swap.odb flow/global_place.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/global_place.odb: $(STAMPS)/global_place.sha
	$(call run_layout,global_place)

scan_stitch: $(BUILD)/scan_stitch.odb

$(STAMPS)/scan_stitch.sha: $(BUILD)/global_place.odb flow/scan_stitch.tcl scripts/spare_branches.py $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call run_layout,scan_stitch)

# Scan stitching writes the spare flops' clock branches beside its database,
# and the tree stage touches them up at the legal places
$(BUILD)/spare_branches_stitch.txt: $(BUILD)/scan_stitch.odb
$(BUILD)/spare_branches.txt: $(BUILD)/cts.odb

detail_place place: $(BUILD)/place.odb

$(STAMPS)/detail_place.sha: $(BUILD)/scan_stitch.odb flow/detail_place.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/place.odb: $(STAMPS)/detail_place.sha
	$(call run_layout,detail_place)

# The stage writes its DEF and netlist beside the database, and synthesis
# its reference for equivalence beside the netlist
$(BUILD)/place.def $(BUILD)/place.v: $(BUILD)/place.odb
$(BUILD)/words.v: $(BUILD)/synth.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_floorplan: $(BUILD)/place.odb
	$(call run_layout,check_floorplan)

# A floorplan with its short rows left in must fail the floorplan check on
# them: the derivative's has an island beside the keep-out
SHORT_ROW_FAULT = build/fault_short_rows

check_floorplan_short_row_fault: $(BUILD)/synth.v
	rm -rf $(SHORT_ROW_FAULT) && mkdir -p $(SHORT_ROW_FAULT)
	cp $(BUILD)/synth.v $(SHORT_ROW_FAULT)/
	KEEP_SHORT_ROWS=1 $(call run_layout_in,$(abspath $(SHORT_ROW_FAULT)),floorplan)
	( $(call run_check_floorplan_in,$(abspath $(SHORT_ROW_FAULT)),floorplan) ) > /dev/null || true
	grep -h 'short rows' $(SHORT_ROW_FAULT)/check_floorplan.log
	grep -q '^  short rows  *FAIL' $(SHORT_ROW_FAULT)/check_floorplan.log
	@echo "check_floorplan_short_row_fault: the check fails on the short rows left beside the keep-out, as it must"

# Overflow by layer and the congestion map of a trial global route on the
# placed stage, into reports/congestion_place.rpt
congestion: $(BUILD)/place.odb flow/congestion.tcl
	$(call run_layout,congestion)
	grep -A12 'Final congestion report' $(BUILD)/congestion.log
	grep -h 'Tightest area' $(BUILD)/congestion.log
	grep -h '^worst slack\|^tns' $(BUILD)/congestion.log

# Every core_clk endpoint under SLACK_LIMIT ps on the placed stage, into
# reports/endpoints_place.txt
SLACK_LIMIT ?= 0
export SLACK_LIMIT

endpoint_slack: $(BUILD)/place.odb flow/endpoint_slack.tcl
	$(call run_layout,endpoint_slack)

equivalence: $(EQ_DIR)/passed

$(STAMPS)/equivalence.sha: $(BUILD)/place.v $(BUILD)/synth.v tools/tools.mk FORCE
	$(update_stamp)

# The spare cells are left out: the sign-off command's equiv compares the
# netlist with them, and the spare check holds them to their plan
$(EQ_DIR)/passed: $(STAMPS)/equivalence.sha
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call drop_scan_out,$(BUILD)/words.v,$(EQ_DIR)/in/ref.v)
	$(call drop_scan_out,$(BUILD)/place.v,$(EQ_DIR)/in/net_spares.v)
	$(call drop_spares,$(EQ_DIR)/in/net_spares.v,$(EQ_DIR)/in/net.v)
	cp -r $(BUILD)/synth_stages $(EQ_DIR)/in/stages
	$(eq_run)
	touch $@

early: $(BUILD)/place.def
	signoff run $(CONFIG) --early $(BUILD)/place.def

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# The frame of a derivative, once its outline and pins are fixed, from its
# routed DEF: make frame LAYOUT_SETTINGS=flow/settings_NAME.tcl
FRAME_TITLE ?= Frame of the $(patsubst _%,%,$(VARIANT)) derivative, from $(BUILD)/final.def

frame: $(BUILD)/final.def scripts/frame_def.py
	test -n "$(LAYOUT_SETTINGS)" || { echo "the main line holds the frame of release 1.1"; exit 1; }
	python3 scripts/frame_def.py --def $< $(addprefix --macro ,$(MACROS)) --title "$(FRAME_TITLE)" \
	  --out signoff/frame$(VARIANT).def

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: grade_design_check bench grade_tests macro_checks reuse_rewrite place check_floorplan equivalence early ci_compact

# The compact derivative through placement, its floorplan check, equivalence
# and early sign-off
COMPACT_SETTINGS = flow/settings_compact.tcl

.PHONY: ci_compact
ci_compact: place
	$(MAKE) --no-print-directory -k place check_floorplan equivalence early LAYOUT_SETTINGS=$(COMPACT_SETTINGS)

# ----------------------------------------------------------------------------
# Design description of the 1.125 GHz grade
# ----------------------------------------------------------------------------

.PHONY: grade_design grade_design_check

grade_design:
	python3 scripts/grade_design.py --design design.json --period-ns $(GRADE_PERIOD_NS) --out $(GRADE_DESIGN)

grade_design_check:
	python3 scripts/grade_design.py --design design.json --period-ns $(GRADE_PERIOD_NS) --out $(GRADE_DESIGN) --check

clean:
	rm -rf $(BUILD)

FORCE:

# ============================================================================
# Clock tree, routing and hand-off views
# ============================================================================

.PHONY: cts route eco final spef gds picture clock_report clock_report_1125 clock_report_of signoff

cts: $(BUILD)/cts.odb

$(STAMPS)/cts.sha: $(BUILD)/place.odb flow/cts.tcl scripts/spare_branches.py $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/cts.odb: $(STAMPS)/cts.sha
	$(call run_layout,cts)

route: $(BUILD)/route.odb

$(STAMPS)/route.sha: $(BUILD)/cts.odb flow/route.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/route.odb: $(STAMPS)/route.sha
	$(call run_layout,route)

# Repairs what routing left, or copies route.odb where nothing is left
eco: $(BUILD)/eco.odb

$(STAMPS)/eco.sha: $(BUILD)/route.odb flow/eco.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/eco.odb: $(STAMPS)/eco.sha
	$(call run_layout,eco)

final: $(BUILD)/final.def

$(STAMPS)/final.sha: $(BUILD)/eco.odb flow/final.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/final.def: $(STAMPS)/final.sha
	$(call run_layout,final)

# The stage writes the netlist beside the DEF
$(BUILD)/final.v: $(BUILD)/final.def

spef: $(BUILD)/final.spef

$(STAMPS)/extract.sha: $(BUILD)/eco.odb flow/extract.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(BUILD)/final.spef: $(STAMPS)/extract.sha
	$(call run_layout,extract)

gds: $(BUILD)/final.gds

$(STAMPS)/gds.sha: $(BUILD)/final.def flow/stream_gds.py tools/tools.mk FORCE
	$(update_stamp)

$(BUILD)/final.gds: $(STAMPS)/gds.sha
	$(RUN_STREAM)

# The layout picture with the spare groups marked, doc/layout_compact.png for
# the derivative
picture: $(BUILD)/final.def $(BUILD)/spare_branches.txt
	$(PYTHON_EXE) flow/picture.py --def $(BUILD)/final.def $(addprefix --lef ,$(STREAM_LEFS)) \
	  --highlight '^spare_g[0-9]+_(?!sdfh)' --highlight-label 'spare group' \
	  --branches $(BUILD)/spare_branches.txt --macro-gates --out doc/layout$(VARIANT).png > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
	grep 'cells marked\|spare flops on\|SRAM clock gates\|drawn straight\|^  clk' $(BUILD)/picture.log

clock_report: $(BUILD)/final.spef flow/clock_report.tcl
	$(call run_clock_report,slow)
	$(call run_clock_report,fast)

clock_report_1125: $(BUILD)/final.spef flow/clock_report.tcl
	$(call run_clock_report,slow,$(GRADE_PERIOD_PS))
	$(call run_clock_report,fast,$(GRADE_PERIOD_PS))

# The clock report of another routed build, such as an earlier release's for
# the LUT read clocks: make clock_report_of RESULTS_DIR=DIR, with
# MACRO_GATE_COUNT=0 for a layout without SRAM clock gates and
# REPORT_PERIOD_PS=888.8 for the 1.125 GHz grade. Nothing is built.
clock_report_of: flow/clock_report.tcl
	test -f "$(RESULTS_DIR)/eco.odb" && test -f "$(RESULTS_DIR)/final.spef"
	$(if $(REPORT_PERIOD_PS),CORE_PERIOD_PS=$(REPORT_PERIOD_PS)) $(call run_clock_report_in,$(RESULTS_DIR),slow)
	$(if $(REPORT_PERIOD_PS),CORE_PERIOD_PS=$(REPORT_PERIOD_PS)) $(call run_clock_report_in,$(RESULTS_DIR),fast)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: handoff port_hold

# Both core_clk grades ship their own SDC of each mode, and a derivative its
# own grade's. The Liberty models are written at each grade and compared, and
# one set is shipped, since the models take nothing from the period
# (integration notes, section 9.2).
HANDOFF_GRADES = $(if $(LAYOUT_SETTINGS),1125mhz,1250mhz 1125mhz)
GRADE_PERIOD_1250mhz = 800.0
GRADE_PERIOD_1125mhz = $(GRADE_PERIOD_PS)
HANDOFF_GRADE_PERIODS = $(foreach grade,$(HANDOFF_GRADES),$(grade):$(GRADE_PERIOD_$(grade)))

# Model values within this many ps are taken as equal; the grades' minimum
# periods differ in the last place of single precision
MODEL_TOLERANCE = 0.001

HANDOFF_DIR = $(dir $(BUILD))handoff$(VARIANT)
export HANDOFF_DIR
MODEL_DIR      = $(VIEW_BUILD)/handoff_models
GRADE_MODELS   = $(foreach corner,slow fast,$(foreach grade,$(HANDOFF_GRADES),$(MODEL_DIR)/$(TOP)_$(corner)_$(grade).lib))
HANDOFF_COPIES = $(addprefix $(HANDOFF_DIR)/$(TOP).,gds v spef)
HANDOFF_SDC    = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,func shift,$(HANDOFF_DIR)/$(TOP)_$(mode)_$(grade).sdc))
HANDOFF_LIBS   = $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib
HANDOFF_SPARES = $(HANDOFF_DIR)/$(TOP)_spares.txt

# Every view, then the SDCs, the LEF and both models read back against the
# netlist
handoff: $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SDC) $(HANDOFF_LIBS) $(HANDOFF_SPARES)
	HANDOFF_GRADES="$(HANDOFF_GRADE_PERIODS)" $(call run_handoff_check_in,$(VIEW_BUILD))

# The spare-cell map: every spare cell by group, master, place and tie, and
# the connections of those that a metal-only change used
$(HANDOFF_SPARES): $(VIEW_BUILD)/spare_plan.txt $(VIEW_BUILD)/spare_branches.txt $(SPARE_EDITS) scripts/spare_use.py
	mkdir -p $(@D)
	python3 scripts/spare_use.py --plan $< --branches $(VIEW_BUILD)/spare_branches.txt \
	  $(addprefix --edits ,$(SPARE_EDITS)) --out $@

$(HANDOFF_COPIES): $(HANDOFF_DIR)/$(TOP).%: $(VIEW_BUILD)/final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(VIEW_BUILD)/eco.odb flow/handoff_views.tcl $(LAYOUT_INPUTS)
	$(call run_layout_in,$(VIEW_BUILD),handoff_views)

# Both modes at one grade a session
$(HANDOFF_DIR)/$(TOP)_func_%.sdc $(HANDOFF_DIR)/$(TOP)_shift_%.sdc: $(VIEW_BUILD)/eco.odb $(VIEW_BUILD)/final.spef \
    flow/handoff_sdc.tcl $(LAYOUT_INPUTS)
	$(call run_handoff_sdc_in,$(VIEW_BUILD),$*,$(GRADE_PERIOD_$*))

# One corner and one grade a session: $(MODEL_DIR)/$(TOP)_CORNER_GRADE.lib
.SECONDARY: $(GRADE_MODELS)
$(MODEL_DIR)/$(TOP)_%.lib: $(VIEW_BUILD)/eco.odb $(VIEW_BUILD)/final.spef flow/handoff_model.tcl $(LAYOUT_INPUTS)
	$(call run_timing_model_in,$(VIEW_BUILD),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(GRADE_PERIOD_$(word 2,$(subst _, ,$*))))

# The first grade's model is shipped once every other grade's equals it
$(HANDOFF_DIR)/$(TOP)_%.lib: $(foreach grade,$(HANDOFF_GRADES),$(MODEL_DIR)/$(TOP)_%_$(grade).lib) scripts/compare_models.py
	mkdir -p $(@D)
	for model in $(wordlist 2,99,$(filter %.lib,$^)); do \
	  python3 scripts/compare_models.py --tolerance $(MODEL_TOLERANCE) $< $$model || exit 1; \
	done
	cp $< $@

# Hold slack at the fast corner by port group, at both grades, on the
# source constraints as sign-off reads them and on the hand-off SDCs
port_hold: $(BUILD)/eco.odb $(BUILD)/final.spef flow/port_hold.tcl $(HANDOFF_SDC)
	$(foreach grade,$(HANDOFF_GRADES),$(call run_port_hold,$(grade),$(GRADE_PERIOD_$(grade)));)
	$(foreach grade,$(HANDOFF_GRADES),$(call run_port_hold,$(grade),$(GRADE_PERIOD_$(grade)),$(HANDOFF_DIR));)

# Clean builds of both layouts to GDS, then every check of both grades of the
# main line and of the compact derivative, each run even if one before
# failed, so that a layout that does not extract is still judged. The three
# sign-off runs go side by side, each into a log of its own. The checks of
# the RTL run once, since both layouts hold the same netlist. Earlier
# releases are built and judged from their own commits (README.rst).
COMPACT = --no-print-directory LAYOUT_SETTINGS=$(COMPACT_SETTINGS)

signoff:
	test -z "$(LAYOUT_SETTINGS)" || { echo "make signoff builds every layout: leave LAYOUT_SETTINGS unset"; exit 1; }
	rm -rf $(BUILD) $(ECO) build/$(TOP)_compact
	$(MAKE) gds
	$(MAKE) gds $(COMPACT)
	status=0; \
	$(MAKE) grade_design_check || status=1; \
	signoff run -j 4 $(CONFIG) > build/signoff_$(TOP).log 2>&1 & main_run=$$!; \
	signoff run -j 4 $(GRADE_CONFIG) --out build/signoff/$(TOP)_1125 > build/signoff_$(TOP)_1125.log 2>&1 & grade_run=$$!; \
	signoff run -j 4 signoff/$(TOP)_compact.toml > build/signoff_$(TOP)_compact.log 2>&1 & compact_run=$$!; \
	wait $$main_run || status=1; \
	wait $$grade_run || status=1; \
	wait $$compact_run || status=1; \
	cat build/signoff_$(TOP).log build/signoff_$(TOP)_1125.log build/signoff_$(TOP)_compact.log; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) clock_report_1125 || status=1; \
	$(MAKE) check_floorplan || status=1; \
	$(MAKE) check_spares || status=1; \
	$(MAKE) check_spares_fault || status=1; \
	$(MAKE) check_spares_branch_fault || status=1; \
	$(MAKE) checks reset_x_netlist CHECK_STAGE=final || status=1; \
	$(MAKE) clock_report $(COMPACT) || status=1; \
	$(MAKE) check_floorplan $(COMPACT) || status=1; \
	$(MAKE) check_floorplan_short_row_fault $(COMPACT) || status=1; \
	$(MAKE) check_spares $(COMPACT) || status=1; \
	$(MAKE) check_spares_fault $(COMPACT) || status=1; \
	$(MAKE) check_spares_branch_fault $(COMPACT) || status=1; \
	$(MAKE) checks reset_x_netlist CHECK_STAGE=final $(COMPACT) || status=1; \
	$(MAKE) status_proof || status=1; \
	$(MAKE) status_proof_fault || status=1; \
	$(MAKE) status_meet || status=1; \
	$(MAKE) status_meet_fault || status=1; \
	$(MAKE) interp_equal || status=1; \
	$(MAKE) interp_equal_fault || status=1; \
	$(MAKE) hold_level || status=1; \
	$(MAKE) hold_level_fault || status=1; \
	$(MAKE) start_kept || status=1; \
	$(MAKE) start_kept_fault || status=1; \
	$(MAKE) grade_tests || status=1; \
	$(MAKE) grade_faults_3_0 || status=1; \
	$(MAKE) fault_vout_aligned || status=1; \
	$(MAKE) fault_read_valid_reset || status=1; \
	$(MAKE) macro_checks || status=1; \
	$(MAKE) fault_macro_gate || status=1; \
	$(MAKE) fault_blank_sleep || status=1; \
	$(MAKE) fault_lut_reuse_off || status=1; \
	$(MAKE) reuse_rewrite || status=1; \
	$(MAKE) fault_reuse_rewrite || status=1; \
	exit $$status

# ============================================================================
# Spare cells: as planned on the final database, and their reach
# ============================================================================

.PHONY: check_spares check_spares_fault check_spares_branch_fault spare_map

# The group whose removal the check must catch: in the main line the one
# beside the input gate, in the derivative the one in the middle of the
# interpolators, without which logic cells and flops of several branches
# fall out of reach
SPARE_FAULT_GROUP = $(if $(LAYOUT_SETTINGS),spare_g08,spare_g15)

check_spares: $(VIEW_BUILD)/eco.odb $(VIEW_BUILD)/spare_plan.txt $(VIEW_BUILD)/scan_chains.txt \
              $(VIEW_BUILD)/spare_branches.txt $(SPARE_EDITS)
	mkdir -p $(VIEW_BUILD)/checks
	RESULTS_DIR=$(abspath $(VIEW_BUILD)) \
	  $(call run_check_spares,$(VIEW_BUILD)/checks/check_spares.log,,$(abspath $(SPARE_EDITS)))
	test "$$(tail -1 $(VIEW_BUILD)/checks/check_spares.log)" = "SPARE CHECK PASS"

# The same check on the final database with one group removed must fail,
# on the missing cells and on reach
# The map of the integration notes, from the plan and the check of a run, in
# doc/spare_map_compact.rst for the derivative
SPARE_MAP_RUN ?= R18
spare_map: $(BUILD)/checks/check_spares.log
	python3 scripts/spare_map.py --plan $(BUILD)/spare_plan.txt --check $< \
	  --run $(SPARE_MAP_RUN) --out doc/spare_map$(VARIANT).rst

check_spares_fault: $(BUILD)/eco.odb $(BUILD)/spare_plan.txt $(BUILD)/scan_chains.txt $(BUILD)/spare_branches.txt
	mkdir -p $(BUILD)/checks
	$(call run_check_spares,$(BUILD)/checks/check_spares_fault.log,$(SPARE_FAULT_GROUP))
	grep -q '^SPARE CHECK FAIL' $(BUILD)/checks/check_spares_fault.log
	grep -q '^  cells missing  *FAIL' $(BUILD)/checks/check_spares_fault.log
	grep -q '^  reach  *FAIL' $(BUILD)/checks/check_spares_fault.log
	@echo "check_spares_fault: the check fails with group $(SPARE_FAULT_GROUP) removed, as it must"

# The same check with one group's spare flops moved onto another branch's
# clock must fail, on the flops' branch and on the branch that lost them: the
# group south of the output FIFO holds both spare flops of the output region,
# and in the derivative the group west of it holds one of its three
SPARE_WRONG_GROUP  = $(if $(LAYOUT_SETTINGS),spare_g12,spare_g09)
SPARE_WRONG_BRANCH = codec

check_spares_branch_fault: $(BUILD)/eco.odb $(BUILD)/spare_plan.txt $(BUILD)/scan_chains.txt $(BUILD)/spare_branches.txt
	mkdir -p $(BUILD)/checks
	SPARE_WRONG_GROUP=$(SPARE_WRONG_GROUP) SPARE_WRONG_BRANCH=$(SPARE_WRONG_BRANCH) \
	  $(call run_check_spares,$(BUILD)/checks/check_spares_branch_fault.log,)
	grep -q '^SPARE CHECK FAIL' $(BUILD)/checks/check_spares_branch_fault.log
	grep -q '^  cells branch  *FAIL' $(BUILD)/checks/check_spares_branch_fault.log
	grep -q '^  branch output  *FAIL' $(BUILD)/checks/check_spares_branch_fault.log
	@echo "check_spares_branch_fault: the check fails with the spare flops of $(SPARE_WRONG_GROUP) on $(SPARE_WRONG_BRANCH), as it must"

# ============================================================================
# Project checks: scan shift, four-state reset, Vt mix, blank power
# ============================================================================

.PHONY: checks scan_shift reset_x reset_x_netlist vt_mix blank_power

# Netlist checks judge a stage as the flow left it (place until the routed
# design exists, then final), and fail where it has not been built.
CHECK_STAGE   ?= place
CHECK_DIR      = $(BUILD)/checks/$(CHECK_STAGE)
CHECK_NETLIST  = $(BUILD)/$(CHECK_STAGE).v
CELL_MODEL_DIR = $(BUILD)/checks/cells

SLVT_MAX_PERCENT        = 32
BLANK_POWER_MAX_PERCENT = 15

BENCH_FILES = tb/od_model_pkg.sv tb/od_stimulus_pkg.sv tb/od_axi_memory.sv tb/dholak_od_tb.sv \
              tb/od_macro_checks.sv tb/od_blank_sleep.sv

checks: scan_shift reset_x vt_mix blank_power

# $(call stage_built,FILES)
stage_built = for file in $(1); do \
                test -f $$file || { echo "$$file is missing: build $(CHECK_STAGE) first"; exit 1; }; \
              done

# $(call bench_passed,LOG): the testbench's own verdict
bench_passed = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) \
               || { grep -h 'BENCH FAIL' $(1); echo "$(1): the testbench did not pass"; exit 1; }

# ----------------------------------------------------------------------------
# Cell models for netlist simulation
# ----------------------------------------------------------------------------

# The platform models only the RVT flavour of the logic cells, so the LVT
# and SLVT names are made from it. Flops and clock gates come from
# tb/cells/seq_cells.sv.
CELL_VERILOG_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_GROUPS      = AO INVBUF OA SIMPLE

$(CELL_MODEL_DIR)/cells.f:
	mkdir -p $(@D)
	rm -f $@.new
	for group in $(CELL_GROUPS); do \
	  source=$$(ls $(CELL_VERILOG_DIR)/asap7sc7p5t_$${group}_RVT_*.v) || exit 1; \
	  for flavour in L R SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$source > $(@D)/$${group}_$$flavour.v; \
	    echo $(@D)/$${group}_$$flavour.v >> $@.new; \
	  done; \
	done
	mv $@.new $@

NETLIST_SIM_FILES = rtl/dholak_pkg.sv -f $(CELL_MODEL_DIR)/cells.f tb/cells/seq_cells.sv \
                    models/*.sv $(CHECK_NETLIST)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

scan_shift: $(CELL_MODEL_DIR)/cells.f
	$(call stage_built,$(CHECK_NETLIST) $(BUILD)/scan_chains.txt)
	mkdir -p $(CHECK_DIR)
	$(call simulate_netlist,scan_shift_tb,$(CHECK_DIR)/scan_shift.log,\
	  $(NETLIST_SIM_FILES) tb/scan_shift_tb.sv +chains=$(BUILD)/scan_chains.txt)
	grep -h '^chain\|^SCAN' $(CHECK_DIR)/scan_shift.log
	grep -q '^SCAN PASS' $(CHECK_DIR)/scan_shift.log

# ----------------------------------------------------------------------------
# Four-state reset on the RTL
# ----------------------------------------------------------------------------

# Probes on every clock gate cell sample its enable at each rising clock edge
# from the moment the testbench starts its own checks. The 24 SRAM clock
# gates must all be found, and no probed enable may be unknown.
GATE_ENABLE_FILES = tb/gate_enable_x.sv

# $(call gate_enables_known,LOG): the gates as probed, and their verdict
gate_enables_known = sed -n '/^Clock gate enables after reset/,/^GATE ENABLES/{/^GATE ENABLES/!p}' $(1); \
                     grep -h '^GATE ENABLES' $(1); \
                     grep -q '^GATE ENABLES KNOWN' $(1) && ! grep -q 'GATE ENABLES FAIL' $(1) \
                     || { echo "$(1): a clock gate enable is unknown after reset, or gates are missing"; exit 1; }

reset_x:
	mkdir -p $(BUILD)/checks
	$(call simulate,reset_x_tb,$(BUILD)/checks/reset_x.log,\
	  $(RTL_FILES) models/*.sv tb/cells/icg_cell.sv tb/reset_x_tb.sv $(GATE_ENABLE_FILES))
	$(call bench_passed,$(BUILD)/checks/reset_x.log)
	$(call gate_enables_known,$(BUILD)/checks/reset_x.log)
	@echo "reset_x: no control output and no clock gate enable unknown after reset"

# The same bench on the netlist of the stage, from unknown flops, with probes
# on every size and flavour of clock gate cell
reset_x_netlist: $(CELL_MODEL_DIR)/cells.f
	$(call stage_built,$(CHECK_NETLIST))
	mkdir -p $(CHECK_DIR)
	$(call simulate_netlist,reset_x_tb,$(CHECK_DIR)/reset_x.log,\
	  $(NETLIST_SIM_FILES) tb/reset_x_tb.sv $(GATE_ENABLE_FILES) tb/gate_enable_cells.sv)
	$(call bench_passed,$(CHECK_DIR)/reset_x.log)
	$(call gate_enables_known,$(CHECK_DIR)/reset_x.log)
	@echo "reset_x_netlist: no control output and no clock gate enable of $(CHECK_STAGE).v unknown after reset"

# A copy of the RTL whose LUT last-read-valid flops have no reset must fail
# the gate enable check. The bank address compare has no reset either, so the
# first pixel after power-up reads an unknown skip into all 12 bank enables.
READ_VALID_FAULT_DIR = build/fault_read_valid_reset

.PHONY: fault_read_valid_reset

fault_read_valid_reset:
	rm -rf $(READ_VALID_FAULT_DIR) && mkdir -p $(READ_VALID_FAULT_DIR)
	cp -r rtl $(READ_VALID_FAULT_DIR)/rtl
	patch -s -d $(READ_VALID_FAULT_DIR) -p1 < tests/faults/lut_read_valid_reset.patch
	$(call simulate,reset_x_tb,$(READ_VALID_FAULT_DIR)/reset_x.log,\
	  $(addprefix $(READ_VALID_FAULT_DIR)/,$(RTL_FILES)) models/*.sv tb/cells/icg_cell.sv \
	  tb/reset_x_tb.sv $(GATE_ENABLE_FILES))
	grep -h 'GATE ENABLES' $(READ_VALID_FAULT_DIR)/reset_x.log
	! grep -q '^GATE ENABLES KNOWN' $(READ_VALID_FAULT_DIR)/reset_x.log
	test "$$(grep -c '^GATE ENABLES FAIL: .*u_lut_region\.u_banks\.g_bank\[[0-9]*\]\.u_bank\.u_clock_gate\.u_icg enable unknown' \
	  $(READ_VALID_FAULT_DIR)/reset_x.log)" -eq 12
	@echo "fault_read_valid_reset: all 12 LUT bank gate enables are unknown after reset on the fault, as they must be"

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

vt_mix:
	$(call stage_built,$(CHECK_NETLIST))
	python3 scripts/vt_mix.py $(CHECK_NETLIST) --max-slvt-percent $(SLVT_MAX_PERCENT)

# ----------------------------------------------------------------------------
# Blank power
# ----------------------------------------------------------------------------

# The workload runs on the RTL to learn its power windows, then on the
# netlist with its activity dumped in them. The netlist must print the same
# windows. The dump is cut into one file a window for power analysis. Both
# runs take the bench's own core period, or BLANK_PERIOD_NS where it is
# given, with a folder of its own: make blank_power BLANK_PERIOD_NS=0.8
# Power analysis takes the activity of the ungated core_clk pins from the
# constraints' period rather than from the dump, so with BLANK_PERIOD_NS the
# constraints are read at that period too. The routed stage is judged on its
# extracted parasitics (make spef), never on estimates.
BLANK_PERIOD_NS ?=
ACTIVITY_DIR     = $(CHECK_DIR)/activity$(if $(BLANK_PERIOD_NS),_$(BLANK_PERIOD_NS))
BLANK_PERIOD_ARG = $(if $(BLANK_PERIOD_NS),+period_ns=$(BLANK_PERIOD_NS))
BLANK_PERIOD_ENV = $(if $(BLANK_PERIOD_NS),CORE_PERIOD_PS=$$(awk 'BEGIN {print $(BLANK_PERIOD_NS) * 1000}'))

blank_power: $(CELL_MODEL_DIR)/cells.f
	$(call stage_built,$(CHECK_NETLIST) $(BUILD)/$(CHECK_STAGE).def $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/final.spef))
	rm -rf $(ACTIVITY_DIR) && mkdir -p $(ACTIVITY_DIR)
	$(call simulate,dholak_od_tb,$(ACTIVITY_DIR)/workload_rtl.log,\
	  $(RTL_FILES) models/*.sv tb/cells/icg_cell.sv $(BENCH_FILES) +test=workload $(BLANK_PERIOD_ARG))
	$(call bench_passed,$(ACTIVITY_DIR)/workload_rtl.log)
	awk '$$1 == "FIGURE" && $$2 ~ /_ns$$/ {print $$2, $$3}' $(ACTIVITY_DIR)/workload_rtl.log \
	  > $(ACTIVITY_DIR)/windows.txt
	cat $(ACTIVITY_DIR)/windows.txt
	test $$(wc -l < $(ACTIVITY_DIR)/windows.txt) -eq 4
	$(call simulate_netlist,dholak_od_tb,$(ACTIVITY_DIR)/workload_netlist.log,\
	  $(NETLIST_SIM_FILES) $(BENCH_FILES) tb/activity_window.sv +test=workload $(BLANK_PERIOD_ARG) \
	  +activity=$(ACTIVITY_DIR)/activity.vcd \
	  $$(awk '{printf "+%s=%s ", $$1, $$2}' $(ACTIVITY_DIR)/windows.txt))
	$(call bench_passed,$(ACTIVITY_DIR)/workload_netlist.log)
	awk '$$1 == "FIGURE" && $$2 ~ /_ns$$/ {print $$2, $$3}' $(ACTIVITY_DIR)/workload_netlist.log \
	  | cmp - $(ACTIVITY_DIR)/windows.txt
	python3 scripts/vcd_windows.py $(ACTIVITY_DIR)/activity.vcd $(ACTIVITY_DIR) \
	  $$(awk '{time[$$1] = $$2} END {printf "active:%s:%s blank:%s:%s", \
	    time["active_from_ns"], time["active_to_ns"], time["blank_from_ns"], time["blank_to_ns"]}' \
	    $(ACTIVITY_DIR)/windows.txt)
	rm $(ACTIVITY_DIR)/activity.vcd
	$(BLANK_PERIOD_ENV) $(call run_power,$(CHECK_STAGE),$(ACTIVITY_DIR),$(BLANK_POWER_MAX_PERCENT))

# ============================================================================
# Status-flag proof
# ============================================================================

.PHONY: status_proof status_proof_fault status_meet status_meet_fault

FORMAL       = $(abspath $(BUILD))/formal
FORMAL_FAULT = $(abspath $(BUILD))/formal_fault

# SBY finds its files from the directory that it runs in, and exits
# non-zero on a failed proof, so the status file gives the verdict.
status_proof: rtl/status_flags.sv formal/status_flags.sby formal/status_flags_props.sv formal/sticky_flag_props.sv
	mkdir -p $(FORMAL)
	cd formal && sby -f -d $(FORMAL)/status_flags status_flags.sby rtl > /dev/null || true
	grep 'summary: \(successful\|failed\)\|DONE' $(FORMAL)/status_flags/logfile.txt
	grep -q '^PASS' $(FORMAL)/status_flags/status

# The same proof on a copy in which a clear beats the event must fail on a
# counterexample, not on an error
status_proof_fault: rtl/status_flags.sv formal/clear_wins.sed formal/status_flags.sby formal/status_flags_props.sv \
                    formal/sticky_flag_props.sv
	mkdir -p $(FORMAL_FAULT)
	sed -f formal/clear_wins.sed rtl/status_flags.sv > $(FORMAL_FAULT)/status_flags.sv
	test "$$(grep -c ') && !clear\[[0-7]\];' $(FORMAL_FAULT)/status_flags.sv)" = 8
	cd formal && sby -f -d $(FORMAL_FAULT)/status_flags status_flags.sby fault > /dev/null || true
	grep 'summary: \(counterexample\|  failed\)\|DONE' $(FORMAL_FAULT)/status_flags/logfile.txt
	grep -q '^FAIL' $(FORMAL_FAULT)/status_flags/status
	test -s $(FORMAL_FAULT)/status_flags/engine_0/trace.vcd
	grep -q 'summary: *failed assertion .*event_beats_clear' $(FORMAL_FAULT)/status_flags/logfile.txt
	@echo "status_proof_fault: the proof fails with the clear beating the event, as it must"

# Which events of the input region can meet a clear: the configuration
# error and the size error never, an input overflow by a reached trace. The
# order task proves that no LUT write starts while input_ctrl holds a word
# or a pixel.
STATUS_MEET_FILES = rtl/dholak_pkg.sv rtl/input_ctrl.sv rtl/cfg_decoder.sv rtl/input_region.sv \
                    formal/status_meet.sby formal/status_meet.sv

status_meet: $(STATUS_MEET_FILES)
	mkdir -p $(FORMAL)
	cd formal && sby -f -d $(FORMAL)/status_meet_prove status_meet.sby prove > /dev/null || true
	cd formal && sby -f -d $(FORMAL)/status_meet_order status_meet.sby order > /dev/null || true
	cd formal && sby -f -d $(FORMAL)/status_meet_cover status_meet.sby cover > /dev/null || true
	grep 'summary: *\(reached\|unreached\|failed\)\|DONE' $(FORMAL)/status_meet_prove/logfile.txt \
	  $(FORMAL)/status_meet_order/logfile.txt $(FORMAL)/status_meet_cover/logfile.txt
	grep -q '^PASS' $(FORMAL)/status_meet_prove/status
	grep -q '^PASS' $(FORMAL)/status_meet_order/status
	grep -q '^PASS' $(FORMAL)/status_meet_cover/status

# The same proofs on a copy of input_ctrl.sv in which configuration words
# pop past the word register and an open line, as in release 3.0. Each must
# fail on a counterexample to its own assertion, not on an error.
status_meet_fault: $(STATUS_MEET_FILES) formal/config_passes_word.sed
	mkdir -p $(FORMAL_FAULT)
	sed -f formal/config_passes_word.sed rtl/input_ctrl.sv > $(FORMAL_FAULT)/input_ctrl.sv
	test "$$(grep -c 'assign pop_config *= head_config & cfg_word_ready;' $(FORMAL_FAULT)/input_ctrl.sv)" = 1
	cd formal && sby -f -d $(FORMAL_FAULT)/status_meet_prove status_meet.sby prove_fault > /dev/null || true
	cd formal && sby -f -d $(FORMAL_FAULT)/status_meet_order status_meet.sby order_fault > /dev/null || true
	grep 'summary: *failed\|DONE' $(FORMAL_FAULT)/status_meet_prove/logfile.txt \
	  $(FORMAL_FAULT)/status_meet_order/logfile.txt
	grep -q '^FAIL' $(FORMAL_FAULT)/status_meet_prove/status
	grep -q '^FAIL' $(FORMAL_FAULT)/status_meet_order/status
	test -s $(FORMAL_FAULT)/status_meet_prove/engine_0/trace.vcd
	test -s $(FORMAL_FAULT)/status_meet_order/engine_0/trace.vcd
	test "$$(grep -c 'summary: *failed assertion' $(FORMAL_FAULT)/status_meet_prove/logfile.txt)" = 1
	grep -q 'summary: *failed assertion .*size_error_never_meets_clear' $(FORMAL_FAULT)/status_meet_prove/logfile.txt
	grep -q 'summary: *failed assertion .*lut_write_behind_pixels' $(FORMAL_FAULT)/status_meet_order/logfile.txt
	@echo "status_meet_fault: both proofs fail with the 3.0 pop rule, as they must"

# ============================================================================
# Interpolator and output hold proofs
# ============================================================================

.PHONY: interp_equal interp_equal_fault hold_level hold_level_fault start_kept start_kept_fault

# Release 3.0, whose interp_channel the carry-save one must match bit for bit
INTERP_REFERENCE = 8872273
INTERP_CHECKS    = 14
FRAC_WIDTHS      = 7 6 5

# $(call interp_stages,DIR,CANDIDATE): every stage check at every fraction
# width, each output proved on its own by SAT sweeping. The checks chain
# release 3.0's product and sum stages to the candidate's (see
# formal/interp_stages.sv). Anything but UNSATISFIABLE fails.
define interp_stages
	rm -rf $(1) && mkdir -p $(1)
	cp rtl/dholak_pkg.sv formal/interp_stages.sv $(1)/
	cp $(2) $(1)/interp_channel.sv
	git show $(INTERP_REFERENCE):rtl/interp_channel.sv \
	  | sed 's/^module interp_channel #(/module interp_channel_reference #(/' \
	  > $(1)/interp_channel_reference.sv
	grep -q '^module interp_channel_reference #(' $(1)/interp_channel_reference.sv
	status=0; \
	for width in $(FRAC_WIDTHS); do \
	  aig=stages_$$width.aig; \
	  ( cd $(1) && yosys -q -l yosys_$$width.log -p "plugin -i slang; \
	      read_slang --top interp_stages -G FRAC_BITS=$$width dholak_pkg.sv interp_channel.sv \
	        interp_channel_reference.sv interp_stages.sv; \
	      prep -top interp_stages; flatten; techmap; opt -fast; aigmap; write_aiger -zinit $$aig" ) || exit 1; \
	  outputs=$$(cd $(1) && yosys-abc -c "read $$aig; print_stats" | sed -n 's,.*i/o = *[0-9]*/ *\([0-9]*\).*,\1,p'); \
	  test "$$outputs" = $(INTERP_CHECKS) || { echo "F=$$width: $$outputs checks, not $(INTERP_CHECKS)"; exit 1; }; \
	  for check in $$(seq 0 $$(($(INTERP_CHECKS) - 1))); do \
	    verdict=$$(cd $(1) && yosys-abc -c "read $$aig; strash; cone -O $$check; strash; iprove" \
	      | grep -o 'UNSATISFIABLE\|SATISFIABLE\|UNDECIDED' | head -1); \
	    echo "F=$$width check $$check: $${verdict:-no verdict}" | tee -a $(1)/summary.txt; \
	    test "$$verdict" = UNSATISFIABLE || status=1; \
	  done; \
	done; \
	exit $$status
endef

interp_equal: rtl/dholak_pkg.sv rtl/interp_channel.sv formal/interp_stages.sv
	$(call interp_stages,$(FORMAL)/interp_equal,rtl/interp_channel.sv)
	@echo "interp_equal: every stage check holds at F = $(FRAC_WIDTHS)"

# A candidate whose carry register drops its top bit must fail check 5
interp_equal_fault: rtl/dholak_pkg.sv rtl/interp_channel.sv formal/interp_stages.sv
	mkdir -p $(FORMAL_FAULT)
	sed 's/LERP_CARRY_TOP   = top_bit(LERP_MASK\[MAX_LEVEL\]\[1\], SUM_BITS)/LERP_CARRY_TOP   = top_bit(LERP_MASK[MAX_LEVEL][1], SUM_BITS - 1)/' \
	  rtl/interp_channel.sv > $(FORMAL_FAULT)/interp_channel.sv
	! cmp -s rtl/interp_channel.sv $(FORMAL_FAULT)/interp_channel.sv
	! $(MAKE) --no-print-directory interp_stages_run RUN_DIR=$(FORMAL_FAULT)/interp_equal \
	    RUN_CANDIDATE=$(FORMAL_FAULT)/interp_channel.sv FRAC_WIDTHS=7
	grep -q 'F=7 check 5: SATISFIABLE' $(FORMAL_FAULT)/interp_equal/summary.txt
	@echo "interp_equal_fault: check 5 fails with the carry's top bit dropped, as it must"

.PHONY: interp_stages_run
interp_stages_run:
	$(call interp_stages,$(RUN_DIR),$(RUN_CANDIDATE))

# The 3.0 compare of the write level against the new window compare, and
# the flag against a 3.0 flag register, in every state after the write side
# is cleared
hold_level: rtl/vout_fifo.sv formal/hold_level.sby formal/hold_level.sv
	mkdir -p $(FORMAL)
	cd formal && sby -f -d $(FORMAL)/hold_level hold_level.sby > /dev/null || true
	grep 'summary: \(engine_0\|  failed\)\|DONE' $(FORMAL)/hold_level/logfile.txt
	grep -q '^PASS' $(FORMAL)/hold_level/status

# The same proof on a copy whose hold pointer stands one word off must fail
# on a counterexample
hold_level_fault: rtl/vout_fifo.sv formal/hold_level.sby formal/hold_level.sv
	mkdir -p $(FORMAL_FAULT)
	sed -e "s/HOLD_START = 8'd0 - HOLD_WORDS;/HOLD_START = 8'd1 - HOLD_WORDS;/" rtl/vout_fifo.sv > $(FORMAL_FAULT)/vout_fifo.sv
	test "$$(grep -c "HOLD_START = 8'd1 - HOLD_WORDS;" $(FORMAL_FAULT)/vout_fifo.sv)" = 1
	sed -e 's,^\.\./rtl/vout_fifo\.sv,$(FORMAL_FAULT)/vout_fifo.sv,' -e 's,^\.\./,$(CURDIR)/,' \
	    -e 's,^hold_level\.sv,$(CURDIR)/formal/hold_level.sv,' formal/hold_level.sby > $(FORMAL_FAULT)/hold_level.sby
	sby -f -d $(FORMAL_FAULT)/hold_level $(FORMAL_FAULT)/hold_level.sby > /dev/null || true
	grep 'summary: \(engine_0\|  failed\)\|DONE' $(FORMAL_FAULT)/hold_level/logfile.txt
	grep -q '^FAIL' $(FORMAL_FAULT)/hold_level/status
	@echo "hold_level_fault: the proof fails with the hold pointer one word off, as it must"

# A frame start that the output FIFO cannot store keeps the frame's later
# data words out of the RAM up to the next start, from any state after the
# write side is cleared
start_kept: rtl/vout_fifo.sv formal/start_kept.sby formal/start_kept.sv
	mkdir -p $(FORMAL)
	cd formal && sby -f -d $(FORMAL)/start_kept start_kept.sby > /dev/null || true
	grep 'summary: \(engine_0\|  failed\)\|DONE' $(FORMAL)/start_kept/logfile.txt
	grep -q '^PASS' $(FORMAL)/start_kept/status

# The same proof must fail on a copy that stores the frame's later words, and
# on one that loses the start only when the FIFO is full, not when the start
# meets the owed abort marker
START_KEPT_FAULTS = no_skip no_marker

start_kept_fault: rtl/vout_fifo.sv formal/start_kept.sby formal/start_kept.sv
	mkdir -p $(FORMAL_FAULT)
	sed -e 's/assign skip       = wr_valid \&\& frame_lost \&\& !wr_data\[60\];/assign skip       = 1'"'"'b0;/' \
	  rtl/vout_fifo.sv > $(FORMAL_FAULT)/vout_fifo_no_skip.sv
	sed -e 's/assign start_lost = start_in \&\& (write_full || marker_owed);/assign start_lost = start_in \&\& write_full;/' \
	  rtl/vout_fifo.sv > $(FORMAL_FAULT)/vout_fifo_no_marker.sv
	for fault in $(START_KEPT_FAULTS); do \
	  ! cmp -s rtl/vout_fifo.sv $(FORMAL_FAULT)/vout_fifo_$$fault.sv || { echo "start_kept_fault: $$fault left the RTL unchanged"; exit 1; }; \
	  sed -e "s,^\.\./rtl/vout_fifo\.sv,vout_fifo.sv $(FORMAL_FAULT)/vout_fifo_$$fault.sv," -e 's,^\.\./,$(CURDIR)/,' \
	      -e 's,^start_kept\.sv,$(CURDIR)/formal/start_kept.sv,' formal/start_kept.sby > $(FORMAL_FAULT)/start_kept_$$fault.sby; \
	  sby -f -d $(FORMAL_FAULT)/start_kept_$$fault $(FORMAL_FAULT)/start_kept_$$fault.sby > /dev/null || true; \
	  grep 'summary: \(engine_0\|  failed\)\|DONE' $(FORMAL_FAULT)/start_kept_$$fault/logfile.txt; \
	  grep -q '^FAIL' $(FORMAL_FAULT)/start_kept_$$fault/status || { echo "start_kept_fault: $$fault was not caught"; exit 1; }; \
	done
	@echo "start_kept_fault: the proof fails on both faults, as it must"

# ============================================================================
# Testbench at another core period
# ============================================================================

# Every run of design.json's bench with core_clk at PERIOD_NS, the other
# clocks as stated: make bench_period PERIOD_NS=0.8. Each run gets the
# sign-off command's plusargs (its seed, the entry, +period_ns last) and a
# log of its own. summary.txt gives each run's verdict and throughput, and
# the target fails where a run does.

.PHONY: bench_period

PERIOD_NS       ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_PERIOD_DIR = build/bench_period_$(PERIOD_NS)

bench_period:
	rm -rf $(BENCH_PERIOD_DIR) && mkdir -p $(BENCH_PERIOD_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_PERIOD_DIR)/runs.txt
	printf '%-44s %-8s %s\n' Run Verdict Mpix/s > $(BENCH_PERIOD_DIR)/summary.txt
	status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(BENCH_PERIOD_DIR)/run.$$name.log; \
	  ( $(call simulate,dholak_od_tb,$$log,$(RTL_FILES) models/*.sv tb/cells/icg_cell.sv $(BENCH_FILES) \
	      +verilator+seed+1 $$plusargs +period_ns=$(PERIOD_NS)) ) < /dev/null; run_status=$$?; \
	  verdict=PASS; \
	  if [ $$run_status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    verdict=FAIL; status=1; \
	  fi; \
	  figure=$$(awk '$$1 == "FIGURE" && $$2 == "mpix_per_s" {print $$3}' $$log); \
	  printf '%-44s %-8s %s\n' "$$name" $$verdict "$${figure:--}" >> $(BENCH_PERIOD_DIR)/summary.txt; \
	done < $(BENCH_PERIOD_DIR)/runs.txt; \
	cat $(BENCH_PERIOD_DIR)/summary.txt; \
	grep -h 'BENCH FAIL' $(BENCH_PERIOD_DIR)/run.*.log; \
	echo "bench_period: core_clk at $(PERIOD_NS) ns, $$(grep -c ' PASS ' $(BENCH_PERIOD_DIR)/summary.txt) of $$(wc -l < $(BENCH_PERIOD_DIR)/runs.txt) runs pass"; \
	exit $$status

# ============================================================================
# Output FIFO restart fault
# ============================================================================

# A read side that sends the words ahead of the first frame start after a
# restart must fail reset_min. The fault is applied to a copy of the RTL.
FAULT_DIR = build/fault_vout_aligned

.PHONY: fault_vout_aligned

fault_vout_aligned:
	rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	cp -r rtl $(FAULT_DIR)/rtl
	patch -s -d $(FAULT_DIR) -p1 < tests/faults/vout_aligned.patch
	( $(call simulate,dholak_od_tb,$(FAULT_DIR)/reset_min.log,$(addprefix $(FAULT_DIR)/,$(RTL_FILES)) \
	    models/*.sv tb/cells/icg_cell.sv $(BENCH_FILES) \
	    +verilator+seed+1 +test=reset_min +verilator+rand+reset+2 +period_ns=0.8) ) < /dev/null || true
	grep -h 'BENCH FAIL' $(FAULT_DIR)/reset_min.log
	grep -q 'BENCH FAIL.*without vout_sof after the output FIFO restarted' $(FAULT_DIR)/reset_min.log
	@echo "fault_vout_aligned: reset_min fails on the fault, as it must"

# ============================================================================
# SRAM macro access checks and LUT read reuse
# ============================================================================

# tb/od_macro_checks.sv, bound to the macro models in the testbench, fails a
# run on a macro clock edge without an access at that pin, and on a LUT bank
# read that repeats the bank's own last read with no write to the bank or
# core reset between. Each fault below is a patch in tests/faults/ applied to
# a copy of the RTL, and the run on it must fail on the named check.

.PHONY: macro_checks fault_macro_gate fault_lut_reuse_off reuse_rewrite fault_reuse_rewrite

# The sign-off design check refuses a bind in design.json's bench, so the
# checks run here, on every run of that bench at both grades
macro_checks:
	$(MAKE) --no-print-directory bench_period PERIOD_NS=0.8
	$(MAKE) --no-print-directory bench_period PERIOD_NS=$(GRADE_PERIOD_NS)

# $(call patched_rtl,NAME): build/fault_NAME/rtl, patched with tests/faults/NAME.patch
patched_rtl = rm -rf build/fault_$(1) && mkdir -p build/fault_$(1) && cp -r rtl build/fault_$(1)/rtl && \
              patch -s -d build/fault_$(1) -p1 < tests/faults/$(1).patch

# $(call bench_fault,NAME,PLUSARGS,FAILURE): one testbench run on the patched
# copy, whose log must hold FAILURE
bench_fault = $(call patched_rtl,$(1)) && \
              { ( $(call simulate,dholak_od_tb,build/fault_$(1)/run.log,$(addprefix build/fault_$(1)/,$(RTL_FILES)) \
                    models/*.sv tb/cells/icg_cell.sv $(BENCH_FILES) +verilator+seed+1 $(2) +period_ns=0.8) ) \
                  < /dev/null > /dev/null || true; } && \
              { grep -h -m 1 'FAIL' build/fault_$(1)/run.log || echo "$(1): the run did not fail"; } && \
              grep -q '$(3)' build/fault_$(1)/run.log

# One LUT bank gate, and the output FIFO's read gate on pix_out_clk, each
# with its enable tied high, and one prefetch gate clocked on the falling
# edge of core_clk
fault_macro_gate:
	@$(call bench_fault,lut_gate_open,+test=malformed_video,MACRO CLOCK FAIL dholak_od_tb.dut.u_lut_region.u_banks.g_bank\[5\].u_bank.u_macro.u_lut_bank_check.u_clock_check: clk edge at [0-9.]* ns without an access (ce_in 0))
	@$(call bench_fault,vout_read_gate_open,+test=malformed_video,MACRO CLOCK FAIL dholak_od_tb.dut.u_vout_fifo.u_ram.u_macro.u_read_clock_check: rclk edge at [0-9.]* ns without an access (ren_in 0))
	@$(call bench_fault,prefetch_clock_inverted,+test=malformed_video,MACRO CLOCK FAIL dholak_od_tb.dut.u_stream_region.u_reader.g_frame\[1\].u_odd.u_macro.u_clock_check: clk edge at [0-9.]* ns off the rising edge of its clock)
	@echo "fault_macro_gate: the three runs fail on the clock edge checks, as they must"

# tb/od_blank_sleep.sv, bound to clock_ctrl, fails a run on an edge of the
# codec or output region's clock in a drained vertical blank. The fault
# inverts the output pairing's busy flag where it enters the output enable,
# which changes power alone.
.PHONY: fault_blank_sleep

fault_blank_sleep:
	@$(call bench_fault,output_busy_inverted,+test=workload,BLANK SLEEP FAIL dholak_od_tb.dut.u_clock_ctrl.u_blank_sleep_check: output region clock edge at [0-9.]* ns)
	@echo "fault_blank_sleep: the run fails on the output region's clock in blank, as it must"

# The LUT banks read every pixel again
fault_lut_reuse_off:
	@$(call bench_fault,lut_reuse_off,+test=malformed_video,LUT READ FAIL dholak_od_tb.dut.u_lut_region.u_banks.g_bank\[[0-9]*\].u_bank.u_macro.u_lut_bank_check: read of address [0-9]* at [0-9.]* ns repeats the bank)
	@echo "fault_lut_reuse_off: the run fails on the repeated read check, as it must"

# A flat field, a LUT packet that rewrites its cell, then the same field, in
# tb/od_reuse_tb.sv. It must fail on two patched copies: where a LUT write
# leaves the bank's last-read-valid flop set, at the first pixel after the
# packet, and where the reuse is off, on the count of bank reads.
REUSE_FILES = models/*.sv tb/cells/icg_cell.sv tb/od_model_pkg.sv tb/od_stimulus_pkg.sv tb/od_axi_memory.sv \
              tb/od_reuse_tb.sv

# $(call reuse_run,RTL_DIR,LOG)
reuse_run = ( $(call simulate,od_reuse_tb,$(2),$(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(REUSE_FILES) \
                +verilator+seed+1 +test=flat_rewrite +period_ns=0.8) ) < /dev/null > /dev/null; \
            status=$$?; \
            grep -h '^[0-9.]* ns: \|^BENCH' $(2) | cut -c1-240; \
            test $$status -eq 0 && test "$$(tail -n 1 $(2))" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(2)

reuse_rewrite:
	@mkdir -p build/reuse
	@$(call reuse_run,rtl,build/reuse/flat_rewrite.log)

fault_reuse_rewrite:
	@$(call patched_rtl,lut_write_keeps_valid)
	@if $(call reuse_run,build/fault_lut_write_keeps_valid/rtl,build/fault_lut_write_keeps_valid/flat_rewrite.log); then \
	  echo "fault_reuse_rewrite: flat_rewrite passes with the write leaving the flop set"; exit 1; \
	fi
	@grep -q 'BENCH FAIL [0-9.]* ns: frame 2 pixel 0 (x 0, y 0, BLEND [0-9a-f]*): seen' build/fault_lut_write_keeps_valid/flat_rewrite.log
	@$(call patched_rtl,lut_reuse_off)
	@if $(call reuse_run,build/fault_lut_reuse_off/rtl,build/fault_lut_reuse_off/flat_rewrite.log); then \
	  echo "fault_reuse_rewrite: flat_rewrite passes with the reuse off"; exit 1; \
	fi
	@grep -q 'BENCH FAIL [0-9.]* ns: four banks of each channel rewritten: [0-9]* bank reads in the flat frame after 12 banks were written' \
	  build/fault_lut_reuse_off/flat_rewrite.log
	@echo "fault_reuse_rewrite: flat_rewrite fails on both faults, as it must"

# ============================================================================
# SRAM macro activity
# ============================================================================

# Clock edges, reads and writes per microsecond at every macro clock pin, in
# the workload's active and blank windows and over the whole run, on the RTL
# with core_clk at PERIOD_NS: make macro_activity PERIOD_NS=0.8888. The
# edges times the clock-pin energy of the Liberty views give each macro
# type's clock-pin power in each window. Where POWER_RUN names a sign-off
# folder, its own Liberty copies are read, and that power is set against
# each macro's internal power in its report.

.PHONY: macro_activity

MACRO_ACTIVITY_DIR = build/macro_activity_$(PERIOD_NS)
POWER_RUN         ?=

macro_activity:
	rm -rf $(MACRO_ACTIVITY_DIR) && mkdir -p $(MACRO_ACTIVITY_DIR)
	$(call simulate,dholak_od_tb,$(MACRO_ACTIVITY_DIR)/workload.log,\
	  $(RTL_FILES) models/*.sv tb/cells/icg_cell.sv $(BENCH_FILES) scripts/macro_activity.sv \
	  +verilator+seed+1 +test=workload +period_ns=$(PERIOD_NS) \
	  +macro_activity=$(MACRO_ACTIVITY_DIR)/events.txt)
	$(call bench_passed,$(MACRO_ACTIVITY_DIR)/workload.log)
	python3 scripts/macro_activity.py --events $(MACRO_ACTIVITY_DIR)/events.txt \
	  --log $(MACRO_ACTIVITY_DIR)/workload.log --out-dir $(MACRO_ACTIVITY_DIR) \
	  $(if $(POWER_RUN),--power-run $(POWER_RUN),$(addprefix --liberty ,$(MACRO_LIBS)))

# Two macro_activity folders side by side, such as an earlier release's and
# this one's at the same period: per pin and per macro type the edges, reads
# and writes per microsecond in each window, and the clock-pin power by type:
# make macro_activity_compare BEFORE=DIR AFTER=build/macro_activity_0.8

.PHONY: macro_activity_compare

BEFORE ?=
AFTER  ?=
MACRO_COMPARE_DIR = build/macro_activity_compare

macro_activity_compare:
	test -n "$(BEFORE)" && test -n "$(AFTER)" \
	  || { echo "macro_activity_compare: give BEFORE= and AFTER=, two make macro_activity folders"; exit 1; }
	mkdir -p $(MACRO_COMPARE_DIR)
	python3 scripts/macro_activity_compare.py $(BEFORE) $(AFTER) \
	  --out $(MACRO_COMPARE_DIR)/$(notdir $(abspath $(AFTER))).txt

# Share of LUT bank reads that repeat the bank's own last read address with
# no write to the bank and no core reset between, on the workload at
# PERIOD_NS, in the active and blank windows

.PHONY: lut_reuse

LUT_REUSE_DIR = build/lut_reuse_$(PERIOD_NS)

lut_reuse:
	rm -rf $(LUT_REUSE_DIR) && mkdir -p $(LUT_REUSE_DIR)
	$(call simulate,dholak_od_tb,$(LUT_REUSE_DIR)/workload.log,\
	  $(RTL_FILES) models/*.sv tb/cells/icg_cell.sv $(BENCH_FILES) scripts/lut_reuse.sv \
	  +verilator+seed+1 +test=workload +period_ns=$(PERIOD_NS) \
	  +lut_reuse=$(LUT_REUSE_DIR)/events.txt)
	$(call bench_passed,$(LUT_REUSE_DIR)/workload.log)
	python3 scripts/lut_reuse.py --events $(LUT_REUSE_DIR)/events.txt \
	  --log $(LUT_REUSE_DIR)/workload.log --out $(LUT_REUSE_DIR)/lut_reuse.txt

# Power by group and the macros' share by type and instance, from sign-off
# folders given as GRADE=FOLDER. Each macro counts with its Liberty power and
# the power.macro_mw of the limits, as in the sign-off's own sum.

.PHONY: macro_power

POWER_RUNS ?= 1.25GHz=build/signoff/$(TOP) 1.125GHz=build/signoff/$(TOP)_1125

macro_power:
	mkdir -p build/macro_power
	python3 scripts/macro_power.py $(POWER_RUNS) --limits signoff/$(TOP).limits.toml \
	  --out build/macro_power/macro_power.txt

# ============================================================================
# Directed tests of the faster grade
# ============================================================================

# Each run of od_grade_tb has a log of its own in GRADE_DIR and a row in its
# summary.txt. A run passes only with the simulator's exit 0, its GRADE PASS
# line and no failure line; a run that stops without a verdict fails. Every
# test ends itself on a watchdog in simulated time. Another RTL is tested
# with GRADE_RTL=DIR, a folder with the sources and their files.f.

.PHONY: grade_tests grade_lut_behind_hold grade_truncated_line grade_reset_in_hold grade_reset_in_blank \
        grade_hold_margin

GRADE_RTL ?= rtl
GRADE_DIR ?= build/grade

GRADE_RTL_FILES = $(patsubst rtl/%,$(GRADE_RTL)/%,$(filter %.sv %.v,$(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(GRADE_RTL)/files.f)))
GRADE_FILES     = $(GRADE_RTL_FILES) models/*.sv tb/cells/icg_cell.sv tb/od_model_pkg.sv tb/od_stimulus_pkg.sv \
                  tb/od_axi_memory.sv tb/od_grade_tb.sv

# $(call grade_run,RUN,PLUSARGS)
grade_run = mkdir -p $(GRADE_DIR); log=$(GRADE_DIR)/$(1).log; start=$$(date +%s); \
            ( $(call simulate,od_grade_tb,$$log,$(GRADE_FILES) +verilator+seed+1 $(2)) ) < /dev/null; \
            status=$$?; seconds=$$(( $$(date +%s) - start )); verdict=FAIL; \
            if [ $$status -eq 0 ] && grep -q '^GRADE PASS' $$log && ! grep -q 'GRADE FAIL\|BENCH FAIL' $$log; then \
              verdict=PASS; \
            fi; \
            reason=$$(grep -h -m1 'GRADE FAIL\|BENCH FAIL' $$log | cut -c1-200); \
            if [ $$verdict = FAIL ] && [ -z "$$reason" ]; then reason="no verdict (exit $$status)"; fi; \
            printf '%-28s %-7s %4s s  %s\n' $(1) $$verdict $$seconds "$$reason" | tee -a $(GRADE_DIR)/summary.txt; \
            grep -h '^FIGURE' $$log; \
            test $$verdict = PASS

grade_lut_behind_hold:
	@$(call grade_run,lut_behind_hold,+test=lut_behind_hold +period_ns=0.8 +out_mhz=591)

grade_truncated_line:
	@status=0; \
	( $(call grade_run,truncated_line_0.8,+test=truncated_line +period_ns=0.8) ) || status=1; \
	( $(call grade_run,truncated_line_0.8888,+test=truncated_line +period_ns=0.8888) ) || status=1; \
	exit $$status

grade_reset_in_hold:
	@status=0; \
	for domain in core pix_in pix_out mem; do \
	  ( $(call grade_run,reset_in_hold_$$domain,+test=reset_in_hold +domain=$$domain +period_ns=0.8 +out_mhz=591) ) \
	    || status=1; \
	done; \
	exit $$status

grade_reset_in_blank:
	@status=0; \
	for domain in pix_in pix_out; do \
	  ( $(call grade_run,reset_in_blank_$$domain,+test=reset_in_blank +domain=$$domain +period_ns=0.8 +out_mhz=591) ) \
	    || status=1; \
	done; \
	exit $$status

grade_hold_margin:
	@status=0; \
	( $(call grade_run,hold_margin_591,+test=hold_margin +period_ns=0.8 +out_mhz=591) ) || status=1; \
	( $(call grade_run,hold_margin_597,+test=hold_margin +period_ns=0.8 +out_mhz=597) ) || status=1; \
	exit $$status

GRADE_TESTS = grade_lut_behind_hold grade_truncated_line grade_reset_in_hold grade_reset_in_blank grade_hold_margin

# The two function faults of release 3.0 must show on its RTL, taken from its
# release commit: the LUT packet behind a held word uses the new table, and
# a LUT packet behind a cut line hangs the input.
GRADE_RTL_3_0 = build/rtl_3_0
RELEASE_3_0   = 8872273

.PHONY: grade_faults_3_0

grade_faults_3_0:
	rm -rf $(GRADE_RTL_3_0) build/grade_3_0 && mkdir -p $(GRADE_RTL_3_0)
	git archive $(RELEASE_3_0) rtl | tar -x -C $(GRADE_RTL_3_0) --strip-components=1
	@status=0; \
	for test in grade_lut_behind_hold grade_truncated_line; do \
	  if $(MAKE) --no-print-directory $$test GRADE_RTL=$(GRADE_RTL_3_0) GRADE_DIR=build/grade_3_0; then \
	    echo "grade_faults_3_0: $$test passes on release 3.0, so it does not catch the fault"; status=1; \
	  else \
	    echo "grade_faults_3_0: $$test fails on release 3.0, as it must"; \
	  fi; \
	done; \
	exit $$status

grade_tests:
	@mkdir -p $(GRADE_DIR) && rm -f $(GRADE_DIR)/summary.txt
	@status=0; \
	for test in $(GRADE_TESTS); do \
	  $(MAKE) --no-print-directory $$test GRADE_RTL=$(GRADE_RTL) GRADE_DIR=$(GRADE_DIR) > /dev/null 2>&1 || status=1; \
	done; \
	echo "Directed tests of the faster grade on $(GRADE_RTL)"; \
	printf '%-28s %-7s %6s  %s\n' Run Verdict Time Failure; \
	cat $(GRADE_DIR)/summary.txt; \
	grep -h '^FIGURE' $(GRADE_DIR)/*.log; \
	echo "grade_tests: $$(grep -c ' PASS ' $(GRADE_DIR)/summary.txt) of $$(wc -l < $(GRADE_DIR)/summary.txt) runs pass"; \
	exit $$status

# ============================================================================
# Functional ECO on the routed layout
# ============================================================================

# Release 1.1 was made so (commit ec6c446). A change is given as a patch of
# the sources: make eco_gds ECO_PATCH=FILE. The spare cells stay as they are.

.PHONY: eco_source eco_synth eco_layout eco_gds eco_paths eco_clock_report \
        eco_check_floorplan eco_check_spares eco_checks eco_picture

# The copy holds what synthesis, the testbench and the project checks read
ECO_TREE   = Makefile design.json rtl tb models constraints tools scripts flow
ECO_INPUTS = $(shell find $(ECO_TREE) -type f | sort)

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------

eco_source: $(ECO)/design.json
eco_synth: $(ECO)/synth.v

$(ECO_STAMPS)/source.sha: $(ECO_PATCH) $(ECO_INPUTS) FORCE
	$(update_stamp)

# The testbench description is rewritten with paths into the copy, for
# sign-off from the project's root
$(ECO)/design.json: $(ECO_STAMPS)/source.sha
	test -n "$(ECO_PATCH)" || { echo "name the change: ECO_PATCH=FILE"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	sed -e 's,"\(rtl\|tb\)\([/"]\),"$(ECO_SRC)/\1\2,g' $(ECO_SRC)/design.json > $@

$(ECO)/synth.v: $(ECO)/design.json
	$(RUN_ECO_SYNTH)

# The changed cones as database edits, from both netlists
ECO_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
           $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(ECO)/cones.tcl: $(BUILD)/synth.v $(ECO)/synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(BUILD)/synth.v --new $(ECO)/synth.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(CELL_LIBS)) \
	  --tcl $@.new --report $(ECO)/cones.txt
	mv $@.new $@

# ----------------------------------------------------------------------------
# Layout: the routed database, patched, repaired and streamed
# ----------------------------------------------------------------------------

eco_layout: $(ECO)/eco.odb
eco_gds: $(ECO)/final.gds $(ECO)/final.v $(ECO)/final.spef $(ECO)/scan_chains.txt

$(ECO)/start.odb: $(BUILD)/eco.odb
	mkdir -p $(@D)
	cp $< $@

$(ECO_STAMPS)/route.sha: $(ECO)/start.odb $(ECO)/cones.tcl flow/functional_eco.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(ECO)/route.odb: $(ECO_STAMPS)/route.sha
	$(call run_layout_in,$(ECO),functional_eco)

$(ECO_STAMPS)/eco.sha: $(ECO)/route.odb flow/eco.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(ECO)/eco.odb: $(ECO_STAMPS)/eco.sha
	$(call run_layout_in,$(ECO),eco)

$(ECO_STAMPS)/final.sha: $(ECO)/eco.odb flow/final.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(ECO)/final.def: $(ECO_STAMPS)/final.sha
	$(call run_layout_in,$(ECO),final)

$(ECO)/final.v: $(ECO)/final.def

$(ECO_STAMPS)/extract.sha: $(ECO)/eco.odb flow/extract.tcl $(LAYOUT_INPUTS) FORCE
	$(update_stamp)

$(ECO)/final.spef: $(ECO_STAMPS)/extract.sha
	$(call run_layout_in,$(ECO),extract)

$(ECO_STAMPS)/gds.sha: $(ECO)/final.def flow/stream_gds.py tools/tools.mk FORCE
	$(update_stamp)

$(ECO)/final.gds: $(ECO_STAMPS)/gds.sha
	$(call stream_in,$(ECO))

# The ECO adds no flop and leaves every scan connection as it was, and the
# ECO script stops on a patch that would add one, so the chains are the start's
$(ECO)/scan_chains.txt: $(BUILD)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------

# Worst paths through the blend stages, before and after
eco_paths: $(BUILD)/final.spef $(ECO)/final.spef flow/eco_paths.tcl
	$(call run_path_report,$(BUILD),slow)
	$(call run_path_report,$(BUILD),fast)
	$(call run_path_report,$(ECO),slow)
	$(call run_path_report,$(ECO),fast)

eco_clock_report: $(ECO)/final.spef flow/clock_report.tcl
	$(call run_clock_report_in,$(ECO),slow)
	$(call run_clock_report_in,$(ECO),fast)

eco_check_floorplan: $(ECO)/eco.odb $(ECO)/scan_chains.txt
	$(call run_check_floorplan_in,$(ECO),eco)

# The spare cells on the ECO's database, against the start's plan
$(ECO)/spare_plan.txt $(ECO)/spare_branches.txt: $(ECO)/%: $(BUILD)/%
	mkdir -p $(@D)
	cp $< $@

eco_check_spares: $(ECO)/eco.odb $(ECO)/spare_plan.txt $(ECO)/spare_branches.txt $(ECO)/scan_chains.txt
	mkdir -p $(ECO)/checks
	RESULTS_DIR=$(abspath $(ECO)) $(call run_check_spares,$(ECO)/checks/check_spares.log,)
	test "$$(tail -1 $(ECO)/checks/check_spares.log)" = "SPARE CHECK PASS"

# The project checks of the patched copy, on the ECO's netlist and layout
eco_checks: $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO)/scan_chains.txt
	RESULTS_DIR=$(abspath $(ECO)) $(MAKE) -C $(ECO_SRC) checks CHECK_STAGE=final BUILD=$(abspath $(ECO))

# The layout picture with the ECO's cells marked
eco_picture: $(ECO)/final.def
	$(PYTHON_EXE) flow/picture.py --def $(ECO)/final.def $(addprefix --lef ,$(STREAM_LEFS)) \
	  --highlight '^eco_' --out doc/layout_eco.png > $(ECO)/picture.log 2>&1 \
	  || { tail -20 $(ECO)/picture.log; exit 1; }
	grep 'cells marked' $(ECO)/picture.log
