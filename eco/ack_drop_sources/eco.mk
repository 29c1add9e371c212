ECO_DIR := build/ack_drop_sources
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/ack_drop_sources/change.patch
ECO_BASE := $(RTL) $(MODELS) $(TESTBENCH)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_MODELS := $(addprefix $(ECO_SRC)/,$(MODELS))
ECO_TESTBENCH := $(addprefix $(ECO_SRC)/,$(TESTBENCH))
ECO_TESTS := drop_sources workload one_class one_queue fences modes errors resets ring hazards

.PHONY: eco-source eco-synth eco-test eco-mutants eco-mutants-bad

eco-source: $(ECO_DIR)/source.done
eco-synth: $(ECO_DIR)/synth.v

# patched copy of the sources
# The copy is made again when the patch or a base file changes in content,
# as the flow's stages are.
$(ECO_DIR)/source.sums: $(ECO_PATCH) $(ECO_BASE) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCH) $(ECO_BASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/source.done: $(ECO_DIR)/source.sums
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@

$(ECO_RTL) $(ECO_MODELS) $(ECO_TESTBENCH): $(ECO_DIR)/source.done ;

# synthesis of the patched RTL, with the base's script and constraints
$(ECO_DIR)/synth.sums: $(ECO_RTL) $(FUNC_SDC) tools/synth.tcl $(SETTINGS) FORCE
	@sha256sum $(ECO_RTL) $(FUNC_SDC) tools/synth.tcl $(SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sums
	BUILD_DIR=$(ECO_DIR) $(SYNTHESIZE) $(FUNC_SDC) $(ECO_RTL) > $(ECO_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|SLVT) ' $(ECO_DIR)/synth.log

# every run of the testbench on the patched copy, seed 1
$(ECO_DIR)/bench.f: $(ECO_DIR)/source.done
	@printf '%s\n' $(ECO_TESTBENCH) $(ECO_RTL) $(ECO_MODELS) > $@

eco-test: $(ECO_DIR)/bench.f
	@mkdir -p $(ECO_DIR)/tests
	@failed=0; for test in $(ECO_TESTS); do \
	  $(call simulate,$(ECO_DIR)/bench.f,frondelite_ct_tb,+test=$$test +seed=1) > $(ECO_DIR)/tests/$$test.log 2>&1; \
	  if [ "$$(tail -1 $(ECO_DIR)/tests/$$test.log)" = "BENCH PASS" ]; then echo "PASS $$test"; \
	  else echo "FAIL $$test"; grep -m 5 'BENCH FAIL' $(ECO_DIR)/tests/$$test.log; failed=1; fi; \
	done; exit $$failed

# hand-written mutants of the new logic, each of which a run must catch
ECO_MUTANTS := python3 eco/ack_drop_sources/mutants.py --source $(ECO_SRC) --work $(ECO_DIR)/mutants \
  --simulate '$(call simulate,{files},frondelite_ct_tb,{plusargs})'

eco-mutants: $(ECO_DIR)/source.done
	@$(call check,$(ECO_MUTANTS),$(ECO_DIR)/mutants.log)

eco-mutants-bad: $(ECO_DIR)/source.done
	@$(call expect_fail,$(ECO_MUTANTS) --only equivalent,$(ECO_DIR)/mutants_bad.log,eco-mutants,equivalent)
