// Top-level testbench cases

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <iostream>
#include <set>
#include <string>
#include <vector>

#include "Vbvm_fpga.h"
#include "bench.h"
#include "verilated.h"

using namespace top;

namespace {

constexpr double kUs = 1e6;

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%x", value);
    return text;
}

Geometry small_format()
{
    return Geometry();
}

// Pick a stored frame, let it pass the fault and check that it never reaches the block
void expect_discarded(Bench& bench, int source, unsigned records_before)
{
    bench.run_until([&] { return bench.receiver().frame() > source + 1; }, 20000 * kUs, "the faulty frame to pass");
    bench.wait_records(records_before + 2, "two frame records after the fault");
    bool later = false;
    for (const Processed& p : bench.processed_frames()) {
        if (p.source == source)
            bench.error("source frame " + std::to_string(source) + " was hit by the fault but reached the block whole");
        later = later || p.source > source;
    }
    if (!later)
        bench.error("no whole frame after source frame " + std::to_string(source) + " reached the block");
}

void wait_soft_reset_clear(Bench& bench, double timeout_ps, const std::string& what)
{
    bench.run_until(
        [&] {
            const RegResult r = bench.read(kSoftReset);
            return r.status == kStatusOk && r.data == 0;
        },
        timeout_ps, what);
}

void smoke(Bench& bench)
{
    bench.bring_up(small_format());
    const Counts before = bench.read_counts();
    bench.wait_records(3, "three frame records");
    bench.check_video(before, 0, 0, "smoke");
    bench.check_registers();
    bench.check_end();
}

void stalls(Bench& bench)
{
    bvm_tb::Ft600Config config;
    config.seed = uint32_t(bench.options().seed * 7 + 1);
    config.txe_busy_percent = 60;
    config.txe_busy_min = 2;
    config.txe_busy_max = 40;
    config.rxf_gap_percent = 50;
    bench.host().configure(config);
    bench.set_result_words(8, 300);
    bench.bring_up(small_format());
    const Counts before = bench.read_counts();
    bench.wait_records(1, "the first frame record");

    // Let records pile up in the result FIFO, then read them under back-pressure
    bench.set_polling(false);
    bench.note("host stops reading results for 3 ms");
    bench.run_for(3000 * kUs);
    bench.set_polling(true);
    bench.wait_records(bench.frame_records() + 3, "three more frame records under back-pressure");
    if (bench.refreshes_in_frames() == 0)
        bench.error("no SDRAM refresh fell inside a frame transfer");
    bench.check_video(before, 0, 0, "stalls");
    bench.check_end();
}

void drift(Bench& bench)
{
    bench.bring_up(small_format());
    const double period = bench.receiver().period_ps();
    bench.receiver().set_drift(40.0, period * 0.996, period * 1.004);
    bench.note("video clock drifting by 40 ppm a line within +-0.4%");
    const Counts before = bench.read_counts();
    bench.wait_records(4, "four frame records with a drifting clock");
    bench.check_video(before, 0, 0, "drift");
    bench.check_end();
}

void fault_case(Bench& bench, const std::string& kind)
{
    const Geometry g = small_format();
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    const int source = bench.next_stored_frame(1);
    const int row = int(g.height / 2);
    const Counts before = bench.read_counts();
    const unsigned records = bench.frame_records();
    bench.disturb("fault planned", source);
    int sticky = 0;
    bool started = false;
    double look_after = 0;

    if (kind == "sync_error") {
        bench.receiver().corrupt_sav(source, row, 0x0C);
        sticky = 1 << 3;
    } else if (kind == "line_length") {
        bench.receiver().line_length(source, row, -3);
        sticky = 1 << 1;
    } else if (kind == "clock_stop") {
        bench.at_line(source, row, [&] {
            bench.note("receiver clock stops in row " + std::to_string(row));
            started = true;
            bench.receiver().stop_clock();
            bench.after(2 * kUs, [&] { bench.set_pll_video_lock(false); });
            bench.after(60 * kUs, [&] {
                bench.note("receiver clock restarts");
                bench.receiver().start_clock();
                bench.after(10 * kUs, [&] { bench.set_pll_video_lock(true); });
            });
        });
        sticky = 1 << 0;
        look_after = 30 * kUs;
    } else if (kind == "clock_wrong_rate") {
        bench.at_line(source, row, [&] {
            bench.note("receiver clock 5% fast from row " + std::to_string(row));
            started = true;
            bench.receiver().set_frequency_hz(148.5e6 * 1.05);
            bench.after(60 * kUs, [&] { bench.receiver().set_frequency_hz(148.5e6); });
        });
        sticky = 1 << 0;
        look_after = 30 * kUs;
    } else if (kind == "receiver_lock_drop") {
        bench.at_line(source, row, [&] {
            bench.note("receiver lock pin low in row " + std::to_string(row) + ", clock and sync running");
            started = true;
            bench.receiver().set_lock(false);
            bench.after(30 * kUs, [&] { bench.receiver().set_lock(true); });
        });
        sticky = 1 << 0;
        look_after = 15 * kUs;
    }

    bench.note(kind + " planned in row " + std::to_string(row) + " of source frame " + std::to_string(source) +
               ", a stored frame");

    // While the clock is unhealthy, VIDEO_STATUS shows it and the video domain is held in reset
    if (look_after > 0) {
        bench.run_until([&] { return started; }, 20000 * kUs, "the fault");
        bench.run_for(look_after);
        const RegResult status = bench.read(kVideoStatus);
        const RegResult domains = bench.read(kDomainStatus);
        bench.note("during the fault: VIDEO_STATUS " + hex(status.data) + ", DOMAIN_STATUS " + hex(domains.data));
        if (status.status != kStatusOk || (status.data & 0x101) != 0x001)
            bench.error(kind + ": VIDEO_STATUS " + hex(status.data) +
                        " during the fault, expected bit 0 set and bit 8 (healthy) clear");
        if (domains.status != kStatusOk || !(domains.data & 1))
            bench.error(kind + ": DOMAIN_STATUS " + hex(domains.data) +
                        " during the fault, expected bit 0 (video in reset)");
    }
    expect_discarded(bench, source, records);
    bench.check_video(before, sticky, 1, kind);
    bench.check_end();
}

void reprogram(Bench& bench)
{
    bench.note("host programs the block format again, because a core reset returns it to 1920 x 1080");
    bench.write_ok(bvm::reg::kControl, 1);
    bench.write_ok(bvm::reg::kFormat, bench.geometry().height << 16 | bench.geometry().width);
    bench.commit_mid_frame();
}

void core_reset_mid_frame(Bench& bench)
{
    const Geometry g = small_format();
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    const Counts before = bench.read_counts();
    bench.wait_block_row(g.height / 2, "the block in mid-frame");
    bench.soft_reset(kResetCore);
    bench.check_table_fill("from SOFT_RESET");

    // Block registers are back at their reset values, FPGA registers are not
    for (uint16_t addr : {bvm::reg::kControl, bvm::reg::kFormat, bvm::reg::kFrameCount, bvm::reg::kStatus,
                          bvm::reg::kDroppedFrames})
        bench.read(addr);
    bench.read_expect(kMode, 1, "MODE after a core reset");
    reprogram(bench);
    bench.wait_records(bench.frame_records() + 2, "two frame records after the core reset");
    bench.check_video(before, 0, 0, "core_reset_mid_frame");
    bench.check_registers();
    bench.check_end();
}

void sdram_reset_mid_frame(Bench& bench)
{
    const Geometry g = small_format();
    bench.bring_up(g);
    bench.wait_records(1, "the first frame record");
    const Counts before = bench.read_counts();
    // Reset while the block reads a frame and capture writes one
    bench.run_until(
        [&] {
            const int row = bench.receiver().row();
            return bench.block_in_frame() && bench.block_row() >= g.height / 4 && bench.block_row() < g.height * 3 / 4 &&
                   row >= int(g.height / 4) && row < int(g.height * 3 / 4);
        },
        20000 * kUs, "the block and capture both in mid-frame");
    bench.note("SDRAM reset with the block in row " + std::to_string(bench.block_row()) + " and capture in row " +
               std::to_string(bench.receiver().row()));
    const uint64_t frames = bench.frame_starts();
    bench.soft_reset(kResetSdram);
    bench.wait_records(bench.frame_records() + 2, "two frame records after the SDRAM reset");
    if (bench.frame_starts() <= frames)
        bench.error("no frame start after the SDRAM reset");
    bench.check_video(before, 0, 0, "sdram_reset_mid_frame");
    bench.check_registers();
    bench.check_end();
}

void core_reset_mid_record(Bench& bench)
{
    bvm_tb::Ft600Config config;
    config.seed = uint32_t(bench.options().seed * 13 + 5);
    config.txe_busy_percent = 10;
    config.txe_busy_min = 2;
    config.txe_busy_max = 6;
    bench.host().configure(config);
    const Geometry g = small_format();
    bench.bring_up(g);
    bench.wait_records(2, "two frame records");
    const uint64_t delay = bench.record_delay();
    bench.note("records start " + std::to_string(delay) + " core cycles after the last pixel");

    // Measure the time from a released SOFT_RESET write to the block reset
    bench.set_polling(false);
    bench.run_until([&] { return bench.host().idle(); }, 5000 * kUs, "the host to go idle");
    bench.host().hold_commands(true);
    int id = bench.issue_write(kSoftReset, kResetCore);
    uint64_t resets = bench.block_resets();
    uint64_t released = bench.core_cycle();
    bench.host().hold_commands(false);
    bench.run_until([&] { return bench.block_resets() > resets; }, 200 * kUs, "the calibration core reset");
    int64_t latency = int64_t(bench.core_cycle() - released);
    bench.finish(id);
    bench.note("SOFT_RESET write released to block reset: " + std::to_string(latency) + " core cycles");
    bench.set_polling(true);
    wait_soft_reset_clear(bench, 500 * kUs, "the calibration reset to end");
    reprogram(bench);
    bench.wait_records(bench.frame_records() + 1, "a frame record after the calibration reset");

    // Aim the reset at the middle of the first record of a frame
    const unsigned first_length = 10;
    bool cut = false;
    for (int attempt = 0; attempt < 6 && !cut; ++attempt) {
        // Leave the previous frame's records in the result FIFO for the host to read during the reset
        bench.run_until([&] { return bench.block_in_frame() && bench.block_row() == g.height - 2; }, 20000 * kUs,
                        "the end of a frame");
        bench.set_polling(false);
        bench.run_until([&] { return bench.host().idle(); }, 5000 * kUs, "the host to go idle");
        bench.run_until([&] { return bench.block_in_frame() && bench.block_row() == 2; }, 20000 * kUs,
                        "the start of the next frame");
        bench.host().hold_commands(true);
        id = bench.issue_write(kSoftReset, kResetCore);
        const int reading = bench.queue_result_read(4000);
        const uint64_t eof = bench.last_eof_cycle();
        bench.run_until([&] { return bench.last_eof_cycle() != eof; }, 20000 * kUs, "the end of the frame");
        const int64_t target = int64_t(bench.last_eof_cycle() + delay + first_length) - latency;
        bench.run_until([&] { return int64_t(bench.core_cycle()) >= target; }, 200 * kUs, "the release time");
        resets = bench.block_resets();
        const unsigned cuts = bench.cut_at_reset();
        const uint64_t done = bench.block_records_done();
        bench.host().hold_commands(false);
        bench.run_until([&] { return bench.block_resets() > resets; }, 200 * kUs, "the aimed core reset");
        bench.finish(id);
        bench.run_until([&] { return bench.host().done(reading); }, 5000 * kUs, "the RESULT_READ behind the reset");
        const bool opened = bench.cut_at_reset() > cuts;
        const bool too_early = bench.last_record_start_cycle() < bench.last_eof_cycle();

        // The RESULT_READ counts as running if its response started within 10 core cycles of the reset
        const bvm_tb::Response& response = bench.host().response(reading);
        const bool streaming = response.header_cycle <= bench.last_reset_usb_cycle() + 20 &&
                               response.done_cycle > bench.last_reset_usb_cycle();
        bench.note(std::string("RESULT_READ ") + (streaming ? "running" : "not running") + " at the reset (header " +
                   std::to_string(int64_t(response.header_cycle) - int64_t(bench.last_reset_usb_cycle())) +
                   " USB cycles from it), " + std::to_string(response.records.size()) + " whole record(s) in it");
        cut = opened && streaming;
        const int64_t early = int64_t(bench.last_reset_cycle()) - int64_t(bench.last_record_start_cycle());
        bench.note("attempt " + std::to_string(attempt + 1) + ": reset " + std::to_string(early) +
                   " cycles after the last record start, " + (cut ? "record cut" : "no record open") + ", " +
                   std::to_string(done) + " records written before");
        if (!opened)
            latency += too_early ? -4 : 4;
        bench.set_polling(true);
        wait_soft_reset_clear(bench, 500 * kUs, "the core reset to end");
        reprogram(bench);
        bench.wait_records(bench.frame_records() + 1, "a frame record after the core reset");
    }
    if (!cut)
        bench.error("no core reset landed inside a record in six attempts");
    bench.wait_records(bench.frame_records() + 1, "another frame record");
    bench.check_end();
    if (bench.cuts_seen() != bench.cut_at_reset())
        bench.error(std::to_string(bench.cut_at_reset()) + " record(s) cut but " + std::to_string(bench.cuts_seen()) +
                    " sequence gap(s) seen");
    else
        bench.note(std::to_string(bench.cuts_seen()) + " cut record(s), each seen by the host as a sequence gap");
}

void sdram_reset_keeps_mode(Bench& bench)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first frame record");
    Geometry wide;
    wide.width = 288;
    wide.line_total = 324;
    bench.note("host changes to 288 x 240");
    bench.change_format(wide);
    bench.wait_records(bench.frame_records() + 1, "a 288 x 240 frame record");

    bench.note("SDRAM domain reset alone");
    Counts before = bench.read_counts();
    bench.soft_reset(kResetSdram);
    bench.check_registers();
    bench.wait_records(bench.frame_records() + 2, "two frame records after the SDRAM reset");
    bench.check_video(before, 0, 0, "after the SDRAM reset");

    bench.note("video domain reset alone, in mid-frame");
    before = bench.read_counts();
    bench.run_until([&] { return bench.receiver().row() == int(wide.height / 2); }, 2000 * kUs, "capture in mid-frame");
    bench.soft_reset(kResetVideo);
    bench.check_registers();
    bench.wait_records(bench.frame_records() + 2, "two frame records after the video reset");
    bench.check_video(before, -1, 1, "after the video reset");
    bench.check_end();
}

void table_load_spans_frame(Bench& bench)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first frame record");
    bench.wait_commit_idle();

    // Load a new table and thresholds with single writes, slowly enough to span frame starts
    const uint64_t starts = bench.frame_starts();
    bench.write_ok(bvm::reg::kContrastAddr, bvm::reg::kContrastAllScales << 12);
    const bvm::ContrastTable base = bvm::default_contrast_table();
    for (unsigned v = 0; v < 1024; ++v) {
        bench.write_ok(bvm::reg::kContrastData, std::min(65535u, base[v] * 5u / 4u + v % 7u));
        bench.run_for(1.5 * kUs);
        if (v % 256 == 255)
            bench.note("table entry " + std::to_string(v) + " written, " +
                       std::to_string(bench.frame_starts() - starts) + " frame start(s) so far");
    }
    bench.write_ok(bvm::reg::grad_threshold(0), 20);
    bench.write_ok(bvm::reg::kPercentile, 1311);
    const uint64_t spanned = bench.frame_starts() - starts;
    if (spanned == 0)
        bench.error("testbench: the table load spanned no frame start");
    bench.note("table load spanned " + std::to_string(spanned) + " frame start(s)");

    // Commit, then check that a write while the commit is pending is refused
    const uint8_t generation = bench.last_generation();
    bench.commit_mid_frame();
    const RegResult refused = bench.write(bvm::reg::kPercentile, 100);
    if (refused.status != kStatusSlaveError)
        bench.error("PERCENTILE write while the commit is pending answered with status " +
                    std::to_string(refused.status));
    bench.wait_records(bench.frame_records() + 3, "three frame records after the commit");
    if (bench.last_generation() == generation)
        bench.error("no record names the new generation");
    bench.check_registers();
    bench.check_end();
}

void first_cycle_access(Bench& bench)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first frame record");
    unsigned in_reset = 0;
    auto check_id = [&](const RegResult& got, const std::string& when) {
        if (got.status == kStatusInReset)
            ++in_reset;
        else if (got.status != kStatusOk || got.data != bvm::reg::kBlockIdValue)
            bench.error("BLOCK_ID " + when + " reads " + hex(got.data) + " with status " +
                        std::to_string(got.status));
    };

    // Measure the time from a released read to its select at the block
    bench.set_polling(false);
    bench.run_until([&] { return bench.host().idle(); }, 5000 * kUs, "the host to go idle");
    bench.host().hold_commands(true);
    int id = bench.issue_read(bvm::reg::kBlockId);
    const uint64_t released = bench.core_cycle();
    bench.host().hold_commands(false);
    check_id(bench.finish(id), "before the resets");
    const int64_t latency = int64_t(bench.last_select_cycle() - released);
    bench.note("a released read reaches the block " + std::to_string(latency) + " core cycles later");

    // Measure the core reset, with an access while it runs
    uint64_t resets = bench.block_resets();
    bench.write_ok(kSoftReset, kResetCore);
    bench.run_until([&] { return bench.block_resets() > resets; }, 200 * kUs, "the core reset");
    const uint64_t rise = bench.last_reset_cycle();
    check_id(bench.read(bvm::reg::kBlockId), "during the core reset");
    bench.run_until([&] { return bench.last_release_cycle() > rise; }, 200 * kUs, "the end of the core reset");
    const int64_t length = int64_t(bench.last_release_cycle() - rise);
    bench.note("core reset lasts " + std::to_string(length) + " core cycles");
    if (in_reset == 0)
        bench.error("a read issued during the core reset was not answered with status 2");

    // Aim a held read at the first cycle after the reset, then later until one is served
    int served_gap = -1;
    for (int aim = 0; aim <= 40 && served_gap < 0; aim += 2) {
        wait_soft_reset_clear(bench, 200 * kUs, "SOFT_RESET to clear");
        resets = bench.block_resets();
        bench.write_ok(kSoftReset, kResetCore);
        bench.host().hold_commands(true);
        id = bench.issue_read(bvm::reg::kBlockId);
        bench.run_until([&] { return bench.block_resets() > resets; }, 200 * kUs, "the aimed core reset");
        const int64_t target = int64_t(bench.last_reset_cycle()) + length + aim - latency;
        bench.run_until([&] { return int64_t(bench.core_cycle()) >= target; }, 200 * kUs, "the release time");
        const size_t seen = bench.first_access_gaps().size();
        bench.host().hold_commands(false);
        const RegResult got = bench.finish(id);
        check_id(got, "right after a core reset");
        const bool reached = bench.first_access_gaps().size() > seen;
        const std::string where =
            reached ? std::to_string(bench.first_access_gaps().back()) + " cycle(s) after the reset" : "never";
        bench.note("read aimed " + std::to_string(aim) + " cycle(s) after the reset: status " +
                   std::to_string(got.status) + ", reached the block " + where);
        if (got.status == kStatusOk && reached)
            served_gap = int(bench.first_access_gaps().back());
    }
    if (served_gap < 0)
        bench.error("no read was served within 40 cycles of a core reset ending");
    else
        bench.note("earliest served access reached the block " + std::to_string(served_gap) +
                   " cycle(s) after the reset ended (0 is the first cycle)");
    if (bench.block_apb_in_reset() != 0)
        bench.error("an access reached the block while it was in reset");
    bench.set_polling(true);
    bench.read_expect(kMode, 1, "MODE after the core resets");
    reprogram(bench);

    // SDRAM-domain status stays readable while that domain is in reset
    bench.soft_reset(kResetSdram, false);
    const RegResult stored = bench.read(kFramesStored);
    if (stored.status != kStatusOk)
        bench.error("FRAMES_STORED during an SDRAM reset answered with status " + std::to_string(stored.status));
    wait_soft_reset_clear(bench, 3000 * kUs, "the SDRAM reset to end");
    bench.wait_records(bench.frame_records() + 2, "two frame records after the resets");
    bench.check_registers();
    bench.check_end();
}

void clip_record_replay(Bench& bench)
{
    bench.bring_up(small_format());
    bench.wait_records(1, "the first continuous-mode frame record");

    // Record a clip and replay it once, overlapping the recording
    const Counts before = bench.read_counts();
    bench.set_clip(true);
    bench.write_ok(kMode, 2 | 1 << 8);
    bench.disturb("clip record with one replay");
    std::set<unsigned> slots;
    auto clip_slots = [&] {
        slots.clear();
        for (const Processed& p : bench.processed_frames())
            if ((p.tag >> 8) != 0)
                slots.insert(p.tag & 0xFF);
        return slots.size();
    };
    bench.run_until([&] { return clip_slots() >= 20; }, 60000 * kUs, "twenty clip slots replayed");
    bench.drain("the clip records");
    bench.run_for(3000 * kUs);
    if (clip_slots() != 20)
        bench.error("the replay delivered " + std::to_string(slots.size()) + " distinct clip slots, expected 20");
    bench.read(kStoreStatus);
    bench.check_video(before, 0, 0, "clip");
    bench.check_end();
}

void full_hd(Bench& bench)
{
    Geometry g;
    g.width = 1920;
    g.height = 1080;
    g.line_total = 2200;
    g.frame_lines = 1125;
    g.vblank_top = 41;
    const auto start = std::chrono::steady_clock::now();
    bench.bring_up(g);
    bench.wait_records(1, "the first 1920 x 1080 frame record");

    // Measure the SDRAM bus over one steady processed frame
    const uint64_t data_start = bench.sdram().data_edges();
    const uint64_t sdram_start = bench.cycles(kSdram);
    bench.wait_records(2, "the second 1920 x 1080 frame record");
    const uint64_t data = bench.sdram().data_edges() - data_start;
    const uint64_t edges = bench.cycles(kSdram) - sdram_start;
    bench.check_end();

    const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    const auto& frames = bench.processed_frames();
    std::printf("  full-size figures\n");
    for (const Processed& p : frames)
        std::printf("    source frame %d: %llu core cycles from first to last pixel\n", p.source,
                    static_cast<unsigned long long>(p.last_cycle - p.sof_cycle));
    if (!frames.empty()) {
        const uint64_t cycles = frames.back().last_cycle - frames.back().sof_cycle + bench.record_delay();
        std::printf("    core cycles per processed frame, first pixel to first record: %llu (last pixel to first "
                    "record %llu)\n",
                    static_cast<unsigned long long>(cycles), static_cast<unsigned long long>(bench.record_delay()));
        std::printf("    implied processed rate at 50 MHz: %.2f frames/s, target 20\n", 50e6 / double(cycles));
        if (50e6 / double(cycles) < 20.0)
            bench.error("processed frame rate " + std::to_string(50e6 / double(cycles)) + " frames/s, below 20");
    }
    if (frames.size() >= 2)
        std::printf("    frame start to frame start at the block: %llu core cycles\n",
                    static_cast<unsigned long long>(frames.back().sof_cycle - frames[frames.size() - 2].sof_cycle));
    std::printf("    SDRAM data cycles %llu of %llu clk_sdram cycles between the two frame records, occupancy %.1f%%\n",
                static_cast<unsigned long long>(data), static_cast<unsigned long long>(edges),
                100.0 * double(data) / double(edges));
    std::printf("    simulated %.3f ms, wall time %.0f s\n", bench.now_ps() / 1e9, wall);
}

struct Case {
    const char* name;
    std::function<void(Bench&)> run;
    bool ci;
};

const std::vector<Case>& cases()
{
    static const std::vector<Case> table = {
        {"smoke", smoke, true},
        {"stalls", stalls, true},
        {"drift", drift, true},
        {"sync_error", [](Bench& b) { fault_case(b, "sync_error"); }, true},
        {"line_length", [](Bench& b) { fault_case(b, "line_length"); }, true},
        {"clock_stop", [](Bench& b) { fault_case(b, "clock_stop"); }, true},
        {"clock_wrong_rate", [](Bench& b) { fault_case(b, "clock_wrong_rate"); }, true},
        {"receiver_lock_drop", [](Bench& b) { fault_case(b, "receiver_lock_drop"); }, true},
        {"core_reset_mid_frame", core_reset_mid_frame, true},
        {"sdram_reset_mid_frame", sdram_reset_mid_frame, true},
        {"core_reset_mid_record", core_reset_mid_record, true},
        {"sdram_reset_keeps_mode", sdram_reset_keeps_mode, true},
        {"table_load_spans_frame", table_load_spans_frame, true},
        {"first_cycle_access", first_cycle_access, true},
        {"clip_record_replay", clip_record_replay, true},
        {"full_hd", full_hd, false},
    };
    return table;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    std::vector<std::string> selected;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--list") {
            for (const Case& c : cases())
                std::printf("%s%s\n", c.name, c.ci ? "" : " (outside CI)");
            return 0;
        } else if (arg == "--seed" && i + 1 < argc) {
            options.seed = std::strtoull(argv[++i], nullptr, 0);
        } else if (arg == "--plant" && i + 1 < argc) {
            options.plant = argv[++i];
        } else if (arg == "--coverage" && i + 1 < argc) {
            options.coverage_file = argv[++i];
        } else if (arg == "--load-tables") {
            options.load_tables = true;
        } else if (arg == "--quiet") {
            options.quiet = true;
        } else if (arg.rfind("+verilator", 0) == 0) {
            continue;
        } else if (arg[0] == '-') {
            std::fprintf(stderr, "top_tb: unknown option %s\n", arg.c_str());
            return 2;
        } else {
            selected.push_back(arg);
        }
    }
    if (selected.empty())
        for (const Case& c : cases())
            if (c.ci)
                selected.push_back(c.name);

    int passed = 0, failed = 0;
    for (const std::string& name : selected) {
        const Case* found = nullptr;
        for (const Case& c : cases())
            if (name == c.name)
                found = &c;
        if (!found) {
            std::printf("case %s: unknown, counted as failed\n", name.c_str());
            ++failed;
            continue;
        }

        std::printf("case %s (seed %llu%s)\n", name.c_str(), static_cast<unsigned long long>(options.seed),
                    options.plant.empty() ? "" : (", planted " + options.plant).c_str());
        std::fflush(stdout);
        const auto start = std::chrono::steady_clock::now();
        Bench bench(options);
        bool stopped = false;
        try {
            found->run(bench);
        } catch (const CaseStop& stop) {
            std::printf("    case stopped: %s\n", stop.what());
            stopped = true;
        } catch (const std::exception& problem) {
            std::printf("    case stopped by an exception: %s\n", problem.what());
            stopped = true;
        }
        bench.finish_coverage();
        const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        const bool ok = bench.errors() == 0 && !stopped;
        std::printf("%s %s: %d failure(s), %.2f ms simulated, %.0f s\n", ok ? "PASS" : "FAIL", name.c_str(),
                    bench.errors(), bench.now_ps() / 1e9, wall);
        std::fflush(stdout);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
