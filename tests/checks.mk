# Gate-level checks of a netlist: scan flush and four-state reset

include tools/sim_tools.mk

CHECK_DIR       ?= $(BUILD_DIR)/checks
SCAN_CHAIN_FILE ?= $(BUILD_DIR)/scan_chains_cts.tsv
NETLIST_CHECKS  := tests/netlist/netlist_checks.py
SCAN_FLUSH_DIR  := $(CHECK_DIR)/scan_flush
FOUR_STATE_DIR  := $(CHECK_DIR)/four_state

.PHONY: scan-flush four-state check-netlist-given

check-netlist-given:
	@test -n "$(NETLIST)" || { echo "give the netlist: make $(MAKECMDGOALS) NETLIST=PATH"; exit 1; }

# CUT_CHAIN=k and FLOAT_OUTPUT=port damage the copy of the netlist on purpose,
# to see each check fail.
scan-flush: check-netlist-given
	rm -rf $(SCAN_FLUSH_DIR)
	$(PYTHON) $(NETLIST_CHECKS) prepare scan --netlist $(NETLIST) --chains $(SCAN_CHAIN_FILE) \
		--out $(SCAN_FLUSH_DIR) $(if $(CUT_CHAIN),--cut-chain $(CUT_CHAIN))
	status=0; $(call run_netlist_sim,$(SCAN_FLUSH_DIR),sim.log) || status=$$?; \
		$(PYTHON) $(NETLIST_CHECKS) judge scan $(SCAN_FLUSH_DIR)/sim.log --status $$status

four-state: check-netlist-given
	rm -rf $(FOUR_STATE_DIR)
	$(PYTHON) $(NETLIST_CHECKS) prepare four_state --netlist $(NETLIST) --out $(FOUR_STATE_DIR) \
		$(if $(FLOAT_OUTPUT),--float-output $(FLOAT_OUTPUT))
	status=0; $(call run_netlist_sim,$(FOUR_STATE_DIR),sim.log) || status=$$?; \
		$(PYTHON) $(NETLIST_CHECKS) judge four_state $(FOUR_STATE_DIR)/sim.log --status $$status
