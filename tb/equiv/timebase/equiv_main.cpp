// Time base equivalence driver

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>

#include "Vtimebase_equiv.h"
#include "Vtimebase_equiv___024root.h"
#include "verilated.h"

#define ROOT(name) top->rootp->timebase_equiv__DOT__##name

static const char *group_names[8] = {"handshake and valid", "index_load", "valid_from_frame",
                                     "second_offset", "second_cycles or trim", "time_anchor or time",
                                     "presence or pps_phase", "gap_count"};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    setvbuf(stdout, nullptr, _IOLBF, 0);
    uint64_t cycles = 1000000;
    uint32_t seed = 1;
    for (int i = 1; i < argc; i++) {
        if (!strncmp(argv[i], "+cycles=", 8)) cycles = strtoull(argv[i] + 8, nullptr, 10);
        if (!strncmp(argv[i], "+seed=", 6)) seed = strtoul(argv[i] + 6, nullptr, 10);
    }
    const char *config = CONFIG_NAME;
    std::mt19937_64 rng(seed);
    auto chance = [&](double p) { return std::uniform_real_distribution<double>(0, 1)(rng) < p; };
    auto range = [&](int64_t lo, int64_t hi) { return std::uniform_int_distribution<int64_t>(lo, hi)(rng); };

    Vtimebase_equiv *top = new Vtimebase_equiv;
    const double second_cycles = NOMINAL_CYCLES;
    const double samples_per_cycle = double(NOMINAL_SAMPLES) / NOMINAL_CYCLES;

    // Stimulus state
    double sample_index = double(range(0, 1 << 20));
    double rate_error = 0;
    double reference_phase = 0, reference_step = 0.16;
    bool reference_on = true;
    // Start with a clean reference and one long PPS dropout, so that a short
    // run at full size still reaches a trim and a synthetic second
    int64_t reference_mode_left = int64_t(second_cycles * 2.5);
    bool first_dropout = true;
    int64_t next_pps = int64_t(second_cycles / 2);
    int64_t pps_off_left = 0;
    int divided_count = 0;
    bool divided = false;
    int64_t adc_gap_left = 0;
    int rst_ctl_left = 8, rst_unlocked_left = 8, rst_adc_left = 0;
    uint8_t tap = 3;

    // Results
    uint64_t mismatches = 0, compared = 0;
    uint64_t group_count[8] = {0};
    uint64_t holds = 0, releases = 0, seconds = 0, late_seconds = 0, deposits = 0, trims_present = 0;
    uint64_t late_starts = 0, shifted_loads = 0, resets_in_reload = 0, releases_after_reset = 0;
    bool hold_before = false, diverged_before = false;

    printf("timebase equiv: config %s, seed %u, %llu cycles\n", config, seed, (unsigned long long)cycles);
    top->clk_ctl = 0;
    top->eval();

    for (uint64_t t = 0; t < cycles; t++) {
        // Resets, mostly at the start and rarely later
        if (rst_ctl_left == 0 && chance(RESET_RATE)) rst_ctl_left = int(range(1, 40));
        if (rst_unlocked_left == 0 && chance(RESET_RATE / 4)) {
            rst_unlocked_left = int(range(1, 20));
            rst_ctl_left = std::max(rst_ctl_left, rst_unlocked_left + int(range(0, 30)));
        }
        top->rst_ctl = rst_ctl_left > 0;
        top->rst_unlocked = rst_unlocked_left > 0;
        if (rst_ctl_left) rst_ctl_left--;
        if (rst_unlocked_left) rst_unlocked_left--;

        // Station reference, with dropouts and frequency errors
        if (reference_mode_left-- <= 0) {
            int mode = int(range(0, 9));
            reference_on = mode != 0;
            reference_step = 0.16 * (mode == 1 ? 1.0 + (chance(0.5) ? 0.03 : -0.03) : 1.0 + (range(-20, 20) * 1e-5));
            reference_mode_left = range(int64_t(second_cycles / 10), int64_t(second_cycles * 4));
        }
        reference_phase += reference_step;
        if (reference_phase >= 1) reference_phase -= 1;
        top->ref_10m = reference_on && reference_phase < 0.5;

        // ADC clock copy, toggling every 5 cycles, with short and long gaps
        if (adc_gap_left > 0) {
            adc_gap_left--;
        } else {
            if (chance(GAP_RATE)) adc_gap_left = chance(0.5) ? range(1, SILENCE_CYCLES + 4) : range(SILENCE_CYCLES, 8 * RETURN_CYCLES);
            if (++divided_count >= 5) {
                divided_count = 0;
                divided = !divided;
            }
        }
        top->adc_divided = divided;
        if (rst_adc_left) rst_adc_left--;
        if (chance(GAP_RATE / 4)) rst_adc_left = int(range(1, 60));
        top->rst_adc = rst_adc_left > 0 || top->reference_hold;

        // Sample index of the capture unit, with a slowly wandering rate
        if (chance(1e-4)) rate_error = range(-150, 150) * 1e-6;
        sample_index += samples_per_cycle * (1 + rate_error);

        // PPS anchors, with jitter, outliers, dropouts, repeats and tap changes
        top->anchor_valid = 0;
        if (pps_off_left > 0) pps_off_left--;
        if (first_dropout && int64_t(t) > int64_t(second_cycles * 1.2)) {
            first_dropout = false;
            pps_off_left = int64_t(second_cycles * 2.2);
        }
        if (int64_t(t) >= next_pps) {
            next_pps = t + int64_t(second_cycles * (1 + rate_error)) + range(-12, 12);
            if (chance(0.08)) pps_off_left = int64_t(second_cycles * range(1, 6));
            if (pps_off_left == 0 && !chance(0.02)) {
                int64_t jitter = chance(0.9) ? range(-12, 12) : range(-100000, 100000);
                top->anchor_valid = 1;
                top->anchor_index = uint64_t(int64_t(sample_index) + jitter) & ((1ULL << 48) - 1);
            }
        }
        if (!top->anchor_valid && chance(STRAY_RATE)) {
            top->anchor_valid = 1;
            top->anchor_index = chance(0.5) ? (uint64_t(sample_index) + range(0, 1 << 24)) & ((1ULL << 48) - 1)
                                             : uint64_t(rng()) & ((1ULL << 48) - 1);
        }
        top->anchor_rising = rng() & 1;
        top->anchor_falling = rng() & 1;
        top->anchor_tap = chance(0.05) ? uint8_t(rng() & 0x7f) : tap;

        // Register writes
        top->pps_tap_write = chance(2e-5);
        if (top->pps_tap_write) {
            if (chance(0.3)) tap = uint8_t(range(0, 127));
            top->pps_tap = tap;
        } else {
            top->pps_tap = tap;
        }
        top->second_set_write = chance(1e-5);
        top->second_set = uint32_t(rng());
        top->adc_reset_request = chance(REQUEST_RATE);

        // Deposit the same elapsed count in both designs while no reload runs
        // Large counts take days to reach at speed, so they are written in
        // directly, in both designs at once.
        if (!top->rst_ctl && !top->rst_unlocked && ROOT(fresh_design__DOT__gap_step) == 0
            && ROOT(reference_design__DOT__gap_step) == 0 && chance(DEPOSIT_RATE)) {
            uint64_t value = uint64_t(rng()) >> range(16, 63);
            ROOT(fresh_design__DOT__since_reference) = value;
            ROOT(reference_design__DOT__since_reference) = value;
            deposits++;
        }

        // Clock edge
        top->clk_ctl = 1;
        top->eval();
        top->clk_ctl = 0;
        top->eval();

        // Compare and count
        compared++;
        if (top->mismatch) {
            mismatches++;
            for (int g = 0; g < 8; g++)
                if ((top->mismatch >> g) & 1) {
                    if (group_count[g] < 5)
                        printf("timebase equiv: cycle %llu, mismatch on %s\n", (unsigned long long)t,
                               group_names[g]);
                    group_count[g]++;
                }
        }
        if (top->reference_hold && !hold_before) holds++;
        hold_before = top->reference_hold;
        releases += top->reference_release;
        late_starts += top->late_start;
        shifted_loads += top->reference_release && top->load_shifted;
        resets_in_reload += top->reset_in_reload && !diverged_before;
        releases_after_reset += top->reset_in_reload && top->fresh_release;
        diverged_before = top->reset_in_reload;
        if (top->reference_second) {
            seconds++;
            late_seconds += top->reference_offset != 0;
        }
        trims_present += ROOT(reference_design__DOT__reference_check__DOT__trim_valid);
        if ((t + 1) % (cycles / 10 > 0 ? cycles / 10 : 1) == 0)
            printf("timebase equiv: %llu cycles, %llu mismatches, %llu holds, %llu releases, %llu seconds\n",
                   (unsigned long long)(t + 1), (unsigned long long)mismatches, (unsigned long long)holds,
                   (unsigned long long)releases, (unsigned long long)seconds);
    }

    printf("timebase equiv: %llu holds, %llu index reloads, %llu second starts (%llu synthetic), "
           "%llu deposits, trim valid in %.1f%% of cycles\n",
           (unsigned long long)holds, (unsigned long long)releases, (unsigned long long)seconds,
           (unsigned long long)late_seconds, (unsigned long long)deposits, 100.0 * trims_present / cycles);
    printf("timebase equiv: %llu synthetic seconds made later than one margin, %llu index reloads moved by an "
           "anchor during the arithmetic\n", (unsigned long long)late_starts, (unsigned long long)shifted_loads);
    printf("timebase equiv: %llu ctl resets met a hold or reload, %llu releases of the new design compared "
           "without the copy after them\n", (unsigned long long)resets_in_reload,
           (unsigned long long)releases_after_reset);
    bool covered = releases > 0 && late_seconds > 0 && seconds > late_seconds;
    if (!covered) printf("timebase equiv: the run did not reach a reload, a synthetic and a real second\n");
    printf("%llu passed, %llu failed\n", (unsigned long long)(compared - mismatches),
           (unsigned long long)(mismatches + (covered ? 0 : 1)));
    delete top;
    return mismatches == 0 && covered ? 0 : 1;
}
