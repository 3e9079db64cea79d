# Physical flow targets

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_CORES   ?= 8
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/orinoco_qrd/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/orinoco_qrd/base
FLOW_PLACED   = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_SIGNOFF ?= signoff/orinoco_qrd.toml

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, which leaves every flop a DFFHQN that scan_replace.tcl can swap, and
# the SLVT flops are barred so that timing repair keeps every flop LVT.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFHQN*_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stages after global placement run at SS and FF
ORFS_LATE = $(ORFS) QRD_LATE_STAGES=1

.PHONY: synth floorplan place early check-early check-floorplan timing-place clean-flow
.PHONY: cts route final eco signoff views check-views check-abstract views-commit

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) 3_3_place_gp

early: place
	signoff validate $(FLOW_SIGNOFF)
	signoff run $(FLOW_SIGNOFF) --early $(FLOW_PLACED)

# CHECK_EXPECT="s_axis_*=east" shows the check failing on a wrong expected edge.
check-floorplan: place
	QRD_ODB=$(FLOW_PLACED) $(if $(CHECK_EXPECT),QRD_EXPECT='$(CHECK_EXPECT)') \
	openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

timing-place: place
	QRD_ODB=$(FLOW_PLACED) QRD_REPORTS=$(FLOW_REPORTS) QRD_SDC_MODE=func FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit -threads $(FLOW_CORES) flow/report_timing.tcl

cts: place
	$(ORFS_LATE) cts

route: cts
	$(ORFS_LATE) route

final: route
	$(ORFS_LATE) finish

# Timing ECO on the routed database
# flow/eco.tcl repairs 6_final.odb of the base variant into 6_0_eco.odb of the
# variant eco, and flow/eco_route.tcl routes the changed nets into 6_1_fill.odb.
# ORFS's final report and GDS then write the variant's 6_final files, which sign-off
# and the project's checks read, and flow/eco_report.tcl times them. The variant's
# 6_eco.rpt records the changes and the slack before and after. ECO_ROUTE_THREADS
# sets the detailed router's threads alone. QRD_ECO_SPEF_SLOW and QRD_ECO_SPEF_FAST,
# set in the environment, give the repair sign-off's parasitics in place of its own
# extraction. When the detailed router stops on DRT-1231 (a pin of a cell without an
# access point), the stage notes the pin, repairs again and routes every net of that
# cell again (flow/eco.tcl), up to ECO_ACCESS_ATTEMPTS times; each stop's log is kept
# as 6_0_eco_route_attemptN.log.
# ECO_ROUTE_ALL=1 routes every net again on its guides (flow/eco.tcl says why), in
# up to ECO_ROUTE_ITERATIONS router passes; ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps)
# are the repair's margins.
ECO_ROUTE_THREADS   ?= $(FLOW_CORES)
ECO_ACCESS_ATTEMPTS ?= 4
ECO_ROUTE_ALL       ?= 1
ECO_ROUTE_ITERATIONS ?= $(if $(filter 1,$(ECO_ROUTE_ALL)),16,8)
ECO_SETUP_MARGIN    ?= 5
ECO_HOLD_MARGIN     ?= 5
ECO_LOGS             = $(FLOW_WORK)/logs/asap7/orinoco_qrd/eco
FLOW_ECO             = $(FLOW_WORK)/results/asap7/orinoco_qrd/eco

ORFS_ECO = QRD_ECO_BASE=$(FLOW_RESULTS) QRD_ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	QRD_ECO_ROUTE_ALL=$(ECO_ROUTE_ALL) QRD_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	QRD_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) QRD_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ORFS_LATE) FLOW_VARIANT=eco

eco: final
	rm -f $(FLOW_ECO)/6_0_eco.odb $(FLOW_ECO)/6_1_fill.odb $(FLOW_ECO)/6_1_fill.sdc $(FLOW_ECO)/6_0_eco_access_pins.txt
	$(if $(QRD_ECO_SPEF_SLOW),,$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract)
	@for attempt in $$(seq 1 $(ECO_ACCESS_ATTEMPTS)); do \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco || exit 1; \
	  if $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route; then exit 0; fi; \
	  log=$(ECO_LOGS)/6_0_eco_route.log; \
	  cp $$log $(ECO_LOGS)/6_0_eco_route_attempt$$attempt.log; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
	  if [ -z "$$pins" ]; then echo "eco: the route failed without DRT-1231 (attempt $$attempt)"; exit 1; fi; \
	  if grep -qxF "$$pins" $(FLOW_ECO)/6_0_eco_access_pins.txt 2>/dev/null; then \
	    echo "eco: DRT-1231 again on $$pins after its cell's nets were routed again"; exit 1; fi; \
	  echo "eco: DRT-1231 on $$pins (attempt $$attempt): its cell's nets are routed again"; \
	  echo "$$pins" >> $(FLOW_ECO)/6_0_eco_access_pins.txt; \
	done; \
	echo "eco: still DRT-1231 after $(ECO_ACCESS_ATTEMPTS) attempts"; exit 1
	test -f $(FLOW_ECO)/6_1_fill.odb
	QRD_ECO_EXTRACT_INPUT=$(FLOW_ECO)/6_1_fill.odb QRD_ECO_EXTRACT_SPEF=$(FLOW_WORK)/objects/asap7/orinoco_qrd/eco/6_eco_routed.spef \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract_routed
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew
	$(ORFS_ECO) do-6_report do-gds
	cp $(FLOW_ECO)/6_1_fill.sdc $(FLOW_ECO)/6_final.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=6_0_eco_report

# The configuration takes the work folder from its variable flow and the variant
# from SIGNOFF_VARIANT, which is eco: `make signoff` runs the ECO stage on the routed
# database and signs off its variant. SIGNOFF_VARIANT=base signs off the routed
# database as the flow left it, without the ECO stage. The project's own checks run
# after the sign-off command, whatever its verdict, and the target fails if either
# failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_VARIANT ?= eco
SIGNOFF_RESULTS  = $(FLOW_WORK)/results/asap7/orinoco_qrd/$(SIGNOFF_VARIANT)

signoff: $(if $(filter eco,$(SIGNOFF_VARIANT)),eco,final) views
	signoff validate $(FLOW_SIGNOFF)
	@status=0; \
	signoff run $(FLOW_SIGNOFF) -D flow=$(FLOW_WORK) -D variant=$(SIGNOFF_VARIANT) -j $(FLOW_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: the sign-off command or an own check failed"; fi; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_WORK)

check-early: early

# Hand-off views
# The views come from the variant signed off. VIEWS_RESULTS may name another results
# folder (a copy of a run), and then the flow is not run first. check-views reads
# every view back.
VIEWS_RESULTS ?= $(SIGNOFF_RESULTS)
FLOW_VIEWS    ?= $(CURDIR)/build/views
VIEWS_THREADS ?= 2

views: $(if $(filter $(SIGNOFF_RESULTS),$(VIEWS_RESULTS)),$(if $(filter eco,$(SIGNOFF_VARIANT)),eco,final))
	mkdir -p $(FLOW_VIEWS)
	cp $(VIEWS_RESULTS)/6_final.gds $(FLOW_VIEWS)/orinoco_qrd.gds
	cp $(VIEWS_RESULTS)/6_final.v $(FLOW_VIEWS)/orinoco_qrd.v
	cp $(VIEWS_RESULTS)/6_final.spef $(FLOW_VIEWS)/orinoco_qrd.spef
	QRD_ODB=$(VIEWS_RESULTS)/6_final.odb QRD_SPEF=$(VIEWS_RESULTS)/6_final.spef \
	QRD_VIEWS=$(FLOW_VIEWS) QRD_THREADS=$(VIEWS_THREADS) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/write_views.tcl
	$(MAKE) --no-print-directory check-views

check-views:
	QRD_VIEWS=$(FLOW_VIEWS) QRD_ODB=$(VIEWS_RESULTS)/6_final.odb FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit -threads 1 scripts/check_views.tcl
	klayout -zz -r scripts/check_views_gds.py -rd gds=$(FLOW_VIEWS)/orinoco_qrd.gds -rd lef=$(FLOW_VIEWS)/orinoco_qrd.lef
	QRD_VIEWS=$(FLOW_VIEWS) sta -no_init -no_splash -exit scripts/check_views_lib.tcl

# Two blocks from the abstract routed in a small top, about ten minutes
check-abstract:
	QRD_VIEWS=$(FLOW_VIEWS) QRD_WORK=$(CURDIR)/build/abstract_route FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -exit -threads 1 scripts/check_abstract.tcl

# Views for the repository, from the last make views
views-commit:
	mkdir -p views
	cp $(FLOW_VIEWS)/orinoco_qrd.lef $(FLOW_VIEWS)/orinoco_qrd_SS.lib $(FLOW_VIEWS)/orinoco_qrd_FF.lib views/
