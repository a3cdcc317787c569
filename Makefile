# PCIe trace recorder-replayer image for the LFE5U-85F-8 CABGA381.
# `make test` is the CI sequence; full-size runs are `make release`.

PYTHON ?= python3
BUILD ?= build
export PYTHONPATH := $(CURDIR)/model
export TMPDIR ?= /tmp

RTL := $(sort $(shell find rtl -name '*.v'))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
SEEDS ?= 2 1 3 4
JOBS ?= $(shell nproc 2>/dev/null || echo 2)

.PHONY: test lint model-test flow-test unit-test top-smoke synth pack pins mutants \
        model ooc pnr place-estimate release netlist-smoke four-state coverage clean

test:
	sh flow/ci.sh

# Icarus elaborates the image as well, because it rejects some code that
# Verilator accepts (a name used before its declaration).
lint:
	verilator --lint-only -Wall --top-module trace_top flow/lint.vlt $(RTL) $(SIM_MODELS)
	mkdir -p $(BUILD)/lint
	iverilog -g2012 -s trace_top -o $(BUILD)/lint/trace_top.vvp $(RTL) $(SIM_MODELS)

model-test:
	$(PYTHON) -m unittest discover -s model/tests -t model

flow-test:
	$(PYTHON) -m unittest discover -s tests/cases/crossings
	$(PYTHON) -m unittest discover -s tests/cases/io_pins

unit-test:
	sh tb/unit/run_all.sh $(JOBS)

top-smoke:
	$(PYTHON) tb/run_top.py smoke replay_images_span replay_read_mismatch_requester replay_read_mismatch_compare_mask \
	    replay_read_retired_piece_faithful replay_interleaved_small_reads_first replay_review_store_doorbell_deadlock

synth: $(BUILD)/synth/trace_top.json

$(BUILD)/synth/trace_top.json: $(RTL) flow/synth.sh $(BUILD)/build_id.txt
	$(PYTHON) flow/stage.py synth --in $(RTL) flow/synth.sh $(BUILD)/build_id.txt --out $@ -- sh flow/synth.sh $(BUILD)/synth $(BUILD)/build_id.txt

# rewritten only when the commit or the modified bit changes
$(BUILD)/build_id.txt: FORCE
	$(PYTHON) flow/build_id.py --update $@

pack: $(BUILD)/synth/trace_top.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< \
	    --lpf constraints/trace_top.lpf --pack-only -l $(BUILD)/synth/pack.log > /dev/null

pins:
	$(PYTHON) flow/check_pins.py --top rtl/trace_top.v constraints/trace_top.lpf

mutants:
	$(PYTHON) flow/mutants.py run --jobs $(JOBS)

model:
	$(MAKE) -C murphi model

ooc:
	$(PYTHON) flow/ooc.py --all

pnr: $(BUILD)/synth/trace_top.json
	sh flow/pnr_seeds.sh $(SEEDS)

place-estimate: $(BUILD)/synth/trace_top.json
	sh flow/place_estimate.sh 2 $(BUILD)/synth/trace_top.json $(BUILD)/place/seed2

release: pnr
	$(PYTHON) tb/run_top.py release replay_rate replay_random1 replay_window_full_long replay_mixed_rate replay_capture_random1
	$(MAKE) netlist-smoke four-state coverage

# The netlist case runs even when the block RAM model test fails, and either failure fails the target
netlist-smoke: top-smoke
	status=0; \
	sh tb/unit/ecp5_models/run.sh || status=1; \
	$(PYTHON) tb/run_top.py smoke --netlist --anchor-from $${TB_BUILD:-$(BUILD)/tb}/runs/smoke/summary.txt || status=1; \
	exit $$status

four-state:
	$(PYTHON) tb/run_top.py xcheck --sim icarus

COVERAGE_CASES := smoke r1_doorbells r2_clockstop r3_crc r4_tapreset r6_pll_loss r6_sram_reset \
                  r12_blocks r15_rx_reset r17_filter r18_time_wrap core_reset emu_reset ecc \
                  invalid_code sram_dead region_admission eye_scan overflow_stop sram_host_reset \
                  first_cycle_core first_cycle_emu first_cycle_rx first_cycle_sram replay_rate_short \
                  replay_capture replay_images replay_images_span replay_case2_span_start \
                  replay_case3_partial_read replay_case3_split_read_doorbell replay_case4_dropped_msi_tie \
                  replay_case4_extra_msi replay_case5_link_reset replay_case6_tag_recycle \
                  replay_completion_gate replay_pipeline_back_to_back replay_pipeline_store_refill \
                  replay_posted_passes_blocked_read replay_r10_retagged_reads replay_r11_read_early \
                  replay_r20_log_full replay_r5_emu_clock_stop replay_r8_dropped_reads \
                  replay_r9_reverse_split replay_reread_ownership replay_timer_waits_for_tag \
                  replay_reset_core replay_reset_emu replay_reset_emu_rst_n replay_tag_chain \
                  replay_r8_late_read_after_timeout replay_r8_dropped_reads_chained \
                  replay_r8_dropped_reads_chained_long_timeout replay_takes_two_halves replay_takes_three_pieces \
                  replay_takes_four_pieces replay_takes_reverse_load replay_takes_around_served \
                  replay_takes_five_pieces replay_takes_stale_parts replay_split_below_rcb \
                  replay_split_three_in_part replay_split_partial_reads replay_split_small_pieces \
                  replay_split_two_reads_joined replay_split_entry_boundary replay_split_mps_cut \
                  replay_split_one_dw replay_split_read_early replay_split_gate_last_stored \
                  replay_split_reread replay_split_partial_stop replay_window_full_queue \
                  replay_window_full_extra replay_window_full_scoreboard replay_window_full_buffer \
                  replay_window_full_read_list replay_cpl_no_capture_timeout \
                  replay_cpl_no_capture_gap replay_cpl_unknown_tag replay_cpl_tag_reuse_after_loss \
                  replay_gate_two_completions_deadlock replay_read_mismatch_compare_mask \
                  replay_read_mismatch_requester replay_read_partial_two_readers replay_link_entry_stamps \
                  replay_read_room_out_of_order replay_restart_posted_before_run \
                  seq_form_after_event seq_form_after_filter_event delay_reset_taps ecc_past_ring_end \
                  replay_capture_sram_fill restart_after_full_stop restart_after_full_idle ecc_void_blocks \
                  replay_read_rcb_out_of_order replay_interleaved_small_reads_first \
                  replay_read_retired_piece_faithful replay_read_retired_piece_merged \
                  replay_read_room_behind_writes replay_review_set_aside_interleaved \
                  replay_review_store_doorbell_deadlock replay_read_room_small_first_in_order \
                  replay_read_room_behind_writes_in_order

# The cases run side by side and share one coverage build. The figure is
# printed even when a case fails, and the target still fails then.
coverage:
	printf '%s\n' $(COVERAGE_CASES) | xargs -P $(JOBS) -n 1 $(PYTHON) tb/run_top.py --coverage; \
	status=$$?; $(PYTHON) tb/coverage.py && exit $$status

clean:
	rm -rf $(BUILD)/*

FORCE:
