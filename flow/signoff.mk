# SIGN-OFF
# make signoff builds the final layout, runs the sign-off command on every group
# and then the project's own checks. It fails if either does, after running both.
FINAL_TARGET ?= final
FINAL_DB ?= build/flow/final/hle.odb
FINAL_GDS ?= build/flow/final/hle.gds
OWN_DIR ?= build/signoff-own
VIEWS_DIR ?= build/views
OWN_SPEF ?= $(VIEWS_DIR)/spef/hle_typical.spef
OWN_OPENROAD := openroad -no_init -threads 4
CLOCK_MODES := full econ shift
CORNERS := slow typical fast

.PHONY: signoff check-own own-clock-reports views

signoff:
	$(MAKE) $(FINAL_TARGET)
	status=0; \
	signoff run signoff/hle.toml --out build/signoff -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-own || status=1; \
	exit $$status

# OWN CHECKS
# Each check runs whatever the others give, and the target fails at the end if
# one of them failed. The names are the keys of their pending rows.
check-own: $(OWN_SPEF)
	@test -f $(FINAL_DB) || { echo "check-own: no $(FINAL_DB), run make $(FINAL_TARGET) first"; exit 1; }
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/failed
	$(PYTHON) scripts/check_scan.py $(FINAL_DB) $(OWN_DIR)/scan || echo scan_shift >> $(OWN_DIR)/failed
	$(OWN_OPENROAD) -python -exit scripts/check_slvt_share.py $(FINAL_DB) || echo slvt_share >> $(OWN_DIR)/failed
	$(OWN_OPENROAD) -python -exit scripts/check_outline_pins.py $(FINAL_DB) flow/settings/floorplan.tcl \
	  || echo outline_pins >> $(OWN_DIR)/failed
	$(PYTHON) scripts/check_idle_power.py $(FINAL_DB) $(OWN_DIR)/power $(OWN_SPEF) || echo idle_power >> $(OWN_DIR)/failed
	$(MAKE) switch-netlist SWITCH_DB=$(FINAL_DB) SWITCH_DIR=$(OWN_DIR)/switch || echo switch_netlist >> $(OWN_DIR)/failed
	rm -rf $(OWN_DIR)/clocks
	$(MAKE) -j 4 own-clock-reports || echo clock_reports >> $(OWN_DIR)/failed
	$(PYTHON) scripts/check_clock_slew.py flow/sdc $(OWN_DIR)/clocks || echo clock_slew >> $(OWN_DIR)/failed
	@echo "eclk_tree: shift mode clocks every register from tclk, so eclk is judged in full and econ"
	for mode in full econ; do \
	  for corner in $(CORNERS); do \
	    echo "eclk_tree: $$mode $$corner"; \
	    $(PYTHON) scripts/check_clock_tree.py $(OWN_DIR)/clocks/latency_$${mode}_$$corner.txt \
	      || echo eclk_tree_$${mode}_$$corner >> $(OWN_DIR)/failed; \
	  done; \
	done
	@if [ -s $(OWN_DIR)/failed ]; then echo "check-own: FAIL $$(sort -u $(OWN_DIR)/failed | tr '\n' ' ')"; exit 1; fi
	@echo "check-own: PASS"

# One session for each mode and corner, as sign-off times them.
CLOCK_REPORTS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CORNERS),$(OWN_DIR)/clocks/slew_$(mode)_$(corner).txt))

own-clock-reports: $(CLOCK_REPORTS)

$(OWN_DIR)/clocks/slew_%.txt:
	@mkdir -p $(OWN_DIR)/clocks
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(OWN_SPEF) CLOCK_OUT=$(OWN_DIR)/clocks \
	  CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	  openroad -no_init -threads 1 -exit scripts/clock_report.tcl > $(OWN_DIR)/clocks/$*.log 2>&1 \
	  || { tail -20 $(OWN_DIR)/clocks/$*.log; exit 1; }

# HAND-OFF VIEWS
# GDS, LEF, the final netlist with and without the physical-only cells, SPEF of
# the final extraction, timing models of full and econ at the slow and fast
# corners, and the constraints of each mode. Each view is read back before make
# views ends. make views-check then times the block through its models.
FINAL_SPEF_DIR ?= $(patsubst %/,%,$(dir $(FINAL_DB)))
VIEW_OPENROAD := openroad -no_init -threads 1
MODEL_SDC_DIR := $(VIEWS_DIR)/model_sdc
READBACK_DIR := $(VIEWS_DIR)/readback
VIEW_CASES := full_slow full_fast econ_slow econ_fast
VIEW_MODELS := $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/lib/hle_$(case).lib)
VIEW_SDC_CASES := $(foreach mode,$(CLOCK_MODES),$(mode)_slow $(mode)_fast)
VIEW_SDCS := $(foreach case,$(VIEW_SDC_CASES),$(VIEWS_DIR)/sdc/hle_$(case).sdc)
VIEW_SPEFS := $(foreach corner,slow fast,$(VIEWS_DIR)/spef/hle_$(corner).spef)
VIEW_FILES := $(VIEWS_DIR)/hle.gds $(VIEWS_DIR)/hle.lef $(VIEWS_DIR)/hle.v $(VIEWS_DIR)/hle_physical.v \
  $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEW_SDCS)
READBACKS := gds lef netlist netlist_physical $(foreach case,$(VIEW_SDC_CASES),sdc_$(case)) $(foreach case,$(VIEW_CASES),lib_$(case))

.PHONY: views views-readback views-check $(addprefix readback-,$(READBACKS))

views: $(VIEW_FILES)
	$(MAKE) views-readback

views-readback:
	@mkdir -p $(READBACK_DIR)
	@rm -f $(READBACK_DIR)/failed $(READBACK_DIR)/*.log
	$(MAKE) -k $(addprefix readback-,$(READBACKS)) || true
	@for name in $(READBACKS); do [ -s $(READBACK_DIR)/$$name.log ] || echo "$$name (did not run)" >> $(READBACK_DIR)/failed; done
	@if [ -s $(READBACK_DIR)/failed ]; then echo "views: read-back FAIL $$(sort $(READBACK_DIR)/failed | tr '\n' ' ')"; exit 1; fi
	@echo "views: every view read back"

$(VIEWS_DIR)/hle.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $@

$(VIEWS_DIR)/hle.lef: $(FINAL_DB) scripts/write_lef.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW_DB=$(FINAL_DB) VIEW_OUT=$@ $(VIEW_OPENROAD) -exit scripts/write_lef.tcl > $(VIEWS_DIR)/lef.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/lef.log; exit 1; }

$(VIEWS_DIR)/hle.v $(VIEWS_DIR)/hle_physical.v &: $(FINAL_DB) scripts/write_netlist.tcl
	@mkdir -p $(VIEWS_DIR)
	NETLIST_DB=$(FINAL_DB) NETLIST_OUT=$(VIEWS_DIR)/hle.v NETLIST_PHYSICAL_OUT=$(VIEWS_DIR)/hle_physical.v \
	  $(VIEW_OPENROAD) -exit scripts/write_netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }

# The final stage extracts once for all corners, since the kit has one set of
# RC rules. The views take that extraction as it is.
$(VIEWS_DIR)/spef/hle_%.spef: $(FINAL_SPEF_DIR)/hle_%.spef
	@mkdir -p $(VIEWS_DIR)/spef
	head -c 4096 $< | grep -q '^\*DESIGN "hle"' || { echo "$<: not an extraction of hle"; exit 1; }
	cp $< $@

$(MODEL_SDC_DIR)/hle_full.sdc $(MODEL_SDC_DIR)/hle_econ.sdc &: $(SDC_FILES) scripts/model_sdc.py
	$(PYTHON) scripts/model_sdc.py flow/sdc $(MODEL_SDC_DIR)

# One session for each model, with one corner loaded.
$(VIEWS_DIR)/lib/hle_%.lib: $(VIEW_SPEFS) $(MODEL_SDC_DIR)/hle_full.sdc scripts/write_timing_model.tcl
	@mkdir -p $(VIEWS_DIR)/lib
	VIEW_DB=$(FINAL_DB) VIEW_SDC_DIR=$(MODEL_SDC_DIR) VIEW_OUT=$@ \
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEW_SPEF=$(VIEWS_DIR)/spef/hle_$(word 2,$(subst _, ,$*)).spef \
	  $(VIEW_OPENROAD) -exit scripts/write_timing_model.tcl > $(VIEWS_DIR)/lib/hle_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/lib/hle_$*.log; exit 1; }

# One file for each mode and corner: a port budget names the port register
# nearest the mean clock arrival, and that register differs between SS and FF.
$(VIEWS_DIR)/sdc/hle_%.sdc: $(VIEW_SPEFS) $(SDC_FILES) scripts/write_mode_sdc.tcl
	@mkdir -p $(VIEWS_DIR)/sdc
	VIEW_DB=$(FINAL_DB) VIEW_SPEF=$(VIEWS_DIR)/spef/hle_$(word 2,$(subst _, ,$*)).spef \
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_OUT=$@ \
	  $(VIEW_OPENROAD) -exit scripts/write_mode_sdc.tcl > $(VIEWS_DIR)/sdc/hle_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/sdc/hle_$*.log; exit 1; }

# READ-BACK
# Each reads one view with the tool that the chip team would use, and appends
# its name to the failed list when the view does not read back whole.
readback-gds:
	$(KLAYOUT) -zz -rd gds=$(VIEWS_DIR)/hle.gds -rd lef=$(VIEWS_DIR)/hle.lef -r scripts/read_back_gds.py \
	  > $(READBACK_DIR)/gds.log 2>&1 || { tail -5 $(READBACK_DIR)/gds.log; echo gds >> $(READBACK_DIR)/failed; }

readback-lef readback-netlist readback-netlist_physical: readback-%:
	VIEW_LEF=$(VIEWS_DIR)/hle.lef VIEW_NETLIST=$(if $(filter lef,$*),,$(VIEWS_DIR)/$(subst netlist,hle,$*).v) \
	  $(VIEW_OPENROAD) -exit scripts/read_back_layout.tcl > $(READBACK_DIR)/$*.log 2>&1 \
	  || { tail -5 $(READBACK_DIR)/$*.log; echo $* >> $(READBACK_DIR)/failed; }

$(addprefix readback-sdc_,$(VIEW_SDC_CASES)): readback-sdc_%:
	VIEW_NETLIST=$(VIEWS_DIR)/hle.v VIEW_SPEF=$(VIEWS_DIR)/spef/hle_$(word 2,$(subst _, ,$*)).spef \
	  VIEW_SDC=$(VIEWS_DIR)/sdc/hle_$*.sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEW_REPORT=$(FLOW_BUILD)/reports/final_$*.summary VIEW_OUT=$(READBACK_DIR)/sdc_$*.txt \
	  sta -no_splash -no_init -exit scripts/read_back_sdc.tcl > $(READBACK_DIR)/sdc_$*.log 2>&1 \
	  || { tail -5 $(READBACK_DIR)/sdc_$*.log; echo sdc_$* >> $(READBACK_DIR)/failed; }

$(addprefix readback-lib_,$(VIEW_CASES)): readback-lib_%:
	MODEL_LIB=$(VIEWS_DIR)/lib/hle_$*.lib MODEL_NETLIST=$(VIEWS_DIR)/hle.v \
	  MODEL_SDC=$(VIEWS_DIR)/sdc/hle_$*.sdc MODEL_CORNER=$(word 2,$(subst _, ,$*)) MODEL_OUT=$(READBACK_DIR)/lib_$* \
	  sta -no_splash -no_init -exit scripts/model_top.tcl > $(READBACK_DIR)/lib_$*.log 2>&1 \
	  || { tail -5 $(READBACK_DIR)/lib_$*.log; echo lib_$* >> $(READBACK_DIR)/failed; }

# MODEL TOP
# Each clock's worst slack through the models in a small top, against the flat
# block's port paths (OpenSTA on the netlist, SPEF and mode SDC at the same
# corner) and against the flow's final report.
VIEW_CHECK_DIR := $(VIEWS_DIR)/check

views-check: $(foreach case,$(VIEW_CASES),$(VIEW_CHECK_DIR)/flat_$(case).txt $(VIEW_CHECK_DIR)/model_$(case)/timing.txt)
	$(PYTHON) scripts/compare_model_top.py $(VIEW_CHECK_DIR) $(FLOW_BUILD)/reports | tee $(VIEW_CHECK_DIR)/comparison.txt

$(VIEW_CHECK_DIR)/flat_%.txt: $(VIEWS_DIR)/hle.v $(VIEW_SPEFS) $(VIEW_SDCS) scripts/read_back_sdc.tcl
	@mkdir -p $(VIEW_CHECK_DIR)
	VIEW_NETLIST=$(VIEWS_DIR)/hle.v VIEW_SPEF=$(VIEWS_DIR)/spef/hle_$(word 2,$(subst _, ,$*)).spef \
	  VIEW_SDC=$(VIEWS_DIR)/sdc/hle_$*.sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_OUT=$@.part \
	  sta -no_splash -no_init -exit scripts/read_back_sdc.tcl > $(VIEW_CHECK_DIR)/flat_$*.log 2>&1 \
	  || { tail -5 $(VIEW_CHECK_DIR)/flat_$*.log; exit 1; }
	mv $@.part $@

$(VIEW_CHECK_DIR)/model_%/timing.txt: $(VIEWS_DIR)/lib/hle_%.lib $(VIEWS_DIR)/hle.v $(VIEW_SDCS) scripts/model_top.tcl
	@mkdir -p $(VIEW_CHECK_DIR)
	MODEL_LIB=$(VIEWS_DIR)/lib/hle_$*.lib MODEL_NETLIST=$(VIEWS_DIR)/hle.v \
	  MODEL_SDC=$(VIEWS_DIR)/sdc/hle_$*.sdc MODEL_CORNER=$(word 2,$(subst _, ,$*)) MODEL_OUT=$(VIEW_CHECK_DIR)/model_$* \
	  sta -no_splash -no_init -exit scripts/model_top.tcl > $(VIEW_CHECK_DIR)/model_$*.log 2>&1 \
	  || { tail -5 $(VIEW_CHECK_DIR)/model_$*.log; exit 1; }
