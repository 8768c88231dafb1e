# Testbench at the smallest and largest pool counts

include tools/simulate.mk

POOL_BUILD = $(BUILD)/pool_sizes
POOL_ENV = $(SIMULATION_ENV) CELL_MODELS=$(KIT)/verilog/stdcell

.PHONY: bench-pool-sizes bench-pool-sizes-fails

bench-pool-sizes:
	@$(POOL_ENV) scripts/pool_sizes $(POOL_BUILD)

# The decode that compared the pool index in five bits answered ERROR for
# every pool at 32 pools, and must fail
bench-pool-sizes-fails:
	@mkdir -p $(POOL_BUILD)/fails
	@rm -rf $(POOL_BUILD)/fails/rtl
	@cp -r rtl $(POOL_BUILD)/fails/rtl
	@sed -i "s/32'(word\[4:0\]) < POOL_COUNT/word[4:0] < 5'(POOL_COUNT)/" $(POOL_BUILD)/fails/rtl/ahb_regs.sv
	@test $$(grep -c "word\[4:0\] < 5'(POOL_COUNT)" $(POOL_BUILD)/fails/rtl/ahb_regs.sv) -eq 2
	@if POOL_SIZES=32 $(POOL_ENV) scripts/pool_sizes $(POOL_BUILD)/fails/run $(POOL_BUILD)/fails/rtl \
	    > $(POOL_BUILD)/fails/run.log 2>&1; then \
	  cat $(POOL_BUILD)/fails/run.log; echo "the testbench passed a five-bit pool decode at 32 pools"; exit 1; \
	fi
	@grep -E "^(ERROR|FAIL)" $(POOL_BUILD)/fails/run.log
	@grep -q "POOL_LIMIT\[0\] read ended with ERROR, POOL_COUNT is 32" $(POOL_BUILD)/fails/run.log
	@echo "the testbench failed on the five-bit pool decode at 32 pools, as it should"
