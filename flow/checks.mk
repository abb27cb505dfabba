CHECKS_WORK := build/checks

# the latest databases of both levels, placed until routed ones exist
CHECKS_BANK_ODB ?= build/cqm_bank/results/asap7/cqm_bank/base/3_place.odb
CHECKS_TOP_ODB ?= build/cqm_top/placed.odb

# sign-off output folders, which hold report.json
CHECKS_BANK_SIGNOFF ?= build/signoff/cqm_bank
CHECKS_TOP_SIGNOFF ?= build/signoff/cqm_top

# routed databases and the flow's extracted parasitics of both levels
CHECKS_BANK_ROUTED ?= build/cqm_bank/results/asap7/cqm_bank/base/6_final.odb
CHECKS_BANK_SPEF ?= build/cqm_bank/results/asap7/cqm_bank/base/6_final.spef
CHECKS_TOP_ROUTED ?= build/cqm_top/final.odb
CHECKS_TOP_SPEF ?= build/cqm_top/final.spef

.PHONY: checks checks-bad checks-final x-after-reset x-after-reset-bad vt-mix vt-mix-bad ir-sum ir-sum-bad \
  flat-timing flat-timing-estimate flat-timing-bad flat-timing-unannotated-bad scan-shift scan-shift-bad \
  scan-shift-top

# what runs on placed databases, and what needs a sign-off run of both levels
checks: x-after-reset vt-mix scan-shift flat-timing-estimate
checks-bad: x-after-reset-bad vt-mix-bad ir-sum-bad flat-timing-bad scan-shift-bad
checks-final: ir-sum flat-timing flat-timing-unannotated-bad

# netlists of the databases, without taps and fill
$(CHECKS_WORK)/netlists/cqm_bank.v: $(CHECKS_BANK_ODB)
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_V=$@ openroad -no_init -exit scripts/write_netlist.tcl -log $(@:.v=.log)

$(CHECKS_WORK)/netlists/cqm_top.v: $(CHECKS_TOP_ODB)
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_V=$@ openroad -no_init -exit scripts/write_netlist.tcl -log $(@:.v=.log)

# control outputs known under reset and after it, in the RTL of both levels; the
# spoilt copy leaves a lane FIFO count without reset, which takes crd_ready to X
x-after-reset:
	scripts/x_after_reset top
	scripts/x_after_reset bank

x-after-reset-bad:
	mkdir -p $(CHECKS_WORK)
	X_AFTER_RESET_WORK=$(CHECKS_WORK)/x_after_reset_bad scripts/x_after_reset top \
	  tests/cases/x_after_reset/cqm_lane_fifo.sv >$(CHECKS_WORK)/x_after_reset_bad.log; \
	  status=$$?; cat $(CHECKS_WORK)/x_after_reset_bad.log; test $$status -eq 1
	grep -q "^X at .*crd_ready=x" $(CHECKS_WORK)/x_after_reset_bad.log

# SLVT share of the cells at each level and over the whole design; the spoilt bank
# has every RVT cell made SLVT
vt-mix:
	mkdir -p $(CHECKS_WORK)
	VT_BANK_ODB=$(CHECKS_BANK_ODB) VT_TOP_ODB=$(CHECKS_TOP_ODB) \
	  openroad -no_init -exit scripts/vt_mix.tcl -log $(CHECKS_WORK)/vt_mix.log

vt-mix-bad:
	mkdir -p $(CHECKS_WORK)/vt_mix_bad
	VT_SOURCE_ODB=$(CHECKS_BANK_ODB) VT_SPOILT_ODB=$(CHECKS_WORK)/vt_mix_bad/cqm_bank.odb \
	  openroad -no_init -exit tests/cases/vt_mix_bad.tcl -log $(CHECKS_WORK)/vt_mix_bad/spoil.log
	VT_BANK_ODB=$(CHECKS_WORK)/vt_mix_bad/cqm_bank.odb VT_TOP_ODB=$(CHECKS_TOP_ODB) \
	  openroad -no_init -exit scripts/vt_mix.tcl -log $(CHECKS_WORK)/vt_mix_bad/vt_mix.log; test $$? -eq 1
	grep -q "^FAIL vt_mix: SLVT of cqm_bank " $(CHECKS_WORK)/vt_mix_bad/vt_mix.log

# static drop of both levels added per rail; the spoilt reports add up to 3.25% on VDD
ir-sum:
	python3 scripts/ir_sum.py $(CHECKS_BANK_SIGNOFF)/report.json $(CHECKS_TOP_SIGNOFF)/report.json

ir-sum-bad:
	mkdir -p $(CHECKS_WORK)
	python3 scripts/ir_sum.py tests/cases/ir_sum/cqm_bank.report.json tests/cases/ir_sum/cqm_top.report.json \
	  >$(CHECKS_WORK)/ir_sum_bad.log; status=$$?; cat $(CHECKS_WORK)/ir_sum_bad.log; test $$status -eq 1
	grep -q "^FAIL ir_sum: VDD " $(CHECKS_WORK)/ir_sum_bad.log

# Flat timing of both levels, one sta session for each mode and corner, run one
# after the other at 4 threads. The sessions' own lines are printed, and the
# reports and paths stay in each session's folder.
FLAT_STA = timeout 3600 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

define flat_sessions
	@mkdir -p $(1); failed=0; for mode in $(2); do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(1)/$${mode}_$$corner $(3) \
	    $(FLAT_STA) >$(1)/$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -E "^(flat_timing|worst|unannotated|FAIL|PASS)" $(1)/$${mode}_$$corner.log; \
	done; done; test $$failed -eq 0
endef

$(CHECKS_WORK)/routed/cqm_bank.v: $(CHECKS_BANK_ROUTED)
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_V=$@ openroad -no_init -exit scripts/write_netlist.tcl -log $(@:.v=.log)

$(CHECKS_WORK)/routed/cqm_top.v: $(CHECKS_TOP_ROUTED)
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_V=$@ openroad -no_init -exit scripts/write_netlist.tcl -log $(@:.v=.log)

# the flow extracts one set of parasitics a level, which both corners read
flat-timing: $(CHECKS_WORK)/routed/cqm_top.v $(CHECKS_WORK)/routed/cqm_bank.v
	$(call flat_sessions,$(CHECKS_WORK)/flat_timing,func shift,\
	  FLAT_TOP_NETLIST=$(CHECKS_WORK)/routed/cqm_top.v FLAT_BANK_NETLIST=$(CHECKS_WORK)/routed/cqm_bank.v \
	  FLAT_TOP_SPEF=$(CHECKS_TOP_SPEF) FLAT_BANK_SPEF=$(CHECKS_BANK_SPEF))

# placed netlists without parasitics or a clock tree: an estimate, and marked so
flat-timing-estimate: $(CHECKS_WORK)/netlists/cqm_top.v $(CHECKS_WORK)/netlists/cqm_bank.v
	$(call flat_sessions,$(CHECKS_WORK)/flat_timing_estimate,func shift,\
	  FLAT_ESTIMATE=1 FLAT_TOP_NETLIST=$(CHECKS_WORK)/netlists/cqm_top.v FLAT_BANK_NETLIST=$(CHECKS_WORK)/netlists/cqm_bank.v)

# the spoilt constraints add 400 ps of setup uncertainty on clk
flat-timing-bad: $(CHECKS_WORK)/netlists/cqm_top.v $(CHECKS_WORK)/netlists/cqm_bank.v
	mkdir -p $(CHECKS_WORK)/flat_timing_bad
	FLAT_MODE=func FLAT_CORNER=slow FLAT_WORK=$(CHECKS_WORK)/flat_timing_bad FLAT_SDC=tests/cases/flat_timing_bad.sdc \
	  FLAT_ESTIMATE=1 FLAT_TOP_NETLIST=$(CHECKS_WORK)/netlists/cqm_top.v FLAT_BANK_NETLIST=$(CHECKS_WORK)/netlists/cqm_bank.v \
	  $(FLAT_STA) >$(CHECKS_WORK)/flat_timing_bad.log 2>&1; status=$$?; \
	  grep -E "^(flat_timing|worst|FAIL|PASS)" $(CHECKS_WORK)/flat_timing_bad.log; test $$status -eq 1
	grep -q "^FAIL flat_timing: setup slack" $(CHECKS_WORK)/flat_timing_bad.log

# the spoilt top parasitics lack every twentieth net, so the annotation count must fail
FLAT_UNANNOTATED_WORK := $(CHECKS_WORK)/flat_timing_unannotated_bad

flat-timing-unannotated-bad: $(CHECKS_WORK)/routed/cqm_top.v $(CHECKS_WORK)/routed/cqm_bank.v
	mkdir -p $(FLAT_UNANNOTATED_WORK)
	awk '/^\*D_NET/ { count++; drop = (count % 20 == 0) } !drop { print } /^\*END/ { drop = 0 }' \
	  $(CHECKS_TOP_SPEF) >$(FLAT_UNANNOTATED_WORK)/cqm_top.spef
	FLAT_MODE=func FLAT_CORNER=slow FLAT_WORK=$(FLAT_UNANNOTATED_WORK) \
	  FLAT_TOP_NETLIST=$(CHECKS_WORK)/routed/cqm_top.v FLAT_BANK_NETLIST=$(CHECKS_WORK)/routed/cqm_bank.v \
	  FLAT_TOP_SPEF=$(FLAT_UNANNOTATED_WORK)/cqm_top.spef FLAT_BANK_SPEF=$(CHECKS_BANK_SPEF) \
	  $(FLAT_STA) >$(FLAT_UNANNOTATED_WORK).log 2>&1; status=$$?; \
	  grep -E "^(flat_timing|unannotated|FAIL|PASS)" $(FLAT_UNANNOTATED_WORK).log; test $$status -eq 1
	grep -q "^FAIL flat_timing: [0-9]* drivers lack parasitics" $(FLAT_UNANNOTATED_WORK).log

# a pattern flushed through every scan chain with scan_en high; the spoilt netlist
# has one scan input moved so that its chain skips a flip-flop
scan-shift: $(CHECKS_WORK)/netlists/cqm_bank.v
	scripts/scan_shift cqm_bank 4 $< --work $(CHECKS_WORK)/scan_shift/cqm_bank

scan-shift-bad:
	mkdir -p $(CHECKS_WORK)/scan_shift_bad
	NETLIST_EDIT=tests/cases/scan_shift_bad.tcl NETLIST_ODB=$(CHECKS_BANK_ODB) NETLIST_V=$(CHECKS_WORK)/scan_shift_bad/cqm_bank.v \
	  openroad -no_init -exit scripts/write_netlist.tcl -log $(CHECKS_WORK)/scan_shift_bad/netlist.log
	scripts/scan_shift cqm_bank 4 $(CHECKS_WORK)/scan_shift_bad/cqm_bank.v --work $(CHECKS_WORK)/scan_shift_bad \
	  >$(CHECKS_WORK)/scan_shift_bad.log; status=$$?; cat $(CHECKS_WORK)/scan_shift_bad.log; test $$status -eq 1
	grep -q "^FAIL scan_shift: the chains hold " $(CHECKS_WORK)/scan_shift_bad.log

# the top's 37 chains, through the banks' own, once the top is stitched; its own four
# clk chains hold about 1,880 flip-flops each, three times a bank chain
scan-shift-top: $(CHECKS_WORK)/netlists/cqm_top.v $(CHECKS_WORK)/netlists/cqm_bank.v
	scripts/scan_shift cqm_top 37 $^ --longest 2000 --work $(CHECKS_WORK)/scan_shift/cqm_top

# Proof that the top's mutant on the load condition of a bank's command-data register
# changes no table write (tests/formal/command_hold.sv). sby's status line must read
# PASS for the proof and the cover, and FAIL for the spoilt register block, whose command
# fields load whenever the synchronized request is high; any other status fails the target.
FORMAL_WORK := build/formal
.PHONY: formal-command-hold formal-command-hold-bad

formal-command-hold:
	mkdir -p $(FORMAL_WORK)
	rm -rf $(FORMAL_WORK)/command_hold_prove $(FORMAL_WORK)/command_hold_cover
	sby -f -d $(FORMAL_WORK)/command_hold_prove tests/formal/command_hold.sby prove
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_WORK)/command_hold_prove/logfile.txt
	grep -q 'successful proof by k-induction' $(FORMAL_WORK)/command_hold_prove/logfile.txt
	sby -f -d $(FORMAL_WORK)/command_hold_cover tests/formal/command_hold.sby cover
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_WORK)/command_hold_cover/logfile.txt
	test "$$(grep -c 'summary:   reached cover statement' $(FORMAL_WORK)/command_hold_cover/logfile.txt)" -eq 2

formal-command-hold-bad:
	mkdir -p $(FORMAL_WORK)
	rm -rf $(FORMAL_WORK)/command_hold_bad
	sed 's/^    if (start) begin$$/    if (request_synced) begin/' rtl/cqm_reg_block.sv >$(FORMAL_WORK)/cqm_reg_block_bad.sv
	test "$$(grep -c '^    if (request_synced) begin$$' $(FORMAL_WORK)/cqm_reg_block_bad.sv)" -eq 1
	sby -f -d $(FORMAL_WORK)/command_hold_bad tests/formal/command_hold.sby bad; test $$? -eq 2
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_WORK)/command_hold_bad/logfile.txt
	grep -q 'failed assertion command_hold' $(FORMAL_WORK)/command_hold_bad/logfile.txt

# Proof that the bank's mutant on the port-table read selection changes only msg_data
# while msg_valid is low (tests/formal/port_read_select.sv). The mutant, and the spoilt
# selection that is open for macro 1 in every cycle, are made from the RTL here. sby's
# status line must read PASS for the proof and the cover, and FAIL for the spoilt copy.
LOOKUP_SELECT := ^      read_macro10 <= port_enable & {4{~port_write}};$$
.PHONY: formal-port-read-select formal-port-read-select-bad

formal-port-read-select:
	mkdir -p $(FORMAL_WORK)
	rm -rf $(FORMAL_WORK)/port_read_select_prove $(FORMAL_WORK)/port_read_select_cover
	sed -e 's/^module cqm_lookup$$/module cqm_lookup_mutant/' -e "s/$(LOOKUP_SELECT)/      read_macro10 <= port_enable \& {~port_write, ~port_write, 1'b1, ~port_write};/" rtl/cqm_lookup.sv >$(FORMAL_WORK)/cqm_lookup_mutant.sv
	test "$$(grep -c "1'b1, ~port_write};$$" $(FORMAL_WORK)/cqm_lookup_mutant.sv)" -eq 1
	sby -f -d $(FORMAL_WORK)/port_read_select_prove tests/formal/port_read_select.sby prove
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_WORK)/port_read_select_prove/logfile.txt
	grep -q 'successful proof by k-induction' $(FORMAL_WORK)/port_read_select_prove/logfile.txt
	sby -f -d $(FORMAL_WORK)/port_read_select_cover tests/formal/port_read_select.sby cover
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_WORK)/port_read_select_cover/logfile.txt
	test "$$(grep -c 'summary:   reached cover statement' $(FORMAL_WORK)/port_read_select_cover/logfile.txt)" -eq 2

formal-port-read-select-bad:
	mkdir -p $(FORMAL_WORK)
	rm -rf $(FORMAL_WORK)/port_read_select_bad
	sed -e 's/^module cqm_lookup$$/module cqm_lookup_mutant/' -e "s/$(LOOKUP_SELECT)/      read_macro10 <= (port_enable | 4'b0010) \& {4{~port_write}};/" rtl/cqm_lookup.sv >$(FORMAL_WORK)/cqm_lookup_spoilt.sv
	test "$$(grep -c "4'b0010) & {4{~port_write}};$$" $(FORMAL_WORK)/cqm_lookup_spoilt.sv)" -eq 1
	sby -f -d $(FORMAL_WORK)/port_read_select_bad tests/formal/port_read_select.sby bad; test $$? -eq 2
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_WORK)/port_read_select_bad/logfile.txt
	grep -q 'failed assertion port_read_select' $(FORMAL_WORK)/port_read_select_bad/logfile.txt

# Proof that the bank's mutant on the free-entry write of the coalescing buffer, which
# writes slot 0's allocation into entry 5 whenever that entry is free, changes only
# msg_data while msg_valid is low, for a bank that powers up in the same state as the
# design. The buffer keeps advance, issue_valid and every valid issue
# (tests/formal/coalesce_entry.sv, at the bank's depth of 46 entries), and the lookup
# takes no issue data while issue_valid is low (tests/formal/lookup_gate.sv). The mutant
# and two spoilt copies are made from the RTL here: a buffer whose entry 5 takes slot 0's
# data in every cycle, and a lookup that enables the flow table from issue_flow alone.
# sby's status line must read PASS for the proofs and the covers, and FAIL for the
# spoilt copies. The buffer's proof takes 20 to 25 minutes.
COALESCE_WRITE := ^        if (place\[slot\]\[entry\] && !entry_valid\[entry\]) begin$$
COALESCE_MUTANT := ^module cqm_coalesce_mutant \#($$
LOOKUP_ENABLE := (issue_valid & (issue_flow\[10:9\] == 2'(macro)))
.PHONY: formal-coalesce-entry formal-coalesce-entry-bad

formal-coalesce-entry:
	grep -q '^  parameter int CB_DEPTH = 46$$' rtl/cqm_bank.sv
	mkdir -p $(FORMAL_WORK)
	rm -rf $(FORMAL_WORK)/coalesce_entry_prove $(FORMAL_WORK)/coalesce_entry_cover $(FORMAL_WORK)/coalesce_lookup_gate_prove $(FORMAL_WORK)/coalesce_lookup_gate_cover
	sed -e 's/^module cqm_coalesce #($$/module cqm_coalesce_mutant #(/' -e 's/$(COALESCE_WRITE)/        if ((place[slot][entry] || (slot == 0 \&\& entry == 5)) \&\& !entry_valid[entry]) begin/' rtl/cqm_coalesce.sv >$(FORMAL_WORK)/coalesce_entry_mutant.sv
	test "$$(grep -c '$(COALESCE_MUTANT)' $(FORMAL_WORK)/coalesce_entry_mutant.sv)" -eq 1
	test "$$(grep -c '^        if ((place\[slot\]\[entry\] || (slot == 0 && entry == 5)) && !entry_valid\[entry\]) begin$$' $(FORMAL_WORK)/coalesce_entry_mutant.sv)" -eq 1
	sby -f -d $(FORMAL_WORK)/coalesce_entry_prove tests/formal/coalesce_entry.sby prove
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_WORK)/coalesce_entry_prove/logfile.txt
	grep -q 'successful proof by k-induction' $(FORMAL_WORK)/coalesce_entry_prove/logfile.txt
	sby -f -d $(FORMAL_WORK)/coalesce_entry_cover tests/formal/coalesce_entry.sby cover
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_WORK)/coalesce_entry_cover/logfile.txt
	test "$$(grep -c 'summary:   reached cover statement' $(FORMAL_WORK)/coalesce_entry_cover/logfile.txt)" -eq 2
	sby -f -d $(FORMAL_WORK)/coalesce_lookup_gate_prove tests/formal/lookup_gate.sby prove
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_WORK)/coalesce_lookup_gate_prove/logfile.txt
	grep -q 'successful proof by k-induction' $(FORMAL_WORK)/coalesce_lookup_gate_prove/logfile.txt
	sby -f -d $(FORMAL_WORK)/coalesce_lookup_gate_cover tests/formal/lookup_gate.sby cover
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_WORK)/coalesce_lookup_gate_cover/logfile.txt
	test "$$(grep -c 'summary:   reached cover statement' $(FORMAL_WORK)/coalesce_lookup_gate_cover/logfile.txt)" -eq 2

formal-coalesce-entry-bad:
	mkdir -p $(FORMAL_WORK)
	rm -rf $(FORMAL_WORK)/coalesce_entry_bad $(FORMAL_WORK)/coalesce_lookup_gate_bad
	sed -e 's/^module cqm_coalesce #($$/module cqm_coalesce_mutant #(/' -e 's/$(COALESCE_WRITE)/        if ((place[slot][entry] \&\& !entry_valid[entry]) || (slot == 0 \&\& entry == 5)) begin/' rtl/cqm_coalesce.sv >$(FORMAL_WORK)/coalesce_entry_spoilt.sv
	test "$$(grep -c '$(COALESCE_MUTANT)' $(FORMAL_WORK)/coalesce_entry_spoilt.sv)" -eq 1
	test "$$(grep -c '^        if ((place\[slot\]\[entry\] && !entry_valid\[entry\]) || (slot == 0 && entry == 5)) begin$$' $(FORMAL_WORK)/coalesce_entry_spoilt.sv)" -eq 1
	sby -f -d $(FORMAL_WORK)/coalesce_entry_bad tests/formal/coalesce_entry.sby bad; test $$? -eq 2
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_WORK)/coalesce_entry_bad/logfile.txt
	grep -q -E 'failed assertion coalesce_entry\.issue_(flow|count)_equal' $(FORMAL_WORK)/coalesce_entry_bad/logfile.txt
	sed "s/$(LOOKUP_ENABLE)/(issue_flow[10:9] == 2'(macro))/" rtl/cqm_lookup.sv >$(FORMAL_WORK)/coalesce_lookup_spoilt.sv
	test "$$(grep -c "= (issue_flow\[10:9\] == 2'(macro)) | (flow_command" $(FORMAL_WORK)/coalesce_lookup_spoilt.sv)" -eq 1
	sby -f -d $(FORMAL_WORK)/coalesce_lookup_gate_bad tests/formal/lookup_gate.sby bad; test $$? -eq 2
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_WORK)/coalesce_lookup_gate_bad/logfile.txt
	grep -q 'failed assertion lookup_gate.flow_enable_equal' $(FORMAL_WORK)/coalesce_lookup_gate_bad/logfile.txt
