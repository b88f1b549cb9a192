# kingklip_rxq flow

FLOW_BUILD ?= build/flow
PLATFORM_BUILD ?= build/platform/asap7_7m
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# Thread count of every OpenROAD stage: twelve, the count of the recorded
# layouts. Eight gave the same layout to the picosecond through the ECO
# stage (run record Clean checkout route).
# A NUM_CORES in the environment is not read; only make's command line
# (make NUM_CORES=8 ...) sets another count.
NUM_CORES = 12
PYTHON ?= python3

export FLOW_BUILD
export PLATFORM_DIR := $(abspath $(PLATFORM_BUILD))
export NUM_CORES

STAGE = $(PYTHON) flow/stage.py --stamps $(FLOW_BUILD)/stamps
OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
OPENROAD_PYTHON = openroad -python -exit -no_splash -threads $(NUM_CORES)
TECH_LEF = $(PLATFORM_BUILD)/lef/asap7_tech_1x_201209.lef
CONSTRAINTS = constraints/*.sdc constraints/*.tcl
FLOW_COMMON = flow/settings.tcl flow/load.tcl $(CONSTRAINTS) $(TECH_LEF)

.PHONY: platform check-stack check-stack-fails synth floorplan taps pdn scan-swap \
        global-place scan-stitch place check-floorplan check-floorplan-fails ci-flow ci-flow-fails \
        signoff-early route-probe cts global-route detail-route eco eco-route eco-post fill final gds layout views \
        check-eco-swaps-fails check-eco-post-fails

# Seven-metal platform
platform:
	@$(STAGE) platform --inputs platform/derive_stack.py \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/,lef/asap7_tech_1x_201209.lef setRC.tcl fastroute.tcl openRoad config.mk rcx_patterns.rules) \
	  --outputs $(TECH_LEF) -- $(PYTHON) platform/derive_stack.py --out $(PLATFORM_BUILD)

check-stack: platform
	$(PYTHON) scripts/check_stack.py --derived $(PLATFORM_BUILD)

# Show that the stack check catches an added layer
STACK_BAD = build/platform/bad_stack
check-stack-fails: platform
	rm -rf $(STACK_BAD) && cp -a $(PLATFORM_BUILD) $(STACK_BAD)
	awk '{ print } /^END M7$$/ { while ((getline line < "tests/cases/stack_added_layer.lef") > 0) print line }' \
	  $(PLATFORM_BUILD)/lef/asap7_tech_1x_201209.lef > $(STACK_BAD)/lef/asap7_tech_1x_201209.lef
	$(PYTHON) scripts/check_stack.py --derived $(STACK_BAD) > $(STACK_BAD).log; status=$$?; cat $(STACK_BAD).log; \
	  if [ $$status -eq 1 ] && grep -q "layer M8 above M7" $(STACK_BAD).log; then \
	    echo "check-stack-fails: the bad stack was caught as expected"; \
	  else echo "check-stack-fails: FAIL, the bad stack was not caught (status $$status)"; exit 1; fi

# Synthesis by ORFS, stopped at the netlist
# The platform sets DONT_USE_CELLS itself, so the full list goes on ORFS's command line
synth: export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
synth: export RTL_FILES := $(abspath $(RTL_FILES))

synth: platform
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	@$(STAGE) synth --inputs $(RTL_FILES) flow/config.mk flow/synth.sh flow/cell_count.tcl $(TECH_LEF) \
	  --env DONT_USE_CELLS --outputs $(FLOW_BUILD)/1_synth.v --log $(FLOW_BUILD)/logs/1_synth.log \
	  -- sh flow/synth.sh

# Own stages, each saving a database
define openroad_stage
	@$(STAGE) $(1) --inputs flow/$(1).tcl $(FLOW_COMMON) $(2) --outputs $(3) --log $(FLOW_BUILD)/logs/$(1).log \
	  -- $(OPENROAD) flow/$(1).tcl
endef

floorplan: synth
	$(call openroad_stage,floorplan,$(FLOW_BUILD)/1_synth.v,$(FLOW_BUILD)/2_floorplan.odb)

taps: floorplan
	$(call openroad_stage,taps,$(FLOW_BUILD)/2_floorplan.odb,$(FLOW_BUILD)/3_taps.odb)

pdn: taps
	$(call openroad_stage,pdn,$(FLOW_BUILD)/3_taps.odb flow/pdn_stagger.tcl,$(FLOW_BUILD)/4_pdn.odb)

scan-swap: pdn
	$(call openroad_stage,scan_swap,$(FLOW_BUILD)/4_pdn.odb,$(FLOW_BUILD)/5_scan_swap.odb)

global-place: scan-swap
	$(call openroad_stage,global_place,$(FLOW_BUILD)/5_scan_swap.odb,$(FLOW_BUILD)/6_global_place.odb)

scan-stitch: global-place
	$(call openroad_stage,scan_stitch,$(FLOW_BUILD)/6_global_place.odb,$(FLOW_BUILD)/7_scan_stitch.odb)

place: scan-stitch
	$(call openroad_stage,detail_place,$(FLOW_BUILD)/7_scan_stitch.odb flow/reports.tcl,$(FLOW_BUILD)/8_placed.odb)

# Judge a placement by one global route without repair
route-probe: place
	$(call openroad_stage,route_probe,$(FLOW_BUILD)/8_placed.odb,$(FLOW_BUILD)/reports/route_probe_congestion.rpt)
	$(PYTHON) scripts/congestion_map.py $(FLOW_BUILD)/reports/route_probe_congestion.rpt

# Clock tree, routing and fill
cts: place
	$(call openroad_stage,cts,$(FLOW_BUILD)/8_placed.odb flow/reports.tcl,$(FLOW_BUILD)/9_cts.odb)

global-route: cts
	$(call openroad_stage,global_route,$(FLOW_BUILD)/9_cts.odb flow/reports.tcl,$(FLOW_BUILD)/10_global_route.odb)

detail-route: global-route
	$(call openroad_stage,detail_route,$(FLOW_BUILD)/10_global_route.odb flow/extract.tcl,$(FLOW_BUILD)/11_route.odb $(FLOW_BUILD)/11_route.spef)

# ECO_SKIP=1 leaves the routed database as it is, and counts as an input.
# The ECO chooses Vt swaps, applies them to a fresh copy of the routed
# database, and extracts the result (flow/eco.tcl).
eco: detail-route
	@ECO_SKIP=$(ECO_SKIP) $(STAGE) eco --inputs flow/eco.tcl flow/eco_swaps.py flow/eco_extract.tcl $(FLOW_COMMON) \
	  $(FLOW_BUILD)/11_route.odb $(FLOW_BUILD)/11_route.spef flow/reports.tcl flow/extract.tcl --env ECO_SKIP \
	  --outputs $(FLOW_BUILD)/12_eco.odb $(FLOW_BUILD)/12_eco.spef --log $(FLOW_BUILD)/logs/eco.log \
	  -- sh -c '$(OPENROAD) flow/eco.tcl && \
	    $(OPENROAD_PYTHON) flow/eco_swaps.py --routed $(FLOW_BUILD)/11_route.odb \
	      --swaps $(FLOW_BUILD)/reports/eco_vt_swaps.txt --out $(FLOW_BUILD)/12_eco.odb && \
	    $(OPENROAD) flow/eco_extract.tcl'

# List the clock pins over 60 ps at TT of a routed and extracted database
CLOCK_SLEW_AT_TT = ODB=$(FLOW_BUILD)/$(1).odb SPEF=$(FLOW_BUILD)/$(1).spef OUT=$(FLOW_BUILD)/reports/$(2) \
  $(OPENROAD) scripts/clock_slew.tcl

# Routed ECO: buffers on nets over the slew limit and on hold endpoints under
# a 1 ps margin, placed and routed on the routed database
# (flow/eco_route.tcl, whose first round inserts the buffers with
# flow/eco_route_insert.tcl). It copies the ECO's database through when
# nothing needs repair. The script exits with status 3 when a round leaves
# router violations on the nets that it touched, having written its routed
# database and listed the nets in and beside those violations; the stage
# then runs it again, and the next round routes those nets again on that
# database. Round 1 exits with status 4 when its violations lie beside its
# new cells, having barred their sites; the stage then runs round 1 again.
eco-route: eco
	@$(STAGE) eco_route --inputs flow/eco_route.tcl flow/eco_route_insert.tcl scripts/clock_slew.tcl $(FLOW_COMMON) $(FLOW_BUILD)/12_eco.odb $(FLOW_BUILD)/12_eco.spef \
	  flow/reports.tcl flow/extract.tcl --outputs $(FLOW_BUILD)/12_eco_route.odb $(FLOW_BUILD)/12_eco_route.spef \
	  $(FLOW_BUILD)/reports/eco_route_changed_nets.txt \
	  --log $(FLOW_BUILD)/logs/eco_route.log \
	  -- sh -c '$(call CLOCK_SLEW_AT_TT,12_eco,eco_route_clock_slew.txt) || exit 1; \
	    rm -f $(FLOW_BUILD)/reports/eco_route_barred_sites.txt; \
	    round=1; while :; do ECO_ROUTE_ROUND=$$round ECO_ROUTE_CLOCK_SLEW=$(FLOW_BUILD)/reports/eco_route_clock_slew.txt \
	    $(OPENROAD) flow/eco_route.tcl; status=$$?; \
	    if [ $$status -eq 4 ]; then round=1; continue; fi; \
	    [ $$status -eq 3 ] || exit $$status; round=$$((round + 1)); done'

# Post-route ECO: the ECO's Vt rounds again on the routed ECO's result, and
# SLVT leaf drivers for clock pins over the 60 ps limit at TT, which a
# session of the typical corner lists. The stage stops the flow when a
# setup, hold or slew miss, or a clock pin over the limit at TT, lies on a
# net that the routed ECO changed (flow/eco_extract.tcl).
eco-post: eco-route
	@$(STAGE) eco_post --inputs flow/eco.tcl flow/eco_swaps.py flow/eco_extract.tcl scripts/clock_slew.tcl $(FLOW_COMMON) \
	  $(FLOW_BUILD)/12_eco_route.odb $(FLOW_BUILD)/12_eco_route.spef $(FLOW_BUILD)/reports/eco_route_changed_nets.txt \
	  flow/reports.tcl flow/extract.tcl --outputs $(FLOW_BUILD)/12_eco_post.odb $(FLOW_BUILD)/12_eco_post.spef \
	  --log $(FLOW_BUILD)/logs/eco_post.log \
	  -- sh -c '$(call CLOCK_SLEW_AT_TT,12_eco_route,eco_post_clock_slew_before.txt) && \
	    ECO_STAGE=eco_post ECO_CLOCK_SLEW=$(FLOW_BUILD)/reports/eco_post_clock_slew_before.txt $(OPENROAD) flow/eco.tcl && \
	    $(OPENROAD_PYTHON) flow/eco_swaps.py --routed $(FLOW_BUILD)/12_eco_route.odb \
	      --swaps $(FLOW_BUILD)/reports/eco_post_vt_swaps.txt --out $(FLOW_BUILD)/12_eco_post.odb && \
	    ECO_STAGE=eco_post $(OPENROAD) flow/eco_extract.tcl && \
	    $(call CLOCK_SLEW_AT_TT,12_eco_post,eco_post_clock_slew.txt) && \
	    made=$$(awk '"'"'NR == FNR { if ($$1 !~ /^#/) changed[$$1] = 1; next } ($$3 in changed)'"'"' \
	      $(FLOW_BUILD)/reports/eco_route_changed_nets.txt $(FLOW_BUILD)/reports/eco_post_clock_slew.txt) && \
	    if [ -n "$$made" ]; then echo "$$made"; \
	      echo "eco_post: clock pins over 60 ps at TT on nets that the routed ECO changed"; exit 1; fi'

fill: eco-post
	$(call openroad_stage,fill,$(FLOW_BUILD)/12_eco_post.odb,$(FLOW_BUILD)/13_fill.odb)

final: fill
	$(call openroad_stage,final,$(FLOW_BUILD)/13_fill.odb flow/reports.tcl flow/extract.tcl,\
	  $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef)

# Stream the GDS with the kit's cell layouts. The macros have abstracts only,
# so their cells stay empty.
KLAYOUT_LEFS = $(TECH_LEF) $(addprefix $(PLATFORM_BUILD)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram7_256x32.lef fakeram_256x64.lef fakeregfile_32x46.lef)
CELL_GDS = $(addprefix $(PLATFORM_BUILD)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
gds: final
	@$(STAGE) gds --inputs $(FLOW_BUILD)/final.def $(KLAYOUT_LEFS) $(CELL_GDS) --outputs $(FLOW_BUILD)/final.gds \
	  --log $(FLOW_BUILD)/logs/gds.log -- sh -c '\
	  $(PYTHON) $$FLOW_HOME/util/generate_klayout_tech.py --template $(PLATFORM_BUILD)/KLayout/asap7.lyt \
	    --output $(FLOW_BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_BUILD) && \
	  GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=kingklip_rxq -rd in_def=$(FLOW_BUILD)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(FLOW_BUILD)/final.gds \
	    -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= -r $$FLOW_HOME/util/def2stream.py'

layout: gds

# Floorplan and scan rules on the placed design
CHECK_FLOORPLAN = $(OPENROAD_PYTHON) scripts/check_floorplan.py
check-floorplan: place
	$(CHECK_FLOORPLAN) --odb $(FLOW_BUILD)/8_placed.odb

# Show that the floorplan check catches a turned macro, a lifted stacked macro
# and a moved pin
check-floorplan-fails: place
	mkdir -p $(FLOW_BUILD)/tests
	$(OPENROAD) tests/cases/floorplan_misplaced.tcl > $(FLOW_BUILD)/tests/floorplan_misplaced_build.log
	$(CHECK_FLOORPLAN) --odb $(FLOW_BUILD)/tests/floorplan_misplaced.odb > $(FLOW_BUILD)/tests/floorplan_misplaced.log; status=$$?; \
	  cat $(FLOW_BUILD)/tests/floorplan_misplaced.log; \
	  if [ $$status -eq 1 ] && grep -q "tag0 .* pins face west" $(FLOW_BUILD)/tests/floorplan_misplaced.log \
	     && grep -q "port scan_en is on the north edge" $(FLOW_BUILD)/tests/floorplan_misplaced.log \
	     && grep -q "ring_config does not stand on ring_pointers" $(FLOW_BUILD)/tests/floorplan_misplaced.log; then \
	    echo "check-floorplan-fails: the misplaced floorplan was caught as expected"; \
	  else echo "check-floorplan-fails: FAIL, the misplaced floorplan was not caught (status $$status)"; exit 1; fi

# Flow through global placement and scan stitch for continuous integration. A
# constraint that matches nothing shows as an STA warning while the SDC is read.
ci-flow: scan-stitch
	$(OPENROAD) flow/ci_layout.tcl > $(FLOW_BUILD)/logs/ci_layout.log 2>&1; status=$$?; \
	  grep "ci_layout" $(FLOW_BUILD)/logs/ci_layout.log; exit $$status
	$(OPENROAD) flow/ci_constraints.tcl > $(FLOW_BUILD)/logs/ci_constraints.log 2>&1; status=$$?; \
	  grep -A40 "ci_constraints" $(FLOW_BUILD)/logs/ci_constraints.log; exit $$status
	@if grep -E "WARNING STA-[0-9]+.*not found" $(FLOW_BUILD)/logs/ci_constraints.log; then \
	  echo "ci-flow: FAIL, a constraint matches nothing"; exit 1; fi
	@echo "ci-flow: PASS"

# Show that the flow check catches a constraint that matches nothing, and an
# overlapping macro cut off from the grid
ci-flow-fails: scan-stitch
	mkdir -p $(FLOW_BUILD)/tests
	$(OPENROAD) tests/cases/layout_broken.tcl > $(FLOW_BUILD)/tests/layout_broken_build.log 2>&1
	CI_LAYOUT_ODB=$(FLOW_BUILD)/tests/layout_broken.odb $(OPENROAD) flow/ci_layout.tcl \
	  > $(FLOW_BUILD)/logs/ci_layout_bad.log 2>&1; status=$$?; grep "ci_layout" $(FLOW_BUILD)/logs/ci_layout_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL: illegal macro or tap placement" $(FLOW_BUILD)/logs/ci_layout_bad.log \
	     && grep -q "FAIL: VDD grid" $(FLOW_BUILD)/logs/ci_layout_bad.log; then \
	    echo "ci-flow-fails: the broken macro row was caught as expected"; \
	  else echo "ci-flow-fails: FAIL, the broken macro row was not caught (status $$status)"; exit 1; fi
	CI_EXTRA_SDC=tests/cases/unmatched_constraint.sdc $(OPENROAD) flow/ci_constraints.tcl \
	  > $(FLOW_BUILD)/logs/ci_constraints_bad.log 2>&1; \
	  if grep -E "WARNING STA-[0-9]+.*not found" $(FLOW_BUILD)/logs/ci_constraints_bad.log; then \
	    echo "ci-flow-fails: the unmatched constraint was caught as expected"; \
	  else echo "ci-flow-fails: FAIL, the unmatched constraint was not caught"; exit 1; fi

# Early sign-off on the placed database
SIGNOFF_CONFIG ?= signoff/kingklip_rxq.toml
signoff-early: place
	@test -f $(SIGNOFF_CONFIG) || { echo "signoff-early: no $(SIGNOFF_CONFIG)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/8_placed.odb

# Hand-off views from the routed database, each corner's timing model in a
# session of its own
views: gds
	@for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(FLOW_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { echo "views: $$corner failed, see $(FLOW_BUILD)/logs/views_$$corner.log"; exit 1; }; \
	  echo "views: $$corner timing model written"; \
	done
	@ls -l $(FLOW_BUILD)/views

# Show that the ECO's swap step refuses a swap to another cell (needs the
# routed database)
# Show that the post-route ECO's judgement stops the flow: the routed
# database, with its setup misses, is judged as the post-route result with
# every net listed as changed by the routed ECO, and a TT clock listing of
# two pins, one of them on a listed leaf net
ECO_JUDGE_TEST = $(FLOW_BUILD)/tests/eco_judge
check-eco-post-fails: detail-route
	rm -rf $(ECO_JUDGE_TEST) && mkdir -p $(ECO_JUDGE_TEST)/reports
	cp $(FLOW_BUILD)/11_route.odb $(ECO_JUDGE_TEST)/12_eco_post.odb
	$(OPENROAD_PYTHON) -c 'import odb, sys; db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); \
	  open(sys.argv[2], "w").write("".join(n.getName() + "\n" for n in db.getChip().getBlock().getNets() if not n.isSpecial()))' \
	  $(FLOW_BUILD)/11_route.odb $(ECO_JUDGE_TEST)/reports/eco_route_changed_nets.txt > $(ECO_JUDGE_TEST)/nets.log 2>&1
	FLOW_BUILD=$(ECO_JUDGE_TEST) ECO_STAGE=eco_post $(OPENROAD) flow/eco_extract.tcl > $(ECO_JUDGE_TEST)/judge.log 2>&1; status=$$?; \
	  grep "^eco_post: .*misses" $(ECO_JUDGE_TEST)/judge.log | tail -n 3; \
	  if [ $$status -ne 0 ] && grep -q "misses lie on nets that the routed ECO changed" $(ECO_JUDGE_TEST)/judge.log; then \
	    echo "check-eco-post-fails: the setup misses on changed nets stopped the judgement as expected"; \
	  else echo "check-eco-post-fails: FAIL, the setup misses on changed nets were not caught (status $$status)"; exit 1; fi
	printf 'u_test/CLK 64.3 clknet_test BUFx8_ASAP7_75t_L 7\nu_other/CLK 61.0 clknet_other BUFx8_ASAP7_75t_L 5\n' \
	  > $(ECO_JUDGE_TEST)/clock_slew.txt
	printf '# changed nets\nclknet_test\n' > $(ECO_JUDGE_TEST)/clock_changed.txt
	made=$$(awk 'NR == FNR { if ($$1 !~ /^#/) changed[$$1] = 1; next } ($$3 in changed)' \
	  $(ECO_JUDGE_TEST)/clock_changed.txt $(ECO_JUDGE_TEST)/clock_slew.txt); \
	  if [ "$$made" = "u_test/CLK 64.3 clknet_test BUFx8_ASAP7_75t_L 7" ]; then echo "$$made"; \
	    echo "check-eco-post-fails: the clock pin over 60 ps at TT on a listed net was caught as expected"; \
	  else echo "check-eco-post-fails: FAIL, the clock pins over 60 ps at TT were not caught"; exit 1; fi

check-eco-swaps-fails: detail-route
	mkdir -p $(FLOW_BUILD)/tests
	$(OPENROAD_PYTHON) flow/eco_swaps.py --routed $(FLOW_BUILD)/11_route.odb --swaps tests/cases/eco_bad_swaps.txt \
	  --out $(FLOW_BUILD)/tests/eco_bad.odb > $(FLOW_BUILD)/tests/eco_bad_swaps.log 2>&1; status=$$?; \
	  cat $(FLOW_BUILD)/tests/eco_bad_swaps.log; \
	  if [ $$status -ne 0 ] && grep -q "is not the same cell in another Vt" $(FLOW_BUILD)/tests/eco_bad_swaps.log \
	     && [ ! -e $(FLOW_BUILD)/tests/eco_bad.odb ]; then \
	    echo "check-eco-swaps-fails: the bad swap was refused as expected"; \
	  else echo "check-eco-swaps-fails: FAIL, the bad swap was not refused (status $$status)"; exit 1; fi
