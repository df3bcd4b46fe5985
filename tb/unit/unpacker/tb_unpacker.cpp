// Unpacker and input CRC table unit testbench

#include <array>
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

#include "Vunpacker_unit_top.h"
#include "verilated.h"

namespace {

constexpr unsigned kClipSlots = 20;
constexpr uint32_t kFpgaId = 0x42564D46;

// Offsets within the FPGA register window at 0x8000
constexpr uint16_t kFpgaIdOffset = 0x000;
constexpr uint16_t kCrcOffset = 0x040;
constexpr uint16_t kInfoOffset = 0x044;
constexpr uint16_t kEntryStride = 8;

constexpr uint8_t kTagPixel = 0x0;
constexpr uint8_t kTagStart = 0x1;
constexpr uint8_t kTagLineEnd = 0x2;
constexpr uint8_t kTagFrameEnd = 0x3;
constexpr uint8_t kTagInfo = 0x4;
constexpr uint8_t kTagAbort = 0x8;

#ifdef BVM_PLANT_TB_PRESET
constexpr uint32_t kCrcPreset = 0x00000000;
#else
constexpr uint32_t kCrcPreset = 0xFFFFFFFF;
#endif

// CRC-32 of zlib, fed one byte at a time, least significant bit first
class Crc32 {
  public:
    void byte(uint8_t value) {
        state_ ^= value;
        for (int bit = 0; bit < 8; ++bit) state_ = (state_ >> 1) ^ ((state_ & 1) ? 0xEDB88320u : 0u);
    }

    // A store word goes in as four bytes, least significant first
    void word(uint32_t value) {
        for (int i = 0; i < 4; ++i) byte(static_cast<uint8_t>(value >> (8 * i)));
    }

    uint32_t value() const { return ~state_; }

  private:
    uint32_t state_ = kCrcPreset;
};

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
    return text;
}

struct Entry {
    uint32_t crc = 0;
    uint32_t info = 0;
};

std::string describe(const Entry& entry) { return "{" + hex(entry.crc) + ", " + hex(entry.info) + "}"; }

struct Frame {
    unsigned slot = 0;
    unsigned attempt = 0;
    unsigned hold = 0;
    unsigned number = 0;
    bool restart = false;
    std::vector<uint32_t> words;
    std::vector<uint8_t> tags;
    uint32_t crc = 0;
    unsigned words_taken = 0;
    unsigned pixels_taken = 0;
    bool complete = false;
    bool cut = false;

    uint32_t info_word() const {
        return attempt << 24 | static_cast<uint32_t>(restart) << 23 | hold << 21 | slot << 16 | (number & 0xFFFF);
    }
    uint32_t hold_info() const { return hold << 21 | slot << 16 | (number & 0xFFFF); }
    Entry entry() const { return Entry{crc, attempt << 24 | 1u << 23 | slot << 16 | (number & 0xFFFF)}; }
    unsigned pixels() const { return 3 * static_cast<unsigned>(words.size()); }
};

// How a frame ends
enum class Cut { none, flush, marker, early_start, core_reset, board_reset };

struct Plan {
    Cut cut = Cut::none;
    unsigned at = 0;     // pixels taken (flush, resets) or words sent (marker, early start)
    unsigned delay = 0;  // cycles after the pixel count is reached
    unsigned length = 1; // cycles that the flush or reset lasts
};

struct Mix {
    unsigned min_words = 2;
    unsigned max_words = 200;
    double long_frame = 0.03;
    double ring = 0.0;
    double marked = 0.0;
    double flush = 0.0;
    double marker = 0.0;
    double early_start = 0.0;
    double core_reset = 0.0;
    double board_reset = 0.0;
    bool near_end = false;
    double ready = 0.7;
    double valid = 0.8;
    double apb_write = 0.03;
    unsigned slots = kClipSlots;
    bool offer_in_reset = false;
};

struct ExpectedPixel {
    bool abort = false;
    uint16_t code = 0;
    bool sof = false;
    bool eol = false;
    int frame = -1;
    bool last = false;
    uint16_t tag = 0;
    bool restart = false;
};

struct SourceWord {
    uint64_t bits = 0;
    int frame = -1;
};

struct Access {
    bool write = false;
    uint16_t offset = 0;
    uint32_t data = 0;
    bool expect_error = false;
};

// One table entry as the registers should show it. A write that a core reset
// meets in its own cycle may or may not be made, so either value is then taken.
struct TableSlot {
    Entry current;
    std::optional<Entry> pending;
    uint64_t visible_from = 0;
    std::optional<Entry> either;
};

class Bench {
  public:
    explicit Bench(uint32_t seed) : random_(seed), top_(std::make_unique<Vunpacker_unit_top>(&context_)) {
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

    Mix mix;
    bool background_reads = true;

    unsigned failures() const { return failures_; }
    uint64_t cycle() const { return cycle_; }

    // Each failure counts under the check that it belongs to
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

    std::string failed_checks() const {
        std::string text;
        for (const auto& [check, count] : failed_checks_)
            text += (text.empty() ? "" : ", ") + check + " " + std::to_string(count);
        return text;
    }

    double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(random_); }
    unsigned pick(unsigned low, unsigned high) { return std::uniform_int_distribution<unsigned>(low, high)(random_); }

    // Coverage of reads set in the cycle of a table write
    unsigned write_cycle_crc_reads = 0;
    unsigned write_cycle_info_reads = 0;
    unsigned write_cycle_first_reads = 0;
    unsigned first_cycle_words = 0;
    unsigned frames_written = 0;
    unsigned ring_frames = 0;
    unsigned writes_met_by_reset = 0;
    unsigned marked_frames = 0;
    unsigned hold_writes = 0;
    unsigned hold_writes_met_by_reset = 0;
    unsigned marked_cut = 0;

    unsigned frames_cut() const {
        unsigned count = 0;
        for (const Frame& frame : frames_) count += !frame.complete;
        return count;
    }

    unsigned marked_frames_cut() const {
        unsigned count = 0;
        for (const Frame& frame : frames_) count += frame.hold && (!frame.complete || frame.cut);
        return count;
    }

    // Run count more frames to the end, then read the whole table
    void run_frames(unsigned count) {
        unsigned planned = 0;
        uint64_t last_progress = cycle_;
        while (planned < count || busy()) {
            if (!words_pending() && planned < count) {
                plan_frame();
                ++planned;
            }
            uint64_t before = progress_;
            step();
            if (progress_ != before || resetting()) last_progress = cycle_;
            if (cycle_ - last_progress > 20000) {
                fail("no word or pixel moved in 20000 cycles", "bench");
                return;
            }
        }
        idle(8);
        scan_table();
    }

    // Plan one frame now, so that a reset that runs offers it in its first cycle after
    void queue_frame() { plan_frame(); }

    void idle(unsigned cycles) {
        for (unsigned i = 0; i < cycles; ++i) step();
    }

    // Queue an access and run until it completes
    bool access(const Access& request, uint32_t* data = nullptr) {
        explicit_.push_back(request);
        uint64_t limit = cycle_ + 200;
        unsigned done = completed_;
        while (completed_ == done && cycle_ < limit) step();
        if (completed_ == done) {
            fail("APB access did not complete", "bench");
            return false;
        }
        if (data) *data = last_read_;
        return last_error_;
    }

    // Read every entry against the table model
    void scan_table() {
        bool saved = background_reads;
        background_reads = false;
        finish_access();
        for (unsigned k = 0; k < kClipSlots; ++k) {
            access(Access{false, static_cast<uint16_t>(kInfoOffset + kEntryStride * k)});
            access(Access{false, static_cast<uint16_t>(kCrcOffset + kEntryStride * k)});
        }
        background_reads = saved;
    }

    // Let a background access in flight finish so that the next one is known to start now
    void finish_access() {
        while (apb_state_ != ApbState::idle) step();
        gap_ = 0;
    }

    // Run a reset with an access whose access phase, or else its setup phase, is the first cycle after it
    bool access_after_reset(bool board, unsigned cycles, const Access& request, bool access_phase_first,
                            uint32_t* data) {
        bool saved = background_reads;
        background_reads = false;
        finish_access();
        start_reset(board, cycles);
        unsigned stop = access_phase_first ? 1 : 0;
        while (reset_left_ > stop) step();
        uint64_t first = cycle_ + (access_phase_first ? 1 : 0);
        bool error = access(request, data);
        bool placed = access_phase_first ? access_cycle_ == first : access_cycle_ == first + 1 && setup_cycle_ == first;
        expect(placed, "the access did not fall in the first cycle after the reset", "bench");
        background_reads = saved;
        return error;
    }

    void core_reset(unsigned cycles) { start_reset(false, cycles); }
    void board_reset(unsigned cycles) { start_reset(true, cycles); }

    void run_until_reset_ends() {
        while (resetting()) step();
    }

    // One clock cycle: drive, settle, observe, then the rising edge
    void step() {
        drive_resets();
        drive_trigger();
        drive_word();
        top_->pix_ready = uniform() < mix.ready;
        drive_apb();
        top_->eval();

        observe_hold();
        observe_word();
        observe_pixel();
        observe_flush();
        observe_apb();
        observe_reset();
        edge();
    }

    bool resetting() const { return reset_left_ > 0; }

  private:
    enum class ApbState { idle, setup };

    bool words_pending() const {
        return !source_.empty() || !expected_.empty() || trigger_.has_value() || flush_left_ > 0;
    }

    bool busy() const { return words_pending() || resetting(); }

    void edge() {
        top_->clk_core = 1;
        top_->eval();
        top_->clk_core = 0;
        top_->eval();
        ++cycle_;
    }

    // Make the next frame and its words
    void plan_frame() {
        Frame frame;
        bool ring = uniform() < mix.ring;
        if (ring) {
            static const unsigned kOutside[] = {20, 21, 22, 20, 21, 22, 23, 31};
            frame.slot = kOutside[pick(0, 7)];
        } else {
            frame.slot = pick(0, mix.slots - 1);
        }
        frame.attempt = pick(0, 255);
        if (ring && uniform() < mix.marked) frame.hold = pick(1, 3);
        frame.number = next_number_++ & 0xFFFF;
        frame.restart = uniform() < 0.5;
        unsigned count = uniform() < mix.long_frame ? pick(mix.max_words, 4 * mix.max_words) : pick(mix.min_words, mix.max_words);
        unsigned line = pick(2, std::max(2u, count));
        Crc32 crc;
        for (unsigned i = 0; i < count; ++i) {
            uint32_t word = static_cast<uint32_t>(random_());
            uint8_t tag = kTagPixel;
            if (i == 0) tag = kTagStart;
            else if (i + 1 == count) tag = kTagFrameEnd;
            else if (i % line == line - 1) tag = kTagLineEnd;
            frame.words.push_back(word);
            frame.tags.push_back(tag);
            crc.word(word);
        }
        frame.crc = crc.value();

        Plan plan;
        double draw = uniform();
        double edge_flush = mix.flush, edge_marker = edge_flush + mix.marker, edge_early = edge_marker + mix.early_start,
               edge_core = edge_early + mix.core_reset, edge_board = edge_core + mix.board_reset;
        if (draw < edge_flush) plan.cut = Cut::flush;
        else if (draw < edge_marker) plan.cut = Cut::marker;
        else if (draw < edge_early) plan.cut = Cut::early_start;
        else if (draw < edge_core) plan.cut = Cut::core_reset;
        else if (draw < edge_board) plan.cut = Cut::board_reset;

        if (plan.cut == Cut::marker || plan.cut == Cut::early_start) {
            plan.at = pick(1, count - 1);
        } else if (plan.cut != Cut::none) {
            unsigned total = 3 * count;
            plan.at = mix.near_end ? total - std::min(total, pick(0, 4)) : pick(0, total);
            plan.delay = mix.near_end ? pick(0, 2) : pick(0, 3);
            plan.length = pick(1, 5);
        }

        int index = static_cast<int>(frames_.size());
        frames_.push_back(frame);
        if (frame.slot >= kClipSlots) ++ring_frames;
        if (frame.hold) ++marked_frames;

        source_.push_back(SourceWord{static_cast<uint64_t>(kTagInfo) << 32 | frame.info_word(), index});
        unsigned sent = (plan.cut == Cut::marker || plan.cut == Cut::early_start) ? plan.at : count;
        for (unsigned i = 0; i < sent; ++i)
            source_.push_back(SourceWord{static_cast<uint64_t>(frame.tags[i]) << 32 | frame.words[i], index});
        if (plan.cut == Cut::marker)
            source_.push_back(SourceWord{static_cast<uint64_t>(kTagAbort) << 32 | 0x09, index});
        if (plan.cut == Cut::flush || plan.cut == Cut::core_reset || plan.cut == Cut::board_reset) {
            trigger_ = plan;
            trigger_frame_ = index;
            trigger_wait_ = -1;
        }
    }

    void start_reset(bool board, unsigned cycles) {
        reset_left_ = cycles;
        reset_board_ = board;
        reset_first_ = true;
    }

    void drive_resets() {
        bool core = reset_left_ > 0;
        top_->rst_core = core;
        top_->rst_board = core && reset_board_;
        release_cycle_ = release_pending_;
        release_pending_ = false;
    }

    // Fire a planned cut once the frame has given enough pixels
    void drive_trigger() {
        top_->fifo_flushed = flush_left_ > 0;
        if (!trigger_ || resetting() || flush_left_ > 0) return;
        const Frame& frame = frames_[trigger_frame_];
        if (trigger_wait_ < 0) {
            if (frame.pixels_taken < std::min(trigger_->at, frame.pixels())) return;
            trigger_wait_ = static_cast<int>(trigger_->delay);
        }
        if (trigger_wait_ > 0) {
            --trigger_wait_;
            return;
        }
        Plan plan = *trigger_;
        trigger_.reset();
        if (plan.cut == Cut::flush) {
            flush_left_ = plan.length;
            flush_rising_ = true;
            top_->fifo_flushed = 1;
        } else {
            start_reset(plan.cut == Cut::board_reset, plan.length);
            top_->rst_core = 1;
            top_->rst_board = plan.cut == Cut::board_reset;
        }
    }

    void drive_word() {
        bool blocked = flush_left_ > 0 || (resetting() && !mix.offer_in_reset);
        if (blocked || source_.empty()) {
            offering_ = false;
        } else if (!offering_) {
            offering_ = release_cycle_ || uniform() < mix.valid;
        }
        top_->word_valid = offering_;
        top_->word_data = offering_ ? source_.front().bits : 0;
    }

    void observe_word() {
        if (!(top_->word_valid && top_->word_ready)) return;
        if (top_->rst_core) {
            // The word is lost, and so is its frame
            fail("word port took a word while the unpacker is in reset", "word port");
            if (!source_.empty()) {
                int lost = source_.front().frame;
                source_.pop_front();
                if (lost >= 0) frames_[lost].cut = true;
            }
            offering_ = false;
            return;
        }
        ++progress_;
        if (release_cycle_) ++first_cycle_words;
        SourceWord word = source_.front();
        source_.pop_front();
        offering_ = false;
        if (word.frame >= 0) ++frames_[word.frame].words_taken;
        uint8_t tag = static_cast<uint8_t>(word.bits >> 32);
        uint32_t data = static_cast<uint32_t>(word.bits);
        if (tag == kTagInfo) {
            info_tag_ = static_cast<uint16_t>((data >> 24) << 8 | ((data >> 21) & 3) << 5 | ((data >> 16) & 0x1F));
            info_restart_ = (data >> 23) & 1;
            return;
        }
        if (tag > kTagFrameEnd) {
            expected_.push_back(ExpectedPixel{true});
            return;
        }
        for (unsigned i = 0; i < 3; ++i) {
            ExpectedPixel pixel;
            pixel.code = static_cast<uint16_t>((data >> (10 * i)) & 0x3FF);
            pixel.sof = tag == kTagStart && i == 0;
            pixel.eol = (tag == kTagLineEnd || tag == kTagFrameEnd) && i == 2;
            pixel.frame = word.frame;
            pixel.last = tag == kTagFrameEnd && i == 2;
            pixel.tag = info_tag_;
            pixel.restart = info_restart_;
            expected_.push_back(pixel);
        }
    }

    void observe_pixel() {
        if (top_->rst_core) {
            expect(!top_->pix_valid, "pix_valid high while the unpacker is in reset", "pixel port");
            return;
        }
        if (!(top_->pix_valid && top_->pix_ready)) return;
        ++progress_;
        if (expected_.empty()) {
            fail("pixel or abort given with none expected (abort " + std::to_string(top_->pix_abort) + ")", "pixel port");
            return;
        }
        ExpectedPixel want = expected_.front();
        expected_.pop_front();
        if (want.abort) {
            expect(top_->pix_abort, "a pixel given where an abort is expected", "pixel port");
            return;
        }
        if (top_->pix_abort) {
            fail("an abort given where a pixel of frame " + std::to_string(want.frame) + " is expected", "pixel port");
            return;
        }
        bool same = top_->pix_code == want.code && top_->pix_sof == want.sof && top_->pix_eol == want.eol;
        if (!same)
            fail("pixel " + hex(top_->pix_code) + " sof " + std::to_string(top_->pix_sof) + " eol " +
                 std::to_string(top_->pix_eol) + ", expected " + hex(want.code) + " sof " + std::to_string(want.sof) +
                 " eol " + std::to_string(want.eol), "pixel port");
        if (want.sof && (top_->pix_tag != want.tag || top_->pix_restart != want.restart))
            fail("pix_tag " + hex(top_->pix_tag) + " restart " + std::to_string(top_->pix_restart) + ", expected " +
                 hex(want.tag) + " restart " + std::to_string(want.restart), "pixel port");
        if (want.frame < 0) return;
        Frame& frame = frames_[want.frame];
        ++frame.pixels_taken;
        if (!want.last) return;

        // The block has the last pixel of the tag-3 word
        frame.complete = true;
        if (frame.hold && !frame.cut) {
            hold_due_ = cycle_ + 1;
            hold_want_ = Entry{frame.crc, frame.hold_info()};
        }
        if (frame.slot < kClipSlots && !frame.cut) {
            TableSlot& slot = table_[frame.slot];
            settle(slot, cycle_);
            slot.pending = frame.entry();
            slot.visible_from = cycle_ + 2;
            ++frames_written;
        }
    }

    // Expect the hold write in the cycle after the last pixel of a marked frame,
    // and never otherwise. A core reset in that cycle may drop it.
    void observe_hold() {
        const bool due = hold_due_ == cycle_;
        const bool written = top_->monitor_hold_write;
        if (due && top_->rst_core) {
            ++hold_writes_met_by_reset;
            return;
        }
        if (due && !written) {
            fail("no hold write for a marked frame, expected " + describe(hold_want_), "hold write");
            return;
        }
        if (!due && written) {
            fail("hold write " + describe(Entry{top_->monitor_hold_crc, top_->monitor_hold_info}) +
                 " with no marked frame ended", "hold write");
            return;
        }
        if (!written) return;
        ++hold_writes;
        if (top_->monitor_hold_crc != hold_want_.crc || top_->monitor_hold_info != hold_want_.info)
            fail("hold write " + describe(Entry{top_->monitor_hold_crc, top_->monitor_hold_info}) + ", expected " +
                     describe(hold_want_), "hold write");
    }

    void observe_flush() {
        if (flush_rising_) {
            expected_.clear();
            expected_.push_back(ExpectedPixel{true});
            cut_source();
            flush_rising_ = false;
        }
        if (flush_left_ > 0) --flush_left_;
    }

    // Empty the FIFO, or with started_only drop only the frames already begun
    void cut_source(bool started_only = false) {
        std::set<int> cut;
        for (const SourceWord& word : source_)
            if (word.frame >= 0 && !frames_[word.frame].complete) cut.insert(word.frame);
        for (const ExpectedPixel& pixel : expected_)
            if (pixel.frame >= 0 && !frames_[pixel.frame].complete) cut.insert(pixel.frame);
        if (started_only) {
            for (auto it = cut.begin(); it != cut.end();)
                it = frames_[*it].words_taken == 0 ? cut.erase(it) : std::next(it);
            std::deque<SourceWord> kept;
            for (const SourceWord& word : source_)
                if (!cut.count(word.frame)) kept.push_back(word);
            source_ = kept;
        } else {
            source_.clear();
        }
        for (int index : cut) frames_[index].cut = true;
        offering_ = false;
        if (trigger_) trigger_.reset();
    }

    void observe_reset() {
        if (!resetting()) return;
        if (reset_first_) {
            reset_first_ = false;
            cut_source(mix.offer_in_reset);
            expected_.clear();
            if (reset_board_) {
                for (TableSlot& slot : table_) slot = TableSlot{};
            } else {
                for (TableSlot& slot : table_) {
                    // A write that the reset meets in its own cycle may be lost
                    if (slot.pending && slot.visible_from == cycle_ + 1) {
                        ++writes_met_by_reset;
                        slot.either = *slot.pending;
                        slot.pending.reset();
                    }
                }
            }
        }
        if (--reset_left_ == 0) release_pending_ = true;
    }

    void settle(TableSlot& slot, uint64_t when) {
        if (slot.pending && when >= slot.visible_from) {
            slot.current = *slot.pending;
            slot.pending.reset();
        }
    }

    // Choose the next access, explicit ones first
    void drive_apb() {
        if (apb_state_ == ApbState::setup) {
            top_->penable = 1;
            return;
        }
        top_->psel = 0;
        top_->penable = 0;
        top_->pwrite = 0;
        if (gap_ > 0) {
            --gap_;
            return;
        }
        std::optional<Access> next;
        if (!explicit_.empty()) {
            next = explicit_.front();
            explicit_.pop_front();
        } else if (background_reads) {
            next = background_access();
        }
        if (!next) return;
        current_ = *next;
        top_->psel = 1;
        top_->pwrite = current_.write;
        top_->paddr = current_.offset;
        top_->pwdata = current_.data;
        apb_state_ = ApbState::setup;
        setup_cycle_ = cycle_;
    }

    Access background_access() {
        Access request;
        double draw = uniform();
        unsigned slot = pick(0, kClipSlots - 1);
        if (!frames_.empty() && frames_.back().slot < kClipSlots && uniform() < 0.7) slot = frames_.back().slot;
        request.offset = static_cast<uint16_t>((uniform() < 0.5 ? kCrcOffset : kInfoOffset) + kEntryStride * slot);
        if (draw < mix.apb_write) {
            request.write = true;
            request.data = static_cast<uint32_t>(random_());
            request.expect_error = true;
        } else if (draw < mix.apb_write + 0.03) {
            request.offset = kFpgaIdOffset;
        }
        gap_ = pick(0, 3) == 0 ? pick(1, 2) : 0;
        return request;
    }

    void observe_apb() {
        if (apb_state_ != ApbState::setup || !top_->penable) return;
        if (!top_->pready) fail("PREADY low in an access cycle", "register port");
        apb_state_ = ApbState::idle;
        ++completed_;
        last_read_ = top_->prdata;
        last_error_ = top_->pslverr;
        access_cycle_ = cycle_;

        std::string what = std::string(current_.write ? "write of " : "read of ") + hex(0x8000 + current_.offset);
        if (top_->rst_board) {
            expect(top_->pslverr, what + " in the board reset was not refused", "register port");
            return;
        }
        bool table = current_.offset >= kCrcOffset && current_.offset < kCrcOffset + kEntryStride * kClipSlots &&
                     (current_.offset & 3) == 0;
        if (current_.write) {
            expect(top_->pslverr, what + " was not refused", "register port");
            return;
        }
        if (current_.expect_error) {
            expect(top_->pslverr, what + " was not refused", "register port");
            return;
        }
        if (top_->pslverr) {
            fail(what + " refused", "register port");
            return;
        }
        if (current_.offset == kFpgaIdOffset) {
            expect(top_->prdata == kFpgaId, what + " gave " + hex(top_->prdata), "register port");
            return;
        }
        if (!table) return;
        unsigned slot_index = (current_.offset - kCrcOffset) / kEntryStride;
        bool info = (current_.offset & 4) != 0;
        TableSlot& slot = table_[slot_index];

        // Reads in the write cycle, for coverage
        if (slot.pending && slot.visible_from == cycle_ + 1) {
            ++(info ? write_cycle_info_reads : write_cycle_crc_reads);
            if (slot.current.info == 0) ++write_cycle_first_reads;
        }
        settle(slot, cycle_);
        uint32_t got = top_->prdata;
        auto field = [info](const Entry& entry) { return info ? entry.info : entry.crc; };
        if (slot.either) {
            if (got == field(*slot.either) && got != field(slot.current)) slot.current = *slot.either;
            if (got == field(slot.current)) {
                slot.either.reset();
                return;
            }
            fail(what + " gave " + hex(got) + " after a core reset in the write cycle, expected the old entry " +
                 describe(slot.current) + " or the new one " + describe(*slot.either), "table");
            slot.either.reset();
            return;
        }
        if (got == field(slot.current)) return;
        std::string detail = what + " (entry " + std::to_string(slot_index) + ") gave " + hex(got) + ", expected " +
                             hex(field(slot.current));
        if (slot.pending) detail += ", the entry written next is " + describe(*slot.pending);
        fail(detail, "table");
    }

    VerilatedContext context_;
    std::mt19937 random_;
    std::unique_ptr<Vunpacker_unit_top> top_;
    uint64_t cycle_ = 0;
    unsigned failures_ = 0;
    std::map<std::string, unsigned> failed_checks_;
    uint64_t progress_ = 0;

    std::vector<Frame> frames_;
    std::deque<SourceWord> source_;
    std::deque<ExpectedPixel> expected_;
    unsigned next_number_ = 65500;
    bool offering_ = false;
    uint16_t info_tag_ = 0;
    bool info_restart_ = false;

    std::optional<Plan> trigger_;
    int trigger_frame_ = -1;
    int trigger_wait_ = -1;
    unsigned flush_left_ = 0;
    bool flush_rising_ = false;

    unsigned reset_left_ = 0;
    bool reset_board_ = false;
    bool reset_first_ = false;
    bool release_pending_ = false;
    bool release_cycle_ = false;

    std::array<TableSlot, kClipSlots> table_{};
    uint64_t hold_due_ = ~0ull;
    Entry hold_want_;

    ApbState apb_state_ = ApbState::idle;
    Access current_;
    std::deque<Access> explicit_;
    uint64_t setup_cycle_ = 0;
    uint64_t access_cycle_ = 0;
    unsigned gap_ = 0;
    unsigned completed_ = 0;
    uint32_t last_read_ = 0;
    bool last_error_ = false;
};

// Case bodies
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

uint32_t crc_of_bytes(const std::string& text) {
    Crc32 crc;
    for (char c : text) crc.byte(static_cast<uint8_t>(c));
    return crc.value();
}

void test_reference(Bench& bench) {
    bench.expect(crc_of_bytes("123456789") == 0xCBF43926,
                 "CRC-32 of \"123456789\" is " + hex(crc_of_bytes("123456789")) + ", not 0xcbf43926", "reference");

    // Whole words go in least significant byte first
    Crc32 words;
    words.word(0x34333231);
    words.word(0x38373635);
    bench.expect(words.value() == crc_of_bytes("12345678"), "word order differs from the byte order", "reference");
}

Access read_of(uint16_t offset) { return Access{false, offset}; }
uint16_t crc_offset(unsigned k) { return static_cast<uint16_t>(kCrcOffset + kEntryStride * k); }
uint16_t info_offset(unsigned k) { return static_cast<uint16_t>(kInfoOffset + kEntryStride * k); }

// Accesses in the board reset and in the first cycle after it, with the table full before
void test_board_reset_first_cycle(Bench& bench) {
    for (unsigned round = 0; round < 8; ++round) {
        bench.mix.max_words = 30;
        bench.run_frames(40);
        uint32_t data = 0;
        bool access_phase_first = round % 2 == 0;
        unsigned k = bench.pick(0, kClipSlots - 1);
        Access request = read_of(round % 4 < 2 ? kFpgaIdOffset : (round % 4 == 2 ? info_offset(k) : crc_offset(k)));
        uint32_t want = request.offset == kFpgaIdOffset ? kFpgaId : 0;
        bool error = bench.access_after_reset(true, 1 + round % 4, request, access_phase_first, &data);
        bench.expect(!error && data == want,
                     "read of " + hex(0x8000 + request.offset) + " with its " +
                         (access_phase_first ? "access" : "setup") + " phase in the first cycle after the board reset gave " +
                         hex(data) + (error ? " with PSLVERR" : "") + ", expected " + hex(want), "register port");
        bench.scan_table();

        // Inside the reset every access is refused
        bench.board_reset(4);
        bench.step();
        bench.expect(bench.access(read_of(info_offset(k))), "read in the board reset was not refused", "register port");
        bench.run_until_reset_ends();
    }
}

// An access in the first cycle after a core reset, which the table does not see
void test_core_reset_register_access(Bench& bench) {
    for (unsigned round = 0; round < 8; ++round) {
        bench.mix.max_words = 30;
        bench.run_frames(30);
        unsigned k = bench.pick(0, kClipSlots - 1);
        uint32_t data = 0;
        bool access_phase_first = round % 2 == 0;
        bool error = bench.access_after_reset(false, 1 + round % 3, read_of(info_offset(k)), access_phase_first, &data);
        bench.expect(!error, "INPUT_INFO read in the first cycle after a core reset refused", "register port");
        bench.scan_table();
    }
}

void test_random_frames(Bench& bench) {
    bench.mix.max_words = 120;
    bench.mix.ready = 0.6;
    bench.mix.valid = 0.7;
    bench.run_frames(600);
    bench.mix.ready = 0.97;
    bench.mix.valid = 0.97;
    bench.run_frames(200);
    bench.mix.ready = 0.15;
    bench.mix.valid = 0.3;
    bench.run_frames(100);

    // A few frames of a whole 240-line test format and longer
    bench.mix.ready = 0.8;
    bench.mix.valid = 0.9;
    bench.mix.min_words = 19200;
    bench.mix.max_words = 30000;
    bench.mix.long_frame = 0.0;
    bench.run_frames(6);
    std::printf("    %u clip frames written\n", bench.frames_written);
    bench.expect(bench.frames_written > 805, "only " + std::to_string(bench.frames_written) + " clip frames written", "coverage");
}

void test_ring_slots(Bench& bench) {
    bench.mix.ring = 1.0;
    bench.run_frames(60);
    bench.expect(bench.frames_written == 0 && bench.ring_frames == 60, "ring frames were counted as clip frames", "coverage");
    bench.mix.ring = 0.4;
    bench.run_frames(200);
}

void test_cut_frames(Bench& bench) {
    bench.mix.max_words = 60;
    bench.mix.flush = 0.25;
    bench.mix.marker = 0.15;
    bench.mix.early_start = 0.15;
    bench.run_frames(400);

    // Flushes within a few pixels of the frame end
    bench.mix.near_end = true;
    bench.mix.marker = 0.0;
    bench.mix.early_start = 0.0;
    bench.mix.flush = 0.6;
    bench.run_frames(400);
    std::printf("    %u frames cut, %u clip frames written\n", bench.frames_cut(), bench.frames_written);
    bench.expect(bench.frames_cut() > 300, "only " + std::to_string(bench.frames_cut()) + " frames cut", "coverage");
}

void test_core_resets(Bench& bench) {
    bench.mix.max_words = 60;
    bench.mix.core_reset = 0.3;
    bench.run_frames(300);
    bench.mix.near_end = true;
    bench.mix.core_reset = 0.6;
    bench.run_frames(400);
    std::printf("    %u frames cut, %u clip frames written, %u table writes met by a core reset in their cycle\n",
                bench.frames_cut(), bench.frames_written, bench.writes_met_by_reset);
    bench.expect(bench.frames_cut() > 150 && bench.writes_met_by_reset > 10,
                 "only " + std::to_string(bench.frames_cut()) + " frames cut and " +
                     std::to_string(bench.writes_met_by_reset) + " writes met by a reset", "coverage");
}

// A frame offered in the first cycle after every core reset
void test_core_reset_first_cycle(Bench& bench) {
    bench.mix.max_words = 30;
    bench.mix.valid = 0.5;
    const unsigned rounds = 40;
    for (unsigned round = 0; round < rounds; ++round) {
        bench.run_frames(3);
        bench.core_reset(1 + round % 4);
        bench.step();
        bench.queue_frame();
        bench.run_frames(0);
    }
    bench.expect(bench.first_cycle_words == rounds, std::to_string(bench.first_cycle_words) + " of " +
                                                        std::to_string(rounds) +
                                                        " words offered in the first cycle after a core reset taken then", "word port");
}

void test_board_resets(Bench& bench) {
    bench.mix.max_words = 60;
    bench.mix.board_reset = 0.1;
    bench.mix.core_reset = 0.1;
    bench.run_frames(300);
}

void test_writes_refused(Bench& bench) {
    bench.run_frames(60);
    bench.background_reads = false;
    bench.finish_access();
    for (unsigned k = 0; k < kClipSlots; ++k) {
        for (uint16_t address : {crc_offset(k), info_offset(k)}) {
            for (uint32_t value : {0xFFFFFFFFu, 0x00000000u}) {
                bench.expect(bench.access(Access{true, address, value, true}),
                             "write of " + hex(0x8000 + address) + " was not refused", "register port");
            }
        }
    }
    bench.scan_table();

    // Unmapped addresses above the table and its neighbours, and addresses
    // inside it off the word grid. PROTOCOL_VERSION (0x03C) and RESET_COUNTS
    // (0x0E8) now sit right beside it.
    for (uint16_t address : {0x0EC, 0x0F0, 0x041, 0x046, 0x0DE})
        bench.expect(bench.access(Access{false, address, 0, true}), "read of " + hex(0x8000 + address) + " was not refused", "register port");

    bench.background_reads = true;
    bench.mix.apb_write = 0.2;
    bench.run_frames(200);
}

void test_read_in_write_cycle(Bench& bench) {
    bench.mix.max_words = 6;
    bench.mix.slots = 2;
    bench.mix.apb_write = 0.0;
    for (unsigned round = 0; round < 16; ++round) {
        bench.run_frames(400);
        bench.background_reads = false;
        bench.finish_access();
        bench.board_reset(2);
        bench.run_until_reset_ends();
        bench.background_reads = true;
    }
    std::printf("    reads in the write cycle: %u of INPUT_CRC, %u of INPUT_INFO, %u of them on a first write\n",
                bench.write_cycle_crc_reads, bench.write_cycle_info_reads, bench.write_cycle_first_reads);
    bench.expect(bench.write_cycle_crc_reads >= 20 && bench.write_cycle_info_reads >= 20 &&
                     bench.write_cycle_first_reads >= 8,
                 "too few reads fell in the cycle of a table write", "coverage");
}

// No word is taken while the unpacker is in reset
void test_word_port_in_reset(Bench& bench) {
    bench.mix.offer_in_reset = true;
    bench.mix.max_words = 30;
    for (unsigned round = 0; round < 20; ++round) {
        bench.run_frames(2);
        bench.queue_frame();
        if (round % 2) bench.core_reset(2 + round % 3);
        else bench.board_reset(2 + round % 3);
        bench.run_frames(1);
    }
}

// Send marked ring frames, whole and cut, beside clip frames
void test_marked_frames(Bench& bench) {
    bench.mix.max_words = 80;
    bench.mix.ring = 0.6;
    bench.mix.marked = 0.7;
    bench.run_frames(400);
    bench.mix.flush = 0.1;
    bench.mix.marker = 0.1;
    bench.mix.early_start = 0.1;
    bench.mix.core_reset = 0.1;
    bench.run_frames(400);
    bench.mix.near_end = true;
    bench.mix.marker = 0.0;
    bench.mix.early_start = 0.0;
    bench.mix.flush = 0.3;
    bench.mix.core_reset = 0.3;
    bench.run_frames(400);
    std::printf("    %u marked frames, %u hold writes, %u marked frames cut, %u hold writes met by a core reset, "
                "%u clip frames written\n",
                bench.marked_frames, bench.hold_writes, bench.marked_frames_cut(), bench.hold_writes_met_by_reset,
                bench.frames_written);
    bench.expect(bench.hold_writes > 300 && bench.marked_frames_cut() > 100 && bench.hold_writes_met_by_reset > 3 &&
                     bench.frames_written > 250,
                 "too few marked frames written, cut or met by a reset", "coverage");
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);

    // Take case names from the command line, or run every case
    std::set<std::string> only;
    for (int i = 1; i < argc; ++i)
        if (argv[i][0] != '+') only.insert(argv[i]);

    run_case(only, "crc32_reference", 1, test_reference);
    run_case(only, "board_reset_first_cycle", 2, test_board_reset_first_cycle);
    run_case(only, "core_reset_register_access", 3, test_core_reset_register_access);
    run_case(only, "random_frames", 4, test_random_frames);
    run_case(only, "ring_slots_write_nothing", 5, test_ring_slots);
    run_case(only, "cut_frames_write_nothing", 6, test_cut_frames);
    run_case(only, "core_resets_keep_entries", 7, test_core_resets);
    run_case(only, "core_reset_first_cycle", 8, test_core_reset_first_cycle);
    run_case(only, "board_resets_clear_entries", 9, test_board_resets);
    run_case(only, "writes_refused", 10, test_writes_refused);
    run_case(only, "read_in_write_cycle", 11, test_read_in_write_cycle);
    run_case(only, "word_port_in_reset", 12, test_word_port_in_reset);
    run_case(only, "marked_frames", 13, test_marked_frames);

    std::printf("%u passed, %u failed\n", cases_passed, cases_failed);
    return cases_failed == 0 ? 0 : 1;
}
