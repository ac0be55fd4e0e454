# -----------------------------------------------------------------------------
# checks.mk : the project's own checks beside the signoff command
# -----------------------------------------------------------------------------
# Included from the Makefile. CHECK_ODB names the database that check-own,
# check-scan, check-clock-tree and check-vt read, for example
#   make check-own CHECK_ODB=build/flow/3_2_scan_chains.odb

CHECK_ODB       ?= $(BUILD_DIR)/6_final.odb
CHECK_DIR       ?= build/checks
CHECK_CORNERS   ?= slow typical fast
CHECK_SPEF      ?=
CHECK_PYTHON    ?= python3

# The tree exists from the clock tree stage (4_*) on, so the clock check is
# left out for databases of the earlier stages.
CHECK_STAGE     = $(firstword $(subst _, ,$(notdir $(CHECK_ODB))))
CHECK_CLOCKS    = $(if $(filter 1 2 3,$(CHECK_STAGE)),,clock-tree)

# =============================================================================
# Commands
# =============================================================================
check_xstate     = scripts/check_xstate.sh $(CHECK_DIR)/xstate
check_scan       = $(CHECK_PYTHON) scripts/check_scan.py --odb $(CHECK_ODB) --out $(CHECK_DIR)/scan
check_clock-tree = $(CHECK_PYTHON) scripts/check_clock_tree.py --odb $(CHECK_ODB) --corners $(CHECK_CORNERS) \
                   $(if $(CHECK_SPEF),--spef '$(CHECK_SPEF)') --out $(CHECK_DIR)/clock
check_vt         = openroad -python -no_splash -exit scripts/check_vt.py --design $(CHECK_ODB)

# =============================================================================
# Targets
# =============================================================================
.PHONY: check-xstate check-scan check-clock-tree check-vt check-own

check-xstate check-scan check-clock-tree check-vt:
	$(check_$(patsubst check-%,%,$@))

# Every check runs even after a failure, so that one run lists every miss.
check-own:
	@failed=""; \
	$(foreach check,xstate scan vt $(CHECK_CLOCKS),echo "=== check-$(check)"; $(check_$(check)) || failed="$$failed check-$(check)";) \
	$(if $(CHECK_CLOCKS),,echo "check-clock-tree left out: $(notdir $(CHECK_ODB)) is from before the clock tree";) \
	if [ -n "$$failed" ]; then echo "check-own: failed:$$failed"; exit 1; fi; \
	echo "check-own: pass"
