SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= $(CURDIR)/build/flow
LOCK_ENTRIES ?= 22
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/hle_pkg.sv $(filter-out $(RTL_DIR)/hle_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
YOSYS ?= yosys
THREADS ?= 8
OPENROAD ?= openroad -no_init -threads $(THREADS)
OPENROAD_REPORT ?= openroad -no_init -threads 1
KLAYOUT ?= klayout
PYTHON ?= python3

export FLOW_HOME FLOW_BUILD LOCK_ENTRIES RTL_FILES
export TMPDIR := /tmp
export OMP_NUM_THREADS := $(THREADS)
export FLOW_THREADS := $(THREADS)

SDC_FILES := flow/sdc/hle_common.sdc flow/sdc/hle_full.sdc flow/sdc/hle_econ.sdc flow/sdc/hle_shift.sdc
SYNTH_INPUTS := flow/synth.tcl flow/config.tcl flow/settings/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/config.tcl flow/settings/floorplan.tcl
PDN_INPUTS := flow/pdn.tcl flow/config.tcl flow/settings/pdn.tcl
PLACE_INPUTS := flow/place.tcl flow/scan.tcl flow/timing.tcl flow/report.tcl flow/config.tcl flow/settings/place.tcl $(SDC_FILES)
CTS_INPUTS := flow/cts.tcl flow/scan.tcl flow/scan_enable.tcl flow/timing.tcl flow/config.tcl flow/settings/cts.tcl $(SDC_FILES)
REPAIR_INPUTS := flow/repair.tcl flow/timing.tcl flow/config.tcl flow/settings/repair.tcl $(SDC_FILES)
GRT_INPUTS := flow/grt.tcl flow/timing.tcl flow/config.tcl flow/settings/grt.tcl $(SDC_FILES)
ROUTE_INPUTS := flow/route.tcl flow/config.tcl flow/settings/route.tcl
ECO_INPUTS := flow/eco.tcl flow/eco_route.tcl flow/timing.tcl flow/config.tcl flow/settings/eco.tcl $(SDC_FILES)
ECO_VT_INPUTS := flow/eco_vt.tcl flow/settings/eco_vt.tcl flow/timing.tcl flow/config.tcl $(SDC_FILES)
FINAL_INPUTS := flow/finish.tcl flow/config.tcl
FINAL_DIR := $(FLOW_BUILD)/final

# A stage runs again when the hash of its inputs' content (and of the stage before)
# changes. Dates are not used, because every checkout lays the files anew, and
# paths are not either, so that a build folder can be moved. Each stage's wall
# time goes into stage_times.csv with the commit and the thread count.
REVISION = $$(git rev-parse --short HEAD 2>/dev/null || echo none)$$(git diff --quiet HEAD -- 2>/dev/null || echo -modified)

define stage
	@mkdir -p $(FLOW_BUILD)/logs
	@hash=$$( { echo "$(LOCK_ENTRIES) $(RTL_FILES) $(THREADS)"; for file in $(2); do sha256sum < $$file || echo missing $$file; done; } | sha256sum | cut -c1-64); \
	stamp=$(FLOW_BUILD)/$(1).sha; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  $(3) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	  echo $$hash > $$stamp; \
	  echo "$(1),$$(date -u -d @$$start +%FT%TZ),$$(( $$(date +%s) - start )),$(THREADS),$(REVISION)" >> $(FLOW_BUILD)/stage_times.csv; \
	fi
endef

# Timing of a stage in every mode at both corners, one session each, since a
# session with both corners loaded mixes a generated clock's latencies.
define reports
	@for mode in full econ shift; do \
	  for corner in slow fast; do \
	    STAGE=$(1) MODE=$$mode CORNER=$$corner $(OPENROAD_REPORT) -exit flow/report.tcl \
	      > $(FLOW_BUILD)/logs/report_$(1)_$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for mode in full econ shift; do \
	  for corner in slow fast; do \
	    cat $(FLOW_BUILD)/reports/$(1)_$${mode}_$$corner.summary || failed=1; \
	  done; \
	done; \
	exit $$failed
endef

.PHONY: all libs synth floorplan pdn place cts repair grt route eco eco-vt final gds images reports check-floorplan early clean-flow

all: final

# The clock gates' falling CLK-to-GCLK arc carries a condition on ENA and SE.
# Where case analysis holds SE (shift mode), OpenSTA then passes no edge through
# the gate, and every register behind a gate went untimed in the flow while
# sign-off timed them. The run-time copies drop that condition.
ICG_CONDITION := /timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}

libs:
	@mkdir -p $(FLOW_BUILD)/lib
	@for f in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{L,SL}VT_{SS,FF,TT}_*.lib*; do \
	  out=$(FLOW_BUILD)/lib/$$(basename $${f%.gz}); \
	  [ -s $$out ] || { zcat -f $$f | sed '$(ICG_CONDITION)' > $$out.part && mv $$out.part $$out; }; \
	done
	@for cell in fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128; do \
	  sed "1s/^library($$cell)/library($${cell}_fast)/" $(PLATFORM_DIR)/lib/NLDM/$$cell.lib > $(FLOW_BUILD)/lib/$${cell}_fast.lib; \
	done

synth: libs
	$(call stage,synth,$(SYNTH_INPUTS),$(YOSYS) -c flow/synth.tcl)
	@grep -E 'Chip area|cells$$' $(FLOW_BUILD)/synth/stat.rpt | tail -3

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS) $(FLOW_BUILD)/synth.sha,$(OPENROAD) -exit flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(PDN_INPUTS) $(FLOW_BUILD)/floorplan.sha,$(OPENROAD) -exit flow/pdn.tcl)

place: pdn
	$(call stage,place,$(PLACE_INPUTS) $(FLOW_BUILD)/pdn.sha,$(OPENROAD) -exit flow/place.tcl)
	$(call reports,place)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/place.odb

cts: place
	$(call stage,cts,$(CTS_INPUTS) $(FLOW_BUILD)/place.sha,$(OPENROAD) -exit flow/cts.tcl)
	$(call reports,cts)
	@for mode in full econ; do \
	  for corner in slow fast; do \
	    echo "$$mode $$corner"; \
	    $(PYTHON) scripts/check_clock_tree.py $(FLOW_BUILD)/reports/cts_$${mode}_$${corner}_clocks.txt || exit 1; \
	  done; \
	done

# Setup in full mode at the slow corner, hold in full mode at both corners,
# then hold in shift mode, where the chains cross between the clock trees.
repair: cts
	$(call stage,repair_setup,$(REPAIR_INPUTS) $(FLOW_BUILD)/cts.sha,REPAIR_FROM=cts REPAIR_TO=repair_setup MODE=full REPAIR_CORNERS=slow REPAIR_SETUP=1 REPAIR_HOLD=0 $(OPENROAD) -exit flow/repair.tcl)
	$(call stage,repair_full,$(REPAIR_INPUTS) $(FLOW_BUILD)/repair_setup.sha,REPAIR_FROM=repair_setup REPAIR_TO=repair_full MODE=full REPAIR_CORNERS="slow fast" REPAIR_SETUP=0 REPAIR_HOLD=1 $(OPENROAD) -exit flow/repair.tcl)
	$(call stage,repair,$(REPAIR_INPUTS) $(FLOW_BUILD)/repair_full.sha,REPAIR_FROM=repair_full REPAIR_TO=repair MODE=shift REPAIR_CORNERS="slow fast" REPAIR_SETUP=0 REPAIR_HOLD=1 $(OPENROAD) -exit flow/repair.tcl)
	$(call reports,repair)

grt: repair
	$(call stage,grt,$(GRT_INPUTS) $(FLOW_BUILD)/repair.sha,$(OPENROAD) -exit flow/grt.tcl)
	@grep -E '^grt:|^Total' $(FLOW_BUILD)/logs/grt.log | tail -4

route: grt
	$(call stage,route,$(ROUTE_INPUTS) $(FLOW_BUILD)/grt.sha,$(OPENROAD) -exit flow/route.tcl)
	@grep -E 'DRT-0199|violations' $(FLOW_BUILD)/logs/route.log | tail -3

# Full mode at both corners, twice, then hold in shift mode, each on parasitics
# extracted from the database before it. The second full round repairs what
# the first round's routing changed: after one round sign-off read -65 ps of
# setup where the round had left none. Each extraction has a folder of its
# own, so that a round run again reads its own database's parasitics. A round
# whose incremental route fails is routed whole in a second session.
ECO_EXTRACT = VIEW_DB=$(FLOW_BUILD)/$(1).odb VIEW_DIR=$(FLOW_BUILD)/spef_$(1) $(OPENROAD) -exit scripts/extract_spef.tcl
ECO_ROUND = ( ECO_FROM=$(1) ECO_TO=$(2) ECO_SPEF=$(FLOW_BUILD)/spef_$(1) MODE=$(3) $(OPENROAD) -exit flow/eco.tcl \
  && ECO_TO=$(2) $(OPENROAD) -exit flow/eco_route.tcl )

eco: route
	$(call stage,eco_full_spef,scripts/extract_spef.tcl $(FLOW_BUILD)/route.sha,$(call ECO_EXTRACT,route))
	$(call stage,eco_full,$(ECO_INPUTS) $(FLOW_BUILD)/eco_full_spef.sha,$(call ECO_ROUND,route,eco_full,full))
	$(call stage,eco_again_spef,scripts/extract_spef.tcl $(FLOW_BUILD)/eco_full.sha,$(call ECO_EXTRACT,eco_full))
	$(call stage,eco_again,$(ECO_INPUTS) $(FLOW_BUILD)/eco_again_spef.sha,$(call ECO_ROUND,eco_full,eco_again,full))
	$(call stage,eco_shift_spef,scripts/extract_spef.tcl $(FLOW_BUILD)/eco_again.sha,$(call ECO_EXTRACT,eco_again))
	$(call stage,eco,$(ECO_INPUTS) $(FLOW_BUILD)/eco_shift_spef.sha,$(call ECO_ROUND,eco_again,eco,shift))
	@grep -h '^eco:\|^eco_route:' $(FLOW_BUILD)/logs/eco_full.log $(FLOW_BUILD)/logs/eco_again.log $(FLOW_BUILD)/logs/eco.log

# Slew left by the ECO rounds' routing, on the extraction of the shift round's
# database: drivers to SLVT in place, or the stage stops.
eco-vt: eco
	$(call stage,eco_vt_spef,scripts/extract_spef.tcl $(FLOW_BUILD)/eco.sha,$(call ECO_EXTRACT,eco))
	$(call stage,eco_vt,$(ECO_VT_INPUTS) $(FLOW_BUILD)/eco_vt_spef.sha,$(OPENROAD) -exit flow/eco_vt.tcl)
	@grep -h '^eco_vt:' $(FLOW_BUILD)/logs/eco_vt.log

final: eco-vt
	$(call stage,final,$(FINAL_INPUTS) $(FLOW_BUILD)/eco_vt.sha,$(OPENROAD) -exit flow/finish.tcl)
	$(call stage,final_spef,scripts/extract_spef.tcl $(FLOW_BUILD)/final.sha,VIEW_DB=$(FINAL_DIR)/hle.odb VIEW_DIR=$(FINAL_DIR) $(OPENROAD) -exit scripts/extract_spef.tcl)
	$(MAKE) gds
	$(call reports,final)

# The KLayout technology finds its LEFs from the DEF's folder.
gds:
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL_DIR)/klayout.lyt --reference-dir $(FINAL_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(foreach macro,fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=hle -rd in_def=$(FINAL_DIR)/hle.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd out_file=$(FINAL_DIR)/hle.gds -rd tech_file=$(FINAL_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(FLOW_BUILD)/logs/gds.log | head -5 || true

# Pictures of the routed layout and of the eclk tree, from the final database
PICTURE_DIR ?= $(CURDIR)/build/pictures
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
images:
	@mkdir -p $(PICTURE_DIR)
	IMAGE_DB=$(FINAL_DIR)/hle.odb IMAGE_TREE=$(PICTURE_DIR)/eclk_tree.txt $(OPENROAD_REPORT) -exit flow/image.tcl \
	  > $(PICTURE_DIR)/image.log 2>&1 || { tail -20 $(PICTURE_DIR)/image.log; exit 1; }
	$(KLAYOUT) -zz -rd routed_def=$(FINAL_DIR)/hle.def -rd lefs="$(PICTURE_LEFS)" -rd image=$(PICTURE_DIR)/layout_final.png \
	  -r scripts/layout_image.py > $(PICTURE_DIR)/layout_image.log 2>&1 || { tail -20 $(PICTURE_DIR)/layout_image.log; exit 1; }
	$(KLAYOUT) -zz -rd tree=$(PICTURE_DIR)/eclk_tree.txt -rd image=$(PICTURE_DIR)/clock_tree.png \
	  -r scripts/clock_tree_image.py > $(PICTURE_DIR)/clock_tree_image.log 2>&1 || { tail -20 $(PICTURE_DIR)/clock_tree_image.log; exit 1; }
	@grep -h '^layout_image:\|^clock_tree_image:' $(PICTURE_DIR)/layout_image.log $(PICTURE_DIR)/clock_tree_image.log

# Timing of any saved stage: make reports STAGE=grt
reports:
	$(call reports,$(STAGE))

check-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOW_BUILD)/place.odb

early: place
	signoff run signoff/hle.toml --early $(FLOW_BUILD)/place.odb --out build/signoff-early

clean-flow:
	rm -rf $(FLOW_BUILD)

-include flow/ci.mk
-include flow/signoff.mk
-include flow/tests.mk
