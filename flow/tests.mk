.PHONY: switch-netlist

# SWITCH TEST ON THE ROUTED NETLIST
SWITCH_DB ?= $(FLOW_BUILD)/final/hle.odb
SWITCH_DIR ?= build/tests_switch

switch-netlist:
	@test -f $(SWITCH_DB) || { echo "switch-netlist: no $(SWITCH_DB), run make final first"; exit 1; }
	@mkdir -p $(SWITCH_DIR)
	NETLIST_DB=$(SWITCH_DB) NETLIST_OUT=$(SWITCH_DIR)/hle.v NETLIST_PHYSICAL_OUT=$(SWITCH_DIR)/hle_physical.v \
	  openroad -no_init -threads 4 -exit scripts/write_netlist.tcl \
	  > $(SWITCH_DIR)/netlist.log 2>&1 || { tail -20 $(SWITCH_DIR)/netlist.log; exit 1; }
	SWITCH_NETLIST=$(SWITCH_DIR)/hle.v SWITCH_OUT=$(SWITCH_DIR) tests/run_switch_netlist.sh

# ECLK PULSES WITH THE LAYOUT'S DELAYS
ECLK_SDF_DB ?= $(FLOW_BUILD)/final/hle.odb
ECLK_SDF_SPEF_DIR ?= $(dir $(ECLK_SDF_DB))
ECLK_SDF_DIR ?= build/eclk_sdf

.PHONY: eclk-pulse-sdf

eclk-pulse-sdf:
	ECLK_SDF_DB=$(ECLK_SDF_DB) ECLK_SDF_SPEF_DIR=$(ECLK_SDF_SPEF_DIR) ECLK_SDF_OUT=$(ECLK_SDF_DIR) \
	  tests/run_eclk_pulse_sdf.sh

# INSERT RATE AT OTHER LOCK-TABLE SIZES
# Outside CI: one bench build for each entry count, about a minute each.
RATE_ENTRIES ?= 8 22
RATE_DIR ?= build/bench_rate

.PHONY: bench-rate

bench-rate:
	RATE_ENTRIES="$(RATE_ENTRIES)" RATE_OUT=$(RATE_DIR) tests/run_bench_rate.sh

# LINK RESET IN FULL-RATE TRAFFIC
# The bench's link_reset test with the engine's view of lrst_n watched from
# outside the bench. Outside CI, about a minute.
LINK_RESET_DIR ?= build/link_reset

.PHONY: link-reset

link-reset:
	LINK_RESET_OUT=$(LINK_RESET_DIR) tests/run_link_reset.sh

# DELETE IN A STASH SET AGAINST THE LAST KICK INTO IT
# A delete at every gap before the last kick of a chain into the full set, on the RTL
# and on a copy without the delete's claim, which must fail. Outside CI, about three
# minutes.
DELETE_CLAIM_DIR ?= build/delete_claim

.PHONY: delete-claim

delete-claim:
	DELETE_CLAIM_OUT=$(DELETE_CLAIM_DIR) tests/run_delete_claim.sh
