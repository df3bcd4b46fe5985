// Result polls and the room of the result FIFO

#include <algorithm>
#include <cstdio>
#include <string>

#include "bench.h"
#include "bvm/regs.h"

namespace top {
namespace {

constexpr double kUs = 1e6;
constexpr uint32_t kSlotWords = 691200;
constexpr uint32_t kReadbackWords = 65536;
constexpr unsigned kClipSlots = 20;

// The least max_words of a poll that Host protocol allows, with which a 1080p burst takes two RESULT_READs
constexpr uint16_t kPollWords = 4096;

// Read slots back in requests of 65,536 words for as long as the case runs, one request at a time, and check
// every word against the SDRAM model while the slot still holds it
class Readback {
public:
    Readback(Bench& bench, uint32_t frame_words) : bench_(bench), frame_words_(frame_words) {}

    void start(uint16_t first, uint16_t slots)
    {
        first_ = first;
        slots_ = slots;
        slot_ = first;
        offset_ = 0;
    }

    void stop() { slots_ = 0; }

    // Keep one request in flight
    void step()
    {
        if (id_ >= 0 && bench_.host().done(id_))
            finish();
        if (id_ < 0 && slots_ != 0) {
            const uint32_t count = std::min(kReadbackWords, frame_words_ - offset_);
            id_ = bench_.clip_read(slot_, offset_, count);
            count_ = count;
        }
    }

    void wait()
    {
        stop();
        if (id_ >= 0)
            bench_.run_until([&] { return bench_.host().done(id_); }, 4.0 * count_ * 1e4 + 2000 * kUs,
                             "the last read-back answer");
        step();
    }

    uint64_t requests() const { return requests_; }
    uint64_t words() const { return words_; }

private:
    void finish()
    {
        bench_.clip_read_done(id_);
        const bvm_tb::Response& r = bench_.host().response(id_);
        id_ = -1;
        if (r.status != kReadGranted) {
            bench_.error("CLIP_READ of slot " + std::to_string(slot_) + " at word " + std::to_string(offset_) +
                         " answered with status " + std::to_string(r.status));
            slots_ = 0;
            return;
        }
        bvm_tb::ClipTransfer transfer(slot_, offset_, count_);
        transfer.keep(r);
        if (!transfer.complete())
            bench_.error("CLIP_READ of slot " + std::to_string(slot_) + " at word " + std::to_string(offset_) + ": " +
                         std::to_string(transfer.missing()) + " words missing from a whole answer");
        unsigned wrong = 0;
        for (uint32_t i = 0; i < count_; ++i) {
            const uint32_t want = bench_.sdram().peek(uint32_t(slot_) * kSlotWords + offset_ + i);
            if (transfer.have(offset_ + i) && transfer.word(offset_ + i) != want && wrong++ < 3)
                bench_.error("CLIP_READ of slot " + std::to_string(slot_) + ": word " + std::to_string(offset_ + i) +
                             " reads " + hex_word(transfer.word(offset_ + i)) + ", the SDRAM model holds " +
                             hex_word(want));
        }
        ++requests_;
        words_ += count_;

        // Move on through the slot, then to the next one
        offset_ += count_;
        if (offset_ >= frame_words_ && slots_ != 0) {
            offset_ = 0;
            slot_ = uint16_t(first_ + (slot_ - first_ + 1) % slots_);
        }
    }

    Bench& bench_;
    uint32_t frame_words_;
    uint16_t first_ = 0;
    uint16_t slots_ = 0;
    uint16_t slot_ = 0;
    uint32_t offset_ = 0;
    uint32_t count_ = 0;
    int id_ = -1;
    uint64_t requests_ = 0;
    uint64_t words_ = 0;
};

// Run until a number of frame records has been received, with the read-backs going on between polls. While the
// block may drop frame records, the run ends after three poll intervals at the latest.
void run_polled(Bench& bench, Readback& readback, unsigned frame_records, const std::string& what, bool drops = false)
{
    const unsigned target = bench.frame_records() + frame_records;
    const double deadline =
        bench.now_ps() + (frame_records + 4) * 4 * bench.geometry().frame_ps() + 4 * bench.poll_interval_ps();
    const double enough = bench.now_ps() + 3 * bench.poll_interval_ps();
    uint64_t shown = bench.frame_records();
    while (bench.frame_records() < target && !(drops && bench.now_ps() > enough)) {
        if (bench.now_ps() > deadline) {
            bench.error(what + ": " + std::to_string(target - bench.frame_records()) + " frame record(s) missing");
            throw CaseStop("time-out in " + what);
        }
        readback.step();
        bench.step();
        if (bench.frame_records() != shown) {
            shown = bench.frame_records();
            bench.note(what + ": " + std::to_string(shown) + " frame records, " + std::to_string(bench.polls()) +
                       " polls, " + std::to_string(readback.requests()) + " read-back requests");
        }
    }
}

// Hold a continuous frame, so that its slot can be read back while the ring runs on
uint16_t hold_frame(Bench& bench)
{
    const Geometry& g = bench.geometry();
    aim_between_grants(bench);
    bench.write_ok(kHoldRequest, 1);
    const double deadline = bench.now_ps() + 8 * g.frame_ps();
    for (;;) {
        const RegResult status = bench.read(kHoldStatus);
        if (status.data >> 26 & 1) {
            // Let the testbench settle the end of the marked read before the first read-back of the slot
            bench.run_until([&] { return !bench.hold_side().in_flight; }, 3 * g.frame_ps(),
                            "the end of the marked read");
            return uint16_t(status.data >> 16 & 0x1F);
        }
        if (bench.now_ps() > deadline) {
            bench.error("HOLD_STATUS reads " + hex_word(status.data) + " eight frame times after HOLD_REQUEST 1");
            throw CaseStop("no hold");
        }
        bench.run_for(200 * kUs);
    }
}

// Check the drop counter once every record has reached the host, and print the figures of the run
void finish_polled(Bench& bench, Readback& readback, const std::string& mode)
{
    readback.wait();
    const double interval = bench.poll_interval_ps();
    const uint32_t dropped = bench.read(bvm::reg::kDroppedRecords).data;
    std::printf("  figure finding20 mode %s poll_us %.0f polls %llu largest_poll_gap_us %.0f frame_records %u "
                "readback_requests %llu readback_words %llu least_result_space %u dropped_records %u\n",
                mode.c_str(), interval / kUs, (unsigned long long)bench.polls(),
                bench.largest_poll_gap_ps() / kUs, bench.frame_records(), (unsigned long long)readback.requests(),
                (unsigned long long)readback.words(), bench.least_result_space(), dropped);
    if (dropped != 0)
        bench.error("DROPPED_RECORDS reads " + std::to_string(dropped) + " with polls every " +
                    std::to_string(int(interval / kUs)) + " us");
    if (readback.requests() == 0)
        bench.error("no read-back request ran between the polls");
    if (bench.largest_poll_gap_ps() > interval * 1.1)
        bench.error("the polls came up to " + std::to_string(int(bench.largest_poll_gap_ps() / kUs)) + " us apart");

    // Take the last records as the link allows
    bench.set_poll_interval(0);
    bench.check_end();
}

// Poll at the interval given on the command line in continuous mode, with a held frame read back between polls.
// At full size the first poll after each record burst comes just after the burst's first record. The CI frames
// come every 1.4 ms, far inside the interval, so there the polls keep their interval alone.
void polled_continuous(Bench& bench, const Geometry& geometry, unsigned frame_records, bool after_bursts)
{
    // Plant polls four times as far apart, with the drops followed, so that the drop counter check fails
    const bool slow = bench.options().plant == "poll_slow";
    const double interval = bench.options().poll_us * kUs * (slow ? 4 : 1);
    bench.allow_drops(slow);
    bench.bring_up(geometry);
    bench.wait_records(1, "the first continuous-mode frame record");
    const uint16_t slot = hold_frame(bench);
    bench.note("slot " + std::to_string(slot) + " held, polls every " + std::to_string(int(interval / kUs)) +
               " us with read-backs of " + std::to_string(kReadbackWords) + " words between them");

    Readback readback(bench, geometry.width / 3 * geometry.height);
    readback.start(slot, 1);
    bench.set_poll_interval(interval, kPollWords, after_bursts);
    run_polled(bench, readback, frame_records, "continuous mode", slow);
    finish_polled(bench, readback, "continuous");
}

// The same in clip replay, with the clip slots read back in turn
void polled_replay(Bench& bench, const Geometry& geometry, unsigned frame_records)
{
    const double interval = bench.options().poll_us * kUs;
    bench.keep_full_size_sources(160);
    bench.bring_up(geometry);
    bench.wait_records(1, "the first continuous-mode frame record");

    // Record a clip with the polls already running, then replay it with no end
    Readback readback(bench, geometry.width / 3 * geometry.height);
    bench.set_clip(true);
    bench.set_poll_interval(interval, kPollWords, true);
    bench.write_ok(kMode, 2 | 1 << 8);
    bench.disturb("clip record");
    const double deadline = bench.now_ps() + 30 * geometry.frame_ps();
    for (;;) {
        const RegResult store = bench.read(kStoreStatus);
        if (store.data >> 2 & 1)
            break;
        if (bench.now_ps() > deadline) {
            bench.error("STORE_STATUS reads " + hex_word(store.data) + " 30 frame times after clip record");
            throw CaseStop("no clip");
        }
        run_polled(bench, readback, 1, "clip record");
    }
    bench.write_ok(kMode, 3);
    bench.note("clip complete, replay with no end and read-backs of every slot between polls");
    readback.start(0, kClipSlots);
    run_polled(bench, readback, frame_records, "clip replay");
    finish_polled(bench, readback, "replay");
}

// Stop polling past the room of the result FIFO. The block drops whole records, counts them in DROPPED_RECORDS
// and flags dropped map records in their frame record, and the sequence numbers run on with no gap.
void finding20_stalled_host(Bench& bench)
{
    bench.bring_up(Geometry());
    bench.wait_records(2, "two frame records");
    bench.allow_drops(true);
    bench.set_polling(false);
    bench.note("host stops reading results for 130 ms");
    bench.run_for(130000 * kUs);
    const uint32_t during = bench.read(bvm::reg::kDroppedRecords).data;

    // Read a little at a time for a while, so that a frame record can fit where its map records did not
    bench.note("host reads at most 150 words a millisecond for 25 ms");
    bench.set_poll_interval(1000 * kUs, 150);
    bench.set_polling(true);
    bench.run_for(25000 * kUs);
    bench.set_poll_interval(0);
    bench.wait_records(bench.frame_records() + 4, "four frame records after the stall");
    bench.check_end();

    const uint32_t dropped = bench.read(bvm::reg::kDroppedRecords).data;
    std::printf("  figure finding20_stall dropped_records %u seen_by_host %u flagged_frames %u least_result_space %u\n",
                dropped, bench.drops_seen(), bench.flagged_frames(), bench.least_result_space());
    if (during == 0)
        bench.error("DROPPED_RECORDS reads 0 after a stall of 130 ms");
    if (dropped != bench.drops_seen())
        bench.error("DROPPED_RECORDS reads " + std::to_string(dropped) + ", and the host misses " +
                    std::to_string(bench.drops_seen()) + " record(s) of the model's stream");
    if (bench.flagged_frames() == 0)
        bench.error("no frame record flagged a dropped map record");
}

RegisterCase reg_stalled("finding20_stalled_host", finding20_stalled_host, true);
RegisterCase reg_polled_small("finding20_polls_small",
                              [](Bench& b) { polled_continuous(b, Geometry(), 40, false); }, true);
RegisterCase reg_polled_full("finding20_continuous_full", [](Bench& b) {
    b.keep_full_size_sources(24);
    polled_continuous(b, full_size(), 8, true);
}, false);
RegisterCase reg_replay_full("finding20_replay_full", [](Bench& b) { polled_replay(b, full_size(), 8); }, false);

}  // namespace
}  // namespace top
