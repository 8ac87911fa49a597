NUM_THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RTL_FILES ?= rtl/phy_pkg.sv $(filter-out rtl/phy_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PAIR_DIR ?= build/pair_dsp
CHIP_DIR ?= build/partinico_phy

# SETTINGS BY STAGE
export NUM_THREADS PLATFORM_DIR SRAM_DIR
export DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export CLOCK_GATE_MIN_FLOPS := 8
PAIR_SDC ?= constraints/pair_dsp/func.sdc
CHIP_SDC ?= constraints/partinico_phy/func.sdc
PAIR_DENSITY ?= 0.62
CHIP_DENSITY ?= 0.45
MACRO_OVERRIDE ?=
PDN_POST_TCL ?=
export MACRO_OVERRIDE PDN_POST_TCL

STAGE := $(PYTHON) flow/stage.py
RUN_TCL := $(OPENROAD) -no_init -exit -threads $(NUM_THREADS)
RUN_PY := $(OPENROAD) -no_init -exit -python -threads $(NUM_THREADS)
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SLOW_MACRO_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
	$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SYNTH_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
OPENROAD_COMMON := flow/settings.tcl flow/stage.py
GDS_VIEWS := --tech $(PLATFORM_DIR)/sg13g2.lyt \
	$(foreach lef,$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef),--lef $(lef)) \
	$(foreach gds,$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds),--cells $(gds))
HOOKS := $(MACRO_OVERRIDE) $(PDN_POST_TCL)
STAGE_ENV := --env NUM_THREADS DONT_USE MACRO_OVERRIDE PDN_POST_TCL

PAIR := env LEVEL=pair_dsp OUT_DIR=$(PAIR_DIR) SDC=$(PAIR_SDC) PLACE_DENSITY=$(PAIR_DENSITY) GPL_TIMING_DRIVEN=1 GRT_REPAIR=1 \
	SCAN_ENABLE_PORT=scan_en SCAN_CHAINS=4 SCAN_HEADS=scan_in SCAN_TAILS=scan_out
CHIP := env LEVEL=partinico_phy OUT_DIR=$(CHIP_DIR) SDC=$(CHIP_SDC) PLACE_DENSITY=$(CHIP_DENSITY) GPL_TIMING_DRIVEN=0 GPL_WEST_CHANNEL=1 GRT_REPAIR=0 \
	SCAN_ENABLE_PORT=scan_en_i SCAN_CHAINS=2 SCAN_HEADS=chip_scan_in SCAN_TAILS=u_chip_scan_tie PARTITION_DIR=$(PAIR_DIR)

.PHONY: synth pair_dsp-synth chip-synth pair_dsp-floorplan pair_dsp-scan pair_dsp-pdn pair_dsp-gpl \
	pair_dsp-stitch pair_dsp-place pair_dsp-cts pair_dsp-grt pair_dsp-route pair_dsp-timing-eco pair_dsp-final pair_dsp-gds \
	pair_dsp-abstract chip-floorplan chip-scan chip-pdn chip-gpl chip-stitch chip-spares chip-place chip-cts chip-grt \
	chip-route chip-repair chip-timing-eco chip-final chip-gds gds ci-flow check-floorplan check-pair-model pictures early signoff

# SYNTHESIS
synth: pair_dsp-synth chip-synth

pair_dsp-synth:
	$(STAGE) --stamp $(PAIR_DIR)/1_synth.stamp --outputs $(PAIR_DIR)/1_synth.v $(PAIR_DIR)/synth_cells.txt \
	  --inputs flow/synth.tcl flow/count_cells.py flow/stage.py $(RTL_FILES) $(SLOW_MACRO_LIBS) \
	  --env DONT_USE CLOCK_GATE_MIN_FLOPS -- \
	  env TOP=pair_dsp OUT_DIR=$(PAIR_DIR) CLOCK_PERIOD_PS=8000 BLACKBOXES= SYNTH_LIB=$(SYNTH_LIB) \
	    MACRO_LIBS="$(SLOW_MACRO_LIBS)" RTL_FILES="$(RTL_FILES)" sh -c '$(YOSYS) -c flow/synth.tcl && \
	    $(PYTHON) flow/count_cells.py $(PAIR_DIR)/1_synth.v pair_dsp > $(PAIR_DIR)/synth_cells.txt'

chip-synth:
	$(STAGE) --stamp $(CHIP_DIR)/1_synth.stamp --outputs $(CHIP_DIR)/1_synth.v $(CHIP_DIR)/synth_cells.txt \
	  --inputs flow/synth.tcl flow/count_cells.py flow/stage.py $(RTL_FILES) $(SLOW_MACRO_LIBS) \
	  --env DONT_USE CLOCK_GATE_MIN_FLOPS -- \
	  env TOP=partinico_phy OUT_DIR=$(CHIP_DIR) CLOCK_PERIOD_PS=8000 BLACKBOXES=pair_dsp SYNTH_LIB=$(SYNTH_LIB) \
	    MACRO_LIBS="$(SLOW_MACRO_LIBS)" RTL_FILES="$(RTL_FILES)" sh -c '$(YOSYS) -c flow/synth.tcl && \
	    $(PYTHON) flow/count_cells.py $(CHIP_DIR)/1_synth.v partinico_phy > $(CHIP_DIR)/synth_cells.txt'

# PARTITION
pair_dsp-floorplan: pair_dsp-synth
	$(STAGE) --stamp $(PAIR_DIR)/2_floorplan.stamp --outputs $(PAIR_DIR)/2_floorplan.odb \
	  --inputs $(PAIR_DIR)/1_synth.v flow/floorplan_pair_dsp.py flow/session.py $(OPENROAD_COMMON) $(HOOKS) \
	  $(STAGE_ENV) -- $(PAIR) $(RUN_PY) flow/floorplan_pair_dsp.py

pair_dsp-scan: pair_dsp-floorplan
	$(STAGE) --stamp $(PAIR_DIR)/3_scan.stamp --outputs $(PAIR_DIR)/3_scan.odb \
	  --inputs $(PAIR_DIR)/2_floorplan.stamp flow/scan.py flow/session.py $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(PAIR) $(RUN_PY) flow/scan.py

pair_dsp-pdn: pair_dsp-scan
	$(STAGE) --stamp $(PAIR_DIR)/4_pdn.stamp --outputs $(PAIR_DIR)/4_pdn.odb \
	  --inputs $(PAIR_DIR)/3_scan.stamp flow/pdn_pair_dsp.tcl $(OPENROAD_COMMON) $(HOOKS) \
	  $(STAGE_ENV) -- $(PAIR) $(RUN_TCL) flow/pdn_pair_dsp.tcl

pair_dsp-gpl: pair_dsp-pdn
	$(STAGE) --stamp $(PAIR_DIR)/5_gpl.stamp --outputs $(PAIR_DIR)/5_gpl.odb \
	  --inputs $(PAIR_DIR)/4_pdn.stamp flow/gpl.tcl flow/guards.tcl $(PAIR_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(PAIR) $(RUN_TCL) flow/gpl.tcl

pair_dsp-stitch: pair_dsp-gpl
	$(STAGE) --stamp $(PAIR_DIR)/5_stitch.stamp --outputs $(PAIR_DIR)/5_stitch.odb $(PAIR_DIR)/scan_chains.json \
	  --inputs $(PAIR_DIR)/5_gpl.stamp flow/stitch.py flow/session.py $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(PAIR) $(RUN_PY) flow/stitch.py

pair_dsp-place: pair_dsp-stitch
	$(STAGE) --stamp $(PAIR_DIR)/6_place.stamp --outputs $(PAIR_DIR)/6_place.odb \
	  --inputs $(PAIR_DIR)/5_stitch.stamp flow/place.tcl $(PAIR_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(PAIR) $(RUN_TCL) flow/place.tcl

pair_dsp-cts: pair_dsp-place
	$(STAGE) --stamp $(PAIR_DIR)/7_cts.stamp --outputs $(PAIR_DIR)/7_cts.odb \
	  --inputs $(PAIR_DIR)/6_place.stamp flow/cts.tcl $(PAIR_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(PAIR) $(RUN_TCL) flow/cts.tcl

pair_dsp-grt: pair_dsp-cts
	$(STAGE) --stamp $(PAIR_DIR)/8_grt.stamp --outputs $(PAIR_DIR)/8_grt.odb \
	  --inputs $(PAIR_DIR)/7_cts.stamp flow/grt.tcl $(PAIR_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(PAIR) $(RUN_TCL) flow/grt.tcl

pair_dsp-route: pair_dsp-grt
	$(STAGE) --stamp $(PAIR_DIR)/9_route.stamp --outputs $(PAIR_DIR)/9_route.odb \
	  --inputs $(PAIR_DIR)/8_grt.stamp flow/route.tcl $(PAIR_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(PAIR) $(RUN_TCL) flow/route.tcl

# The misses that the detailed route leaves are repaired on its own wires, as in the chip.
pair_dsp-timing-eco: pair_dsp-route
	$(STAGE) --stamp $(PAIR_DIR)/9_timing_eco.stamp --outputs $(PAIR_DIR)/9_timing_eco.odb \
	  --inputs $(PAIR_DIR)/9_route.stamp flow/extract_routed.tcl flow/eco_timing.tcl $(PAIR_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- sh -c '$(PAIR) ROUTED=9_route SPEF_PREFIX=$(PAIR_DIR)/9_timing_eco_in $(RUN_TCL) flow/extract_routed.tcl && \
	    $(PAIR) ROUTED=9_route $(RUN_TCL) flow/eco_timing.tcl'

pair_dsp-final: pair_dsp-timing-eco
	$(STAGE) --stamp $(PAIR_DIR)/6_final.stamp \
	  --outputs $(PAIR_DIR)/6_final.odb $(PAIR_DIR)/6_final.def $(PAIR_DIR)/6_final.v \
	  --inputs $(PAIR_DIR)/9_timing_eco.stamp flow/final.tcl $(PAIR_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(PAIR) ROUTED=9_timing_eco $(RUN_TCL) flow/final.tcl

pair_dsp-gds: pair_dsp-final
	$(STAGE) --stamp $(PAIR_DIR)/6_gds.stamp --outputs $(PAIR_DIR)/6_final.gds \
	  --inputs $(PAIR_DIR)/6_final.stamp flow/gds.py flow/stage.py -- \
	  $(KLAYOUT_PYTHON) flow/gds.py $(PAIR_DIR)/6_final.def $(PAIR_DIR)/6_final.gds --top pair_dsp $(GDS_VIEWS) \
	  --fill Metal2,Metal3,Metal4,Metal5

# One session a corner, or every view takes the slow corner's clock-to-output.
pair_dsp-abstract: pair_dsp-final
	$(STAGE) --stamp $(PAIR_DIR)/abstract.stamp \
	  --outputs $(PAIR_DIR)/pair_dsp.lef $(foreach corner,slow fast typ,$(PAIR_DIR)/pair_dsp_$(corner).lib) \
	  --inputs $(PAIR_DIR)/6_final.stamp flow/abstract.tcl $(PAIR_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- sh -c 'for corner in slow fast typ; do \
	    $(PAIR) CORNERS=$$corner $(RUN_TCL) flow/abstract.tcl || exit 1; done'

# CHIP
chip-floorplan: chip-synth pair_dsp-abstract
	$(STAGE) --stamp $(CHIP_DIR)/2_floorplan.stamp --outputs $(CHIP_DIR)/2_floorplan.odb \
	  --inputs $(CHIP_DIR)/1_synth.v $(PAIR_DIR)/pair_dsp.lef $(foreach corner,slow fast typ,$(PAIR_DIR)/pair_dsp_$(corner).lib) \
	  flow/floorplan_chip.py flow/session.py \
	  $(OPENROAD_COMMON) $(STAGE_ENV) -- $(CHIP) $(RUN_PY) flow/floorplan_chip.py

chip-scan: chip-floorplan
	$(STAGE) --stamp $(CHIP_DIR)/3_scan.stamp --outputs $(CHIP_DIR)/3_scan.odb \
	  --inputs $(CHIP_DIR)/2_floorplan.stamp flow/scan.py flow/session.py $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(CHIP) $(RUN_PY) flow/scan.py

chip-pdn: chip-scan
	$(STAGE) --stamp $(CHIP_DIR)/4_pdn.stamp --outputs $(CHIP_DIR)/4_pdn.odb \
	  --inputs $(CHIP_DIR)/3_scan.stamp flow/pdn_chip.tcl $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(CHIP) $(RUN_TCL) flow/pdn_chip.tcl

chip-gpl: chip-pdn
	$(STAGE) --stamp $(CHIP_DIR)/5_gpl.stamp --outputs $(CHIP_DIR)/5_gpl.odb \
	  --inputs $(CHIP_DIR)/4_pdn.stamp flow/gpl.tcl flow/gpl_west.tcl flow/guards.tcl $(CHIP_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(CHIP) $(RUN_TCL) flow/gpl.tcl

chip-stitch: chip-gpl
	$(STAGE) --stamp $(CHIP_DIR)/5_stitch.stamp --outputs $(CHIP_DIR)/5_stitch.odb $(CHIP_DIR)/scan_chains.json \
	  --inputs $(CHIP_DIR)/5_gpl.stamp flow/stitch.py flow/session.py $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(CHIP) $(RUN_PY) flow/stitch.py

# Spare cells for later metal-only changes go in before legalization, beside each partition's
# hist_capture pin, in the timing recovery and beside the register file.
chip-spares: chip-stitch
	$(STAGE) --stamp $(CHIP_DIR)/5_spares.stamp --outputs $(CHIP_DIR)/5_spares.odb \
	  --inputs $(CHIP_DIR)/5_stitch.stamp flow/spares.py flow/session.py $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(CHIP) $(RUN_PY) flow/spares.py

chip-place: chip-spares
	$(STAGE) --stamp $(CHIP_DIR)/6_place.stamp --outputs $(CHIP_DIR)/6_place.odb \
	  --inputs $(CHIP_DIR)/5_spares.stamp flow/place_chip.tcl flow/place.tcl $(CHIP_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(CHIP) $(RUN_TCL) flow/place_chip.tcl

# The shift constraints get their own hold repair after the tree, in a session of their own.
CHIP_SHIFT_SDC ?= constraints/partinico_phy/shift.sdc

chip-cts: chip-place
	$(STAGE) --stamp $(CHIP_DIR)/7_cts.stamp --outputs $(CHIP_DIR)/7_cts.odb \
	  --inputs $(CHIP_DIR)/6_place.stamp flow/cts_chip.tcl flow/cts.tcl flow/hold_shift_chip.tcl \
	  $(CHIP_SDC) $(CHIP_SHIFT_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- sh -c '$(CHIP) $(RUN_TCL) flow/cts_chip.tcl && \
	    $(CHIP) SHIFT_SDC=$(CHIP_SHIFT_SDC) $(RUN_TCL) flow/hold_shift_chip.tcl'

chip-grt: chip-cts
	$(STAGE) --stamp $(CHIP_DIR)/8_grt.stamp --outputs $(CHIP_DIR)/8_grt.odb \
	  --inputs $(CHIP_DIR)/7_cts.stamp flow/grt.tcl flow/partition_diodes.tcl $(CHIP_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(CHIP) $(RUN_TCL) flow/grt.tcl

chip-route: chip-grt
	$(STAGE) --stamp $(CHIP_DIR)/9_route.stamp --outputs $(CHIP_DIR)/9_route.odb \
	  --inputs $(CHIP_DIR)/8_grt.stamp flow/route.tcl $(CHIP_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(CHIP) $(RUN_TCL) flow/route.tcl

# Slew, hold and setup misses that show only on the routed wires are repaired on the routed
# chip, which is then routed afresh.
chip-repair: chip-route
	$(STAGE) --stamp $(CHIP_DIR)/9_repair.stamp --outputs $(CHIP_DIR)/9_repair.odb \
	  --inputs $(CHIP_DIR)/9_route.stamp flow/repair_route.tcl $(CHIP_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(CHIP) $(RUN_TCL) flow/repair_route.tcl

# The misses that the fresh route leaves are repaired on its own wires, and only the nets of the
# new and resized cells are routed again.
chip-timing-eco: chip-repair
	$(STAGE) --stamp $(CHIP_DIR)/9_timing_eco.stamp --outputs $(CHIP_DIR)/9_timing_eco.odb \
	  --inputs $(CHIP_DIR)/9_repair.stamp flow/extract_routed.tcl flow/eco_timing.tcl $(CHIP_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- sh -c '$(CHIP) ROUTED=9_repair SPEF_PREFIX=$(CHIP_DIR)/9_timing_eco_in $(RUN_TCL) flow/extract_routed.tcl && \
	    $(CHIP) $(RUN_TCL) flow/eco_timing.tcl'

chip-final: chip-timing-eco
	$(STAGE) --stamp $(CHIP_DIR)/6_final.stamp \
	  --outputs $(CHIP_DIR)/6_final.odb $(CHIP_DIR)/6_final.def $(CHIP_DIR)/6_final.v \
	  --inputs $(CHIP_DIR)/9_timing_eco.stamp flow/final.tcl $(CHIP_SDC) $(OPENROAD_COMMON) \
	  $(STAGE_ENV) -- $(CHIP) ROUTED=9_timing_eco $(RUN_TCL) flow/final.tcl

# The chip's GDS takes the pads, bond pads and the partition's own GDS, then the seal ring and
# metal fill.
CHIP_GDS_VIEWS := $(GDS_VIEWS) --lef $(PAIR_DIR)/pair_dsp.lef --cells $(PAIR_DIR)/6_final.gds \
	--cells $(PLATFORM_DIR)/gds/sg13g2_io.gds --cells $(PLATFORM_DIR)/gds/bondpad_70x70.gds

chip-gds: chip-final pair_dsp-gds
	$(STAGE) --stamp $(CHIP_DIR)/6_gds.stamp --outputs $(CHIP_DIR)/6_final.gds \
	  --inputs $(CHIP_DIR)/6_final.stamp $(PAIR_DIR)/6_gds.stamp flow/gds.py flow/chip_finish.py flow/stage.py -- \
	  sh -c '$(KLAYOUT_PYTHON) flow/gds.py $(CHIP_DIR)/6_final.def $(CHIP_DIR)/6_routed.gds --top partinico_phy \
	    $(CHIP_GDS_VIEWS) && \
	    $(KLAYOUT_PYTHON) flow/chip_finish.py $(CHIP_DIR)/6_routed.gds $(CHIP_DIR)/6_final.gds \
	    --work $(CHIP_DIR)/finish --threads $(NUM_THREADS)'

gds: pair_dsp-gds chip-gds

# HAND-OFF
# Each level's views are written from its database as built, into build/handoff/LEVEL/. The
# targets read the build's stamps but never make them, so a hand-off cannot rebuild a level:
# run make gds pair_dsp-abstract first. A level is its build folder, top
# cell and constraints folder, and the build folder holds 6_final.odb and 6_final.gds with their
# stamps 6_final.stamp and 6_gds.stamp.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_pair_dsp := $(PAIR_DIR) pair_dsp constraints/pair_dsp
HANDOFF_partinico_phy := $(CHIP_DIR) partinico_phy constraints/partinico_phy
HANDOFF_LEVELS := pair_dsp partinico_phy

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

level_build = $(word 1,$(HANDOFF_$*))
level_top = $(word 2,$(HANDOFF_$*))
level_sdc = $(word 3,$(HANDOFF_$*))
level_views = $(HANDOFF_DIR)/$*
level_stamps = $(HANDOFF_DIR)/stamps/$*
# The chip reads the partition's abstract, as in its own sign-off.
level_partition = $(if $(filter partinico_phy,$(level_top)),$(PAIR_DIR)/abstract.stamp)
level_session = env LEVEL=$(level_top) PARTITION_DIR=$(PAIR_DIR) ODB=$(level_build)/6_final.odb \
	HANDOFF_DIR=$(level_views)

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	mkdir -p $(level_views) $(level_stamps)
	$(STAGE) --stamp $(level_stamps)/gds.stamp --outputs $(level_views)/$(level_top).gds \
	  --inputs $(level_build)/6_gds.stamp $(level_build)/6_final.gds flow/stage.py -- \
	  cp $(level_build)/6_final.gds $(level_views)/$(level_top).gds
	for corner in $(HANDOFF_CORNERS); do \
	  physical=; [ $$corner = slow ] && physical="$(addprefix $(level_views)/$(level_top),.lef .v .pg.v)"; \
	  $(STAGE) --stamp $(level_stamps)/$$corner.stamp \
	    --outputs $(level_views)/$(level_top)_$$corner.lib $(level_views)/$(level_top)_$$corner.spef $$physical \
	    --inputs $(level_build)/6_final.stamp $(level_partition) flow/handoff_corner.tcl $(level_sdc)/func.sdc \
	    $(OPENROAD_COMMON) -- $(level_session) SDC=$(level_sdc)/func.sdc CORNERS=$$corner \
	    $(RUN_TCL) flow/handoff_corner.tcl || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(STAGE) --stamp $(level_stamps)/$$mode.stamp --outputs $(level_views)/$(level_top)_$$mode.sdc \
	    --inputs $(level_stamps)/slow.stamp $(level_partition) flow/handoff_mode.tcl $(level_sdc)/$$mode.sdc \
	    $(OPENROAD_COMMON) -- $(level_session) SDC=$(level_sdc)/$$mode.sdc MODE=$$mode CORNERS=slow \
	    $(RUN_TCL) flow/handoff_mode.tcl || exit 1; \
	done
	$(PYTHON) scripts/check_handoff.py $(level_views) --top $(level_top) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES)

# INTEGRATION NOTES
# The pad list comes from the chip's database, the chains from the builds' chain files and the
# board timing from a sign-off run of the chip, each spliced into its block of the notes.
SIGNOFF_TIMING ?= $(SIGNOFF_DIR)/partinico_phy/timing

.PHONY: integration-tables
integration-tables:
	env ODB=$(CHIP_DIR)/6_final.odb DOC=doc/integration.rst $(RUN_PY) scripts/pad_table.py
	$(PYTHON) scripts/scan_table.py --chip-chains $(CHIP_DIR)/scan_chains.json \
	  --partition-chains $(PAIR_DIR)/scan_chains.json --doc doc/integration.rst
	$(PYTHON) scripts/board_timing.py $(SIGNOFF_TIMING) --doc doc/integration.rst
	$(RUN_PY) scripts/spare_table.py doc/integration.rst "chip=$(CHIP_DIR)/6_final.odb"

# Feed points of the core supplies for the chip's sign-off configuration, from the placed pads
.PHONY: power-sources
power-sources: chip-pdn
	env ODB=$(CHIP_DIR)/4_pdn.odb $(RUN_PY) flow/power_sources.py

# PICTURES
PICTURE_LEFS := $(foreach lef,$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef),--lef $(lef))

pictures: chip-place
	env ODB=$(PAIR_DIR)/6_place.odb DEF=$(PAIR_DIR)/6_place.def $(RUN_TCL) flow/picture.tcl
	env ODB=$(CHIP_DIR)/6_place.odb DEF=$(CHIP_DIR)/6_place.def $(RUN_TCL) flow/picture.tcl
	$(KLAYOUT_PYTHON) flow/picture.py $(PAIR_DIR)/6_place.def $(PAIR_DIR)/6_place.png $(PICTURE_LEFS)
	$(KLAYOUT_PYTHON) flow/picture.py $(CHIP_DIR)/6_place.def $(CHIP_DIR)/6_place.png $(PICTURE_LEFS) \
	  --lef $(PAIR_DIR)/pair_dsp.lef --partition pair_dsp=$(PAIR_DIR)/6_place.def

# CHECKS
check-floorplan: chip-place
	$(RUN_PY) scripts/check_floorplan.py --partition $(PAIR_DIR)/6_place.odb --chip $(CHIP_DIR)/6_place.odb

# The partition against the reference model, symbol by symbol
PAIR_MODEL_DIR ?= build/pair_model

check-pair-model:
	$(PYTHON) tests/pair_model/run.py --out $(PAIR_MODEL_DIR) --threads $(NUM_THREADS)

# Vectors of the partition's own testbench (tb/tb_pair.sv), written by the model
.PHONY: pair-vectors
pair-vectors:
	$(PYTHON) tests/pair_model/vectors.py

# The guards run in global placement. The floorplan check reads the legalized placement,
# because global placement still leaves cells across the RAM keep-outs.
ci-flow: pair_dsp-place
	$(RUN_PY) scripts/check_floorplan.py --partition $(PAIR_DIR)/6_place.odb

# Each level's constraints on its placed database. An early run passes at best as PARTIAL, and
# a level fails on any other verdict even where signoff exits with 0.
SIGNOFF ?= signoff
EARLY_DIR := build/signoff

early: pair_dsp-gpl chip-gpl
	mkdir -p $(EARLY_DIR)
	for run in pair_dsp:$(PAIR_DIR)/5_gpl.odb partinico_phy:$(CHIP_DIR)/5_gpl.odb; do \
	  level=$${run%%:*}; log=$(EARLY_DIR)/$$level.early.log; \
	  $(SIGNOFF) run signoff/$$level.toml --early $${run#*:} --out $(EARLY_DIR)/$$level.early > $$log 2>&1; \
	  status=$$?; grep '^\(PASS\|FAIL\|N/A\|SIGNOFF\)' $$log; \
	  if [ $$status -ne 0 ] || ! tail -1 $$log | grep -q '^SIGNOFF PARTIAL '; then \
	    echo "early: $$level fails, see $$log"; exit 1; fi; \
	done

# CONTINUOUS INTEGRATION
# The model tests and the bench run beside the flow, each on its own cores.
.PHONY: ci ci-model ci-function ci-layout
ci:
	$(MAKE) -k -j3 --no-print-directory ci-model ci-function ci-layout check-deck-cases

ci-model:
	$(PYTHON) -m pytest -q model/tests

ci-function:
	$(SIGNOFF) run signoff/partinico_phy.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/partinico_phy.function

# CI places only the partition, so the chip's constraints are judged on its synthesized netlist.
ci-layout: ci-flow chip-synth
	mkdir -p $(EARLY_DIR)
	for run in pair_dsp:$(PAIR_DIR)/6_place.odb partinico_phy:$(CHIP_DIR)/1_synth.v; do \
	  level=$${run%%:*}; log=$(EARLY_DIR)/$$level.ci-early.log; \
	  $(SIGNOFF) run signoff/$$level.toml --early $${run#*:} --out $(EARLY_DIR)/$$level.ci-early > $$log 2>&1; \
	  status=$$?; grep '^\(PASS\|FAIL\|ERROR\|N/A\|SIGNOFF\)' $$log; \
	  if [ $$status -ne 0 ] || ! tail -1 $$log | grep -q '^SIGNOFF PARTIAL '; then \
	    echo "ci-layout: early run of $$level fails, see $$log"; exit 1; fi; \
	done

# SIGN-OFF
# Every level to GDS, then the sign-off of the partition and of the chip, each with its own
# folder, then the project's own checks. Each step runs even after a failure, and the target
# fails at the end if any did.
SIGNOFF_DIR := build/signoff
SIGNOFF_JOBS ?= $(NUM_THREADS)

# Sign-off records its figures. The release bars, under which an open item fails, need a run
# of their own (make release).
SIGNOFF_FLAGS ?= --record

# The chip's sign-off reads the partition's record, so the partition goes first, as soon as its
# GDS and views exist. The chip is judged once its own GDS is built, and the project's checks
# start once both final netlists exist. A level's run never stops the others; the verdicts are read at the end.
SIGNOFF_LEVELS := pair_dsp partinico_phy
SIGNOFF_PARALLEL ?= 4
signoff_level = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1) \
	> $(SIGNOFF_DIR)/$(1).log 2>&1

.PHONY: signoff signoff-all $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff-pair_dsp: pair_dsp-gds pair_dsp-abstract
signoff-partinico_phy: chip-gds signoff-pair_dsp

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	mkdir -p $(SIGNOFF_DIR)
	-$(call signoff_level,$*)
	@tail -1 $(SIGNOFF_DIR)/$*.log

signoff-all: $(addprefix signoff-,$(SIGNOFF_LEVELS)) check-floorplan pictures-routed check-pair-model checks-levels \
	handoff-built

# Both run in make sessions of their own, started once the views exist, because the checks pick
# their netlists when make reads this file.
.PHONY: checks-levels handoff-built
checks-levels: pair_dsp-final chip-final
	$(MAKE) --no-print-directory checks

handoff-built: gds pair_dsp-abstract
	$(MAKE) --no-print-directory handoff

signoff:
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	$(MAKE) -k --no-print-directory -j$(SIGNOFF_PARALLEL) signoff-all CHECK_TIMEOUT=3600 || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  tail -1 $(SIGNOFF_DIR)/$$level.log; \
	  tail -1 $(SIGNOFF_DIR)/$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status

# Pictures of both routed levels, drawn without their fill cells
.PHONY: pictures-routed release
pictures-routed: chip-final
	env ODB=$(PAIR_DIR)/6_final.odb DEF=$(PAIR_DIR)/6_final_cells.def $(RUN_TCL) flow/picture.tcl
	env ODB=$(CHIP_DIR)/6_final.odb DEF=$(CHIP_DIR)/6_final_cells.def $(RUN_TCL) flow/picture.tcl
	$(KLAYOUT_PYTHON) flow/picture.py $(PAIR_DIR)/6_final_cells.def $(PAIR_DIR)/6_final.png $(PICTURE_LEFS)
	$(KLAYOUT_PYTHON) flow/picture.py $(CHIP_DIR)/6_final_cells.def $(CHIP_DIR)/6_final.png $(PICTURE_LEFS) \
	  --lef $(PAIR_DIR)/pair_dsp.lef --partition pair_dsp=$(PAIR_DIR)/6_final_cells.def

# The release bars on every level, each in a folder of its own
# Each level reads the records that make signoff wrote. The levels run one after the other, the
# partition first, because the chip's levels check reads the partition's release verdict, which
# a run side by side may not yet have written.
release:
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	for level in $(RELEASE_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$$level.release \
	    > $(SIGNOFF_DIR)/$$level.release.log 2>&1 || status=1; \
	  tail -1 $(SIGNOFF_DIR)/$$level.release.log; \
	done; \
	exit $$status
RELEASE_LEVELS ?= $(SIGNOFF_LEVELS)

# PROJECT CHECKS
# Loop latency and the DFE loop are counted on the netlists, the reset check and the scan shift
# simulate them with the kit's cell models. Each check runs on the synthesized or stitched
# netlists, and on the final ones of both levels once those exist.
CHECKS_DIR := build/checks
CHECK_TIMEOUT ?= 1800
FINALS := $(wildcard $(PAIR_DIR)/6_final.v $(CHIP_DIR)/6_final.v)
HAVE_FINALS := $(if $(word 2,$(FINALS)),yes,)

.PHONY: checks check-loop check-dfe check-reset-x check-scan check-flat-timing check-port-skew check-idle-power level-spefs \
	check-cases check-bench-cases

checks: check-loop check-dfe check-reset-x check-scan check-flat-timing check-port-skew check-idle-power

check-loop: synth
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_loop.py --chip $(CHIP_DIR)/1_synth.v --partition $(PAIR_DIR)/1_synth.v \
	  --work $(CHECKS_DIR)/loop_synth
	$(if $(HAVE_FINALS),$(PYTHON) scripts/check_loop.py --chip $(CHIP_DIR)/6_final.v \
	  --partition $(PAIR_DIR)/6_final.v --work $(CHECKS_DIR)/loop_final,@echo "NOTE no final netlists, loop counted on synthesis only")

check-dfe: pair_dsp-synth
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_dfe.py --partition $(PAIR_DIR)/1_synth.v --work $(CHECKS_DIR)/dfe_synth
	$(if $(wildcard $(PAIR_DIR)/6_final.v),$(PYTHON) scripts/check_dfe.py --partition $(PAIR_DIR)/6_final.v \
	  --work $(CHECKS_DIR)/dfe_final,@echo "NOTE no final pair_dsp netlist, DFE loop counted on synthesis only")

check-reset-x: synth
	$(PYTHON) scripts/check_reset_x.py --chip $(CHIP_DIR)/1_synth.v --partition $(PAIR_DIR)/1_synth.v \
	  --work $(CHECKS_DIR)/reset_x_synth --timeout $(CHECK_TIMEOUT)
	$(if $(HAVE_FINALS),$(PYTHON) scripts/check_reset_x.py --chip $(CHIP_DIR)/6_final.v \
	  --partition $(PAIR_DIR)/6_final.v --work $(CHECKS_DIR)/reset_x_final --timeout $(CHECK_TIMEOUT),\
	  @echo "NOTE no final netlists, reset check run on synthesis only")

# The final netlists are shifted once both exist, and until then netlists written from the
# stitched databases, which come with the chain files.
check-scan: pair_dsp-stitch chip-stitch
	mkdir -p $(CHECKS_DIR)/netlists
	$(if $(HAVE_FINALS),,env ODB=$(PAIR_DIR)/5_stitch.odb NETLIST=$(CHECKS_DIR)/netlists/pair_dsp_stitch.v \
	  $(RUN_TCL) scripts/write_netlist.tcl)
	$(if $(HAVE_FINALS),,env ODB=$(CHIP_DIR)/5_stitch.odb NETLIST=$(CHECKS_DIR)/netlists/partinico_phy_stitch.v \
	  $(RUN_TCL) scripts/write_netlist.tcl)
	$(PYTHON) scripts/check_scan.py \
	  --chip $(if $(HAVE_FINALS),$(CHIP_DIR)/6_final.v,$(CHECKS_DIR)/netlists/partinico_phy_stitch.v) \
	  --partition $(if $(HAVE_FINALS),$(PAIR_DIR)/6_final.v,$(CHECKS_DIR)/netlists/pair_dsp_stitch.v) \
	  --chip-chains $(CHIP_DIR)/scan_chains.json --partition-chains $(PAIR_DIR)/scan_chains.json \
	  --work $(CHECKS_DIR)/scan --timeout $(CHECK_TIMEOUT)

# Flat timing, skew at the partition's port registers and idle power join the final netlists of
# both levels in one sta session, each level with its own SPEF extracted from its database.
SPEF_DIR := $(CHECKS_DIR)/spef
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FLAT_SPEFS := --chip-spef $(SPEF_DIR)/partinico_phy.spef --partition-spef $(SPEF_DIR)/pair_dsp.spef
FLAT_LEVELS := --chip $(CHIP_DIR)/6_final.v --partition $(PAIR_DIR)/6_final.v $(FLAT_SPEFS)

level-spefs: pair_dsp-final chip-final
	mkdir -p $(SPEF_DIR)
	$(STAGE) --stamp $(SPEF_DIR)/pair_dsp.stamp --outputs $(SPEF_DIR)/pair_dsp.spef \
	  --inputs $(PAIR_DIR)/6_final.stamp scripts/write_spef.tcl $(RCX_RULES) -- \
	  env ODB=$(PAIR_DIR)/6_final.odb RULES=$(RCX_RULES) SPEF=$(SPEF_DIR)/pair_dsp.spef \
	  $(RUN_TCL) scripts/write_spef.tcl
	$(STAGE) --stamp $(SPEF_DIR)/partinico_phy.stamp --outputs $(SPEF_DIR)/partinico_phy.spef \
	  --inputs $(CHIP_DIR)/6_final.stamp scripts/write_spef.tcl $(RCX_RULES) -- \
	  env ODB=$(CHIP_DIR)/6_final.odb RULES=$(RCX_RULES) SPEF=$(SPEF_DIR)/partinico_phy.spef \
	  $(RUN_TCL) scripts/write_spef.tcl

check-flat-timing: level-spefs
	$(PYTHON) scripts/flat_timing.py $(FLAT_LEVELS) --work $(CHECKS_DIR)/flat_timing --timeout $(CHECK_TIMEOUT)

check-port-skew: level-spefs
	$(PYTHON) scripts/port_skew.py $(FLAT_LEVELS) --work $(CHECKS_DIR)/port_skew --timeout $(CHECK_TIMEOUT)

# The bench runs once for each window, in Verilator, and is built only when a source changes.
POWER_BENCH := $(CHECKS_DIR)/power_bench

check-idle-power: level-spefs
	$(PYTHON) scripts/idle_power.py $(FLAT_LEVELS) --bench $(POWER_BENCH) --work $(CHECKS_DIR)/idle_power \
	  --timeout $(CHECK_TIMEOUT)

# Each check must fail on its own bad input, built here from the current netlists, and fail by
# its verdict, not by a crash.
CASES_DIR := $(CHECKS_DIR)/cases

define expect_fail
	@if $(1) > $(CASES_DIR)/$(2).log 2>&1; then echo "FAIL $(2): the check passed a bad input"; exit 1; fi
	@grep -q '^FAIL' $(CASES_DIR)/$(2).log || { echo "FAIL $(2): the check stopped without a verdict"; \
	  tail -3 $(CASES_DIR)/$(2).log; exit 1; }
	@echo "PASS $(2): $$(grep '^FAIL' $(CASES_DIR)/$(2).log | head -1)"
endef

# A check that fails on the design itself must fail on its case for the fault that the case puts
# in, so the log has to name that fault.
define expect_reason
	@grep -qF -- '$(2)' $(CASES_DIR)/$(1).log || { echo "FAIL $(1): the log does not name the fault '$(2)'"; exit 1; }
	@echo "PASS $(1): the log names '$(2)'"
endef

check-cases: synth pair_dsp-stitch chip-stitch chip-place level-spefs handoff-partinico_phy check-bench-cases \
	check-deck-cases check-deck-ring-case
	mkdir -p $(CASES_DIR)
	$(RUN_PY) tests/cases/spare_flop_in_use.py $(CHIP_DIR)/6_place.odb $(CASES_DIR)/spare_flop_in_use.odb
	$(call expect_fail,$(RUN_PY) scripts/check_floorplan.py --partition $(PAIR_DIR)/6_place.odb \
	  --chip $(CASES_DIR)/spare_flop_in_use.odb,spare_flop_in_use)
	$(call expect_reason,spare_flop_in_use,1 in use)
	$(call expect_reason,spare_flop_in_use,FAIL  chip: spare group regfile)
	$(PYTHON) tests/cases/loop_extra_stages.py $(CHIP_DIR)/1_synth.v $(CASES_DIR)/loop_extra_stages.v
	$(call expect_fail,$(PYTHON) scripts/check_loop.py --chip $(CASES_DIR)/loop_extra_stages.v \
	  --partition $(PAIR_DIR)/1_synth.v --work $(CASES_DIR)/loop,loop_extra_stages)
	$(MAKE) --no-print-directory chip-synth CHIP_DIR=$(CASES_DIR)/loop_block_sum \
	  RTL_FILES="$(filter-out rtl/timing_recovery.sv,$(RTL_FILES)) tests/cases/loop_block_sum.sv"
	$(call expect_fail,$(PYTHON) scripts/check_loop.py --chip $(CASES_DIR)/loop_block_sum/1_synth.v \
	  --partition $(PAIR_DIR)/1_synth.v --work $(CASES_DIR)/loop_block,loop_block_sum)
	$(call expect_reason,loop_block_sum,waits up to 75 cycles more)
	$(call expect_reason,loop_block_sum,FAIL loop latency 87 cycles)
	$(PYTHON) tests/cases/dfe_extra_stage.py $(PAIR_DIR)/1_synth.v $(CASES_DIR)/dfe_extra_stage.v
	$(call expect_fail,$(PYTHON) scripts/check_dfe.py --partition $(CASES_DIR)/dfe_extra_stage.v \
	  --work $(CASES_DIR)/dfe,dfe_extra_stage)
	$(PYTHON) tests/cases/reset_x_open_reset.py $(CHIP_DIR)/1_synth.v $(CASES_DIR)/reset_x_open_reset.v
	$(call expect_fail,$(PYTHON) scripts/check_reset_x.py --chip $(CASES_DIR)/reset_x_open_reset.v \
	  --partition $(PAIR_DIR)/1_synth.v --work $(CASES_DIR)/reset_x --timeout $(CHECK_TIMEOUT),reset_x_open_reset)
	$(if $(wildcard $(PAIR_DIR)/6_final.v),,env ODB=$(PAIR_DIR)/5_stitch.odb NETLIST=$(CASES_DIR)/pair_dsp_stitch.v \
	  $(RUN_TCL) scripts/write_netlist.tcl)
	env ODB=$(CHIP_DIR)/5_stitch.odb NETLIST=$(CASES_DIR)/partinico_phy_stitch.v $(RUN_TCL) scripts/write_netlist.tcl
	$(PYTHON) tests/cases/scan_reset_from_flop.py $(CASES_DIR)/partinico_phy_stitch.v $(CHIP_DIR)/scan_chains.json \
	  $(CASES_DIR)/scan_reset_from_flop.v
	$(call expect_fail,$(PYTHON) scripts/check_scan.py --chip $(CASES_DIR)/scan_reset_from_flop.v \
	  --partition $(or $(wildcard $(PAIR_DIR)/6_final.v),$(CASES_DIR)/pair_dsp_stitch.v) \
	  --chip-chains $(CHIP_DIR)/scan_chains.json \
	  --partition-chains $(PAIR_DIR)/scan_chains.json --work $(CASES_DIR)/scan --timeout $(CHECK_TIMEOUT),scan_reset_from_flop)
	$(PYTHON) tests/cases/scan_flop_outside.py $(CASES_DIR)/partinico_phy_stitch.v $(CHIP_DIR)/scan_chains.json \
	  $(CASES_DIR)/scan_flop_outside.v $(CASES_DIR)/scan_flop_outside.json
	$(call expect_fail,$(PYTHON) scripts/check_scan.py --chip $(CASES_DIR)/scan_flop_outside.v \
	  --partition $(or $(wildcard $(PAIR_DIR)/6_final.v),$(CASES_DIR)/pair_dsp_stitch.v) \
	  --chip-chains $(CASES_DIR)/scan_flop_outside.json \
	  --partition-chains $(PAIR_DIR)/scan_chains.json --work $(CASES_DIR)/scan_outside --timeout $(CHECK_TIMEOUT),scan_flop_outside)
	$(call expect_reason,scan_flop_outside,functional flops are in no chain)
	$(PYTHON) tests/cases/flat_partition_unlinked.py $(PAIR_DIR)/6_final.v $(CASES_DIR)/flat_partition_unlinked.v
	$(call expect_fail,$(PYTHON) scripts/flat_timing.py --chip $(CHIP_DIR)/6_final.v \
	  --partition $(CASES_DIR)/flat_partition_unlinked.v $(FLAT_SPEFS) --corners slow \
	  --mode func=constraints/partinico_phy/func.sdc --work $(CASES_DIR)/flat --timeout $(CHECK_TIMEOUT),flat_partition_unlinked)
	$(call expect_reason,flat_partition_unlinked,u_pair_a is blackbox)
	$(PYTHON) tests/cases/skew_late_port_register.py $(PAIR_DIR)/6_final.v $(CASES_DIR)/skew_late_port_register.v
	$(call expect_fail,$(PYTHON) scripts/port_skew.py --chip $(CHIP_DIR)/6_final.v \
	  --partition $(CASES_DIR)/skew_late_port_register.v $(FLAT_SPEFS) --corners slow \
	  --work $(CASES_DIR)/skew --timeout $(CHECK_TIMEOUT),skew_late_port_register)
	$(call expect_reason,skew_late_port_register,u_pair_a/dec_symbol[0])
	$(PYTHON) tests/cases/idle_power_gates_open.py $(CHIP_DIR)/6_final.v $(CASES_DIR)/idle_power_gates_open.v
	$(call expect_fail,$(PYTHON) scripts/idle_power.py --chip $(CASES_DIR)/idle_power_gates_open.v \
	  --partition $(PAIR_DIR)/6_final.v $(FLAT_SPEFS) --bench $(POWER_BENCH) --work $(CASES_DIR)/idle_power \
	  --timeout $(CHECK_TIMEOUT),idle_power_gates_open)
	$(call expect_reason,idle_power_gates_open,FAIL idle standard-cell power)
	$(PYTHON) tests/cases/handoff_view_missing.py $(HANDOFF_DIR)/partinico_phy $(CASES_DIR)/handoff_view_missing \
	  partinico_phy
	$(call expect_fail,$(PYTHON) scripts/check_handoff.py $(CASES_DIR)/handoff_view_missing --top partinico_phy \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES),handoff_view_missing)
	$(call expect_reason,handoff_view_missing,FAIL partinico_phy.lef: missing)
	$(call expect_reason,handoff_view_missing,FAIL partinico_phy_fast.spef: empty)

# The project's own deck (decks.own in the chip's sign-off configuration) must flag its cases:
# line pairs on either side of the rule's figures, which need only KLayout, and the chip's own
# core rings moved back to 4 um apart, which need the chip's GDS.
DECK_TM2 := signoff/decks/topmetal2_wide.drc

.PHONY: check-deck-cases check-deck-ring-case
check-deck-cases:
	mkdir -p $(CASES_DIR)
	$(KLAYOUT_PYTHON) tests/cases/topmetal2_wide_lines.py $(CASES_DIR)/topmetal2_wide_lines.gds
	$(call expect_fail,$(PYTHON) scripts/run_deck.py $(DECK_TM2) $(CASES_DIR)/topmetal2_wide_lines.gds \
	  --top cases --work $(CASES_DIR)/topmetal2_wide_lines,topmetal2_wide_lines)
	$(call expect_reason,topmetal2_wide_lines,FAIL TM2.bR: 2 markers)
	$(call expect_reason,topmetal2_wide_lines,marker TM2.bR at (50.00, 10.00))
	$(call expect_reason,topmetal2_wide_lines,marker TM2.bR at (230.00, 10.50))

check-deck-ring-case: chip-gds
	mkdir -p $(CASES_DIR)
	$(KLAYOUT_PYTHON) tests/cases/ring_spacing_4um.py $(CHIP_DIR)/6_final.gds $(CASES_DIR)/ring_spacing_4um.gds \
	  partinico_phy
	$(call expect_fail,$(PYTHON) scripts/run_deck.py $(DECK_TM2) $(CASES_DIR)/ring_spacing_4um.gds \
	  --top partinico_phy --work $(CASES_DIR)/ring_spacing_4um,ring_spacing_4um)
	$(call expect_reason,ring_spacing_4um,FAIL TM2.bR: 2 markers)
	$(call expect_reason,ring_spacing_4um,marker TM2.bR at (1125.12, 365.78))
	$(call expect_reason,ring_spacing_4um,marker TM2.bR at (1125.12, 1883.32))

# The master's receive phase swept over a whole symbol, both pairs at one phase, with pulse R,
# pulse L and the directed cases. The design fails some of its cases (README, Still open), so
# the sweep runs on its own, and four of its cases that pass end the bench's train_master run.
# With NOISE_SEEDS set, the sweep runs again once per seed, up to NUM_THREADS seeds at a time,
# every case reseeding the channel's noise with it.
NOISE_SEEDS ?=

.PHONY: master-phase
master-phase:
	mkdir -p $(CHECKS_DIR)
	-$(PYTHON) scripts/bench_case.py --no-case --work $(CHECKS_DIR)/master_phase --threads $(NUM_THREADS) \
	  +test=master_phase_sweep > $(CHECKS_DIR)/master_phase.log 2>&1; echo $$? > $(CHECKS_DIR)/master_phase.status
	@grep -h 'master phase' $(CHECKS_DIR)/master_phase/run.log || true
	@tail -1 $(CHECKS_DIR)/master_phase.log
	@echo $(NOISE_SEEDS) | tr ' ' '\n' | xargs -r -P $(NUM_THREADS) -I SEED sh -c \
	  '$(CHECKS_DIR)/master_phase/obj/Vtb_top +test=master_phase_sweep +noise_seed=SEED \
	    > $(CHECKS_DIR)/master_phase_seed_SEED.log 2>&1' || true
	@for seed in $(NOISE_SEEDS); do \
	  grep -q '^BENCH PASS' $(CHECKS_DIR)/master_phase_seed_$$seed.log || echo 1 > $(CHECKS_DIR)/master_phase.status; \
	  grep -h 'master phase' $(CHECKS_DIR)/master_phase_seed_$$seed.log | sed "s/^/seed $$seed: /"; \
	done
	@exit $$(cat $(CHECKS_DIR)/master_phase.status)

# Six directed cases of the master's receive phase, each a training from the straps, with echo
# and NEXT from lag 0 and 1 count rms of noise. The target passes only when the bench passes and
# all six result lines and the summary report a pass, so a build failure, a crash, a watchdog
# or a lost line fails it. The old run log is removed first, since a failed build leaves it.
MASTER_DIRECTED := $(CHECKS_DIR)/master_phase_directed

.PHONY: master-phase-directed
master-phase-directed:
	mkdir -p $(CHECKS_DIR)
	rm -f $(MASTER_DIRECTED)/run.log
	-$(PYTHON) scripts/bench_case.py --no-case --work $(MASTER_DIRECTED) --threads $(NUM_THREADS) \
	  +test=master_phase_directed > $(MASTER_DIRECTED).log 2>&1; echo $$? > $(MASTER_DIRECTED).status
	@grep -sh 'master phase' $(MASTER_DIRECTED)/run.log || true
	@tail -1 $(MASTER_DIRECTED).log
	@passes=$$(grep -sc '^[0-9.]* ns: master phase: .*, pass$$' $(MASTER_DIRECTED)/run.log); \
	if [ "$$passes" != 6 ] || ! grep -sq '^[0-9.]* ns: master phase directed: 0 of 6 cases failed$$' $(MASTER_DIRECTED)/run.log; then \
	  echo "master-phase-directed: $${passes:-0} of 6 cases passed"; \
	  [ "$$(cat $(MASTER_DIRECTED).status)" != 0 ] || echo 1 > $(MASTER_DIRECTED).status; \
	fi
	@exit $$(cat $(MASTER_DIRECTED).status)

# Thirteen trainings of a master with the pulse at 0.6 of its height, echo and NEXT from lag 0
# and 1 count rms of noise. Like master-phase-directed, it passes only when the bench, all 13
# result lines and the summary pass.
MASTER_LOW := $(CHECKS_DIR)/master_phase_low

.PHONY: master-phase-low
master-phase-low:
	mkdir -p $(CHECKS_DIR)
	rm -f $(MASTER_LOW)/run.log
	-$(PYTHON) scripts/bench_case.py --no-case --work $(MASTER_LOW) --threads $(NUM_THREADS) \
	  +test=master_phase_low > $(MASTER_LOW).log 2>&1; echo $$? > $(MASTER_LOW).status
	@grep -sh 'master phase' $(MASTER_LOW)/run.log || true
	@tail -1 $(MASTER_LOW).log
	@passes=$$(grep -sc '^[0-9.]* ns: master phase: .*, pass$$' $(MASTER_LOW)/run.log); \
	if [ "$$passes" != 13 ] || ! grep -sq '^[0-9.]* ns: master phase low: 0 of 13 cases failed$$' $(MASTER_LOW)/run.log; then \
	  echo "master-phase-low: $${passes:-0} of 13 cases passed"; \
	  [ "$$(cat $(MASTER_LOW).status)" != 0 ] || echo 1 > $(MASTER_LOW).status; \
	fi
	@exit $$(cat $(MASTER_LOW).status)

# The bench's rule on the pin reset release must stop a run that breaks it. This case needs
# only the RTL and Verilator.
check-bench-cases:
	mkdir -p $(CASES_DIR)
	$(call expect_fail,$(PYTHON) scripts/bench_case.py tests/cases/reset_release_in_frame.sv \
	  --work $(CASES_DIR)/bench --threads $(NUM_THREADS) +test=spi,reset_release_in_frame)
	$(call expect_reason,reset_release_in_frame,pin reset released with chip select 0)
	$(call expect_fail,$(PYTHON) scripts/bench_case.py tests/cases/reset_release_in_frame.sv \
	  --work $(CASES_DIR)/bench --threads $(NUM_THREADS) +test=spi +early_sck,reset_release_early_sck)
	$(call expect_reason,reset_release_early_sck,SCK rose 12.0 ns after the pin reset was released)
