# Hand-off views of the routed block

VIEWS := build/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_BUMPS ?= $(dir $(VIEWS_ODB))bumps.csv
VIEWS_SDC_DIR ?= flow/constraints
# estimate takes the parasitics from placement, for a trial on an unrouted database
VIEWS_PARASITICS ?= extract
# 0 for a database from before the clock outputs, which has no fft_clk or dec_clk port
VIEWS_PORT_TIMING ?= 1
# Run named in the pin table of the integration notes
VIEWS_RUN ?= $(notdir $(VIEWS_ODB))
OPENROAD ?= openroad
VIEWS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

VIEWS_DIR = $(abspath $(VIEWS))
HANDOFF = ODB=$(abspath $(VIEWS_ODB)) VIEWS=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC_DIR=$(abspath $(VIEWS_SDC_DIR)) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES)
LOGGED = > $(VIEWS)/logs/$(1).log 2>&1 || { tail -3 $(VIEWS)/logs/$(1).log; exit 1; }
# Arguments of one corner's session: extraction, model and, with the clock outputs, their port table
CORNER_RUN = CORNER=$(1) MODE=func PARASITICS=$(VIEWS_PARASITICS) SPEF=$(VIEWS_DIR)/emporia_eq_$(1).spef \
	LIBERTY=$(VIEWS_DIR)/emporia_eq_$(1).lib \
	$(if $(filter 1,$(VIEWS_PORT_TIMING)),PORT_TIMING=$(VIEWS_DIR)/emporia_eq_$(1)_clock_ports.csv)
CHECK_VIEWS = $(VIEWS_PYTHON) scripts/check_views.py --views $(VIEWS) --odb $(VIEWS_ODB) \
	$(if $(filter 1,$(VIEWS_PORT_TIMING)),--port-timing) --pll $(VIEWS) --work $(VIEWS)/logs/pll_check

.PHONY: views views-check views-check-fails pin-table bump-sources

views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs

# The GDS keeps its time, so a GDS older than the database fails the check below.
	cp -p $(VIEWS_GDS) $(VIEWS)/emporia_eq.gds
	cp $(VIEWS_BUMPS) $(VIEWS)/emporia_eq_bumps.csv
	cp views/bbpll.lef views/bbpll_ss.lib views/bbpll_tt.lib views/bbpll_ff.lib views/bbpll_model.sv $(VIEWS)

# Sign-off's IR sources must be the bumps of this database
	BUMPS=$(abspath $(VIEWS_BUMPS)) OUT=$(VIEWS_DIR)/logs/emporia_eq_bumps.toml \
	  $(HANDOFF) flow/handoff_bumps.tcl $(call LOGGED,bumps)
	@cmp -s signoff/emporia_eq_bumps.toml $(VIEWS)/logs/emporia_eq_bumps.toml || \
	  { echo "views FAIL: signoff/emporia_eq_bumps.toml is not made from this database (make bump-sources)"; exit 1; }

	$(HANDOFF) flow/handoff_abstract.tcl $(call LOGGED,abstract)
	RUN='$(VIEWS_RUN)' OUT=$(VIEWS_DIR)/emporia_eq_pins.rst MACROS=$(VIEWS_DIR)/emporia_eq_macros.csv \
	  $(HANDOFF) flow/handoff_pins.tcl $(call LOGGED,pins)

# One session a corner, each with its own libraries and extraction
	$(call CORNER_RUN,SS) SDC=$(VIEWS_DIR)/emporia_eq_func.sdc $(HANDOFF) flow/handoff_timing.tcl $(call LOGGED,SS_func)
	$(call CORNER_RUN,TT) $(HANDOFF) flow/handoff_timing.tcl $(call LOGGED,TT_func)
	$(call CORNER_RUN,FF) $(HANDOFF) flow/handoff_timing.tcl $(call LOGGED,FF_func)
	CORNER=SS MODE=shift PARASITICS=read SPEF=$(VIEWS_DIR)/emporia_eq_SS.spef SDC=$(VIEWS_DIR)/emporia_eq_shift.sdc \
	  $(HANDOFF) flow/handoff_timing.tcl $(call LOGGED,SS_shift)

	$(CHECK_VIEWS)

views-check:
	$(CHECK_VIEWS)

# The check must reject each of these inputs. Exit status 1 is a finding, so a check that
# cannot run (2) does not pass here.
BAD_VIEWS := $(VIEWS)-bad
views-check-fails:
	@status=0; for case in pll_layer pll_edge pll_size pll_supply pll_lock pll_corner block_pin block_stale block_supply; do \
	  rm -rf $(BAD_VIEWS); mkdir -p $(BAD_VIEWS)/logs; \
	  for file in $(VIEWS)/*.*; do ln -s $(VIEWS_DIR)/$$(basename $$file) $(BAD_VIEWS)/; done; \
	  case $$case in \
	    pll_layer) rm $(BAD_VIEWS)/bbpll.lef; sed '/PIN lock/,/END lock/s/LAYER M4/LAYER M5/' views/bbpll.lef > $(BAD_VIEWS)/bbpll.lef ;; \
	    pll_edge) rm $(BAD_VIEWS)/bbpll.lef; sed '/PIN enable/,/END enable/s/27.952 14.120 28.000/0.000 14.120 0.048/' views/bbpll.lef > $(BAD_VIEWS)/bbpll.lef ;; \
	    pll_size) rm $(BAD_VIEWS)/bbpll.lef; sed 's/SIZE 36.000 BY 28.000/SIZE 38.000 BY 28.000/' views/bbpll.lef > $(BAD_VIEWS)/bbpll.lef ;; \
	    pll_supply) rm $(BAD_VIEWS)/bbpll.lef; sed '/PIN VSSPLL/,/END VSSPLL/s/LAYER M8/LAYER M7/' views/bbpll.lef > $(BAD_VIEWS)/bbpll.lef ;; \
	    pll_lock) rm $(BAD_VIEWS)/bbpll_tt.lib; sed 's/values ("300")/values ("350")/' views/bbpll_tt.lib > $(BAD_VIEWS)/bbpll_tt.lib ;; \
	    pll_corner) rm $(BAD_VIEWS)/bbpll_ff.lib; cp views/bbpll_ss.lib $(BAD_VIEWS)/bbpll_ff.lib ;; \
	    block_pin) rm $(BAD_VIEWS)/emporia_eq.lef; sed '/PIN out_valid/,/END out_valid/d' $(VIEWS)/emporia_eq.lef > $(BAD_VIEWS)/emporia_eq.lef ;; \
	    block_stale) rm $(BAD_VIEWS)/emporia_eq_TT.lib; cp $(VIEWS)/emporia_eq_TT.lib $(BAD_VIEWS)/; touch -d 2000-01-01 $(BAD_VIEWS)/emporia_eq_TT.lib ;; \
	    block_supply) rm $(BAD_VIEWS)/emporia_eq.lef; sed '0,/LAYER M8/s/LAYER M8/LAYER M3/' $(VIEWS)/emporia_eq.lef > $(BAD_VIEWS)/emporia_eq.lef ;; \
	  esac; \
	  $(VIEWS_PYTHON) scripts/check_views.py --views $(BAD_VIEWS) --odb $(VIEWS_ODB) \
	    $(if $(filter 1,$(VIEWS_PORT_TIMING)),--port-timing) --pll $(BAD_VIEWS) --work $(BAD_VIEWS)/logs/pll_check \
	    > $(VIEWS)/logs/bad_$$case.log 2>&1; result=$$?; \
	  if [ $$result -eq 1 ]; then echo "views-check-fails $$case: rejected, $$(grep -m1 'views FAIL' $(VIEWS)/logs/bad_$$case.log)"; \
	  else echo "views-check-fails $$case: exit $$result, not rejected"; status=1; fi; \
	done; rm -rf $(BAD_VIEWS); exit $$status

# Pin table of the integration notes, from a database
pin-table:
	RUN='$(VIEWS_RUN)' DOC=$(CURDIR)/doc/integration.rst ODB=$(abspath $(VIEWS_ODB)) \
	  $(OPENROAD) -exit -no_init -no_splash flow/handoff_pins.tcl

# IR-drop sources for sign-off, from the bump map and the grid of a database
bump-sources:
	BUMPS=$(abspath $(VIEWS_BUMPS)) OUT=$(CURDIR)/signoff/emporia_eq_bumps.toml $(HANDOFF) flow/handoff_bumps.tcl
