# ===========================================================================
# Makefile
# Build, test and release targets
# ===========================================================================

SHELL  := /bin/bash
PYTHON ?= python3
BUILD  := build

.PHONY: test lint model-test unit tb-ci tb-release synth pack pins cdc xcheck faults \
        pnr ooc sizes model model-fullsize release clean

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
# Cases too long for CI run in tb-release.
TB_CI_CASES      := ci_points ci_commit latency_t0 adc_slip slip_last_firing \
                    adc_clock_loss eth_retry throttled_link peak_clock_loss \
                    snap_imaging snap_start_delay flash_reload flash_golden \
                    flash_record flash_partial flash_crc
TB_RELEASE_CASES := domain_resets ref_stop snap_full

# Cases that fail on the RTL and are listed as misses in the verification
# plan. Each still runs, its failure is reported as a known miss, and the
# stage fails if one of them passes, so that the list is kept true.
TB_KNOWN_MISSES  :=

define run_tb_cases
	status=0; pids=(); \
	for name in $(1); do \
	  TB_NOBUILD=1 TIMEOUT_US=$(2) tb/run_case.sh tests/cases/$$name \
	    > $(BUILD)/tb_$$name.log 2>&1 & pids+=($$!); \
	done; \
	index=0; \
	for name in $(1); do \
	  if wait $${pids[$$index]}; then result=pass; else result=fail; fi; \
	  case " $(TB_KNOWN_MISSES) :$$result" in \
	    *" $$name "*:fail) echo "tb $$name: known miss, fails as listed, $(BUILD)/tb_$$name.log" ;; \
	    *" $$name "*:pass) echo "tb $$name: FAIL, passes but is listed as a miss"; status=1 ;; \
	    *:pass) echo "tb $$name: pass" ;; \
	    *) echo "tb $$name: FAIL, $(BUILD)/tb_$$name.log"; status=1 ;; \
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

tb-release:
	TB_THREADS=2 tb/build.sh
	@$(call run_tb_cases,$(TB_RELEASE_CASES),80000)

release: test model model-fullsize tb-release pnr
	$(PYTHON) scripts/pnr_report.py $(BUILD)/pnr/latest 1 2 3 4 --require-met

clean:
	rm -rf $(BUILD)/*
