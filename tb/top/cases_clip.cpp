// Clip-mode cases

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "bench.h"
#include "bvm/regs.h"

using namespace top;

namespace {

constexpr double kUs = 1e6;
constexpr unsigned kClipSlots = 20;
constexpr double kCoreHz = 50e6;
constexpr double kSdramHz = 133.333333e6;
constexpr double kBusBytesPerS = kSdramHz * 4;

// The specification's clip-record budget, writes plus reads at every third frame
constexpr double kSpecBytesPerS = 166e6 + 55e6;
constexpr double kSpecEfficientBytesPerS = 372e6;

struct Store {
    bool complete = false;
    bool finished = false;
    unsigned attempt = 0;
    unsigned recorded = 0;
    unsigned passes = 0;
    uint32_t raw = 0;
};

Store read_store(Bench& bench)
{
    const RegResult got = bench.read(kStoreStatus);
    if (got.status != kStatusOk)
        bench.error("STORE_STATUS answered with status " + std::to_string(got.status));
    if (got.data >> 6 & 1)
        bench.error("STORE_STATUS shows a protocol error");
    Store s;
    s.raw = got.data;
    s.complete = got.data >> 2 & 1;
    s.finished = got.data >> 3 & 1;
    s.attempt = got.data >> 8 & 0xFF;
    s.recorded = got.data >> 16 & 0x1F;
    s.passes = got.data >> 26 & 0x3F;
    return s;
}

std::string describe(const Store& s)
{
    char text[128];
    std::snprintf(text, sizeof text, "0x%08x (attempt %u, %u slot(s) recorded, %u pass(es)%s%s)", s.raw, s.attempt,
                  s.recorded, s.passes, s.complete ? ", complete" : "", s.finished ? ", replay finished" : "");
    return text;
}

Store wait_store(Bench& bench, const std::function<bool(const Store&)>& done, double timeout_ps,
                 const std::string& what, double poll_ps)
{
    const double deadline = bench.now_ps() + timeout_ps;
    for (;;) {
        const Store s = read_store(bench);
        if (done(s))
            return s;
        if (bench.now_ps() > deadline) {
            bench.error(what + " not seen in STORE_STATUS, which reads " + describe(s));
            throw CaseStop("time-out waiting for " + what);
        }
        bench.run_for(poll_ps);
    }
}

double frame_ps(const Geometry& g)
{
    return 1e12 / 148.5e6 * g.line_total * g.frame_lines;
}

// Write MODE in row 100 of a frame, and return the first frame start that the new mode sees
int set_mode_mid_frame(Bench& bench, unsigned mode, unsigned count)
{
    bench.run_until([&] { return bench.receiver().row() == 100; }, 2 * frame_ps(bench.geometry()), "capture in row 100");
    const int next = bench.receiver().frame() + 1;
    bench.set_clip(true);
    bench.write_ok(kMode, mode | count << 8);
    bench.disturb("MODE " + std::to_string(mode) + " with replay count " + std::to_string(count));
    return next;
}

size_t count_clip_frames(Bench& bench, size_t from)
{
    size_t count = 0;
    const std::vector<Processed>& frames = bench.processed_frames();
    for (size_t i = from; i < frames.size(); ++i)
        count += (frames[i].tag >> 8) != 0;
    return count;
}

void wait_clip_frames(Bench& bench, size_t from, size_t count, const std::string& what)
{
    bench.run_until([&] { return count_clip_frames(bench, from) >= count; },
                    (4.0 * count + 30) * frame_ps(bench.geometry()), what);
}

unsigned highest_attempt(const std::vector<bvm::RecordHeader>& headers, size_t from, size_t to)
{
    unsigned highest = 0;
    for (size_t i = from; i < to; ++i)
        highest = std::max<unsigned>(highest, headers[i].attempt);
    return highest;
}

// Every clip record from index `from` on must name attempt `least` or a higher one
void check_attempts_from(Bench& bench, size_t from, unsigned least, const std::string& what)
{
    const std::vector<bvm::RecordHeader>& headers = bench.matched_headers();
    unsigned lowest = 256, highest = 0, clip = 0;
    for (size_t i = from; i < headers.size(); ++i) {
        const unsigned attempt = headers[i].attempt;
        if (attempt == 0) {
            bench.error(what + ": record " + std::to_string(i) + " (frame " + std::to_string(headers[i].frame_number) +
                        ", slot " + std::to_string(headers[i].slot) + ") names attempt 0 in clip record");
            continue;
        }
        ++clip;
        lowest = std::min(lowest, attempt);
        highest = std::max(highest, attempt);
        if (attempt < least)
            bench.error(what + ": record " + std::to_string(i) + " (slot " + std::to_string(headers[i].slot) +
                        ") names attempt " + std::to_string(attempt) + ", below " + std::to_string(least));
    }
    if (clip == 0)
        bench.error(what + ": no clip record to check");
    else
        bench.note(what + ": " + std::to_string(clip) + " clip records name attempts " + std::to_string(lowest) +
                   " to " + std::to_string(highest) + ", none below " + std::to_string(least));
}

void reprogram(Bench& bench)
{
    bench.write_ok(bvm::reg::kControl, 1);
    bench.write_ok(bvm::reg::kFormat, bench.geometry().height << 16 | bench.geometry().width);
    bench.commit_mid_frame();
}

void clip_attempt_survives_resets(Bench& bench)
{
    bench.bring_up(Geometry());
    bench.wait_records(1, "the first continuous-mode frame record");

    // Record, with the replay running
    size_t from = bench.processed();
    set_mode_mid_frame(bench, 2, 0);
    wait_clip_frames(bench, from, 3, "three clip frames at the block");
    const Store first = read_store(bench);
    bench.drain("the records of the first attempt");
    size_t split = bench.matched_headers().size();
    unsigned floor = std::max(highest_attempt(bench.matched_headers(), 0, split), first.attempt);
    bench.note("before the SDRAM reset: STORE_STATUS " + describe(first) + ", highest attempt " +
               std::to_string(floor));

    // Reset the SDRAM domain while recording
    bench.soft_reset(kResetSdram);
    const Store after_reset = read_store(bench);
    if (after_reset.attempt <= floor)
        bench.error("STORE_STATUS names attempt " + std::to_string(after_reset.attempt) +
                    " after the SDRAM reset, not above " + std::to_string(floor));
    from = bench.processed();
    wait_clip_frames(bench, from, 3, "three clip frames after the SDRAM reset");
    bench.drain("the records after the SDRAM reset");
    check_attempts_from(bench, split, floor + 1, "after the SDRAM reset in mid-recording");

    // Reset the core domain alone
    const Store before_core = read_store(bench);
    split = bench.matched_headers().size();
    floor = highest_attempt(bench.matched_headers(), 0, split);
    bench.wait_block_row(bench.geometry().height / 2, "the block in mid-frame");
    bench.note("core reset with the block in row " + std::to_string(bench.block_row()));
    bench.soft_reset(kResetCore);
    reprogram(bench);
    const Store after_core = read_store(bench);
    if (after_core.attempt != before_core.attempt)
        bench.error("a core reset changed the attempt from " + std::to_string(before_core.attempt) + " to " +
                    std::to_string(after_core.attempt));
    from = bench.processed();
    wait_clip_frames(bench, from, 2, "two clip frames after the core reset");
    bench.drain("the records after the core reset");
    check_attempts_from(bench, split, floor, "after the core reset");

    // Reset the SDRAM domain again once the clip is complete
    const Store complete = wait_store(bench, [](const Store& s) { return s.complete; }, 40 * frame_ps(bench.geometry()),
                                      "a complete clip", 50 * kUs);
    bench.note("clip complete: STORE_STATUS " + describe(complete));
    bench.drain("the records of the complete clip");
    split = bench.matched_headers().size();
    floor = std::max(highest_attempt(bench.matched_headers(), 0, split), complete.attempt);
    bench.soft_reset(kResetSdram);
    from = bench.processed();
    wait_clip_frames(bench, from, 2, "two clip frames after the second SDRAM reset");
    bench.drain("the records after the second SDRAM reset");
    check_attempts_from(bench, split, floor + 1, "after the SDRAM reset of a complete clip");
    bench.note("STORE_STATUS at the end: " + describe(read_store(bench)));
    bench.check_end();
}

struct BusCount {
    uint64_t edges = 0;
    uint64_t data = 0;
    uint64_t busy = 0;
    uint64_t activates = 0;
    uint64_t precharges = 0;
    uint64_t refreshes = 0;
    uint64_t writes = 0;
    uint64_t reads = 0;
};

BusCount bus_count(Bench& bench)
{
    bfm::SdramModel& sdram = bench.sdram();
    return {sdram.edges(), sdram.data_edges(), sdram.busy_edges(), sdram.activates(),
            sdram.precharges(), sdram.refreshes(), sdram.write_words(), sdram.read_words()};
}

void print_bus(Bench& bench, const char* window, const BusCount& from, const BusCount& to)
{
    const double edges = double(to.edges - from.edges);
    if (edges <= 0) {
        bench.error(std::string("SDRAM window ") + window + " holds no clk_sdram edge");
        return;
    }
    const double data = double(to.data - from.data), busy = double(to.busy - from.busy);
    const double bytes_per_s = data / edges * kBusBytesPerS;
    std::printf("  figure sdram_window %s edges %.0f ms %.3f\n", window, edges, edges / kSdramHz * 1e3);
    std::printf("  figure sdram_data_occupancy %s %.2f %%\n", window, 100 * data / edges);
    std::printf("  figure sdram_busy_occupancy %s %.2f %%\n", window, 100 * busy / edges);
    std::printf("  figure sdram_data_rate %s %.1f MB/s, %.1f %% of %.0f MB/s\n", window, bytes_per_s / 1e6,
                100 * bytes_per_s / kSpecEfficientBytesPerS, kSpecEfficientBytesPerS / 1e6);
    std::printf("  figure sdram_words %s written %llu read %llu\n", window,
                static_cast<unsigned long long>(to.writes - from.writes),
                static_cast<unsigned long long>(to.reads - from.reads));
    std::printf("  figure sdram_commands %s activates %llu precharges %llu refreshes %llu\n", window,
                static_cast<unsigned long long>(to.activates - from.activates),
                static_cast<unsigned long long>(to.precharges - from.precharges),
                static_cast<unsigned long long>(to.refreshes - from.refreshes));
    if (data == 0)
        bench.error(std::string("no SDRAM data transfer counted in window ") + window);
}

// Record 20 frames at 1080p60 with two replay passes, the first overlapping the recording
void clip_full_hd(Bench& bench)
{
    const Geometry g = full_size();
    const auto start = std::chrono::steady_clock::now();

    // Keep every source frame that a second pass can still replay
    bench.keep_full_size_sources(160);
    bench.bring_up(g);
    const RegResult scales = bench.read(bvm::reg::kScaleEnable);
    if ((scales.data & 0x1F) != 0x1F)
        bench.error("SCALE_ENABLE reads " + std::to_string(scales.data) + ", not all five scales");
    const Counts before = bench.read_counts();

    // Enter clip record with two passes
    const size_t from = bench.processed();
    const int first_source = set_mode_mid_frame(bench, 2, 2);
    const Store entered = read_store(bench);
    bench.note("clip record entered: STORE_STATUS " + describe(entered) + ", first source frame " +
               std::to_string(first_source));

    // Measure the bus from the first replayed pixel to the end of the recording
    const double frame = frame_ps(g);
    bench.run_until([&] { return bench.block_in_frame() && (bench.block_tag() >> 8) != 0; }, 4 * frame,
                    "the first clip frame at the block");
    const BusCount overlap_start = bus_count(bench);
    const Store complete = wait_store(bench, [](const Store& s) { return s.complete; }, 30 * frame,
                                      "a complete clip", 100 * kUs);
    const BusCount overlap_end = bus_count(bench);
    const unsigned delivered_at_complete = unsigned(count_clip_frames(bench, from));
    bench.note("clip complete: STORE_STATUS " + describe(complete) + ", " + std::to_string(delivered_at_complete) +
               " clip frames at the block");

    // Replay to the end of the second pass
    const Store finished = wait_store(bench, [](const Store& s) { return s.finished; },
                                      2 * kClipSlots * 3 * frame, "the end of two replay passes", 500 * kUs);
    const BusCount replay_end = bus_count(bench);
    bench.run_until([&] { return count_clip_frames(bench, from) >= 2 * kClipSlots; }, 4 * frame,
                    "the last clip frame whole at the block");
    bench.check_video(before, 0, 0, "clip at 1920 x 1080");

    // Check one attempt with no frame lost
    if (complete.attempt != entered.attempt || finished.attempt != entered.attempt)
        bench.error("the attempt moved from " + std::to_string(entered.attempt) + " to " +
                    std::to_string(complete.attempt) + " and " + std::to_string(finished.attempt));
    if (finished.passes != 2 || !finished.complete)
        bench.error("STORE_STATUS at the end reads " + describe(finished) + ", expected two passes of a complete clip");
    std::string missing;
    for (unsigned k = 0; k < kClipSlots; ++k) {
        const int source = bench.stored_source(k);
        if (source != first_source + int(k))
            missing += " slot " + std::to_string(k) + " holds " + std::to_string(source) + ";";
    }
    if (!missing.empty())
        bench.error("the clip does not hold source frames " + std::to_string(first_source) + " to " +
                    std::to_string(first_source + 19) + ":" + missing);
    else
        bench.note("slots 0 to 19 hold source frames " + std::to_string(first_source) + " to " +
                   std::to_string(first_source + 19));

    // Check the replay order at the block
    std::vector<Processed> clip;
    for (size_t i = from; i < bench.processed_frames().size(); ++i)
        if ((bench.processed_frames()[i].tag >> 8) != 0)
            clip.push_back(bench.processed_frames()[i]);
    if (clip.size() != 2 * kClipSlots)
        bench.error(std::to_string(clip.size()) + " clip frames reached the block whole, expected " +
                    std::to_string(2 * kClipSlots));
    for (size_t i = 0; i < clip.size(); ++i) {
        const unsigned attempt = clip[i].tag >> 8, slot = clip[i].tag & 0xFF;
        if (attempt != entered.attempt || slot != i % kClipSlots || clip[i].source != first_source + int(slot))
            bench.error("clip frame " + std::to_string(i) + " at the block is attempt " + std::to_string(attempt) +
                        " slot " + std::to_string(slot) + " source " + std::to_string(clip[i].source) +
                        ", expected attempt " + std::to_string(entered.attempt) + " slot " +
                        std::to_string(i % kClipSlots));
    }
    // Check that the second pass sent the records of the first again, counts and restart flags included
    bench.drain("the records of the last clip frame");
    const unsigned equal = check_passes_equal(bench, entered.attempt, 2, "two replay passes");
    bench.check_end();

    // Report the rates
    const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::printf("  clip figures\n");
    print_bus(bench, "record_with_replay", overlap_start, overlap_end);
    print_bus(bench, "replay_only", overlap_end, replay_end);
    std::printf("  figure spec_clip_budget %.1f MB/s, %.1f %% of %.0f MB/s, %.1f %% of the bus\n",
                kSpecBytesPerS / 1e6, 100 * kSpecBytesPerS / kSpecEfficientBytesPerS, kSpecEfficientBytesPerS / 1e6,
                100 * kSpecBytesPerS / kBusBytesPerS);
    if (clip.size() >= 2) {
        uint64_t shortest = UINT64_MAX, longest = 0, pixels_longest = 0;
        for (size_t i = 0; i + 1 < clip.size(); ++i) {
            const uint64_t gap = clip[i + 1].sof_cycle - clip[i].sof_cycle;
            shortest = std::min(shortest, gap);
            longest = std::max(longest, gap);
        }
        for (const Processed& p : clip)
            pixels_longest = std::max(pixels_longest, p.last_cycle - p.sof_cycle);
        const double mean = double(clip.back().sof_cycle - clip.front().sof_cycle) / double(clip.size() - 1);
        const size_t half = std::min<size_t>(kClipSlots, clip.size() - 1);
        const double first_pass = double(clip[half].sof_cycle - clip.front().sof_cycle) / double(half);
        std::printf("  figure replay_core_cycles_per_frame mean %.0f min %llu max %llu over %zu intervals\n", mean,
                    static_cast<unsigned long long>(shortest), static_cast<unsigned long long>(longest),
                    clip.size() - 1);
        std::printf("  figure replay_core_cycles_per_frame first_pass %.0f\n", first_pass);
        std::printf("  figure replay_frames_per_s %.2f target 20\n", kCoreHz / mean);
        std::printf("  figure replay_first_to_last_pixel_max %llu core cycles\n",
                    static_cast<unsigned long long>(pixels_longest));
        if (kCoreHz / mean < 20.0)
            bench.error("replay rate " + std::to_string(kCoreHz / mean) + " frames/s at the block, below 20");
    }
    std::printf("  figure records_compared %zu frame %u map %u\n", bench.matched_records().size(),
                bench.restarts_checked(true) + bench.restarts_checked(false), bench.map_records_checked());
    std::printf("  figure restart_flags set %u clear %u\n", bench.restarts_checked(true), bench.restarts_checked(false));
    std::printf("  figure persistence_largest_count %u\n", bench.largest_count());
    std::printf("  figure second_pass_frames_equal %u of %u\n", equal, kClipSlots);
    std::printf("  figure simulated %.3f ms wall %.0f s\n", bench.now_ps() / 1e9, wall);
}

}  // namespace

static top::RegisterCase reg_attempts("clip_attempt_survives_resets", clip_attempt_survives_resets, true);
static top::RegisterCase reg_full_hd("clip_full_hd", clip_full_hd, false);
