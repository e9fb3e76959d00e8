# Physical design of cowlitz_pna with OpenROAD-flow-scripts.
# Each stage runs again only when the content of its inputs changes: scripts/stamp.py keeps a hash of them.

FLOW_HOME ?= /opt/orfs/flow
WORK      ?= build/flow
export TMPDIR ?= /tmp

WORK_DIR := $(abspath $(WORK))
RESULTS  := $(WORK_DIR)/results/ihp-sg13g2/cowlitz_pna/base
REPORTS  := $(WORK_DIR)/reports/ihp-sg13g2/cowlitz_pna/base
LOGS     := $(WORK_DIR)/logs/ihp-sg13g2/cowlitz_pna/base
STAMPS   := $(WORK_DIR)/stamps
HANDOFF  := build/handoff
HANDOFF_WORK := $(WORK_DIR)/handoff
ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK_DIR)
OPENROAD ?= openroad

# Settings from the flow configuration, unless given on the command line.
setting = $(or $($(1)),$(shell sed -n 's/^export $(1) *= *//p' flow/config.mk))
export COWLITZ_UTILIZATION := $(call setting,COWLITZ_UTILIZATION)
export COWLITZ_GROWTH      := $(call setting,COWLITZ_GROWTH)
export COWLITZ_CELL_AREA   := $(call setting,COWLITZ_CELL_AREA)
export COWLITZ_HALO        := $(call setting,COWLITZ_HALO)
export COWLITZ_CHANNEL     := $(call setting,COWLITZ_CHANNEL)
export COWLITZ_SCAN_CHAINS := $(call setting,COWLITZ_SCAN_CHAINS)
export MIN_ROUTING_LAYER   := $(call setting,MIN_ROUTING_LAYER)
export MAX_ROUTING_LAYER   := $(call setting,MAX_ROUTING_LAYER)
export STAMP_SETTINGS      := $(MAKEOVERRIDES)
export FLOW_HOME

# INPUTS BY STAGE
RTL              := $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS     := $(RTL) $(wildcard constraints/*.sdc) flow/config.mk flow/hooks/keep_clock_mux.tcl
FLOORPLAN_INPUTS := flow/config.mk $(wildcard flow/floorplan/*.py) \
                    $(addprefix flow/hooks/,feed_clock_mux.tcl make_tracks.tcl fastroute.tcl cut_rows.tcl scan_common.tcl \
                      scan_replace.tcl pdn.tcl)
PLACE_INPUTS     := flow/config.mk flow/floorplan/pins.tcl flow/hooks/post_global_place.tcl flow/hooks/place_clock_mux.tcl \
                    flow/hooks/scan_common.tcl flow/hooks/scan_stitch.tcl flow/hooks/spare_cells.tcl \
                    flow/hooks/connect_supplies.tcl
CTS_INPUTS       := flow/config.mk $(wildcard constraints/*.sdc) \
                    $(addprefix flow/hooks/,clock_trunk.tcl clock_balance.tcl clock_ports.tcl post_cts.tcl)
GRT_INPUTS       := flow/config.mk flow/hooks/pre_global_route.tcl flow/hooks/grt_layers.tcl flow/hooks/input_diodes.tcl \
                    flow/hooks/macro_diodes.tcl
ROUTE_INPUTS     := flow/config.mk flow/hooks/decap.tcl
ECO_INPUTS       := flow/config.mk flow/eco.tcl flow/eco.sh flow/hooks/grt_layers.tcl scripts/spef_split_nets.py scripts/reorder_wires.py $(wildcard constraints/*.sdc)
FINISH_INPUTS    := flow/config.mk

# A stage whose result is gone runs again.
ifeq ($(wildcard $(RESULTS)/1_synth.odb),)
  $(shell rm -f $(STAMPS)/synth.done)
endif
ifeq ($(wildcard $(RESULTS)/2_floorplan.odb),)
  $(shell rm -f $(STAMPS)/floorplan.done)
endif
ifeq ($(wildcard $(RESULTS)/3_place.odb),)
  $(shell rm -f $(STAMPS)/place.done)
endif
ifeq ($(wildcard $(RESULTS)/4_cts.odb),)
  $(shell rm -f $(STAMPS)/cts.done)
endif
ifeq ($(wildcard $(RESULTS)/5_1_grt.odb),)
  $(shell rm -f $(STAMPS)/grt.done)
endif
ifeq ($(wildcard $(RESULTS)/5_route.odb),)
  $(shell rm -f $(STAMPS)/route.done)
endif
ifeq ($(wildcard $(RESULTS)/5_4_eco.func.odb),)
  $(shell rm -f $(STAMPS)/eco.done)
endif
ifeq ($(wildcard $(RESULTS)/6_final.gds),)
  $(shell rm -f $(STAMPS)/finish.done)
endif

.PRECIOUS: $(STAMPS)/%.hash

.PHONY: all synth floorplan place cts grt route eco finish views unit-cells check-floorplan ci-flow timing clean-flow FORCE
all: finish views

$(STAMPS)/%.hash: FORCE
	@python3 scripts/stamp.py $@ $* $($(shell echo $* | tr a-z A-Z)_INPUTS)

# SYNTHESIS
synth: $(STAMPS)/synth.done $(REPORTS)/unit_cells.txt

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

# The count by unit comes from a hierarchical run of its own, since the flow synthesizes flat.
unit-cells: $(REPORTS)/unit_cells.txt

$(REPORTS)/unit_cells.txt: $(STAMPS)/synth.hash
	mkdir -p $(REPORTS) $(LOGS)
	UNIT_STDCELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	UNIT_MACRO_LIBS="$(wildcard /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib)" \
	UNIT_VERILOG_FILES="$(RTL)" UNIT_STAT_JSON=$(REPORTS)/unit_stat.json UNIT_ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_area.script \
	yosys -q -l $(LOGS)/unit_cells.log -c scripts/unit_cells.tcl
	python3 scripts/unit_cells.py $(REPORTS)/unit_stat.json > $@
	cat $@

# FLOORPLAN
# The outline is sized from the synthesized area, and the macros are placed by outline.py and macros.py
# in place of the flow's macro placer.
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) -python flow/floorplan/outline.py $(RESULTS)/1_synth.odb $(WORK_DIR)/outline.mk $(REPORTS)/outline.json
	$(ORFS) do-2_1_floorplan
	$(OPENROAD) -python flow/floorplan/macros.py $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb $(REPORTS)/macros.json
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# PLACEMENT
# Global placement, scan stitching by place, port buffering and repair, and detailed placement.
place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

# CLOCK TREE
# The trunk and its taps, the tree below them, the tap balance, the constraints read again on the tree,
# and timing repair at both corners.
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# ROUTING
# Global routing with repair and antenna diodes, then fill cells, detailed routing on Metal2 to Metal5.
grt: $(STAMPS)/grt.done

$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	rm -f $(RESULTS)/5_*
	$(ORFS) do-5_1_grt
	touch $@

route: $(STAMPS)/route.done

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ROUTED REPAIR
# Repair on extracted parasitics of what routing left: slew and capacitance, hold at both corners in func_a
# and in scan_shift, buffers at the scan ports. It reads the routed database and writes 5_route.odb, so it
# can run again on the same input.
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_WORK=$(RESULTS)/5_4_eco ECO_OUT=$(RESULTS)/5_route.odb \
	  COWLITZ_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) flow/eco.sh > $(LOGS)/5_4_eco.log 2>&1 \
	  || { tail -30 $(LOGS)/5_4_eco.log; exit 1; }
	grep -A3 "^eco .*:" $(LOGS)/5_4_eco.log | grep -v WARNING
	touch $@

# FINISHING
# Final database, netlist, SPEF (nominal extraction) and GDS. Nets named like an instance are renamed
# first, as Yosys cannot read such a netlist.
finish: $(STAMPS)/finish.done

$(STAMPS)/finish.done: $(STAMPS)/finish.hash $(STAMPS)/eco.done
	$(ORFS) clean_finish
	$(ORFS) do-6_1_fill
	RENAME_ODB=$(RESULTS)/6_1_fill.odb $(OPENROAD) -no_init -exit scripts/rename_nets.tcl
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

# Netlist and SDF at each corner for the gate-level simulations, one corner a session, on the hand-off's
# extraction of that corner.
VIEWS := $(WORK_DIR)/views/cowlitz_pna
views: $(VIEWS).slow.sdf $(VIEWS).fast.sdf

$(HANDOFF)/cowlitz_pna_slow.spef $(HANDOFF)/cowlitz_pna_fast.spef &: $(STAMPS)/handoff.done ;

$(VIEWS).%.sdf: $(STAMPS)/finish.done scripts/write_views.tcl $(HANDOFF)/cowlitz_pna_%.spef
	mkdir -p $(dir $(VIEWS))
	VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF)/cowlitz_pna_$*.spef VIEW_CORNER=$* VIEW_OUT=$(VIEWS) \
	  COWLITZ_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit -threads 4 scripts/write_views.tcl \
	  > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }

# CHECKS
# Reads the placed database as it stands, so that a setting given here is judged and not built.
check-floorplan:
	test -f $(RESULTS)/3_place.odb || { echo "no placed design in $(RESULTS): run make place"; exit 1; }
	$(OPENROAD) -python scripts/check_floorplan.py $(RESULTS)/3_place.odb $(REPORTS)/outline.json

ci-flow: $(STAMPS)/place.done
	rm -f $(LOGS)/ci_flow_*.log
	for mode in func_a func_b scan_shift flow; do \
	  CI_MODE=$$mode CI_RESULTS=$(RESULTS) FLOW_HOME=$(FLOW_HOME) COWLITZ_ROOT=$(CURDIR) \
	    $(OPENROAD) -no_init -exit -threads 2 scripts/ci_flow_check.tcl > $(LOGS)/ci_flow_$$mode.log 2>&1 & \
	done; wait
	python3 scripts/ci_flow_verdict.py $(LOGS)/ci_flow_*.log
	$(MAKE) --no-print-directory check-floorplan

# Clock latency report of the hand-off, every mode and corner, and the floorplan, utilization and scan
# checks on a later database. Both read the final database unless ODB (and SPEF) are given. The latency
# is timed on the hand-off's extraction of each corner, whose capacitance is scaled as sign-off scales its
# own. The flow's nominal extraction put the flops' mean arrival 51 ps early at the slow corner in run dev-3.
ODB  ?= $(RESULTS)/6_final.odb
SPEF ?= $(HANDOFF)/cowlitz_pna_{corner}.spef
.PHONY: latency-report check-final
latency-report:
	mkdir -p $(REPORTS)
	python3 scripts/latency_report.py --work $(REPORTS)/latency --odb $(ODB) $(if $(SPEF),--spef $(SPEF)) \
	  > $(REPORTS)/latency_report.txt; status=$$?; cat $(REPORTS)/latency_report.txt; exit $$status

check-final:
	$(OPENROAD) -python scripts/check_floorplan.py --final $(ODB) $(REPORTS)/outline.json $(REPORTS)/scan_excluded.txt

# Antenna ratios on the GDS with the SRAMs' own metal and gates, a diffusion counted only from the metal
# that joins it (specification, Antennas at the SRAMs). Takes about an hour.
GDS ?= $(RESULTS)/6_final.gds
ANTENNA_THREADS ?= 6
.PHONY: antenna-gds
antenna-gds:
	mkdir -p $(REPORTS)
	$(OPENROAD) -python scripts/antenna_gds.py $(GDS) $(ODB) $(WORK_DIR)/antenna_gds $(ANTENNA_THREADS) \
	  > $(REPORTS)/antenna_gds.txt 2>&1; status=$$?; grep '^MARKER' $(REPORTS)/antenna_gds.txt | head -20; \
	  grep -v '^MARKER' $(REPORTS)/antenna_gds.txt | tail -5; exit $$status

# Paths from the twiddle and gain SRAM outputs in shift, the ground of the shift hold exception on their inputs.
TABLE_MODE ?= scan_shift
.PHONY: shift-table-paths
shift-table-paths:
	mkdir -p $(REPORTS)
	TABLE_MODE=$(TABLE_MODE) TABLE_ODB=$(ODB) COWLITZ_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -exit -threads 4 scripts/shift_table_paths.tcl > $(REPORTS)/shift_table_paths.txt 2>&1; \
	  status=$$?; grep -v '^PATH' $(REPORTS)/shift_table_paths.txt | tail -4; exit $$status

# Scan flush through every chain and the four-state run after reset, on the final netlist.
NETLIST ?= $(VIEWS).v
.PHONY: scan-sim four-state
scan-sim:
	python3 scripts/scan_shift_sim.py $(NETLIST)

four-state:
	python3 scripts/four_state_sim.py $(NETLIST)

# Clock switch-over on the RTL and on the final netlist with SDF at both corners.
SDF_SLOW ?= $(VIEWS).slow.sdf
SDF_FAST ?= $(VIEWS).fast.sdf
.PHONY: switch-sim
switch-sim:
	python3 scripts/switch_sim.py --rtl --netlist $(NETLIST) --sdf-slow $(SDF_SLOW) --sdf-fast $(SDF_FAST)

# Setup slack of a stage's database in one mode, e.g. make timing STAGE=3_3_place_gp MODE=func_a
STAGE ?= 3_place
MODE  ?= func_a
timing:
	TIMING_MODE=$(MODE) TIMING_ODB=$(RESULTS)/$(STAGE).odb FLOW_HOME=$(FLOW_HOME) COWLITZ_ROOT=$(CURDIR) \
	  $(OPENROAD) -no_init -exit -threads 4 scripts/report_timing.tcl 2>&1 | tee $(REPORTS)/timing_$(STAGE)_$(MODE).txt | grep -E "^(SLACK|WORST|tns)|->"

clean-flow:
	rm -rf $(WORK_DIR)

# FORMAL
# The equivalence proofs of the surviving mutants, and the variants that each proof must reject.
.PHONY: proofs proof-variants
proofs:
	status=0; for proof in head_slot acc_active record_release cordic_angle twiddle_read; do formal/prove.sh $$proof || status=1; done; exit $$status

proof-variants:
	status=0; for variant in tests/cases/formal/*.patch; do formal/prove.sh $$variant || status=1; done; exit $$status

# HAND-OFF
# Every view of the final database in one folder, and the read-back of each view against that database. The
# views are built again only when the content of what they are made from changes, as the flow's stages are.
HANDOFF_JOBS    ?= 2
HANDOFF_THREADS ?= 3
HANDOFF_MODES   := func_a func_b scan_shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_INPUTS  := $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds \
                   $(filter-out scripts/handoff/check_% scripts/handoff/sta_figures.tcl,$(wildcard scripts/handoff/*.py scripts/handoff/*.tcl)) \
                   scripts/latency_report.py scripts/latency_report.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
                   $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                   $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib) \
                   $(wildcard /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*.lib)
HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/cowlitz_pna,.lef .gds .v .pg.v _slow.spef _typ.spef _fast.spef) \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/cowlitz_pna.$(mode).$(corner).sdc \
                     $(HANDOFF)/cowlitz_pna.$(mode).$(corner).lib $(HANDOFF_WORK)/sdc_$(mode)_$(corner).figures)) \
                   $(HANDOFF)/clock_latency.txt
ifneq ($(words $(wildcard $(HANDOFF_VIEWS))),$(words $(HANDOFF_VIEWS)))
  $(shell rm -f $(STAMPS)/handoff.done)
endif

.PHONY: handoff handoff-check
handoff: $(STAMPS)/handoff.done
	$(if $(HANDOFF_BUILT),,@echo "handoff: inputs unchanged since the views in $(HANDOFF) were built, views reused")
	@grep -E "^(PASS|FAIL|time total)" $(LOGS)/handoff.log

# The recipe marks the views as built in this run, for the message above.
$(STAMPS)/handoff.done: $(STAMPS)/handoff.hash $(STAMPS)/finish.done
	$(eval HANDOFF_BUILT := yes)
	mkdir -p $(LOGS)
	python3 scripts/handoff/handoff.py --odb $(RESULTS)/6_final.odb --gds $(RESULTS)/6_final.gds --out $(HANDOFF) \
	  --work $(HANDOFF_WORK) --jobs $(HANDOFF_JOBS) --threads $(HANDOFF_THREADS) > $(LOGS)/handoff.log 2>&1 \
	  || { tail -30 $(LOGS)/handoff.log; exit 1; }
	touch $@

# Reads the views that make handoff left, with the figures of the committed SDC that it measured.
handoff-check:
	status=0; \
	$(OPENROAD) -python -exit scripts/handoff/check_lef.py $(RESULTS)/6_final.odb $(HANDOFF)/cowlitz_pna.lef || status=1; \
	$(OPENROAD) -python -exit scripts/handoff/check_gds.py $(RESULTS)/6_final.odb $(HANDOFF)/cowlitz_pna.gds || status=1; \
	python3 scripts/handoff/check_sdc.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
	  --jobs $(HANDOFF_JOBS) --threads $(HANDOFF_THREADS) || status=1; \
	python3 scripts/handoff/check_liberty.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/liberty \
	  --jobs $(HANDOFF_JOBS) --threads $(HANDOFF_THREADS) || status=1; \
	exit $$status

# INTEGRATION FIGURES
# The run's figures for each table of the integration notes, from a finished make signoff. It fails when a
# figure has no source, or when the database or hand-off is not the one that was signed off.
FIGURES_SIGNOFF    ?= build/signoff_full
FIGURES_HANDOFF    ?= $(HANDOFF)
FIGURES_OWN_CHECKS ?= build/own_checks
.PHONY: integration-figures
integration-figures:
	OPENROAD=$(OPENROAD) python3 scripts/integration_figures.py --root . --flow $(WORK_DIR) --signoff $(FIGURES_SIGNOFF) \
	  --handoff $(FIGURES_HANDOFF) --own-checks $(FIGURES_OWN_CHECKS) --work build/integration_figures \
	  --out build/integration_figures.txt

# VERIFICATION AND SIGN-OFF
SIGNOFF        = signoff run signoff/cowlitz_pna.toml
SIGNOFF_CORES ?= 6
# The release bars (nothing may be open): make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=

.PHONY: ci model-test bench mutants early signoff own-checks
model-test:
	python3 model/test_model.py

cases:
	python3 model/generate_cases.py

bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_mutants

# Constraints and taps on the placed database, in every mode and corner.
early: $(STAMPS)/place.done
	$(SIGNOFF) --early $(RESULTS)/3_place.odb -j 4 --out build/signoff_early

# The whole sign-off: every flow stage from the committed files, then signoff's run in all modes at both
# corners beside the project's own checks on the final database and netlist. Misses stand in signoff/pending.
signoff: finish handoff views
	mkdir -p build/own_checks
	{ $(SIGNOFF) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff_full > build/signoff_full.log 2>&1; echo $$? > build/signoff_full.status; } & \
	$(MAKE) --no-print-directory own-checks > build/own_checks/make.log 2>&1; own=$$?; wait; \
	cat build/signoff_full.log build/own_checks/summary.txt; \
	test "$$(cat build/signoff_full.status)" = 0 && test $$own = 0

OWN_CHECKS = antenna_gds=antenna-gds latency=latency-report final_database=check-final scan_shift=scan-sim four_state=four-state \
             switch_over=switch-sim shift_table_paths=shift-table-paths handoff=handoff-check
own-checks:
	mkdir -p build/own_checks
	python3 scripts/own_checks.py build/own_checks/summary.txt $(OWN_CHECKS)

# The test command of continuous integration: the bench with mutants and coverage, and the flow
# through placement with its own checks and signoff's early run, side by side.
ci: model-test
	$(MAKE) --no-print-directory -j 2 mutants ci-flow
	$(MAKE) --no-print-directory early
