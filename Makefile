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
export TMPDIR    := /tmp

# Runs repeat exactly only at a fixed thread count, so every stage is pinned
# to THREADS; the cores themselves are left to the scheduler.
PIN      :=
OPENROAD := $(PIN) openroad -no_init -exit
STAMP    := scripts/stamp.sh
STAMPS   := $(OUT_DIR)/stamps

.PHONY: all synth floorplan pdn global_place place ci check_floorplan early figure clean FORCE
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

$(STAMPS)/place: FORCE
	@$(STAMP) $@ flow/common.tcl flow/place.tcl constraints/func.sdc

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

$(OUT_DIR)/4_place.odb: $(OUT_DIR)/4_1_global_place.odb $(STAMPS)/place
	$(OPENROAD) flow/place.tcl > $(OUT_DIR)/logs/4_place.log 2>&1 || (tail -20 $(OUT_DIR)/logs/4_place.log; exit 1)

synth:        $(OUT_DIR)/1_synth.v
floorplan:    $(OUT_DIR)/2_floorplan.odb
pdn:          $(OUT_DIR)/3_pdn.odb
global_place: $(OUT_DIR)/4_1_global_place.odb
place:        $(OUT_DIR)/4_place.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# CI runs the flow through global placement and holds that database to the
# floorplan and to the sign-off constraints.
PLACED ?= $(OUT_DIR)/4_1_global_place.odb

check_floorplan: $(PLACED)
	CHECK_DB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl > $(OUT_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check_floorplan|FAIL|PASS)' $(OUT_DIR)/logs/check_floorplan.log; exit $$status

early: $(PLACED)
	signoff run signoff/$(TOP).toml --early $(PLACED) --out build/signoff_early

ci: check_floorplan early

figure: $(OUT_DIR)/4_place.odb
	QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -gui -exit scripts/placement_figure.tcl > $(OUT_DIR)/logs/figure.log 2>&1

clean:
	rm -rf $(OUT_DIR)
