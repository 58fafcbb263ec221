# Scan tester protocol in the testbench's scan session

BUILD ?= build
SCAN_PROTOCOL_BUILD ?= $(BUILD)/scan-protocol
SCAN_PROTOCOL_BENCH = $(SCAN_PROTOCOL_BUILD)/obj/bench
SCAN_PROTOCOL_PLUSARGS ?=
SCAN_PROTOCOL_SOURCES = $(shell python3 -c 'import json; design = json.load(open("design.json")); \
  print(" ".join(design["files"] + design["bench"]["files"]))')

.PHONY: check-scan-protocol

# Build the bench unoptimised, since the run is short
$(SCAN_PROTOCOL_BENCH): design.json $(SCAN_PROTOCOL_SOURCES) $(wildcard sim/*.v) tb/ctrc_tb_tests.svh
	@echo "scan_protocol: building the bench with the protocol checker"
	@mkdir -p $(SCAN_PROTOCOL_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 -CFLAGS -O0 -I. \
	  --Mdir $(SCAN_PROTOCOL_BUILD)/obj --top-module ctrc_tb -o bench \
	  $(wildcard sim/*.v) $(SCAN_PROTOCOL_SOURCES) > $(SCAN_PROTOCOL_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(SCAN_PROTOCOL_BUILD)/build.log; exit 1; }

# Run the scan test and judge it by the bench's verdict and the checker's summary
check-scan-protocol: $(SCAN_PROTOCOL_BENCH)
	@echo "scan_protocol: running +test=scan $(SCAN_PROTOCOL_PLUSARGS)"
	@$(SCAN_PROTOCOL_BENCH) +test=scan $(SCAN_PROTOCOL_PLUSARGS) +period_ns=1 > $(SCAN_PROTOCOL_BUILD)/scan.log 2>&1; \
	grep -E '^scan_protocol:|%Error|BENCH' $(SCAN_PROTOCOL_BUILD)/scan.log; \
	awk '/^scan_protocol: [0-9]+ strobes/ { sessions++; if ($$2 == 0 || $$NF != "violations" || $$(NF - 1) != 0) bad = 1 } \
	  /%Error|Assertion failed|BENCH FAIL/ { bad = 1 } \
	  /^BENCH PASS/ { passed = 1 } \
	  END { \
	    if (bad || !passed) print "scan_protocol: FAIL (see $(SCAN_PROTOCOL_BUILD)/scan.log)"; \
	    else if (sessions == 0) print "scan_protocol: FAIL (no scan session was checked)"; \
	    else print "scan_protocol: PASS (" sessions " scan sessions keep the tester protocol of the scan exceptions)"; \
	    exit (sessions == 0 || bad || !passed) }' $(SCAN_PROTOCOL_BUILD)/scan.log
