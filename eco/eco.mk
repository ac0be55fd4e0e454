# -----------------------------------------------------------------------------
# eco.mk : 900 MHz timing ECO on the routed base
# -----------------------------------------------------------------------------
# Included from the Makefile after flow/backend.mk. The ECO reads the base's
# final database and never writes into the base's build folder.

ECO_BUILD        ?= build/eco
ECO_DIR          := $(abspath $(ECO_BUILD))
ECO_STAGE        := $(PYTHON) flow/scripts/stage.py --log-dir $(ECO_DIR)/logs

# Routed rounds at most; the session after the last one still swaps Vt and
# then writes the final database.
export ECO_ROUNDS       ?= 3
# Margins are in ps, as the constraints' time unit. Changed nets are
# estimated from Steiner trees until the next round's extraction.
export ECO_SETUP_MARGIN ?= 10
# Slew and capacitance margins of the round's repair_design, in percent
export ECO_SLEW_MARGIN  ?= 10
export ECO_CAP_MARGIN   ?= 10
# A round's route scope is the base's (ECO_ROUTE_SCOPE, flow/backend.mk).

ECO_INPUTS   := eco/eco.tcl eco/clock_vt.tcl eco/eco_rounds.sh flow/scripts/extract.tcl flow/scripts/eco_route.tcl flow/scripts/vt_swap.tcl eco/func.sdc constraints/common.sdc flow/scripts/eco_round.tcl \
                flow/scripts/net_names.tcl $(VIEWS)
ECO_SETTINGS := ECO_ROUNDS ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_ROUTE_SCOPE HOLD_SLACK_MARGIN DETAILED_ROUTE_END_ITERATION FILL_CELLS \
                MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER $(FLOW_SETTINGS)

# Lines of the round log that hold the touched counts and the slacks
ECO_SUMMARY  := grep -E '^(timing |  setup |  hold |  pins |  SLVT |eco round |eco route |eco: )'

# Touched instances of every routed round and of the final database (which
# adds the last round's Vt swaps) against the copied base
eco_count     = openroad -python -no_splash -exit scripts/count_touched.py --base $(1)/0_base.odb \
                $$(ls $(1)/eco_round_*.odb 2>/dev/null | grep -Ev '_(named|grt)\.odb$$' | sort -V) $(1)/6_final.odb

# =============================================================================
# Rounds
# =============================================================================
# The base's final database and synthesized netlist are copied first, so
# that a rebuild of the base cannot change the start that the rounds, the
# count and the sign-off's frozen check compare with.
.PHONY: eco eco-gds eco-count
eco: finish
	@$(ECO_STAGE) --name eco_0_base --outputs $(ECO_DIR)/0_base.odb $(ECO_DIR)/1_synth.v \
	  --inputs $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/1_synth.v -- \
	  bash -c 'cp $(BUILD_DIR)/6_final.odb $(ECO_DIR)/0_base.odb && cp $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v'
	@$(ECO_STAGE) --name eco_rounds \
	  --outputs $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef \
	  --inputs $(ECO_INPUTS) $(ECO_DIR)/0_base.odb --settings $(ECO_SETTINGS) -- \
	  env ECO_DIR=$(ECO_DIR) eco/eco_rounds.sh $(OPENROAD)
	@$(ECO_SUMMARY) $(ECO_DIR)/logs/eco_rounds.log

eco-gds: eco
	@$(ECO_STAGE) --name eco_gds --outputs $(ECO_DIR)/6_final.gds \
	  --inputs flow/scripts/gds.py $(ECO_DIR)/6_final.def --settings $(FLOW_SETTINGS) -- \
	  $${PYTHON_EXE:-python3} flow/scripts/gds.py $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.gds

eco-count: eco
	$(call eco_count,$(ECO_DIR))

# Hand-off views of the ECO revision, beside the base's
.PHONY: eco-views
eco-views: eco-gds
	@$(MAKE) --no-print-directory revision-views VIEW_BUILD=$(ECO_BUILD) VIEW_OUT=build/views/eco \
	  VIEW_FUNC_SDC=eco/func.sdc VIEW_PERIOD=1111


# =============================================================================
# Trial on a copy of a routed base
# =============================================================================
# make eco-trial ECO_TRIAL_BASE=build/flow/6_final.odb runs the same rounds at
# 1.111 ns on a copy in ECO_TRIAL_BUILD and prints the touched count with
# setup and hold at SS and FF before and after.
ECO_TRIAL_BUILD ?= build/eco-trial
ECO_TRIAL_DIR   := $(abspath $(ECO_TRIAL_BUILD))

.PHONY: eco-trial
eco-trial:
	@test -f "$(ECO_TRIAL_BASE)" || { echo "eco-trial: set ECO_TRIAL_BASE to a routed database"; exit 1; }
	rm -rf $(ECO_TRIAL_DIR)
	mkdir -p $(ECO_TRIAL_DIR)
	cp $(ECO_TRIAL_BASE) $(ECO_TRIAL_DIR)/0_base.odb
	env ECO_DIR=$(ECO_TRIAL_DIR) eco/eco_rounds.sh $(OPENROAD) > $(ECO_TRIAL_DIR)/eco_rounds.log 2>&1 || \
	  { tail -30 $(ECO_TRIAL_DIR)/eco_rounds.log; exit 1; }
	@$(ECO_SUMMARY) $(ECO_TRIAL_DIR)/eco_rounds.log
	$(call eco_count,$(ECO_TRIAL_DIR))

# =============================================================================
# Sign-off
# =============================================================================
# The signoff command judges the ECO's final database with the frozen base
# as its start. Each round is then proved equal to the frozen netlist by the
# command's frozen logic comparison on that round's database. The project's
# own checks and the touched count follow, and every part runs to the end.
ECO_SIGNOFF_OUT := build/signoff/eco

.PHONY: eco-signoff
eco-signoff: eco-views
	@status=0; \
	signoff run signoff/brotli_verifier_eco.toml -D eco=$(ECO_BUILD) --out $(ECO_SIGNOFF_OUT) \
	  -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for round in $$(cd $(ECO_DIR) && ls eco_round_*.odb 2>/dev/null | grep -Ev '_(named|grt)\.odb$$' | sort -V); do \
	  signoff run signoff/brotli_verifier_eco.toml -D eco=$(ECO_BUILD) -D final=$${round%.odb} --only frozen \
	    --out $(ECO_SIGNOFF_OUT)_$${round%.odb} -j $(NUM_CORES) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-own CHECK_ODB=$(ECO_DIR)/6_final.odb CHECK_SPEF=$(ECO_DIR)/6_final.spef \
	  CHECK_DIR=build/checks/eco || status=1; \
	$(call eco_count,$(ECO_DIR)) || status=1; \
	exit $$status

# =============================================================================
# The rtl check alone
# =============================================================================
# Inside a whole sign-off run the rtl check fails on a netlist that it passes
# alone (a tool row in signoff/pending, runs/eighth_pass.rst). Its run alone
# on each revision, each with its own folder, is the stand-in that the
# README names. A run with --only exits 0 whatever its checks gave, so the
# status of the check is read from the report it wrote.
RTL_ALONE_OUT := build/signoff/rtl_alone

.PHONY: rtl-alone
rtl-alone: views eco-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only rtl --out $(RTL_ALONE_OUT) -j $(NUM_CORES) || status=1; \
	$(PYTHON) scripts/check_status.py $(RTL_ALONE_OUT)/report.json rtl || status=1; \
	signoff run signoff/brotli_verifier_eco.toml -D eco=$(ECO_BUILD) --only rtl --out $(RTL_ALONE_OUT)_eco \
	  -j $(NUM_CORES) || status=1; \
	$(PYTHON) scripts/check_status.py $(RTL_ALONE_OUT)_eco/report.json rtl || status=1; \
	exit $$status
