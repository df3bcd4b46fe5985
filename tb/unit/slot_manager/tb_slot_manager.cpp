// Slot manager testbench

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vbvm_slot_manager.h"
#include "reference.h"
#include "verilated.h"

using namespace slot_test;

namespace {

bool use_reference = true;

struct Content {
    bool whole = false;
    int frame = 0;
    int attempt = 0;
    uint64_t capture = 0;
    uint64_t breaks = 0;
    uint64_t serial = 0;
    uint64_t cuts = 0;
};

struct Write {
    int slot = -1;
    int frame = 0;
    int attempt = 0;
    uint64_t capture = 0;
    uint64_t breaks = 0;
    bool stale = false;
};

struct Read {
    int slot = -1;
    uint64_t epoch = 0;
};

struct Hold {
    int slot = -1;
    int number = 0;
    int frame = 0;
    uint64_t capture = 0;
};

struct GrantRecord {
    uint64_t cycle = 0;
    int frame = 0;
    int clip_slot = -1;
    int attempt = 0;
    bool restart = false;
    bool operator==(const GrantRecord& other) const {
        return cycle == other.cycle && frame == other.frame && clip_slot == other.clip_slot
               && attempt == other.attempt && restart == other.restart;
    }
};

struct Previous {
    bool valid = false;
    int slot = 0;
    int attempt = 0;
    bool aborted = false;
    bool ring = false;
    uint64_t serial = 0;
    uint64_t cuts = 0;
};

class Bench {
public:
    Bench() {
        context_ = std::make_unique<VerilatedContext>();
        dut_ = std::make_unique<Vbvm_slot_manager>(context_.get());
        in.rst = true;
        in.rst_board = true;
        tick();
        tick();
        in.rst = false;
        in.rst_board = false;
    }

    Inputs in;
    Outputs out;
    uint64_t cycle = 0;
    int failures = 0;

    // Cycles after a reset before the bundle delivers the hold level
    int delivery = 2;
    std::vector<GrantRecord> grant_log;

    // Fail the test with a message, printing only the first few
    void check(bool condition, const char* rule, const std::string& detail = "") {
        if (condition) return;
        failures++;
        if (failures == 1) print_history();
        if (failures <= 5)
            std::printf("    cycle %llu: %s%s%s\n", (unsigned long long)cycle, rule,
                        detail.empty() ? "" : ": ", detail.c_str());
    }

    void tick() {
        // Hold the level invalid from a reset until the bundle delivers it
        if (in.rst || in.rst_board) {
            bundle_wait_ = delivery;
            in.hold_valid = false;
        } else if (bundle_wait_ > 0) {
            bundle_wait_--;
            in.hold_valid = false;
        } else {
            in.hold_valid = true;
        }
        history_[cycle % history_.size()] = in;
        hold_status_before_ = out.hold_status;
        ref_.step(in);
        dut_->mode = in.mode;
        dut_->replay_count = in.replay_count;
        dut_->wr_start = in.wr_start;
        dut_->wr_done = in.wr_done;
        dut_->wr_abort = in.wr_abort;
        dut_->rd_req = in.rd_req;
        dut_->rd_done = in.rd_done;
        dut_->rd_abort = in.rd_abort;
        dut_->rb_req = in.rb_req;
        dut_->rb_slot = in.rb_slot;
        dut_->rb_slot_beyond = in.rb_slot_beyond;
        dut_->rb_range_beyond = in.rb_range_beyond;
        dut_->rb_done = in.rb_done;
        dut_->rb_abort = in.rb_abort;
        dut_->hold_level = in.hold_level & 3;
        dut_->hold_valid = in.hold_valid;
        dut_->rst = in.rst;
        dut_->rst_board = in.rst_board;
        dut_->clk = 0;
        dut_->eval();
        dut_->clk = 1;
        dut_->eval();
        cycle++;

        // Check in the order the manager works: grant, then the input events,
        // then the decision.
        read_outputs();
        const bool reset = in.rst || in.rst_board;
        if (!reset) observe_attempt();
        if (!reset) observe_grant();
        if (!reset) observe_readback_decision();
        if (!reset) observe_ring_phase();
        out_before_ = out_index_;
        observe_inputs();
        if (!reset) observe_decision();
        if (!reset) observe_readback_state();
        if (!reset) observe_hold_state();
        if (use_reference && !reset) compare();

        in.wr_start = in.wr_done = in.wr_abort = false;
        in.rd_done = in.rd_abort = false;
        in.rb_done = in.rb_abort = false;
        dut_->clk = 0;
        dut_->eval();
    }

    void run(int cycles) {
        for (int i = 0; i < cycles; i++) tick();
    }

    int status_attempt() const { return (out.status >> 8) & 0xFF; }
    int status_recorded() const { return (out.status >> 16) & 0x1F; }
    bool clip_complete() const { return out.status & 4; }
    bool replay_finished() const { return out.status & 8; }
    bool protocol_error() const { return out.status & 64; }
    bool reading_back() const { return out.status & 128; }
    int mode_in_force() const { return out.status & 3; }
    int grants() const { return grants_; }
    int restarts() const { return restarts_; }
    int accepts() const { return accepts_; }
    int completions() const { return completions_; }
    int readback_grants() const { return readback_grants_; }
    int readback_refusals() const { return readback_refusals_; }
    int refusals(int status) const { return refusals_by_status_[status & 15]; }
    int entry_waits() const { return entry_waits_; }
    int holds() const { return holds_; }
    int marked() const { return marked_; }
    int releases() const { return releases_; }
    int hold_readbacks() const { return hold_readbacks_; }
    int ring_accepts() const { return ring_accepts_; }
    int marked_beside_level() const { return marked_beside_level_; }
    int ends_beside_level() const { return ends_beside_level_; }
    int ends_other_level() const { return ends_other_level_; }
    int ends_armed_again() const { return ends_armed_again_; }
    int resets_with_hold() const { return resets_with_hold_; }
    int memtest_entries() const { return memtest_entries_; }
    int memtest_busy_entries() const { return memtest_busy_entries_; }
    int marked_released() const { return marked_released_; }

    // HOLD_STATUS fields
    int hold_frame() const { return out.hold_status & 0xFFFF; }
    int hold_slot() const { return (out.hold_status >> 16) & 0x1F; }
    int served() const { return (out.hold_status >> 21) & 3; }
    bool armed() const { return out.hold_status >> 24 & 1; }
    bool in_flight() const { return out.hold_status >> 25 & 1; }
    bool held() const { return out.hold_status >> 26 & 1; }
    bool lost() const { return out.hold_status >> 27 & 1; }
    bool hold_reading_back() const { return out.hold_status >> 28 & 1; }
    bool level_waiting() const { return out.hold_status >> 29 & 1; }
    int out_slot() const { return kRingBase + int(out.hold_status >> 30); }

    // Writer and reader steps for directed tests
    Outputs start_frame() {
        in.wr_start = true;
        tick();
        tick();
        check(out.wr_decision, "decision two cycles after the start");
        return out;
    }

    Outputs store_frame(int length = 4) {
        Outputs decision = start_frame();
        run(length);
        if (decision.wr_accept) {
            in.wr_done = true;
            tick();
        }
        return decision;
    }

    void end_frame(bool abort) {
        (abort ? in.wr_abort : in.wr_done) = true;
        tick();
    }

    void lost_frame() {
        in.wr_abort = true;
        tick();
    }

    Outputs request(int limit = 50) {
        in.rd_req = true;
        for (int i = 0; i < limit; i++) {
            tick();
            if (out.rd_grant) break;
        }
        in.rd_req = false;
        Outputs grant = out;
        if (!grant.rd_grant) grant.rd_slot = -1;
        return grant;
    }

    void end_read(bool abort) {
        (abort ? in.rd_abort : in.rd_done) = true;
        tick();
    }

    // Ask for a read-back as the reader does: the request stays up until the decision
    Outputs readback(int slot, bool slot_beyond = false, bool range_beyond = false, int limit = 10) {
        in.rb_req = true;
        in.rb_slot = slot & 0x1F;
        in.rb_slot_beyond = slot_beyond;
        in.rb_range_beyond = range_beyond;
        for (int i = 0; i < limit; i++) {
            tick();
            if (out.rb_decision) break;
        }
        in.rb_req = false;
        check(out.rb_decision, "read-back decided", "slot " + std::to_string(slot));
        Outputs decision = out;
        tick();
        return decision;
    }

    void end_readback(bool abort) {
        (abort ? in.rb_abort : in.rb_done) = true;
        tick();
    }

    void set_mode(int mode, int count = 0) {
        in.mode = mode;
        in.replay_count = count;
        tick();
    }

    void sdram_reset(int cycles = 3) {
        in.rst = true;
        run(cycles);
        in.rst = false;
    }

    void board_reset(int cycles = 3) {
        in.rst = true;
        in.rst_board = true;
        in.hold_level = 0;
        run(cycles);
        in.rst = false;
        in.rst_board = false;
    }

private:
    // Print the inputs of the last few edges
    void print_history() const {
        const uint64_t depth = std::min<uint64_t>(cycle, history_.size());
        for (uint64_t i = cycle - depth; i < cycle; i++) {
            const Inputs& h = history_[i % history_.size()];
            std::printf("    edge %llu: rst %d mode %d count %d start %d done %d abort %d req %d "
                        "rd_done %d rd_abort %d rb_req %d slot %d flags %d%d rb_done %d rb_abort %d level %d/%d\n",
                        (unsigned long long)(i + 1), h.rst, h.mode, h.replay_count, h.wr_start,
                        h.wr_done, h.wr_abort, h.rd_req, h.rd_done, h.rd_abort, h.rb_req, h.rb_slot,
                        h.rb_slot_beyond, h.rb_range_beyond, h.rb_done, h.rb_abort, h.hold_level, h.hold_valid);
        }
    }

    void read_outputs() {
        out.wr_decision = dut_->wr_decision;
        out.wr_accept = dut_->wr_accept;
        out.wr_slot = dut_->wr_slot;
        out.wr_attempt = dut_->wr_attempt;
        out.wr_frame_number = dut_->wr_frame_number;
        out.rd_grant = dut_->rd_grant;
        out.rd_slot = dut_->rd_slot;
        out.rd_attempt = dut_->rd_attempt;
        out.rd_frame_number = dut_->rd_frame_number;
        out.rd_restart = dut_->rd_restart;
        out.status = dut_->status;
        out.frames_stored = dut_->frames_stored;
        out.frames_read = dut_->frames_read;
        out.rb_decision = dut_->rb_decision;
        out.rb_grant = dut_->rb_grant;
        out.rb_status = dut_->rb_status;
        out.rb_attempt = dut_->rb_attempt;
        out.rd_hold = dut_->rd_hold;
        out.hold_status = dut_->hold_status;
    }

    void compare() {
        const Outputs& expect = ref_.outputs();
        char text[256];
        std::snprintf(text, sizeof text,
                      "dut dec %d/%d slot %d att %d fn %d grant %d slot %d att %d fn %d rs %d status %08x, "
                      "ref dec %d/%d slot %d att %d fn %d grant %d slot %d att %d fn %d rs %d status %08x",
                      out.wr_decision, out.wr_accept, out.wr_slot, out.wr_attempt, out.wr_frame_number,
                      out.rd_grant, out.rd_slot, out.rd_attempt, out.rd_frame_number, out.rd_restart, out.status,
                      expect.wr_decision, expect.wr_accept, expect.wr_slot, expect.wr_attempt,
                      expect.wr_frame_number, expect.rd_grant, expect.rd_slot, expect.rd_attempt,
                      expect.rd_frame_number, expect.rd_restart, expect.status);
        char more[256];
        std::snprintf(more, sizeof more,
                      ", dut rb %d/%d status %d att %d hold %d hs %08x, ref rb %d/%d status %d att %d hold %d hs %08x",
                      out.rb_decision, out.rb_grant, out.rb_status, out.rb_attempt, out.rd_hold, out.hold_status,
                      expect.rb_decision, expect.rb_grant, expect.rb_status, expect.rb_attempt, expect.rd_hold,
                      expect.hold_status);
        bool same = out.wr_decision == expect.wr_decision && out.rd_grant == expect.rd_grant
                    && out.rb_decision == expect.rb_decision && out.hold_status == expect.hold_status
                    && out.status == expect.status && out.frames_stored == expect.frames_stored
                    && out.frames_read == expect.frames_read;
        if (out.wr_decision)
            same = same && out.wr_accept == expect.wr_accept && out.wr_frame_number == expect.wr_frame_number
                   && (!out.wr_accept
                       || (out.wr_slot == expect.wr_slot && out.wr_attempt == expect.wr_attempt));
        if (out.rd_grant)
            same = same && out.rd_slot == expect.rd_slot && out.rd_attempt == expect.rd_attempt
                   && out.rd_frame_number == expect.rd_frame_number && out.rd_restart == expect.rd_restart
                   && out.rd_hold == expect.rd_hold;
        if (out.rb_decision)
            same = same && out.rb_grant == expect.rb_grant && out.rb_status == expect.rb_status
                   && (!out.rb_grant || out.rb_attempt == expect.rb_attempt);
        check(same, "outputs match the reference", std::string(text) + more);
    }

    // Track what the inputs do at this edge
    void observe_inputs() {
        if (in.rst || in.rst_board) {
            // Retire every attempt used before an SDRAM-domain reset, until the number wraps
            if (in.rst_board) {
                used_.fill(false);
                retired_.fill(false);
                last_attempt_ = 0;
            } else {
                used_[status_attempt()] = true;
                for (int a = 1; a < 256; a++) retired_[a] = retired_[a] || used_[a];
            }
            for (auto& c : content_) c = Content{};
            write_ = Write{};
            read_ = Read{};
            applied_mode_ = kIdle;
            arriving_mode_ = kIdle;
            starts_ = 0;
            ring_newest_ = 0;
            ring_newest_valid_ = false;
            blocked_ = 0;
            previous_ = Previous{};
            epoch_++;
            readback_slot_ = -1;
            readback_open_ = false;
            readback_was_req_ = false;

            // Drop every hold, and keep the number served unless the board is reset
            if (held_.slot >= 0 || flight_.slot >= 0 || (hold_status_before_ >> 24 & 1)) resets_with_hold_++;
            flight_ = Hold{};
            held_ = Hold{};
            hold_readback_slot_ = -1;
            out_index_ = kRingSlots - 1;
            rearm_.fill(false);
            level_seen_valid_ = false;
            flight_before_ = false;
            hold_readback_busy_ = false;
            held_before_ = false;
            dropped_by_reset_ = true;
            was_lost_ = false;
            memtest_drop_ = false;
            flight_released_ = false;
            memtest_loss_ = false;
            phase_ = 0;
            if (in.rst_board) {
                left_.fill(true);
                served_seen_ = 0;
            }
            return;
        }

        // Let a level away from a number count as leaving it when a serve could take it
        level_before_ = level_seen_;
        level_before_valid_ = level_seen_valid_;
        if (level_seen_valid_ && flight_.slot < 0 && hold_readback_slot_ < 0)
            for (int n = 1; n < 4; n++) left_[n] = left_[n] || level_seen_ != n;

        // Follow a mode change, which the manager applies one edge after it arrives
        const int mode = arriving_mode_;
        arriving_mode_ = mode_of(in.mode);
        if (mode != applied_mode_) {
            // Entering the memory test loses the held frame and the marked grant in flight
            if (mode == kMemtest) {
                memtest_entries_++;
                if (write_.slot >= 0 || read_.slot >= 0 || readback_slot_ >= 0 || hold_readback_slot_ >= 0)
                    memtest_busy_entries_++;
                if (held_.slot >= 0) memtest_drop_ = true;
                if (flight_.slot >= 0 || marked_now_) flight_released_ = true;
                if (held_.slot >= 0 || flight_.slot >= 0 || marked_now_) memtest_loss_ = true;
            }
            applied_mode_ = mode;
            if (write_.slot >= 0) write_.stale = true;
            phase_ = 0;
            ring_newest_valid_ = false;
            blocked_ = 0;
            previous_ = Previous{};
            epoch_++;
        }

        // Close the writer's frame, taking a start while a slot is held as an abort
        const bool abort = in.wr_abort || (in.wr_start && write_.slot >= 0 && !in.wr_done);
        if (abort) {
            cuts_++;
            phase_ = 0;
            if (write_.slot >= 0) {
                if (write_.slot < kClipSlots && !write_.stale) {
                    blocked_ = write_.attempt;
                    previous_ = Previous{};
                    epoch_++;
                }
                write_ = Write{};
            } else {
                breaks_++;
            }
        } else if (in.wr_done && write_.slot >= 0) {
            Content& c = content_[write_.slot];
            c.whole = true;
            c.frame = write_.frame;
            c.attempt = write_.attempt;
            c.capture = write_.capture;
            c.breaks = write_.breaks;
            c.serial = 0;
            if (write_.slot >= kRingBase && !write_.stale) {
                ring_newest_ = write_.capture;
                ring_newest_valid_ = true;
                c.serial = ++ring_stores_;
                c.cuts = cuts_;
            }
            write_ = Write{};
        }

        // Close the reader's frame, and judge a marked one against the level of this cycle
        if ((in.rd_done || in.rd_abort) && read_.slot >= 0) {
            if (read_.epoch == epoch_ && previous_.valid) previous_.aborted = in.rd_abort;
            read_ = Read{};
            if (flight_.slot >= 0) {
                const int n = flight_.number;
                const bool equal = level_seen_valid_ && level_seen_ == n;
                if (in.hold_level != level_seen_ || level_seen_ != level_older_) ends_beside_level_++;
                if (!equal) ends_other_level_++;
                if (equal && in.rd_abort && !flight_released_) ends_armed_again_++;
                if (equal && flight_released_) {
                    marked_released_++;
                } else if (equal && !in.rd_abort) {
                    check(held_.slot < 0, "at most one slot held", "slot " + std::to_string(held_.slot));
                    held_ = flight_;
                    out_index_ = flight_.slot - kRingBase;
                    hold_due_ = true;
                    holds_++;
                } else if (equal) {
                    rearm_[n] = true;
                } else {
                    left_[n] = true;
                    end_serve_ = level_seen_valid_;
                }
                flight_ = Hold{};
                flight_released_ = false;
            }
        }

        if (in.wr_start) {
            captures_++;
            starts_++;
            pending_capture_ = captures_;
        }

        // Follow the read-back request and its end
        if ((in.rb_done || in.rb_abort) && readback_slot_ >= 0) readback_slot_ = -1;
        if ((in.rb_done || in.rb_abort) && hold_readback_slot_ >= 0) hold_readback_slot_ = -1;
        level_older_ = level_seen_;
        level_seen_ = in.hold_level & 3;
        level_seen_valid_ = in.hold_valid;
        if (in.rb_req && !readback_was_req_) {
            readback_open_ = true;
            readback_fields_ = in;
        }
        readback_was_req_ = in.rb_req;
    }

    // Check a read-back decision made at this edge against the state before it
    void observe_readback_decision() {
        if (!out.rb_decision) return;
        const Inputs& asked = readback_fields_;
        check(readback_open_, "read-back decision only for an open request");
        readback_open_ = false;

        // Decide slots 20 to 23 on the hold alone, ahead of the clip
        const bool ring = !asked.rb_slot_beyond && asked.rb_slot >= kRingBase && asked.rb_slot < kRingBase + kRingSlots;
        if (ring) {
            const int expect = held_.slot != asked.rb_slot ? 9 : asked.rb_range_beyond ? 8 : 0;
            check(out.rb_grant == (expect == 0) && out.rb_status == expect, "slots 20 to 23 decided on the hold alone",
                  "slot " + std::to_string(asked.rb_slot) + ", status " + std::to_string(out.rb_status) + ", expected "
                      + std::to_string(expect));
            if (!out.rb_grant) {
                readback_refusals_++;
                refusals_by_status_[out.rb_status & 15]++;
                return;
            }
            hold_readbacks_++;
            hold_readback_granted_ = true;
            check(out.rb_attempt == 0, "a held frame is read back with attempt 0");
            check(readback_slot_ < 0 && hold_readback_slot_ < 0, "read-back granted a second slot");
            const Content& c = content_[asked.rb_slot];
            check(c.whole && c.frame == held_.frame && c.capture == held_.capture,
                  "a held read-back reads the held frame");
            hold_readback_slot_ = asked.rb_slot;
            return;
        }
        if (!out.rb_grant) {
            readback_refusals_++;
            const int status = out.rb_status;
            refusals_by_status_[status & 15]++;
            check(status == 5 || status == 6 || status == 7 || status == 8,
                  "refusal status is 5 to 8 outside slots 20 to 23", std::to_string(status));
            check(status != 7 || asked.rb_slot_beyond || asked.rb_slot >= kClipSlots,
                  "refused 7 only for a slot beyond the clip");
            check(status != 8 || (asked.rb_range_beyond && !asked.rb_slot_beyond),
                  "refused 8 only for a range beyond the slot, after the slot check");
            return;
        }
        readback_grants_++;
        const int s = asked.rb_slot;
        check(out.rb_status == 0, "granted status is 0");
        check(!asked.rb_slot_beyond && !asked.rb_range_beyond && s < kClipSlots,
              "read-back granted only for a slot and range in the clip");
        check(readback_slot_ < 0 && hold_readback_slot_ < 0, "read-back granted a second slot");
        check(write_.slot != s, "never read back while written", "slot " + std::to_string(s));
        check(out.rb_attempt == status_attempt(), "read-back names the current attempt");
        const Content& first = content_[0];
        bool clip = true;
        for (int k = 0; k < kClipSlots; k++) {
            const Content& c = content_[k];
            clip = clip && c.whole && c.attempt == out.rb_attempt && c.capture == first.capture + k
                   && c.breaks == first.breaks;
        }
        check(clip, "read-back granted only on a complete clip of the named attempt");
        readback_slot_ = s;
        readback_attempt_ = out.rb_attempt;
    }

    // Check the state after this edge while a read-back holds a slot
    void observe_readback_state() {
        check(reading_back() == (readback_slot_ >= 0), "STORE_STATUS bit 7 while a read-back holds a slot");
        const bool waiting = mode_in_force() == kRecord && reading_back() && status_recorded() == 0;
        if (waiting && !was_waiting_) entry_waits_++;
        was_waiting_ = waiting;
        check(write_.slot < 0 || write_.slot != held_.slot, "a held slot is never written",
              "slot " + std::to_string(held_.slot));
        check(write_.slot < 0 || write_.slot != hold_readback_slot_, "no slot under read-back given to the writer",
              "slot " + std::to_string(hold_readback_slot_));
        check(hold_readback_slot_ < 0 || hold_readback_slot_ == held_.slot, "a held slot stays held while it is read back");
        if (readback_slot_ < 0) return;
        check(write_.slot != readback_slot_, "no slot under read-back given to the writer",
              "slot " + std::to_string(readback_slot_));
        check(write_.slot < 0 || write_.slot >= kClipSlots, "no clip slot given to the writer during a read-back",
              "slot " + std::to_string(write_.slot));
        check(status_attempt() == readback_attempt_, "no recording attempt starts while a read-back holds a slot");
    }

    // Follow the attempt in STORE_STATUS, which steps by one and survives an SDRAM-domain reset
    void observe_attempt() {
        const int attempt = status_attempt();
        if (attempt != last_attempt_) {
            const int next = last_attempt_ == 255 ? 1 : last_attempt_ + 1;
            check(attempt == next, "attempt steps by one, and never back",
                  std::to_string(last_attempt_) + " to " + std::to_string(attempt));
            if (attempt < last_attempt_) retired_.fill(false);
            last_attempt_ = attempt;
        }
        used_[attempt] = true;
    }

    // Check a grant made at this edge against the state before the edge
    void observe_grant() {
        if (out.rd_grant) {
            const int s = out.rd_slot;
            grants_++;
            check(read_.slot < 0, "reader granted a second slot");
            check(s < kRingBase + kRingSlots, "slot in range");
            grant_log.push_back(GrantRecord{cycle, out.rd_frame_number, s < kRingBase ? s : -1, out.rd_attempt,
                                            out.rd_restart});
            const Content& c = content_[s];
            check(c.whole, "granted slot holds a whole frame", "slot " + std::to_string(s));
            check(c.frame == out.rd_frame_number, "granted frame number is the one stored",
                  std::to_string(c.frame) + " stored, " + std::to_string(out.rd_frame_number) + " granted");
            if (s >= kRingBase) {
                check(s - kRingBase != out_index_, "the block reader is never granted the out slot",
                      "slot " + std::to_string(s));
                check(s != held_.slot, "a held slot is never granted to the block reader");
                observe_mark(s, c);
                check(out.rd_attempt == 0, "ring frames carry attempt 0");
                check(ring_newest_valid_ && c.capture == ring_newest_, "ring grant is the newest frame");
                check(c.capture > ring_delivered_, "ring frames delivered in capture order");
                ring_delivered_ = c.capture;
                ring_newest_valid_ = false;

                // Continue the chain only on the ring frame stored next, with no cut between the stores
                const bool follows = previous_.valid && previous_.ring && !previous_.aborted && c.serial != 0
                                     && c.serial == previous_.serial + 1 && c.cuts == previous_.cuts;
                check_restart(follows);
                previous_ = Previous{true, 0, 0, false, true, c.serial, c.cuts};
            } else {
                check(out.rd_hold == 0, "clip grants are never marked");
                check(c.attempt == out.rd_attempt, "granted clip slot is from the named attempt");
                check(!retired_[out.rd_attempt], "no grant names an attempt from before an SDRAM-domain reset");
                check(blocked_ == 0 || out.rd_attempt != blocked_, "no replay of an aborted attempt");
                int expect = 0;
                if (previous_.valid && previous_.attempt == out.rd_attempt)
                    expect = previous_.aborted ? previous_.slot : (previous_.slot + 1) % kClipSlots;
                check(s == expect, "replay order",
                      "slot " + std::to_string(s) + ", expected " + std::to_string(expect));

                // Continue the chain only on the next slot of the same attempt
                const bool follows = previous_.valid && !previous_.ring && !previous_.aborted
                                     && previous_.attempt == out.rd_attempt && s != 0 && s == previous_.slot + 1;
                check_restart(follows);
                if (follows) {
                    const Content& before = content_[previous_.slot];
                    check(c.capture == before.capture + 1 && c.breaks == before.breaks,
                          "a clip frame that continues the chain was captured next after the last one");
                }
                previous_ = Previous{true, s, out.rd_attempt, false};
            }
            read_ = Read{s, epoch_};
        }
    }

    // Check a marked ring grant. A number is marked again only after the level
    // left it while a serve could take it, or after an aborted marked read
    // that kept it.
    void observe_mark(int slot, const Content& c) {
        const int n = out.rd_hold;
        check((n != 0) == bool(hold_status_before_ >> 24 & 1), "a ring grant is marked exactly while a number is armed",
              "mark " + std::to_string(n));
        if (n == 0) return;
        marked_++;
        check(flight_.slot < 0, "one marked grant at a time");
        check(held_.slot < 0, "a grant is marked only while nothing is held");
        check(n == int((hold_status_before_ >> 21) & 3), "a grant is marked with the number served",
              "mark " + std::to_string(n) + ", served " + std::to_string((hold_status_before_ >> 21) & 3));
        check(left_[n] || rearm_[n], "a number names one frame until the level leaves it",
              "number " + std::to_string(n));
        left_[n] = false;
        rearm_.fill(false);
        flight_ = Hold{slot, n, out.rd_frame_number, c.capture};
        if (in.hold_level != level_seen_ || level_seen_ != level_older_) marked_beside_level_++;
        marked_now_ = true;
    }

    // Check the decision of a ring frame start against the phase of release
    // 2.0, from the state before this edge: with the ring always three slots,
    // every start that the phase takes finds a free slot
    void observe_ring_phase() {
        if (!out.wr_decision || applied_mode_ != kContinuous) return;
        if (phase_ == 0) {
            ring_accepts_++;
            check(out.wr_accept, "the writer always finds a free ring slot",
                  "held " + std::to_string(held_.slot) + ", out " + std::to_string(kRingBase + out_index_));
        } else {
            check(!out.wr_accept, "only one ring frame start in three is stored");
        }
        phase_ = (phase_ + 1) % 3;
    }

    // Check HOLD_STATUS after this edge against the holds that the testbench follows
    void observe_hold_state() {
        const uint32_t hs = out.hold_status;
        const int number = (hs >> 21) & 3;
        const bool is_armed = hs >> 24 & 1;
        const bool is_flying = hs >> 25 & 1;
        const bool is_held = hs >> 26 & 1;
        const bool is_lost = hs >> 27 & 1;

        // Follow a release, which needs a new level and no read-back of the held slot
        const bool readback_blocks = hold_readback_busy_ || hold_readback_granted_;
        if (held_.slot >= 0 && !is_held && !hold_due_) {
            check(memtest_drop_ || (level_before_valid_ && level_before_ != held_.number),
                  "a held frame is released only for a new level or an entry into the memory test");
            check(!readback_blocks, "a release waits for the read-back of the held slot");
            releases_++;
            held_ = Hold{};
            memtest_drop_ = false;
        }
        if (end_serve_)
            check(number == level_before_, "a marked grant that ends under another level serves the level at once",
                  "served " + std::to_string(number) + ", level " + std::to_string(level_before_));
        if (number != served_seen_) {
            check(level_before_valid_ && number == level_before_,
                  "the number served changes only to the level, and survives an SDRAM-domain reset",
                  std::to_string(served_seen_) + " to " + std::to_string(number));
            check((!flight_before_ || end_serve_) && !marked_now_,
                  "no level is served while a marked grant is in flight, until its end");
            check(!(held_before_ && readback_blocks), "no level is served while the held slot is read back");
        }
        served_seen_ = number;
        hold_due_ = false;
        end_serve_ = false;
        marked_now_ = false;
        hold_readback_granted_ = false;

        check(is_held == (held_.slot >= 0), "HOLD_STATUS held as followed by the testbench",
              "held " + std::to_string(is_held) + ", slot " + std::to_string(held_.slot));
        check(is_flying == (flight_.slot >= 0), "HOLD_STATUS in flight for a marked grant until its end");
        check(int(hs >> 30) == out_index_, "the out slot changes only to a newly held slot",
              std::to_string(kRingBase + int(hs >> 30)) + ", expected " + std::to_string(kRingBase + out_index_));
        check(bool(hs >> 28 & 1) == (hold_readback_slot_ >= 0), "HOLD_STATUS read-back of the held slot");
        const Hold& shown = held_.slot >= 0 ? held_ : flight_;
        const uint32_t fields = shown.slot >= 0 ? uint32_t(shown.frame) | uint32_t(shown.slot) << 16 : 0;
        check((hs & 0x1FFFFF) == fields, "HOLD_STATUS slot and frame number of the held or marked frame");
        check(shown.slot < 0 || shown.number == number, "the held or marked number is the number served");
        const bool waiting = hs >> 29 & 1;
        check(waiting == (level_seen_valid_ && level_seen_ != number), "HOLD_STATUS level waiting");
        check(is_lost == (number != 0 && !is_armed && !is_flying && !is_held && !waiting), "HOLD_STATUS lost");
        check(number == 0 ? !(is_armed || is_flying || is_held)
                          : int(is_armed) + int(is_flying) + int(is_held) + int(is_lost) + int(waiting && !is_armed && !is_flying && !is_held) == 1,
              "exactly one of armed, in flight, held, lost and waiting while a number is served");

        // Show lost only after an SDRAM-domain reset, or an entry into the
        // memory test, dropped what the number served named
        if (is_lost && !was_lost_)
            check(dropped_by_reset_ || memtest_loss_,
                  "lost shows only after an SDRAM-domain reset or an entry into the memory test");
        was_lost_ = is_lost;
        if (!is_lost) dropped_by_reset_ = false;
        if (is_lost || number != served_before_) memtest_loss_ = false;
        served_before_ = number;
        check(!(hs >> 23 & 1), "HOLD_STATUS bit 23 is 0");
        flight_before_ = flight_.slot >= 0;
        hold_readback_busy_ = hold_readback_slot_ >= 0;
        held_before_ = held_.slot >= 0;
    }

    void check_restart(bool follows) {
        restarts_ += out.rd_restart;
        check(out.rd_restart == !follows, "restart unless the grant continues the chain",
              std::string("slot ") + std::to_string(out.rd_slot) + ", restart " + std::to_string(out.rd_restart)
                  + ", expected " + std::to_string(!follows));
    }

    // Check the decision made at this edge and the state after it
    void observe_decision() {
        if (out.wr_decision) {
            check(out.wr_frame_number == int((starts_ - 1) & 0xFFFF), "frame number counts frame starts");
            if (out.wr_accept) {
                accepts_++;
                check(write_.slot < 0, "writer granted a second slot");
                const int s = out.wr_slot;
                check(s < kRingBase + kRingSlots, "slot in range");
                check(s < kRingBase || (s - kRingBase != out_before_ && s != held_.slot),
                      "the writer is never given the out slot or a held slot", "slot " + std::to_string(s));
                content_[s].whole = false;
                content_[s].serial = 0;
                write_ = Write{s, out.wr_frame_number, out.wr_attempt, pending_capture_, breaks_, false};
                if (s < kClipSlots) {
                    check(blocked_ == 0 || out.wr_attempt != blocked_, "aborted attempt not continued");
                    check(!retired_[out.wr_attempt], "no recording uses an attempt from before an SDRAM-domain reset");
                    if (blocked_ != 0) {
                        check(s == 0, "new attempt starts at slot 0");
                        blocked_ = 0;
                    }
                } else {
                    check(out.wr_attempt == 0, "ring frames carry attempt 0");
                }
            }
        }

        check(!(write_.slot >= 0 && write_.slot == read_.slot), "never read while written",
              "slot " + std::to_string(write_.slot));

        // Check a clip as it completes
        const bool complete = clip_complete();
        if (complete && !was_complete_) {
            const Content& first = content_[0];
            bool consecutive = true;
            for (int k = 0; k < kClipSlots; k++) {
                const Content& c = content_[k];
                consecutive = consecutive && c.whole && c.attempt == status_attempt()
                              && c.capture == first.capture + k && c.breaks == first.breaks
                              && c.frame == ((first.frame + k) & 0xFFFF);
            }
            check(consecutive, "clip complete only after consecutive whole frames");
            completions_++;
        }
        was_complete_ = complete;
    }

    std::array<Inputs, 12> history_{};
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vbvm_slot_manager> dut_;
    Reference ref_;

    std::array<Content, kRingBase + kRingSlots> content_{};
    Write write_;
    Read read_;
    Previous previous_;
    int applied_mode_ = kIdle;
    int arriving_mode_ = kIdle;
    uint64_t captures_ = 0;
    uint64_t starts_ = 0;
    uint64_t pending_capture_ = 0;
    uint64_t breaks_ = 0;
    uint64_t cuts_ = 0;
    uint64_t ring_stores_ = 0;
    uint64_t ring_newest_ = 0;
    bool ring_newest_valid_ = false;
    uint64_t ring_delivered_ = 0;
    int blocked_ = 0;
    int last_attempt_ = 0;
    std::array<bool, 256> used_{};
    std::array<bool, 256> retired_{};
    uint64_t epoch_ = 0;
    bool was_complete_ = false;
    int readback_slot_ = -1;
    int readback_attempt_ = 0;
    bool readback_open_ = false;
    bool readback_was_req_ = false;
    Inputs readback_fields_;
    int readback_grants_ = 0;
    int readback_refusals_ = 0;
    std::array<int, 16> refusals_by_status_{};
    int entry_waits_ = 0;
    bool was_waiting_ = false;
    int bundle_wait_ = 0;
    uint32_t hold_status_before_ = 0;
    Hold flight_;
    Hold held_;
    int out_index_ = kRingSlots - 1;
    int out_before_ = kRingSlots - 1;
    int level_seen_ = 0;
    bool level_seen_valid_ = false;
    int level_before_ = 0;
    bool level_before_valid_ = false;
    std::array<bool, 4> left_{true, true, true, true};
    std::array<bool, 4> rearm_{};
    int served_seen_ = 0;
    bool hold_due_ = false;
    bool flight_before_ = false;
    bool hold_readback_busy_ = false;
    bool hold_readback_granted_ = false;
    bool marked_now_ = false;
    bool held_before_ = false;
    bool dropped_by_reset_ = false;
    bool memtest_drop_ = false;
    bool flight_released_ = false;
    bool memtest_loss_ = false;
    int served_before_ = 0;
    int memtest_entries_ = 0;
    int memtest_busy_entries_ = 0;
    int marked_released_ = 0;
    bool end_serve_ = false;
    bool was_lost_ = false;
    int hold_readback_slot_ = -1;
    int phase_ = 0;
    int holds_ = 0;
    int marked_ = 0;
    int releases_ = 0;
    int hold_readbacks_ = 0;
    int ring_accepts_ = 0;
    int level_older_ = 0;
    int marked_beside_level_ = 0;
    int ends_beside_level_ = 0;
    int ends_other_level_ = 0;
    int ends_armed_again_ = 0;
    int resets_with_hold_ = 0;
    int grants_ = 0;
    int restarts_ = 0;
    int accepts_ = 0;
    int completions_ = 0;
};

// Random traffic. Every cycle draws the same number of random values, so that
// two runs of one seed see the same stimulus as long as the manager answers
// them alike.
class Traffic {
public:
    Traffic(Bench& bench, uint32_t seed, bool holds, bool memtest)
        : bench_(bench), random_(seed), memtest_random_(seed + 1000), holds_(holds), memtest_(memtest) {}

    bool quiet = false;

    void set_level(int level) {
        if (holds_) bench_.in.hold_level = level & 3;
    }

    void cycle() {
        Inputs& in = bench_.in;
        const Outputs& out = bench_.out;
        for (double& r : roll_) r = std::uniform_real_distribution<double>(0, 1)(random_);

        // Drive the host and resets
        if (!quiet && chance(0, 0.004)) {
            // Take the memory test in place of most changes to idle, from a
            // stream of its own so that the other draws stay as they were
            in.mode = pick(1, 0, 3);
            if (memtest_ && in.mode == kIdle && std::uniform_real_distribution<double>(0, 1)(memtest_random_) < 0.8)
                in.mode = kMemtest;
            in.replay_count = pick(2, 0, 3);
        }
        if (!quiet && chance(3, 0.002)) set_level(pick(4, 0, 3));
        if (!quiet && chance(5, 0.0005)) {
            // Write a new level during some resets, before the bundle delivers again
            bench_.delivery = pick(6, 0, 4);
            const int cycles = pick(7, 1, 4);
            in.rst = true;
            for (int i = 0; i < cycles; i++) {
                if (i == cycles / 2 && chance(8, 0.3)) set_level(pick(9, 0, 3));
                bench_.tick();
            }
            in.rst = false;
            writer_ = Writer::Idle;
            reader_ = Reader::Idle;
            readback_ = Readback::Idle;
            in.rb_req = false;
            count_ = pick(10, 0, 3);
            read_count_ = 0;
            return;
        }

        // Drive the writer
        switch (writer_) {
        case Writer::Idle:
            if (!quiet && chance(11, 0.01)) {
                in.wr_abort = true;
            } else if (count_-- <= 0) {
                in.wr_start = true;
                writer_ = Writer::Wait;
            }
            break;
        case Writer::Wait:
            break;
        case Writer::Writing:
            if (count_-- <= 0) {
                (!quiet && chance(12, 0.08) ? in.wr_abort : in.wr_done) = true;
                writer_ = Writer::Idle;
                count_ = pick(13, 0, 3);
            }
            break;
        case Writer::Skipping:
            if (count_-- <= 0) {
                if (!quiet && chance(12, 0.05)) in.wr_abort = true;
                writer_ = Writer::Idle;
                count_ = pick(13, 0, 3);
            }
            break;
        }

        // Drive the reader, and change the level now and then in the cycle of an end or a grant
        if (!quiet && fifo_reset_ == 0 && chance(14, 0.003)) fifo_reset_ = pick(15, 1, 20);
        if (fifo_reset_ > 0) fifo_reset_--;
        const bool armed = out.hold_status >> 24 & 1;
        const bool flying = out.hold_status >> 25 & 1;
        if (reader_ == Reader::Reading) {
            if (fifo_reset_ > 0 || read_count_-- <= 0) {
                (fifo_reset_ > 0 || (!quiet && chance(16, 0.08)) ? in.rd_abort : in.rd_done) = true;
                reader_ = Reader::Idle;
                if (!quiet && chance(17, flying ? 0.3 : 0.05)) set_level(pick(18, 0, 3));
            } else if (!quiet && chance(17, flying ? 0.02 : 0.003)) {
                set_level(pick(18, 0, 3));
            }
        } else if (!quiet && chance(17, armed && out.frames_stored ? 0.3 : 0.003)) {
            set_level(pick(18, 0, 3));
        }
        in.rd_req = reader_ == Reader::Idle && fifo_reset_ == 0 && !in.rd_done && !in.rd_abort;

        // Drive the read-back reader: one request at a time, held until its
        // decision. A request for slot 20 to 23 names the held slot more often
        // than not, and a slot word above 23 comes with the bridge's flag.
        switch (readback_) {
        case Readback::Idle:
            if (readback_count_-- <= 0 && chance(19, 0.015)) {
                readback_ = Readback::Asking;
                in.rb_req = true;
                in.rb_range_beyond = chance(20, 0.1);
                if (chance(21, 0.3)) {
                    const bool held = bench_.out.hold_status >> 26 & 1;
                    in.rb_slot = held && chance(22, 0.7) ? bench_.out_slot() : kRingBase + pick(23, 0, 3);
                    in.rb_slot_beyond = false;
                } else if (chance(22, 0.1)) {
                    const int word = pick(23, kRingBase + kRingSlots, 63);
                    in.rb_slot = word & 0x1F;
                    in.rb_slot_beyond = true;
                } else {
                    in.rb_slot = pick(23, 0, kClipSlots - 1);
                    in.rb_slot_beyond = false;
                }
            }
            break;
        case Readback::Asking:
            break;
        case Readback::Holding:
            if (readback_count_-- <= 0) {
                if (readback_granted_) (chance(24, 0.1) ? in.rb_abort : in.rb_done) = true;
                readback_ = Readback::Idle;
                readback_count_ = 2;
            }
            break;
        }

        bench_.tick();

        // Take decisions and grants seen after the edge
        if (writer_ == Writer::Wait && out.wr_decision) {
            writer_ = out.wr_accept ? Writer::Writing : Writer::Skipping;
            count_ = pick(25, 2, 12);
        }
        if (out.rd_grant) {
            reader_ = Reader::Reading;
            read_count_ = chance(26, 0.1) ? pick(27, 30, 120) : pick(27, 2, 24);
        }

        // Drop the request in the cycle of its decision, as the reader does, and
        // leave it low for the reader's header cycles at least. A request for
        // slot 20 to 23 keeps the reader busy as long whether or not it is
        // granted, so that a run without holds sees the same clip traffic.
        if (readback_ == Readback::Asking && out.rb_decision) {
            in.rb_req = false;
            const bool ring = !in.rb_slot_beyond && in.rb_slot >= kRingBase;
            readback_granted_ = out.rb_grant;
            readback_ = out.rb_grant || ring ? Readback::Holding : Readback::Idle;
            readback_count_ = !out.rb_grant && !ring ? 2 : chance(28, ring ? 0.15 : 0.4) ? pick(29, 100, 800) : pick(29, 1, 40);
        }
    }

private:
    enum class Writer { Idle, Wait, Writing, Skipping };
    enum class Reader { Idle, Reading };
    enum class Readback { Idle, Asking, Holding };

    bool chance(int index, double p) const { return roll_[index] < p; }
    int pick(int index, int low, int high) const { return low + int(roll_[index] * (high - low + 1)); }

    Bench& bench_;
    std::mt19937 random_;
    std::mt19937 memtest_random_;
    bool holds_;
    bool memtest_;
    std::array<double, 30> roll_{};
    Writer writer_ = Writer::Idle;
    Reader reader_ = Reader::Idle;
    Readback readback_ = Readback::Idle;
    bool readback_granted_ = false;
    int readback_count_ = 0;
    int count_ = 0;
    int read_count_ = 0;
    int fifo_reset_ = 0;
};

// Directed tests

void continuous_every_third_frame(Bench& b) {
    b.set_mode(kContinuous);
    std::vector<int> accepted;
    for (int i = 0; i < 9; i++) accepted.push_back(b.store_frame().wr_accept);
    b.check(accepted == std::vector<int>{1, 0, 0, 1, 0, 0, 1, 0, 0}, "one frame in three stored");
    Outputs grant = b.request();
    b.check(grant.rd_grant && grant.rd_frame_number == 6, "reader takes the newest frame",
            "frame " + std::to_string(grant.rd_frame_number));
    b.end_read(false);
    b.check(b.request(20).rd_slot < 0, "a frame is delivered once");
}

void continuous_abort_takes_next_start(Bench& b) {
    b.set_mode(kContinuous);
    Outputs first = b.start_frame();
    b.run(3);
    b.end_frame(true);
    Outputs next = b.store_frame();
    b.check(first.wr_accept && next.wr_accept, "the start after an aborted stored frame is taken");
    b.check(!b.store_frame().wr_accept && !b.store_frame().wr_accept && b.store_frame().wr_accept,
            "one in three again after it");
}

void cex_ring_writer_avoids_reader(Bench& b) {
    b.set_mode(kContinuous);
    b.store_frame();
    b.store_frame();
    b.store_frame();
    Outputs grant = b.request();
    b.store_frame();
    b.store_frame();
    b.store_frame();
    Outputs next = b.start_frame();
    b.check(grant.rd_grant && next.wr_accept, "frames stored and read");
    b.check(next.wr_slot != grant.rd_slot, "writer avoids the slot under read");
    b.end_frame(false);
    b.end_read(false);
}

void record_then_replay(Bench& b) {
    b.set_mode(kRecord, 2);
    int delivered = 0;
    bool writing = false;
    int reading = 0;
    for (int i = 0; i < 6000 && !b.replay_finished(); i++) {
        // Start a frame every 7 cycles and read each for 5.
        b.in.wr_start = i % 7 == 0;
        if (i % 7 == 4 && writing) {
            b.in.wr_done = true;
            writing = false;
        }
        if (reading > 0 && --reading == 0) b.in.rd_done = true;
        b.in.rd_req = reading == 0 && !b.in.rd_done;
        b.tick();
        if (b.out.wr_decision && b.out.wr_accept) writing = true;
        if (b.out.rd_grant) {
            reading = 5;
            delivered++;
        }
    }
    b.in.rd_req = false;
    b.check(b.clip_complete(), "clip complete");
    b.check(delivered == 2 * kClipSlots, "two passes delivered", std::to_string(delivered));
    b.check(b.replay_finished(), "replay finished after two passes");
    b.check(!b.store_frame().wr_accept, "no frame stored after the clip is complete");

    b.set_mode(kReplay, 1);
    for (int k = 0; k < kClipSlots; k++) {
        Outputs grant = b.request();
        b.check(grant.rd_slot == k, "replay mode plays the clip in order");
        b.end_read(false);
    }
    b.check(b.request(20).rd_slot < 0, "replay stops after the count");
}

void review_abort_at_clip_frame_7(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < 7; k++) b.store_frame();
    const int attempt = b.status_attempt();
    Outputs grant = b.request();
    b.check(grant.rd_slot == 0 && grant.rd_attempt == attempt, "replay overlaps recording");
    b.end_read(false);
    Outputs seventh = b.start_frame();
    b.check(seventh.wr_slot == 7, "frame 7 goes to slot 7");
    b.run(3);
    b.end_frame(true);
    b.check(b.status_attempt() != attempt && b.status_recorded() == 0, "abort starts a new attempt");
    Outputs next = b.store_frame();
    b.check(next.wr_slot == 0 && next.wr_attempt == b.status_attempt(), "recording restarts at slot 0");
    grant = b.request();
    b.check(grant.rd_slot == 0 && grant.rd_attempt == next.wr_attempt, "replay restarts with the new attempt");
    b.end_read(false);
    for (int k = 1; k < kClipSlots; k++) b.store_frame();
    b.check(b.clip_complete(), "clip complete after 20 good frames");
}

void review_video_loss_with_replay(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < 5; k++) b.store_frame();
    const int attempt = b.status_attempt();
    Outputs grant = b.request();
    b.check(grant.rd_slot == 0, "replay running");
    b.end_read(false);
    grant = b.request();
    b.check(grant.rd_slot == 1, "replay running");

    // Lose the video between frames, then keep it out.
    b.lost_frame();
    b.check(b.status_attempt() != attempt && b.status_recorded() == 0, "video loss starts a new attempt");
    b.run(5);
    b.end_read(false);
    b.check(b.request(200).rd_slot < 0, "replay waits while the video is out");

    for (int k = 0; k < 3; k++) b.store_frame();
    grant = b.request();
    b.check(grant.rd_slot == 0 && grant.rd_attempt == b.status_attempt(), "replay follows the new attempt");
    b.end_read(false);

    // Lose it again inside a recorded frame.
    const int second = b.status_attempt();
    b.start_frame();
    b.run(2);
    b.end_frame(true);
    b.check(b.status_attempt() != second, "abort inside a frame starts a new attempt");
    for (int k = 0; k < kClipSlots; k++) b.store_frame();
    b.check(b.clip_complete(), "clip complete after video returns");
}

void cex_new_attempt_overruns_reader(Bench& b) {
    b.set_mode(kRecord, 0);
    b.store_frame();
    b.store_frame();
    Outputs grant = b.request();
    b.check(grant.rd_slot == 0, "reader holds slot 0");
    b.set_mode(kIdle);
    b.set_mode(kRecord, 0);
    Outputs refused = b.start_frame();
    b.check(!refused.wr_accept, "new attempt waits for the reader");
    b.run(4);
    b.end_read(false);
    Outputs next = b.start_frame();
    b.check(next.wr_accept && next.wr_slot == 0, "new attempt starts once the reader lets go");
    b.end_frame(false);
}

void cex_lost_frame_restarts_recording(Bench& b) {
    b.set_mode(kRecord, 0);
    b.store_frame();
    const int attempt = b.status_attempt();
    b.lost_frame();
    Outputs next = b.store_frame();
    b.check(next.wr_slot == 0 && next.wr_attempt != attempt, "lost frame restarts the recording");
}

void cex_new_attempt_ignores_request(Bench& b) {
    b.set_mode(kRecord, 0);
    b.in.rd_req = true;
    Outputs first = b.start_frame();
    b.check(first.wr_accept && first.wr_slot == 0, "first frame taken while the reader waits");
    b.end_frame(false);
    b.in.rd_req = false;
}

void cex_stale_read_keeps_replay(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < kClipSlots; k++) b.store_frame();
    for (int k = 0; k < 3; k++) {
        b.request();
        b.end_read(false);
    }
    Outputs grant = b.request();
    b.check(grant.rd_slot == 3, "reader on slot 3");
    b.set_mode(kReplay, 0);
    b.end_read(false);
    grant = b.request();
    b.check(grant.rd_slot == 0, "replay mode starts at slot 0 after a stale read");
    b.end_read(false);
}

void model_grant_crosses_abort(Bench& b) {
    b.set_mode(kRecord, 0);
    b.store_frame();
    const int attempt = b.status_attempt();
    b.start_frame();
    b.run(2);

    // Grant slot 0 in the cycle before the writer's abort arrives.
    b.in.rd_req = true;
    b.tick();
    Outputs grant = b.out;
    b.in.rd_req = false;
    b.in.wr_abort = true;
    b.tick();
    b.check(grant.rd_grant && grant.rd_slot == 0 && grant.rd_attempt == attempt,
            "a grant already made names the old attempt");
    b.check(b.status_attempt() != attempt, "the abort starts a new attempt");

    b.check(!b.start_frame().wr_accept, "new attempt waits for the stale read");
    b.run(3);
    b.end_read(false);
    Outputs next = b.store_frame();
    b.check(next.wr_accept && next.wr_slot == 0, "new attempt starts at slot 0");
    grant = b.request();
    b.check(grant.rd_slot == 0 && grant.rd_attempt == next.wr_attempt, "replay restarts with the new attempt");
    b.end_read(false);
}

void model_attempt_wrap_stale_done(Bench& b) {
    b.set_mode(kRecord, 0);
    Outputs first = b.start_frame();
    for (int i = 0; i < 255; i++) {
        b.set_mode(kIdle);
        b.set_mode(kRecord, 0);
    }
    b.tick();
    b.check(b.status_attempt() == first.wr_attempt, "attempt number wrapped to the held frame's");
    b.end_frame(false);
    b.check(b.status_recorded() == 0, "a frame from before the wrap is not counted");
    Outputs next = b.store_frame();
    b.check(next.wr_slot == 0, "recording starts at slot 0");
}

void mode_change_mid_frame(Bench& b) {
    b.set_mode(kContinuous);
    b.start_frame();
    b.set_mode(kIdle);
    b.set_mode(kContinuous);
    b.end_frame(false);
    b.check(b.request(20).rd_slot < 0, "a ring frame written across a mode change is not published");

    b.set_mode(kRecord, 0);
    for (int k = 0; k < kClipSlots - 1; k++) b.store_frame();
    b.start_frame();
    b.set_mode(kReplay, 0);
    b.end_frame(false);
    b.check(!b.clip_complete() && b.status_recorded() == 0, "an unfinished clip is dropped on leaving record");
    b.check(b.request(20).rd_slot < 0, "nothing to replay");
}

void sdram_reset_resumes_mode(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < kClipSlots; k++) b.store_frame();
    b.check(b.clip_complete(), "clip complete");
    const int attempt = b.status_attempt();
    b.start_frame();
    b.sdram_reset();
    b.run(2);
    b.check(!b.clip_complete() && (b.out.status & 3) == kRecord, "reset drops the clip and keeps the mode");
    Outputs next = b.store_frame();
    b.check(next.wr_accept && next.wr_slot == 0 && next.wr_attempt == attempt + 1,
            "recording resumes by itself with the next attempt", std::to_string(next.wr_attempt));

    b.set_mode(kContinuous);
    b.store_frame();
    b.sdram_reset();
    b.run(2);
    b.check((b.out.status & 3) == kContinuous, "continuous mode resumes after reset");
    b.check(b.request(20).rd_slot < 0, "no frame from before the reset is read");
    b.check(b.store_frame().wr_accept, "first frame start after reset is stored");
    b.check(b.request().rd_grant, "and read");
    b.end_read(false);
}

// Attempts run on through SDRAM-domain resets in every mode, and only a board reset clears them
void attempt_survives_sdram_reset(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < 3; k++) b.store_frame();
    const int first = b.status_attempt();
    b.check(b.request().rd_attempt == first, "replay of the first attempt");
    b.sdram_reset(1);
    b.check(b.status_attempt() == first, "attempt kept in reset");
    b.end_read(true);
    b.run(3);
    const int second = b.status_attempt();
    b.check(second == first + 1, "the mode entered again after reset starts the next attempt",
            std::to_string(second));
    Outputs frame = b.store_frame();
    b.check(frame.wr_slot == 0 && frame.wr_attempt == second, "recording restarts at slot 0");
    Outputs grant = b.request();
    b.check(grant.rd_slot == 0 && grant.rd_attempt == second, "replay of the second attempt");
    b.end_read(false);

    // Reset in idle and replay modes, where no attempt starts
    b.set_mode(kIdle);
    b.sdram_reset();
    b.run(3);
    b.check(b.status_attempt() == second, "attempt kept through a reset in idle mode");
    b.set_mode(kReplay, 0);
    b.sdram_reset();
    b.run(3);
    b.check(b.status_attempt() == second && b.request(20).rd_slot < 0, "nothing replayed after a reset");
    b.set_mode(kRecord, 0);
    b.run(2);
    b.check(b.status_attempt() == second + 1, "next attempt after the resets");

    b.board_reset();
    b.run(3);
    b.check(b.status_attempt() == 1, "a board reset clears the attempt, and clip record starts attempt 1",
            std::to_string(b.status_attempt()));
    b.check(b.store_frame().wr_attempt == 1, "first recording after the board reset is attempt 1");
}

void core_reset_drops_read(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < 4; k++) b.store_frame();
    b.request();
    b.end_read(false);
    Outputs grant = b.request();
    b.end_read(true);
    Outputs again = b.request();
    b.check(grant.rd_slot == 1 && again.rd_slot == 1, "an aborted replay read is read again");
    b.end_read(false);

    b.set_mode(kContinuous);
    b.store_frame();
    grant = b.request();
    b.end_read(true);
    b.check(b.request(20).rd_slot < 0, "an aborted continuous read is not repeated");
    b.store_frame();
    b.store_frame();
    b.store_frame();
    b.check(b.request().rd_grant, "the reader resumes on the next stored frame");
    b.end_read(false);
}

void bad_input_sets_protocol_error(Bench& b) {
    b.set_mode(kContinuous);
    b.check(!b.protocol_error(), "no protocol error after reset");
    b.in.wr_done = true;
    b.tick();
    b.tick();
    b.check(b.protocol_error(), "a done without a slot is flagged");
}

void start_while_holding_aborts_frame(Bench& b) {
    b.set_mode(kRecord, 0);
    b.store_frame();
    b.start_frame();
    const int attempt = b.status_attempt();
    Outputs next = b.start_frame();
    b.check(b.protocol_error(), "a start while a slot is held is flagged");
    b.check(b.status_attempt() != attempt, "the held clip frame counts as aborted");
    b.check(next.wr_accept && next.wr_slot == 0, "the new start begins the new attempt");
    b.end_frame(false);
}

void replay_count_lowered(Bench& b) {
    b.set_mode(kRecord, 3);
    for (int k = 0; k < kClipSlots; k++) b.store_frame();
    for (int pass = 0; pass < 2; pass++) {
        for (int k = 0; k < kClipSlots; k++) {
            b.request();
            b.end_read(false);
        }
    }
    b.check(!b.replay_finished(), "two passes of three made");
    b.in.replay_count = 1;
    b.run(2);
    b.check(b.replay_finished(), "lowering the count below the passes ends the replay");
    b.check(b.request(20).rd_slot < 0, "nothing more is read");
}

// Run one seed's rounds of traffic, each followed by a quiet window in which
// work must progress. A quiet window in continuous mode with holds asks for a
// new number, which must be held by its end.
void traffic_rounds(Bench& b, Traffic& traffic, bool holds) {
    for (int round = 0; round < 12; round++) {
        traffic.quiet = false;
        for (int i = 0; i < 4000; i++) traffic.cycle();

        traffic.quiet = true;
        const int grants = b.grants();
        const int number = b.served() % 3 + 1;
        traffic.set_level(number);
        for (int i = 0; i < 3000; i++) traffic.cycle();
        const int mode = b.out.status & 3;
        if (mode == kRecord) b.check(b.clip_complete(), "recording completes when left alone");
        const bool idle = mode == kIdle || (mode == kReplay && !b.clip_complete())
                          || (mode != kContinuous && b.replay_finished());
        b.check(idle || b.grants() > grants, "reader keeps delivering when left alone",
                "mode " + std::to_string(mode));
        b.check(!b.protocol_error(), "no protocol error from well-behaved agents");
        if (holds) {
            b.check(b.served() == number, "a new number is served when left alone", std::to_string(b.served()));
            b.check(mode != kContinuous || b.held(),
                    "a new number holds a frame in continuous mode when left alone");
        }
    }
}

void random_traffic(Bench& b, uint32_t seed, bool memtest) {
    Traffic traffic(b, seed, true, memtest);
    traffic_rounds(b, traffic, true);
    std::printf("    seed %u: %llu cycles, %d frames stored, %d grants (%d restarted), %d clips completed, "
                "%d read-backs granted, refused %d/%d/%d/%d with 5/6/7/8, %d entries into clip record waited\n",
                seed, (unsigned long long)b.cycle, b.accepts(), b.grants(), b.restarts(), b.completions(),
                b.readback_grants(), b.refusals(5), b.refusals(6), b.refusals(7), b.refusals(8), b.entry_waits());
    std::printf("    seed %u: %d marked grants, %d holds, %d releases, %d held read-backs, %d refused 9, "
                "%d ring starts due all accepted\n",
                seed, b.marked(), b.holds(), b.releases(), b.hold_readbacks(), b.refusals(9), b.ring_accepts());
    std::printf("    seed %u: level changed within a cycle of %d marked grants and %d marked ends, "
                "%d ends under another level, %d aborts armed again, %d resets with a number armed, "
                "in flight or held\n",
                seed, b.marked_beside_level(), b.ends_beside_level(), b.ends_other_level(), b.ends_armed_again(),
                b.resets_with_hold());
    std::printf("    seed %u: %d entries into the memory test, %d of them with a client busy, "
                "%d marked reads released by one\n",
                seed, b.memtest_entries(), b.memtest_busy_entries(), b.marked_released());
    if (memtest)
        b.check(b.memtest_busy_entries() > 0, "random mode changes enter the memory test with a client busy");
    else
        b.check(b.readback_grants() > 0 && b.refusals(5) > 0 && b.refusals(6) > 0 && b.refusals(7) > 0
                    && b.refusals(8) > 0 && b.entry_waits() > 0,
                "random read-backs reach every decision and an entry that waits");
    b.check(b.holds() > 0 && b.releases() > 0 && b.hold_readbacks() > 0 && b.refusals(9) > 0
                && b.marked_beside_level() > 0 && b.ends_beside_level() > 0 && b.ends_other_level() > 0
                && b.ends_armed_again() > 0,
            "random holds reach a hold, a release, a held read-back, a refusal 9, level changes beside marked "
            "grants and ends, and an abort armed again");

    // Run the same stimulus with the level left at 0 and compare the grants one to one
    Bench plain;
    Traffic twin(plain, seed, false, memtest);
    traffic_rounds(plain, twin, false);
    b.failures += plain.failures;
    b.check(plain.marked() == 0 && plain.holds() == 0, "nothing marked with the level left at 0");
    const auto& with = b.grant_log;
    const auto& without = plain.grant_log;
    size_t same = 0;
    while (same < with.size() && same < without.size() && with[same] == without[same]) same++;
    std::string detail = std::to_string(with.size()) + " and " + std::to_string(without.size()) + " grants";
    if (same < with.size() && same < without.size())
        detail += ", first differing at cycle " + std::to_string(with[same].cycle) + " frame "
                  + std::to_string(with[same].frame) + " restart " + std::to_string(with[same].restart) + " against cycle "
                  + std::to_string(without[same].cycle) + " frame " + std::to_string(without[same].frame) + " restart "
                  + std::to_string(without[same].restart);
    b.check(same == with.size() && same == without.size(),
            "grants and restart flags the same with and without holds", detail);
    std::printf("    seed %u: %zu grants the same with the level left at 0 (%llu cycles)\n", seed, same,
                (unsigned long long)plain.cycle);
}

// Chain restart. Each case states the restart bit it expects on every grant.

// Store the next ring frame, skipping the starts that continuous mode refuses
Outputs store_ring(Bench& b) {
    Outputs decision;
    for (int i = 0; i < 3; i++) {
        decision = b.store_frame();
        if (decision.wr_accept) break;
    }
    b.check(decision.wr_accept, "a ring frame stored within three starts");
    return decision;
}

// Start the next ring frame and leave it open
Outputs start_ring(Bench& b) {
    Outputs decision;
    for (int i = 0; i < 3; i++) {
        decision = b.start_frame();
        if (decision.wr_accept) break;
    }
    b.check(decision.wr_accept, "a ring frame accepted within three starts");
    return decision;
}

// Read one granted frame and return its grant
Outputs read_frame(Bench& b, bool abort = false) {
    Outputs grant = b.request();
    b.check(grant.rd_grant, "frame granted");
    b.end_read(abort);
    return grant;
}

void expect_restart(Bench& b, const Outputs& grant, bool restart, const char* what) {
    b.check(grant.rd_grant && grant.rd_restart == restart, what,
            "slot " + std::to_string(grant.rd_slot) + ", restart " + std::to_string(grant.rd_restart));
}

void restart_continuous_consecutive(Bench& b) {
    b.set_mode(kContinuous);
    store_ring(b);
    expect_restart(b, read_frame(b), true, "first grant after entering continuous mode restarts");
    for (int i = 0; i < 4; i++) {
        store_ring(b);
        expect_restart(b, read_frame(b), false, "the next stored frame continues the chain");
    }
}

void restart_first_grant_after_sdram_reset(Bench& b) {
    b.set_mode(kContinuous);
    store_ring(b);
    read_frame(b);
    store_ring(b);
    expect_restart(b, read_frame(b), false, "chain runs before the reset");
    b.sdram_reset();
    b.run(3);
    store_ring(b);
    expect_restart(b, read_frame(b), true, "first continuous grant after an SDRAM-domain reset restarts");
    store_ring(b);
    expect_restart(b, read_frame(b), false, "and the chain runs on");

    b.set_mode(kRecord, 0);
    b.store_frame();
    b.store_frame();
    b.sdram_reset();
    b.run(3);
    b.store_frame();
    b.store_frame();
    expect_restart(b, read_frame(b), true, "first clip grant after an SDRAM-domain reset restarts");
    expect_restart(b, read_frame(b), false, "slot 1 continues");
}

// Every change between two modes, including one while a read is in progress
void restart_after_mode_change(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < kClipSlots; k++) b.store_frame();
    expect_restart(b, read_frame(b), true, "record: slot 0 restarts");
    expect_restart(b, read_frame(b), false, "record: slot 1 continues");

    b.set_mode(kReplay, 0);
    b.run(2);
    expect_restart(b, read_frame(b), true, "record to replay: slot 0 restarts");
    expect_restart(b, read_frame(b), false, "replay: slot 1 continues");

    b.set_mode(kContinuous);
    store_ring(b);
    expect_restart(b, read_frame(b), true, "replay to continuous: first grant restarts");
    store_ring(b);
    expect_restart(b, read_frame(b), false, "continuous: next frame continues");

    b.set_mode(kIdle);
    b.set_mode(kContinuous);
    store_ring(b);
    expect_restart(b, read_frame(b), true, "idle to continuous: first grant restarts");

    // Change the mode while a ring frame is read, then return
    store_ring(b);
    Outputs held = b.request();
    expect_restart(b, held, false, "continuous: next frame continues");
    b.set_mode(kIdle);
    b.set_mode(kContinuous);
    b.end_read(false);
    store_ring(b);
    expect_restart(b, read_frame(b), true, "a read across a mode change does not carry the chain");

    b.set_mode(kReplay, 0);
    b.run(2);
    expect_restart(b, read_frame(b), true, "continuous to replay: slot 0 restarts");
    b.set_mode(kIdle);
    b.set_mode(kReplay, 0);
    b.run(2);
    expect_restart(b, read_frame(b), true, "idle to replay: slot 0 restarts");

    b.set_mode(kRecord, 0);
    b.store_frame();
    b.store_frame();
    expect_restart(b, read_frame(b), true, "replay to record: slot 0 of the new attempt restarts");
    expect_restart(b, read_frame(b), false, "record: slot 1 continues");

    b.set_mode(kContinuous);
    store_ring(b);
    expect_restart(b, read_frame(b), true, "record to continuous: first grant restarts");
    b.set_mode(kRecord, 0);
    b.store_frame();
    expect_restart(b, read_frame(b), true, "continuous to record: slot 0 restarts");
}

void restart_every_replay_pass(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < kClipSlots; k++) b.store_frame();
    b.set_mode(kReplay, 3);
    b.run(2);
    for (int pass = 0; pass < 3; pass++) {
        for (int k = 0; k < kClipSlots; k++) {
            Outputs grant = read_frame(b);
            b.check(grant.rd_slot == k, "replay in slot order");
            expect_restart(b, grant, k == 0, k == 0 ? "slot 0 restarts every pass" : "the next slot continues");
        }
    }
    b.check(b.replay_finished(), "three passes made");
}

// A recording restarted by an abort in a frame and by a frame lost between frames
void restart_every_recording_attempt(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < 4; k++) b.store_frame();
    expect_restart(b, read_frame(b), true, "attempt 1: slot 0 restarts");
    expect_restart(b, read_frame(b), false, "attempt 1: slot 1 continues");

    b.start_frame();
    b.run(2);
    b.end_frame(true);
    for (int k = 0; k < 3; k++) b.store_frame();
    Outputs grant = read_frame(b);
    b.check(grant.rd_slot == 0, "an abort restarts the replay at slot 0");
    expect_restart(b, grant, true, "attempt 2: slot 0 restarts");
    expect_restart(b, read_frame(b), false, "attempt 2: slot 1 continues");

    b.lost_frame();
    for (int k = 0; k < 2; k++) b.store_frame();
    grant = read_frame(b);
    b.check(grant.rd_slot == 0, "a lost frame restarts the replay at slot 0");
    expect_restart(b, grant, true, "attempt 3: slot 0 restarts");
    expect_restart(b, read_frame(b), false, "attempt 3: slot 1 continues");
}

// The writer aborts a recorded frame while slot 1 of the same attempt is read
void restart_abort_during_read(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < 3; k++) b.store_frame();
    read_frame(b);
    Outputs held = b.request();
    expect_restart(b, held, false, "slot 1 continues");
    b.start_frame();
    b.run(2);
    b.end_frame(true);
    b.end_read(false);
    b.store_frame();
    Outputs grant = read_frame(b);
    b.check(grant.rd_slot == 0, "replay restarts at slot 0");
    expect_restart(b, grant, true, "the first slot of the new attempt restarts");
}

void restart_after_read_abort(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < 4; k++) b.store_frame();
    read_frame(b);
    read_frame(b);
    Outputs aborted = read_frame(b, true);
    expect_restart(b, aborted, false, "slot 2 continues");
    Outputs again = read_frame(b);
    b.check(again.rd_slot == 2, "the aborted slot is read again");
    expect_restart(b, again, true, "the slot read again restarts");
    expect_restart(b, read_frame(b), false, "slot 3 continues");
}

void restart_continuous_skip(Bench& b) {
    b.set_mode(kContinuous);
    store_ring(b);
    read_frame(b);
    store_ring(b);
    store_ring(b);
    expect_restart(b, read_frame(b), true, "a frame after a skipped one restarts");
    store_ring(b);
    expect_restart(b, read_frame(b), false, "and the chain runs on");
}

// A stored ring frame is aborted between two stored frames, then a frame is
// lost between two stored frames
void restart_continuous_abort_between(Bench& b) {
    b.set_mode(kContinuous);
    store_ring(b);
    read_frame(b);
    start_ring(b);
    b.run(2);
    b.end_frame(true);
    Outputs next = b.store_frame();
    b.check(next.wr_accept, "the start after an abort is stored");
    expect_restart(b, read_frame(b), true, "a frame stored after an aborted one restarts");

    store_ring(b);
    expect_restart(b, read_frame(b), false, "the chain runs on");
    b.lost_frame();
    store_ring(b);
    expect_restart(b, read_frame(b), true, "a frame stored after a lost frame restarts");
}

// The counterexample of the planted bug that dropped a cut between the store
// and the grant of a frame: the cut restarts the frame stored after it
void cex_restart_cut_before_grant(Bench& b) {
    b.set_mode(kContinuous);
    store_ring(b);
    read_frame(b);
    store_ring(b);
    b.lost_frame();
    expect_restart(b, read_frame(b), false, "a cut after the store does not restart that frame");
    store_ring(b);
    expect_restart(b, read_frame(b), true, "it restarts the next one");
}

// The same with the grant already made when the cut comes
void cex_restart_cut_after_grant(Bench& b) {
    b.set_mode(kContinuous);
    store_ring(b);
    read_frame(b);
    store_ring(b);
    Outputs held = b.request();
    expect_restart(b, held, false, "chain runs");
    b.lost_frame();
    b.end_read(false);
    store_ring(b);
    expect_restart(b, read_frame(b), true, "a frame stored after a cut restarts");
}

void cex_restart_read_abort_continuous(Bench& b) {
    b.set_mode(kContinuous);
    store_ring(b);
    read_frame(b);
    store_ring(b);
    read_frame(b, true);
    store_ring(b);
    expect_restart(b, read_frame(b), true, "a grant after an aborted read restarts");
}

// The next ring frame ends in the cycle of the grant of the frame before it,
// and a cut arrives in the cycle of a grant
void restart_same_cycle_events(Bench& b) {
    b.set_mode(kContinuous);
    store_ring(b);
    read_frame(b);
    store_ring(b);
    start_ring(b);
    b.run(2);
    b.in.rd_req = true;
    b.in.wr_done = true;
    b.tick();
    b.in.rd_req = false;
    Outputs grant = b.out;
    expect_restart(b, grant, false, "grant of the frame before the one ending continues");
    b.end_read(false);
    expect_restart(b, read_frame(b), false, "the frame that ended with the grant continues");

    store_ring(b);
    b.in.rd_req = true;
    b.in.wr_abort = true;
    b.tick();
    b.in.rd_req = false;
    grant = b.out;
    expect_restart(b, grant, false, "a grant in the cycle of a cut continues");
    b.end_read(false);
    store_ring(b);
    expect_restart(b, read_frame(b), true, "the frame after the cut restarts");
}

// Clip read-back. Each case states the decision it expects on every request.

void expect_refusal(Bench& b, const Outputs& decision, int status, const char* what) {
    b.check(decision.rb_decision && !decision.rb_grant && decision.rb_status == status, what,
            "grant " + std::to_string(decision.rb_grant) + ", status " + std::to_string(decision.rb_status));
}

void expect_readback_grant(Bench& b, const Outputs& decision, int attempt, const char* what) {
    b.check(decision.rb_decision && decision.rb_grant && decision.rb_status == 0 && decision.rb_attempt == attempt,
            what,
            "grant " + std::to_string(decision.rb_grant) + ", status " + std::to_string(decision.rb_status)
                + ", attempt " + std::to_string(decision.rb_attempt) + ", expected " + std::to_string(attempt));
}

// Record a whole clip and give its attempt
int record_clip(Bench& b) {
    b.set_mode(kRecord, 0);
    for (int k = 0; k < kClipSlots; k++) b.store_frame();
    b.check(b.clip_complete(), "clip complete");
    return b.status_attempt();
}

// Grant a read-back of one slot and end it, checking bit 7 on the way
void read_back_slot(Bench& b, int slot, int attempt, const char* what, bool abort = false) {
    Outputs decision = b.readback(slot);
    expect_readback_grant(b, decision, attempt, what);
    b.check(b.reading_back(), "STORE_STATUS bit 7 set from the grant");
    b.run(5);
    b.end_readback(abort);
    b.check(!b.reading_back(), "STORE_STATUS bit 7 clear after the read-back ends");
}

void readback_no_clip(Bench& b) {
    expect_refusal(b, b.readback(0), 6, "idle after reset: no clip, refused 6");
    expect_refusal(b, b.readback(20, true, true), 6, "no clip comes ahead of slot and range beyond");
    b.set_mode(kContinuous);
    store_ring(b);
    expect_refusal(b, b.readback(3), 6, "continuous, no clip: refused 6");
    b.set_mode(kReplay, 0);
    expect_refusal(b, b.readback(3, false, true), 6, "replay, no clip: refused 6");
    b.set_mode(kRecord, 0);
    expect_refusal(b, b.readback(0), 5, "clip record, nothing recorded: refused 5");
    for (int k = 0; k < kClipSlots - 1; k++) b.store_frame();
    expect_refusal(b, b.readback(0), 5, "clip record, 19 of 20 slots recorded: refused 5");
    expect_refusal(b, b.readback(25 & 0x1F, true, true), 5, "recording comes ahead of slot and range beyond");

    // Leave clip record before the clip is complete, which drops it
    b.set_mode(kIdle);
    b.run(2);
    expect_refusal(b, b.readback(0), 6, "an unfinished clip left behind: refused 6");
    b.check(b.readback_grants() == 0, "nothing granted");
}

void readback_every_mode(Bench& b) {
    const int attempt = record_clip(b);
    read_back_slot(b, 0, attempt, "clip record after completion: granted");
    read_back_slot(b, 19, attempt, "clip record after completion, slot 19: granted");
    b.set_mode(kReplay, 0);
    b.run(2);
    read_back_slot(b, 7, attempt, "clip replay: granted");
    b.set_mode(kIdle);
    b.run(2);
    read_back_slot(b, 12, attempt, "idle with a valid clip: granted");
    b.set_mode(kContinuous);
    b.run(2);
    store_ring(b);
    read_back_slot(b, 3, attempt, "continuous with a valid clip: granted");
    read_frame(b);
    read_back_slot(b, 4, attempt, "continuous, aborted by the reader: granted", true);

    // Enter clip record with no read-back held, which starts the new attempt at once
    b.set_mode(kRecord, 0);
    b.run(2);
    b.check(b.status_attempt() == attempt + 1, "new attempt at once with no read-back held");
    expect_refusal(b, b.readback(3), 5, "the new recording: refused 5");
    b.store_frame();
    expect_refusal(b, b.readback(0), 5, "the new recording, slot 0 written: refused 5");
}

void readback_refusal_order(Bench& b) {
    const int attempt = record_clip(b);
    b.set_mode(kReplay, 0);
    b.run(2);
    expect_refusal(b, b.readback(20, true, false), 7, "slot 20: refused 7");
    expect_refusal(b, b.readback(0, true, false), 7, "slot field 0 with slot beyond (slot word 32): refused 7");
    expect_refusal(b, b.readback(31, true, true), 7, "slot beyond comes ahead of range beyond");
    expect_refusal(b, b.readback(20, false, false), 9, "slot field 20 without the flag is a ring slot: refused 9");
    expect_refusal(b, b.readback(5, false, true), 8, "range beyond: refused 8");
    expect_refusal(b, b.readback(19, false, true), 8, "range beyond in slot 19: refused 8");
    read_back_slot(b, 5, attempt, "the same slot in range: granted");
    b.check(b.readback_refusals() == 6, "every refusal counted");
}

// A read-back and the block reader on one slot at once
void readback_beside_block_reader(Bench& b) {
    const int attempt = record_clip(b);
    b.set_mode(kReplay, 0);
    b.run(2);
    read_frame(b);
    read_frame(b);
    Outputs grant = b.request();
    b.check(grant.rd_slot == 2, "block reader on slot 2");
    Outputs decision = b.readback(2);
    expect_readback_grant(b, decision, attempt, "read-back of the slot under replay: granted");
    b.check((b.out.status & 0xA0) == 0xA0, "both hold slot 2 (STORE_STATUS bits 5 and 7)");
    b.end_read(false);
    b.check(b.reading_back(), "read-back still held after the block reader ends");
    grant = b.request();
    b.check(grant.rd_slot == 3, "replay moves on while the read-back holds slot 2");
    b.end_readback(false);
    b.end_read(false);
    decision = b.readback(3);
    expect_readback_grant(b, decision, attempt, "read-back granted again");
    grant = b.request();
    b.check(grant.rd_slot == 4, "block reader granted while a read-back holds another slot");
    b.end_read(false);
    b.end_readback(false);
}

// Enter clip record while a read-back holds the clip, ending it with done or abort
void readback_record_entry_waits(Bench& b, bool abort) {
    const int attempt = record_clip(b);
    b.set_mode(kReplay, 0);
    b.run(2);
    expect_readback_grant(b, b.readback(0), attempt, "read-back of slot 0 granted");
    b.set_mode(kRecord, 0);
    b.run(3);
    b.check(b.mode_in_force() == kRecord, "the mode change is taken at once");
    b.check(b.status_attempt() == attempt, "the new attempt waits for the read-back");
    for (int i = 0; i < 3; i++) {
        Outputs refused = b.start_frame();
        b.check(refused.wr_decision && !refused.wr_accept, "frame starts refused while the entry waits");
        b.run(3);
    }
    b.check(b.status_attempt() == attempt, "still waiting after three refused starts");
    b.end_readback(abort);
    b.check(b.status_attempt() == attempt, "the read-back ends at this edge and the attempt is unchanged");
    b.tick();
    b.check(b.status_attempt() == attempt + 1, "the new attempt starts in the cycle after the read-back ends",
            std::to_string(b.status_attempt()));
    Outputs first = b.store_frame();
    b.check(first.wr_accept && first.wr_slot == 0 && first.wr_attempt == attempt + 1,
            "the first frame of the new attempt goes to slot 0");
    for (int k = 1; k < kClipSlots; k++) b.store_frame();
    b.check(b.clip_complete() && b.status_attempt() == attempt + 1, "the new clip completes");
}

void cex_readback_record_entry_waits(Bench& b) { readback_record_entry_waits(b, false); }
void readback_record_entry_waits_abort(Bench& b) { readback_record_entry_waits(b, true); }

// STORE_STATUS while the entry waits: mode 2, the clip's attempt, nothing
// recorded, the clip not complete and bit 7 set
void readback_record_entry_status(Bench& b) {
    const int attempt = record_clip(b);
    b.set_mode(kIdle);
    b.run(2);
    expect_readback_grant(b, b.readback(4), attempt, "read-back granted in idle mode");
    b.set_mode(kRecord, 0);
    b.run(3);
    const uint32_t status = b.out.status;
    b.check((status & 3) == kRecord && b.status_attempt() == attempt && b.status_recorded() == 0
                && !b.clip_complete() && b.reading_back(),
            "STORE_STATUS while the entry waits", "status " + std::to_string(status));
    b.run(50);
    b.check(b.out.status == status, "STORE_STATUS holds while the entry waits");
    b.end_readback(false);
    expect_refusal(b, b.readback(4), 5, "a request after the end meets the recording: refused 5");
    b.check(b.status_attempt() == attempt + 1, "new attempt started");
}

// The mode change into clip record is taken in the cycle that a read-back is
// granted, so the grant is held when the change is taken and the entry waits
void readback_grant_beside_record_entry(Bench& b) {
    const int attempt = record_clip(b);
    b.set_mode(kReplay, 0);
    b.run(3);
    b.in.rb_req = true;
    b.in.rb_slot = 3;
    b.in.rb_slot_beyond = b.in.rb_range_beyond = false;
    b.in.mode = kRecord;
    b.tick();
    b.tick();
    b.in.rb_req = false;
    expect_readback_grant(b, b.out, attempt, "granted in the cycle that clip record is entered");
    b.check(b.mode_in_force() == kRecord && b.reading_back() && b.status_attempt() == attempt
                && b.status_recorded() == 0,
            "the mode change is taken, and the entry waits for the grant of its own cycle");
    b.run(10);
    b.check(b.status_attempt() == attempt, "still waiting");
    b.end_readback(false);
    b.tick();
    b.check(b.status_attempt() == attempt + 1, "the attempt starts in the cycle after the end");
}

// The read-back ends in the cycle that the mode change into clip record is
// taken, so it is still held then and the attempt starts a cycle later. A frame
// start decided in that cycle is refused, and one decided in the next accepted.
void readback_end_beside_record_entry(Bench& b) {
    for (int late = 0; late < 2; late++) {
        const int attempt = record_clip(b);
        b.set_mode(kReplay, 0);
        b.run(3);
        expect_readback_grant(b, b.readback(5), attempt, "read-back granted");
        b.in.mode = kRecord;
        b.tick();
        b.in.rb_done = true;
        b.in.wr_start = late == 0;
        b.tick();
        b.check(b.mode_in_force() == kRecord && !b.reading_back() && b.status_attempt() == attempt,
                "the end in the cycle of the mode change still holds the entry back");
        b.in.wr_start = late == 1;
        b.tick();
        b.check(b.status_attempt() == attempt + 1, "the attempt steps in the cycle after the end");
        if (late == 0) {
            b.check(b.out.wr_decision && !b.out.wr_accept, "a frame start decided in that cycle is refused");
            b.run(2);
            continue;
        }
        b.tick();
        b.check(b.out.wr_decision && b.out.wr_accept && b.out.wr_slot == 0 && b.out.wr_attempt == attempt + 1,
                "a frame start decided in the next cycle is the first of the new attempt");
        b.run(3);
        b.end_frame(false);
    }
}

// A request raised just after the end of the read-back meets the waiting entry
// or the new recording and is refused 5
void readback_refused_while_entry_waits(Bench& b) {
    int attempt = record_clip(b);
    for (int lag = 1; lag <= 4; lag++) {
        b.set_mode(kReplay, 0);
        b.run(3);
        expect_readback_grant(b, b.readback(lag), attempt, "read-back granted in replay");
        b.set_mode(kRecord, 0);
        b.run(3);
        b.end_readback(false);
        b.run(lag - 1);
        Outputs decision = b.readback(1);
        const std::string what = "a request " + std::to_string(lag) + " cycles after the end: refused 5";
        expect_refusal(b, decision, 5, what.c_str());
        b.check(b.status_attempt() == attempt + 1, "the new attempt started");
        for (int k = 0; k < kClipSlots; k++) b.store_frame();
        attempt = b.status_attempt();
        b.check(b.clip_complete(), "clip complete again");
    }
}

// The mode leaves clip record again while the entry waits. The clip was
// emptied by the entry, and no attempt starts.
void readback_entry_withdrawn(Bench& b) {
    const int attempt = record_clip(b);
    b.set_mode(kReplay, 0);
    b.run(2);
    expect_readback_grant(b, b.readback(9), attempt, "read-back granted");
    b.set_mode(kRecord, 0);
    b.run(3);
    b.set_mode(kReplay, 0);
    b.run(3);
    b.check(b.reading_back(), "the read-back stays held");
    b.end_readback(false);
    b.run(3);
    b.check(b.status_attempt() == attempt, "no attempt starts once clip record is left");
    expect_refusal(b, b.readback(9), 6, "the entry emptied the clip: refused 6");
    b.set_mode(kRecord, 0);
    b.run(2);
    b.check(b.status_attempt() == attempt + 1, "entering clip record later starts the attempt at once");
}

// Mode changes other than into clip record leave the hold in place
void cex_readback_hold_across_mode_change(Bench& b) {
    const int attempt = record_clip(b);
    b.set_mode(kReplay, 0);
    b.run(2);
    expect_readback_grant(b, b.readback(2), attempt, "read-back granted");
    for (int mode : {kIdle, kContinuous, kReplay, kIdle}) {
        b.set_mode(mode, 0);
        b.run(3);
        b.check(b.reading_back(), "the hold survives a mode change", "mode " + std::to_string(mode));
    }
    b.set_mode(kRecord, 0);
    b.run(3);
    b.check(b.status_attempt() == attempt, "and an entry into clip record still waits for it");
    b.end_readback(false);
    b.tick();
    b.check(b.status_attempt() == attempt + 1, "the attempt starts after the end");
}

// A host that asks again after every refusal and every end does not hold a
// recording back, whether the recording was entered or restarted by an abort
void cex_readback_request_delays_recording(Bench& b) {
    for (int restart = 0; restart < 2; restart++) {
        b.set_mode(kIdle);
        b.set_mode(kRecord, 0);
        b.run(2);
        if (restart) {
            b.store_frame();
            b.lost_frame();
        }
        const int attempt = b.status_attempt();
        bool refused = true;
        int decisions = 0;
        int frame_step = 0;
        for (int i = 0; i < 2000 && !b.clip_complete(); i++) {
            // Drop the request in the cycle of each decision and raise it again in the next
            b.in.rb_req = !b.out.rb_decision;
            b.in.rb_slot = i % kClipSlots;

            // Start a frame every 8 cycles and end it 6 cycles later if it was accepted
            b.in.wr_start = frame_step == 0;
            b.in.wr_done = frame_step == 6 && (b.out.status & 16);
            frame_step = (frame_step + 1) % 8;
            b.tick();
            if (b.out.rb_decision) {
                decisions++;
                refused = refused && !b.out.rb_grant && b.out.rb_status == 5;
            }
        }
        b.in.rb_req = false;
        b.run(3);
        b.check(b.clip_complete() && b.status_attempt() == attempt,
                restart ? "a restarted recording completes while the host keeps asking"
                        : "a recording completes while the host keeps asking");
        b.check(refused && decisions > 20, "every request during the recording refused 5",
                std::to_string(decisions) + " decisions");
    }
}

// A recording that has written slot 0 still refuses a read-back of it
void cex_readback_granted_while_recording(Bench& b) {
    b.set_mode(kRecord, 0);
    b.store_frame();
    expect_refusal(b, b.readback(0), 5, "slot 0 written, recording: refused 5");
    for (int k = 1; k < kClipSlots - 1; k++) b.store_frame();
    expect_refusal(b, b.readback(5), 5, "19 slots written: refused 5");
    b.start_frame();
    b.run(2);
    expect_refusal(b, b.readback(5), 5, "the last frame in progress: refused 5");
    b.end_frame(false);
    b.run(2);
    expect_readback_grant(b, b.readback(5), b.status_attempt(), "complete: granted");
    b.end_readback(false);
}

// Requests outside the protocol set the protocol error flag
void readback_protocol_errors(Bench& b) {
    const int attempt = record_clip(b);
    b.set_mode(kIdle);
    b.run(2);
    expect_readback_grant(b, b.readback(1), attempt, "read-back granted");
    b.check(!b.protocol_error(), "no protocol error yet");
    b.in.rb_req = true;
    b.tick();
    b.in.rb_req = false;
    b.run(4);
    b.check(b.protocol_error() && !b.out.rb_decision, "a request while a read-back is held is flagged and not taken");
    b.end_readback(false);
    b.sdram_reset();
    b.run(3);
    b.check(!b.protocol_error(), "the SDRAM-domain reset clears the flag");
    b.end_readback(false);
    b.tick();
    b.check(b.protocol_error(), "an end without a held read-back is flagged");
}

void cex_readback_sdram_reset_drops_hold(Bench& b) {
    const int attempt = record_clip(b);
    b.set_mode(kIdle);
    b.run(2);
    expect_readback_grant(b, b.readback(6), attempt, "read-back granted");
    b.sdram_reset();
    b.run(3);
    b.check(!b.reading_back(), "an SDRAM-domain reset drops the read-back");
    expect_refusal(b, b.readback(6), 6, "and the clip: refused 6");
    b.check(!b.protocol_error(), "a request after the reset is taken, not flagged as one during a hold");

    // A reset while an entry into clip record waits drops both, and the mode enters afresh
    const int second = record_clip(b);
    b.set_mode(kReplay, 0);
    b.run(2);
    expect_readback_grant(b, b.readback(1), second, "read-back granted");
    b.set_mode(kRecord, 0);
    b.run(3);
    b.check(b.status_attempt() == second, "entry waits");
    b.sdram_reset();
    b.run(3);
    b.check(!b.reading_back() && b.status_attempt() == second + 1,
            "after the reset clip record is entered at once with the next attempt",
            std::to_string(b.status_attempt()));
    b.check(b.store_frame().wr_slot == 0, "recording starts at slot 0");
}

// A refused request holds nothing, so clip record starts at once
void readback_refusal_holds_nothing(Bench& b) {
    const int attempt = record_clip(b);
    b.set_mode(kReplay, 0);
    b.run(2);
    expect_refusal(b, b.readback(20, true, false), 7, "refused 7");
    expect_refusal(b, b.readback(2, false, true), 8, "refused 8");
    b.check(!b.reading_back(), "nothing held after a refusal");
    b.set_mode(kRecord, 0);
    b.run(2);
    b.check(b.status_attempt() == attempt + 1, "clip record starts at once after refusals");
}

// Ring frames are written beside a read-back in continuous mode
void readback_beside_continuous(Bench& b) {
    const int attempt = record_clip(b);
    b.set_mode(kContinuous);
    b.run(2);
    expect_readback_grant(b, b.readback(0), attempt, "read-back granted in continuous mode");
    for (int i = 0; i < 6; i++) {
        Outputs stored = store_ring(b);
        b.check(stored.wr_slot >= kRingBase, "ring frames written beside the read-back");
        read_frame(b);
    }
    b.end_readback(false);
    b.check(!b.reading_back(), "read-back ended");
}


// Held frames. Each case states the hold, mark and decision it expects.

std::string hold_text(Bench& b) {
    char text[160];
    std::snprintf(text, sizeof text, "served %d, armed %d, in flight %d, held %d, lost %d, slot %d, out %d",
                  b.served(), b.armed(), b.in_flight(), b.held(), b.lost(), b.hold_slot(), b.out_slot());
    return text;
}

// Store a ring frame and return its decision, with the reader idle
Outputs ring_frame_stored(Bench& b) {
    Outputs stored = store_ring(b);
    b.check(stored.wr_slot != b.out_slot(), "a ring frame is never stored in the out slot",
            "slot " + std::to_string(stored.wr_slot));
    return stored;
}

// Write a number and read ring frames until a frame is held under it
int hold_number(Bench& b, int number) {
    b.in.hold_level = number;
    b.run(3);
    for (int i = 0; i < 3 && !(b.held() && b.served() == number); i++) {
        ring_frame_stored(b);
        read_frame(b);
    }
    b.check(b.held() && b.served() == number, "a frame is held under the number written", hold_text(b));
    return b.hold_slot();
}

// Check the end of a case: the held frame, if any, is under the level, and
// the ring of three stores a frame beside one under read and the newest
void expect_settled(Bench& b, int level, const char* what, bool hold = true) {
    b.run(4);
    if (level == 0 || !hold)
        b.check(!b.held() && !b.armed() && b.served() == level, what,
                "nothing held under level " + std::to_string(level) + ": " + hold_text(b));
    else
        b.check(b.held() && b.served() == level, what, "held under level " + std::to_string(level) + ": " + hold_text(b));
    const int out = b.out_slot();
    const int held = b.held() ? b.hold_slot() : -1;
    Outputs first = ring_frame_stored(b);
    Outputs reading = b.request();
    b.check(reading.rd_grant && reading.rd_slot == first.wr_slot && reading.rd_hold == 0,
            "the newest frame is granted unmarked");
    Outputs second = ring_frame_stored(b);
    Outputs third = ring_frame_stored(b);
    b.check(third.wr_slot != reading.rd_slot && third.wr_slot != second.wr_slot && third.wr_slot != out,
            "the ring of three stores beside the frame under read and the newest",
            std::to_string(reading.rd_slot) + ", " + std::to_string(second.wr_slot) + ", "
                + std::to_string(third.wr_slot) + " with out slot " + std::to_string(out));
    b.end_read(false);
    Outputs next = read_frame(b);
    b.check(next.rd_slot == third.wr_slot && next.rd_hold == 0, "and the reader takes the newest");
    b.check(b.out_slot() == out && (held < 0 ? !b.held() : b.held() && b.hold_slot() == held),
            "the hold stands while the ring runs on", hold_text(b));
}

// A grant is made at the edge where rd_req is first raised with a fresh frame.
// The level reaches its register one edge after it is written.
Outputs grant_with_level(Bench& b, int level, int offset) {
    const int lead = offset < 0 ? -offset : 0;
    for (int i = 0; i < lead; i++) {
        if (i == 0) b.in.hold_level = level;
        b.tick();
    }
    if (offset >= 0) b.in.hold_level = level;
    Outputs grant = b.request();
    return grant;
}

// The level changes two cycles before, one cycle before and in the cycle of a
// marked grant. Only the change two cycles before is served ahead of the
// grant. Otherwise the grant carries the old number and the new one is served
// at its end.
void hold_level_in_grant_cycle(Bench& b) {
    b.set_mode(kContinuous);
    for (int offset : {-2, -1, 0}) {
        const int before = b.served() % 3 + 1;
        const int after = before % 3 + 1;
        b.in.hold_level = before;
        b.run(3);
        b.check(b.armed() && b.served() == before, "the first number is armed", hold_text(b));
        ring_frame_stored(b);
        Outputs grant = grant_with_level(b, after, offset);
        const int expect = offset == -2 ? after : before;
        b.check(grant.rd_grant && grant.rd_hold == expect, "the grant carries the number armed in its cycle",
                "offset " + std::to_string(offset) + ", mark " + std::to_string(grant.rd_hold));
        b.check(b.in_flight() && b.served() == expect, "the new number waits for the marked grant", hold_text(b));
        b.run(3);
        b.end_read(false);
        b.check(b.held() == (offset == -2), "held only when the level at the end equals the mark", hold_text(b));
        b.check(offset == -2 ? b.held() : b.armed() && b.served() == after,
                "the new number is armed in the cycle of the end", hold_text(b));
        if (offset != -2) {
            ring_frame_stored(b);
            b.check(read_frame(b).rd_hold == after, "the next ring grant carries the new number");
        }
        expect_settled(b, after, "level changed in the cycle of a marked grant");
        b.in.hold_level = 0;
        b.run(3);
    }
}

// The level changes in mid-read. It waits for the end, and a change back
// before the end holds the frame under the first number.
void hold_level_mid_read(Bench& b) {
    b.set_mode(kContinuous);
    b.in.hold_level = 1;
    b.run(3);
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_hold == 1, "marked 1");
    b.run(5);
    b.in.hold_level = 2;
    b.run(5);
    b.check(b.in_flight() && !b.armed() && b.served() == 1 && b.level_waiting(),
            "a new number waits while the marked frame is read", hold_text(b));
    b.end_read(false);
    b.check(!b.held(), "the frame read under 1 is not held under 2", hold_text(b));
    b.check(b.armed() && b.served() == 2, "2 is armed in the cycle of the end", hold_text(b));
    ring_frame_stored(b);
    b.check(read_frame(b).rd_hold == 2, "the next ring grant carries 2");
    expect_settled(b, 2, "level changed in mid-read");

    // Write 3 and back to 2 in mid-read of the frame marked 3
    b.in.hold_level = 3;
    b.run(3);
    ring_frame_stored(b);
    grant = b.request();
    b.check(grant.rd_hold == 3, "marked 3");
    b.in.hold_level = 1;
    b.run(4);
    b.in.hold_level = 3;
    b.run(4);
    b.end_read(false);
    b.check(b.held() && b.served() == 3 && b.hold_frame() == grant.rd_frame_number,
            "a level changed and back before the end holds the marked frame", hold_text(b));
    b.run(3);
    b.check(!b.armed() && b.served() == 3, "and 1 was never served", hold_text(b));
    expect_settled(b, 3, "level changed and back in mid-read");

    // A core reset aborts the read of the frame marked 1 while the level is already 2
    b.in.hold_level = 1;
    b.run(3);
    ring_frame_stored(b);
    grant = b.request();
    b.check(grant.rd_hold == 1, "marked 1");
    b.in.hold_level = 2;
    b.run(3);
    b.end_read(true);
    b.run(2);
    b.check(b.armed() && b.served() == 2, "an aborted marked read gives way to the new number", hold_text(b));
    ring_frame_stored(b);
    b.check(read_frame(b).rd_hold == 2, "the next ring grant carries 2, not 1");
    expect_settled(b, 2, "marked read aborted after a new number");
}

// The level changes one cycle before and in the cycle of rd_done or rd_abort
void hold_level_at_end(Bench& b, bool abort) {
    b.set_mode(kContinuous);
    for (int offset : {-1, 0}) {
        const int before = b.served() % 3 + 1;
        const int after = before % 3 + 1;
        b.in.hold_level = before;
        b.run(3);
        ring_frame_stored(b);
        Outputs grant = b.request();
        b.check(grant.rd_hold == before, "marked with the first number");
        b.run(3);
        if (offset == -1) {
            b.in.hold_level = after;
            b.tick();
        }
        b.in.hold_level = after;
        b.end_read(abort);
        const bool equal = offset == 0;
        if (!equal) {
            b.check(!b.held() && b.armed() && b.served() == after,
                    abort ? "an abort after a new number serves it at once" : "rd_done after a new number serves it at once",
                    hold_text(b));
        } else if (abort) {
            b.check(b.armed() && b.served() == before && !b.held(),
                    "an abort with the level equal arms the number again", hold_text(b));
        } else {
            b.check(b.held() && b.served() == before, "rd_done with the level equal holds the frame", hold_text(b));
        }
        b.tick();
        b.check(!b.held() && b.armed() && b.served() == after, "the new number is served by the next cycle",
                hold_text(b));
        ring_frame_stored(b);
        b.check(read_frame(b).rd_hold == after, "the next ring grant carries the new number");
        expect_settled(b, after, abort ? "level changed at an abort" : "level changed at rd_done");
    }

    // An abort with the level unchanged marks the next ring grant again
    const int number = b.served() % 3 + 1;
    b.in.hold_level = number;
    b.run(3);
    ring_frame_stored(b);
    b.request();
    b.end_read(true);
    b.check(b.armed() && b.served() == number && !b.held(), "an abort with the level equal arms the number again",
            hold_text(b));
    ring_frame_stored(b);
    b.check(read_frame(b).rd_hold == number, "the next ring grant is marked again");
    expect_settled(b, number, "marked read aborted with the level unchanged");
}

void hold_level_in_done_cycle(Bench& b) { hold_level_at_end(b, false); }
void hold_level_in_abort_cycle(Bench& b) { hold_level_at_end(b, true); }

// Level 0 during the marked read releases nothing and arms nothing
void hold_level_zero_during_read(Bench& b) {
    b.set_mode(kContinuous);
    hold_number(b, 1);
    b.in.hold_level = 2;
    b.run(3);
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_hold == 2, "marked 2");
    b.in.hold_level = 0;
    b.run(4);
    b.end_read(false);
    b.run(2);
    b.check(!b.held() && !b.armed() && !b.lost() && b.served() == 0, "nothing held or armed under level 0",
            hold_text(b));
    expect_settled(b, 0, "level written to 0 during the read");
    hold_number(b, 2);
    b.in.hold_level = 0;
    b.run(3);
    b.check(!b.held() && b.served() == 0, "level 0 releases a held frame", hold_text(b));
    expect_settled(b, 0, "level 0 after a hold");
}

// A new level waits for the read-back of the held slot, ended by rb_done or rb_abort
void hold_release_waits_for_readback(Bench& b) {
    b.set_mode(kContinuous);
    for (int abort = 0; abort < 2; abort++) {
        const int number = b.served() % 3 + 1;
        const int slot = hold_number(b, number);
        Outputs decision = b.readback(slot);
        expect_readback_grant(b, decision, 0, "the held slot is read back with attempt 0");
        b.check(b.hold_reading_back() && !b.reading_back(), "HOLD_STATUS bit 28 set, STORE_STATUS bit 7 clear");
        b.in.hold_level = number % 3 + 1;
        b.run(30);
        b.check(b.held() && b.hold_slot() == slot && b.served() == number && b.level_waiting(),
                "the release waits for the read-back", hold_text(b));
        ring_frame_stored(b);
        b.check(read_frame(b).rd_hold == 0, "nothing is armed meanwhile");
        b.end_readback(abort);
        b.check(b.held() && !b.hold_reading_back(), "still held in the cycle of the end", hold_text(b));
        b.tick();
        b.check(!b.held() && b.armed() && b.served() == number % 3 + 1 && b.out_slot() == slot,
                "released in the next cycle, and the slot stays out as the spare", hold_text(b));
        expect_refusal(b, b.readback(slot), 9, "the released slot: refused 9");
        const int next = hold_number(b, number % 3 + 1);
        b.check(next != slot, "the next frame is held in another slot", std::to_string(next));
        expect_settled(b, number % 3 + 1, "release after a read-back");
    }

    // A level that reaches its register as the request is taken is served in
    // the cycle of the grant, and waits
    const int number = b.served();
    const int slot = b.hold_slot();
    b.in.rb_req = true;
    b.in.rb_slot = slot;
    b.in.rb_slot_beyond = b.in.rb_range_beyond = false;
    b.in.hold_level = number % 3 + 1;
    b.tick();
    b.tick();
    b.in.rb_req = false;
    expect_readback_grant(b, b.out, 0, "granted in the cycle that the new level would be served");
    b.check(b.held() && b.served() == number, "the release waits for the grant of its own cycle", hold_text(b));
    b.run(5);
    b.end_readback(false);
    b.tick();
    b.check(!b.held() && b.served() == number % 3 + 1, "released after the end", hold_text(b));

    // A request taken in the cycle of a release is refused 9
    hold_number(b, (number + 1) % 3 + 1);
    const int held = b.hold_slot();
    b.in.hold_level = 0;
    b.tick();
    b.in.rb_req = true;
    b.in.rb_slot = held;
    b.tick();
    b.tick();
    b.in.rb_req = false;
    expect_refusal(b, b.out, 9, "a request taken as the held frame is released: refused 9");
    b.tick();
}

// Run one SDRAM-domain reset in the given hold state, with a level written
// during the reset when asked
void hold_reset_case(Bench& b, int state, int written) {
    b.board_reset();
    b.run(3);
    b.set_mode(kContinuous);
    b.delivery = 3;
    int slot = -1;
    int frame = -1;
    if (state == 0) {
        b.in.hold_level = 1;
        b.run(3);
        b.check(b.armed(), "armed before the reset", hold_text(b));
    } else if (state == 1) {
        b.in.hold_level = 1;
        b.run(3);
        ring_frame_stored(b);
        Outputs grant = b.request();
        b.check(grant.rd_hold == 1 && b.in_flight(), "marked grant in flight before the reset", hold_text(b));
    } else {
        slot = hold_number(b, 1);
        frame = b.hold_frame();
        if (state == 3) {
            expect_readback_grant(b, b.readback(slot), 0, "held frame read back before the reset");
            b.run(10);
        }
    }

    b.in.rst = true;
    b.tick();
    if (written) b.in.hold_level = written;
    b.run(2);
    b.in.rst = false;
    b.tick();
    b.check(!b.level_waiting() && b.served() == 1, "the number served is kept and the level ignored until delivered",
            hold_text(b));
    b.check(b.lost() && !b.held() && !b.armed() && !b.in_flight() && b.out_slot() == kRingBase + 3,
            "the reset drops the hold, shows it lost and puts the out slot back to 23", hold_text(b));
    b.run(5);
    if (slot >= 0) {
        expect_refusal(b, b.readback(slot), 9, "the read-back reissued after the reset: refused 9");
        b.check(!b.protocol_error(), "the reissue is taken, not flagged");
    }
    if (written) {
        b.check(b.armed() && b.served() == written, "a number written during the reset is served", hold_text(b));
        ring_frame_stored(b);
        b.check(read_frame(b).rd_hold == written, "and marks the next ring grant");
        expect_settled(b, written, "number written during the reset");
        return;
    }
    b.check(b.lost() && !b.armed(), "the level delivered again arms nothing", hold_text(b));
    for (int i = 0; i < 3; i++) {
        ring_frame_stored(b);
        Outputs grant = read_frame(b);
        b.check(grant.rd_hold == 0, "no ring grant is marked under the old number");
    }
    b.check(b.lost() && !b.held(), "still lost", hold_text(b));
    const int next = hold_number(b, 2);
    b.check(!b.lost() && (frame < 0 || next != slot || b.hold_frame() != frame), "the next number holds a new frame",
            hold_text(b));
    expect_readback_grant(b, b.readback(next), 0, "and its read-back is granted");
    b.run(10);
    b.end_readback(false);
    expect_settled(b, 2, "next number after the reset");
}

void hold_sdram_reset_while_armed(Bench& b) { hold_reset_case(b, 0, 0); }
void hold_sdram_reset_in_flight(Bench& b) { hold_reset_case(b, 1, 0); }
void hold_sdram_reset_while_held(Bench& b) { hold_reset_case(b, 2, 0); }
void hold_sdram_reset_in_readback(Bench& b) { hold_reset_case(b, 3, 0); }
void hold_sdram_reset_number_written(Bench& b) {
    hold_reset_case(b, 2, 2);
    hold_reset_case(b, 1, 3);
}

// A held frame survives clip record, replay and the return to continuous mode
void hold_across_mode_changes(Bench& b) {
    b.set_mode(kContinuous);
    const int slot = hold_number(b, 1);
    const int frame = b.hold_frame();
    const int attempt = record_clip(b);
    b.check(b.held() && b.hold_slot() == slot && b.hold_frame() == frame, "held through clip record", hold_text(b));
    expect_readback_grant(b, b.readback(slot), 0, "the held slot read back in clip record");
    b.run(5);
    b.end_readback(false);
    b.set_mode(kReplay, 0);
    b.run(2);
    for (int k = 0; k < 3; k++) b.check(read_frame(b).rd_hold == 0, "clip grants are not marked");
    expect_readback_grant(b, b.readback(slot), 0, "the held slot read back in replay");
    b.end_readback(true);
    expect_readback_grant(b, b.readback(4), attempt, "the clip read back beside the hold");
    b.end_readback(false);
    b.set_mode(kContinuous);
    b.run(2);
    b.check(b.held() && b.hold_slot() == slot && b.hold_frame() == frame, "held back in continuous mode",
            hold_text(b));
    expect_settled(b, 1, "hold across mode changes");
    expect_readback_grant(b, b.readback(slot), 0, "the held slot read back in continuous mode");
    b.end_readback(false);

    // An armed number waits through idle and replay for a ring grant
    b.set_mode(kReplay, 0);
    b.in.hold_level = 2;
    b.run(3);
    b.check(!b.held() && b.armed() && b.served() == 2, "released and armed in replay", hold_text(b));
    for (int k = 0; k < 2; k++) b.check(read_frame(b).rd_hold == 0, "clip grants are not marked");
    b.set_mode(kIdle);
    b.run(5);
    b.set_mode(kContinuous);
    b.check(b.armed(), "still armed", hold_text(b));
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_hold == 2, "the first ring grant in continuous mode is marked");

    // A marked read in flight across a mode change is judged at its end
    b.set_mode(kIdle);
    b.run(3);
    b.end_read(false);
    b.check(b.held() && b.hold_frame() == grant.rd_frame_number, "a marked read finished in idle mode is held",
            hold_text(b));
    b.set_mode(kContinuous);
    expect_settled(b, 2, "marked read across a mode change");
}

// CLIP_READ of slots 20 to 23 with no clip, with a clip kept and during a
// recording, and the release 2.1 order for the other slots
void hold_readback_decisions(Bench& b) {
    for (int s = kRingBase; s < kRingBase + kRingSlots; s++)
        expect_refusal(b, b.readback(s), 9, "nothing held: slots 20 to 23 refused 9");
    b.set_mode(kContinuous);
    const int slot = hold_number(b, 1);

    for (int phase = 0; phase < 3; phase++) {
        const char* where = phase == 0 ? "no clip" : phase == 1 ? "clip kept" : "recording";
        if (phase == 1) {
            record_clip(b);
            b.set_mode(kIdle);
            b.run(2);
        } else if (phase == 2) {
            b.set_mode(kRecord, 0);
            b.run(2);
            b.store_frame();
        }
        expect_readback_grant(b, b.readback(slot), 0, (std::string("held slot granted, ") + where).c_str());
        b.check(!b.reading_back(), "STORE_STATUS bit 7 clear during a held read-back");
        b.run(3);
        b.end_readback(false);
        expect_refusal(b, b.readback(slot, false, true), 8, (std::string("range beyond the held slot: 8, ") + where).c_str());
        for (int s = kRingBase; s < kRingBase + kRingSlots; s++) {
            if (s == slot) continue;
            expect_refusal(b, b.readback(s), 9, (std::string("slot not held: 9, ") + where).c_str());
            expect_refusal(b, b.readback(s, false, true), 9, (std::string("slot not held, range beyond: 9, ") + where).c_str());
        }
        const int clip_status = phase == 0 ? 6 : phase == 1 ? 7 : 5;
        expect_refusal(b, b.readback(24, true), clip_status, (std::string("slot 24: release 2.1 order, ") + where).c_str());
        expect_refusal(b, b.readback(52, true), clip_status,
                       (std::string("slot word 52, low bits 20, with the flag: release 2.1 order, ") + where).c_str());
        expect_refusal(b, b.readback(31, true, true), clip_status,
                       (std::string("slot 31 and range beyond: release 2.1 order, ") + where).c_str());
        if (phase == 1) {
            expect_refusal(b, b.readback(3, false, true), 8, "slot 3, range beyond: 8");
            expect_readback_grant(b, b.readback(19), b.status_attempt(), "slot 19 of the clip: granted");
            b.end_readback(false);
        } else {
            expect_refusal(b, b.readback(3), clip_status, (std::string("slot 3: release 2.1 order, ") + where).c_str());
        }
    }
}

// A held read-back sets no STORE_STATUS bit 7 and does not delay an entry into clip record
void hold_readback_beside_record_entry(Bench& b) {
    b.set_mode(kContinuous);
    const int slot = hold_number(b, 1);
    const int attempt = b.status_attempt();
    expect_readback_grant(b, b.readback(slot), 0, "held slot read back");
    b.check(!b.reading_back() && b.hold_reading_back(), "STORE_STATUS bit 7 clear, HOLD_STATUS bit 28 set");
    b.set_mode(kRecord, 0);
    b.run(2);
    b.check(b.status_attempt() == attempt + 1, "clip record starts its attempt at once",
            std::to_string(b.status_attempt()));
    Outputs first = b.store_frame();
    b.check(first.wr_accept && first.wr_slot == 0, "the first frame is taken at once");
    b.check(b.hold_reading_back() && b.held(), "the held read-back still runs", hold_text(b));
    for (int k = 1; k < kClipSlots; k++) b.store_frame();
    b.check(b.clip_complete(), "the clip completes beside the held read-back");
    b.end_readback(false);
    b.check(!b.protocol_error(), "no protocol error");
}

// Only the board reset clears the number served
void hold_board_reset_clears_served(Bench& b) {
    b.set_mode(kContinuous);
    hold_number(b, 1);
    b.sdram_reset();
    b.run(5);
    b.check(b.served() == 1 && b.lost(), "an SDRAM-domain reset keeps the number served", hold_text(b));
    b.board_reset();
    b.run(5);
    b.check(b.served() == 0 && !b.lost() && !b.held() && b.out_slot() == kRingBase + 3,
            "a board reset clears the number served", hold_text(b));
    b.set_mode(kContinuous);
    hold_number(b, 1);
    expect_settled(b, 1, "first number after a board reset");
}

// The spare joins the ring when a frame is held, and a released slot becomes the spare
void hold_ring_of_three(Bench& b) {
    b.set_mode(kContinuous);
    b.check(b.out_slot() == kRingBase + 3 && !b.held(), "slot 23 is the spare after reset");
    for (int i = 0; i < 4; i++) {
        const int spare = b.out_slot();
        const int slot = hold_number(b, i % 3 + 1);
        b.check(slot != spare && b.out_slot() == slot, "the held slot leaves the ring", hold_text(b));
        expect_settled(b, i % 3 + 1, "ring of three with a held frame");
        b.in.hold_level = 0;
        b.run(3);
        b.check(!b.held() && b.out_slot() == slot, "a released slot becomes the spare", hold_text(b));
        expect_settled(b, 0, "ring of three with a spare");
    }
}

// An SDRAM-domain reset in the cycles around a serve leaves the old number or
// the new one, never another. The new number arms after the reset only if it
// was not served before it.
void hold_sdram_reset_beside_serve(Bench& b) {
    b.set_mode(kContinuous);
    for (int lag = 0; lag < 4; lag++) {
        hold_number(b, b.served() % 3 + 1);
        const int before = b.served();
        const int after = before % 3 + 1;
        b.delivery = 2;
        b.in.hold_level = after;
        b.run(lag);
        b.in.rst = true;
        b.run(2);
        b.in.rst = false;
        b.tick();
        const int expect = lag >= 2 ? after : before;
        b.check(b.served() == expect, "the number served at the reset is the old or the new one, as the serve went",
                "lag " + std::to_string(lag) + ", " + hold_text(b));
        b.run(4);
        b.check(b.served() == after && b.armed() == (lag < 2) && b.lost() == (lag >= 2),
                "the level delivered after the reset arms only if it was not served before", hold_text(b));
        if (lag >= 2) {
            b.in.hold_level = 0;
            b.run(3);
        }
        hold_number(b, after);
        expect_settled(b, after, "reset beside a serve");
    }
}

// Requests outside the protocol while the held slot is read back
void hold_readback_protocol_errors(Bench& b) {
    b.set_mode(kContinuous);
    const int slot = hold_number(b, 1);
    expect_readback_grant(b, b.readback(slot), 0, "held slot read back");
    b.check(!b.protocol_error(), "no protocol error yet");
    b.in.rb_req = true;
    b.in.rb_slot = slot;
    b.tick();
    b.in.rb_req = false;
    b.run(4);
    b.check(b.protocol_error() && !b.out.rb_decision && b.hold_reading_back(),
            "a request while the held slot is read back is flagged and not taken");
    b.end_readback(false);
    b.sdram_reset();
    b.run(3);
    b.check(!b.protocol_error(), "the SDRAM-domain reset clears the flag");
    b.end_readback(true);
    b.tick();
    b.check(b.protocol_error(), "an end with no read-back running is flagged");
}

// A request decided in the cycle of the rd_done that holds the frame sees no
// hold yet and is refused 9. The next request is granted.
void hold_readback_beside_hold(Bench& b) {
    b.set_mode(kContinuous);
    b.in.hold_level = 2;
    b.run(3);
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_hold == 2, "marked 2");
    b.run(3);
    b.in.rb_req = true;
    b.in.rb_slot = grant.rd_slot;
    b.in.rb_slot_beyond = b.in.rb_range_beyond = false;
    b.tick();
    b.in.rd_done = true;
    b.tick();
    b.in.rb_req = false;
    b.check(b.held() && b.hold_slot() == grant.rd_slot, "held at the rd_done", hold_text(b));
    expect_refusal(b, b.out, 9, "decided in the cycle of the rd_done: refused 9");
    b.tick();
    expect_readback_grant(b, b.readback(grant.rd_slot), 0, "asked again: granted");
    b.end_readback(false);
    expect_settled(b, 2, "read-back beside a hold");
}

// Counterexamples of the hold model

// The level leaves the marked number during the read and comes back in the
// cycle after the end. The end serves the other level at once, so the number
// is armed again, holds a frame and never shows as lost without a reset.
void cex_hold_level_back_after_marked_end(Bench& b) {
    b.set_mode(kContinuous);
    for (int step = 0; step < 4; step++) {
        const bool abort = step & 1;
        const bool early = step & 2;
        const int number = b.served() % 3 + 1;
        b.in.hold_level = number;
        b.run(3);
        b.check(b.armed() && b.served() == number, "the number is armed", hold_text(b));
        ring_frame_stored(b);
        b.in.hold_level = 0;
        Outputs grant = b.request();
        b.check(grant.rd_hold == number, "the grant in the cycle of the new level carries the armed number");
        b.run(3);

        // Bring the level back one cycle before the end, or in the cycle of the end
        b.in.hold_level = number;
        if (early) b.tick();
        b.end_read(abort);
        if (early) {
            b.check(abort ? b.armed() && !b.held() : b.held() && b.hold_frame() == grant.rd_frame_number,
                    abort ? "the end that sees the number again arms it again" : "the end that sees the number again holds the frame",
                    hold_text(b));
        } else {
            b.check(b.served() == 0 && !b.armed(), "the end serves level 0 at once", hold_text(b));
            b.tick();
            b.check(b.armed() && b.served() == number && !b.lost(), "the level back in the next cycle is armed again",
                    hold_text(b));
        }
        for (int i = 0; i < 3 && !b.held(); i++) {
            ring_frame_stored(b);
            read_frame(b);
        }
        b.check(b.held() && b.served() == number && !b.lost(),
                abort ? "the level back after an aborted marked read still holds a frame"
                      : "the level back after a marked read still holds a frame",
                hold_text(b));
        expect_settled(b, number, "level back after a marked end");
        b.in.hold_level = 0;
        b.run(3);
    }
}

// A level that leaves the armed number and comes back during the marked read
// changes nothing: the marked frame is held and nothing more is armed
void cex_hold_serve_waits_for_marked_end(Bench& b) {
    b.set_mode(kContinuous);
    b.in.hold_level = 1;
    b.run(3);
    Outputs first = ring_frame_stored(b);
    Outputs second = start_ring(b);
    b.check(first.wr_slot == kRingBase && second.wr_slot == kRingBase + 1, "frames in slots 20 and 21");
    b.in.hold_level = 0;
    Outputs grant = b.request();
    b.check(grant.rd_slot == kRingBase && grant.rd_hold == 1, "slot 20 granted marked 1");
    b.end_frame(false);
    bool steady = true;
    for (int i = 0; i < 6; i++) {
        if (i == 3) b.in.hold_level = 1;
        b.tick();
        steady = steady && b.in_flight() && b.served() == 1;
    }
    b.check(steady, "no serve while the marked grant is in flight", hold_text(b));
    b.end_read(false);
    b.check(b.held() && b.hold_slot() == kRingBase && b.out_slot() == kRingBase && !b.armed(),
            "slot 20 held under 1 and nothing armed", hold_text(b));
    Outputs next = read_frame(b);
    b.check(next.rd_slot == kRingBase + 1 && next.rd_hold == 0, "the grant of slot 21 is not marked");
    b.check(b.held() && b.hold_slot() == kRingBase, "nothing more is held", hold_text(b));
    expect_settled(b, 1, "serve waits for the marked end");
}

// The number served survives an SDRAM-domain reset, so the level sent again holds nothing
void cex_hold_served_survives_sdram_reset(Bench& b) {
    b.set_mode(kContinuous);
    const int slot = hold_number(b, 1);
    b.check(slot == kRingBase, "slot 20 held under 1", hold_text(b));
    b.sdram_reset();
    b.run(4);
    Outputs stored = ring_frame_stored(b);
    Outputs grant = read_frame(b);
    b.check(stored.wr_slot == kRingBase && grant.rd_slot == kRingBase && grant.rd_hold == 0,
            "a new frame in slot 20 is granted unmarked");
    b.check(b.served() == 1 && b.lost() && !b.held() && !b.armed() && b.out_slot() == kRingBase + 3,
            "served 1 kept, nothing armed or held, lost, out slot 23", hold_text(b));
    expect_settled(b, 1, "level sent again after the reset", false);
}

// A new level and a read-back of the held slot in one cycle: the release waits
// for the read-back, and the writer never gets the slot
void cex_hold_release_waits_for_readback(Bench& b) {
    b.set_mode(kContinuous);
    b.in.hold_level = 1;
    b.run(3);
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_slot == kRingBase && grant.rd_hold == 1, "slot 20 granted marked 1");
    Outputs open = start_ring(b);
    b.check(open.wr_slot == kRingBase + 1, "a frame open in slot 21");
    b.end_read(false);
    b.check(b.held() && b.hold_slot() == kRingBase, "slot 20 held", hold_text(b));
    b.in.rb_req = true;
    b.in.rb_slot = kRingBase;
    b.in.rb_slot_beyond = b.in.rb_range_beyond = false;
    b.in.hold_level = 2;
    b.tick();
    b.tick();
    b.in.rb_req = false;
    expect_readback_grant(b, b.out, 0, "slot 20 read back in the cycle that 2 arrives");
    b.end_frame(false);
    Outputs next = read_frame(b);
    b.check(next.rd_slot == kRingBase + 1 && next.rd_hold == 0, "the grant of slot 21 is not marked");
    for (int i = 0; i < 3; i++) {
        Outputs stored = ring_frame_stored(b);
        b.check(stored.wr_slot != kRingBase, "the writer never gets slot 20 while it is read back");
        read_frame(b);
    }
    b.check(b.held() && b.hold_reading_back() && b.level_waiting() && b.served() == 1,
            "no release while the read-back runs", hold_text(b));
    b.end_readback(false);
    b.tick();
    b.check(!b.held() && b.armed() && b.served() == 2 && b.out_slot() == kRingBase, "slot 20 spare and 2 armed",
            hold_text(b));
    ring_frame_stored(b);
    b.check(read_frame(b).rd_hold == 2, "the next ring grant carries 2");
    expect_settled(b, 2, "release after the read-back");
}

// A release leaves the out index, so the released slot stays out of the ring
void cex_hold_release_keeps_out_slot(Bench& b) {
    b.set_mode(kContinuous);
    b.in.hold_level = 1;
    b.run(3);
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_slot == kRingBase && grant.rd_hold == 1, "slot 20 granted marked 1");
    Outputs stored = ring_frame_stored(b);
    Outputs open = start_ring(b);
    b.check(stored.wr_slot == kRingBase + 1 && open.wr_slot == kRingBase + 2, "slot 21 stored, a frame open in 22");
    b.end_read(false);
    b.check(b.held() && b.out_slot() == kRingBase, "slot 20 held and out, slot 23 in the ring", hold_text(b));
    b.in.hold_level = 0;
    b.run(2);
    b.check(!b.held() && b.out_slot() == kRingBase, "released, and the out index stays 0", hold_text(b));
    grant = b.request();
    b.check(grant.rd_slot == kRingBase + 1 && grant.rd_hold == 0, "slot 21 granted unmarked");
    b.end_frame(false);
    stored = ring_frame_stored(b);
    b.check(stored.wr_slot == kRingBase + 3, "the next frame goes to slot 23", std::to_string(stored.wr_slot));
    b.end_read(false);
    grant = read_frame(b);
    b.check(grant.rd_slot == kRingBase + 3, "and slot 23 is granted", std::to_string(grant.rd_slot));
    expect_settled(b, 0, "release keeps the out slot");
}

// An abort of a marked grant with the level unchanged arms the number again
void cex_hold_abort_rearms(Bench& b) {
    b.set_mode(kContinuous);
    b.in.hold_level = 2;
    b.run(3);
    ring_frame_stored(b);
    ring_frame_stored(b);
    Outputs open = start_ring(b);
    Outputs grant = b.request();
    b.check(grant.rd_slot == kRingBase + 1 && grant.rd_hold == 2 && open.wr_slot == kRingBase,
            "slot 21 granted marked 2 with a frame open in 20");
    b.run(2);
    b.end_read(true);
    b.check(b.armed() && b.served() == 2, "armed again after the abort", hold_text(b));
    b.end_frame(true);
    ring_frame_stored(b);
    grant = read_frame(b);
    b.check(grant.rd_hold == 2 && b.held() && b.hold_slot() == grant.rd_slot, "the next ring grant is held under 2",
            hold_text(b));
    expect_settled(b, 2, "abort arms again");
}

// A read-back of the spare slot is refused
void cex_hold_readback_of_spare_refused(Bench& b) {
    expect_refusal(b, b.readback(kRingBase + 3), 9, "slot 23 spare after the board reset: refused 9");
    b.check(!b.hold_reading_back() && !b.reading_back(), "nothing held by the refusal");
    b.set_mode(kContinuous);
    const int slot = hold_number(b, 1);
    b.in.hold_level = 0;
    b.run(3);
    expect_refusal(b, b.readback(slot), 9, "the released slot, now spare: refused 9");
    b.check(!b.hold_reading_back(), "nothing held by the refusal");
    expect_settled(b, 0, "spare refused");
}

// A frame start decided after a hold skips the held slot, with the ring
// emptied by a mode change during the marked read
void cex_hold_writer_skips_out_slot(Bench& b) {
    b.set_mode(kContinuous);
    b.in.hold_level = 1;
    b.run(3);
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_slot == kRingBase && grant.rd_hold == 1, "slot 20 granted marked 1");
    b.set_mode(kIdle);
    b.set_mode(kContinuous);
    b.run(2);
    b.in.wr_start = true;
    b.in.rd_done = true;
    b.tick();
    b.check(b.held() && b.out_slot() == kRingBase, "slot 20 held", hold_text(b));
    b.tick();
    b.check(b.out.wr_decision && b.out.wr_accept && b.out.wr_slot == kRingBase + 1, "the frame goes to slot 21",
            std::to_string(b.out.wr_slot));
    b.run(3);
    b.end_frame(false);
    expect_settled(b, 1, "writer skips the out slot");
}

// A hold moves the out index to the held slot, and slot 23 joins the ring
void cex_hold_moves_out_slot(Bench& b) {
    b.set_mode(kContinuous);
    b.in.hold_level = 1;
    b.run(3);
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_slot == kRingBase && grant.rd_hold == 1, "slot 20 granted marked 1");
    b.end_read(false);
    b.check(b.held() && b.out_slot() == kRingBase && b.hold_slot() == kRingBase,
            "held, out index 0 and slot 20 in the cycle after rd_done", hold_text(b));
    Outputs first = ring_frame_stored(b);
    Outputs reading = b.request();
    Outputs second = ring_frame_stored(b);
    Outputs third = ring_frame_stored(b);
    b.check(first.wr_slot == kRingBase + 1 && reading.rd_slot == kRingBase + 1 && second.wr_slot == kRingBase + 2
                && third.wr_slot == kRingBase + 3,
            "with 21 under read and 22 newest, slot 23 takes the next frame", std::to_string(third.wr_slot));
    b.end_read(false);
    expect_settled(b, 1, "hold moves the out slot");
}

// The ring stores and the reader is granted while a frame is held and read back
void cex_hold_ring_runs_while_held(Bench& b) {
    b.set_mode(kContinuous);
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_slot == kRingBase && grant.rd_hold == 0, "slot 20 granted unmarked");
    ring_frame_stored(b);
    b.end_read(false);
    b.in.hold_level = 2;
    b.run(3);
    ring_frame_stored(b);
    grant = read_frame(b);
    b.check(grant.rd_hold == 2 && b.held(), "a frame held under 2", hold_text(b));
    const int held = b.hold_slot();
    expect_readback_grant(b, b.readback(held), 0, "the held slot read back");
    std::array<bool, kRingSlots> used{};
    int grants = 0;
    for (int i = 0; i < 6; i++) {
        Outputs stored = ring_frame_stored(b);
        Outputs reading = b.request();
        Outputs next = ring_frame_stored(b);
        Outputs last = ring_frame_stored(b);
        b.end_read(false);
        grants += reading.rd_grant + read_frame(b).rd_grant;
        for (const Outputs* o : {&stored, &next, &last}) used[o->wr_slot - kRingBase] = true;
    }
    b.check(grants == 12, "the reader is granted every newest frame while a frame is held and read back",
            std::to_string(grants) + " grants");
    b.check(!used[held - kRingBase] && int(std::count(used.begin(), used.end(), true)) == 3,
            "the ring stores in the three other slots");
    b.check(b.held() && b.hold_slot() == held && b.hold_reading_back(), "still held and read back", hold_text(b));
    b.end_readback(false);
    expect_settled(b, 2, "ring runs while held");
}

// Slot 23 takes a frame once another slot is held
void cex_hold_writer_takes_slot_23(Bench& b) {
    b.set_mode(kContinuous);
    b.in.hold_level = 1;
    b.run(3);
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_slot == kRingBase && grant.rd_hold == 1, "slot 20 granted marked 1");
    Outputs stored = ring_frame_stored(b);
    Outputs open = start_ring(b);
    b.check(stored.wr_slot == kRingBase + 1 && open.wr_slot == kRingBase + 2, "21 stored and 22 open while 20 is read");
    b.end_read(false);
    b.check(b.held() && b.hold_slot() == kRingBase, "slot 20 held", hold_text(b));
    grant = b.request();
    b.check(grant.rd_slot == kRingBase + 1 && grant.rd_hold == 0, "slot 21 granted unmarked");
    b.end_frame(false);
    Outputs next = start_ring(b);
    b.check(next.wr_slot == kRingBase + 3, "the next frame goes to slot 23", std::to_string(next.wr_slot));
    b.run(3);
    b.end_frame(false);
    b.end_read(false);
    expect_settled(b, 1, "writer takes slot 23");
}

// The writer avoids the slot under read after the ring is emptied, with four ring slots
void cex_hold_writer_avoids_reader(Bench& b) {
    b.set_mode(kContinuous);
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_slot == kRingBase, "slot 20 granted");
    b.set_mode(kIdle);
    b.set_mode(kContinuous);
    b.run(2);
    Outputs next = start_ring(b);
    b.check(next.wr_slot == kRingBase + 1, "the frame goes to slot 21 while 20 is read", std::to_string(next.wr_slot));
    b.run(3);
    b.end_frame(false);
    b.end_read(false);
    expect_settled(b, 0, "writer avoids the reader");
}

// A level written before an SDRAM-domain reset and delivered after it shows
// as waiting, not lost, for the one cycle before it is served
void cex_hold_status_waiting_after_reset(Bench& b) {
    b.set_mode(kContinuous);
    b.in.hold_level = 1;
    b.run(3);
    b.check(b.armed() && b.served() == 1, "1 armed", hold_text(b));
    b.delivery = 2;
    b.in.hold_level = 0;
    b.in.rst = true;
    b.run(2);
    b.in.rst = false;
    b.run(2);
    b.check(b.lost() && b.served() == 1 && !b.level_waiting(), "lost until the bundle delivers", hold_text(b));
    b.tick();
    b.check(b.served() == 1 && !b.armed() && !b.in_flight() && !b.held() && !b.lost() && b.level_waiting(),
            "in the cycle after the delivery bits 24 to 27 are clear and bit 29 is set", hold_text(b));
    b.tick();
    b.check(b.served() == 0 && !b.level_waiting() && !b.lost(), "0 served a cycle later", hold_text(b));
    expect_settled(b, 0, "level delivered after a reset");
}

// Memory test mode. Each case states what the entry waits for and what it loses.

int next_slot_shown(Bench& b) { return (b.out.status >> 21) & 0x1F; }

void expect_memtest_status(Bench& b, const char* what) {
    b.check(b.mode_in_force() == kIdle && next_slot_shown(b) == kMemtestCode, what,
            "mode " + std::to_string(b.mode_in_force()) + ", next slot " + std::to_string(next_slot_shown(b)));
}

// The writer and the reader finish their frames after the entry, and
// STORE_STATUS shows each until its end. Nothing is stored or granted meanwhile.
void memtest_entry_waits_for_clients(Bench& b) {
    b.set_mode(kContinuous);
    store_ring(b);
    Outputs grant = b.request();
    b.check(grant.rd_grant, "a ring frame under read");
    start_ring(b);
    b.set_mode(kMemtest);
    b.run(2);
    expect_memtest_status(b, "STORE_STATUS shows the memory test as idle with next slot 31");
    b.check(b.out.status & 0x30, "the writer and the reader still hold their slots",
            "status " + std::to_string(b.out.status));
    b.end_frame(false);
    b.check(!(b.out.status & 0x10) && (b.out.status & 0x20), "the writer's end clears bit 4 alone");
    b.check(b.start_frame().wr_accept == false, "a frame start in the memory test mode is refused");
    b.check(b.request(40).rd_slot < 0, "the reader is granted nothing while it holds its frame");
    b.end_read(false);
    b.check(!(b.out.status & 0x30), "the reader's end clears bit 5");
    b.check(b.request(40).rd_slot < 0, "no frame granted in the memory test mode");
    b.check(!b.out.frames_stored, "the frame written across the entry is not published");

    // Leaving restarts the chain, and only frames stored after it are read
    b.set_mode(kContinuous);
    b.run(2);
    b.check(b.request(20).rd_slot < 0, "the ring is empty after the mode is left");
    Outputs stored = store_ring(b);
    Outputs next = b.request();
    b.check(next.rd_grant && next.rd_slot == stored.wr_slot && next.rd_restart,
            "the first frame after leaving restarts the chain");
    b.end_read(false);
}

// A complete clip is lost at the entry, and clip replay has nothing to play
void memtest_entry_drops_clip(Bench& b) {
    record_clip(b);
    b.set_mode(kReplay, 0);
    b.run(2);
    Outputs replay = read_frame(b);
    b.check(replay.rd_grant && replay.rd_slot == 0, "the clip replays before the entry");
    b.set_mode(kMemtest);
    b.run(2);
    b.check(!b.clip_complete() && b.status_recorded() == 0, "the entry empties the clip at once");
    expect_refusal(b, b.readback(3), 6, "a read-back in the memory test mode: refused 6");
    b.set_mode(kReplay, 0);
    b.run(2);
    b.check(b.request(40).rd_slot < 0, "clip replay after the memory test has nothing to play");
    expect_refusal(b, b.readback(0), 6, "clip replay after the memory test: refused 6");
}

// A clip read-back running at the entry keeps bit 7 until its end, with the
// clip already emptied
void memtest_entry_during_clip_readback(Bench& b, bool abort) {
    const int attempt = record_clip(b);
    b.set_mode(kIdle);
    b.run(2);
    expect_readback_grant(b, b.readback(5), attempt, "a clip read-back granted before the entry");
    b.set_mode(kMemtest);
    b.run(20);
    b.check(b.reading_back() && !b.clip_complete(), "bit 7 stays set while the read-back runs, the clip is emptied");
    b.end_readback(abort);
    b.check(!b.reading_back(), "bit 7 clears with the end of the read-back");
    expect_refusal(b, b.readback(5), 6, "the next request: refused 6");
    b.check(b.status_attempt() == attempt, "the memory test starts no attempt");
}

void memtest_entry_during_clip_readback_done(Bench& b) { memtest_entry_during_clip_readback(b, false); }
void memtest_entry_during_clip_readback_abort(Bench& b) { memtest_entry_during_clip_readback(b, true); }

// A marked read that ends after the entry releases its slot, whether it ends
// whole or aborted, and HOLD_STATUS shows the hold as lost
void memtest_marked_end_releases(Bench& b, bool abort) {
    b.set_mode(kContinuous);
    b.in.hold_level = 2;
    b.run(3);
    const int out = b.out_slot();
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_grant && grant.rd_hold == 2 && b.in_flight(), "a marked grant in flight", hold_text(b));
    b.set_mode(kMemtest);
    b.run(10);
    b.check(b.in_flight(), "the marked grant stays in flight after the entry", hold_text(b));
    b.end_read(abort);
    b.run(2);
    b.check(!b.held() && !b.armed() && !b.in_flight() && b.lost() && b.served() == 2 && b.out_slot() == out,
            "the marked read ending after the entry releases its slot and shows lost", hold_text(b));
    b.set_mode(kContinuous);
    b.run(2);
    ring_frame_stored(b);
    b.check(read_frame(b).rd_hold == 0, "nothing is marked after the mode is left");
    hold_number(b, 3);
}

void memtest_marked_done_releases(Bench& b) { memtest_marked_end_releases(b, false); }
void memtest_marked_abort_releases(Bench& b) { memtest_marked_end_releases(b, true); }

// A marked read that ends in the cycle that the entry is applied is released too
void memtest_marked_end_in_entry_cycle(Bench& b) {
    b.set_mode(kContinuous);
    b.in.hold_level = 1;
    b.run(3);
    ring_frame_stored(b);
    b.check(b.request().rd_hold == 1, "a marked grant");
    b.run(5);
    b.in.mode = kMemtest;
    b.tick();
    b.in.rd_done = true;
    b.tick();
    b.run(2);
    b.check(!b.held() && b.lost() && b.served() == 1, "an end in the cycle of the entry releases the slot", hold_text(b));
}

// A held frame is lost at the entry, and its slot is refused 9
void memtest_entry_drops_held(Bench& b) {
    b.set_mode(kContinuous);
    const int slot = hold_number(b, 1);
    b.set_mode(kMemtest);
    b.run(2);
    b.check(!b.held() && b.lost() && b.served() == 1 && b.out_slot() == slot,
            "the held frame is lost at the entry, and its slot stays out as the spare", hold_text(b));
    expect_refusal(b, b.readback(slot), 9, "the slot that was held: refused 9");
    b.set_mode(kContinuous);
    b.run(2);
    expect_settled(b, 1, "the ring runs on after the memory test", false);
}

// A read-back of the held frame running at the entry ends whole first
void memtest_held_drop_waits_for_readback(Bench& b) {
    b.set_mode(kContinuous);
    const int slot = hold_number(b, 3);
    expect_readback_grant(b, b.readback(slot), 0, "the held frame read back before the entry");
    b.set_mode(kMemtest);
    b.run(30);
    b.check(b.held() && b.hold_reading_back(), "the held frame stays held while it is read back", hold_text(b));
    b.end_readback(false);
    b.check(b.held(), "still held in the cycle of the end", hold_text(b));
    b.tick();
    b.check(!b.held() && b.lost() && b.served() == 3, "dropped in the cycle after the end", hold_text(b));
}

// A read-back of the held frame granted in the cycle of the entry holds the drop back
void memtest_readback_granted_in_entry_cycle(Bench& b) {
    b.set_mode(kContinuous);
    const int slot = hold_number(b, 2);
    b.in.rb_req = true;
    b.in.rb_slot = slot;
    b.in.rb_slot_beyond = b.in.rb_range_beyond = false;
    b.in.mode = kMemtest;
    b.tick();
    b.tick();
    b.in.rb_req = false;
    expect_readback_grant(b, b.out, 0, "the held frame granted for read-back in the cycle of the entry");
    b.check(b.held() && b.hold_reading_back(), "the drop waits for the read-back granted with the entry", hold_text(b));
    b.run(6);
    b.end_readback(false);
    b.tick();
    b.check(!b.held() && b.lost(), "dropped in the cycle after the end", hold_text(b));
}

// A serve in the cycle of the entry comes first, and its number stays armed
void memtest_serve_in_entry_cycle(Bench& b) {
    b.set_mode(kContinuous);
    hold_number(b, 1);
    b.in.hold_level = 2;
    b.in.mode = kMemtest;
    b.tick();
    b.run(3);
    b.check(!b.held() && b.armed() && b.served() == 2 && !b.lost(),
            "a serve in the cycle of the entry releases the held frame and stays armed", hold_text(b));
    b.set_mode(kContinuous);
    b.run(2);
    ring_frame_stored(b);
    b.check(read_frame(b).rd_hold == 2, "and marks the first ring grant after the mode is left");
}

// An armed number waits through the memory test as through idle, and marks
// the first ring grant after it
void memtest_armed_number_waits(Bench& b) {
    b.set_mode(kIdle);
    b.in.hold_level = 2;
    b.run(3);
    b.check(b.armed() && b.served() == 2, "a number armed in idle", hold_text(b));
    b.set_mode(kMemtest);
    b.run(20);
    b.check(b.armed() && !b.lost(), "the armed number stays armed in the memory test mode", hold_text(b));
    b.set_mode(kContinuous);
    b.run(2);
    ring_frame_stored(b);
    Outputs grant = b.request();
    b.check(grant.rd_hold == 2, "the first ring grant after the memory test is marked");
    b.end_read(false);
    b.check(b.held() && b.served() == 2, "and its frame is held", hold_text(b));
}

// A level written in the memory test mode is served and arms its number
void memtest_level_served(Bench& b) {
    b.set_mode(kContinuous);
    hold_number(b, 1);
    b.set_mode(kMemtest);
    b.run(4);
    b.in.hold_level = 3;
    b.run(4);
    b.check(b.armed() && b.served() == 3 && !b.lost(), "a level written in the memory test is served", hold_text(b));
    b.set_mode(kContinuous);
    b.run(2);
    ring_frame_stored(b);
    b.check(read_frame(b).rd_hold == 3, "it marks the first ring grant after the mode is left");
    b.check(b.held() && b.served() == 3, "and holds its frame", hold_text(b));
}

// An SDRAM-domain reset in the memory test mode brings the mode back with no
// client, and a new clip can be recorded after it
void memtest_sdram_reset(Bench& b) {
    b.set_mode(kMemtest);
    b.run(4);
    b.sdram_reset();
    b.run(4);
    expect_memtest_status(b, "the memory test mode is entered again after the reset");
    b.check(!(b.out.status & 0xB0), "no client holds a slot after the reset");
    const int before = b.status_attempt();
    record_clip(b);
    b.check(b.status_attempt() == before + 1, "clip record after the memory test starts the next attempt");
}

}  // namespace

int main(int argc, char** argv) {
    int runs = 6;
    for (int i = 1; i < argc; i++) {
        if (!std::strcmp(argv[i], "--no-reference")) use_reference = false;
        else if (!std::strcmp(argv[i], "--seeds") && i + 1 < argc) runs = std::atoi(argv[++i]);
    }
    Verilated::commandArgs(argc, argv);

    std::vector<std::pair<std::string, std::function<void(Bench&)>>> tests = {
        {"continuous_every_third_frame", continuous_every_third_frame},
        {"continuous_abort_takes_next_start", continuous_abort_takes_next_start},
        {"cex_ring_writer_avoids_reader", cex_ring_writer_avoids_reader},
        {"record_then_replay", record_then_replay},
        {"review_abort_at_clip_frame_7", review_abort_at_clip_frame_7},
        {"review_video_loss_with_replay", review_video_loss_with_replay},
        {"cex_new_attempt_overruns_reader", cex_new_attempt_overruns_reader},
        {"cex_lost_frame_restarts_recording", cex_lost_frame_restarts_recording},
        {"cex_new_attempt_ignores_request", cex_new_attempt_ignores_request},
        {"cex_stale_read_keeps_replay", cex_stale_read_keeps_replay},
        {"model_grant_crosses_abort", model_grant_crosses_abort},
        {"model_attempt_wrap_stale_done", model_attempt_wrap_stale_done},
        {"mode_change_mid_frame", mode_change_mid_frame},
        {"sdram_reset_resumes_mode", sdram_reset_resumes_mode},
        {"attempt_survives_sdram_reset", attempt_survives_sdram_reset},
        {"core_reset_drops_read", core_reset_drops_read},
        {"bad_input_sets_protocol_error", bad_input_sets_protocol_error},
        {"start_while_holding_aborts_frame", start_while_holding_aborts_frame},
        {"replay_count_lowered", replay_count_lowered},
        {"restart_continuous_consecutive", restart_continuous_consecutive},
        {"restart_first_grant_after_sdram_reset", restart_first_grant_after_sdram_reset},
        {"restart_after_mode_change", restart_after_mode_change},
        {"restart_every_replay_pass", restart_every_replay_pass},
        {"restart_every_recording_attempt", restart_every_recording_attempt},
        {"restart_abort_during_read", restart_abort_during_read},
        {"restart_after_read_abort", restart_after_read_abort},
        {"restart_continuous_skip", restart_continuous_skip},
        {"restart_continuous_abort_between", restart_continuous_abort_between},
        {"cex_restart_cut_before_grant", cex_restart_cut_before_grant},
        {"cex_restart_cut_after_grant", cex_restart_cut_after_grant},
        {"cex_restart_read_abort_continuous", cex_restart_read_abort_continuous},
        {"restart_same_cycle_events", restart_same_cycle_events},
        {"readback_no_clip", readback_no_clip},
        {"readback_every_mode", readback_every_mode},
        {"readback_refusal_order", readback_refusal_order},
        {"readback_beside_block_reader", readback_beside_block_reader},
        {"cex_readback_granted_while_recording", cex_readback_granted_while_recording},
        {"cex_readback_record_entry_waits", cex_readback_record_entry_waits},
        {"readback_record_entry_waits_abort", readback_record_entry_waits_abort},
        {"readback_record_entry_status", readback_record_entry_status},
        {"readback_grant_beside_record_entry", readback_grant_beside_record_entry},
        {"readback_end_beside_record_entry", readback_end_beside_record_entry},
        {"readback_refused_while_entry_waits", readback_refused_while_entry_waits},
        {"readback_entry_withdrawn", readback_entry_withdrawn},
        {"cex_readback_hold_across_mode_change", cex_readback_hold_across_mode_change},
        {"cex_readback_request_delays_recording", cex_readback_request_delays_recording},
        {"cex_readback_sdram_reset_drops_hold", cex_readback_sdram_reset_drops_hold},
        {"readback_protocol_errors", readback_protocol_errors},
        {"readback_refusal_holds_nothing", readback_refusal_holds_nothing},
        {"readback_beside_continuous", readback_beside_continuous},
        {"hold_ring_of_three", hold_ring_of_three},
        {"hold_level_in_grant_cycle", hold_level_in_grant_cycle},
        {"hold_level_mid_read", hold_level_mid_read},
        {"hold_level_in_done_cycle", hold_level_in_done_cycle},
        {"hold_level_in_abort_cycle", hold_level_in_abort_cycle},
        {"hold_level_zero_during_read", hold_level_zero_during_read},
        {"hold_release_waits_for_readback", hold_release_waits_for_readback},
        {"hold_sdram_reset_while_armed", hold_sdram_reset_while_armed},
        {"hold_sdram_reset_in_flight", hold_sdram_reset_in_flight},
        {"hold_sdram_reset_while_held", hold_sdram_reset_while_held},
        {"hold_sdram_reset_in_readback", hold_sdram_reset_in_readback},
        {"hold_sdram_reset_number_written", hold_sdram_reset_number_written},
        {"hold_across_mode_changes", hold_across_mode_changes},
        {"hold_readback_decisions", hold_readback_decisions},
        {"hold_readback_beside_record_entry", hold_readback_beside_record_entry},
        {"hold_board_reset_clears_served", hold_board_reset_clears_served},
        {"hold_sdram_reset_beside_serve", hold_sdram_reset_beside_serve},
        {"hold_readback_protocol_errors", hold_readback_protocol_errors},
        {"hold_readback_beside_hold", hold_readback_beside_hold},
        {"cex_hold_level_back_after_marked_end", cex_hold_level_back_after_marked_end},
        {"cex_hold_serve_waits_for_marked_end", cex_hold_serve_waits_for_marked_end},
        {"cex_hold_served_survives_sdram_reset", cex_hold_served_survives_sdram_reset},
        {"cex_hold_release_waits_for_readback", cex_hold_release_waits_for_readback},
        {"cex_hold_release_keeps_out_slot", cex_hold_release_keeps_out_slot},
        {"cex_hold_abort_rearms", cex_hold_abort_rearms},
        {"cex_hold_readback_of_spare_refused", cex_hold_readback_of_spare_refused},
        {"cex_hold_writer_skips_out_slot", cex_hold_writer_skips_out_slot},
        {"cex_hold_moves_out_slot", cex_hold_moves_out_slot},
        {"cex_hold_ring_runs_while_held", cex_hold_ring_runs_while_held},
        {"cex_hold_writer_takes_slot_23", cex_hold_writer_takes_slot_23},
        {"cex_hold_writer_avoids_reader", cex_hold_writer_avoids_reader},
        {"cex_hold_status_waiting_after_reset", cex_hold_status_waiting_after_reset},
        {"memtest_entry_waits_for_clients", memtest_entry_waits_for_clients},
        {"memtest_entry_drops_clip", memtest_entry_drops_clip},
        {"memtest_entry_during_clip_readback_done", memtest_entry_during_clip_readback_done},
        {"memtest_entry_during_clip_readback_abort", memtest_entry_during_clip_readback_abort},
        {"memtest_marked_done_releases", memtest_marked_done_releases},
        {"memtest_marked_abort_releases", memtest_marked_abort_releases},
        {"memtest_marked_end_in_entry_cycle", memtest_marked_end_in_entry_cycle},
        {"memtest_entry_drops_held", memtest_entry_drops_held},
        {"memtest_held_drop_waits_for_readback", memtest_held_drop_waits_for_readback},
        {"memtest_readback_granted_in_entry_cycle", memtest_readback_granted_in_entry_cycle},
        {"memtest_serve_in_entry_cycle", memtest_serve_in_entry_cycle},
        {"memtest_armed_number_waits", memtest_armed_number_waits},
        {"memtest_level_served", memtest_level_served},
        {"memtest_sdram_reset", memtest_sdram_reset},
    };
    for (int seed = 1; seed <= runs; seed++)
        tests.push_back({"random_traffic_seed" + std::to_string(seed),
                         [seed](Bench& b) { random_traffic(b, seed, false); }});
    for (int seed = runs + 1; seed <= runs + 2; seed++)
        tests.push_back({"random_memtest_seed" + std::to_string(seed),
                         [seed](Bench& b) { random_traffic(b, seed, true); }});

    int passed = 0;
    int failed = 0;
    for (auto& [name, body] : tests) {
        Bench bench;
        body(bench);
        const bool ok = bench.failures == 0;
        std::printf("%s %s (%llu cycles)\n", ok ? "PASS" : "FAIL", name.c_str(),
                    (unsigned long long)bench.cycle);
        std::fflush(stdout);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
