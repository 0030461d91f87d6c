# The clock report must reject a tree whose dec_clk branch starts at the latest leaf and
# whose fft_clk branch is cut off, and a tree whose earliest leaf hangs on the kit's weakest
# buffer. Each fault must show in its own line.

CLOCK_BAD := $(WORK_HOME)/bad_clock_tree

.PHONY: clock-report-fails
clock-report-fails:
	mkdir -p $(CLOCK_BAD)
	FAULT=outputs ODB=$(CLOCK_ODB) OUT=$(CLOCK_BAD)/outputs.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) tests/clock/bad_clock_tree.tcl
	! $(MAKE) --no-print-directory clock-report CLOCK_ODB=$(CLOCK_BAD)/outputs.odb CLOCK_SPEF= \
	  CLOCK_CORNERS=SS CLOCK_MODES=func CLOCK_LOGS=$(CLOCK_BAD)/outputs
	grep -q "^FAIL clock_output dec_clk M-L" $(CLOCK_BAD)/outputs/clock_SS_func.log
	grep -q "^FAIL clock_output fft_clk unreachable" $(CLOCK_BAD)/outputs/clock_SS_func.log
	FAULT=slew ODB=$(CLOCK_ODB) OUT=$(CLOCK_BAD)/slew.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) tests/clock/bad_clock_tree.tcl
	! $(MAKE) --no-print-directory clock-report CLOCK_ODB=$(CLOCK_BAD)/slew.odb CLOCK_SPEF= \
	  CLOCK_CORNERS=SS CLOCK_MODES=func CLOCK_LOGS=$(CLOCK_BAD)/slew
	grep -q "^FAIL clock_slew_ps .* net weak_clock_buffer_out" $(CLOCK_BAD)/slew/clock_SS_func.log
