# -----------------------------------------------------------------------------
# bus.mk  Bus plan figures from a placed or routed database
# -----------------------------------------------------------------------------

BUS_DB      ?= $(PLACED_DB)
BUS_SPEF    ?=
BUS_THREADS ?= 4
BUS_DIR     := $(BUILD)/bus
BUS_NAME    ?= $(notdir $(basename $(BUS_DB)))

BUS_REPORT  = FLOW_DIR=$(BUS_DIR) THREADS=$(BUS_THREADS) \
              openroad -no_init -exit -threads $(BUS_THREADS) scripts/bus_report.tcl

# The database is only read, so it is not a prerequisite: a path that does
# not exist must reach the script and stop it with its own message.
# A routed database is timed on its SPEF when BUS_SPEF names one, e.g.
#   make bus-report BUS_DB=build/metal/6_final.odb BUS_SPEF=build/metal/6_final.spef
bus-report:
	@mkdir -p $(BUS_DIR)
	set -o pipefail; DB=$(BUS_DB) SPEF=$(BUS_SPEF) OUT=$(BUS_DIR)/$(BUS_NAME).txt $(BUS_REPORT) \
	    2>&1 | tee $(BUS_DIR)/$(BUS_NAME).log

# Bad inputs, each of which must stop the report with its own message:
#   FLW-0800  a database path that does not exist
#   FLW-0802  tests/cases/bus_missing_station.tcl, which renames the east-end
#             station of BUS_DB in memory, so a station matches nothing
bus-report-cases:
	@mkdir -p $(BUS_DIR)
	@failed=0; \
	expect() { \
	    name=$$1; code=$$2; shift 2; \
	    if env "$$@" $(BUS_REPORT) > $(BUS_DIR)/$$name.log 2>&1; then \
	        echo "$$name: the report passed on a bad input"; failed=1; \
	    elif grep -q "$$code" $(BUS_DIR)/$$name.log; then \
	        echo "$$name: stopped"; grep -m 1 "$$code" $(BUS_DIR)/$$name.log; \
	    else \
	        echo "$$name: stopped without $$code, see $(BUS_DIR)/$$name.log"; failed=1; \
	    fi; \
	}; \
	expect bus_missing_db FLW-0800 DB=$(BUS_DIR)/no_such_database.odb; \
	expect bus_missing_station FLW-0802 DB=$(BUS_DB) CASE=tests/cases/bus_missing_station.tcl; \
	test $$failed -eq 0

.PHONY: bus-report bus-report-cases
