// Slot manager reference
#pragma once

#include <cstdint>

namespace slot_test {

constexpr int kClipSlots = 20;
constexpr int kRingBase = 20;
constexpr int kRingSlots = 4;

enum Mode { kIdle = 0, kContinuous = 1, kRecord = 2, kReplay = 3, kMemtest = 4 };

// STORE_STATUS shows the memory test as mode 0 with this next-slot code
constexpr int kMemtestCode = 31;

// MODE[2] selects the memory test
inline int mode_of(int mode) { return (mode & 4) ? kMemtest : mode & 3; }

struct Inputs {
    bool rst = false;
    bool rst_board = false;
    int mode = kIdle;
    int replay_count = 0;
    bool wr_start = false;
    bool wr_done = false;
    bool wr_abort = false;
    bool rd_req = false;
    bool rd_done = false;
    bool rd_abort = false;
    bool rb_req = false;
    int rb_slot = 0;
    bool rb_slot_beyond = false;
    bool rb_range_beyond = false;
    bool rb_done = false;
    bool rb_abort = false;
    int hold_level = 0;
    bool hold_valid = false;
};

struct Outputs {
    bool wr_decision = false;
    bool wr_accept = false;
    int wr_slot = 0;
    int wr_attempt = 0;
    int wr_frame_number = 0;
    bool rd_grant = false;
    int rd_slot = 0;
    int rd_attempt = 0;
    int rd_frame_number = 0;
    bool rd_restart = false;
    int rd_hold = 0;
    bool rb_decision = false;
    bool rb_grant = false;
    int rb_status = 0;
    int rb_attempt = 0;
    uint32_t status = 0;
    uint32_t hold_status = 0;
    bool frames_stored = false;
    bool frames_read = false;
};

// Step the frame store rules once per clk_sdram cycle
class Reference {
public:
    // Keep the attempt and the number served unless the board is reset
    void reset(bool board) {
        const int attempt = attempt_;
        const int served = served_;
        *this = Reference();
        if (!board) {
            attempt_ = attempt;
            served_ = served;
        }
        out_.hold_status = hold_status();
    }

    const Outputs& outputs() const { return out_; }

    void step(const Inputs& in) {
        if (in.rst || in.rst_board) {
            reset(in.rst_board);
            return;
        }
        Outputs next = out_;
        next.wr_decision = false;
        next.rd_grant = false;
        next.rb_decision = false;
        const bool was_reading = reader_busy_;
        const bool was_writing = writer_busy_;
        const int held_slot = writer_slot_;
        bool held_stale = writer_stale_;
        const bool was_in_flight = in_flight_;
        const bool was_held = held_;
        const bool was_hold_readback = hold_readback_;

        // Decide the frame start of the previous cycle, ahead of every other event
        const bool start = start_pending_;
        start_pending_ = in.wr_start;
        bool accepted = false;
        if (start) {
            int slot = 0;
            int attempt = 0;
            if (mode_ == kContinuous) {
                if (phase_ == 0) {
                    for (int r = 0; r < kRingSlots && !accepted; r++) {
                        if (r == out_slot_) continue;
                        const bool read = reader_busy_ && reader_slot_ == kRingBase + r;
                        const bool newest = newest_valid_ && newest_ == r;
                        if (!read && !newest) {
                            accepted = true;
                            slot = kRingBase + r;
                            ring_frame_[r] = frame_count_;
                            ring_serial_[r] = 0;
                        }
                    }
                    phase_ = 1;
                } else {
                    phase_ = (phase_ + 1) % 3;
                }
            } else if (mode_ == kRecord && recorded_ != kClipSlots && !entry_waiting_) {
                if (!(recorded_ == 0 && reader_busy_ && reader_slot_ < kClipSlots)) {
                    accepted = true;
                    slot = recorded_;
                    attempt = attempt_;
                    if (recorded_ == 0) clip_first_ = frame_count_;
                }
            }
            if (accepted) {
                writer_busy_ = true;
                writer_slot_ = slot;
                writer_stale_ = false;
            }
            next.wr_decision = true;
            next.wr_accept = accepted;
            next.wr_slot = slot;
            next.wr_attempt = attempt;
            next.wr_frame_number = frame_count_;
            frame_count_ = (frame_count_ + 1) & 0xFFFF;
        }

        // Decide the read-back request taken in the previous cycle, from
        // registers like a frame start. Slots 20 to 23 are decided on the hold
        // alone. For any other slot a recording, or an entry into clip record
        // that waits, refuses it first.
        const bool held_before = readback_busy_ || hold_readback_;
        const bool decision_out = out_.rb_decision;
        bool hold_readback_granted = false;
        if (readback_pending_) {
            const Inputs& asked = readback_request_;
            const bool ring = !asked.rb_slot_beyond && asked.rb_slot >= kRingBase
                              && asked.rb_slot < kRingBase + kRingSlots;
            int status = 0;
            if (ring) {
                if (!held_ || held_slot_ != asked.rb_slot) status = 9;
                else if (asked.rb_range_beyond) status = 8;
            } else if (mode_ == kRecord && (recorded_ != kClipSlots || entry_waiting_)) {
                status = 5;
            } else if (recorded_ != kClipSlots) {
                status = 6;
            } else if (asked.rb_slot_beyond || asked.rb_slot >= kClipSlots) {
                status = 7;
            } else if (asked.rb_range_beyond) {
                status = 8;
            }
            next.rb_decision = true;
            next.rb_grant = status == 0;
            next.rb_status = status;
            next.rb_attempt = ring ? 0 : attempt_;
            if (status == 0 && ring) {
                hold_readback_ = true;
                hold_readback_granted = true;
            } else if (status == 0) {
                readback_busy_ = true;
            }
        }

        // Take a new request only with none pending, none held and no decision out
        if (in.rb_req && held_before && !decision_out) error_ = true;
        const bool take = in.rb_req && !readback_pending_ && !held_before && !decision_out;
        readback_pending_ = take;
        if (take) readback_request_ = in;

        // Grant the reader a slot. A grant continues the chain of the last one
        // in this mode and attempt if that read ended whole and the frame is
        // the next one stored after it: the next clip slot, or the ring frame
        // stored next with no cut between the two stores.
        if (in.rd_req && !reader_busy_) {
            bool grant = false;
            bool follows = last_.valid && last_.whole;
            int slot = 0;
            int attempt = 0;
            int frame = 0;
            int hold = 0;
            if (mode_ == kContinuous) {
                if (newest_valid_ && newest_fresh_) {
                    grant = true;
                    slot = kRingBase + newest_;
                    frame = ring_frame_[newest_];
                    if (armed_) {
                        hold = served_;
                        armed_ = false;
                        in_flight_ = true;
                        flight_slot_ = slot;
                        flight_frame_ = frame;
                        flight_number_ = served_;
                    }
                    newest_fresh_ = false;
                    follows = follows && ring_serial_[newest_] == last_.serial + 1
                              && ring_cuts_[newest_] == last_.cuts;
                    last_ = Last{true, false, ring_serial_[newest_], ring_cuts_[newest_]};
                }
            } else if (!replay_done_
                       && ((mode_ == kRecord && replay_slot_ < recorded_)
                           || (mode_ == kReplay && recorded_ == kClipSlots))) {
                grant = true;
                slot = replay_slot_;
                attempt = attempt_;
                frame = (clip_first_ + replay_slot_) & 0xFFFF;
                follows = follows && replay_slot_ != 0;
                last_ = Last{true, false, 0, 0};
            }
            if (grant) {
                next.rd_restart = !follows;
                reader_busy_ = true;
                reader_slot_ = slot;
                reader_stale_ = false;
                next.rd_grant = true;
                next.rd_slot = slot;
                next.rd_attempt = attempt;
                next.rd_frame_number = frame;
                next.rd_hold = hold;
            }
        }

        // Serve a new level from registers, after the grant of this cycle. A
        // marked grant in flight or in this cycle, or a read-back of the held
        // slot that runs or is granted now, holds it back. The end of a marked
        // grant serves a different level itself.
        const bool marked_now = in_flight_ && !was_in_flight;
        if (level_valid_ && level_ != served_ && !was_in_flight && !marked_now
            && !(was_held && (was_hold_readback || hold_readback_granted))) {
            held_ = false;
            served_ = level_;
            armed_ = level_ != 0;
        }

        // Apply a new mode, taken one cycle after it arrives
        const int mode = mode_input_;
        mode_input_ = mode_of(in.mode);
        bool drop = false;
        if (mode != mode_) {
            if (writer_busy_) writer_stale_ = true;
            held_stale = true;
            if (reader_busy_) reader_stale_ = true;
            if (mode_ == kRecord && recorded_ != kClipSlots) recorded_ = 0;

            // Entering the memory test loses the clip and the held frame, and
            // a marked read that ends after it releases its slot
            if (mode == kMemtest) {
                recorded_ = 0;
                drop = true;
                if (in_flight_) mark_release_ = true;
            }
            mode_ = mode;
            replay_slot_ = 0;
            passes_ = 0;
            phase_ = 0;
            newest_valid_ = false;
            newest_fresh_ = false;
            // Empty the clip at once on entering clip record, but start the
            // attempt only when no read-back holds the clip
            entry_waiting_ = false;
            if (mode_ == kRecord) {
                recorded_ = 0;
                if (readback_busy_) entry_waiting_ = true;
                else attempt_ = next_attempt(attempt_);
            }
            last_ = Last{};
        } else if (entry_waiting_ && !readback_busy_) {
            // Start the attempt that waited, in the cycle after the read-back ended
            entry_waiting_ = false;
            attempt_ = next_attempt(attempt_);
        }

        // Drop the held frame once no read-back of it runs or is granted now
        if ((drop || drop_waiting_) && held_) {
            drop_waiting_ = was_hold_readback || hold_readback_granted;
            if (!drop_waiting_) held_ = false;
        } else {
            drop_waiting_ = false;
        }

        // Close the writer's frame, the one held before this cycle's decision
        if (in.wr_start && was_writing && !in.wr_done && !in.wr_abort) error_ = true;
        if (in.wr_start && start) error_ = true;
        if (in.wr_done && !was_writing) error_ = true;
        if (in.wr_done && in.wr_abort) error_ = true;
        bool restart = false;
        if (in.wr_abort || (in.wr_start && was_writing && !in.wr_done)) {
            cuts_++;
            if (mode_ == kContinuous) phase_ = 0;
            if (was_writing) {
                restart = held_slot < kClipSlots && !held_stale;
            } else {
                restart = mode_ == kRecord && recorded_ != 0 && recorded_ != kClipSlots;
            }
            if (!accepted) writer_busy_ = false;
        } else if (in.wr_done && was_writing) {
            if (!held_stale) {
                if (held_slot < kClipSlots) {
                    recorded_++;
                } else {
                    newest_ = held_slot - kRingBase;
                    newest_valid_ = true;
                    newest_fresh_ = true;
                    ring_serial_[newest_] = ++ring_stores_;
                    ring_cuts_[newest_] = cuts_;
                }
            }
            if (!accepted) writer_busy_ = false;
        }
        if (restart) {
            if (accepted) writer_stale_ = true;
            attempt_ = next_attempt(attempt_);
            recorded_ = 0;
            replay_slot_ = 0;
            passes_ = 0;
            if (reader_busy_) reader_stale_ = true;
            last_ = Last{};
        }

        // Close the reader's frame
        if ((in.rd_done || in.rd_abort) && !was_reading) error_ = true;
        if (in.rd_done && in.rd_abort) error_ = true;
        if ((in.rd_done || in.rd_abort) && was_reading && was_in_flight) {
            // Judge the end of a marked grant against the level of this cycle
            const bool equal = level_valid_ && level_ == flight_number_;
            if (equal && mark_release_) {
                // Released by an entry into the memory test: neither held nor armed again
            } else if (equal && in.rd_abort) {
                armed_ = true;
            } else if (equal) {
                held_ = true;
                held_slot_ = flight_slot_;
                held_frame_ = flight_frame_;
                out_slot_ = flight_slot_ - kRingBase;
            } else if (level_valid_) {
                // Serve a different level at once, so that a level back to
                // the number in the next cycle is armed again
                served_ = level_;
                armed_ = level_ != 0;
            }
            in_flight_ = false;
            mark_release_ = false;
        }
        if (in.rd_abort && was_reading) {
            reader_busy_ = false;
        } else if (in.rd_done && was_reading) {
            if (!reader_stale_) last_.whole = true;
            if (reader_slot_ < kClipSlots && !reader_stale_) {
                if (replay_slot_ == kClipSlots - 1) {
                    replay_slot_ = 0;
                    if (passes_ < 255) passes_++;
                } else {
                    replay_slot_++;
                }
            }
            reader_busy_ = false;
        }

        // Close the read-back, last of the events of a cycle
        if ((in.rb_done || in.rb_abort) && !readback_busy_ && !hold_readback_) error_ = true;
        if (in.rb_done && in.rb_abort) error_ = true;
        if (in.rb_done || in.rb_abort) {
            readback_busy_ = false;
            hold_readback_ = false;
        }

        // Register the level for the next cycle
        level_ = in.hold_level & 3;
        level_valid_ = in.hold_valid;

        next.frames_stored = in.wr_done && was_writing && !in.wr_abort;
        next.frames_read = in.rd_done && was_reading && !in.rd_abort;
        // Compare a new replay count two cycles after it arrives
        replay_done_ = count_input_ != 0 && passes_ >= count_input_;
        count_input_ = in.replay_count;
        out_ = next;
        out_.status = status();
        out_.hold_status = hold_status();
    }

private:
    uint32_t hold_status() const {
        const bool shown = held_ || in_flight_;
        const uint32_t frame = held_ ? held_frame_ : in_flight_ ? flight_frame_ : 0;
        const uint32_t slot = held_ ? held_slot_ : in_flight_ ? flight_slot_ : 0;
        const bool waiting = level_valid_ && level_ != served_;
        const bool lost = served_ != 0 && !armed_ && !in_flight_ && !held_ && !waiting;
        return (shown ? frame : 0) | (shown ? slot : 0) << 16 | uint32_t(served_) << 21 | uint32_t(armed_) << 24
               | uint32_t(in_flight_) << 25 | uint32_t(held_) << 26 | uint32_t(lost) << 27
               | uint32_t(hold_readback_) << 28 | uint32_t(waiting) << 29 | uint32_t(out_slot_) << 30;
    }

    static int next_attempt(int value) { return value == 255 ? 1 : value + 1; }

    // Last grant since the last reset, mode change and recording restart
    struct Last {
        bool valid = false;
        bool whole = false;
        uint64_t serial = 0;
        uint64_t cuts = 0;
    };

    uint32_t status() const {
        const uint32_t shown = passes_ > 63 ? 63 : passes_;
        const bool memtest = mode_ == kMemtest;
        const uint32_t next_slot = memtest ? kMemtestCode : replay_slot_;
        return uint32_t(memtest ? kIdle : mode_) | uint32_t(recorded_ == kClipSlots) << 2
               | uint32_t(replay_done_) << 3 | uint32_t(writer_busy_) << 4
               | uint32_t(reader_busy_) << 5 | uint32_t(error_) << 6 | uint32_t(readback_busy_) << 7
               | uint32_t(attempt_) << 8 | uint32_t(recorded_) << 16
               | next_slot << 21 | shown << 26;
    }

    int mode_input_ = kIdle;
    int count_input_ = 0;
    int mode_ = kIdle;
    int attempt_ = 0;
    int recorded_ = 0;
    int clip_first_ = 0;
    int replay_slot_ = 0;
    int passes_ = 0;
    bool replay_done_ = false;
    int phase_ = 0;
    int newest_ = 0;
    bool newest_valid_ = false;
    bool newest_fresh_ = false;
    int ring_frame_[kRingSlots] = {};
    uint64_t ring_serial_[kRingSlots] = {};
    uint64_t ring_cuts_[kRingSlots] = {};
    uint64_t ring_stores_ = 0;
    uint64_t cuts_ = 0;
    Last last_;
    int frame_count_ = 0;
    bool start_pending_ = false;
    bool writer_busy_ = false;
    int writer_slot_ = 0;
    bool writer_stale_ = false;
    bool reader_busy_ = false;
    int reader_slot_ = 0;
    bool reader_stale_ = false;
    bool error_ = false;
    bool readback_pending_ = false;
    Inputs readback_request_;
    bool readback_busy_ = false;
    bool entry_waiting_ = false;

    // Hold state. Only the board reset clears served_.
    int level_ = 0;
    bool level_valid_ = false;
    int served_ = 0;
    bool armed_ = false;
    bool in_flight_ = false;
    int flight_slot_ = 0;
    int flight_frame_ = 0;
    int flight_number_ = 0;
    bool held_ = false;
    int held_slot_ = 0;
    int held_frame_ = 0;
    int out_slot_ = kRingSlots - 1;
    bool hold_readback_ = false;
    bool drop_waiting_ = false;
    bool mark_release_ = false;
    Outputs out_;
};

}  // namespace slot_test
