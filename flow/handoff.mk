HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work

# sign-off run folders of both levels, as written by --out
HANDOFF_BANK_RUN ?= build/signoff/cqm_bank
HANDOFF_TOP_RUN ?= build/signoff/cqm_top

# databases and the flow's parasitics, which must be the ones that the runs judged
HANDOFF_BANK_ODB := build/cqm_bank/results/asap7/cqm_bank/base/6_final.odb
HANDOFF_BANK_SPEF := build/cqm_bank/results/asap7/cqm_bank/base/6_final.spef
HANDOFF_TOP_ODB := build/cqm_top/final.odb
HANDOFF_TOP_SPEF := build/cqm_top/final.spef

HANDOFF_PY = python3 scripts/handoff.py --out $(HANDOFF) --work $(HANDOFF_WORK) \
  --bank-run $(HANDOFF_BANK_RUN) --top-run $(HANDOFF_TOP_RUN) \
  --bank-odb $(HANDOFF_BANK_ODB) --bank-spef $(HANDOFF_BANK_SPEF) \
  --top-odb $(HANDOFF_TOP_ODB) --top-spef $(HANDOFF_TOP_SPEF)

.PHONY: handoff handoff-views handoff-bad

# Inputs are checked against the runs before anything is written, and again when the
# manifest is written, so that it never lists a view of a database that changed meanwhile.
handoff:
	$(HANDOFF_PY) collect
	$(MAKE) --no-print-directory handoff-views
	$(HANDOFF_PY) manifest

# the generated views, remade when a judged source changes (the stamp's content)
HANDOFF_STAMP := $(HANDOFF_WORK)/judged.txt
HANDOFF_NETLISTS := $(foreach level,cqm_top cqm_bank,$(HANDOFF)/netlist/$(level).timing.v)

handoff-views: $(HANDOFF_NETLISTS) $(HANDOFF)/pin_order/leaf_west.csv $(HANDOFF)/pin_order/transmit_notch.csv \
  $(HANDOFF)/timing/flat_timing_summary.txt

$(HANDOFF)/netlist/cqm_top.timing.v: $(HANDOFF_TOP_ODB) $(HANDOFF_STAMP)
$(HANDOFF)/netlist/cqm_bank.timing.v: $(HANDOFF_BANK_ODB) $(HANDOFF_STAMP)
$(HANDOFF)/netlist/%.timing.v:
	mkdir -p $(@D) $(HANDOFF_WORK)
	NETLIST_ODB=$< NETLIST_V=$@ NETLIST_PHYSICAL_V=$(@D)/$*.physical.v \
	  openroad -no_init -threads 1 -exit scripts/handoff_netlists.tcl -log $(HANDOFF_WORK)/netlist_$*.log

# the leaf partition takes the west edge, the transmit block both edges of the notch
$(HANDOFF)/pin_order/leaf_west.csv: HANDOFF_EDGES = west
$(HANDOFF)/pin_order/transmit_notch.csv: HANDOFF_EDGES = notch_north notch_west
$(HANDOFF)/pin_order/%.csv: $(HANDOFF_TOP_ODB) $(HANDOFF_STAMP)
	mkdir -p $(@D) $(HANDOFF_WORK)
	PIN_ORDER_DB=$< PIN_ORDER_CSV=$@ PIN_ORDER_EDGES="$(HANDOFF_EDGES)" \
	  openroad -no_init -threads 1 -exit scripts/pin_order.tcl -log $(HANDOFF_WORK)/pin_order_$*.log

# flat timing of the handed-off netlists and parasitics, in the sessions of make flat-timing
HANDOFF_FLAT := $(HANDOFF_WORK)/flat_timing

$(HANDOFF)/timing/flat_timing_summary.txt: $(HANDOFF_NETLISTS) $(HANDOFF_STAMP)
	$(call flat_sessions,$(HANDOFF_FLAT),func shift,\
	  FLAT_TOP_NETLIST=$(HANDOFF)/netlist/cqm_top.timing.v FLAT_BANK_NETLIST=$(HANDOFF)/netlist/cqm_bank.timing.v \
	  FLAT_TOP_SPEF=$(HANDOFF)/spef/cqm_top.all_corners.spef FLAT_BANK_SPEF=$(HANDOFF)/spef/cqm_bank.all_corners.spef)
	mkdir -p $(@D)
	for session in func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF; do \
	  IFS=: read mode corner tag <<<"$$session"; \
	  cp $(HANDOFF_FLAT)/$${mode}_$$corner/setup.rpt $(@D)/flat_$${mode}_$$tag.setup.rpt || exit 1; \
	  cp $(HANDOFF_FLAT)/$${mode}_$$corner/hold.rpt $(@D)/flat_$${mode}_$$tag.hold.rpt || exit 1; \
	done
	{ echo "flat timing of build/handoff by scripts/flat_timing.tcl, sessions in $(HANDOFF_FLAT)"; \
	  grep -hE "^(flat_timing|worst|unannotated|FAIL|PASS)" \
	    $(foreach session,func_slow func_fast shift_slow shift_fast,$(HANDOFF_FLAT)/$(session).log); } >$@.part
	mv $@.part $@

# The staleness test on spoilt inputs, each of which must fail with exit code 1 and name the
# file: a copy of the top's GDS with one byte added, a run folder without a report, and a
# report whose verdict is PARTIAL. Last, the merge check on a top GDS whose bank cell is
# empty must fail, and its merged copy must pass.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-bad:
	mkdir -p $(HANDOFF_BAD)/partial_run $(HANDOFF_BAD)/no_run
	cp $(HANDOFF_TOP_ODB:.odb=.gds) $(HANDOFF_BAD)/final.gds
	printf '\0' >>$(HANDOFF_BAD)/final.gds
	$(HANDOFF_PY) check --spoilt $(HANDOFF_TOP_ODB:.odb=.gds)=$(HANDOFF_BAD)/final.gds \
	  >$(HANDOFF_BAD)/gds.log; status=$$?; cat $(HANDOFF_BAD)/gds.log; test $$status -eq 1
	grep -q "^stale: $(HANDOFF_BAD)/final.gds: SHA-256 differs" $(HANDOFF_BAD)/gds.log
	$(HANDOFF_PY) check --top-run $(HANDOFF_BAD)/no_run \
	  >$(HANDOFF_BAD)/no_run.log; status=$$?; cat $(HANDOFF_BAD)/no_run.log; test $$status -eq 1
	grep -q "^missing: $(HANDOFF_BAD)/no_run/report.json" $(HANDOFF_BAD)/no_run.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report.update(verdict="PARTIAL", not_run=["drc"]); \
	  json.dump(report, open(sys.argv[2], "w"))' $(HANDOFF_TOP_RUN)/report.json $(HANDOFF_BAD)/partial_run/report.json
	$(HANDOFF_PY) check --top-run $(HANDOFF_BAD)/partial_run \
	  >$(HANDOFF_BAD)/partial.log; status=$$?; cat $(HANDOFF_BAD)/partial.log; test $$status -eq 1
	grep -q "^stale: $(HANDOFF_BAD)/partial_run/report.json: verdict PARTIAL," $(HANDOFF_BAD)/partial.log
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("cqm_bank").clear(); layout.write(sys.argv[2])' $(HANDOFF_TOP_ODB:.odb=.gds) $(HANDOFF_BAD)/unmerged.gds
	python3 scripts/handoff.py gds $(HANDOFF_BAD)/unmerged.gds $(HANDOFF_BANK_ODB:.odb=.gds) $(HANDOFF_BAD)/merged.gds \
	  >$(HANDOFF_BAD)/merge.log; status=$$?; cat $(HANDOFF_BAD)/merge.log; test $$status -eq 1
	grep -q "^FAIL handoff: $(HANDOFF_BAD)/unmerged.gds lacks the bank's cells: cell cqm_bank is empty" $(HANDOFF_BAD)/merge.log
	python3 scripts/handoff.py gds $(HANDOFF_BAD)/merged.gds $(HANDOFF_BANK_ODB:.odb=.gds)
