# the checks run on every landing; each step is counted, and the last line gives the totals
CI_DIR := build/ci
CI_CORES := 8
SIGNOFF := signoff run

# mutants joined once the bench passed, and coverage at RTL freeze
NODE_FUNCTION_CHECKS := lock,design,bench,mutants

CI_STEPS := ci-model ci-node-function ci-lane-function ci-macro-inputs ci-coverage ci-lane-place ci-lane-early ci-node-early ci-floorplan \
  ci-pin-tables

.PHONY: ci $(CI_STEPS)
ci:
	+@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/passed $(CI_DIR)/failed
	@touch $(CI_DIR)/passed $(CI_DIR)/failed
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo $$step >>$(CI_DIR)/passed; else echo $$step >>$(CI_DIR)/failed; echo "$$step failed"; fi; \
	done
	@passed=$$(wc -l <$(CI_DIR)/passed); failed=$$(wc -l <$(CI_DIR)/failed); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

ci-node-function:
	$(SIGNOFF) signoff/node.toml --only $(NODE_FUNCTION_CHECKS) --out $(CI_DIR)/node_function -j $(CI_CORES)

ci-lane-function:
	$(SIGNOFF) signoff/lane.toml --only lock,design,bench --out $(CI_DIR)/lane_function -j $(CI_CORES)

ci-macro-inputs: checks-macro-inputs

ci-lane-place: lane-place

ci-lane-early: lane-place
	$(SIGNOFF) signoff/lane.toml --early build/lane/4_place.odb --out $(CI_DIR)/lane_early -j $(CI_CORES)

# the top's early run on every view of the placed lane
ci-node-early: lane-place
	$(MAKE) --no-print-directory lane-abstract LANE_SOURCE=4_place
	$(MAKE) --no-print-directory node-synth LANE_SOURCE=4_place
	$(SIGNOFF) signoff/node.toml --early build/node/1_synth.v --out $(CI_DIR)/node_early -j $(CI_CORES)

ci-floorplan: lane-place
	openroad -python -no_splash -exit scripts/check_floorplan.py

ci-pin-tables: pin-tables-check

# small layout pictures for the run records and the README
.PHONY: pictures
pictures:
	mkdir -p runs/images
	env FLOW_DIR=$(FLOW_DIR) RESULT_DIR=build REPORT_DIR=build PICTURE_DB=build/lane/4_place.odb PICTURE_WIDTH=480 PICTURE_FILE=runs/images/lane_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	env FLOW_DIR=$(FLOW_DIR) RESULT_DIR=build REPORT_DIR=build PICTURE_DB=build/node/4_place.odb PICTURE_WIDTH=720 PICTURE_FILE=runs/images/node_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	env FLOW_DIR=$(FLOW_DIR) RESULT_DIR=build REPORT_DIR=build PICTURE_DB=build/lane/6_final.odb PICTURE_WIDTH=480 PICTURE_FILE=runs/images/lane_route.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	env FLOW_DIR=$(FLOW_DIR) RESULT_DIR=build REPORT_DIR=build PICTURE_DB=build/node/6_final.odb PICTURE_WIDTH=720 PICTURE_FILE=runs/images/node_route.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
