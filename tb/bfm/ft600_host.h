// FT600 host model

#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <utility>
#include <vector>

namespace bvm_tb {

struct Ft600Config {
    uint32_t seed = 1;
    unsigned txe_busy_percent = 0;
    unsigned txe_busy_min = 2;
    unsigned txe_busy_max = 6;
    unsigned rxf_gap_percent = 0;
    // Raise RXF# only in front of a command's first word, as at a USB packet
    // boundary when every command travels in a packet of its own
    bool rxf_gaps_between_commands = false;
};

struct ResultRecord {
    uint16_t sequence = 0;
    std::vector<uint32_t> words;
    bool complete = false;  // the check word arrived
    bool check_ok = false;  // and matched the words
};

// One chunk of a CLIP_READ answer
struct ClipChunk {
    uint8_t attempt = 0;
    uint8_t slot = 0;
    uint32_t offset = 0;
    unsigned length = 0;
    std::vector<uint32_t> words;
    bool complete = false;   // the check word arrived
    bool check_ok = false;   // and matched the words
    bool fields_ok = false;  // slot, offset and length are the ones expected next
};

// CRC-16 CCITT (0x1021) of one 16-bit word, as the bridge closes a record
inline uint16_t record_crc_step(uint16_t crc, uint16_t word) {
    uint16_t value = crc ^ word;
    for (int bit = 0; bit < 16; ++bit)
        value = static_cast<uint16_t>(value & 0x8000 ? (value << 1) ^ 0x1021 : value << 1);
    return value;
}

struct Response {
    uint8_t op = 0;
    uint8_t status = 0;
    uint8_t tag = 0;
    uint16_t header = 0;
    std::vector<uint16_t> command;  // the words sent, check word last
    uint16_t max_words = 0;
    uint16_t ack_seq = 0;
    uint16_t ack_flags = 0;
    uint16_t count = 0;
    std::vector<uint32_t> data;
    std::vector<ResultRecord> records;
    uint16_t clip_slot = 0;
    uint32_t clip_offset = 0;
    uint32_t clip_count = 0;
    std::vector<ClipChunk> chunks;
    bool refusal_check_ok = false;
    bool check_ok = false;  // the response's own check word arrived and matched
    bool has_epoch = false;
    uint8_t epoch = 0;      // from the e word of a RESULT_READ
    unsigned copies = 0;    // records dropped as copies of ones received before
    unsigned words = 0;
    bool done = false;
    uint64_t issue_cycle = 0;
    uint64_t header_cycle = 0;
    uint64_t done_cycle = 0;

    // Ended, checked and not refused, so that it answers its command
    bool whole() const {
        if (!done || status == 10) return false;
        if (op == 3) return true;
        if (op == 5 && status == 0) return true;
        return check_ok;
    }
};

struct Ft600Pins {
    bool wr_n = true;
    bool rd_n = true;
    bool oe_n = true;
    uint16_t data_o = 0;
    uint16_t data_oe = 0;
    uint8_t be_o = 0;
    uint8_t be_oe = 0;
};

struct Ft600Drive {
    uint16_t data_i = 0;
    uint8_t be_i = 0;
    bool txe_n = true;
    bool rxf_n = true;
};

// The FT600 chip side follows the 245 synchronous FIFO timing as modelled in
// the host protocol document: a word moves on a rising edge where WR# (or RD#
// with OE#) is low and TXE# (or RXF#) is low, and the chip drives the data
// bus in the cycle after an edge where it sampled OE# low, releasing it one
// cycle after OE# rises.
class Ft600Host {
  public:
    static constexpr uint16_t kFrameMark = 0xA55A;
    static constexpr uint16_t kEndWord = 0x5AA5;
    static constexpr uint16_t kChunkMark = 0xC33C;
    static constexpr unsigned kChunkWords = 512;

    explicit Ft600Host(const Ft600Config& config = Ft600Config())
        : config_(config), random_(config.seed) {
        if (config_.txe_busy_min < 2) config_.txe_busy_min = 2;
        if (config_.txe_busy_max < config_.txe_busy_min) config_.txe_busy_max = config_.txe_busy_min;
    }

    void configure(const Ft600Config& config) {
        unsigned min = config.txe_busy_min < 2 ? 2 : config.txe_busy_min;
        config_ = config;
        config_.txe_busy_min = min;
        if (config_.txe_busy_max < min) config_.txe_busy_max = min;
    }

    // Allow a TXE# high run of one cycle, which breaks the modelled timing
    void allow_short_txe(bool allow) { short_txe_ = allow; }

    // Ignore the FPGA pins while its board reset is asserted, because they
    // take their reset values only at the first clock edge in reset
    void set_device_reset(bool in_reset) { device_reset_ = in_reset; }

    // Chip side, at each clk_usb rising edge before the clock is raised
    void sample(const Ft600Pins& pins) {
        if (device_reset_) {
            oe_n_before_ = true;
            oe_n_last_ = true;
            chip_drove_ = false;
            ++cycle_;
            return;
        }

        bool bridge_drives = pins.data_oe != 0 || pins.be_oe != 0;

        if (pins.data_oe != 0 && pins.data_oe != 0xFFFF) fail("data output enables disagree");
        if ((pins.be_oe != 0) != (pins.data_oe != 0)) fail("BE and data output enables disagree");
        if (bridge_drives && chip_drove_) fail("bus contention: FPGA and FT600 both drive DATA");

        if (!pins.wr_n) {
            if (!bridge_drives) fail("WR# low while the FPGA does not drive DATA");
            if (!pins.oe_n) fail("WR# and OE# low together");
            if (!txe_n_) {
                if (pins.be_o != 0x3) fail("written word with BE other than 11");
                receive(pins.data_o);
            }
        }

        if (!pins.rd_n) {
            if (pins.oe_n) fail("RD# low while OE# is high");
            if (oe_n_last_) fail("RD# low in the first OE# cycle");
            if (!rxf_n_) {
                if (to_device_.empty()) fail("model error: RXF# low with no word");
                else {
                    to_device_.pop_front();
                    command_starts_.pop_front();
                }
            }
        }

        oe_n_before_ = oe_n_last_;
        oe_n_last_ = pins.oe_n;
        ++cycle_;
    }

    // Chip side, after the rising edge has been evaluated
    Ft600Drive drive(const Ft600Pins& pins) {
        Ft600Drive out;
        bool chip_drives = !oe_n_last_;
        chip_drove_ = chip_drives || !oe_n_before_;

        if (txe_busy_left_ > 0) {
            --txe_busy_left_;
            txe_n_ = true;
        } else if (percent(config_.txe_busy_percent) || hold_responses_) {
            unsigned min = short_txe_ ? 1 : config_.txe_busy_min;
            std::uniform_int_distribution<unsigned> run(min, config_.txe_busy_max);
            txe_busy_left_ = hold_responses_ ? 0 : run(random_) - 1;
            txe_n_ = true;
        } else {
            txe_n_ = false;
        }
        if (!txe_n_) ++txe_low_cycles_;

        bool gap = percent(config_.rxf_gap_percent);
        if (gap && config_.rxf_gaps_between_commands && !to_device_.empty() && !command_starts_.front())
            gap = false;
        rxf_n_ = to_device_.empty() || hold_commands_ || gap;

        uint16_t junk = static_cast<uint16_t>(random_());
        if (pins.data_oe != 0) {
            out.data_i = pins.data_o;
            out.be_i = pins.be_o;
        } else if (chip_drives) {
            out.data_i = to_device_.empty() ? junk : to_device_.front();
            out.be_i = 0x3;
        } else {
            out.data_i = junk;
            out.be_i = static_cast<uint8_t>(junk >> 14);
        }
        out.txe_n = txe_n_;
        out.rxf_n = rxf_n_;
        return out;
    }

    template <class Top>
    void sample(const Top* top) {
        sample(pins_of(top));
    }

    template <class Top>
    void drive(Top* top) {
        Ft600Drive out = drive(pins_of(top));
        top->usb_data_i = out.data_i;
        top->usb_be_i = out.be_i;
        top->usb_txe_n = out.txe_n;
        top->usb_rxf_n = out.rxf_n;
    }

    template <class Top>
    static Ft600Pins pins_of(const Top* top) {
        Ft600Pins pins;
        pins.wr_n = top->usb_wr_n;
        pins.rd_n = top->usb_rd_n;
        pins.oe_n = top->usb_oe_n;
        pins.data_o = top->usb_data_o;
        pins.data_oe = top->usb_data_oe;
        pins.be_o = top->usb_be_o;
        pins.be_oe = top->usb_be_oe;
        return pins;
    }

    // Host side commands; each returns a handle for response(). Every
    // command gets the next tag and its check word.
    int reg_read(uint16_t address) {
        int id = open(1);
        send(id, {command_word(1, id), address});
        return id;
    }

    int reg_write(uint16_t address, uint32_t value) {
        int id = open(2);
        send(id, {command_word(2, id), address, low(value), high(value)});
        return id;
    }

    // RESULT_READ that acknowledges the last record received whole, with the
    // epoch of the last e word parsed
    int result_read(uint16_t max_words) {
        uint16_t flags = static_cast<uint16_t>(epoch_ << 8 | (have_last_ ? 1 : 0));
        return result_read_ack(max_words, have_last_ ? last_seq_ : 0, flags);
    }

    // RESULT_READ with an acknowledgement of the caller's choice
    int result_read_ack(uint16_t max_words, uint16_t ack_seq, uint16_t ack_flags) {
        int id = open(3);
        Response& response = responses_[id];
        response.max_words = max_words;
        response.ack_seq = ack_seq;
        response.ack_flags = ack_flags;
        send(id, {command_word(3, id), max_words, ack_seq, ack_flags});
        return id;
    }

    int reg_read_repeat(uint16_t address, uint16_t count) {
        int id = open(4);
        responses_[id].count = count;
        send(id, {command_word(4, id), address, count});
        return id;
    }

    // CLIP_READ of count words of a slot from a word offset. Bits 31:20 of
    // offset and count go into the reserved bits of a2 and a4.
    int clip_read(uint16_t slot, uint32_t offset, uint32_t count) {
        int id = open(5);
        Response& response = responses_[id];
        response.clip_slot = slot;
        response.clip_offset = offset;
        response.clip_count = count;
        send(id, {command_word(5, id), slot, low(offset), high(offset), low(count), high(count)});
        return id;
    }

    // Probe of the resync when no register command was lost. It is never
    // answered from the bridge's copy and leaves the copy alone.
    int probe() { return reg_read_repeat(kFpgaIdAddress, 1); }

    // Send a command again with its own tag and words, as the resync does
    // for a REG_READ or REG_WRITE whose response was lost
    int resend(int id) {
        Response copy = responses_.at(static_cast<size_t>(id));
        int again = open(copy.op, copy.tag);
        Response& response = responses_[again];
        response.max_words = copy.max_words;
        response.ack_seq = copy.ack_seq;
        response.ack_flags = copy.ack_flags;
        response.count = copy.count;
        response.clip_slot = copy.clip_slot;
        response.clip_offset = copy.clip_offset;
        response.clip_count = copy.clip_count;
        response.command = copy.command;
        queue(copy.command);
        return again;
    }

    // Pass on a whole command that another host wrote, check word included,
    // keeping its tag, so that its answer is parsed and checked like one of ours
    int relay(const std::vector<uint16_t>& words) {
        uint8_t op = static_cast<uint8_t>(words.at(0) >> 12);
        int id = open(op, static_cast<uint8_t>(words[0]));
        Response& response = responses_[id];
        if (op == 3 && words.size() > 3) {
            response.max_words = words[1];
            response.ack_seq = words[2];
            response.ack_flags = words[3];
        }
        if (op == 4 && words.size() > 2) response.count = words[2];
        if (op == 5 && words.size() > 5) {
            response.clip_slot = words[1];
            response.clip_offset = words[2] | static_cast<uint32_t>(words[3]) << 16;
            response.clip_count = words[4] | static_cast<uint32_t>(words[5]) << 16;
        }
        response.command = words;
        queue(words);
        return id;
    }

    // Words of a command by its op, check word included, one for an op that
    // the bridge does not know
    static unsigned command_words(uint16_t first) {
        static const unsigned words[] = {1, 3, 5, 5, 4, 7};
        unsigned op = first >> 12;
        return op < 6 ? words[op] : 1;
    }

    // Words of a command with its check word appended
    static std::vector<uint16_t> with_check(std::vector<uint16_t> words) {
        uint16_t crc = 0xFFFF;
        for (uint16_t word : words) crc = record_crc_step(crc, word);
        words.push_back(crc);
        return words;
    }

    // Hand every word from the FPGA to a listener as well, before it is parsed
    void on_word(std::function<void(uint16_t)> listener) { listener_ = std::move(listener); }

    // A command word with an op that the bridge does not know, and its check word
    int unknown_op(uint8_t op) {
        int id = open(op);
        send(id, {command_word(op, id)});
        return id;
    }

    // Words that are not a command, for checking the parser
    void send_raw(const std::vector<uint16_t>& words) { queue(words); }

    const Response& response(int id) const { return responses_.at(static_cast<size_t>(id)); }
    bool done(int id) const { return responses_.at(static_cast<size_t>(id)).done; }
    bool idle() const { return pending_.empty() && to_device_.empty(); }
    size_t queued_words() const { return to_device_.size(); }
    int oldest_open() const { return pending_.empty() ? -1 : pending_.front(); }

    void hold_commands(bool hold) { hold_commands_ = hold; }
    void hold_responses(bool hold) { hold_responses_ = hold; }

    // Forget the open commands and responses but leave the words that the FT600
    // already holds, as a host that flushes its own side of the pipe does. The
    // acknowledgement state is kept.
    void abandon() {
        pending_.clear();
        parse_ = Parse::Header;
    }

    // Abandon, and take every word that arrives before the next command as
    // one to discard, as the resync does while it waits for a quiet link
    void discard() {
        abandon();
        discarding_ = true;
    }
    uint64_t discarded_words() const { return discarded_words_; }

    // Give up one open command, as a host that matches responses by tag does
    // when a link loss has dropped it
    void forget(int id) {
        for (auto it = pending_.begin(); it != pending_.end(); ++it) {
            if (*it != id) continue;
            if (it == pending_.begin()) parse_ = Parse::Header;
            pending_.erase(it);
            return;
        }
    }

    // Forget everything in flight, the FT600's words included
    void flush() {
        to_device_.clear();
        command_starts_.clear();
        pending_.clear();
        parse_ = Parse::Header;
    }

    // Start a new host process on the same FT600: its first tag, and no
    // record or epoch known yet
    void start_process(uint8_t first_tag) {
        abandon();
        next_tag_ = first_tag;
        have_last_ = false;
        have_epoch_ = false;
        epoch_ = 0;
    }

    uint8_t next_tag() const { return next_tag_; }

    // Take the next tag for a command that is built outside the model and relayed
    uint8_t take_tag() { return next_tag_++; }

    // Acknowledgement state of the result stream
    bool has_last_seq() const { return have_last_; }
    uint16_t last_seq() const { return last_seq_; }
    bool has_epoch() const { return have_epoch_; }
    uint8_t epoch() const { return epoch_; }
    unsigned board_resets_seen() const { return board_resets_seen_; }
    unsigned copies_dropped() const { return copies_dropped_; }

    uint64_t cycle() const { return cycle_; }
    const std::vector<std::string>& errors() const { return errors_; }
    void clear_errors() { errors_.clear(); }
    const std::vector<std::pair<uint16_t, uint16_t>>& gaps() const { return gaps_; }
    void clear_gaps() { gaps_.clear(); }
    uint64_t words_to_host() const { return words_to_host_; }
    uint64_t last_word_cycle() const { return last_word_cycle_; }
    uint64_t txe_low_cycles() const { return txe_low_cycles_; }

    // A record or response whose check word fails, or framing lost after it,
    // is expected where a short clock stop cuts a response. The parser then
    // drops the rest.
    void allow_check_failures(bool allow) { allow_check_failures_ = allow; }
    unsigned check_failures() const { return check_failures_; }

    void fail(const std::string& what) {
        char where[48];
        std::snprintf(where, sizeof where, "cycle %llu: ", static_cast<unsigned long long>(cycle_));
        errors_.push_back(where + what);
    }

    static constexpr uint16_t kFpgaIdAddress = 0x8000;
    static constexpr uint16_t kProtocolVersionAddress = 0x803C;
    static constexpr uint8_t kStatusUnknownOp = 3;
    static constexpr uint8_t kStatusCheckFailed = 10;
    static constexpr uint8_t kStatusAckRefused = 11;

  private:
    enum class Parse {
        Header, Fixed, ResponseCheck, Epoch, Mark, Sequence, RecordLow, RecordHigh, Check,
        ClipMark, ClipSlot, ClipOffset, ClipLength, ClipLow, ClipHigh, ClipCheck, Broken
    };

    static uint16_t low(uint32_t value) { return static_cast<uint16_t>(value); }
    static uint16_t high(uint32_t value) { return static_cast<uint16_t>(value >> 16); }

    uint16_t command_word(uint8_t op, int id) const {
        return static_cast<uint16_t>((op & 0xF) << 12 | (responses_[id].tag));
    }

    int open(uint8_t op) { return open(op, next_tag_++); }

    int open(uint8_t op, uint8_t tag) {
        discarding_ = false;
        Response response;
        response.op = op;
        response.tag = tag;
        response.issue_cycle = cycle_;
        responses_.push_back(response);
        int id = static_cast<int>(responses_.size() - 1);
        pending_.push_back(id);
        return id;
    }

    void send(int id, const std::vector<uint16_t>& words) {
        Response& response = responses_[id];
        response.command = with_check(words);
        queue(response.command);
    }

    void queue(const std::vector<uint16_t>& words) {
        bool start = true;
        for (uint16_t word : words) {
            to_device_.push_back(word);
            command_starts_.push_back(start);
            start = false;
        }
    }

    bool percent(unsigned chance) {
        if (chance == 0) return false;
        return random_() % 100 < chance;
    }

    void finish(Response& response) {
        response.done = true;
        response.done_cycle = cycle_;
        pending_.pop_front();
        parse_ = Parse::Header;
    }

    void check_failed(const char* what, uint16_t word, uint16_t expected) {
        ++check_failures_;
        if (allow_check_failures_) return;
        char text[128];
        std::snprintf(text, sizeof text, "%s: check word 0x%04x, expected 0x%04x", what, word, expected);
        fail(text);
    }

    // Record being parsed: the last of the response, or a copy that is dropped
    ResultRecord& record_in(Response& response) { return copy_ ? copy_record_ : response.records.back(); }

    // Parse one word from the FPGA against the oldest open command
    void receive(uint16_t word) {
        ++words_to_host_;
        last_word_cycle_ = cycle_;
        if (listener_) listener_(word);
        if (pending_.empty() && discarding_) {
            ++discarded_words_;
            return;
        }
        // A missed clock stop can leave an answer to a word taken as a command
        if (pending_.empty() && allow_check_failures_) {
            ++check_failures_;
            ++discarded_words_;
            return;
        }
        if (pending_.empty()) {
            char text[64];
            std::snprintf(text, sizeof text, "word 0x%04x with no command open", word);
            fail(text);
            return;
        }
        Response& response = responses_[pending_.front()];
        ++response.words;

        switch (parse_) {
            case Parse::Header: {
                uint8_t op = word >> 12;
                uint8_t tag = word & 0xFF;
                response.header = word;
                response.status = (word >> 8) & 0xF;
                response.header_cycle = cycle_;
                response_crc_ = record_crc_step(0xFFFF, word);
                if (op != response.op || tag != response.tag) {
                    // A missed clock stop can lose r0 or put a stray word in its place
                    if (allow_check_failures_) {
                        ++check_failures_;
                        parse_ = Parse::Broken;
                        break;
                    }
                    char text[96];
                    std::snprintf(text, sizeof text, "header 0x%04x, expected op %u tag 0x%02x", word,
                                  response.op, response.tag);
                    fail(text);
                }
                bool known = response.op >= 1 && response.op <= 5;
                if (!known && response.status != kStatusUnknownOp) fail("unknown op not answered with status 3");
                if (known && response.status == kStatusUnknownOp) fail("known op answered with status 3");
                if (response.status == kStatusAckRefused && response.op != 3)
                    fail("status 11 on a command other than RESULT_READ");
                if (!known || response.status == kStatusCheckFailed) {
                    parse_ = Parse::ResponseCheck;
                } else if (response.op == 5) {
                    clip_crc_ = response_crc_;
                    parse_ = response.status == 0 ? Parse::ClipMark : Parse::ResponseCheck;
                } else if (response.op == 3) {
                    parse_ = Parse::Epoch;
                } else {
                    fixed_left_ = response.op == 1 ? 2u : response.op == 4 ? 2u * response.count : 0u;
                    parse_ = fixed_left_ == 0 ? Parse::ResponseCheck : Parse::Fixed;
                }
                break;
            }
            case Parse::Fixed:
                response_crc_ = record_crc_step(response_crc_, word);
                if (fixed_left_ % 2 == 0) response.data.push_back(word);
                else response.data.back() |= static_cast<uint32_t>(word) << 16;
                if (--fixed_left_ == 0) parse_ = Parse::ResponseCheck;
                break;
            case Parse::ResponseCheck:
                response.check_ok = word == response_crc_;
                if (response.op == 5) response.refusal_check_ok = response.check_ok;
                if (!response.check_ok) {
                    char what[48];
                    std::snprintf(what, sizeof what, "response 0x%04x", response.header);
                    check_failed(what, word, response_crc_);
                }
                finish(response);
                break;
            case Parse::Epoch: {
                uint8_t epoch = static_cast<uint8_t>(word);
                if ((word >> 8) != 0) {
                    if (allow_check_failures_) {
                        ++check_failures_;
                        parse_ = Parse::Broken;
                        break;
                    }
                    fail("e word with bits 15:8 set");
                }
                response.has_epoch = true;
                response.epoch = epoch;
                // A new epoch means a board reset, after which no record is known
                if (have_epoch_ && epoch != epoch_) {
                    ++board_resets_seen_;
                    have_last_ = false;
                }
                have_epoch_ = true;
                epoch_ = epoch;
                parse_ = Parse::Mark;
                break;
            }
            case Parse::Mark:
                if (word == kEndWord) {
                    unsigned limit = response.max_words < 3 ? 3u : response.max_words;
                    if (response.words > limit) fail("RESULT_READ response longer than max_words");
                    finish(response);
                } else if (word == kFrameMark) {
                    record_crc_ = record_crc_step(0xFFFF, word);
                    parse_ = Parse::Sequence;
                } else if (allow_check_failures_) {
                    ++check_failures_;
                    parse_ = Parse::Broken;
                } else {
                    char text[64];
                    std::snprintf(text, sizeof text, "result framing lost at word 0x%04x", word);
                    fail(text);
                }
                break;
            case Parse::Sequence:
                record_crc_ = record_crc_step(record_crc_, word);
                check_sequence(word);
                if (copy_) copy_record_ = ResultRecord{word, {}};
                else response.records.push_back(ResultRecord{word, {}});
                record_left_ = 1;
                parse_ = Parse::RecordLow;
                break;
            case Parse::RecordLow:
                record_crc_ = record_crc_step(record_crc_, word);
                record_in(response).words.push_back(word);
                parse_ = Parse::RecordHigh;
                break;
            case Parse::RecordHigh: {
                ResultRecord& record = record_in(response);
                record_crc_ = record_crc_step(record_crc_, word);
                record.words.back() |= static_cast<uint32_t>(word) << 16;
                if (record.words.size() == 1) {
                    uint32_t header = record.words[0];
                    record_left_ = header & 0xFFF;
                    if ((header >> 24) != 0xB5 || record_left_ == 0) {
                        if (allow_check_failures_) {
                            ++check_failures_;
                            parse_ = Parse::Broken;
                            break;
                        }
                        fail((header >> 24) != 0xB5 ? "record header without 0xB5" : "record of length 0");
                    }
                }
                if (--record_left_ == 0) parse_ = Parse::Check;
                else parse_ = Parse::RecordLow;
                break;
            }
            case Parse::Check: {
                ResultRecord& record = record_in(response);
                record.complete = true;
                record.check_ok = word == record_crc_;
                parse_ = Parse::Mark;
                if (!record.check_ok) {
                    // The words after a failed check cannot be framed until the command is abandoned
                    parse_ = Parse::Broken;
                    char what[48];
                    std::snprintf(what, sizeof what, "record %u", record.sequence);
                    check_failed(what, word, record_crc_);
                } else if (copy_) {
                    ++response.copies;
                    ++copies_dropped_;
                } else {
                    if (gap_) gaps_.push_back({static_cast<uint16_t>(last_seq_ + 1), record.sequence});
                    last_seq_ = record.sequence;
                    have_last_ = true;
                }
                break;
            }
            case Parse::ClipMark: {
                unsigned chunks = clip_chunks(response);
                size_t index = response.chunks.size();
                if (index == chunks && word == kEndWord) {
                    unsigned expected = 2 + 5 * chunks + 2 * (response.clip_count & 0xFFFFF);
                    if (response.words != expected) {
                        char text[96];
                        std::snprintf(text, sizeof text, "CLIP_READ answer of %u words, expected %u",
                                      response.words, expected);
                        fail(text);
                    }
                    finish(response);
                } else if (index < chunks && word == kChunkMark) {
                    clip_crc_ = record_crc_step(0xFFFF, word);
                    response.chunks.push_back(ClipChunk());
                    parse_ = Parse::ClipSlot;
                } else {
                    ++check_failures_;
                    parse_ = Parse::Broken;
                    if (!allow_check_failures_) {
                        char text[96];
                        std::snprintf(text, sizeof text, "CLIP_READ framing lost at word 0x%04x after %zu of %u chunks",
                                      word, index, chunks);
                        fail(text);
                    }
                }
                break;
            }
            case Parse::ClipSlot: {
                ClipChunk& chunk = response.chunks.back();
                clip_crc_ = record_crc_step(clip_crc_, word);
                chunk.attempt = static_cast<uint8_t>(word >> 8);
                chunk.slot = static_cast<uint8_t>(word & 0xFF);
                parse_ = Parse::ClipOffset;
                break;
            }
            case Parse::ClipOffset:
                clip_crc_ = record_crc_step(clip_crc_, word);
                response.chunks.back().offset = word;
                parse_ = Parse::ClipLength;
                break;
            case Parse::ClipLength: {
                ClipChunk& chunk = response.chunks.back();
                clip_crc_ = record_crc_step(clip_crc_, word);
                chunk.offset |= static_cast<uint32_t>(word & 0xF) << 16;
                chunk.length = word >> 4;
                // Frame the data by the length that the command asked for, so
                // that a damaged length word costs this chunk only
                clip_left_ = 2 * clip_length(response, response.chunks.size() - 1);
                parse_ = Parse::ClipLow;
                break;
            }
            case Parse::ClipLow:
                clip_crc_ = record_crc_step(clip_crc_, word);
                response.chunks.back().words.push_back(word);
                parse_ = --clip_left_ == 0 ? Parse::ClipCheck : Parse::ClipHigh;
                break;
            case Parse::ClipHigh:
                clip_crc_ = record_crc_step(clip_crc_, word);
                response.chunks.back().words.back() |= static_cast<uint32_t>(word) << 16;
                parse_ = --clip_left_ == 0 ? Parse::ClipCheck : Parse::ClipLow;
                break;
            case Parse::ClipCheck: {
                size_t index = response.chunks.size() - 1;
                ClipChunk& chunk = response.chunks.back();
                chunk.complete = true;
                chunk.check_ok = word == clip_crc_;
                uint32_t offset = (response.clip_offset & 0xFFFFF) + static_cast<uint32_t>(kChunkWords * index);
                chunk.fields_ok = chunk.slot == (response.clip_slot & 0x1F) && chunk.offset == offset &&
                                  chunk.length == clip_length(response, index) &&
                                  (index == 0 || chunk.attempt == response.chunks[0].attempt);
                parse_ = Parse::ClipMark;
                if (!chunk.check_ok) {
                    parse_ = Parse::Broken;
                    char what[48];
                    std::snprintf(what, sizeof what, "CLIP_READ chunk %zu", index);
                    check_failed(what, word, clip_crc_);
                } else if (!chunk.fields_ok) {
                    // A chunk that passes its check but names the wrong words is never a cut
                    char text[128];
                    std::snprintf(text, sizeof text,
                                  "CLIP_READ chunk %zu: attempt 0x%02x slot 0x%02x offset %u length %u, expected "
                                  "slot %u offset %u length %u",
                                  index, chunk.attempt, chunk.slot, chunk.offset, chunk.length,
                                  response.clip_slot & 0x1F, offset, clip_length(response, index));
                    fail(text);
                    parse_ = Parse::Broken;
                }
                break;
            }
            case Parse::Broken:
                break;
        }
    }

    static unsigned clip_chunks(const Response& response) {
        return ((response.clip_count & 0xFFFFF) + kChunkWords - 1) / kChunkWords;
    }

    static unsigned clip_length(const Response& response, size_t index) {
        uint32_t left = (response.clip_count & 0xFFFFF) - static_cast<uint32_t>(kChunkWords * index);
        return left < kChunkWords ? left : kChunkWords;
    }

    // Judge a record's sequence number against the last one received whole.
    // A distance of 0 or of half the range and more is a copy. The gap counts
    // only once the record's check word has passed.
    void check_sequence(uint16_t sequence) {
        copy_ = false;
        gap_ = false;
        if (!have_last_) return;
        uint16_t distance = static_cast<uint16_t>(sequence - last_seq_);
        copy_ = distance == 0 || distance >= 32768;
        gap_ = !copy_ && distance > 1;
    }

    uint16_t record_crc_ = 0xFFFF;
    uint16_t response_crc_ = 0xFFFF;
    uint16_t clip_crc_ = 0xFFFF;
    unsigned clip_left_ = 0;
    unsigned check_failures_ = 0;
    bool allow_check_failures_ = false;

    Ft600Config config_;
    std::mt19937 random_;
    bool short_txe_ = false;
    bool device_reset_ = false;

    std::deque<uint16_t> to_device_;
    std::deque<bool> command_starts_;
    bool hold_commands_ = false;
    bool hold_responses_ = false;
    bool txe_n_ = true;
    bool rxf_n_ = true;
    unsigned txe_busy_left_ = 0;
    bool oe_n_last_ = true;
    bool oe_n_before_ = true;
    bool chip_drove_ = false;

    std::vector<Response> responses_;
    std::deque<int> pending_;
    uint8_t next_tag_ = 0x10;
    Parse parse_ = Parse::Header;
    unsigned fixed_left_ = 0;
    unsigned record_left_ = 0;

    // Acknowledged result stream
    bool have_last_ = false;
    uint16_t last_seq_ = 0;
    bool have_epoch_ = false;
    uint8_t epoch_ = 0;
    bool copy_ = false;
    bool gap_ = false;
    ResultRecord copy_record_;
    unsigned board_resets_seen_ = 0;
    unsigned copies_dropped_ = 0;
    std::vector<std::pair<uint16_t, uint16_t>> gaps_;

    bool discarding_ = false;
    uint64_t discarded_words_ = 0;

    std::function<void(uint16_t)> listener_;
    uint64_t cycle_ = 0;
    uint64_t words_to_host_ = 0;
    uint64_t last_word_cycle_ = 0;
    uint64_t txe_low_cycles_ = 0;
    std::vector<std::string> errors_;
};

// Words of one slot range gathered over one or more CLIP_READ answers. The
// host keeps every chunk that passed its check with the expected fields, and
// after a cut asks again from the first missing offset to the end.
class ClipTransfer {
  public:
    ClipTransfer(uint16_t slot, uint32_t offset, uint32_t count)
        : slot_(slot), offset_(offset), count_(count), words_(count), have_(count, false), missing_(count) {}

    uint16_t slot() const { return slot_; }
    bool complete() const { return missing_ == 0; }
    uint32_t missing() const { return missing_; }

    uint32_t next_offset() const {
        for (uint32_t index = 0; index < count_; ++index)
            if (!have_[index]) return offset_ + index;
        return offset_ + count_;
    }

    uint32_t next_count() const { return offset_ + count_ - next_offset(); }

    // Keep the good chunks of an answer, which may be cut; returns how many
    unsigned keep(const Response& response) {
        unsigned kept = 0;
        for (const ClipChunk& chunk : response.chunks) {
            if (!chunk.complete || !chunk.check_ok || !chunk.fields_ok) break;
            if (chunk.offset < offset_ || chunk.offset + chunk.length > offset_ + count_) break;
            if (!have_attempt_) {
                attempt_ = chunk.attempt;
                have_attempt_ = true;
            } else if (chunk.attempt != attempt_) {
                ++attempt_changes_;
                break;
            }
            for (unsigned index = 0; index < chunk.length; ++index) {
                uint32_t position = chunk.offset - offset_ + index;
                words_[position] = chunk.words[index];
                if (!have_[position]) --missing_;
                have_[position] = true;
            }
            ++kept;
        }
        chunks_kept_ += kept;
        return kept;
    }

    bool have(uint32_t offset) const { return have_.at(offset - offset_); }
    uint32_t word(uint32_t offset) const { return words_.at(offset - offset_); }
    uint8_t attempt() const { return attempt_; }
    unsigned attempt_changes() const { return attempt_changes_; }
    unsigned chunks_kept() const { return chunks_kept_; }

  private:
    uint16_t slot_;
    uint32_t offset_;
    uint32_t count_;
    std::vector<uint32_t> words_;
    std::vector<bool> have_;
    uint32_t missing_;
    bool have_attempt_ = false;
    uint8_t attempt_ = 0;
    unsigned attempt_changes_ = 0;
    unsigned chunks_kept_ = 0;
};

}  // namespace bvm_tb
