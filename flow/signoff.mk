# Every level to GDS from this checkout, then the sign-off command and the project's own checks. Each step runs even
# when an earlier one fails, and the last line gives the totals.
SIGNOFF_DIR := build/signoff
SIGNOFF_CORES := 8
SIGNOFF_STEPS := signoff-lane signoff-node scan-shift-lane scan-shift-node four-state $(CHECK_STEPS)

.PHONY: signoff signoff-lane signoff-node
signoff: lane-final node-final
	+@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/passed $(SIGNOFF_DIR)/failed
	@touch $(SIGNOFF_DIR)/passed $(SIGNOFF_DIR)/failed
	@for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo $$step >>$(SIGNOFF_DIR)/passed; else echo $$step >>$(SIGNOFF_DIR)/failed; echo "$$step failed"; fi; \
	done
	@passed=$$(wc -l <$(SIGNOFF_DIR)/passed); failed=$$(wc -l <$(SIGNOFF_DIR)/failed); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# SIGNOFF OPEN and PARTIAL exit 0, so the verdict line decides
signoff-lane:
	signoff run signoff/lane.toml -j $(SIGNOFF_CORES) | tee $(SIGNOFF_DIR)/lane.log
	tail -n 1 $(SIGNOFF_DIR)/lane.log | grep -q "SIGNOFF PASS"

signoff-node:
	signoff run signoff/node.toml -j $(SIGNOFF_CORES) | tee $(SIGNOFF_DIR)/node.log
	tail -n 1 $(SIGNOFF_DIR)/node.log | grep -q "SIGNOFF PASS"
