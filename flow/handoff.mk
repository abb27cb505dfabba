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

.PHONY: handoff handoff-views handoff-read-check handoff-bad

# Inputs are checked against the runs before anything is written, and again when the
# manifest is written, so that it never lists a view of a database that changed meanwhile.
handoff:
	$(HANDOFF_PY) collect
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-read-check
	$(HANDOFF_PY) manifest

# the generated views, remade when a judged source changes (the stamp's content)
HANDOFF_STAMP := $(HANDOFF_WORK)/judged.txt
HANDOFF_NETLISTS := $(foreach level,cqm_top cqm_bank,$(HANDOFF)/netlist/$(level).timing.v)

HANDOFF_SDCS := $(foreach level,cqm_top cqm_bank,$(foreach mode,func shift,$(HANDOFF)/sdc/$(level).$(mode).sdc))
HANDOFF_TOP_VIEWS := $(foreach corner,slow typ fast,$(HANDOFF)/top_views/cqm_top_$(corner).lib) \
  $(HANDOFF)/top_views/cqm_top.lef

handoff-views: $(HANDOFF_NETLISTS) $(HANDOFF)/pin_order/leaf_west.csv $(HANDOFF)/pin_order/transmit_notch.csv \
  $(HANDOFF)/timing/flat_timing_summary.txt $(HANDOFF_SDCS) $(HANDOFF_TOP_VIEWS)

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

# The SDC files without the sign-off's helper: each at_mean_arrival is resolved on the level's
# routed database with its parasitics, and the mode branches are taken as sign-off takes them.
$(HANDOFF)/sdc/cqm_top.%.sdc: constraints/cqm_top.%.sdc $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(HANDOFF_STAMP)
	python3 scripts/handoff_sdc.py --level cqm_top --mode $* --source $< \
	  --odb $(HANDOFF_TOP_ODB) --spef $(HANDOFF_TOP_SPEF) --out $@ --work $(HANDOFF_WORK)/sdc
$(HANDOFF)/sdc/cqm_bank.%.sdc: constraints/cqm_bank.%.sdc $(HANDOFF_BANK_ODB) $(HANDOFF_BANK_SPEF) $(HANDOFF_STAMP)
	python3 scripts/handoff_sdc.py --level cqm_bank --mode $* --source $< \
	  --odb $(HANDOFF_BANK_ODB) --spef $(HANDOFF_BANK_SPEF) --out $@ --work $(HANDOFF_WORK)/sdc

# The top's abstract and timing model, one corner a session as the bank's, from the hand-off's
# func SDC; the typical session also writes the abstract. The platform's lists of the kit's
# Liberty come from the flow, which runs here in a work folder of its own.
HANDOFF_VIEWS_WORK := $(HANDOFF_WORK)/top_views
HANDOFF_VIEW_SETTINGS = VIEW_ODB=$(HANDOFF_TOP_ODB) VIEW_SPEF=$(HANDOFF_TOP_SPEF) \
  VIEW_SDC=$(HANDOFF)/sdc/cqm_top.func.sdc VIEW_BANK_VIEWS=$(dir $(HANDOFF_BANK_ODB)) \
  VIEW_WORK=$(HANDOFF_VIEWS_WORK) VIEW_OUT=$(HANDOFF)/top_views
HANDOFF_VIEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk \
  WORK_HOME=$(HANDOFF_VIEWS_WORK) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl

define top_view
	mkdir -p $(HANDOFF)/top_views $(HANDOFF_VIEWS_WORK)
	$(HANDOFF_VIEW_SETTINGS) VIEW_CORNER=$(1) $(HANDOFF_VIEW_ORFS) RUN_LOG_NAME_STEM=views_$(1)
endef

HANDOFF_VIEW_INPUTS = $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(HANDOFF)/sdc/cqm_top.func.sdc $(HANDOFF_STAMP)

$(HANDOFF)/top_views/cqm_top_slow.lib: $(HANDOFF_VIEW_INPUTS)
	$(call top_view,slow)
$(HANDOFF)/top_views/cqm_top_fast.lib: $(HANDOFF_VIEW_INPUTS)
	$(call top_view,fast)
$(HANDOFF)/top_views/cqm_top_typ.lib $(HANDOFF)/top_views/cqm_top.lef &: $(HANDOFF_VIEW_INPUTS)
	$(call top_view,typ)

# Each level's timing netlist, SPEF and SDC files, read with nothing but the kit and the
# hand-off's own views, and the top's abstract and models on their own; every warning in a
# log fails the check.
HANDOFF_READ_WORK := $(HANDOFF_WORK)/read_check

define read_check
	READ_HANDOFF=$(HANDOFF) READ_LEVEL=$(1) READ_SDC=$(2) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/handoff_read_check.tcl -log $(3) >/dev/null; \
	  status=$$?; grep -E "WARNING|ERROR|Warning|Error|warning|error" $(3); \
	  if [ $$status -ne 0 ] || grep -qE "WARNING|ERROR|Warning|Error|warning|error" $(3); then \
	    echo "FAIL read check: $(1), $(2) (exit $$status), see $(3)"; false; \
	  else grep "^read check:" $(3); fi
endef

handoff-read-check:
	@mkdir -p $(HANDOFF_READ_WORK)
	@failed=0; for level in cqm_top cqm_bank; do for mode in func shift; do \
	  { $(call read_check,$$level,$(HANDOFF)/sdc/$$level.$$mode.sdc,$(HANDOFF_READ_WORK)/$$level.$$mode.log); } || failed=1; \
	done; done; \
	{ $(call read_check,top_views,none,$(HANDOFF_READ_WORK)/top_views.log); } || failed=1; \
	test $$failed -eq 0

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
# file: a copy of the top's GDS with one byte added, a run folder without a report, a report
# whose verdict is PARTIAL, and a bump file that lacks a site. The merge check on a top GDS
# whose bank cell is empty must fail, and its merged copy must pass. The committed func SDC
# of the top, which sources the sign-off's helper, must fail the read check and, with a call
# to mean_clock_arrival added, the SDC resolver. Last, the checks of the top's views must
# fail on an abstract with an obstruction in the notch and a second symmetry, and on a model
# that lacks the arcs of crd_data[5].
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
	sed '0,/^  \["M9"/{/^  \["M9"/d}' signoff/cqm_top.bumps.toml >$(HANDOFF_BAD)/bumps.toml
	$(HANDOFF_PY) check --spoilt signoff/cqm_top.bumps.toml=$(HANDOFF_BAD)/bumps.toml \
	  >$(HANDOFF_BAD)/bumps.log; status=$$?; cat $(HANDOFF_BAD)/bumps.log; test $$status -eq 1
	grep -q "^stale: $(HANDOFF_BAD)/bumps.toml: holds VDD" $(HANDOFF_BAD)/bumps.log
	mkdir -p $(HANDOFF_BAD)/read_check
	{ $(call read_check,cqm_top,constraints/cqm_top.func.sdc,$(HANDOFF_BAD)/read_check/cqm_top.func.log); } \
	  >$(HANDOFF_BAD)/read_check.log; status=$$?; cat $(HANDOFF_BAD)/read_check.log; test $$status -ne 0
	grep -q "sources /opt/signoff/sdc.tcl, which lies outside the hand-off" $(HANDOFF_BAD)/read_check/cqm_top.func.log
	{ cat constraints/cqm_top.func.sdc; echo 'set late [mean_clock_arrival clk]'; } >$(HANDOFF_BAD)/cqm_top.func.sdc
	python3 scripts/handoff_sdc.py --level cqm_top --mode func --source $(HANDOFF_BAD)/cqm_top.func.sdc \
	  --odb $(HANDOFF_TOP_ODB) --spef $(HANDOFF_TOP_SPEF) --out $(HANDOFF_BAD)/sdc/cqm_top.func.sdc \
	  --work $(HANDOFF_BAD)/sdc >$(HANDOFF_BAD)/sdc.log; status=$$?; cat $(HANDOFF_BAD)/sdc.log; test $$status -eq 1
	grep -q "^FAIL sdc: .* calls mean_clock_arrival" $(HANDOFF_BAD)/sdc.log
	mkdir -p $(HANDOFF_BAD)/top_views
	awk '{ sub(/SYMMETRY Y ;/, "SYMMETRY X Y ;"); print } /^  OBS/ { print "    LAYER M3 ;"; print "      RECT 400 50 401 51 ;" }' \
	  $(HANDOFF)/top_views/cqm_top.lef >$(HANDOFF_BAD)/top_views/cqm_top.lef
	sed 's/pin("crd_data\[5\]")/pin("crd_data_spoilt")/' $(HANDOFF)/top_views/cqm_top_typ.lib >$(HANDOFF_BAD)/top_views/cqm_top_typ.lib
	VIEW_CHECK_ONLY=1 VIEW_CORNER=typ VIEW_ODB=$(HANDOFF_TOP_ODB) VIEW_OUT=$(HANDOFF_BAD)/top_views VIEW_WORK=$(HANDOFF_VIEWS_WORK) \
	  openroad -no_init -no_splash -exit flow/top/views.tcl -log $(HANDOFF_BAD)/top_views.log >/dev/null; \
	  status=$$?; grep "^FAIL" $(HANDOFF_BAD)/top_views.log; test $$status -eq 1
	grep -q "^FAIL abstract: M3 obstruction 400 50 401 51 lies in the notch" $(HANDOFF_BAD)/top_views.log
	grep -q "^FAIL abstract: .* lacks SYMMETRY Y" $(HANDOFF_BAD)/top_views.log
	grep -q "^FAIL model: .*crd_data\[5\]" $(HANDOFF_BAD)/top_views.log
