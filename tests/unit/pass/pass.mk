UNIT_PASS_BUILD := build/unit_pass
UNIT_PASS_DIR := tests/unit/pass
UNIT_PASS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

UNIT_PASS_RTL := rtl/amdem_pass.sv rtl/amdem_acquisition.sv rtl/amdem_canceller.sv rtl/amdem_equalizer.sv \
	rtl/amdem_demapper.sv rtl/amdem_llr_out.sv rtl/amdem_sram_2048x64.sv \
	rtl/amdem_sram_256x32.sv rtl/amdem_clock_gate.sv
UNIT_PASS_MACROS := $(UNIT_PASS_SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(UNIT_PASS_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(UNIT_PASS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_PASS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_PASS_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique +define+FUNCTIONAL

.PHONY: unit-pass unit-pass-llr unit-pass-pass unit-pass-icarus unit-pass-selftest

unit-pass: unit-pass-llr unit-pass-pass unit-pass-icarus

$(UNIT_PASS_BUILD)/llr/Vtb_llr_out: $(UNIT_PASS_DIR)/tb/tb_llr_out.sv rtl/amdem_llr_out.sv \
		rtl/amdem_clock_gate.sv $(UNIT_PASS_DIR)/tb/sg13g2_slgcp_1.sv
	mkdir -p $(UNIT_PASS_BUILD)
	$(UNIT_PASS_VERILATOR) --top-module tb_llr_out --Mdir $(UNIT_PASS_BUILD)/llr \
		-o Vtb_llr_out $^ > $(UNIT_PASS_BUILD)/llr_build.log

$(UNIT_PASS_BUILD)/pass/Vtb_pass: $(UNIT_PASS_DIR)/tb/tb_pass.sv $(UNIT_PASS_RTL) \
		$(UNIT_PASS_DIR)/tb/sg13g2_slgcp_1.sv
	mkdir -p $(UNIT_PASS_BUILD)
	$(UNIT_PASS_VERILATOR) --top-module tb_pass --Mdir $(UNIT_PASS_BUILD)/pass \
		-o Vtb_pass $^ $(UNIT_PASS_MACROS) > $(UNIT_PASS_BUILD)/pass_build.log

$(UNIT_PASS_BUILD)/vectors/passes.hex: $(UNIT_PASS_DIR)/make_vectors.py model/amdem_model.py
	python3 $(UNIT_PASS_DIR)/make_vectors.py --out $(UNIT_PASS_BUILD)/vectors

$(UNIT_PASS_BUILD)/vectors_seed2/passes.hex: $(UNIT_PASS_DIR)/make_vectors.py model/amdem_model.py
	python3 $(UNIT_PASS_DIR)/make_vectors.py --out $(UNIT_PASS_BUILD)/vectors_seed2 --seed 2

# Four-state run with the kit's clock gate cell.
$(UNIT_PASS_BUILD)/icarus/tb_pass: $(UNIT_PASS_DIR)/tb/tb_pass.sv $(UNIT_PASS_RTL)
	mkdir -p $(UNIT_PASS_BUILD)/icarus
	iverilog -g2012 -DFUNCTIONAL -s tb_pass -o $@ $^ $(UNIT_PASS_CELLS)/sg13g2_stdcell.v \
		$(UNIT_PASS_CELLS)/sg13g2_udp.v $(UNIT_PASS_MACROS) > $(UNIT_PASS_BUILD)/icarus_build.log 2>&1

unit-pass-icarus: $(UNIT_PASS_BUILD)/icarus/tb_pass $(UNIT_PASS_BUILD)/vectors/passes.hex
	for mode in 0 2; do \
		vvp -n $(UNIT_PASS_BUILD)/icarus/tb_pass +vectors=$(UNIT_PASS_BUILD)/vectors \
			+ready_mode=$$mode +seed=$$mode || exit 1; \
	done

unit-pass-llr: $(UNIT_PASS_BUILD)/llr/Vtb_llr_out
	for mode in 0 1 2 3; do \
		$(UNIT_PASS_BUILD)/llr/Vtb_llr_out +ready_mode=$$mode || exit 1; \
	done

unit-pass-pass: $(UNIT_PASS_BUILD)/pass/Vtb_pass $(UNIT_PASS_BUILD)/vectors/passes.hex \
		$(UNIT_PASS_BUILD)/vectors_seed2/passes.hex
	for mode in 0 1 2 3; do \
		$(UNIT_PASS_BUILD)/pass/Vtb_pass +vectors=$(UNIT_PASS_BUILD)/vectors \
			+ready_mode=$$mode +seed=$$mode || exit 1; \
	done
	for mode in 0 3; do \
		$(UNIT_PASS_BUILD)/pass/Vtb_pass +vectors=$(UNIT_PASS_BUILD)/vectors_seed2 \
			+ready_mode=$$mode +seed=$$mode || exit 1; \
	done
	for pass in 5 14; do \
		$(UNIT_PASS_BUILD)/pass/Vtb_pass +vectors=$(UNIT_PASS_BUILD)/vectors \
			+ready_mode=3 +reset_pass=$$pass || exit 1; \
	done
	# every flop and memory word starts random
	for seed in 1 2 3; do \
		$(UNIT_PASS_BUILD)/pass/Vtb_pass +vectors=$(UNIT_PASS_BUILD)/vectors +ready_mode=$$seed \
			+seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed || exit 1; \
	done

# Each check must fail on a bad input: corrupted vectors, tighter limits and RTL mutants.
UNIT_PASS_MUTANTS := $(UNIT_PASS_BUILD)/mutants

define unit_pass_expect_fail
	if timeout 300 $(1) > $(UNIT_PASS_BUILD)/selftest.log 2>&1; then \
		echo "selftest: $(2) was not detected"; exit 1; \
	else \
		echo "selftest: $(2) detected: $$(grep -m1 -E 'ERROR|Fatal|FAIL' $(UNIT_PASS_BUILD)/selftest.log)"; \
	fi
endef

unit-pass-selftest: $(UNIT_PASS_BUILD)/pass/Vtb_pass $(UNIT_PASS_BUILD)/llr/Vtb_llr_out \
		$(UNIT_PASS_BUILD)/vectors/passes.hex
	for corrupt in beat carrier rebuild peak estimate untouched lost above preload; do \
		python3 $(UNIT_PASS_DIR)/make_vectors.py --out $(UNIT_PASS_BUILD)/corrupt_$$corrupt \
			--corrupt $$corrupt > /dev/null || exit 1; \
		$(call unit_pass_expect_fail,$(UNIT_PASS_BUILD)/pass/Vtb_pass \
			+vectors=$(UNIT_PASS_BUILD)/corrupt_$$corrupt,vector $$corrupt); \
	done
	$(call unit_pass_expect_fail,$(UNIT_PASS_BUILD)/pass/Vtb_pass \
		+vectors=$(UNIT_PASS_BUILD)/vectors +cycle_limit=250,cycle limit 250)
	$(call unit_pass_expect_fail,$(UNIT_PASS_BUILD)/pass/Vtb_pass \
		+vectors=$(UNIT_PASS_BUILD)/vectors +beats_per_symbol=99,beats at pass_done)
	$(call unit_pass_expect_fail,$(UNIT_PASS_BUILD)/pass/Vtb_pass \
		+vectors=$(UNIT_PASS_BUILD)/vectors +acquisition_limit=250,acquisition limit 250)
	$(call unit_pass_expect_fail,$(UNIT_PASS_BUILD)/llr/Vtb_llr_out +corrupt=1,llr beat order)
	$(call unit_pass_expect_fail,$(UNIT_PASS_BUILD)/llr/Vtb_llr_out \
		+corrupt=2 +ready_mode=2,push into a full FIFO)
	mkdir -p $(UNIT_PASS_MUTANTS)
	sed 's/(!llr_valid || llr_ready)/llr_ready/' rtl/amdem_llr_out.sv \
		> $(UNIT_PASS_MUTANTS)/ready_only.sv
	sed 's/assign pop = load;/assign pop = load;\n  assign llr_valid = valid_q \&\& llr_ready;/; s/  logic                     load;/  logic                     load;\n  logic                     valid_q;/; s/llr_valid <= /valid_q <= /' \
		rtl/amdem_llr_out.sv > $(UNIT_PASS_MUTANTS)/ready_to_valid.sv
	sed 's/^    if (load) begin$$/    if (!empty) begin/' rtl/amdem_llr_out.sv \
		> $(UNIT_PASS_MUTANTS)/reload.sv
	for run in ready_only:0 ready_to_valid:1 reload:1; do \
		mutant=$${run%:*}; \
		$(UNIT_PASS_VERILATOR) --top-module tb_llr_out --Mdir $(UNIT_PASS_MUTANTS)/$$mutant \
			-o Vtb $(UNIT_PASS_DIR)/tb/tb_llr_out.sv $(UNIT_PASS_MUTANTS)/$$mutant.sv \
			rtl/amdem_clock_gate.sv $(UNIT_PASS_DIR)/tb/sg13g2_slgcp_1.sv > /dev/null 2>&1 || exit 1; \
		$(call unit_pass_expect_fail,$(UNIT_PASS_MUTANTS)/$$mutant/Vtb +ready_mode=$${run#*:},llr_out mutant $$mutant); \
	done
	sed 's/reserved < 5.(FIFO_DEPTH)/1'"'"'b1/' rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/no_credit.sv
	sed 's/lane_valid\[23\] && lane_lead\[23\]/lane_valid[22] \&\& lane_lead[22]/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/early_write.sv
	sed 's/(group_4 == 2.d1) ? 4.d7 : 4.d9;/(group_4 == 2'"'"'d1) ? 4'"'"'d8 : 4'"'"'d9;/' rtl/amdem_acquisition.sv \
		> $(UNIT_PASS_MUTANTS)/slow_slope.sv
	sed 's/assign follow_step = follow \&\& (pair_measured || /assign follow_step = follow \&\& (/' \
		rtl/amdem_acquisition.sv > $(UNIT_PASS_MUTANTS)/no_pair_correction.sv
	sed 's/(sign_negative_imag ^ !side_3)/sign_negative_imag/' rtl/amdem_acquisition.sv \
		> $(UNIT_PASS_MUTANTS)/same_turn.sv
	for mutant in slow_slope no_pair_correction same_turn; do \
		if cmp -s rtl/amdem_acquisition.sv $(UNIT_PASS_MUTANTS)/$$mutant.sv; then echo "selftest: $$mutant matched nothing"; exit 1; fi; \
		$(UNIT_PASS_VERILATOR) --top-module tb_pass --Mdir $(UNIT_PASS_MUTANTS)/$$mutant -o Vtb \
			$(UNIT_PASS_DIR)/tb/tb_pass.sv $(UNIT_PASS_MUTANTS)/$$mutant.sv \
			$(filter-out rtl/amdem_acquisition.sv,$(UNIT_PASS_RTL)) $(UNIT_PASS_DIR)/tb/sg13g2_slgcp_1.sv \
			$(UNIT_PASS_MACROS) > /dev/null 2>&1 || exit 1; \
		$(call unit_pass_expect_fail,$(UNIT_PASS_MUTANTS)/$$mutant/Vtb \
			+vectors=$(UNIT_PASS_BUILD)/vectors +ready_mode=3,acquisition mutant $$mutant); \
	done
	sed '/assign pair_sum_\(real\|imag\) = /s/acquiring/1'"'"'b0/g' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/plain_combination.sv
	sed 's/33.({combined_power, 1.b0})/33'"'"'(combined_power)/' rtl/amdem_equalizer.sv \
		> $(UNIT_PASS_MUTANTS)/single_power.sv
	sed 's/assign pair_scale_low = scale_error\[32\];/assign pair_scale_low = !scale_error[32];/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/scale_inverted.sv
	sed 's/assign turn_low = step_lead ? turn_lane\[18\] : turn_lane\[19\] ^ !common_on_lane\[19\];/assign turn_low = step_lead ? turn_lane[18] : turn_lane[19];/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/minus_turn_same.sv
	sed 's/assign scale_low = step_lead ? scale_lane\[18\] : scale_lane\[19\];/assign scale_low = step_lead ? !scale_lane[18] : !scale_lane[19];/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/step_scale_inverted.sv
	sed '/assign \(scale\|turn\)_low = step_lead/s/_lane\[19\];/_lane[18];/' rtl/amdem_equalizer.sv \
		> $(UNIT_PASS_MUTANTS)/minus_signs_early.sv
	sed 's/step_imag <= 21.(scaled_imag) + 21.(turned_real) +/step_imag <= 21'"'"'(scaled_imag) - 21'"'"'(turned_real) +/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/step_turn_negated.sv
	sed 's/step_shift = 4.d4;/step_shift = 4'"'"'d5;/' rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/tertiary_shift_five.sv
	sed 's/step_shift = 4.d5;/step_shift = 4'"'"'d4;/' rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/pair_shift_four.sv
	sed 's/^  assign common_on = .*/  assign common_on = 1'"'"'b0;/' rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/common_turn_off.sv
	sed 's/^  assign common_negative = /  assign common_negative = !/' rtl/amdem_equalizer.sv \
		> $(UNIT_PASS_MUTANTS)/common_turn_negated.sv
	sed 's/turn_lane\[19\] ^ !common_on_lane\[19\];/!turn_lane[19];/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/common_minus_opposite.sv
	sed 's/turn_lane\[11\] <= common_on ? common_negative : pair_turn_low;/turn_lane[11] <= pair_turn_low;/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/common_sign_dropped.sv
	sed '/assign audio_plus = /s/)) - 19/)) + 19/' rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/audio_plus_summed.sv
	sed 's/same_signs ? !(combined_real\[29\] ^ audio_minus/same_signs ? (combined_real[29] ^ audio_minus/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/rotated_imag_inverted.sv
	sed 's/step_shift = 4.d7;/step_shift = 4'"'"'d6;/' rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/turn_shift_six.sv
	sed 's/assign pair_step = step_tertiary \&\& !own_step;/assign pair_step = step_tertiary;/' rtl/amdem_equalizer.sv \
		> $(UNIT_PASS_MUTANTS)/own_step_never.sv
	sed 's/error_sum\[25:6\] < 20.(pilot_power\[23:7\])/error_sum[25:6] < 20'"'"'(pilot_power[23:6])/' rtl/amdem_equalizer.sv \
		> $(UNIT_PASS_MUTANTS)/own_limit_doubled.sv
	sed 's/^\(  assign keep_estimate = update_reference && (error_power >= 20.(pilot_power\[23:9\]))\);/\1\n                         || update_tertiary \&\& (error_power >= 20'"'"'(pilot_power[23:5]));/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/tertiary_held.sv
	sed 's/update_octant\[0\] <= (negative_real ^ negative_imag) ?/update_octant[0] <= (negative_real \&\& !negative_imag) ? (size_imag > size_real)\n                       : (negative_real ^ negative_imag) ?/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/octant_quadrant_one.sv
	sed 's/update_octant\[1\] <= negative_real ^ negative_imag;/update_octant[1] <= negative_real;/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/octant_quadrants.sv
	sed 's/? (size_real > size_imag) :/? (size_real >= size_imag) :/' rtl/amdem_equalizer.sv \
		> $(UNIT_PASS_MUTANTS)/octant_tie_odd.sv
	sed 's/: (size_imag > size_real);/: (size_imag >= size_real);/' rtl/amdem_equalizer.sv \
		> $(UNIT_PASS_MUTANTS)/octant_tie_even.sv
	sed "s/      common_turn_on <= common_size >= 29'(pilot_power\[23:5\]);/      common_turn_on <= 1'b0;/" \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/pilot_turn_off.sv
	sed 's/      common_turn_negative <= z_plus_imag\[29\];/      common_turn_negative <= !z_plus_imag[29];/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/pilot_turn_negated.sv
	sed "s/      common_turn_on <= common_size >= 29'(pilot_power\[23:5\]);/      common_turn_on <= common_size >= 29'(pilot_power[23:4]);/" \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/pilot_turn_whole_step.sv
	sed "s/    common_real_rounded = (common_real_in + 13'sd64) >>> 7;/    common_real_rounded = common_real_in >>> 7;/" \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/pilot_turn_floored.sv
	sed 's/(step_tertiary \&\& common_turn_on) ? common_\(real\|imag\)_rounded/(pair_step \&\& common_turn_on) ? common_\1_rounded/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/pilot_turn_pairs_only.sv
	sed "s/      common_real_step = 21'(common_real) <<< 5;/      common_real_step = 21'(common_real) <<< 7;/" \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/pilot_turn_pair_shift.sv
	sed 's/assign carrier_rising = !first_symbol \&\& !noise_delta\[21\];/assign carrier_rising = !first_symbol;/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/carrier_rising_ignored.sv
	sed 's/assign carrier_rising = !first_symbol \&\& /assign carrier_rising = /' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/carrier_acquisition_judged.sv
	sed 's/end else if (carrier_rising \&\& noise_clamped > carrier_peak) begin/end else if (carrier_rising) begin/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/carrier_peak_last.sv
	sed 's/carrier_peak <= carrier_rising ? noise_clamped : 18.d0;/carrier_peak <= noise_clamped;/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/carrier_start_judged.sv
	sed 's/carrier_peak <= carrier_rising ? noise_clamped : 18.d0;/carrier_peak <= carrier_rising ? noise_clamped : carrier_peak;/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/carrier_peak_not_cleared.sv
	sed 's/assign carrier_lost = carrier_peak > {1.b0, pilot_power\[23:7\]};/assign carrier_lost = carrier_peak > {1'"'"'b0, pilot_power[23:6]};/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/carrier_lost_limit.sv
	sed 's/assign carrier_lost = carrier_peak > {1.b0, pilot_power\[23:7\]};/assign carrier_lost = carrier_peak > {1'"'"'b0, pilot_power[23:8]};/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/carrier_lost_limit_half.sv
	sed 's/assign carrier_lost = carrier_peak > /assign carrier_lost = carrier_peak >= /' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/carrier_lost_at_limit.sv
	sed 's/carrier_peak <= carrier_rising ? noise_clamped : 18.d0;/carrier_peak <= {carrier_rising \&\& noise_clamped > {1'"'"'b0, pilot_power[23:7]}, 17'"'"'d0};/; s/end else if (carrier_rising \&\& noise_clamped > carrier_peak) begin/end else if (carrier_rising \&\& noise_clamped > {1'"'"'b0, pilot_power[23:7]}) begin/; s/^        carrier_peak <= noise_clamped;/        carrier_peak <= 18'"'"'h20000;/; s/^  assign carrier_lost = .*/  assign carrier_lost = carrier_peak[17];/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/carrier_lost_per_lane.sv
	sed 's/write_word <= {age_next, data_exponent,/write_word <= {4'"'"'d0, data_exponent,/' \
		rtl/amdem_equalizer.sv > $(UNIT_PASS_MUTANTS)/age_not_written.sv
	for mutant in plain_combination single_power scale_inverted minus_turn_same step_scale_inverted \
			minus_signs_early step_turn_negated tertiary_shift_five pair_shift_four common_turn_off \
			common_turn_negated common_minus_opposite common_sign_dropped audio_plus_summed \
			rotated_imag_inverted turn_shift_six own_step_never own_limit_doubled \
			tertiary_held octant_quadrant_one octant_quadrants octant_tie_odd octant_tie_even \
			pilot_turn_off pilot_turn_negated pilot_turn_whole_step pilot_turn_floored pilot_turn_pairs_only \
			pilot_turn_pair_shift carrier_rising_ignored carrier_acquisition_judged carrier_peak_last \
			carrier_start_judged carrier_peak_not_cleared carrier_lost_limit carrier_lost_limit_half \
			carrier_lost_at_limit carrier_lost_per_lane age_not_written; do \
		if cmp -s rtl/amdem_equalizer.sv $(UNIT_PASS_MUTANTS)/$$mutant.sv; then echo "selftest: $$mutant matched nothing"; exit 1; fi; \
		$(UNIT_PASS_VERILATOR) --top-module tb_pass --Mdir $(UNIT_PASS_MUTANTS)/$$mutant -o Vtb \
			$(UNIT_PASS_DIR)/tb/tb_pass.sv $(UNIT_PASS_MUTANTS)/$$mutant.sv \
			$(filter-out rtl/amdem_equalizer.sv,$(UNIT_PASS_RTL)) $(UNIT_PASS_DIR)/tb/sg13g2_slgcp_1.sv \
			$(UNIT_PASS_MACROS) > /dev/null 2>&1 || exit 1; \
		$(call unit_pass_expect_fail,$(UNIT_PASS_MUTANTS)/$$mutant/Vtb \
			+vectors=$(UNIT_PASS_BUILD)/vectors +ready_mode=3,equalizer mutant $$mutant); \
	done
	sed 's/ && pass_first_symbol && !pass_zero;/ \&\& pass_first_symbol;/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/zero_acquires.sv
	sed 's/ || (secondary_late && sum_above && secondary_over)$$//' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/no_secondary_test.sv
	sed 's/(secondary_late && sum_above && secondary_over)/(secondary_late \&\& secondary_over)/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/secondary_over_alone.sv
	sed 's/\(PRIMARY_MARGIN = 6.d\)10;/\111;/' rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/primary_margin.sv
	sed 's/\(SECONDARY_MARGIN = 6.d\)10;/\19;/' rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/secondary_margin.sv
	sed 's/{\(1.b0\), judged_group, 1.b0}/{\1, \1, judged_group}/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/single_group.sv
	sed 's/<= low_above || secondary_above || sum_above || jump_seen;/<= secondary_above || sum_above || jump_seen;/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/no_low_side.sv
	sed 's/<= low_above || secondary_above || sum_above || jump_seen;/<= low_above || secondary_above || jump_seen;/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/no_high_side.sv
	sed 's/<= low_above || secondary_above || sum_above || jump_seen;/<= low_above || sum_above || jump_seen;/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/no_secondary_above.sv
	sed 's/minus_octants\[3\] : plus_octants\[3\]/minus_octants[2] : plus_octants[2]/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/span_three.sv
	sed 's/^  logic \[2:0\] \(plus\|minus\)_octants \[4\];/  logic [2:0] \1_octants [5];/; s/minus_octants\[3\] : plus_octants\[3\]/minus_octants[4] : plus_octants[4]/; /_filled/s/3.d4/3'"'"'d5/g; /\(minus\|plus\)_octants\[0\] <= update_octant;/,/end/s/place < 4/place < 5/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/span_five.sv
	sed 's/ || (edge_lane \&\& octants_apart(edge_step))//' rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/no_edge.sv
	sed 's/assign edge_index = 2.(8.hCF - lane_bin\[21\]);/assign edge_index = 2'"'"'(lane_bin[21] - 8'"'"'hCC);/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/edge_reversed.sv
	sed 's/edge_octants\[place\] <= minus_octants\[place-1\];/edge_octants[place] <= minus_octants[place];/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/edge_shifted.sv
	sed 's/return (step != 3.d7) \&\& (step\[2:1\] != 2.d0);/return step != 3'"'"'d0;/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/one_apart_jump.sv
	sed 's/ || side_jump || (last_late/ || (last_late/' rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/jump_not_lost.sv
	sed 's/ || sum_above || jump_seen;/ || sum_above;/' rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/jump_not_above.sv
	sed '/^      if (side_jump) begin$$/{N;/pass_above_noise <= 1.b1;/{N;d}}' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/last_jump_not_above.sv
	sed '/^        jump_seen <= 1.b0;$$/d' rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/jump_kept.sv
	sed 's/(last_late \&\& carrier_held$$/(1'"'"'b0 \&\& carrier_held/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/carrier_lost_ignored.sv
	sed 's/      .capture_common(lane_valid\[9\] \&\& lane_reference\[9\] \&\& lane_lead\[9\]),/      .capture_common(lane_valid[10] \&\& lane_reference[10] \&\& lane_lead[10]),/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/pilot_turn_late.sv
	sed 's/      .update_primary(lane_valid\[19\] \&\& lane_primary\[19\]),/      .update_primary(lane_valid[19] \&\& !lane_analog[19]),/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/carrier_lost_any_group.sv
	sed 's/(symbol_age == 4.d15 || low_above/(1'"'"'b1 || low_above/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/settled_always.sv
	sed 's/(symbol_age == 4.d15 || low_above/(symbol_age >= 4'"'"'d14 || low_above/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/settled_at_fourteen.sv
	sed 's/(symbol_age == 4.d15 || low_above/(symbol_age[3] || low_above/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/settled_at_eight.sv
	sed 's/(symbol_age == 4.d15 || low_above/(low_above/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/settled_never.sv
	sed 's/(symbol_age == 4.d15 || low_above || /(symbol_age == 4'"'"'d15 || /' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/carrier_low_side_within.sv
	sed 's/ || secondary_above || sum_above))) begin/ || sum_above))) begin/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/carrier_secondary_within.sv
	sed 's/ || secondary_above || sum_above))) begin/ || secondary_above))) begin/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/carrier_high_side_within.sv
	# carrier_lost read directly at last_late would be no mutant: no lane reaches stage 8 or 19 in
	# between, so it equals carrier_held there.
	sed 's/^    if (last_check) begin$$/    if (last_late) begin/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/carrier_held_late.sv
	sed 's/(last_late \&\& carrier_held$$/(last_check \&\& carrier_lost/' rtl/amdem_pass.sv \
		> $(UNIT_PASS_MUTANTS)/carrier_decided_at_check.sv
	sed 's/      .peak_start(lane_valid\[19\] \&\& lane_bin\[19\] == 8.hAF),/      .peak_start(1'"'"'b0),/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/peak_kept.sv
	sed 's/      .peak_start(lane_valid\[19\] \&\& lane_bin\[19\] == 8.hAF),/      .peak_start(lane_valid[19] \&\& lane_bin[19] == 8'"'"'hB0),/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/peak_start_late.sv
	sed 's/(last_late \&\& carrier_held$$/(judge_lane \&\& lane_bin[19] == 8'"'"'d81 \&\& carrier_lost/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/carrier_lost_early.sv
	sed 's/assign age_next = symbol_age + {3.d0, symbol_age != 4.d15};/assign age_next = symbol_age + 4'"'"'d1;/' \
		rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/age_wraps.sv
	sed 's/(lane_bin\[21\] == 8.hAF) || //' rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/no_run_start.sv
	sed 's/ || (lane_bin\[21\] == 8.d1)//' rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/no_plus_start.sv
	sed 's/ || (lane_bin\[21\] == 8.hFF)//' rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/no_minus_start.sv
	for mutant in no_credit early_write zero_acquires no_secondary_test secondary_over_alone primary_margin \
			secondary_margin single_group no_low_side no_high_side no_secondary_above span_three span_five \
			no_edge edge_reversed edge_shifted one_apart_jump jump_not_lost jump_not_above last_jump_not_above \
			jump_kept no_run_start no_plus_start no_minus_start carrier_lost_ignored pilot_turn_late \
			carrier_lost_any_group settled_always settled_at_fourteen settled_at_eight settled_never \
			carrier_low_side_within carrier_secondary_within carrier_high_side_within carrier_held_late \
			carrier_decided_at_check peak_kept peak_start_late carrier_lost_early age_wraps; do \
		if cmp -s rtl/amdem_pass.sv $(UNIT_PASS_MUTANTS)/$$mutant.sv; then echo "selftest: $$mutant matched nothing"; exit 1; fi; \
		$(UNIT_PASS_VERILATOR) --top-module tb_pass --Mdir $(UNIT_PASS_MUTANTS)/$$mutant -o Vtb \
			$(UNIT_PASS_DIR)/tb/tb_pass.sv $(UNIT_PASS_MUTANTS)/$$mutant.sv \
			$(filter-out rtl/amdem_pass.sv,$(UNIT_PASS_RTL)) $(UNIT_PASS_DIR)/tb/sg13g2_slgcp_1.sv \
			$(UNIT_PASS_MACROS) > /dev/null 2>&1 || exit 1; \
		$(call unit_pass_expect_fail,$(UNIT_PASS_MUTANTS)/$$mutant/Vtb \
			+vectors=$(UNIT_PASS_BUILD)/vectors +ready_mode=3,pass mutant $$mutant); \
	done
	sed '0,/llr_valid <= 1.b0;/{//d}' rtl/amdem_llr_out.sv > $(UNIT_PASS_MUTANTS)/valid_unreset.sv
	iverilog -g2012 -DFUNCTIONAL -s tb_pass -o $(UNIT_PASS_MUTANTS)/valid_unreset.vvp \
		$(UNIT_PASS_DIR)/tb/tb_pass.sv $(UNIT_PASS_MUTANTS)/valid_unreset.sv \
		$(filter-out rtl/amdem_llr_out.sv,$(UNIT_PASS_RTL)) $(UNIT_PASS_CELLS)/sg13g2_stdcell.v \
		$(UNIT_PASS_CELLS)/sg13g2_udp.v $(UNIT_PASS_MACROS) > /dev/null 2>&1
	$(call unit_pass_expect_fail,vvp -n $(UNIT_PASS_MUTANTS)/valid_unreset.vvp \
		+vectors=$(UNIT_PASS_BUILD)/vectors,llr_out mutant valid_unreset)
	sed '/lane_valid\[stage\] <= 1.b0;/d' rtl/amdem_pass.sv > $(UNIT_PASS_MUTANTS)/lanes_unreset.sv
	iverilog -g2012 -DFUNCTIONAL -s tb_pass -o $(UNIT_PASS_MUTANTS)/lanes_unreset.vvp \
		$(UNIT_PASS_DIR)/tb/tb_pass.sv $(UNIT_PASS_MUTANTS)/lanes_unreset.sv \
		$(filter-out rtl/amdem_pass.sv,$(UNIT_PASS_RTL)) $(UNIT_PASS_CELLS)/sg13g2_stdcell.v \
		$(UNIT_PASS_CELLS)/sg13g2_udp.v $(UNIT_PASS_MACROS) > /dev/null 2>&1
	$(call unit_pass_expect_fail,vvp -n $(UNIT_PASS_MUTANTS)/lanes_unreset.vvp \
		+vectors=$(UNIT_PASS_BUILD)/vectors,pass mutant lanes_unreset)
	echo "selftest: every check failed on its bad input"
