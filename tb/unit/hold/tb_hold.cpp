// Hold scoring unit testbench

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vhold_unit_top.h"
#include "verilated.h"

namespace {

// Offsets within the FPGA register window at 0x8000
constexpr uint16_t kHoldRequest = 0x034;
constexpr uint16_t kHoldStatus = 0x038;
constexpr uint16_t kHoldCrc = 0x0E0;
constexpr uint16_t kHoldInfo = 0x0E4;

constexpr uint8_t kTagPixel = 0x0;
constexpr uint8_t kTagStart = 0x1;
constexpr uint8_t kTagLineEnd = 0x2;
constexpr uint8_t kTagFrameEnd = 0x3;
constexpr uint8_t kTagInfo = 0x4;

constexpr uint32_t kRecordFrame = 1;
constexpr uint32_t kRecordMap = 2;

// CRC-32 of zlib, one byte at a time, least significant bit first
class Crc32 {
  public:
    void byte(uint8_t value) {
        state_ ^= value;
        for (int bit = 0; bit < 8; ++bit) state_ = (state_ >> 1) ^ ((state_ & 1) ? 0xEDB88320u : 0u);
    }
    void word(uint32_t value) {
        for (int i = 0; i < 4; ++i) byte(static_cast<uint8_t>(value >> (8 * i)));
    }
    uint32_t value() const { return ~state_; }

  private:
    uint32_t state_ = 0xFFFFFFFF;
};

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
    return text;
}

// Records that a frame's block sends in place of the usual ones. Stray
// records name any hold number and stand for records the monitor must ignore.
struct Record {
    uint32_t type = kRecordFrame;
    uint32_t hold = 0;
    unsigned length = 16;
};

struct Frame {
    unsigned slot = 20;
    unsigned attempt = 0;
    unsigned hold = 0;
    unsigned number = 0;
    std::vector<uint32_t> words;
    uint32_t crc = 0;
    std::vector<Record> records;
    bool cut = false;
    bool whole = false;

    uint32_t info_word() const { return attempt << 24 | hold << 21 | slot << 16 | (number & 0xFFFF); }
    uint32_t hold_info() const { return hold << 21 | slot << 16 | (number & 0xFFFF); }
};

struct Access {
    bool write = false;
    uint16_t offset = 0;
    uint32_t data = 0;
    bool asked = false;
};

// Where a planned core reset lands
enum class Point { pixels, barrier, beats };

struct Trigger {
    int frame = -1;
    Point point = Point::pixels;
    unsigned at = 0;
    unsigned length = 2;
    bool board = false;
};

// HOLD registers and the monitor as the rules give them
struct Model {
    bool pending = false;
    uint32_t pending_crc = 0;
    uint32_t pending_info = 0;
    bool valid = false;
    uint32_t crc = 0;
    uint32_t info = 0;
    uint32_t request = 0;

    uint32_t info_register() const { return uint32_t(valid) << 31 | (info & 0x7FFFFF); }
};

class Bench {
  public:
    explicit Bench(uint32_t seed) : random_(seed), top_(std::make_unique<Vhold_unit_top>(&context_)) {
        top_->clk_core = 0;
        top_->rst_core = 1;
        top_->rst_board = 1;
        top_->eval();
        for (int i = 0; i < 4; ++i) edge();
        top_->rst_core = 0;
        top_->rst_board = 0;
        top_->eval();
    }

    ~Bench() { top_->final(); }

    double ready = 0.7;
    double result_ready = 0.8;
    unsigned barrier_min = 1, barrier_max = 40;
    uint32_t hold_status = 0;
    bool background_reads = true;

    unsigned failures() const { return failures_; }
    uint64_t cycle() const { return cycle_; }
    std::string failed_checks() const {
        std::string text;
        for (const auto& [check, count] : failed_checks_)
            text += (text.empty() ? "" : ", ") + check + " " + std::to_string(count);
        return text;
    }

    void fail(const std::string& what, const std::string& check) {
        if (failures_ < 12)
            std::printf("    FAIL at cycle %llu (%s): %s\n", static_cast<unsigned long long>(cycle_), check.c_str(),
                        what.c_str());
        ++failures_;
        ++failed_checks_[check];
    }
    void expect(bool condition, const std::string& what, const std::string& check) {
        if (!condition) fail(what, check);
    }

    double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(random_); }
    unsigned pick(unsigned low, unsigned high) { return std::uniform_int_distribution<unsigned>(low, high)(random_); }

    // Counts for coverage
    unsigned scored = 0;
    unsigned hold_writes = 0;
    unsigned valid_reads = 0;
    unsigned reads = 0;
    unsigned cleared_in_pulse = 0;
    unsigned resets_in_barrier = 0;
    unsigned resets_in_records = 0;
    unsigned resets_in_pixels = 0;

    // Valid seen by the host since a point
    bool valid_read_since(uint64_t from) const { return last_valid_read_ >= from && last_valid_read_ != ~0ull; }

    const Frame& frame(int index) const { return frames_.at(index); }

    // Plan a frame, whose block sends up to three map records and the frame record unless told otherwise
    int add_frame(unsigned hold, unsigned slot = 20, std::optional<std::vector<Record>> records = std::nullopt) {
        Frame frame;
        frame.slot = slot;
        frame.hold = hold;
        frame.attempt = slot < 20 ? pick(1, 255) : 0;
        frame.number = next_number_++ & 0xFFFF;
        const unsigned count = pick(4, 60);
        const unsigned line = pick(2, count);
        Crc32 crc;
        for (unsigned i = 0; i < count; ++i) {
            const uint32_t word = static_cast<uint32_t>(random_()) & 0x3FFFFFFF;
            frame.words.push_back(word);
            crc.word(word);
        }
        frame.crc = crc.value();
        if (records) {
            frame.records = *records;
        } else {
            const unsigned maps = pick(0, 3);
            for (unsigned s = 0; s < maps; ++s) frame.records.push_back(Record{kRecordMap, hold, pick(5, 24)});
            frame.records.push_back(Record{kRecordFrame, hold, 16});
        }
        const int index = static_cast<int>(frames_.size());
        frames_.push_back(frame);
        source_.push_back({static_cast<uint64_t>(kTagInfo) << 32 | frame.info_word(), index});
        for (unsigned i = 0; i < count; ++i) {
            uint8_t tag = kTagPixel;
            if (i == 0) tag = kTagStart;
            else if (i + 1 == count) tag = kTagFrameEnd;
            else if (i % line == line - 1) tag = kTagLineEnd;
            source_.push_back({static_cast<uint64_t>(tag) << 32 | frame.words[i], index});
        }
        return index;
    }

    void plan_reset(const Trigger& trigger) { trigger_ = trigger; }

    // Run until every planned frame has ended and its records have gone
    void run_frames() {
        const uint64_t limit = cycle_ + 200000;
        while ((!source_.empty() || !expected_.empty() || block_frame_ >= 0 || !records_.empty() || barrier_ > 0 ||
                reset_left_ > 0 || trigger_) &&
               cycle_ < limit)
            step();
        if (cycle_ >= limit) fail("frames did not end within 200,000 cycles", "bench");
        idle(12);
    }

    void idle(unsigned cycles) {
        for (unsigned i = 0; i < cycles; ++i) step();
    }

    void core_reset(unsigned cycles, bool board = false) {
        reset_left_ = cycles;
        reset_board_ = board;
        reset_first_ = true;
    }

    void run_until_reset_ends() {
        while (reset_left_ > 0) step();
    }

    // Queue an access and run until it completes
    uint32_t access(const Access& request, bool* error = nullptr) {
        Access asked = request;
        asked.asked = true;
        explicit_.push_back(asked);
        const unsigned done = completed_;
        const uint64_t limit = cycle_ + 400;
        while (completed_ == done && cycle_ < limit) step();
        if (completed_ == done) fail("APB access did not complete", "bench");
        if (error) *error = last_error_;
        return last_read_;
    }

    // Set up a HOLD_REQUEST write so that its access phase falls in a given cycle
    void write_request_at(uint64_t access_cycle, uint32_t value) {
        timed_write_ = Access{true, kHoldRequest, value};
        timed_cycle_ = access_cycle;
    }

    uint64_t pulse_cycle() const { return pulse_cycle_; }
    uint64_t last_eor_cycle() const { return eor_cycle_; }
    int block_frame() const { return block_frame_; }

    void step() {
        drive_resets();
        drive_word();
        drive_block();
        drive_apb();
        top_->hold_status = hold_status;
        top_->eval();

        observe_apb();
        observe_model();
        observe_word();
        observe_pixel();
        observe_records();
        observe_reset();
        edge();
    }

  private:
    enum class ApbState { idle, setup };

    struct SourceWord {
        uint64_t bits = 0;
        int frame = -1;
    };
    struct ExpectedPixel {
        int frame = -1;
        bool last = false;
    };
    struct Beat {
        uint32_t data = 0;
        bool sor = false;
        bool eor = false;
        int frame = -1;
        uint32_t type = 0;
        uint32_t hold = 0;
    };

    void edge() {
        top_->clk_core = 1;
        top_->eval();
        top_->clk_core = 0;
        top_->eval();
        ++cycle_;
    }

    void drive_resets() {
        const bool core = reset_left_ > 0;
        top_->rst_core = core;
        top_->rst_board = core && reset_board_;
    }

    void drive_word() {
        if (reset_left_ > 0 || source_.empty()) {
            offering_ = false;
        } else if (!offering_) {
            offering_ = uniform() < 0.8;
        }
        top_->word_valid = offering_;
        top_->word_data = offering_ ? source_.front().bits : 0;
    }

    // Take no pixel between a frame's last pixel and the end of its records, as the block's barrier does
    void drive_block() {
        const bool busy = barrier_ > 0 || !records_.empty();
        top_->pix_ready = reset_left_ == 0 && !busy && uniform() < ready;
        if (barrier_ > 0 || records_.empty() || reset_left_ > 0) {
            top_->res_valid = 0;
            top_->res_sor = 0;
            top_->res_eor = 0;
            top_->res_data = 0;
        } else {
            const Beat& beat = records_.front();
            top_->res_valid = 1;
            top_->res_data = beat.data;
            top_->res_sor = beat.sor;
            top_->res_eor = beat.eor;
        }
        top_->res_ready = uniform() < result_ready;
    }

    void observe_word() {
        if (!(top_->word_valid && top_->word_ready) || top_->rst_core) return;
        const SourceWord word = source_.front();
        source_.pop_front();
        offering_ = false;
        const uint8_t tag = static_cast<uint8_t>(word.bits >> 32);
        if (tag == kTagInfo) return;
        for (unsigned i = 0; i < 3; ++i) expected_.push_back({word.frame, tag == kTagFrameEnd && i == 2});
    }

    void observe_pixel() {
        if (top_->rst_core || !(top_->pix_valid && top_->pix_ready)) return;
        if (top_->pix_abort || expected_.empty()) {
            fail("unexpected abort or pixel from the unpacker", "pixel port");
            return;
        }
        const ExpectedPixel pixel = expected_.front();
        expected_.pop_front();
        Frame& frame = frames_[pixel.frame];
        if (top_->pix_sof) {
            block_frame_ = pixel.frame;
            block_tag_ = top_->pix_tag;
            const uint16_t want = static_cast<uint16_t>(frame.attempt << 8 | frame.hold << 5 | frame.slot);
            expect(block_tag_ == want, "pix_tag " + hex(block_tag_) + ", expected " + hex(want), "pixel port");
        }
        ++pixels_;
        if (!pixel.last) return;

        // Queue the frame's records behind the barrier
        frame.whole = true;
        pixels_ = 0;
        if (frame.hold) {
            hold_due_ = cycle_ + 1;
            hold_due_frame_ = pixel.frame;
        }
        barrier_ = pick(barrier_min, barrier_max);
        barrier_started_ = cycle_;
        for (const Record& record : frame.records) {
            for (unsigned w = 0; w < record.length; ++w) {
                Beat beat;
                beat.frame = pixel.frame;
                beat.type = record.type;
                beat.hold = record.hold;
                beat.sor = w == 0;
                beat.eor = w + 1 == record.length;
                if (w == 0) beat.data = 0xB5u << 24 | 2u << 20 | record.type << 16 | record.length;
                else if (w == 1) beat.data = frame.number;
                else if (w == 2) beat.data = (block_tag_ & 0xFF00u) << 8 | (record.hold & 3) << 13 | (frame.slot & 0x1F) << 8;
                else beat.data = static_cast<uint32_t>(random_());
                records_.push_back(beat);
            }
        }
        block_frame_ = -1;
        record_frame_ = pixel.frame;
        record_beats_ = 0;
    }

    void observe_records() {
        if (reset_left_ > 0) return;
        if (barrier_ > 0) {
            --barrier_;
            return;
        }
        if (records_.empty() || !top_->res_ready) return;
        const Beat beat = records_.front();
        records_.pop_front();
        ++record_beats_;
        if (beat.eor && beat.type == kRecordFrame) eor_cycle_ = cycle_;
    }

    // Follow the monitor and the registers as the rules give them, and compare.
    // The scored pulse comes in the cycle of the frame record's last beat.
    void observe_model() {
        const bool reset = top_->rst_core;
        const bool board = top_->rst_board;

        // Score on this cycle's beat from the entry kept before it
        bool score = false;
        if (!reset && barrier_ == 0 && !records_.empty() && top_->res_ready) {
            const Beat& beat = records_.front();
            const uint32_t number = (model_.pending_info >> 21) & 3;
            score = beat.eor && beat.type == kRecordFrame && model_.pending && number != 0 && beat.hold == number;
        }

        const bool write_now = top_->monitor_hold_write;
        const bool write_due = hold_due_ == cycle_ && !reset;
        if (write_now != write_due)
            fail(std::string("hold write ") + (write_now ? "with no marked frame ended" : "missing for a marked frame"),
                 "hold write");
        if (write_now) ++hold_writes;
        if (top_->monitor_hold_scored != score)
            fail(std::string("hold_scored ") + (score ? "missing" : "with no marked frame record ended"), "hold_scored");
        if (score && top_->monitor_hold_scored &&
            (top_->monitor_scored_crc != model_.pending_crc || top_->monitor_scored_info != model_.pending_info))
            fail("scored " + hex(top_->monitor_scored_crc) + " " + hex(top_->monitor_scored_info) + ", expected " +
                     hex(model_.pending_crc) + " " + hex(model_.pending_info),
                 "hold_scored");
        if (top_->hold_request != model_.request)
            fail("hold_request " + std::to_string(top_->hold_request) + ", expected " + std::to_string(model_.request),
                 "registers");

        // Step the registers, where a request write wins over a pulse in the same cycle
        if (board) {
            model_ = Model{};
        } else {
            if (score) {
                model_.valid = true;
                model_.crc = model_.pending_crc;
                model_.info = model_.pending_info;
                ++scored;
                pulse_cycle_ = cycle_;
            }
            if (request_written_) {
                if (score) ++cleared_in_pulse;
                model_.request = current_.data & 3;
                model_.valid = false;
            }
        }

        // Step the monitor's entry, a new one winning over the clear
        if (reset) {
            model_.pending = false;
        } else if (write_due) {
            const Frame& frame = frames_[hold_due_frame_];
            model_.pending = true;
            model_.pending_crc = frame.crc;
            model_.pending_info = frame.hold_info();
        } else if (score) {
            model_.pending = false;
        }
    }

    void observe_reset() {
        // Fire a planned reset
        if (trigger_ && reset_left_ == 0) {
            const Trigger& t = *trigger_;
            bool fire = false;
            if (t.point == Point::pixels) fire = block_frame_ == t.frame && pixels_ >= t.at;
            if (t.point == Point::barrier) fire = record_frame_ == t.frame && barrier_ > 0 && cycle_ - barrier_started_ >= t.at;
            if (t.point == Point::beats) fire = record_frame_ == t.frame && record_beats_ >= t.at && !records_.empty();
            if (fire) {
                if (t.point == Point::pixels) ++resets_in_pixels;
                if (t.point == Point::barrier) ++resets_in_barrier;
                if (t.point == Point::beats) ++resets_in_records;
                core_reset(t.length, t.board);
                trigger_.reset();
                return;
            }
        }
        if (reset_left_ == 0) return;
        if (reset_first_) {
            // Abandon the frame in the block, its records and the words not yet taken
            reset_first_ = false;
            std::set<int> cut;
            for (const SourceWord& word : source_) cut.insert(word.frame);
            for (const ExpectedPixel& pixel : expected_) cut.insert(pixel.frame);
            if (block_frame_ >= 0) cut.insert(block_frame_);
            for (const Beat& beat : records_) cut.insert(beat.frame);
            for (int index : cut) frames_[index].cut = true;
            source_.clear();
            expected_.clear();
            records_.clear();
            barrier_ = 0;
            block_frame_ = -1;
            pixels_ = 0;
            offering_ = false;
        }
        --reset_left_;
    }

    void drive_apb() {
        if (apb_state_ == ApbState::setup) {
            top_->penable = 1;
            return;
        }
        top_->psel = 0;
        top_->penable = 0;
        top_->pwrite = 0;
        std::optional<Access> next;
        if (timed_write_ && cycle_ + 1 == timed_cycle_) {
            next = timed_write_;
            timed_write_.reset();
        } else if (timed_write_ && cycle_ + 1 > timed_cycle_) {
            fail("a timed write missed its cycle", "bench");
            timed_write_.reset();
        } else if (timed_write_ && cycle_ + 2 >= timed_cycle_) {
            return;
        } else if (!explicit_.empty()) {
            next = explicit_.front();
            explicit_.pop_front();
        } else if (background_reads && uniform() < 0.6) {
            next = Access{false, uniform() < 0.7 ? kHoldInfo : kHoldCrc};
        }
        if (!next) return;
        current_ = *next;
        top_->psel = 1;
        top_->pwrite = current_.write;
        top_->paddr = current_.offset;
        top_->pwdata = current_.data;
        apb_state_ = ApbState::setup;
    }

    // Compare each read with the registers as they stand before this cycle's edge
    void observe_apb() {
        request_written_ = false;
        if (apb_state_ != ApbState::setup || !top_->penable) return;
        apb_state_ = ApbState::idle;
        completed_ += current_.asked;
        request_written_ = current_.write && current_.offset == kHoldRequest && !top_->rst_board;
        last_read_ = top_->prdata;
        last_error_ = top_->pslverr;
        if (top_->rst_board) return;
        const std::string what = std::string(current_.write ? "write of " : "read of ") + hex(0x8000 + current_.offset);
        const bool known = current_.offset == kHoldRequest || current_.offset == kHoldStatus ||
                           current_.offset == kHoldCrc || current_.offset == kHoldInfo;
        const bool writable = current_.offset == kHoldRequest;
        if (!known || (current_.write && !writable)) {
            expect(top_->pslverr, what + " was not refused", "registers");
            return;
        }
        expect(!top_->pslverr, what + " refused", "registers");
        if (current_.write) return;
        ++reads;
        uint32_t want = 0;
        if (current_.offset == kHoldRequest) want = model_.request;
        if (current_.offset == kHoldStatus) want = hold_status;
        if (current_.offset == kHoldCrc) want = model_.crc;
        if (current_.offset == kHoldInfo) {
            want = model_.info_register();
            if (top_->prdata >> 31) {
                last_valid_read_ = cycle_;
                ++valid_reads;
            }
        }
        if (top_->prdata != want) fail(what + " gave " + hex(top_->prdata) + ", expected " + hex(want), "registers");
    }

    VerilatedContext context_;
    std::mt19937 random_;
    std::unique_ptr<Vhold_unit_top> top_;
    uint64_t cycle_ = 0;
    unsigned failures_ = 0;
    std::map<std::string, unsigned> failed_checks_;

    std::vector<Frame> frames_;
    std::deque<SourceWord> source_;
    std::deque<ExpectedPixel> expected_;
    std::deque<Beat> records_;
    unsigned next_number_ = 812;
    bool offering_ = false;
    int block_frame_ = -1;
    uint16_t block_tag_ = 0;
    unsigned pixels_ = 0;
    unsigned barrier_ = 0;
    uint64_t barrier_started_ = 0;
    int record_frame_ = -1;
    unsigned record_beats_ = 0;
    uint64_t eor_cycle_ = 0;
    uint64_t pulse_cycle_ = 0;
    uint64_t hold_due_ = ~0ull;
    int hold_due_frame_ = -1;

    Model model_;
    std::optional<Trigger> trigger_;
    unsigned reset_left_ = 0;
    bool reset_board_ = false;
    bool reset_first_ = false;

    ApbState apb_state_ = ApbState::idle;
    Access current_;
    std::deque<Access> explicit_;
    std::optional<Access> timed_write_;
    uint64_t timed_cycle_ = 0;
    unsigned completed_ = 0;
    uint32_t last_read_ = 0;
    bool last_error_ = false;
    bool request_written_ = false;
    uint64_t last_valid_read_ = ~0ull;
};

unsigned cases_passed = 0;
unsigned cases_failed = 0;

void run_case(const std::set<std::string>& only, const std::string& name, uint32_t seed,
              const std::function<void(Bench&)>& body) {
    if (!only.empty() && !only.count(name)) return;
    std::printf("case %s\n", name.c_str());
    std::fflush(stdout);
    Bench bench(seed);
    body(bench);
    if (bench.failures() == 0) {
        ++cases_passed;
        std::printf("PASS %s\n", name.c_str());
    } else {
        std::printf("    %u checks failed: %s\nFAIL %s\n", bench.failures(), bench.failed_checks().c_str(), name.c_str());
        ++cases_failed;
    }
    std::fflush(stdout);
}

uint32_t read(Bench& bench, uint16_t offset) { return bench.access(Access{false, offset}); }
void write_request(Bench& bench, uint32_t value) { bench.access(Access{true, kHoldRequest, value}); }

// HOLD_INFO and HOLD_CRC of a frame scored under its own number
bool shows_scored(Bench& bench, int index) {
    const Frame& frame = bench.frame(index);
    const uint32_t info = read(bench, kHoldInfo);
    const uint32_t crc = read(bench, kHoldCrc);
    const bool right = info == (1u << 31 | frame.hold_info()) && crc == frame.crc;
    if (!right)
        std::printf("    HOLD_INFO %s HOLD_CRC %s, frame %d expects %s %s%s\n", hex(info).c_str(), hex(crc).c_str(), index,
                    hex(1u << 31 | frame.hold_info()).c_str(), hex(frame.crc).c_str(), frame.cut ? " (cut)" : "");
    return right;
}

// Check the registers after the board reset and their access rules
void test_registers(Bench& bench) {
    bench.background_reads = false;
    bench.hold_status = 0xA5C3F00Du;
    bench.expect(read(bench, kHoldRequest) == 0 && read(bench, kHoldCrc) == 0 && read(bench, kHoldInfo) == 0,
                 "HOLD registers not 0 after the board reset", "registers");
    bench.expect(read(bench, kHoldStatus) == 0xA5C3F00Du, "HOLD_STATUS does not read its input", "registers");
    for (uint32_t value : {0xFFFFFFFFu, 2u, 0u, 7u}) {
        write_request(bench, value);
        bench.expect(read(bench, kHoldRequest) == (value & 3), "HOLD_REQUEST keeps only bits 1:0", "registers");
    }
    bool error = false;
    for (uint16_t offset : {kHoldStatus, kHoldCrc, kHoldInfo}) {
        bench.access(Access{true, offset, 0xFFFFFFFF}, &error);
        bench.expect(error, "write of " + hex(0x8000 + offset) + " not refused", "registers");
    }
    // PROTOCOL_VERSION (0x03C) and RESET_COUNTS (0x0E8) now sit beside the
    // hold registers, so the unmapped neighbours are further out
    for (uint16_t offset : {0x0EC, 0x0F0, 0x0E2}) {
        bench.access(Access{false, offset}, &error);
        bench.expect(error, "read of " + hex(0x8000 + offset) + " not refused", "registers");
    }

    // Clear a scored hold and the request with a board reset
    bench.background_reads = true;
    write_request(bench, 1);
    const int frame = bench.add_frame(1);
    bench.run_frames();
    bench.expect(shows_scored(bench, frame), "hold not scored before the board reset", "registers");
    bench.core_reset(3, true);
    bench.run_until_reset_ends();
    bench.background_reads = false;
    bench.expect(read(bench, kHoldInfo) == 0 && read(bench, kHoldCrc) == 0 && read(bench, kHoldRequest) == 0,
                 "HOLD registers not cleared by the board reset", "registers");
}

// Send marked and unmarked frames with random records and back-pressure
void test_scored(Bench& bench) {
    uint32_t number = 0;
    unsigned holds = 0;
    for (unsigned round = 0; round < 150; ++round) {
        const bool marked = bench.uniform() < 0.6;
        if (marked) {
            number = number % 3 + 1;
            write_request(bench, number);
        }
        const unsigned others = bench.pick(0, 2);
        for (unsigned k = 0; k < others; ++k) bench.add_frame(0, bench.pick(0, 23));
        int index = -1;
        if (marked) index = bench.add_frame(number, 20 + bench.pick(0, 3));
        bench.add_frame(0, bench.pick(0, 23));
        bench.result_ready = bench.uniform() < 0.3 ? 0.2 : 0.9;
        bench.run_frames();
        if (marked) {
            ++holds;
            bench.expect(shows_scored(bench, index), "hold " + std::to_string(number) + " of frame " +
                                                         std::to_string(index) + " not scored", "scored");
        }
    }
    std::printf("    %u holds, %u scored pulses, %u hold writes, %u reads, %u of them valid\n", holds, bench.scored,
                bench.hold_writes, bench.reads, bench.valid_reads);
    bench.expect(bench.scored == holds && bench.valid_reads > 1000, "too few holds scored or valid reads", "coverage");
}

// Check that map records, frame records of other numbers and a dropped frame record never score
void test_other_records(Bench& bench) {
    for (unsigned round = 0; round < 30; ++round) {
        const uint32_t number = round % 3 + 1;
        const uint32_t other = number % 3 + 1;
        write_request(bench, number);
        const uint64_t from = bench.cycle();

        // Send the marked frame's map records only, then strays of other numbers and map records of its own
        std::vector<Record> strays = {{kRecordMap, number, 16}, {kRecordMap, number, 5}, {kRecordFrame, other, 16},
                                      {kRecordFrame, 0, 16},    {kRecordMap, number, 3}};
        const int index = bench.add_frame(number, 20 + round % 4, strays);
        bench.add_frame(0, round % 20);
        bench.run_frames();
        bench.expect(!bench.valid_read_since(from) && !(read(bench, kHoldInfo) >> 31),
                     "HOLD_INFO valid with no frame record of number " + std::to_string(number), "scored");

        // Score the pending entry on a later frame record of its number
        const int late = bench.add_frame(0, 20, std::vector<Record>{{kRecordFrame, number, 16}});
        bench.run_frames();
        (void)late;
        bench.expect(shows_scored(bench, index), "pending entry of frame " + std::to_string(index) +
                                                      " not scored by a later frame record of its number", "scored");

        // Send a second frame record of the number, which must find no entry
        write_request(bench, number);
        const uint64_t cleared = bench.cycle();
        bench.add_frame(0, 21, std::vector<Record>{{kRecordFrame, number, 16}});
        bench.run_frames();
        bench.expect(!bench.valid_read_since(cleared) && !(read(bench, kHoldInfo) >> 31),
                     "a second frame record of number " + std::to_string(number) + " scored the same entry again",
                     "scored");
    }
}

// Clear valid with HOLD_REQUEST writes placed around the scored pulse, where a write in its cycle wins
void test_request_clears(Bench& bench) {
    for (int offset = -3; offset <= 3; ++offset) {
        for (unsigned repeat = 0; repeat < 3; ++repeat) {
            const uint32_t number = repeat + 1;
            write_request(bench, number);
            const int index = bench.add_frame(number);
            bench.result_ready = 1.0;

            // Find the cycle of the frame record's end, then run again with the write placed around it
            bench.run_frames();
            bench.expect(bench.pulse_cycle() == bench.last_eor_cycle() && shows_scored(bench, index),
                         "scored pulse not in the cycle of the record end", "scored");

            write_request(bench, number);
            const int timed = bench.add_frame(number, 21, std::vector<Record>{{kRecordFrame, number, 16}});
            bench.barrier_min = bench.barrier_max = 20;
            while (bench.block_frame() != timed || bench.frame(timed).whole) bench.step();
            while (!bench.frame(timed).whole) bench.step();

            // Place the pulse after the barrier and the record's 16 beats, all taken at once
            const uint64_t pulse = bench.cycle() - 1 + 20 + 15;
            bench.write_request_at(pulse + offset, number);
            bench.run_frames();
            bench.barrier_min = 1;
            bench.barrier_max = 40;
            const bool placed = bench.pulse_cycle() == pulse;
            const bool valid = read(bench, kHoldInfo) >> 31;
            bench.expect(placed, "scored pulse at " + std::to_string(bench.pulse_cycle()) + ", planned " +
                                     std::to_string(pulse), "bench");
            bench.expect(valid == (offset < 0),
                         "write " + std::to_string(offset) + " cycles from the scored pulse left valid " +
                             std::to_string(valid),
                         "request write");
        }
    }
    std::printf("    %u writes in the cycle of the scored pulse\n", bench.cleared_in_pulse);
    bench.expect(bench.cleared_in_pulse == 3, "writes not placed in the pulse cycle", "coverage");
}

// Cut marked frames with a core reset before or during the record, or in the barrier
void test_core_reset_cuts(Bench& bench) {
    const Point points[] = {Point::pixels, Point::barrier, Point::beats};
    for (unsigned round = 0; round < 60; ++round) {
        const uint32_t number = round % 3 + 1;
        write_request(bench, number);
        const uint64_t from = bench.cycle();
        const int index = bench.add_frame(number, 20 + round % 4);
        const Point point = points[round % 3];
        Trigger trigger;
        trigger.frame = index;
        trigger.point = point;
        trigger.length = 1 + round % 4;
        const unsigned pixels = 3 * static_cast<unsigned>(bench.frame(index).words.size());
        if (point == Point::pixels) trigger.at = bench.pick(1, pixels - 1);
        if (point == Point::barrier) trigger.at = bench.pick(0, 8);
        if (point == Point::beats) trigger.at = bench.pick(0, static_cast<unsigned>(bench.frame(index).records.size()) * 4);
        bench.barrier_min = 10;
        bench.plan_reset(trigger);
        bench.run_frames();
        bench.barrier_min = 1;

        // Send a stray frame record of the number, which must find no entry after the reset
        bench.add_frame(0, 3, std::vector<Record>{{kRecordFrame, number, 16}});
        bench.run_frames();
        bench.expect(bench.frame(index).cut && !bench.valid_read_since(from) && !(read(bench, kHoldInfo) >> 31),
                     "frame " + std::to_string(index) + " cut by a core reset shows as scored", "core reset");

        // Score the next marked frame
        const int next = bench.add_frame(number, 22);
        bench.run_frames();
        bench.expect(shows_scored(bench, next), "frame after the reset not scored", "scored");
    }
    std::printf("    core resets: %u in pixels, %u in the barrier, %u in the records\n", bench.resets_in_pixels,
                bench.resets_in_barrier, bench.resets_in_records);
    bench.expect(bench.resets_in_pixels >= 15 && bench.resets_in_barrier >= 15 && bench.resets_in_records >= 15,
                 "too few resets placed", "coverage");
}

// Request 1, then 0, then 1 again, with the second frame cut by a core reset
void test_request_again(Bench& bench) {
    for (unsigned round = 0; round < 20; ++round) {
        write_request(bench, 1);
        const int first = bench.add_frame(1, 20);
        bench.run_frames();
        bench.expect(shows_scored(bench, first), "first frame under 1 not scored", "scored");

        write_request(bench, 0);
        write_request(bench, 1);
        const uint64_t from = bench.cycle();
        const int second = bench.add_frame(1, 21);
        Trigger trigger;
        trigger.frame = second;
        trigger.point = round % 2 ? Point::barrier : Point::pixels;
        trigger.at = round % 2 ? round % 5 : 3 * static_cast<unsigned>(bench.frame(second).words.size()) / 2;
        bench.barrier_min = 10;
        bench.plan_reset(trigger);
        bench.run_frames();
        bench.barrier_min = 1;
        bench.idle(200);
        bench.expect(bench.frame(second).cut && !bench.valid_read_since(from) && !(read(bench, kHoldInfo) >> 31),
                     "request 1, 0, 1 with the second frame cut shows valid", "request again");

        // Score the frame marked again after the cut
        const int third = bench.add_frame(1, 22);
        bench.run_frames();
        bench.expect(shows_scored(bench, third), "frame marked again after the cut not scored", "scored");
    }
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::set<std::string> only;
    for (int i = 1; i < argc; ++i)
        if (argv[i][0] != '+') only.insert(argv[i]);

    run_case(only, "registers", 1, test_registers);
    run_case(only, "scored", 2, test_scored);
    run_case(only, "other_records", 3, test_other_records);
    run_case(only, "request_clears", 4, test_request_clears);
    run_case(only, "core_reset_cuts", 5, test_core_reset_cuts);
    run_case(only, "request_again", 6, test_request_again);

    std::printf("%u passed, %u failed\n", cases_passed, cases_failed);
    return cases_failed == 0 ? 0 : 1;
}
