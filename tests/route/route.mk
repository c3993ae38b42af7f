# ------------------------------------------------------------------
# route.mk     the router-report reader on good and bad reports
# ------------------------------------------------------------------

# route_repair.tcl routes again the nets that the router's violation
# report names, and must stop on a report that it cannot read in full.
# A good report must give its nets, skipping supply nets; an unknown
# line, a count that differs from the router's, a net not in the
# database, and a missing report with violations left must each stop.

ROUTE_TEST_DB  ?= $(BUILD_DIR)/global_route.odb
ROUTE_TEST_DIR ?= $(BUILD_DIR)/route_report_test
ROUTE_TEST_NET ?= core_clk

ROUTE_REPORT = BUILD_DIR=$(ROUTE_TEST_DIR) CHECK_DB=$(ROUTE_TEST_DB) \
               $(OPENROAD) -no_init -no_splash -exit tests/route/violation_report.tcl

.PHONY: route-report-bad

route-report-bad:
	mkdir -p $(ROUTE_TEST_DIR)
	printf 'violation type: Short\n\tsrcs: net:%s net:VSS \n\tcongestion information: \n\tbbox = ( 1.0, 2.0 ) - ( 1.5, 2.1 ) on Layer Metal2\n' \
	  '$(ROUTE_TEST_NET)' > $(ROUTE_TEST_DIR)/good.rpt
	REPORT=$(ROUTE_TEST_DIR)/good.rpt EXPECTED=1 $(ROUTE_REPORT) > $(ROUTE_TEST_DIR)/good.out
	grep -qx 'violation_report: 1 violations on nets: $(ROUTE_TEST_NET)' $(ROUTE_TEST_DIR)/good.out
	sed 's/bbox/box/' $(ROUTE_TEST_DIR)/good.rpt > $(ROUTE_TEST_DIR)/unknown_line.rpt
	sed 's/net:$(ROUTE_TEST_NET)/net:no_such_net/' $(ROUTE_TEST_DIR)/good.rpt > $(ROUTE_TEST_DIR)/unknown_net.rpt
	for case in unknown_line:1 unknown_net:1 good:2 missing:1; do \
	  name=$${case%%:*}; count=$${case##*:}; \
	  if REPORT=$(ROUTE_TEST_DIR)/$$name.rpt EXPECTED=$$count $(ROUTE_REPORT) > $(ROUTE_TEST_DIR)/$$name.out; then \
	    cat $(ROUTE_TEST_DIR)/$$name.out; echo "violation_nets passed the bad report $$name ($$count expected)"; exit 1; \
	  fi; \
	  grep -q '^Error: ' $(ROUTE_TEST_DIR)/$$name.out || { cat $(ROUTE_TEST_DIR)/$$name.out; exit 1; }; \
	  echo "violation_nets stops on $$name: $$(grep '^Error: ' $(ROUTE_TEST_DIR)/$$name.out)"; \
	done
