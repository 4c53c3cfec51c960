# ===========================================================================
# Makefile
# Build, test and release targets
# ===========================================================================

SHELL  := /bin/bash
PYTHON ?= python3
BUILD  := build

.PHONY: test lint model-test unit tb-ci tb-release tb-full synth pack pins cdc xcheck faults \
        pnr ooc sizes model model-fullsize smoke coverage release clean

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------
# Every stage runs side by side, the longest first, and each prints its
# lines when it ends. The planted faults reuse no result of the other
# stages. The Verilator builds share one compiler cache in the build folder,
# which .ci/run empties.
test: export OBJCACHE = $(shell command -v ccache)
test: export CCACHE_DIR = $(abspath $(BUILD))/ccache
test:
	$(MAKE) -j7 --no-print-directory --output-sync=target \
	  faults tb-ci unit pack xcheck model-test lint cdc pins
	@echo "test: every CI stage passed"

lint:
	scripts/lint.sh

# Each folder has its own conftest, so each runs in its own session
model-test:
	$(PYTHON) -m pytest -q tests/model
	$(PYTHON) -m pytest -q tests/signoff

unit:
	scripts/run_units.sh

# Four-state run of the device after reset in Icarus
xcheck:
	scripts/xcheck.sh

pins:
	$(PYTHON) scripts/pinplan.py --check

# Every clock crossing of the RTL recognized as a listed synchronizer
cdc:
	mkdir -p $(BUILD)/cdc
	$(PYTHON) scripts/cdc_report.py --out $(BUILD)/cdc/report.md --crossings $(BUILD)/cdc/crossings.json

# Top-level cases, one build and every case side by side with its own log.
# Cases too long for CI run in tb-release, and the full-length case in
# tb-full. The files of the cases in TB_GENERATED_CASES are too large to
# commit and are generated into the build folder by the target that runs
# them.
TB_CI_CASES        := ci_points ci_commit latency_t0 adc_slip slip_last_firing \
                      adc_clock_loss eth_retry throttled_link peak_clock_loss \
                      snap_imaging snap_start_delay flash_reload flash_golden \
                      flash_record flash_partial flash_crc peak_sram_reset \
                      run_frames_direct run_clear_mid_frame run_interlock \
                      run_status_sending register_fields adc_spi status_leds \
                      pass_cut_sums peak_read_next_pass busy_link_drops \
                      busy_link_peak_read sram_reset_next_run peak_fold_read \
                      snap_short_blocks snap_img_reset run_lost_last_frame \
                      run_clear_lost_records run_lost_whole_frame \
                      snap_lost_whole_frame snap_img_reset_queued \
                      commit_refused_status commit_read
TB_RELEASE_CASES   := domain_resets adc_resets ref_stop snap_full
TB_GENERATED_CASES := snap_full full_length

# Cases that fail on the RTL and are listed as misses in the verification
# plan. Each still runs, its failure is reported as a known miss, and the
# stage fails if one of them passes, so that the list is kept true. An entry
# NAME:PATTERN lists only the checks whose FAIL lines match PATTERN, an
# extended regular expression without spaces or glob characters. The case
# then fails as listed only when its run ends with its summary and every
# FAIL line matches, so that its other checks still count.
TB_KNOWN_MISSES  := busy_link_peak_read:TX_DROPPED.reads \
                    run_lost_whole_frame:TX_DROPPED.reads
TB_MISSED_CASES  := $(foreach entry,$(TB_KNOWN_MISSES),$(firstword $(subst :, ,$(entry))))

define run_tb_cases
	status=0; pids=(); \
	for name in $(1); do \
	  case_dir=tests/cases/$$name; \
	  case " $(TB_GENERATED_CASES) " in *" $$name "*) case_dir=$(BUILD)/cases/$$name ;; esac; \
	  TB_NAME=$(or $(3),top) TB_NOBUILD=1 TIMEOUT_US=$(2) tb/run_case.sh $$case_dir \
	    > $(BUILD)/tb_$$name.log 2>&1 & pids+=($$!); \
	done; \
	index=0; \
	for name in $(1); do \
	  log=$(BUILD)/tb_$$name.log; \
	  if wait $${pids[$$index]}; then result=pass; else result=fail; fi; \
	  for entry in $(TB_KNOWN_MISSES); do \
	    pattern=$${entry#*:}; \
	    if [ "$${entry%%:*}" = "$$name" ] && [ "$$pattern" != "$$entry" ] && [ $$result = fail ]; then \
	      grep -E '^\[[0-9]+\] FAIL ' $$log > $$log.fails; \
	      if ! grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log || \
	         ! grep -qE -- "$$pattern" $$log.fails || grep -qvE -- "$$pattern" $$log.fails; then \
	        result=other; \
	      fi; \
	    fi; \
	  done; \
	  case " $(TB_MISSED_CASES) :$$result" in \
	    *" $$name "*:fail) echo "tb $$name: known miss, fails as listed, $$log" ;; \
	    *" $$name "*:pass) echo "tb $$name: FAIL, passes but is listed as a miss"; status=1 ;; \
	    *:pass) echo "tb $$name: pass" ;; \
	    *) echo "tb $$name: FAIL, $$log"; status=1 ;; \
	  esac; \
	  index=$$((index + 1)); \
	done; \
	exit $$status
endef

# One thread a case: a second one made ci_points slower, even alone
tb-ci:
	TB_THREADS=1 TB_BUILD_JOBS=7 tb/build.sh
	@$(call run_tb_cases,$(TB_CI_CASES),8000)

synth:
	flow/synth.sh $(BUILD)/synth

pack: synth
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --pack-only \
	  --json $(BUILD)/synth/wfd_top.json \
	  --lpf constraints/wfd_pins.lpf --lpf constraints/wfd_timing.lpf \
	  --log $(BUILD)/synth/pack.log > /dev/null
	@grep -q "Info: Device utilisation:" $(BUILD)/synth/pack.log

faults:
	$(PYTHON) scripts/plant_faults.py run

# ---------------------------------------------------------------------------
# Full-size runs, outside CI
# ---------------------------------------------------------------------------
pnr:
	flow/pnr.sh

# Logic cells, LUT RAM and flip-flops of every unit
sizes:
	flow/sizes.sh $(BUILD)/sizes

ooc:
	flow/ooc_pdg.sh
	flow/ooc_das.sh
	flow/ooc_sram.sh
	flow/ooc_eth.sh
	for seed in 1 2 3 4; do SEED=$$seed flow/r1_adc_pack.sh || exit 1; done
	SEED=1 flow/r1_adc_pack.sh --regions

model:
	formal/murphi/run_sram.sh
	formal/murphi/run_reg.sh

model-fullsize:
	$(PYTHON) model/fullsize_run.py

define generate_cases
	mkdir -p $(BUILD)/cases
	for name in $(filter $(TB_GENERATED_CASES),$(1)); do \
	  $(PYTHON) model/gen_case.py tests/cases/$$name.json $(BUILD)/cases/$$name \
	    > $(BUILD)/cases/$$name.txt || exit 1; \
	done
endef

# Its own build, so that it can run beside the CI stages
tb-release:
	$(call generate_cases,$(TB_RELEASE_CASES))
	TB_THREADS=2 TB_BUILD_JOBS=4 tb/build.sh release
	@$(call run_tb_cases,$(TB_RELEASE_CASES),80000,release)

# The full 128 x 160 grid at 200 frames/s, three frames and a peak-hold
# readout, with the frame, pass, SRAM and link rates checked against their
# bounds. It runs alone on its own build, for about 45 minutes on two
# threads. TB_FULL_KNOWN_MISSES lists the checks that miss on the RTL, each
# an extended regular expression without spaces matched against the FAIL
# lines. They are reported as a known miss, and the target fails on any
# other failed check, on a missing summary, when a listed check passes and
# when the run fails with nothing listed, so that the list is kept true.
# The peak-hold readout during full-grid imaging takes 781.0 us against the
# 0.72 ms of interface section 7.
TB_FULL_KNOWN_MISSES := PEAK_READ:.readout.pace

tb-full:
	$(call generate_cases,full_length)
	TB_THREADS=2 tb/build.sh full
	@log=$(BUILD)/tb_full_length.log; \
	TB_NAME=full TB_NOBUILD=1 tb/run_case.sh $(BUILD)/cases/full_length > $$log 2>&1; \
	status=$$?; \
	grep -E "(PASS|FAIL) rate |rate .*no bound|^[0-9]+ passed" $$log; \
	grep -E "^\[[0-9]+\] FAIL " $$log > $$log.fails; \
	listed="$(strip $(TB_FULL_KNOWN_MISSES))"; \
	if [ -n "$$listed" ]; then \
	  other=$$(grep -cvE -- "$$(echo $$listed | tr ' ' '|')" $$log.fails); \
	else other=$$(grep -c . $$log.fails); fi; \
	passing=""; \
	for pattern in $$listed; do grep -qE -- "$$pattern" $$log.fails || passing="$$passing $$pattern"; done; \
	if ! grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $$log; then \
	  echo "tb full_length: FAIL, no summary in $$log"; exit 1; \
	elif [ "$$other" -ne 0 ]; then \
	  echo "tb full_length: FAIL, $$other checks failed besides the listed misses, $$log"; exit 1; \
	elif [ -n "$$passing" ]; then \
	  echo "tb full_length: FAIL, listed checks pass:$$passing"; exit 1; \
	elif [ $$status -eq 0 ]; then \
	  echo "tb full_length: pass"; \
	elif [ -z "$$listed" ]; then \
	  echo "tb full_length: FAIL, exit status $$status with no listed miss, $$log"; exit 1; \
	else \
	  echo "tb full_length: known miss, fails as listed ($$listed), $$log"; \
	fi

# Synthesized netlist, one frame of ci_points
smoke:
	scripts/netlist_smoke.sh

# Line coverage over the CI cases and two reset cases, listed misses included
COVERAGE_CASES := $(addprefix tests/cases/,$(TB_CI_CASES) domain_resets adc_resets)

coverage:
	KNOWN_MISSES="$(TB_KNOWN_MISSES)" scripts/coverage.sh 90 $(COVERAGE_CASES)

# ---------------------------------------------------------------------------
# Release
# ---------------------------------------------------------------------------
# Three streams side by side: the four seeds (eight cores), the long
# top-level cases, and the CI stages followed by the other checks and the
# full-length run. Every stream runs to its end and each failure is listed,
# so one run gives every figure. The seeds run on two threads each, as in
# the run that chose the committed seed. The Murphi models
# need rumur, which is installed from Debian when it is missing.
RELEASE_LOG := $(BUILD)/release

release:
	command -v rumur > /dev/null || { apt-get update -qq && \
	  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur > /dev/null; }
	mkdir -p $(RELEASE_LOG)
	@status=0; \
	PNR_THREADS=2 $(MAKE) --no-print-directory pnr > $(RELEASE_LOG)/pnr.log 2>&1 & \
	pnr_pid=$$!; \
	$(MAKE) --no-print-directory tb-release > $(RELEASE_LOG)/tb-release.log 2>&1 & long_pid=$$!; \
	for stage in test coverage smoke model model-fullsize tb-full; do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$stage > $(RELEASE_LOG)/$$stage.log 2>&1; then result=pass; \
	  else result=FAIL; status=1; fi; \
	  echo "release $$stage: $$result, $$((SECONDS - start)) s, $(RELEASE_LOG)/$$stage.log"; \
	done; \
	start=$$SECONDS; \
	if wait $$long_pid; then result=pass; else result=FAIL; status=1; fi; \
	echo "release tb-release: $$result, ended $$((SECONDS - start)) s after the other checks"; \
	if wait $$pnr_pid; then result=pass; else result=FAIL; status=1; fi; \
	echo "release pnr: $$result, ended $$((SECONDS - start)) s after the other checks"; \
	$(PYTHON) scripts/pnr_report.py $(BUILD)/pnr/latest 1 2 3 4 --require-met || status=1; \
	if [ $$status -eq 0 ]; then echo "release: every check passed"; \
	else echo "release: FAIL, see the lines above"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
