# Post-route timing ECO on a routed database (flow/eco.tcl)

ECO_ODB ?= $(RESULTS)/6_final.odb
# Extracted parasitics of ECO_ODB, with CORNER in the path
ECO_SPEF ?= $(abspath $(VIEWS))/emporia_eq_CORNER.spef
ECO_OUT ?= $(WORK_HOME)/eco/6_eco.odb
ECO_ROUTE_ITERATIONS ?= $(DETAILED_ROUTE_END_ITERATION)
# Constraints of the flow that built ECO_ODB, with func.sdc beside them
ECO_SDC ?= $(FLOW_DIR)/constraints/flow.sdc

ECO_STEM = $(basename $(abspath $(ECO_OUT)))
ECO_RUN = ECO_ODB=$(abspath $(ECO_ODB)) ECO_SPEF=$(ECO_SPEF) ECO_OUT=$(abspath $(ECO_OUT)) \
	ECO_SDC=$(abspath $(ECO_SDC)) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" PLATFORM_DIR=$(PLATFORM_DIR) \
	/usr/bin/time -f "eco run elapsed_s %e peak_rss_kb %M" \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/eco.tcl

# A report line is complete when the label is followed by four numbers.
ECO_NUMBER = -?[0-9]+(\.[0-9]+)?
ECO_CORNER_LINE = ^eco $(1) $(2) setup_ws_ps $(ECO_NUMBER) setup_tns_ns $(ECO_NUMBER) hold_ws_ps $(ECO_NUMBER) hold_tns_ns $(ECO_NUMBER)$$

.PHONY: eco eco-repair eco-repair-check eco-route

eco:
	$(MAKE) --no-print-directory eco-repair
	$(MAKE) --no-print-directory eco-route

eco-repair:
	mkdir -p $(dir $(ECO_STEM))
	rm -f $(ECO_STEM).route*.log
	ECO_STEP=repair $(ECO_RUN) > $(ECO_STEM).repair.log 2>&1 || { tail -5 $(ECO_STEM).repair.log; exit 1; }
	$(MAKE) --no-print-directory eco-repair-check

# The route step starts only from a repair that met hold at every corner on its
# estimates and left the worst setup slack at SS no worse than it found it.
eco-repair-check:
	@status=0; log=$(ECO_STEM).repair.log; \
	if grep -q "^\[ERROR" $$log; then echo "eco FAIL: errors in $$log"; status=1; fi; \
	for label in before after; do for corner in SS TT FF; do \
	  line=$$(grep -E "$(call ECO_CORNER_LINE,$$label,$$corner)" $$log); \
	  if [ -n "$$line" ]; then echo "$$line"; \
	  else echo "eco FAIL: no complete $$label line for $$corner"; status=1; fi; \
	done; \
	  grep -E "^eco $$label (parasitics|all setup_failing [0-9]+ hold_failing [0-9]+$$)" $$log \
	    | grep -c . | grep -qx 2 || { echo "eco FAIL: no parasitics or endpoint count for $$label"; status=1; }; \
	done; \
	for corner in SS TT FF; do \
	  hold=$$(grep -E "$(call ECO_CORNER_LINE,after,$$corner)" $$log | awk '{print $$9}'); \
	  if [ -n "$$hold" ] && awk -v h="$$hold" 'BEGIN { exit !(h < 0) }'; then \
	    echo "eco FAIL: hold $$hold ps at $$corner after the repair"; status=1; fi; \
	done; \
	before=$$(grep -E "$(call ECO_CORNER_LINE,before,SS)" $$log | awk '{print $$5}'); \
	after=$$(grep -E "$(call ECO_CORNER_LINE,after,SS)" $$log | awk '{print $$5}'); \
	if [ -n "$$before" ] && [ -n "$$after" ] && awk -v b="$$before" -v a="$$after" 'BEGIN { exit !(a < b) }'; then \
	  echo "eco FAIL: setup at SS went from $$before to $$after ps"; status=1; fi; \
	grep -E "^eco (cells|nets|port|after port_registers|run) " $$log; \
	test -s $(ECO_STEM).placed.odb -a -s $(ECO_STEM).sdc || { echo "eco FAIL: repair wrote no database or SDC"; status=1; }; \
	exit $$status

# The router can stop on a pin without access point (DRT-1231) on a net the ECO did not
# touch. The named pins' nets are then unrouted as well and the step runs again, up to
# three times, while each failure names a pin not seen before. The logs of failed runs
# stay beside the database until the next repair, so a new run starts with their pins.
eco-route:
	@pins=$$(cat /dev/null $(wildcard $(ECO_STEM).route_*.log) \
	  | sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/ \1/p' | sort -u | tr -d '\n'); \
	failed=$$(ls $(ECO_STEM).route_*.log 2>/dev/null | wc -l); attempt=1; \
	while :; do \
	  ECO_STEP=route ECO_REROUTE_PINS="$$pins" $(ECO_RUN) > $(ECO_STEM).route.log 2>&1; status=$$?; \
	  fresh=""; \
	  for pin in $$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(ECO_STEM).route.log); do \
	    case " $$pins " in *" $$pin "*) ;; *) fresh="$$fresh $$pin";; esac; \
	  done; \
	  if [ $$status -eq 0 ] || [ -z "$$fresh" ] || [ $$attempt -ge 3 ]; then break; fi; \
	  echo "eco: DRT-1231 on$$fresh, routing those nets afresh"; \
	  failed=$$((failed + 1)); mv $(ECO_STEM).route.log $(ECO_STEM).route_$$failed.log; \
	  pins="$$pins$$fresh"; attempt=$$((attempt + 1)); \
	done; \
	if [ $$status -ne 0 ]; then tail -5 $(ECO_STEM).route.log; echo "eco FAIL: route step exited with $$status"; exit 1; fi; \
	last=$$(grep -E "DRT-0199\]\s+Number of violations = [0-9]+\." $(ECO_STEM).route.log | tail -1 | grep -oE "[0-9]+\.$$" | tr -d .); \
	left=$$(grep -E "^eco drt_violations [0-9]+$$" $(ECO_STEM).route.log | grep -oE "[0-9]+$$"); \
	if [ -z "$$last" ] || [ -z "$$left" ]; then echo "eco FAIL: violation count not found in $(ECO_STEM).route.log"; exit 1; fi; \
	if grep -q "^\[ERROR" $(ECO_STEM).route.log; then echo "eco FAIL: errors in $(ECO_STEM).route.log"; exit 1; fi; \
	echo "eco drt_violations $$left (router's last count $$last)"; \
	grep -E "^eco run " $(ECO_STEM).route.log; \
	test "$$left" -eq 0 -a "$$last" -eq 0 -a -s $(abspath $(ECO_OUT)) || { echo "eco FAIL"; exit 1; }; \
	echo "eco PASS: $(abspath $(ECO_OUT))"

