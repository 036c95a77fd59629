# Own steps that run inside the ORFS environment of a level

# Constraint check of every mode's SDC on the synthesized netlist
# check_setup runs only in the modes of RCE_SETUP_CHECK_SDC_FILES. With scan_en held at 1, OpenSTA passes
# no edge through the ICG cells, so every register behind a gate looks unclocked in shift mode although
# sign-off times it.
.PHONY: rce-constraints
rce-constraints:
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@for sdc in $(RCE_MODE_SDC_FILES); do \
	  mode=$$(basename $$sdc .sdc); \
	  setup=$(if $(RCE_SETUP_CHECK_SDC_FILES),$$(echo " $(RCE_SETUP_CHECK_SDC_FILES) " | grep -c " $$sdc "),0); \
	  RCE_CHECK_SDC=$$sdc RCE_CHECK_SETUP=$$setup \
	    $(OPENROAD_CMD) -no_splash $(RCE_SCRIPTS)/check_constraints.tcl \
	    > $(LOG_DIR)/1_4_constraints_$$mode.log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/1_4_constraints_$$mode.log; exit 1; }; \
	  grep "^Constraints of" $(LOG_DIR)/1_4_constraints_$$mode.log; \
	done
	@touch $(RESULTS_DIR)/1_4_constraints.ok

# Abstract and timing views
# The LEF comes from one session, and each corner's view from a session of its own, the three side by side:
# with several corners loaded in one session, every view would get the slow corner's clock-to-output.
.PHONY: rce-abstract
rce-abstract:
	@mkdir -p $(LOG_DIR)
	@$(OPENROAD_CMD) -no_splash $(RCE_SCRIPTS)/abstract.tcl > $(LOG_DIR)/7_abstract.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/7_abstract.log; exit 1; }
	@corners="$(or $(RCE_VIEW_CORNERS),$(CORNERS))"; pids=""; \
	for corner in $$corners; do \
	  RCE_MODEL_CORNER=$$corner RCE_MODEL_DIR=$(RESULTS_DIR) \
	    $(OPENROAD_CMD) -no_splash $(RCE_SCRIPTS)/timing_model.tcl > $(LOG_DIR)/7_view_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in $$corners; do \
	  grep -h "^View\|^Model" $(LOG_DIR)/7_view_$$corner.log; \
	  grep -q "^Model $$corner: .* from " $(LOG_DIR)/7_view_$$corner.log || { tail -n 30 $(LOG_DIR)/7_view_$$corner.log; failed=1; }; \
	done; \
	exit $$failed

# Functional paths of a stage (RCE_STAGE, e.g. 3_place), by start point
.PHONY: rce-paths
rce-paths:
	$(OPENROAD_CMD) -no_splash $(RCE_SCRIPTS)/path_report.tcl
