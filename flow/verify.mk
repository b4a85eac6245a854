# coverage joins the landing checks at RTL freeze
CI_DIR ?= build/ci
CI_CORES ?= 8
SIGNOFF ?= signoff run

# both levels run even when the first fails, so that one landing shows both results
.PHONY: ci-coverage
ci-coverage:
	@mkdir -p $(CI_DIR)
	status=0; \
	$(SIGNOFF) signoff/node.toml --only coverage --out $(CI_DIR)/node_coverage -j $(CI_CORES) || status=1; \
	$(SIGNOFF) signoff/lane.toml --only coverage --out $(CI_DIR)/lane_coverage -j $(CI_CORES) || status=1; \
	test $$status -eq 0

# proofs that mutants left by the sign-off mutant check change no output; each file also plants a change that must fail
FORMAL_DIR ?= build/formal
FORMAL_PROOFS := event_counter_gate config_regs_write_flag delay_line_info_second slot_map_busy

.PHONY: formal-mutants
formal-mutants:
	mkdir -p $(FORMAL_DIR)
	for proof in $(FORMAL_PROOFS); do \
	  (cd tests/formal && sby -f -j 1 --prefix $(abspath $(FORMAL_DIR))/$$proof $$proof.sby) || exit 1; \
	done
