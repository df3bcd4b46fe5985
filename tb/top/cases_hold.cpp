// Held frame cases

#include <algorithm>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "bench.h"
#include "bvm/algorithm.h"
#include "bvm/record.h"
#include "bvm/regs.h"

namespace top {
namespace {

constexpr double kUs = 1e6;
constexpr uint32_t kSlotWords = 691200;
constexpr uint32_t kRequestWords = 65536;

double frame_ps(const Geometry& g)
{
    return 1e12 / 148.5e6 * g.line_total * g.frame_lines;
}

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}

uint32_t frame_words(Bench& bench)
{
    return bench.geometry().width / 3 * bench.geometry().height;
}

struct Status {
    uint32_t value = 0;
    unsigned frame() const { return value & 0xFFFF; }
    unsigned slot() const { return value >> 16 & 0x1F; }
    unsigned served() const { return value >> 21 & 3; }
    bool armed() const { return value >> 24 & 1; }
    bool in_flight() const { return value >> 25 & 1; }
    bool held() const { return value >> 26 & 1; }
    bool lost() const { return value >> 27 & 1; }
    bool readback() const { return value >> 28 & 1; }
    unsigned out() const { return value >> 30; }
};

Status read_status(Bench& bench)
{
    return Status{bench.read(kHoldStatus).data};
}

// One hold as the host runs it
struct HoldRun {
    unsigned number = 0;
    size_t holds_before = 0;
    size_t records_before = 0;
    Status status;
    uint32_t info = 0;
    uint32_t crc = 0;
    bool scored = false;
    std::vector<uint32_t> words;
    Verdict verdict = Verdict::kNotScored;
};

HoldRun request(Bench& bench, unsigned number, bool aimed = true)
{
    if (aimed)
        aim_between_grants(bench);
    HoldRun run;
    run.number = number;
    run.holds_before = bench.holds().size();
    run.records_before = bench.matched_records().size();
    bench.write_ok(kHoldRequest, number);
    bench.note("HOLD_REQUEST " + std::to_string(number) + " written");
    return run;
}

// Poll HOLD_STATUS until the number is held or lost
Status wait_held(Bench& bench, HoldRun& run, const std::string& what)
{
    const double deadline = bench.now_ps() + 8 * frame_ps(bench.geometry());
    for (;;) {
        run.status = read_status(bench);
        if (run.status.held() || run.status.lost())
            break;
        if (bench.now_ps() > deadline) {
            bench.error(what + ": HOLD_STATUS reads " + hex(run.status.value) + " eight frame times after the request");
            throw CaseStop("no hold");
        }
        bench.run_for(50 * kUs);
    }
    if (run.status.held() && run.status.served() != run.number)
        bench.error(what + ": HOLD_STATUS " + hex(run.status.value) + " holds under another number");

    // Let the testbench settle the end of the marked read, which it places by the block's last rows
    bench.run_until([&] { return !bench.hold_side().in_flight; }, 3 * frame_ps(bench.geometry()),
                    what + ": the end of the marked read at the block");
    bench.note(what + ": HOLD_STATUS " + hex(run.status.value));
    return run.status;
}

// Poll HOLD_INFO until it is valid with the number and frame number of HOLD_STATUS, giving up after four frame
// times, then read HOLD_CRC. A record of the hold before that ended after the write can leave HOLD_INFO valid
// with the older number, so a valid bit alone is not enough.
bool wait_scored(Bench& bench, HoldRun& run, const std::string& what)
{
    const double deadline = bench.now_ps() + 4 * frame_ps(bench.geometry());
    for (;;) {
        run.info = bench.read(kHoldInfo).data;
        run.scored = run.info >> 31 && run.status.held() && (run.info >> 21 & 3) == run.status.served() &&
                     (run.info & 0xFFFF) == run.status.frame();
        if (run.scored || bench.now_ps() > deadline)
            break;
        bench.run_for(50 * kUs);
    }
    run.crc = bench.read(kHoldCrc).data;
    bench.note(what + ": HOLD_INFO " + hex(run.info) + ", HOLD_CRC " + hex(run.crc) +
               (run.scored ? ", scored" : ", not scored"));
    return run.scored;
}

// Read a held slot back in requests of at most 65,536 words, with RESULT_READs between them. Returns the status
// of the first refusal, or 0.
uint8_t read_held(Bench& bench, unsigned slot, bvm_tb::ClipTransfer& transfer, uint32_t limit, const std::string& what,
                  uint32_t stop = UINT32_MAX)
{
    while (!transfer.complete() && transfer.next_offset() < stop) {
        const uint32_t offset = transfer.next_offset();
        const uint32_t count = std::min({transfer.next_count(), limit, stop - offset});
        const int id = bench.clip_read(uint16_t(slot), offset, count);
        bench.run_until([&] { return bench.host().done(id); }, 4.0 * count * 1e4 + 500 * kUs, what + " answer");
        bench.clip_read_done(id);
        const bvm_tb::Response& r = bench.host().response(id);
        if (r.status != kReadGranted)
            return r.status;
        transfer.keep(r);
        if (transfer.attempt() != 0)
            bench.error(what + ": chunks of the held slot name attempt " + std::to_string(transfer.attempt()));
    }
    return kReadGranted;
}

// Compare read-back words with the source frame that the testbench derives as held
void check_words(Bench& bench, const Hold& hold, const std::vector<uint32_t>& words, const std::string& what)
{
    std::shared_ptr<bvm::Image> frame = hold.frame;
    if (bench.options().plant == "hold_words")
        frame = bench.source_image(hold.source + 3);
    if (!frame) {
        bench.error(what + ": source frame " + std::to_string(hold.source) + " no longer kept");
        return;
    }
    const std::vector<uint32_t> want = Bench::packed_words(*frame);
    unsigned wrong = 0;
    for (size_t i = 0; i < want.size(); ++i)
        if ((i >= words.size() || words[i] != want[i]) && wrong++ < 4)
            bench.error(what + ": word " + std::to_string(i) + " of slot " + std::to_string(hold.slot) + " reads " +
                        (i < words.size() ? hex(words[i]) : std::string("nothing")) + ", source frame " +
                        std::to_string(hold.source) + " has " + hex(want[i]));
    if (wrong == 0)
        bench.note(what + ": " + std::to_string(want.size()) + " words equal to source frame " +
                   std::to_string(hold.source));
}

std::vector<uint32_t> gather(const bvm_tb::ClipTransfer& transfer, uint32_t count)
{
    std::vector<uint32_t> words(count);
    for (uint32_t i = 0; i < count; ++i)
        words[i] = transfer.have(i) ? transfer.word(i) : 0;
    return words;
}

// Score the read-back frame with the parameters of its record's generation and compare the frame's records
bool records_agree(Bench& bench, const HoldRun& run, const std::string& what)
{
    const Geometry& g = bench.geometry();
    const auto marked = [&](const bvm::Record& r) { return (r.words[2] >> 13 & 3) == run.number; };

    // Wait for the frame record and the map records of the held frame
    const bvm::Record* frame_record = nullptr;
    std::vector<const bvm::Record*> maps;
    const auto find = [&] {
        const std::vector<bvm::Record>& records = bench.matched_records();
        frame_record = nullptr;
        maps.clear();
        for (size_t k = run.records_before; k < records.size(); ++k)
            if (marked(records[k]) && records[k].header().type == bvm::kTypeFrame)
                frame_record = &records[k];
        if (!frame_record)
            return false;
        const uint32_t number = frame_record->header().frame_number;
        for (size_t k = run.records_before; k < records.size(); ++k)
            if (marked(records[k]) && records[k].header().type == bvm::kTypeMap &&
                records[k].header().frame_number == number)
                maps.push_back(&records[k]);
        const uint8_t enabled = bench.generation(frame_record->header().generation)
                                    ? bench.generation(frame_record->header().generation)->scale_enable
                                    : 0;
        return maps.size() >= size_t(__builtin_popcount(enabled & bench.scales_built()));
    };
    bench.run_until(find, 4 * frame_ps(g), what + ": the records of the held frame");

    const bvm::RecordHeader h = frame_record->header();
    const bvm::Params* params = bench.generation(h.generation);
    if (!params) {
        bench.error(what + ": generation " + std::to_string(h.generation) + " of the frame record is not known");
        return false;
    }
    bvm::Image image(g.width, g.height);
    for (size_t i = 0; i < run.words.size() && 3 * i + 2 < image.pixels.size(); ++i)
        for (unsigned k = 0; k < 3; ++k)
            image.pixels[3 * i + k] = uint16_t(run.words[i] >> (10 * k) & 0x3FF);
    bvm::FrameScorer scorer;
    const uint8_t enabled = params->scale_enable & bench.scales_built();
    const bvm::FrameScore score = scorer.score(image, *params, enabled, enabled);
    const bvm::FrameIdentity id{h.frame_number, h.generation, h.attempt, h.slot};
    bool agree = bvm::frame_record(id, h.flags, params->width, params->height, score) == *frame_record;
    for (const bvm::Record* map : maps) {
        const bvm::RecordHeader m = map->header();
        const std::vector<uint8_t>& want = score.scales[m.scale].map;
        for (size_t i = bvm::kHeaderWords; i < map->words.size(); ++i)
            if (i - bvm::kHeaderWords >= want.size() || (map->words[i] & 0xFF) != want[i - bvm::kHeaderWords])
                agree = false;
    }
    bench.note(what + ": frame record and " + std::to_string(maps.size()) + " map records of frame " +
               std::to_string(h.frame_number) + (agree ? " agree with" : " differ from") +
               " the model run on the read-back frame");
    return agree;
}

// The outcome that the testbench derives for the hold, as a verdict
Verdict derived(Bench& bench, const HoldRun& run, const std::string& what)
{
    if (bench.holds().size() <= run.holds_before) {
        bench.error(what + ": the derivation served no number for the write");
        return Verdict::kNotScored;
    }
    const size_t index = run.holds_before;

    // Let the frame record of the marked frame arrive, unless a core reset or a later record shows that it never will
    const int start = bench.holds()[index].start;
    if (start >= 0) {
        const auto settled = [&] {
            if (bench.record_pending(start))
                return false;
            if (bench.starts()[size_t(start)].epoch != bench.block_resets())
                return true;
            for (size_t k = 0; k < bench.matched_starts().size(); ++k)
                if (bench.matched_starts()[k] >= start &&
                    (bench.matched_starts()[k] > start || bench.matched_records()[k].header().type == bvm::kTypeFrame))
                    return true;
            return false;
        };
        bench.run_until(settled, 4 * frame_ps(bench.geometry()), what + ": the frame record of the marked frame");
    }
    const Hold& hold = bench.holds()[index];
    Verdict verdict = hold.lost ? Verdict::kLost : hold.held && hold.scored ? Verdict::kAgree : Verdict::kNotScored;
    if (bench.options().plant == "hold_verdict")
        verdict = verdict == Verdict::kAgree ? Verdict::kNotScored : Verdict::kAgree;
    return verdict;
}

// The host's procedure for one hold after its request, judged against the derivation
Verdict complete_hold(Bench& bench, HoldRun& run, const std::string& what, uint32_t limit = kRequestWords)
{
    const Status status = wait_held(bench, run, what);
    if (status.lost()) {
        run.verdict = Verdict::kLost;
    } else if (!wait_scored(bench, run, what)) {
        run.verdict = Verdict::kNotScored;
    } else {
        bvm_tb::ClipTransfer transfer(uint16_t(kRingBase + status.out()), 0, frame_words(bench));
        const uint8_t refused = read_held(bench, kRingBase + status.out(), transfer, limit, what);
        if (refused != kReadGranted) {
            bench.error(what + ": read-back of the held slot refused with status " + std::to_string(refused));
            run.verdict = Verdict::kNotScored;
        } else {
            run.words = gather(transfer, frame_words(bench));
            const int index = int(run.holds_before) < int(bench.holds().size()) ? int(run.holds_before) : -1;
            if (index >= 0)
                check_words(bench, bench.holds()[size_t(index)], run.words, what);
            if (Bench::crc32(run.words) != run.crc)
                run.verdict = Verdict::kInputMismatch;
            else
                run.verdict = records_agree(bench, run, what) ? Verdict::kAgree : Verdict::kArithmeticMismatch;
        }
    }
    const Verdict want = derived(bench, run, what);
    if (run.verdict != want)
        bench.error(what + ": the host's verdict is " + verdict_name(run.verdict) + ", the derivation gives " +
                    verdict_name(want));
    else
        bench.note(what + ": verdict " + verdict_name(run.verdict) + ", as derived");
    return run.verdict;
}

Verdict run_hold(Bench& bench, unsigned number, const std::string& what, uint32_t limit = kRequestWords)
{
    HoldRun run = request(bench, number);
    return complete_hold(bench, run, what, limit);
}

// A CLIP_READ that must be refused, with the status that the derivation also gives
void expect_refused(Bench& bench, unsigned slot, uint32_t offset, uint32_t count, uint8_t status,
                    const std::string& what)
{
    const int id = bench.clip_read(uint16_t(slot), offset, count);
    bench.run_until([&] { return bench.host().done(id); }, 500 * kUs, what);
    bench.clip_read_done(id);
    const bvm_tb::Response& r = bench.host().response(id);
    if (r.status != status)
        bench.error(what + ": CLIP_READ of slot " + std::to_string(slot) + " answered with status " +
                    std::to_string(r.status) + ", expected " + std::to_string(status));
    else
        bench.note(what + ": CLIP_READ of slot " + std::to_string(slot) + " refused with status " +
                   std::to_string(status));
}

const Hold& last_hold(Bench& bench)
{
    if (bench.holds().empty())
        throw CaseStop("no hold derived");
    return bench.holds().back();
}

// Read the held slot back whole in one go and compare it with its source frame
void read_back_whole(Bench& bench, const std::string& what)
{
    const Hold& hold = last_hold(bench);
    bvm_tb::ClipTransfer transfer(uint16_t(hold.slot), 0, frame_words(bench));
    const uint8_t status = read_held(bench, hold.slot, transfer, kRequestWords, what);
    if (status != kReadGranted) {
        bench.error(what + ": CLIP_READ of held slot " + std::to_string(hold.slot) + " refused with status " +
                    std::to_string(status));
        return;
    }
    check_words(bench, hold, gather(transfer, frame_words(bench)), what);
}

void reprogram(Bench& bench)
{
    bench.note("host programs the block format again after the core reset");
    bench.write_ok(bvm::reg::kControl, 1);
    bench.write_ok(bvm::reg::kFormat, bench.geometry().height << 16 | bench.geometry().width);
    bench.commit_mid_frame();
}

bool received_from(Bench& bench, int start)
{
    for (int s : bench.matched_starts())
        if (s == start)
            return true;
    return false;
}

// Three holds in a row, each read back and signed off

void hold_three_in_a_row(Bench& bench)
{
    bench.bring_up(Geometry());
    bench.wait_records(1, "the first frame record");
    int last_slot = -1;
    for (unsigned number = 1; number <= 3; ++number) {
        const std::string what = "hold " + std::to_string(number);
        if (run_hold(bench, number, what) != Verdict::kAgree)
            bench.error(what + " did not agree");
        const Hold& hold = last_hold(bench);
        bench.note(what + ": source frame " + std::to_string(hold.source) + " in slot " + std::to_string(hold.slot) +
                   (last_slot >= 0 ? ", the hold before was in slot " + std::to_string(last_slot) : std::string()));
        last_slot = int(hold.slot);
    }
    bench.check_registers();
    bench.check_end();
}

// Finding 15: the held slot read back with no clip, during a recording and with a clip kept

void finding15_readback_modes(Bench& bench)
{
    bench.bring_up(Geometry());
    bench.wait_records(1, "the first frame record");
    expect_refused(bench, 23, 0, 16, kReadNotHeld, "the spare slot before any hold");
    expect_refused(bench, 20, 0, 16, kReadNotHeld, "a ring slot before any hold");

    // No clip
    HoldRun run = request(bench, 1);
    wait_held(bench, run, "hold 1");
    const RegResult store = bench.read(kStoreStatus);
    if (store.data >> 2 & 1)
        bench.error("STORE_STATUS " + hex(store.data) + " shows a clip before any recording");
    read_back_whole(bench, "held slot with no clip");
    const unsigned held = last_hold(bench).slot;
    expect_refused(bench, kRingBase + (held - kRingBase + 1) % kRingArea, 0, 16, kReadNotHeld, "a ring slot not held");
    expect_refused(bench, held, kSlotWords - 8, 16, kReadRangeBeyond, "a range beyond the held slot");
    expect_refused(bench, 24, 0, 16, 6, "slot 24 with no clip");

    // During a recording, once three slots are written
    bench.set_clip(true);
    bench.write_ok(kMode, 2 | 1 << 8);
    bench.disturb("clip record with a frame held");
    const double deadline = bench.now_ps() + 20 * frame_ps(bench.geometry());
    RegResult during = bench.read(kStoreStatus);
    while ((during.data >> 16 & 0x1F) < 3) {
        if (bench.now_ps() > deadline) {
            bench.error("STORE_STATUS " + hex(during.data) + ": three slots not recorded");
            throw CaseStop("no recording");
        }
        bench.run_for(50 * kUs);
        during = bench.read(kStoreStatus);
    }
    read_back_whole(bench, "held slot during the recording");
    const RegResult after = bench.read(kStoreStatus);
    bench.note("STORE_STATUS " + hex(during.data) + " before and " + hex(after.data) + " after the read-back");
    if (during.data >> 2 & 1)
        bench.error("the recording was complete before the read-back");
    expect_refused(bench, 0, 0, 16, 5, "clip slot 0 during the recording");

    // With a clip kept, after the replay has begun
    const double complete = bench.now_ps() + 40 * frame_ps(bench.geometry());
    while (!(bench.read(kStoreStatus).data >> 2 & 1)) {
        if (bench.now_ps() > complete) {
            bench.error("the clip never completed with a frame held");
            throw CaseStop("no clip");
        }
        bench.run_for(100 * kUs);
    }
    read_back_whole(bench, "held slot with a clip kept");
    expect_refused(bench, 20 + (held - kRingBase + 2) % kRingArea, 0, 16, kReadNotHeld,
                   "a ring slot not held with a clip kept");
    if (!read_status(bench).held())
        bench.error("the hold did not survive the clip modes");

    // A number armed in clip replay waits for the first ring grant back in continuous mode
    bench.write_ok(kMode, 3);
    bench.disturb("clip replay");
    HoldRun second = request(bench, 2, false);
    bench.run_for(20 * kUs);
    const Status armed = read_status(bench);
    if (!armed.armed())
        bench.error("HOLD_STATUS " + hex(armed.value) + " after HOLD_REQUEST 2 in clip replay, expected armed");
    bench.run_for(2 * frame_ps(bench.geometry()));
    if (!read_status(bench).armed())
        bench.error("the number armed in clip replay did not wait for continuous mode");
    bench.write_ok(kMode, 1);
    bench.disturb("continuous mode");
    wait_held(bench, second, "hold 2 after the clip modes");
    read_back_whole(bench, "hold 2 after the clip modes");
    expect_refused(bench, held, 0, 16, kReadNotHeld, "the slot of hold 1 after its release");
    bench.check_end();
}

// Finding 16: the level changed while the marked frame is read, to another number and to 0

void finding16_level_changed_in_marked_read(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");

    // 1 written, then 2 while the frame marked 1 is read: nothing held under 1, and 2 marks a later frame
    const HoldRun first = request(bench, 1);
    bench.run_until([&] { return bench.hold_side().in_flight; }, 8 * frame_ps(g), "the grant marked 1");
    const int marked = bench.hold_side().start;
    bench.wait_block_row(100, "the frame marked 1 in mid-read");
    HoldRun second = request(bench, 2, false);
    bench.run_for(20 * kUs);
    const Status waiting = read_status(bench);
    if (!waiting.in_flight() || !(waiting.value >> 29 & 1) || waiting.served() != 1)
        bench.error("HOLD_STATUS " + hex(waiting.value) + " with 2 written during the read marked 1, expected the "
                    "marked grant in flight and the level waiting");
    if (complete_hold(bench, second, "hold 2 written during the read marked 1") != Verdict::kAgree)
        bench.error("hold 2 written during the read marked 1 did not agree");
    const Hold& one = bench.holds()[first.holds_before];
    if (one.held || !one.not_held || one.start != marked)
        bench.error("the derivation holds the frame marked 1 although 2 was written during its read");
    if (last_hold(bench).start <= marked)
        bench.error("hold 2 holds the frame marked 1");

    // 3 written, then 0 while the frame marked 3 is read: nothing held, nothing armed, the slot of 2 spare
    const unsigned spare = last_hold(bench).slot - kRingBase;
    request(bench, 3);
    bench.run_until([&] { return bench.hold_side().in_flight; }, 8 * frame_ps(g), "the grant marked 3");
    const int third = bench.hold_side().start;
    bench.wait_block_row(100, "the frame marked 3 in mid-read");
    request(bench, 0, false);
    bench.run_until([&] { return !bench.hold_side().in_flight; }, 3 * frame_ps(g), "the end of the read marked 3");
    bench.wait_records(bench.frame_records() + 2, "two frame records after 0 was written");
    const Status none = read_status(bench);
    if (none.value != spare << 30)
        bench.error("HOLD_STATUS " + hex(none.value) + " after 0 was written during the read marked 3, expected " +
                    hex(spare << 30));
    for (int start : bench.matched_starts())
        if (start > third && bench.starts()[size_t(start)].hold != 0)
            bench.error("a frame after 0 was written is marked");
    expect_refused(bench, kRingBase + spare, 0, 16, kReadNotHeld, "the spare slot after 0");
    bench.check_end();
}

// Finding 17: a request of 1, 0 and 1, with the second marked frame cut by a core reset after it was read whole

void finding17_core_reset_cuts_marked_frame(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    if (run_hold(bench, 1, "first hold 1") != Verdict::kAgree)
        bench.error("the first hold 1 did not agree");
    request(bench, 0);
    bench.run_for(20 * kUs);
    const Status released = read_status(bench);
    if (released.held() || released.served() != 0)
        bench.error("HOLD_STATUS " + hex(released.value) + " after HOLD_REQUEST 0");
    if (bench.read(kHoldInfo).data >> 31)
        bench.error("HOLD_INFO still valid after HOLD_REQUEST 0");

    // Cut the marked frame in its last rows, after the reader has read it whole
    HoldRun run = request(bench, 1);
    bench.run_until([&] { return bench.hold_side().in_flight; }, 8 * frame_ps(g), "the marked grant of the second 1");
    const int marked = bench.hold_side().start;
    const unsigned processed = bench.processed();
    bench.wait_block_row(g.height - 4, "the last rows of the marked frame");
    bench.note("core reset issued with the block in row " + std::to_string(bench.block_row()) + " of the marked frame");
    bench.soft_reset(kResetCore);
    if (bench.processed() != processed)
        bench.error("the core reset came after the last pixel of the marked frame, not inside it");
    reprogram(bench);

    const Status status = wait_held(bench, run, "second hold 1");
    const bool scored = wait_scored(bench, run, "second hold 1");
    const Verdict verdict = status.lost() ? Verdict::kLost : scored ? Verdict::kAgree : Verdict::kNotScored;
    const Verdict want = derived(bench, run, "second hold 1");
    if (verdict != Verdict::kNotScored || want != Verdict::kNotScored)
        bench.error("second hold 1: the host reads " + std::string(verdict_name(verdict)) + ", the derivation gives " +
                    verdict_name(want) + ", expected not scored");
    if (received_from(bench, marked))
        bench.error("a record of the frame cut by the core reset reached the host");
    read_back_whole(bench, "the held frame that was not scored");

    if (run_hold(bench, 2, "hold 2 after the cut") != Verdict::kAgree)
        bench.error("hold 2 after the cut did not agree");
    bench.check_end();
}

// Finding 17: a core reset in the barrier of a marked frame, between its last pixel and its frame record

void finding17_core_reset_in_barrier(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(2, "two frame records");
    const uint64_t delay = bench.record_delay();

    // Measure the time from a released SOFT_RESET write to the block reset
    bench.set_polling(false);
    bench.run_until([&] { return bench.host().idle(); }, 5000 * kUs, "the host to go idle");
    bench.host().hold_commands(true);
    int id = bench.issue_write(kSoftReset, kResetCore);
    uint64_t resets = bench.block_resets();
    const uint64_t released = bench.core_cycle();
    bench.host().hold_commands(false);
    bench.run_until([&] { return bench.block_resets() > resets; }, 200 * kUs, "the calibration core reset");
    const uint64_t latency = bench.core_cycle() - released;
    bench.finish(id);
    bench.set_polling(true);
    bench.note("records start " + std::to_string(delay) + " core cycles after the last pixel, a SOFT_RESET write " +
               "reaches the block " + std::to_string(latency) + " core cycles after its release");
    bench.run_until([&] { return bench.read(kSoftReset).data == 0; }, 500 * kUs, "the calibration reset to end");
    reprogram(bench);
    bench.wait_records(bench.frame_records() + 1, "a frame record after the calibration reset");

    // Aim the reset at the middle of the marked frame's barrier
    HoldRun run = request(bench, 1);
    bench.run_until([&] { return bench.hold_side().in_flight; }, 8 * frame_ps(g), "the marked grant");
    const int marked = bench.hold_side().start;
    bench.wait_block_row(g.height - 2, "the end of the marked frame");
    bench.set_polling(false);
    bench.run_until([&] { return bench.host().idle(); }, 500 * kUs, "the host to go idle");
    bench.host().hold_commands(true);
    id = bench.issue_write(kSoftReset, kResetCore);
    const uint64_t eof = bench.last_eof_cycle();
    bench.run_until([&] { return bench.last_eof_cycle() != eof; }, 2 * frame_ps(g), "the last pixel of the marked frame");
    const uint64_t last_pixel = bench.last_eof_cycle();
    const uint64_t target = last_pixel + delay / 2 > latency ? last_pixel + delay / 2 - latency : last_pixel;
    bench.run_until([&] { return bench.core_cycle() >= target; }, 200 * kUs, "the release time");
    resets = bench.block_resets();
    bench.host().hold_commands(false);
    bench.run_until([&] { return bench.block_resets() > resets; }, 200 * kUs, "the aimed core reset");
    bench.finish(id);
    bench.set_polling(true);
    const uint64_t at = bench.last_reset_cycle();
    bench.note("core reset " + std::to_string(at - last_pixel) + " core cycles after the marked frame's last pixel");
    if (at <= last_pixel || bench.last_record_start_cycle() > last_pixel)
        bench.error("the core reset missed the barrier of the marked frame (reset " + std::to_string(at) +
                    ", last pixel " + std::to_string(last_pixel) + ", last record start " +
                    std::to_string(bench.last_record_start_cycle()) + ")");
    bench.run_until([&] { return bench.read(kSoftReset).data == 0; }, 500 * kUs, "the core reset to end");
    reprogram(bench);

    const Status status = wait_held(bench, run, "hold 1 cut in the barrier");
    const bool scored = wait_scored(bench, run, "hold 1 cut in the barrier");
    const Verdict verdict = status.lost() ? Verdict::kLost : scored ? Verdict::kAgree : Verdict::kNotScored;
    const Verdict want = derived(bench, run, "hold 1 cut in the barrier");
    if (verdict != Verdict::kNotScored || want != Verdict::kNotScored)
        bench.error("hold 1 cut in the barrier: the host reads " + std::string(verdict_name(verdict)) +
                    ", the derivation gives " + verdict_name(want) + ", expected not scored");
    if (received_from(bench, marked))
        bench.error("a record of the frame whose barrier the core reset cut reached the host");

    if (run_hold(bench, 2, "hold 2 after the barrier reset") != Verdict::kAgree)
        bench.error("hold 2 after the barrier reset did not agree");
    bench.check_end();
}

// Finding 18: an SDRAM-domain reset halfway through the read-back of a held frame

void finding18_sdram_reset_mid_readback(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    const uint32_t words = frame_words(bench);
    HoldRun run = request(bench, 1);
    wait_held(bench, run, "hold 1");
    wait_scored(bench, run, "hold 1");
    const Hold first = last_hold(bench);

    // Read the first half, reset the SDRAM domain, then ask for the rest
    bvm_tb::ClipTransfer transfer(uint16_t(first.slot), 0, words);
    const uint8_t status = read_held(bench, first.slot, transfer, kRequestWords, "the first half of hold 1", words / 2);
    if (status != kReadGranted || transfer.next_offset() != words / 2)
        bench.error("the first half of hold 1 was not read back whole");
    bench.soft_reset(kResetSdram);
    expect_refused(bench, first.slot, transfer.next_offset(), transfer.next_count(), kReadNotHeld,
                   "the rest of hold 1 after the SDRAM-domain reset");
    const Status lost = read_status(bench);
    if (!lost.lost() || lost.held() || lost.armed() || lost.served() != 1 || lost.out() != 3)
        bench.error("HOLD_STATUS " + hex(lost.value) + " after the SDRAM-domain reset, expected hold 1 lost");
    const Verdict want = derived(bench, run, "hold 1");
    if (want != Verdict::kLost)
        bench.error("hold 1: the derivation gives " + std::string(verdict_name(want)) + ", expected lost");

    // The next number holds a frame stored after the reset, which is read back whole
    bench.wait_records(bench.frame_records() + 1, "a frame record after the SDRAM-domain reset");
    if (run_hold(bench, 2, "hold 2 after the reset") != Verdict::kAgree)
        bench.error("hold 2 after the reset did not agree");
    const Hold& second = last_hold(bench);
    if (second.source <= first.source)
        bench.error("hold 2 holds source frame " + std::to_string(second.source) + ", not one after the reset");
    bench.check_end();
}

// A USB link cut in mid read-back of a held frame, and the rest asked for from the first missing offset

void hold_link_cut_mid_readback(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    const uint32_t words = frame_words(bench);
    HoldRun run = request(bench, 1);
    wait_held(bench, run, "hold 1");
    wait_scored(bench, run, "hold 1");
    const Hold hold = last_hold(bench);

    bvm_tb::ClipTransfer transfer(uint16_t(hold.slot), 0, words);
    bench.set_polling(false);
    bench.run_until([&] { return bench.host().idle(); }, 2000 * kUs, "the host idle");
    const int id = bench.clip_read(uint16_t(hold.slot), 0, words);
    const bvm_tb::Response& r = bench.host().response(id);
    run_to_ft600_edge(bench, [&] { return r.words >= 9000; }, "the read-back under way");
    bench.host().allow_check_failures(true);
    bench.stop_usb_link();
    bench.run_for(100 * kUs);
    bench.start_usb_link();
    bench.run_for(20 * kUs);
    bench.resync("the USB link cut in the read-back of a held frame");
    transfer.keep(bench.host().response(id));
    bench.note(std::to_string(transfer.chunks_kept()) + " chunks kept before the cut, next offset " +
               std::to_string(transfer.next_offset()));
    if (transfer.complete() || transfer.chunks_kept() == 0)
        bench.error("the link cut did not fall inside the read-back");
    const uint8_t status = read_held(bench, hold.slot, transfer, kRequestWords, "the rest of hold 1");
    if (status != kReadGranted)
        bench.error("the rest of hold 1 refused with status " + std::to_string(status));
    run.words = gather(transfer, words);
    check_words(bench, hold, run.words, "hold 1 gathered over the cut");
    if (Bench::crc32(run.words) != run.crc)
        bench.error("CRC-32 of hold 1 gathered over the cut is " + hex(Bench::crc32(run.words)) + ", HOLD_CRC " +
                    hex(run.crc));
    bench.set_polling(true);
    if (!records_agree(bench, run, "hold 1 gathered over the cut"))
        bench.error("hold 1 gathered over the cut: records differ from the model run on it");
    if (run_hold(bench, 2, "hold 2 after the cut") != Verdict::kAgree)
        bench.error("hold 2 after the cut did not agree");
    bench.check_end();
}

// Long continuous run with random holds, read-backs, link cuts, video faults and domain resets

struct Tally {
    unsigned holds = 0;
    unsigned verdicts[5] = {};
    void add(Verdict verdict)
    {
        ++holds;
        ++verdicts[int(verdict)];
    }
};

// The ramp blocks of the test content score 34 and more at scale 0 and the dithered ones 27 to 32, so 33
// keeps some counts rising to 255 and others at 0
constexpr uint32_t kLongThreshold = 33;

void program_long(Bench& bench)
{
    bench.write_ok(bvm::reg::kControl, 1);
    bench.write_ok(bvm::reg::kFormat, bench.geometry().height << 16 | bench.geometry().width);
    bench.write_ok(bvm::reg::kPersistThreshold, kLongThreshold);
    bench.commit_mid_frame();
}

// Count the blocks at 255 in the last map record of scale 0
unsigned saturated_blocks(Bench& bench)
{
    const std::vector<bvm::Record>& records = bench.matched_records();
    for (size_t k = records.size(); k-- > 0;) {
        const bvm::RecordHeader h = records[k].header();
        if (h.type != bvm::kTypeMap || h.scale != 0)
            continue;
        unsigned count = 0;
        for (size_t i = bvm::kHeaderWords; i < records[k].words.size(); ++i)
            count += (records[k].words[i] >> 8 & 0xFF) == 255;
        return count;
    }
    return 0;
}

// A hold whose read-back is cut by a USB link loss and asked for again from the first missing offset
Verdict hold_with_link_cut(Bench& bench, unsigned number, const std::string& what)
{
    HoldRun run = request(bench, number);
    const Status status = wait_held(bench, run, what);
    Verdict verdict = Verdict::kNotScored;
    if (status.lost()) {
        verdict = Verdict::kLost;
    } else if (wait_scored(bench, run, what)) {
        const uint32_t words = frame_words(bench);
        const unsigned slot = kRingBase + status.out();
        bvm_tb::ClipTransfer transfer(uint16_t(slot), 0, words);
        bench.set_polling(false);
        bench.run_until([&] { return bench.host().idle(); }, 2000 * kUs, what + ": the host idle");
        const int id = bench.clip_read(uint16_t(slot), 0, words);
        const unsigned at = 100 + unsigned(bench.core_cycle() % words);
        bench.run_until([&] { return bench.host().response(id).words >= at; }, 2000 * kUs,
                        what + ": the read-back under way");
        bench.host().allow_check_failures(true);
        bench.stop_usb_link();
        bench.run_for(100 * kUs);
        bench.start_usb_link();
        bench.run_for(20 * kUs);
        bench.resync(what + ": the link cut in the read-back");
        transfer.keep(bench.host().response(id));
        bench.set_polling(true);
        const uint8_t refused = read_held(bench, slot, transfer, kRequestWords, what);
        if (refused != kReadGranted) {
            bench.error(what + ": the rest of the held frame refused with status " + std::to_string(refused));
        } else {
            run.words = gather(transfer, words);
            check_words(bench, bench.holds()[run.holds_before], run.words, what);
            verdict = Bench::crc32(run.words) != run.crc ? Verdict::kInputMismatch
                      : records_agree(bench, run, what)   ? Verdict::kAgree
                                                          : Verdict::kArithmeticMismatch;
        }
    }
    const Verdict want = derived(bench, run, what);
    if (verdict != want)
        bench.error(what + ": the host's verdict is " + verdict_name(verdict) + ", the derivation gives " +
                    verdict_name(want));
    return verdict;
}

// A hold whose marked read a core reset aborts, so that the next ring grant is marked again
Verdict hold_with_core_reset(Bench& bench, unsigned number, const std::string& what)
{
    const Geometry& g = bench.geometry();
    HoldRun run = request(bench, number);
    bench.run_until([&] { return bench.hold_side().in_flight; }, 8 * frame_ps(g), what + ": the marked grant");
    bench.wait_block_row(40 + unsigned(bench.core_cycle() % 100), what + ": the marked frame in mid-read");
    bench.soft_reset(kResetCore);
    program_long(bench);
    const Status status = wait_held(bench, run, what);
    Verdict verdict = Verdict::kNotScored;
    if (status.lost()) {
        verdict = Verdict::kLost;
    } else if (wait_scored(bench, run, what)) {
        bvm_tb::ClipTransfer transfer(uint16_t(kRingBase + status.out()), 0, frame_words(bench));
        if (read_held(bench, kRingBase + status.out(), transfer, kRequestWords, what) == kReadGranted) {
            run.words = gather(transfer, frame_words(bench));
            check_words(bench, bench.holds()[run.holds_before], run.words, what);
            verdict = Bench::crc32(run.words) != run.crc ? Verdict::kInputMismatch
                      : records_agree(bench, run, what)   ? Verdict::kAgree
                                                          : Verdict::kArithmeticMismatch;
        }
    }
    const Verdict want = derived(bench, run, what);
    if (verdict != want)
        bench.error(what + ": the host's verdict is " + verdict_name(verdict) + ", the derivation gives " +
                    verdict_name(want));
    return verdict;
}

// A held frame read halfway, then an SDRAM-domain reset: lost
Verdict hold_with_sdram_reset(Bench& bench, unsigned number, const std::string& what)
{
    HoldRun run = request(bench, number);
    const Status status = wait_held(bench, run, what);
    if (!status.lost()) {
        wait_scored(bench, run, what);
        const uint32_t words = frame_words(bench);
        const unsigned slot = kRingBase + status.out();
        bvm_tb::ClipTransfer transfer(uint16_t(slot), 0, words);
        read_held(bench, slot, transfer, kRequestWords, what + ", first half", words / 2);
        bench.soft_reset(kResetSdram);
        expect_refused(bench, slot, transfer.next_offset(), transfer.next_count(), kReadNotHeld,
                       what + ": the rest after the SDRAM-domain reset");
    }
    const Status after = read_status(bench);
    const Verdict verdict = after.lost() ? Verdict::kLost : Verdict::kNotScored;
    const Verdict want = derived(bench, run, what);
    if (verdict != want)
        bench.error(what + ": the host's verdict is " + verdict_name(verdict) + ", the derivation gives " +
                    verdict_name(want));
    return verdict;
}

void hold_long_continuous(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    program_long(bench);
    bench.note("PERSIST_THRESHOLD " + std::to_string(kLongThreshold) + " committed");
    Tally tally;
    unsigned number = 0;
    const auto next = [&] { return number = number % 3 + 1; };

    // One clean stretch, with holds but no fault, until the counts have held 255 for a while
    const unsigned stretch = bench.frame_records();
    unsigned saturated_frames = 0;
    while (bench.frame_records() < stretch + 320) {
        tally.add(run_hold(bench, next(), "hold " + std::to_string(tally.holds + 1)));
        bench.wait_records(bench.frame_records() + 25, "25 frame records in the clean stretch");
        const unsigned saturated = saturated_blocks(bench);
        saturated_frames += saturated != 0;
        std::printf("    clean stretch: %u frame records, largest count %u, %u blocks of scale 0 at 255\n",
                    bench.frame_records() - stretch, bench.largest_count(), saturated);
        std::fflush(stdout);
    }
    if (bench.largest_count() != 255 || saturated_frames < 3)
        bench.error("the clean stretch did not hold counts at 255 (largest " + std::to_string(bench.largest_count()) +
                    ", seen at 255 after " + std::to_string(saturated_frames) + " steps)");

    // Random holds, read-backs, link cuts, video faults and domain resets
    bvm::Random random(bench.options().seed * 977 + 3);
    unsigned events[8] = {};
    const char* names[8] = {"hold", "hold with a link cut", "hold with a core reset", "hold with an SDRAM reset",
                            "sync error", "core reset", "video reset", "link cut in the results"};
    while (bench.frame_records() < stretch + 380 || std::count(std::begin(events), std::end(events), 0u) != 0) {
        const unsigned kind = random.below(8);
        ++events[kind];
        const std::string what = names[kind] + std::string(" ") + std::to_string(events[kind]);
        std::printf("    event: %s at %u frame records\n", what.c_str(), bench.frame_records());
        std::fflush(stdout);
        switch (kind) {
        case 0: tally.add(run_hold(bench, next(), what)); break;
        case 1: tally.add(hold_with_link_cut(bench, next(), what)); break;
        case 2: tally.add(hold_with_core_reset(bench, next(), what)); break;
        case 3: tally.add(hold_with_sdram_reset(bench, next(), what)); break;
        case 4: {
            const int source = bench.next_stored_frame(1);
            bench.disturb("sync error planned", source);
            bench.receiver().corrupt_sav(source, int(g.height / 2), 0x0C);
            bench.run_until([&] { return bench.receiver().frame() > source + 1; }, 20 * frame_ps(g), what);
            bench.write_ok(kVideoStatus, 0x3F);
            break;
        }
        case 5:
            bench.wait_block_row(20 + unsigned(bench.core_cycle() % 180), what);
            bench.soft_reset(kResetCore);
            program_long(bench);
            break;
        case 6:
            bench.soft_reset(kResetVideo);
            bench.write_ok(kVideoStatus, 0x3F);
            break;
        case 7: {
            const unsigned words = 1 + unsigned(bench.core_cycle() % 30);
            bench.run_until([&] { return bench.partly_received_words() >= words; }, 4 * frame_ps(g),
                            what + ": a record under way to the host");
            bench.stop_usb_link();
            bench.run_for(60 * kUs);
            bench.start_usb_link();
            bench.run_for(20 * kUs);
            bench.resync(what);
            break;
        }
        }
        bench.wait_records(bench.frame_records() + 3, "three frame records after " + what);
    }
    bench.check_registers();
    bench.check_end();

    std::printf("  long run figures\n");
    std::printf("    frame records %u, restarts %u, largest persistence count %u\n", bench.frame_records(),
                bench.restarts_checked(true), bench.largest_count());
    std::printf("    holds %u: agree %u, input mismatch %u, arithmetic mismatch %u, not scored %u, lost %u\n",
                tally.holds, tally.verdicts[0], tally.verdicts[1], tally.verdicts[2], tally.verdicts[3],
                tally.verdicts[4]);
    std::printf("    events:");
    for (unsigned k = 0; k < 8; ++k)
        std::printf("%s %s %u", k ? "," : "", names[k], events[k]);
    std::printf("\n    hold register reads checked %u, records cut by a link loss %u (%u sent again, %u lost)\n",
                bench.hold_checks(), bench.link_losses(), bench.link_resends(), bench.link_records_lost());
    if (tally.verdicts[1] + tally.verdicts[2] != 0)
        bench.error("a hold ended in a mismatch");
}

RegisterCase reg_three("hold_three_in_a_row", hold_three_in_a_row, true);
RegisterCase reg_modes("finding15_readback_modes", finding15_readback_modes, true);
RegisterCase reg_level("finding16_level_changed_in_marked_read", finding16_level_changed_in_marked_read, true);
RegisterCase reg_cut("finding17_core_reset_cuts_marked_frame", finding17_core_reset_cuts_marked_frame, true);
RegisterCase reg_barrier("finding17_core_reset_in_barrier", finding17_core_reset_in_barrier, true);
RegisterCase reg_sdram("finding18_sdram_reset_mid_readback", finding18_sdram_reset_mid_readback, true);
RegisterCase reg_link("hold_link_cut_mid_readback", hold_link_cut_mid_readback, true);
RegisterCase reg_long("hold_long_continuous", hold_long_continuous, false);

}  // namespace

void aim_between_grants(Bench& bench)
{
    const Geometry& g = bench.geometry();
    const unsigned last = g.height > 60 ? g.height - 60 : 1;
    bench.run_until(
        [&] { return bench.block_in_frame() && (bench.block_tag() >> 8) == 0 && bench.block_row() >= 20 &&
                     bench.block_row() < last; },
        20 * frame_ps(g), "a continuous frame in the block for a HOLD_REQUEST write");
}

}  // namespace top
