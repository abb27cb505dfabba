INSERTION_WORK := build/insertion_delay

# the final top and its parasitics, and the bank's views that it was built against
INSERTION_ODB ?= build/cqm_top/final.odb
INSERTION_SPEF ?= build/cqm_top/final.spef
INSERTION_BANK_VIEWS ?= build/cqm_bank/results/asap7/cqm_bank/base
INSERTION_BANK_SLOW_LIB ?= $(INSERTION_BANK_VIEWS)/cqm_bank_slow.lib
INSERTION_BANK_FAST_LIB ?= $(INSERTION_BANK_VIEWS)/cqm_bank_fast.lib

# INSERTION_ESTIMATE=1 takes placement parasitics in place of the SPEF, for a database
# with a clock tree but no extraction (INSERTION_ODB=$(TOP_RESULTS)/4_cts.odb)
INSERTION_ESTIMATE ?= 0
INSERTION_MAX_UNANNOTATED ?= 10

INSERTION_ENV = INSERTION_ODB=$(INSERTION_ODB) INSERTION_ESTIMATE=$(INSERTION_ESTIMATE) \
  INSERTION_MAX_UNANNOTATED=$(INSERTION_MAX_UNANNOTATED)
INSERTION_OPENROAD = timeout 3600 openroad -no_init -threads 2 -exit scripts/insertion_delay.tcl

.PHONY: insertion-delay insertion-delay-bad

# one session a corner, then the tables of both; the sessions' own lines are printed
insertion-delay:
	mkdir -p $(INSERTION_WORK)
	rm -f $(INSERTION_WORK)/slow.dict $(INSERTION_WORK)/fast.dict $(INSERTION_WORK)/insertion_delay.rpt \
	  $(INSERTION_WORK)/insertion_delay.csv
	for corner in slow fast; do \
	  lib=$(INSERTION_BANK_SLOW_LIB); test $$corner = fast && lib=$(INSERTION_BANK_FAST_LIB); \
	  $(INSERTION_ENV) INSERTION_SPEF=$(INSERTION_SPEF) INSERTION_BANK_LIB=$$lib INSERTION_STEP=$$corner \
	    INSERTION_WORK=$(INSERTION_WORK) $(INSERTION_OPENROAD) >$(INSERTION_WORK)/$$corner.log 2>&1; status=$$?; \
	  grep -E "^(insertion_delay|unannotated|FAIL|credit|egress|register|clk|reg_clk)" $(INSERTION_WORK)/$$corner.log; \
	  test $$status -eq 0 || { echo "FAIL insertion_delay: the $$corner session ended with $$status"; exit 1; }; \
	done
	INSERTION_STEP=report INSERTION_WORK=$(INSERTION_WORK) $(INSERTION_OPENROAD) >$(INSERTION_WORK)/report.log 2>&1; \
	  status=$$?; grep "^FAIL" $(INSERTION_WORK)/report.log; test $$status -eq 0
	cat $(INSERTION_WORK)/insertion_delay.rpt
	tail -n 1 $(INSERTION_WORK)/insertion_delay.rpt | grep -q "^PASS insertion_delay:"

# The spoilt parasitics lack every twentieth net, so the annotation count must fail at
# SS. The spoilt constraints disable the credit inputs, which leaves that group without
# a register, and a bank view that is not there must fail as well.
INSERTION_BAD_WORK := $(INSERTION_WORK)/bad

insertion-delay-bad:
	mkdir -p $(INSERTION_BAD_WORK)
	awk '/^\*D_NET/ { count++; drop = (count % 20 == 0) } !drop { print } /^\*END/ { drop = 0 }' \
	  $(INSERTION_SPEF) >$(INSERTION_BAD_WORK)/cqm_top.spef
	$(INSERTION_ENV) INSERTION_ESTIMATE=0 INSERTION_SPEF=$(INSERTION_BAD_WORK)/cqm_top.spef \
	  INSERTION_BANK_LIB=$(INSERTION_BANK_SLOW_LIB) INSERTION_STEP=slow INSERTION_WORK=$(INSERTION_BAD_WORK) \
	  $(INSERTION_OPENROAD) >$(INSERTION_BAD_WORK)/unannotated.log 2>&1; status=$$?; \
	  grep -E "^(insertion_delay|unannotated|FAIL)" $(INSERTION_BAD_WORK)/unannotated.log; test $$status -eq 1
	grep -q "^FAIL insertion_delay: [0-9]* drivers lack parasitics" $(INSERTION_BAD_WORK)/unannotated.log
	$(INSERTION_ENV) INSERTION_ESTIMATE=0 INSERTION_SPEF=$(INSERTION_SPEF) \
	  INSERTION_BANK_LIB=$(INSERTION_BAD_WORK)/cqm_bank_fast.lib INSERTION_STEP=fast INSERTION_WORK=$(INSERTION_BAD_WORK) \
	  $(INSERTION_OPENROAD) >$(INSERTION_BAD_WORK)/missing.log 2>&1; status=$$?; \
	  grep -E "^(insertion_delay|FAIL)" $(INSERTION_BAD_WORK)/missing.log; test $$status -eq 1
	grep -q "^FAIL insertion_delay: .*cqm_bank_fast.lib is missing" $(INSERTION_BAD_WORK)/missing.log
	cp constraints/cqm_top.func.sdc $(INSERTION_BAD_WORK)/cqm_top.func.sdc
	echo 'set_disable_timing [get_ports {crd_valid[*] crd_data[*]}]' >>$(INSERTION_BAD_WORK)/cqm_top.func.sdc
	$(INSERTION_ENV) INSERTION_SPEF=$(INSERTION_SPEF) INSERTION_SDC=$(INSERTION_BAD_WORK)/cqm_top.func.sdc \
	  INSERTION_BANK_LIB=$(INSERTION_BANK_SLOW_LIB) INSERTION_STEP=slow INSERTION_WORK=$(INSERTION_BAD_WORK) \
	  $(INSERTION_OPENROAD) >$(INSERTION_BAD_WORK)/no_registers.log 2>&1; status=$$?; \
	  grep -E "^(insertion_delay|FAIL)" $(INSERTION_BAD_WORK)/no_registers.log; test $$status -eq 1
	grep -q "^FAIL insertion_delay: credit_in has no clock pin" $(INSERTION_BAD_WORK)/no_registers.log
