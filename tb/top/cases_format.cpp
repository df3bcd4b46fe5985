// Format change cases

#include <algorithm>
#include <cstdio>
#include <functional>
#include <string>

#include "bench.h"
#include "bvm/regs.h"

using namespace top;

namespace {

constexpr double kUs = 1e6;
constexpr double kCorePs = 20000.0;
constexpr uint32_t kReaderHolds = 1u << 5;

// Barrier of a 288 x 256 frame with five scales, from the 5,155 cycles that hardly depend on the size and 31 cycles
// for each of the 20 map entries of a scale (Block micro-architecture, Barrier length)
constexpr double kBarrierCycles = 5800;

// 240 x 240 in lines of 260 clocks, 250 lines
Geometry small_feed()
{
    Geometry g;
    g.line_total = 260;
    g.frame_lines = 250;
    return g;
}

// 288 x 256 in lines of 310 clocks, 262 lines
Geometry large_feed()
{
    Geometry g;
    g.width = 288;
    g.height = 256;
    g.line_total = 310;
    g.frame_lines = 262;
    return g;
}

uint32_t format_word(const Geometry& g)
{
    return g.height << 16 | g.width;
}

struct StoreSamples {
    unsigned taken = 0;
    unsigned reader_idle = 0;
    uint32_t last = 0;
};

// Run for a time or until done, reading STORE_STATUS every 100 us, and return whether done was reached
bool run_sampling(Bench& bench, double duration_ps, const std::function<bool()>& done, StoreSamples& samples)
{
    const double end = bench.now_ps() + duration_ps;
    for (;;) {
        const double sample_at = std::min(end, bench.now_ps() + 100 * kUs);
        bench.run_until([&] { return done() || bench.now_ps() >= sample_at; }, 200 * kUs, "a STORE_STATUS sample");
        if (done())
            return true;
        if (bench.now_ps() >= end)
            return false;
        const RegResult status = bench.read(kStoreStatus);
        if (status.status != kStatusOk)
            bench.error("STORE_STATUS read answered with status " + std::to_string(status.status));
        ++samples.taken;
        samples.reader_idle += !(status.data & kReaderHolds);
        samples.last = status.data;
    }
}

// FRAMES_READ and the STORE_STATUS reads since a point, naming a reader that kept its slot throughout
std::string store_figures(Bench& bench, const Counts& from, const StoreSamples& samples)
{
    const Counts now = bench.read_counts();
    std::string text = "FRAMES_READ went from " + std::to_string(from.read) + " to " + std::to_string(now.read) +
                       ", STORE_STATUS bit 5 (the reader holds a slot) was set in " +
                       std::to_string(samples.taken - samples.reader_idle) + " of " + std::to_string(samples.taken) +
                       " reads, the last " + hex_word(samples.last);
    if (now.read == from.read && samples.taken != 0 && samples.reader_idle == 0)
        text += ": the frame reader stalled holding a slot";
    return text;
}

// Frame records received of frames from a source frame on
unsigned scored_from(const Bench& bench, int source)
{
    unsigned count = 0;
    for (size_t k = 0; k < bench.matched_records().size(); ++k) {
        const int start = bench.matched_starts()[k];
        count += bench.matched_records()[k].header().type == bvm::kTypeFrame && start >= 0 &&
                 bench.starts()[size_t(start)].source >= source;
    }
    return count;
}

bool reached_whole(const Bench& bench, int source)
{
    for (const Processed& frame : bench.processed_frames())
        if (frame.source == source)
            return true;
    return false;
}

// VIDEO_FORMAT is written to a legal size other than the feed's while the block takes row 30 of a frame from the
// frame reader, written back 1 ms later, and the mode is cycled through idle. Capture takes the format only at a
// frame start, so the frame under read must end at the size it started with or be cut by an abort, and continuous
// mode must score frames again after MODE 1. The stored frames then come 3 x 438 us apart, so at least three are
// read and scored in the 6 ms.
void video_format_mid_read(Bench& bench)
{
    const Geometry g = small_feed();
    bench.bring_up(g);
    bench.wait_records(2, "two frames scored");
    const Counts before = bench.read_counts();

    // Write the other size with the block in row 30
    bench.wait_block_row(30, "the block in row 30");
    if (!bench.reader_holds_slot())
        throw CaseStop("testbench: the frame reader holds no slot with the block in row 30");
    const int under_read = bench.starts().back().source;
    bench.note("VIDEO_FORMAT 288 x 256 written with the block in row 30 of source frame " + std::to_string(under_read) +
               " and capture in row " + std::to_string(bench.receiver().row()) + ", the feed stays 240 x 240");
    bench.write_ok(kVideoFormat, format_word(large_feed()));
    bench.disturb("VIDEO_FORMAT of another size than the feed");

    // Restore the format after 1 ms and leave continuous mode for 300 us
    bench.run_for(1000 * kUs);
    bench.write_ok(kVideoFormat, format_word(g));
    bench.write_ok(kMode, 0);
    bench.disturb("idle mode");
    bench.run_for(300 * kUs);
    bench.write_ok(kMode, 1);
    bench.disturb("continuous mode");

    // Read results for 6 ms
    const Counts resumed = bench.read_counts();
    const unsigned records = bench.frame_records();
    StoreSamples samples;
    run_sampling(bench, 6000 * kUs, [] { return false; }, samples);
    const unsigned scored = bench.frame_records() - records;
    const std::string figures = store_figures(bench, resumed, samples);
    if (scored < 3 || samples.reader_idle == 0)
        bench.error(std::to_string(scored) + " frame(s) scored in the 6 ms after MODE 1, expected at least 3; " +
                    figures);
    else
        bench.note(std::to_string(scored) + " frames scored in the 6 ms after MODE 1; " + figures);
    bench.note("source frame " + std::to_string(under_read) + ", under read at the write, " +
               (reached_whole(bench, under_read) ? "reached the block whole" : "did not reach the block whole"));

    bench.check_video(before, 1 << 1, -1, "VIDEO_FORMAT of another size");
    bench.check_registers();
    bench.check_end();
}

// The Bring-up sequence for another size (VIDEO_FORMAT, VIDEO_TIMING, FORMAT and COMMIT) is written in continuous
// mode while capture is in row 60 or later of a stored frame and the reader still reads the frame before it, and the
// feed switches to 288 x 256 at the next frame boundary. Capture keeps the old size for the frame that it is
// writing, and no frame-store rule drops that frame, so it is stored whole and the reader delivers it at 240 x 240.
// The commit applies at its start, so the block discards it at its first line end (FORMAT_ERRORS + 1). The next
// stored frame is the third at the new size, so the first frame record at 288 x 256 is due within the rest of the
// old frame (438 us), three new frames (1,641 us), the block's 73,728 pixel cycles (1,475 us), its barrier of about
// 5,800 cycles, which ends with the records (116 us), and 200 us for the grant and the host's read, 3.87 ms after
// the writes. The next one follows three new frames later.
void format_change_mid_frame(Bench& bench)
{
    const Geometry small = small_feed(), large = large_feed();
    bench.bring_up(small);
    bench.wait_records(2, "two frames scored at 240 x 240");
    const Counts before = bench.read_counts();
    const uint32_t format_errors = bench.read(bvm::reg::kFormatErrors).data;

    // Aim at a stored frame in capture with the reader lines ahead of the block in the frame before it
    bench.run_until(
        [&] {
            const int row = bench.receiver().row();
            return bench.writer_holds_slot() && bench.reader_holds_slot() && row >= 60 && row < 200 &&
                   bench.block_in_frame() && bench.block_row() < 215;
        },
        8 * small.frame_ps(), "a stored frame in capture with the frame before it under read");
    const int stored = bench.receiver().frame();
    const int under_read = bench.starts().back().source;
    bench.note("format writes with capture in row " + std::to_string(bench.receiver().row()) + " of source frame " +
               std::to_string(stored) + ", stored, and the block in row " + std::to_string(bench.block_row()) +
               " of source frame " + std::to_string(under_read));

    // Write the new size and switch the feed
    const double written = bench.now_ps();
    bench.write_ok(kVideoFormat, format_word(large));
    bench.write_ok(kVideoTiming, large.frame_lines << 16 | large.line_total);
    bench.write_ok(bvm::reg::kFormat, format_word(large));
    bench.write_ok(bvm::reg::kCommit, 1);
    bench.switch_feed(large);
    bench.note("writes done in " + std::to_string(int((bench.now_ps() - written) / kUs)) + " us, capture in row " +
               std::to_string(bench.receiver().row()) + ", block in row " + std::to_string(bench.block_row()));

    // Wait for the first and the second frame scored at the new size
    const double block_ps = (large.width * large.height + kBarrierCycles) * kCorePs;
    const double bound = small.frame_ps() + 3 * large.frame_ps() + block_ps + 200 * kUs;
    StoreSamples samples;
    unsigned records = bench.frame_records();
    unsigned scored = 0;
    const auto new_records = [&](unsigned want) {
        if (bench.frame_records() != records) {
            records = bench.frame_records();
            scored = scored_from(bench, stored + 1);
        }
        return scored >= want;
    };
    if (!run_sampling(bench, bound - (bench.now_ps() - written), [&] { return new_records(1); }, samples)) {
        bench.error("no frame scored at 288 x 256 within " + std::to_string(int(bound / kUs)) +
                    " us of the format writes; " + store_figures(bench, before, samples));
        if (!reached_whole(bench, stored))
            bench.error("source frame " + std::to_string(stored) + ", written across the format change, never " +
                        "reached the block whole");
        throw CaseStop("no frame at the new size");
    }
    std::printf("    figure format_change first_new_size_record %.0f us after the writes, bound %.0f us\n",
                (bench.now_ps() - written) / kUs, bound / kUs);
    if (!run_sampling(bench, 3 * large.frame_ps() + 200 * kUs, [&] { return new_records(2); }, samples))
        bench.error("only one frame scored at 288 x 256; " + store_figures(bench, before, samples));

    // The frame written across the change reaches the block whole at 240 x 240 and is discarded there
    if (!reached_whole(bench, stored))
        bench.error("source frame " + std::to_string(stored) + ", which capture wrote into the frame store across " +
                    "the VIDEO_FORMAT write, never reached the block whole at 240 x 240");
    const uint32_t errors = bench.read(bvm::reg::kFormatErrors).data;
    if (errors - format_errors != 1)
        bench.error("FORMAT_ERRORS went from " + std::to_string(format_errors) + " to " + std::to_string(errors) +
                    ", expected one more for source frame " + std::to_string(stored) + " at 240 x 240 under FORMAT " +
                    "288 x 256");
    bench.note("source frame " + std::to_string(under_read) + ", under read at the writes, " +
               (reached_whole(bench, under_read) ? "reached the block whole" : "did not reach the block whole"));

    bench.check_video(before, 0, 0, "format change in continuous mode");
    bench.check_registers();
    bench.check_end();
}

}  // namespace

static top::RegisterCase reg_mid_read("video_format_mid_read", video_format_mid_read, true);
static top::RegisterCase reg_mid_frame("format_change_mid_frame", format_change_mid_frame, true);
