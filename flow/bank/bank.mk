BANK_WORK := build/cqm_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/cqm_bank/base
BANK_LOGS := $(BANK_WORK)/logs/asap7/cqm_bank/base
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# the platform overwrites DONT_USE_CELLS, so it is given on the command line
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/bank/config.mk WORK_HOME=$(BANK_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: bank-check-routed bank-check-routed-bad bank-synth bank-floorplan bank-gpl bank-place bank-cts bank-grt bank-route bank-final bank-views bank-outline \
  bank-early bank-check-floorplan bank-check-floorplan-bad bank-pin-strip-bad bank-picture bank-route-picture

bank-synth:
	$(BANK_ORFS) synth

bank-floorplan:
	$(BANK_ORFS) floorplan

bank-gpl:
	$(BANK_ORFS) 3_3_place_gp

bank-place:
	$(BANK_ORFS) place

bank-cts:
	$(BANK_ORFS) cts

# congestion and timing are judged here, before detailed routing
bank-grt:
	$(BANK_ORFS) grt

bank-route:
	$(BANK_ORFS) route

# fill, extraction, the final report and the GDS
bank-final:
	$(BANK_ORFS) finish

# abstract, one timing view a corner in sessions of their own, and the GDS, as the top reads them
bank-views: $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.gds
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(BANK_ORFS) run RUN_SCRIPT=flow/bank/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	STRIP_ODB=$(BANK_RESULTS)/6_final.odb STRIP_LEF=$(BANK_RESULTS)/cqm_bank.lef STRIP_LAYER=M6 \
	  STRIP_DEPTH_UM=$(BANK_PIN_STRIP_UM) openroad -python -no_init -exit flow/bank/pin_strip.py \
	  2>&1 | tee $(BANK_WORK)/pin_strip.log; test $${PIPESTATUS[0]} -eq 0
	cp $(BANK_RESULTS)/6_final.gds $(BANK_RESULTS)/cqm_bank.gds

# The abstract leaves M6 open in a strip of 18 M6 tracks along the pin edge, where the top's
# nets turn onto the pins (top run 7 left 5 shorts where the obstruction reached the edge).
# The check that opens it must fail on a strip deep enough to take in the bank's own
# topmost M6 wire (msg_data[3] at y = 144.032 um in bank run 8).
BANK_PIN_STRIP_UM = 1.152

bank-pin-strip-bad: $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/cqm_bank.lef
	cp $(BANK_RESULTS)/cqm_bank.lef $(BANK_WORK)/pin_strip_bad.lef
	STRIP_ODB=$(BANK_RESULTS)/6_final.odb STRIP_LEF=$(BANK_WORK)/pin_strip_bad.lef STRIP_LAYER=M6 \
	  STRIP_DEPTH_UM=1.3 openroad -python -no_init -exit flow/bank/pin_strip.py \
	  > $(BANK_WORK)/pin_strip_bad.log 2>&1; test $$? -eq 1
	grep -q "^FAIL pin strip: .* M6 shapes of the bank reach into the strip" $(BANK_WORK)/pin_strip_bad.log
	cmp -s $(BANK_RESULTS)/cqm_bank.lef $(BANK_WORK)/pin_strip_bad.lef || { echo "abstract changed on a failed check"; exit 1; }

# the outline at which cells, taps and macros of the routed bank fill 52% of the core
bank-outline: $(BANK_RESULTS)/6_final.odb
	LAYOUT_ODB=$< TARGET_UTILIZATION=0.52 openroad -no_init -exit flow/bank/outline.tcl -log $(BANK_WORK)/outline.log

# constraints and taps on the furthest placement there is
BANK_PLACED = $(firstword $(wildcard $(BANK_RESULTS)/3_place.odb) $(BANK_RESULTS)/3_3_place_gp.odb)

bank-early:
	signoff run signoff/cqm_bank.toml --early $(BANK_PLACED) --out build/cqm_bank_early

# keep-outs hold only after legalization, so the rules are judged on the detailed placement
BANK_CHECK = CHECK_LEVEL=bank CHECK_ODB=$(BANK_RESULTS)/3_place.odb CHECK_CONFIG=flow/bank/config.mk \
  openroad -no_init -exit scripts/check_floorplan.tcl

bank-check-floorplan: $(BANK_RESULTS)/3_place.odb
	$(BANK_CHECK) -log $(BANK_WORK)/check_floorplan.log

# the spoiled floorplan must fail with exit code 1, on each rule that it breaks
bank-check-floorplan-bad: $(BANK_RESULTS)/3_place.odb
	CHECK_EDIT=tests/cases/bank_floorplan_bad.tcl $(BANK_CHECK) -log $(BANK_WORK)/check_floorplan_bad.log; \
	  test $$? -eq 1
	for rule in macros pins scan keepouts; do \
	  grep -q "^FAIL $$rule:" $(BANK_WORK)/check_floorplan_bad.log || { echo "no $$rule failure"; exit 1; }; \
	done

# every floorplan rule again on the routed bank, with utilization judged as a whole percent;
# the spoilt copy lacks one SRAM and must fail on utilization
BANK_CHECK_ROUTED = CHECK_LEVEL=bank CHECK_STAGE=routed CHECK_ODB=$(BANK_RESULTS)/6_final.odb \
  CHECK_CONFIG=flow/bank/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

bank-check-routed: $(BANK_RESULTS)/6_final.odb
	$(BANK_CHECK_ROUTED) -log $(BANK_WORK)/check_routed.log

bank-check-routed-bad: $(BANK_RESULTS)/6_final.odb
	CHECK_EDIT=tests/cases/bank_routed_bad.tcl $(BANK_CHECK_ROUTED) -log $(BANK_WORK)/check_routed_bad.log; \
	  test $$? -eq 1
	grep -q "^FAIL utilization:" $(BANK_WORK)/check_routed_bad.log

# picture of the placed bank, supplies hidden, in 32 colors to stay small
bank-picture: $(BANK_RESULTS)/3_place.odb
	LAYOUT_ODB=$< PICTURE_PNG=$(BANK_WORK)/place.png PICTURE_WIDTH=560 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/common/save_picture.tcl
	convert $(BANK_WORK)/place.png -colors 32 -set comment "generated by make bank-picture" \
	  PNG8:runs/pictures/cqm_bank_place.png

# picture of the routed bank, supplies hidden
bank-route-picture: $(BANK_RESULTS)/6_final.odb
	LAYOUT_ODB=$< PICTURE_PNG=$(BANK_WORK)/route.png PICTURE_WIDTH=560 PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/common/save_picture.tcl
	convert $(BANK_WORK)/route.png -colors 32 -set comment "generated by make bank-route-picture" \
	  PNG8:runs/pictures/cqm_bank_route.png

early: bank-early
check-floorplan: bank-check-floorplan bank-check-floorplan-bad

# any other ORFS target, e.g. bank-orfs-clean_place to restart from placement
bank-orfs-%:
	$(BANK_ORFS) $*
