# ============================================================================
# tools.mk  Tool commands of every flow stage
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS ?= 4

LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner cells as synthesis and placement read them, macros last
CELL_LIBS  = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
CELL_LIBS += $(foreach flavour,LVT RVT SLVT,$(wildcard \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_*.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_*.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_*.lib.gz))
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Placement may resize into any flavour, so the equivalence check reads all
EQ_LIBS = $(CELL_LIBS) $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib \
            $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_*.lib) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# tools/synth.tcl OUT_DIR: synth.v, synth_stages/ and the report on stdout
RUN_SYNTH = gatesyn --run-record $(BUILD)/synth.run.json tools/synth.tcl $(BUILD) \
              > $(BUILD)/synth.log 2>&1 \
            || { tail -40 $(BUILD)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# The tree builder spends skew on setup unless it is bounded. The bound
# leaves room under the 80 ps target for what routing adds.
export CTS_ARGS = -max_skew 40

# $(call run_layout,STAGE): flow/STAGE.tcl in one session, from the root
run_layout = laypnr -threads $(THREADS) -exit flow/$(1).tcl \
               > $(BUILD)/$(1).log 2>&1 \
             || { tail -40 $(BUILD)/$(1).log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQ_DIR = $(BUILD)/equivalence

# $(call drop_scan_out,IN,OUT): a netlist without the scan outputs, which
# the RTL ties low and only the stitched netlist drives
drop_scan_out = sed -e '/^module $(TOP)/,/;/{s/, *scan_out\>//;s/\<scan_out *,//;}' \
                    -e '/^ *wire \(\[[0-9:]*\] \)\{0,1\}scan_out;/d' \
                    -e 's/^\( *\)output \(\[[0-9:]*\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
                    $(1) > $(2)

# Registers pair by name with the reference, which holds the RTL as
# synthesis read it in word cells. Every clock is listed. Crossings and
# glitches are left to the crossing check, so the control rule is off, and
# scan is held in functional mode.
define EQ_JOB
input_paths:
  - in/ref.v
  - in/net.v
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]
registers: paired
coarse_cells: words
clock: [core_clk, pix_in_clk, pix_out_clk, mem_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 1800
endef
export EQ_JOB

empty :=
space := $(empty) $(empty)
comma := ,

# eqcheck refuses inputs in its working folder and paths through a link, so
# it runs in the real folder with its inputs one folder below.
eq_run = printf '%s\n' "$$EQ_JOB" > $(EQ_DIR)/job.yaml && \
         cd $$(realpath $(EQ_DIR)) && \
         { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
           tail -20 eqcheck.log; test $$status -eq 0; }

# ----------------------------------------------------------------------------
# Clock report and hand-off views
# ----------------------------------------------------------------------------

# $(call run_clock_report,CORNER[,CORE_PERIOD_PS]): flow/clock_report.tcl at one
# corner, at the 1.25 GHz grade or at the core period given
run_clock_report = $(if $(2),CORE_PERIOD_PS=$(2)) CLOCK_CORNER=$(1) laypnr -threads $(THREADS) \
                     -exit flow/clock_report.tcl > $(BUILD)/clock_report_$(1)$(2).log 2>&1; status=$$?; \
                   sed -n '/^Clock report of/,/^Startpoint/p' $(BUILD)/clock_report_$(1)$(2).log \
                     | grep -v '^Startpoint'; \
                   tail -1 $(BUILD)/clock_report_$(1)$(2).log; test $$status -eq 0

# $(call run_timing_model,CORNER): flow/handoff_model.tcl at one corner
run_timing_model = HANDOFF_CORNER=$(1) laypnr -threads $(THREADS) -exit flow/handoff_model.tcl \
                     > $(BUILD)/handoff_model_$(1).log 2>&1 \
                   || { tail -40 $(BUILD)/handoff_model_$(1).log; exit 1; }

# scripts/check_handoff.tcl in a fresh session: its table, faults and verdict
RUN_HANDOFF_CHECK = laypnr -threads $(THREADS) -exit scripts/check_handoff.tcl \
                      > $(BUILD)/handoff_check.log 2>&1; status=$$?; \
                    grep -v '^\(\[\|read \|generated-by\)' $(BUILD)/handoff_check.log; \
                    grep -q '^HANDOFF CHECK PASS' $(BUILD)/handoff_check.log && test $$status -eq 0

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE  ?= python3

STREAM_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_CELLS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# KLayout merges the cell layouts into the routed DEF with the platform's
# layer map. The fake SRAMs have no layout, so their cells stay empty.
RUN_STREAM = $(PYTHON_EXE) flow/stream_gds.py --def $(BUILD)/final.def \
               --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
               $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_CELLS)) \
               --allow-empty '^fake' --out $(BUILD)/final.gds > $(BUILD)/stream.log 2>&1 \
             || { tail -20 $(BUILD)/stream.log; exit 1; }

# ----------------------------------------------------------------------------
# Project checks: simulation and blank power
# ----------------------------------------------------------------------------

CHECK_THREADS ?= 3

# $(call simulate,TOP,LOG,FILES AND PLUSARGS): four-state RTL simulation.
# A testbench that fails may still exit 0, so the caller reads the log.
simulate = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
             --timescale 1ns/1ps --top $(1) $(3) > $(2) 2>&1 \
           || { tail -20 $(2); exit 1; }

# The same on a netlist at zero delay. The cell models carry a timescale of
# their own, which would round the testbench's clock edges, so one is forced.
simulate_netlist = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                     --timescale-override 1ns/1ps -nospecify --top $(1) $(3) > $(2) 2>&1 \
                   || { tail -20 $(2); exit 1; }

# $(call run_power,STAGE,ACTIVITY_DIR,LIMIT): scripts/blank_power.tcl
run_power = CHECK_STAGE=$(1) ACTIVITY_DIR=$(2) BLANK_POWER_PERCENT=$(3) \
              laypnr -threads $(CHECK_THREADS) -exit scripts/blank_power.tcl \
              > $(2)/power.log 2>&1; status=$$?; \
            sed -n '/^Window /,$$p' $(2)/power.log; \
            grep -h 'BLANK POWER FAIL' $(2)/power.log; \
            test $$status -eq 0

# ============================================================================
# Release 1.1 ECO and views of either layout
# ============================================================================

# Synthesis of the patched copy, run in the copy so that it reads the
# patched RTL: synth.v, words.v and synth_stages/ in the ECO folder
RUN_ECO_SYNTH = cd $(ECO_SRC) && gatesyn --run-record $(abspath $(ECO))/synth.run.json \
                  tools/synth.tcl $(abspath $(ECO)) > $(abspath $(ECO))/synth.log 2>&1 \
                || { tail -40 $(ECO)/synth.log; exit 1; }

# $(call synth_in,SRC,DIR): the same for any patched copy SRC, into DIR
synth_in = cd $(1) && gatesyn --run-record $(abspath $(2))/synth.run.json \
             tools/synth.tcl $(abspath $(2)) > $(abspath $(2))/synth.log 2>&1 \
           || { tail -40 $(2)/synth.log; exit 1; }

# $(call run_layout_in,DIR,STAGE): flow/STAGE.tcl on the layout in DIR
run_layout_in = RESULTS_DIR=$(1) laypnr -threads $(THREADS) -exit flow/$(2).tcl \
                  > $(1)/$(2).log 2>&1 \
                || { tail -40 $(1)/$(2).log; exit 1; }

# $(call run_clock_report_in,DIR,CORNER)
run_clock_report_in = RESULTS_DIR=$(1) CLOCK_CORNER=$(2) laypnr -threads $(THREADS) \
                        -exit flow/clock_report.tcl > $(1)/clock_report_$(2).log 2>&1; status=$$?; \
                      sed -n '/^Clock report of/,/^Startpoint/p' $(1)/clock_report_$(2).log \
                        | grep -v '^Startpoint'; \
                      tail -1 $(1)/clock_report_$(2).log; test $$status -eq 0

# $(call run_path_report,DIR,CORNER): worst paths through the blend stages
run_path_report = RESULTS_DIR=$(1) PATH_CORNER=$(2) laypnr -threads $(THREADS) \
                    -exit flow/eco_paths.tcl > $(1)/eco_paths_$(2).log 2>&1; status=$$?; \
                  sed -n '/^Worst/,/^Startpoint/p' $(1)/eco_paths_$(2).log | grep -v '^Startpoint'; \
                  test $$status -eq 0

# $(call run_status_paths,DIR,CORNER): status-flag paths and endpoint slacks
run_status_paths = RESULTS_DIR=$(1) PATH_CORNER=$(2) laypnr -threads $(THREADS) \
                     -exit flow/status_paths.tcl > $(1)/status_paths_$(2).log 2>&1; status=$$?; \
                   sed -n '/^Status flag paths/,/^Endpoints/p' $(1)/status_paths_$(2).log; \
                   test $$status -eq 0

# $(call run_path_nets,DIR,CORNER,ENDPOINTS,OUT): nets of the worst paths
run_path_nets = RESULTS_DIR=$(1) PATH_CORNER=$(2) ENDPOINT_LIST=$(abspath $(3)) PATH_NETS=$(abspath $(4)) \
                  laypnr -threads $(THREADS) -exit flow/path_nets.tcl > $(4).log 2>&1 \
                || { tail -20 $(4).log; exit 1; }

# $(call run_check_floorplan_in,DIR,STAGE)
run_check_floorplan_in = RESULTS_DIR=$(1) CHECK_STAGE=$(2) laypnr -threads $(THREADS) \
                           -exit flow/check_floorplan.tcl > $(1)/check_floorplan.log 2>&1 \
                         || { tail -40 $(1)/check_floorplan.log; exit 1; }

# $(call run_timing_model_in,DIR,CORNER,GRADE,CORE_PERIOD_PS): one corner at one
# core_clk grade
run_timing_model_in = CORE_PERIOD_PS=$(4) RESULTS_DIR=$(1) HANDOFF_CORNER=$(2) HANDOFF_GRADE=$(3) \
                        laypnr -threads $(THREADS) -exit flow/handoff_model.tcl \
                        > $(1)/handoff_model_$(2)_$(3).log 2>&1 \
                      || { tail -40 $(1)/handoff_model_$(2)_$(3).log; exit 1; }

# $(call run_handoff_sdc_in,DIR,GRADE,CORE_PERIOD_PS): both modes' SDC at one grade
run_handoff_sdc_in = CORE_PERIOD_PS=$(3) RESULTS_DIR=$(1) HANDOFF_GRADE=$(2) \
                       laypnr -threads $(THREADS) -exit flow/handoff_sdc.tcl \
                       > $(1)/handoff_sdc_$(2).log 2>&1 \
                     || { tail -40 $(1)/handoff_sdc_$(2).log; exit 1; }

# $(call run_port_hold,GRADE,CORE_PERIOD_PS[,SDC_DIR]): flow/port_hold.tcl, its
# table on stdout, on the source constraints or on the SDCs in SDC_DIR
run_port_hold = CORE_PERIOD_PS=$(2) PORT_HOLD_GRADE=$(1) $(if $(3),PORT_HOLD_SDC_DIR=$(3)) \
                  laypnr -threads $(THREADS) -exit flow/port_hold.tcl \
                  > $(BUILD)/port_hold_$(1)$(if $(3),_handoff).log 2>&1; status=$$?; \
                sed -n '/^Port hold at/,$$p' $(BUILD)/port_hold_$(1)$(if $(3),_handoff).log; \
                test $$status -eq 0

# $(call run_handoff_check_in,DIR)
run_handoff_check_in = RESULTS_DIR=$(1) laypnr -threads $(THREADS) -exit scripts/check_handoff.tcl \
                         > $(1)/handoff_check.log 2>&1; status=$$?; \
                       grep -v '^\(\[\|read \|generated-by\)' $(1)/handoff_check.log; \
                       grep -q '^HANDOFF CHECK PASS' $(1)/handoff_check.log && test $$status -eq 0

# $(call stream_in,DIR)
stream_in = $(PYTHON_EXE) flow/stream_gds.py --def $(1)/final.def \
              --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
              $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_CELLS)) \
              --allow-empty '^fake' --out $(1)/final.gds > $(1)/stream.log 2>&1 \
            || { tail -20 $(1)/stream.log; exit 1; }

# $(call run_check_spares,LOG,GROUP,EDITS): flow/check_spares.tcl on the
# final database, with GROUP's cells removed first where one is named and the
# spare edits of a metal-only change where given; prints the items and leaves
# the verdict line last in LOG
run_check_spares = SPARE_DROP_GROUP=$(2) SPARE_EDITS=$(3) laypnr -threads $(THREADS) -exit flow/check_spares.tcl \
                     > $(1) 2>&1; \
                   sed -n '/^Fault:/p; /^Spare check of/,$$p' $(1)

# $(call drop_spares,IN,OUT,KEEP): the netlist without the spare cells but
# those named in KEEP, their scan links and ties read as 0. eqcheck leaves
# every point whose cone reaches a register without partner undecided (a
# spare flop's QN reaches the next flop's SI, which scan_en = 0 masks), and
# refuses the undriven nets that removing them would leave. Stops unless
# exactly the kept spare instances are left.
drop_spares = awk -v keep="$(3)" 'BEGIN{split(keep, names, " "); for (i in names) kept[names[i]] = 1} \
                   /^ [A-Za-z0-9_]+ spare_g[0-9]+_[a-z0-9_]+ \(/{if (!($$2 in kept)) {skip=1; n++}} \
                   !skip{print} skip && /\);$$/{skip=0} END{if (n == 0) exit 1}' $(1) > $(2).cut \
              && sed -e 's/(spare_g[0-9]*_[a-z0-9_]*_scan)/(1\x27b0)/g' \
                     -e 's/(spare_g[0-9]*_tie[0-9]*_lo)/(1\x27b0)/g' $(2).cut > $(2) \
              && rm $(2).cut \
              && test "$$(grep -c '^ [A-Za-z0-9_]* spare_g[0-9]*_[a-z0-9_]* (' $(2))" -eq "$$(echo $(3) | wc -w)"
