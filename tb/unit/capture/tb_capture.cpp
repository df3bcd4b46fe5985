// Capture unit testbench

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <limits>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_capture.h"
#include "bt1120_rx.h"
#include "verilated.h"

namespace {

constexpr double kRefPeriodPs = 40000.0;
constexpr double kVideoPeriodPs = 1e12 / 148.5e6;
constexpr double kNever = std::numeric_limits<double>::infinity();
constexpr int kResetHoldRefCycles = 500;
constexpr int kVideoRate = 1485;

int passed = 0;
int failed = 0;

void result(bool ok, const char* format, ...) {
    va_list args;
    va_start(args, format);
    std::printf(ok ? "  pass: " : "  FAIL: ");
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    (ok ? passed : failed)++;
}

uint16_t image(int frame, int row, int x) {
    return uint16_t(4 + (frame * 97 + row * 31 + x * 7 + (x * row) % 13) % 1016);
}

enum class Outcome { kFrame, kAbort, kReset };

struct Expect {
    Outcome outcome;
    int frame;
    int width;
    int height;
    int cause;
    int gap_row;
    int gap_count;
};

const char* outcome_name(Outcome outcome) {
    return outcome == Outcome::kFrame ? "whole frame" : outcome == Outcome::kAbort ? "abort" : "reset";
}

// Check every word of the capture stream against the expected frames
class StreamChecker {
public:
    std::deque<Expect> expected;
    int tag_counts[16] = {};
    int aborts = 0;
    std::string mutate;

    void word(uint64_t data) {
        ++words_;
        if (mutate == "data" && words_ == 1000)
            data ^= 1;
        if (mutate == "tag" && (data >> 32) == 2 && !tag_mutated_) {
            data &= 0xffffffffull;
            tag_mutated_ = true;
        }
        unsigned tag = unsigned(data >> 32) & 0xf;
        uint32_t payload = uint32_t(data);
        ++tag_counts[tag];

        if (tag == 1) {
            if (in_frame_)
                error("frame start inside frame %d", current_.frame);
            if (expected.empty()) {
                result(false, "unexpected frame start");
                in_frame_ = false;
                return;
            }
            current_ = expected.front();
            expected.pop_front();
            in_frame_ = true;
            row_ = 0;
            column_ = 0;
            errors_ = 0;
        }

        if (tag == 8) {
            unsigned cause = payload & 0xff;
            ++aborts;
            if (!in_frame_) {
                result(false, "abort marker (cause %u) outside a frame", cause);
                return;
            }
            if (payload >> 8)
                error("abort marker with nonzero upper bits %08x", payload);
            bool ok = current_.outcome == Outcome::kAbort && int(cause) == current_.cause && errors_ == 0;
            result(ok, "frame %d: abort cause %u at row %d (expected %s, cause %d)",
                   current_.frame, cause, row_, outcome_name(current_.outcome), current_.cause);
            in_frame_ = false;
            return;
        }

        if (tag > 3) {
            result(false, "reserved tag %u", tag);
            return;
        }
        if (!in_frame_) {
            if (!outside_reported_)
                result(false, "pixel word (tag %u) outside a frame", tag);
            outside_reported_ = true;
            return;
        }

        // Check samples and position
        int words_per_line = current_.width / 3;
        if (row_ >= current_.height) {
            error("frame %d: word past the last row", current_.frame);
            return;
        }
        if (payload >> 30)
            error("frame %d row %d word %d: bits 31:30 set", current_.frame, row_, column_);
        for (int i = 0; i < 3; ++i) {
            unsigned got = (payload >> (10 * i)) & 0x3ff;
            int source_row = row_ < current_.gap_row ? row_ : row_ + current_.gap_count;
            unsigned want = image(current_.frame, source_row, 3 * column_ + i);
            if (got != want)
                error("frame %d row %d sample %d: got %03x, expected %03x", current_.frame, row_,
                      3 * column_ + i, got, want);
        }
        bool line_end = column_ == words_per_line - 1;
        bool last_row = row_ == current_.height - 1;
        unsigned want_tag = line_end ? (last_row ? 3 : 2) : (row_ == 0 && column_ == 0 ? 1 : 0);
        if (tag != want_tag)
            error("frame %d row %d word %d: tag %u, expected %u", current_.frame, row_, column_, tag, want_tag);

        if (tag == 3) {
            bool ok = current_.outcome == Outcome::kFrame && errors_ == 0;
            result(ok, "frame %d: %dx%d captured (expected %s)", current_.frame, current_.width,
                   current_.height, outcome_name(current_.outcome));
            in_frame_ = false;
        } else if (tag == 2 || line_end) {
            ++row_;
            column_ = 0;
        } else {
            ++column_;
        }
    }

    // The FIFO empties when either of its sides is reset
    void fifo_reset() {
        if (in_frame_) {
            bool ok = current_.outcome == Outcome::kReset && errors_ == 0;
            result(ok, "frame %d: cut by reset at row %d (expected %s)", current_.frame, row_,
                   outcome_name(current_.outcome));
            in_frame_ = false;
        } else if (!expected.empty() && expected.front().outcome == Outcome::kReset) {
            result(true, "frame %d: reset before its first word", expected.front().frame);
            expected.pop_front();
        }
    }

    void finish() {
        if (in_frame_)
            result(false, "frame %d left open at the end", current_.frame);
        for (const Expect& e : expected)
            result(false, "frame %d: expected %s not seen", e.frame, outcome_name(e.outcome));
    }

private:
    void error(const char* format, ...) {
        if (++errors_ > 4)
            return;
        va_list args;
        va_start(args, format);
        std::printf("  mismatch: ");
        std::vprintf(format, args);
        std::printf("\n");
        va_end(args);
    }

    Expect current_{};
    bool in_frame_ = false;
    bool outside_reported_ = false;
    bool tag_mutated_ = false;
    int row_ = 0;
    int column_ = 0;
    int errors_ = 0;
    long words_ = 0;
};

// Code counters of the stream driven to the pins, the reference for the capture counters
class CodeReference {
public:
    struct Counts {
        uint32_t luma_errors = 0, chroma_errors = 0, luma_codes = 0, chroma_codes = 0, line_length = 0,
                 discarded = 0;
    };

    bool window = false;
    Counts counts;

    void open() {
        window = true;
        counts = Counts();
    }

    // Take the word pair that the pins carry in this cycle
    void word(uint16_t y, uint16_t c, int width, int line_total) {
        ++cycle_;
        bool luma_code = false, chroma_code = false;
        unsigned luma_syndrome = 0, chroma_syndrome = 0;
        match(luma_, y, luma_code, luma_syndrome);
        match(chroma_, c, chroma_code, chroma_syndrome);
        if (window) {
            counts.luma_codes += luma_code;
            counts.chroma_codes += chroma_code;
            counts.luma_errors += luma_code && luma_syndrome != 0;
            counts.chroma_errors += chroma_code && chroma_syndrome != 0;
        }
        if (!luma_code)
            return;

        // Lines run from one decoded EAV to the next, on luma
        bool f, v, h;
        if (!decode(y, f, v, h))
            return;
        if (!h) {
            last_sav_ = cycle_;
            return;
        }
        if (last_eav_ >= 0) {
            bool good = cycle_ - last_eav_ == line_total && last_sav_ > last_eav_ && cycle_ - last_sav_ == width + 4;
            if (window && !good)
                ++counts.line_length;
        }
        last_eav_ = cycle_;
    }

    // The first EAV after a video-domain reset only starts a line
    void reset() {
        last_eav_ = -1;
        last_sav_ = -1;
        luma_.clear();
        chroma_.clear();
    }

    static unsigned syndrome(uint16_t xyz) {
        unsigned f = xyz >> 8 & 1, v = xyz >> 7 & 1, h = xyz >> 6 & 1;
        unsigned p3 = xyz >> 5 & 1, p2 = xyz >> 4 & 1, p1 = xyz >> 3 & 1, p0 = xyz >> 2 & 1;
        return (p3 ^ v ^ h) << 3 | (p2 ^ f ^ h) << 2 | (p1 ^ f ^ v) << 1 | (p0 ^ f ^ v ^ h);
    }

private:
    static void match(std::deque<uint16_t>& history, uint16_t word, bool& code, unsigned& result) {
        code = history.size() == 3 && history[0] == 0x3ff && history[1] == 0 && history[2] == 0;
        if (code)
            result = syndrome(word);
        history.push_back(word);
        if (history.size() > 3)
            history.pop_front();
    }

    static bool decode(uint16_t xyz, bool& f, bool& v, bool& h) {
        unsigned s = syndrome(xyz);
        f = xyz >> 8 & 1;
        v = xyz >> 7 & 1;
        h = xyz >> 6 & 1;
        if (s == 0x7)
            f = !f;
        else if (s == 0xb)
            v = !v;
        else if (s == 0xd)
            h = !h;
        else if (s != 0 && s != 8 && s != 4 && s != 2 && s != 1)
            return false;
        return true;
    }

    std::deque<uint16_t> luma_, chroma_;
    long cycle_ = 0;
    long last_eav_ = -1;
    long last_sav_ = -1;
};

// One clock-health fault and what the monitor showed during it
struct HealthFault {
    const char* name;
    double start_ps = kNever;
    double end_ps = kNever;
    double low_ps = kNever;
    double high_ps = kNever;
    bool low_early_end = false;
    int count_min = 1 << 30;
    int count_max = -1;
    int want_min;
    int want_max;
};

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vtb_capture>(context.get());

    std::string mutate;
    int last_frame = 53;
    bool full_size = false;
    for (int i = 1; i < argc; ++i) {
        if (!std::strncmp(argv[i], "+mutate=", 8))
            mutate = argv[i] + 8;
        if (!std::strcmp(argv[i], "+full")) {
            full_size = true;
            last_frame = 3;
        }
        if (!std::strncmp(argv[i], "+frames=", 8))
            last_frame = std::atoi(argv[i] + 8);
    }
    if (!mutate.empty())
        std::printf("mutation %s: checks below are expected to fail\n", mutate.c_str());

    // Format and source
    bvm::Bt1120Format small;
    small.active_width = 240;
    small.active_height = 240;
    small.total_width = 276;
    small.total_lines = 252;
    small.vblank_top = 8;
    if (full_size)
        small = bvm::Bt1120Format();
    bvm::Bt1120Format wide;
    wide.active_width = 336;
    wide.active_height = 244;
    wide.total_width = 372;
    wide.total_lines = 256;
    wide.vblank_top = 8;

    bvm::Bt1120Rx rx(small, image);
    rx.set_chroma(0x1a5);

    // Check the model's XYZ words against the BT.656 8-bit values
    const uint16_t xyz_table[8] = {0x80, 0x9d, 0xab, 0xb6, 0xc7, 0xda, 0xec, 0xf1};
    bool xyz_ok = true;
    for (int fvh = 0; fvh < 8; ++fvh)
        xyz_ok &= bvm::Bt1120Rx::xyz(fvh & 4, fvh & 2, fvh & 1) == xyz_table[fvh] << 2;
    result(xyz_ok, "receiver model XYZ words match the 8-bit table");

    // Plan frames and faults
    StreamChecker checker;
    checker.mutate = mutate;
    auto expect = [&](Outcome outcome, int frame, int cause = 0, bool is_wide = false) {
        const bvm::Bt1120Format& f = is_wide ? wide : small;
        if (frame < last_frame)
            checker.expected.push_back({outcome, frame, f.active_width, f.active_height, cause, 1 << 30, 0});
    };
    auto expect_gap = [&](int frame, int cause, int gap_row, int gap_count) {
        if (frame < last_frame)
            checker.expected.push_back({Outcome::kAbort, frame, small.active_width, small.active_height, cause,
                                        gap_row, gap_count});
    };
    // Reset ends inside the top blanking of a full-size frame 0, but inside the active
    // lines of a small one
    if (full_size)
        expect(Outcome::kFrame, 0);
    expect(Outcome::kFrame, 1);
    rx.corrupt_eav(2, 10, 0x40);
    rx.corrupt_eav(2, 11, 0x20);
    rx.corrupt_eav(2, 12, 0x10);
    rx.corrupt_eav(2, 13, 0x08);
    rx.corrupt_sav(2, 20, 0x01);
    rx.corrupt_sav(2, 21, 0x10);
    rx.corrupt_sav(2, 22, 0x20);
    rx.corrupt_eav(2, 14, 0x04);
    rx.corrupt_eav(2, 15, 0x02);
    rx.corrupt_sav(2, 23, 0x40);
    expect(Outcome::kFrame, 2);
    rx.corrupt_sav(3, 50, 0x30);
    expect(Outcome::kAbort, 3, 3);
    expect(Outcome::kFrame, 4);
    rx.line_length(5, 30, -3);
    expect(Outcome::kAbort, 5, mutate == "cause" ? 2 : 1);
    expect(Outcome::kFrame, 6);
    rx.line_length(7, 200, 3);
    expect(Outcome::kAbort, 7, 1);
    expect(Outcome::kFrame, 8);
    rx.missing_lines(9, 100, 2);
    expect_gap(9, 2, 100, 2);
    expect(Outcome::kFrame, 10);
    rx.extra_lines(11, 239, 1);
    expect(Outcome::kAbort, 11, 2);
    expect(Outcome::kFrame, 12);
    rx.early_frame(13, 120);
    expect(Outcome::kAbort, 13, 2);
    expect(Outcome::kFrame, 14);
    rx.sync_loss(15, 60, 4);
    expect(Outcome::kAbort, 15, 4);
    expect(Outcome::kFrame, 16);
    expect(Outcome::kAbort, 17, 10);
    expect(Outcome::kFrame, 18);
    expect(Outcome::kAbort, 19, 7);
    expect(Outcome::kFrame, 20);
    rx.corrupt_eav(21, 100, 0x41);
    expect(Outcome::kAbort, 21, 3);
    expect(Outcome::kFrame, 22);
    expect(Outcome::kReset, 23);
    expect(Outcome::kFrame, 24);
    expect(Outcome::kFrame, 25, 0, true);
    expect(Outcome::kFrame, 26, 0, true);
    expect(Outcome::kFrame, 27);
    expect(Outcome::kFrame, 28);
    expect(Outcome::kFrame, 29);
    expect(Outcome::kReset, 30);
    expect(Outcome::kFrame, 31);
    expect(Outcome::kReset, 32);
    expect(Outcome::kFrame, 33);
    expect(Outcome::kReset, 34);
    expect(Outcome::kFrame, 35);
    expect(Outcome::kReset, 36);
    expect(Outcome::kFrame, 37);
    expect(Outcome::kReset, 38);
    expect(Outcome::kFrame, 39);
    rx.sync_loss(40, 170, 1);
    expect_gap(40, 2, 170, 1);
    expect(Outcome::kFrame, 41);

    // Code counter window A, frame 42 to 46: correctable luma codes, chroma codes of every
    // kind, a short line and an uncorrectable luma SAV
    rx.corrupt_luma_eav(42, 10, 0x40);
    rx.corrupt_luma_eav(42, 11, 0x08);
    rx.corrupt_luma_eav(42, 12, 0x10);
    rx.corrupt_luma_sav(42, 20, 0x20);
    rx.corrupt_luma_sav(42, 21, 0x01);
    expect(Outcome::kFrame, 42);
    rx.corrupt_chroma_eav(43, 30, 0x04);
    rx.corrupt_chroma_sav(43, 31, 0x02);
    rx.corrupt_chroma_sav(43, 60, 0x41);
    rx.corrupt_chroma_eav(43, 70, 0x30);
    rx.corrupt_chroma_eav(43, 200, 0x7f);
    expect(Outcome::kFrame, 43);
    rx.line_length(44, 50, -3);
    expect(Outcome::kAbort, 44, 1);
    rx.corrupt_luma_sav(45, 30, 0x30);
    expect(Outcome::kAbort, 45, 3);
    expect(Outcome::kFrame, 46);

    // A luma error between the windows, then window B over a capture clock step in mid-frame
    rx.corrupt_luma_eav(46, 50, 0x02);
    expect(Outcome::kAbort, 47, 11);
    expect(Outcome::kFrame, 48);

    // Steps in the vertical blanking, and over a frame start, which is then not taken
    expect(Outcome::kFrame, 49);
    expect(Outcome::kFrame, 51);
    expect(Outcome::kFrame, 52);
    int planned_frames = 0, planned_aborts = 0;
    int planned_causes[16] = {};
    for (const Expect& e : checker.expected) {
        planned_frames += e.outcome == Outcome::kFrame;
        planned_aborts += e.outcome == Outcome::kAbort;
        if (e.outcome == Outcome::kAbort)
            planned_causes[e.cause & 15]++;
    }

    // Testbench state driven from line hooks
    double now = 0.0;
    bool capture_enable = true;
    bool pll_lock = true;
    int stall_cycles = 0;
    int read_reset_cycles = 0;
    double video_restart_ps = kNever;
    double soft_reset_until_ps = 0.0;
    bvm::Bt1120Format cfg = small;
    std::vector<HealthFault> faults = {
        {"stopped clock", kNever, kNever, kNever, kNever, false, 1 << 30, -1, 0, 0},
        {"clock 2% fast", kNever, kNever, kNever, kNever, false, 1 << 30, -1, 1509, 1521},
        {"receiver lock dropped", kNever, kNever, kNever, kNever, false, 1 << 30, -1, 1483, 1487},
        {"PLL lock dropped", kNever, kNever, kNever, kNever, false, 1 << 30, -1, 1483, 1487},
    };
    double fault_end_at[4] = {kNever, kNever, kNever, kNever};

    // Counter windows and clock step notices, from line hooks
    enum WindowAction { kNoAction, kOpenA, kCloseA, kOpenB, kCloseB };
    int window_delay = -1;
    WindowAction window_action = kNoAction;
    double notice_on_ps = kNever, notice_off_ps = kNever;
    auto window_at = [&](WindowAction action) {
        window_delay = 150;
        window_action = action;
    };
    auto notice_for = [&](double length_ps) {
        if (mutate == "notice")
            return;
        notice_on_ps = now;
        notice_off_ps = now + length_ps;
    };

    rx.on_line([&](int frame, int line, int row) {
        if (line == 0)
            std::printf("source frame %d\n", frame);
        if (frame == 17 && row == 80)
            capture_enable = false;
        if (frame == 17 && row == 200)
            capture_enable = true;
        if (frame == 19 && row == 70)
            stall_cycles = 40;
        if (frame == 38 && row == 90)
            read_reset_cycles = 300;
        if (frame == 23 && row == 150)
            soft_reset_until_ps = now + 100 * kRefPeriodPs;
        if (frame == 24 && line == small.total_lines - 1) {
            rx.set_format(wide);
            cfg = wide;
        }
        if (frame == 26 && line == wide.total_lines - 1) {
            rx.set_format(small);
            cfg = small;
        }
        if (frame == 28 && line == 0)
            rx.set_drift(20.0, kVideoPeriodPs * 0.996, kVideoPeriodPs * 1.004);
        if (frame == 30 && line == 0) {
            rx.set_drift(0.0, 0.0, 0.0);
            rx.set_period_ps(kVideoPeriodPs);
        }
        if (frame == 30 && row == 100) {
            rx.stop_clock();
            video_restart_ps = now + 50e6;
            faults[0].start_ps = now;
            faults[0].end_ps = now + 50e6;
        }
        if (frame == 32 && row == 100) {
            rx.set_frequency_hz(148.5e6 * 1.02);
            faults[1].start_ps = now;
            fault_end_at[1] = now + 60e6;
        }
        if (frame == 34 && row == 100) {
            rx.set_lock(false);
            faults[2].start_ps = now;
            fault_end_at[2] = now + 40e6;
        }
        if (frame == 36 && row == 100) {
            pll_lock = false;
            faults[3].start_ps = now;
            fault_end_at[3] = now + 30e6;
        }

        // Windows open and close in the middle of an active line, far from any code
        if (frame == 42 && line == 1)
            window_at(kOpenA);
        if (frame == 46 && line == 20)
            window_at(kCloseA);
        if (frame == 46 && line == 100)
            window_at(kOpenB);
        if (frame == 48 && line == 30)
            window_at(kCloseB);

        // One step of the stepper keeps the notice up for 2.88 us, a long move for longer
        if (frame == 47 && row == 100)
            notice_for(2.88e6);
        if (frame == 49 && line == 2)
            notice_for(2.88e6);
        if (frame == 50 && line == 3)
            notice_for(20e6);
    });

    // Inputs at time zero
    dut->clk_video = 0;
    dut->clk_ref = 0;
    dut->rst_video = 1;
    dut->rst_ref = 1;
    dut->vid_y = bvm::Bt1120Rx::kBlankY;
    dut->vid_c = bvm::Bt1120Rx::kBlankC;
    dut->vid_lock = 1;
    dut->pll_video_lock = 1;
    dut->width = uint16_t(cfg.active_width);
    dut->height = uint16_t(cfg.active_height);
    dut->line_total = uint16_t(cfg.total_width);
    dut->cfg_valid = 1;
    dut->capture_enable = 1;
    dut->video_rate = uint16_t(mutate == "rate" ? 1530 : kVideoRate);
    dut->wr_ready = 1;
    dut->wr_other_in_reset = 0;
    dut->phase_step_notice = 0;
    dut->count_window = 0;
    dut->eval();

    std::mt19937 random(1);
    int ready_low = 0;
    int ref_cycles = 0;
    int hold = 0;
    bool reset_request = true;
    bool ever_released = false;
    double video_rise = 0.0, video_fall = kNever, ref_rise = kRefPeriodPs / 2, ref_fall = kNever;
    int pulses_captured = 0, pulses_aborted = 0;
    int pulses_error[16] = {};
    CodeReference reference;
    CodeReference::Counts window_a;
    int aborts_at_open = 0;
    long compare_at = -1, cleared_at = -1;
    WindowAction compare_window = kNoAction;
    int counter_checks = 0;

    // Compare the six counters with the reference
    auto compare_counters = [&](const char* name, const CodeReference::Counts& want) {
        struct Row { const char* field; uint32_t got, want; } rows[] = {
            {"luma code errors", dut->luma_code_errors, want.luma_errors},
            {"chroma code errors", dut->chroma_code_errors, want.chroma_errors},
            {"luma codes", dut->luma_codes, want.luma_codes},
            {"chroma codes", dut->chroma_codes, want.chroma_codes},
            {"line length errors", dut->line_length_errors, want.line_length},
            {"frames discarded", dut->frames_discarded, want.discarded},
        };
        for (const Row& r : rows)
            result(r.got == r.want, "%s: %s %u, expected %u", name, r.field, r.got, r.want);
        ++counter_checks;
    };
    double unexpected_low_ps = kNever;
    bool healthy_before = false;
    long video_cycles = 0;

    // Decide whether a healthy drop at this time belongs to a planned fault
    auto in_fault_window = [&](double t) {
        for (const HealthFault& f : faults)
            if (t >= f.start_ps && t <= f.end_ps + 60e6)
                return true;
        return false;
    };

    std::printf("capture unit test: %dx%d frames, %d source frames\n", small.active_width, small.active_height,
                last_frame);
    while (rx.frame() < last_frame || (rx.frame() == last_frame && rx.line() < 2)) {
        double next = std::min(std::min(video_rise, video_fall), std::min(ref_rise, ref_fall));
        if (next == kNever)
            break;
        now = next;

        if (now == ref_rise) {
            // Sample the monitor
            bool healthy = dut->video_healthy;
            for (HealthFault& f : faults) {
                if (now >= f.start_ps && now <= f.end_ps + 60e6) {
                    if (!healthy && f.low_ps == kNever)
                        f.low_ps = now;
                    if (healthy && f.low_ps != kNever && f.high_ps == kNever) {
                        f.high_ps = now;
                        if (now < f.end_ps)
                            f.low_early_end = true;
                    }
                    if (f.low_ps != kNever && f.high_ps == kNever && now > f.start_ps + 21e6 &&
                        now < f.end_ps) {
                        f.count_min = std::min(f.count_min, int(dut->window_count));
                        f.count_max = std::max(f.count_max, int(dut->window_count));
                    }
                }
            }
            if (healthy_before && !healthy && !in_fault_window(now) && unexpected_low_ps == kNever)
                unexpected_low_ps = now;
            healthy_before = healthy;

            dut->clk_ref = 1;
            dut->eval();

            // Model the reset control
            ++ref_cycles;
            if (ref_cycles == 10)
                dut->rst_ref = 0;
            hold = healthy ? std::min(hold + 1, kResetHoldRefCycles) : 0;
            bool request = hold < kResetHoldRefCycles || now < soft_reset_until_ps;
            if (request && !reset_request) {
                reference.reset();
                dut->rst_video = 1;
                std::printf("video domain reset at %.1f us (source frame %d row %d)\n", now / 1e6,
                            rx.frame(), rx.row());
                checker.fifo_reset();
            }
            reset_request = request;

            // End planned faults
            for (int i = 1; i < 4; ++i) {
                if (now >= fault_end_at[i]) {
                    faults[i].end_ps = now;
                    fault_end_at[i] = kNever;
                    if (i == 1)
                        rx.set_period_ps(kVideoPeriodPs);
                    if (i == 2)
                        rx.set_lock(true);
                    if (i == 3)
                        pll_lock = true;
                }
            }
            dut->pll_video_lock = pll_lock;
            dut->vid_lock = rx.lock();

            // The stepper drives the notice from clk_ref
            bool notice = now >= notice_on_ps && now < notice_off_ps;
            if (notice != bool(dut->phase_step_notice))
                std::printf("phase step notice %s at %.1f us (source frame %d line %d)\n",
                            notice ? "raised" : "lowered", now / 1e6, rx.frame(), rx.line());
            dut->phase_step_notice = notice;
            dut->eval();
            ref_rise = kNever;
            ref_fall = now + kRefPeriodPs / 2;
        } else if (now == ref_fall) {
            dut->clk_ref = 0;
            dut->eval();
            ref_fall = kNever;
            ref_rise = now + kRefPeriodPs / 2;
        } else if (now == video_rise) {
            ++video_cycles;
            if (!rx.clock_running()) {
                rx.start_clock();
                video_restart_ps = kNever;
            }

            // Sample the write port and status
            if (dut->wr_valid && dut->wr_ready)
                checker.word(dut->wr_data);
            pulses_captured += dut->frame_captured;
            pulses_aborted += dut->frame_aborted;
            pulses_error[1] += dut->err_line_length;
            pulses_error[2] += dut->err_line_count;
            pulses_error[3] += dut->err_sync;
            pulses_error[4] += dut->err_timeout;
            pulses_error[7] += dut->err_overflow;
            pulses_error[11] += dut->err_phase_step;

            // Counter windows
            if (window_delay > 0 && --window_delay == 0) {
                if (window_action == kOpenA || window_action == kOpenB) {
                    if (window_action == kOpenB)
                        compare_counters("window A held through a planted error", window_a);
                    reference.open();
                    aborts_at_open = checker.aborts;
                    dut->count_window = 1;
                    cleared_at = video_cycles + 40;
                    std::printf("count window opened at %.1f us (source frame %d row %d)\n", now / 1e6, rx.frame(),
                                rx.row());
                } else {
                    reference.window = false;
                    reference.counts.discarded = uint32_t(checker.aborts - aborts_at_open);
                    dut->count_window = 0;
                    compare_at = video_cycles + 40;
                    compare_window = window_action;
                    std::printf("count window closed at %.1f us (source frame %d row %d)\n", now / 1e6, rx.frame(),
                                rx.row());
                }
            }
            if (video_cycles == cleared_at)
                compare_counters("window opened", CodeReference::Counts());
            if (video_cycles == compare_at) {
                CodeReference::Counts want = reference.counts;
                if (compare_window == kCloseA) {
                    window_a = want;
                    if (mutate == "counts")
                        ++want.luma_errors;
                }
                compare_counters(compare_window == kCloseA ? "window A" : "window B", want);
            }

            dut->clk_video = 1;
            dut->eval();

            // Drive video, configuration and back-pressure
            rx.step();
            dut->vid_y = rx.y();
            dut->vid_c = rx.c();
            reference.word(rx.y(), rx.c(), cfg.active_width, cfg.total_width);
            dut->capture_enable = capture_enable;
            if (!dut->in_frame) {
                dut->width = uint16_t(cfg.active_width);
                dut->height = uint16_t(cfg.active_height);
                dut->line_total = uint16_t(cfg.total_width);
            }
            bool read_reset = read_reset_cycles > 0;
            if (read_reset && !dut->wr_other_in_reset) {
                std::printf("FIFO read side reset at %.1f us (source frame %d row %d)\n", now / 1e6, rx.frame(),
                            rx.row());
                checker.fifo_reset();
            }
            dut->wr_other_in_reset = read_reset;
            if (read_reset) {
                --read_reset_cycles;
                dut->wr_ready = 0;
            } else if (stall_cycles > 0) {
                --stall_cycles;
                dut->wr_ready = 0;
            } else if (ready_low > 0) {
                --ready_low;
                dut->wr_ready = 0;
            } else {
                dut->wr_ready = 1;
                if (random() % 16 == 0)
                    ready_low = 1 + int(random() % 2);
            }
            if (!reset_request && dut->rst_video) {
                dut->rst_video = 0;
                if (ever_released)
                    std::printf("video domain released at %.1f us (source frame %d row %d)\n", now / 1e6,
                                rx.frame(), rx.row());
                ever_released = true;
            }
            dut->eval();
            video_rise = kNever;
            video_fall = now + rx.period_ps() / 2;
        } else if (now == video_fall) {
            dut->clk_video = 0;
            dut->eval();
            video_fall = kNever;
            video_rise = rx.clock_running() ? now + rx.period_ps() / 2 : video_restart_ps;
        }
    }

    std::printf("end of run at %.1f us, %ld video cycles\n", now / 1e6, video_cycles);

    // A stopped clock must not pass as healthy when VIDEO_RATE is 0
    if (last_frame > 30) {
        dut->video_rate = 0;
        bool healthy_seen = false;
        for (int cycle = 0; cycle < 1000; ++cycle) {
            dut->clk_ref = 1;
            dut->eval();
            dut->clk_ref = 0;
            dut->eval();
            if (cycle >= 500)
                healthy_seen |= dut->video_healthy;
        }
        result(!healthy_seen, "stopped clock with VIDEO_RATE 0 reads unhealthy");
    }
    checker.finish();
    if (last_frame > 48)
        result(counter_checks == 5, "%d of 5 counter checks made", counter_checks);

    // Status pulses
    result(pulses_captured == planned_frames, "frames captured pulses %d, expected %d", pulses_captured,
           planned_frames);
    result(pulses_aborted == planned_aborts, "frame aborted pulses %d, expected %d", pulses_aborted,
           planned_aborts);
    const char* error_names[16] = {"", "line length", "line count", "sync", "sync timeout", "", "", "FIFO overflow",
                                   "", "", "", "clock step"};
    for (int cause : {1, 2, 3, 4, 7, 11})
        result(pulses_error[cause] == planned_causes[cause], "%s status pulses %d, expected %d",
               error_names[cause], pulses_error[cause], planned_causes[cause]);

    // Clock health
    if (last_frame > 30) {
        result(unexpected_low_ps == kNever, "video healthy outside planned faults (first drop %.1f us)",
               unexpected_low_ps == kNever ? 0.0 : unexpected_low_ps / 1e6);
        for (const HealthFault& f : faults) {
            if (f.start_ps == kNever) {
                result(false, "%s: fault not applied", f.name);
                continue;
            }
            double detect = (f.low_ps - f.start_ps) / 1e6;
            double recover = (f.high_ps - f.end_ps) / 1e6;
            result(f.low_ps != kNever && detect <= 25.0, "%s: unhealthy %.1f us after onset", f.name, detect);
            result(!f.low_early_end, "%s: stays unhealthy until the fault ends", f.name);
            result(f.high_ps != kNever && recover <= 35.0, "%s: healthy %.1f us after the fault ends", f.name,
                   recover);
            result(f.count_min >= f.want_min && f.count_max <= f.want_max,
                   "%s: window count %d..%d, expected %d..%d", f.name, f.count_min, f.count_max, f.want_min,
                   f.want_max);
        }
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    dut->final();
    return failed ? 1 : 0;
}
