// SDR SDRAM model

#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <string>
#include <vector>

namespace bfm {

// Assumed typical figures for a 133 MHz, CAS latency 3, 512 Mbit x32 part
//
// | Figure | Value      | Rule                                   |
// |--------|------------|----------------------------------------|
// | tCK    | 7.5 ns     | clock period                           |
// | CL     | 3 tCK      | READ to first data                     |
// | tRCD   | 20 ns      | ACT to READ or WRITE, same bank        |
// | tRP    | 20 ns      | PRE to ACT or REF                      |
// | tRAS   | 45 ns      | ACT to PRE, minimum                    |
// | tRASmax| 100 us     | ACT to PRE, maximum                    |
// | tRC    | 67.5 ns    | ACT to ACT, same bank                  |
// | tRRD   | 15 ns      | ACT to ACT, other bank                 |
// | tWR    | 15 ns      | last write data to PRE                 |
// | tRFC   | 70 ns      | REF to ACT or REF                      |
// | tMRD   | 2 tCK      | MRS to next command                    |
// | tXSR   | 75 ns      | self-refresh exit to first command     |
// | tREFI  | 7.8125 us  | REF to REF (8192 per 64 ms)            |
// | tINIT  | 100 us     | stable clock and CKE before PRE all    |
struct SdramTiming {
    uint64_t tck_ps     = 7500;
    int      cas        = 3;
    uint64_t trcd_ps    = 20000;
    uint64_t trp_ps     = 20000;
    uint64_t tras_ps    = 45000;
    uint64_t tras_max_ps = 100000000;
    uint64_t trc_ps     = 67500;
    uint64_t trrd_ps    = 15000;
    uint64_t twr_ps     = 15000;
    uint64_t trfc_ps    = 70000;
    int      tmrd_ck    = 2;
    uint64_t txsr_ps    = 75000;
    uint64_t trefi_ps   = 7812500;
    uint64_t tinit_ps   = 100000000;
};

struct SdramPins {
    bool     cke   = false;
    bool     cs_n  = true;
    bool     ras_n = true;
    bool     cas_n = true;
    bool     we_n  = true;
    uint32_t ba    = 0;
    uint32_t a     = 0;
    uint32_t dqm   = 0xF;
    uint32_t dq    = 0;
    uint32_t dq_oe = 0;
};

// Board and array faults, planted one at a time. Address lines 0 to 12 are
// A0 to A12 and lines 13 and 14 are BA0 and BA1. Two shorted lines both carry
// the AND of what is driven on them. A flipped cell stores the inverse of the
// bit written to it.
enum class FaultLines { NONE, DQ, ADDRESS, DQM, CELL };
enum class FaultKind { STUCK_LOW, STUCK_HIGH, SHORT, FLIP };

struct SdramFault {
    FaultLines lines = FaultLines::NONE;
    FaultKind kind = FaultKind::STUCK_LOW;
    int      line = 0;
    int      other = 0;
    // Word address of a flipped cell, in the model's {row, bank, column} order
    uint32_t address = 0;

    std::string name() const {
        static const char* const group[] = {"no fault", "DQ", "address line", "DQM", "cell"};
        std::string text = group[static_cast<int>(lines)];
        if (lines == FaultLines::NONE) return text;
        if (lines == FaultLines::CELL) {
            char at[16];
            std::snprintf(at, sizeof at, " %06x", address);
            return text + at + " bit " + std::to_string(line) + " flipped";
        }
        text += " " + std::to_string(line);
        if (kind == FaultKind::SHORT) return text + " shorted to " + std::to_string(other);
        return text + (kind == FaultKind::STUCK_LOW ? " stuck at 0" : " stuck at 1");
    }
};

constexpr int ADDRESS_LINES = 15;
constexpr int BANK_LINE_0 = 13;

// The SELF REFRESH command is a REF with CKE taken low in the same edge
inline bool self_refresh_command(const SdramPins& p) {
    return !p.cke && !p.cs_n && !p.ras_n && !p.cas_n && p.we_n;
}

// Frame store words that name their own slot and address. The 27-bit payload
// {id[6:0], address[19:0]} is split into three 9-bit fields, and each field is
// carried as a legal luma code of 64 + field, sample 0 in bits 9:0.
constexpr uint32_t SLOT_WORDS = 691200;

inline uint32_t encoded_word(uint32_t id, uint32_t address) {
    const uint32_t payload = (id & 0x7Fu) << 20 | (address & 0xFFFFFu);
    return (64 + (payload & 0x1FFu)) | (64 + ((payload >> 9) & 0x1FFu)) << 10 |
           (64 + ((payload >> 18) & 0x1FFu)) << 20;
}

// Give back {id, address} of an encoded word, or false for any other word
inline bool decode_word(uint32_t word, uint32_t& id, uint32_t& address) {
    uint32_t payload = 0;
    for (int i = 0; i < 3; ++i) {
        const uint32_t sample = (word >> (10 * i)) & 0x3FFu;
        if (sample < 64 || sample > 575) return false;
        payload |= (sample - 64) << (9 * i);
    }
    if (word >> 30) return false;
    id = payload >> 20;
    address = payload & 0xFFFFFu;
    return true;
}

// Read the pins of any Verilated top with the sdr_* port names
template <class Top>
SdramPins sdram_pins(const Top* top) {
    SdramPins p;
    p.cke   = top->sdr_cke;
    p.cs_n  = top->sdr_cs_n;
    p.ras_n = top->sdr_ras_n;
    p.cas_n = top->sdr_cas_n;
    p.we_n  = top->sdr_we_n;
    p.ba    = top->sdr_ba;
    p.a     = top->sdr_a;
    p.dqm   = top->sdr_dqm;
    p.dq    = top->sdr_dq_o;
    p.dq_oe = top->sdr_dq_oe;
    return p;
}

class SdramModel {
public:
    static constexpr uint32_t WORDS = 1u << 24;
    static constexpr int BANKS = 4;

    explicit SdramModel(const SdramTiming& timing = SdramTiming(), uint32_t seed = 1)
        : t_(timing), memory_(WORDS, 0), random_(seed ? seed : 1) {
        restart(0);
    }

    // Take the pins as the DUT drives them, at step 1 of a rising edge
    void sample(const SdramPins& pins, uint64_t now_ps) {
        close_edge();

        // Start the power-up wait again after a gap of more than two clock periods, a stopped clock
        if (edge_ != 0 && now_ps - now_ > 2 * t_.tck_ps) clock_since_ = now_ps;

        now_ = now_ps;
        ++edge_;

        SdramPins p = pins;
        p.dqm = faulted_dqm(p.dqm);
        const bool cke_before = cke_prev_;
        cke_prev_ = p.cke;

        if (!p.cke) {
            if (cke_before && self_refresh_command(p) && !self_refresh_) {
                enter_self_refresh();
            } else if (!self_refresh_ && init_step_ != INIT_WAIT && !cke_flagged_) {
                cke_flagged_ = true;
                violation("CKE", "CKE low outside self-refresh");
            }
            cke_since_ = UNSET;
            return;
        }
        cke_flagged_ = false;
        if (self_refresh_) leave_self_refresh();
        if (cke_since_ == UNSET) cke_since_ = now_;
        dqm_prev_ = dqm_now_;
        dqm_now_ = p.dqm;

        check_open_rows();
        check_refresh_gap();
        take_write_data(p);
        check_contention(p);

        if (p.cs_n) return;
        unsigned cmd = (p.ras_n << 2) | (p.cas_n << 1) | p.we_n;
        if (cmd != 0b111) {
            mark_busy(edge_, 1);
            check_min(exit_, t_.txsr_ps, "tXSR");
        }
        switch (cmd) {
            case 0b111: break;
            case 0b011: command_activate(faulted_address(p)); break;
            case 0b101: command_read(faulted_address(p)); break;
            case 0b100: command_write(faulted_address(p)); break;
            case 0b010: command_precharge(faulted_address(p)); break;
            case 0b001: command_refresh(); break;
            case 0b000: command_mode(p); break;
            default:    violation("burst terminate", "not supported by this controller"); break;
        }
    }

    // Give the value the DUT input register takes at the next edge, at step 3
    uint32_t drive() {
        uint64_t next = edge_ + 1;
        auto it = read_out_.find(next);
        driving_prev_ = driving_now_;
        driving_now_ = false;
        // Idle bus and masked bytes read as noise, so a capture at the wrong edge is caught
        bus_ = next_random();
        if (it != read_out_.end()) {
            uint32_t keep = 0;
            for (int i = 0; i < 4; ++i)
                if (!(dqm_prev_ & (1u << i))) keep |= 0xFFu << (8 * i);
            if (!capture_fails) bus_ = (it->second.value & keep) | (bus_ & ~keep);
            driving_now_ = (keep != 0);
            read_out_.erase(it);
        }
        bus_ = faulted_dq(bus_);
        return bus_;
    }

    // Check the initialization again after a controller reset, which loses the
    // contents. A part in self-refresh stays there until CKE rises.
    void controller_reset() { restart(now_); }

    // Step the pin clock between two edges. The part must be in self-refresh.
    void clock_step() {
        ++clock_steps_;
        if (!self_refresh_) {
            violation("clock step", "pin clock stepped outside self-refresh");
            return;
        }
        step_edge_ = edge_;
    }

    // Take a mode register set that no command asked for, as a part does when
    // it samples the command pins in mid-transition. Only the CAS latency is
    // taken from the value.
    void take_stray_mode_register(uint32_t value) {
        ++stray_modes_;
        cas_ = static_cast<int>((value >> 4) & 7);
    }

    // Read data outside the capture window, as at a failing pin clock phase
    bool capture_fails = false;

    // Plant one fault, replacing any other
    void plant(const SdramFault& fault) { fault_ = fault; }
    void clear_fault() { fault_ = SdramFault(); }
    const SdramFault& fault() const { return fault_; }

    // Direct access for testbench checks
    uint32_t peek(uint32_t word_address) const { return memory_[word_address & (WORDS - 1)]; }
    void poke(uint32_t word_address, uint32_t value) { memory_[word_address & (WORDS - 1)] = value; }

    // Fill the first words of a slot by backdoor with encoded {slot, address} words
    void fill_slot(uint32_t slot, uint32_t words = SLOT_WORDS) {
        const uint32_t base = slot * SLOT_WORDS;
        for (uint32_t a = 0; a < words && base + a < WORDS; ++a) memory_[base + a] = encoded_word(slot, a);
    }

    // Name the client of a READ that the controller issues now. The READ
    // reaches the pins a few edges later, and the model pairs the two in order.
    void note_read(bool for_block_reader) { read_notes_.push_back({edge_, for_block_reader}); }

    // Without notes, a READ is taken as the block reader's while this window is open
    bool block_read_window = false;

    // Flip bits of one word on the block reader's reads only. Other clients,
    // and the memory itself, see the stored value.
    void corrupt_block_reads(uint32_t word_address, uint32_t flip) {
        fault_address_ = word_address & (WORDS - 1);
        fault_flip_ = flip;
    }
    void clear_corruption() { fault_flip_ = 0; }
    uint64_t corrupted_reads() const { return corrupted_reads_; }
    uint64_t block_reads() const { return block_reads_; }
    uint64_t other_reads() const { return other_reads_; }
    // READs that found no note although notes are in use
    uint64_t unnoted_reads() const { return unnoted_reads_; }

    uint64_t violations() const { return violation_count_; }
    const std::map<std::string, uint64_t>& violation_kinds() const { return kinds_; }
    uint64_t refreshes() const { return refresh_count_; }
    uint64_t data_edges() const { return data_edges_; }
    uint64_t read_words() const { return read_words_; }
    uint64_t write_words() const { return write_words_; }
    uint64_t activates() const { return activate_count_; }
    uint64_t precharges() const { return precharge_count_; }
    uint64_t mode_sets() const { return mode_count_; }
    uint64_t edges() const { return edge_; }
    // Edges with data on DQ, a command, or an activate, precharge or refresh not yet complete
    uint64_t busy_edges() const { return busy_edges_; }
    bool initialized() const { return init_step_ == INIT_DONE; }
    int cas_latency() const { return cas_; }
    // Longest time without a REF, with self-refresh counted as refreshing
    uint64_t longest_refresh_gap_ps() const { return longest_gap_; }
    const std::vector<uint64_t>& refresh_times() const { return refresh_times_; }

    bool in_self_refresh() const { return self_refresh_; }
    uint64_t self_refreshes() const { return self_refresh_count_; }
    uint64_t clock_steps() const { return clock_steps_; }
    uint64_t stray_mode_sets() const { return stray_modes_; }

    // Print the first few violations as they happen
    int verbose_limit = 10;

private:
    static constexpr uint64_t UNSET = ~0ull;
    enum InitStep { INIT_WAIT, INIT_PRECHARGED, INIT_REFRESHED, INIT_DONE };

    struct Bank {
        bool     open = false;
        uint32_t row = 0;
        uint64_t t_act = UNSET;
        uint64_t t_pre = UNSET;
        uint64_t t_write_end = UNSET;
        bool     ras_max_flagged = false;
    };

    struct ReadWord {
        uint32_t value;
    };

    struct ReadNote {
        uint64_t edge;
        bool     block;
    };

    // A READ reaches the pins a few edges after the controller issues it (five
    // in the speed bridge testbench), and READs are eight edges apart, so a
    // note older than six edges is stale
    static constexpr uint64_t NOTE_AGE_MAX = 6;

    SdramTiming t_;
    std::vector<uint32_t> memory_;
    uint32_t random_;
    std::array<Bank, BANKS> bank_{};
    std::map<uint64_t, ReadWord> read_out_;
    std::deque<ReadNote> read_notes_;
    bool notes_in_use_ = false;
    uint32_t fault_address_ = 0;
    uint32_t fault_flip_ = 0;
    uint64_t corrupted_reads_ = 0;
    uint64_t block_reads_ = 0;
    uint64_t other_reads_ = 0;
    uint64_t unnoted_reads_ = 0;
    SdramFault fault_;

    uint64_t now_ = 0;
    uint64_t edge_ = 0;
    uint64_t cke_since_ = UNSET;
    uint64_t clock_since_ = 0;
    bool     cke_prev_ = false;
    bool     cke_flagged_ = false;
    uint64_t wait_from_ = 0;
    InitStep init_step_ = INIT_WAIT;
    int      init_refreshes_ = 0;
    int      burst_length_ = 0;
    int      cas_ = 0;

    uint64_t t_act_any_ = UNSET;
    uint64_t t_ref_ = UNSET;
    uint64_t t_mrs_edge_ = UNSET;
    bool     gap_flagged_ = false;

    // Self-refresh
    bool     self_refresh_ = false;
    uint64_t entry_ = UNSET;
    uint64_t exit_ = UNSET;
    uint64_t step_edge_ = UNSET;
    uint64_t self_refresh_count_ = 0;
    uint64_t clock_steps_ = 0;
    uint64_t stray_modes_ = 0;

    // Bursts in progress
    int      write_left_ = 0;
    uint32_t write_bank_ = 0;
    uint32_t write_row_ = 0;
    uint32_t write_col_ = 0;
    uint64_t read_end_edge_ = 0;
    uint32_t read_bank_ = 0;
    bool     read_active_ = false;

    uint32_t dqm_now_ = 0xF;
    uint32_t dqm_prev_ = 0xF;
    bool     driving_now_ = false;
    bool     driving_prev_ = false;
    uint32_t bus_ = 0;

    uint64_t violation_count_ = 0;
    std::map<std::string, uint64_t> kinds_;
    uint64_t refresh_count_ = 0;
    uint64_t data_edges_ = 0;
    uint64_t read_words_ = 0;
    uint64_t write_words_ = 0;
    uint64_t activate_count_ = 0;
    uint64_t precharge_count_ = 0;
    uint64_t mode_count_ = 0;
    uint64_t busy_edges_ = 0;
    std::array<bool, 32> busy_mark_{};
    uint64_t longest_gap_ = 0;
    std::vector<uint64_t> refresh_times_;

    // Count the edge just ended as busy if anything marked it
    void close_edge() {
        bool& mark = busy_mark_[edge_ % busy_mark_.size()];
        if (mark) ++busy_edges_;
        mark = false;
    }

    void mark_busy(uint64_t from, uint64_t count) {
        for (uint64_t e = from; e < from + count; ++e) busy_mark_[e % busy_mark_.size()] = true;
    }

    uint64_t window(uint64_t ps) const { return (ps + t_.tck_ps - 1) / t_.tck_ps; }

    uint32_t next_random() {
        random_ ^= random_ << 13;
        random_ ^= random_ >> 17;
        random_ ^= random_ << 5;
        return random_;
    }

    void restart(uint64_t at) {
        for (auto& b : bank_) b = Bank();
        read_out_.clear();
        init_step_ = INIT_WAIT;
        init_refreshes_ = 0;
        wait_from_ = at;
        t_act_any_ = t_ref_ = t_mrs_edge_ = UNSET;
        gap_flagged_ = false;
        write_left_ = 0;
        read_active_ = false;
    }

    // Apply a stuck or shorted line of one group to the value on its lines
    uint32_t faulted_lines(FaultLines lines, uint32_t value) const {
        if (fault_.lines != lines) return value;
        const uint32_t bit = 1u << fault_.line;
        const uint32_t pair = bit | 1u << fault_.other;
        switch (fault_.kind) {
            case FaultKind::STUCK_LOW: return value & ~bit;
            case FaultKind::STUCK_HIGH: return value | bit;
            case FaultKind::SHORT: return (value & pair) == pair ? value : value & ~pair;
            case FaultKind::FLIP: break;
        }
        return value;
    }

    uint32_t faulted_dq(uint32_t value) const { return faulted_lines(FaultLines::DQ, value); }
    uint32_t faulted_dqm(uint32_t value) const { return faulted_lines(FaultLines::DQM, value) & 0xF; }

    // Address faults reach the row of an activate, the column of a READ or
    // WRITE and the bank of every bank command. The mode register and the
    // precharge-all bit are taken as driven, so that the part stays in its
    // BL=8 CL=3 mode and a fault shows as a wrong location.
    SdramPins faulted_address(const SdramPins& pins) const {
        SdramPins p = pins;
        const uint32_t lines = (p.a & 0x1FFFu) | (p.ba & 3u) << BANK_LINE_0;
        const uint32_t faulted = faulted_lines(FaultLines::ADDRESS, lines);
        p.ba = faulted >> BANK_LINE_0 & 3u;
        const bool activate = !p.ras_n && p.cas_n && p.we_n;
        const uint32_t reach = activate ? 0x1FFFu : !p.cas_n ? 0x1FFu : 0u;
        p.a = (p.a & ~reach) | (faulted & reach);
        return p;
    }

    uint32_t stored_value(uint32_t address, uint32_t value) const {
        if (fault_.lines == FaultLines::CELL && address == (fault_.address & (WORDS - 1)))
            return value ^ (1u << fault_.line);
        return value;
    }

    void violation(const std::string& kind, const std::string& detail) {
        ++violation_count_;
        ++kinds_[kind];
        if (violation_count_ <= static_cast<uint64_t>(verbose_limit))
            std::printf("sdram model: %s at %.3f us: %s\n", kind.c_str(), now_ / 1e6, detail.c_str());
    }

    bool since(uint64_t then, uint64_t min_ps) const { return then == UNSET || now_ - then >= min_ps; }

    void check_min(uint64_t then, uint64_t min_ps, const char* kind) {
        if (!since(then, min_ps)) {
            char text[96];
            std::snprintf(text, sizeof text, "%.1f ns, needs %.1f ns", (now_ - then) / 1e3, min_ps / 1e3);
            violation(kind, text);
        }
    }

    void check_mrd() {
        if (t_mrs_edge_ != UNSET && edge_ - t_mrs_edge_ < static_cast<uint64_t>(t_.tmrd_ck))
            violation("tMRD", "command too soon after mode register set");
    }

    bool require_init(const char* command) {
        if (init_step_ == INIT_DONE) return true;
        violation("initialization", std::string(command) + " before the mode register is set");
        return false;
    }

    void check_open_rows() {
        for (int b = 0; b < BANKS; ++b) {
            Bank& k = bank_[b];
            if (k.open && !k.ras_max_flagged && now_ - k.t_act > t_.tras_max_ps) {
                k.ras_max_flagged = true;
                violation("tRAS max", "row open too long in bank " + std::to_string(b));
            }
        }
    }

    void check_refresh_gap() {
        if (init_step_ != INIT_DONE || t_ref_ == UNSET || gap_flagged_) return;
        if (now_ - t_ref_ > t_.trefi_ps) {
            gap_flagged_ = true;
            violation("refresh interval", "no refresh within 7.8125 us");
        }
    }

    // Count a refresh, or the start of self-refresh, and the gap before it
    void note_refresh() {
        if (init_step_ == INIT_DONE) {
            ++refresh_count_;
            refresh_times_.push_back(now_);
            if (t_ref_ != UNSET && now_ - t_ref_ > longest_gap_) longest_gap_ = now_ - t_ref_;
        }
        t_ref_ = now_;
        gap_flagged_ = false;
    }

    void check_contention(const SdramPins& p) {
        if (p.dq_oe != 0 && (driving_now_ || driving_prev_))
            violation("bus contention", "DQ driven while read data is on the bus");
    }

    void take_write_data(const SdramPins& p) {
        if (write_left_ == 0) return;
        uint32_t address = (write_row_ << 11) | (write_bank_ << 9) | write_col_;
        uint32_t keep = 0;
        for (int i = 0; i < 4; ++i)
            if (p.dqm & (1u << i)) keep |= 0xFFu << (8 * i);
        if ((p.dq_oe | keep) != 0xFFFFFFFFu) violation("write data", "DQ not driven during a write burst");
        memory_[address] = (memory_[address] & keep) | (stored_value(address, faulted_dq(p.dq)) & ~keep);
        ++write_words_;
        ++data_edges_;
        mark_busy(edge_, 1);
        write_col_ = (write_col_ & ~7u) | ((write_col_ + 1) & 7u);
        if (--write_left_ == 0) bank_[write_bank_].t_write_end = now_;
    }

    bool read_running() const { return read_active_ && read_end_edge_ > edge_ + cas_ - 1; }

    void end_bursts(const char* by) {
        if (write_left_ != 0) {
            violation("burst interrupted", std::string("write burst cut by ") + by);
            bank_[write_bank_].t_write_end = now_ - t_.tck_ps;
            write_left_ = 0;
        }
        if (read_running()) violation("burst interrupted", std::string("read burst cut by ") + by);
    }

    // Enter self-refresh: every bank idle and every burst over
    void enter_self_refresh() {
        if (init_step_ != INIT_DONE) violation("self-refresh", "entered before the initialization has ended");
        check_mrd();
        for (int b = 0; b < BANKS; ++b) {
            if (bank_[b].open) violation("self-refresh", "entered with bank " + std::to_string(b) + " open");
            check_min(bank_[b].t_pre, t_.trp_ps, "tRP");
        }
        check_min(t_ref_, t_.trfc_ps, "tRFC");
        check_min(exit_, t_.txsr_ps, "tXSR");
        if (write_left_ != 0 || read_running()) violation("self-refresh", "entered during a burst");
        write_left_ = 0;
        read_active_ = false;
        mark_busy(edge_, 1);
        note_refresh();
        self_refresh_ = true;
        entry_ = now_;
        step_edge_ = UNSET;
        ++self_refresh_count_;
    }

    // Leave self-refresh on the edge that takes CKE high. The part refreshed
    // itself until now, so the refresh interval runs from here.
    void leave_self_refresh() {
        self_refresh_ = false;
        check_min(entry_, t_.tras_ps, "self-refresh tRAS");
        if (step_edge_ != UNSET && step_edge_ + 1 == edge_)
            violation("clock step", "CKE high on the first edge after a pin clock step");
        exit_ = now_;
        if (t_ref_ != UNSET) t_ref_ = now_;
        gap_flagged_ = false;
    }

    void command_activate(const SdramPins& p) {
        if (!require_init("ACT")) return;
        Bank& k = bank_[p.ba];
        if (k.open) violation("activate open bank", "bank " + std::to_string(p.ba));
        check_min(k.t_pre, t_.trp_ps, "tRP");
        check_min(k.t_act, t_.trc_ps, "tRC");
        check_min(t_act_any_, t_.trrd_ps, "tRRD");
        check_min(t_ref_, t_.trfc_ps, "tRFC");
        check_mrd();
        k.open = true;
        k.row = p.a & 0x1FFF;
        k.t_act = now_;
        k.ras_max_flagged = false;
        t_act_any_ = now_;
        ++activate_count_;
        mark_busy(edge_, window(t_.trcd_ps));
    }

    bool column_checks(const SdramPins& p, const char* command) {
        if (!require_init(command)) return false;
        Bank& k = bank_[p.ba];
        if (!k.open) {
            violation("closed row", std::string(command) + " to idle bank " + std::to_string(p.ba));
            return false;
        }
        check_min(k.t_act, t_.trcd_ps, "tRCD");
        check_mrd();
        if (p.a & (1u << 10)) violation("auto precharge", "not supported by this controller");
        end_bursts(command);
        return true;
    }

    // Pair a READ on the pins with the oldest note that is not stale
    bool read_for_block() {
        if (!read_notes_.empty()) notes_in_use_ = true;
        while (!read_notes_.empty() && edge_ - read_notes_.front().edge > NOTE_AGE_MAX) read_notes_.pop_front();
        if (read_notes_.empty()) {
            if (notes_in_use_) ++unnoted_reads_;
            return block_read_window;
        }
        const bool block = read_notes_.front().block;
        read_notes_.pop_front();
        return block;
    }

    void command_read(const SdramPins& p) {
        if (!column_checks(p, "READ")) return;
        Bank& k = bank_[p.ba];
        uint32_t col = p.a & 0x1FF;
        const bool block = read_for_block();
        ++(block ? block_reads_ : other_reads_);
        for (int i = 0; i < burst_length_; ++i) {
            uint32_t c = (col & ~7u) | ((col + i) & 7u);
            uint32_t address = (k.row << 11) | (p.ba << 9) | c;
            uint64_t at = edge_ + cas_ + i;
            uint32_t value = memory_[address];
            if (block && fault_flip_ != 0 && address == fault_address_) {
                value ^= fault_flip_;
                ++corrupted_reads_;
            }
            read_out_[at] = ReadWord{value};
            ++read_words_;
            ++data_edges_;
            mark_busy(at, 1);
        }
        read_active_ = true;
        read_bank_ = p.ba;
        read_end_edge_ = edge_ + cas_ + burst_length_ - 1;
    }

    void command_write(const SdramPins& p) {
        if (!column_checks(p, "WRITE")) return;
        write_left_ = burst_length_;
        write_bank_ = p.ba;
        write_row_ = bank_[p.ba].row;
        write_col_ = p.a & 0x1FF;
        take_write_data(p);
    }

    void precharge_bank(int b) {
        Bank& k = bank_[b];
        if (k.open) {
            check_min(k.t_act, t_.tras_ps, "tRAS");
            if (k.t_write_end != UNSET) check_min(k.t_write_end, t_.twr_ps, "tWR");
        }
        if (write_left_ != 0 && static_cast<int>(write_bank_) == b)
            violation("burst interrupted", "write burst cut by PRE");
        if (read_running() && static_cast<int>(read_bank_) == b)
            violation("burst interrupted", "read burst cut by PRE");
        k.open = false;
        k.t_pre = now_;
        k.t_write_end = UNSET;
    }

    void command_precharge(const SdramPins& p) {
        bool all = p.a & (1u << 10);
        check_mrd();
        ++precharge_count_;
        mark_busy(edge_, window(t_.trp_ps));
        if (init_step_ == INIT_WAIT) {
            if (!all) violation("initialization", "first command is not PRE all");
            const uint64_t from = cke_since_ == UNSET ? now_ : std::max({cke_since_, wait_from_, clock_since_});
            if (now_ - from < t_.tinit_ps) {
                char text[112];
                std::snprintf(text, sizeof text,
                              "PRE all before the power-up wait, %.3f us of CKE high and a running clock, needs %.0f us",
                              (now_ - from) / 1e6, t_.tinit_ps / 1e6);
                violation("initialization", text);
            }
            init_step_ = INIT_PRECHARGED;
        }
        if (all) {
            for (int b = 0; b < BANKS; ++b) precharge_bank(b);
        } else {
            precharge_bank(p.ba);
        }
    }

    void command_refresh() {
        check_mrd();
        for (int b = 0; b < BANKS; ++b) {
            if (bank_[b].open) violation("refresh open bank", "bank " + std::to_string(b));
            check_min(bank_[b].t_pre, t_.trp_ps, "tRP");
        }
        check_min(t_ref_, t_.trfc_ps, "tRFC");
        if (init_step_ == INIT_WAIT) violation("initialization", "REF before PRE all");
        if (init_step_ == INIT_PRECHARGED && ++init_refreshes_ >= 2) init_step_ = INIT_REFRESHED;
        note_refresh();
        mark_busy(edge_, window(t_.trfc_ps));
    }

    void command_mode(const SdramPins& p) {
        check_mrd();
        for (int b = 0; b < BANKS; ++b) {
            if (bank_[b].open) violation("mode register", "MRS with an open bank");
            check_min(bank_[b].t_pre, t_.trp_ps, "tRP");
        }
        check_min(t_ref_, t_.trfc_ps, "tRFC");
        if (init_step_ != INIT_REFRESHED && init_step_ != INIT_DONE)
            violation("initialization", "MRS before PRE all and two REF");

        unsigned length = p.a & 7, type = (p.a >> 3) & 1, latency = (p.a >> 4) & 7, write_mode = (p.a >> 9) & 1;
        if (latency != static_cast<unsigned>(t_.cas))
            violation("CAS latency", "mode register sets CL " + std::to_string(latency));
        if (length != 3 || type != 0 || write_mode != 0 || ((p.a >> 7) & 3) != 0)
            violation("mode register", "only sequential BL 8 with burst writes is modelled");
        burst_length_ = 8;
        cas_ = static_cast<int>(latency);
        ++mode_count_;
        t_mrs_edge_ = edge_;
        mark_busy(edge_, t_.tmrd_ck);
        if (init_step_ == INIT_REFRESHED) init_step_ = INIT_DONE;
    }
};

}  // namespace bfm
