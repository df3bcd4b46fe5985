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
        history_[cycle % history_.size()] = in;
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
        observe_inputs();
        if (!reset) observe_decision();
        if (!reset) observe_readback_state();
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
                        "rd_done %d rd_abort %d rb_req %d slot %d flags %d%d rb_done %d rb_abort %d\n",
                        (unsigned long long)(i + 1), h.rst, h.mode, h.replay_count, h.wr_start,
                        h.wr_done, h.wr_abort, h.rd_req, h.rd_done, h.rd_abort, h.rb_req, h.rb_slot,
                        h.rb_slot_beyond, h.rb_range_beyond, h.rb_done, h.rb_abort);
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
        char more[160];
        std::snprintf(more, sizeof more, ", dut rb %d/%d status %d att %d, ref rb %d/%d status %d att %d",
                      out.rb_decision, out.rb_grant, out.rb_status, out.rb_attempt, expect.rb_decision,
                      expect.rb_grant, expect.rb_status, expect.rb_attempt);
        bool same = out.wr_decision == expect.wr_decision && out.rd_grant == expect.rd_grant
                    && out.rb_decision == expect.rb_decision
                    && out.status == expect.status && out.frames_stored == expect.frames_stored
                    && out.frames_read == expect.frames_read;
        if (out.wr_decision)
            same = same && out.wr_accept == expect.wr_accept && out.wr_frame_number == expect.wr_frame_number
                   && (!out.wr_accept
                       || (out.wr_slot == expect.wr_slot && out.wr_attempt == expect.wr_attempt));
        if (out.rd_grant)
            same = same && out.rd_slot == expect.rd_slot && out.rd_attempt == expect.rd_attempt
                   && out.rd_frame_number == expect.rd_frame_number && out.rd_restart == expect.rd_restart;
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
            return;
        }

        // Follow a mode change, which the manager applies one edge after it arrives
        const int mode = arriving_mode_;
        arriving_mode_ = in.mode;
        if (mode != applied_mode_) {
            applied_mode_ = mode;
            if (write_.slot >= 0) write_.stale = true;
            ring_newest_valid_ = false;
            blocked_ = 0;
            previous_ = Previous{};
            epoch_++;
        }

        // Close the writer's frame, taking a start while a slot is held as an abort
        const bool abort = in.wr_abort || (in.wr_start && write_.slot >= 0 && !in.wr_done);
        if (abort) {
            cuts_++;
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

        // Close the reader's frame
        if ((in.rd_done || in.rd_abort) && read_.slot >= 0) {
            if (read_.epoch == epoch_ && previous_.valid) previous_.aborted = in.rd_abort;
            read_ = Read{};
        }

        if (in.wr_start) {
            captures_++;
            starts_++;
            pending_capture_ = captures_;
        }

        // Follow the read-back request and its end
        if ((in.rb_done || in.rb_abort) && readback_slot_ >= 0) readback_slot_ = -1;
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
        if (!out.rb_grant) {
            readback_refusals_++;
            const int status = out.rb_status;
            refusals_by_status_[status & 15]++;
            check(status == 5 || status == 6 || status == 7 || status == 8, "refusal status is 5 to 8",
                  std::to_string(status));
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
        check(readback_slot_ < 0, "read-back granted a second slot");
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
            check(s < kRingBase + 3, "slot in range");
            const Content& c = content_[s];
            check(c.whole, "granted slot holds a whole frame", "slot " + std::to_string(s));
            check(c.frame == out.rd_frame_number, "granted frame number is the one stored",
                  std::to_string(c.frame) + " stored, " + std::to_string(out.rd_frame_number) + " granted");
            if (s >= kRingBase) {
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
                check(s < kRingBase + 3, "slot in range");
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

    std::array<Content, kRingBase + 3> content_{};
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
    int grants_ = 0;
    int restarts_ = 0;
    int accepts_ = 0;
    int completions_ = 0;
};

// Random traffic
class Traffic {
public:
    Traffic(Bench& bench, uint32_t seed) : bench_(bench), random_(seed) {}

    bool quiet = false;

    void cycle() {
        Inputs& in = bench_.in;
        const Outputs& out = bench_.out;

        // Drive the host and resets
        if (!quiet && chance(0.004)) {
            in.mode = pick(0, 3);
            in.replay_count = pick(0, 3);
        }
        if (!quiet && chance(0.0005)) {
            bench_.sdram_reset(pick(1, 4));
            writer_ = Writer::Idle;
            reader_ = Reader::Idle;
            readback_ = Readback::Idle;
            in.rb_req = false;
            count_ = pick(0, 3);
            read_count_ = 0;
            return;
        }

        // Drive the writer
        switch (writer_) {
        case Writer::Idle:
            if (!quiet && chance(0.01)) {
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
                (!quiet && chance(0.08) ? in.wr_abort : in.wr_done) = true;
                writer_ = Writer::Idle;
                count_ = pick(0, 3);
            }
            break;
        case Writer::Skipping:
            if (count_-- <= 0) {
                if (!quiet && chance(0.05)) in.wr_abort = true;
                writer_ = Writer::Idle;
                count_ = pick(0, 3);
            }
            break;
        }

        // Drive the reader
        if (!quiet && fifo_reset_ == 0 && chance(0.003)) fifo_reset_ = pick(1, 20);
        if (fifo_reset_ > 0) fifo_reset_--;
        if (reader_ == Reader::Reading) {
            if (fifo_reset_ > 0 || read_count_-- <= 0) {
                (fifo_reset_ > 0 || (!quiet && chance(0.05)) ? in.rd_abort : in.rd_done) = true;
                reader_ = Reader::Idle;
            }
        }
        in.rd_req = reader_ == Reader::Idle && fifo_reset_ == 0 && !in.rd_done && !in.rd_abort;

        // Drive the read-back reader: one request at a time, held until its decision
        switch (readback_) {
        case Readback::Idle:
            if (readback_count_-- <= 0 && chance(0.01)) {
                readback_ = Readback::Asking;
                in.rb_req = true;
                in.rb_slot_beyond = chance(0.1);
                in.rb_slot = in.rb_slot_beyond ? pick(0, 31) : pick(0, kClipSlots - 1);
                in.rb_range_beyond = chance(0.1);
            }
            break;
        case Readback::Asking:
            break;
        case Readback::Holding:
            if (readback_count_-- <= 0) {
                (chance(0.1) ? in.rb_abort : in.rb_done) = true;
                readback_ = Readback::Idle;
                readback_count_ = 2;
            }
            break;
        }

        bench_.tick();

        // Take decisions and grants seen after the edge
        if (writer_ == Writer::Wait && out.wr_decision) {
            writer_ = out.wr_accept ? Writer::Writing : Writer::Skipping;
            count_ = pick(2, 12);
        }
        if (out.rd_grant) {
            reader_ = Reader::Reading;
            read_count_ = chance(0.1) ? pick(30, 120) : pick(2, 24);
        }
        // Drop the request in the cycle of its decision, as the reader does, and
        // leave it low for the reader's header cycles at least
        if (readback_ == Readback::Asking && out.rb_decision) {
            in.rb_req = false;
            readback_ = out.rb_grant ? Readback::Holding : Readback::Idle;
            readback_count_ = out.rb_grant ? (chance(0.4) ? pick(100, 800) : pick(1, 40)) : 2;
        }
    }

private:
    enum class Writer { Idle, Wait, Writing, Skipping };
    enum class Reader { Idle, Reading };
    enum class Readback { Idle, Asking, Holding };

    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random_) < p; }
    int pick(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random_); }

    Bench& bench_;
    std::mt19937 random_;
    Writer writer_ = Writer::Idle;
    Reader reader_ = Reader::Idle;
    Readback readback_ = Readback::Idle;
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

void random_traffic(Bench& b, uint32_t seed) {
    Traffic traffic(b, seed);
    for (int round = 0; round < 12; round++) {
        traffic.quiet = false;
        for (int i = 0; i < 4000; i++) traffic.cycle();

        // Run a quiet window with no host writes, aborts or resets, in which work must progress.
        traffic.quiet = true;
        const int grants = b.grants();
        for (int i = 0; i < 3000; i++) traffic.cycle();
        const int mode = b.out.status & 3;
        if (mode == kRecord) b.check(b.clip_complete(), "recording completes when left alone");
        const bool idle = mode == kIdle || (mode == kReplay && !b.clip_complete())
                          || (mode != kContinuous && b.replay_finished());
        b.check(idle || b.grants() > grants, "reader keeps delivering when left alone",
                "mode " + std::to_string(mode));
        b.check(!b.protocol_error(), "no protocol error from well-behaved agents");
    }
    std::printf("    seed %u: %d frames stored, %d grants (%d restarted), %d clips completed, "
                "%d read-backs granted, refused %d/%d/%d/%d with 5/6/7/8, %d entries into clip record waited\n",
                seed, b.accepts(), b.grants(), b.restarts(), b.completions(), b.readback_grants(), b.refusals(5),
                b.refusals(6), b.refusals(7), b.refusals(8), b.entry_waits());
    b.check(b.readback_grants() > 0 && b.refusals(5) > 0 && b.refusals(6) > 0 && b.refusals(7) > 0
                && b.refusals(8) > 0 && b.entry_waits() > 0,
            "random read-backs reach every decision and an entry that waits");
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
    expect_refusal(b, b.readback(20, false, false), 7, "slot field 20 without the flag: refused 7");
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
    };
    for (int seed = 1; seed <= runs; seed++)
        tests.push_back({"random_traffic_seed" + std::to_string(seed),
                         [seed](Bench& b) { random_traffic(b, seed); }});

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
