// Speed bridge testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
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
        track_holds();
        note_reads();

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
            if (equal && done && !abort) {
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
            } else if (equal) {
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

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
