// Chain restart and persistence cases

#include <algorithm>
#include <cstdio>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "bench.h"
#include "bvm/regs.h"

using namespace top;

namespace {

constexpr double kUs = 1e6;
constexpr unsigned kClipSlots = 20;

double frame_ps(const Geometry& g)
{
    return 1e12 / 148.5e6 * g.line_total * g.frame_lines;
}

std::string tag_name(uint16_t tag)
{
    return "attempt " + std::to_string(tag >> 8) + " slot " + std::to_string(tag & 0xFF);
}

uint16_t clip_tag(unsigned attempt, unsigned slot)
{
    return uint16_t(attempt << 8 | slot);
}

// Count every block of every scored frame, so that each count is the length of its chain
void count_every_frame(Bench& bench)
{
    bench.write_ok(bvm::reg::kPersistThreshold, 0);
    bench.commit_mid_frame();
    bench.note("PERSIST_THRESHOLD 0 committed, so that every count is the length of its chain");
}

size_t wait_start(Bench& bench, size_t from, const std::function<bool(const FrameStart&)>& match, double timeout_ps,
                  const std::string& what)
{
    size_t index = from;
    bench.run_until(
        [&] {
            const std::vector<FrameStart>& starts = bench.starts();
            for (; index < starts.size(); ++index)
                if (match(starts[index]))
                    return true;
            return false;
        },
        timeout_ps, what);
    return index;
}

size_t wait_taken(Bench& bench, size_t from, uint16_t tag, double timeout_ps)
{
    return wait_start(bench, from, [&](const FrameStart& s) { return s.taken && s.tag == tag; }, timeout_ps,
                      tag_name(tag) + " taken by the block");
}

size_t next_taken(Bench& bench, size_t index)
{
    return wait_start(bench, index + 1, [](const FrameStart& s) { return s.taken; },
                      8 * frame_ps(bench.geometry()), "a frame taken after frame start " + std::to_string(index));
}

const bvm::Record* frame_record_of(Bench& bench, size_t start)
{
    const std::vector<bvm::Record>& records = bench.matched_records();
    const std::vector<int>& starts = bench.matched_starts();
    for (size_t k = 0; k < records.size(); ++k)
        if (starts[k] == int(start) && records[k].header().type == bvm::kTypeFrame)
            return &records[k];
    return nullptr;
}

void wait_record_of(Bench& bench, size_t start, const std::string& what)
{
    bench.run_until([&] { return frame_record_of(bench, start) != nullptr; }, 8 * frame_ps(bench.geometry()),
                    "the frame record of " + what);
}

// Check what was derived for a taken frame start, and that its frame record reached the host
void expect_start(Bench& bench, size_t index, int restart, int bridge, int block, unsigned chain,
                  const std::string& what)
{
    if (bench.starts()[index].taken)
        wait_record_of(bench, index, what);
    const FrameStart& s = bench.starts()[index];
    const std::string seen = bench.describe_start(s) + ", chain " + std::to_string(s.chain);
    const auto differs = [](int want, int got) { return want >= 0 && want != got; };
    if (!s.taken || differs(restart, s.restart) || differs(bridge, s.bridge) || differs(block, s.block) ||
        (chain != 0 && s.chain != chain))
        bench.error(what + ": " + seen + ", expected restart " + std::to_string(restart) + " (speed bridge " +
                    std::to_string(bridge) + ", block " + std::to_string(block) + ") in a chain of " +
                    std::to_string(chain));
    const bvm::Record* record = frame_record_of(bench, index);
    if (!record)
        bench.error(what + ": no frame record reached the host for " + seen);
    else
        bench.note(what + ": " + seen + ", frame " + std::to_string(record->header().frame_number) +
                   " recorded with the restart flag " + (record->header().restarted() ? "set" : "clear"));
}

unsigned read_store(Bench& bench)
{
    const RegResult got = bench.read(kStoreStatus);
    if (got.status != kStatusOk || (got.data >> 6 & 1))
        bench.error("STORE_STATUS reads " + std::to_string(got.data) + " with status " + std::to_string(got.status));
    return got.data;
}

unsigned store_attempt(unsigned status)
{
    return status >> 8 & 0xFF;
}

// Write MODE in row 100 of a frame, and return the first frame start that the new mode sees
int set_mode_mid_frame(Bench& bench, unsigned mode, unsigned count)
{
    bench.run_until([&] { return bench.receiver().row() == 100; }, 2 * frame_ps(bench.geometry()),
                    "capture in row 100");
    const int next = bench.receiver().frame() + 1;
    bench.set_clip(true);
    bench.write_ok(kMode, mode | count << 8);
    bench.disturb("MODE " + std::to_string(mode) + " with replay count " + std::to_string(count));
    return next;
}

// Continuous mode with the block slowed until the ring replaces a stored frame before the reader reaches it
void restart_continuous_skip(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    count_every_frame(bench);
    bench.wait_records(bench.frame_records() + 3, "three frame records of one chain");
    const size_t before = bench.starts().size();

    // Slow clk_core to a third for one frame, then run at 50 MHz again from the frame after the skip
    bench.note("clk_core slowed from 50 to 16.7 MHz");
    bench.set_period(kCore, 60000.0);
    const size_t skip = wait_start(
        bench, before,
        [](const FrameStart& s) { return s.taken && s.bridge_rule.find("skipped") != std::string::npos; },
        12 * frame_ps(g), "a frame start after a skipped ring frame");
    bench.set_period(kCore, 20000.0);
    bench.note("clk_core back at 50 MHz");
    bench.wait_records(bench.frame_records() + 3, "three frame records after the skip");
    bench.drain("the records after the skip");

    // Check that the skip alone restarts the chain, and that the chain then runs on
    unsigned longest = 0;
    for (size_t k = 0; k < skip; ++k)
        longest = std::max(longest, bench.starts()[k].chain);
    if (longest < 3)
        bench.error("the chain before the skip reached only " + std::to_string(longest) + " frame(s)");
    expect_start(bench, skip, 1, 1, 0, 1, "frame after the skipped ring frame");
    const size_t next = next_taken(bench, skip);
    expect_start(bench, next, 0, 0, 0, 2, "frame after that");
    expect_start(bench, next_taken(bench, next), 0, 0, 0, 3, "third frame of the new chain");
    bench.check_end();
}

// Continuous mode with a video abort of a frame that the ring would have stored
void restart_continuous_abort(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    count_every_frame(bench);
    bench.wait_records(bench.frame_records() + 2, "two frame records of one chain");
    const Counts before = bench.read_counts();
    const int source = bench.next_stored_frame(1);
    const size_t from = bench.starts().size();
    bench.receiver().corrupt_sav(source, int(g.height / 2), 0x0C);
    bench.disturb("sync error planned in a stored frame", source);
    bench.note("sync error planned in row " + std::to_string(g.height / 2) + " of source frame " +
               std::to_string(source) + ", a stored frame");

    // The next frame start after the cut is stored, so the store count starts again from it
    const size_t after = wait_start(
        bench, from, [&](const FrameStart& s) { return s.taken && s.source > source; }, 8 * frame_ps(g),
        "a frame start after the aborted frame");
    bench.wait_records(bench.frame_records() + 3, "three frame records after the abort");
    bench.drain("the records after the abort");
    if (bench.starts()[after].source != source + 1)
        bench.error("source frame " + std::to_string(bench.starts()[after].source) + " reached the block after the " +
                    "abort of source frame " + std::to_string(source) + ", expected the next one");
    expect_start(bench, after, 1, 1, 0, 1, "frame after the aborted frame");
    const size_t next = next_taken(bench, after);
    if (bench.starts()[next].source != source + 4)
        bench.error("source frame " + std::to_string(bench.starts()[next].source) + " followed source frame " +
                    std::to_string(source + 1) + ", expected " + std::to_string(source + 4));
    expect_start(bench, next, 0, 0, 0, 2, "frame after that");
    bench.check_video(before, 1 << 3, 1, "abort between stored frames");
    bench.check_end();
}

// Clip record with a replay count of two: the second pass must repeat the first, counts included
void restart_clip_two_passes(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    count_every_frame(bench);
    const size_t from = bench.starts().size();
    set_mode_mid_frame(bench, 2, 2);
    const unsigned attempt = store_attempt(read_store(bench));
    bench.note("clip record with two replay passes, attempt " + std::to_string(attempt));

    // Wait for the last slot of the second pass
    const size_t first = wait_taken(bench, from, clip_tag(attempt, 0), 8 * frame_ps(g));
    const size_t second = wait_taken(bench, wait_taken(bench, first + 1, clip_tag(attempt, 19), 60 * frame_ps(g)) + 1,
                                     clip_tag(attempt, 0), 8 * frame_ps(g));
    const size_t last = wait_taken(bench, second + 1, clip_tag(attempt, 19), 60 * frame_ps(g));
    bench.run_until([&] { return !bench.block_in_frame() && bench.processed() > 0 &&
                                 bench.processed_frames().back().tag == clip_tag(attempt, 19); },
                    4 * frame_ps(g), "the last slot whole at the block");
    bench.drain("the records of the second pass");
    const unsigned status = read_store(bench);
    if (!(status >> 3 & 1) || (status >> 26) != 2)
        bench.error("STORE_STATUS reads " + std::to_string(status) + " after two passes, expected the replay " +
                    "finished with two passes made");

    // Check both passes slot by slot: slot 0 restarts, and every count is its slot number plus one
    for (size_t k = first; k <= last; ++k) {
        const FrameStart& s = bench.starts()[k];
        if (!s.taken || (s.tag >> 8) != attempt)
            continue;
        const unsigned slot = s.tag & 0xFF;
        const bvm::Record* record = frame_record_of(bench, k);
        if (s.restart != (slot == 0) || s.chain != slot + 1 || !record)
            bench.error("clip " + tag_name(s.tag) + ": " + bench.describe_start(s) + ", chain " +
                        std::to_string(s.chain) + (record ? "" : ", no frame record"));
    }
    std::string gaps;
    const std::vector<Processed>& frames = bench.processed_frames();
    for (size_t k = 1; k < frames.size(); ++k)
        if ((frames[k].tag >> 8) == attempt && (frames[k - 1].tag >> 8) == attempt)
            gaps += " " + std::to_string(frames[k].sof_cycle - frames[k - 1].last_cycle);
    bench.note("core cycles from the last pixel of a clip frame to the first of the next:" + gaps);
    const unsigned compared = check_passes_equal(bench, attempt, 2, "two replay passes");
    bench.note(std::to_string(compared) + " frames of the second pass equal to the first");
    bench.check_end();
}

// A recording restarted by an abort starts a new chain at slot 0 of the new attempt
void restart_new_attempt_after_abort(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    count_every_frame(bench);
    const int first = set_mode_mid_frame(bench, 2, 0);
    const size_t from = bench.starts().size();
    const unsigned old_attempt = store_attempt(read_store(bench));
    const Counts before = bench.read_counts();

    // Cut frame 3 of the recording, once slot 0 of the first attempt has reached the block
    const int aborted = first + 3;
    bench.receiver().corrupt_sav(aborted, int(g.height / 2), 0x0C);
    bench.disturb("sync error planned in frame 3 of the recording", aborted);
    wait_taken(bench, from, clip_tag(old_attempt, 0), 8 * frame_ps(g));
    if (bench.receiver().frame() > aborted)
        throw CaseStop("testbench: frame 3 of the recording passed before slot 0 reached the block");
    unsigned attempt = old_attempt;
    for (double waited = 0; attempt == old_attempt; waited += 50 * kUs) {
        if (waited > 6 * frame_ps(g)) {
            bench.error("STORE_STATUS shows no new attempt after the abort");
            throw CaseStop("time-out waiting for a new attempt");
        }
        bench.run_for(50 * kUs);
        attempt = store_attempt(read_store(bench));
    }
    bench.note("the abort started attempt " + std::to_string(attempt));

    const size_t zero = wait_taken(bench, from, clip_tag(attempt, 0), 12 * frame_ps(g));
    const size_t one = wait_taken(bench, zero + 1, clip_tag(attempt, 1), 6 * frame_ps(g));
    const size_t two = wait_taken(bench, one + 1, clip_tag(attempt, 2), 6 * frame_ps(g));
    wait_record_of(bench, two, "slot 2 of the new attempt");
    expect_start(bench, zero, 1, 1, 0, 1, "slot 0 of the new attempt");
    expect_start(bench, one, 0, 0, 0, 2, "slot 1 of the new attempt");
    expect_start(bench, two, 0, 0, 0, 3, "slot 2 of the new attempt");
    bench.check_video(before, 1 << 3, 1, "abort in the recording");
    bench.check_end();
}

// Program the block again after a core reset, with every frame counting
void reprogram(Bench& bench)
{
    bench.write_ok(bvm::reg::kControl, 1);
    bench.write_ok(bvm::reg::kFormat, bench.geometry().height << 16 | bench.geometry().width);
    bench.write_ok(bvm::reg::kPersistThreshold, 0);
    bench.commit_mid_frame();
}

// Check the first scored frame from a start index on, and the two after it
void expect_new_chain(Bench& bench, size_t from, int bridge, const std::string& what)
{
    size_t index = from;
    while (index < bench.starts().size() && !frame_record_of(bench, index))
        ++index;
    if (index == bench.starts().size()) {
        bench.error(what + ": no frame record after the reset");
        return;
    }
    expect_start(bench, index, 1, bridge, 1, 1, "first frame scored after the " + what);
    const size_t next = next_taken(bench, index);
    expect_start(bench, next, 0, 0, 0, 2, "second frame after the " + what);
    expect_start(bench, next_taken(bench, next), 0, 0, 0, 3, "third frame after the " + what);
}

// A core reset and an SDRAM-domain reset, each with the block in mid-frame
void restart_resets_mid_frame(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    count_every_frame(bench);
    bench.wait_records(bench.frame_records() + 2, "two frame records of one chain");

    bench.wait_block_row(g.height / 2, "the block in mid-frame");
    bench.note("core reset with the block in row " + std::to_string(bench.block_row()));
    size_t from = bench.starts().size();
    bench.soft_reset(kResetCore);
    reprogram(bench);
    bench.wait_records(bench.frame_records() + 3, "three frame records after the core reset");
    bench.drain("the records after the core reset");
    expect_new_chain(bench, from, -1, "core reset");

    bench.run_until(
        [&] {
            const int row = bench.receiver().row();
            return bench.block_in_frame() && bench.block_row() >= g.height / 4 && bench.block_row() < g.height * 3 / 4 &&
                   row >= int(g.height / 4) && row < int(g.height * 3 / 4);
        },
        4 * frame_ps(g), "the block and capture both in mid-frame");
    bench.note("SDRAM reset with the block in row " + std::to_string(bench.block_row()) + " and capture in row " +
               std::to_string(bench.receiver().row()));
    from = bench.starts().size();
    bench.soft_reset(kResetSdram);
    bench.wait_records(bench.frame_records() + 3, "three frame records after the SDRAM reset");
    bench.drain("the records after the SDRAM reset");
    expect_new_chain(bench, from, 1, "SDRAM-domain reset");
    bench.check_registers();
    bench.check_end();
}

// Design review finding 11: CONTROL.enable cleared across one continuous-mode frame
void finding11_disabled_continuous_frame(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    count_every_frame(bench);
    bench.wait_records(bench.frame_records() + 3, "three frame records of one chain");

    // Clear enable between two frames, let one frame pass whole, and set it again before the next
    const uint64_t eof = bench.last_eof_cycle();
    bench.run_until([&] { return bench.last_eof_cycle() != eof; }, 4 * frame_ps(g), "the end of a frame");
    const size_t scored = bench.starts().size() - 1;
    bench.write_ok(bvm::reg::kControl, 0);
    bench.note("CONTROL.enable cleared after the last pixel of " + bench.describe_start(bench.starts()[scored]));
    const size_t dropped = wait_start(bench, scored + 1, [](const FrameStart&) { return true; }, 4 * frame_ps(g),
                                      "the next frame start");
    const uint64_t dropped_eof = bench.last_eof_cycle();
    bench.run_until([&] { return bench.last_eof_cycle() != dropped_eof; }, 4 * frame_ps(g),
                    "the end of the dropped frame");
    bench.write_ok(bvm::reg::kControl, 1);
    bench.note("CONTROL.enable set after the last pixel of " + bench.describe_start(bench.starts()[dropped]));
    const size_t taken = wait_start(bench, dropped + 1, [](const FrameStart& s) { return s.taken; }, 4 * frame_ps(g),
                                    "the next frame taken");
    bench.wait_records(bench.frame_records() + 2, "two frame records after the dropped frame");
    bench.drain("the records after the dropped frame");

    // The speed bridge sends the frame after the dropped one as the next stored frame, so only the block restarts
    const FrameStart& skipped = bench.starts()[dropped];
    if (skipped.taken || skipped.source != bench.starts()[scored].source + 3 ||
        bench.starts()[taken].source != skipped.source + 3)
        bench.error("expected three consecutive stored frames, the middle one dropped: " +
                    bench.describe_start(bench.starts()[scored]) + "; " + bench.describe_start(skipped) + "; " +
                    bench.describe_start(bench.starts()[taken]));
    expect_start(bench, taken, 1, 0, 1, 1, "frame after the dropped frame");
    expect_start(bench, next_taken(bench, taken), 0, 0, 0, 2, "frame after that");
    bench.check_registers();
    bench.check_end();
}

// Design review finding 11: CONTROL.enable cleared across a replay pass boundary, so that slot 0 is dropped.
// A start that waits at the barrier is released in the cycle that enable clears, because pix_ready is high
// while the block is disabled, so a write in the barrier after slot 19 always meets the start of slot 0. The
// first pass therefore ends with the replay count, and a higher count starts the second pass.
void finding11_disabled_pass_boundary(Bench& bench)
{
    const Geometry g;
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    count_every_frame(bench);
    const size_t from = bench.starts().size();
    set_mode_mid_frame(bench, 2, 1);
    const unsigned attempt = store_attempt(read_store(bench));

    // Wait for the end of the first pass
    const size_t nineteen = wait_taken(bench, from, clip_tag(attempt, 19), 60 * frame_ps(g));
    unsigned status = read_store(bench);
    for (double waited = 0; !(status >> 3 & 1) || bench.block_in_frame(); waited += 50 * kUs) {
        if (waited > 4 * frame_ps(g)) {
            bench.error("STORE_STATUS shows no finished replay after slot 19");
            throw CaseStop("time-out waiting for the end of the first pass");
        }
        bench.run_for(50 * kUs);
        status = read_store(bench);
    }
    bench.note("first pass finished, STORE_STATUS " + std::to_string(status));

    // Clear enable, let slot 0 of the next pass start while disabled, and set enable again in its middle
    bench.write_ok(bvm::reg::kControl, 0);
    bench.write_ok(kMode, 2 | 2 << 8);
    bench.note("CONTROL.enable cleared, then MODE written with a replay count of 2");
    const size_t dropped = wait_start(bench, nineteen + 1, [](const FrameStart&) { return true; }, 4 * frame_ps(g),
                                      "the frame start after slot 19");
    bench.wait_block_row(g.height / 4, "the dropped frame in mid-frame");
    bench.write_ok(bvm::reg::kControl, 1);
    bench.note("CONTROL.enable set in row " + std::to_string(bench.block_row()) + " of the dropped frame");
    const size_t taken = wait_start(bench, dropped + 1, [](const FrameStart& s) { return s.taken; }, 4 * frame_ps(g),
                                    "the next frame taken");
    wait_record_of(bench, wait_taken(bench, taken + 1, clip_tag(attempt, 2), 4 * frame_ps(g)), "slot 2");

    // The speed bridge sends slot 1 as the next slot, so only the block restarts
    const FrameStart& skipped = bench.starts()[dropped];
    if (skipped.taken || skipped.tag != clip_tag(attempt, 0) || bench.starts()[taken].tag != clip_tag(attempt, 1))
        bench.error("expected slot 0 dropped and slot 1 taken: " + bench.describe_start(skipped) + "; " +
                    bench.describe_start(bench.starts()[taken]));
    expect_start(bench, nineteen, 0, 0, 0, 20, "slot 19 of the first pass");
    expect_start(bench, taken, 1, 0, 1, 1, "slot 1 after the dropped slot 0");
    expect_start(bench, next_taken(bench, taken), 0, 0, 0, 2, "slot 2");
    bench.check_registers();
    bench.check_end();
}

}  // namespace

namespace top {

unsigned check_passes_equal(Bench& bench, unsigned attempt, unsigned passes, const std::string& what)
{
    // Group the records of the attempt by frame, maps first and the frame record last
    struct Frame {
        unsigned slot;
        std::vector<bvm::Record> records;
    };
    std::vector<Frame> frames;
    bool open = false;
    for (const bvm::Record& record : bench.matched_records()) {
        const bvm::RecordHeader h = record.header();
        if (h.attempt != attempt) {
            open = false;
            continue;
        }
        if (!open || frames.back().records.front().words[1] != h.frame_number)
            frames.push_back({h.slot, {}});
        frames.back().records.push_back(record);
        open = h.type != bvm::kTypeFrame;
    }

    // A pass begins at slot 0
    std::map<std::pair<unsigned, unsigned>, const Frame*> by_pass;
    int pass = -1;
    for (const Frame& frame : frames) {
        pass += frame.slot == 0;
        if (pass >= 0)
            by_pass[{unsigned(pass), frame.slot}] = &frame;
    }
    if (bench.options().plant == "pass" && by_pass.count({1, 5}))
        const_cast<Frame*>(by_pass[{1, 5}])->records.back().words[4] ^= 1;

    unsigned compared = 0;
    for (unsigned p = 1; p < passes; ++p)
        for (unsigned slot = 0; slot < kClipSlots; ++slot) {
            const std::string name = what + ": pass " + std::to_string(p + 1) + " slot " + std::to_string(slot);
            auto first = by_pass.find({0, slot}), later = by_pass.find({p, slot});
            if (first == by_pass.end() || later == by_pass.end()) {
                bench.error(name + ": records of " + (first == by_pass.end() ? "the first" : "this") +
                            " pass did not all reach the host");
                continue;
            }
            const std::vector<bvm::Record>& a = first->second->records;
            const std::vector<bvm::Record>& b = later->second->records;
            bool same = a.size() == b.size();
            for (size_t r = 0; same && r < a.size(); ++r) {
                same = a[r].words.size() == b[r].words.size();
                for (size_t w = 0; same && w < a[r].words.size(); ++w)
                    if (w != 1 && a[r].words[w] != b[r].words[w]) {
                        bench.error(name + ": record " + std::to_string(r) + " word " + std::to_string(w) + " is " +
                                    std::to_string(b[r].words[w]) + ", the first pass sent " +
                                    std::to_string(a[r].words[w]));
                        same = false;
                    }
            }
            if (a.size() != b.size())
                bench.error(name + ": " + std::to_string(b.size()) + " records, the first pass sent " +
                            std::to_string(a.size()));
            compared += same;
        }
    std::printf("    %s: %u of %u frames of the later passes equal to the first pass in every word but the "
                "frame number\n",
                what.c_str(), compared, (passes - 1) * kClipSlots);
    return compared;
}

}  // namespace top

static top::RegisterCase reg_skip("restart_continuous_skip", restart_continuous_skip, true);
static top::RegisterCase reg_abort("restart_continuous_abort", restart_continuous_abort, true);
static top::RegisterCase reg_passes("restart_clip_two_passes", restart_clip_two_passes, true);
static top::RegisterCase reg_attempt("restart_new_attempt_after_abort", restart_new_attempt_after_abort, true);
static top::RegisterCase reg_resets("restart_resets_mid_frame", restart_resets_mid_frame, true);
static top::RegisterCase reg_disabled("finding11_disabled_continuous_frame", finding11_disabled_continuous_frame, true);
static top::RegisterCase reg_boundary("finding11_disabled_pass_boundary", finding11_disabled_pass_boundary, true);
