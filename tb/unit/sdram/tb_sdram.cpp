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
                   STATUS_RANGE_BEYOND = 8;
constexpr uint32_t CLIP_SLOTS = 20;
constexpr size_t READBACK_DEPTH = 1024;

// A CLIP_READ as the USB bridge forwards it, with both flags formed at full width
struct ReadbackRequest {
    uint32_t tag = 0;
    uint32_t slot_word = 0;
    uint32_t offset = 0;
    uint32_t count = 0;
    bool upper_bits = false;

    bool slot_beyond() const { return slot_word > 19; }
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
    uint32_t slot_low = 20, slot_high = 22;
    int attempt = 0;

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
        }
        if (!on && top_->rst) {
            mode_wait_ = sdram_mode_lag;
            exchange_wait_ = readback_exchange;
        }
        top_->rst = on;
        top_->eval();
    }

    // Assert rst and rst_board together, as the board reset does
    void board_reset(bool on) {
        if (on) {
            reset(true);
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
        t->eval();

        t->clk = 0;
        t->eval();
    }

    void report_errors() const {
        if (errors) std::printf("  %llu data or tag errors\n", (unsigned long long)errors);
    }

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
            if (!expected_slot_word(a.request.slot(), address, expected) || payload != expected) {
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
                if ((data >> 21) & 3) error("frame information bits 22:21 set");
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
    expect_answer(read_back(bench, request(tag++, 20, 0, 16)), STATUS_RECORDING, -1,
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
    expect_answer(read_back(bench, request(tag++, 20, 0, 16)), STATUS_SLOT_BEYOND, -1, "slot word 20: refused 7");
    expect_answer(read_back(bench, request(tag++, 32, 0, 16)), STATUS_SLOT_BEYOND, -1,
                  "slot word 32, slot field 0: refused 7");
    expect_answer(read_back(bench, request(tag++, 0xFFFF, 0, 16)), STATUS_SLOT_BEYOND, -1,
                  "slot word 0xFFFF: refused 7");
    expect_answer(read_back(bench, request(tag++, 23, 691199, 2)), STATUS_SLOT_BEYOND, -1,
                  "slot and range beyond: refused 7");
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
    }

    if (continuous) continuous_test(seed, width, height);
    if (clip) {
        clip_loss_test(seed);
        board_reset_test(seed);
    }
    if (bandwidth) bandwidth_test(frames);
    if (readback) readback_test(seed);
    if (readback_bandwidth) readback_bandwidth_test(frames);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
