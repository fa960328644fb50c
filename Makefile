# ==============================================================================
# Makefile    odell-dsq flow from RTL to placement
# ==============================================================================

export TOP       := odell_dsq
export FLOW_HOME ?= /opt/orfs/flow
export OUT_DIR   := build/$(TOP)
export LIB_DIR   := $(OUT_DIR)/lib
export MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
export RTL_FILES ?= rtl/files.f
export THREADS   := 8
ROUTE_THREADS    := 14
export TMPDIR    := /tmp

# Runs repeat exactly only at a fixed thread count, so every stage is pinned
# to THREADS, and detailed routing to ROUTE_THREADS. The detailed route is
# the only route of a build, and it runs alone at 14 of the 15 cores. The
# stages ahead of it run at 8, which leaves room for the bench and the CI
# flow beside them. The cores themselves are left to the scheduler.
PIN      :=
OPENROAD := $(PIN) openroad -no_init -exit
STAMP    := scripts/stamp.sh
STAMPS   := $(OUT_DIR)/stamps

.PHONY: eco_repair
.PHONY: cts global_route route final gds handoff check_handoff signoff sources clock_report check_final layout_figure
.PHONY: bench fourstate powerup model all synth floorplan pdn global_place place ci check_floorplan check_broken_chains early figure clean FORCE
.PHONY: scan scan_sim scan_sim_final check_vt check_crossings ir_drop
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# Each stage reruns when the content of its inputs changes, since the build
# folder outlives the checkout and file dates say nothing.
RTL_SOURCES := $(shell sed -e 's/\#.*//' $(RTL_FILES) 2>/dev/null)

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(RTL_SOURCES) flow/synth.tcl flow/yosys/*.v $(MACRO_LIB)

$(STAMPS)/floorplan: FORCE
	@$(STAMP) $@ flow/common.tcl flow/floorplan.tcl constraints/func.sdc

$(STAMPS)/pdn: FORCE
	@$(STAMP) $@ flow/common.tcl flow/pdn.tcl

$(STAMPS)/global_place: FORCE
	@$(STAMP) $@ flow/common.tcl flow/global_place.tcl constraints/func.sdc

$(STAMPS)/scan: FORCE
	@$(STAMP) $@ flow/common.tcl flow/scan.tcl

$(STAMPS)/place: FORCE
	@$(STAMP) $@ flow/common.tcl flow/place.tcl constraints/func.sdc

$(STAMPS)/cts: FORCE
	@mkdir -p $(STAMPS) && echo "$(CTS_NDR)" > $(STAMPS)/cts_ndr
	@$(STAMP) $@ flow/common.tcl flow/cts.tcl flow/scan_order.tcl flow/repair.tcl constraints/func.sdc constraints/shift.sdc $(STAMPS)/cts_ndr

$(STAMPS)/global_route: FORCE
	@$(STAMP) $@ flow/common.tcl flow/global_route.tcl constraints/func.sdc

$(STAMPS)/route: FORCE
	@$(STAMP) $@ flow/common.tcl flow/route.tcl flow/extract.tcl

$(STAMPS)/eco: FORCE
	@mkdir -p $(STAMPS) && echo "$(ECO_MODE) $(ECO_CLOCK_SLEW)" > $(STAMPS)/eco_mode
	@$(STAMP) $@ flow/common.tcl flow/eco.tcl flow/arrival.tcl flow/eco_clock.tcl flow/estimate_spef.tcl constraints/func.sdc constraints/shift.sdc $(STAMPS)/eco_mode

$(STAMPS)/flavour: FORCE
	@mkdir -p $(STAMPS) && echo "$(ECO_ROUTED_HOLD_MARGIN)" > $(STAMPS)/eco_routed
	@$(STAMP) $@ flow/common.tcl flow/eco_flavour.tcl flow/eco.tcl flow/extract.tcl constraints/func.sdc constraints/shift.sdc \
	  $(STAMPS)/eco_routed

$(STAMPS)/gds: FORCE
	@$(STAMP) $@ flow/gds.py

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

# A run-time copy of the SS views, unpacked for ABC.
$(LIB_DIR)/.done:
	mkdir -p $(LIB_DIR)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LS]*VT_SS_*.lib*; do \
	  case $$lib in *.gz) zcat $$lib > $(LIB_DIR)/$$(basename $$lib .gz) ;; *) cp $$lib $(LIB_DIR)/ ;; esac; \
	done
	rm -f $(LIB_DIR)/*_RVT_* $(LIB_DIR)/*DFFHQN[HV]*
	touch $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(OUT_DIR)/1_synth.v: $(STAMPS)/synth $(LIB_DIR)/.done
	mkdir -p $(OUT_DIR)/logs $(OUT_DIR)/reports
	$(PIN) yosys -c flow/synth.tcl > $(OUT_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(OUT_DIR)/logs/1_synth.log; exit 1)

$(OUT_DIR)/2_floorplan.odb: $(OUT_DIR)/1_synth.v $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(OUT_DIR)/logs/2_floorplan.log 2>&1 || (tail -20 $(OUT_DIR)/logs/2_floorplan.log; exit 1)

$(OUT_DIR)/3_pdn.odb: $(OUT_DIR)/2_floorplan.odb $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl > $(OUT_DIR)/logs/3_pdn.log 2>&1 || (tail -20 $(OUT_DIR)/logs/3_pdn.log; exit 1)

$(OUT_DIR)/4_1_global_place.odb: $(OUT_DIR)/3_pdn.odb $(STAMPS)/global_place
	$(OPENROAD) flow/global_place.tcl > $(OUT_DIR)/logs/4_1_global_place.log 2>&1 || (tail -20 $(OUT_DIR)/logs/4_1_global_place.log; exit 1)

$(OUT_DIR)/4_2_scan.odb: $(OUT_DIR)/4_1_global_place.odb $(STAMPS)/scan
	$(OPENROAD) flow/scan.tcl > $(OUT_DIR)/logs/4_2_scan.log 2>&1 || (tail -20 $(OUT_DIR)/logs/4_2_scan.log; exit 1)

$(OUT_DIR)/4_place.odb: $(OUT_DIR)/4_2_scan.odb $(STAMPS)/place
	$(OPENROAD) flow/place.tcl > $(OUT_DIR)/logs/4_place.log 2>&1 || (tail -20 $(OUT_DIR)/logs/4_place.log; exit 1)

# The trees, the scan chains reordered by clock-tree leaf, then setup repair
# at SS and hold repair at each corner alone in both modes, since the shift
# mode times the scan inputs that the functional mode leaves alone. Every
# repair loads one corner: with both loaded, the divided clocks took the FF
# latency beside the SS data, and run 9 read a latch-to-SRAM path as 168 ps
# short at SS where SS alone gives 31 ps.
REPAIR = REPAIR_CORNERS="$(1)" REPAIR_CHECK=$(2) REPAIR_IN=$(3) REPAIR_OUT=$(4) REPAIR_SDC=$(5) \
  $(OPENROAD) flow/repair.tcl > $(OUT_DIR)/logs/$(4).log 2>&1 || (tail -20 $(OUT_DIR)/logs/$(4).log; exit 1)

# CTS_NDR names the tree builder's non-default rule strategy (-apply_ndr:
# none, root_only, half, full, or empty for the tool's default, a rule on
# each tree's root net). The default is none, because run 24's detailed route
# stalled for three hours on markers at the open-row table's 48 gated root
# nets, every one of which carried a rule.
CTS_NDR ?= none

$(OUT_DIR)/5_cts.odb: $(OUT_DIR)/4_place.odb $(STAMPS)/cts
	CTS_NDR=$(CTS_NDR) $(OPENROAD) flow/cts.tcl > $(OUT_DIR)/logs/5_1_cts_tree.log 2>&1 || (tail -20 $(OUT_DIR)/logs/5_1_cts_tree.log; exit 1)
	$(OPENROAD) flow/scan_order.tcl > $(OUT_DIR)/logs/5_1_cts_order.log 2>&1 || (tail -20 $(OUT_DIR)/logs/5_1_cts_order.log; exit 1)
	$(call REPAIR,slow,setup,5_1_cts_order,5_2_cts_setup)
	$(call REPAIR,fast,hold,5_2_cts_setup,5_3_cts_hold_fast)
	$(call REPAIR,fast,hold,5_3_cts_hold_fast,5_4_cts_hold_shift_fast,constraints/shift.sdc)
	$(call REPAIR,slow,hold,5_4_cts_hold_shift_fast,5_5_cts_hold_slow)
	$(call REPAIR,slow,hold,5_5_cts_hold_slow,5_cts,constraints/shift.sdc)

$(OUT_DIR)/6_1_grt.odb: $(OUT_DIR)/5_cts.odb $(STAMPS)/global_route
	$(OPENROAD) flow/global_route.tcl > $(OUT_DIR)/logs/6_1_grt.log 2>&1 || (tail -20 $(OUT_DIR)/logs/6_1_grt.log; exit 1)

# The repairs run ahead of the detailed route, on the global-routed block, so
# that the block is routed once, to its end, with every repair cell in place:
# a detailed route on a routed block sweeps the whole die three times before
# it repairs a marker (run 21: 3 h 34 min for 1,835 unwired nets), so a
# repair that needs new wires after the route costs a second route.
#
# The repair chain: the clock drivers that the TT check lists (a session of
# their own, since the repairs stop on the parasitics that edits made outside
# them leave behind), the tree builder's delay chains ahead of the forwarded
# clock gates trimmed, electrical and setup repair at SS, electrical repair
# at FF (run 21 left 25 scan-enable pins over the slew limit at FF alone,
# which the repair at SS does not see), hold at FF in both
# modes (each after an SS session that lists the nets whose SS setup slack a
# hold buffer would break) and at SS in the shift mode, a second driver for
# each net still over the slew limit (a session of its own too), then hold
# and setup sizing at SS in the functional mode. Every session reads the
# parasitics that the global route gives (6_1_grt.spef) for the nets that no
# earlier session changed, and placement estimates for the rest.
#
# After the route, the last repairs are threshold-flavour swaps on the
# extracted block, which keep every wire (6_final). With ECO_MODE=none the
# chain is skipped: the global-routed block is routed as it is, and the final
# block is the routed one, with its misses reported.
ECO_MODE       ?= repair
ECO_CLOCK_SLEW ?= 55
ECO_BASE       := 6_1_grt

EXTRACT = EXTRACT_IN=$(1) $(OPENROAD) flow/extract.tcl > $(OUT_DIR)/logs/$(1)_extract.log 2>&1 || \
  (tail -20 $(OUT_DIR)/logs/$(1)_extract.log; exit 1)
ECO = ECO_CORNERS="$(1)" ECO_STEPS="$(2)" ECO_IN=$(3) ECO_OUT=$(4) ECO_SDC=$(5) ECO_GUARD=$(6) ECO_SPEF=$(ECO_BASE) \
  $(OPENROAD) flow/eco.tcl > $(OUT_DIR)/logs/$(4).log 2>&1 || (tail -20 $(OUT_DIR)/logs/$(4).log; exit 1)

$(OUT_DIR)/6_9_eco_slew.odb: $(OUT_DIR)/6_1_grt.odb $(STAMPS)/eco
	EST_IN=6_1_grt $(OPENROAD) flow/estimate_spef.tcl > $(OUT_DIR)/logs/6_1_grt_estimate.log 2>&1 || \
	  (tail -20 $(OUT_DIR)/logs/6_1_grt_estimate.log; exit 1)
	ECO_IN=6_1_grt ECO_SPEF=6_1_grt ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) $(OPENROAD) flow/eco_clock.tcl \
	  > $(OUT_DIR)/logs/6_4_eco_clock_tt.log 2>&1 || (tail -20 $(OUT_DIR)/logs/6_4_eco_clock_tt.log; exit 1)
	$(call ECO,slow,clock,6_1_grt,6_4_eco_clock)
	$(call ECO,slow,electrical setup,6_4_eco_clock,6_5_eco_setup)
	$(call ECO,fast,electrical,6_5_eco_setup,6_5_eco_electrical_fast)
	$(call ECO,slow,guard,6_5_eco_electrical_fast,6_5_guard)
	$(call ECO,fast,hold,6_5_eco_electrical_fast,6_6_eco_hold_fast,,6_5_guard.guard)
	$(call ECO,slow,guard,6_6_eco_hold_fast,6_6_guard)
	$(call ECO,fast,hold,6_6_eco_hold_fast,6_7_eco_hold_shift_fast,constraints/shift.sdc,6_6_guard.guard)
	$(call ECO,slow,hold,6_7_eco_hold_shift_fast,6_8_eco_hold_shift_slow,constraints/shift.sdc)
	$(call ECO,slow,slew,6_8_eco_hold_shift_slow,6_9_eco_slew)

$(OUT_DIR)/6_10_eco_sizing.odb: $(OUT_DIR)/6_9_eco_slew.odb
	$(call ECO,slow,hold sizing,6_9_eco_slew,6_10_eco_sizing)
	cd $(OUT_DIR)/logs && grep -h '^eco' 6_4_eco_clock_tt.log 6_4_eco_clock.log 6_5_eco_setup.log 6_5_eco_electrical_fast.log 6_5_guard.log \
	  6_6_eco_hold_fast.log 6_6_guard.log 6_7_eco_hold_shift_fast.log 6_8_eco_hold_shift_slow.log 6_9_eco_slew.log 6_10_eco_sizing.log > ../reports/6_eco_summary.txt

ifeq ($(ECO_MODE),none)
ROUTE_IN := 6_1_grt
else
ROUTE_IN := 6_10_eco_sizing
endif

$(OUT_DIR)/6_11_route.odb: $(OUT_DIR)/$(ROUTE_IN).odb $(STAMPS)/route $(STAMPS)/eco
	ROUTE_IN=$(ROUTE_IN) THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl > $(OUT_DIR)/logs/6_11_route.log 2>&1 || \
	  (tail -20 $(OUT_DIR)/logs/6_11_route.log; exit 1)
	$(call EXTRACT,6_11_route)

# The flavour swaps on the routed and extracted block (flow/eco_flavour.tcl):
# setup at SS, the slew limit at FF and SS, then every swap held to the hold
# margin at FF and SS in both modes, and a last report at SS, which writes
# the final block. No wire changes, so the routed block's SPEF serves every
# session and the final extraction differs from it only by the cells' pins.
FLAVOUR = FLAVOUR_CORNER=$(1) FLAVOUR_SDC=constraints/$(2).sdc FLAVOUR_STEP=$(3) FLAVOUR_IN=$(4) FLAVOUR_OUT=$(5) \
  FLAVOUR_SPEF=$(or $(6),6_11_route) $(OPENROAD) flow/eco_flavour.tcl > $(OUT_DIR)/logs/$(5).log 2>&1 || (tail -20 $(OUT_DIR)/logs/$(5).log; exit 1)

# The hold misses that the flavour stage leaves at FF are mended on the
# routed block with the route's own parasitics: a guard session at SS, hold
# buffers at FF in both modes to a margin of ECO_ROUTED_HOLD_MARGIN ps, and a
# detailed route of the nets that lost their wires (flow/eco.tcl, steps
# guard, hold and route), and hold at SS in the shift mode.
# Setup swaps on the rerouted nets and their hold checks follow, as after
# the route. Run 25's route of the whole block took 14 minutes.
ECO_ROUTED_HOLD_MARGIN ?= 2
ECO_ROUTED = ECO_CORNERS="$(1)" ECO_STEPS="$(2)" ECO_IN=$(3) ECO_OUT=$(4) ECO_SDC=$(5) ECO_GUARD=$(6) \
  ECO_HOLD_MARGIN=$(ECO_ROUTED_HOLD_MARGIN) ECO_SPEF=6_11_route THREADS=$(ROUTE_THREADS) \
  $(OPENROAD) flow/eco.tcl > $(OUT_DIR)/logs/$(4).log 2>&1 || (tail -20 $(OUT_DIR)/logs/$(4).log; exit 1)

ifeq ($(ECO_MODE),none)
$(OUT_DIR)/6_final.odb: $(OUT_DIR)/6_11_route.odb $(STAMPS)/flavour
	rm -f $(OUT_DIR)/6_11_route.swapped
	$(call FLAVOUR,slow,func,report,6_11_route,6_final)
	$(call EXTRACT,6_final)
else
$(OUT_DIR)/6_final.odb: $(OUT_DIR)/6_11_route.odb $(STAMPS)/flavour
	rm -f $(OUT_DIR)/6_11_route.swapped
	$(call FLAVOUR,slow,func,setup,6_11_route,6_12_flavour_setup)
	$(call FLAVOUR,fast,func,slew,6_12_flavour_setup,6_13_flavour_slew_fast)
	$(call FLAVOUR,slow,func,slew,6_13_flavour_slew_fast,6_14_flavour_slew_slow)
	$(call FLAVOUR,fast,func,hold,6_14_flavour_slew_slow,6_15_flavour_hold_fast)
	$(call FLAVOUR,fast,shift,hold,6_15_flavour_hold_fast,6_16_flavour_hold_shift_fast)
	$(call FLAVOUR,slow,func,hold,6_16_flavour_hold_shift_fast,6_17_flavour_hold_slow)
	$(call FLAVOUR,slow,shift,hold,6_17_flavour_hold_slow,6_18_flavour_hold_shift_slow)
	$(call ECO_ROUTED,slow,guard,6_18_flavour_hold_shift_slow,6_19_guard)
	$(call ECO_ROUTED,fast,hold,6_18_flavour_hold_shift_slow,6_19_eco_hold_fast,,6_19_guard.guard)
	$(call ECO_ROUTED,slow,guard,6_19_eco_hold_fast,6_20_guard)
	$(call ECO_ROUTED,fast,hold,6_19_eco_hold_fast,6_20_eco_hold_shift_fast,constraints/shift.sdc,6_20_guard.guard)
	$(call ECO_ROUTED,slow,hold,6_20_eco_hold_shift_fast,6_20_eco_hold_shift_slow,constraints/shift.sdc)
	$(call ECO_ROUTED,slow,route,6_20_eco_hold_shift_slow,6_21_eco_route)
	$(call EXTRACT,6_21_eco_route)
	$(call FLAVOUR,slow,func,setup,6_21_eco_route,6_22_flavour_setup,6_21_eco_route)
	$(call FLAVOUR,fast,func,hold,6_22_flavour_setup,6_23_flavour_hold_fast,6_21_eco_route)
	$(call FLAVOUR,fast,shift,hold,6_23_flavour_hold_fast,6_24_flavour_hold_shift_fast,6_21_eco_route)
	$(call FLAVOUR,slow,shift,hold,6_24_flavour_hold_shift_fast,6_25_flavour_hold_shift_slow,6_21_eco_route)
	$(call FLAVOUR,slow,func,report,6_25_flavour_hold_shift_slow,6_final,6_21_eco_route)
	$(call EXTRACT,6_final)
	cd $(OUT_DIR)/logs && grep -h '^eco_flavour' 6_1[2-8]_flavour_*.log 6_2[2-5]_flavour_*.log 6_final.log > ../reports/6_flavour_summary.txt
	cd $(OUT_DIR)/logs && grep -h '^eco' 6_19_guard.log 6_19_eco_hold_fast.log 6_20_guard.log 6_20_eco_hold_shift_fast.log \
	  6_20_eco_hold_shift_slow.log 6_21_eco_route.log > ../reports/6_eco_routed_summary.txt
endif

$(OUT_DIR)/6_final.gds: $(OUT_DIR)/6_final.odb $(STAMPS)/gds
	$(PIN) klayout -zz -rd def_file=$(OUT_DIR)/6_final.def -rd gds_file=$@ -r flow/gds.py \
	  > $(OUT_DIR)/logs/6_gds.log 2>&1 || (tail -20 $(OUT_DIR)/logs/6_gds.log; exit 1)

synth:        $(OUT_DIR)/1_synth.v
floorplan:    $(OUT_DIR)/2_floorplan.odb
pdn:          $(OUT_DIR)/3_pdn.odb
global_place: $(OUT_DIR)/4_1_global_place.odb
scan:         $(OUT_DIR)/4_2_scan.odb
place:        $(OUT_DIR)/4_place.odb
cts:          $(OUT_DIR)/5_cts.odb
global_route: $(OUT_DIR)/6_1_grt.odb
eco_repair:   $(OUT_DIR)/6_10_eco_sizing.odb
route:        $(OUT_DIR)/6_11_route.odb
final:        $(OUT_DIR)/6_final.odb
gds:          $(OUT_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# CI runs the flow through the scan stage and holds the stitched database to
# the floorplan, the scan chains and the sign-off constraints.
STITCHED ?= $(OUT_DIR)/4_2_scan.odb

check_floorplan: $(STITCHED)
	CHECK_DB=$(STITCHED) $(OPENROAD) scripts/check_floorplan.tcl > $(OUT_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check_floorplan|FAIL|PASS|Error|\[ERROR)' $(OUT_DIR)/logs/check_floorplan.log; \
	  [ $$status -eq 0 ] && grep -qx 'PASS check_floorplan' $(OUT_DIR)/logs/check_floorplan.log

# The floorplan check must fail on a copy of the stitched database with two
# chains crossed, one cut, one lock-up latch bypassed and one clocked from
# the wrong tree, and name each of those faults.
BROKEN := $(OUT_DIR)/4_2_scan_broken.odb

check_broken_chains: $(OUT_DIR)/4_2_scan.odb
	rm -f $(BROKEN) $(basename $(BROKEN)).expect
	BREAK_DB=$< BREAK_CHAINS=$(OUT_DIR)/scan_stitch.tsv BROKEN_DB=$(BROKEN) $(OPENROAD) scripts/break_chains.tcl \
	  > $(OUT_DIR)/logs/break_chains.log 2>&1 || (tail -20 $(OUT_DIR)/logs/break_chains.log; exit 1)
	@log=$(OUT_DIR)/logs/check_broken_chains.log; \
	CHECK_DB=$(BROKEN) $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	grep -E '^(FAIL|PASS|Error|\[ERROR)' $$log; missed=0; \
	while read -r line; do grep -qxF "$$line" $$log || { echo "MISSED $$line"; missed=1; }; done < $(basename $(BROKEN)).expect; \
	if [ $$status -ne 0 ] && [ $$missed -eq 0 ] && [ -s $(basename $(BROKEN)).expect ] && ! grep -q '^PASS' $$log; then \
	  echo "PASS check_broken_chains"; else echo "FAIL check_broken_chains"; exit 1; fi

early: $(STITCHED)
	signoff run signoff/$(TOP).toml --early $(STITCHED) --out build/signoff_early

# Every ck path into a dclk or aclk register, SRAM pin or clock gate starts at
# a crossing latch, in the synthesised netlist or in CROSSING_NETLIST.
CROSSING_NETLIST ?= $(OUT_DIR)/1_synth.v

check_crossings: $(CROSSING_NETLIST) $(LIB_DIR)/.done
	mkdir -p $(OUT_DIR)/logs
	CROSSING_NETLIST=$(CROSSING_NETLIST) $(PIN) sta -no_init -no_splash -exit scripts/check_crossings.tcl \
	  > $(OUT_DIR)/logs/check_crossings.log 2>&1; \
	  status=$$?; grep -E '^(UNLATCHED|INFO|PASS|FAIL) ' $(OUT_DIR)/logs/check_crossings.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS ' $(OUT_DIR)/logs/check_crossings.log

# Cells of each unit, synthesised as in the flow with the units kept apart.
.PHONY: unit_cells
unit_cells: $(LIB_DIR)/.done
	mkdir -p $(OUT_DIR)/logs $(OUT_DIR)/reports
	$(PIN) yosys -c scripts/unit_cells.tcl > $(OUT_DIR)/logs/unit_cells.log 2>&1 || (tail -20 $(OUT_DIR)/logs/unit_cells.log; exit 1)
	cat $(OUT_DIR)/unit_cells/reports/unit_cells.rpt

# The bench runs and the four-state simulation need only the sources.
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

fourstate:
	tests/fourstate/run.sh

# Divider stop from random power-up states, a sweep of short Verilator runs
powerup:
	tests/powerup/run.sh

ci: bench fourstate powerup check_crossings check_floorplan check_broken_chains early

# The protocol models run outside CI, with Debian's rumur.
model:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model

# Scan shift through every chain of the placed netlist, or of another
# database's (SCAN_DB=build/odell_dsq/6_final.odb) or netlist's.
SCAN_DB      ?= $(OUT_DIR)/4_place.odb
SCAN_NETLIST ?= $(OUT_DIR)/scan_sim/$(basename $(notdir $(SCAN_DB))).v

$(OUT_DIR)/scan_sim/%.v: $(OUT_DIR)/%.odb
	mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > $(OUT_DIR)/logs/scan_netlist.log 2>&1 || (tail -20 $(OUT_DIR)/logs/scan_netlist.log; exit 1)

scan_sim: $(SCAN_NETLIST)
	scripts/scan_sim.sh $(SCAN_NETLIST) $(OUT_DIR)/scan_chains.tsv $(OUT_DIR)/scan_sim

# OpenROAD's save_image fails without a display, so both pictures are drawn
# by KLayout from a GDS. The placement picture shows the cells' outlines.
figure: $(OUT_DIR)/4_place.odb
	$(OPENROAD) scripts/placement_figure.tcl > $(OUT_DIR)/logs/figure.log 2>&1
	$(PIN) klayout -zz -rd def_file=$(OUT_DIR)/4_place.def -rd gds_file=$(OUT_DIR)/4_place.gds \
	  -r flow/gds.py >> $(OUT_DIR)/logs/figure.log 2>&1
	$(PIN) klayout -zz -rd layout_file=$(OUT_DIR)/4_place.gds -rd png_file=doc/figures/placement.png \
	  -rd layers=100/0,235/0 -r scripts/layout_figure.py >> $(OUT_DIR)/logs/figure.log 2>&1

# The picture of the final block's GDS, or with LAYOUT_DB=STAGE.odb of an
# earlier stage's database, written out as DEF first (a routed block before
# its ECO, say).
LAYOUT_DB ?=
LAYOUT_FILE := $(if $(LAYOUT_DB),$(basename $(LAYOUT_DB)).def,$(OUT_DIR)/6_final.gds)

ifneq ($(LAYOUT_DB),)
$(LAYOUT_FILE): $(LAYOUT_DB)
	DEF_DB=$< $(OPENROAD) scripts/write_def.tcl > $(OUT_DIR)/logs/layout_def.log 2>&1 || (tail -5 $(OUT_DIR)/logs/layout_def.log; exit 1)
endif

layout_figure: $(LAYOUT_FILE)
	$(PIN) klayout -zz -rd layout_file=$(LAYOUT_FILE) -rd png_file=doc/figures/layout.png \
	  -r scripts/layout_figure.py > $(OUT_DIR)/logs/layout_figure.log 2>&1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# One session a mode and corner. The views need the final SPEF. HANDOFF_SPEF=
# (empty) takes placement estimates instead, to test the scripts on an
# earlier database copied in as 6_final.
HANDOFF_SPEF ?= $(OUT_DIR)/6_final.spef
HANDOFF_VIEWS := func:slow func:fast shift:slow
PYTHON        ?= $(or $(PYTHON_EXE),python3)

handoff: $(OUT_DIR)/6_final.gds $(HANDOFF_SPEF)
	rm -rf $(OUT_DIR)/handoff && mkdir -p $(OUT_DIR)/handoff/work
	$(PYTHON) flow/handoff_views.py model_sdc func
	$(PYTHON) flow/handoff_views.py model_sdc shift
	for view in $(HANDOFF_VIEWS); do \
	  mode=$${view%:*}; corner=$${view#*:}; \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_SPEF) \
	    $(OPENROAD) flow/handoff.tcl > $(OUT_DIR)/logs/handoff_$${mode}_$$corner.log 2>&1 || \
	    { tail -20 $(OUT_DIR)/logs/handoff_$${mode}_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/handoff_views.py finish

# The views read back against each other, the pin plan and OpenSTA.
check_handoff:
	$(PYTHON) scripts/check_handoff.py > $(OUT_DIR)/logs/check_handoff.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO) ' $(OUT_DIR)/logs/check_handoff.log; exit $$status

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The clock script reads the final database with its SPEF, one corner a
# session. Another stage's database can be named, with CLOCK_SPEF= empty for
# placement estimates.
CLOCKED    ?= $(OUT_DIR)/6_final.odb
CLOCK_SPEF ?= $(OUT_DIR)/6_final.spef

clock_report: $(CLOCKED)
	@status=0; for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCKED) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) \
	    $(OPENROAD) scripts/clock_report.tcl > $(OUT_DIR)/logs/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO) ' $(OUT_DIR)/logs/clock_report_$$corner.log; \
	done; exit $$status

check_final: $(OUT_DIR)/6_final.odb
	CHECK_ROUTED=1 $(MAKE) --no-print-directory check_floorplan STITCHED=$(OUT_DIR)/6_final.odb

# The IR-drop feed points follow the grid, so they are written again from
# the database before each sign-off run.
sources: $(OUT_DIR)/3_pdn.odb
	SOURCES_DB=$(OUT_DIR)/3_pdn.odb SOURCES_TOML=signoff/$(TOP).sources.toml \
	  $(OPENROAD) scripts/power_sources.tcl > $(OUT_DIR)/logs/sources.log 2>&1 || (tail -5 $(OUT_DIR)/logs/sources.log; exit 1)

# Static IR drop of the final block, vectorless power at SS, on its own.
ir_drop: $(OUT_DIR)/6_final.odb
	$(OPENROAD) scripts/ir_drop.tcl > $(OUT_DIR)/logs/ir_drop.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(OUT_DIR)/logs/ir_drop.log; exit $$status

check_vt: $(OUT_DIR)/6_final.odb
	CHECK_DB=$(OUT_DIR)/6_final.odb $(OPENROAD) scripts/check_vt.tcl > $(OUT_DIR)/logs/check_vt.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(OUT_DIR)/logs/check_vt.log; exit $$status

scan_sim_final: $(OUT_DIR)/6_final.odb
	$(MAKE) --no-print-directory scan_sim SCAN_DB=$(OUT_DIR)/6_final.odb

# The project's own checks that follow the sign-off run. Each is a make
# target, and every one runs even when another fails.
# SIGNOFF_FLAGS passes options to the run, such as --record or --release.
# The run judges the block in OUT_DIR, so that a variant folder
# (OUT_DIR=build/NAME) is signed off with its own checks in build/signoff/NAME.
SIGNOFF_FLAGS  ?=
SIGNOFF_CHECKS := clock_report check_final check_vt ir_drop scan_sim_final check_crossings fourstate powerup

signoff: $(OUT_DIR)/6_final.gds sources
	@status=0; \
	signoff run signoff/$(TOP).toml -D flow=$(OUT_DIR) --out build/signoff/$(notdir $(OUT_DIR)) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

clean:
	rm -rf $(OUT_DIR)
