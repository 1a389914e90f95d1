# project checks of what the sign-off command does not measure
BUILD_DIR ?= build/emt
CHECKS_DIR ?= build/checks
XRESET_NETLIST ?= $(BUILD_DIR)/synth.v
FINAL_DB ?= $(BUILD_DIR)/final.odb
FINAL_SPEF ?= $(BUILD_DIR)/final.spef
SCAN_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt
IDLE_SDC ?= $(FUNC_SDC)

# the specification's limits
SLVT_LIMIT_PCT := 25
IDLE_LIMIT_PCT := 15

.PHONY: check-xreset check-shift check-slvt check-idle

# the netlist runs even when the RTL fails
check-xreset:
	@status=0; \
	CHECKS_DIR=$(CHECKS_DIR) scripts/xcheck_reset.sh rtl || status=1; \
	CHECKS_DIR=$(CHECKS_DIR) scripts/xcheck_reset.sh netlist $(XRESET_NETLIST) || status=1; \
	exit $$status

check-shift:
	@python3 scripts/shift_sim.py --odb $(FINAL_DB) --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/shift

# a crash of openroad leaves no verdict of the script's own, so one is printed here
check-slvt:
	@mkdir -p $(CHECKS_DIR); \
	ODB_FILE=$(FINAL_DB) LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  openroad -no_init -no_splash -exit scripts/slvt_share.tcl > $(CHECKS_DIR)/slvt.log 2>&1; \
	status=$$?; \
	grep '^slvt \(PASS\|FAIL\):' $(CHECKS_DIR)/slvt.log \
	  || echo "slvt FAIL: openroad stopped with status $$status, see $(CHECKS_DIR)/slvt.log"; \
	[ $$status -eq 0 ] && grep -q '^slvt PASS:' $(CHECKS_DIR)/slvt.log

check-idle:
	@CHECKS_DIR=$(CHECKS_DIR) LIMIT_PCT=$(IDLE_LIMIT_PCT) SDC_FILE=$(IDLE_SDC) scripts/idle_power.sh $(FINAL_DB) $(FINAL_SPEF)
