// USB bridge unit testbench

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vusb_unit_top.h"
#include "ft600_host.h"
#include "verilated.h"

namespace {

using bvm_tb::ClipChunk;
using bvm_tb::ClipTransfer;
using bvm_tb::Ft600Config;
using bvm_tb::Ft600Host;
using bvm_tb::ResultRecord;
using bvm_tb::Response;

constexpr uint64_t kUsbHalfPeriod = 5000;
constexpr uint64_t kCoreHalfPeriod = 10000;
constexpr uint64_t kSdramHalfPeriod = 3750;

constexpr uint32_t kFpgaId = 0x42564D46;
constexpr uint32_t kBlockId = 0x42564D01;
constexpr uint32_t kProtocolVersion = 2;
constexpr uint16_t kFpgaIdAddress = 0x8000;
constexpr uint16_t kProtocolVersionAddress = 0x803C;
constexpr uint16_t kSoftReset = 0x8008;
constexpr uint16_t kContrastAddr = 0x0100;
constexpr uint16_t kContrastData = 0x0104;

struct ExpectedRecord {
    uint16_t sequence;
    std::vector<uint32_t> words;
};

// Read-back requests, as the bridge sends them and as the SDRAM side takes them
constexpr uint32_t kSlotWords = 691200;

struct ReadbackRequest {
    uint8_t tag = 0;
    bool slot_beyond = false;
    bool range_beyond = false;
    uint8_t slot = 0;
    uint32_t offset = 0;
    uint32_t count = 0;
    uint8_t status = 0;
    uint64_t time = 0;        // ps
    uint64_t cleared = 0;     // ps at which a reset or a closed FIFO cleared it at the source, 0 if never
    uint64_t cycle = 0;       // host cycle at which the bridge sent it
    uint64_t after_open = 0;  // clk_usb cycles from the FIFO opening to the send
};

ReadbackRequest decode_request(uint64_t fields, uint64_t time) {
    ReadbackRequest request;
    request.count = static_cast<uint32_t>(fields & 0xFFFFF);
    request.offset = static_cast<uint32_t>(fields >> 20 & 0xFFFFF);
    request.slot = static_cast<uint8_t>(fields >> 40 & 0x1F);
    request.range_beyond = fields >> 45 & 1;
    request.slot_beyond = fields >> 46 & 1;
    request.tag = static_cast<uint8_t>(fields >> 47 & 0xFF);
    request.time = time;
    return request;
}

bool same_fields(const ReadbackRequest& a, const ReadbackRequest& b) {
    return a.tag == b.tag && a.slot_beyond == b.slot_beyond && a.range_beyond == b.range_beyond &&
           a.slot == b.slot && a.offset == b.offset && a.count == b.count;
}

// Word of a slot as the frame store holds it at unit level: the three luma
// samples carry {frame id, address} in 9-bit fields, each as 64 + field
uint32_t slot_word(unsigned frame, uint32_t address) {
    uint32_t payload = (frame & 0x7F) << 20 | (address & 0xFFFFF);
    uint32_t sample0 = 64 + (payload & 0x1FF);
    uint32_t sample1 = 64 + (payload >> 9 & 0x1FF);
    uint32_t sample2 = 64 + (payload >> 18 & 0x1FF);
    return sample0 | sample1 << 10 | sample2 << 20;
}

uint64_t header_entry(uint8_t tag, uint8_t status, uint8_t attempt, uint8_t slot) {
    return 1ull << 32 | static_cast<uint64_t>(tag) << 24 | static_cast<uint64_t>(status & 0xF) << 20 |
           static_cast<uint64_t>(attempt) << 8 | (slot & 0x1F);
}

struct StandinConfig {
    uint32_t seed = 1;
    unsigned header_delay = 3;     // clk_sdram cycles from the request to the header
    unsigned data_delay = 10;      // from the header to the first word
    unsigned stall_percent = 10;   // cycles in which no word is offered
    unsigned burst_gap_max = 16;   // extra cycles after each 64-word burst
    uint8_t forced_status = 0;     // 5 plays a recording, 6 a store without a clip
    uint8_t attempt = 0x3C;
    int held_slot = -1;            // the ring slot 20 to 23 that holds a frame, -1 for none
    bool invalidate_on_reset = false;
    unsigned foreign_words = 0;    // with foreign, a header of another tag and this many words go first
    bool foreign = false;
    uint8_t foreign_status = 0;
};

// Read-back reader and slot manager stand-in on clk_sdram. It takes requests
// from the crossing, decides slots 20 to 23 first (held, 8 or 9) and every
// other slot in the order 5, 6, 7, 8, writes the header and then the slot's
// words, and stops an answer when the FIFO's reset exchange closes its write
// side.
class ReadbackStandin {
  public:
    void configure(const StandinConfig& config) {
        config_ = config;
        random_.seed(config.seed);
    }
    const StandinConfig& config() const { return config_; }

    void set_clip_valid(bool valid) { clip_valid_ = valid; }
    bool busy() const { return offer_ || !plan_.empty(); }

    // Write an answer that no request asked for
    void inject(uint8_t tag, uint8_t status, unsigned frame, unsigned words) {
        plan_.push_back(Segment{Kind::Header, header_entry(tag, status, config_.attempt, frame), 0, 0, 0});
        if (words) plan_.push_back(Segment{Kind::Words, 0, frame, 0, words});
    }

    void edge(bool in_reset, bool taken, bool request, uint64_t fields, bool open, uint64_t time) {
        if (in_reset) {
            if (busy()) ++resets_in_answer_;
            plan_.clear();
            offer_ = false;
            gap_left_ = 0;
            if (config_.invalidate_on_reset) clip_valid_ = false;
            return;
        }

        if (taken) {
            offer_ = false;
            Segment& segment = plan_.front();
            if (segment.kind == Kind::Header) {
                ++headers_written_;
                plan_.pop_front();
            } else {
                ++words_written_;
                ++segment.address;
                if (segment.address % 64 == 0 && config_.burst_gap_max)
                    gap_left_ = random_() % (config_.burst_gap_max + 1);
                if (--segment.left == 0) plan_.pop_front();
            }
        }

        if (request) {
            // A request that finds the reader busy is dropped, as the reader's protocol_error flag records
            ReadbackRequest taken_request = decode_request(fields, time);
            if (busy()) {
                ++protocol_errors_;
                taken_request.status = 0xFF;
            } else {
                start(taken_request);
            }
            requests_.push_back(taken_request);
        }

        if (busy() && !open) {
            ++aborts_;
            plan_.clear();
            offer_ = false;
            gap_left_ = 0;
        }

        choose();
    }

    bool offer() const { return offer_; }
    uint64_t offer_data() const { return offer_data_; }

    std::vector<ReadbackRequest>& requests() { return requests_; }
    unsigned protocol_errors() const { return protocol_errors_; }
    void clear_protocol_errors() { protocol_errors_ = 0; }
    unsigned aborts() const { return aborts_; }
    unsigned resets_in_answer() const { return resets_in_answer_; }
    uint64_t headers_written() const { return headers_written_; }
    uint64_t words_written() const { return words_written_; }

  private:
    enum class Kind { Delay, Header, Words };

    struct Segment {
        Kind kind;
        uint64_t entry;
        unsigned frame;
        uint32_t address;
        uint32_t left;
    };

    void start(ReadbackRequest& request) {
        bool ring_slot = !request.slot_beyond && request.slot >= 20;
        uint8_t status = ring_slot ? (request.slot != config_.held_slot ? 9 : request.range_beyond ? 8 : 0)
                       : config_.forced_status ? config_.forced_status
                       : !clip_valid_          ? 6
                       : request.slot_beyond   ? 7
                       : request.range_beyond  ? 8
                                               : 0;
        uint8_t attempt = ring_slot ? 0 : config_.attempt;
        request.status = status;
        plan_.push_back(Segment{Kind::Delay, 0, 0, 0, config_.header_delay});
        if (config_.foreign) {
            uint8_t tag = request.tag ^ 0x80;
            plan_.push_back(Segment{Kind::Header, header_entry(tag, config_.foreign_status, config_.attempt ^ 0x11,
                                                                request.slot), 0, 0, 0});
            if (config_.foreign_words)
                plan_.push_back(Segment{Kind::Words, 0, 64u + request.slot, request.offset, config_.foreign_words});
        }
        plan_.push_back(Segment{Kind::Header, header_entry(request.tag, status, attempt, request.slot), 0, 0, 0});
        if (status == 0 && request.count) {
            plan_.push_back(Segment{Kind::Delay, 0, 0, 0, config_.data_delay});
            plan_.push_back(Segment{Kind::Words, 0, request.slot, request.offset, request.count});
        }
    }

    void choose() {
        while (!offer_ && !plan_.empty()) {
            Segment& segment = plan_.front();
            if (segment.kind == Kind::Delay) {
                if (segment.left == 0) {
                    plan_.pop_front();
                    continue;
                }
                --segment.left;
                return;
            }
            if (segment.kind == Kind::Header) {
                offer_ = true;
                offer_data_ = segment.entry;
                return;
            }
            if (gap_left_ > 0) {
                --gap_left_;
                return;
            }
            if (config_.stall_percent && random_() % 100 < config_.stall_percent) return;
            offer_ = true;
            offer_data_ = slot_word(segment.frame, segment.address);
            return;
        }
    }

    StandinConfig config_;
    std::mt19937 random_{1};
    std::deque<Segment> plan_;
    bool offer_ = false;
    uint64_t offer_data_ = 0;
    unsigned gap_left_ = 0;
    bool clip_valid_ = true;

    std::vector<ReadbackRequest> requests_;
    unsigned protocol_errors_ = 0;
    unsigned aborts_ = 0;
    unsigned resets_in_answer_ = 0;
    uint64_t headers_written_ = 0;
    uint64_t words_written_ = 0;
};

class Bench {
  public:
    Bench() : top_(std::make_unique<Vusb_unit_top>(&context_)), random_(7) {
        top_->clk_usb = 0;
        top_->usb_clk = 0;
        top_->clk_core = 0;
        top_->clk_sdram = 0;
        top_->rst_sdram_in = 1;
        top_->rst_usb = 1;
        top_->rst_core = 1;
        top_->rst_board_core = 1;
        top_->core_bus_in_reset = 1;
        top_->usb_txe_n = 1;
        top_->usb_rxf_n = 1;
        top_->counter_base = 0x1000;
        top_->eval();
    }

    ~Bench() {
        top_->final();
#if VM_COVERAGE
        context_.coveragep()->write("coverage.dat");
#endif
    }

    Vusb_unit_top* top() { return top_.get(); }
    Ft600Host& host() { return host_; }
    uint64_t usb_cycle() const { return usb_cycle_; }
    uint64_t core_cycle() const { return core_cycle_; }

    // Advance to the next clock edge of either domain
    void step() {
        uint64_t next = usb_next_ < core_next_ ? usb_next_ : core_next_;
        if (sdram_next_ < next) next = sdram_next_;
        now_ = next;
        if (usb_next_ == next) {
            if (!top_->clk_usb) {
                if (stop_left_ > 0) stopped_rise();
                else usb_rise();
            } else {
                top_->clk_usb = 0;
                top_->usb_clk = 0;
                top_->eval();
            }
            usb_next_ += kUsbHalfPeriod;
        }
        if (core_next_ == next) {
            if (!top_->clk_core) core_rise();
            else {
                top_->clk_core = 0;
                top_->eval();
            }
            // Let clk_core drift around its nominal period
            core_next_ += kCoreHalfPeriod + (drift_(random_) ? 7 : 0);
        }
        if (sdram_next_ == next) {
            if (!top_->clk_sdram) sdram_rise();
            else {
                top_->clk_sdram = 0;
                top_->eval();
            }
            sdram_next_ += kSdramHalfPeriod + (drift_(random_) ? 5 : 0);
        }
    }

    void run_usb(uint64_t cycles) {
        uint64_t end = usb_cycle_ + cycles;
        while (usb_cycle_ < end) step();
    }

    void run_core(uint64_t cycles) {
        uint64_t end = core_cycle_ + cycles;
        while (core_cycle_ < end) step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t usb_cycles) {
        uint64_t end = usb_cycle_ + usb_cycles;
        while (usb_cycle_ < end) {
            if (done()) return true;
            step();
        }
        return done();
    }

    bool wait_idle(uint64_t usb_cycles = 200000) {
        return run_until([this] { return host_.idle(); }, usb_cycles);
    }

    // Stop the FT600 clock for a number of cycles while clk_usb runs on. The
    // FT600 model neither samples nor drives, so its pins hold their levels.
    void stop_ft600(unsigned cycles) { stop_left_ = cycles; }
    bool ft600_stopped() const { return stop_left_ > 0; }

    // Rising edges of the late flag and of the bridge's link reset seen so far
    unsigned late_rises() const { return late_rises_; }
    unsigned bridge_resets() const { return bridge_resets_; }
    bool bridge_in_reset() const { return top_->monitor_bridge_reset; }
    bool clock_late() const { return top_->monitor_usb_clock_late; }
    uint64_t since_beat() const { return usb_cycle_ - last_beat_; }

    // Reset controls, applied at the next clock edge of their domain
    void set_usb_reset(bool value) { top_->rst_usb = value; }
    void set_link_reset(bool value) { top_->rst_link = value; }
    void set_core_reset(bool value) { top_->rst_core = value; }
    void set_board_core_reset(bool value) { top_->rst_board_core = value; }
    void set_core_in_reset(bool value) { top_->core_bus_in_reset = value; }
    void set_sdram_reset(bool value) { top_->rst_sdram_in = value; }
    bool sdram_in_reset() const { return top_->rst_sdram; }

    // Board reset of every domain, the SDRAM side included
    void set_board_reset(bool value) {
        set_usb_reset(value);
        set_core_reset(value);
        set_board_core_reset(value);
        set_core_in_reset(value);
        set_sdram_reset(value);
    }

    void release_all_resets() {
        set_sdram_reset(false);
        set_usb_reset(false);
        set_core_reset(false);
        set_board_core_reset(false);
        set_core_in_reset(false);
    }

    // Result writer on the clk_core side, behaving as the block does
    void queue_record(const std::vector<uint32_t>& words) { to_write_.push_back(words); }
    size_t records_waiting() const { return to_write_.size() + (writing_ ? 1 : 0); }
    std::deque<ExpectedRecord>& expected() { return expected_; }
    unsigned records_written() const { return sequence_; }
    unsigned dropped_records() const { return dropped_; }
    unsigned cut_records() const { return cut_; }
    void set_writer_stall(unsigned percent) { writer_stall_ = percent; }
    void hold_writer(bool hold) { writer_hold_ = hold; }

    // Forget the writer state, as a board reset does to the block and the FIFO
    void board_reset_writer() {
        to_write_.clear();
        expected_.clear();
        writing_ = false;
        position_ = 0;
        sequence_ = 0;
    }

    // Emulated reset controller for SOFT_RESET bit 2
    void enable_soft_core_reset(bool enable) { soft_core_reset_ = enable; }
    unsigned soft_core_resets() const { return soft_core_resets_done_; }

    // SDRAM side of the read-back
    ReadbackStandin& standin() { return standin_; }
    uint64_t sdram_cycle() const { return sdram_cycle_; }
    std::vector<ReadbackRequest>& sent() { return sent_; }
    uint64_t rb_level() const { return top_->rb_wr_level; }

    // APB transfers that completed, by address
    unsigned apb_writes(uint16_t address) const { return count_at(apb_writes_, address); }
    unsigned apb_reads(uint16_t address) const { return count_at(apb_reads_, address); }
    uint64_t apb_transfers() const { return apb_transfers_; }

    // Bound of every bridge wait on the FT600, as the testbench top sets it
    uint64_t wait_bound() const { return top_->monitor_wait_bound; }

    // Keep FT600 clock beats from the bridge while the clock monitor still
    // sees them, so that a confirmation waits without a late flag
    void hide_beats(bool hide) { top_->hide_beat = hide; }

    // Cycle at which an event was last seen
    uint64_t core_release_cycle() const { return core_release_cycle_; }
    bool request_at_core_release() const { return request_at_core_release_; }
    bool fpga_setup_after_release() const { return fpga_setup_after_release_; }

  private:
    void usb_rise() {
        // The request bus crosses to clk_core unsynchronized, so it must hold while reg_req is high
        uint64_t bus = top_->monitor_reg_bus;
        if (top_->monitor_reg_req && bus != request_bus_last_) host_.fail("request bus changed while reg_req was high");
        request_bus_last_ = bus;

        watch_readback();
        host_.set_device_reset(top_->monitor_bridge_reset);
        host_.sample(top_.get());
        top_->clk_usb = 1;
        top_->usb_clk = 1;
        top_->eval();
        host_.drive(top_.get());
        top_->eval();
        count_late();
        ++usb_cycle_;
    }

    void stopped_rise() {
        uint64_t bus = top_->monitor_reg_bus;
        if (top_->monitor_reg_req && bus != request_bus_last_) host_.fail("request bus changed while reg_req was high");
        request_bus_last_ = bus;

        --stop_left_;
        top_->clk_usb = 1;
        top_->eval();
        count_late();
        ++usb_cycle_;
    }

    // A request goes out only while the FIFO is open and after the last one
    // was answered by its header or cleared by a reset
    void watch_readback() {
        if (top_->monitor_rb_send) {
            if (!top_->monitor_rb_open) host_.fail("read-back request sent while the read-back FIFO was not open");
            if (request_open_) host_.fail("read-back request sent before the last one was answered or cleared");
            sent_.push_back(decode_request(top_->monitor_rb_send_data, now_));
            sent_.back().cycle = host_.cycle();
            sent_.back().after_open = usb_cycle_ - open_since_;
            request_open_ = true;
            open_tag_ = sent_.back().tag;
        }
        uint64_t entry = top_->monitor_rb_pop_data;
        if (top_->monitor_rb_pop && (entry >> 32 & 0xF) == 1 && (entry >> 24 & 0xFF) == open_tag_)
            request_open_ = false;
        if (top_->monitor_rb_open && !open_last_) open_since_ = usb_cycle_;
        open_last_ = top_->monitor_rb_open;
        if (top_->monitor_bridge_reset || !top_->monitor_rb_open) {
            request_open_ = false;
            for (ReadbackRequest& request : sent_)
                if (request.cleared == 0) request.cleared = now_;
        }
    }

    void sdram_rise() {
        bool in_reset = top_->rst_sdram;
        bool taken = top_->rb_wr_valid && top_->rb_wr_ready;
        bool request = top_->rb_request_valid;
        uint64_t fields = top_->rb_request_data;
        bool open = top_->rb_wr_open;

        top_->clk_sdram = 1;
        top_->eval();
        ++sdram_cycle_;

        standin_.edge(in_reset, taken, request, fields, open, now_);
        top_->rb_wr_valid = standin_.offer();
        top_->rb_wr_data = standin_.offer_data();
        top_->eval();
    }

    void count_late() {
        bool bridge_reset = top_->monitor_bridge_reset;
        if (bridge_reset && !bridge_reset_last_) ++bridge_resets_;
        bridge_reset_last_ = bridge_reset;
        if (top_->monitor_clock_beat) last_beat_ = usb_cycle_;
        bool late = top_->monitor_usb_clock_late;
        if (late && !late_last_) ++late_rises_;
        late_last_ = late;
    }

    void core_rise() {
        // Sample what the last cycle did
        bool accepted = top_->res_valid && top_->res_ready;
        bool core_reset = top_->rst_core;
        bool board_core_reset = top_->rst_board_core;
        bool request = top_->monitor_reg_req;
        bool fpga_setup = top_->monitor_fpga_setup;
        if (top_->monitor_apb_done) {
            ++apb_transfers_;
            ++(top_->monitor_apb_write ? apb_writes_ : apb_reads_)[top_->monitor_apb_addr];
        }

        if (board_core_reset_last_ && !board_core_reset && fpga_setup) fpga_setup_after_release_ = true;
        if (core_reset_last_ && !core_reset) {
            core_release_cycle_ = core_cycle_;
            request_at_core_release_ = request;
        }
        board_core_reset_last_ = board_core_reset;

        top_->clk_core = 1;
        top_->eval();
        ++core_cycle_;

        if (accepted) advance_writer();
        if (core_reset && writing_) abandon_record();
        core_reset_last_ = core_reset;

        drive_writer();
        drive_soft_reset();
        top_->eval();
    }

    void advance_writer() {
        if (!writing_) return;
        if (position_ == 0) {
            current_sequence_ = sequence_++;
        }
        ++position_;
        if (position_ == current_.size()) {
            expected_.push_back(ExpectedRecord{current_sequence_, current_});
            writing_ = false;
        }
    }

    // A core reset abandons the record; the FIFO keeps its sequence number
    void abandon_record() {
        if (position_ > 0) ++cut_;
        writing_ = false;
        position_ = 0;
    }

    void drive_writer() {
        top_->res_valid = 0;
        top_->res_sor = 0;
        top_->res_eor = 0;
        if (top_->rst_core || writer_hold_) return;
        if (!writing_ && !to_write_.empty()) {
            const std::vector<uint32_t>& next = to_write_.front();
            if (top_->res_ready && top_->res_space >= next.size()) {
                current_ = next;
                writing_ = true;
                position_ = 0;
            } else if (top_->res_ready) {
                ++dropped_;
            } else {
                return;
            }
            to_write_.pop_front();
        }
        if (!writing_) return;
        if (writer_stall_ && random_() % 100 < writer_stall_) return;
        top_->res_valid = 1;
        top_->res_data = current_[position_];
        top_->res_sor = position_ == 0;
        top_->res_eor = position_ + 1 == current_.size();
    }

    void drive_soft_reset() {
        bool request = top_->soft_reset_req & 0x4;
        if (!soft_core_reset_) return;
        top_->soft_reset_done = 0;
        if (request && soft_phase_ == 0) {
            soft_phase_ = 1;
            soft_count_ = 0;
        }
        if (soft_phase_ == 0) return;
        ++soft_count_;
        if (soft_phase_ == 1 && soft_count_ == 6) {
            top_->rst_core = 1;
            top_->core_bus_in_reset = 1;
            soft_phase_ = 2;
            soft_count_ = 0;
        } else if (soft_phase_ == 2 && soft_count_ == 40) {
            top_->rst_core = 0;
            top_->core_bus_in_reset = 0;
            soft_phase_ = 3;
            soft_count_ = 0;
        } else if (soft_phase_ == 3 && soft_count_ == 3) {
            top_->soft_reset_done = 0x4;
            ++soft_core_resets_done_;
            soft_phase_ = request ? 4 : 0;
        } else if (soft_phase_ == 4 && !request) {
            soft_phase_ = 0;
        }
    }

    static unsigned count_at(const std::map<uint16_t, unsigned>& counts, uint16_t address) {
        auto found = counts.find(address);
        return found == counts.end() ? 0 : found->second;
    }

    VerilatedContext context_;
    std::unique_ptr<Vusb_unit_top> top_;
    Ft600Host host_;
    std::mt19937 random_;
    std::bernoulli_distribution drift_{0.3};

    uint64_t now_ = 0;
    uint64_t usb_next_ = kUsbHalfPeriod;
    uint64_t core_next_ = kCoreHalfPeriod + 1300;
    uint64_t sdram_next_ = kSdramHalfPeriod + 900;
    uint64_t sdram_cycle_ = 0;

    ReadbackStandin standin_;
    std::vector<ReadbackRequest> sent_;
    bool request_open_ = false;
    uint8_t open_tag_ = 0;
    bool open_last_ = false;
    uint64_t open_since_ = 0;
    uint64_t usb_cycle_ = 0;
    uint64_t core_cycle_ = 0;

    std::deque<std::vector<uint32_t>> to_write_;
    std::vector<uint32_t> current_;
    bool writing_ = false;
    size_t position_ = 0;
    uint16_t sequence_ = 0;
    uint16_t current_sequence_ = 0;
    unsigned dropped_ = 0;
    unsigned cut_ = 0;
    unsigned writer_stall_ = 0;
    bool writer_hold_ = false;
    std::deque<ExpectedRecord> expected_;

    bool soft_core_reset_ = false;
    unsigned soft_phase_ = 0;
    unsigned soft_count_ = 0;
    unsigned soft_core_resets_done_ = 0;

    unsigned stop_left_ = 0;
    unsigned late_rises_ = 0;
    unsigned bridge_resets_ = 0;
    bool bridge_reset_last_ = true;
    bool late_last_ = true;
    uint64_t last_beat_ = 0;

    std::map<uint16_t, unsigned> apb_writes_;
    std::map<uint16_t, unsigned> apb_reads_;
    uint64_t apb_transfers_ = 0;

    uint64_t request_bus_last_ = 0;
    bool core_reset_last_ = true;
    bool board_core_reset_last_ = true;
    uint64_t core_release_cycle_ = 0;
    bool request_at_core_release_ = false;
    bool fpga_setup_after_release_ = false;
};

// Test bookkeeping

int passed = 0;
int failed = 0;

struct Check {
    std::string name;
    std::vector<std::string> problems;

    explicit Check(const std::string& test) : name(test) {
        if (!name.empty()) std::printf("test %s\n", name.c_str());
    }

    void expect(bool condition, const std::string& what) {
        if (!condition) problems.push_back(what);
    }

    template <class... Args>
    void expectf(bool condition, const char* format, Args... args) {
        if (condition) return;
        char text[256];
        std::snprintf(text, sizeof text, format, args...);
        problems.push_back(text);
    }

    void host_clean(Ft600Host& host) {
        for (const std::string& error : host.errors()) problems.push_back("host: " + error);
        host.clear_errors();
    }

    void finish() {
        if (problems.empty()) {
            ++passed;
            std::printf("PASS %s\n", name.c_str());
        } else {
            ++failed;
            size_t shown = 0;
            for (const std::string& problem : problems) {
                if (shown++ == 12) {
                    std::printf("  ... %zu more\n", problems.size() - 12);
                    break;
                }
                std::printf("  %s\n", problem.c_str());
            }
            std::printf("FAIL %s\n", name.c_str());
        }
        std::fflush(stdout);
    }
};

// Record builders in the block's formats

std::vector<uint32_t> frame_record(std::mt19937& random, uint32_t frame) {
    std::vector<uint32_t> words;
    words.push_back(0xB5000000u | 1u << 20 | 1u << 16 | 0xFu << 12 | 15u);
    words.push_back(frame);
    words.push_back(random() & 0xFF00FF00u);
    words.push_back(240u << 16 | 480u);
    for (int i = 0; i < 10; ++i) words.push_back(random());
    words.push_back(0x5AA5A55Au);
    return words;
}

std::vector<uint32_t> map_record(std::mt19937& random, uint32_t frame, unsigned scale, unsigned nbx,
                                 unsigned nby) {
    std::vector<uint32_t> words;
    unsigned length = 4 + nbx * nby;
    words.push_back(0xB5000000u | 1u << 20 | 2u << 16 | scale << 12 | length);
    words.push_back(frame);
    words.push_back(random() & 0xFFFFFF00u);
    words.push_back(nby << 16 | nbx);
    for (unsigned i = 0; i < nbx * nby; ++i) {
        uint32_t pick = random() % 4;
        words.push_back(pick == 0 ? 0x00005AA5u : pick == 1 ? 0x0000A55Au : random() & 0xFFu);
    }
    return words;
}

// Host procedures of host protocol version 2

// Wait until no word has come for one time-out, as the resync does
constexpr uint64_t kResyncTimeout = 600;
constexpr int kResyncAttempts = 12;

bool wait_quiet(Bench& bench, uint64_t quiet = kResyncTimeout) {
    Ft600Host& host = bench.host();
    uint64_t start = host.cycle();
    return bench.run_until([&] {
        uint64_t since = host.last_word_cycle() > start ? host.last_word_cycle() : start;
        return host.cycle() - since >= quiet;
    }, 40 * quiet);
}

// Wait for a response to end, or until no word has come for one time-out
bool await(Bench& bench, int id, uint64_t quiet = kResyncTimeout) {
    Ft600Host& host = bench.host();
    uint64_t start = host.cycle();
    bench.run_until([&] {
        if (host.done(id)) return true;
        uint64_t since = host.last_word_cycle() > start ? host.last_word_cycle() : start;
        return host.cycle() - since > quiet;
    }, 400000);
    return host.done(id);
}

// A RESULT_READ answers 0 or 11: 0 when it acknowledges nothing, and 11 when
// it acknowledges a record of another epoch than its e word shows. A valid
// acknowledgement of the current epoch can also get 11, when it repeats one
// that an earlier RESULT_READ honoured or names a record beyond those that
// the last rewind has sent again, so either status passes then.
bool result_status_ok(const Response& response) {
    if (!(response.ack_flags & 1)) return response.status == 0;
    if ((response.ack_flags >> 8) != response.epoch) return response.status == 11;
    return response.status == 0 || response.status == 11;
}

// Drain the FIFO into the host with RESULT_READ until every expected record
// arrived, each acknowledging the last record received whole
std::vector<ResultRecord> read_results(Bench& bench, size_t count, uint16_t max_words, Check& check) {
    std::vector<ResultRecord> got;
    for (int attempt = 0; attempt < 400 && got.size() < count; ++attempt) {
        int id = bench.host().result_read(max_words);
        if (!bench.run_until([&] { return bench.host().done(id); }, 100000)) {
            check.expect(false, "RESULT_READ did not finish");
            break;
        }
        const Response& response = bench.host().response(id);
        check.expectf(result_status_ok(response), "RESULT_READ status %u with acknowledgement 0x%04x 0x%04x, epoch %u",
                      response.status, response.ack_seq, response.ack_flags, response.epoch);
        for (const ResultRecord& record : response.records) got.push_back(record);
        if (response.records.empty()) bench.run_core(50);
    }
    return got;
}

// One RESULT_READ with an acknowledgement of the test's choice
const Response& result_read_with(Bench& bench, uint16_t max_words, uint16_t ack_seq, uint16_t ack_flags) {
    int id = bench.host().result_read_ack(max_words, ack_seq, ack_flags);
    bench.run_until([&] { return bench.host().done(id); }, 20000);
    return bench.host().response(id);
}

void compare_records(Bench& bench, const std::vector<ResultRecord>& got, Check& check) {
    auto& expected = bench.expected();
    check.expectf(got.size() == expected.size(), "got %zu records, expected %zu", got.size(),
                  expected.size());
    size_t count = got.size() < expected.size() ? got.size() : expected.size();
    for (size_t i = 0; i < count; ++i) {
        check.expectf(got[i].sequence == expected[i].sequence, "record %zu sequence %u, expected %u", i,
                      got[i].sequence, expected[i].sequence);
        check.expectf(got[i].words == expected[i].words, "record %zu (sequence %u) content differs", i,
                      got[i].sequence);
    }
    expected.clear();
}

// Take the records of a cut response that passed their check word
void keep_whole_records(const Response& response, std::vector<ResultRecord>& got) {
    for (const ResultRecord& record : response.records) {
        if (!record.complete || !record.check_ok) break;
        got.push_back(record);
    }
}

// Words of a cut RESULT_READ that belong to the record partly received
unsigned partial_words(const Response& response) {
    unsigned consumed = response.has_epoch ? 2 : 1;
    for (const ResultRecord& record : response.records) {
        if (!record.complete || !record.check_ok) break;
        consumed += 3 + 2 * (record.words[0] & 0xFFF);
    }
    return response.words > consumed ? response.words - consumed : 0;
}

// Read on after a cut until a RESULT_READ brings nothing, then require every
// record that the bench wrote exactly once, in order, with no gap. Returns
// whether it found nothing wrong.
bool finish_stream(Bench& bench, Check& check, std::vector<ResultRecord>& got) {
    size_t problems = check.problems.size();
    for (int attempt = 0; attempt < 60; ++attempt) {
        int id = bench.host().result_read(4096);
        if (!bench.run_until([&] { return bench.host().done(id); }, 100000)) {
            check.expect(false, "RESULT_READ did not finish");
            break;
        }
        const Response& response = bench.host().response(id);
        check.expectf(result_status_ok(response), "RESULT_READ status %u with acknowledgement 0x%04x 0x%04x, epoch %u",
                      response.status, response.ack_seq, response.ack_flags, response.epoch);
        for (const ResultRecord& record : response.records) got.push_back(record);
        if (response.records.empty() && response.copies == 0 && bench.records_waiting() == 0) break;
        if (response.records.empty()) bench.run_core(50);
    }
    compare_records(bench, got, check);
    for (const auto& gap : bench.host().gaps())
        check.expectf(false, "sequence gap: %u expected, %u received", gap.first, gap.second);
    bench.host().clear_gaps();
    return check.problems.size() == problems;
}

// First data value of a response, or a marker when there is none
uint32_t first(const Response& response) { return response.data.empty() ? 0xDEADBEEF : response.data[0]; }

// Status of a whole response, or 0xFF when it did not end with a good check word
uint8_t status_of(const Response& response) { return response.whole() ? response.status : 0xFF; }

// Name the oldest command still open, for a case that did not finish
void report_open(Bench& bench, Check& check) {
    int id = bench.host().oldest_open();
    if (id < 0) {
        check.expectf(false, "%zu words still in the FT600, no command open", bench.host().queued_words());
        return;
    }
    const Response& response = bench.host().response(id);
    check.expectf(false, "oldest open command: op %u tag 0x%02x status %u, %u response words, sent at cycle %llu, "
                  "%zu words in the FT600", response.op, response.tag, response.status, response.words,
                  (unsigned long long)response.issue_cycle, bench.host().queued_words());
    if (response.op == 3)
        check.expectf(false, "  RESULT_READ of max_words %u, acknowledgement 0x%04x 0x%04x: %zu records, %u copies, "
                      "last word at cycle %llu", response.max_words, response.ack_seq, response.ack_flags,
                      response.records.size(), response.copies,
                      (unsigned long long)bench.host().last_word_cycle());
}

uint32_t read_register(Bench& bench, uint16_t address, uint8_t* status = nullptr) {
    int id = bench.host().reg_read(address);
    bench.run_until([&] { return bench.host().done(id); }, 20000);
    const Response& response = bench.host().response(id);
    if (status) *status = status_of(response);
    return first(response);
}

uint8_t write_register(Bench& bench, uint16_t address, uint32_t value) {
    int id = bench.host().reg_write(address, value);
    bench.run_until([&] { return bench.host().done(id); }, 20000);
    return status_of(bench.host().response(id));
}

// Follow the resync of host protocol version 2 after a board or link reset
// or a lost response: forget the open commands, leave the words that the
// FT600 already holds, wait until no word has come for one time-out, then
// probe. The probe resends the lost command when it was a REG_READ or a
// REG_WRITE, else it is a REG_READ_REPEAT of FPGA_ID. Returns the attempts
// missed, or -1, and the handle of the response that ended it.
int resync(Bench& bench, Check& check, const char* where, int lost = -1, int* answer = nullptr) {
    Ft600Host& host = bench.host();
    bool resend = lost >= 0 && (host.response(lost).op == 1 || host.response(lost).op == 2);
    for (int attempt = 0; attempt < kResyncAttempts; ++attempt) {
        host.discard();
        wait_quiet(bench);
        int id = resend ? host.resend(lost) : host.probe();
        if (!await(bench, id) || !host.response(id).whole()) continue;
        const Response& response = host.response(id);
        if (!resend)
            check.expectf(response.status == 2 || (response.status == 0 && first(response) == kFpgaId),
                          "%s: FPGA_ID probe read 0x%08x status %u", where, first(response), response.status);
        if (answer) *answer = id;
        return attempt;
    }
    check.expectf(false, "%s: %s unanswered after %d attempts", where, resend ? "resend" : "probe",
                  kResyncAttempts);
    host.abandon();
    return -1;
}

// Open the link as a new host process does: PROTOCOL_VERSION through
// REG_READ_REPEAT, which the copy never answers, then FPGA_ID
bool open_link(Bench& bench, Check& check, const char* where) {
    // Ask again while the bridge still takes the core as in reset
    int version = -1;
    for (int attempt = 0; attempt < 4; ++attempt) {
        version = bench.host().reg_read_repeat(kProtocolVersionAddress, 1);
        bench.run_until([&] { return bench.host().done(version); }, 20000);
        if (status_of(bench.host().response(version)) != 2) break;
        bench.run_usb(100);
    }
    const Response& response = bench.host().response(version);
    bool good = response.whole() && response.status == 0 && first(response) == kProtocolVersion;
    check.expectf(good, "%s: PROTOCOL_VERSION read 0x%08x status %u", where, first(response), status_of(response));
    if (!good) return false;
    uint8_t status;
    uint32_t value = read_register(bench, kFpgaIdAddress, &status);
    check.expectf(status == 0 && value == kFpgaId, "%s: FPGA_ID 0x%08x status %u", where, value, status);
    return status == 0 && value == kFpgaId;
}

// Tests

void test_model_checks() {
    Check check("model_checks");
    auto expect_error = [&](const char* name, const std::function<void(Ft600Host&)>& steps,
                            const char* fragment) {
        Ft600Host host;
        steps(host);
        bool found = false;
        for (const std::string& error : host.errors())
            if (error.find(fragment) != std::string::npos) found = true;
        check.expectf(found, "%s: no '%s' error", name, fragment);
        std::printf("  bad input %-22s -> %s\n", name,
                    host.errors().empty() ? "no error" : host.errors()[0].c_str());
    };
    bvm_tb::Ft600Pins idle;

    expect_error("contention", [&](Ft600Host& host) {
        bvm_tb::Ft600Pins pins = idle;
        pins.oe_n = false;
        host.sample(pins);
        host.drive(pins);
        bvm_tb::Ft600Pins drive = idle;
        drive.data_oe = 0xFFFF;
        drive.be_oe = 0x3;
        host.sample(drive);
        host.drive(drive);
        host.sample(drive);
    }, "contention");

    expect_error("read_before_oe", [&](Ft600Host& host) {
        bvm_tb::Ft600Pins pins = idle;
        pins.oe_n = false;
        pins.rd_n = false;
        host.sample(pins);
    }, "first OE#");

    expect_error("write_undriven", [&](Ft600Host& host) {
        bvm_tb::Ft600Pins pins = idle;
        pins.wr_n = false;
        host.sample(pins);
    }, "does not drive");

    expect_error("wrong_tag", [&](Ft600Host& host) {
        host.reg_write(0x8004, 1);
        bvm_tb::Ft600Pins pins = idle;
        pins.data_oe = 0xFFFF;
        pins.be_oe = 0x3;
        pins.be_o = 0x3;
        for (int i = 0; i < 4; ++i) host.drive(pins);
        pins.wr_n = false;
        pins.data_o = 0x20FF;
        host.sample(pins);
    }, "expected op");

    expect_error("sequence_gap", [&](Ft600Host& host) {
        host.result_read(100);
        bvm_tb::Ft600Pins pins = idle;
        pins.data_oe = 0xFFFF;
        pins.be_oe = 0x3;
        pins.be_o = 0x3;
        for (int i = 0; i < 4; ++i) host.drive(pins);
        pins.wr_n = false;
        std::vector<uint16_t> words = {0x3010, 0x0001};
        for (uint16_t sequence : {7, 9}) {
            uint16_t crc = 0xFFFF;
            for (uint16_t word : {uint16_t(0xA55A), sequence, uint16_t(0x0001), uint16_t(0xB510)}) {
                words.push_back(word);
                crc = bvm_tb::record_crc_step(crc, word);
            }
            words.push_back(crc);
        }
        words.push_back(0x5AA5);
        for (uint16_t word : words) {
            pins.data_o = word;
            host.sample(pins);
        }
        if (host.gaps().size() == 1) host.fail("sequence gap 8 missing");
    }, "gap");

    expect_error("framing", [&](Ft600Host& host) {
        host.result_read(100);
        bvm_tb::Ft600Pins pins = idle;
        pins.data_oe = 0xFFFF;
        pins.be_oe = 0x3;
        pins.be_o = 0x3;
        for (int i = 0; i < 4; ++i) host.drive(pins);
        pins.wr_n = false;
        for (uint16_t word : {0x3010, 0x0001, 0x1234}) {
            pins.data_o = word;
            host.sample(pins);
        }
    }, "framing");

    // Answers fed straight to the parser, for the first tag (0x10)
    auto feed = [&](Ft600Host& host, const std::vector<uint16_t>& words) {
        bvm_tb::Ft600Pins pins = idle;
        pins.data_oe = 0xFFFF;
        pins.be_oe = 0x3;
        pins.be_o = 0x3;
        for (int i = 0; i < 4; ++i) host.drive(pins);
        pins.wr_n = false;
        for (uint16_t word : words) {
            pins.data_o = word;
            host.sample(pins);
        }
    };
    auto checked = [](std::vector<uint16_t> words) { return Ft600Host::with_check(std::move(words)); };

    // Response check words, the e word and the statuses of version 2
    expect_error("response_check_word", [&](Ft600Host& host) {
        host.reg_write(0x8004, 1);
        std::vector<uint16_t> words = checked({0x2010});
        words.back() ^= 0x0400;
        feed(host, words);
    }, "response 0x2010: check word");

    expect_error("read_check_word", [&](Ft600Host& host) {
        host.reg_read(0x8000);
        std::vector<uint16_t> words = checked({0x1010, 0x4D46, 0x4256});
        words[1] ^= 1;
        feed(host, words);
    }, "response 0x1010: check word");

    expect_error("e_word", [&](Ft600Host& host) {
        host.result_read(100);
        feed(host, {0x3010, 0x0101, 0x5AA5});
    }, "e word");

    expect_error("status_11_on_a_read", [&](Ft600Host& host) {
        host.reg_read(0x8000);
        feed(host, checked({0x1B10, 0, 0}));
    }, "status 11");

    expect_error("status_3_on_a_known_op", [&](Ft600Host& host) {
        host.reg_read(0x8000);
        feed(host, checked({0x1310}));
    }, "known op answered with status 3");

    // Command and response check words of the host protocol's examples
    {
        Ft600Host host;
        host.start_process(0x01);
        int id = host.reg_read(0x8000);
        std::vector<uint16_t> words = host.response(id).command;
        check.expectf(words == std::vector<uint16_t>{0x1001, 0x8000, 0xB3CF},
                      "REG_READ of FPGA_ID with tag 0x01: %zu words, check word 0x%04x", words.size(), words.back());
        feed(host, {0x1001, 0x4D46, 0x4256, 0x174F});
        check.expectf(host.response(id).whole() && first(host.response(id)) == kFpgaId && host.errors().empty(),
                      "the example response of FPGA_ID was not taken whole");
        check.expectf(bvm_tb::record_crc_step(0xFFFF, 0x5738) == 0x3D7C, "CRC-16 of 0x5738 is 0x%04x",
                      bvm_tb::record_crc_step(0xFFFF, 0x5738));
        for (uint16_t first : {0x1000, 0x2000, 0x3000, 0x4000, 0x5000})
            check.expectf(Ft600Host::command_words(first) == std::vector<unsigned>{3, 5, 5, 4, 7}[(first >> 12) - 1],
                          "op %u takes %u words", first >> 12, Ft600Host::command_words(first));
    }

    // Acknowledgements, copies dropped by sequence number, gaps and a new epoch
    {
        Ft600Host host;
        auto frame = [](uint16_t sequence) {
            std::vector<uint16_t> words = {0xA55A, sequence, 0x0001, 0xB510};
            uint16_t crc = 0xFFFF;
            for (uint16_t word : words) crc = bvm_tb::record_crc_step(crc, word);
            words.push_back(crc);
            return words;
        };
        auto response = [&](uint8_t tag, uint16_t e, std::vector<uint16_t> sequences) {
            std::vector<uint16_t> words = {static_cast<uint16_t>(0x3000 | tag), e};
            for (uint16_t sequence : sequences) {
                std::vector<uint16_t> part = frame(sequence);
                words.insert(words.end(), part.begin(), part.end());
            }
            words.push_back(0x5AA5);
            return words;
        };
        int first_read = host.result_read(100);
        feed(host, response(0x10, 0x0007, {7, 8}));
        int second = host.result_read(100);
        Response sent = host.response(second);
        check.expectf(host.response(first_read).ack_flags == 0, "first RESULT_READ acknowledges with flags 0x%04x",
                      host.response(first_read).ack_flags);
        check.expectf(sent.command.size() == 5 && sent.command[2] == 8 && sent.command[3] == 0x0701,
                      "RESULT_READ after record 8 of epoch 7 sends ack 0x%04x flags 0x%04x", sent.command[2],
                      sent.command[3]);
        feed(host, response(0x11, 0x0007, {7, 8, 9}));
        check.expectf(host.response(second).records.size() == 1 && host.response(second).copies == 2 &&
                          host.last_seq() == 9,
                      "records 7, 8, 9 after 8: %zu kept, %u copies, last %u", host.response(second).records.size(),
                      host.response(second).copies, host.last_seq());
        host.result_read(100);
        feed(host, response(0x12, 0x0007, {static_cast<uint16_t>(9 + 32768), 11}));
        check.expectf(host.gaps().size() == 1 && host.copies_dropped() == 3 && host.last_seq() == 11,
                      "record 32777 after 9 taken as a copy and 11 as a gap: %zu gaps, %u copies, last %u",
                      host.gaps().size(), host.copies_dropped(), host.last_seq());
        host.result_read(100);
        feed(host, response(0x13, 0x0008, {0}));
        check.expectf(host.board_resets_seen() == 1 && host.last_seq() == 0 && host.gaps().size() == 1,
                      "new epoch: %u board resets, last %u, %zu gaps", host.board_resets_seen(), host.last_seq(),
                      host.gaps().size());
        check.expectf(host.errors().empty(), "acknowledgement feed: %s",
                      host.errors().empty() ? "" : host.errors()[0].c_str());
        int again = host.resend(second);
        check.expectf(host.response(again).tag == 0x11 && host.response(again).command == sent.command &&
                          host.next_tag() == 0x14,
                      "resend of tag 0x11 went out with tag 0x%02x", host.response(again).tag);
        std::printf("  acknowledgement state: copies %u, gaps %zu, board resets %u, last %u\n",
                    host.copies_dropped(), host.gaps().size(), host.board_resets_seen(), host.last_seq());
    }
    auto chunk = [](uint8_t slot, uint32_t offset, unsigned length, uint16_t check_flip) {
        std::vector<uint16_t> words = {0xC33C, static_cast<uint16_t>(0x3C00 | slot), static_cast<uint16_t>(offset),
                                       static_cast<uint16_t>(length << 4 | offset >> 16)};
        for (unsigned i = 0; i < length; ++i) {
            uint32_t word = slot_word(slot, offset + i);
            words.push_back(static_cast<uint16_t>(word));
            words.push_back(static_cast<uint16_t>(word >> 16));
        }
        uint16_t crc = 0xFFFF;
        for (uint16_t word : words) crc = bvm_tb::record_crc_step(crc, word);
        words.push_back(crc ^ check_flip);
        return words;
    };
    auto answer = [](std::vector<std::vector<uint16_t>> chunks, bool end) {
        std::vector<uint16_t> words = {0x5010};
        for (const auto& part : chunks) words.insert(words.end(), part.begin(), part.end());
        if (end) words.push_back(0x5AA5);
        return words;
    };

    expect_error("clip_check_word", [&](Ft600Host& host) {
        host.clip_read(2, 70000, 3);
        feed(host, answer({chunk(2, 70000, 3, 0x0100)}, true));
    }, "CLIP_READ chunk 0: check word");

    expect_error("clip_chunk_offset", [&](Ft600Host& host) {
        host.clip_read(2, 70000, 3);
        feed(host, answer({chunk(2, 70001, 3, 0)}, true));
    }, "CLIP_READ chunk 0: attempt");

    expect_error("clip_chunk_slot", [&](Ft600Host& host) {
        host.clip_read(2, 70000, 3);
        feed(host, answer({chunk(3, 70000, 3, 0)}, true));
    }, "CLIP_READ chunk 0: attempt");

    expect_error("clip_early_end", [&](Ft600Host& host) {
        host.clip_read(2, 0, 513);
        feed(host, answer({chunk(2, 0, 512, 0)}, true));
    }, "CLIP_READ framing lost");

    expect_error("clip_refusal_check", [&](Ft600Host& host) {
        host.clip_read(20, 0, 1);
        uint16_t r0 = 0x5710;
        feed(host, {r0, static_cast<uint16_t>(bvm_tb::record_crc_step(0xFFFF, r0) ^ 1)});
    }, "response 0x5710: check word");

    // A whole answer passes, and after a chunk that fails its check only the chunks before it are kept
    {
        Ft600Host host;
        int id = host.clip_read(2, 1000, 1030);
        feed(host, answer({chunk(2, 1000, 512, 0), chunk(2, 1512, 512, 0), chunk(2, 2024, 6, 0)}, true));
        ClipTransfer whole(2, 1000, 1030);
        whole.keep(host.response(id));
        check.expectf(host.errors().empty() && host.done(id) && whole.complete(),
                      "a good answer: %zu errors, done %d, %u words missing", host.errors().size(), host.done(id),
                      whole.missing());

        Ft600Host cut;
        cut.allow_check_failures(true);
        id = cut.clip_read(2, 1000, 1030);
        feed(cut, answer({chunk(2, 1000, 512, 0), chunk(2, 1512, 512, 0x8000), chunk(2, 2024, 6, 0)}, true));
        ClipTransfer transfer(2, 1000, 1030);
        unsigned kept = transfer.keep(cut.response(id));
        check.expectf(kept == 1 && transfer.next_offset() == 1512 && transfer.next_count() == 518,
                      "after a failed check: %u chunks kept, next CLIP_READ at %u for %u words", kept,
                      transfer.next_offset(), transfer.next_count());
        std::printf("  bad input %-22s -> %u chunk kept, next CLIP_READ at %u for %u words\n", "clip_failed_chunk",
                    kept, transfer.next_offset(), transfer.next_count());
    }

    check.finish();
}

// A command waiting in the FT600 when the board reset ends is dropped whole
void test_read_after_reset(Bench& bench) {
    Check check("read_pending_at_reset_release");
    bench.host().hold_commands(false);
    int id = bench.host().reg_read(0x8000);
    bench.run_usb(40);
    bench.release_all_resets();
    uint64_t release = bench.usb_cycle();
    check.expect(bench.run_until([&] { return !bench.bridge_in_reset(); }, 2000), "bridge still in reset");
    std::printf("  bridge out of reset %llu clk_usb cycles after the board reset\n",
                (unsigned long long)(bench.usb_cycle() - release));
    bench.run_until([&] { return bench.host().done(id); }, kResyncTimeout);
    check.expect(!bench.host().done(id), "the command waiting at the release was answered");
    check.expectf(bench.host().queued_words() == 0, "%zu words left in the FT600", bench.host().queued_words());

    int missed = resync(bench, check, "after the board reset");
    std::printf("  waiting command dropped without a response, the probe answered after %d missed attempts\n",
                missed);

    // Open the link as a host process does, once the core is out of reset
    check.expect(open_link(bench, check, "after the board reset"), "the link did not open");
    check.host_clean(bench.host());
    check.finish();
}

void test_fpga_registers(Bench& bench) {
    Check check("fpga_registers");
    Vusb_unit_top* top = bench.top();
    uint8_t status = 0;

    struct Reset { uint16_t address; uint32_t value; };
    for (Reset item : {Reset{0x8000, kFpgaId}, Reset{kProtocolVersionAddress, kProtocolVersion}, Reset{0x8004, 0}, Reset{0x8008, 0},
                       Reset{0x800C, 0x04380780}, Reset{0x8010, 0x04650898}, Reset{0x8014, 1485},
                       Reset{0x8018, 0}, Reset{0x801C, 0x1000}, Reset{0x8020, 0x1001},
                       Reset{0x8024, 0x1002}, Reset{0x8028, 0x1003}, Reset{0x802C, 0x1004}}) {
        uint32_t value = read_register(bench, item.address, &status);
        check.expectf(status == 0 && value == item.value, "0x%04x read 0x%08x status %u, expected 0x%08x",
                      item.address, value, status, item.value);
    }

    check.expect(write_register(bench, 0x8004, 0xFFFFFFFF) == 1, "MODE write of memory test with [1:0] = 3 refused");
    check.expect(write_register(bench, 0x8004, 0x0000FF03) == 0, "MODE write");
    uint32_t mode = read_register(bench, 0x8004, &status);
    check.expectf(mode == 0x0000FF03, "MODE reads 0x%08x", mode);
    check.expect(top->mode == 3 && top->replay_count == 0xFF, "MODE outputs");
    write_register(bench, 0x8004, 0x00000502);
    check.expect(top->mode == 2 && top->replay_count == 5, "MODE outputs after second write");

    write_register(bench, 0x800C, 0x00F00140);
    write_register(bench, 0x8010, 0x01060320);
    write_register(bench, 0x8014, 0xABCD0594);
    check.expect(top->video_width == 0x140 && top->video_height == 0xF0, "VIDEO_FORMAT outputs");
    check.expect(top->line_clocks == 0x320 && top->frame_lines == 0x106, "VIDEO_TIMING outputs");
    check.expect(top->video_rate == 0x594, "VIDEO_RATE output");
    check.expectf(read_register(bench, 0x8014) == 0x594, "VIDEO_RATE keeps only [15:0]");

    top->domain_status = 0xA;
    check.expect(read_register(bench, 0x8030) == 0xA, "DOMAIN_STATUS");

    // Sticky events and write-one-to-clear
    top->video_events = 0x08;
    bench.run_core(1);
    top->video_events = 0;
    top->video_healthy = 1;
    uint32_t video = read_register(bench, 0x8018);
    check.expectf(video == 0x108, "VIDEO_STATUS 0x%08x after event", video);
    write_register(bench, 0x8018, 0x00000008);
    video = read_register(bench, 0x8018);
    check.expectf(video == 0x100, "VIDEO_STATUS 0x%08x after clear", video);
    top->video_healthy = 0;

    // Self-clearing reset requests
    write_register(bench, 0x8008, 0x1);
    check.expect(read_register(bench, 0x8008) == 0x1, "SOFT_RESET bit 0 set");
    check.expect(top->soft_reset_req == 0x1, "soft_reset_req output");
    top->soft_reset_done = 0x2;
    bench.run_core(2);
    write_register(bench, 0x8008, 0x2);
    check.expect(read_register(bench, 0x8008) == 0x3, "a held done flag does not clear a new request");
    top->soft_reset_done = 0x3;
    bench.run_core(2);
    top->soft_reset_done = 0x0;
    uint32_t soft = read_register(bench, 0x8008);
    check.expectf(soft == 0x2, "SOFT_RESET 0x%x after done edge on bit 0 only", soft);
    top->soft_reset_done = 0x2;
    bench.run_core(2);
    top->soft_reset_done = 0x0;
    check.expect(read_register(bench, 0x8008) == 0, "SOFT_RESET cleared");

    // Errors
    struct Bad { uint16_t address; bool write; };
    for (Bad item : {Bad{0x8000, true}, Bad{0x801C, true}, Bad{kProtocolVersionAddress, true}, Bad{0x8038, true},
                     Bad{0x80E0, true}, Bad{0x80FC, false}, Bad{0x8FF0, false}, Bad{0x8FFC, true}, Bad{0x9000, false}, Bad{0x1000, false},
                     Bad{0x4000, true}, Bad{0x8002, false}, Bad{0x0006, true}, Bad{0xFFFC, false}}) {
        uint8_t got = 0xFF;
        if (item.write) got = write_register(bench, item.address, 0x12345678);
        else read_register(bench, item.address, &got);
        check.expectf(got == 1, "%s 0x%04x status %u, expected 1", item.write ? "write" : "read",
                      item.address, got);
    }
    check.expect(read_register(bench, 0x8000) == kFpgaId, "FPGA_ID unchanged after refused write");

    check.host_clean(bench.host());
    check.finish();
}

void test_block_window(Bench& bench) {
    Check check("block_window");
    std::mt19937 random(11);
    std::map<uint16_t, uint32_t> written;
    for (int i = 0; i < 24; ++i) {
        uint16_t address = static_cast<uint16_t>(4 + 4 * (random() % 255));
        uint32_t value = random();
        if (address == kContrastAddr || address == kContrastData) continue;
        written[address] = value;
        check.expectf(write_register(bench, address, value) == 0, "write 0x%04x", address);
    }
    for (auto& item : written) {
        uint8_t status;
        uint32_t value = read_register(bench, item.first, &status);
        check.expectf(status == 0 && value == item.second, "0x%04x read 0x%08x, expected 0x%08x",
                      item.first, value, item.second);
    }
    uint8_t status;
    uint64_t total = 0;
    for (int i = 0; i < 16; ++i) {
        int id = bench.host().reg_read(0x8000);
        bench.run_until([&] { return bench.host().done(id); }, 5000);
        total += bench.host().response(id).done_cycle - bench.host().response(id).issue_cycle;
    }
    std::printf("  REG_READ of an FPGA register: %.1f clk_usb cycles from command to last response word\n",
                static_cast<double>(total) / 16.0);
    check.expect(read_register(bench, 0x0000, &status) == kBlockId && status == 0, "BLOCK_ID");
    check.expect(write_register(bench, 0x0000, 1) == 1, "write to BLOCK_ID refused");
    read_register(bench, 0x0400, &status);
    check.expect(status == 1, "block PSLVERR passed on");
    check.host_clean(bench.host());
    check.finish();
}

void test_read_repeat(Bench& bench) {
    Check check("reg_read_repeat");
    write_register(bench, 0x8100, 0x00050000);
    int id = bench.host().reg_read_repeat(0x8104, 40);
    bench.run_until([&] { return bench.host().done(id); }, 50000);
    const Response& burst = bench.host().response(id);
    check.expectf(burst.done && burst.status == 0, "status %u", burst.status);
    check.expectf(burst.data.size() == 40, "%zu values", burst.data.size());
    for (size_t i = 0; i < burst.data.size(); ++i)
        check.expectf(burst.data[i] == 0x00050000u + 0x00010001u * i, "value %zu is 0x%08x", i,
                      burst.data[i]);

    int none = bench.host().reg_read_repeat(0x8104, 0);
    bench.run_until([&] { return bench.host().done(none); }, 5000);
    check.expect(bench.host().response(none).whole() && bench.host().response(none).words == 2,
                 "n = 0 gives r0 and the check word only");
    check.expect(read_register(bench, 0x8104) == 0x00050000u + 0x00010001u * 40, "no read for n = 0");

    int bad = bench.host().reg_read_repeat(0x8108, 3);
    bench.run_until([&] { return bench.host().done(bad); }, 5000);
    const Response& refused = bench.host().response(bad);
    check.expectf(refused.status == 1 && refused.data.size() == 3, "refused burst status %u, %zu values",
                  refused.status, refused.data.size());
    for (uint32_t value : refused.data) check.expect(value == 0, "refused burst sends zeros");
    check.host_clean(bench.host());
    check.finish();
}

// An unknown op is answered with status 3, and the bridge then drops words
// until RXF# has been high, so a command queued right behind it is dropped
// and one sent after the answer is served
void test_unknown_op(Bench& bench) {
    Check check("unknown_op");
    unsigned dropped = 0;
    for (uint8_t op : {0, 6, 9, 15}) {
        int unknown = bench.host().unknown_op(op);
        int behind = bench.host().reg_read(kFpgaIdAddress);
        await(bench, unknown);
        const Response& response = bench.host().response(unknown);
        check.expectf(response.whole() && response.status == 3 && response.words == 2,
                      "op %u: status %u, %u words, check word %s", op, response.status, response.words,
                      response.check_ok ? "good" : "bad");
        bench.run_until([&] { return bench.host().done(behind); }, kResyncTimeout);
        if (!bench.host().done(behind)) ++dropped;
        check.expectf(!bench.host().done(behind), "op %u: the REG_READ queued behind it was answered", op);
        resync(bench, check, "after an unknown op");
        uint8_t status;
        uint32_t value = read_register(bench, kFpgaIdAddress, &status);
        check.expectf(status == 0 && value == kFpgaId, "op %u: the next command gave 0x%08x status %u", op, value,
                      status);
    }
    std::printf("  ops 0, 6, 9 and 15 answered with status 3, %u commands queued behind them dropped\n", dropped);
    check.host_clean(bench.host());
    check.finish();
}

void test_core_reset_status(Bench& bench) {
    Check check("core_reset_answers_status_2");
    write_register(bench, 0x0010, 0x11110000);

    bench.set_core_in_reset(true);
    bench.set_core_reset(true);
    bench.run_usb(20);
    uint64_t start = bench.usb_cycle();
    int read = bench.host().reg_read(0x8000);
    int write = bench.host().reg_write(0x0010, 0x22220000);
    int burst = bench.host().reg_read_repeat(0x8104, 4);
    int block = bench.host().reg_read(0x0010);
    bench.run_until([&] { return bench.host().idle(); }, 3000);
    uint64_t answered = bench.usb_cycle();
    check.expectf(bench.host().idle(), "not answered within 3000 cycles of core reset");
    check.expectf(answered - start < 200, "answers took %llu cycles", (unsigned long long)(answered - start));
    std::printf("  four commands answered in %llu clk_usb cycles while the core stayed in reset\n",
                (unsigned long long)(answered - start));
    for (int id : {read, write, burst, block}) {
        const Response& response = bench.host().response(id);
        check.expectf(response.done && response.status == 2, "op %u status %u during reset", response.op,
                      response.status);
    }
    check.expect(bench.host().response(burst).data.size() == 4, "burst still sends n pairs");
    bench.run_usb(500);
    check.expect(bench.top()->monitor_reg_req == 0, "no request raised while the core is in reset");

    bench.set_core_reset(false);
    bench.set_core_in_reset(false);
    bench.run_usb(10);
    uint8_t status;
    uint32_t value = read_register(bench, 0x0010, &status);
    check.expectf(status == 0 && value == 0x11110000, "write during reset took effect (0x%08x)", value);
    check.host_clean(bench.host());
    check.finish();
}

// Hit accesses with a core reset while the APB transfer is still open
void test_core_reset_in_flight(Bench& bench) {
    Check check("core_reset_during_access");
    write_register(bench, 0x0030, 0x0A0A0A0A);
    for (int i = 0; i < 8; ++i) write_register(bench, static_cast<uint16_t>(0x0040 + 4 * i), 0x100u + i);

    auto reset_pulse = [&] {
        bench.set_core_in_reset(true);
        bench.set_core_reset(true);
        bench.run_core(30);
        bench.set_core_reset(false);
        bench.set_core_in_reset(false);
        bench.run_usb(10);
    };

    // Write held in its access phase by the slave
    bench.top()->block_stall = 1;
    int write = bench.host().reg_write(0x0030, 0x0B0B0B0B);
    bench.run_until([&] { return bench.top()->monitor_block_setup; }, 2000);
    bench.run_core(5);
    uint64_t start = bench.usb_cycle();
    bench.set_core_in_reset(true);
    bench.set_core_reset(true);
    bench.run_until([&] { return bench.host().done(write); }, 2000);
    uint64_t took = bench.usb_cycle() - start;
    bench.top()->block_stall = 0;
    bench.run_core(30);
    bench.set_core_reset(false);
    bench.set_core_in_reset(false);
    bench.run_usb(10);
    check.expectf(bench.host().response(write).status == 2, "stalled write status %u",
                  bench.host().response(write).status);
    check.expectf(took < 40, "stalled write answered after %llu cycles", (unsigned long long)took);
    std::printf("  write stalled at the slave answered %llu clk_usb cycles after the core reset began\n",
                (unsigned long long)took);
    uint8_t status;
    uint32_t value = read_register(bench, 0x0030, &status);
    check.expectf(status == 0 && value == 0x0A0A0A0A, "stalled write changed the register (0x%08x)", value);

    // Burst cut in the middle: r0 carries the first read, the rest turn to zeros
    for (unsigned offset = 0; offset < 12; ++offset) {
        int burst = bench.host().reg_read_repeat(0x0040, 40);
        bench.run_until([&] { return bench.host().response(burst).header_cycle != 0; }, 2000);
        bench.run_usb(40 + offset);
        reset_pulse();
        bench.run_until([&] { return bench.host().done(burst); }, 5000);
        const Response& cut = bench.host().response(burst);
        size_t good = 0;
        while (good < cut.data.size() && cut.data[good] == 0x100u) ++good;
        size_t zeros = 0;
        for (size_t i = good; i < cut.data.size(); ++i) zeros += cut.data[i] == 0;
        if (offset == 0) std::printf("  burst of 40 cut by a core reset: %zu values read, %zu zeros\n", good, zeros);
        check.expectf(cut.status == 0 && cut.data.size() == 40, "offset %u: burst status %u with %zu values",
                      offset, cut.status, cut.data.size());
        check.expectf(good > 0 && good < 40 && good + zeros == 40, "offset %u: burst split %zu read, %zu zeros",
                      offset, good, zeros);
    }

    value = read_register(bench, 0x0044, &status);
    check.expectf(status == 0 && value == 0x101, "access after the reset: 0x%08x status %u", value, status);
    check.host_clean(bench.host());
    check.finish();
}

// Offer commands around the end of a core reset and require a correct outcome
void test_access_after_core_reset(Bench& bench) {
    Check check("access_first_cycle_after_core_reset");
    unsigned served = 0, refused = 0;
    uint64_t quickest = ~0ull;
    // Received words reach the decoder only at a beat of the FT600 clock, 8 to 20 cycles after the pins,
    // and RD# falls only two beats after OE#, 10 to 17 cycles after the bus turns to reading, so the
    // commands start at a beat and the release sweeps a wider window
    for (unsigned offset = 0; offset < 48; ++offset) {
        uint32_t value = 0x3000 + offset;
        bench.set_core_in_reset(true);
        bench.set_core_reset(true);
        bench.run_usb(30);
        bench.run_until([&] { return bench.top()->monitor_clock_beat; }, 20);
        int write = bench.host().reg_write(0x0020, value);
        int read = bench.host().reg_read(0x0020);
        bench.run_usb(53 - offset);
        bench.set_core_reset(false);
        bench.set_core_in_reset(false);
        uint64_t release = bench.usb_cycle();
        uint64_t raised = 0;
        bench.run_until([&] {
            if (!raised && bench.top()->monitor_reg_req) raised = bench.usb_cycle();
            return bench.host().idle();
        }, 20000);
        const Response& w = bench.host().response(write);
        const Response& r = bench.host().response(read);
        check.expectf(w.done && r.done, "offset %u: unanswered", offset);
        if (w.status == 0) {
            ++served;
            check.expectf(r.status == 0 && first(r) == value, "offset %u: read back 0x%08x status %u",
                          offset, first(r), r.status);
            if (raised && raised - release < quickest) quickest = raised - release;
        } else {
            ++refused;
            check.expectf(w.status == 2, "offset %u: write status %u", offset, w.status);
        }
        bench.run_usb(50);
    }
    std::printf("  %u served, %u refused, earliest request %llu cycles after the reset input fell\n", served,
                refused, (unsigned long long)quickest);
    check.expect(served > 0 && refused > 0, "sweep did not cross the end of the reset");
    // Two synchronizer flops and one state step are the least possible
    check.expectf(quickest <= 4, "earliest request %llu cycles after the reset", (unsigned long long)quickest);

    // A request raised while the core is still in reset is served after it
    unsigned at_release = 0;
    for (unsigned lead = 0; lead < 6; ++lead) {
        bench.set_core_in_reset(true);
        bench.set_core_reset(true);
        bench.run_usb(30);
        bench.set_core_in_reset(false);
        bench.run_usb(4 + lead);
        int read = bench.host().reg_read(0x8000);
        bench.run_until([&] { return bench.top()->monitor_reg_req; }, 200);
        bench.run_core(lead % 3);
        bench.set_core_reset(false);
        bench.run_until([&] { return bench.host().done(read); }, 5000);
        const Response& response = bench.host().response(read);
        check.expectf(response.done && response.status == 0 && first(response) == kFpgaId,
                      "lead %u: status %u", lead, response.status);
        if (bench.request_at_core_release()) ++at_release;
    }
    check.expectf(at_release > 0, "no request was waiting in the first cycle after the core reset");
    std::printf("  %u requests waiting at the core reset release, all served\n", at_release);
    check.host_clean(bench.host());
    check.finish();
}

void test_fpga_regs_first_cycle(Bench& bench) {
    Check check("fpga_regs_first_cycle_after_reset");
    bool hit = false;
    for (unsigned offset = 0; offset < 24 && !hit; ++offset) {
        bench.set_board_core_reset(true);
        bench.run_core(4);
        std::vector<int> reads;
        for (int i = 0; i < 12; ++i) reads.push_back(bench.host().reg_read(0x8000));
        bench.run_usb(30 + offset);
        bench.set_board_core_reset(false);
        bench.wait_idle();
        bool seen_ok = false;
        for (int id : reads) {
            const Response& response = bench.host().response(id);
            if (response.status == 0) {
                seen_ok = true;
                check.expect(first(response) == kFpgaId, "FPGA_ID after reset");
            } else {
                check.expectf(response.status == 1 && !seen_ok, "status %u in order", response.status);
            }
        }
        check.expect(seen_ok, "no read served after the reset");
        hit = bench.fpga_setup_after_release();
    }
    check.expect(hit, "no access landed in the first cycle after the register reset");
    std::printf("  access in the first cycle after reset: %s\n", hit ? "seen and served" : "not seen");
    // The register reset also restores the defaults
    check.expect(read_register(bench, 0x8004) == 0, "MODE back to 0 after board reset");
    check.host_clean(bench.host());
    check.finish();
}

void test_results(Bench& bench) {
    Check check("result_read_whole_records");
    std::mt19937 random(21);
    int empty = bench.host().result_read(4096);
    bench.run_until([&] { return bench.host().done(empty); }, 5000);
    check.expect(bench.host().response(empty).words == 3, "empty FIFO gives r0, e and the end word");

    for (uint32_t frame = 0; frame < 3; ++frame) {
        bench.queue_record(map_record(random, frame, 3, 8, 5));
        bench.queue_record(map_record(random, frame, 4, 4, 3));
        bench.queue_record(frame_record(random, frame));
    }
    bench.run_until([&] { return bench.records_waiting() == 0; }, 20000);
    bench.run_usb(100);
    std::vector<ResultRecord> got = read_results(bench, 9, 4096, check);
    compare_records(bench, got, check);

    // Budget exactly one frame record with r0, e and the end word, then one
    // word short. The four commands are queued together, so all of them
    // acknowledge the same record, and the last one sends the first record
    // again before the second.
    bench.queue_record(frame_record(random, 7));
    bench.queue_record(frame_record(random, 8));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 20000);
    bench.run_usb(100);
    int exact = bench.host().result_read(1 + 1 + 33 + 1);
    int short_budget = bench.host().result_read(1 + 1 + 33);
    int tiny = bench.host().result_read(0);
    int rest = bench.host().result_read(1000);
    bench.wait_idle();
    check.expectf(bench.host().response(exact).records.size() == 1, "exact budget gave %zu records",
                  bench.host().response(exact).records.size());
    check.expect(bench.host().response(short_budget).records.empty() && bench.host().response(short_budget).copies == 0,
                 "short budget sent a record");
    check.expectf(bench.host().response(tiny).words == 3, "max_words 0 gave %u words, expected r0, e and the end word",
                  bench.host().response(tiny).words);
    check.expectf(bench.host().response(rest).records.size() == 1 && bench.host().response(rest).copies == 1,
                  "the next read gave %zu new records and %u copies, expected the unacknowledged record again and "
                  "the one that did not fit", bench.host().response(rest).records.size(),
                  bench.host().response(rest).copies);
    std::vector<ResultRecord> both = bench.host().response(exact).records;
    for (const ResultRecord& record : bench.host().response(rest).records) both.push_back(record);
    compare_records(bench, both, check);

    // The acknowledgement of the last record frees it
    int after = bench.host().result_read(1000);
    bench.run_until([&] { return bench.host().done(after); }, 5000);
    check.expectf(bench.host().response(after).words == 3, "read after the acknowledgement gave %u words",
                  bench.host().response(after).words);
    check.expect(bench.host().gaps().empty(), "sequence gap without a reset");
    check.host_clean(bench.host());
    check.finish();
}

void test_result_fifo_full(Bench& bench) {
    Check check("result_fifo_full_drops_whole_records");
    std::mt19937 random(31);
    std::vector<ResultRecord> before;
    check.expect(finish_stream(bench, check, before), "records left by the cases before");
    unsigned dropped_before = bench.dropped_records();
    for (uint32_t frame = 0; frame < 20; ++frame) bench.queue_record(map_record(random, frame, 0, 30, 17));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 400000);
    unsigned dropped = bench.dropped_records() - dropped_before;
    size_t kept = bench.expected().size();
    std::printf("  %u of 20 map records of 514 words dropped at the full FIFO, %zu kept\n", dropped, kept);
    check.expect(dropped > 0, "FIFO never filled");
    // A FIFO of 8,192 words holds 15 records of 514 words and not 16
    check.expectf(kept == 15, "%zu records of 514 words fitted, expected 15 in 8,192 words", kept);
    std::vector<ResultRecord> got = read_results(bench, kept, 16384, check);
    compare_records(bench, got, check);
    check.expect(bench.host().gaps().empty(), "dropped records must leave no sequence gap");

    // Records sent in one response but not yet acknowledged keep their room
    dropped_before = bench.dropped_records();
    for (uint32_t frame = 20; frame < 24; ++frame) bench.queue_record(map_record(random, frame, 0, 30, 17));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 400000);
    unsigned unacknowledged = bench.dropped_records() - dropped_before;
    check.expectf(unacknowledged == 4, "%u of 4 records dropped while 15 waited for their acknowledgement",
                  unacknowledged);
    const Response& again = result_read_with(bench, 16384, 0, static_cast<uint16_t>(bench.host().epoch() << 8));
    check.expectf(again.whole() && again.copies == kept, "%u of %zu unacknowledged records sent again", again.copies,
                  kept);
    std::printf("  %u of 4 records dropped while the 15 sent waited for their acknowledgement, %u sent again\n",
                unacknowledged, again.copies);
    int ack = bench.host().result_read(8192);
    bench.run_until([&] { return bench.host().done(ack); }, 20000);
    check.expect(bench.host().response(ack).whole() && bench.host().response(ack).records.empty(),
                 "the acknowledgement of the 15 records");
    check.host_clean(bench.host());
    check.finish();
}

void test_core_reset_gap(Bench& bench) {
    Check check("core_reset_mid_record_gap");
    std::mt19937 random(41);
    bench.host().clear_gaps();
    bench.set_writer_stall(60);
    unsigned cut_before = bench.cut_records();

    bench.queue_record(map_record(random, 1, 0, 30, 17));
    bench.queue_record(map_record(random, 1, 1, 15, 9));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 50000);
    int reading = bench.host().result_read(8192);
    bench.queue_record(map_record(random, 2, 0, 30, 17));
    bench.run_core(300);
    bench.set_core_in_reset(true);
    bench.set_core_reset(true);
    bench.run_core(20);
    bench.set_core_reset(false);
    bench.set_core_in_reset(false);
    bench.queue_record(frame_record(random, 3));
    bench.queue_record(frame_record(random, 4));
    bench.run_until([&] { return bench.records_waiting() == 0 && bench.host().done(reading); }, 100000);
    bench.set_writer_stall(0);

    std::vector<ResultRecord> got = bench.host().response(reading).records;
    size_t want = bench.expected().size();
    std::vector<ResultRecord> more = read_results(bench, want - got.size(), 8192, check);
    got.insert(got.end(), more.begin(), more.end());
    check.expectf(bench.cut_records() - cut_before == 1, "%u records cut", bench.cut_records() - cut_before);
    compare_records(bench, got, check);
    check.expectf(bench.host().gaps().size() == 1, "%zu gaps reported", bench.host().gaps().size());
    if (bench.host().gaps().size() == 1) {
        auto gap = bench.host().gaps()[0];
        std::printf("  gap reported: expected sequence %u, got %u\n", gap.first, gap.second);
        check.expect(static_cast<uint16_t>(gap.second - gap.first) == 1, "gap of one record");
    }
    bench.host().clear_gaps();
    check.host_clean(bench.host());
    check.finish();
}

void test_soft_core_reset(Bench& bench) {
    Check check("soft_core_reset_round_trip");
    write_register(bench, 0x8004, 0x00000301);
    bench.enable_soft_core_reset(true);
    uint8_t status = write_register(bench, 0x8008, 0x4);
    check.expectf(status == 0 || status == 2, "SOFT_RESET write status %u", status);
    std::printf("  SOFT_RESET core write answered with status %u\n", status);
    uint32_t soft = 0xFFFFFFFF;
    for (int poll = 0; poll < 50; ++poll) {
        soft = read_register(bench, 0x8008, &status);
        if (status == 0 && soft == 0) break;
        bench.run_usb(100);
    }
    check.expectf(soft == 0, "SOFT_RESET reads 0x%x", soft);
    check.expect(bench.soft_core_resets() == 1, "one core reset ran");
    check.expect(read_register(bench, 0x8004) == 0x301, "MODE kept through a core reset");
    bench.enable_soft_core_reset(false);
    check.host_clean(bench.host());
    check.finish();
}

void test_back_pressure(Bench& bench) {
    Check check("heavy_back_pressure_mixed_traffic");
    Ft600Config config;
    config.seed = 5;
    config.txe_busy_percent = 35;
    config.txe_busy_min = 2;
    config.txe_busy_max = 9;
    config.rxf_gap_percent = 40;
    bench.host().configure(config);
    bench.set_writer_stall(30);

    std::mt19937 random(51);
    std::map<uint16_t, uint32_t> memory;
    std::vector<std::pair<int, uint32_t>> reads;
    std::vector<int> results;
    uint32_t frame = 100;
    uint32_t sample_value = 0x00090000;
    write_register(bench, 0x8100, sample_value);
    std::vector<std::pair<int, uint32_t>> bursts;

    for (int i = 0; i < 1500; ++i) {
        unsigned pick = random() % 10;
        uint16_t address = static_cast<uint16_t>(0x180 + 4 * (random() % 32));
        if (pick < 3) {
            uint32_t value = random();
            memory[address] = value;
            bench.host().reg_write(address, value);
        } else if (pick < 6) {
            auto known = memory.find(address);
            reads.push_back({bench.host().reg_read(address), known == memory.end() ? 0xFFFFFFFF : known->second});
        } else if (pick < 8) {
            if (random() % 2) bench.queue_record(frame_record(random, frame++));
            else bench.queue_record(map_record(random, frame++, 2, 1 + random() % 8, 1 + random() % 5));
            // Keep one RESULT_READ open at a time, as a poller does. Queued
            // ones would all carry the same acknowledgement, and each would
            // send every record not yet freed again.
            if (results.empty() || bench.host().done(results.back()))
                results.push_back(bench.host().result_read(static_cast<uint16_t>(40 + random() % 300)));
        } else {
            uint16_t count = static_cast<uint16_t>(1 + random() % 12);
            bursts.push_back({bench.host().reg_read_repeat(0x8104, count), sample_value});
            sample_value += 0x00010001u * count;
        }
        if (random() % 4 == 0) bench.run_usb(random() % 60);
    }
    bool finished = bench.wait_idle(400000);
    check.expect(finished, "traffic did not finish");
    if (!finished) {
        check.host_clean(bench.host());
        report_open(bench, check);
    }

    for (auto& item : reads) {
        const Response& response = bench.host().response(item.first);
        if (item.second == 0xFFFFFFFF) continue;
        check.expectf(response.status == 0 && first(response) == item.second, "read got 0x%08x, expected 0x%08x",
                      first(response), item.second);
    }
    for (auto& item : bursts) {
        const Response& response = bench.host().response(item.first);
        for (size_t i = 0; i < response.data.size(); ++i)
            check.expectf(response.data[i] == item.second + 0x00010001u * i, "burst value 0x%08x",
                          response.data[i]);
    }
    std::vector<ResultRecord> got;
    for (int id : results)
        for (const ResultRecord& record : bench.host().response(id).records) got.push_back(record);
    bench.set_writer_stall(0);
    bench.run_until([&] { return bench.records_waiting() == 0; }, 50000);
    size_t want = bench.expected().size();
    if (got.size() < want) {
        std::vector<ResultRecord> more = read_results(bench, want - got.size(), 8192, check);
        got.insert(got.end(), more.begin(), more.end());
    }
    compare_records(bench, got, check);
    check.expect(bench.host().gaps().empty(), "sequence gap under back-pressure");
    std::printf("  %llu words to the host in %llu clk_usb cycles\n",
                (unsigned long long)bench.host().words_to_host(), (unsigned long long)bench.usb_cycle());
    bench.host().configure(Ft600Config());
    check.host_clean(bench.host());
    check.finish();
}

// Throughput of one large RESULT_READ without back-pressure
void test_stream_rate(Bench& bench) {
    Check check("result_stream_rate");
    std::mt19937 random(61);
    for (uint32_t frame = 0; frame < 6; ++frame) bench.queue_record(map_record(random, frame, 0, 30, 17));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 100000);
    bench.run_usb(200);
    uint64_t before = bench.host().words_to_host();
    int id = bench.host().result_read(65535);
    bench.run_until([&] { return bench.host().done(id); }, 100000);
    const Response& response = bench.host().response(id);
    uint64_t words = bench.host().words_to_host() - before;
    uint64_t cycles = response.done_cycle - response.header_cycle + 1;
    double rate = static_cast<double>(words - 1) / static_cast<double>(cycles);
    std::printf("  %zu records, %llu words in %llu cycles after r0: %.3f words per clk_usb cycle\n",
                response.records.size(), (unsigned long long)words, (unsigned long long)cycles, rate);
    check.expect(response.records.size() == 6, "six records");
    check.expectf(rate > 0.95, "stream rate %.3f", rate);
    compare_records(bench, response.records, check);
    check.host_clean(bench.host());
    check.finish();
}

void test_board_reset_mid_traffic(Bench& bench) {
    Check check("board_reset_mid_stream");
    std::mt19937 random(71);
    write_register(bench, 0x8004, 0x00000001);
    for (uint32_t frame = 0; frame < 4; ++frame) bench.queue_record(map_record(random, frame, 0, 30, 17));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 100000);
    int stream = bench.host().result_read(65535);
    bench.run_until([&] { return bench.host().response(stream).records.size() >= 1; }, 20000);
    bench.run_usb(300);

    bench.set_usb_reset(true);
    bench.set_core_reset(true);
    bench.set_board_core_reset(true);
    bench.set_core_in_reset(true);
    bench.run_usb(40);
    bench.host().abandon();
    bench.board_reset_writer();
    bench.release_all_resets();
    resync(bench, check, "after the board reset");
    std::printf("  stream cut after %u words\n", bench.host().response(stream).words);

    uint8_t status;
    uint32_t value = read_register(bench, 0x8000, &status);
    check.expectf(status == 0 && value == kFpgaId, "FPGA_ID 0x%08x status %u after board reset", value, status);
    check.expect(read_register(bench, 0x8004) == 0, "MODE back to 0");
    unsigned resets_seen = bench.host().board_resets_seen();
    bench.queue_record(frame_record(random, 9));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 20000);
    bench.run_usb(100);
    std::vector<ResultRecord> got = read_results(bench, 1, 4096, check);
    check.expect(got.size() == 1 && got[0].sequence == 0, "sequence restarts at 0 after a board reset");
    check.expectf(bench.host().board_resets_seen() == resets_seen + 1, "the host saw %u new epochs, expected 1",
                  bench.host().board_resets_seen() - resets_seen);
    compare_records(bench, got, check);
    check.host_clean(bench.host());
    check.finish();
}

// Queue records of 43, 13, 33, 43 and 13 words framed, so that short ones sit whole in the pins
void queue_five_records(Bench& bench, std::mt19937& random, uint32_t frame) {
    bench.queue_record(map_record(random, frame, 3, 4, 4));
    bench.queue_record(map_record(random, frame, 4, 1, 1));
    bench.queue_record(frame_record(random, frame));
    bench.queue_record(map_record(random, frame, 3, 4, 4));
    bench.queue_record(map_record(random, frame, 4, 1, 1));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 20000);
    bench.run_usb(50);
}

// Cut the link after every word of a response, as a lost USB PLL lock does.
// The records that the host had not received whole are sent again by the
// next RESULT_READ, because they were never acknowledged, so none is lost.
void test_link_reset_loses_cut_record(Bench& bench) {
    Check check("link_reset_loses_only_cut_record");
    std::mt19937 random(91);
    unsigned cuts = 0, partial_cuts = 0;
    unsigned copies_before = bench.host().copies_dropped();
    std::string failing;
    for (unsigned cut = 0; cut <= 145; ++cut) {
        Ft600Config config;
        config.seed = 100 + cut;
        config.txe_busy_percent = cut % 2 ? 25 : 0;
        bench.host().configure(config);

        queue_five_records(bench, random, cut);

        // Cut the response once the host has r0, e and the chosen number of words, or before any read
        std::vector<ResultRecord> got;
        unsigned partial = 0;
        if (cut > 0) {
            int id = bench.host().result_read(65535);
            bench.run_until([&] { return bench.host().response(id).words >= cut + 2 || bench.host().done(id); },
                            20000);
            const Response& response = bench.host().response(id);
            if (response.done) {
                check.expectf(false, "cut %u: the response ended at %u words before the cut", cut, response.words);
                break;
            }
            keep_whole_records(response, got);
            partial = partial_words(response);
        }
        bench.set_link_reset(true);
        bench.run_usb(20);
        bench.set_link_reset(false);
        resync(bench, check, "after the link reset");
        if (partial) ++partial_cuts;
        if (!finish_stream(bench, check, got)) {
            check.expectf(false, "cut %u after %u words of a record", cut, partial);
            failing += " " + std::to_string(cut);
        }
        ++cuts;
    }
    std::printf("  %u cuts, %u of them inside a record, every record received once, %u copies dropped\n", cuts,
                partial_cuts, bench.host().copies_dropped() - copies_before);
    if (!failing.empty()) std::printf("  cuts that lost or repeated a record:%s\n", failing.c_str());
    check.expect(partial_cuts > 100, "too few cuts inside a record");
    bench.host().configure(Ft600Config());
    check.host_clean(bench.host());
    check.finish();
}

// A board reset must drop the record that the bridge holds, as it empties the FIFO
void test_board_reset_drops_held_record(Bench& bench) {
    Check check("board_reset_drops_held_record");
    std::mt19937 random(95);
    bench.queue_record(frame_record(random, 1));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 20000);
    bench.run_usb(100);

    bench.set_usb_reset(true);
    bench.set_core_reset(true);
    bench.set_board_core_reset(true);
    bench.set_core_in_reset(true);
    bench.run_usb(40);
    bench.host().abandon();
    bench.board_reset_writer();
    bench.release_all_resets();
    resync(bench, check, "after the board reset");

    unsigned resets_seen = bench.host().board_resets_seen();
    bench.queue_record(frame_record(random, 2));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 20000);
    bench.run_usb(100);
    std::vector<ResultRecord> got = read_results(bench, 1, 4096, check);
    check.expect(got.size() == 1 && got[0].sequence == 0, "one record with sequence 0 after the board reset");
    check.expectf(bench.host().board_resets_seen() == resets_seen + 1, "the host saw %u new epochs, expected 1",
                  bench.host().board_resets_seen() - resets_seen);
    compare_records(bench, got, check);
    check.host_clean(bench.host());
    check.finish();
}

// Break the modelled TXE# timing with one-cycle pulses. The host must notice
// the broken response, and its resync and the next RESULT_READ must bring
// every record once, within the bridge's wait bound and with no link reset.
void test_short_txe_detected(Bench& bench) {
    Check check("short_txe_pulse_is_detected");
    std::mt19937 random(81);
    unsigned broken = 0;
    uint64_t slowest = 0;
    unsigned resets_before = bench.bridge_resets();
    bench.host().allow_check_failures(true);
    for (uint32_t round = 0; round < 6; ++round) {
        Ft600Config config;
        config.seed = 9 + round;
        config.txe_busy_percent = 30;
        config.txe_busy_max = 3;
        bench.host().configure(config);
        bench.host().allow_short_txe(true);
        for (uint32_t frame = 0; frame < 4; ++frame) bench.queue_record(map_record(random, 4 * round + frame, 1, 15, 9));
        bench.run_until([&] { return bench.records_waiting() == 0; }, 100000);
        bench.run_usb(100);

        int id = bench.host().result_read(8192);
        await(bench, id);
        const Response& response = bench.host().response(id);
        std::vector<ResultRecord> got;
        keep_whole_records(response, got);
        bool noticed = !response.whole();
        bench.host().allow_short_txe(false);
        bench.host().configure(Ft600Config());
        if (!noticed) {
            check.expect(finish_stream(bench, check, got), "a whole response under short pulses");
            continue;
        }

        // Resync and read on, with no link reset from the bench
        ++broken;
        uint64_t start = bench.host().last_word_cycle();
        int answer = -1;
        resync(bench, check, "after the broken stream", -1, &answer);
        if (answer >= 0) {
            uint64_t took = bench.host().response(answer).done_cycle - start;
            if (took > slowest) slowest = took;
        }
        check.expectf(finish_stream(bench, check, got), "round %u: records lost or repeated", round);
    }
    bench.host().allow_check_failures(false);
    std::printf("  %u of 6 responses broken by one-cycle TXE# pulses, every record received once, the probe "
                "answered within %llu clk_usb cycles of the last word (bound %llu)\n",
                broken, (unsigned long long)slowest, (unsigned long long)bench.wait_bound());
    check.expect(broken > 0, "one-cycle TXE# pulses went unnoticed");
    check.expectf(slowest <= bench.wait_bound() + 4 * kResyncTimeout + 400,
                  "recovery took %llu cycles", (unsigned long long)slowest);
    check.expectf(bench.bridge_resets() == resets_before, "%u link resets", bench.bridge_resets() - resets_before);
    check.host_clean(bench.host());
    check.finish();
}

// Values that the host has written to each register, the reset value included
using WrittenValues = std::map<uint16_t, std::set<uint32_t>>;

void write_known(Bench& bench, Check& check, WrittenValues& written, uint16_t address, uint32_t value) {
    written[address].insert(value);
    check.expectf(write_register(bench, address, value) == 0, "write 0x%04x", address);
}

// Read every register back and require a value that the host wrote to it
unsigned check_registers(Bench& bench, Check& check, const WrittenValues& written, const std::string& where,
                         bool required = true) {
    unsigned foreign = 0;
    for (const auto& item : written) {
        uint8_t status;
        uint32_t value = read_register(bench, item.first, &status);
        if (status == 0 && item.second.count(value)) continue;
        ++foreign;
        if (required)
            check.expectf(false, "%s: 0x%04x reads 0x%08x status %u, a value never written", where.c_str(),
                          item.first, value, status);
    }
    return foreign;
}

// Cut a command after each of its words with a link reset while the FT600
// clock runs, as a USB PLL lock loss does, or with a board reset. The rest of
// the command stays in the FT600, followed by the host's next command.
struct CutCommand {
    const char* name;
    unsigned words;
    std::function<int(Ft600Host&)> send;
};

void test_cut_command(Bench& bench, bool board) {
    Check check(board ? "board_reset_drops_cut_command" : "link_reset_drops_cut_command");
    std::mt19937 random(board ? 103 : 101);
    WrittenValues written;
    write_known(bench, check, written, 0x0010, 0x0A0A0010);
    write_known(bench, check, written, 0x0020, 0x0A0A0020);

    std::vector<CutCommand> commands = {
        {"REG_WRITE", 5, [](Ft600Host& host) { return host.reg_write(0x0020, 0x00102001); }},
        {"REG_READ", 3, [](Ft600Host& host) { return host.reg_read(0x0020); }},
        {"REG_READ_REPEAT", 4, [](Ft600Host& host) { return host.reg_read_repeat(0x0020, 2); }},
        {"RESULT_READ", 5, [](Ft600Host& host) { return host.result_read(0x1000); }},
    };
    written[0x0020].insert(0x00102001);

    unsigned trials = 0, next_served = 0, next_dropped = 0;
    for (const CutCommand& command : commands) {
        for (unsigned taken = 1; taken <= command.words; ++taken) {
            for (unsigned gaps = 0; gaps < 2; ++gaps) {
                Ft600Config config;
                config.seed = 200 + trials;
                config.rxf_gap_percent = gaps ? 30 : 0;
                config.rxf_gaps_between_commands = true;
                bench.host().configure(config);
                bool results = std::string(command.name) == "RESULT_READ";
                if (results) {
                    bench.queue_record(frame_record(random, trials));
                    bench.run_until([&] { return bench.records_waiting() == 0; }, 20000);
                    bench.run_usb(50);
                }

                // Cut once the bridge has taken the chosen number of words
                unsigned writes_before = bench.apb_writes(0x0020);
                unsigned reads_before = bench.apb_reads(0x0020);
                int cut = command.send(bench.host());
                int next = bench.host().reg_read(0x0010);
                size_t queued = bench.host().queued_words();
                bool reached = bench.run_until(
                    [&] { return bench.host().queued_words() + taken <= queued; }, 2000);
                check.expectf(reached, "%s: the bridge never took %u words", command.name, taken);
                size_t left = bench.host().queued_words();
                if (board) {
                    bench.set_usb_reset(true);
                    bench.set_core_reset(true);
                    bench.set_board_core_reset(true);
                    bench.set_core_in_reset(true);
                    bench.run_usb(40);
                    bench.board_reset_writer();
                    bench.release_all_resets();
                } else {
                    bench.set_link_reset(true);
                    bench.run_usb(20);
                    bench.set_link_reset(false);
                }
                bench.host().forget(cut);

                // The next command is dropped with the rest, unless RXF# rose at its packet boundary
                bench.run_until([&] { return bench.host().done(next); }, kResyncTimeout + 200);
                const Response& answer = bench.host().response(next);
                if (answer.done) {
                    ++next_served;
                    check.expectf(answer.status == 0 && first(answer) == 0x0A0A0010,
                                  "%s cut after %u: REG_READ 0x0010 gave 0x%08x status %u", command.name, taken,
                                  first(answer), answer.status);
                } else {
                    ++next_dropped;
                }
                check.expectf(!bench.host().response(cut).done, "%s cut after %u words was answered",
                              command.name, taken);
                if (std::string(command.name) == "REG_WRITE" && taken == 2 && gaps == 0)
                    std::printf("  REG_WRITE 0x0020 cut after c0 and the address, %zu words left: the next "
                                "REG_READ was %s\n", left, answer.done ? "served" : "dropped");
                // Resend a lost REG_READ or REG_WRITE, and send it afresh after
                // status 2, which the copy would give again to a resend
                int resent = -1;
                resync(bench, check, command.name, cut, &resent);
                bool register_command = bench.host().response(cut).op <= 2;
                for (int retry = 0; register_command && resent >= 0 && retry < 4; ++retry) {
                    if (bench.host().response(resent).status != 2) break;
                    resent = command.send(bench.host());
                    await(bench, resent);
                }
                check.expectf(bench.host().queued_words() == 0, "%s: %zu words left in the FT600", command.name,
                              bench.host().queued_words());
                unsigned writes = bench.apb_writes(0x0020) - writes_before;
                unsigned reads = bench.apb_reads(0x0020) - reads_before;
                bool is_write = std::string(command.name) == "REG_WRITE";
                bool is_read = std::string(command.name) == "REG_READ";
                check.expectf(writes == (is_write ? 1u : 0u) && reads == (is_read ? 1u : 0u),
                              "%s cut after %u words: %u writes and %u reads of 0x0020 on the register bus",
                              command.name, taken, writes, reads);
                if (register_command && resent >= 0)
                    check.expectf(bench.host().response(resent).status == 0 &&
                                      (!is_read || first(bench.host().response(resent)) == 0x00102001),
                                  "%s cut after %u words: the resend gave status %u, 0x%08x", command.name, taken,
                                  bench.host().response(resent).status, first(bench.host().response(resent)));
                check_registers(bench, check, written, std::string(command.name) + " cut");
                if (results) {
                    std::vector<ResultRecord> got = read_results(bench, bench.expected().size(), 4096, check);
                    compare_records(bench, got, check);
                }
                size_t problems = check.problems.size();
                check.host_clean(bench.host());
                if (check.problems.size() != problems)
                    check.expectf(false, "%s cut after %u words, RXF# gaps %s: host saw the errors above",
                                  command.name, taken, gaps ? "on" : "off");
                bench.host().clear_gaps();
                ++trials;
            }
        }
    }
    std::printf("  %u cuts, the next command served %u times at a packet boundary and dropped %u times\n",
                trials, next_served, next_dropped);
    check.expect(next_dropped > 0, "the next command was never dropped");
    bench.host().configure(Ft600Config());
    check.finish();
}

// Outcome of one stop of the FT600 clock
struct StopTally {
    unsigned trials = 0;
    unsigned caught = 0;
    unsigned faulty = 0;
    unsigned foreign = 0;
    std::set<uint64_t> phases;
};

// Stop the FT600 clock, then wait for the link reset that the late flag
// asserts. A stop that goes unnoticed is left to the check words and the
// host's resync. Returns whether the flag rose.
bool stop_and_recover(Bench& bench, unsigned cycles, StopTally& tally) {
    unsigned late_before = bench.late_rises();
    tally.phases.insert(bench.since_beat() % 8);
    bench.stop_ft600(cycles);
    bench.run_until([&] { return !bench.ft600_stopped(); }, 100);
    bench.run_usb(12);
    bool caught = bench.late_rises() != late_before;
    ++tally.trials;
    if (caught) {
        ++tally.caught;
        bench.run_until([&] { return !bench.clock_late() && !bench.bridge_in_reset(); }, 1000);
    }
    return caught;
}

void print_tally(const char* what, unsigned stop, const StopTally& tally) {
    std::printf("  %s, stop of %2u cycles: %3u trials, %3u caught, %3u with a wrong outcome, phases %zu of 8\n",
                what, stop, tally.trials, tally.caught, tally.faulty, tally.phases.size());
}

// Complete queued register commands after a fault. Once one response is lost
// or refused the later ones cannot be framed, so each command from there on
// is sent again through the resync, in order. Returns the handle that
// answered each command, or -1.
std::vector<int> complete_commands(Bench& bench, Check& check, const std::vector<int>& ids, const char* where) {
    Ft600Host& host = bench.host();
    bench.run_until([&] { return host.done(ids.back()); }, 4000);
    wait_quiet(bench);
    std::vector<int> answers;
    bool broken = false;
    for (int id : ids) {
        if (!broken && host.response(id).whole()) {
            answers.push_back(id);
            continue;
        }
        broken = true;
        int answer = -1;
        resync(bench, check, where, id, &answer);
        answers.push_back(answer);
    }
    return answers;
}

// Stop the FT600 clock while the bridge reads six queued REG_WRITEs and six
// REG_READs of the same registers. A stop that the late flag misses can read
// a word twice, and the check word must then refuse the command.
void test_clock_stop_receive(Bench& bench) {
    Check check("clock_stop_during_receive");
    Ft600Config config;
    config.seed = 301;
    bench.host().configure(config);
    bench.host().allow_check_failures(true);
    WrittenValues written;
    std::map<uint16_t, uint32_t> current;
    for (unsigned i = 0; i < 6; ++i) {
        uint16_t address = static_cast<uint16_t>(0x0010 + 4 * i);
        current[address] = 0x0B0B0000u | address;
        write_known(bench, check, written, address, current[address]);
    }

    unsigned refused = 0, resent = 0;
    for (unsigned stop = 1; stop <= 20; ++stop) {
        StopTally tally;
        for (unsigned offset = 0; offset < 24; ++offset) {
            Check trial("");
            std::map<uint16_t, uint32_t> values;
            std::vector<int> ids;
            std::vector<uint16_t> addresses;
            for (auto& item : current) {
                values[item.first] = 0xC0000000u | stop << 16 | offset << 8 | item.first;
                written[item.first].insert(values[item.first]);
                ids.push_back(bench.host().reg_write(item.first, values[item.first]));
                addresses.push_back(item.first);
            }
            for (auto& item : current) {
                ids.push_back(bench.host().reg_read(item.first));
                addresses.push_back(item.first);
            }

            // Stop in a cycle where RD# is low, after 2 x offset of the 48 words, at every phase of the divider
            size_t total = bench.host().queued_words();
            bench.run_until([&] { return bench.host().queued_words() + 2 * offset <= total; }, 2000);
            bench.run_until([&] { return !bench.top()->usb_rd_n && bench.since_beat() % 8 == offset % 8; }, 200);
            bool caught = stop_and_recover(bench, stop, tally);
            unsigned errors = static_cast<unsigned>(bench.host().errors().size());
            std::vector<int> answers = complete_commands(bench, trial, ids, "after the stop");
            for (int id : ids)
                if (bench.host().response(id).done && bench.host().response(id).status == 10) ++refused;

            // Every read gives the value before its write or the new one, and a resent read the new one
            for (size_t index = 0; index < ids.size(); ++index) {
                if (answers[index] != ids[index]) ++resent;
                if (answers[index] < 0) continue;
                const Response& answer = bench.host().response(answers[index]);
                trial.expectf(answer.status == 0, "stop %u offset %u: command %zu status %u", stop, offset, index,
                              answer.status);
                if (answer.op != 1) continue;
                uint16_t address = addresses[index];
                bool fresh = answers[index] != ids[index];
                trial.expectf(first(answer) == values[address] || (!fresh && first(answer) == current[address]),
                              "stop %u offset %u: read of 0x%04x gave 0x%08x", stop, offset, address, first(answer));
            }

            // Every register holds the new value, which the resends completed
            unsigned foreign = 0;
            for (auto& item : current) {
                uint8_t status;
                uint32_t value = read_register(bench, item.first, &status);
                if (status != 0 || !written[item.first].count(value)) ++foreign;
                trial.expectf(status == 0 && value == values[item.first], "stop %u offset %u: 0x%04x reads 0x%08x",
                              stop, offset, item.first, value);
                item.second = value;
            }
            trial.host_clean(bench.host());
            bool wrong = !trial.problems.empty() || (stop >= 3 && !caught);
            if (wrong) ++tally.faulty;
            if (foreign) ++tally.foreign;
            if (stop >= 3) check.expectf(caught, "stop %u offset %u not caught", stop, offset);
            for (const std::string& problem : trial.problems) check.problems.push_back(problem);
            if (wrong && tally.faulty <= 2)
                std::printf("  stop %u offset %u %s: %u host errors, %u registers with a value never written, %zu "
                            "problems%s\n", stop, offset, caught ? "caught" : "missed", errors, foreign,
                            trial.problems.size(), trial.problems.empty() ? "" : (": " + trial.problems[0]).c_str());
        }
        print_tally("receive", stop, tally);
        if (tally.foreign) std::printf("    %u trials left a register with a value never written\n", tally.foreign);
        if (stop >= 3) check.expectf(tally.phases.size() == 8, "stop %u met %zu phases", stop, tally.phases.size());
    }
    std::printf("  %u commands refused with status 10, %u sent again by the resync\n", refused, resent);
    bench.host().allow_check_failures(false);
    bench.host().configure(Ft600Config());
    check.finish();
}

// Stop the FT600 clock while records of a RESULT_READ go out, around every
// record's first word and elsewhere, with TXE# low and with TXE# stalls. A
// caught stop resets the link, and a missed one leaves a frame that fails its
// check word. Either way the host resyncs, and the next RESULT_READ sends
// again every record that was not received whole.
void test_clock_stop_transmit(Bench& bench) {
    Check check("clock_stop_during_transmit");
    std::mt19937 random(311);
    bench.host().allow_check_failures(true);
    unsigned failures_before = bench.host().check_failures();
    // Words received before the stop: r0, e, then records of 43, 13, 33, 43 and 13 words framed
    std::vector<unsigned> cuts;
    for (unsigned start : {3u, 46u, 59u, 92u, 135u})
        for (unsigned near = start - 2; near <= start + 2; ++near) cuts.push_back(near);
    for (unsigned cut = 7; cut < 146; cut += 9) cuts.push_back(cut);

    // The cut points leave the divider phase to chance, so every phase must be met over the stops that count
    std::set<uint64_t> phases;
    for (unsigned stop = 1; stop <= 20; ++stop) {
        StopTally tally;
        unsigned partial_cuts = 0;
        for (size_t index = 0; index < cuts.size(); ++index) {
            unsigned cut = cuts[index];
            Check trial("");
            Ft600Config config;
            config.seed = 400 + stop * 64 + static_cast<unsigned>(index);
            config.txe_busy_percent = index % 2 ? 25 : 0;
            bench.host().configure(config);
            queue_five_records(bench, random, cut);

            int id = bench.host().result_read(65535);
            bench.run_until([&] { return bench.host().response(id).words >= cut || bench.host().done(id); },
                            20000);
            bool caught = stop_and_recover(bench, stop, tally);
            await(bench, id);

            // Keep the whole records of the response, and resync when it did not end
            const Response& response = bench.host().response(id);
            std::vector<ResultRecord> got;
            keep_whole_records(response, got);
            unsigned partial = response.done ? 0 : partial_words(response);
            if (partial) ++partial_cuts;
            unsigned errors = static_cast<unsigned>(bench.host().errors().size());
            int missed = response.done ? 0 : resync(bench, trial, "after the stop");
            finish_stream(bench, trial, got);
            trial.host_clean(bench.host());

            bool wrong = (stop >= 3 && !caught) || !trial.problems.empty() || missed < 0;
            if (wrong) ++tally.faulty;
            if (stop >= 3) check.expectf(caught, "stop %u after %u words not caught", stop, cut);
            if (!trial.problems.empty())
                check.expectf(false, "stop %u after %u words (%u into a record, TXE# stalls %s, %s):", stop, cut,
                              partial, index % 2 ? "on" : "off", caught ? "caught" : "missed");
            for (const std::string& problem : trial.problems) check.problems.push_back("  " + problem);
            if (wrong && tally.faulty <= 2)
                std::printf("  stop %u after %u words %s: %u host errors before the resync, %zu problems%s\n", stop,
                            cut, caught ? "caught" : "missed", errors, trial.problems.size(),
                            trial.problems.empty() ? "" : (": " + trial.problems[0]).c_str());
        }
        print_tally("transmit", stop, tally);
        std::printf("    %u responses cut inside a record, every record received once\n", partial_cuts);
        if (stop >= 3) phases.insert(tally.phases.begin(), tally.phases.end());
    }
    check.expectf(phases.size() == 8, "stops of 3 cycles or more met %zu phases", phases.size());
    std::printf("  %u records or responses failed their check and were taken as cut\n",
                bench.host().check_failures() - failures_before);
    bench.host().allow_check_failures(false);
    bench.host().configure(Ft600Config());
    check.finish();
}

// CLIP_READ helpers

// Words of an answer with n chunks: r0, the end word, five framing words a chunk and two a data word
unsigned clip_answer_words(uint32_t count) { return 2 + 5 * ((count + 511) / 512) + 2 * count; }

// Flags that the bridge must form from the command words at full width
bool expect_slot_beyond(uint16_t slot) { return slot > 23; }

bool expect_range_beyond(uint32_t offset, uint32_t count) {
    if ((offset >> 20) != 0 || (count >> 20) != 0) return true;
    return offset + count > kSlotWords;
}

// Status of a CLIP_READ with a valid clip and no recording. Slots 20 to 23 are
// decided first, by the held slot.
uint8_t expect_status(uint16_t slot, uint32_t offset, uint32_t count, int held_slot = -1) {
    if (expect_slot_beyond(slot)) return 7;
    if (slot >= 20 && slot != held_slot) return 9;
    return expect_range_beyond(offset, count) ? 8 : 0;
}

// Wait until the answer ends, or until no word has come for the host's time-out
constexpr uint64_t kClipQuiet = 2000;

bool wait_clip(Bench& bench, int id, uint64_t limit = 400000) {
    uint64_t words = bench.host().words_to_host();
    uint64_t last = bench.usb_cycle();
    bench.run_until([&] {
        if (bench.host().done(id)) return true;
        if (bench.host().words_to_host() != words) {
            words = bench.host().words_to_host();
            last = bench.usb_cycle();
        }
        return bench.usb_cycle() - last > kClipQuiet;
    }, limit);
    return bench.host().done(id);
}

struct ClipTally {
    unsigned commands = 0;
    unsigned cuts = 0;
    unsigned refused = 0;
    unsigned kept = 0;
};

// Take what an answer carried. A cut answer is followed by the resync of USB
// link loss; a refusal with status 4 is asked again after a pause.
bool take_answer(Bench& bench, Check& check, ClipTransfer& transfer, int id, bool done, ClipTally& tally) {
    const Response& response = bench.host().response(id);
    if (done && response.status == 4) {
        ++tally.refused;
        bench.run_usb(300);
        return true;
    }
    if (done && response.status != 0) {
        check.expectf(false, "CLIP_READ of slot %u at %u, %u words: status %u", response.clip_slot,
                      response.clip_offset, response.clip_count, response.status);
        return false;
    }
    tally.kept += transfer.keep(response);
    if (!done) {
        ++tally.cuts;
        resync(bench, check, "after a cut CLIP_READ");
    }
    return true;
}

// Ask for the rest of a transfer until it is whole
bool finish_clip(Bench& bench, Check& check, ClipTransfer& transfer, ClipTally& tally, unsigned limit = 16) {
    while (!transfer.complete()) {
        if (tally.commands >= limit) {
            check.expectf(false, "slot %u: %u words still missing after %u commands", transfer.slot(),
                          transfer.missing(), tally.commands);
            return false;
        }
        int id = bench.host().clip_read(transfer.slot(), transfer.next_offset(), transfer.next_count());
        ++tally.commands;
        bool done = wait_clip(bench, id);
        if (!take_answer(bench, check, transfer, id, done, tally)) return false;
    }
    return true;
}

// Compare every word of a transfer with the slot's contents
unsigned compare_clip(const ClipTransfer& transfer, uint32_t offset, uint32_t count, Check& check,
                      const std::string& what) {
    unsigned wrong = 0;
    for (uint32_t address = offset; address < offset + count; ++address) {
        uint32_t expected = slot_word(transfer.slot(), address);
        if (transfer.have(address) && transfer.word(address) == expected) continue;
        if (wrong++ < 3)
            check.expectf(false, "%s: slot %u word %u is %s0x%08x, expected 0x%08x", what.c_str(), transfer.slot(),
                          address, transfer.have(address) ? "" : "missing, ", transfer.word(address), expected);
    }
    if (wrong > 3) check.expectf(false, "%s: %u words wrong in all", what.c_str(), wrong);
    return wrong;
}

// Every request that the SDRAM side took must be one that the bridge sent,
// in order and once, and none may find the reader busy. A request cleared at
// the source may still be taken while the FIFO's reset exchange is on its
// way, which takes far less than kStaleAfter, but never later.
constexpr uint64_t kStaleAfter = 300000;

void check_requests(Bench& bench, Check& check, const char* where) {
    auto& sent = bench.sent();
    auto& taken = bench.standin().requests();
    size_t next = 0;
    for (const ReadbackRequest& request : taken) {
        size_t match = next;
        while (match < sent.size() && !same_fields(sent[match], request)) ++match;
        if (match == sent.size() || sent[match].time > request.time) {
            check.expectf(false, "%s: the SDRAM side took a request with tag 0x%02x (slot %u at %u, %u words) "
                          "that the bridge had not sent since the last one taken", where, request.tag, request.slot,
                          request.offset, request.count);
            continue;
        }
        if (sent[match].cleared != 0 && request.time > sent[match].cleared + kStaleAfter)
            check.expectf(false, "%s: the SDRAM side took the request with tag 0x%02x %.0f ns after a reset had "
                          "cleared it", where, request.tag, (request.time - sent[match].cleared) / 1000.0);
        next = match + 1;
    }
    check.expectf(bench.standin().protocol_errors() == 0, "%s: %u requests found the reader busy", where,
                  bench.standin().protocol_errors());
    sent.erase(sent.begin(), sent.begin() + static_cast<long>(next));
    taken.clear();
    bench.standin().clear_protocol_errors();
}

// The request that the bridge sent for a command
const ReadbackRequest* sent_for(Bench& bench, const Response& response) {
    for (const ReadbackRequest& request : bench.sent())
        if (request.tag == response.tag && request.cycle >= response.issue_cycle) return &request;
    return nullptr;
}

// One CLIP_READ with a REG_READ queued behind it. The answer must be whole,
// have the expected status, and the REG_READ must be framed after it.
void clip_and_next(Bench& bench, Check& check, uint16_t slot, uint32_t offset, uint32_t count, uint8_t status,
                   const char* what) {
    int id = bench.host().clip_read(slot, offset, count);
    int next = bench.host().reg_read(0x8000);
    bool done = wait_clip(bench, id);
    bench.run_until([&] { return bench.host().done(next); }, 20000);
    const Response& response = bench.host().response(id);
    check.expectf(done, "%s: CLIP_READ of slot 0x%04x at 0x%x, 0x%x words unanswered after %u words", what, slot,
                  offset, count, response.words);
    if (!done) {
        resync(bench, check, what);
        return;
    }
    check.expectf(response.status == status, "%s: slot 0x%04x at 0x%x, 0x%x words: status %u, expected %u", what,
                  slot, offset, count, response.status, status);
    if (status == 0 && response.status == 0) {
        ClipTransfer transfer(slot, offset, count);
        transfer.keep(response);
        check.expectf(transfer.complete(), "%s: %u words missing", what, transfer.missing());
        compare_clip(transfer, offset, count, check, what);
        check.expectf(response.words == clip_answer_words(count), "%s: %u words, expected %u", what, response.words,
                      clip_answer_words(count));
    } else if (status != 0) {
        check.expectf(response.words == 2 && response.refusal_check_ok, "%s: refusal of %u words, check %s", what,
                      response.words, response.refusal_check_ok ? "good" : "bad");
    }

    // The request carries the fields and both flags at full width, unless the FIFO was closed
    const ReadbackRequest* request = sent_for(bench, response);
    if (status == 4) {
        check.expectf(request == nullptr, "%s: a request was sent while the SDRAM side was in reset", what);
    } else if (request == nullptr) {
        check.expectf(false, "%s: no request sent", what);
    } else {
        check.expectf(request->slot == (slot & 0x1F) && request->offset == (offset & 0xFFFFF) &&
                          request->count == (count & 0xFFFFF),
                      "%s: request slot %u offset 0x%x count 0x%x", what, request->slot, request->offset,
                      request->count);
        check.expectf(request->slot_beyond == expect_slot_beyond(slot) &&
                          request->range_beyond == expect_range_beyond(offset, count),
                      "%s: request flags slot_beyond %d range_beyond %d, expected %d %d", what, request->slot_beyond,
                      request->range_beyond, expect_slot_beyond(slot), expect_range_beyond(offset, count));
    }

    const Response& after = bench.host().response(next);
    check.expectf(after.done && after.status == 0 && first(after) == kFpgaId,
                  "%s: the REG_READ after it gave 0x%08x status %u", what, first(after), after.status);
}

// Granted answers of every size class, each followed by a REG_READ
void test_clip_framing(Bench& bench) {
    Check check("clip_read_framing");
    StandinConfig config;
    config.seed = 501;
    bench.standin().configure(config);
    struct Range {
        uint16_t slot;
        uint32_t offset;
        uint32_t count;
    };
    // The last range ends exactly at the slot's end with a count of 0, which the sum rule grants
    const Range ranges[] = {
        {3, 0, 0},        {3, 0, 1},       {3, 0, 511},         {3, 0, 512},
        {3, 0, 513},      {3, 0, 1024},    {5, 0, 3000},        {0, 1, 1},
        {19, kSlotWords - 1, 1},           {19, kSlotWords - 1500, 1500},
        {12, kSlotWords - 512, 512},       {7, 65500, 600},     {11, 300001, 2561},
        {2, kSlotWords, 0},
    };
    uint64_t words = 0;
    for (const Range& range : ranges) {
        char what[64];
        std::snprintf(what, sizeof what, "slot %u at %u, %u words", range.slot, range.offset, range.count);
        clip_and_next(bench, check, range.slot, range.offset, range.count, 0, what);
        words += clip_answer_words(range.count);
    }
    std::printf("  %zu granted answers of %llu words in all, each followed by a framed REG_READ\n",
                sizeof ranges / sizeof ranges[0], (unsigned long long)words);
    check_requests(bench, check, "framing");
    check.host_clean(bench.host());
    check.finish();
}

// Refusals by the range and slot checks of the bridge and by the slot manager
void test_clip_refusals(Bench& bench) {
    Check check("clip_read_refusals");
    StandinConfig config;
    config.seed = 511;
    bench.standin().configure(config);
    struct Refusal {
        uint16_t slot;
        uint32_t offset;
        uint32_t count;
        uint8_t status;
        const char* what;
    };
    const Refusal refusals[] = {
        {4, kSlotWords - 100, 101, 8, "offset + count one beyond the slot"},
        {4, 0, kSlotWords + 1, 8, "count one beyond the slot"},
        {4, kSlotWords, 1, 8, "offset at the slot's end"},
        {4, 0xFFFFF, 1, 8, "largest 20-bit offset"},
        {4, 0xF0000, 0x10000, 8, "sum of 2^20, which is 0 at 20 bits"},
        {4, 0xFFFFF, 0xFFFFF, 8, "largest offset and count"},
        {4, 1u << 20, 1, 8, "a2 bit 4 set"},
        {4, 0x80000000u, 1, 8, "a2 bit 15 set"},
        {4, 1u << 20 | 1, 0, 8, "a2 bit 4 set, count 0"},
        {4, 0, 1u << 20 | 1, 8, "a4 bit 4 set"},
        {4, 0, 0x80000000u | 16, 8, "a4 bit 15 set"},
        {24, 0, 16, 7, "slot 24"},
        {0x0020, 0, 16, 7, "slot 32, which is 0 at five bits"},
        {0x8013, 0, 16, 7, "slot 19 with bit 15 set"},
        {0x8014, 0, 16, 7, "slot 20 with bit 15 set"},
        {0xFFFF, 0, 16, 7, "slot 0xFFFF"},
        {24, kSlotWords, 1, 7, "slot and range beyond"},
        {20, 0, 16, 9, "slot 20, none held"},
        {23, kSlotWords, 1, 9, "slot 23, none held, range beyond"},
        {19, 0, 16, 0, "slot 19"},
    };
    for (const Refusal& refusal : refusals)
        clip_and_next(bench, check, refusal.slot, refusal.offset, refusal.count, refusal.status, refusal.what);

    // Recording in force and no valid clip. The slot manager decides slots 20
    // to 23 ahead of both.
    config.forced_status = 5;
    bench.standin().configure(config);
    clip_and_next(bench, check, 3, 0, 16, 5, "recording");
    clip_and_next(bench, check, 24, kSlotWords, 1, 5, "recording, slot and range beyond");
    clip_and_next(bench, check, 22, 0, 16, 9, "recording, slot 22, none held");
    config.forced_status = 6;
    bench.standin().configure(config);
    clip_and_next(bench, check, 3, 0, 16, 6, "no valid clip");
    config.forced_status = 0;
    bench.standin().configure(config);
    clip_and_next(bench, check, 3, 0, 16, 0, "clip valid again");

    // A held ring slot is granted whatever the clip state
    config.held_slot = 21;
    const Refusal held[] = {
        {21, 1000, 600, 0, "held slot 21"},
        {21, kSlotWords - 100, 101, 8, "held slot 21, range beyond"},
        {20, 0, 16, 9, "slot 20 beside held 21"},
        {23, 0, 16, 9, "slot 23 beside held 21"},
    };
    for (uint8_t forced : {uint8_t(0), uint8_t(5), uint8_t(6)}) {
        config.forced_status = forced;
        bench.standin().configure(config);
        for (const Refusal& refusal : held) {
            std::string what = std::string(refusal.what) + (forced == 5 ? ", recording" : forced == 6 ? ", no clip" : "");
            clip_and_next(bench, check, refusal.slot, refusal.offset, refusal.count, refusal.status, what.c_str());
        }
    }
    config.forced_status = 0;
    config.held_slot = -1;
    bench.standin().configure(config);
    std::printf("  %zu refusals by range and slot, 5 and 6 from the slot manager, slots 20 to 23 with and "
                "without a held slot, each followed by a framed REG_READ\n",
                sizeof refusals / sizeof refusals[0] - 1);
    check_requests(bench, check, "refusals");
    check.host_clean(bench.host());
    check.finish();
}

// Reset the SDRAM side alone, through its reset synchronizer
void pulse_sdram_reset(Bench& bench, unsigned cycles = 40) {
    bench.set_sdram_reset(true);
    bench.run_usb(cycles);
    bench.set_sdram_reset(false);
}

// SDRAM-side resets: status 4 while in reset, a command around the end of
// the reset, resets after one and after two read-backs, and resets that cut
// an answer before and after its header
void test_clip_sdram_reset(Bench& bench) {
    Check check("clip_read_sdram_reset");
    StandinConfig config;
    config.seed = 521;
    bench.standin().configure(config);

    // Status 4 at once while the SDRAM side is held in reset
    bench.set_sdram_reset(true);
    bench.run_usb(50);
    uint64_t slowest = 0;
    for (unsigned i = 0; i < 3; ++i) {
        int id = bench.host().clip_read(3, 0, 16);
        bench.run_until([&] { return bench.host().done(id); }, 3000);
        const Response& response = bench.host().response(id);
        check.expectf(response.done && response.status == 4 && response.words == 2 && response.refusal_check_ok,
                      "in reset: status %u, %u words", response.status, response.words);
        if (response.done && response.done_cycle - response.issue_cycle > slowest)
            slowest = response.done_cycle - response.issue_cycle;
    }
    clip_and_next(bench, check, 3, 0, 16, 4, "in reset");
    check.expect(bench.sdram_in_reset(), "the SDRAM side left its reset during the refusals");
    check.expectf(slowest < 200, "status 4 took %llu cycles", (unsigned long long)slowest);
    std::printf("  status 4 within %llu clk_usb cycles of the command while the SDRAM side is in reset\n",
                (unsigned long long)slowest);
    bench.set_sdram_reset(false);
    bench.run_usb(200);

    // Release the reset at every cycle around the command's decision
    unsigned granted = 0, refused = 0;
    uint64_t earliest = ~0ull;
    for (unsigned delay = 0; delay < 48; ++delay) {
        bench.set_sdram_reset(true);
        bench.run_usb(40);
        bench.run_until([&] { return bench.top()->monitor_clock_beat; }, 20);
        size_t sent_before = bench.sent().size();
        int id = bench.host().clip_read(6, 100 + delay, 40);
        int next = bench.host().reg_read(0x8000);
        bench.run_usb(delay);
        bench.set_sdram_reset(false);
        bench.run_until([&] { return bench.host().done(id); }, 20000);
        bench.run_until([&] { return bench.host().done(next); }, 5000);
        const Response& response = bench.host().response(id);
        if (response.done && response.status == 0) {
            ++granted;
            ClipTransfer transfer(6, 100 + delay, 40);
            transfer.keep(response);
            compare_clip(transfer, 100 + delay, 40, check, "granted after the reset");
            if (bench.sent().size() > sent_before && bench.sent()[sent_before].after_open < earliest)
                earliest = bench.sent()[sent_before].after_open;
        } else {
            ++refused;
            check.expectf(response.done && response.status == 4 && response.words == 2,
                          "release at %u: status %u, %u words", delay, response.status, response.words);
        }
        check.expectf(bench.host().response(next).done && first(bench.host().response(next)) == kFpgaId,
                      "release at %u: the REG_READ after it", delay);
    }
    if (granted)
        std::printf("  reset released at 48 points: %u refused with 4, %u granted, the earliest request %llu cycles "
                    "after the FIFO opened\n", refused, granted, (unsigned long long)earliest);
    else
        std::printf("  reset released at 48 points: none granted\n");
    check.expect(granted > 0 && refused > 0, "the sweep did not cross the end of the reset");
    check.expectf(earliest <= 2, "earliest request %llu cycles after the FIFO opened", (unsigned long long)earliest);
    check_requests(bench, check, "around the end of the reset");

    // A reset after one and after two read-backs; the store loses its clip
    config.invalidate_on_reset = true;
    bench.standin().configure(config);
    for (unsigned before = 1; before <= 2; ++before) {
        for (unsigned i = 0; i < before; ++i)
            clip_and_next(bench, check, static_cast<uint16_t>(8 + i), 1000, 700, 0, "before the reset");
        pulse_sdram_reset(bench);
        bench.run_usb(300);
        check_requests(bench, check, "across the reset");
        clip_and_next(bench, check, 8, 1000, 700, 6, "first read-back after the reset");
        bench.standin().set_clip_valid(true);
        for (unsigned i = 0; i < 3; ++i)
            clip_and_next(bench, check, static_cast<uint16_t>(10 + i), 2000 + i, 600, 0, "after the reset");
        check_requests(bench, check, before == 1 ? "after one read-back and a reset" : "after two and a reset");
    }
    config.invalidate_on_reset = false;

    // A reset before the header has arrived gives status 4 for the open command
    config.header_delay = 2000;
    bench.standin().configure(config);
    for (unsigned wait = 0; wait < 3; ++wait) {
        size_t taken = bench.standin().requests().size();
        int id = bench.host().clip_read(4, 0, 600);
        bench.run_until([&] { return bench.standin().requests().size() > taken; }, 5000);
        bench.run_usb(wait * 100);
        pulse_sdram_reset(bench);
        bench.run_until([&] { return bench.host().done(id); }, 5000);
        const Response& response = bench.host().response(id);
        check.expectf(response.done && response.status == 4 && response.words == 2 && response.refusal_check_ok,
                      "reset %u cycles before the header: status %u, %u words", wait * 100, response.status,
                      response.words);
        bench.run_usb(300);
        clip_and_next(bench, check, 4, 0, 600, 0, "after a reset before the header");
    }
    config.header_delay = 3;

    // A reset after the header stops the answer, and the next command is read
    config.stall_percent = 70;
    config.burst_gap_max = 8;
    bench.standin().configure(config);
    unsigned resets_before = bench.standin().resets_in_answer();
    unsigned points[] = {1, 300, 1030, 1400};
    for (unsigned point : points) {
        ClipTransfer transfer(15, 50000, 1300);
        ClipTally tally;
        int id = bench.host().clip_read(15, 50000, 1300);
        ++tally.commands;
        bench.run_until([&] { return bench.host().response(id).words >= point; }, 20000);
        pulse_sdram_reset(bench);
        bool done = wait_clip(bench, id);
        const Response& response = bench.host().response(id);
        check.expectf(!done && response.words < clip_answer_words(1300),
                      "reset after %u words: the answer went on to %u words", point, response.words);
        unsigned received = response.words;
        unsigned kept = transfer.keep(response);
        bench.host().forget(id);
        uint8_t status;
        uint32_t value = read_register(bench, 0x8000, &status);
        check.expectf(status == 0 && value == kFpgaId, "reset after %u words: the next REG_READ gave 0x%08x", point,
                      value);
        finish_clip(bench, check, transfer, tally);
        compare_clip(transfer, 50000, 1300, check, "after a reset in the answer");
        std::printf("  SDRAM reset after %4u words: the answer stopped at %4u words with %u chunks kept, then "
                    "whole after %u more commands\n", point, received, kept, tally.commands - 1);
    }
    check.expectf(bench.standin().resets_in_answer() - resets_before == 4, "%u of 4 resets met an answer in progress",
                  bench.standin().resets_in_answer() - resets_before);
    bench.standin().configure(StandinConfig());
    check_requests(bench, check, "resets in an answer");
    check.host_clean(bench.host());
    check.finish();
}

// Finding 12: link resets after every word around the ends of chunks 0 and 1
void test_clip_link_reset_chunk_ends(Bench& bench) {
    Check check("clip_read_link_reset_at_chunk_ends");
    const uint16_t slot = 9;
    const uint32_t offset = 100, count = 1300;
    // Chunk 0 ends with word 1030 of the answer, r0 included, and chunk 1 with word 2059
    std::vector<unsigned> cuts;
    for (unsigned cut = 1011; cut <= 1050; ++cut) cuts.push_back(cut);
    for (unsigned cut = 2040; cut <= 2079; ++cut) cuts.push_back(cut);
    unsigned kept_count[3] = {0, 0, 0};
    unsigned reissues = 0;
    for (size_t index = 0; index < cuts.size(); ++index) {
        unsigned cut = cuts[index];
        Ft600Config config;
        config.seed = 600 + static_cast<uint32_t>(index);
        config.txe_busy_percent = index % 2 ? 25 : 0;
        bench.host().configure(config);
        StandinConfig standin;
        standin.seed = 700 + static_cast<uint32_t>(index);
        bench.standin().configure(standin);

        ClipTransfer transfer(slot, offset, count);
        ClipTally tally;
        int id = bench.host().clip_read(slot, offset, count);
        ++tally.commands;
        bench.run_until([&] { return bench.host().response(id).words >= cut || bench.host().done(id); }, 20000);
        bench.set_link_reset(true);
        bench.run_usb(20);
        bench.set_link_reset(false);
        bool done = bench.host().done(id);
        unsigned received = bench.host().response(id).words;
        check.expectf(!done, "cut after %u words: the answer ended first", cut);
        take_answer(bench, check, transfer, id, done, tally);

        // Every chunk received whole is kept, and nothing else
        unsigned whole = received >= 1 ? (received - 1) / 1029 : 0;
        check.expectf(tally.kept == whole, "cut after %u words (%u received): %u chunks kept, expected %u", cut,
                      received, tally.kept, whole);
        if (tally.kept < 3) ++kept_count[tally.kept];
        finish_clip(bench, check, transfer, tally);
        reissues += tally.commands - 1;
        compare_clip(transfer, offset, count, check, "cut at a chunk end");
        check_requests(bench, check, "cut at a chunk end");
        size_t problems = check.problems.size();
        check.host_clean(bench.host());
        if (check.problems.size() != problems) check.expectf(false, "cut after %u words: host errors above", cut);
    }
    std::printf("  %zu link resets: 0 chunks kept %u times, 1 kept %u times, 2 kept %u times; every word read "
                "after %u reissues\n", cuts.size(), kept_count[0], kept_count[1], kept_count[2], reissues);
    bench.host().configure(Ft600Config());
    bench.standin().configure(StandinConfig());
    check.host_clean(bench.host());
    check.finish();
}

// Finding 12: FT600 clock stops of 1 to 20 cycles in a CLIP_READ answer
void test_clip_clock_stop(Bench& bench) {
    Check check("clip_read_clock_stop");
    bench.host().allow_check_failures(true);
    unsigned failures_before = bench.host().check_failures();
    const uint16_t slot = 14;
    const uint32_t offset = 4000, count = 1300;
    // Words received before the stop: r0, the first mark, inside chunk 0, its last data word, its check word,
    // the next mark, chunk 1's check word, and the last check word
    const unsigned points[] = {1, 2, 600, 1029, 1030, 1031, 2059, 2616};
    std::set<uint64_t> phases;
    for (unsigned stop = 1; stop <= 20; ++stop) {
        StopTally tally;
        unsigned reissues = 0, recovered = 0;
        for (size_t index = 0; index < sizeof points / sizeof points[0]; ++index) {
            unsigned point = points[index];
            Check trial("");
            Ft600Config config;
            config.seed = 800 + stop * 16 + static_cast<uint32_t>(index);
            config.txe_busy_percent = index % 2 ? 25 : 0;
            bench.host().configure(config);
            StandinConfig standin;
            standin.seed = config.seed;
            bench.standin().configure(standin);

            ClipTransfer transfer(slot, offset, count);
            ClipTally clip;
            int id = bench.host().clip_read(slot, offset, count);
            ++clip.commands;
            bench.run_until([&] { return bench.host().response(id).words >= point || bench.host().done(id); },
                            20000);
            unsigned late_before = bench.late_rises();
            tally.phases.insert(bench.since_beat() % 8);
            bench.stop_ft600(stop);
            bench.run_until([&] { return !bench.ft600_stopped(); }, 100);
            bench.run_usb(12);
            bool caught = bench.late_rises() != late_before;
            ++tally.trials;
            if (caught) {
                ++tally.caught;
                bench.run_until([&] { return !bench.clock_late() && !bench.bridge_in_reset(); }, 1000);
            }

            // The host drops a chunk that fails its check and the rest of the answer, then resyncs and asks again
            bool done = wait_clip(bench, id);
            take_answer(bench, trial, transfer, id, done, clip);
            finish_clip(bench, trial, transfer, clip);
            reissues += clip.commands - 1;
            unsigned wrong = compare_clip(transfer, offset, count, trial, "after the stop");
            check.expectf(wrong == 0, "stop %u after %u words: %u words wrong in the end", stop, point, wrong);
            check_requests(bench, trial, "stop");
            unsigned errors = static_cast<unsigned>(bench.host().errors().size());
            trial.host_clean(bench.host());
            bool faulty = !caught || !trial.problems.empty();
            if (faulty) ++tally.faulty;
            if (!caught && trial.problems.empty()) ++recovered;
            if (stop >= 3) {
                check.expectf(caught, "stop %u after %u words not caught", stop, point);
                for (const std::string& problem : trial.problems)
                    check.problems.push_back("stop " + std::to_string(stop) + " after " + std::to_string(point) +
                                             " words: " + problem);
            } else if (faulty && tally.faulty <= 2) {
                std::printf("  stop %u after %u words %s: %u host errors, %zu problems%s\n", stop, point,
                            caught ? "caught" : "missed", errors, trial.problems.size(),
                            trial.problems.empty() ? "" : (": " + trial.problems[0]).c_str());
            }
        }
        print_tally("CLIP_READ", stop, tally);
        std::printf("    %u reissues, %u stops missed and the answer read whole through the chunk checks\n", reissues,
                    recovered);
        if (stop >= 3) phases.insert(tally.phases.begin(), tally.phases.end());
    }
    check.expectf(phases.size() == 8, "stops of 3 cycles or more met %zu phases", phases.size());
    std::printf("  %u chunks failed their check word and were dropped\n",
                bench.host().check_failures() - failures_before);
    bench.host().allow_check_failures(false);
    bench.host().configure(Ft600Config());
    bench.standin().configure(StandinConfig());
    check.finish();
}

// Finding 12: a board reset in mid-answer
void test_clip_board_reset(Bench& bench) {
    Check check("clip_read_board_reset_mid_answer");
    const unsigned points[] = {1, 300, 1031, 1700};
    for (unsigned point : points) {
        ClipTransfer transfer(16, 123456, 1300);
        ClipTally tally;
        int id = bench.host().clip_read(16, 123456, 1300);
        ++tally.commands;
        bench.run_until([&] { return bench.host().response(id).words >= point; }, 20000);
        bench.set_board_reset(true);
        bench.run_usb(40);
        bench.board_reset_writer();
        bench.release_all_resets();
        unsigned received = bench.host().response(id).words;
        check.expect(!bench.host().done(id), "the answer ended before the board reset");
        take_answer(bench, check, transfer, id, bench.host().done(id), tally);
        unsigned kept = tally.kept;
        finish_clip(bench, check, transfer, tally);
        compare_clip(transfer, 123456, 1300, check, "after a board reset");
        std::printf("  board reset after %4u words: %u chunks kept, whole after %u more commands\n", received, kept,
                    tally.commands - 1);
        check_requests(bench, check, "board reset");
    }
    check.host_clean(bench.host());
    check.finish();
}

// Finding 13: a link reset in each phase of the request handshake, then the
// same and a different CLIP_READ
void test_clip_link_reset_handshake(Bench& bench) {
    Check check("clip_read_link_reset_in_handshake");
    StandinConfig config;
    config.header_delay = 40;
    config.data_delay = 200;
    const char* phase_names[] = {"before the toggle", "after the toggle", "after the header", "mid-chunk"};
    const std::vector<unsigned> delays[4] = {{0, 3, 6, 9, 12}, {0, 1, 2, 4, 8}, {0, 2, 10, 40, 120}, {0, 97, 400}};
    unsigned seen[5] = {0, 0, 0, 0, 0};
    const char* seen_names[] = {"no request sent", "request sent, not taken", "taken, no header",
                                "header, no word at the host", "words at the host"};
    unsigned trial = 0;
    for (unsigned phase = 0; phase < 4; ++phase) {
        for (unsigned delay : delays[phase]) {
            config.seed = 900 + trial;
            bench.standin().configure(config);
            uint16_t slot = static_cast<uint16_t>(trial % 20);
            uint32_t offset = 1000 * trial;
            size_t sent_before = bench.sent().size();
            size_t taken_before = bench.standin().requests().size();
            uint64_t headers_before = bench.standin().headers_written();
            int id = bench.host().clip_read(slot, offset, 900);
            if (phase == 0) {
                bench.run_until([&] { return bench.host().queued_words() == 0; }, 2000);
            } else if (phase == 1) {
                bench.run_until([&] { return bench.sent().size() > sent_before; }, 2000);
            } else if (phase == 2) {
                bench.run_until([&] { return bench.standin().headers_written() > headers_before; }, 4000);
            } else {
                bench.run_until([&] { return bench.host().response(id).words >= 300 + delay; }, 20000);
            }
            if (phase < 3) bench.run_usb(delay);

            // Name what had happened when the reset came
            unsigned where = bench.sent().size() == sent_before                          ? 0
                           : bench.standin().requests().size() == taken_before            ? 1
                           : bench.standin().headers_written() == headers_before          ? 2
                           : bench.host().response(id).words <= 1                         ? 3
                                                                                          : 4;
            ++seen[where];
            bench.set_link_reset(true);
            bench.run_usb(20);
            bench.set_link_reset(false);
            bench.host().forget(id);
            resync(bench, check, phase_names[phase]);
            check.expectf(!bench.standin().busy(), "%s, %u cycles: the SDRAM side still answers the cut request",
                          phase_names[phase], delay);

            std::string what = std::string(phase_names[phase]) + ", " + std::to_string(delay) + " cycles";
            clip_and_next(bench, check, slot, offset, 900, 0, (what + ", same command").c_str());
            clip_and_next(bench, check, static_cast<uint16_t>(19 - slot), offset + 7, 530, 0,
                          (what + ", another command").c_str());
            check_requests(bench, check, what.c_str());
            ++trial;
        }
    }
    std::printf("  %u link resets:", trial);
    for (unsigned i = 0; i < 5; ++i) std::printf(" %s %u%s", seen_names[i], seen[i], i < 4 ? "," : "\n");
    for (unsigned i = 0; i < 5; ++i) check.expectf(seen[i] > 0, "no link reset came with %s", seen_names[i]);
    bench.standin().configure(StandinConfig());
    check.host_clean(bench.host());
    check.finish();
}

// Entries with no CLIP_READ open, and headers of other tags, are dropped
void test_clip_drops_stale_entries(Bench& bench) {
    Check check("clip_read_drops_stale_entries");
    StandinConfig config;
    config.seed = 531;
    bench.standin().configure(config);

    for (unsigned words : {300u, 3000u}) {
        bench.standin().inject(0x33, 0, 9, words);
        bool drained = bench.run_until([&] { return !bench.standin().busy(); }, 40000);
        bench.run_usb(300);
        check.expectf(drained && bench.rb_level() == 0,
                      "%u entries with no command open: %s, %llu left in the FIFO", words + 1,
                      drained ? "all written" : "not all written", (unsigned long long)bench.rb_level());
    }
    clip_and_next(bench, check, 9, 0, 700, 0, "after entries with no command open");

    config.foreign = true;
    config.foreign_words = 40;
    bench.standin().configure(config);
    clip_and_next(bench, check, 9, 1000, 700, 0, "behind a granted header of another tag");
    clip_and_next(bench, check, 9, 5000, 0, 0, "count 0 behind a granted header of another tag");
    clip_and_next(bench, check, 24, 0, 16, 7, "refusal behind a granted header of another tag");
    config.foreign_status = 6;
    config.foreign_words = 0;
    bench.standin().configure(config);
    clip_and_next(bench, check, 9, 2000, 513, 0, "behind a refusal of another tag");
    std::printf("  4,302 entries dropped with no command open, four answers behind headers of other tags\n");
    bench.standin().configure(StandinConfig());
    check_requests(bench, check, "stale entries");
    check.host_clean(bench.host());
    check.finish();
}

// Words per clk_usb cycle of a long answer
void test_clip_rate(Bench& bench) {
    Check check("clip_read_rate");
    struct Setting {
        unsigned txe_busy;
        unsigned stall;
        unsigned gap;
        const char* what;
    };
    const Setting settings[] = {{0, 0, 0, "FT600 never stalling, SDRAM side at full rate"},
                                {0, 10, 16, "FT600 never stalling, SDRAM side with stalls"},
                                {25, 0, 0, "TXE# stalls, SDRAM side at full rate"}};
    const uint32_t count = 16384;
    for (const Setting& setting : settings) {
        Ft600Config config;
        config.seed = 17;
        config.txe_busy_percent = setting.txe_busy;
        bench.host().configure(config);
        StandinConfig standin;
        standin.stall_percent = setting.stall;
        standin.burst_gap_max = setting.gap;
        bench.standin().configure(standin);
        uint64_t words_before = bench.host().words_to_host();
        uint64_t ready_before = bench.host().txe_low_cycles();
        int id = bench.host().clip_read(17, 20000, count);
        bool done = wait_clip(bench, id);
        const Response& response = bench.host().response(id);
        check.expectf(done, "%s: unanswered", setting.what);
        ClipTransfer transfer(17, 20000, count);
        transfer.keep(response);
        compare_clip(transfer, 20000, count, check, setting.what);
        uint64_t words = bench.host().words_to_host() - words_before;
        uint64_t cycles = response.done_cycle - response.header_cycle + 1;
        uint64_t ready = bench.host().txe_low_cycles() - ready_before;
        double rate = static_cast<double>(words - 1) / static_cast<double>(cycles);
        std::printf("  %s: %llu words in %llu cycles after r0, %.3f words per clk_usb cycle, %.3f per cycle with "
                    "TXE# low\n", setting.what, (unsigned long long)words, (unsigned long long)cycles, rate,
                    static_cast<double>(words) / static_cast<double>(ready));
        if (setting.txe_busy == 0 && setting.stall == 0)
            check.expectf(rate > 0.95, "rate %.3f with no stalls", rate);
    }

    // Compare a RESULT_READ of six 514-word map records under the same TXE# stalls
    Ft600Config stalled;
    stalled.seed = 17;
    stalled.txe_busy_percent = 25;
    bench.host().configure(stalled);
    std::mt19937 random(63);
    for (uint32_t frame = 0; frame < 6; ++frame) bench.queue_record(map_record(random, frame, 0, 30, 17));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 100000);
    bench.run_usb(200);
    uint64_t words_before = bench.host().words_to_host();
    uint64_t ready_before = bench.host().txe_low_cycles();
    int id = bench.host().result_read(65535);
    bench.run_until([&] { return bench.host().done(id); }, 400000);
    const Response& response = bench.host().response(id);
    uint64_t words = bench.host().words_to_host() - words_before;
    uint64_t cycles = response.done_cycle - response.header_cycle + 1;
    std::printf("  RESULT_READ under the same TXE# stalls: %llu words in %llu cycles, %.3f words per clk_usb cycle, "
                "%.3f per cycle with TXE# low\n", (unsigned long long)words, (unsigned long long)cycles,
                static_cast<double>(words - 1) / static_cast<double>(cycles),
                static_cast<double>(words) / static_cast<double>(bench.host().txe_low_cycles() - ready_before));
    compare_records(bench, response.records, check);
    bench.host().configure(Ft600Config());
    bench.standin().configure(StandinConfig());
    check_requests(bench, check, "rate");
    check.host_clean(bench.host());
    check.finish();
}

// CLIP_READ among every other command, under TXE#, RXF# and SDRAM-side stalls
void test_clip_mixed_traffic(Bench& bench) {
    Check check("clip_read_mixed_traffic");
    Ft600Config config;
    config.seed = 541;
    config.txe_busy_percent = 30;
    config.txe_busy_max = 9;
    config.rxf_gap_percent = 30;
    bench.host().configure(config);
    StandinConfig standin;
    standin.seed = 542;
    standin.stall_percent = 40;
    standin.burst_gap_max = 30;
    bench.standin().configure(standin);
    bench.set_writer_stall(30);

    struct Clip {
        int id;
        uint16_t slot;
        uint32_t offset;
        uint32_t count;
    };
    std::mt19937 random(543);
    std::vector<Clip> clips;
    std::map<uint16_t, uint32_t> memory;
    std::vector<std::pair<int, uint32_t>> reads;
    std::vector<int> results;
    uint32_t frame = 500;
    for (int i = 0; i < 240; ++i) {
        unsigned pick = random() % 10;
        uint16_t address = static_cast<uint16_t>(0x200 + 4 * (random() % 16));
        if (pick < 4) {
            uint16_t slot = static_cast<uint16_t>(random() % 22);
            uint32_t count = random() % 4 == 0 ? random() % 3 : random() % 1400;
            uint32_t offset = random() % (kSlotWords + 200 - count);
            clips.push_back({bench.host().clip_read(slot, offset, count), slot, offset, count});
        } else if (pick < 6) {
            uint32_t value = random();
            memory[address] = value;
            bench.host().reg_write(address, value);
        } else if (pick < 8) {
            auto known = memory.find(address);
            reads.push_back({bench.host().reg_read(address), known == memory.end() ? 0xFFFFFFFF : known->second});
        } else {
            bench.queue_record(frame_record(random, frame++));
            results.push_back(bench.host().result_read(static_cast<uint16_t>(40 + random() % 200)));
        }
        if (random() % 4 == 0) bench.run_usb(random() % 60);
    }
    check.expect(bench.wait_idle(3000000), "traffic did not finish");

    unsigned granted = 0, refused = 0;
    uint64_t words = 0;
    for (const Clip& clip : clips) {
        const Response& response = bench.host().response(clip.id);
        uint8_t status = expect_status(clip.slot, clip.offset, clip.count);
        check.expectf(response.done, "slot %u at %u, %u words: unanswered after %u words", clip.slot, clip.offset,
                      clip.count, response.words);
        check.expectf(!response.done || response.status == status, "slot %u at %u, %u words: status %u, expected %u",
                      clip.slot, clip.offset, clip.count, response.status, status);
        if (!response.done || response.status != 0) {
            ++refused;
            continue;
        }
        ++granted;
        words += clip.count;
        ClipTransfer transfer(clip.slot, clip.offset, clip.count);
        transfer.keep(response);
        compare_clip(transfer, clip.offset, clip.count, check, "mixed traffic");
    }
    for (auto& item : reads) {
        if (item.second == 0xFFFFFFFF) continue;
        const Response& response = bench.host().response(item.first);
        check.expectf(response.status == 0 && first(response) == item.second, "read got 0x%08x, expected 0x%08x",
                      first(response), item.second);
    }
    std::vector<ResultRecord> got;
    for (int id : results)
        for (const ResultRecord& record : bench.host().response(id).records) got.push_back(record);
    bench.set_writer_stall(0);
    bench.run_until([&] { return bench.records_waiting() == 0; }, 50000);
    if (got.size() < bench.expected().size()) {
        std::vector<ResultRecord> more = read_results(bench, bench.expected().size() - got.size(), 8192, check);
        got.insert(got.end(), more.begin(), more.end());
    }
    compare_records(bench, got, check);
    std::printf("  %zu CLIP_READs among 240 commands: %u granted with %llu words, %u refused\n", clips.size(),
                granted, (unsigned long long)words, refused);
    bench.host().configure(Ft600Config());
    bench.standin().configure(StandinConfig());
    check_requests(bench, check, "mixed traffic");
    check.host_clean(bench.host());
    check.finish();
}

// Cases of host protocol version 2

// Board reset of every domain, then the resync
void board_reset(Bench& bench, Check& check) {
    bench.set_board_reset(true);
    bench.run_usb(40);
    bench.board_reset_writer();
    bench.release_all_resets();
    resync(bench, check, "after the board reset");
}

// Wait for the emulated core reset of a SOFT_RESET bit 2 write to end
void settle_soft_reset(Bench& bench, Check& check) {
    uint8_t status = 0xFF;
    uint32_t soft = 0xFFFFFFFF;
    for (int poll = 0; poll < 50; ++poll) {
        soft = read_register(bench, kSoftReset, &status);
        if (status == 0 && soft == 0) break;
        bench.run_usb(100);
    }
    check.expectf(status == 0 && soft == 0, "SOFT_RESET reads 0x%x status %u", soft, status);
}

// Finding 21: the responses of CONTRAST_DATA and SOFT_RESET writes cut before
// their first word and after it, by a link reset and by TXE# held high past
// the wait bound. The resend is answered from the copy, so each write
// reaches the register bus exactly once.
void test_cut_write_resent_once(Bench& bench) {
    Check check("cut_write_resent_once");
    Ft600Host& host = bench.host();
    bench.enable_soft_core_reset(true);
    const char* method_names[] = {"link reset", "TXE# stall"};
    unsigned cut_at[2][2] = {{0, 0}, {0, 0}};
    unsigned whole = 0;
    uint16_t entry = 0;
    for (unsigned method = 0; method < 2; ++method) {
        for (unsigned words = 0; words <= 1; ++words) {
            for (unsigned round = 0; round < 6; ++round) {
                bool contrast = round % 2 == 0;
                uint16_t address = contrast ? kContrastData : kSoftReset;
                uint32_t value = contrast ? 0xA000u + entry : 0x4u;
                if (contrast) check.expect(write_register(bench, kContrastAddr, entry) == 0, "CONTRAST_ADDR write");
                unsigned writes_before = bench.apb_writes(address);
                unsigned resets_before = bench.soft_core_resets();

                // Cut once the write is made and the host holds the chosen words of its response
                if (method == 1 && words == 0) host.hold_responses(true);
                int id = host.reg_write(address, value);
                bench.run_until([&] { return bench.apb_writes(address) != writes_before; }, 5000);
                // Raise TXE# while the pins write r0, so that the FT600 takes r0 and refuses k
                uint16_t header = static_cast<uint16_t>(0x2000 | host.response(id).tag);
                if (words == 1 && method == 1) {
                    bench.run_until([&] {
                        return !bench.top()->usb_wr_n && (bench.top()->usb_data_o & 0xF0FF) == header;
                    }, 5000);
                    host.hold_responses(true);
                } else if (words == 1) {
                    bench.run_until([&] { return host.response(id).words >= 1; }, 5000);
                }
                if (method == 0) {
                    bench.set_link_reset(true);
                    bench.run_usb(20);
                    bench.set_link_reset(false);
                } else {
                    bench.run_usb(bench.wait_bound() + 200);
                    host.hold_responses(false);
                }
                bench.run_usb(100);
                unsigned received = host.response(id).words;
                bool cut = !host.response(id).done;
                if (cut && received <= 1) ++cut_at[method][received];
                if (!cut) ++whole;

                // Resend through the resync and require the write made once
                int answer = id;
                if (cut) resync(bench, check, "after the cut response", id, &answer);
                if (!contrast) settle_soft_reset(bench, check);
                unsigned writes = bench.apb_writes(address) - writes_before;
                check.expectf(writes == 1, "%s %s after %u words: %u writes on the register bus", method_names[method],
                              contrast ? "CONTRAST_DATA" : "SOFT_RESET", received, writes);
                if (answer >= 0) {
                    uint8_t status = host.response(answer).status;
                    check.expectf(status == 0 || (!contrast && status == 2), "%s: the resend gave status %u",
                                  method_names[method], status);
                }
                if (contrast) {
                    uint32_t pointer = read_register(bench, kContrastAddr);
                    check.expectf(pointer == entry + 1u, "%s after %u words: CONTRAST_ADDR %u, expected %u",
                                  method_names[method], received, pointer, entry + 1u);
                    ++entry;
                } else {
                    check.expectf(bench.soft_core_resets() - resets_before == 1, "%s after %u words: %u core resets",
                                  method_names[method], received, bench.soft_core_resets() - resets_before);
                }
            }
        }
    }

    // Read the table back through the data port
    check.expect(write_register(bench, kContrastAddr, 0) == 0, "CONTRAST_ADDR write");
    int table = host.reg_read_repeat(kContrastData, entry);
    bench.run_until([&] { return host.done(table); }, 20000);
    const Response& entries = host.response(table);
    check.expectf(entries.whole() && entries.data.size() == entry, "table read of %zu entries", entries.data.size());
    for (size_t index = 0; index < entries.data.size(); ++index)
        check.expectf(entries.data[index] == 0xA000u + index, "table entry %zu is 0x%04x", index, entries.data[index]);
    bench.enable_soft_core_reset(false);
    std::printf("  cut before r0: %u by a link reset, %u by a TXE# stall; after r0: %u and %u; %u responses ended "
                "whole first\n", cut_at[0][0], cut_at[1][0], cut_at[0][1], cut_at[1][1], whole);
    for (unsigned method = 0; method < 2; ++method)
        for (unsigned words = 0; words <= 1; ++words)
            check.expectf(cut_at[method][words] > 0, "no %s cut after %u words", method_names[method], words);
    check.host_clean(host);
    check.finish();
}

// Finding 21: a new host process whose first tag is the last tag of the
// process before it. A process that sent that command again first would be
// answered from the copy. One that opens the link with REG_READ_REPEAT of
// PROTOCOL_VERSION has every command executed.
void test_new_process_last_tag(Bench& bench) {
    Check check("new_process_after_last_tag");
    Ft600Host& host = bench.host();
    check.expect(write_register(bench, kContrastAddr, 40) == 0, "CONTRAST_ADDR write");
    int last = host.reg_write(kContrastData, 0xB000);
    await(bench, last);
    Response previous = host.response(last);
    check.expect(previous.whole() && previous.status == 0, "last write of the first process");

    // A process that breaks the opening rule
    unsigned writes = bench.apb_writes(kContrastData);
    host.start_process(previous.tag);
    int stale = host.relay(previous.command);
    await(bench, stale);
    check.expectf(host.response(stale).whole() && bench.apb_writes(kContrastData) == writes,
                  "the previous command with its tag: %u writes on the register bus, expected the copy's answer",
                  bench.apb_writes(kContrastData) - writes);
    std::printf("  the previous process's last command with its tag 0x%02x was answered from the copy\n",
                previous.tag);

    // The copy's c0 with other data is a command of its own
    std::vector<uint16_t> other = previous.command;
    other[2] ^= 0x0F00;
    other.pop_back();
    int differs = host.relay(Ft600Host::with_check(other));
    await(bench, differs);
    check.expectf(host.response(differs).whole() && bench.apb_writes(kContrastData) == writes + 1,
                  "the copy's c0 with other data: %u writes, expected 1", bench.apb_writes(kContrastData) - writes);
    writes = bench.apb_writes(kContrastData);

    // A process that keeps it
    host.start_process(previous.tag);
    unsigned version_reads = bench.apb_reads(kProtocolVersionAddress);
    unsigned id_reads = bench.apb_reads(kFpgaIdAddress);
    check.expect(open_link(bench, check, "new process"), "the link did not open");
    check.expectf(bench.apb_reads(kProtocolVersionAddress) == version_reads + 1 &&
                      bench.apb_reads(kFpgaIdAddress) == id_reads + 1,
                  "the opening made %u PROTOCOL_VERSION and %u FPGA_ID reads",
                  bench.apb_reads(kProtocolVersionAddress) - version_reads, bench.apb_reads(kFpgaIdAddress) - id_reads);
    int again = host.reg_write(kContrastData, 0xB000);
    await(bench, again);
    check.expectf(host.response(again).whole() && bench.apb_writes(kContrastData) == writes + 1,
                  "the same write from the new process: %u writes", bench.apb_writes(kContrastData) - writes);
    uint32_t pointer = read_register(bench, kContrastAddr);
    check.expectf(pointer == 43, "CONTRAST_ADDR %u, expected 43", pointer);
    check.host_clean(host);
    check.finish();
}

// Stall the bridge past its wait bound and for less than it: TXE# held high
// in a response, the confirmations of a command's words hidden, and RXF#
// high in the middle of a command. A stall past the bound ends the command
// without a link reset, and the resend completes it. A shorter stall does not
// end it.
void test_bounded_waits(Bench& bench) {
    Check check("bounded_wait_ends_stalled_response");
    Ft600Host& host = bench.host();
    std::mt19937 random(1201);
    const uint64_t bound = bench.wait_bound();
    unsigned resets_before = bench.bridge_resets();
    check.expectf(kResyncTimeout > bound, "the host time-out of %llu cycles is not above the bound of %llu",
                  (unsigned long long)kResyncTimeout, (unsigned long long)bound);
    unsigned ended = 0, completed = 0;
    for (unsigned longer = 0; longer < 2; ++longer) {
        uint64_t length = longer ? bound + 200 : bound * 3 / 4;
        for (unsigned kind = 0; kind < 3; ++kind) {
            unsigned writes_before = bench.apb_writes(0x0060);
            int id;
            if (kind == 2) {
                queue_five_records(bench, random, 1200 + kind);
                id = host.result_read(65535);
            } else if (kind == 1) {
                id = host.reg_write(0x0060, 0x6000u + 2 * longer);
            } else {
                id = host.reg_read(0x0060);
            }

            // Stall a register response before its first word, and a RESULT_READ inside its second record
            if (kind == 2) bench.run_until([&] { return host.response(id).words >= 50u || host.done(id); }, 20000);
            host.hold_responses(true);
            bench.run_usb(length);
            host.hold_responses(false);
            await(bench, id);
            bool whole = host.response(id).whole();
            const char* what = kind == 2 ? "RESULT_READ" : kind == 1 ? "REG_WRITE" : "REG_READ";
            check.expectf(whole != (longer == 1), "%s with TXE# high for %llu cycles: the response %s", what,
                          (unsigned long long)length, whole ? "ended whole" : "was cut");
            if (whole) ++completed;
            else ++ended;

            // Resend, and require the stream and the write complete
            std::vector<ResultRecord> got;
            if (kind == 2) keep_whole_records(host.response(id), got);
            if (!whole) resync(bench, check, "after the stall", id);
            if (kind == 2) finish_stream(bench, check, got);
            if (kind == 1)
                check.expectf(bench.apb_writes(0x0060) - writes_before == 1, "%s: %u writes", what,
                              bench.apb_writes(0x0060) - writes_before);
        }
    }

    // Confirmations of a command's words hidden from the bridge, from a few
    // cycles after its last word left the FT600, so that some words are
    // taken and the rest wait
    unsigned commands_ended = 0;
    for (unsigned longer = 0; longer < 2; ++longer) {
        uint64_t length = longer ? bound + 200 : bound * 3 / 4;
        for (unsigned delay = 0; delay < 16; ++delay) {
            unsigned writes_before = bench.apb_writes(0x0068);
            int id = host.reg_write(0x0068, 0x6800u + 16 * longer + delay);
            bench.run_until([&] { return host.queued_words() == 0; }, 2000);
            bench.run_usb(delay);
            bench.hide_beats(true);
            bench.run_usb(length);
            unsigned writes_hidden = bench.apb_writes(0x0068) - writes_before;
            bench.hide_beats(false);
            await(bench, id);
            bool whole = host.response(id).whole();
            if (!longer) check.expectf(whole, "confirmations hidden %u cycles after the command: the command ended",
                                       delay);
            if (!whole) {
                ++commands_ended;
                check.expectf(writes_hidden == 0, "confirmations hidden %u cycles after: the ended command was made",
                              delay);
                resync(bench, check, "after hidden confirmations", id);
            }
            check.expectf(bench.apb_writes(0x0068) - writes_before == 1, "confirmations hidden %u cycles after: %u writes",
                          delay, bench.apb_writes(0x0068) - writes_before);
        }
    }
    check.expectf(commands_ended > 0, "no command ended while its confirmations were hidden past the bound");

    // A command whose words stop for longer than the bound. The FT600 gives
    // one more word after RXF# is held, so the words taken are counted then.
    for (unsigned taken = 1; taken < 5; ++taken) {
        unsigned writes_before = bench.apb_writes(0x0064);
        size_t queued = host.queued_words();
        int id = host.reg_write(0x0064, 0x6400u + taken);
        bench.run_until([&] { return host.queued_words() + taken <= queued + 5; }, 2000);
        host.hold_commands(true);
        bench.run_usb(bound + 200);
        size_t left = host.queued_words() - queued;
        unsigned writes_cut = bench.apb_writes(0x0064) - writes_before;
        host.hold_commands(false);
        host.allow_check_failures(true);
        await(bench, id);
        int answer = -1;
        resync(bench, check, "after the stopped command", id, &answer);
        host.allow_check_failures(false);
        check.expectf(writes_cut == (left == 0 ? 1u : 0u), "REG_WRITE stopped with %zu of 5 words left: %u writes",
                      left, writes_cut);
        check.expectf(bench.apb_writes(0x0064) - writes_before == 1 && answer >= 0,
                      "REG_WRITE stopped after %u words: %u writes after the resend", taken,
                      bench.apb_writes(0x0064) - writes_before);
        host.clear_errors();
    }
    std::printf("  %u stalled responses ended and resent, %u shorter stalls ended whole, %u of 16 commands ended "
                "while their confirmations were hidden, bound %llu cycles\n", ended, completed, commands_ended,
                (unsigned long long)bound);
    check.expectf(bench.bridge_resets() == resets_before, "%u link resets", bench.bridge_resets() - resets_before);
    check.host_clean(host);
    check.finish();
}

// The copy survives a link reset, an expired wait and a core reset, and
// only the board reset clears it. RESULT_READ, REG_READ_REPEAT, CLIP_READ,
// an unknown op and a failed check leave it alone.
void test_copy_lifetime(Bench& bench) {
    Check check("copy_cleared_by_board_reset_only");
    Ft600Host& host = bench.host();
    const char* events[] = {"other commands", "a link reset", "an expired command wait", "a core reset",
                            "a board reset"};
    for (unsigned event = 0; event < 5; ++event) {
        int write = host.reg_write(0x007C, 0x7C00u + event);
        await(bench, write);
        check.expectf(host.response(write).whole(), "the write before %s", events[event]);
        if (event == 0) {
            for (int id : {host.probe(), host.result_read(4096), host.clip_read(24, 0, 16)}) await(bench, id);
            std::vector<uint16_t> bad = Ft600Host::with_check({uint16_t(0x2000 | host.take_tag()), 0x007C, 1, 0});
            bad.back() ^= 1;
            await(bench, host.relay(bad));
            await(bench, host.unknown_op(7));
        } else if (event == 1) {
            bench.set_link_reset(true);
            bench.run_usb(20);
            bench.set_link_reset(false);
        } else if (event == 2) {
            // Hold a probe's last two words back for longer than the bound.
            // They then come as a command of their own and are refused.
            size_t queued = host.queued_words();
            int held = host.probe();
            bench.run_until([&] { return host.queued_words() <= queued + 2; }, 2000);
            host.hold_commands(true);
            bench.run_usb(bench.wait_bound() + 200);
            host.hold_commands(false);
            host.allow_check_failures(true);
            await(bench, held);
            check.expect(!host.done(held), "the stopped probe was answered");
            host.discard();
            wait_quiet(bench);
            host.allow_check_failures(false);
        } else if (event == 3) {
            bench.set_core_in_reset(true);
            bench.set_core_reset(true);
            bench.run_core(30);
            bench.set_core_reset(false);
            bench.set_core_in_reset(false);
            bench.run_usb(20);
        } else {
            // Probe until the bridge takes the core as running, so that the resend is executed and not refused
            board_reset(bench, check);
            for (int poll = 0; poll < 10; ++poll) {
                int probe = host.probe();
                await(bench, probe);
                if (status_of(host.response(probe)) == 0) break;
                bench.run_usb(100);
            }
        }

        // Send the write again with its tag
        host.discard();
        wait_quiet(bench);
        unsigned writes = bench.apb_writes(0x007C);
        int again = host.resend(write);
        await(bench, again);
        unsigned made = bench.apb_writes(0x007C) - writes;
        bool cleared = event == 4;
        check.expectf(host.response(again).whole() && made == (cleared ? 1u : 0u),
                      "resend after %s: %u writes, expected %u", events[event], made, cleared ? 1u : 0u);
        std::printf("  resend after %s: %s\n", events[event], made ? "executed" : "answered from the copy");
    }
    check.host_clean(host);
    check.finish();
}

// A record of two words, framed in seven
std::vector<uint32_t> short_record(uint32_t count) { return {0xB5000000u | 1u << 20 | 3u << 16 | 2u, count}; }

// Stream short records until the host has received the given sequence number
// whole and acknowledged it. The bench's writer numbers the records as the
// FIFO does, from 0 after the board reset.
void stream_until(Bench& bench, Check& check, unsigned last) {
    unsigned queued = bench.records_written(), dropped_before = bench.dropped_records();
    while (queued <= last) {
        unsigned batch = last + 1 - queued < 800 ? last + 1 - queued : 800;
        for (unsigned index = 0; index < batch; ++index) bench.queue_record(short_record(queued + index));
        queued += batch;
        bench.run_until([&] { return bench.records_waiting() == 0; }, 200000);
        std::vector<ResultRecord> got = read_results(bench, bench.expected().size(), 8192, check);
        compare_records(bench, got, check);
    }
    int ack = bench.host().result_read(8192);
    bench.run_until([&] { return bench.host().done(ack); }, 20000);
    check.expectf(bench.host().response(ack).whole() && bench.host().response(ack).status == 0 &&
                      bench.host().response(ack).records.empty(),
                  "acknowledgement of %u: status %u", last, bench.host().response(ack).status);
    check.expectf(bench.host().has_last_seq() && bench.host().last_seq() == last, "last record %u, expected %u",
                  bench.host().last_seq(), last);
    check.expectf(bench.dropped_records() == dropped_before, "%u records dropped",
                  bench.dropped_records() - dropped_before);
}

// Finding 22: board resets when the host has acknowledged 1,000, 32,767 and
// 40,000. Neither the host's stale acknowledgement nor one with the new
// epoch frees a record, the next record received is sequence 0, and an
// acknowledgement of a record not yet sent frees nothing.
void test_board_reset_acknowledged(Bench& bench) {
    Check check("board_reset_at_acknowledged_numbers");
    Ft600Host& host = bench.host();
    board_reset(bench, check);
    for (unsigned acknowledged : {1000u, 32767u, 40000u}) {
        stream_until(bench, check, acknowledged);
        uint8_t old_epoch = host.epoch();
        unsigned resets_seen = host.board_resets_seen();
        std::printf("  %u acknowledged in epoch %u, board reset\n", acknowledged, old_epoch);
        for (unsigned index = 0; index < 10; ++index) bench.queue_record(short_record(90000 + index));
        bench.run_until([&] { return bench.records_waiting() == 0; }, 20000);
        board_reset(bench, check);

        // New records, then the host's own RESULT_READ with the stale acknowledgement
        for (unsigned index = 0; index < 20; ++index) bench.queue_record(short_record(index));
        bench.run_until([&] { return bench.records_waiting() == 0; }, 20000);
        bench.run_usb(100);
        const uint16_t none = 1 + 1 + 1;
        const uint16_t three = 1 + 1 + 3 * 7 + 1;
        int stale = host.result_read(none);
        bench.run_until([&] { return host.done(stale); }, 20000);
        const Response& first_read = host.response(stale);
        check.expectf(first_read.whole() && first_read.status == 11 && first_read.epoch != old_epoch &&
                          host.board_resets_seen() == resets_seen + 1 && !host.has_last_seq(),
                      "%u: stale RESULT_READ status %u, epoch %u after %u", acknowledged, first_read.status,
                      first_read.epoch, old_epoch);
        uint16_t epoch = static_cast<uint16_t>(host.epoch() << 8);

        // The old number with the new epoch, before any record was sent
        const Response& early = result_read_with(bench, none, static_cast<uint16_t>(acknowledged), epoch | 1);
        check.expectf(early.whole() && early.status == 11, "%u with the new epoch before a record was sent: status %u",
                      acknowledged, early.status);

        // Three records from sequence 0, then an acknowledgement of one not yet sent
        std::vector<ResultRecord> got;
        int part = host.result_read(three);
        bench.run_until([&] { return host.done(part); }, 20000);
        const Response& part_read = host.response(part);
        check.expectf(part_read.whole() && part_read.status == 0 && part_read.records.size() == 3 &&
                          part_read.records[0].sequence == 0,
                      "%u: first read after the reset: status %u, %zu records from %d", acknowledged, part_read.status,
                      part_read.records.size(), part_read.records.empty() ? -1 : part_read.records[0].sequence);
        for (const ResultRecord& record : part_read.records) got.push_back(record);
        const Response& old = result_read_with(bench, three, 1, static_cast<uint16_t>(old_epoch << 8 | 1));
        check.expectf(old.whole() && old.status == 11 && old.copies == 3,
                      "%u: acknowledgement of 1 with the old epoch after 0 to 2 were sent: status %u, %u copies",
                      acknowledged, old.status, old.copies);
        const Response& ahead = result_read_with(bench, three, 7, epoch | 1);
        check.expectf(ahead.whole() && ahead.status == 11 && ahead.copies == 3 && ahead.records.empty(),
                      "%u: acknowledgement of 7 after 0 to 2 were sent: status %u, %u copies, %zu new", acknowledged,
                      ahead.status, ahead.copies, ahead.records.size());
        check.expect(finish_stream(bench, check, got), "records after the reset lost or repeated");
    }
    check.host_clean(host);
    check.finish();
}

// Acknowledged stream under cuts: a link reset after each word of two
// RESULT_READs queued together (the second one sends the first one's records
// again, and the host drops them as copies), half under TXE# stalls, and FT600
// clock stops that the monitor misses inside result frames. Core and board
// resets keep their rules: a core reset costs the record it cuts, with a gap,
// and a board reset the records that the host had not received.
void test_acknowledged_stream(Bench& bench) {
    Check check("acknowledged_stream_cuts");
    Ft600Host& host = bench.host();
    std::mt19937 random(1301);
    unsigned copies_before = host.copies_dropped();
    unsigned cuts = 0;
    std::string failing;

    // Link resets in two queued responses of 148 words each
    for (unsigned cut = 1; cut < 296; cut += 3) {
        Ft600Config config;
        config.seed = 1300 + cut;
        config.txe_busy_percent = cut % 2 ? 25 : 0;
        host.configure(config);
        queue_five_records(bench, random, cut);
        int first_read = host.result_read(65535);
        int second_read = host.result_read(65535);
        bench.run_until([&] {
            return host.response(first_read).words + host.response(second_read).words >= cut || host.done(second_read);
        }, 20000);
        std::vector<ResultRecord> got;
        bool ended = host.done(second_read);
        bench.set_link_reset(true);
        bench.run_usb(20);
        bench.set_link_reset(false);
        keep_whole_records(host.response(first_read), got);
        if (host.done(first_read)) keep_whole_records(host.response(second_read), got);
        if (!ended) resync(bench, check, "after the link reset");
        if (!finish_stream(bench, check, got)) failing += " " + std::to_string(cut);
        ++cuts;
    }
    host.configure(Ft600Config());
    unsigned copies = host.copies_dropped() - copies_before;
    std::printf("  %u link resets in two queued responses, %u copies dropped%s%s\n", cuts, copies,
                failing.empty() ? "" : ", records lost or repeated at cuts", failing.c_str());
    check.expect(copies > 0, "no copy was sent");

    // Missed stops of one cycle inside each frame, half under TXE# stalls
    unsigned missed = 0, stops = 0;
    for (unsigned start : {3u, 46u, 59u, 92u, 135u}) {
        for (unsigned into : {1u, 5u, 11u}) {
            Ft600Config config;
            config.seed = 1400 + start + into;
            config.txe_busy_percent = into == 5 ? 25 : 0;
            host.configure(config);
            host.allow_check_failures(true);
            queue_five_records(bench, random, start + into);
            int id = host.result_read(65535);
            bench.run_until([&] { return host.response(id).words >= start + into || host.done(id); }, 20000);
            StopTally tally;
            if (!stop_and_recover(bench, 1, tally)) ++missed;
            ++stops;
            await(bench, id);
            std::vector<ResultRecord> got;
            keep_whole_records(host.response(id), got);
            if (!host.done(id)) resync(bench, check, "after the missed stop");
            check.expectf(finish_stream(bench, check, got), "stop %u words into the frame at word %u", into, start);
            host.allow_check_failures(false);
        }
    }
    host.configure(Ft600Config());
    std::printf("  %u one-cycle stops inside frames, %u missed by the monitor, every record received once\n", stops,
                missed);
    check.expect(missed > 0, "no stop was missed");

    // Core resets while a record is written and a RESULT_READ is open
    unsigned cut_total = 0;
    for (unsigned trial = 0; trial < 4; ++trial) {
        unsigned cut_before = bench.cut_records();
        bench.set_writer_stall(60);
        bench.queue_record(map_record(random, 1500 + trial, 0, 30, 17));
        bench.run_until([&] { return bench.records_waiting() == 0; }, 50000);
        int reading = host.result_read(8192);
        bench.queue_record(map_record(random, 1510 + trial, 0, 30, 17));
        bench.run_core(100 + 150 * trial);
        bench.set_core_in_reset(true);
        bench.set_core_reset(true);
        bench.run_core(20);
        bench.set_core_reset(false);
        bench.set_core_in_reset(false);
        bench.queue_record(frame_record(random, 1520 + trial));
        bench.run_until([&] { return bench.records_waiting() == 0 && host.done(reading); }, 100000);
        bench.set_writer_stall(0);
        std::vector<ResultRecord> got = host.response(reading).records;
        unsigned cut = bench.cut_records() - cut_before;
        for (int attempt = 0; attempt < 20 && got.size() < bench.expected().size(); ++attempt) {
            int id = host.result_read(8192);
            bench.run_until([&] { return host.done(id); }, 20000);
            for (const ResultRecord& record : host.response(id).records) got.push_back(record);
        }
        size_t gaps = host.gaps().size();
        compare_records(bench, got, check);
        check.expectf(gaps == cut, "core reset %u: %zu gaps for %u records cut", trial, gaps, cut);
        cut_total += cut;
        host.clear_gaps();
    }
    std::printf("  4 core resets while a record was written: %u records cut, each a gap of one\n", cut_total);
    check.expect(cut_total > 0, "no core reset cut a record");

    // A board reset in mid-stream: the records received before it are a
    // prefix of those written, the rest are gone, and the stream restarts at 0
    queue_five_records(bench, random, 1600);
    int open_read = host.result_read(65535);
    bench.run_until([&] { return host.response(open_read).words >= 70; }, 20000);
    std::vector<ResultRecord> before;
    keep_whole_records(host.response(open_read), before);
    auto& expected = bench.expected();
    bool prefix = before.size() <= expected.size();
    for (size_t index = 0; prefix && index < before.size(); ++index)
        prefix = before[index].sequence == expected[index].sequence && before[index].words == expected[index].words;
    check.expectf(prefix, "%zu records before the board reset are not the first written", before.size());
    board_reset(bench, check);
    queue_five_records(bench, random, 1601);
    std::vector<ResultRecord> after;
    check.expect(finish_stream(bench, check, after), "records after the board reset lost or repeated");
    check.expect(!after.empty() && after[0].sequence == 0, "the stream did not restart at 0");
    std::printf("  board reset in a response: %zu records received before it, %zu after it from sequence %d\n",
                before.size(), after.size(), after.empty() ? -1 : after[0].sequence);
    check.host_clean(host);
    check.finish();
}

// Commands with one corrupted word in each position
struct CommandShape {
    const char* name;
    std::function<std::vector<uint16_t>(uint8_t tag)> words;
};

std::vector<CommandShape> command_shapes(Bench& bench) {
    Ft600Host& host = bench.host();
    return {
        {"REG_READ", [](uint8_t tag) { return std::vector<uint16_t>{uint16_t(0x1000 | tag), 0x0070}; }},
        {"REG_WRITE", [](uint8_t tag) { return std::vector<uint16_t>{uint16_t(0x2000 | tag), 0x0070, 0x7777, 0x0700}; }},
        {"RESULT_READ", [&host](uint8_t tag) {
             uint16_t flags = static_cast<uint16_t>(host.epoch() << 8 | (host.has_last_seq() ? 1 : 0));
             return std::vector<uint16_t>{uint16_t(0x3000 | tag), 8192, host.last_seq(), flags};
         }},
        {"REG_READ_REPEAT", [](uint8_t tag) { return std::vector<uint16_t>{uint16_t(0x4000 | tag), 0x8104, 2}; }},
        {"CLIP_READ", [](uint8_t tag) { return std::vector<uint16_t>{uint16_t(0x5000 | tag), 3, 0, 0, 16, 0}; }},
    };
}

// What a corrupted command left behind
struct Refusal {
    bool answered = false;
    bool refused = false;    // status 10, or 3 for an op made unknown, in two words with a good check word
    bool executed = false;   // a register transfer, a read-back request, a record or a freed record
};

// Send a command with one word corrupted and judge the outcome. Two records
// wait in the FIFO, received but not yet acknowledged, so that a RESULT_READ
// that was executed either sends them or frees them. A write made before it
// must still be answered from the copy.
Refusal send_corrupted(Bench& bench, Check& check, const CommandShape& shape, size_t position, uint16_t flip,
                       std::mt19937& random, bool resync_after) {
    Ft600Host& host = bench.host();
    Refusal outcome;
    int copy = host.reg_write(0x0074, random());
    await(bench, copy);
    bench.queue_record(frame_record(random, 1700));
    bench.queue_record(frame_record(random, 1701));
    bench.run_until([&] { return bench.records_waiting() == 0; }, 20000);
    bench.run_usb(100);
    std::vector<ResultRecord> got = read_results(bench, 2, 8192, check);
    compare_records(bench, got, check);

    uint64_t transfers = bench.apb_transfers();
    size_t requests = bench.sent().size();
    std::vector<uint16_t> words = Ft600Host::with_check(shape.words(host.take_tag()));
    words[position] ^= flip;
    int id = host.relay(words);
    await(bench, id);
    const Response& response = host.response(id);
    outcome.answered = response.done;
    outcome.refused = response.done && response.check_ok && response.words == 2 &&
                      (response.status == 10 || (response.status == 3 && Ft600Host::command_words(words[0]) == 1));
    outcome.executed = bench.apb_transfers() != transfers || bench.sent().size() != requests ||
                       !response.records.empty() || response.copies != 0;
    if (resync_after && !outcome.answered) resync(bench, check, "after a corrupted command");

    // The records are still there, and the copy still answers
    const Response& again = result_read_with(bench, 8192, 0, static_cast<uint16_t>(host.epoch() << 8));
    if (again.copies != 2) outcome.executed = true;
    unsigned writes = bench.apb_writes(0x0074);
    int resent = host.resend(copy);
    await(bench, resent);
    if (!host.response(resent).whole() || bench.apb_writes(0x0074) != writes) outcome.executed = true;
    int ack = host.result_read(8192);
    bench.run_until([&] { return host.done(ack); }, 20000);
    return outcome;
}

// Every command with one corrupted word, in each position, is refused with
// status 10 or gets no valid response, and is not executed. A flip that
// leaves the op alone must be refused with status 10.
void test_corrupted_command(Bench& bench) {
    Check check("corrupted_command_not_executed");
    Ft600Host& host = bench.host();
    std::mt19937 random(1801);
    unsigned trials = 0, refused = 0, silent = 0;
    for (const CommandShape& shape : command_shapes(bench)) {
        size_t length = shape.words(0).size() + 1;
        for (size_t position = 0; position < length; ++position) {
            std::vector<uint16_t> flips = {0x0001, 0x8000, 0x0420};
            if (position == 0) flips = {0x0001, 0x0080, 0x0100, 0x0800, 0x1000, 0x2000, 0x4000, 0x8000};
            for (uint16_t flip : flips) {
                host.allow_check_failures(true);
                Refusal outcome = send_corrupted(bench, check, shape, position, flip, random, true);
                host.allow_check_failures(false);
                ++trials;
                if (outcome.refused) ++refused;
                else if (!outcome.answered) ++silent;
                bool op_kept = position != 0 || (flip & 0xF000) == 0;
                check.expectf(!outcome.executed, "%s with word %zu flipped by 0x%04x was executed", shape.name,
                              position, flip);
                check.expectf(outcome.refused || (!outcome.answered && !op_kept),
                              "%s with word %zu flipped by 0x%04x: %s", shape.name, position, flip,
                              outcome.answered ? "answered but not refused" : "no response");
                host.clear_errors();
            }
        }
    }
    std::printf("  %u corrupted commands: %u refused, %u with no response (op changed to a longer command)\n",
                trials, refused, silent);
    check.host_clean(host);
    check.finish();
}

// A check failure in each word position, followed in the cycle of the
// refusal by a good command, which is served
void test_check_failure_then_good(Bench& bench) {
    Check check("check_failure_then_good_command");
    Ft600Host& host = bench.host();
    unsigned served = 0, trials = 0;
    for (const CommandShape& shape : command_shapes(bench)) {
        size_t length = shape.words(0).size() + 1;
        for (size_t position = 0; position < length; ++position) {
            // Flip bits that keep the op and the tag, so that the command keeps its length
            uint16_t flip = position == 0 ? 0x0400 : 0x4000;
            uint64_t transfers = bench.apb_transfers();
            unsigned writes = bench.apb_writes(0x0078);
            std::vector<uint16_t> words = Ft600Host::with_check(shape.words(host.take_tag()));
            words[position] ^= flip;
            int id = host.relay(words);
            bench.run_until([&] { return host.done(id); }, 5000);
            uint32_t value = 0x7800u + static_cast<uint32_t>(trials);
            int good = host.reg_write(0x0078, value);
            const Response& refusal = host.response(id);
            check.expectf(refusal.done && refusal.status == 10 && refusal.check_ok &&
                              refusal.words == 2,
                          "%s word %zu: status %u in %u words", shape.name, position, refusal.status, refusal.words);
            check.expectf(bench.apb_transfers() == transfers, "%s word %zu: executed", shape.name, position);
            bench.run_until([&] { return host.done(good); }, 5000);
            bool ok = host.response(good).whole() && host.response(good).status == 0 &&
                      bench.apb_writes(0x0078) == writes + 1;
            check.expectf(ok, "%s word %zu: the next command was not served", shape.name, position);
            if (ok) ++served;
            else resync(bench, check, "after an unserved command");
            ++trials;
        }
    }
    std::printf("  %u check failures, the good command after each served %u times\n", trials, served);
    check.host_clean(host);
    check.finish();
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);

    // Take case names from the command line, or run every case
    std::set<std::string> only;
    for (int i = 1; i < argc; ++i)
        if (argv[i][0] != '+') only.insert(argv[i]);

    struct Case {
        const char* name;
        std::function<void(Bench&)> run;
    };
    std::vector<Case> cases = {
        {"fpga_registers", test_fpga_registers},
        {"block_window", test_block_window},
        {"reg_read_repeat", test_read_repeat},
        {"unknown_op", test_unknown_op},
        {"result_read_whole_records", test_results},
        {"result_stream_rate", test_stream_rate},
        {"result_fifo_full_drops_whole_records", test_result_fifo_full},
        {"core_reset_answers_status_2", test_core_reset_status},
        {"access_first_cycle_after_core_reset", test_access_after_core_reset},
        {"core_reset_during_access", test_core_reset_in_flight},
        {"core_reset_mid_record_gap", test_core_reset_gap},
        {"soft_core_reset_round_trip", test_soft_core_reset},
        {"heavy_back_pressure_mixed_traffic", test_back_pressure},
        {"fpga_regs_first_cycle_after_reset", test_fpga_regs_first_cycle},
        {"link_reset_loses_only_cut_record", test_link_reset_loses_cut_record},
        {"board_reset_drops_held_record", test_board_reset_drops_held_record},
        {"board_reset_mid_stream", test_board_reset_mid_traffic},
        {"link_reset_drops_cut_command", [](Bench& bench) { test_cut_command(bench, false); }},
        {"board_reset_drops_cut_command", [](Bench& bench) { test_cut_command(bench, true); }},
        {"clock_stop_during_receive", test_clock_stop_receive},
        {"clock_stop_during_transmit", test_clock_stop_transmit},
        {"short_txe_pulse_is_detected", test_short_txe_detected},
        {"clip_read_framing", test_clip_framing},
        {"clip_read_refusals", test_clip_refusals},
        {"clip_read_sdram_reset", test_clip_sdram_reset},
        {"clip_read_drops_stale_entries", test_clip_drops_stale_entries},
        {"clip_read_link_reset_at_chunk_ends", test_clip_link_reset_chunk_ends},
        {"clip_read_clock_stop", test_clip_clock_stop},
        {"clip_read_board_reset_mid_answer", test_clip_board_reset},
        {"clip_read_link_reset_in_handshake", test_clip_link_reset_handshake},
        {"clip_read_rate", test_clip_rate},
        {"clip_read_mixed_traffic", test_clip_mixed_traffic},
        {"cut_write_resent_once", test_cut_write_resent_once},
        {"new_process_after_last_tag", test_new_process_last_tag},
        {"copy_cleared_by_board_reset_only", test_copy_lifetime},
        {"board_reset_at_acknowledged_numbers", test_board_reset_acknowledged},
        {"acknowledged_stream_cuts", test_acknowledged_stream},
        {"bounded_wait_ends_stalled_response", test_bounded_waits},
        {"corrupted_command_not_executed", test_corrupted_command},
        {"check_failure_then_good_command", test_check_failure_then_good},
    };
    for (const std::string& name : only) {
        bool known = name == "model_checks" || name == "read_pending_at_reset_release";
        for (const Case& item : cases) known = known || name == item.name;
        if (!known) {
            std::printf("unknown case %s\n", name.c_str());
            ++failed;
        }
    }

    if (only.empty() || only.count("model_checks")) test_model_checks();

    // The first case brings the bench out of its board reset, so it always runs
    Bench bench;
    test_read_after_reset(bench);
    for (const Case& item : cases)
        if (only.empty() || only.count(item.name)) item.run(bench);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
