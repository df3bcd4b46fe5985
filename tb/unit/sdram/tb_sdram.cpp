// Speed bridge testbench

#include <algorithm>
#include <array>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vbvm_speed_bridge.h"
#include "Vbvm_speed_bridge___024root.h"
#include "sdram.h"
#include "verilated.h"

namespace {

constexpr uint64_t PERIOD_PS = 7500;
constexpr uint32_t TAG_PIXEL = 0x0, TAG_SOF = 0x1, TAG_EOL = 0x2, TAG_EOF = 0x3, TAG_INFO = 0x4,
                   TAG_RESERVED = 0x5, TAG_ABORT = 0x8, TAG_NONE = 0xFF;
constexpr size_t FIFO_DEPTH = 1024;
constexpr uint64_t CYCLES_PER_MS = 133333;

int passed = 0;
int failed = 0;

// Command line, for the context of every bench
int argument_count = 0;
char** arguments = nullptr;

void check(bool ok, const std::string& name) {
    if (ok) {
        ++passed;
        std::printf("  pass  %s\n", name.c_str());
    } else {
        ++failed;
        std::printf("  FAIL  %s\n", name.c_str());
    }
}

uint32_t mix(uint32_t i) {
    uint32_t x = i * 0x9E3779B1u + 0x7F4A7C15u;
    x ^= x >> 15;
    x *= 0x2C1B3C6Du;
    x ^= x >> 12;
    return x;
}

// Frames that must be checked after a read-back carry {frame id, address} in
// legal luma codes, and their ids are then 7 bits wide
bool encoded_frames = false;

// Make pixel word i of a frame whose id can be read back from word 0
uint32_t pixel_data(uint32_t id, uint32_t i) {
    if (encoded_frames) return bfm::encoded_word(id, i);
    return ((id & 0xFFF) << 20 | i) ^ mix(i);
}
uint32_t frame_id_of(uint32_t word0) {
    uint32_t id = 0, address = 0;
    if (encoded_frames) return bfm::decode_word(word0, id, address) ? id : 0xFFFFFFFFu;
    return ((word0 ^ mix(0)) >> 20) & 0xFFF;
}

uint32_t position_tag(uint32_t i, uint32_t words_per_line, uint32_t lines) {
    uint32_t total = words_per_line * lines;
    if (i == 0) return TAG_SOF;
    if (i == total - 1) return TAG_EOF;
    if ((i + 1) % words_per_line == 0) return TAG_EOL;
    return TAG_PIXEL;
}

struct FrameRecord {
    uint32_t width = 0;
    uint32_t height = 0;
    int64_t  abort_at = -1;
    uint32_t abort_tag = TAG_ABORT;
    int      manager_number = -1;
    bool     lost = false;
    bool     delivered = false;
    bool     stored = false;
};

enum class Pace { RANDOM, LINE_RATE };

// Read-back FIFO entry kinds and refusal statuses
constexpr uint32_t KIND_DATA = 0x0, KIND_HEADER = 0x1;
constexpr uint32_t STATUS_GRANTED = 0, STATUS_RECORDING = 5, STATUS_NO_CLIP = 6, STATUS_SLOT_BEYOND = 7,
                   STATUS_RANGE_BEYOND = 8, STATUS_NOT_HELD = 9;
constexpr uint32_t CLIP_SLOTS = 20;
constexpr uint32_t RING_BASE = 20;

// Memory test mode, MEMTEST_CONTROL tests and MEMTEST_STATUS bits
constexpr uint32_t MODE_MEMTEST = 4;
constexpr uint32_t TEST_DQ = 1, TEST_ADDRESS = 2, TEST_DQM = 4, TEST_RANDOM = 8, TESTS_ALL = 0xF;
constexpr uint32_t MT_WAITING = 1, MT_READY = 2, MT_RUNNING = 4, MT_DONE = 8, MT_PASS = 16, MT_RANGE = 32,
                   MT_ABORTED = 64;

// A command at the SDRAM pins, with the word address in the model's order
struct PinCommand {
    uint64_t cycle;
    uint32_t command;
    uint32_t address;
};
constexpr size_t READBACK_DEPTH = 1024;

// A CLIP_READ as the USB bridge forwards it, with both flags formed at full width
struct ReadbackRequest {
    uint32_t tag = 0;
    uint32_t slot_word = 0;
    uint32_t offset = 0;
    uint32_t count = 0;
    bool upper_bits = false;
    // Source frame that a held slot must give back, or -1 for the slot's own contents
    int64_t held_frame = -1;

    bool slot_beyond() const { return slot_word > 23; }
    bool range_beyond() const { return upper_bits || offset + count > bfm::SLOT_WORDS; }
    uint32_t slot() const { return slot_word & 0x1F; }

    // {tag, slot_beyond, range_beyond, slot, offset, count}
    uint64_t data() const {
        return uint64_t(tag & 0xFF) << 47 | uint64_t(slot_beyond()) << 46 | uint64_t(range_beyond()) << 45 |
               uint64_t(slot()) << 40 | uint64_t(offset & 0xFFFFF) << 20 | (count & 0xFFFFF);
    }
};

struct ReadbackAnswer {
    ReadbackRequest request;
    bool header = false;
    bool header_right = true;
    uint32_t status = 0;
    uint32_t attempt = 0;
    uint32_t slot = 0;
    uint32_t words = 0;
    uint32_t bad_words = 0;
    bool complete = false;
    bool cut = false;
};

// Hold state as the frame-store rules give it, kept from the level the bench
// delivers and the grants and read ends at the manager's ports
struct HoldModel {
    uint32_t served = 0;
    bool armed = false;
    bool in_flight = false;
    bool held = false;
    bool readback = false;
    uint32_t out = 3;

    // Marked grant in flight, filled in from its frame information word
    uint32_t flight_number = 0;
    bool flight_seen = false;
    uint32_t flight_slot = 0;
    uint32_t flight_frame_number = 0;
    int64_t flight_id = -1;

    uint32_t held_number = 0;
    uint32_t held_slot = 0;
    uint32_t held_frame_number = 0;
    int64_t held_id = -1;

    // Counts for the report
    uint64_t marks = 0;
    uint64_t holds_made = 0;
    uint64_t rearms = 0;
    uint64_t serves = 0;

    bool lost() const { return served != 0 && !armed && !in_flight && !held; }
    uint32_t out_slot() const { return RING_BASE + out; }

    uint32_t status(bool level_waiting) const {
        uint32_t number = 0, slot = 0;
        if (held) number = held_frame_number, slot = held_slot;
        else if (in_flight) number = flight_frame_number, slot = flight_slot;
        return number | slot << 16 | served << 21 | uint32_t(armed) << 24 | uint32_t(in_flight) << 25 |
               uint32_t(held) << 26 | uint32_t(lost()) << 27 | uint32_t(held && readback) << 28 |
               uint32_t(level_waiting) << 29 | out << 30;
    }

    void sdram_reset() {
        armed = in_flight = held = readback = false;
        out = 3;
        flight_id = held_id = -1;
        flight_seen = false;
    }
};

std::string status_text(uint32_t s) {
    char text[160];
    std::snprintf(text, sizeof text,
                  "frame %u slot %u served %u armed %u flight %u held %u lost %u readback %u waiting %u out %u",
                  s & 0xFFFF, (s >> 16) & 0x1F, (s >> 21) & 3, (s >> 24) & 1, (s >> 25) & 1, (s >> 26) & 1,
                  (s >> 27) & 1, (s >> 28) & 1, (s >> 29) & 1, s >> 30);
    return text;
}

class Bench {
public:
    Bench(uint32_t seed, const char* name) : random_(seed), model_(bfm::SdramTiming(), seed) {
        // Pass the +verilator+ options to this context, because the model takes
        // its initial values from the context that it is built in.
        context_ = std::make_unique<VerilatedContext>();
        context_->commandArgs(argument_count, arguments);
        top_ = std::make_unique<Vbvm_speed_bridge>(context_.get(), name);
        const int fill = context_->randReset();
        std::printf("%s: flops and inputs start at %s\n", name,
                    fill == 0 ? "zero" : fill == 1 ? "all ones" :
                    ("random values, seed " + std::to_string(context_->randSeed())).c_str());

        // Drive the inputs with the SDRAM bundle in reset
        top_->clk = 0;
        top_->rst = 0;
        top_->rst_board = 0;
        top_->mode = 0;
        top_->replay_count = 0;
        top_->width = 240;
        top_->height = 240;
        top_->cap_valid = 0;
        top_->cap_data = 0;
        top_->cap_fifo_reset_req = 0;
        top_->pix_ready = 0;
        top_->pix_fifo_reset_req = 0;
        top_->rb_request_valid = 0;
        top_->rb_request_data = 0;
        top_->rb_fifo_open = 0;
        top_->rb_fifo_ready = 0;
        top_->rb_fifo_level = 0;
        top_->mt_start = 0;
        top_->mt_tests = 0;
        top_->mt_base = 0;
        top_->mt_count = 0;
        top_->mt_seed = 0;
        top_->pin_step_req = 0;
        top_->sdr_dq_i = 0;
        top_->eval();

        // Raise both resets from low, because Verilator applies an asynchronous
        // reset at once only on its edge
        top_->rst = 1;
        top_->rst_board = 1;
        top_->eval();
    }

    ~Bench() { top_->final(); }

    Vbvm_speed_bridge* top() { return top_.get(); }
    bfm::SdramModel& model() { return model_; }
    const bfm::SdramModel& model() const { return model_; }
    uint64_t cycle() const { return cycle_; }

    // Capture side settings
    Pace pace = Pace::RANDOM;
    double word_chance = 0.5;
    int gap_min = 200, gap_max = 2000;
    uint32_t width = 240, height = 240;
    // Frames cut short at abort_word by a tag-8 word, by a reserved tag, or by
    // the next frame's tag-1 word with no marker at all
    std::set<int64_t> abort_frames;
    std::set<int64_t> reserved_tag_frames;
    std::set<int64_t> unmarked_frames;
    int64_t abort_word = 0;
    size_t max_frames = SIZE_MAX;

    // Pixel side settings
    double ready_chance = 0.75;
    int drain_period = 0;

    // Frames are delivered in capture order, unless a replay repeats them
    bool ordered = true;

    // Start the source only once the SDRAM is ready
    bool hold_until_init = true;

    // Mode and replay count as programmed. In bvm_fpga they come through the
    // SDRAM bundle, whose destination reads zero from rst until it has sent
    // them again.
    uint32_t mode = 1;
    uint32_t replay_count = 0;

    // Board reset release in clk_sdram cycles after rst. rst_board follows
    // rst_core_board (two clk_core edges) through its own synchronizer, and
    // the bundle resends only after rst_core_board has ended. After an
    // SDRAM-domain reset alone the bundle request is already waiting.
    int board_release_lag = 5;
    int board_mode_lag = 14;
    int sdram_mode_lag = 3;

    // Slots and attempt the frame information word must carry (attempt -1 takes any)
    uint32_t slot_low = 20, slot_high = 23;
    int attempt = 0;

    // HOLD_REQUEST as programmed. It travels in the SDRAM bundle with the mode.
    uint32_t hold = 0;
    HoldModel holds;
    bool check_hold_status = true;
    uint64_t hold_errors = 0;
    uint64_t hold_status_checks = 0;
    uint64_t hold_too_close = 0;
    std::vector<uint32_t> delivered_hold;

    // Memory test inputs, held from the start pulse to the end of the run as
    // the register bundle holds them
    uint32_t memtest_tests = TESTS_ALL;
    uint32_t memtest_base = 0;
    uint32_t memtest_count = 0;
    uint32_t memtest_seed = 1;
    void start_memtest() { memtest_start_ = true; }

    // Pin clock step request, a level from the phase stepper
    bool step_request = false;

    // Frame store clients at the manager's ports, and the cycle each last ended
    bool writer_busy = false, reader_busy = false, readback_busy = false;
    uint64_t writer_end = 0, reader_end = 0, readback_end = 0;
    uint64_t mode_cycle = 0;

    // Commands at the pins, kept while a case asks for them
    bool log_commands = false;
    std::vector<PinCommand> commands;

    // Writer wait inside a window that a case opens
    bool wait_window = false;
    uint64_t writer_wait_window_max = 0;

    // Read-back side. The host pops one entry per two FT600 words, which is
    // 0.375 entries per clk_sdram cycle.
    double readback_drain = 0.375;
    bool readback_stalled = false;
    int readback_exchange = 8;
    std::vector<bool> slot_filled = std::vector<bool>(24, false);

    // Read-back results
    std::deque<ReadbackAnswer> answers;
    std::vector<ReadbackAnswer> answered;
    uint64_t readback_errors = 0;
    uint64_t readback_words = 0;
    uint64_t readback_offered_full = 0;
    uint64_t readback_offered_closed = 0;
    uint64_t readback_decisions = 0;
    uint64_t readback_grants = 0;
    uint64_t readback_done = 0;
    uint64_t readback_abort = 0;
    size_t readback_peak = 0;

    // Results
    std::vector<FrameRecord> frames;
    std::vector<uint32_t> delivered;
    std::vector<uint32_t> delivered_slot;
    std::vector<uint32_t> delivered_attempt;
    std::vector<bool> delivered_restart;
    std::vector<uint64_t> delivered_epoch;
    std::vector<int64_t> slot_frame = std::vector<int64_t>(24, -1);
    uint64_t errors = 0;
    size_t capture_max = 0;
    uint64_t backlog_max = 0;
    bool capture_overflow = false;
    bool port_in_reset_error = false;
    uint64_t writer_wait_max = 0;
    uint64_t pushed_words = 0;
    uint64_t written_base = 0;

    void reset(bool on) {
        if (on && !top_->rst) {
            ++epoch_;
            model_reset_pending_ = true;
            capture_fifo_.clear();
            pixel_fifo_.clear();
            top_->cap_valid = 0;
            abandon_frame();
            check_state_ = EXPECT_INFO;
            tag1_count_ = 0;
            for (auto& f : frames)
                if (!f.delivered) f.lost = true;
            readback_cut();
            holds.sdram_reset();
            expected_marks_.clear();
        }
        if (!on && top_->rst) {
            mode_wait_ = sdram_mode_lag;
            exchange_wait_ = readback_exchange;
            release_cycle_ = cycle_;
        }
        top_->rst = on;
        top_->eval();
    }

    // Assert rst and rst_board together, as the board reset does
    void board_reset(bool on) {
        if (on) {
            reset(true);
            holds.served = 0;
            top_->rst_board = 1;
            top_->eval();
            return;
        }

        // Release rst, then rst_board
        reset(false);
        mode_wait_ = board_mode_lag;
        run(board_release_lag);
        top_->rst_board = 0;
        top_->eval();
    }

    void pixel_fifo_reset(bool on) {
        if (on && !top_->pix_fifo_reset_req) {
            ++epoch_;
            pixel_fifo_.clear();
            if (check_state_ != EXPECT_INFO && current_ >= 0) frames[current_].lost = true;
            check_state_ = EXPECT_INFO;
            expected_marks_.clear();
        }
        top_->pix_fifo_reset_req = on;
        top_->pix_ready = 0;
        top_->eval();
    }

    // Empty the capture FIFO as its reset would, cutting the frame being sent
    void capture_fifo_reset(bool on) {
        if (on && !top_->cap_fifo_reset_req) {
            capture_fifo_.clear();
            abandon_frame();
            top_->cap_valid = 0;
        }
        top_->cap_fifo_reset_req = on;
        top_->eval();
    }

    // Lose the video between frames: the capture FIFO is reset and one whole
    // frame of the source goes by uncaptured
    void lose_video(uint64_t cycles) {
        capture_fifo_reset(true);
        FrameRecord missed;
        missed.width = width;
        missed.height = height;
        missed.lost = true;
        frames.push_back(missed);
        run(cycles);
        capture_fifo_reset(false);
    }

    int64_t source_frame() const { return source_frame_; }
    uint64_t source_left() const {
        if (source_frame_ < 0) return 0;
        const FrameRecord& f = frames[source_frame_];
        return f.width / 3 * f.height - source_index_;
    }
    bool reading_frame() const { return check_state_ == IN_FRAME; }
    uint32_t reading_slot() const { return info_slot_; }
    uint32_t writer_slot() const { return writing_slot_; }
    size_t readback_fifo_size() const { return readback_fifo_.size(); }
    uint64_t last_done_cycle() const { return done_cycle_; }
    uint64_t last_attempt_cycle() const { return attempt_cycle_; }
    bool protocol_error() const { return top_->rootp->bvm_speed_bridge__DOT__u_readback__DOT__protocol_error; }

    // Queue a request for the next cycle; a request the reader must drop gets no answer
    void send_readback(const ReadbackRequest& request, bool answered = true) {
        request_pending_ = true;
        request_ = request;
        request_slot_ = request.slot_word;
        if (answered) {
            ReadbackAnswer a;
            a.request = request;
            answers.push_back(a);
        }
    }

    // Empty the FIFO and cut the answers still owed, as the reset exchange does
    void readback_cut() {
        readback_fifo_.clear();
        pop_history_.clear();
        readback_pushed_ = readback_popped_ = 0;
        while (!answers.empty()) {
            answers.front().cut = true;
            answered.push_back(answers.front());
            answers.pop_front();
        }
    }

    // Run the FIFO's reset exchange for some cycles, as a reset of the USB side does
    void readback_exchange_for(uint64_t cycles) {
        readback_cut();
        exchange_wait_ = cycles;
        top_->rb_fifo_open = 0;
        top_->rb_fifo_ready = 0;
        top_->eval();
    }

    // Give the word a slot holds: the frame written there, or the backdoor fill beyond it
    bool expected_slot_word(uint32_t slot, uint32_t address, uint32_t& value) const {
        const int64_t id = slot < slot_frame.size() ? slot_frame[slot] : -1;
        if (id >= 0 && id < static_cast<int64_t>(frames.size())) {
            const FrameRecord& f = frames[id];
            if (address < f.width / 3 * f.height) {
                value = bfm::encoded_word(static_cast<uint32_t>(id), address);
                return true;
            }
        }
        if (slot < slot_filled.size() && slot_filled[slot]) {
            value = bfm::encoded_word(slot, address);
            return true;
        }
        return false;
    }

    void run(uint64_t cycles) {
        for (uint64_t n = 0; n < cycles; ++n) step();
    }

    void step() {
        auto* t = top_.get();

        // Sample outputs and complete transfers
        bfm::SdramPins pins = bfm::sdram_pins(t);
        bool cap_taken = t->cap_valid && t->cap_ready;
        bool pix_taken = t->pix_valid && t->pix_ready;
        uint64_t pix_word = t->pix_data;
        bool frame_asked = t->rootp->bvm_speed_bridge__DOT__u_writer__DOT__wr_start;
        uint32_t asked_word = t->rootp->bvm_speed_bridge__DOT__u_writer__DOT__head_data;
        track_slots();
        if (t->rst && (t->cap_ready || t->pix_valid || t->rb_fifo_valid)) port_in_reset_error = true;
        track_writer_wait();
        bool rb_taken = t->rb_fifo_valid && t->rb_fifo_ready;
        uint64_t rb_entry = t->rb_fifo_data;
        if (t->rb_fifo_valid && !t->rb_fifo_ready && t->rb_fifo_open) ++readback_offered_full;
        if (t->rb_fifo_valid && !t->rb_fifo_open) ++readback_offered_closed;
        track_manager();
        track_clients();
        track_holds();
        note_reads();
        watch_pins(pins);

        model_.sample(pins, cycle_ * PERIOD_PS);

        // The pin registers reset synchronously, so the command they hold still reaches the SDRAM
        if (model_reset_pending_) {
            model_.controller_reset();
            model_reset_pending_ = false;
        }
        t->clk = 1;
        t->eval();
        ++cycle_;

        if (cap_taken) take_capture();
        if (rb_taken) push_readback(rb_entry);
        if (frame_asked) number_frame(asked_word);
        if (pix_taken) {
            if (drain_period > 0) {
                pixel_fifo_.push_back(pix_word);
            } else {
                check_word(pix_word);
            }
        }

        // Drive new inputs
        produce_capture();
        if (drain_period > 0 && !pixel_fifo_.empty() && cycle_ % drain_period == 0) {
            check_word(pixel_fifo_.front());
            pixel_fifo_.pop_front();
        }
        if (capture_fifo_.empty()) {
            t->cap_valid = 0;
        } else {
            t->cap_valid = 1;
            t->cap_data = capture_fifo_.front();
        }
        if (drain_period > 0)
            t->pix_ready = pixel_fifo_.size() < FIFO_DEPTH && !t->pix_fifo_reset_req;
        else
            t->pix_ready = uniform_() < ready_chance && !t->pix_fifo_reset_req;
        t->sdr_dq_i = model_.drive();
        drive_readback();

        // Deliver the mode and replay count as the SDRAM bundle does
        if (mode_wait_ > 0) --mode_wait_;
        bool bundle_valid = !t->rst && mode_wait_ == 0;
        t->mode = bundle_valid ? mode : 0;
        t->replay_count = bundle_valid ? replay_count : 0;
        t->hold_level = bundle_valid ? hold : 0;
        t->hold_valid = bundle_valid;
        if (t->mode != delivered_mode_) mode_cycle = cycle_;
        delivered_mode_ = t->mode;
        t->mt_start = memtest_start_;
        memtest_start_ = false;
        t->mt_tests = memtest_tests;
        t->mt_base = memtest_base;
        t->mt_count = memtest_count;
        t->mt_seed = memtest_seed;
        t->pin_step_req = step_request;
        t->eval();

        t->clk = 0;
        t->eval();
    }

    void report_errors() const {
        if (errors) std::printf("  %llu data or tag errors\n", (unsigned long long)errors);
    }

    uint32_t hold_status() const { return top_->hold_status; }

    // A change of the level so close to a grant or a read end that the rules
    // do not say which comes first
    bool near(uint64_t then) const { return cycle_ >= then && cycle_ - then < 4; }

private:
    enum CheckState { EXPECT_INFO, EXPECT_FIRST, IN_FRAME };

    std::mt19937 random_;
    std::uniform_real_distribution<double> uniform_dist_{0.0, 1.0};
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vbvm_speed_bridge> top_;
    bfm::SdramModel model_;
    uint64_t cycle_ = 0;
    bool model_reset_pending_ = false;
    int mode_wait_ = 0;
    uint32_t delivered_mode_ = 0;
    bool memtest_start_ = false;
    std::array<uint32_t, 4> open_row_{};

    std::deque<uint64_t> capture_fifo_;
    std::deque<uint64_t> pixel_fifo_;

    // Source state
    int64_t  source_frame_ = -1;
    uint32_t source_index_ = 0;
    int64_t  source_gap_ = 100;
    uint64_t video_phase_ = 0;
    uint32_t video_clock_ = 0;
    uint32_t video_line_ = 0;

    // Checker state
    CheckState check_state_ = EXPECT_INFO;
    int64_t  current_ = -1;
    uint32_t check_index_ = 0;
    uint32_t info_slot_ = 0;
    uint32_t info_number_ = 0;
    uint32_t info_attempt_ = 0;
    bool     info_restart_ = false;
    uint32_t info_hold_ = 0;
    uint64_t info_epoch_ = 0;
    uint64_t epoch_ = 0;
    int      tag1_count_ = 0;
    uint64_t writer_wait_ = 0;

    // Read-back state
    uint64_t done_cycle_ = 0;
    uint64_t attempt_cycle_ = 0;
    uint32_t status_attempt_ = 0;
    std::deque<uint64_t> readback_fifo_;
    std::deque<uint64_t> pop_history_;
    uint64_t readback_pushed_ = 0;
    uint64_t readback_popped_ = 0;
    uint64_t exchange_wait_ = 0;
    bool pushed_now_ = false;
    bool request_pending_ = false;
    ReadbackRequest request_;
    uint32_t request_slot_ = 0;

    // Hold tracking
    std::deque<uint32_t> expected_marks_;
    uint64_t release_cycle_ = 0;
    uint64_t hold_event_ = 0;
    uint64_t level_change_ = 0;
    uint64_t ring_grant_ = ~0ull;
    uint64_t serve_cycle_ = ~0ull;
    uint64_t marked_end_ = ~0ull;
    uint32_t level_seen_ = 0;
    bool level_valid_seen_ = false;
    bool memtest_seen_ = false;
    bool flight_id_due_ = false;

    double uniform_() { return uniform_dist_(random_); }

    void readback_error(const std::string& text) {
        if (++readback_errors <= 10)
            std::printf("  read-back error at cycle %llu: %s\n", (unsigned long long)cycle_, text.c_str());
    }

    // Count the manager's read-back events at its ports
    void track_manager() {
        auto* root = top_->rootp;
        if (root->bvm_speed_bridge__DOT__u_manager__DOT__rb_decision) {
            ++readback_decisions;
            if (root->bvm_speed_bridge__DOT__u_manager__DOT__rb_grant) ++readback_grants;
        }
        if (root->bvm_speed_bridge__DOT__u_manager__DOT__rb_done) {
            ++readback_done;
            done_cycle_ = cycle_;
        }
        if (root->bvm_speed_bridge__DOT__u_manager__DOT__rb_abort) ++readback_abort;
        const uint32_t attempt = (top_->store_status >> 8) & 0xFF;
        if (attempt != status_attempt_) attempt_cycle_ = cycle_;
        status_attempt_ = attempt;
    }

    // Follow which frame store client holds a slot, from the manager's ports
    void track_clients() {
        auto* root = top_->rootp;
        if (top_->rst) {
            writer_busy = reader_busy = readback_busy = false;
            return;
        }
        if (root->bvm_speed_bridge__DOT__u_writer__DOT__wr_decision &&
            root->bvm_speed_bridge__DOT__u_writer__DOT__wr_accept)
            writer_busy = true;
        if (root->bvm_speed_bridge__DOT__u_writer__DOT__wr_done || root->bvm_speed_bridge__DOT__u_writer__DOT__wr_abort) {
            if (writer_busy) writer_end = cycle_;
            writer_busy = false;
        }
        if (root->bvm_speed_bridge__DOT__u_manager__DOT__rd_grant) reader_busy = true;
        if (root->bvm_speed_bridge__DOT__u_manager__DOT__rd_done || root->bvm_speed_bridge__DOT__u_manager__DOT__rd_abort) {
            reader_end = cycle_;
            reader_busy = false;
        }
        if (root->bvm_speed_bridge__DOT__u_manager__DOT__rb_decision &&
            root->bvm_speed_bridge__DOT__u_manager__DOT__rb_grant)
            readback_busy = true;
        if (root->bvm_speed_bridge__DOT__u_manager__DOT__rb_done || root->bvm_speed_bridge__DOT__u_manager__DOT__rb_abort) {
            readback_end = cycle_;
            readback_busy = false;
        }
    }

    // Follow the row each bank has open, and keep each command while a case asks
    void watch_pins(const bfm::SdramPins& p) {
        if (!p.cke || p.cs_n) return;
        const uint32_t command = (p.ras_n << 2) | (p.cas_n << 1) | p.we_n;
        if (command == 0b111) return;
        if (command == 0b011) open_row_[p.ba & 3] = p.a & 0x1FFF;
        const uint32_t address = open_row_[p.ba & 3] << 11 | (p.ba & 3) << 9 | (p.a & 0x1FF);
        if (log_commands) commands.push_back({cycle_, command, address});
    }

    void hold_error(const std::string& text) {
        if (++hold_errors <= 12) std::printf("  hold error at cycle %llu: %s\n", (unsigned long long)cycle_, text.c_str());
    }

    void too_close(const std::string& text) {
        if (++hold_too_close <= 5)
            std::printf("  stimulus too close to call at cycle %llu: %s\n", (unsigned long long)cycle_, text.c_str());
    }

    // Apply the hold rules to this cycle's events: a grant first, then a read
    // end, the read-back of the held slot, and last the level
    void track_holds() {
        auto* t = top_.get();
        auto* root = t->rootp;
        if (t->rst) {
            hold_event_ = cycle_;
            return;
        }
        const bool level_valid = t->hold_valid;
        const uint32_t level = t->hold_level;

        // Entering the memory test loses the held frame and the armed number
        const bool memtest = t->mode == MODE_MEMTEST;
        if (memtest && !memtest_seen_) {
            holds.held = holds.armed = false;
            holds.held_id = -1;
            hold_event_ = cycle_;
        }
        memtest_seen_ = memtest;
        if (level_valid != level_valid_seen_ || level != level_seen_) {
            level_change_ = hold_event_ = cycle_;
            if (near(marked_end_)) too_close("level changed beside the end of a marked read");
        }
        level_valid_seen_ = level_valid;
        level_seen_ = level;

        // Mark a ring grant while armed
        const bool grant = root->bvm_speed_bridge__DOT__u_manager__DOT__rd_grant;
        const uint32_t slot = root->bvm_speed_bridge__DOT__u_manager__DOT__rd_slot;
        bool marked_now = false;
        if (grant) {
            uint32_t mark = 0;
            if (slot >= RING_BASE) {
                ring_grant_ = cycle_;
                if (near(serve_cycle_)) too_close("ring grant beside a serve");
                if (holds.armed) {
                    mark = holds.served;
                    holds.armed = false;
                    holds.in_flight = true;
                    holds.flight_number = mark;
                    holds.flight_seen = false;
                    holds.flight_id = -1;
                    ++holds.marks;
                    marked_now = true;
                    hold_event_ = cycle_;
                }
            }
            expected_marks_.push_back(mark);
        }

        // Judge the end of a marked read against the level
        const bool done = root->bvm_speed_bridge__DOT__u_manager__DOT__rd_done;
        const bool abort = root->bvm_speed_bridge__DOT__u_manager__DOT__rd_abort;
        if ((done || abort) && holds.in_flight && !marked_now) {
            marked_end_ = hold_event_ = cycle_;
            if (near(level_change_)) too_close("end of a marked read beside a level change");
            const bool equal = level_valid && level == holds.flight_number;
            if (equal && done && !abort && !memtest) {
                if (!holds.flight_seen) hold_error("marked read ended whole before its information word");
                if (holds.flight_id < 0 || slot_frame.at(holds.flight_slot) != holds.flight_id)
                    hold_error("marked frame " + std::to_string(holds.flight_id) + " was not stored in slot " +
                               std::to_string(holds.flight_slot));
                holds.held = true;
                holds.held_number = holds.flight_number;
                holds.held_slot = holds.flight_slot;
                holds.held_frame_number = holds.flight_frame_number;
                holds.held_id = holds.flight_id;
                holds.out = holds.flight_slot - RING_BASE;
                ++holds.holds_made;
            } else if (equal && !memtest) {
                holds.armed = true;
                ++holds.rearms;
            }
            holds.in_flight = false;
        }

        // Follow a read-back of the held slot
        const bool decided = root->bvm_speed_bridge__DOT__u_manager__DOT__rb_decision;
        const bool readback_granted = root->bvm_speed_bridge__DOT__u_manager__DOT__rb_grant;
        bool readback_now = false;
        if (decided && readback_granted && holds.held && request_slot_ == holds.out_slot()) {
            holds.readback = true;
            readback_now = true;
            hold_event_ = cycle_;
        }
        if ((root->bvm_speed_bridge__DOT__u_manager__DOT__rb_done ||
             root->bvm_speed_bridge__DOT__u_manager__DOT__rb_abort) && holds.readback) {
            holds.readback = false;
            hold_event_ = cycle_;
        }

        // Serve a new level
        if (level_valid && level != holds.served && !holds.in_flight && !marked_now &&
            !(holds.held && (holds.readback || readback_now))) {
            if (near(ring_grant_)) too_close("serve beside a ring grant");
            holds.held = false;
            holds.held_id = -1;
            holds.served = level;
            holds.armed = level != 0;
            ++holds.serves;
            serve_cycle_ = hold_event_ = cycle_;
        }

        // Compare HOLD_STATUS once the rules have settled
        const bool settled = cycle_ - hold_event_ >= 8 && cycle_ - release_cycle_ >= 8 &&
                             (!holds.in_flight || holds.flight_seen);
        if (check_hold_status && settled) {
            ++hold_status_checks;
            const uint32_t want = holds.status(level_valid && level != holds.served);
            const uint32_t got = t->hold_status;
            if (got != want) {
                hold_error("HOLD_STATUS " + status_text(got) + ", expected " + status_text(want));
                hold_event_ = cycle_;
            }
        }
    }

    // Tell the model which client each READ that the controller issues belongs to
    void note_reads() {
        auto* root = top_->rootp;
        if (root->bvm_speed_bridge__DOT__u_ctrl__DOT__cmd == 0x5)
            model_.note_read(root->bvm_speed_bridge__DOT__u_ctrl__DOT__cur_kind == 0);
    }

    void push_readback(uint64_t entry) {
        if (readback_fifo_.size() >= READBACK_DEPTH) {
            readback_error("entry written into a full FIFO");
            return;
        }
        readback_fifo_.push_back(entry);
        ++readback_pushed_;
        pushed_now_ = true;
        readback_peak = std::max(readback_peak, readback_fifo_.size());
    }

    // Check one entry against the answer the request is owed
    void check_entry(uint64_t entry) {
        const uint32_t kind = entry >> 32;
        const uint32_t payload = static_cast<uint32_t>(entry);
        if (answers.empty()) {
            readback_error("entry kind " + std::to_string(kind) + " with no request open");
            return;
        }
        ReadbackAnswer& a = answers.front();
        char text[200];
        if (!a.header) {
            if (kind != KIND_HEADER) {
                std::snprintf(text, sizeof text, "tag %02x: entry kind %u ahead of the header", a.request.tag, kind);
                readback_error(text);
                return;
            }
            a.header = true;
            a.status = (payload >> 20) & 0xF;
            a.attempt = (payload >> 8) & 0xFF;
            a.slot = payload & 0x1F;
            if ((payload >> 24) != a.request.tag || ((payload >> 16) & 0xF) != 0 || ((payload >> 5) & 7) != 0) {
                std::snprintf(text, sizeof text, "tag %02x: header %08x", a.request.tag, payload);
                readback_error(text);
                a.header_right = false;
            }
            if (a.status == STATUS_GRANTED && a.slot != a.request.slot()) {
                std::snprintf(text, sizeof text, "tag %02x: granted header names slot %u", a.request.tag, a.slot);
                readback_error(text);
                a.header_right = false;
            }
            if (a.status != STATUS_GRANTED || a.request.count == 0) a.complete = true;
        } else if (kind != KIND_DATA) {
            std::snprintf(text, sizeof text, "tag %02x: entry kind %u after %u data words", a.request.tag, kind,
                          a.words);
            readback_error(text);
            return;
        } else {
            const uint32_t address = a.request.offset + a.words;
            uint32_t expected = 0;
            bool known = expected_slot_word(a.request.slot(), address, expected);
            if (a.request.held_frame >= 0) {
                const FrameRecord& f = frames.at(a.request.held_frame);
                known = address < f.width / 3 * f.height;
                expected = bfm::encoded_word(static_cast<uint32_t>(a.request.held_frame), address);
            }
            if (!known || payload != expected) {
                uint32_t id = 0, at = 0;
                const bool decoded = bfm::decode_word(payload, id, at);
                std::snprintf(text, sizeof text, "tag %02x slot %u word %u: %08x (%s id %u address %u), expected %08x",
                              a.request.tag, a.request.slot(), address, payload, decoded ? "" : "not encoded,",
                              id, at, expected);
                if (++a.bad_words <= 3) readback_error(text);
            }
            ++readback_words;
            if (++a.words == a.request.count) a.complete = true;
        }
        if (a.complete) {
            answered.push_back(a);
            answers.pop_front();
        }
    }

    // Pop entries as the host does, then drive the write side of the FIFO
    void drive_readback() {
        auto* t = top_.get();
        bool popped = false;
        if (!readback_stalled && !readback_fifo_.empty() && uniform_() < readback_drain) {
            check_entry(readback_fifo_.front());
            readback_fifo_.pop_front();
            popped = true;
        }

        // The write side sees the read pointer through its synchronizer, so its level lags the pops
        pop_history_.push_back(popped);
        if (pop_history_.size() > 4) {
            readback_popped_ += pop_history_.front();
            pop_history_.pop_front();
        }

        // Register ready from the level before this cycle's write, keeping one word in reserve
        if (exchange_wait_ > 0 && !t->rst) --exchange_wait_;
        const bool open = !t->rst && exchange_wait_ == 0;
        const uint64_t level = readback_pushed_ - readback_popped_;
        t->rb_fifo_open = open;
        t->rb_fifo_ready = open && level - pushed_now_ < READBACK_DEPTH - 1;
        t->rb_fifo_level = open ? static_cast<uint32_t>(level) : 0;
        pushed_now_ = false;

        t->rb_request_valid = 0;
        if (request_pending_ && open) {
            t->rb_request_valid = 1;
            t->rb_request_data = request_.data();
            request_pending_ = false;
        }
    }

    void error(const std::string& text) {
        if (++errors <= 10) std::printf("  error at cycle %llu: %s\n", (unsigned long long)cycle_, text.c_str());
    }

    void track_writer_wait() {
        auto* root = top_->rootp;
        bool valid = root->bvm_speed_bridge__DOT__write_valid;
        bool ready = root->bvm_speed_bridge__DOT__write_ready;
        if (valid && !ready) {
            ++writer_wait_;
            if (writer_wait_ > writer_wait_max) writer_wait_max = writer_wait_;
            if (wait_window && writer_wait_ > writer_wait_window_max) writer_wait_window_max = writer_wait_;
        } else {
            writer_wait_ = 0;
        }
    }

    // Follow which source frame each slot holds, from the writer's side of the manager
    int64_t asked_id_ = -1;
    int64_t writing_id_ = -1;
    uint32_t writing_slot_ = 0;

    void track_slots() {
        auto* root = top_->rootp;
        if (root->bvm_speed_bridge__DOT__u_writer__DOT__wr_decision &&
            root->bvm_speed_bridge__DOT__u_writer__DOT__wr_accept) {
            writing_id_ = asked_id_;
            writing_slot_ = root->bvm_speed_bridge__DOT__u_writer__DOT__wr_slot;
            slot_frame.at(writing_slot_) = -1;
            if (writing_slot_ >= RING_BASE && writing_slot_ == holds.out_slot())
                hold_error("writer given slot " + std::to_string(writing_slot_) + ", the out slot" +
                           (holds.held ? " (held)" : " (spare)"));
        }
        if (root->bvm_speed_bridge__DOT__u_writer__DOT__wr_done && writing_id_ >= 0) {
            if (writing_id_ < static_cast<int64_t>(frames.size())) frames[writing_id_].stored = true;
            slot_frame.at(writing_slot_) = writing_id_;
            writing_id_ = -1;
        }
        if (root->bvm_speed_bridge__DOT__u_writer__DOT__wr_abort) writing_id_ = -1;
    }

    void abandon_frame() {
        if (source_frame_ >= 0 && source_index_ > 0) frames[source_frame_].lost = true;
        source_frame_ = -1;
        source_gap_ = 0;
    }

    void push_capture(uint64_t word) {
        if (capture_fifo_.size() >= FIFO_DEPTH) {
            capture_overflow = true;
            return;
        }
        capture_fifo_.push_back(word);
        ++pushed_words;
        if (capture_fifo_.size() > capture_max) capture_max = capture_fifo_.size();
        uint64_t written = model_.write_words() - written_base;
        if (pushed_words > written && pushed_words - written > backlog_max) backlog_max = pushed_words - written;
    }

    void start_frame() {
        FrameRecord f;
        f.width = width;
        f.height = height;
        const int64_t id = static_cast<int64_t>(frames.size());
        if (abort_frames.count(id)) f.abort_at = abort_word;
        if (reserved_tag_frames.count(id)) f.abort_at = abort_word, f.abort_tag = TAG_RESERVED;
        if (unmarked_frames.count(id)) f.abort_at = abort_word, f.abort_tag = TAG_NONE;
        frames.push_back(f);
        source_frame_ = frames.size() - 1;
        source_index_ = 0;
    }

    // Emit the next word of the current frame
    void emit_word() {
        FrameRecord& f = frames[source_frame_];
        uint32_t words_per_line = f.width / 3;
        uint32_t total = words_per_line * f.height;
        if (f.abort_at >= 0 && source_index_ == f.abort_at) {
            if (f.abort_tag != TAG_NONE) push_capture(static_cast<uint64_t>(f.abort_tag) << 32 | 2);
            source_frame_ = -1;
            source_gap_ = gap_min + random_() % (gap_max - gap_min + 1);
            return;
        }
        uint64_t tag = position_tag(source_index_, words_per_line, f.height);
        push_capture(tag << 32 | pixel_data(source_frame_, source_index_));
        if (++source_index_ == total) {
            source_frame_ = -1;
            source_gap_ = gap_min + random_() % (gap_max - gap_min + 1);
        }
    }

    void produce_capture() {
        if (top_->rst || top_->cap_fifo_reset_req) return;
        if (hold_until_init) {
            if (!top_->init_done) return;
            hold_until_init = false;
        }
        if (pace == Pace::RANDOM) {
            if (source_frame_ < 0) {
                if (frames.size() >= max_frames) return;
                if (source_gap_ > 0) {
                    --source_gap_;
                    return;
                }
                start_frame();
            }
            if (uniform_() < word_chance) emit_word();
            return;
        }

        // Advance the 148.5 MHz video timing by 7.5 ns (891/800 video clocks)
        video_phase_ += 891;
        while (video_phase_ >= 800) {
            video_phase_ -= 800;
            if (video_clock_ == 0 && video_line_ == 0) start_frame();
            if (video_line_ < height && video_clock_ < width && video_clock_ % 3 == 2 && source_frame_ >= 0)
                emit_word();
            if (++video_clock_ == 2200) {
                video_clock_ = 0;
                if (++video_line_ == 1125) video_line_ = 0;
            }
        }
    }

    void take_capture() { capture_fifo_.pop_front(); }

    // Take a 7-bit id of an encoded frame as the latest frame that carries it
    uint32_t resolve_id(uint32_t id) const {
        if (!encoded_frames || id > 0x7F || frames.empty()) return id;
        uint32_t last = static_cast<uint32_t>(frames.size() - 1);
        uint32_t candidate = (last & ~0x7Fu) | id;
        return candidate > last ? candidate - 0x80 : candidate;
    }

    // The slot manager numbers every frame the writer asks about
    void number_frame(uint32_t first_word) {
        uint32_t id = resolve_id(frame_id_of(first_word));
        if (id < frames.size()) frames[id].manager_number = tag1_count_;
        asked_id_ = id;
        ++tag1_count_;
    }

    void check_word(uint64_t word) {
        uint32_t tag = word >> 32;
        uint32_t data = static_cast<uint32_t>(word);
        switch (check_state_) {
            case EXPECT_INFO:
                if (tag != TAG_INFO) {
                    error("expected a frame information word, got tag " + std::to_string(tag));
                    return;
                }
                info_slot_ = (data >> 16) & 0x1F;
                info_number_ = data & 0xFFFF;
                info_attempt_ = data >> 24;
                info_restart_ = (data >> 23) & 1;
                info_epoch_ = epoch_;
                info_hold_ = (data >> 21) & 3;
                {
                    uint32_t want = 0;
                    if (!expected_marks_.empty()) {
                        want = expected_marks_.front();
                        expected_marks_.pop_front();
                    }
                    if (info_hold_ != want)
                        error("frame information bits 22:21 read " + std::to_string(info_hold_) + ", expected " +
                              std::to_string(want));
                    if (want && holds.in_flight && !holds.flight_seen) {
                        holds.flight_seen = true;
                        holds.flight_slot = info_slot_;
                        holds.flight_frame_number = info_number_;
                        flight_id_due_ = true;
                    }
                    if (info_slot_ >= RING_BASE && info_slot_ == holds.out_slot())
                        hold_error("slot " + std::to_string(info_slot_) + " granted while it is the out slot");
                }
                if (attempt >= 0 && info_attempt_ != static_cast<uint32_t>(attempt))
                    error("attempt " + std::to_string(info_attempt_));
                check_state_ = EXPECT_FIRST;
                return;
            case EXPECT_FIRST: {
                if (tag != TAG_SOF) {
                    error("expected the first word of a frame, got tag " + std::to_string(tag));
                    check_state_ = EXPECT_INFO;
                    return;
                }
                uint32_t id = resolve_id(frame_id_of(data));
                if (id >= frames.size()) {
                    error("unknown frame id " + std::to_string(id));
                    check_state_ = EXPECT_INFO;
                    return;
                }
                FrameRecord& f = frames[id];
                if (flight_id_due_) holds.flight_id = id;
                flight_id_due_ = false;
                if (f.abort_at >= 0) error("aborted frame " + std::to_string(id) + " delivered");
                if (f.manager_number < 0 || static_cast<uint32_t>(f.manager_number) != info_number_)
                    error("frame number " + std::to_string(info_number_) + " for frame " + std::to_string(id));
                if (info_slot_ < slot_low || info_slot_ > slot_high) error("slot " + std::to_string(info_slot_));
                if (ordered && !delivered.empty() && delivered.back() >= id) error("frames out of order");
                current_ = id;
                check_index_ = 0;
                check_state_ = IN_FRAME;
                break;
            }
            case IN_FRAME:
                break;
        }

        FrameRecord& f = frames[current_];
        uint32_t words_per_line = f.width / 3;
        uint32_t expected_tag = position_tag(check_index_, words_per_line, f.height);
        uint32_t expected = pixel_data(current_, check_index_);
        if (tag != expected_tag || data != expected) {
            char text[160];
            std::snprintf(text, sizeof text, "frame %lld word %u: tag %u data %08x, expected tag %u data %08x",
                          (long long)current_, check_index_, tag, data, expected_tag, expected);
            error(text);
        }
        if (++check_index_ == words_per_line * f.height) {
            f.delivered = true;
            delivered.push_back(current_);
            delivered_slot.push_back(info_slot_);
            delivered_attempt.push_back(info_attempt_);
            delivered_restart.push_back(info_restart_);
            delivered_hold.push_back(info_hold_);
            delivered_epoch.push_back(info_epoch_);
            check_state_ = EXPECT_INFO;
        }
    }
};

// Count refreshes in each whole 1 ms window between two times
bool refresh_windows(const std::vector<uint64_t>& times, uint64_t from_ps, uint64_t to_ps, uint64_t& worst) {
    uint64_t window = CYCLES_PER_MS * PERIOD_PS;
    worst = ~0ull;
    for (uint64_t start = from_ps; start + window <= to_ps; start += window) {
        uint64_t count = 0;
        for (uint64_t at : times)
            if (at >= start && at < start + window) ++count;
        if (count < worst) worst = count;
    }
    return worst != ~0ull && worst >= 128;
}

void wait_for_init(Bench& bench, const char* label) {
    uint64_t start = bench.cycle();
    while (!bench.top()->init_done && bench.cycle() - start < 40000) bench.step();
    std::printf("%s: SDRAM initialized after %llu cycles\n", label, (unsigned long long)(bench.cycle() - start));
}

void continuous_test(uint32_t seed, uint32_t width, uint32_t height) {
    std::printf("continuous mode, %ux%u frames, seed %u\n", width, height, seed);
    Bench bench(seed, "continuous");
    auto* top = bench.top();
    top->width = width;
    top->height = height;
    bench.width = width;
    bench.height = height;
    // Frame 6 is stored when it is cut short, and frames 8, 10 and 12 are refused
    bench.abort_frames = {6, 8};
    bench.unmarked_frames = {10};
    bench.reserved_tag_frames = {12};
    bench.abort_word = 9000;

    bench.board_reset(true);
    bench.run(20);
    check(bench.top()->cap_ready == 0 && bench.top()->pix_valid == 0, "ports closed in reset");
    bench.board_reset(false);
    wait_for_init(bench, "continuous");
    check(top->init_done, "initialization finishes");
    uint64_t refresh_from = bench.cycle() * PERIOD_PS;

    // Send 20 frames with gaps and two aborted frames, then leave time to
    // read the last one at about one word in four cycles
    std::printf("continuous: streaming frames\n");
    uint64_t frame_words = width / 3 * height;
    bench.max_frames = 20;
    while (bench.frames.size() < 20 || bench.source_frame() >= 0) bench.step();
    bench.run(6 * frame_words);
    uint64_t refresh_to = bench.cycle() * PERIOD_PS;
    std::printf("continuous: %zu frames sent, %zu delivered, %llu cycles\n", bench.frames.size(),
                bench.delivered.size(), (unsigned long long)bench.cycle());

    // The manager takes a frame when its phase is 0, counts three starts per
    // phase cycle, and returns to phase 0 after an aborted frame, stored or not.
    std::vector<int> by_number(bench.frames.size() + 1, -1);
    for (size_t id = 0; id < bench.frames.size(); ++id)
        if (bench.frames[id].manager_number >= 0 && bench.frames[id].manager_number < (int)by_number.size())
            by_number[bench.frames[id].manager_number] = id;
    size_t expected = 0, missing = 0;
    bool third_rule = true;
    int phase = 0;
    std::vector<bool> stored_by_rule(bench.frames.size(), false);
    for (int id : by_number) {
        if (id < 0) break;
        const FrameRecord& f = bench.frames[id];
        bool taken = (phase == 0);
        phase = taken ? 1 : (phase == 2 ? 0 : phase + 1);
        if (f.abort_at >= 0) phase = 0;
        if (f.delivered && !taken) third_rule = false;
        bool complete = f.abort_at < 0 && !f.lost;
        stored_by_rule[id] = taken && complete;
        if (taken && complete) {
            ++expected;
            if (!f.delivered) {
                ++missing;
                std::printf("  frame %d (number %d) stored but not delivered\n", id, f.manager_number);
            }
        }
    }
    bench.report_errors();
    check(bench.errors == 0, "every word and tag matches");
    check(third_rule, "only every third frame is delivered, counted from the last abort");
    check(expected >= 4 && missing == 0,
          "every stored frame delivered (" + std::to_string(expected) + " expected)");
    check(!bench.frames[6].delivered && bench.frames[6].manager_number == 6, "aborted frame not delivered");

    // The first delivered frame restarts the chain, and each later one
    // continues it only if no frame between the two was stored, aborted or lost
    bool restarts_right = !bench.delivered.empty() && bench.delivered_restart[0];
    int continued = 0, restarted = 1;
    for (size_t k = 1; k < bench.delivered.size(); ++k) {
        bool follows = bench.delivered_epoch[k] == bench.delivered_epoch[k - 1];
        for (uint32_t id = bench.delivered[k - 1] + 1; id < bench.delivered[k]; ++id) {
            const FrameRecord& f = bench.frames[id];
            if (stored_by_rule[id] || f.abort_at >= 0 || f.lost) follows = false;
        }
        if (bench.delivered_restart[k] == follows) {
            restarts_right = false;
            std::printf("  frame %u delivered with restart %d after frame %u\n", bench.delivered[k],
                        int(bench.delivered_restart[k]), bench.delivered[k - 1]);
        }
        (follows ? continued : restarted)++;
    }
    check(restarts_right && continued >= 2 && restarted >= 2,
          "restart bit of every delivered frame (" + std::to_string(continued) + " continue, " +
              std::to_string(restarted) + " restart)");
    check(!bench.frames[8].stored && bench.frames[9].stored,
          "the start after a refused frame cut by a tag-8 word is stored");
    check(!bench.frames[10].stored && bench.frames[11].stored,
          "the start after a refused frame cut with no marker is stored");
    check(!bench.frames[12].stored && bench.frames[13].stored,
          "the start after a refused frame cut by a reserved tag is stored");
    check(top->frames_stored == bench.delivered.size() || top->frames_stored == bench.delivered.size() + 1,
          "FRAMES_STORED " + std::to_string(top->frames_stored));
    check(top->frames_read == bench.delivered.size(), "FRAMES_READ " + std::to_string(top->frames_read));

    uint64_t worst = 0;
    bool windows = refresh_windows(bench.model().refresh_times(), refresh_from, refresh_to, worst);
    std::printf("continuous: %llu refreshes, fewest per 1 ms window %llu, longest gap %.3f us\n",
                (unsigned long long)bench.model().refreshes(), (unsigned long long)worst,
                bench.model().longest_refresh_gap_ps() / 1e6);
    check(windows, "at least 128 refreshes in every 1 ms window");
    bench.max_frames = SIZE_MAX;

    // Reset the pixel FIFO side in mid-frame
    std::printf("continuous: pixel FIFO reset in mid-frame\n");
    size_t before = bench.delivered.size();
    uint64_t limit = bench.cycle() + 400000;
    while (bench.cycle() < limit) {
        bench.step();
        if (top->pix_valid && top->frames_read == before && (top->pix_data >> 32) == TAG_PIXEL &&
            (top->rootp->bvm_speed_bridge__DOT__u_reader__DOT__lines_left < 150))
            break;
    }
    bench.pixel_fifo_reset(true);
    bench.run(40);
    bench.pixel_fifo_reset(false);
    uint64_t errors_before = bench.errors;
    size_t delivered_before = bench.delivered.size();
    bench.run(300000);
    check(bench.errors == errors_before && bench.delivered.size() > delivered_before,
          "reader restarts at a frame start after a pixel FIFO reset");
    check(bench.delivered.size() > delivered_before && bench.delivered_restart[delivered_before],
          "first frame delivered after a pixel FIFO reset restarts the chain");

    // Reset the capture FIFO while the writer is in a frame
    std::printf("continuous: capture FIFO reset in mid-frame\n");
    limit = bench.cycle() + 400000;
    while (bench.cycle() < limit) {
        bench.step();
        if (top->rootp->bvm_speed_bridge__DOT__u_writer__DOT__state == 2 && bench.source_frame() >= 0)
            break;
    }
    int64_t cut_frame = bench.source_frame();
    bench.capture_fifo_reset(true);
    bench.run(50);
    bench.capture_fifo_reset(false);
    errors_before = bench.errors;
    delivered_before = bench.delivered.size();
    bench.run(300000);
    check(cut_frame >= 0 && !bench.frames[cut_frame].delivered && bench.errors == errors_before &&
              bench.delivered.size() > delivered_before,
          "frame cut by a capture FIFO reset is dropped and the next ones delivered");
    bool cut_restarts = false;
    for (size_t k = delivered_before; k < bench.delivered.size(); ++k) {
        if (bench.delivered[k] > cut_frame) {
            cut_restarts = bench.delivered_restart[k];
            break;
        }
    }
    check(cut_restarts, "first frame delivered after a capture FIFO reset restarts the chain");

    // Reset the capture FIFO while the slot manager decides on three frame starts in a row
    std::printf("continuous: capture FIFO resets during frame decisions\n");
    int decisions = 0, aborts = 0;
    limit = bench.cycle() + 1000000;
    while (bench.cycle() < limit && decisions < 3) {
        bench.step();
        if (top->rootp->bvm_speed_bridge__DOT__u_writer__DOT__state == 4) ++aborts;
        if (top->rootp->bvm_speed_bridge__DOT__u_writer__DOT__state == 1) {
            bench.capture_fifo_reset(true);
            for (int n = 0; n < 20; ++n) {
                bench.step();
                if (top->rootp->bvm_speed_bridge__DOT__u_writer__DOT__state == 4) ++aborts;
            }
            bench.capture_fifo_reset(false);
            ++decisions;
        }
    }
    errors_before = bench.errors;
    delivered_before = bench.delivered.size();
    bench.run(400000);
    check(decisions == 3 && aborts > 0 && bench.errors == errors_before &&
              bench.delivered.size() > delivered_before,
          "an accepted frame flushed during its decision is aborted, and frames resume");

    // Reset the SDRAM domain in mid-frame, with a slow pixel side so that reads overlap writes
    std::printf("continuous: SDRAM-domain reset in mid-frame\n");
    bench.ready_chance = 0.15;
    limit = bench.cycle() + 400000;
    while (bench.cycle() < limit) {
        bench.step();
        if (top->rootp->bvm_speed_bridge__DOT__u_writer__DOT__state == 2 &&
            top->rootp->bvm_speed_bridge__DOT__u_reader__DOT__state == 2)
            break;
    }
    bool both_busy = bench.cycle() < limit;
    bench.reset(true);
    bench.run(30);
    bench.reset(false);
    bench.ready_chance = 0.75;
    size_t first_after_reset = bench.frames.size();
    delivered_before = bench.delivered.size();
    errors_before = bench.errors;
    bench.capture_max = 0;
    wait_for_init(bench, "continuous");
    check(bench.capture_max <= 2, "capture words drained while the SDRAM initializes (peak " +
                                      std::to_string(bench.capture_max) + ")");
    size_t frames_before = bench.frames.size();
    while (bench.frames.size() < frames_before + 10) bench.step();
    bench.run(5 * frame_words);
    check(both_busy, "reset lands while the writer and reader are both in a frame");
    check(bench.errors == errors_before && bench.delivered.size() >= delivered_before + 2,
          "frames resume after an SDRAM-domain reset (" +
              std::to_string(bench.delivered.size() - delivered_before) + " delivered)");
    bool only_new = true;
    for (size_t k = delivered_before; k < bench.delivered.size(); ++k)
        if (bench.delivered[k] < first_after_reset) only_new = false;
    check(only_new, "no frame stored before the reset is delivered after it");
    check(bench.delivered.size() > delivered_before && bench.delivered_restart[delivered_before],
          "first frame delivered after an SDRAM-domain reset restarts the chain");
    check(top->frames_read == bench.delivered.size() - delivered_before, "FRAMES_READ restarts from 0");
    check(!bench.port_in_reset_error, "no port open while in reset");
    check(bench.model().violations() == 0,
          "no SDRAM timing violations (" + std::to_string(bench.model().violations()) + ")");
    for (const auto& kind : bench.model().violation_kinds())
        std::printf("  %s: %llu\n", kind.first.c_str(), (unsigned long long)kind.second);
}

uint32_t status_attempt(uint32_t status) { return (status >> 8) & 0xFF; }
uint32_t status_recorded(uint32_t status) { return (status >> 16) & 0x1F; }
bool status_complete(uint32_t status) { return status & 4; }
bool status_replay_finished(uint32_t status) { return status & 8; }

// Check that slots 0 to 19 hold consecutive whole source frames
bool clip_consecutive(const Bench& bench, int64_t& first) {
    first = bench.slot_frame[0];
    if (first < 0) return false;
    for (int64_t k = 0; k < 20; ++k) {
        int64_t id = first + k;
        if (bench.slot_frame[k] != id || id >= static_cast<int64_t>(bench.frames.size())) return false;
        const FrameRecord& f = bench.frames[id];
        if (f.lost || f.abort_at >= 0 || !f.stored) return false;
    }
    return true;
}

// In the clip modes a delivered frame continues the chain only if it is the
// next slot of the same attempt after the frame delivered before it, with no
// reset or pixel FIFO flush between them
bool clip_restarts_right(const Bench& bench, int& continued, int& restarted) {
    bool right = true;
    continued = restarted = 0;
    for (size_t k = 0; k < bench.delivered.size(); ++k) {
        bool follows = k > 0 && bench.delivered_epoch[k] == bench.delivered_epoch[k - 1] &&
                       bench.delivered_attempt[k] == bench.delivered_attempt[k - 1] &&
                       bench.delivered_slot[k] != 0 && bench.delivered_slot[k] == bench.delivered_slot[k - 1] + 1;
        if (follows && bench.delivered[k] != bench.delivered[k - 1] + 1) right = false;
        if (bench.delivered_restart[k] == follows) {
            right = false;
            std::printf("  frame %u (attempt %u, slot %u) delivered with restart %d\n", bench.delivered[k],
                        bench.delivered_attempt[k], bench.delivered_slot[k], int(bench.delivered_restart[k]));
        }
        (follows ? continued : restarted)++;
    }
    return right;
}

void clip_loss_test(uint32_t seed) {
    std::printf("clip record, video loss between two recorded frames\n");
    Bench bench(seed, "clip");
    auto* top = bench.top();
    bench.mode = 2;
    bench.replay_count = 1;
    bench.slot_low = 0;
    bench.slot_high = 19;
    bench.attempt = -1;
    bench.word_chance = 0.45;
    bench.gap_min = 200;
    bench.gap_max = 600;
    bench.ready_chance = 1.0;

    bench.board_reset(true);
    bench.run(20);
    bench.board_reset(false);
    wait_for_init(bench, "clip");

    // Record five frames, then lose the video in the gap before the sixth
    std::printf("clip: recording five frames\n");
    uint64_t limit = bench.cycle() + 1000000;
    while (bench.cycle() < limit && status_recorded(top->store_status) < 5) bench.step();
    while (bench.cycle() < limit &&
           (bench.source_frame() >= 0 || top->rootp->bvm_speed_bridge__DOT__u_writer__DOT__state != 0))
        bench.step();
    uint32_t first_attempt = status_attempt(top->store_status);
    uint32_t recorded = status_recorded(top->store_status);
    bool between = recorded > 0 && recorded < 20 && bench.cycle() < limit;
    size_t delivered_before = bench.delivered.size();
    std::printf("clip: video lost after %u frames of attempt %u, %zu delivered\n", recorded, first_attempt,
                delivered_before);
    bench.lose_video(60);
    bench.run(10);
    uint32_t status = top->store_status;
    check(between && status_attempt(status) == first_attempt + 1 && status_recorded(status) == 0,
          "video loss between two recorded frames restarts the clip");

    // Record on, watching every cycle for a clip reported complete
    std::printf("clip: recording attempt %u\n", status_attempt(status));
    bool completed = false, gapless = true;
    int64_t first = -1;
    bool was_complete = false;
    limit = bench.cycle() + 2000000;
    while (bench.cycle() < limit && !completed) {
        bench.step();
        bool complete = status_complete(top->store_status);
        if (complete && !was_complete) {
            completed = true;
            if (!clip_consecutive(bench, first)) gapless = false;
        }
        was_complete = complete;
    }
    std::printf("clip: complete at cycle %llu, slot 0 holds frame %lld\n", (unsigned long long)bench.cycle(),
                (long long)first);
    check(completed && status_attempt(top->store_status) == first_attempt + 1,
          "clip complete in the new attempt");
    check(gapless, "clip never reported complete with a gap");

    // Let the single replay pass finish
    limit = bench.cycle() + 2000000;
    while (bench.cycle() < limit && !status_replay_finished(top->store_status)) bench.step();
    bench.run(1000);
    std::vector<uint32_t> replayed;
    bool in_order = true;
    for (size_t k = 0; k < bench.delivered.size(); ++k) {
        if (bench.delivered_attempt[k] != first_attempt + 1) continue;
        if (bench.delivered_slot[k] != replayed.size() ||
            static_cast<int64_t>(bench.delivered[k]) != first + static_cast<int64_t>(replayed.size()))
            in_order = false;
        replayed.push_back(bench.delivered[k]);
    }
    std::printf("clip: %zu frames of the new attempt replayed\n", replayed.size());
    bench.report_errors();
    check(replayed.size() == 20 && in_order, "replay delivers the 20 consecutive frames in slot order");
    check(bench.errors == 0, "every word and tag matches in clip record");
    int continued = 0, restarted = 0;
    bool restarts = clip_restarts_right(bench, continued, restarted);
    check(restarts && continued >= 19 && restarted >= 2,
          "restart bit of every replayed frame (" + std::to_string(continued) + " continue, " +
              std::to_string(restarted) + " restart)");
    check(bench.model().violations() == 0,
          "no SDRAM timing violations (" + std::to_string(bench.model().violations()) + ")");
}

// Record until the writer and the reader are both in a frame
bool reach_mid_traffic(Bench& bench, uint64_t cycles) {
    auto* root = bench.top()->rootp;
    uint64_t limit = bench.cycle() + cycles;
    while (bench.cycle() < limit) {
        bench.step();
        if (root->bvm_speed_bridge__DOT__u_writer__DOT__state == 2 &&
            root->bvm_speed_bridge__DOT__u_reader__DOT__state == 2 &&
            status_recorded(bench.top()->store_status) >= 2)
            return true;
    }
    return false;
}

void board_reset_test(uint32_t seed) {
    std::printf("clip record, SDRAM-domain and board resets in mid-traffic\n");
    Bench bench(seed, "board");
    auto* top = bench.top();
    auto* root = top->rootp;
    bench.mode = 2;
    bench.slot_low = 0;
    bench.slot_high = 19;
    bench.attempt = -1;
    bench.word_chance = 0.45;
    bench.gap_min = 200;
    bench.gap_max = 600;
    bench.ready_chance = 0.15;

    bench.board_reset(true);
    bench.run(20);
    bench.board_reset(false);
    wait_for_init(bench, "board");

    // Reset the SDRAM domain alone while recording and replaying
    bool busy = reach_mid_traffic(bench, 1000000);
    uint32_t first_attempt = status_attempt(top->store_status);
    std::printf("board: SDRAM-domain reset in attempt %u with %u frames recorded\n", first_attempt,
                status_recorded(top->store_status));
    bench.reset(true);
    bench.run(30);
    bench.reset(false);
    wait_for_init(bench, "board");
    bool busy_again = reach_mid_traffic(bench, 1000000);
    uint32_t second_attempt = status_attempt(top->store_status);
    check(busy && busy_again && first_attempt == 1 && second_attempt == 2,
          "an SDRAM-domain reset in mid-traffic keeps the attempt count (attempt " + std::to_string(first_attempt) +
              ", then " + std::to_string(second_attempt) + ")");

    // Reset the board while recording and replaying
    std::printf("board: board reset in attempt %u with %u frames recorded\n", second_attempt,
                status_recorded(top->store_status));
    size_t first_after_reset = bench.frames.size();
    size_t delivered_before = bench.delivered.size();
    uint64_t errors_before = bench.errors;
    bench.board_reset(true);
    bench.run(30);
    bool closed = top->cap_ready == 0 && top->pix_valid == 0;
    bench.board_reset(false);
    wait_for_init(bench, "board");
    bool busy_after = reach_mid_traffic(bench, 1000000);
    uint32_t third_attempt = status_attempt(top->store_status);
    bench.ready_chance = 0.75;
    uint64_t limit = bench.cycle() + 600000;
    while (bench.cycle() < limit && bench.delivered.size() < delivered_before + 3) bench.step();
    check(closed, "ports closed in board reset");
    check(busy_after && third_attempt == 1,
          "a board reset in mid-traffic starts the attempt count again (attempt " + std::to_string(third_attempt) + ")");
    bool only_new = true;
    for (size_t k = delivered_before; k < bench.delivered.size(); ++k)
        if (bench.delivered[k] < first_after_reset || bench.delivered_attempt[k] != 1) only_new = false;
    bench.report_errors();
    check(bench.errors == errors_before && bench.delivered.size() >= delivered_before + 3,
          "frames resume after a board reset (" + std::to_string(bench.delivered.size() - delivered_before) +
              " delivered)");
    check(only_new, "only frames of attempt 1 recorded after the board reset are delivered");
    int continued = 0, restarted = 0;
    bool restarts = clip_restarts_right(bench, continued, restarted);
    check(restarts && continued >= 2 && restarted >= 1,
          "restart bit of every replayed frame across the resets (" + std::to_string(continued) +
              " continue, " + std::to_string(restarted) + " restart)");

    // Apply record mode one cycle before rst_board ends, so that the attempt
    // steps in the first cycle after the board reset
    std::printf("board: record mode in the first cycle after the board reset\n");
    bench.board_mode_lag = bench.board_release_lag - 1;
    bench.board_reset(true);
    bench.run(30);
    bench.board_reset(false);
    bench.step();
    bool stepped = root->bvm_speed_bridge__DOT__u_manager__DOT__attempt_stepped;
    wait_for_init(bench, "board");
    bool busy_last = reach_mid_traffic(bench, 1000000);
    check(stepped && busy_last && status_attempt(top->store_status) == 1,
          "the attempt steps in the first cycle after the board reset (attempt " +
              std::to_string(status_attempt(top->store_status)) + ")");

    check(!bench.port_in_reset_error, "no port open while in reset");
    check(bench.model().violations() == 0,
          "no SDRAM timing violations (" + std::to_string(bench.model().violations()) + ")");
}

void bandwidth_test(int frames_wanted) {
    std::printf("clip record at 1080p line rate, reader at the block rate\n");
    Bench bench(11, "bandwidth");
    auto* top = bench.top();
    bench.mode = 2;
    bench.slot_low = 0;
    bench.slot_high = 19;
    bench.attempt = 1;
    top->width = 1920;
    top->height = 1080;
    bench.width = 1920;
    bench.height = 1080;
    bench.pace = Pace::LINE_RATE;
    bench.hold_until_init = true;
    bench.drain_period = 8;

    bench.board_reset(true);
    bench.run(20);
    bench.board_reset(false);
    wait_for_init(bench, "bandwidth");

    bench.written_base = bench.model().write_words();
    bench.pushed_words = 0;
    uint64_t start = bench.cycle();
    uint64_t edges_start = bench.model().data_edges();
    uint64_t cycles = static_cast<uint64_t>(frames_wanted) * 2200 * 1125 * 800 / 891;
    std::printf("bandwidth: running %llu cycles\n", (unsigned long long)cycles);
    for (uint64_t n = 0; n < cycles; ++n) {
        bench.step();
        if (n % 2000000 == 0 && n)
            std::printf("bandwidth: %llu cycles, %zu frames delivered\n", (unsigned long long)n,
                        bench.delivered.size());
    }
    uint64_t span = bench.cycle() - start;
    double occupancy = double(bench.model().data_edges() - edges_start) / span;
    std::printf("bandwidth: %zu frames captured, %zu delivered, %llu stored\n", bench.frames.size(),
                bench.delivered.size(), (unsigned long long)top->frames_stored);
    std::printf("bandwidth: data bus occupancy %.1f%% of %llu cycles\n", occupancy * 100,
                (unsigned long long)span);
    std::printf("bandwidth: peak words in the capture FIFO %zu, captured but not yet written %llu\n",
                bench.capture_max, (unsigned long long)bench.backlog_max);
    std::printf("bandwidth: longest writer burst wait %llu cycles (%.2f us)\n",
                (unsigned long long)bench.writer_wait_max, bench.writer_wait_max * 7.5e-3);
    std::printf("bandwidth: %llu refreshes, longest gap %.3f us\n", (unsigned long long)bench.model().refreshes(),
                bench.model().longest_refresh_gap_ps() / 1e6);
    bench.report_errors();
    check(!bench.capture_overflow, "capture FIFO never overflows");
    check(bench.errors == 0, "every word and tag matches at 1080p");
    check(bench.delivered.size() >= 1, "a whole 1080p frame delivered");
    check(top->frames_stored >= static_cast<uint32_t>(frames_wanted) - 1, "every frame stored");
    check(bench.model().violations() == 0,
          "no SDRAM timing violations (" + std::to_string(bench.model().violations()) + ")");
}

// Read-back through the whole speed bridge

bool status_reading_back(uint32_t status) { return status & 0x80; }

struct Outcome {
    ReadbackAnswer answer;
    bool ended = false;
    uint64_t decisions = 0, grants = 0, done = 0, abort = 0;
    bool holding_after = false;
};

// Once one answer has neither ended nor been cut, every later request would
// wait out its own limit behind it, so the run gives them up at once
bool readback_stalled = false;

// Send one request and run until its answer has ended and the reader has let the slot go

Outcome read_back(Bench& bench, const ReadbackRequest& request, uint64_t limit = 3000000) {
    if (readback_stalled) {
        Outcome o;
        o.ended = false;
        o.answer.request = request;
        return o;
    }
    const uint64_t decisions = bench.readback_decisions, grants = bench.readback_grants;
    const uint64_t done = bench.readback_done, abort = bench.readback_abort;
    const size_t before = bench.answered.size();
    bench.send_readback(request);
    const uint64_t end = bench.cycle() + limit;
    while (bench.cycle() < end && bench.answered.size() == before && bench.readback_abort == abort) bench.step();

    // Give up on an answer that the reader has cut, so that the next request lines up
    if (bench.answered.size() == before && bench.readback_abort != abort) {
        bench.run(2000);
        bench.readback_cut();
    }
    bench.run(16);
    Outcome o;
    o.ended = bench.answered.size() > before;
    o.answer.request = request;
    if (o.ended) o.answer = bench.answered[before];
    o.decisions = bench.readback_decisions - decisions;
    o.grants = bench.readback_grants - grants;
    o.done = bench.readback_done - done;
    o.abort = bench.readback_abort - abort;
    o.holding_after = status_reading_back(bench.top()->store_status);
    if (!o.ended && o.abort == 0) {
        readback_stalled = true;
        std::printf("readback: no end to the answer within %llu cycles, later requests are not sent\n",
                    (unsigned long long)limit);
    }
    return o;
}

// Check an answer: the header with the tag first, then exactly count words if granted
void expect_answer(const Outcome& o, uint32_t status, int attempt, const std::string& name) {
    const ReadbackAnswer& a = o.answer;
    const bool granted = status == STATUS_GRANTED;
    bool ok = o.ended && a.header && a.header_right && !a.cut && a.status == status && a.bad_words == 0 &&
              a.words == (granted ? a.request.count : 0) && o.decisions == 1 && o.grants == (granted ? 1u : 0u) &&
              o.done == (granted ? 1u : 0u) && o.abort == 0 && !o.holding_after;
    if (granted && attempt >= 0) ok = ok && a.attempt == static_cast<uint32_t>(attempt);
    char text[240];
    std::snprintf(text, sizeof text,
                  "%s (slot %u, offset %u, count %u: status %u, %u words, attempt %u, %llu decisions, %llu done, "
                  "%llu aborts)",
                  name.c_str(), a.request.slot_word, a.request.offset, a.request.count, a.status, a.words, a.attempt,
                  (unsigned long long)o.decisions, (unsigned long long)o.done, (unsigned long long)o.abort);
    check(ok, text);
}

ReadbackRequest request(uint32_t tag, uint32_t slot_word, uint32_t offset, uint32_t count, bool upper_bits = false) {
    ReadbackRequest r;
    r.tag = tag & 0xFF;
    r.slot_word = slot_word;
    r.offset = offset & 0xFFFFF;
    r.count = count & 0xFFFFF;
    r.upper_bits = upper_bits;
    return r;
}

// Record until the clip is complete, and give its attempt or -1
int record_clip(Bench& bench, uint64_t cycles) {
    const uint64_t limit = bench.cycle() + cycles;
    while (bench.cycle() < limit && !status_complete(bench.top()->store_status)) bench.step();
    if (!status_complete(bench.top()->store_status)) return -1;
    return static_cast<int>(status_attempt(bench.top()->store_status));
}

void readback_test(uint32_t seed) {
    std::printf("clip read-back through the speed bridge\n");
    encoded_frames = true;
    Bench bench(seed, "readback");
    auto* top = bench.top();
    bench.mode = 0;
    bench.replay_count = 1;
    bench.slot_low = 0;
    bench.slot_high = 19;
    bench.attempt = -1;
    bench.word_chance = 0.45;
    bench.gap_min = 200;
    bench.gap_max = 400;
    bench.ready_chance = 1.0;
    const uint32_t frame_words = 240 / 3 * 240;

    // Fill every clip slot by backdoor, so that words past a frame name their slot
    for (uint32_t k = 0; k < CLIP_SLOTS; ++k) {
        bench.model().fill_slot(k);
        bench.slot_filled[k] = true;
    }

    bench.board_reset(true);
    bench.run(20);
    check(!top->rb_fifo_valid, "read-back FIFO port closed in reset");
    bench.board_reset(false);
    wait_for_init(bench, "readback");
    uint32_t tag = 1;

    // Refuse everything while no clip is stored, ahead of the slot and range checks
    std::printf("readback: refusals with no clip\n");
    expect_answer(read_back(bench, request(tag++, 3, 0, 16)), STATUS_NO_CLIP, -1, "idle, no clip: refused 6");
    expect_answer(read_back(bench, request(tag++, 25, 0, 16)), STATUS_NO_CLIP, -1,
                  "idle, no clip, slot beyond: refused 6");
    expect_answer(read_back(bench, request(tag++, 3, 691199, 2)), STATUS_NO_CLIP, -1,
                  "idle, no clip, range beyond: refused 6");
    bench.mode = 3;
    bench.run(10);
    expect_answer(read_back(bench, request(tag++, 0, 0, 16)), STATUS_NO_CLIP, -1, "replay, no clip: refused 6");

    // Refuse while recording, ahead of every other check
    std::printf("readback: refusals while recording\n");
    bench.mode = 2;
    uint64_t limit = bench.cycle() + 1000000;
    while (bench.cycle() < limit && status_recorded(top->store_status) < 3) bench.step();
    expect_answer(read_back(bench, request(tag++, 0, 0, 16)), STATUS_RECORDING, -1,
                  "clip record, slot 0 recorded: refused 5");
    expect_answer(read_back(bench, request(tag++, 20, 0, 16)), STATUS_NOT_HELD, -1,
                  "clip record, ring slot 20 not held: refused 9");
    expect_answer(read_back(bench, request(tag++, 24, 0, 16)), STATUS_RECORDING, -1,
                  "clip record, slot beyond: refused 5");
    expect_answer(read_back(bench, request(tag++, 1, 0, 0, true)), STATUS_RECORDING, -1,
                  "clip record, range beyond: refused 5");

    std::printf("readback: recording the clip\n");
    int attempt = record_clip(bench, 2000000);
    int64_t first = -1;
    check(attempt > 0 && clip_consecutive(bench, first), "clip of 20 consecutive frames recorded (attempt " +
                                                              std::to_string(attempt) + ")");

    // Grant once the recording has ended, with the replay still running
    std::printf("readback: clip record after the recording\n");
    expect_answer(read_back(bench, request(0x00, 0, 0, frame_words)), STATUS_GRANTED, attempt,
                  "clip record, clip complete: slot 0 frame granted, tag 0x00");
    expect_answer(read_back(bench, request(0xFF, 19, frame_words - 10, 100)), STATUS_GRANTED, attempt,
                  "slot 19 across the frame end, tag 0xFF");
    expect_answer(read_back(bench, request(tag++, 20, 0, 16)), STATUS_NOT_HELD, -1, "slot 20 not held: refused 9");
    expect_answer(read_back(bench, request(tag++, 23, 0, 16)), STATUS_NOT_HELD, -1,
                  "slot 23, the spare: refused 9");
    expect_answer(read_back(bench, request(tag++, 24, 0, 16)), STATUS_SLOT_BEYOND, -1, "slot word 24: refused 7");
    expect_answer(read_back(bench, request(tag++, 32, 0, 16)), STATUS_SLOT_BEYOND, -1,
                  "slot word 32, slot field 0: refused 7");
    expect_answer(read_back(bench, request(tag++, 0xFFFF, 0, 16)), STATUS_SLOT_BEYOND, -1,
                  "slot word 0xFFFF: refused 7");
    expect_answer(read_back(bench, request(tag++, 31, 691199, 2)), STATUS_SLOT_BEYOND, -1,
                  "slot and range beyond: refused 7");
    expect_answer(read_back(bench, request(tag++, 22, 691199, 2)), STATUS_NOT_HELD, -1,
                  "ring slot not held, range beyond: refused 9");
    expect_answer(read_back(bench, request(tag++, 4, 691199, 2)), STATUS_RANGE_BEYOND, -1,
                  "last word and one beyond: refused 8");
    expect_answer(read_back(bench, request(tag++, 4, 1, 691200)), STATUS_RANGE_BEYOND, -1,
                  "offset 1, whole-slot count: refused 8");
    expect_answer(read_back(bench, request(tag++, 4, 0, 691201)), STATUS_RANGE_BEYOND, -1,
                  "count one beyond the slot: refused 8");
    expect_answer(read_back(bench, request(tag++, 4, 0xFFFFF, 0xFFFFF)), STATUS_RANGE_BEYOND, -1,
                  "largest offset and count: refused 8");
    expect_answer(read_back(bench, request(tag++, 4, 0, 1, true)), STATUS_RANGE_BEYOND, -1,
                  "upper bits of offset or count set: refused 8");

    // Limits in clip replay, with the block reader running
    std::printf("readback: limits in clip replay\n");
    limit = bench.cycle() + 3000000;
    while (bench.cycle() < limit && !status_replay_finished(top->store_status)) bench.step();
    bench.mode = 3;
    bench.replay_count = 0;
    bench.ready_chance = 0.75;
    bench.ordered = false;
    bench.run(10);
    expect_answer(read_back(bench, request(tag++, 1, 0, 1)), STATUS_GRANTED, attempt, "offset 0, count 1");
    expect_answer(read_back(bench, request(tag++, 2, 1, 1)), STATUS_GRANTED, attempt, "offset 1, count 1");
    expect_answer(read_back(bench, request(tag++, 19, 691199, 1)), STATUS_GRANTED, attempt,
                  "the last word of the last slot");
    expect_answer(read_back(bench, request(tag++, 5, 691100, 100)), STATUS_GRANTED, attempt,
                  "offset + count = 691,200");
    expect_answer(read_back(bench, request(tag++, 6, 0, 0)), STATUS_GRANTED, attempt, "count 0: header only");
    expect_answer(read_back(bench, request(tag++, 6, 691200, 0)), STATUS_GRANTED, attempt,
                  "offset 691,200, count 0: header only");
    expect_answer(read_back(bench, request(tag++, 7, 100, 1000)), STATUS_GRANTED, attempt, "offset 100, count 1000");
    expect_answer(read_back(bench, request(tag++, 8, 63, 2)), STATUS_GRANTED, attempt, "two words across a burst");
    expect_answer(read_back(bench, request(tag++, 9, 511, 1026)), STATUS_GRANTED, attempt,
                  "offset 511, across two rows");
    expect_answer(read_back(bench, request(tag++, 10, 12345, 54321)), STATUS_GRANTED, attempt,
                  "offset 12,345, count 54,321");

    // Read back the slot that the block reader is replaying
    std::printf("readback: the slot under replay\n");
    limit = bench.cycle() + 400000;
    while (bench.cycle() < limit &&
           !(bench.reading_frame() && !status_reading_back(top->store_status) && (top->store_status & 0x20)))
        bench.step();
    const uint32_t replayed = bench.reading_slot();
    const size_t delivered_before = bench.delivered.size();
    const uint64_t errors_before = bench.errors;
    bench.send_readback(request(tag++, replayed, 0, frame_words));
    bool overlap = false;
    limit = bench.cycle() + 2000000;
    const size_t answered_before = bench.answered.size();
    while (bench.cycle() < limit && bench.answered.size() == answered_before) {
        bench.step();
        if (status_reading_back(top->store_status) && bench.reading_frame() && bench.reading_slot() == replayed)
            overlap = true;
    }
    bench.run(200000);
    const ReadbackAnswer shared = bench.answered.size() > answered_before ? bench.answered[answered_before]
                                                                          : ReadbackAnswer();
    check(overlap && shared.header && shared.header_right && shared.status == STATUS_GRANTED &&
              shared.words == frame_words && shared.bad_words == 0 && bench.errors == errors_before &&
              bench.delivered.size() > delivered_before,
          "slot " + std::to_string(replayed) + " read back while the block reader replays it");

    // Corrupt one word on the block reader's reads only, then read the slot both ways
    std::printf("readback: one word corrupted on block reads, so one block reader error follows\n");
    const uint32_t corrupted_slot = (replayed + 2) % CLIP_SLOTS;
    const uint64_t errors_clean = bench.errors;
    bench.model().corrupt_block_reads(corrupted_slot * bfm::SLOT_WORDS + 1234, 0x4);
    Outcome clean = read_back(bench, request(tag++, corrupted_slot, 0, frame_words));
    limit = bench.cycle() + 1000000;
    while (bench.cycle() < limit && bench.model().corrupted_reads() == 0) bench.step();
    bench.run(20000);
    bench.model().clear_corruption();
    expect_answer(clean, STATUS_GRANTED, attempt, "a read-back of the slot is not corrupted");
    check(bench.model().corrupted_reads() == 1 && bench.errors == errors_clean + 1,
          "the block reader alone sees the corrupted word (" + std::to_string(bench.errors - errors_clean) +
              " block reader errors)");

    // Stop the host so that the FIFO fills, and check the reader waits for room
    std::printf("readback: host stalled\n");
    bench.readback_stalled = true;
    bench.send_readback(request(tag++, 11, 0, 60000));
    bench.run(30000);
    const size_t filled = bench.readback_fifo_size();
    bench.readback_stalled = false;
    limit = bench.cycle() + 1000000;
    while (bench.cycle() < limit && !bench.answers.empty()) bench.step();
    bench.run(100);
    Outcome stalled = read_back(bench, request(tag++, 11, 60000, 10));
    check(filled >= 900 && bench.answered.size() >= 2 && bench.answered[bench.answered.size() - 2].words == 60000 &&
              bench.answered[bench.answered.size() - 2].bad_words == 0,
          "a stalled host fills the FIFO (" + std::to_string(filled) + " entries) and no word is lost");
    expect_answer(stalled, STATUS_GRANTED, attempt, "the next request after a stall");
    check(bench.readback_offered_full == 0 && bench.readback_peak <= READBACK_DEPTH,
          "no word offered to a full FIFO (" + std::to_string(bench.readback_offered_full) + ", peak " +
              std::to_string(bench.readback_peak) + ")");

    // Read a whole slot with a fast host
    std::printf("readback: whole slot\n");
    bench.readback_drain = 1.0;
    uint64_t start = bench.cycle();
    expect_answer(read_back(bench, request(tag++, 19, 0, bfm::SLOT_WORDS)), STATUS_GRANTED, attempt,
                  "whole slot 19");
    std::printf("readback: whole slot in %llu cycles\n", (unsigned long long)(bench.cycle() - start));
    bench.readback_drain = 0.375;
    check(!bench.protocol_error(), "no protocol error from one request at a time");

    // Cut a read-back by the FIFO's reset exchange
    std::printf("readback: FIFO reset exchange in mid read-back\n");
    uint64_t aborts = bench.readback_abort, dones = bench.readback_done;
    bench.send_readback(request(tag++, 13, 0, 200000));
    const uint64_t words_before = bench.readback_words;
    limit = bench.cycle() + 200000;
    while (bench.cycle() < limit && bench.readback_words < words_before + 5000) bench.step();
    bench.readback_exchange_for(40);
    uint64_t abort_at = 0;
    limit = bench.cycle() + 2000;
    while (bench.cycle() < limit) {
        bench.step();
        if (!abort_at && bench.readback_abort > aborts) abort_at = bench.cycle();
    }
    bool released = !status_reading_back(top->store_status);
    bench.run(5000);
    check(abort_at > 0 && bench.readback_abort == aborts + 1 && bench.readback_done == dones && released,
          "the exchange ends the read-back with rb_abort and releases the slot");
    check(bench.readback_fifo_size() == 0 && bench.answers.empty(), "no word written after the cut");
    expect_answer(read_back(bench, request(tag++, 13, 0, 1000)), STATUS_GRANTED, attempt,
                  "the next request after the exchange");

    // Send again as soon as a short exchange ends, while the cut read-back
    // still waits for its bursts, as the host does after a link reset
    std::printf("readback: request while a cut read-back drains\n");
    aborts = bench.readback_abort;
    bench.send_readback(request(tag++, 13, 0, 200000));
    limit = bench.cycle() + 200000;
    const uint64_t words_drain = bench.readback_words;
    while (bench.cycle() < limit && bench.readback_words < words_drain + 3000) bench.step();
    bench.readback_exchange_for(2);
    const uint64_t cut_at = bench.cycle();
    bench.send_readback(request(tag++, 13, 64, 700));
    limit = bench.cycle() + 20000;
    while (bench.cycle() < limit && bench.readback_abort == aborts) bench.step();
    const uint64_t drained_at = bench.cycle();
    limit = bench.cycle() + 200000;
    while (bench.cycle() < limit && !bench.answers.empty()) bench.step();
    bench.run(2000);
    std::printf("readback: cut drained %llu cycles after the exchange began\n",
                (unsigned long long)(drained_at - cut_at));
    check(bench.readback_abort == aborts + 1 && bench.answers.empty() && !bench.protocol_error() &&
              bench.answered.back().words == 700 && bench.answered.back().bad_words == 0,
          "a request sent while a cut read-back drains is served after rb_abort");

    // Cut a granted and a refused request before their header is taken
    for (const bool granted : {true, false}) {
        aborts = bench.readback_abort;
        dones = bench.readback_done;
        const uint64_t decisions = bench.readback_decisions;
        bench.send_readback(request(tag++, granted ? 14 : 21, 0, 5000));
        bench.run(3);
        bench.readback_exchange_for(40);
        bench.run(3000);
        const bool ended = bench.readback_decisions == decisions + 1 && bench.readback_done == dones &&
                           bench.readback_abort == aborts + (granted ? 1 : 0);
        check(ended && bench.readback_fifo_size() == 0 && bench.answers.empty() &&
                  !status_reading_back(top->store_status),
              granted ? "an exchange before the header of a granted request ends it with rb_abort and no entry"
                      : "an exchange before the header of a refused request ends it with no pulse and no entry");
    }
    expect_answer(read_back(bench, request(tag++, 14, 0, 100)), STATUS_GRANTED, attempt,
                  "the next request after the cut headers");

    // A request while the reader is busy is dropped and flagged
    std::printf("readback: request while busy\n");
    bench.send_readback(request(tag++, 12, 0, 30000));
    limit = bench.cycle() + 20000;
    while (bench.cycle() < limit && !status_reading_back(top->store_status)) bench.step();
    bench.run(100);
    const size_t answered_busy = bench.answered.size();
    const uint64_t decisions_busy = bench.readback_decisions;
    bench.send_readback(request(tag++, 14, 0, 100), false);
    limit = bench.cycle() + 2000000;
    while (bench.cycle() < limit && bench.answered.size() == answered_busy) bench.step();
    bench.run(3000);
    check(bench.protocol_error() && bench.answered.size() == answered_busy + 1 && bench.answers.empty() &&
              bench.answered.back().words == 30000 && bench.answered.back().bad_words == 0 &&
              bench.readback_decisions == decisions_busy && bench.readback_fifo_size() == 0,
          "a request while busy is dropped, sets protocol_error, and the first answer completes");

    // Enter clip record while a read-back holds a slot
    std::printf("readback: clip record waits for the read-back\n");
    bench.send_readback(request(tag++, 0, 0, 150000));
    limit = bench.cycle() + 20000;
    while (bench.cycle() < limit && !status_reading_back(top->store_status)) bench.step();
    bench.mode = 2;
    bench.replay_count = 1;
    bool waited = true;
    uint64_t clip_accepts = 0;
    const size_t answered_wait = bench.answered.size();
    limit = bench.cycle() + 2000000;
    while (bench.cycle() < limit && bench.answered.size() == answered_wait) {
        bench.step();
        auto* root = top->rootp;
        if (status_reading_back(top->store_status)) {
            if (root->bvm_speed_bridge__DOT__u_writer__DOT__wr_decision &&
                root->bvm_speed_bridge__DOT__u_writer__DOT__wr_accept)
                ++clip_accepts;
            if (status_attempt(top->store_status) != static_cast<uint32_t>(attempt)) waited = false;
        }
    }
    bench.run(20);
    const ReadbackAnswer& held = bench.answered.back();
    check(waited && clip_accepts == 0 && (top->store_status & 3) == 2,
          "no frame accepted and no attempt started while the read-back holds slot 0");
    check(held.words == 150000 && held.bad_words == 0, "the read-back words are intact across the mode change");
    check(status_attempt(top->store_status) == static_cast<uint32_t>(attempt + 1) &&
              bench.last_attempt_cycle() >= bench.last_done_cycle() &&
              bench.last_attempt_cycle() <= bench.last_done_cycle() + 2,
          "the new attempt starts with the end of the read-back (done at " + std::to_string(bench.last_done_cycle()) +
              ", attempt at " + std::to_string(bench.last_attempt_cycle()) + ")");
    expect_answer(read_back(bench, request(tag++, 0, 0, 16)), STATUS_RECORDING, -1,
                  "a request during the new recording: refused 5");
    attempt = record_clip(bench, 2000000);
    check(attempt > 0 && clip_consecutive(bench, first), "second clip recorded");

    // Reset the SDRAM domain after one and after two read-backs, then read the next clip back slot by slot
    for (int reads = 1; reads <= 2; ++reads) {
        std::printf("readback: SDRAM-domain reset after %d read-back%s\n", reads, reads > 1 ? "s" : "");
        for (int r = 0; r < reads; ++r)
            expect_answer(read_back(bench, request(tag++, 4 + r, 0, 1000)), STATUS_GRANTED, attempt,
                          "read-back before the reset");
        bench.reset(true);
        bench.run(30);
        bench.reset(false);
        wait_for_init(bench, "readback");
        expect_answer(read_back(bench, request(tag++, 4, 0, 16)), STATUS_RECORDING, -1,
                      "clip record again after the reset: refused 5");
        const int next = record_clip(bench, 2000000);
        check(next == attempt + 1 && clip_consecutive(bench, first),
              "a new clip recorded after the reset (attempt " + std::to_string(next) + ")");
        attempt = next;
        bench.readback_drain = 1.0;
        bool every = true;
        for (uint32_t k = 0; k < CLIP_SLOTS; ++k) {
            Outcome o = read_back(bench, request(tag++, k, 0, frame_words));
            const ReadbackAnswer& a = o.answer;
            every = every && o.ended && a.header_right && a.status == STATUS_GRANTED && a.words == frame_words &&
                    a.bad_words == 0 && a.attempt == static_cast<uint32_t>(attempt) && o.done == 1 &&
                    !o.holding_after;
        }
        bench.readback_drain = 0.375;
        check(every, "every slot of the new clip read back whole, with its own tag and attempt");
    }

    // SDRAM-domain reset in mid read-back
    std::printf("readback: SDRAM-domain reset in mid read-back\n");
    bench.mode = 0;
    bench.run(10);
    bench.send_readback(request(tag++, 15, 0, 100000));
    limit = bench.cycle() + 100000;
    const uint64_t words_mid = bench.readback_words;
    while (bench.cycle() < limit && bench.readback_words < words_mid + 3000) bench.step();
    const bool midway = status_reading_back(top->store_status);
    bench.reset(true);
    bench.run(30);
    bench.reset(false);
    wait_for_init(bench, "readback");
    check(midway && !status_reading_back(top->store_status) && bench.readback_fifo_size() == 0 &&
              bench.answers.empty(),
          "the reset cuts the read-back and drops its slot");
    expect_answer(read_back(bench, request(tag++, 15, 0, 16)), STATUS_NO_CLIP, -1,
                  "after the reset the clip is gone: refused 6");

    bench.report_errors();
    check(bench.errors == 1, "every block reader word and tag matches, but the corrupted one");
    check(bench.readback_errors == 0, "every read-back entry matches (" + std::to_string(bench.readback_words) +
                                          " words checked)");
    check(!bench.port_in_reset_error, "no port open while in reset");
    check(bench.readback_offered_closed == 0, "no entry offered while the FIFO is not open");
    check(bench.model().unnoted_reads() == 0,
          "every READ paired with its client (" + std::to_string(bench.model().unnoted_reads()) + " not)");
    check(bench.model().violations() == 0,
          "no SDRAM timing violations (" + std::to_string(bench.model().violations()) + ")");
    encoded_frames = false;
}

// Continuous mode at the 1080p line rate with the block reader at its rate and
// a read-back at the FT600 rate beside it
void readback_bandwidth_test(int frames_wanted) {
    std::printf("continuous mode at 1080p line rate with a read-back running\n");
    encoded_frames = true;
    Bench bench(13, "readback_bandwidth");
    auto* top = bench.top();
    bench.mode = 2;
    bench.replay_count = 1;
    bench.slot_low = 0;
    bench.slot_high = 22;
    bench.attempt = -1;
    bench.word_chance = 0.45;
    bench.gap_min = 200;
    bench.gap_max = 400;
    bench.ready_chance = 1.0;
    for (uint32_t k = 0; k < CLIP_SLOTS; ++k) {
        bench.model().fill_slot(k);
        bench.slot_filled[k] = true;
    }
    bench.board_reset(true);
    bench.run(20);
    bench.board_reset(false);
    wait_for_init(bench, "readback_bandwidth");

    // Record a small clip to read back, then let its replay end
    std::printf("readback_bandwidth: recording a 240x240 clip\n");
    const int attempt = record_clip(bench, 2000000);
    uint64_t limit = bench.cycle() + 3000000;
    while (bench.cycle() < limit && !status_replay_finished(top->store_status)) bench.step();
    bench.max_frames = bench.frames.size();
    while (bench.source_frame() >= 0) bench.step();
    bench.run(1000);
    check(attempt > 0, "clip recorded");

    // Switch to continuous 1080p at line rate
    const size_t first_hd = bench.frames.size();
    top->width = 1920;
    top->height = 1080;
    bench.width = 1920;
    bench.height = 1080;
    bench.pace = Pace::LINE_RATE;
    bench.drain_period = 8;
    bench.max_frames = SIZE_MAX;
    bench.mode = 1;
    bench.run(20);
    const size_t delivered_small = bench.delivered.size();
    bench.capture_max = 0;
    bench.writer_wait_max = 0;

    const uint64_t start = bench.cycle();
    const uint64_t edges_start = bench.model().data_edges();
    const uint64_t words_start = bench.readback_words;
    const uint64_t cycles = static_cast<uint64_t>(frames_wanted) * 2200 * 1125 * 800 / 891;
    std::printf("readback_bandwidth: running %llu cycles\n", (unsigned long long)cycles);
    uint32_t tag = 0, slot = 0;
    uint64_t requests = 0;
    for (uint64_t n = 0; n < cycles; ++n) {
        if (bench.answers.empty() && !status_reading_back(top->store_status)) {
            bench.send_readback(request(tag++, slot, 0, bfm::SLOT_WORDS));
            slot = (slot + 1) % CLIP_SLOTS;
            ++requests;
        }
        bench.step();
        if (n % 2000000 == 0 && n)
            std::printf("readback_bandwidth: %llu cycles, %zu frames delivered, %llu words read back\n",
                        (unsigned long long)n, bench.delivered.size(),
                        (unsigned long long)(bench.readback_words - words_start));
    }
    const uint64_t span = bench.cycle() - start;
    const double occupancy = double(bench.model().data_edges() - edges_start) / span;
    const double rate = double(bench.readback_words - words_start) * 4 / (span * 7.5e-9) / 1e6;
    std::printf("readback_bandwidth: %zu frames captured, %zu delivered, %llu stored\n", bench.frames.size(),
                bench.delivered.size(), (unsigned long long)top->frames_stored);
    std::printf("readback_bandwidth: %llu read-backs started, %llu words read back, %.1f MB/s\n",
                (unsigned long long)requests, (unsigned long long)(bench.readback_words - words_start), rate);
    std::printf("readback_bandwidth: data bus occupancy %.1f%% of %llu cycles\n", occupancy * 100,
                (unsigned long long)span);
    std::printf("readback_bandwidth: peak words in the capture FIFO %zu\n", bench.capture_max);
    std::printf("readback_bandwidth: longest writer burst wait %llu cycles (%.2f us)\n",
                (unsigned long long)bench.writer_wait_max, bench.writer_wait_max * 7.5e-3);
    std::printf("readback_bandwidth: %llu refreshes, longest gap %.3f us\n",
                (unsigned long long)bench.model().refreshes(), bench.model().longest_refresh_gap_ps() / 1e6);
    bench.report_errors();
    check(!bench.capture_overflow, "capture FIFO never overflows beside a read-back");
    check(bench.writer_wait_max <= 85, "writer granted within one transfer and one refresh (85 cycles)");
    bool whole_hd = false;
    for (size_t k = delivered_small; k < bench.delivered.size(); ++k) whole_hd |= bench.delivered[k] >= first_hd;
    check(bench.errors == 0 && whole_hd, "a whole 1080p frame delivered beside a read-back, every word and tag");
    check(top->frames_stored >= 1, "a 1080p frame stored beside a read-back");
    check(bench.readback_errors == 0 && bench.readback_words - words_start > 1000000,
          "every read-back word matches at 1080p");
    check(bench.model().violations() == 0,
          "no SDRAM timing violations (" + std::to_string(bench.model().violations()) + ")");
    encoded_frames = false;
}


// Held frames in continuous mode

// Wait until a level written now can meet no grant and no read end: the
// reader is well inside a frame, or no frame can be granted soon
void reach_quiet(Bench& bench, uint64_t cycles = 1500000) {
    auto* root = bench.top()->rootp;
    const uint64_t limit = bench.cycle() + cycles;
    uint64_t idle = 0;
    while (bench.cycle() < limit) {
        const uint32_t reader = root->bvm_speed_bridge__DOT__u_reader__DOT__state;
        const uint32_t writer = root->bvm_speed_bridge__DOT__u_writer__DOT__state;
        idle = reader == 0 ? idle + 1 : 0;
        if (reader == 2 && root->bvm_speed_bridge__DOT__u_reader__DOT__lines_left >= 30) return;
        const bool storing = writer == 1 || writer == 3 || (writer == 2 && bench.source_left() < 3000);
        if (idle >= 16 && (bench.mode != 1 || !storing)) return;
        bench.step();
    }
    std::printf("hold: no quiet moment within %llu cycles\n", (unsigned long long)cycles);
}

// Write HOLD_REQUEST at a quiet moment, as the host does
void write_hold(Bench& bench, uint32_t number) {
    reach_quiet(bench);
    bench.hold = number;
    bench.run(8);
}

// Run until the derived model holds a frame under this number
bool wait_held(Bench& bench, uint32_t number, uint64_t cycles = 1500000) {
    const uint64_t limit = bench.cycle() + cycles;
    while (bench.cycle() < limit && !(bench.holds.held && bench.holds.held_number == number)) bench.step();
    bench.run(20);
    return bench.holds.held && bench.holds.held_number == number;
}

uint32_t next_number(uint32_t number) { return number % 3 + 1; }

// Read the held frame back in requests of at most piece words, each checked
// word for word against the source frame that the marked grant delivered
bool read_held(Bench& bench, uint32_t& tag, const std::string& name, uint32_t piece = 65536) {
    if (!bench.holds.held || bench.holds.held_id < 0) {
        check(false, name + ": no frame held");
        return false;
    }
    const int64_t id = bench.holds.held_id;
    const uint32_t slot = bench.holds.out_slot();
    const FrameRecord& f = bench.frames.at(id);
    const uint32_t words = f.width / 3 * f.height;
    bool ok = true;
    uint32_t requests = 0, read = 0;
    for (uint32_t offset = 0; offset < words; offset += piece) {
        ReadbackRequest r = request(tag++, slot, offset, std::min(piece, words - offset));
        r.held_frame = id;
        const Outcome o = read_back(bench, r);
        const ReadbackAnswer& a = o.answer;
        ++requests;
        read += a.words;
        ok = ok && o.ended && a.header_right && !a.cut && a.status == STATUS_GRANTED && a.attempt == 0 &&
             a.words == r.count && a.bad_words == 0 && o.done == 1 && o.abort == 0 && !o.holding_after;
    }
    check(ok, name + " (slot " + std::to_string(slot) + ", frame " + std::to_string(id) + ", " +
                  std::to_string(read) + " of " + std::to_string(words) + " words in " + std::to_string(requests) +
                  " requests)");
    return ok;
}

// Expect every ring slot but the held one to be refused with status 9
void expect_ring_refusals(Bench& bench, uint32_t& tag, const std::string& name) {
    bool ok = true;
    std::string statuses;
    for (uint32_t slot = RING_BASE; slot < RING_BASE + 4; ++slot) {
        if (bench.holds.held && slot == bench.holds.out_slot()) continue;
        const Outcome o = read_back(bench, request(tag++, slot, 0, 16));
        statuses += " " + std::to_string(slot) + ":" + std::to_string(o.answer.status);
        ok = ok && o.ended && o.answer.header_right && o.answer.status == STATUS_NOT_HELD && o.answer.words == 0 &&
             o.decisions == 1 && o.grants == 0 && o.done == 0;
    }
    check(ok, name + " (slot:status" + statuses + ")");
}

// Count the marked frames delivered from a point on
size_t marked_since(const Bench& bench, size_t from) {
    size_t marked = 0;
    for (size_t k = from; k < bench.delivered_hold.size(); ++k) marked += bench.delivered_hold[k] != 0;
    return marked;
}

bool wait_delivered(Bench& bench, size_t count, uint64_t cycles = 1500000) {
    const uint64_t limit = bench.cycle() + cycles;
    while (bench.cycle() < limit && bench.delivered.size() < count) bench.step();
    return bench.delivered.size() >= count;
}

void hold_report(const Bench& bench, const char* label) {
    std::printf("%s: %llu marks, %llu holds, %llu re-arms, %llu serves, %llu HOLD_STATUS comparisons\n", label,
                (unsigned long long)bench.holds.marks, (unsigned long long)bench.holds.holds_made,
                (unsigned long long)bench.holds.rearms, (unsigned long long)bench.holds.serves,
                (unsigned long long)bench.hold_status_checks);
}

// Enter clip record and count the cycles until the attempt steps
uint64_t record_entry_delay(Bench& bench) {
    const uint32_t before = status_attempt(bench.top()->store_status);
    const uint64_t start = bench.cycle();
    bench.mode = 2;
    while (bench.cycle() < start + 400000 && status_attempt(bench.top()->store_status) == before) bench.step();
    return bench.cycle() - start;
}

void hold_test(uint32_t seed) {
    std::printf("held frames in continuous mode\n");
    encoded_frames = true;
    Bench bench(seed, "hold");
    auto* top = bench.top();
    bench.mode = 1;
    bench.replay_count = 1;
    bench.slot_low = 0;
    bench.slot_high = 23;
    bench.attempt = -1;
    bench.ordered = false;
    bench.word_chance = 0.45;
    bench.gap_min = 200;
    bench.gap_max = 400;
    bench.ready_chance = 1.0;
    bench.readback_drain = 1.0;
    const uint32_t frame_words = 240 / 3 * 240;
    uint32_t tag = 1;

    bench.board_reset(true);
    bench.run(20);
    bench.board_reset(false);
    wait_for_init(bench, "hold");
    wait_delivered(bench, 1);
    check(bench.hold_status() == 3u << 30, "HOLD_STATUS after the board reset: out slot 23, nothing held (" +
                                               status_text(bench.hold_status()) + ")");
    expect_ring_refusals(bench, tag, "nothing held: slots 20 to 23 refused 9");
    expect_answer(read_back(bench, request(tag++, 24, 0, 16)), STATUS_NO_CLIP, -1, "slot 24, no clip: refused 6");

    // Hold three frames in a row and read each back whole
    std::printf("hold: three holds in a row\n");
    uint32_t number = 0;
    std::set<uint32_t> held_slots;
    for (int round = 0; round < 3; ++round) {
        number = next_number(number);
        const size_t delivered_before = bench.delivered.size();
        const uint32_t previous_out = bench.holds.out_slot();
        write_hold(bench, number);
        const bool held = wait_held(bench, number);
        const uint32_t slot = bench.holds.out_slot();
        held_slots.insert(slot);
        check(held && marked_since(bench, delivered_before) == 1 && slot != previous_out &&
                  bench.holds.held_id >= 0 && bench.frames[bench.holds.held_id].delivered,
              "hold " + std::to_string(number) + ": the next ring frame is marked and held in slot " +
                  std::to_string(slot) + " (out slot was " + std::to_string(previous_out) + ")");
        read_held(bench, tag, "hold " + std::to_string(number) + " read back whole", round == 1 ? 8192 : 65536);
        expect_ring_refusals(bench, tag, "hold " + std::to_string(number) + ": the other ring slots refused 9");
        ReadbackRequest beyond = request(tag++, slot, 691199, 2);
        expect_answer(read_back(bench, beyond), STATUS_RANGE_BEYOND, -1, "held slot, range beyond: refused 8");
        expect_answer(read_back(bench, request(tag++, 19, 0, 16)), STATUS_NO_CLIP, -1,
                      "clip slot with a frame held and no clip: refused 6");
    }

    // Keep storing with the held slot out of the ring
    size_t before_ring = bench.delivered.size();
    wait_delivered(bench, before_ring + 3);
    std::set<uint32_t> ring_used;
    for (size_t k = before_ring; k < bench.delivered.size(); ++k) ring_used.insert(bench.delivered_slot[k]);
    check(bench.delivered.size() >= before_ring + 3 && !ring_used.count(bench.holds.out_slot()) &&
              held_slots.size() >= 2,
          "ring frames keep flowing beside the held slot (" + std::to_string(ring_used.size()) +
              " ring slots used, " + std::to_string(held_slots.size()) + " slots held in turn)");

    // Release the hold while its slot is read back, which the serve must wait for
    std::printf("hold: release during a read-back of the held slot\n");
    {
        const int64_t id = bench.holds.held_id;
        const uint32_t slot = bench.holds.out_slot();
        const uint32_t old_number = number;
        number = next_number(number);
        bench.readback_drain = 0.05;
        ReadbackRequest r = request(tag++, slot, 0, frame_words);
        r.held_frame = id;
        const size_t answered_before = bench.answered.size();
        const size_t delivered_before = bench.delivered.size();
        bench.send_readback(r);
        uint64_t limit = bench.cycle() + 20000;
        while (bench.cycle() < limit && !bench.holds.readback) bench.step();
        bench.run(100);
        bench.hold = number;
        bench.run(16);
        bool waited = true;
        uint64_t waiting_cycles = 0;
        limit = bench.cycle() + 1000000;
        while (bench.cycle() < limit && bench.answered.size() == answered_before) {
            bench.step();
            const uint32_t s = bench.hold_status();
            if (bench.holds.readback) {
                ++waiting_cycles;
                if (!(s & (1u << 26)) || !(s & (1u << 28)) || !(s & (1u << 29)) || ((s >> 21) & 3) != old_number)
                    waited = false;
            }
        }
        bench.readback_drain = 1.0;
        const ReadbackAnswer a = bench.answered.size() > answered_before ? bench.answered[answered_before]
                                                                         : ReadbackAnswer();
        check(waited && waiting_cycles > 100000 && marked_since(bench, delivered_before) == 0,
              "a release waits while the held slot is read back (" + std::to_string(waiting_cycles) +
                  " cycles held with the level waiting, " +
                  std::to_string(bench.delivered.size() - delivered_before) + " frames delivered, none marked)");
        check(a.status == STATUS_GRANTED && a.words == frame_words && a.bad_words == 0 && !a.cut,
              "the read-back during the release is whole and intact");
        const bool held = wait_held(bench, number);
        check(held && bench.holds.held_id != id, "after the read-back the level is served and a new frame held");
        read_held(bench, tag, "the new held frame read back whole");
    }

    // Change the level during a marked read, or abort the read with a pixel FIFO reset
    std::printf("hold: level changed during a marked read, and a marked read aborted\n");
    for (int variant = 0; variant < 3; ++variant) {
        const uint32_t first = next_number(number);
        const uint32_t second = variant == 0 ? 0 : next_number(first);
        write_hold(bench, first);
        uint64_t limit = bench.cycle() + 1000000;
        while (bench.cycle() < limit && !(bench.holds.in_flight && bench.holds.flight_seen)) bench.step();
        bench.run(2000);
        const bool in_flight = bench.holds.in_flight;
        const size_t delivered_before = bench.delivered.size();
        if (variant < 2) {
            reach_quiet(bench);
            bench.hold = second;
            number = second == 0 ? first : second;
        } else {
            bench.pixel_fifo_reset(true);
            bench.run(40);
            bench.pixel_fifo_reset(false);
            number = first;
        }
        limit = bench.cycle() + 1000000;
        while (bench.cycle() < limit && bench.holds.in_flight) bench.step();
        bench.run(50);
        if (variant == 0) {
            const uint32_t s = bench.hold_status();
            check(in_flight && !bench.holds.held && ((s >> 21) & 3) == 0 && !(s & (7u << 24)),
                  "level 0 written during a marked read: nothing held, nothing armed (" + status_text(s) + ")");
            bench.hold = next_number(number);
            number = next_number(number);
        }
        const bool held = wait_held(bench, number);
        check(in_flight && held && marked_since(bench, delivered_before) == (variant == 2 ? 1u : 2u),
              variant == 0 ? "the next number after it holds the next marked frame"
              : variant == 1 ? "level changed during a marked read: the frame is not held, the new number holds the next"
                             : "a marked read aborted by a pixel FIFO reset: the number marks the next grant and holds it");
        read_held(bench, tag, "that held frame read back whole");
    }

    // Reset the SDRAM domain with the hold in each state
    enum Where { ARMED, IN_FLIGHT, HELD, READING, WRITTEN };
    const char* where_name[] = {"armed", "a marked grant in flight", "held", "in mid read-back of the held frame",
                                "held, with a new number written during the reset"};
    for (int where = ARMED; where <= WRITTEN; ++where) {
        std::printf("hold: SDRAM-domain reset while %s\n", where_name[where]);
        bool placed = false;
        uint32_t lost_number = number;
        uint32_t read_from = 0, read_slot = 0;
        if (where == ARMED || where == IN_FLIGHT) {
            number = next_number(number);
            lost_number = number;
            write_hold(bench, number);
            if (where == ARMED) {
                placed = bench.holds.armed;
            } else {
                const uint64_t limit = bench.cycle() + 1000000;
                while (bench.cycle() < limit && !(bench.holds.in_flight && bench.holds.flight_seen)) bench.step();
                bench.run(3000);
                placed = bench.holds.in_flight;
            }
        } else if (where == HELD || where == WRITTEN) {
            placed = bench.holds.held;
        } else {
            read_slot = bench.holds.out_slot();
            ReadbackRequest r = request(tag++, read_slot, 0, frame_words);
            r.held_frame = bench.holds.held_id;
            const uint64_t words = bench.readback_words;
            bench.send_readback(r);
            const uint64_t limit = bench.cycle() + 200000;
            while (bench.cycle() < limit && bench.readback_words < words + 3000) bench.step();
            read_from = static_cast<uint32_t>(bench.readback_words - words);
            placed = bench.holds.readback;
        }

        // Write a number during one of the resets, which must still be served
        const bool write_in_reset = where == WRITTEN;
        const size_t delivered_before = bench.delivered.size();
        const size_t frames_at_reset = bench.frames.size();
        bench.reset(true);
        bench.run(30);
        if (write_in_reset) bench.hold = next_number(number);
        bench.reset(false);
        wait_for_init(bench, "hold");
        bench.run(50);
        const uint32_t s = bench.hold_status();
        if (write_in_reset) {
            check(placed && ((s >> 21) & 3) == next_number(number) && (s & (1u << 24)) && !(s & (1u << 26)),
                  "reset while " + std::string(where_name[where]) + ", a number written during it is armed (" +
                      status_text(s) + ")");
            number = next_number(number);
        } else {
            check(placed && ((s >> 21) & 3) == lost_number && (s & (1u << 27)) && !(s & (7u << 24)) &&
                      (s >> 30) == 3,
                  "reset while " + std::string(where_name[where]) + ": the hold shows lost and the resent level arms nothing (" +
                      status_text(s) + ")");
        }
        if (where == READING) {
            ReadbackRequest again = request(tag++, read_slot, read_from, frame_words - read_from);
            expect_answer(read_back(bench, again), STATUS_NOT_HELD, -1,
                          "the read-back reissued after the reset: refused 9");
        }
        expect_ring_refusals(bench, tag, "after the reset every ring slot is refused 9");

        // Expect no mark after the reset until a new number is written
        if (!write_in_reset) {
            wait_delivered(bench, delivered_before + 2);
            check(bench.delivered.size() >= delivered_before + 2 && marked_since(bench, delivered_before) == 0 &&
                      !bench.holds.held,
                  "frames after the reset are not marked under the old number");
            number = next_number(number);
            write_hold(bench, number);
        }
        const bool held = wait_held(bench, number);
        const int64_t id = bench.holds.held_id;
        check(held && id >= static_cast<int64_t>(frames_at_reset),
              "the next number holds a new frame after the reset (frame number " +
                  std::to_string(bench.holds.held_frame_number) + ")");
        read_held(bench, tag, "the new frame read back whole after the reset", where == READING ? 10000 : 65536);
    }

    // Change modes with a frame held, and read the held slot back in each
    std::printf("hold: continuous, clip record, clip replay and continuous with a frame held\n");
    const int64_t kept_id = bench.holds.held_id;
    uint64_t entry_delay_beside = 0;
    const uint32_t kept_slot = bench.holds.out_slot();
    {
        // Enter clip record while the held slot is read back, which must not wait
        bench.readback_drain = 0.1;
        ReadbackRequest r = request(tag++, kept_slot, 0, frame_words);
        r.held_frame = kept_id;
        const size_t answered_before = bench.answered.size();
        bench.send_readback(r);
        uint64_t limit = bench.cycle() + 20000;
        while (bench.cycle() < limit && !bench.holds.readback) bench.step();
        reach_quiet(bench);
        const uint32_t attempt_before = status_attempt(top->store_status);
        const bool reading = bench.holds.readback;
        const uint64_t delay = record_entry_delay(bench);
        const uint32_t attempt_after = status_attempt(top->store_status);
        entry_delay_beside = delay;
        check(reading && bench.holds.readback && attempt_after == attempt_before + 1 &&
                  !status_reading_back(top->store_status),
              "clip record starts beside a read-back of the held slot (attempt " + std::to_string(attempt_before) +
                  " to " + std::to_string(attempt_after) + " after " + std::to_string(delay) + " cycles)");
        limit = bench.cycle() + 1000000;
        while (bench.cycle() < limit && bench.answered.size() == answered_before) bench.step();
        const ReadbackAnswer a = bench.answered.size() > answered_before ? bench.answered[answered_before]
                                                                         : ReadbackAnswer();
        check(a.status == STATUS_GRANTED && a.words == frame_words && a.bad_words == 0,
              "the held slot read back whole across the entry into clip record");
        bench.readback_drain = 1.0;
    }
    uint64_t limit = bench.cycle() + 1000000;
    while (bench.cycle() < limit && status_recorded(top->store_status) < 3) bench.step();
    read_held(bench, tag, "held slot read back during a recording");
    expect_ring_refusals(bench, tag, "ring slots not held during a recording: refused 9");
    expect_answer(read_back(bench, request(tag++, 0, 0, 16)), STATUS_RECORDING, -1,
                  "clip slot during the recording: refused 5");
    const int attempt = record_clip(bench, 2000000);
    int64_t first = -1;
    check(attempt > 0 && clip_consecutive(bench, first), "clip recorded beside the held frame");
    read_held(bench, tag, "held slot read back with a clip kept");
    bench.mode = 3;
    bench.run(50000);
    read_held(bench, tag, "held slot read back in clip replay");
    reach_quiet(bench);
    const size_t delivered_before = bench.delivered.size();
    bench.mode = 1;
    wait_delivered(bench, delivered_before + 3);
    bool ring_only = bench.delivered.size() >= delivered_before + 3;
    for (size_t k = delivered_before + 1; k < bench.delivered.size(); ++k)
        ring_only = ring_only && bench.delivered_slot[k] >= RING_BASE && bench.delivered_slot[k] != kept_slot;
    check(ring_only && bench.holds.held && bench.holds.held_id == kept_id && bench.holds.out_slot() == kept_slot,
          "back in continuous mode the frame is still held and the ring runs on beside it");
    read_held(bench, tag, "held frame read back whole after the mode changes");
    bool clip_whole = true;
    for (uint32_t k = 0; k < CLIP_SLOTS; ++k) {
        const Outcome o = read_back(bench, request(tag++, k, 0, frame_words));
        clip_whole = clip_whole && o.ended && o.answer.status == STATUS_GRANTED && o.answer.words == frame_words &&
                     o.answer.bad_words == 0 && o.answer.attempt == static_cast<uint32_t>(attempt);
    }
    check(clip_whole, "the clip read back whole after the mode changes");

    // Arm a number in idle, where it waits for a ring grant in continuous mode
    std::printf("hold: a number armed in idle, kept through clip replay\n");
    reach_quiet(bench);
    bench.mode = 0;
    bench.run(100000);
    number = next_number(number);
    const size_t delivered_idle = bench.delivered.size();
    write_hold(bench, number);
    bench.run(200000);
    const bool waited = bench.holds.armed && (bench.hold_status() & (1u << 24)) && !(bench.hold_status() & (1u << 26));
    bench.mode = 3;
    wait_delivered(bench, delivered_idle + 3);
    size_t clip_frames = 0;
    for (size_t k = delivered_idle; k < bench.delivered.size(); ++k) clip_frames += bench.delivered_slot[k] < RING_BASE;
    const bool kept = bench.holds.armed && (bench.hold_status() & (1u << 24));
    reach_quiet(bench);
    bench.mode = 1;
    const bool held = wait_held(bench, number);
    check(waited && kept && clip_frames >= 3 && held && marked_since(bench, delivered_idle) == 1,
          "a number written in idle releases the held frame, stays armed through " + std::to_string(clip_frames) +
              " replayed clip frames and marks the first ring grant");
    read_held(bench, tag, "that frame read back whole");

    // Enter clip record with no read-back, for the delay of a plain entry
    reach_quiet(bench);
    const uint64_t plain_delay = record_entry_delay(bench);
    check(entry_delay_beside == plain_delay,
          "the entry beside a read-back of the held slot starts its attempt as fast as a plain entry (" +
              std::to_string(entry_delay_beside) + " and " + std::to_string(plain_delay) + " cycles)");
    bench.mode = 1;
    bench.run(1000);

    // Leave continuous mode while a marked grant is in flight, which the reader finishes
    std::printf("hold: mode change with a marked grant in flight\n");
    number = next_number(number);
    write_hold(bench, number);
    uint64_t flight_limit = bench.cycle() + 1000000;
    while (bench.cycle() < flight_limit && !(bench.holds.in_flight && bench.holds.flight_seen)) bench.step();
    bench.run(2000);
    const int64_t flight_id = bench.holds.flight_id;
    const bool flying = bench.holds.in_flight;
    reach_quiet(bench);
    bench.mode = 0;
    const bool held_after = wait_held(bench, number);
    check(flying && held_after && bench.holds.held_id == flight_id,
          "a marked grant in flight across a change to idle ends whole and holds its frame");
    read_held(bench, tag, "that frame read back whole in idle");
    bench.mode = 1;
    bench.run(1000);

    hold_report(bench, "hold");
    bench.report_errors();
    check(bench.errors == 0, "every delivered word and tag matches, bits 22:21 equal to the mark of each frame");
    check(bench.hold_errors == 0, "HOLD_STATUS equals the derived hold state, and the out slot is never written or granted (" +
                                      std::to_string(bench.hold_errors) + " errors)");
    check(bench.hold_too_close == 0, "no level change fell beside a grant or read end");
    check(bench.readback_errors == 0,
          "every read-back entry matches (" + std::to_string(bench.readback_words) + " words checked)");
    check(!bench.port_in_reset_error, "no port open while in reset");
    check(bench.model().violations() == 0,
          "no SDRAM timing violations (" + std::to_string(bench.model().violations()) + ")");
    encoded_frames = false;
}

// Apply the restart rule of continuous mode to the frames the bench sent. A
// frame continues the chain only if no frame between it and the one delivered
// before was stored, aborted or lost, and no flush or reset came between them.
bool continuous_restarts_right(const Bench& bench, int& continued, int& restarted) {
    std::vector<int> by_number(bench.frames.size() + 1, -1);
    for (size_t id = 0; id < bench.frames.size(); ++id)
        if (bench.frames[id].manager_number >= 0 && bench.frames[id].manager_number < (int)by_number.size())
            by_number[bench.frames[id].manager_number] = id;
    std::vector<bool> stored_by_rule(bench.frames.size(), false);
    int phase = 0;
    for (int id : by_number) {
        if (id < 0) break;
        const FrameRecord& f = bench.frames[id];
        const bool taken = phase == 0;
        phase = taken ? 1 : (phase == 2 ? 0 : phase + 1);
        if (f.abort_at >= 0) phase = 0;
        stored_by_rule[id] = taken && f.abort_at < 0 && !f.lost;
    }
    bool right = !bench.delivered.empty() && bench.delivered_restart[0];
    continued = 0;
    restarted = 1;
    for (size_t k = 1; k < bench.delivered.size(); ++k) {
        bool follows = bench.delivered_epoch[k] == bench.delivered_epoch[k - 1];
        for (uint32_t id = bench.delivered[k - 1] + 1; id < bench.delivered[k]; ++id) {
            const FrameRecord& f = bench.frames[id];
            if (stored_by_rule[id] || f.abort_at >= 0 || f.lost) follows = false;
        }
        if (bench.delivered_restart[k] == follows) {
            right = false;
            std::printf("  frame %u delivered with restart %d after frame %u\n", bench.delivered[k],
                        int(bench.delivered_restart[k]), bench.delivered[k - 1]);
        }
        (follows ? continued : restarted)++;
    }
    return right;
}

struct RestartRun {
    std::vector<uint32_t> delivered;
    std::vector<bool> restart;
    std::vector<uint32_t> hold;
    std::vector<uint64_t> quiet;
    bool rule = false;
    int continued = 0, restarted = 0;
    uint64_t holds_made = 0;
    uint64_t hold_errors = 0, too_close = 0, errors = 0;
};

// Run continuous mode with aborted frames, skips from a slow pixel side and a
// pixel FIFO reset. The levels are written at fixed cycles, so that both runs
// see the same stimulus apart from the holds.
RestartRun restart_run(uint32_t seed, const std::vector<uint64_t>& hold_writes, uint64_t cycles) {
    const bool with_holds = !hold_writes.empty();
    Bench bench(seed, with_holds ? "restart_holds" : "restart_plain");
    bench.abort_frames = {7, 16};
    bench.unmarked_frames = {24};
    bench.abort_word = 9000;
    bench.word_chance = 0.45;
    bench.gap_min = 200;
    bench.gap_max = 400;
    bench.ready_chance = 0.3;
    bench.board_reset(true);
    bench.run(20);
    bench.board_reset(false);

    RestartRun result;
    auto* root = bench.top()->rootp;
    const uint64_t start = bench.cycle();
    const uint64_t flush_at = start + cycles / 2 + 12345;
    const uint32_t numbers[] = {1, 2, 0, 3, 1, 2, 3, 0};
    size_t next_write = 0;
    uint64_t last_quiet = 0;
    while (bench.cycle() < start + cycles) {
        const uint64_t now = bench.cycle() - start;
        if (next_write < hold_writes.size() && now == hold_writes[next_write]) {
            bench.hold = numbers[next_write % 8];
            ++next_write;
        }
        if (bench.cycle() == flush_at) {
            bench.pixel_fifo_reset(true);
            bench.run(40);
            bench.pixel_fifo_reset(false);
        }
        const uint32_t lines = root->bvm_speed_bridge__DOT__u_reader__DOT__lines_left;
        if (root->bvm_speed_bridge__DOT__u_reader__DOT__state == 2 && lines >= 100 && lines <= 200 &&
            now > last_quiet + 300000) {
            result.quiet.push_back(now);
            last_quiet = now;
        }
        bench.step();
    }
    result.delivered = bench.delivered;
    result.restart = bench.delivered_restart;
    result.hold = bench.delivered_hold;
    result.rule = continuous_restarts_right(bench, result.continued, result.restarted);
    result.holds_made = bench.holds.holds_made;
    result.hold_errors = bench.hold_errors;
    result.too_close = bench.hold_too_close;
    result.errors = bench.errors;
    hold_report(bench, with_holds ? "restart_holds" : "restart_plain");
    return result;
}

void restart_with_holds_test(uint32_t seed) {
    std::printf("restart flags of continuous mode with and without holds, same stimulus\n");
    const uint64_t cycles = 4000000;
    const RestartRun plain = restart_run(seed, {}, cycles);
    const RestartRun holding = restart_run(seed, plain.quiet, cycles);
    size_t same = 0, differ = 0;
    for (size_t k = 0; k < std::min(plain.delivered.size(), holding.delivered.size()); ++k) {
        if (plain.delivered[k] != holding.delivered[k]) break;
        (plain.restart[k] == holding.restart[k] ? same : differ)++;
        if (plain.restart[k] != holding.restart[k])
            std::printf("  frame %u: restart %d without holds, %d with\n", plain.delivered[k], int(plain.restart[k]),
                        int(holding.restart[k]));
    }
    size_t marked = 0;
    for (uint32_t h : holding.hold) marked += h != 0;
    std::printf("restart: %zu frames without holds, %zu with, %zu holds made, %zu frames marked, %zu levels written\n",
                plain.delivered.size(), holding.delivered.size(), (size_t)holding.holds_made, marked,
                plain.quiet.size());
    check(plain.errors == 0 && holding.errors == 0, "every word and tag matches in both runs");
    check(plain.rule && holding.rule && plain.continued >= 2 && plain.restarted >= 3,
          "restart bit of every frame by the bench's rule in both runs (" + std::to_string(plain.continued) +
              " continue, " + std::to_string(plain.restarted) + " restart)");
    check(plain.delivered == holding.delivered && differ == 0 && same == plain.delivered.size() &&
              holding.holds_made >= 3,
          "the same frames with the same restart flags with and without holds (" + std::to_string(same) +
              " frames, " + std::to_string(holding.holds_made) + " holds)");
    check(holding.hold_errors == 0 && holding.too_close == 0, "holds follow the derived rules in the run with holds");
}

// Run continuous mode at the 1080p line rate with the block reader at its rate
// and the held frame read back at the FT600 rate beside it
void hold_bandwidth_test(int frames_wanted) {
    std::printf("continuous mode at 1080p line rate with the held frame read back beside it\n");
    encoded_frames = true;
    Bench bench(17, "hold_bandwidth");
    auto* top = bench.top();
    auto* root = top->rootp;
    bench.mode = 1;
    bench.slot_low = 20;
    bench.slot_high = 23;
    bench.attempt = 0;
    top->width = 1920;
    top->height = 1080;
    bench.width = 1920;
    bench.height = 1080;
    bench.pace = Pace::LINE_RATE;
    bench.drain_period = 3;
    bench.board_reset(true);
    bench.run(20);
    bench.board_reset(false);
    wait_for_init(bench, "hold_bandwidth");

    // Hold the first frame, read by the block at its fastest
    const uint64_t start = bench.cycle();
    const uint64_t cycles = static_cast<uint64_t>(frames_wanted) * 2200 * 1125 * 800 / 891;
    bench.hold = 1;
    while (bench.cycle() < start + cycles && !bench.holds.held) bench.step();
    const bool held = bench.holds.held;
    std::printf("hold_bandwidth: frame held in slot %u after %llu cycles\n", bench.holds.out_slot(),
                (unsigned long long)(bench.cycle() - start));

    // Read it back in 65,536-word requests while the ring runs at the block rate
    bench.drain_period = 8;
    bench.capture_max = 0;
    const uint64_t window_start = bench.cycle();
    const uint64_t edges_start = bench.model().data_edges();
    const uint64_t words_start = bench.readback_words;
    const uint32_t frame_words = 691200;
    uint32_t tag = 0, offset = 0;
    uint64_t requests = 0, whole = 0, all_three = 0;
    bool answers_right = true;
    size_t checked = bench.answered.size();
    while (held && bench.cycle() < start + cycles) {
        if (bench.answers.empty() && !bench.holds.readback) {
            ReadbackRequest r = request(tag++, bench.holds.out_slot(), offset, std::min(65536u, frame_words - offset));
            r.held_frame = bench.holds.held_id;
            bench.send_readback(r);
            offset += r.count;
            if (offset == frame_words) offset = 0, ++whole;
            ++requests;
        }
        bench.wait_window = bench.holds.readback;
        if (bench.holds.readback && root->bvm_speed_bridge__DOT__u_writer__DOT__state == 2 &&
            root->bvm_speed_bridge__DOT__u_reader__DOT__state == 2)
            ++all_three;
        bench.step();
        for (; checked < bench.answered.size(); ++checked) {
            const ReadbackAnswer& a = bench.answered[checked];
            answers_right = answers_right && a.status == STATUS_GRANTED && a.attempt == 0 && !a.cut &&
                            a.words == a.request.count && a.bad_words == 0;
        }
    }
    const uint64_t span = bench.cycle() - window_start;
    const double occupancy = span ? double(bench.model().data_edges() - edges_start) / span : 0;
    const double rate = span ? double(bench.readback_words - words_start) * 4 / (span * 7.5e-9) / 1e6 : 0;
    std::printf("hold_bandwidth: %zu frames captured, %zu delivered, %llu stored\n", bench.frames.size(),
                bench.delivered.size(), (unsigned long long)top->frames_stored);
    std::printf("hold_bandwidth: %llu requests, %llu whole read-backs of the held frame, %.1f MB/s\n",
                (unsigned long long)requests, (unsigned long long)whole, rate);
    std::printf("hold_bandwidth: writer, block reader and read-back all busy for %llu cycles (%.2f ms)\n",
                (unsigned long long)all_three, all_three * 7.5e-6);
    std::printf("hold_bandwidth: data bus occupancy %.1f%% of %llu cycles\n", occupancy * 100,
                (unsigned long long)span);
    std::printf("hold_bandwidth: peak words in the capture FIFO %zu\n", bench.capture_max);
    std::printf("hold_bandwidth: longest writer burst wait beside the read-back %llu cycles (%.2f us), %llu in the whole run\n",
                (unsigned long long)bench.writer_wait_window_max, bench.writer_wait_window_max * 7.5e-3,
                (unsigned long long)bench.writer_wait_max);
    bench.report_errors();
    check(held, "the first 1080p frame held");
    check(!bench.capture_overflow, "capture FIFO never overflows beside a held read-back");
    check(all_three > 500000 && bench.writer_wait_window_max <= 85,
          "writer granted within one transfer and one refresh beside a held read-back (" +
              std::to_string(bench.writer_wait_window_max) + " of 85 cycles)");
    check(answers_right && whole >= 2 && bench.readback_errors == 0,
          "every held read-back word matches (" + std::to_string(bench.readback_words - words_start) + " words)");
    check(bench.errors == 0, "every delivered word and tag matches at 1080p");
    check(bench.hold_errors == 0 && bench.hold_too_close == 0, "holds follow the derived rules at 1080p");
    check(bench.model().violations() == 0,
          "no SDRAM timing violations (" + std::to_string(bench.model().violations()) + ")");
    encoded_frames = false;
}

// Memory test engine

struct MemtestResult {
    bool finished = false;
    bool running_seen = false;
    uint32_t status = 0;
    uint32_t errors = 0;
    uint32_t first_address = 0;
    uint32_t first_expected = 0;
    uint32_t first_read = 0;
    uint32_t dq_lanes = 0;
    uint32_t address_lanes = 0;
    uint32_t dqm_lanes = 0;
    uint64_t cycles = 0;
    uint64_t mode_sets = 0;
    uint64_t refreshes = 0;
    uint64_t violations = 0;

    bool pass() const { return finished && (status & MT_PASS); }
    bool failed() const { return finished && !(status & MT_PASS); }
    uint32_t first_test() const { return (status >> 8) & 0xF; }

    std::string text() const {
        char line[240];
        std::snprintf(line, sizeof line,
                      "status %03x, %u errors, first %06x read %08x expected %08x, DQ %08x, address %06x, DQM %x, "
                      "%llu cycles",
                      status, errors, first_address, first_read, first_expected, dq_lanes, address_lanes, dqm_lanes,
                      (unsigned long long)cycles);
        return line;
    }
};

// Model word address of a memory test word address {bank, row, column}
uint32_t model_address(uint32_t word) {
    const uint32_t bank = (word >> 22) & 3, row = (word >> 9) & 0x1FFF, column = word & 0x1FF;
    return row << 11 | bank << 9 | column;
}

// Memory test address bits carried by one address line. A3 to A8 carry a
// column bit and a row bit, A0 to A2 and A9 to A12 a row bit, BA0 and BA1 a
// bank bit. Every BL=8 column command starts on a multiple of eight, so a
// fault on A0 to A2 only turns the burst order within the same eight words,
// which the reads turn back.
uint32_t address_lanes_of(int line) {
    if (line >= bfm::BANK_LINE_0) return 1u << (22 + line - bfm::BANK_LINE_0);
    uint32_t lanes = 1u << (9 + line);
    if (line >= 3 && line <= 8) lanes |= 1u << line;
    return lanes;
}

// Start a run and wait for its end. The run must go through running unless
// it ends at once with a range error.
MemtestResult run_memtest(Bench& bench, uint32_t tests, uint32_t base, uint32_t count, uint64_t limit = 2000000) {
    auto* top = bench.top();
    bench.memtest_tests = tests;
    bench.memtest_base = base;
    bench.memtest_count = count;
    const uint64_t start = bench.cycle();
    const uint64_t mode_sets = bench.model().mode_sets(), refreshes = bench.model().refreshes();
    const uint64_t violations = bench.model().violations();
    bench.start_memtest();
    MemtestResult r;
    bench.run(3);
    while (bench.cycle() - start < limit) {
        const uint32_t status = top->mt_status;
        if (status & MT_RUNNING) r.running_seen = true;
        if (!(status & MT_RUNNING) && (status & MT_DONE) && (r.running_seen || (status & MT_RANGE))) {
            r.finished = true;
            break;
        }
        bench.step();
    }
    r.status = top->mt_status;
    r.errors = top->mt_errors;
    r.first_address = top->mt_first_address;
    r.first_expected = top->mt_first_expected;
    r.first_read = top->mt_first_read;
    r.dq_lanes = top->mt_dq_lanes;
    r.address_lanes = top->mt_address_lanes;
    r.dqm_lanes = top->mt_dqm_lanes;
    r.cycles = bench.cycle() - start;
    r.mode_sets = bench.model().mode_sets() - mode_sets;
    r.refreshes = bench.model().refreshes() - refreshes;
    r.violations = bench.model().violations() - violations;
    if (!r.finished) std::printf("  memory test: no end within %llu cycles\n", (unsigned long long)limit);
    return r;
}

// Enter the memory test mode and wait until the engine is ready
bool enter_memtest(Bench& bench, uint64_t limit = 3000000) {
    bench.mode = MODE_MEMTEST;
    const uint64_t end = bench.cycle() + limit;
    while (bench.cycle() < end && !(bench.top()->mt_status & MT_READY)) bench.step();
    return bench.top()->mt_status & MT_READY;
}

uint64_t refresh_interval_violations(const Bench& bench) {
    const auto& kinds = bench.model().violation_kinds();
    const auto it = kinds.find("refresh interval");
    return it == kinds.end() ? 0 : it->second;
}

// Run the board reset and wait for the SDRAM initialization
void power_up(Bench& bench, const char* label) {
    bench.board_reset(true);
    bench.run(20);
    bench.board_reset(false);
    wait_for_init(bench, label);
}

// Record a 240 x 240 clip with the replay running, for the cases that start from one
void clip_settings(Bench& bench) {
    bench.mode = 2;
    bench.replay_count = 1;
    bench.slot_low = 0;
    bench.slot_high = 19;
    bench.attempt = -1;
    bench.ordered = false;
    bench.word_chance = 0.45;
    bench.gap_min = 200;
    bench.gap_max = 400;
    bench.check_hold_status = false;
}

Bench* memtest_bench(uint32_t seed, const char* name) {
    Bench* bench = new Bench(seed, name);
    bench->mode = 0;
    bench->max_frames = 0;
    power_up(*bench, name);
    return bench;
}

// A range that crosses the boundary of banks 0 and 1
constexpr uint32_t SHORT_BASE = (1u << 22) - 1536;
constexpr uint32_t SHORT_COUNT = 4096;

struct FaultCase {
    bfm::SdramFault fault;
    // Expected lanes of the report that names the fault
    uint32_t dq = 0;
    uint32_t address = 0;
    uint32_t dqm = 0;
    // Bank lines name their lane, but a collapsed bank can open a row under
    // the other bank's access, so other lanes are allowed beside it
    bool address_at_least = false;
};

std::vector<FaultCase> fault_cases() {
    using bfm::FaultKind;
    using bfm::FaultLines;
    std::vector<FaultCase> cases;
    for (FaultKind kind : {FaultKind::STUCK_LOW, FaultKind::STUCK_HIGH}) {
        for (int line = 0; line < 32; ++line) cases.push_back({{FaultLines::DQ, kind, line}, 1u << line});
        for (int line = 0; line < bfm::ADDRESS_LINES; ++line)
            cases.push_back({{FaultLines::ADDRESS, kind, line}, 0, address_lanes_of(line), 0,
                             line >= bfm::BANK_LINE_0});
        for (int lane = 0; lane < 4; ++lane) cases.push_back({{FaultLines::DQM, kind, lane}, 0, 0, 1u << lane});
    }
    for (auto pair : {std::pair<int, int>{0, 1}, {7, 8}, {15, 16}, {30, 31}})
        cases.push_back({{FaultLines::DQ, FaultKind::SHORT, pair.first, pair.second},
                         1u << pair.first | 1u << pair.second});
    for (auto pair : {std::pair<int, int>{0, 1}, {8, 9}, {11, 12}, {12, 13}, {13, 14}})
        cases.push_back({{FaultLines::ADDRESS, FaultKind::SHORT, pair.first, pair.second}, 0,
                         address_lanes_of(pair.first) | address_lanes_of(pair.second), 0,
                         pair.second >= bfm::BANK_LINE_0});
    return cases;
}

// Judge a failing run by the report field that must name the fault
bool fault_named(const FaultCase& c, const MemtestResult& r, std::string& why) {
    using bfm::FaultLines;
    if (!r.failed() || r.errors == 0) {
        why = "the run did not fail";
        return false;
    }
    switch (c.fault.lines) {
        case FaultLines::DQ:
            why = "MEMTEST_DQ_LANES";
            return r.dq_lanes == c.dq && r.first_test() == 1 && r.address_lanes == 0;
        case FaultLines::ADDRESS:
            why = "MEMTEST_ADDRESS_LANES";
            if (c.address_at_least) return (r.address_lanes & c.address) == c.address;
            return r.address_lanes == c.address;
        case FaultLines::DQM: {
            why = "MEMTEST_DQM_LANES";
            const uint32_t byte = 0xFFu << (8 * c.fault.line);
            const bool masks_nothing = c.fault.kind == bfm::FaultKind::STUCK_LOW;
            return r.dqm_lanes == c.dqm && (r.dq_lanes & ~byte) == 0 && r.address_lanes == 0 &&
                   (!masks_nothing || r.first_test() != 1);
        }
        default:
            return false;
    }
}

// Report the refresh of a whole case, with self-refresh counted as refreshing
void expect_refresh(const Bench& bench, const std::string& label) {
    std::printf("%s: %llu refreshes, longest gap %.3f us, %llu violations in all\n", label.c_str(),
                (unsigned long long)bench.model().refreshes(), bench.model().longest_refresh_gap_ps() / 1e6,
                (unsigned long long)bench.model().violations());
    for (const auto& kind : bench.model().violation_kinds())
        std::printf("  %s: %llu\n", kind.first.c_str(), (unsigned long long)kind.second);
    check(refresh_interval_violations(bench) == 0 && bench.model().longest_refresh_gap_ps() <= 7812500,
          label + ": refresh intervals hold through every run");
}

void memtest_faults_test(uint32_t seed) {
    std::printf("memory test engine against planted faults\n");
    std::unique_ptr<Bench> bench(memtest_bench(seed, "memtest"));
    auto* top = bench->top();
    bench->model().verbose_limit = 0;

    const bool ready = enter_memtest(*bench);
    check(ready, "memory test mode entered from idle reaches ready");
    check(ready && !(top->mt_status & MT_WAITING), "ready in idle without a wait");
    if (!ready) {
        check(false, "memory test engine cases not run, because the engine never became ready");
        return;
    }

    // Clean array over a range across two banks
    std::printf("memtest: clean array, every test, %u words from %06x\n", SHORT_COUNT * 4, SHORT_BASE);
    MemtestResult clean = run_memtest(*bench, TESTS_ALL, SHORT_BASE, SHORT_COUNT * 4);
    std::printf("memtest: %s\n", clean.text().c_str());
    if (!clean.finished) {
        check(false, "memory test fault cases not run, because the clean run did not end");
        expect_refresh(*bench, "memtest");
        return;
    }
    check(clean.pass() && clean.errors == 0 && clean.dq_lanes == 0 && clean.address_lanes == 0 && clean.dqm_lanes == 0,
          "a clean array passes every test");
    check(clean.mode_sets >= 1, "the run loads the mode register (" + std::to_string(clean.mode_sets) + " sets)");
    check(clean.violations == 0, "no SDRAM timing violations in the clean run");

    // A second start during a run is ignored
    bench->memtest_tests = TESTS_ALL;
    bench->memtest_base = SHORT_BASE;
    bench->memtest_count = SHORT_COUNT;
    const uint64_t mode_sets = bench->model().mode_sets();
    bench->start_memtest();
    bench->run(5000);
    bench->start_memtest();
    uint64_t limit = bench->cycle() + 2000000;
    while (bench->cycle() < limit && (top->mt_status & MT_RUNNING)) bench->step();
    bench->run(2000);
    check((top->mt_status & (MT_DONE | MT_PASS | MT_RUNNING)) == (MT_DONE | MT_PASS) &&
              bench->model().mode_sets() == mode_sets + 1,
          "a start during a run is ignored, and the run ends once with one mode register set");

    // Range limits
    MemtestResult beyond = run_memtest(*bench, TEST_RANDOM, (1u << 24) - 16, 17);
    check(beyond.finished && (beyond.status & MT_RANGE) && !(beyond.status & MT_PASS) && beyond.errors == 0,
          "base + count above 2**24 ends at once with a range error (" + beyond.text() + ")");
    MemtestResult top_word = run_memtest(*bench, TEST_RANDOM, (1u << 24) - 16, 16);
    check(top_word.pass() && !(top_word.status & MT_RANGE), "a range that ends at the last word passes");
    bench->memtest_seed = 0;
    MemtestResult seed_zero = run_memtest(*bench, TEST_RANDOM, SHORT_BASE, SHORT_COUNT);
    bench->memtest_seed = 1;
    check(seed_zero.pass(), "a run with seed 0 passes");

    // Every fault alone
    const std::vector<FaultCase> cases = fault_cases();
    std::printf("memtest: %zu faults, one at a time, every test over %u words\n", cases.size(), SHORT_COUNT);
    int named = 0;
    int walks_fail_masking_always = 0;
    uint64_t violating = 0;
    for (const FaultCase& c : cases) {
        bench->model().plant(c.fault);
        const uint64_t before = bench->model().violations();
        MemtestResult r = run_memtest(*bench, TESTS_ALL, SHORT_BASE, SHORT_COUNT);
        bench->model().clear_fault();
        std::string why;
        const bool ok = fault_named(c, r, why);
        // A masked read leaves its byte undriven, so a DQM line that masks
        // always fails the DQ walks on all eight lines of its byte
        if (c.fault.lines == bfm::FaultLines::DQM && c.fault.kind == bfm::FaultKind::STUCK_HIGH &&
            r.first_test() == 1 && ((r.dq_lanes >> (8 * c.fault.line)) & 0xFFu) == 0xFFu &&
            (r.dqm_lanes >> c.fault.line & 1u))
            ++walks_fail_masking_always;
        named += ok;
        if (c.fault.lines != bfm::FaultLines::ADDRESS && bench->model().violations() != before) ++violating;
        check(ok, c.fault.name() + " found and named by " + why + " (" + r.text() + ")");
    }
    std::printf("memtest: %d of %zu faults named\n", named, cases.size());
    check(walks_fail_masking_always == 4,
          "a DQM line that masks always fails the DQ walks on its whole byte and names its DQM lane (" +
              std::to_string(walks_fail_masking_always) + " of 4 lanes)");
    check(violating == 0, "no SDRAM timing violations with a data or mask fault (" + std::to_string(violating) +
                              " runs violated)");

    // One flipped cell inside the range
    const uint32_t cell = SHORT_BASE + 1234;
    bench->model().plant({bfm::FaultLines::CELL, bfm::FaultKind::FLIP, 13, 0, model_address(cell)});
    MemtestResult flip = run_memtest(*bench, TESTS_ALL, SHORT_BASE, SHORT_COUNT);
    bench->model().clear_fault();
    char text[96];
    std::snprintf(text, sizeof text, "one flipped cell at %06x bit 13 named by MEMTEST_FIRST_ADDRESS", cell);
    check(flip.failed() && flip.first_address == cell && (flip.first_expected ^ flip.first_read) == 1u << 13 &&
              flip.dq_lanes == 1u << 13 && flip.errors == 2 && flip.first_test() == 4,
          std::string(text) + " (" + flip.text() + ")");

    // A clean run again after the faults
    MemtestResult after = run_memtest(*bench, TESTS_ALL, SHORT_BASE, SHORT_COUNT);
    check(after.pass(), "the array passes again once the faults are cleared");

    // Leave the mode in mid-run
    bench->memtest_tests = TESTS_ALL;
    bench->memtest_base = 0;
    bench->memtest_count = 1u << 20;
    bench->start_memtest();
    bench->run(20000);
    const bool was_running = top->mt_status & MT_RUNNING;
    bench->mode = 0;
    bench->run(2000);
    check(was_running && (top->mt_status & MT_ABORTED) && !(top->mt_status & (MT_RUNNING | MT_DONE | MT_PASS)),
          "leaving the mode during a run shows aborted, and neither done nor pass (status " +
              std::to_string(top->mt_status) + ")");

    // An SDRAM-domain reset during a run clears the status and the report
    check(enter_memtest(*bench), "memory test mode ready again");
    bench->model().plant({bfm::FaultLines::DQ, bfm::FaultKind::STUCK_LOW, 9});
    MemtestResult before_reset = run_memtest(*bench, TEST_DQ, 0, 0);
    bench->model().clear_fault();
    bench->memtest_tests = TESTS_ALL;
    bench->memtest_base = 0;
    bench->memtest_count = 1u << 20;
    bench->start_memtest();
    bench->run(5000);
    bench->reset(true);
    bench->run(30);
    bench->reset(false);
    wait_for_init(*bench, "memtest");
    const bool cleared = (top->mt_status & ~(MT_WAITING | MT_READY)) == 0 && top->mt_errors == 0 &&
                         top->mt_first_address == 0 && top->mt_first_expected == 0 && top->mt_first_read == 0 &&
                         top->mt_dq_lanes == 0 && top->mt_address_lanes == 0 && top->mt_dqm_lanes == 0;
    check(before_reset.failed() && before_reset.dq_lanes == 1u << 9 && cleared,
          "an SDRAM-domain reset in a run clears MEMTEST_STATUS and the report");

    expect_refresh(*bench, "memtest, faults included");
}

// The whole array, outside CI
void memtest_full_array_test(uint32_t seed) {
    std::printf("memory test of the whole array\n");
    std::unique_ptr<Bench> bench(memtest_bench(seed, "memtest-full"));
    check(enter_memtest(*bench), "memory test mode reaches ready");
    const auto wall = std::chrono::steady_clock::now();
    MemtestResult r = run_memtest(*bench, TESTS_ALL, 0, 1u << 24, 400000000);
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    std::printf("memtest-full: %s\n", r.text().c_str());
    std::printf("memtest-full: %llu cycles, %.1f ms simulated, %.0f s wall, %llu refreshes, longest gap %.3f us\n",
                (unsigned long long)r.cycles, r.cycles * PERIOD_PS / 1e9, seconds, (unsigned long long)r.refreshes,
                bench->model().longest_refresh_gap_ps() / 1e6);
    check(r.pass() && r.errors == 0, "the whole 64 MB array passes every test");
    check(bench->model().violations() == 0, "no SDRAM timing violations over the whole array");
    check(refresh_interval_violations(*bench) == 0, "refresh intervals hold over the whole array");
}

// Memory test mode entered while the frame store still works

struct EntryOutcome {
    bool writer = false;
    bool reader = false;
    bool readback = false;
    uint64_t entry = 0;
    uint64_t last_end = 0;
    uint64_t ready_at = 0;
    uint64_t first_mode_set = ~0ull;
    uint64_t stray_writes = 0;
    uint64_t stray_reads = 0;
    bool ended = false;
    bool waiting_seen = false;
    bool ready_early = false;
    bool running_in_wait = false;
    bool first_start_kept = false;
    bool restarted = false;
    MemtestResult run;
};

// Enter the memory test mode now and start a run in the cycle after and again
// 20 cycles later, as an eager host does. Until the last client has ended,
// every WRITE must land in the writer's slot, every READ in the reader's or
// the read-back's, and no mode register set may come.
EntryOutcome enter_while_busy(Bench& bench, const char* label, uint64_t limit = 3000000) {
    auto* top = bench.top();
    EntryOutcome o;
    std::set<uint32_t> write_slots, read_slots;
    o.writer = bench.writer_busy;
    o.reader = bench.reader_busy;
    o.readback = bench.readback_busy;
    if (bench.writer_busy) write_slots.insert(bench.writer_slot());
    if (bench.reader_busy) read_slots.insert(bench.reading_slot());
    if (bench.readback_busy && !bench.answers.empty()) read_slots.insert(bench.answers.front().request.slot());
    std::printf("%s: entering with the writer %s, the reader %s and a read-back %s\n", label,
                bench.writer_busy ? "busy" : "idle", bench.reader_busy ? "busy" : "idle",
                bench.readback_busy ? "running" : "idle");

    bench.memtest_tests = TESTS_ALL;
    bench.memtest_base = SHORT_BASE;
    bench.memtest_count = SHORT_COUNT;
    bench.commands.clear();
    bench.log_commands = true;
    bench.mode = MODE_MEMTEST;
    while (top->mode != MODE_MEMTEST) bench.step();
    o.entry = bench.cycle();
    bench.start_memtest();

    const uint64_t end = bench.cycle() + limit;
    while (bench.cycle() < end) {
        const uint32_t status = top->mt_status;
        const bool busy = bench.writer_busy || bench.reader_busy || bench.readback_busy;
        if (bench.cycle() == o.entry + 20) {
            o.first_start_kept = status & MT_RUNNING;
            bench.start_memtest();
        }
        if (status & MT_WAITING) o.waiting_seen = true;
        if (busy && (status & MT_READY)) o.ready_early = true;
        if (busy && (status & MT_RUNNING)) o.running_in_wait = true;
        if (!busy && (status & MT_READY)) {
            o.ended = true;
            break;
        }
        bench.step();
    }
    o.ready_at = bench.cycle();
    o.last_end = std::max({bench.writer_end, bench.reader_end, bench.readback_end, o.entry});

    // Start the run again if the engine dropped the starts of the wait
    bool running = false;
    for (int n = 0; n < 8 && !running; ++n) {
        running = top->mt_status & MT_RUNNING;
        bench.step();
    }
    if (!running) o.restarted = true;
    if (!running) {
        o.run = run_memtest(bench, TESTS_ALL, SHORT_BASE, SHORT_COUNT);
    } else {
        const uint64_t stop = bench.cycle() + 4000000;
        while (bench.cycle() < stop && (top->mt_status & MT_RUNNING)) bench.step();
        o.run.finished = !(top->mt_status & MT_RUNNING);
        o.run.status = top->mt_status;
        o.run.errors = top->mt_errors;
    }
    bench.log_commands = false;

    for (const PinCommand& c : bench.commands) {
        const uint32_t slot = c.address / bfm::SLOT_WORDS;
        if (c.command == 0b000 && o.first_mode_set == ~0ull) o.first_mode_set = c.cycle;
        if (c.cycle >= o.last_end) continue;
        if (c.command == 0b100 && !write_slots.count(slot)) ++o.stray_writes;
        if (c.command == 0b101 && !read_slots.count(slot)) ++o.stray_reads;
    }
    std::printf("%s: entry at cycle %llu, last end %llu, ready %llu, first mode register set %llu, %s\n", label,
                (unsigned long long)o.entry, (unsigned long long)o.last_end, (unsigned long long)o.ready_at,
                (unsigned long long)o.first_mode_set,
                o.restarted         ? "the starts of the wait were dropped and the run started once ready"
                : o.first_start_kept ? "the first start was kept"
                                     : "the start in the cycle after the mode was dropped, the one 20 cycles later kept");
    return o;
}

void expect_entry(const EntryOutcome& o, const std::string& label) {
    check(o.ended && o.waiting_seen && !o.ready_early,
          label + ": MEMTEST_STATUS waits until the last client has ended");
    check(o.ready_at - o.last_end <= 2, label + ": ready one cycle after STORE_STATUS shows the last end (" +
                                            std::to_string(o.ready_at - o.last_end) + " cycles after the end pulse)");
    check(!o.restarted, label + ": a start given while the entry waits runs once the waits are over");
    check(o.stray_writes == 0 && o.stray_reads == 0 && o.first_mode_set >= o.last_end,
          label + ": no engine command before the last end (" + std::to_string(o.stray_writes) + " writes, " +
              std::to_string(o.stray_reads) + " reads outside the clients' slots)");
    check(o.run.finished && (o.run.status & MT_PASS) && o.run.errors == 0, label + ": the run then passes");
}

// Leave the memory test mode for continuous mode. The mode register must be
// loaded before any transfer of the frame store taken after the change, so
// only the commands of a transfer taken before it, at most 96 cycles, may come
// ahead of it. The next frame granted must arrive whole with the restart bit,
// after the one under read, if any.
void leave_to_continuous(Bench& bench, const std::string& label) {
    auto* top = bench.top();
    bench.commands.clear();
    bench.log_commands = true;
    const size_t delivered = bench.delivered.size() + (bench.reader_busy ? 1 : 0);
    const uint64_t errors = bench.errors;
    bench.mode = 1;
    while (top->mode != 1) bench.step();
    const uint64_t left = bench.cycle();
    const bool arrived = wait_delivered(bench, delivered + 1);
    bench.log_commands = false;
    uint64_t mode_set = ~0ull, first_transfer = ~0ull;
    for (const PinCommand& c : bench.commands) {
        if (c.command == 0b000 && mode_set == ~0ull) mode_set = c.cycle;
        if ((c.command == 0b100 || c.command == 0b101) && c.cycle > left + 96 && first_transfer == ~0ull)
            first_transfer = c.cycle;
    }
    check(mode_set < first_transfer,
          label + ": the mode register is loaded before the first transfer taken after the mode is left");
    check(arrived && bench.errors == errors && bench.delivered_restart[delivered],
          label + ": the next frame is delivered whole and restarts the chain");
}

bool hold_lost(uint32_t status) { return ((status >> 24) & 0xF) == 0x8; }

void memtest_entry_test(uint32_t seed) {
    std::printf("memory test mode entered from continuous mode\n");
    encoded_frames = true;
    Bench bench(seed, "memtest-entry");
    auto* top = bench.top();
    auto* root = top->rootp;
    bench.mode = 1;
    bench.word_chance = 0.45;
    bench.gap_min = 200;
    bench.gap_max = 400;
    bench.ready_chance = 0.3;
    bench.check_hold_status = false;
    power_up(bench, "memtest-entry");
    check(wait_delivered(bench, 2), "frames delivered in continuous mode");

    // Hold a frame and read it back, and enter in mid read-back
    write_hold(bench, 1);
    check(wait_held(bench, 1), "a frame held before the entry");
    const uint32_t words = 240 / 3 * 240;
    ReadbackRequest held = request(0x21, bench.holds.out_slot(), 0, words);
    held.held_frame = bench.holds.held_id;
    const size_t answered = bench.answered.size();
    bench.send_readback(held);
    uint64_t limit = bench.cycle() + 3000000;
    while (bench.cycle() < limit && !(bench.readback_busy && !bench.answers.empty() && bench.answers.front().words > 2000))
        bench.step();
    EntryOutcome readback = enter_while_busy(bench, "held read-back");
    check(readback.readback, "held read-back: the entry comes during the read-back");
    expect_entry(readback, "held read-back");
    check(bench.answered.size() == answered + 1 && bench.answered.back().words == words &&
              bench.answered.back().bad_words == 0 && !bench.answered.back().cut,
          "held read-back: the read-back of the held frame ends whole");
    check(hold_lost(top->hold_status), "held read-back: HOLD_STATUS shows the hold lost (" +
                                           status_text(top->hold_status) + ")");
    leave_to_continuous(bench, "held read-back");

    // Mid-write, with the reader idle
    limit = bench.cycle() + 3000000;
    while (bench.cycle() < limit && !(bench.writer_busy && !bench.reader_busy && bench.source_left() > 4000))
        bench.step();
    size_t delivered = bench.delivered.size();
    EntryOutcome write = enter_while_busy(bench, "mid-write");
    check(write.writer, "mid-write: the entry comes with the writer in a frame");
    expect_entry(write, "mid-write");
    check(hold_lost(top->hold_status), "mid-write: HOLD_STATUS shows the hold lost (" +
                                           status_text(top->hold_status) + ")");
    check(bench.delivered.size() == delivered, "mid-write: no frame delivered in the memory test mode");
    leave_to_continuous(bench, "mid-write");

    // Mid-read, with the writer idle
    limit = bench.cycle() + 3000000;
    while (bench.cycle() < limit &&
           !(bench.reader_busy && !bench.writer_busy && bench.reading_frame() &&
             root->bvm_speed_bridge__DOT__u_reader__DOT__lines_left > 100))
        bench.step();
    delivered = bench.delivered.size();
    const uint64_t errors = bench.errors;
    EntryOutcome read = enter_while_busy(bench, "mid-read");
    check(read.reader, "mid-read: the entry comes with the reader in a frame");
    expect_entry(read, "mid-read");
    check(bench.delivered.size() == delivered + 1 && bench.errors == errors,
          "mid-read: the frame in progress is delivered whole, and no other");
    leave_to_continuous(bench, "mid-read");

    // A marked grant in flight, ended after the entry
    write_hold(bench, 2);
    limit = bench.cycle() + 3000000;
    while (bench.cycle() < limit &&
           !(bench.holds.in_flight && bench.reading_frame() &&
             root->bvm_speed_bridge__DOT__u_reader__DOT__lines_left > 100))
        bench.step();
    const bool in_flight = bench.holds.in_flight;
    delivered = bench.delivered.size();
    EntryOutcome marked = enter_while_busy(bench, "marked grant");
    check(in_flight, "marked grant: the entry comes with a marked grant in flight");
    expect_entry(marked, "marked grant");
    const uint32_t hold_status = top->hold_status;
    check(bench.delivered.size() == delivered + 1 && bench.delivered_hold.back() == 2,
          "marked grant: the marked frame is delivered whole with its mark");
    check(hold_lost(hold_status) && ((hold_status >> 21) & 3) == 2,
          "marked grant: the marked read that ends after entry releases its slot, HOLD_STATUS lost (" +
              status_text(hold_status) + ")");
    leave_to_continuous(bench, "marked grant");
    check(marked_since(bench, delivered + 1) == 0, "marked grant: no frame marked after the mode is left");

    // Leave the mode while a started run waits for the reader
    limit = bench.cycle() + 3000000;
    while (bench.cycle() < limit &&
           !(bench.reader_busy && bench.reading_frame() && root->bvm_speed_bridge__DOT__u_reader__DOT__lines_left > 100))
        bench.step();
    bench.commands.clear();
    bench.log_commands = true;
    bench.mode = MODE_MEMTEST;
    bench.run(20);
    bench.start_memtest();
    bench.run(200);
    const bool waiting = (top->mt_status & (MT_WAITING | MT_RUNNING)) == (MT_WAITING | MT_RUNNING) && bench.reader_busy;
    bench.log_commands = false;
    bool engine_quiet = true;
    for (const PinCommand& c : bench.commands) engine_quiet &= c.command != 0b000 && c.command != 0b100;
    leave_to_continuous(bench, "left while waiting");
    check(waiting && engine_quiet && (top->mt_status & MT_ABORTED) && !(top->mt_status & (MT_DONE | MT_PASS)),
          "left while waiting: a run that waits stops with aborted, and moved nothing on the bus");

    check(bench.model().violations() == 0,
          "no SDRAM timing violations (" + std::to_string(bench.model().violations()) + ")");
    check(refresh_interval_violations(bench) == 0 && bench.model().longest_refresh_gap_ps() <= 7812500,
          "refresh intervals hold through the entries");
}

void memtest_entry_replay_test(uint32_t seed) {
    std::printf("memory test mode entered from clip replay with a read-back running\n");
    encoded_frames = true;
    Bench bench(seed, "memtest-replay");
    auto* top = bench.top();
    auto* root = top->rootp;
    clip_settings(bench);
    bench.ready_chance = 0.5;
    power_up(bench, "memtest-replay");
    const int attempt = record_clip(bench, 4000000);
    check(attempt > 0, "a clip recorded");
    bench.max_frames = bench.frames.size() + 2;

    // Replay without end, and read slot 4 back beside it
    bench.mode = 3;
    bench.replay_count = 0;
    bench.run(1000);
    const uint32_t words = 240 / 3 * 240;
    bench.send_readback(request(0x31, 4, 0, words));
    uint64_t limit = bench.cycle() + 3000000;
    while (bench.cycle() < limit &&
           !(bench.readback_busy && !bench.answers.empty() && bench.answers.front().words > 2000 &&
             bench.reader_busy && bench.reading_frame() &&
             root->bvm_speed_bridge__DOT__u_reader__DOT__lines_left > 100))
        bench.step();
    const size_t answered = bench.answered.size();
    const uint64_t errors = bench.errors;
    EntryOutcome o = enter_while_busy(bench, "clip replay");
    check(o.reader && o.readback, "clip replay: the entry comes with a replay frame and a read-back running");
    expect_entry(o, "clip replay");
    check(bench.answered.size() == answered + 1 && bench.answered.back().words == words &&
              bench.answered.back().bad_words == 0 && !bench.answered.back().cut,
          "clip replay: the read-back in progress ends whole");
    check(bench.errors == errors, "clip replay: the frame being replayed is delivered whole");
    check(!status_complete(top->store_status), "clip replay: the clip is no longer valid");

    // Leave for clip replay, which now has nothing to play
    const size_t delivered = bench.delivered.size();
    bench.mode = 3;
    bench.run(300000);
    check(bench.delivered.size() == delivered, "clip replay: nothing is replayed after the mode is left");
    uint32_t tag = 0x40;
    expect_answer(read_back(bench, request(tag++, 0, 0, 16)), STATUS_NO_CLIP, -1,
                  "clip replay: a read-back of the lost clip is refused");
    check(bench.model().violations() == 0,
          "no SDRAM timing violations (" + std::to_string(bench.model().violations()) + ")");
}

// Pin clock steps

// Longest handshake times seen, in cycles from the change of pin_step_req
uint64_t step_entry_longest = 0;
uint64_t step_exit_longest = 0;

// Step the pin clock once through the handshake of the phase stepper
bool pin_step(Bench& bench, const std::function<void()>& while_stepped = nullptr, uint64_t limit = 20000) {
    auto* top = bench.top();
    bench.step_request = true;
    uint64_t start = bench.cycle();
    uint64_t end = start + limit;
    while (bench.cycle() < end && !top->pin_step_ack) bench.step();
    step_entry_longest = std::max(step_entry_longest, bench.cycle() - start);
    const bool acknowledged = top->pin_step_ack;
    const bool in_self_refresh = bench.model().in_self_refresh();
    if (acknowledged) bench.model().clock_step();
    if (while_stepped) while_stepped();
    bench.run(4);
    bench.step_request = false;
    const uint64_t mode_sets = bench.model().mode_sets();
    start = bench.cycle();
    end = start + limit;
    while (bench.cycle() < end && top->pin_step_ack) bench.step();
    step_exit_longest = std::max(step_exit_longest, bench.cycle() - start);
    const bool released = !top->pin_step_ack && !bench.model().in_self_refresh();
    const bool reloaded = bench.model().mode_sets() > mode_sets && bench.model().cas_latency() == 3;
    if (!acknowledged || !in_self_refresh || !released || !reloaded)
        std::printf("  pin step: ack %d, self-refresh at ack %d, released %d, mode register loaded again %d\n",
                    acknowledged, in_self_refresh, released, reloaded);
    return acknowledged && in_self_refresh && released && reloaded;
}

// Centre of the widest circular run of passing steps, or -1
int widest_centre(const std::vector<bool>& pass) {
    const int n = static_cast<int>(pass.size());
    int best = 0, centre = -1;
    for (int from = 0; from < n; ++from) {
        if (!pass[from] || (pass[(from + n - 1) % n] && std::count(pass.begin(), pass.end(), true) < n)) continue;
        int length = 0;
        while (length < n && pass[(from + length) % n]) ++length;
        if (length > best) best = length, centre = (from + (length - 1) / 2) % n;
    }
    return centre;
}

struct SweepResult {
    std::vector<bool> pass;
    int centre = -1;
    bool steps_right = true;
    bool stray_repaired_at_exit = false;
};

// Sweep the pin clock over a few steps, of which pass_from to pass_to lie in
// the read window. A stray CL 2 mode register set is taken in self-refresh at
// one failing step and again before its run, and after the exit of one
// passing step.
SweepResult sweep(Bench& bench, int steps, int pass_from, int pass_to, int stray_failing, int stray_passing) {
    SweepResult s;
    std::string table;
    for (int k = 0; k < steps; ++k) {
        const bool stray_here = k == stray_failing;
        s.steps_right &= pin_step(bench, [&] {
            if (stray_here) bench.model().take_stray_mode_register(0x023);
        });
        if (stray_here) s.stray_repaired_at_exit = bench.model().cas_latency() == 3;
        if (stray_here || k == stray_passing) bench.model().take_stray_mode_register(0x023);
        bench.model().capture_fails = k < pass_from || k > pass_to;
        const MemtestResult r = run_memtest(bench, TEST_DQ | TEST_ADDRESS | TEST_RANDOM, SHORT_BASE, 1024);
        bench.model().capture_fails = false;
        s.pass.push_back(r.pass());
        table += r.pass() ? '+' : '-';
        if (!r.finished) {
            std::printf("sweep: stopped at step %d, whose run did not end\n", k);
            s.steps_right = false;
            break;
        }
    }
    s.centre = widest_centre(s.pass);
    std::printf("sweep: %s, centre %d\n", table.c_str(), s.centre);
    return s;
}

void pin_step_test(uint32_t seed) {
    std::printf("pin clock steps in self-refresh\n");
    encoded_frames = true;
    Bench bench(seed, "pin-step");
    auto* top = bench.top();
    clip_settings(bench);
    bench.ready_chance = 1.0;
    power_up(bench, "pin-step");
    const int attempt = record_clip(bench, 4000000);
    check(attempt > 0, "a clip recorded");

    // Step in idle, once for 20 us, and replay the clip
    bench.mode = 0;
    bench.max_frames = bench.frames.size();
    bench.run(200000);
    bool steps = true;
    for (int k = 0; k < 4; ++k) steps &= pin_step(bench);
    steps &= pin_step(bench, [&] { bench.run(2667); });
    check(steps, "five steps in idle, each in self-refresh with the mode register loaded again at its exit");
    std::printf("pin-step: pin_step_ack rose %llu cycles after the request and fell %llu cycles after its end\n",
                (unsigned long long)step_entry_longest, (unsigned long long)step_exit_longest);
    check(step_entry_longest <= 100 && step_exit_longest <= 43,
          "the handshake takes at most 99 cycles to enter and 42 to leave, each after the synchronizer");
    check(bench.model().self_refreshes() == 5, "one self-refresh for each step (" +
                                                   std::to_string(bench.model().self_refreshes()) + ")");
    const auto& kinds = bench.model().violation_kinds();
    const uint64_t before = bench.model().violations();
    bench.model().clock_step();
    const auto planted = kinds.find("clock step");
    check(bench.model().violations() == before + 1 && planted != kinds.end() && planted->second == 1,
          "a step outside self-refresh is seen to fail");

    const size_t delivered = bench.delivered.size();
    const uint64_t errors = bench.errors;
    bench.mode = 3;
    bench.replay_count = 1;
    wait_delivered(bench, delivered + 20, 3000000);
    bool in_order = bench.delivered.size() >= delivered + 20;
    for (size_t k = 0; in_order && k < 20; ++k) in_order = bench.delivered_slot[delivered + k] == k;
    check(in_order && bench.errors == errors, "the clip replays whole after the steps, slots 0 to 19 in order");

    // A reset of the SDRAM domain in self-refresh
    bench.mode = MODE_MEMTEST;
    bench.run(100000);
    bench.step_request = true;
    uint64_t limit = bench.cycle() + 20000;
    while (bench.cycle() < limit && !top->pin_step_ack) bench.step();
    const bool entered = bench.model().in_self_refresh();
    bench.reset(true);
    if (entered) bench.model().clock_step();
    bench.run(30);
    bench.step_request = false;
    bench.run(10);
    bench.reset(false);
    wait_for_init(bench, "pin-step");
    check(entered && top->init_done && !top->pin_step_ack, "an SDRAM-domain reset in self-refresh initializes again");
    check(bench.model().violations() == before + 1, "the initialization from self-refresh is legal");

    // A request still high when the initialization ends is answered then
    bench.step_request = true;
    limit = bench.cycle() + 20000;
    while (bench.cycle() < limit && !top->pin_step_ack) bench.step();
    bench.reset(true);
    bench.run(30);
    bench.reset(false);
    limit = bench.cycle() + 40000;
    while (bench.cycle() < limit && !top->pin_step_ack) bench.step();
    const bool answered = top->pin_step_ack && top->init_done && bench.model().in_self_refresh();
    if (answered) bench.model().clock_step();
    bench.run(4);
    bench.step_request = false;
    limit = bench.cycle() + 2000;
    while (bench.cycle() < limit && top->pin_step_ack) bench.step();
    check(answered && !top->pin_step_ack && bench.model().violations() == before + 1,
          "a request held across an SDRAM-domain reset is answered after the initialization, in self-refresh");
    check(enter_memtest(bench), "memory test mode ready after the reset");

    // Sweep without and with a stray mode register
    SweepResult clean = sweep(bench, 12, 3, 8, -1, -1);
    SweepResult stray = sweep(bench, 12, 3, 8, 1, 6);
    std::vector<bool> window(12, false);
    for (int k = 3; k <= 8; ++k) window[k] = true;
    check(clean.steps_right && stray.steps_right, "every sweep step runs in self-refresh");
    check(clean.pass == window, "the clean sweep passes exactly the steps in the read window");
    check(stray.stray_repaired_at_exit, "a stray mode register taken in self-refresh is set right at the exit");
    check(stray.pass == window, "with a stray CL 2 mode register the later passing steps still pass");
    check(stray.centre == clean.centre && clean.centre == 5,
          "the chosen step equals that of the clean sweep (" + std::to_string(stray.centre) + ")");
    check(bench.model().stray_mode_sets() == 3, "three stray mode register sets taken");
    check(bench.model().violations() == before + 1,
          "no SDRAM timing violation but the planted step (" + std::to_string(bench.model().violations()) + ")");
    check(refresh_interval_violations(bench) == 0 && bench.model().longest_refresh_gap_ps() <= 7812500,
          "refresh intervals hold with self-refresh counted as refreshing (longest gap " +
              std::to_string(bench.model().longest_refresh_gap_ps() / 1000) + " ns)");
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    argument_count = argc;
    arguments = argv;
    bool bandwidth = false;
    bool clip = false;
    bool continuous = true;
    bool readback = false;
    bool readback_bandwidth = false;
    bool hold = false;
    bool hold_bandwidth = false;
    bool memtest = false;
    bool memtest_entry = false;
    bool pin_steps = false;
    bool full_array = false;
    int frames = 3;
    uint32_t seed = 7;
    uint32_t width = 240, height = 240;
    for (int i = 1; i < argc; ++i) {
        if (!std::strncmp(argv[i], "--width=", 8)) width = std::strtoul(argv[i] + 8, nullptr, 10);
        if (!std::strncmp(argv[i], "--height=", 9)) height = std::strtoul(argv[i] + 9, nullptr, 10);
        if (!std::strncmp(argv[i], "--seed=", 7)) seed = std::strtoul(argv[i] + 7, nullptr, 10);
        if (!std::strcmp(argv[i], "--bandwidth")) bandwidth = true;
        if (!std::strcmp(argv[i], "--clip")) clip = true;
        if (!std::strcmp(argv[i], "--clip-only")) clip = true, continuous = false;
        if (!std::strncmp(argv[i], "--frames=", 9)) frames = std::atoi(argv[i] + 9);
        if (!std::strcmp(argv[i], "--readback")) readback = true;
        if (!std::strcmp(argv[i], "--readback-only")) readback = true, continuous = false;
        if (!std::strcmp(argv[i], "--readback-bandwidth")) readback_bandwidth = true, continuous = false;
        if (!std::strcmp(argv[i], "--hold")) hold = true;
        if (!std::strcmp(argv[i], "--hold-only")) hold = true, continuous = false;
        if (!std::strcmp(argv[i], "--hold-bandwidth")) hold_bandwidth = true, continuous = false;
        if (!std::strcmp(argv[i], "--memtest")) memtest = true, continuous = false;
        if (!std::strcmp(argv[i], "--memtest-entry")) memtest_entry = true, continuous = false;
        if (!std::strcmp(argv[i], "--pin-steps")) pin_steps = true, continuous = false;
        if (!std::strcmp(argv[i], "--full-array")) full_array = true, continuous = false;
    }

    if (continuous) continuous_test(seed, width, height);
    if (clip) {
        clip_loss_test(seed);
        board_reset_test(seed);
    }
    if (bandwidth) bandwidth_test(frames);
    if (readback) readback_test(seed);
    if (readback_bandwidth) readback_bandwidth_test(frames);
    if (hold) {
        hold_test(seed);
        restart_with_holds_test(seed);
    }
    if (hold_bandwidth) hold_bandwidth_test(frames);
    if (memtest) memtest_faults_test(seed);
    if (memtest_entry) {
        memtest_entry_test(seed);
        memtest_entry_replay_test(seed);
    }
    if (pin_steps) pin_step_test(seed);
    if (full_array) memtest_full_array_test(seed);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
