# FORMAL
# rpl_commit alone at B = 2: the release queue's slot indexes never leave 0 to 2.
FORMAL_DIR := $(BUILD)/formal

formal:
	mkdir -p $(FORMAL_DIR)
	sby -f tests/formal/release_slot.sby -d $(FORMAL_DIR)/release_slot prove

# WHITE-BOX RUN
# The counter carry run deposits the counter flops by name, which the sign-off bench may not do,
# so it is built here with its own top around the bench.
WHITEBOX_DIR := $(BUILD)/whitebox

.PHONY: whitebox

whitebox:
	mkdir -p $(WHITEBOX_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
	  -f tb/bench.f tb/rpl_whitebox_tb.sv --top rpl_whitebox_tb -Mdir $(WHITEBOX_DIR)/obj -o bench \
	  > $(WHITEBOX_DIR)/build.log 2>&1 || { grep -E '^%Error' $(WHITEBOX_DIR)/build.log | head -n 5; exit 1; }
	$(WHITEBOX_DIR)/obj/bench +test=counter_carry +seed=1 +period_ns=1.176 > $(WHITEBOX_DIR)/counter_carry.log 2>&1; \
	  status=$$?; verdict=$$(grep -v '^- ' $(WHITEBOX_DIR)/counter_carry.log | tail -n 1); \
	  grep -E 'ERROR|%Error' $(WHITEBOX_DIR)/counter_carry.log | head -n 10; \
	  echo "counter_carry: $$verdict"; [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]
